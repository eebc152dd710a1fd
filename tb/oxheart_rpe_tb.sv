module oxheart_rpe_tb;
  import rpe_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks
  real core_period = 0.0;
  real rx_period = 0.0;
  real rx_ppm [2] = '{0.0, 0.0};
  bit rx_stopped [2] = '{1'b0, 1'b0};
  int rx_last_core_edge [2] = '{0, 0};

  // the ring's line rate is 781.25 MHz, which PACE must give from clk_core
  localparam real LINE_PERIOD_NS = 1.28;
  int pace_numerator = 25;
  int pace_denominator = 36;

  // the pins are scalars, because the simulator misses an asynchronous
  // edge on an array element written with a variable index
  logic clk_core = 1'b0;
  logic clk_rx_e = 1'b0;
  logic clk_rx_w = 1'b0;

  task automatic core_clock();
    realtime next;
    next = 0.0;
    forever begin
      next += core_period / 2.0;
      #(next - $realtime);
      clk_core = ~clk_core;
    end
  endtask

  task automatic receive_clock(int port, real phase);
    realtime next;
    logic level;
    next = phase;
    level = 1'b0;
    forever begin
      next += rx_period / (1.0 + rx_ppm[port] * 1.0e-6) / 2.0;
      #(next - $realtime);
      if (rx_stopped[port] && !level) begin
        wait (!rx_stopped[port]);
        next = $realtime;
      end else begin
        level = ~level;
        if (port == 0) clk_rx_e = level;
        else clk_rx_w = level;
        if (level) rx_last_core_edge[port] = u_board.edge_count;
      end
    end
  endtask

  // resets and pins
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_rx_e_n = 1'b0;
  logic rst_rx_w_n = 1'b0;
  logic rx_e_los = 1'b0;
  logic rx_w_los = 1'b0;

  function automatic void set_rx_reset(int port, logic value);
    if (port == 0) rst_rx_e_n = value;
    else rst_rx_w_n = value;
  endfunction

  function automatic void set_los_pin(int port, logic value);
    if (port == 0) rx_e_los = value;
    else rx_w_los = value;
  endfunction

  // design
  logic [263:0] rx_e_data;
  logic         rx_e_valid;
  logic         rx_e_cal_start;
  logic [23:0]  rx_e_oh;
  logic [263:0] rx_w_data;
  logic         rx_w_valid;
  logic         rx_w_cal_start;
  logic [23:0]  rx_w_oh;
  logic [263:0] tx_e_data;
  logic         tx_e_valid;
  logic         tx_e_cal_start;
  logic [23:0]  tx_e_oh;
  logic [263:0] tx_w_data;
  logic         tx_w_valid;
  logic         tx_w_cal_start;
  logic [23:0]  tx_w_oh;
  logic [263:0] add_e_data;
  logic [3:0]   add_e_position;
  logic         add_e_valid;
  logic         add_e_ready;
  logic [263:0] add_w_data;
  logic [3:0]   add_w_position;
  logic         add_w_valid;
  logic         add_w_ready;
  logic [263:0] drop_e_data;
  logic [3:0]   drop_e_mask;
  logic [3:0]   drop_e_position;
  logic         drop_e_valid;
  logic         drop_e_ready;
  logic [263:0] drop_w_data;
  logic [3:0]   drop_w_mask;
  logic [3:0]   drop_w_position;
  logic         drop_w_valid;
  logic         drop_w_ready;
  logic [511:0] bus_in;
  logic [511:0] bus_out;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         axi_phase;
  logic [31:0]  scan_out;

  oxheart_rpe dut (
    .clk_core        (clk_core),
    .clk_rx_e        (clk_rx_e),
    .clk_rx_w        (clk_rx_w),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .rst_rx_e_n      (rst_rx_e_n),
    .rst_rx_w_n      (rst_rx_w_n),
    .rx_e_data       (rx_e_data),
    .rx_e_valid      (rx_e_valid),
    .rx_e_cal_start  (rx_e_cal_start),
    .rx_e_oh         (rx_e_oh),
    .rx_e_los        (rx_e_los),
    .rx_w_data       (rx_w_data),
    .rx_w_valid      (rx_w_valid),
    .rx_w_cal_start  (rx_w_cal_start),
    .rx_w_oh         (rx_w_oh),
    .rx_w_los        (rx_w_los),
    .tx_e_data       (tx_e_data),
    .tx_e_valid      (tx_e_valid),
    .tx_e_cal_start  (tx_e_cal_start),
    .tx_e_oh         (tx_e_oh),
    .tx_w_data       (tx_w_data),
    .tx_w_valid      (tx_w_valid),
    .tx_w_cal_start  (tx_w_cal_start),
    .tx_w_oh         (tx_w_oh),
    .add_e_data      (add_e_data),
    .add_e_position  (add_e_position),
    .add_e_valid     (add_e_valid),
    .add_e_ready     (add_e_ready),
    .add_w_data      (add_w_data),
    .add_w_position  (add_w_position),
    .add_w_valid     (add_w_valid),
    .add_w_ready     (add_w_ready),
    .drop_e_data     (drop_e_data),
    .drop_e_mask     (drop_e_mask),
    .drop_e_position (drop_e_position),
    .drop_e_valid    (drop_e_valid),
    .drop_e_ready    (drop_e_ready),
    .drop_w_data     (drop_w_data),
    .drop_w_mask     (drop_w_mask),
    .drop_w_position (drop_w_position),
    .drop_w_valid    (drop_w_valid),
    .drop_w_ready    (drop_w_ready),
    .bus_in          (bus_in),
    .bus_out         (bus_out),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_phase       (axi_phase),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (32'h0),
    .scan_out        (scan_out)
  );

  // models
  rpe_tb_pcs u_pcs_e (
    .clock        (clk_rx_e),
    .port         (1'b0),
    .rx_data      (rx_e_data),
    .rx_valid     (rx_e_valid),
    .rx_cal_start (rx_e_cal_start),
    .rx_oh        (rx_e_oh)
  );

  rpe_tb_pcs u_pcs_w (
    .clock        (clk_rx_w),
    .port         (1'b1),
    .rx_data      (rx_w_data),
    .rx_valid     (rx_w_valid),
    .rx_cal_start (rx_w_cal_start),
    .rx_oh        (rx_w_oh)
  );

  rpe_tb_axi_master u_axi (
    .clk_core    (clk_core),
    .axi_phase   (axi_phase),
    .rst_cfg_n   (rst_cfg_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  rpe_tb_bus_checker u_bus (
    .clk_core (clk_core),
    .bus_in   (bus_in),
    .bus_out  (bus_out)
  );

  rpe_tb_scoreboard u_board (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .tx_e_data       (tx_e_data),
    .tx_e_valid      (tx_e_valid),
    .tx_e_cal_start  (tx_e_cal_start),
    .tx_e_oh         (tx_e_oh),
    .tx_w_data       (tx_w_data),
    .tx_w_valid      (tx_w_valid),
    .tx_w_cal_start  (tx_w_cal_start),
    .tx_w_oh         (tx_w_oh),
    .add_e_data      (add_e_data),
    .add_e_position  (add_e_position),
    .add_e_valid     (add_e_valid),
    .add_e_ready     (add_e_ready),
    .add_w_data      (add_w_data),
    .add_w_position  (add_w_position),
    .add_w_valid     (add_w_valid),
    .add_w_ready     (add_w_ready),
    .drop_e_data     (drop_e_data),
    .drop_e_mask     (drop_e_mask),
    .drop_e_position (drop_e_position),
    .drop_e_valid    (drop_e_valid),
    .drop_e_ready    (drop_e_ready),
    .drop_w_data     (drop_w_data),
    .drop_w_mask     (drop_w_mask),
    .drop_w_position (drop_w_position),
    .drop_w_valid    (drop_w_valid),
    .drop_w_ready    (drop_w_ready)
  );

  // run bookkeeping
  int errors = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t edge %0d: %s", $realtime, u_board.edge_count, message);
  endfunction

  // registers
  logic [63:0] map_image [2][128];
  logic [63:0] map_file [128];
  logic [63:0] map_shadow [2][64];

  // register accesses run in one process, so that their many call sites
  // stay small
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  int access_requests = 0;
  int access_replies = 0;
  int access_kind = 0;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_mask;
  logic [1:0] access_expected;
  logic [3:0] access_strobe;
  int access_address_delay = 0;
  int access_data_delay = 0;
  bit access_compare = 1'b0;
  logic [31:0] access_result;

  task automatic access(int kind, logic [11:0] address, logic [31:0] data, logic [31:0] mask, bit compare,
                        logic [1:0] expected, logic [3:0] strobe = 4'hf, int address_delay = 0, int data_delay = 0);
    wait (access_requests == access_replies);
    access_strobe = strobe;
    access_address_delay = address_delay;
    access_data_delay = data_delay;
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_mask = mask;
    access_compare = compare;
    access_expected = expected;
    access_requests++;
    wait (access_requests == access_replies);
  endtask

  // control register and what the scoreboard expects of it
  logic [31:0] control = 32'h0;
  int node_id = 3;
  int wtr_ticks = 2;
  localparam int FAR = 1 << 30;

  // edges of the scenarios
  int aligned_edge [2] = '{0, 0};
  int cycle_zero = 0;
  int sent_edge = 0;
  int worst_wrap = -1;
  int edge_zero = 0;
  bit control_busy = 1'b0;

  // A received APS reaches the mirror at most about 16 receive and 7
  // clk_core cycles after its calendar starts at the PCS (the calendar and
  // two handshake rounds), and the PSM acts two edges later. aps_reach adds
  // 12 cycles of margin, which makes 45 at 1.125 GHz. calendar_cycles is one
  // transmit calendar at the programmed PACE.
  int aps_reach = 45;
  int calendar_cycles = 15;

  localparam int WATCHDOG_US = 300;

  int exact_fill [2] = '{0, 0};
  bit exact_fill_known [2] = '{1'b0, 1'b0};

  // the runs are methods of one object, because the simulator inlines
  // every module task at each of its call sites
  class bench;

    function automatic int now();
      return u_board.edge_count;
    endfunction

    task automatic step(string text);
      $display("edge %0d: %s", now(), text);
    endtask

    task automatic cycles(int count);
      repeat (count) @(negedge clk_core);
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected = RESP_OKAY);
      access(ACCESS_WRITE, address, data, 32'h0, 1'b0, expected);
    endtask

    task automatic reg_write_strobe(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                    logic [1:0] expected = RESP_OKAY);
      access(ACCESS_WRITE, address, data, 32'h0, 1'b0, expected, strobe);
    endtask

    // address_delay and data_delay hold back one channel by that many clk_cfg cycles
    task automatic reg_write_order(logic [11:0] address, logic [31:0] data, logic [1:0] expected, int address_delay,
                                   int data_delay);
      access(ACCESS_WRITE, address, data, 32'h0, 1'b0, expected, 4'hf, address_delay, data_delay);
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
      access(ACCESS_READ, address, 32'h0, 32'h0, 1'b0, expected);
      data = access_result;
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffffffff);
      access(ACCESS_READ, address, expected, mask, 1'b1, RESP_OKAY);
    endtask

    task automatic map_write(int port, int word, logic [63:0] value);
      reg_write(map_base(port) + 12'(8 * word), value[31:0]);
      reg_write(map_base(port) + 12'(8 * word + 4), value[63:32]);
      map_shadow[port][word] = value;
    endtask

    task automatic map_check(int port, int word);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(map_base(port) + 12'(8 * word), low);
      reg_read(map_base(port) + 12'(8 * word + 4), high);
      if ({high, low} !== map_shadow[port][word]) begin
        fail($sformatf("map %s word %0d reads %016h, expected %016h", port_name(port), word, {high, low},
                       map_shadow[port][word]));
      end
    endtask

    task automatic load_maps(int image);
      for (int port = 0; port < 2; port++) begin
        for (int word = 0; word < 64; word++) map_write(port, word, map_image[image][64 * port + word]);
      end
    endtask

    // APS words, oh[23:8]
    function automatic logic [15:0] aps(logic [3:0] request, bit switched, int node);
      return {7'h0, switched, request, 4'(node)};
    endfunction

    function automatic logic [31:0] pace_word(int numerator);
      return {18'h0, 6'(pace_denominator), 2'b00, 6'(numerator)};
    endfunction

    // Software sets PACE for its clk_core before it enables the ports, and
    // again after a control reset, which returns PACE to 25/36. An
    // accumulator left above a smaller denominator fires in every cycle until
    // it falls below it, so the ports stay off for 64 cycles.
    task automatic program_pace();
      if (pace_numerator == 25 && pace_denominator == 36) return;
      reg_write(REG_PACE, pace_word(pace_numerator));
      reg_expect(REG_PACE, pace_word(pace_numerator));
      u_board.track.new_ratio(pace_numerator, pace_denominator);
      cycles(64);
    endtask

    function automatic int protection(logic [31:0] value);
      return value[2] ? VARIANT_STEERED : VARIANT_WRAPPED;
    endfunction

    // CONTROL after a write: byte strobe 0 writes bits 7:0, byte strobe 1
    // the force bits 9:8
    function automatic logic [31:0] control_after(logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      value = control;
      if (strobe[0]) value[7:0] = data[7:0];
      if (strobe[1]) value[9:8] = data[9:8];
      return value;
    endfunction

    task automatic write_control(logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      value = control_after(data, strobe);

      // outputs of a port being disabled may fall before the response
      for (int port = 0; port < 2; port++) begin
        if (!value[port] && control[port]) begin
          u_board.port_expected[port] = 1'b0;
          u_board.port_change_edge[port] = FAR;
        end
      end
      reg_write_strobe(REG_CONTROL, data, strobe);
      for (int port = 0; port < 2; port++) begin
        if (value[port] != control[port]) begin
          u_board.port_expected[port] = value[port];
          u_board.port_change_edge[port] = u_axi.last_write_edge;
          u_board.rx_gap_allowed[port] = 1'b1;
          u_board.drop_strict[port] = 1'b0;
          if (!value[port]) begin
            u_board.track.flush_add(port, 1'b0);
            u_board.track.drop_reset(port);
          end
        end
      end
      u_board.protection_variant = protection(value);
      control = value;
    endtask

    task automatic set_control(bit enable_e, bit enable_w, bit steer, bit calendar_b);
      write_control({24'h0, 4'(node_id), calendar_b, steer, enable_w, enable_e}, 4'hf);
    endtask

    // starts a CONTROL write and returns in the cycle before the edge that
    // takes it, with edge_zero set to the clk_cfg edge after that one, at
    // which CONTROL holds the new value
    task automatic control_taken(logic [31:0] data, logic [3:0] strobe = 4'h3);
      int taken;
      wait (access_requests == access_replies && !control_busy);
      taken = u_axi.writes_taken;
      control_busy = 1'b1;
      fork
        begin
          write_control(data, strobe);
          control_busy = 1'b0;
        end
      join_none
      wait (u_axi.writes_taken != taken);
      edge_zero = u_axi.write_taken_edge + 2;
    endtask

    task automatic control_done();
      wait (!control_busy);
    endtask

    // register checks of the PSM
    task automatic expect_psm(logic [9:0] value);
      reg_expect(REG_PSM_STATUS, {22'h0, value}, 32'h0000_03ff);
    endtask

    // received traffic of the ports, through or drop, after a hunt
    task automatic wait_aligned(logic [1:0] ports, int limit);
      int start;
      int seen [2];
      int first [2];
      start = now();
      seen = u_board.rx_seen_count;
      first = '{-1, -1};
      forever begin
        cycles(1);
        for (int port = 0; port < 2; port++) begin
          if (first[port] < 0 && u_board.rx_seen_count[port] > seen[port]) first[port] = now();
        end
        if ((!ports[0] || u_board.rx_seen_count[0] > seen[0] + 4)
            && (!ports[1] || u_board.rx_seen_count[1] > seen[1] + 4)) break;
        if (now() - start > limit) begin
          fail($sformatf("no received traffic from ports %b within %0d cycles", ports, limit));
          break;
        end
      end
      for (int port = 0; port < 2; port++) if (ports[port]) aligned_edge[port] = first[port];
    endtask

    task automatic strict();
      u_board.rx_gap_allowed = '{1'b0, 1'b0};
      u_board.drop_strict = '{1'b1, 1'b1};
    endtask

    task automatic wait_settled(int limit);
      int start;
      start = now();
      while (!(u_board.track.settled() && u_board.track.aps_settled()) && now() - start < limit) cycles(1);
    endtask

    // cycle 0 of a pin that is sampled through two flops: the pin changes
    // after a falling edge, the next rising edge samples it, and the register
    // behind the synchronizer follows two edges later
    task automatic set_los(int port, bit value);
      @(negedge clk_core);
      set_los_pin(port, value);
      cycle_zero = now() + 3;
    endtask

    // a span switched at edge 1 shows its far port's variant on transmit at
    // edge 6, or 7 after an unpaced stage-A cycle
    task automatic expect_span(int span, int variant, logic [15:0] word, int earliest_state, int latest_state);
      u_board.track.expect_variant(1 - span, variant, earliest_state + 5, latest_state + 6);
      u_board.track.expect_aps(span, word, latest_state);
    endtask

    task automatic measure_wrap(int span, int from_edge, bit figure);
      int port;
      int latency;
      port = 1 - span;
      while (u_board.pending_variant[port]) cycles(1);
      if (u_board.variant_switch_edge[port] < 0) return;
      latency = u_board.variant_switch_edge[port] - from_edge;
      $display("span %s: far port %s shows variant %0d %0d cycles after cycle 0", port_name(span), port_name(port),
               u_board.state_variant[port], latency);
      if (figure && latency > worst_wrap) worst_wrap = latency;
      if (latency > 8) fail($sformatf("switch took %0d cycles, more than 8", latency));
    endtask

    // loss of signal on a span with hold-off zero
    task automatic los_switch(int span, bit figure = 1'b1);
      set_los(span, 1'b1);
      expect_span(span, u_board.protection_variant, aps(APS_SF, 1'b1, node_id), cycle_zero + 1, cycle_zero + 1);
      measure_wrap(span, cycle_zero, figure);
    endtask

    // the span's sf falls at edge r, it waits to restore from r+1 and
    // unswitches on the neighbour's NR at the end of the WTR
    task automatic los_restore(int span);
      int wait_entry;
      set_los(span, 1'b0);
      wait_entry = cycle_zero + 1;
      u_board.track.expect_aps(span, aps(APS_WTR, 1'b1, node_id), wait_entry);
      restore_after(span, wait_entry, wait_entry);
    endtask

    // the WTR of N ticks ends 64(N-1)+1 to 64N cycles after the WAIT entry,
    // and when the receive guard outlasts it by a cycle the span passes
    // through REMOTE, which may reach one calendar's overhead; the guard
    // trusts the neighbour's NR from 64 to 127 cycles after the WAIT entry,
    // so a WTR of one tick ends with the guard
    task automatic restore_after(int span, int earliest_wait, int latest_wait);
      int earliest;
      int latest;
      earliest = earliest_wait + 64 * (wtr_ticks - 1) + 1;
      latest = latest_wait + 64 * wtr_ticks + 1;
      if (earliest < earliest_wait + 64) earliest = earliest_wait + 64;
      if (latest < latest_wait + 128) latest = latest_wait + 128;
      u_board.track.expect_aps(span, aps(APS_NR, 1'b1, node_id), latest, 1'b1);
      expect_span(span, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), earliest, latest);
    endtask

    // the neighbour's APS, and the edge at which the first calendar carrying
    // it was offered
    task automatic set_far(int port, logic [15:0] word);
      if (port == 0) u_pcs_e.aps_word = word;
      else u_pcs_w.aps_word = word;
      forever begin
        cycles(1);
        if ((port == 0 ? u_pcs_e.aps_sent : u_pcs_w.aps_sent) == word) break;
      end
      sent_edge = now();
    endtask

    // after a core reset or a port enable the readers hunt, so their spans
    // are switched until they align and the WTR has run out; waiting, when
    // given, is PSM_STATUS bits 9:0 read once they have aligned. A WTR of one
    // tick can end before the next calendar start, and the span then waits
    // for the receive guard in REMOTE, so WTR may never be sent and NR with
    // the switched bit may follow SF.
    task automatic expect_hunt_revert(logic [1:0] spans, int limit, int waiting = -1);
      for (int span = 0; span < 2; span++) begin
        if (!spans[span]) continue;
        u_board.track.expect_aps(span, aps(APS_WTR, 1'b1, node_id), FAR, wtr_ticks < 2);
        if (wtr_ticks < 2) u_board.track.expect_aps(span, aps(APS_NR, 1'b1, node_id), FAR, 1'b1);
      end
      wait_aligned(spans, limit);
      if (waiting >= 0) expect_psm(10'(waiting));
      for (int span = 0; span < 2; span++) begin
        if (!spans[span]) continue;
        if (u_board.aps_current[span] == aps(APS_WTR, 1'b1, node_id)
            && u_board.aps_change_edge[span] < aligned_edge[span] - calendar_cycles) begin
          fail($sformatf("tx_%s sent WTR from edge %0d, before its receiver aligned at edge %0d", port_name(span),
                         u_board.aps_change_edge[span], aligned_edge[span]));
        end
        if (wtr_ticks >= 2) u_board.track.aps_deadline(span, aligned_edge[span]);
        restore_after(span, aligned_edge[span] - 20, aligned_edge[span] + 1);
      end
      wait_settled(64 * wtr_ticks + 200);
    endtask

    // start of every run
    task automatic start_up(int hunt = 32, int high = 44, int low = 20, real period = 0.0);
      // a second start-up in one run disables the ports through the control reset
      for (int port = 0; port < 2; port++) begin
        if (!control[port]) continue;
        u_board.port_expected[port] = 1'b0;
        u_board.port_change_edge[port] = now() + 8;
        u_board.track.flush_add(port, 1'b0);
        u_board.track.drop_reset(port);
      end
      control = 32'h0;
      u_board.rx_gap_allowed = '{1'b1, 1'b1};
      u_board.drop_strict = '{1'b0, 1'b0};
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      set_rx_reset(0, 1'b0);
      set_rx_reset(1, 1'b0);
      if (period > 0.0) begin
        core_period = period;
        void'(choose_pace(period));
        clock_figures();
      end
      u_pcs_e.aps_word = aps(APS_NR, 1'b0, 5);
      u_pcs_w.aps_word = aps(APS_NR, 1'b0, 7);
      u_board.node_id = node_id;
      u_board.protection_variant = VARIANT_WRAPPED;
      cycles(12);
      u_board.track.clear_variants(VARIANT_WRAPPED);
      u_board.track.reset_aps(aps(APS_SF, 1'b1, node_id));
      set_rx_reset(0, 1'b1);
      set_rx_reset(1, 1'b1);
      cycles(8);
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      u_axi.checking = 1'b1;
      cycles(8);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CONTROL, 32'h0);
      reg_expect(REG_PACE, 32'h0000_2419, 32'h0000_3f3f);
      reg_expect(REG_WTR, 32'd256, 32'h0000_ffff);
      reg_expect(REG_HOLDOFF, 32'h0, 32'h0000_ffff);
      reg_expect(REG_RX_CONFIG, {2'b0, 6'd32, 2'b0, 6'd20, 2'b0, 6'd44, 4'h0, 4'd4}, 32'h3f3f_3f0f);
      load_maps(0);
      reg_write(REG_RX_CONFIG, {2'b0, 6'(hunt), 2'b0, 6'(low), 2'b0, 6'(high), 4'h0, 4'd4});
      reg_write(REG_WTR, 32'(wtr_ticks));
      program_pace();
      u_board.add_hold = '{1'b0, 1'b0};
      u_board.drop_hold = '{1'b0, 1'b0};

      // both spans are switched while the readers hunt
      expect_psm(10'h335);
      set_control(1'b1, 1'b1, 1'b0, 1'b0);
      expect_hunt_revert(2'b11, 800);
      expect_psm(10'h000);
      strict();
    endtask

    // end of every run
    task automatic finish();
      int total;
      cycles(40);
      if (u_board.tx_calendar < 10) fail("fewer than ten transmit calendars seen");
      for (int port = 0; port < 2; port++) begin
        if (u_board.through_blocks[port] == 0) fail($sformatf("no through traffic from rx_%s", port_name(port)));
        if (u_board.add_used[port] == 0) fail($sformatf("no add word of port %s seen", port_name(port)));
        if (u_board.calendars_checked[port] == 0) fail($sformatf("no BIP-8 of tx_%s checked", port_name(port)));
        if (u_board.drop_words[port] == 0) fail($sformatf("no drop word of port %s seen", port_name(port)));
        if (u_board.aps_checked[port] == 0) fail($sformatf("no APS of tx_%s checked", port_name(port)));
      end
      if (u_bus.checked == 0) fail("bus not checked");
      if (!u_board.track.settled() || !u_board.track.aps_settled()) fail("expected variant or APS changes still outstanding");
      if (worst_wrap >= 0) $display("FIGURE wrap_latency_cycles %0d", worst_wrap);
      total = errors + u_board.errors + u_axi.errors + u_bus.errors;
      $display("run %s: %0d transmit calendars, %0d add words, %0d drop words, %0d register accesses, %0d errors",
               test_name, u_board.tx_calendar, u_board.add_used[0] + u_board.add_used[1],
               u_board.drop_words[0] + u_board.drop_words[1], u_axi.reads + u_axi.writes, total);
      if (total == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    // runs
    task automatic run_workload();
      int ratio_milli [4];
      int least;
      logic [31:0] data;
      start_up();
      cycles(60);
      // the steady window gives the activity for power
      u_board.measure = 1'b1;
      u_pcs_e.measure = 1'b1;
      u_pcs_w.measure = 1'b1;
      $display("FIGURE traffic_from_ns %0d", int'($realtime));
      for (int round = 0; round < 12; round++) begin
        cycles(700);
        reg_read(REG_PSM_STATUS, data);
        map_check(round % 2, (round * 7) % 60);
      end
      $display("FIGURE traffic_to_ns %0d", int'($realtime));
      u_board.measure = 1'b0;
      u_pcs_e.measure = 1'b0;
      u_pcs_w.measure = 1'b0;
      ratio_milli[0] = u_pcs_e.valid_cycles > 0 ? 1000 * u_pcs_e.traffic_blocks / u_pcs_e.valid_cycles : 0;
      ratio_milli[1] = u_pcs_w.valid_cycles > 0 ? 1000 * u_pcs_w.traffic_blocks / u_pcs_w.valid_cycles : 0;
      ratio_milli[2] = u_board.valid_count[0] > 0 ? 1000 * u_board.traffic_count[0] / u_board.valid_count[0] : 0;
      ratio_milli[3] = u_board.valid_count[1] > 0 ? 1000 * u_board.traffic_count[1] / u_board.valid_count[1] : 0;
      least = ratio_milli[0];
      foreach (ratio_milli[index]) if (ratio_milli[index] < least) least = ratio_milli[index];
      $display("traffic blocks per valid cycle: rx_e %0d/%0d, rx_w %0d/%0d, tx_e %0d/%0d, tx_w %0d/%0d",
               u_pcs_e.traffic_blocks, u_pcs_e.valid_cycles, u_pcs_w.traffic_blocks, u_pcs_w.valid_cycles,
               u_board.traffic_count[0], u_board.valid_count[0], u_board.traffic_count[1], u_board.valid_count[1]);
      $display("FIGURE blocks_per_cycle %0d.%03d", least / 1000, least % 1000);
      if (least < 4000) fail("fewer than 4 traffic blocks per valid cycle");
      for (int port = 0; port < 2; port++) begin
        reg_expect(port_base(port) + REG_PORT_STATUS, 32'h0000_0060, 32'h0000_00ff);
        reg_read(port_base(port) + REG_PORT_STATUS, data);
        if (data[21:16] < 20 || data[21:16] > 44) begin
          fail($sformatf("port %s fill %0d outside the watermarks", port_name(port), data[21:16]));
        end
        reg_expect(port_base(port) + REG_SLIPS, 32'h0);
        reg_expect(port_base(port) + REG_ADD_DISCARDS, 32'h0);
        reg_expect(port_base(port) + REG_BIP_ERRORS, 32'h0);
        reg_expect(port_base(port) + REG_OVERRUNS, 32'h0, 32'h0000_ffff);
        reg_expect(port_base(port) + REG_APS_RX, {16'h0, aps(APS_NR, 1'b0, port == 0 ? 5 : 7)}, 32'h0000_ffff);
        reg_expect(port_base(port) + REG_APS_TX, {16'h0, aps(APS_NR, 1'b0, node_id)}, 32'h0000_ffff);
      end
      expect_psm(10'h000);
    endtask

    // loss of signal and its restore, a request from the neighbour, and the
    // neighbour's WTR at the end of the local WTR
    task automatic run_wrap(int span);
      int far_node;
      int wait_entry;
      logic [9:0] status_sf;
      logic [9:0] status_wait;
      logic [9:0] status_remote;
      far_node = span == 0 ? 5 : 7;
      status_sf = span == 0 ? 10'h114 : 10'h221;
      status_wait = span == 0 ? 10'h144 : 10'h281;
      status_remote = span == 0 ? 10'h104 : 10'h201;
      start_up();
      cycles(60);

      step("loss of signal held, then released");
      los_switch(span);
      cycles(100);
      expect_psm(status_sf);
      reg_expect(port_base(span) + REG_PORT_STATUS, 32'h0000_0011, 32'h0000_0011);
      reg_expect(port_base(span) + REG_APS_TX, {16'h0, aps(APS_SF, 1'b1, node_id)}, 32'h0000_ffff);
      cycles(100);
      los_restore(span);
      cycles(30);
      expect_psm(status_wait);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      cycles(60);

      step("the neighbour asks for the span, holds it through its WTR, releases");
      set_far(span, aps(APS_SF, 1'b1, far_node));
      expect_span(span, u_board.protection_variant, aps(APS_NR, 1'b1, node_id), sent_edge, sent_edge + aps_reach);
      wait_settled(200);
      expect_psm(status_remote);
      reg_expect(port_base(span) + REG_APS_RX, {16'h0, aps(APS_SF, 1'b1, far_node)}, 32'h0000_ffff);
      set_far(span, aps(APS_WTR, 1'b1, far_node));
      cycles(200);
      expect_psm(status_remote);
      set_far(span, aps(APS_NR, 1'b1, far_node));
      expect_span(span, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), sent_edge, sent_edge + aps_reach);
      wait_settled(200);
      expect_psm(10'h000);
      set_far(span, aps(APS_NR, 1'b0, far_node));
      cycles(60);

      if (span == 1) return;

      step("both ends waiting: the far WTR at the end of the local WTR keeps the span switched");
      los_switch(span);
      set_far(span, aps(APS_SF, 1'b1, far_node));
      cycles(60);
      set_far(span, aps(APS_WTR, 1'b1, far_node));
      set_los(span, 1'b0);
      wait_entry = cycle_zero + 1;
      u_board.track.expect_aps(span, aps(APS_WTR, 1'b1, node_id), wait_entry);
      u_board.track.expect_aps(span, aps(APS_NR, 1'b1, node_id), wait_entry + 64 * wtr_ticks + 1);
      cycles(30);
      expect_psm(status_wait);
      while (now() < wait_entry + 400) cycles(1);
      expect_psm(status_remote);
      set_far(span, aps(APS_NR, 1'b1, far_node));
      expect_span(span, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), sent_edge, sent_edge + aps_reach);
      wait_settled(200);
      set_far(span, aps(APS_NR, 1'b0, far_node));
      cycles(60);

      step("both spans: the node is cut off and both ports loop");
      los_switch(0);
      los_switch(1);
      cycles(40);
      expect_psm(10'h335);
      los_restore(0);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h221);
      los_restore(1);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      cycles(60);
    endtask

    // steer on one span, with steer cleared and set again while switched,
    // then on the other span
    task automatic run_steer();
      start_up();
      set_control(1'b1, 1'b1, 1'b1, 1'b0);
      cycles(60);
      los_switch(0);
      cycles(60);
      expect_psm(10'h118);
      u_board.track.expect_variant(1, VARIANT_WRAPPED, now(), FAR);
      set_control(1'b1, 1'b1, 1'b0, 1'b0);
      u_board.track.variant_deadline(1, u_axi.last_write_edge + 1 + 6);
      wait_settled(40);
      expect_psm(10'h114);
      u_board.track.expect_variant(1, VARIANT_STEERED, now(), FAR);
      set_control(1'b1, 1'b1, 1'b1, 1'b0);
      u_board.track.variant_deadline(1, u_axi.last_write_edge + 1 + 6);
      wait_settled(40);
      cycles(60);
      los_restore(0);
      wait_settled(64 * wtr_ticks + 200);
      cycles(40);
      los_switch(1);
      cycles(60);
      expect_psm(10'h222);
      los_restore(1);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      cycles(60);
    endtask

    // receive reset of a port: signal fail, SLVERR for its mirror registers,
    // and the first access right at the release
    task automatic receive_reset(int port);
      logic [31:0] data;
      logic [1:0] response;
      @(negedge clk_core);
      set_rx_reset(port, 1'b0);
      cycle_zero = now() + 3;
      u_board.rx_gap_allowed[port] = 1'b1;
      u_board.drop_strict[port] = 1'b0;
      expect_span(port, u_board.protection_variant, aps(APS_SF, 1'b1, node_id), cycle_zero + 1, cycle_zero + 1);
      measure_wrap(port, cycle_zero, 1'b1);
      reg_read(port_base(port) + REG_APS_RX, data, RESP_SLVERR);
      reg_read(port_base(port) + REG_BIP_ERRORS, data, RESP_SLVERR);
      reg_read(port_base(port) + REG_OVERRUNS, data, RESP_SLVERR);
      reg_expect(port_base(port) + REG_PORT_STATUS, 32'h0000_0090, 32'h0000_0090);
      reg_expect(port_base(1 - port) + REG_APS_RX, {16'h0, aps(APS_NR, 1'b0, port == 0 ? 7 : 5)}, 32'h0000_ffff);
      expect_psm(port == 0 ? 10'h114 : 10'h221);
      cycles(30);
      release_receive_reset(port);
      u_axi.read(port_base(port) + REG_APS_RX, data, response);
      if (response !== RESP_OKAY && response !== RESP_SLVERR) fail($sformatf("first read after the receive reset answered %0d", response));
      expect_hunt_revert(port == 0 ? 2'b01 : 2'b10, 800);
      strict();
      reg_expect(port_base(port) + REG_APS_RX, {16'h0, aps(APS_NR, 1'b0, port == 0 ? 5 : 7)}, 32'h0000_ffff);
      reg_expect(port_base(port) + REG_BIP_ERRORS, {16'd1, 16'd1});
      expect_psm(10'h000);
    endtask

    // the pin rises just after the PCS has offered position 9, so edge Q
    // samples position 9 and edge Q+1 the calendar start, which the domain,
    // still in reset, must not take; the next calendar start is then the first
    // taken, and its BIP-8 is not checked, so of the errors sent in the next
    // two calendar starts only the second is counted
    task automatic release_receive_reset(int port);
      forever begin
        if (port == 0) @(negedge clk_rx_e);
        else @(negedge clk_rx_w);
        #0.05;
        if ((port == 0 ? u_pcs_e.position : u_pcs_w.position) == 0) break;
      end
      set_rx_reset(port, 1'b1);
      if (port == 0) @(negedge clk_rx_e);
      else @(negedge clk_rx_w);
      #0.05;
      if (port == 0) begin
        u_pcs_e.bip_error_mask = 8'h01;
        u_pcs_e.bip_error_calendars = 2;
      end else begin
        u_pcs_w.bip_error_mask = 8'h01;
        u_pcs_w.bip_error_calendars = 2;
      end
    endtask

    // the AXI master takes the address of a read begun at a falling edge
    // four or five edges later, at the next clk_cfg edge after the next
    task automatic read_taken_at(logic [11:0] address, int earliest, output logic [31:0] data,
                                 output logic [1:0] response);
      while (now() < earliest - 4) cycles(1);
      u_axi.read(address, data, response);
      if (u_axi.last_address_edge < earliest || u_axi.last_address_edge > earliest + 1) begin
        fail($sformatf("bench: read of %03h taken at edge %0d, not at %0d or %0d", address, u_axi.last_address_edge,
                       earliest, earliest + 1));
      end
    endtask

    // the release of a core reset, with Q the first edge that samples the pin
    // high: a map read whose address is taken at Q finds the domain in reset,
    // a register read taken at Q is answered from edge Q+2, after it, and the
    // mirror of the given port reads zero until it has been renewed three times
    task automatic core_release_reads(int port, bit map_read);
      logic [31:0] data;
      logic [1:0] response;
      int release_edge;
      // Q is made a clk_cfg edge: a clk_cfg flop that samples a core register
      // at the edge where it changes sees the old value in the design and the
      // new one in a simulation of the netlist, whose divided clock lags
      do begin
        @(negedge clk_core);
        #0.002;
      end while (axi_phase !== 1'b1);
      release_edge = now() + 5;
      fork
        read_taken_at(map_read ? MAP_E + 12'(8 * 5) : REG_PSM_STATUS, release_edge, data, response);
        begin
          while (now() < release_edge - 1) cycles(1);
          rst_core_n = 1'b1;
          for (int side = 0; side < 2; side++) u_board.port_change_edge[side] = now() + 1;
        end
      join
      if (u_axi.last_address_edge != release_edge) fail("bench: the first read was not taken at edge Q");
      if (map_read && response !== RESP_SLVERR) fail($sformatf("map read taken at edge Q answered %0d", response));
      if (!map_read && response !== RESP_OKAY) fail($sformatf("PSM_STATUS taken at edge Q answered %0d", response));

      // the read taken at Q+10 is answered from edge Q+12, before the mirror's
      // third capture, which comes at Q+13 at the earliest
      read_taken_at(port_base(port) + REG_APS_RX, release_edge + 10, data, response);
      if (response !== RESP_OKAY || data !== 32'h0) begin
        fail($sformatf("APS_RX %s answered %0d with %08h at edge Q+12, before the mirror was renewed", port_name(port),
                       response, data));
      end
    endtask

    task automatic run_resets();
      logic [31:0] data;
      logic [1:0] response;
      start_up();
      cycles(60);

      receive_reset(0);
      cycles(60);
      receive_reset(1);
      cycles(60);

      step("core reset: core registers answer SLVERR, control registers stay");
      map_check(1, 12);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      u_board.rx_gap_allowed = '{1'b1, 1'b1};
      u_board.drop_strict = '{1'b0, 1'b0};
      cycles(4);
      reg_read(REG_PSM_STATUS, data, RESP_SLVERR);
      reg_read(PORT_E + REG_PORT_STATUS, data, RESP_SLVERR);
      reg_read(PORT_W + REG_SLIPS, data, RESP_SLVERR);
      reg_read(MAP_E + 12'h8, data, RESP_SLVERR);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CONTROL, control);
      cycles(20);
      core_release_reads(0, 1'b1);
      expect_hunt_revert(2'b11, 800);
      strict();
      map_check(0, 1);
      map_check(1, 58);
      cycles(60);

      step("control reset: registers to their reset values, both ports disabled");
      @(negedge clk_core);
      rst_cfg_n = 1'b0;
      control_reset_ports();
      fork
        begin
          cycles(1);
          u_axi.read(REG_CONTROL, data, response);
          if (response !== RESP_OKAY || data !== 32'h0) begin
            fail($sformatf("read held over the control reset answered %0d with %08h", response, data));
          end
        end
        begin
          cycles(60);
          @(negedge clk_core);
          rst_cfg_n = 1'b1;
        end
      join
      control = 32'h0;
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_WTR, 32'd256, 32'h0000_ffff);
      reg_expect(REG_HOLDOFF, 32'h0, 32'h0000_ffff);
      reg_expect(REG_PACE, 32'h0000_2419, 32'h0000_3f3f);
      reg_expect(REG_RX_CONFIG, {2'b0, 6'd32, 2'b0, 6'd20, 2'b0, 6'd44, 4'h0, 4'd4}, 32'h3f3f_3f0f);
      map_check(0, 17);
      map_check(1, 33);
      reg_write(REG_WTR, 32'(wtr_ticks));
      program_pace();
      reenable(2'b11);
      cycles(60);

      // a hunt fill near the high watermark can leave a fill above it, which
      // the next calendar start corrects with an overflow slip
      u_board.slip_mode = '{1, 1};
      sweep_step = 8;
      for (int round = 0; round < 128 / sweep_step; round++) begin
        core_reset_overruns(round, round == 128 / sweep_step - 1);
        cycles(60);
      end
      u_board.slip_mode = '{0, 0};
      reg_write(REG_RX_CONFIG, {2'b0, 6'd32, 2'b0, 6'd20, 2'b0, 6'd44, 4'h0, 4'd4});

      // clk_core at which PACE 25/26 gives the line rate, from a new power-up
      step("clk_core at 812.5 MHz and PACE 25/26 from a power-up");
      start_up(.period(LINE_PERIOD_NS * 25.0 / 26.0));
      cycles(60);
      sweep_step = 24;
      for (int round = 0; round < (128 + sweep_step - 1) / sweep_step; round++) begin
        both_resets_overruns(round);
        cycles(60);
      end
    endtask

    // With the fill near the hunt fill, no write can find unread data 64
    // entries behind it, so a reset that moves the readers must leave
    // OVERRUNS as it was.
    task automatic read_overruns(output int count [2], output int fill [2]);
      logic [31:0] data;
      for (int port = 0; port < 2; port++) begin
        reg_read(port_base(port) + REG_PORT_STATUS, data);
        fill[port] = data[21:16];
        reg_read(port_base(port) + REG_OVERRUNS, data);
        count[port] = data[15:0];
      end
    endtask

    task automatic overruns_unchanged(int earlier [2], string reset_text);
      int count [2];
      int fill [2];
      read_overruns(count, fill);
      for (int port = 0; port < 2; port++) begin
        $display("port %s: OVERRUNS %0d before and %0d after %s, fill %0d", port_name(port), earlier[port], count[port],
                 reset_text, fill[port]);
        if (count[port] != earlier[port]) begin
          fail($sformatf("OVERRUNS of port %s reads %0d after %s, %0d before it, with the fill at %0d", port_name(port),
                         count[port], reset_text, earlier[port], fill[port]));
        end
      end
    endtask

    // The core reset clears the readers and the copy of the read pointer,
    // and the hunt then places each reader about the hunt fill behind its
    // writer, wherever the writer stands. The pointers count 128 entries, so
    // how far the copy has to go depends on the writer's entry, modulo 128,
    // at the release. Each reset of a sweep is begun so that the writers
    // stand step entries further on at its release than at the first one's,
    // and a sweep of 128 / step resets meets every such distance within step.
    // The writers stand still while their ports are off, and those PCS
    // cycles are not counted.
    int sweep_reference = 0;
    int sweep_step = 8;
    int sweep_paused = 0;

    task automatic begin_sweep_reset(int round, int length);
      int written;
      forever begin
        written = u_pcs_e.cycles_sent + int'(length * core_period / rx_period) - sweep_paused;
        if (round == 0) sweep_reference = written;
        if (((written - sweep_reference - sweep_step * round) % 128 + 128) % 128 == 0) break;
        cycles(1);
      end
      rst_core_n = 1'b0;
    endtask

    task automatic core_reset_overruns(int round, bit last);
      int earlier [2];
      int fill [2];
      int hunt;
      int length;
      int release_edge;
      string reset_text;
      hunt = 38 + round % 5;
      length = $urandom_range(12, 52);
      reset_text = $sformatf("core reset %0d of %0d cycles with hunt fill %0d", round + 1, length, hunt);
      step(reset_text);
      reg_write(REG_RX_CONFIG, {2'b0, 6'(hunt), 2'b0, 6'd20, 2'b0, 6'd44, 4'h0, 4'd4});
      read_overruns(earlier, fill);
      cycles(1);
      begin_sweep_reset(round, length);
      u_board.rx_gap_allowed = '{1'b1, 1'b1};
      u_board.drop_strict = '{1'b0, 1'b0};
      cycles(length);
      rst_core_n = 1'b1;
      release_edge = now() + 1;
      for (int side = 0; side < 2; side++) u_board.port_change_edge[side] = now() + 1;
      expect_hunt_revert(2'b11, 800);
      strict();
      wait_edge(release_edge + 300);
      overruns_unchanged(earlier, reset_text);
      if (last) begin
        wait_edge(release_edge + 1500);
        overruns_unchanged(earlier, {reset_text, " and 1,500 cycles"});
      end
    endtask

    // core and control resets together at PACE 25/26, after which software
    // writes PACE again and enables both ports
    task automatic both_resets_overruns(int round);
      int earlier [2];
      int fill [2];
      int length;
      int release_edge;
      string reset_text;
      length = $urandom_range(12, 52);
      reset_text = $sformatf("core and control resets %0d of %0d cycles at PACE %0d/%0d", round + 1, length,
                             pace_numerator, pace_denominator);
      step(reset_text);
      read_overruns(earlier, fill);
      cycles(1);
      begin_sweep_reset(round, length);
      rst_cfg_n = 1'b0;
      control_reset_ports();
      cycles(length);
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      release_edge = now() + 1;
      control = 32'h0;

      // first access at the release, taken at the fourth clk_cfg edge after
      // the restart (Q+9); a netlist simulated without delays takes it at
      // Q+7, because its restart hold copy on clk_cfg samples the hold that
      // the same clk_core edge has just updated
      reg_write(REG_WTR, 32'(wtr_ticks));
      if (u_axi.write_taken_edge - release_edge != 9 && u_axi.write_taken_edge - release_edge != 7) begin
        fail($sformatf("first write after the stopped clk_cfg taken at Q+%0d, not Q+9",
                       u_axi.write_taken_edge - release_edge));
      end
      program_pace();
      reenable(2'b11);

      // the ports drain for 16 cycles after the reset and are off until
      // CONTROL takes the enables
      sweep_paused += int'((u_axi.write_taken_edge + 1 - release_edge - 16) * core_period / rx_period);
      wait_edge((aligned_edge[0] > aligned_edge[1] ? aligned_edge[0] : aligned_edge[1]) + 400);
      overruns_unchanged(earlier, reset_text);
    endtask

    // the control reset clears both enables, so the ports drain and go off
    task automatic control_reset_ports();
      for (int port = 0; port < 2; port++) begin
        u_board.port_expected[port] = 1'b0;
        u_board.port_change_edge[port] = now() + 8;
        u_board.track.flush_add(port, 1'b0);
        u_board.rx_gap_allowed[port] = 1'b1;
        u_board.drop_strict[port] = 1'b0;
        u_board.track.drop_reset(port);
      end
    endtask

    // ports come back: both hunt, so their spans switch and then revert; a
    // span may already have switched while its port was off
    task automatic reenable(logic [1:0] ports, int waiting = -1);
      for (int span = 0; span < 2; span++) begin
        if (!ports[span]) continue;
        u_board.track.expect_variant(1 - span, u_board.protection_variant, now(), FAR);
        u_board.track.expect_aps(span, aps(APS_SF, 1'b1, node_id), FAR);
      end
      set_control(1'b1, 1'b1, control[2], control[3]);
      for (int span = 0; span < 2; span++) begin
        if (!ports[span]) continue;
        u_board.track.variant_deadline(1 - span, u_axi.last_write_edge + 16 + 30);
        u_board.track.aps_deadline(span, u_axi.last_write_edge + 16);
      end
      expect_hunt_revert(ports, 800, waiting);
      strict();
    endtask

    task automatic run_calendar_switch();
      logic [31:0] data;
      logic [1:0] response;
      logic [63:0] fresh;
      start_up();
      cycles(40);

      step("map reads while the sequencer runs");
      u_axi.longest_read = 0;
      for (int index = 0; index < 16; index++) map_check(index % 2, (index * 13 + 5) % 64);
      // the data is returned within 12 cycles of the address handshake and
      // taken at the next clk_cfg edge
      $display("longest map read with the pacer running: %0d cycles from address to data", u_axi.longest_read);
      if (u_axi.longest_read > 12 + 2) fail($sformatf("map read took %0d cycles", u_axi.longest_read));

      step("rewrite words of calendar A normal while it is in use");
      for (int change = 0; change < 2; change++) begin
        int port;
        int word;
        port = change;
        word = change == 0 ? 3 : 7;
        fresh = map_image[1][64 * port + word];
        reg_write(map_base(port) + 12'(8 * word), fresh[31:0]);
        u_board.track.expect_set(word, FAR);
        reg_write(map_base(port) + 12'(8 * word + 4), fresh[63:32]);
        u_board.deadline_set[word] = u_axi.last_write_edge + 8 + calendar_cycles;
        map_shadow[port][word] = fresh;
        wait_settled(200);
        map_check(port, word);
      end

      step("a read and a write of one word at once return the old or the new word");
      fresh = 64'h5a5a_0123_4567_89ab;
      reg_write(MAP_E + 12'(8 * 61), fresh[31:0]);
      fork
        reg_write(MAP_E + 12'(8 * 61 + 4), fresh[63:32]);
        begin
          u_axi.read(MAP_E + 12'(8 * 61 + 4), data, response);
          if (response !== RESP_OKAY || data !== fresh[63:32] && data !== map_shadow[0][61][63:32]) begin
            fail($sformatf("map read against a write of one word answered %0d with %08h", response, data));
          end
        end
      join
      map_shadow[0][61] = fresh;
      map_check(0, 61);

      step("calendar B, with a wrap while the switch is under way");
      u_board.track.expect_calendar(1, FAR);
      fork
        set_control(1'b1, 1'b1, 1'b0, 1'b1);
        begin
          cycles(3);
          set_los(0, 1'b1);
          expect_span(0, VARIANT_WRAPPED, aps(APS_SF, 1'b1, node_id), cycle_zero + 1, cycle_zero + 1);
        end
      join
      u_board.deadline_calendar = u_axi.last_write_edge + 8 + calendar_cycles;
      measure_wrap(0, cycle_zero, 1'b1);
      wait_settled(100);
      $display("calendar B from edge %0d, wrap from edge %0d", u_board.calendar_switch_edge,
               u_board.variant_switch_edge[1]);
      cycles(200);
      reg_expect(REG_PSM_STATUS, 32'h0010_0114, 32'h0010_03ff);
      los_restore(0);
      wait_settled(64 * wtr_ticks + 200);
      cycles(100);

      step("and back to calendar A");
      u_board.track.expect_calendar(0, FAR);
      set_control(1'b1, 1'b1, 1'b0, 1'b0);
      u_board.deadline_calendar = u_axi.last_write_edge + 8 + calendar_cycles;
      wait_settled(100);
      reg_expect(REG_PSM_STATUS, 32'h0, 32'h0010_03ff);
      cycles(60);

      register_responses();
      cycles(40);
      pacer_stop();
      cycles(60);
      pacer_stop_laps();
      cycles(60);
      pacer_stop_exact();
      cycles(60);
      pacer_ratio();
      cycles(60);
    endtask

    task automatic register_responses();
      logic [31:0] data;
      step("unmapped addresses answer DECERR, read-only registers ignore writes, strobes select bytes");
      reg_read(12'h020, data, RESP_DECERR);
      map_check(1, 5);
      reg_read(12'h11c, data, RESP_DECERR);
      reg_read(12'h300, data, RESP_DECERR);
      reg_read(12'h800, data, RESP_DECERR);
      map_check(0, 9);
      reg_write(12'h020, 32'hffff_ffff, RESP_DECERR);
      reg_write(12'h31c, 32'hffff_ffff, RESP_DECERR);
      reg_write(12'hffc, 32'hffff_ffff, RESP_DECERR);
      map_check(1, 44);
      reg_write(REG_ID, 32'hffff_ffff);
      reg_expect(REG_ID, ID_VALUE);
      reg_write(REG_PSM_STATUS, 32'hffff_ffff);
      expect_psm(10'h000);
      reg_write(PORT_E + REG_SLIPS, 32'hffff_ffff);
      reg_expect(PORT_E + REG_SLIPS, 32'h0);
      reg_write_strobe(REG_HOLDOFF, 32'h0000_1234, 4'b0011);
      reg_expect(REG_HOLDOFF, 32'h0000_1234, 32'h0000_ffff);
      reg_write_strobe(REG_HOLDOFF, 32'h0000_ab00, 4'b0010);
      reg_expect(REG_HOLDOFF, 32'h0000_ab34, 32'h0000_ffff);
      reg_write_strobe(REG_HOLDOFF, 32'h0000_00ff, 4'b0000);
      reg_expect(REG_HOLDOFF, 32'h0000_ab34, 32'h0000_ffff);
      reg_write(REG_HOLDOFF, 32'h0);

      step("write responses with the address or the data held back, back to back");
      reg_write_order(REG_HOLDOFF, 32'h0000_0055, RESP_OKAY, 0, 3);
      reg_write_order(12'h024, 32'hffff_ffff, RESP_DECERR, 0, 3);
      reg_write_order(12'h11c, 32'hffff_ffff, RESP_DECERR, 3, 0);
      reg_write_order(REG_HOLDOFF, 32'h0000_0066, RESP_OKAY, 3, 0);
      reg_write_order(12'h900, 32'hffff_ffff, RESP_DECERR, 0, 2);
      reg_write_order(MAP_W + 12'(8 * 63), 32'h0bad_cafe, RESP_OKAY, 0, 2);
      reg_write_order(MAP_W + 12'(8 * 63 + 4), 32'h1234_5678, RESP_OKAY, 2, 0);
      map_shadow[1][63] = 64'h1234_5678_0bad_cafe;
      map_check(1, 63);
      reg_expect(REG_HOLDOFF, 32'h0000_0066, 32'h0000_ffff);
      reg_write(REG_HOLDOFF, 32'h0);
      // byte 1 holds the force bits, so they are written as zero here
      reg_write_strobe(REG_CONTROL, ~control & 32'hffff_fcff, 4'b1110);
      reg_expect(REG_CONTROL, control);
      reg_write(MAP_W + 12'(8 * 62), 32'h1122_3344);
      reg_write_strobe(MAP_W + 12'(8 * 62 + 4), 32'h5566_7788, 4'b0101);
      map_shadow[1][62] = 64'h0066_0088_1122_3344;
      map_check(1, 62);
      reg_write_strobe(MAP_W + 12'(8 * 62), 32'haabb_ccdd, 4'b0011);
      reg_write(MAP_W + 12'(8 * 62 + 4), 32'h0102_0304);
      map_shadow[1][62] = 64'h0102_0304_1122_ccdd;
      map_check(1, 62);
    endtask

    // with the pacer stopped nothing is read, so the writers run over
    // unread entries once the buffers are full, and both readers realign;
    // the stop is kept short enough that the writer is at most 95 entries
    // ahead of the reader
    task automatic pacer_stop();
      logic [31:0] data;
      int fill [2];
      int sent [2];
      int written [2];
      step("pacer stopped: map reads, overruns and the realignment that follows");
      for (int port = 0; port < 2; port++) begin
        u_board.track.expect_variant(1 - port, u_board.protection_variant, now(), FAR);
        u_board.track.expect_aps(port, aps(APS_SF, 1'b1, node_id), FAR);
      end
      u_board.rx_gap_allowed = '{1'b1, 1'b1};
      u_board.drop_strict = '{1'b0, 1'b0};
      u_board.pacer_stopped = 1'b1;
      reg_read(PORT_E + REG_PORT_STATUS, data);
      fill[0] = data[21:16];
      reg_read(PORT_W + REG_PORT_STATUS, data);
      fill[1] = data[21:16];
      reg_write(REG_PACE, pace_word(0));
      sent = '{u_pcs_e.cycles_sent, u_pcs_w.cycles_sent};
      cycles(8);
      u_board.track.restart_pacer();
      u_axi.longest_read = 0;
      for (int index = 0; index < 2; index++) map_check(index % 2, 20 + index);
      $display("longest map read with the pacer stopped: %0d cycles from address to data", u_axi.longest_read);
      if (u_axi.longest_read > 12 + 2) fail($sformatf("map read took %0d cycles", u_axi.longest_read));
      // 42 entries take 60 cycles at 1.125 GHz
      while (u_pcs_e.cycles_sent - sent[0] < 42 || u_pcs_w.cycles_sent - sent[1] < 42) cycles(1);
      reg_write(REG_PACE, pace_word(pace_numerator));
      written = '{u_pcs_e.cycles_sent - sent[0], u_pcs_w.cycles_sent - sent[1]};
      for (int port = 0; port < 2; port++) begin
        u_board.track.variant_deadline(1 - port, now() + 200);
        u_board.track.aps_deadline(port, now() + 200);
      end
      while (u_board.pending_variant[0] || u_board.pending_variant[1]) cycles(1);
      u_board.pacer_stopped = 1'b0;
      expect_hunt_revert(2'b11, 800);
      strict();

      // the fill read lags the writer and the stop and restart take effect a
      // few cycles from their responses, so the count is judged within 6
      for (int port = 0; port < 2; port++) begin
        int estimate;
        estimate = written[port] - (64 - fill[port]);
        reg_read(port_base(port) + REG_OVERRUNS, data);
        $display("port %s: fill %0d, %0d entries written while stopped, %0d overruns counted, about %0d expected",
                 port_name(port), fill[port], written[port], data[15:0], estimate);
        if (data[15:0] == 0 || int'(data[15:0]) < estimate - 6 || int'(data[15:0]) > estimate + 6) begin
          fail($sformatf("port %s counted %0d overruns, expected about %0d", port_name(port), data[15:0], estimate));
        end
      end
    endtask

    // a stop that lets the writer run five laps of 64 entries ahead leaves
    // under the reader an entry whose position matches, 32 calendars on, so
    // only the calendar count of the first read after the restart ends the
    // alignment
    task automatic pacer_stop_laps();
      logic [31:0] data;
      int fill [2];
      int ahead [2];
      int sent [2];
      step("pacer stopped for five laps of the buffer: the calendar count ends the alignment");
      for (int port = 0; port < 2; port++) begin
        u_board.track.expect_variant(1 - port, u_board.protection_variant, now(), FAR);
        u_board.track.expect_aps(port, aps(APS_SF, 1'b1, node_id), FAR);
      end
      u_board.rx_gap_allowed = '{1'b1, 1'b1};
      u_board.drop_strict = '{1'b0, 1'b0};
      u_board.pacer_stopped = 1'b1;
      reg_read(PORT_E + REG_PORT_STATUS, data);
      fill[0] = data[21:16];
      reg_read(PORT_W + REG_PORT_STATUS, data);
      fill[1] = data[21:16];
      reg_write(REG_PACE, pace_word(0));
      sent = '{u_pcs_e.cycles_sent, u_pcs_w.cycles_sent};

      // the writer takes one entry a receive cycle; 352 entries ahead is the
      // middle of the fifth lap
      while (u_pcs_e.cycles_sent - sent[0] < 352 - (fill[0] + fill[1]) / 2) cycles(1);
      reg_write(REG_PACE, pace_word(pace_numerator));
      for (int port = 0; port < 2; port++) begin
        ahead[port] = fill[port] + (port == 0 ? u_pcs_e.cycles_sent : u_pcs_w.cycles_sent) - sent[port];
        $display("port %s: writer about %0d entries ahead of the reader at the restart", port_name(port), ahead[port]);
        if (ahead[port] < 330 || ahead[port] > 374) fail($sformatf("bench: port %s writer %0d entries ahead", port_name(port), ahead[port]));
        u_board.track.variant_deadline(1 - port, u_axi.last_write_edge + 30);
        u_board.track.aps_deadline(port, u_axi.last_write_edge + 30);
      end
      u_board.track.restart_pacer();
      while (u_board.pending_variant[0] || u_board.pending_variant[1]) cycles(1);
      u_board.pacer_stopped = 1'b0;
      expect_hunt_revert(2'b11, 800);
      strict();
    endtask

    // the PCS of a port pauses after the cycle it has just offered, or resumes
    task automatic pcs_sending(int port, bit value);
      if (port == 0) @(negedge clk_rx_e);
      else @(negedge clk_rx_w);
      #0.05;
      if (port == 0) u_pcs_e.sending = value;
      else u_pcs_w.sending = value;
    endtask

    // with the reader stopped, a pause of the writer lets its pointer settle,
    // so the fill read then is exact, and the writer is then let through
    // entries until the last is written 80 entries ahead; the pause stays
    // well within the 32 cycles of the activity rule
    task automatic exact_entries(int port);
      logic [31:0] data;
      int count;
      pcs_sending(port, 1'b0);
      cycles(8);
      reg_read(port_base(port) + REG_PORT_STATUS, data);
      exact_fill[port] = data[21:16];
      exact_fill_known[port] = 1'b1;
      if (exact_fill[port] > 60) fail($sformatf("bench: port %s fill %0d at the pause", port_name(port), exact_fill[port]));
      count = 81 - exact_fill[port];
      pcs_sending(port, 1'b1);
      repeat (count - 1) begin
        if (port == 0) @(negedge clk_rx_e);
        else @(negedge clk_rx_w);
      end
      pcs_sending(port, 1'b0);
    endtask

    task automatic pacer_stop_exact();
      logic [31:0] data;
      int earlier [2];
      step("pacer stopped and the writers let through a known number of entries: OVERRUNS counts those 64 to 95 ahead");
      for (int port = 0; port < 2; port++) begin
        u_board.track.expect_variant(1 - port, u_board.protection_variant, now(), FAR);
        u_board.track.expect_aps(port, aps(APS_SF, 1'b1, node_id), FAR);
        reg_read(port_base(port) + REG_OVERRUNS, data);
        earlier[port] = data[15:0];
      end
      u_board.rx_gap_allowed = '{1'b1, 1'b1};
      u_board.drop_strict = '{1'b0, 1'b0};
      u_board.pacer_stopped = 1'b1;
      reg_write(REG_PACE, pace_word(0));
      cycles(10);
      exact_fill_known = '{1'b0, 1'b0};
      fork
        exact_entries(0);
        begin
          wait (exact_fill_known[0]);
          exact_entries(1);
        end
      join

      // the writers stay paused until the activity rule ends the alignment
      cycles(60);
      pcs_sending(0, 1'b1);
      pcs_sending(1, 1'b1);
      reg_write(REG_PACE, pace_word(pace_numerator));
      u_board.track.restart_pacer();
      while (u_board.pending_variant[0] || u_board.pending_variant[1]) cycles(1);
      u_board.pacer_stopped = 1'b0;
      expect_hunt_revert(2'b11, 800);
      strict();
      for (int port = 0; port < 2; port++) begin
        reg_read(port_base(port) + REG_OVERRUNS, data);
        $display("port %s: fill %0d at the pause, %0d overruns counted", port_name(port), exact_fill[port],
                 int'(data[15:0]) - earlier[port]);
        if (int'(data[15:0]) - earlier[port] != 17) begin
          fail($sformatf("port %s counted %0d overruns for entries written %0d to 80 ahead, 17 were 64 or more",
                         port_name(port), int'(data[15:0]) - earlier[port], exact_fill[port]));
        end
      end
    endtask

    // The scoreboard models the programmed ratio only, so while another ratio
    // runs the valid bits alone mark the paced cycles. A denominator one above
    // the programmed one makes the readers lag the writers by one entry in
    // D(D+1)/N cycles (53 at 25/36), which the watermarks absorb.
    task automatic pacer_ratio();
      logic [31:0] data;
      int counted [2];
      int other;
      int window;
      other = pace_denominator < 63 ? pace_denominator + 1 : pace_denominator - 1;
      window = 6 * other;
      step($sformatf("PACE denominator %0d written by byte strobe 1 alone: it reads back, and the ports send %0d of %0d cycles",
                     other, 6 * pace_numerator, window));
      reg_read(PORT_E + REG_PORT_STATUS, data);
      $display("port e fill %0d before the ratio change", data[21:16]);
      u_board.pacer_stopped = 1'b1;
      reg_write_strobe(REG_PACE, {16'hffff, 2'b11, 6'(other), 8'hff}, 4'b0010);
      reg_expect(REG_PACE, {18'h0, 6'(other), 2'b00, 6'(pace_numerator)});
      cycles(20);

      // six whole periods of the new ratio
      counted = '{0, 0};
      repeat (window) begin
        cycles(1);
        if (tx_e_valid === 1'b1) counted[0]++;
        if (tx_w_valid === 1'b1) counted[1]++;
      end
      $display("paced at %0d in %0d: tx_e_valid high in %0d and tx_w_valid in %0d of %0d cycles", pace_numerator, other,
               counted[0], counted[1], window);
      for (int port = 0; port < 2; port++) begin
        if (counted[port] != 6 * pace_numerator) begin
          fail($sformatf("tx_%s_valid high in %0d of %0d cycles at %0d in %0d, expected %0d", port_name(port),
                         counted[port], window, pace_numerator, other, 6 * pace_numerator));
        end
      end

      reg_write_strobe(REG_PACE, {16'h0, 2'b00, 6'(pace_denominator), 8'h00}, 4'b0010);
      reg_expect(REG_PACE, pace_word(pace_numerator));
      cycles(20);
      u_board.track.restart_pacer();
      u_board.pacer_stopped = 1'b0;
      reg_read(PORT_E + REG_PORT_STATUS, data);
      $display("port e fill %0d after the ratio change", data[21:16]);
      reg_expect(PORT_E + REG_SLIPS, 32'h0);
      reg_expect(PORT_W + REG_SLIPS, 32'h0);
    endtask

    task automatic run_slip(int ppm);
      logic [31:0] data;
      int fill_least;
      int fill_most;
      int high;
      int low;
      int start;
      int slips [2];
      int seen_before [2];
      // the offset is from the line rate, and not from +rx_period_ns, which
      // the design's runs set 100 ppm fast
      for (int port = 0; port < 2; port++) rx_ppm[port] = (rx_period / LINE_PERIOD_NS * (1.0 + ppm * 1.0e-6) - 1.0) * 1.0e6;
      $display("receive clocks %0d ppm from the line rate: %0.6f ns", ppm, rx_period / (1.0 + rx_ppm[0] * 1.0e-6));
      start_up();

      // The hunt leaves each fill at a value that depends on the clock
      // phases. The watermark that the offset drives the fills towards is set
      // one entry beyond the nearer fill, so that the drift reaches it within
      // the run, and a port already past it slips at once.
      fill_least = 63;
      fill_most = 0;
      for (int sample = 0; sample < 8; sample++) begin
        for (int port = 0; port < 2; port++) begin
          reg_read(port_base(port) + REG_PORT_STATUS, data);
          if (data[21:16] < fill_least) fill_least = data[21:16];
          if (data[21:16] > fill_most) fill_most = data[21:16];
        end
      end
      high = ppm > 0 ? fill_least + 1 : 48;
      low = ppm > 0 ? 16 : fill_most - 1;
      $display("fills %0d to %0d after the hunt: watermarks %0d and %0d", fill_least, fill_most, low, high);
      reg_write(REG_RX_CONFIG, {2'b0, 6'd32, 2'b0, 6'(low), 2'b0, 6'(high), 4'h0, 4'd4});
      u_pcs_e.aps_rotate = 1'b1;
      u_pcs_w.aps_rotate = 1'b1;
      u_board.slip_mode = '{ppm > 0 ? 1 : -1, ppm > 0 ? 1 : -1};
      seen_before = ppm > 0 ? u_board.overflow_seen : u_board.underflow_seen;
      start = now();
      slips = '{0, 0};
      while ((slips[0] == 0 || slips[1] == 0) && now() - start < int'(41667.0 * rx_period / core_period)) begin
        cycles(300);
        for (int port = 0; port < 2; port++) begin
          reg_read(port_base(port) + REG_SLIPS, data);
          slips[port] = ppm > 0 ? data[15:0] : data[31:16];
          if ((ppm > 0 ? data[31:16] : data[15:0]) != 0) begin
            fail($sformatf("port %s slipped the wrong way: %08h", port_name(port), data));
          end
          check_aps_mirror(port);
        end
      end
      cycles(60);
      for (int port = 0; port < 2; port++) begin
        int seen;
        int counted;
        reg_read(port_base(port) + REG_SLIPS, data);
        counted = ppm > 0 ? int'(data[15:0]) : int'(data[31:16]);
        seen = (ppm > 0 ? u_board.overflow_seen[port] : u_board.underflow_seen[port]) - seen_before[port];
        $display("port %s: %0d slips counted, %0d seen on transmit", port_name(port), counted, seen);
        if (counted == 0) fail($sformatf("no slip counted on port %s", port_name(port)));
        if (counted != seen) fail($sformatf("port %s counted %0d slips, transmit showed %0d", port_name(port), counted, seen));
        reg_expect(port_base(port) + REG_BIP_ERRORS, 32'h0);
        reg_expect(port_base(port) + REG_OVERRUNS, 32'h0, 32'h0000_ffff);
        reg_expect(port_base(port) + REG_PORT_STATUS, 32'h0000_0060, 32'h0000_00ff);
        check_aps_mirror(port);
      end
      expect_psm(10'h000);
      u_pcs_e.aps_rotate = 1'b0;
      u_pcs_w.aps_rotate = 1'b0;
      u_board.slip_mode = '{0, 0};
    endtask

    // both directions, each from its own start-up
    task automatic run_slips();
      step("receive clocks 100 ppm fast: overflow slips");
      run_slip(100);
      cycles(60);
      step("receive clocks 100 ppm slow, after a new start-up: underflow slips");
      run_slip(-100);
    endtask

    // the receive mirror holds one of the last APS words sent, which rotate
    // through source nodes 1 to 15 with NR
    task automatic check_aps_mirror(int port);
      logic [31:0] data;
      int calendar;
      bit found;
      calendar = port == 0 ? u_pcs_e.calendars_sent : u_pcs_w.calendars_sent;
      reg_read(port_base(port) + REG_APS_RX, data);
      found = 1'b0;
      for (int back = 1; back <= 5; back++) begin
        if (data[15:0] == aps(APS_NR, 1'b0, (calendar - back) % 15 + 1)) found = 1'b1;
      end
      if (!found) fail($sformatf("APS_RX of port %s reads %04h, not one of the last APS sent", port_name(port), data[15:0]));
    endtask

    task automatic run_oam();
      int mark;
      int cleared;
      int calendar;
      int ratio_milli;
      start_up();
      cycles(60);

      step("BIP-8 errors below the fail count are counted only, with every slot still carrying traffic");
      u_board.measure = 1'b1;
      u_pcs_e.bip_error_mask = 8'h05;
      u_pcs_e.bip_error_calendars = 2;
      u_pcs_w.bip_error_mask = 8'h80;
      u_pcs_w.bip_error_calendars = 1;
      cycles(100);
      u_board.measure = 1'b0;
      ratio_milli = 1000 * (u_board.traffic_count[0] + u_board.traffic_count[1])
                    / (u_board.valid_count[0] + u_board.valid_count[1]);
      if (ratio_milli != 4000) fail($sformatf("%0d/1000 traffic blocks per cycle while BIP-8 errors run", ratio_milli));
      reg_expect(PORT_E + REG_BIP_ERRORS, {16'd2, 16'd4});
      reg_expect(PORT_W + REG_BIP_ERRORS, {16'd1, 16'd1});
      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0, 32'h0000_0012);
      expect_psm(10'h000);

      step("four errored calendars in a row set sf_bip, four clean ones clear it");
      mark = u_pcs_e.errored_calendars_sent;
      u_pcs_e.bip_error_mask = 8'h01;
      u_pcs_e.bip_error_calendars = 4;
      while (u_pcs_e.errored_calendars_sent < mark + 4) cycles(1);
      calendar = u_pcs_e.calendars_sent;
      expect_span(0, VARIANT_WRAPPED, aps(APS_SF, 1'b1, node_id), now(), now() + aps_reach);
      wait_settled(200);
      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0000_0012, 32'h0000_0012);
      expect_psm(10'h114);
      while (u_pcs_e.calendars_sent < calendar + 4) cycles(1);
      cleared = now();
      u_board.track.expect_aps(0, aps(APS_WTR, 1'b1, node_id), cleared + aps_reach + 1);
      restore_after(0, cleared + 1, cleared + aps_reach + 1);
      wait_settled(64 * wtr_ticks + 200);
      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0, 32'h0000_0012);
      reg_expect(PORT_E + REG_BIP_ERRORS, {16'd6, 16'd8});
      expect_psm(10'h000);
      cycles(40);

      step("the BIP-8 fail count set to 2 on both ports");
      reg_write(REG_RX_CONFIG, {2'b0, 6'd32, 2'b0, 6'd20, 2'b0, 6'd44, 4'h0, 4'd2});
      cycles(40);
      for (int port = 0; port < 2; port++) begin
        send_errors(port, 8'h10, 1);
        cycles(60);
        wait_calendars(port, 2);
        send_errors(port, 8'h10, 2);
        calendar = port == 0 ? u_pcs_e.calendars_sent : u_pcs_w.calendars_sent;
        expect_span(port, VARIANT_WRAPPED, aps(APS_SF, 1'b1, node_id), now(), now() + aps_reach);

        // sf_bip clears with the second clean calendar, which can come before
        // the SF is seen on transmit, so the WTR is expected from there
        while ((port == 0 ? u_pcs_e.calendars_sent : u_pcs_w.calendars_sent) < calendar + 2) cycles(1);
        cleared = now();
        u_board.track.expect_aps(port, aps(APS_WTR, 1'b1, node_id), cleared + aps_reach + 1);
        restore_after(port, cleared + 1, cleared + aps_reach + 1);
        wait_settled(64 * wtr_ticks + 200);
      end
      reg_write(REG_RX_CONFIG, {2'b0, 6'd32, 2'b0, 6'd20, 2'b0, 6'd44, 4'h0, 4'd4});
      cycles(40);

      step("lost SF: the neighbour's WTR alone switches the span");
      set_far(0, aps(APS_WTR, 1'b1, 5));
      expect_span(0, VARIANT_WRAPPED, aps(APS_NR, 1'b1, node_id), sent_edge, sent_edge + aps_reach);
      wait_settled(200);
      expect_psm(10'h104);
      set_far(0, aps(APS_NR, 1'b0, 5));
      expect_span(0, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), sent_edge, sent_edge + aps_reach);
      wait_settled(200);
      expect_psm(10'h000);
      cycles(40);

      step("WTR zero: the receive guard keeps the span switched for 65 cycles");
      reg_write(REG_WTR, 32'd0);
      los_switch(0);
      while (now() < cycle_zero + 200) cycles(1);
      set_los(0, 1'b0);
      u_board.track.expect_aps(0, aps(APS_NR, 1'b1, node_id), cycle_zero + 1);
      expect_span(0, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), cycle_zero + 65, cycle_zero + 129);
      cycles(30);
      expect_psm(10'h104);
      wait_settled(300);
      expect_psm(10'h000);
      reg_write(REG_WTR, 32'(wtr_ticks));
      cycles(40);

      step("stale mirror: the neighbour still sends SF after a stopped clock, so the one-tick WTR ends in REMOTE");
      reg_write(REG_WTR, 32'd1);
      u_board.rx_gap_allowed[0] = 1'b1;
      u_board.drop_strict[0] = 1'b0;
      @(negedge clk_core);
      rx_stopped[0] = 1'b1;
      cycles(4);
      cycle_zero = rx_last_core_edge[0] + 1 + 1 + 32;
      expect_span(0, VARIANT_WRAPPED, aps(APS_SF, 1'b1, node_id), cycle_zero + 1, cycle_zero + 3);
      wait_settled(200);
      expect_psm(10'h114);
      cycles(450);
      u_pcs_e.aps_word = aps(APS_SF, 1'b1, 5);
      u_board.track.expect_aps(0, aps(APS_WTR, 1'b1, node_id), FAR);
      rx_stopped[0] = 1'b0;
      wait_aligned(2'b01, 800);
      u_board.track.aps_deadline(0, aligned_edge[0] + 1);
      u_board.track.expect_aps(0, aps(APS_NR, 1'b1, node_id), aligned_edge[0] + 1 + 64 + 1);
      cycles(300);
      expect_psm(10'h104);
      set_far(0, aps(APS_NR, 1'b1, 5));
      expect_span(0, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), sent_edge, sent_edge + aps_reach);
      wait_settled(200);
      strict();
      expect_psm(10'h000);
      set_far(0, aps(APS_NR, 1'b0, 5));
      reg_write(REG_WTR, 32'(wtr_ticks));
      cycles(40);

      step("hold-off of two ticks, and signal fail again while waiting to restore");
      reg_write(REG_HOLDOFF, 32'd2);
      set_los(0, 1'b1);
      expect_span(0, VARIANT_WRAPPED, aps(APS_SF, 1'b1, node_id), cycle_zero + 1 + 65, cycle_zero + 1 + 128);
      cycles(20);
      expect_psm(10'h010);
      wait_settled(200);
      expect_psm(10'h114);
      set_los(0, 1'b0);
      u_board.track.expect_aps(0, aps(APS_WTR, 1'b1, node_id), cycle_zero + 1);
      cycles(30);
      expect_psm(10'h144);
      set_los(0, 1'b1);
      u_board.track.expect_aps(0, aps(APS_SF, 1'b1, node_id), cycle_zero + 1);
      cycles(20);
      expect_psm(10'h114);
      wait_settled(100);
      los_restore(0);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);

      step("hold-off of four ticks: a pulse of 100 cycles never switches");
      reg_write(REG_HOLDOFF, 32'd4);
      set_los(0, 1'b1);
      cycles(20);
      expect_psm(10'h010);
      cycles(80);
      set_los(0, 1'b0);
      cycles(30);
      expect_psm(10'h000);

      step("held, it switches at the fourth tick, and the neighbour's SF does not cut the hold-off short");
      set_los(0, 1'b1);
      expect_span(0, VARIANT_WRAPPED, aps(APS_SF, 1'b1, node_id), cycle_zero + 1 + 193, cycle_zero + 1 + 256);
      cycles(20);
      set_far(0, aps(APS_SF, 1'b1, 5));
      cycles(60);
      expect_psm(10'h010);
      wait_settled(300);
      expect_psm(10'h114);
      set_far(0, aps(APS_NR, 1'b0, 5));
      cycles(40);
      reg_write(REG_HOLDOFF, 32'd0);
      los_restore(0);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      cycles(40);

      step("a calendar start after position 8 is a calendar error and realigns the port");
      u_board.rx_gap_allowed[0] = 1'b1;
      u_board.drop_strict[0] = 1'b0;
      expect_span(0, VARIANT_WRAPPED, aps(APS_SF, 1'b1, node_id), now(), now() + 200);
      u_pcs_e.calendar_error = 1'b1;
      while (u_board.pending_variant[1]) cycles(1);
      expect_hunt_revert(2'b01, 800);
      strict();
      expect_psm(10'h000);
      cycles(40);

      step("a receive reset of a disabled port clears its counters");
      u_board.track.expect_variant(1, u_board.protection_variant, now(), FAR);
      u_board.track.expect_aps(0, aps(APS_SF, 1'b1, node_id), FAR);
      set_control(1'b0, 1'b1, 1'b0, 1'b0);
      cycles(40);
      @(negedge clk_core);
      set_rx_reset(0, 1'b0);
      cycles(20);
      @(negedge clk_core);
      set_rx_reset(0, 1'b1);
      cycles(10);
      reenable(2'b01);
      reg_expect(PORT_E + REG_BIP_ERRORS, 32'h0);
      reg_expect(PORT_W + REG_BIP_ERRORS, {16'd4, 16'd4});
      expect_psm(10'h000);
      cycles(40);

      step("a BIP-8 fail count of zero never sets sf_bip");
      reg_write(REG_RX_CONFIG, {2'b0, 6'd32, 2'b0, 6'd20, 2'b0, 6'd44, 4'h0, 4'd0});
      cycles(40);
      send_errors(1, 8'h10, 5);
      cycles(80);
      reg_expect(PORT_W + REG_PORT_STATUS, 32'h0, 32'h0000_0012);
      reg_expect(PORT_W + REG_BIP_ERRORS, {16'd9, 16'd9});
      expect_psm(10'h000);
      reg_write(REG_RX_CONFIG, {2'b0, 6'd32, 2'b0, 6'd20, 2'b0, 6'd44, 4'h0, 4'd4});
      cycles(40);

      for (int port = 0; port < 2; port++) begin
        disabled_errors(port);
        cycles(40);
      end
    endtask

    // the receive gate of a disabled port is closed, so calendars that arrive
    // meanwhile are never checked; the one calendar that spans the restart of
    // the gate may be, and is allowed to count
    task automatic disabled_errors(int port);
      logic [31:0] earlier;
      logic [31:0] later;
      step($sformatf("errored calendars that reach port %s while it is disabled are not counted", port_name(port)));
      reg_read(port_base(port) + REG_BIP_ERRORS, earlier);
      u_board.track.expect_variant(1 - port, u_board.protection_variant, now(), FAR);
      u_board.track.expect_aps(port, aps(APS_SF, 1'b1, node_id), FAR);
      set_control(port == 1, port == 0, 1'b0, 1'b0);
      cycles(60);
      send_errors(port, 8'hff, 4);
      cycles(40);
      reenable(port == 0 ? 2'b01 : 2'b10);
      reg_read(port_base(port) + REG_BIP_ERRORS, later);
      $display("port %s: %0d errored calendars and %0d bit errors counted over the disable, 4 and 32 sent", port_name(port),
               later[31:16] - earlier[31:16], later[15:0] - earlier[15:0]);
      if (later[31:16] - earlier[31:16] > 16'd1) begin
        fail($sformatf("port %s counted %0d errored calendars sent while it was disabled", port_name(port),
                       later[31:16] - earlier[31:16]));
      end
      expect_psm(10'h000);
    endtask

    // BIP-8 errors in the next calendars of a port, returning once sent
    task automatic send_errors(int port, logic [7:0] mask, int calendars);
      int mark;
      if (port == 0) begin
        mark = u_pcs_e.errored_calendars_sent;
        u_pcs_e.bip_error_mask = mask;
        u_pcs_e.bip_error_calendars = calendars;
        while (u_pcs_e.errored_calendars_sent < mark + calendars) cycles(1);
      end else begin
        mark = u_pcs_w.errored_calendars_sent;
        u_pcs_w.bip_error_mask = mask;
        u_pcs_w.bip_error_calendars = calendars;
        while (u_pcs_w.errored_calendars_sent < mark + calendars) cycles(1);
      end
    endtask

    task automatic wait_calendars(int port, int count);
      int mark;
      mark = port == 0 ? u_pcs_e.calendars_sent : u_pcs_w.calendars_sent;
      while ((port == 0 ? u_pcs_e.calendars_sent : u_pcs_w.calendars_sent) < mark + count) cycles(1);
    endtask

    task automatic run_stopped_clock();
      logic [31:0] data;
      int latency;
      start_up();
      cycles(60);
      u_board.rx_gap_allowed[0] = 1'b1;
      u_board.drop_strict[0] = 1'b0;
      @(negedge clk_core);
      rx_stopped[0] = 1'b1;
      cycles(4);

      // the synchronized write pointer last moves one edge after the first
      // clk_core edge that follows the last clk_rx_e edge, and the activity
      // rule sets signal fail 32 cycles later at the earliest
      cycle_zero = rx_last_core_edge[0] + 1 + 1 + 32;
      expect_span(0, VARIANT_WRAPPED, aps(APS_SF, 1'b1, node_id), cycle_zero + 1, cycle_zero + 3);
      while (u_board.pending_variant[1]) cycles(1);
      latency = u_board.variant_switch_edge[1] - cycle_zero;
      $display("stopped receive clock: port w shows the wrap %0d cycles after the activity limit", latency);
      if (latency > worst_wrap) worst_wrap = latency;
      if (latency > 8) fail($sformatf("wrap %0d cycles after the activity limit, more than 8", latency));

      step("receive status reads complete from the mirror");
      reg_expect(PORT_E + REG_APS_RX, {16'h0, aps(APS_NR, 1'b0, 5)}, 32'h0000_ffff);
      reg_expect(PORT_E + REG_BIP_ERRORS, 32'h0);
      reg_expect(PORT_E + REG_OVERRUNS, 32'h0, 32'h0000_ffff);
      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0000_0018, 32'h0000_0098);
      expect_psm(10'h114);

      step("and with the receive reset held they answer SLVERR");
      @(negedge clk_core);
      set_rx_reset(0, 1'b0);
      cycles(10);
      reg_read(PORT_E + REG_APS_RX, data, RESP_SLVERR);
      reg_read(PORT_E + REG_BIP_ERRORS, data, RESP_SLVERR);
      reg_read(PORT_E + REG_OVERRUNS, data, RESP_SLVERR);
      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0000_0090, 32'h0000_0090);
      reg_expect(PORT_W + REG_APS_RX, {16'h0, aps(APS_NR, 1'b0, 7)}, 32'h0000_ffff);
      expect_psm(10'h114);

      rx_stopped[0] = 1'b0;
      cycles(20);
      @(negedge clk_core);
      set_rx_reset(0, 1'b1);
      expect_hunt_revert(2'b01, 800);
      strict();
      reg_expect(PORT_E + REG_APS_RX, {16'h0, aps(APS_NR, 1'b0, 5)}, 32'h0000_ffff);
      expect_psm(10'h000);
      cycles(60);
    endtask

    task automatic run_add_drop();
      logic [31:0] earlier;
      logic [31:0] later;
      int skipped;
      start_up();
      cycles(60);

      step("fabric stall on port e");
      u_board.add_hold[0] = 1'b1;
      cycles(70);
      u_board.add_hold[0] = 1'b0;
      cycles(100);

      step("words for the next calendar and for positions 10 to 15");
      reg_read(PORT_E + REG_ADD_DISCARDS, earlier);
      u_board.add_hold[0] = 1'b1;
      cycles(40);
      u_board.add_plan[0] = '{7, 2, 12, 3, 15, 10, 9, 0, 11, 5};
      u_board.add_next_position[0] = 6;
      u_board.add_hold[0] = 1'b0;
      cycles(200);
      reg_read(PORT_E + REG_ADD_DISCARDS, later);
      if (later[15:0] - earlier[15:0] != 16'd4) begin
        fail($sformatf("ADD_DISCARDS counted %0d words for positions 10 to 15, 4 were sent", later[15:0] - earlier[15:0]));
      end
      if (u_board.track.discards_passed(0) != 4) fail($sformatf("%0d discards passed on transmit, 4 were sent",
                                                          u_board.track.discards_passed(0)));

      step("first calendar after a core reset, with the fabric offering throughout");
      @(negedge clk_core);
      rst_core_n = 1'b0;
      u_board.rx_gap_allowed = '{1'b1, 1'b1};
      u_board.drop_strict = '{1'b0, 1'b0};
      cycles(30);
      core_release_reads(1, 1'b0);
      expect_hunt_revert(2'b11, 800);
      strict();
      cycles(60);

      for (int port = 0; port < 2; port++) begin
        step($sformatf("drop ready held low on port %s", port_name(port)));
        reg_read(port_base(port) + REG_ADD_DISCARDS, earlier);
        skipped = u_board.drop_skipped[port];
        u_board.drop_strict[port] = 1'b0;
        u_board.drop_hold[port] = 1'b1;
        cycles(40 + 20 * port);
        u_board.drop_hold[port] = 1'b0;
        cycles(30);
        u_board.drop_strict[port] = 1'b1;
        reg_read(port_base(port) + REG_ADD_DISCARDS, later);
        skipped = u_board.drop_skipped[port] - skipped;
        $display("drop_%s_ready low for %0d cycles: %0d words lost, %0d counted", port_name(port), 40 + 20 * port,
                 skipped, later[31:16] - earlier[31:16]);
        if (skipped == 0) fail($sformatf("no drop word was lost while drop_%s_ready was low", port_name(port)));
        if (int'(later[31:16] - earlier[31:16]) != skipped) fail("ADD_DISCARDS drop count differs from the words lost");
        cycles(40);
      end

      for (int port = 0; port < 2; port++) begin
        drop_ready_allowance(port);
        cycles(40);
      end
    endtask

    // the fabric may leave a word waiting up to the edge that brings the next
    // one, and ready low at that edge loses exactly the new word
    task automatic drop_ready_allowance(int port);
      logic [31:0] earlier;
      logic [31:0] later;
      int skipped;
      int waited;
      int phase;
      int period;
      int window;
      int unpaced;
      step($sformatf("drop_%s_ready low in every cycle whose edge brings no new word", port_name(port)));

      // the words of 56 paced cycles give the phase, and the hold lasts whole
      // periods of the pacer, at least 360 cycles
      u_board.drop_word_edges[port].delete();
      cycles((56 * pace_denominator + pace_numerator - 1) / pace_numerator);
      period = u_board.track.pacer_period();
      window = period * ((360 + period - 1) / period);
      phase = u_board.track.drop_word_phase(port);
      if (phase < 0) begin
        fail($sformatf("bench: the drop_%s words fit no single pacer phase", port_name(port)));
        return;
      end
      reg_read(port_base(port) + REG_ADD_DISCARDS, earlier);
      skipped = u_board.drop_skipped[port];
      waited = u_board.drop_waited[port];
      u_board.drop_phase[port] = phase;
      u_board.drop_gap_hold[port] = 1'b1;
      cycles(window);
      u_board.drop_gap_hold[port] = 1'b0;
      cycles(10);
      reg_read(port_base(port) + REG_ADD_DISCARDS, later);
      waited = u_board.drop_waited[port] - waited;
      skipped = u_board.drop_skipped[port] - skipped;
      $display("drop_%s_ready low with a word waiting in %0d of %0d cycles: %0d words lost, %0d counted", port_name(port),
               waited, window, skipped, later[31:16] - earlier[31:16]);
      unpaced = window * (pace_denominator - pace_numerator) / pace_denominator;
      if (waited < unpaced * 10 / 11) begin
        fail($sformatf("bench: a drop_%s word waited in only %0d of %0d unpaced cycles", port_name(port), waited, unpaced));
      end
      if (skipped != 0 || later[31:16] != earlier[31:16]) begin
        fail($sformatf("drop_%s lost words although each was taken by the edge that brought the next", port_name(port)));
      end

      step($sformatf("drop_%s_ready low for one edge that brings a new word", port_name(port)));
      reg_read(port_base(port) + REG_ADD_DISCARDS, earlier);
      skipped = u_board.drop_skipped[port];
      u_board.drop_strict[port] = 1'b0;
      // the hold is set at a falling edge, ahead of the scoreboard's drive
      do cycles(1);
      while (!((port == 0 ? drop_e_valid : drop_w_valid) && u_board.track.paced_at(now() + 1, phase)));
      u_board.drop_hold[port] = 1'b1;
      cycles(1);
      u_board.drop_hold[port] = 1'b0;
      cycles(30);
      u_board.drop_strict[port] = 1'b1;
      reg_read(port_base(port) + REG_ADD_DISCARDS, later);
      skipped = u_board.drop_skipped[port] - skipped;
      $display("drop_%s_ready low for one edge: %0d words lost, %0d counted", port_name(port), skipped,
               later[31:16] - earlier[31:16]);
      if (skipped != 1 || later[31:16] - earlier[31:16] != 16'd1) begin
        fail($sformatf("drop_%s lost %0d and counted %0d words for one edge of ready low, expected 1", port_name(port),
                       skipped, later[31:16] - earlier[31:16]));
      end
    endtask

    // a disabled port reports signal fail, and with hold-off zero its span
    // switches at once, so the other port's loopback holds this splice gate
    // open. A hold-off that outlasts every read below (40 ticks at 25/36)
    // keeps the span unswitched and leaves the map read as the only enable
    // of the gate.
    task automatic closed_gate_map_reads(int port);
      int other;
      int slot_edge;
      bit finished;
      logic [31:0] data;
      logic [1:0] response;
      logic [31:0] status_value;
      logic [31:0] status_mask;
      int period;
      int spacing;
      int reads;
      int holdoff;
      other = 1 - port;

      // A read of the other port's map below is taken every spacing cycles,
      // which is even and two more than a whole number of pacer periods, so
      // the reads meet every phase of the pacer pattern that a clk_cfg edge
      // can meet, of which there are 18 at 25/36.
      period = u_board.track.pacer_period();
      spacing = 74;
      while (spacing % (period % 2 == 0 ? period : 2 * period) != 2 % period) spacing++;
      reads = period % 2 == 0 ? period / 2 : period;
      if (reads < 18) reads = 18;
      holdoff = (600 + spacing * reads) / 64 + 10;
      status_value = port == 0 ? 32'h0000_0010 : 32'h0000_0020;
      status_mask = port == 0 ? 32'h0000_011c : 32'h0000_0223;
      step($sformatf("map of port %s written and read back while the port is off and its splice gate closed",
                     port_name(port)));
      reg_write(REG_HOLDOFF, 32'(holdoff));
      u_board.track.expect_variant(other, u_board.protection_variant, now(), FAR);
      u_board.track.expect_aps(port, aps(APS_SF, 1'b1, node_id), FAR);
      set_control(port == 1, port == 0, 1'b0, 1'b0);
      cycles(40);
      reg_expect(port_base(port) + REG_PORT_STATUS, 32'h0000_0010, 32'h0000_0050);
      reg_expect(REG_PSM_STATUS, status_value, status_mask);

      // a hung read ends the run here rather than at the watchdog
      finished = 1'b0;
      fork
        begin
          cycles(600 + spacing * reads);
          if (!finished) begin
            fail($sformatf("map access with the splice gate of port %s closed did not complete in time", port_name(port)));
            finish();
          end
        end
      join_none

      // each read returns a word other than the one before, so stale read data shows
      u_axi.longest_read = 0;
      map_write(port, 60, port == 0 ? 64'h3c5a_0f1e_2d4b_6987 : 64'h7896_b4d2_e1f0_a5c3);
      map_write(port, 61, port == 0 ? 64'hc3a5_f0e1_d2b4_9678 : 64'h8769_4b2d_1e0f_5a3c);
      map_check(port, 60);
      map_check(port, 61);
      map_check(port, 7);
      map_check(port, 61);

      // A read of the other port's map must not touch this port's sequencer,
      // whose gate would close again behind it with a read left half done.
      // Each is followed by a read of a word of this port other than the one
      // it asked for.
      step($sformatf("reads of the map of port %s, each followed by one of port %s with its gate closed",
                     port_name(other), port_name(port)));
      slot_edge = now() + 8;
      for (int index = 0; index < reads; index++) begin
        read_taken_at(map_base(other) + 12'(8 * 61 + 4 * (index % 2)), slot_edge + spacing * index, data, response);
        if (response !== RESP_OKAY || data !== map_shadow[other][61][32 * (index % 2) +: 32]) begin
          fail($sformatf("map %s word 61 half %0d answered %0d with %08h, expected %08h", port_name(other), index % 2,
                         response, data, map_shadow[other][61][32 * (index % 2) +: 32]));
        end
        u_axi.read(map_base(port) + 12'(8 * 60 + 4 * (index % 2)), data, response);
        if (response !== RESP_OKAY || data !== map_shadow[port][60][32 * (index % 2) +: 32]) begin
          fail($sformatf("map %s word 60 half %0d after a read of port %s answered %0d with %08h, expected %08h",
                         port_name(port), index % 2, port_name(other), response, data,
                         map_shadow[port][60][32 * (index % 2) +: 32]));
        end
      end
      finished = 1'b1;
      $display("longest map read with the splice gate closed: %0d cycles from address to data", u_axi.longest_read);
      if (u_axi.longest_read > 12 + 2) fail($sformatf("map read took %0d cycles", u_axi.longest_read));
      reg_expect(port_base(port) + REG_PORT_STATUS, 32'h0000_0010, 32'h0000_0050);
      reg_expect(REG_PSM_STATUS, status_value, status_mask);

      // the span switches when the hold-off ends
      while (u_board.pending_variant[other]) cycles(1);
      reg_write(REG_HOLDOFF, 32'h0);
      reenable(port == 0 ? 2'b01 : 2'b10);
      map_check(port, 60);
    endtask

    // Both streams carry a correct BIP-8 in every calendar, so no enable may
    // count an errored calendar, whatever phase of the streams the receive
    // gates stop and restart at. A count is reported once, when it first
    // reads.
    logic [31:0] bip_reported [2] = '{32'h0, 32'h0};

    task automatic clean_bip_errors(string when);
      logic [31:0] data;
      for (int port = 0; port < 2; port++) begin
        reg_read(port_base(port) + REG_BIP_ERRORS, data);
        if (data !== 32'h0 && data !== bip_reported[port]) begin
          fail($sformatf("BIP_ERRORS of port %s reads %08h %s, on a stream without BIP-8 errors, expected 0",
                         port_name(port), data, when));
          bip_reported[port] = data;
        end
      end
    endtask

    task automatic enable_phases(int pairs);
      int idle;
      step($sformatf("%0d pairs of both enables cleared, 20 to 80 cycles off, and set again on clean streams", pairs));
      wtr_ticks = 1;
      reg_write(REG_WTR, 32'(wtr_ticks));
      clean_bip_errors("before the pairs");
      for (int pair = 0; pair < pairs; pair++) begin
        cycles($urandom_range(0, 13));
        idle = $urandom_range(20, 80);
        for (int span = 0; span < 2; span++) begin
          u_board.track.expect_variant(1 - span, u_board.protection_variant, now(), FAR);
          u_board.track.expect_aps(span, aps(APS_SF, 1'b1, node_id), FAR);
        end
        set_control(1'b0, 1'b0, 1'b0, 1'b0);
        cycles(idle);
        reenable(2'b11);
        clean_bip_errors($sformatf("after enable %0d of %0d, %0d cycles off", pair + 1, pairs, idle));
      end
      wtr_ticks = 2;
      reg_write(REG_WTR, 32'(wtr_ticks));
    endtask

    // A core reset leaves the receive domain running, so its counters keep
    // their values. The mirror of a disabled port reads zero until it is
    // renewed after a reset, and then the count that it held before. Core
    // resets of 4 to 13 cycles follow each other at random spacings while
    // port e stays disabled, so that they meet many phases of its stream.
    task automatic disabled_core_resets(int resets);
      logic [31:0] earlier;
      logic [31:0] data;
      int length;
      step($sformatf("%0d core resets of 4 to 13 cycles with port e disabled: BIP_ERRORS of port e unchanged", resets));
      reg_read(PORT_E + REG_BIP_ERRORS, earlier);
      u_board.track.expect_variant(1, u_board.protection_variant, now(), FAR);
      u_board.track.expect_aps(0, aps(APS_SF, 1'b1, node_id), FAR);
      set_control(1'b0, 1'b1, 1'b0, 1'b0);
      cycles(40);
      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0, 32'h0000_0040);
      reg_expect(PORT_E + REG_BIP_ERRORS, earlier);
      u_board.rx_gap_allowed = '{1'b1, 1'b1};
      u_board.drop_strict = '{1'b0, 1'b0};

      for (int reset = 0; reset < resets; reset++) begin
        length = $urandom_range(4, 13);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        cycles(length);
        rst_core_n = 1'b1;
        u_board.port_change_edge[1] = now() + 1;
        cycles(30);
        reg_read(PORT_E + REG_BIP_ERRORS, data);
        if (data !== earlier && data !== 32'h0) begin
          fail($sformatf("BIP_ERRORS of disabled port e reads %08h after core reset %0d (%0d cycles), %08h before",
                         data, reset + 1, length, earlier));
          earlier = data;
        end
        cycles($urandom_range(20, 60));
      end

      // the scoreboard takes both spans as switched after a core reset, but
      // span w reverts once its reader aligns and port e sends nothing
      u_board.state_variant[0] = VARIANT_NORMAL;
      expect_hunt_revert(2'b10, 800);
      u_board.rx_gap_allowed[1] = 1'b0;
      u_board.drop_strict[1] = 1'b1;
      reenable(2'b01);
      reg_read(PORT_E + REG_BIP_ERRORS, data);
      if (data !== earlier) begin
        fail($sformatf("BIP_ERRORS of port e reads %08h once enabled again after the core resets, %08h before them",
                       data, earlier));
      end
      clean_bip_errors("after the core resets");
    endtask

    task automatic run_port_disable();
      start_up();
      cycles(60);

      step("port e off and on in traffic; its span may switch while it is off");
      u_board.track.expect_variant(1, u_board.protection_variant, now(), FAR);
      u_board.track.expect_aps(0, aps(APS_SF, 1'b1, node_id), FAR);
      set_control(1'b0, 1'b1, 1'b0, 1'b0);
      cycles(120);
      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0, 32'h0000_0040);
      reenable(2'b01);
      cycles(60);

      closed_gate_map_reads(0);
      cycles(60);
      closed_gate_map_reads(1);
      cycles(60);

      step("port w off while port e loops its traffic");
      los_switch(1);
      cycles(60);
      set_control(1'b1, 1'b0, 1'b0, 1'b0);
      cycles(150);
      expect_psm(10'h221);
      set_control(1'b1, 1'b1, 1'b0, 1'b0);
      cycles(40);
      set_los(1, 1'b0);
      u_board.track.expect_aps(1, aps(APS_WTR, 1'b1, node_id), FAR);
      wait_aligned(2'b10, 800);
      u_board.track.aps_deadline(1, (aligned_edge[1] > cycle_zero ? aligned_edge[1] : cycle_zero) + 1);
      restore_after(1, cycle_zero + 1, (aligned_edge[1] > cycle_zero ? aligned_edge[1] : cycle_zero) + 1);
      wait_settled(64 * wtr_ticks + 200);
      strict();
      expect_psm(10'h000);
      cycles(60);

      enable_phases(40);
      cycles(60);
      disabled_core_resets(32);
      cycles(60);
    endtask

    // forced switch of an unswitched span: state, variant and APS registers
    // at the edge after the one at which CONTROL takes the write, and the
    // first wrapped block in the first paced transmit cycle from edge 6 on
    task automatic force_switch(int span, bit sends_sf = 1'b1);
      int latest;
      latest = edge_zero + 6;
      if (!u_board.pacer_known || !u_board.track.paced_at(latest, u_board.pacer_latency)) latest++;
      u_board.track.expect_variant(1 - span, u_board.protection_variant, edge_zero + 6, latest);
      if (sends_sf) u_board.track.expect_aps(span, aps(APS_SF, 1'b1, node_id), edge_zero + 1);
    endtask

    // the first edge at or after the given one at which tx_x_cal_start rises
    function automatic int next_calendar_start(int earliest);
      int edge_number;
      int position;
      edge_number = u_board.cycle_edge;
      position = u_board.position;
      forever begin
        edge_number++;
        if (!u_board.track.paced_at(edge_number, u_board.pacer_latency)) continue;
        position = (position + 1) % POSITIONS;
        if (position == 0 && edge_number >= earliest) return edge_number;
      end
    endfunction

    // fail falls at edge_zero, so the span waits to restore from the next edge
    task automatic force_release(int span);
      u_board.track.expect_aps(span, aps(APS_WTR, 1'b1, node_id), edge_zero + 1);
      restore_after(span, edge_zero + 1, edge_zero + 1);
    endtask

    task automatic expect_aps_tx(int span, logic [15:0] word);
      reg_expect(port_base(span) + REG_APS_TX, {16'h0, word}, 32'h0000_ffff);
    endtask

    task automatic wait_edge(int edge_number);
      while (now() < edge_number) cycles(1);
    endtask

    // returns 1 ps after a falling edge of clk_core whose next rising edge
    // is a clk_cfg edge, so that a pin set now is seen at that edge by the
    // design and by the AXI checker, which samples at 2 ps
    task automatic before_cfg_edge();
      do begin
        @(negedge clk_core);
        #0.001;
      end while (axi_phase !== 1'b1);
    endtask

    // a core reset from the next falling edge of clk_core, with the receive
    // gaps and drop words that it interrupts allowed; reset_edge is the edge
    // at which the pin fell
    task automatic core_reset_begin(output int reset_edge);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      reset_edge = now();
      u_board.rx_gap_allowed = '{1'b1, 1'b1};
      u_board.drop_strict = '{1'b0, 1'b0};
      cycles(4);
    endtask

    // ends the core reset begun at reset_edge 16 cycles on, with Q made a
    // clk_cfg edge. A read of PSM_STATUS taken at Q+2 is answered from the
    // registers as edge Q+3 left them and must give expected. The readers of
    // the spans in holding, whose hold-off of 4 ticks runs from Q+2, must
    // align by Q+150, before it can end.
    task automatic core_release_psm(int reset_edge, logic [9:0] expected, logic [1:0] holding,
                                    output int release_edge);
      logic [31:0] data;
      logic [1:0] response;
      wait_edge(reset_edge + 16);
      before_cfg_edge();
      release_edge = now() + 5;
      fork
        read_taken_at(REG_PSM_STATUS, release_edge + 2, data, response);
        begin
          wait_edge(release_edge - 1);
          rst_core_n = 1'b1;
          for (int side = 0; side < 2; side++) u_board.port_change_edge[side] = now() + 1;
        end
      join
      if (response !== RESP_OKAY || data[9:0] !== expected) begin
        fail($sformatf("PSM_STATUS taken at edge Q+2 answered %0d with %03h, expected %03h", response, data[9:0],
                       expected));
      end
      wait_aligned(2'b11, 800);
      $display("readers aligned at edges Q+%0d and Q+%0d", aligned_edge[0] - release_edge, aligned_edge[1] - release_edge);
      for (int side = 0; side < 2; side++) begin
        if (holding[side] && aligned_edge[side] > release_edge + 150) begin
          fail($sformatf("bench: port %s aligned at edge Q+%0d, too close to the end of span %s's hold-off",
                         port_name(side), aligned_edge[side] - release_edge, port_name(side)));
        end
      end
    endtask

    task automatic run_forced_switch();
      logic [31:0] data;
      logic [1:0] response;
      logic [1:0] write_response;
      int los_edge;
      int wait_entry;
      int release_edge;
      int reset_edge;
      int cfg_edge;
      int calendar_start;
      int target_edge;

      // the wrap latency figure of this run is the force's alone, so the
      // switches on loss of signal below are checked but not counted in it
      start_up();
      cycles(60);

      step("force_east: switched at the edge after CONTROL takes the write, whatever HOLDOFF holds");
      reg_write(REG_HOLDOFF, 32'd4);
      control_taken(32'h133);
      force_switch(0);
      measure_wrap(0, edge_zero, 1'b1);
      control_done();
      reg_expect(REG_CONTROL, 32'h133);
      expect_psm(10'h104);
      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0000_0020, 32'h0000_0030);
      wait_settled(200);
      cycles(100);
      expect_psm(10'h104);

      step("force_east_release: WTR sent from the edge after the clear, then NR received reverts the span");
      set_far(0, aps(APS_NR, 1'b1, 5));
      cycles(aps_reach);
      control_taken(32'h033);
      force_release(0);
      control_done();
      expect_psm(10'h144);
      expect_aps_tx(0, aps(APS_WTR, 1'b1, node_id));
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      expect_aps_tx(0, aps(APS_NR, 1'b0, node_id));
      set_far(0, aps(APS_NR, 1'b0, 5));
      cycles(60);

      step("force_in_holdoff: the force ends a running hold-off at once");
      set_los(0, 1'b1);
      los_edge = cycle_zero;
      cycles(20);
      expect_psm(10'h010);
      control_taken(32'h133);
      if (edge_zero + 1 >= los_edge + 1 + 193) fail("bench: the force came after the hold-off could have ended");
      force_switch(0);
      measure_wrap(0, edge_zero, 1'b1);
      control_done();
      expect_psm(10'h114);
      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
      wait_settled(200);
      control_taken(32'h033);
      control_done();
      cycles(300);
      expect_psm(10'h114);
      los_restore(0);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      cycles(60);

      step("force_clear_sf: a force cleared while sf is set keeps the span switched without a hold-off");
      control_taken(32'h133);
      force_switch(0);
      measure_wrap(0, edge_zero, 1'b1);
      control_done();
      expect_psm(10'h104);
      set_los(0, 1'b1);
      cycles(20);
      expect_psm(10'h114);
      control_taken(32'h033);
      control_done();
      cycles(300);
      expect_psm(10'h114);
      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
      los_restore(0);
      cycles(20);
      expect_psm(10'h144);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      reg_write(REG_HOLDOFF, 32'd0);
      cycles(60);

      step("sf_clear_forced: sf falling while forced changes nothing but the sf bit");
      los_switch(0, 1'b0);
      cycles(40);
      expect_psm(10'h114);
      control_taken(32'h133);
      control_done();
      expect_psm(10'h114);
      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
      set_los(0, 1'b0);
      cycles(20);
      expect_psm(10'h104);
      wait_edge(cycle_zero + 300);
      expect_psm(10'h104);
      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
      control_taken(32'h033);
      force_release(0);
      control_done();
      expect_psm(10'h144);
      expect_aps_tx(0, aps(APS_WTR, 1'b1, node_id));
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      cycles(60);

      // WTR is three ticks here, so that the force comes after at least one
      // tick of the WTR has passed and a WTR that were not reloaded would end
      // early
      step("force_in_wait: SF again at once, and a whole WTR after the release");
      wtr_ticks = 3;
      reg_write(REG_WTR, 32'(wtr_ticks));
      los_switch(0, 1'b0);
      cycles(40);
      set_los(0, 1'b0);
      wait_entry = cycle_zero + 1;
      u_board.track.expect_aps(0, aps(APS_WTR, 1'b1, node_id), wait_entry);
      cycles(10);
      expect_psm(10'h144);
      wait_edge(wait_entry + 66);
      control_taken(32'h133);
      if (edge_zero + 1 <= wait_entry + 64 || edge_zero + 1 >= wait_entry + 129) begin
        fail("bench: the force did not come between the first tick of the WTR and its end");
      end
      u_board.track.expect_aps(0, aps(APS_SF, 1'b1, node_id), edge_zero + 1);
      control_done();
      expect_psm(10'h104);
      wait_edge(edge_zero + 300);
      expect_psm(10'h104);
      control_taken(32'h033);
      force_release(0);
      control_done();
      expect_psm(10'h144);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      wtr_ticks = 2;
      reg_write(REG_WTR, 32'(wtr_ticks));
      cycles(60);

      step("force_in_remote: SF sent instead of NR, received APS ignored while forced");
      set_far(0, aps(APS_SF, 1'b1, 5));
      expect_span(0, u_board.protection_variant, aps(APS_NR, 1'b1, node_id), sent_edge, sent_edge + aps_reach);
      wait_settled(200);
      expect_psm(10'h104);
      expect_aps_tx(0, aps(APS_NR, 1'b1, node_id));
      control_taken(32'h133);
      u_board.track.expect_aps(0, aps(APS_SF, 1'b1, node_id), edge_zero + 1);
      control_done();
      expect_psm(10'h104);
      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
      set_far(0, aps(APS_NR, 1'b1, 5));
      cycles(aps_reach + 100);
      expect_psm(10'h104);
      control_taken(32'h033);
      force_release(0);
      control_done();
      expect_psm(10'h144);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      set_far(0, aps(APS_NR, 1'b0, 5));
      cycles(60);

      step("force_other_remote: a force while span w is switched cuts the node off");
      set_far(1, aps(APS_SF, 1'b1, 7));
      expect_span(1, u_board.protection_variant, aps(APS_NR, 1'b1, node_id), sent_edge, sent_edge + aps_reach);
      wait_settled(200);
      expect_psm(10'h201);
      expect_aps_tx(1, aps(APS_NR, 1'b1, node_id));
      control_taken(32'h133);
      force_switch(0);
      measure_wrap(0, edge_zero, 1'b1);
      control_done();
      expect_psm(10'h305);
      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
      wait_settled(200);
      wait_edge(edge_zero + 300);
      control_taken(32'h033);
      force_release(0);
      control_done();
      expect_psm(10'h345);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h201);
      expect_aps_tx(0, aps(APS_NR, 1'b0, node_id));
      set_far(1, aps(APS_NR, 1'b1, 7));
      expect_span(1, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), sent_edge, sent_edge + aps_reach);
      wait_settled(200);
      expect_psm(10'h000);
      set_far(1, aps(APS_NR, 1'b0, 7));
      cycles(60);

      // the force is taken at a calendar start or the edge after and cleared
      // before the next, so its SF is never on the wire; the write is begun six
      // edges ahead, which is when the AXI master takes it at the first chance
      step("force_short_wtr_zero: a force shorter than a calendar with WTR zero never sends SF");
      reg_write(REG_WTR, 32'd0);
      before_cfg_edge();
      cfg_edge = now() + 1;
      calendar_start = next_calendar_start(now() + 8);
      target_edge = (calendar_start - cfg_edge) % 2 == 0 ? calendar_start : calendar_start + 1;
      wait_edge(target_edge - 6);
      control_taken(32'h133);
      if (edge_zero != calendar_start && edge_zero != calendar_start + 1) begin
        fail($sformatf("bench: CONTROL took the force at edge %0d, not at the calendar start %0d or after it", edge_zero,
                       calendar_start));
      end
      force_switch(0, 1'b0);
      control_done();
      release_edge = edge_zero;
      control_taken(32'h033);
      $display("force taken at edge %0d, calendar start at edge %0d, force cleared at edge %0d", release_edge,
               calendar_start, edge_zero);
      if (edge_zero - release_edge > 10) fail($sformatf("bench: the force was held %0d cycles", edge_zero - release_edge));
      if (edge_zero + 1 >= next_calendar_start(calendar_start + 1)) fail("bench: the force was held into the next calendar");
      u_board.track.expect_aps(0, aps(APS_NR, 1'b1, node_id), edge_zero + 1);
      expect_span(0, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), edge_zero + 66, edge_zero + 129);
      control_done();
      expect_psm(10'h104);
      expect_aps_tx(0, aps(APS_NR, 1'b1, node_id));
      wait_settled(300);
      expect_psm(10'h000);
      reg_write(REG_WTR, 32'(wtr_ticks));
      cycles(60);

      step("force_west: the mirror of force_east");
      control_taken(32'h233);
      force_switch(1);
      measure_wrap(1, edge_zero, 1'b1);
      control_done();
      reg_expect(REG_CONTROL, 32'h233);
      expect_psm(10'h201);
      expect_aps_tx(1, aps(APS_SF, 1'b1, node_id));
      expect_aps_tx(0, aps(APS_NR, 1'b0, node_id));
      wait_settled(200);
      control_taken(32'h033);
      force_release(1);
      control_done();
      expect_psm(10'h281);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      cycles(60);

      step("force_both: both ports loop, then both spans revert");
      control_taken(32'h333);
      force_switch(0);
      force_switch(1);
      measure_wrap(0, edge_zero, 1'b1);
      measure_wrap(1, edge_zero, 1'b1);
      control_done();
      reg_expect(REG_CONTROL, 32'h333);
      expect_psm(10'h305);
      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
      expect_aps_tx(1, aps(APS_SF, 1'b1, node_id));
      wait_settled(200);
      cycles(60);
      control_taken(32'h033);
      force_release(0);
      force_release(1);
      control_done();
      expect_psm(10'h3c5);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      cycles(60);

      step("force_guard: with WTR zero the guard holds the span in REMOTE for 65 cycles after the clear");
      reg_write(REG_WTR, 32'd0);
      control_taken(32'h133);
      force_switch(0);
      measure_wrap(0, edge_zero, 1'b1);
      control_done();
      wait_settled(200);
      control_taken(32'h033);
      u_board.track.expect_aps(0, aps(APS_NR, 1'b1, node_id), edge_zero + 1);
      expect_span(0, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), edge_zero + 66, edge_zero + 129);
      control_done();
      cycles(20);
      expect_psm(10'h104);
      expect_aps_tx(0, aps(APS_NR, 1'b1, node_id));
      wait_settled(300);
      expect_psm(10'h000);
      reg_write(REG_WTR, 32'(wtr_ticks));
      cycles(60);

      step("force_disabled: the disabled port's sf keeps the span switched after the force clears");
      control_taken(32'h133);
      force_switch(0);
      measure_wrap(0, edge_zero, 1'b1);
      control_done();
      expect_psm(10'h104);
      write_control(32'h132, 4'h3);
      release_edge = u_axi.last_write_edge;
      cycles(40);
      expect_psm(10'h114);
      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0000_0010, 32'h0000_0050);
      write_control(32'h032, 4'h3);
      cycles(40);
      reg_expect(REG_CONTROL, 32'h032);
      expect_psm(10'h114);
      wait_edge(release_edge + 300);
      expect_psm(10'h114);
      reenable(2'b01, 10'h144);
      expect_psm(10'h000);
      cycles(60);

      step("force_strobes: byte 1 alone sets the force, byte 0 alone keeps it, a full write clears it");
      control_taken(32'h100, 4'h2);
      force_switch(0);
      measure_wrap(0, edge_zero, 1'b1);
      control_done();
      reg_expect(REG_CONTROL, 32'h133);
      expect_psm(10'h104);
      wait_settled(200);
      u_board.track.expect_variant(1, VARIANT_STEERED, now(), FAR);
      write_control(32'h037, 4'h1);
      u_board.track.variant_deadline(1, u_axi.last_write_edge + 1 + 6);
      reg_expect(REG_CONTROL, 32'h137);
      expect_psm(10'h108);
      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
      wait_settled(200);
      control_taken(32'h033, 4'hf);
      u_board.track.expect_variant(1, VARIANT_WRAPPED, edge_zero + 6, edge_zero + 7);
      force_release(0);
      control_done();
      reg_expect(REG_CONTROL, 32'h033);
      expect_psm(10'h144);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      cycles(60);

      step("force_cfg_reset: the control reset clears the force, and span w's running hold-off keeps counting");
      reg_write(REG_HOLDOFF, 32'd4);
      control_taken(32'h133);
      force_switch(0);
      measure_wrap(0, edge_zero, 1'b1);
      control_done();
      wait_settled(200);
      set_los(1, 1'b1);
      los_edge = cycle_zero;
      cycles(4);
      expect_psm(10'h124);
      wait_edge(los_edge + 20);
      @(negedge clk_core);
      rst_cfg_n = 1'b0;
      control_reset_ports();
      cycles(40);
      before_cfg_edge();
      rst_cfg_n = 1'b1;
      release_edge = now() + 1;
      control = 32'h0;

      // a read and a write offered in the first clk_cfg cycle after the reset ends
      fork
        begin
          u_axi.read(REG_CONTROL, data, response);
          if (response !== RESP_OKAY || data !== 32'h0) begin
            fail($sformatf("first read after the control reset answered %0d with %08h", response, data));
          end
        end
        begin
          u_axi.write(REG_WTR, 32'(wtr_ticks), 4'hf, write_response);
          if (write_response !== RESP_OKAY) fail($sformatf("first write after the control reset answered %0d",
                                                           write_response));
        end
      join
      $display("first accesses after the control reset: read taken at Q+%0d, write at Q+%0d (clk_core edges)",
               u_axi.last_address_edge - release_edge, u_axi.write_taken_edge - release_edge);
      expect_psm(10'h134);
      reg_expect(REG_CONTROL, 32'h0);
      reg_expect(REG_HOLDOFF, 32'h0, 32'h0000_ffff);

      // a read reports the registers as the edge before its answering edge
      // left them, so each read bounds the edge at which span w switches
      forever begin
        int seen_edge;
        reg_read(REG_PSM_STATUS, data);
        seen_edge = u_axi.last_address_edge + 1;
        if (data[9:0] == 10'h335) begin
          if (seen_edge < los_edge + 1 + 193) fail($sformatf("span w switched by edge %0d, before its hold-off ended",
                                                             seen_edge));
          break;
        end
        if (data[9:0] != 10'h134) begin
          fail($sformatf("PSM_STATUS %03h during span w's hold-off", data[9:0]));
          break;
        end
        if (seen_edge >= los_edge + 1 + 256) begin
          fail($sformatf("span w not switched by edge %0d, after its hold-off of 4 ticks", seen_edge));
          break;
        end
      end
      set_los(1, 1'b0);
      reg_expect(REG_WTR, 32'(wtr_ticks), 32'h0000_ffff);
      program_pace();
      reenable(2'b11, 10'h3c5);
      expect_psm(10'h000);
      cycles(60);

      step("force_core_reset: CONTROL keeps the force, the span switches at edge Q+2 without a hold-off");
      reg_write(REG_HOLDOFF, 32'd4);
      control_taken(32'h133);
      force_switch(0);
      measure_wrap(0, edge_zero, 1'b1);
      control_done();
      wait_settled(200);
      core_reset_begin(reset_edge);

      // the scoreboard takes both spans as switched after a core reset; with
      // the hold-off running only the forced span is
      u_board.state_variant[0] = VARIANT_NORMAL;
      u_board.aps_current[1] = aps(APS_NR, 1'b0, node_id);
      reg_read(REG_PSM_STATUS, data, RESP_SLVERR);
      reg_expect(REG_CONTROL, 32'h133);

      // span e switched and span w in its hold-off at edge Q+3
      core_release_psm(reset_edge, 10'h134, 2'b10, release_edge);
      cycles(60);
      strict();
      expect_psm(10'h104);
      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
      expect_aps_tx(1, aps(APS_NR, 1'b0, node_id));
      cycles(300);
      expect_psm(10'h104);
      control_taken(32'h033);
      force_release(0);
      control_done();
      expect_psm(10'h144);
      wait_settled(64 * wtr_ticks + 200);
      expect_psm(10'h000);
      reg_write(REG_HOLDOFF, 32'd0);
      cycles(60);

      // a span keeps no state through a core reset: one in WAIT and one in
      // its hold-off are both in IDLE at edge Q+1, take a whole hold-off from
      // edge Q+2 on the readers' sf, and end it on alignment without a switch
      step("wait_core_reset: spans in WAIT and in the hold-off at a core reset take a new hold-off and never switch");
      reg_write(REG_HOLDOFF, 32'd4);
      wtr_ticks = 64;
      reg_write(REG_WTR, 32'(wtr_ticks));
      control_taken(32'h133);
      force_switch(0);
      measure_wrap(0, edge_zero, 1'b1);
      control_done();
      wait_settled(200);
      expect_psm(10'h104);
      control_taken(32'h033);
      force_release(0);
      control_done();
      expect_psm(10'h144);
      expect_aps_tx(0, aps(APS_WTR, 1'b1, node_id));
      set_los(1, 1'b1);
      los_edge = cycle_zero;
      cycles(4);
      expect_psm(10'h164);

      // the hold-off of span w would end 193 to 256 cycles after edge 1 of
      // its loss of signal, so the reset comes while it is still running
      wait_edge(los_edge + 170);
      core_reset_begin(reset_edge);
      if (reset_edge + 2 >= los_edge + 1 + 193) fail("bench: the core reset came after span w's hold-off could have ended");

      // the scoreboard takes both spans as switched after a core reset; with
      // the hold-off running and no force neither is
      u_board.state_variant[0] = VARIANT_NORMAL;
      u_board.state_variant[1] = VARIANT_NORMAL;
      u_board.aps_current[0] = aps(APS_NR, 1'b0, node_id);
      u_board.aps_current[1] = aps(APS_NR, 1'b0, node_id);
      reg_read(REG_PSM_STATUS, data, RESP_SLVERR);
      set_los(1, 1'b0);

      // both spans in their hold-off and both readers hunting at edge Q+3
      core_release_psm(reset_edge, 10'h030, 2'b11, release_edge);
      cycles(60);
      strict();
      expect_psm(10'h000);
      expect_aps_tx(0, aps(APS_NR, 1'b0, node_id));
      expect_aps_tx(1, aps(APS_NR, 1'b0, node_id));
      cycles(300);
      expect_psm(10'h000);
      wtr_ticks = 2;
      reg_write(REG_WTR, 32'(wtr_ticks));
      reg_write(REG_HOLDOFF, 32'd0);
      cycles(60);
    endtask

    task automatic run(string name);
      case (name)
        "workload": run_workload();
        "wrap_east": run_wrap(0);
        "wrap_west": run_wrap(1);
        "steer": run_steer();
        "resets": run_resets();
        "calendar_switch": run_calendar_switch();
        "slip": run_slips();
        "oam": run_oam();
        "stopped_clock": run_stopped_clock();
        "add_drop": run_add_drop();
        "port_disable": run_port_disable();
        "forced_switch": run_forced_switch();
        default: fail($sformatf("unknown run %s", name));
      endcase
    endtask

  endclass

  bench runs = new();

  // PACE is the ratio nearest the line rate, at least one half so that an
  // unpaced cycle never follows another. Where several are exact it has
  // numerator 25, or else the largest denominator. Returns the relative error.
  function automatic real choose_pace(real period);
    real error;
    real best;
    best = 1.0;
    for (int denominator = 2; denominator < 64; denominator++) begin
      for (int numerator = (denominator + 1) / 2; numerator < denominator; numerator++) begin
        error = period * denominator / numerator / LINE_PERIOD_NS - 1.0;
        if (error < 0.0) error = -error;
        if (error < best - 1.0e-9 || error < best + 1.0e-9 && (numerator == 25 || pace_numerator != 25)) begin
          best = error;
          pace_numerator = numerator;
          pace_denominator = denominator;
        end
      end
    end
    return best;
  endfunction

  // waits and counts that follow the clk_core period and PACE
  task automatic clock_figures();
    calendar_cycles = (10 * pace_denominator + pace_numerator - 1) / pace_numerator;
    aps_reach = int'($ceil(16.0 * rx_period / core_period)) + 21;
    u_board.track.new_ratio(pace_numerator, pace_denominator);
    $display("clk_core %0.6f ns, clk_rx_e and clk_rx_w %0.6f ns, PACE %0d/%0d", core_period, rx_period,
             pace_numerator, pace_denominator);
  endtask

  // A run without both periods would not stand for the design's clocks, so
  // it fails at once.
  initial begin
    real best;
    best = 1.0;
    if (!$value$plusargs("period_ns=%f", core_period) || !$value$plusargs("rx_period_ns=%f", rx_period)
        || core_period <= 0.0 || rx_period <= 0.0) begin
      $display("ERROR bench: +period_ns (clk_core) and +rx_period_ns (clk_rx_e, clk_rx_w) must both be given, above zero");
    end else begin
      best = choose_pace(core_period);
      if (best > 10.0e-6) begin
        $display("ERROR bench: no PACE paces clk_core at %0.6f ns within 10 ppm of the line rate (best %0d/%0d)",
                 core_period, pace_numerator, pace_denominator);
      end
    end
    if (best > 10.0e-6) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      clock_figures();
      fork
        core_clock();
        receive_clock(0, 0.31);
        receive_clock(1, 0.77);
      join_none
    end
  end

  initial begin
    $readmemh("tests/cases/map_ring.hex", map_file);
    for (int index = 0; index < 128; index++) map_image[0][index] = map_file[index];
    $readmemh("tests/cases/map_update.hex", map_file);
    for (int index = 0; index < 128; index++) map_image[1][index] = map_file[index];
  end

  initial begin
    logic [1:0] response;
    logic [31:0] data;
    forever begin
      wait (access_requests != access_replies);
      if (access_kind == ACCESS_WRITE) begin
        u_axi.write(access_address, access_data, access_strobe, response, access_address_delay, access_data_delay);
      end else begin
        u_axi.read(access_address, data, response);
        access_result = data;
        if (response === RESP_SLVERR && data !== 32'h0) fail($sformatf("read %03h SLVERR with data %08h", access_address, data));
        if (access_compare && (data & access_mask) !== (access_data & access_mask)) begin
          fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", access_address, data, access_data,
                         access_mask));
        end
      end
      if (response !== access_expected) begin
        fail($sformatf("%s %03h answered %0d, expected %0d", access_kind == ACCESS_WRITE ? "write" : "read",
                       access_address, response, access_expected));
      end
      access_replies = access_requests;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    runs.run(test_name);
    runs.finish();
  end

  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("ERROR watchdog: run %s did not end within %0d us", test_name, WATCHDOG_US);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
