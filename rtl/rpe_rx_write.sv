module rpe_rx_write
  import rpe_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,
  input  logic [CYCLE_BITS-1:0]    rx_data,
  input  logic                     rx_valid,
  input  logic                     rx_cal_start,
  input  logic [OVERHEAD_BITS-1:0] rx_oh,
  input  logic [3:0]               bip_fail_count,
  input  logic                     last_edge_passed,
  input  logic [POINTER_BITS:0]    read_pointer_gray,
  input  logic                     read_aligned,
  output logic                     write_enable,
  output logic [POINTER_BITS-1:0]  write_address,
  output logic [ENTRY_BITS-1:0]    write_data,
  output logic [POINTER_BITS:0]    write_pointer_gray,
  output logic [65:0]              status
);

  localparam logic [3:0] POSITION_NONE = 4'hf;
  localparam logic [3:0] LAST_POSITION = 4'(POSITIONS - 1);

  // input register
  logic [CYCLE_BITS-1:0]    data;
  logic [OVERHEAD_BITS-1:0] overhead;
  logic                     cal_start;
  logic                     valid;

  always_ff @(posedge clock) begin
    data <= rx_data;
    overhead <= rx_oh;
    cal_start <= rx_cal_start;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= rx_valid;
    end
  end

  // calendar tagger
  // a cycle past position 9 is tagged with no position until the next start,
  // so the reader's check fails on it, and a start before position 9 breaks the
  // sequence of positions that the reader checks
  logic [3:0] position;
  logic [6:0] calendar;
  logic       last_position;
  logic [3:0] tag_position;
  logic       tag_valid;
  logic [6:0] tag_calendar;

  assign last_position = position == LAST_POSITION;

  always_comb begin
    tag_calendar = calendar;
    if (cal_start) begin
      tag_position = '0;
      tag_valid = 1'b1;
      tag_calendar = calendar + 1'b1;
    end else if (position >= LAST_POSITION) begin
      tag_position = POSITION_NONE;
      tag_valid = 1'b0;
    end else begin
      tag_position = position + 1'b1;
      tag_valid = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      position <= POSITION_NONE;
      calendar <= '0;
    end else if (valid) begin
      position <= tag_position;
      calendar <= tag_calendar;
    end
  end

  // buffer write
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] write_pointer_next;

  assign write_pointer_next = write_pointer + 1'b1;
  assign write_enable = valid;
  assign write_address = write_pointer[POINTER_BITS-1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_data[SLOT_BITS*lane +: BLOCK_BITS] = data[BLOCK_BITS*lane +: BLOCK_BITS];
      write_data[SLOT_BITS*lane + BLOCK_BITS + TAG_POSITION +: 4] = tag_position;
      write_data[SLOT_BITS*lane + BLOCK_BITS + TAG_START] = cal_start;
      write_data[SLOT_BITS*lane + BLOCK_BITS + TAG_VALID] = tag_valid;
      write_data[SLOT_BITS*lane + BLOCK_BITS + TAG_ERROR] = ~^data[BLOCK_BITS*lane + 64 +: 2];
      write_data[SLOT_BITS*lane + BLOCK_BITS + TAG_CALENDAR +: 7] = tag_calendar;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (valid) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // bip-8 of the calendar being received
  logic [7:0] cycle_parity;
  logic [7:0] bip;
  logic       bip_armed;
  logic       check;
  logic [7:0] bip_difference;

  assign bip_difference = overhead[7:0] ^ bip;

  always_comb begin
    cycle_parity = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int octet = 0; octet < 8; octet++) begin
        cycle_parity = cycle_parity ^ data[BLOCK_BITS*lane + 8*octet +: 8];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (valid) begin
      bip <= cal_start ? cycle_parity : bip ^ cycle_parity;
    end
  end

  // only a calendar received whole from its start since the gate last opened
  // is checked, because the tagger and the bip-8 stand still while the gate is
  // closed and the stream goes on, so the first edge after a closed one
  // neither checks nor arms
  assign check = valid & cal_start & bip_armed & last_position & last_edge_passed;

  always_ff @(posedge clock) begin
    if (reset | ~last_edge_passed) begin
      bip_armed <= 1'b0;
    end else begin
      if (valid & cal_start) begin
        bip_armed <= 1'b1;
      end else if (valid & (position >= LAST_POSITION)) begin
        bip_armed <= 1'b0;
      end
    end
  end

  // fail count, already in this domain
  logic [3:0] fail_count;

  always_ff @(posedge clock) begin
    fail_count <= bip_fail_count;
  end

  // error counters and sf_bip
  logic [3:0]  bit_errors;
  logic        errored;
  logic [16:0] bip_errors_sum;
  logic [15:0] bip_errors;
  logic [15:0] errored_calendars;
  logic        sf_bip;
  logic [3:0]  run;
  logic [3:0]  run_next;

  always_comb begin
    bit_errors = '0;
    for (int i = 0; i < 8; i++) begin
      bit_errors = bit_errors + 4'(bip_difference[i]);
    end
  end

  assign errored = bip_difference != '0;
  assign bip_errors_sum = 17'(bip_errors) + 17'(bit_errors);
  assign run_next = run + 1'b1;

  // run counts checked calendars since sf_bip last changed that disagree with it
  always_ff @(posedge clock) begin
    if (reset) begin
      bip_errors <= '0;
      errored_calendars <= '0;
      sf_bip <= 1'b0;
      run <= '0;
    end else if (check) begin
      bip_errors <= bip_errors_sum[16] ? '1 : bip_errors_sum[15:0];
      if (errored & ~&errored_calendars) begin
        errored_calendars <= errored_calendars + 1'b1;
      end
      // a fail count of zero turns signal fail from BIP-8 off
      if (fail_count == '0) begin
        sf_bip <= 1'b0;
        run <= '0;
      end else if (errored == sf_bip) begin
        run <= '0;
      end else if (run_next >= fail_count) begin
        sf_bip <= errored;
        run <= '0;
      end else begin
        run <= run_next;
      end
    end
  end

  // aps bytes
  logic [15:0] aps;
  logic        aps_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      aps <= '0;
      aps_valid <= 1'b0;
    end else if (valid & cal_start) begin
      aps <= overhead[23:8];
      aps_valid <= 1'b1;
    end
  end

  // overruns against the read pointer copy
  // the entry written is unread when the copy is 64 to 95 entries behind
  // writes are judged only while the reader is aligned with the copy at most
  // one entry behind it, and after a reset only once the reader has been seen
  // unaligned, because until then the copy has not moved to the new write
  // pointer
  // the count asks for the aligned bit again because a core reset moves the
  // copy and the bit at one edge, and the copy may arrive a cycle earlier
  logic [POINTER_BITS:0] read_pointer;
  logic [POINTER_BITS:0] fill;
  logic                  reader_aligned;
  logic                  judged;
  logic                  overrun;
  logic [15:0]           overruns;

  rpe_gray_sync #(
    .WIDTH (POINTER_BITS + 1)
  ) u_read_pointer_sync (
    .clock      (clock),
    .gray_in    (read_pointer_gray),
    .binary_out (read_pointer)
  );

  rpe_sync_bit u_aligned_sync (
    .clock    (clock),
    .data_in  (read_aligned),
    .data_out (reader_aligned)
  );

  assign fill = write_pointer - read_pointer;

  always_ff @(posedge clock) begin
    if (reset) begin
      judged <= 1'b0;
      overrun <= 1'b0;
      overruns <= '0;
    end else begin
      if (!reader_aligned) begin
        judged <= 1'b1;
      end
      overrun <= valid & judged & reader_aligned & fill[POINTER_BITS] & ~fill[POINTER_BITS-1];
      if (overrun & reader_aligned & ~&overruns) begin
        overruns <= overruns + 1'b1;
      end
    end
  end

  // status for the mirror
  assign status = {overruns, sf_bip, errored_calendars, bip_errors, aps_valid, aps};

endmodule
