module rpe_rx_read
  import rpe_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    pace_a,
  input  logic [3:0]              position_a,
  input  logic [POINTER_BITS:0]   write_pointer_gray,
  input  logic [ENTRY_BITS-1:0]   read_data,
  input  logic                    rx_los,
  input  logic                    rx_in_reset,
  input  logic                    port_active,
  input  logic [5:0]              high_watermark,
  input  logic [5:0]              low_watermark,
  input  logic [5:0]              hunt_fill,
  input  logic [65:0]             mirror_data,
  input  logic                    mirror_update,
  output logic                    read_enable,
  output logic [POINTER_BITS-1:0] read_address,
  output logic [CYCLE_BITS-1:0]   own_data_c,
  output logic [LANES-1:0]        own_valid_c,
  output logic [POINTER_BITS:0]   read_pointer_gray,
  output logic                    sf,
  output logic                    los,
  output logic                    sf_bip,
  output logic                    hunting,
  output logic                    activity_lost,
  output logic                    aligned,
  output logic                    aligned_registered,
  output logic                    in_reset,
  output logic [5:0]              fill,
  output logic [15:0]             overflow_slips,
  output logic [15:0]             underflow_slips,
  output logic [15:0]             aps,
  output logic                    aps_valid,
  output logic [15:0]             bip_errors,
  output logic [15:0]             errored_calendars,
  output logic [15:0]             overruns
);

  localparam int PROBE_WRITES = 2;

  // synchronizers
  logic [POINTER_BITS:0] write_pointer_seen;

  rpe_sync_bit u_los_sync (
    .clock    (clock),
    .data_in  (rx_los),
    .data_out (los)
  );

  rpe_sync_bit u_reset_sync (
    .clock    (clock),
    .data_in  (rx_in_reset),
    .data_out (in_reset)
  );

  rpe_gray_sync #(
    .WIDTH (POINTER_BITS + 1)
  ) u_write_pointer_sync (
    .clock      (clock),
    .gray_in    (write_pointer_gray),
    .binary_out (write_pointer_seen)
  );

  // write pointer
  logic [POINTER_BITS:0] write_pointer;
  logic                  moved;

  assign moved = write_pointer_seen != write_pointer;

  always_ff @(posedge clock) begin
    write_pointer <= write_pointer_seen;
  end

  // activity monitor
  // the loss is taken from the next state, so that signal fail is registered
  // at the same edge as the 32nd cycle without movement
  logic [4:0] idle_cycles;
  logic       activity_next;

  assign activity_next = port_active & ~moved & (activity_lost | (&idle_cycles));

  always_ff @(posedge clock) begin
    if (reset | ~port_active | moved) begin
      idle_cycles <= '0;
    end else if (!(&idle_cycles)) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      activity_lost <= 1'b0;
    end else begin
      activity_lost <= activity_next;
    end
  end

  // the buffer is trusted once a whole lap has been written since the reader
  // was last held off, because a receive reset leaves stale entries behind the
  // pointer jump and a stopped or gated receive clock leaves old ones
  // after an alignment loss the lap also keeps the next probe clear of the
  // failed entry
  logic [5:0] written;
  logic       primed;
  logic       allowed;
  logic       alignment_loss;

  assign allowed = port_active & ~in_reset & ~activity_next;

  always_ff @(posedge clock) begin
    if (reset | ~allowed | alignment_loss) begin
      written <= '0;
      primed <= 1'b0;
    end else if (moved & ~primed) begin
      written <= written + 1'b1;
      primed <= &written;
    end
  end

  // tag of the entry read, lane 0
  logic [TAG_BITS-1:0] tag;
  logic [3:0]          tag_position;
  logic                tag_valid;
  logic [6:0]          tag_calendar;

  assign tag = read_data[BLOCK_BITS +: TAG_BITS];
  assign tag_position = tag[TAG_POSITION +: 4];
  assign tag_valid = tag[TAG_VALID];
  assign tag_calendar = tag[TAG_CALENDAR +: 7];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      own_data_c[BLOCK_BITS*lane +: BLOCK_BITS] = read_data[SLOT_BITS*lane +: BLOCK_BITS];
    end
  end

  // reader state
  typedef enum logic [2:0] {
    HUNT,
    PROBE_ADDRESS,
    PROBE_DATA,
    PLACE,
    ALIGNED
  } state_t;

  state_t state;
  state_t state_next;

  logic [POINTER_BITS:0] read_pointer;
  logic [POINTER_BITS:0] pointer_next;
  logic [POINTER_BITS:0] hunt_pointer;
  logic [POINTER_BITS:0] start_pointer;
  logic [3:0]            probe_position;
  logic signed [4:0]     position_difference;
  logic signed [4:0]     start_offset;
  logic                  holding;
  logic                  holding_next;
  logic                  read_ok_b;
  logic                  read_ok_c;
  logic [3:0]            position_b;
  logic [3:0]            position_c;
  logic                  enable_next;
  logic                  read_next;
  logic [POINTER_BITS-1:0] address_next;
  logic                  over;
  logic                  under;
  logic                  overflow_slip;
  logic                  underflow_slip;
  logic                  leave;

  assign aligned = state == ALIGNED;
  assign hunting = ~aligned & port_active & ~in_reset & ~activity_lost;

  // the probe stands two entries nearer the writer to make up for the entries
  // written while it is in flight
  assign hunt_pointer = write_pointer - {1'b0, hunt_fill} + (POINTER_BITS + 1)'(PROBE_WRITES);

  // the probed entry's position and the transmit position of the first read
  // fix the start entry modulo a calendar, and the offset is folded to -4..5
  // so that the fill lands within -5..4 of the hunt fill
  always_comb begin
    position_difference = 5'(position_a) - 5'(probe_position);
    if (position_difference < 0) begin
      position_difference = position_difference + 5'sd10;
    end
    start_offset = (position_difference > 5'sd5) ? position_difference - 5'sd10 : position_difference;
  end

  assign start_pointer = read_pointer + {{(POINTER_BITS - 4){start_offset[4]}}, start_offset};

  // tag check
  // the valid bits depend on the position alone, which keeps them a short path
  // from the read data, and a broken calendar count ends the alignment at the
  // next edge
  logic [6:0] calendar_last;
  logic       calendar_known;
  logic       skip_pending;
  logic [6:0] calendar_expected;
  logic       position_good;
  logic       entry_good;
  logic       read_good;

  always_comb begin
    calendar_expected = calendar_last;
    if (position_c == '0) begin
      calendar_expected = calendar_last + (skip_pending ? 7'd2 : 7'd1);
    end
  end

  assign position_good = read_ok_c & aligned & tag_valid & (tag_position == position_c);
  assign entry_good = ~calendar_known | (tag_calendar == calendar_expected);
  assign read_good = position_good & entry_good;
  assign alignment_loss = read_ok_c & aligned & ~read_good;
  assign own_valid_c = {LANES{position_good}};
  assign leave = ~allowed | alignment_loss;

  // reads, hunt and slips
  always_comb begin
    state_next = state;
    pointer_next = read_pointer;
    address_next = read_pointer[POINTER_BITS-1:0];
    enable_next = 1'b0;
    read_next = 1'b0;
    holding_next = 1'b0;
    overflow_slip = 1'b0;
    underflow_slip = 1'b0;
    case (state)
      HUNT: begin
        pointer_next = hunt_pointer;
        address_next = hunt_pointer[POINTER_BITS-1:0];
        if (allowed & primed) begin
          enable_next = 1'b1;
          state_next = PROBE_ADDRESS;
        end
      end
      PROBE_ADDRESS: begin
        state_next = PROBE_DATA;
      end
      PROBE_DATA: begin
        if (tag_valid) begin
          state_next = PLACE;
        end else begin
          state_next = HUNT;
        end
      end
      PLACE: begin
        if (pace_a) begin
          pointer_next = start_pointer + 1'b1;
          address_next = start_pointer[POINTER_BITS-1:0];
          enable_next = 1'b1;
          read_next = 1'b1;
          state_next = ALIGNED;
        end
      end
      ALIGNED: begin
        holding_next = holding;
        if (pace_a & (position_a == '0)) begin
          holding_next = 1'b0;
          if (over) begin
            pointer_next = read_pointer + (POINTER_BITS + 1)'(POSITIONS + 1);
            address_next = read_pointer[POINTER_BITS-1:0] + POINTER_BITS'(POSITIONS);
            enable_next = 1'b1;
            read_next = 1'b1;
            overflow_slip = 1'b1;
          end else if (under) begin
            holding_next = 1'b1;
            underflow_slip = 1'b1;
          end else begin
            pointer_next = read_pointer + 1'b1;
            enable_next = 1'b1;
            read_next = 1'b1;
          end
        end else if (pace_a & ~holding) begin
          pointer_next = read_pointer + 1'b1;
          enable_next = 1'b1;
          read_next = 1'b1;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase
    if (leave & (state != HUNT)) begin
      state_next = HUNT;
      overflow_slip = 1'b0;
      underflow_slip = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= HUNT;
      read_pointer <= '0;
      holding <= 1'b0;
      read_enable <= 1'b0;
      read_ok_b <= 1'b0;
      read_ok_c <= 1'b0;
    end else begin
      state <= state_next;
      read_pointer <= pointer_next;
      holding <= holding_next;
      read_enable <= enable_next;
      read_ok_b <= read_next;
      read_ok_c <= read_ok_b;
    end
  end

  always_ff @(posedge clock) begin
    read_address <= address_next;
    position_b <= position_a;
    position_c <= position_b;
    if (state == PROBE_DATA) begin
      probe_position <= tag_position;
    end
  end

  // calendar count continuity
  // the first read after a hunt only learns the count, and after an overflow
  // slip the next calendar start steps it by two
  always_ff @(posedge clock) begin
    if (read_good) begin
      calendar_last <= tag_calendar;
    end
  end

  always_ff @(posedge clock) begin
    if (reset | ~aligned) begin
      calendar_known <= 1'b0;
      skip_pending <= 1'b0;
    end else begin
      if (read_good) begin
        calendar_known <= 1'b1;
      end
      if (overflow_slip) begin
        skip_pending <= 1'b1;
      end else if (read_good & (position_c == '0)) begin
        skip_pending <= 1'b0;
      end
    end
  end

  // fill and watermarks
  // a fill of 96 or more is the reader ahead of the writer
  logic [POINTER_BITS:0] fill_level;
  logic                  behind;

  assign behind = fill_level[POINTER_BITS] & fill_level[POINTER_BITS-1];
  assign fill = behind ? '0 : fill_level[POINTER_BITS] ? '1 : fill_level[POINTER_BITS-1:0];

  always_ff @(posedge clock) begin
    fill_level <= write_pointer - read_pointer;
    over <= ~behind & (fill_level > {1'b0, high_watermark});
    under <= behind | (fill_level < {1'b0, low_watermark});
  end

  // slip counters
  // the slips are registered first to keep the counters off the read data path
  logic overflow_counted;
  logic underflow_counted;

  always_ff @(posedge clock) begin
    if (reset) begin
      overflow_counted <= 1'b0;
      underflow_counted <= 1'b0;
      overflow_slips <= '0;
      underflow_slips <= '0;
    end else begin
      overflow_counted <= overflow_slip;
      underflow_counted <= underflow_slip;
      if (overflow_counted & ~&overflow_slips) begin
        overflow_slips <= overflow_slips + 1'b1;
      end
      if (underflow_counted & ~&underflow_slips) begin
        underflow_slips <= underflow_slips + 1'b1;
      end
    end
  end

  // read pointer copy for the writer
  // it steps one entry a cycle the short way round towards the reader's
  // pointer, so a slip or a hunt never changes more than one bit of its code
  logic [POINTER_BITS:0] crossing_pointer;
  logic [POINTER_BITS:0] crossing_distance;
  logic [POINTER_BITS:0] crossing_next;

  assign crossing_distance = read_pointer - crossing_pointer;
  assign crossing_next = crossing_distance[POINTER_BITS] ? crossing_pointer - 1'b1 : crossing_pointer + 1'b1;

  always_ff @(posedge clock) begin
    if (reset) begin
      crossing_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (crossing_distance != '0) begin
      crossing_pointer <= crossing_next;
      read_pointer_gray <= crossing_next ^ (crossing_next >> 1);
    end
  end

  // the aligned state crosses to the receive domain from a register of its own,
  // since a decode of the state register could glitch at the synchronizer
  // it stays low while the copy is more than one entry behind the pointer,
  // because the writer judges overruns against the copy, which gains on a
  // moving reader only in the cycles in which the reader does not move
  logic copy_current;

  assign copy_current = crossing_distance[POINTER_BITS:1] == '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      aligned_registered <= 1'b0;
    end else begin
      aligned_registered <= aligned & copy_current;
    end
  end

  // signal fail, cycle 0 of the wrap
  // it clears only once the first read after a hunt has passed its tag check
  always_ff @(posedge clock) begin
    if (reset) begin
      sf <= 1'b1;
    end else begin
      sf <= los | sf_bip | (state_next != ALIGNED) | ~(calendar_known | read_good);
    end
  end

  // status mirror
  // up to two captures after a receive reset can still carry words sampled
  // before it, so the mirror reads as cleared until the third
  logic [1:0] mirror_updates;
  logic       mirror_fresh;

  assign mirror_fresh = &mirror_updates;

  always_ff @(posedge clock) begin
    if (reset | in_reset) begin
      mirror_updates <= '0;
    end else if (mirror_update & ~mirror_fresh) begin
      mirror_updates <= mirror_updates + 1'b1;
    end
  end

  assign aps = mirror_fresh ? mirror_data[15:0] : '0;
  assign aps_valid = mirror_fresh & mirror_data[16];
  assign bip_errors = mirror_fresh ? mirror_data[32:17] : '0;
  assign errored_calendars = mirror_fresh ? mirror_data[48:33] : '0;
  assign sf_bip = mirror_fresh & mirror_data[49];
  assign overruns = mirror_fresh ? mirror_data[65:50] : '0;

endmodule
