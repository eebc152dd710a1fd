--- a/design.json
+++ b/design.json
@@ -94,12 +94,12 @@
       "+test=steer",
       "+test=resets",
       "+test=calendar_switch",
-      "+test=slip_fast",
-      "+test=slip_slow",
+      "+test=slip",
       "+test=oam",
       "+test=stopped_clock",
       "+test=add_drop",
-      "+test=port_disable"
+      "+test=port_disable",
+      "+test=forced_switch"
     ]
   },
   "spec": "doc/plan.rst",
--- a/rtl/oxheart_rpe.sv
+++ b/rtl/oxheart_rpe.sv
@@ -128,6 +128,7 @@
   logic        axi_rvalid_slave;
   logic [1:0]  port_enable;
   logic        steer;
+  logic [1:0]  forced;
   logic        calendar_b;
   logic [3:0]  node_id;
   logic [5:0]  numerator;
@@ -318,6 +319,7 @@
     .axi_rready        (axi_rready),
     .port_enable       (port_enable),
     .steer             (steer),
+    .forced            (forced),
     .calendar_b        (calendar_b),
     .node_id           (node_id),
     .numerator         (numerator),
@@ -375,6 +377,8 @@
     .reset                  (core_reset),
     .sf_e                   (east_sf),
     .sf_w                   (west_sf),
+    .forced_e               (forced[PORT_EAST]),
+    .forced_w               (forced[PORT_WEST]),
     .aps_rx_e               (east_aps_rx),
     .aps_rx_w               (west_aps_rx),
     .aps_rx_valid_e         (east_aps_rx_valid),
--- a/rtl/rpe_control.sv
+++ b/rtl/rpe_control.sv
@@ -24,6 +24,7 @@
 
   output logic [1:0]       port_enable,
   output logic             steer,
+  output logic [1:0]       forced,
   output logic             calendar_b,
   output logic [3:0]       node_id,
   output logic [5:0]       numerator,
@@ -165,6 +166,7 @@
   // settings
   logic [1:0]  port_enable_stored;
   logic        steer_stored;
+  logic [1:0]  forced_stored;
   logic        calendar_b_stored;
   logic [3:0]  node_id_stored;
   logic [5:0]  numerator_stored;
@@ -179,6 +181,7 @@
     if (reset) begin
       port_enable_stored <= '0;
       steer_stored <= 1'b0;
+      forced_stored <= '0;
       calendar_b_stored <= 1'b0;
       node_id_stored <= '0;
       numerator_stored <= 6'd25;
@@ -198,6 +201,9 @@
             calendar_b_stored <= write_data[3];
             node_id_stored <= write_data[7:4];
           end
+          if (write_strobe[1]) begin
+            forced_stored <= write_data[9:8];
+          end
         end
         OFFSET_PACE: begin
           if (write_strobe[0]) begin
@@ -239,6 +245,7 @@
   // its register
   assign port_enable = reset ? '0 : port_enable_stored;
   assign steer = reset ? 1'b0 : steer_stored;
+  assign forced = reset ? '0 : forced_stored;
   assign calendar_b = reset ? 1'b0 : calendar_b_stored;
   assign node_id = reset ? '0 : node_id_stored;
   assign numerator = reset ? 6'd25 : numerator_stored;
@@ -346,7 +353,7 @@
       register_response = RESPONSE_OKAY;
       case (read_address[7:2])
         OFFSET_ID: register_data = IDENTIFIER;
-        OFFSET_CONTROL: register_data[7:0] = {node_id_stored, calendar_b_stored, steer_stored, port_enable_stored};
+        OFFSET_CONTROL: register_data[9:0] = {forced_stored, node_id_stored, calendar_b_stored, steer_stored, port_enable_stored};
         OFFSET_PACE: register_data[13:0] = {denominator_stored, 2'b00, numerator_stored};
         OFFSET_HOLDOFF: register_data[15:0] = holdoff_stored;
         OFFSET_WTR: register_data[15:0] = wtr_stored;
--- a/rtl/rpe_psm.sv
+++ b/rtl/rpe_psm.sv
@@ -5,6 +5,8 @@
   input  logic        reset,
   input  logic        sf_e,
   input  logic        sf_w,
+  input  logic        forced_e,
+  input  logic        forced_w,
   input  logic [15:0] aps_rx_e,
   input  logic [15:0] aps_rx_w,
   input  logic        aps_rx_valid_e,
@@ -35,6 +37,7 @@
     .clock              (clock),
     .reset              (reset),
     .signal_fail        (sf_e),
+    .forced             (forced_e),
     .aps_received       (aps_rx_e),
     .aps_received_valid (aps_rx_valid_e),
     .node_id            (node_id),
@@ -51,6 +54,7 @@
     .clock              (clock),
     .reset              (reset),
     .signal_fail        (sf_w),
+    .forced             (forced_w),
     .aps_received       (aps_rx_w),
     .aps_received_valid (aps_rx_valid_w),
     .node_id            (node_id),
--- a/rtl/rpe_psm_span.sv
+++ b/rtl/rpe_psm_span.sv
@@ -4,6 +4,7 @@
   input  logic        clock,
   input  logic        reset,
   input  logic        signal_fail,
+  input  logic        forced,
   // the far end's source node and switched status are read by software only
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [15:0] aps_received,
@@ -41,6 +42,11 @@
     wtr_zero <= (wtr == '0);
   end
 
+  // a forced switch is a signal fail without the hold-off
+  logic fail;
+
+  assign fail = signal_fail | forced;
+
   // received request
   logic [3:0] request_received;
   logic       received_nr;
@@ -59,14 +65,14 @@
   end
 
   // receive guard
-  // received aps is ignored until two ticks after signal fail clears, so that
+  // received aps is ignored until two ticks after signal fail and the force clear, so that
   // a mirror left over from before the failure is never acted on
   logic [1:0] guard_count;
   logic       trusted_nr;
   logic       trusted_request;
 
   always_ff @(posedge clock) begin
-    if (reset | signal_fail) begin
+    if (reset | fail) begin
       guard_count <= 2'd2;
     end else if (timer_tick && guard_count != '0) begin
       guard_count <= guard_count - 1'b1;
@@ -130,8 +136,8 @@
 
   always_comb begin
     case (state)
-      IDLE: state_if_fail = holdoff_zero ? SIGNAL_FAIL : HOLDOFF;
-      HOLDOFF: state_if_fail = holdoff_expire ? SIGNAL_FAIL : HOLDOFF;
+      IDLE: state_if_fail = (holdoff_zero | forced) ? SIGNAL_FAIL : HOLDOFF;
+      HOLDOFF: state_if_fail = (holdoff_expire | forced) ? SIGNAL_FAIL : HOLDOFF;
       default: state_if_fail = SIGNAL_FAIL;
     endcase
   end
@@ -145,7 +151,7 @@
     endcase
   end
 
-  assign state_next = signal_fail ? state_if_fail : state_if_clear;
+  assign state_next = fail ? state_if_fail : state_if_clear;
   assign switched_next = state_next[2];
 
   always_ff @(posedge clock) begin
--- a/tb/oxheart_rpe_tb.sv
+++ b/tb/oxheart_rpe_tb.sv
@@ -320,6 +320,8 @@
   int cycle_zero = 0;
   int sent_edge = 0;
   int worst_wrap = -1;
+  int edge_zero = 0;
+  bit control_busy = 1'b0;
 
   // a received APS reaches the mirror within 33 cycles of its calendar
   // start and the PSM acts two edges later; 45 leaves a margin
@@ -402,27 +404,35 @@
       return value[2] ? VARIANT_STEERED : VARIANT_WRAPPED;
     endfunction
 
-    task automatic set_control(bit enable_e, bit enable_w, bit steer, bit calendar_b);
+    // CONTROL after a write: byte strobe 0 writes bits 7:0, byte strobe 1
+    // the force bits 9:8
+    function automatic logic [31:0] control_after(logic [31:0] data, logic [3:0] strobe);
       logic [31:0] value;
-      bit enable [2];
-      enable = '{enable_e, enable_w};
-      value = {24'h0, 4'(node_id), calendar_b, steer, enable_w, enable_e};
+      value = control;
+      if (strobe[0]) value[7:0] = data[7:0];
+      if (strobe[1]) value[9:8] = data[9:8];
+      return value;
+    endfunction
+
+    task automatic write_control(logic [31:0] data, logic [3:0] strobe);
+      logic [31:0] value;
+      value = control_after(data, strobe);
 
       // outputs of a port being disabled may fall before the response
       for (int port = 0; port < 2; port++) begin
-        if (!enable[port] && control[port]) begin
+        if (!value[port] && control[port]) begin
           u_board.port_expected[port] = 1'b0;
           u_board.port_change_edge[port] = FAR;
         end
       end
-      reg_write(REG_CONTROL, value);
+      reg_write_strobe(REG_CONTROL, data, strobe);
       for (int port = 0; port < 2; port++) begin
-        if (enable[port] != control[port]) begin
-          u_board.port_expected[port] = enable[port];
+        if (value[port] != control[port]) begin
+          u_board.port_expected[port] = value[port];
           u_board.port_change_edge[port] = u_axi.last_write_edge;
           u_board.rx_gap_allowed[port] = 1'b1;
           u_board.drop_strict[port] = 1'b0;
-          if (!enable[port]) begin
+          if (!value[port]) begin
             u_board.track.flush_add(port, 1'b0);
             u_board.track.drop_reset(port);
           end
@@ -432,6 +442,32 @@
       control = value;
     endtask
 
+    task automatic set_control(bit enable_e, bit enable_w, bit steer, bit calendar_b);
+      write_control({24'h0, 4'(node_id), calendar_b, steer, enable_w, enable_e}, 4'hf);
+    endtask
+
+    // starts a CONTROL write and returns in the cycle before the edge that
+    // takes it, with edge_zero set to the clk_cfg edge after that one, at
+    // which CONTROL holds the new value
+    task automatic control_taken(logic [31:0] data, logic [3:0] strobe = 4'h3);
+      int taken;
+      wait (access_requests == access_replies && !control_busy);
+      taken = u_axi.writes_taken;
+      control_busy = 1'b1;
+      fork
+        begin
+          write_control(data, strobe);
+          control_busy = 1'b0;
+        end
+      join_none
+      wait (u_axi.writes_taken != taken);
+      edge_zero = u_axi.write_taken_edge + 2;
+    endtask
+
+    task automatic control_done();
+      wait (!control_busy);
+    endtask
+
     // register checks of the PSM
     task automatic expect_psm(logic [9:0] value);
       reg_expect(REG_PSM_STATUS, {22'h0, value}, 32'h0000_03ff);
@@ -501,10 +537,10 @@
     endtask
 
     // loss of signal on a span with hold-off zero
-    task automatic los_switch(int span);
+    task automatic los_switch(int span, bit figure = 1'b1);
       set_los(span, 1'b1);
       expect_span(span, u_board.protection_variant, aps(APS_SF, 1'b1, node_id), cycle_zero + 1, cycle_zero + 1);
-      measure_wrap(span, cycle_zero, 1'b1);
+      measure_wrap(span, cycle_zero, figure);
     endtask
 
     // the span's sf falls at edge r, it waits to restore from r+1 and
@@ -539,12 +575,14 @@
     endtask
 
     // after a core reset or a port enable the readers hunt, so their spans
-    // are switched until they align and the WTR has run out
-    task automatic expect_hunt_revert(logic [1:0] spans, int limit);
+    // are switched until they align and the WTR has run out; waiting, when
+    // given, is PSM_STATUS bits 9:0 read once they have aligned
+    task automatic expect_hunt_revert(logic [1:0] spans, int limit, int waiting = -1);
       for (int span = 0; span < 2; span++) begin
         if (spans[span]) u_board.track.expect_aps(span, aps(APS_WTR, 1'b1, node_id), FAR);
       end
       wait_aligned(spans, limit);
+      if (waiting >= 0) expect_psm(10'(waiting));
       for (int span = 0; span < 2; span++) begin
         if (!spans[span]) continue;
         if (u_board.aps_current[span] == aps(APS_WTR, 1'b1, node_id)
@@ -560,6 +598,17 @@
 
     // start of every run
     task automatic start_up(int hunt = 32, int high = 44, int low = 20);
+      // a second start-up in one run disables the ports through the control reset
+      for (int port = 0; port < 2; port++) begin
+        if (!control[port]) continue;
+        u_board.port_expected[port] = 1'b0;
+        u_board.port_change_edge[port] = now() + 8;
+        u_board.track.flush_add(port, 1'b0);
+        u_board.track.drop_reset(port);
+      end
+      control = 32'h0;
+      u_board.rx_gap_allowed = '{1'b1, 1'b1};
+      u_board.drop_strict = '{1'b0, 1'b0};
       rst_core_n = 1'b0;
       rst_cfg_n = 1'b0;
       set_rx_reset(0, 1'b0);
@@ -568,9 +617,9 @@
       u_pcs_w.aps_word = aps(APS_NR, 1'b0, 7);
       u_board.node_id = node_id;
       u_board.protection_variant = VARIANT_WRAPPED;
+      cycles(12);
       u_board.track.clear_variants(VARIANT_WRAPPED);
       u_board.track.reset_aps(aps(APS_SF, 1'b1, node_id));
-      cycles(12);
       set_rx_reset(0, 1'b1);
       set_rx_reset(1, 1'b1);
       cycles(8);
@@ -956,7 +1005,7 @@
 
     // ports come back: both hunt, so their spans switch and then revert; a
     // span may already have switched while its port was off
-    task automatic reenable(logic [1:0] ports);
+    task automatic reenable(logic [1:0] ports, int waiting = -1);
       for (int span = 0; span < 2; span++) begin
         if (!ports[span]) continue;
         u_board.track.expect_variant(1 - span, u_board.protection_variant, now(), FAR);
@@ -968,7 +1017,7 @@
         u_board.track.variant_deadline(1 - span, u_axi.last_write_edge + 16 + 30);
         u_board.track.aps_deadline(span, u_axi.last_write_edge + 16);
       end
-      expect_hunt_revert(ports, 800);
+      expect_hunt_revert(ports, 800, waiting);
       strict();
     endtask
 
@@ -1055,6 +1104,8 @@
       cycles(60);
       pacer_stop_exact();
       cycles(60);
+      pacer_ratio();
+      cycles(60);
     endtask
 
     task automatic register_responses();
@@ -1096,7 +1147,8 @@
       map_check(1, 63);
       reg_expect(REG_HOLDOFF, 32'h0000_0066, 32'h0000_ffff);
       reg_write(REG_HOLDOFF, 32'h0);
-      reg_write_strobe(REG_CONTROL, ~control, 4'b1110);
+      // byte 1 holds the force bits, so they are written as zero here
+      reg_write_strobe(REG_CONTROL, ~control & 32'hffff_fcff, 4'b1110);
       reg_expect(REG_CONTROL, control);
       reg_write(MAP_W + 12'(8 * 62), 32'h1122_3344);
       reg_write_strobe(MAP_W + 12'(8 * 62 + 4), 32'h5566_7788, 4'b0101);
@@ -1281,16 +1333,56 @@
       end
     endtask
 
+    // the scoreboard models the reset ratio only, so while another ratio runs
+    // the valid bits alone mark the paced cycles; the readers then lag the
+    // writers by one entry in 53 cycles, which the watermarks absorb
+    task automatic pacer_ratio();
+      logic [31:0] data;
+      int counted [2];
+      step("PACE denominator 37 written by byte strobe 1 alone: it reads back, and the ports send 150 of 222 cycles");
+      reg_read(PORT_E + REG_PORT_STATUS, data);
+      $display("port e fill %0d before the ratio change", data[21:16]);
+      u_board.pacer_stopped = 1'b1;
+      reg_write_strobe(REG_PACE, 32'hffff_e5ff, 4'b0010);
+      reg_expect(REG_PACE, 32'h0000_2519);
+      cycles(20);
+
+      // 222 cycles are six whole periods of 25 in 37
+      counted = '{0, 0};
+      repeat (222) begin
+        cycles(1);
+        if (tx_e_valid === 1'b1) counted[0]++;
+        if (tx_w_valid === 1'b1) counted[1]++;
+      end
+      $display("paced at 25 in 37: tx_e_valid high in %0d and tx_w_valid in %0d of 222 cycles", counted[0], counted[1]);
+      for (int port = 0; port < 2; port++) begin
+        if (counted[port] != 150) fail($sformatf("tx_%s_valid high in %0d of 222 cycles at 25 in 37, expected 150",
+                                                 port_name(port), counted[port]));
+      end
+
+      reg_write_strobe(REG_PACE, 32'h0000_2400, 4'b0010);
+      reg_expect(REG_PACE, 32'h0000_2419);
+      cycles(20);
+      u_board.track.restart_pacer();
+      u_board.pacer_stopped = 1'b0;
+      reg_read(PORT_E + REG_PORT_STATUS, data);
+      $display("port e fill %0d after the ratio change", data[21:16]);
+      reg_expect(PORT_E + REG_SLIPS, 32'h0);
+      reg_expect(PORT_W + REG_SLIPS, 32'h0);
+    endtask
+
     task automatic run_slip(int ppm);
       logic [31:0] data;
       int start;
       int slips [2];
+      int seen_before [2];
       rx_ppm = '{real'(ppm), real'(ppm)};
       if (ppm > 0) start_up(.hunt(32), .high(33), .low(16));
       else start_up(.hunt(32), .high(48), .low(31));
       u_pcs_e.aps_rotate = 1'b1;
       u_pcs_w.aps_rotate = 1'b1;
       u_board.slip_mode = '{ppm > 0 ? 1 : -1, ppm > 0 ? 1 : -1};
+      seen_before = ppm > 0 ? u_board.overflow_seen : u_board.underflow_seen;
       start = now();
       slips = '{0, 0};
       while ((slips[0] == 0 || slips[1] == 0) && now() - start < 60000) begin
@@ -1310,7 +1402,7 @@
         int counted;
         reg_read(port_base(port) + REG_SLIPS, data);
         counted = ppm > 0 ? int'(data[15:0]) : int'(data[31:16]);
-        seen = ppm > 0 ? u_board.overflow_seen[port] : u_board.underflow_seen[port];
+        seen = (ppm > 0 ? u_board.overflow_seen[port] : u_board.underflow_seen[port]) - seen_before[port];
         $display("port %s: %0d slips counted, %0d seen on transmit", port_name(port), counted, seen);
         if (counted == 0) fail($sformatf("no slip counted on port %s", port_name(port)));
         if (counted != seen) fail($sformatf("port %s counted %0d slips, transmit showed %0d", port_name(port), counted, seen));
@@ -1320,6 +1412,18 @@
         check_aps_mirror(port);
       end
       expect_psm(10'h000);
+      u_pcs_e.aps_rotate = 1'b0;
+      u_pcs_w.aps_rotate = 1'b0;
+      u_board.slip_mode = '{0, 0};
+    endtask
+
+    // both directions, each from its own start-up
+    task automatic run_slips();
+      step("receive clocks 100 ppm fast: overflow slips");
+      run_slip(100);
+      cycles(60);
+      step("receive clocks 100 ppm slow, after a new start-up: underflow slips");
+      run_slip(-100);
     endtask
 
     // the receive mirror holds one of the last APS words sent, which rotate
@@ -1540,6 +1644,36 @@
       expect_psm(10'h000);
       reg_write(REG_RX_CONFIG, {2'b0, 6'd32, 2'b0, 6'd20, 2'b0, 6'd44, 4'h0, 4'd4});
       cycles(40);
+
+      for (int port = 0; port < 2; port++) begin
+        disabled_errors(port);
+        cycles(40);
+      end
+    endtask
+
+    // the receive gate of a disabled port is closed, so calendars that arrive
+    // meanwhile are never checked; the one calendar that spans the restart of
+    // the gate may be, and is allowed to count
+    task automatic disabled_errors(int port);
+      logic [31:0] earlier;
+      logic [31:0] later;
+      step($sformatf("errored calendars that reach port %s while it is disabled are not counted", port_name(port)));
+      reg_read(port_base(port) + REG_BIP_ERRORS, earlier);
+      u_board.track.expect_variant(1 - port, u_board.protection_variant, now(), FAR);
+      u_board.track.expect_aps(port, aps(APS_SF, 1'b1, node_id), FAR);
+      set_control(port == 1, port == 0, 1'b0, 1'b0);
+      cycles(60);
+      send_errors(port, 8'hff, 4);
+      cycles(40);
+      reenable(port == 0 ? 2'b01 : 2'b10);
+      reg_read(port_base(port) + REG_BIP_ERRORS, later);
+      $display("port %s: %0d errored calendars and %0d bit errors counted over the disable, 4 and 32 sent", port_name(port),
+               later[31:16] - earlier[31:16], later[15:0] - earlier[15:0]);
+      if (later[31:16] - earlier[31:16] > 16'd1) begin
+        fail($sformatf("port %s counted %0d errored calendars sent while it was disabled", port_name(port),
+                       later[31:16] - earlier[31:16]));
+      end
+      expect_psm(10'h000);
     endtask
 
     // BIP-8 errors in the next calendars of a port, returning once sent
@@ -1735,26 +1869,36 @@
 
     // a disabled port reports signal fail, and with hold-off zero its span
     // switches at once, so the other port's loopback holds this splice gate
-    // open. A hold-off of 16 ticks keeps the span unswitched and leaves the
-    // map read as the only enable of the gate.
-    task automatic closed_gate_map_reads();
+    // open. A hold-off of 40 ticks keeps the span unswitched through every
+    // read below and leaves the map read as the only enable of the gate.
+    task automatic closed_gate_map_reads(int port);
+      int other;
+      int slot_edge;
       bit finished;
-      step("map of port e written and read back while the port is off and its splice gate closed");
-      reg_write(REG_HOLDOFF, 32'd16);
-      u_board.track.expect_variant(1, u_board.protection_variant, now(), FAR);
-      u_board.track.expect_aps(0, aps(APS_SF, 1'b1, node_id), FAR);
-      set_control(1'b0, 1'b1, 1'b0, 1'b0);
+      logic [31:0] data;
+      logic [1:0] response;
+      logic [31:0] status_value;
+      logic [31:0] status_mask;
+      other = 1 - port;
+      status_value = port == 0 ? 32'h0000_0010 : 32'h0000_0020;
+      status_mask = port == 0 ? 32'h0000_011c : 32'h0000_0223;
+      step($sformatf("map of port %s written and read back while the port is off and its splice gate closed",
+                     port_name(port)));
+      reg_write(REG_HOLDOFF, 32'd40);
+      u_board.track.expect_variant(other, u_board.protection_variant, now(), FAR);
+      u_board.track.expect_aps(port, aps(APS_SF, 1'b1, node_id), FAR);
+      set_control(port == 1, port == 0, 1'b0, 1'b0);
       cycles(40);
-      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0000_0010, 32'h0000_0050);
-      reg_expect(REG_PSM_STATUS, 32'h0000_0010, 32'h0000_011c);
+      reg_expect(port_base(port) + REG_PORT_STATUS, 32'h0000_0010, 32'h0000_0050);
+      reg_expect(REG_PSM_STATUS, status_value, status_mask);
 
       // a hung read ends the run here rather than at the watchdog
       finished = 1'b0;
       fork
         begin
-          cycles(600);
+          cycles(600 + 74 * 18);
           if (!finished) begin
-            fail("map access of port e with its splice gate closed did not complete within 600 cycles");
+            fail($sformatf("map access with the splice gate of port %s closed did not complete in time", port_name(port)));
             finish();
           end
         end
@@ -1762,23 +1906,45 @@
 
       // each read returns a word other than the one before, so stale read data shows
       u_axi.longest_read = 0;
-      map_write(0, 60, 64'h3c5a_0f1e_2d4b_6987);
-      map_write(0, 61, 64'hc3a5_f0e1_d2b4_9678);
-      map_check(0, 60);
-      map_check(0, 61);
-      map_check(0, 7);
-      map_check(0, 61);
+      map_write(port, 60, port == 0 ? 64'h3c5a_0f1e_2d4b_6987 : 64'h7896_b4d2_e1f0_a5c3);
+      map_write(port, 61, port == 0 ? 64'hc3a5_f0e1_d2b4_9678 : 64'h8769_4b2d_1e0f_5a3c);
+      map_check(port, 60);
+      map_check(port, 61);
+      map_check(port, 7);
+      map_check(port, 61);
+
+      // A read of the other port's map must not touch this port's sequencer,
+      // whose gate would close again behind it with a read left half done. Its
+      // address is taken 74 cycles after the one before, so the 18 reads meet
+      // every even phase of the pacer's 36-cycle pattern, and each is followed
+      // by a read of a word of this port other than the one it asked for.
+      step($sformatf("reads of the map of port %s, each followed by one of port %s with its gate closed",
+                     port_name(other), port_name(port)));
+      slot_edge = now() + 8;
+      for (int index = 0; index < 18; index++) begin
+        read_taken_at(map_base(other) + 12'(8 * 61 + 4 * (index % 2)), slot_edge + 74 * index, data, response);
+        if (response !== RESP_OKAY || data !== map_shadow[other][61][32 * (index % 2) +: 32]) begin
+          fail($sformatf("map %s word 61 half %0d answered %0d with %08h, expected %08h", port_name(other), index % 2,
+                         response, data, map_shadow[other][61][32 * (index % 2) +: 32]));
+        end
+        u_axi.read(map_base(port) + 12'(8 * 60 + 4 * (index % 2)), data, response);
+        if (response !== RESP_OKAY || data !== map_shadow[port][60][32 * (index % 2) +: 32]) begin
+          fail($sformatf("map %s word 60 half %0d after a read of port %s answered %0d with %08h, expected %08h",
+                         port_name(port), index % 2, port_name(other), response, data,
+                         map_shadow[port][60][32 * (index % 2) +: 32]));
+        end
+      end
       finished = 1'b1;
       $display("longest map read with the splice gate closed: %0d cycles from address to data", u_axi.longest_read);
       if (u_axi.longest_read > 12 + 2) fail($sformatf("map read took %0d cycles", u_axi.longest_read));
-      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0000_0010, 32'h0000_0050);
-      reg_expect(REG_PSM_STATUS, 32'h0000_0010, 32'h0000_011c);
+      reg_expect(port_base(port) + REG_PORT_STATUS, 32'h0000_0010, 32'h0000_0050);
+      reg_expect(REG_PSM_STATUS, status_value, status_mask);
 
       // the span switches when the hold-off ends
-      while (u_board.pending_variant[1]) cycles(1);
+      while (u_board.pending_variant[other]) cycles(1);
       reg_write(REG_HOLDOFF, 32'h0);
-      reenable(2'b01);
-      map_check(0, 60);
+      reenable(port == 0 ? 2'b01 : 2'b10);
+      map_check(port, 60);
     endtask
 
     task automatic run_port_disable();
@@ -1794,7 +1960,9 @@
       reenable(2'b01);
       cycles(60);
 
-      closed_gate_map_reads();
+      closed_gate_map_reads(0);
+      cycles(60);
+      closed_gate_map_reads(1);
       cycles(60);
 
       step("port w off while port e loops its traffic");
@@ -1816,6 +1984,523 @@
       cycles(60);
     endtask
 
+    // forced switch of an unswitched span: state, variant and APS registers
+    // at the edge after the one at which CONTROL takes the write, and the
+    // first wrapped block in the first paced transmit cycle from edge 6 on
+    task automatic force_switch(int span, bit sends_sf = 1'b1);
+      int latest;
+      latest = edge_zero + 6;
+      if (!u_board.pacer_known || !u_board.track.paced_at(latest, u_board.pacer_latency)) latest++;
+      u_board.track.expect_variant(1 - span, u_board.protection_variant, edge_zero + 6, latest);
+      if (sends_sf) u_board.track.expect_aps(span, aps(APS_SF, 1'b1, node_id), edge_zero + 1);
+    endtask
+
+    // the first edge at or after the given one at which tx_x_cal_start rises
+    function automatic int next_calendar_start(int earliest);
+      int edge_number;
+      int position;
+      edge_number = u_board.cycle_edge;
+      position = u_board.position;
+      forever begin
+        edge_number++;
+        if (!u_board.track.paced_at(edge_number, u_board.pacer_latency)) continue;
+        position = (position + 1) % POSITIONS;
+        if (position == 0 && edge_number >= earliest) return edge_number;
+      end
+    endfunction
+
+    // fail falls at edge_zero, so the span waits to restore from the next edge
+    task automatic force_release(int span);
+      u_board.track.expect_aps(span, aps(APS_WTR, 1'b1, node_id), edge_zero + 1);
+      restore_after(span, edge_zero + 1, edge_zero + 1);
+    endtask
+
+    task automatic expect_aps_tx(int span, logic [15:0] word);
+      reg_expect(port_base(span) + REG_APS_TX, {16'h0, word}, 32'h0000_ffff);
+    endtask
+
+    task automatic wait_edge(int edge_number);
+      while (now() < edge_number) cycles(1);
+    endtask
+
+    // returns 1 ps after a falling edge of clk_core whose next rising edge
+    // is a clk_cfg edge, so that a pin set now is seen at that edge by the
+    // design and by the AXI checker, which samples at 2 ps
+    task automatic before_cfg_edge();
+      do begin
+        @(negedge clk_core);
+        #0.001;
+      end while (axi_phase !== 1'b1);
+    endtask
+
+    task automatic run_forced_switch();
+      logic [31:0] data;
+      logic [1:0] response;
+      logic [1:0] write_response;
+      int los_edge;
+      int wait_entry;
+      int release_edge;
+      int cfg_edge;
+      int calendar_start;
+      int target_edge;
+
+      // the wrap latency figure of this run is the force's alone, so the
+      // switches on loss of signal below are checked but not counted in it
+      start_up();
+      cycles(60);
+
+      step("force_east: switched at the edge after CONTROL takes the write, whatever HOLDOFF holds");
+      reg_write(REG_HOLDOFF, 32'd4);
+      control_taken(32'h133);
+      force_switch(0);
+      measure_wrap(0, edge_zero, 1'b1);
+      control_done();
+      reg_expect(REG_CONTROL, 32'h133);
+      expect_psm(10'h104);
+      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
+      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0000_0020, 32'h0000_0030);
+      wait_settled(200);
+      cycles(100);
+      expect_psm(10'h104);
+
+      step("force_east_release: WTR sent from the edge after the clear, then NR received reverts the span");
+      set_far(0, aps(APS_NR, 1'b1, 5));
+      cycles(APS_REACH);
+      control_taken(32'h033);
+      force_release(0);
+      control_done();
+      expect_psm(10'h144);
+      expect_aps_tx(0, aps(APS_WTR, 1'b1, node_id));
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h000);
+      expect_aps_tx(0, aps(APS_NR, 1'b0, node_id));
+      set_far(0, aps(APS_NR, 1'b0, 5));
+      cycles(60);
+
+      step("force_in_holdoff: the force ends a running hold-off at once");
+      set_los(0, 1'b1);
+      los_edge = cycle_zero;
+      cycles(20);
+      expect_psm(10'h010);
+      control_taken(32'h133);
+      if (edge_zero + 1 >= los_edge + 1 + 193) fail("bench: the force came after the hold-off could have ended");
+      force_switch(0);
+      measure_wrap(0, edge_zero, 1'b1);
+      control_done();
+      expect_psm(10'h114);
+      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
+      wait_settled(200);
+      control_taken(32'h033);
+      control_done();
+      cycles(300);
+      expect_psm(10'h114);
+      los_restore(0);
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h000);
+      cycles(60);
+
+      step("force_clear_sf: a force cleared while sf is set keeps the span switched without a hold-off");
+      control_taken(32'h133);
+      force_switch(0);
+      measure_wrap(0, edge_zero, 1'b1);
+      control_done();
+      expect_psm(10'h104);
+      set_los(0, 1'b1);
+      cycles(20);
+      expect_psm(10'h114);
+      control_taken(32'h033);
+      control_done();
+      cycles(300);
+      expect_psm(10'h114);
+      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
+      los_restore(0);
+      cycles(20);
+      expect_psm(10'h144);
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h000);
+      reg_write(REG_HOLDOFF, 32'd0);
+      cycles(60);
+
+      step("sf_clear_forced: sf falling while forced changes nothing but the sf bit");
+      los_switch(0, 1'b0);
+      cycles(40);
+      expect_psm(10'h114);
+      control_taken(32'h133);
+      control_done();
+      expect_psm(10'h114);
+      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
+      set_los(0, 1'b0);
+      cycles(20);
+      expect_psm(10'h104);
+      wait_edge(cycle_zero + 300);
+      expect_psm(10'h104);
+      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
+      control_taken(32'h033);
+      force_release(0);
+      control_done();
+      expect_psm(10'h144);
+      expect_aps_tx(0, aps(APS_WTR, 1'b1, node_id));
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h000);
+      cycles(60);
+
+      // WTR is three ticks here, so that the force comes after at least one
+      // tick of the WTR has passed and a WTR that were not reloaded would end
+      // early
+      step("force_in_wait: SF again at once, and a whole WTR after the release");
+      wtr_ticks = 3;
+      reg_write(REG_WTR, 32'(wtr_ticks));
+      los_switch(0, 1'b0);
+      cycles(40);
+      set_los(0, 1'b0);
+      wait_entry = cycle_zero + 1;
+      u_board.track.expect_aps(0, aps(APS_WTR, 1'b1, node_id), wait_entry);
+      cycles(10);
+      expect_psm(10'h144);
+      wait_edge(wait_entry + 66);
+      control_taken(32'h133);
+      if (edge_zero + 1 <= wait_entry + 64 || edge_zero + 1 >= wait_entry + 129) begin
+        fail("bench: the force did not come between the first tick of the WTR and its end");
+      end
+      u_board.track.expect_aps(0, aps(APS_SF, 1'b1, node_id), edge_zero + 1);
+      control_done();
+      expect_psm(10'h104);
+      wait_edge(edge_zero + 300);
+      expect_psm(10'h104);
+      control_taken(32'h033);
+      force_release(0);
+      control_done();
+      expect_psm(10'h144);
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h000);
+      wtr_ticks = 2;
+      reg_write(REG_WTR, 32'(wtr_ticks));
+      cycles(60);
+
+      step("force_in_remote: SF sent instead of NR, received APS ignored while forced");
+      set_far(0, aps(APS_SF, 1'b1, 5));
+      expect_span(0, u_board.protection_variant, aps(APS_NR, 1'b1, node_id), sent_edge, sent_edge + APS_REACH);
+      wait_settled(200);
+      expect_psm(10'h104);
+      expect_aps_tx(0, aps(APS_NR, 1'b1, node_id));
+      control_taken(32'h133);
+      u_board.track.expect_aps(0, aps(APS_SF, 1'b1, node_id), edge_zero + 1);
+      control_done();
+      expect_psm(10'h104);
+      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
+      set_far(0, aps(APS_NR, 1'b1, 5));
+      cycles(APS_REACH + 100);
+      expect_psm(10'h104);
+      control_taken(32'h033);
+      force_release(0);
+      control_done();
+      expect_psm(10'h144);
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h000);
+      set_far(0, aps(APS_NR, 1'b0, 5));
+      cycles(60);
+
+      step("force_other_remote: a force while span w is switched cuts the node off");
+      set_far(1, aps(APS_SF, 1'b1, 7));
+      expect_span(1, u_board.protection_variant, aps(APS_NR, 1'b1, node_id), sent_edge, sent_edge + APS_REACH);
+      wait_settled(200);
+      expect_psm(10'h201);
+      expect_aps_tx(1, aps(APS_NR, 1'b1, node_id));
+      control_taken(32'h133);
+      force_switch(0);
+      measure_wrap(0, edge_zero, 1'b1);
+      control_done();
+      expect_psm(10'h305);
+      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
+      wait_settled(200);
+      wait_edge(edge_zero + 300);
+      control_taken(32'h033);
+      force_release(0);
+      control_done();
+      expect_psm(10'h345);
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h201);
+      expect_aps_tx(0, aps(APS_NR, 1'b0, node_id));
+      set_far(1, aps(APS_NR, 1'b1, 7));
+      expect_span(1, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), sent_edge, sent_edge + APS_REACH);
+      wait_settled(200);
+      expect_psm(10'h000);
+      set_far(1, aps(APS_NR, 1'b0, 7));
+      cycles(60);
+
+      // the force is taken at a calendar start or the edge after and cleared
+      // before the next, so its SF is never on the wire; the write is begun six
+      // edges ahead, which is when the AXI master takes it at the first chance
+      step("force_short_wtr_zero: a force shorter than a calendar with WTR zero never sends SF");
+      reg_write(REG_WTR, 32'd0);
+      before_cfg_edge();
+      cfg_edge = now() + 1;
+      calendar_start = next_calendar_start(now() + 8);
+      target_edge = (calendar_start - cfg_edge) % 2 == 0 ? calendar_start : calendar_start + 1;
+      wait_edge(target_edge - 6);
+      control_taken(32'h133);
+      if (edge_zero != calendar_start && edge_zero != calendar_start + 1) begin
+        fail($sformatf("bench: CONTROL took the force at edge %0d, not at the calendar start %0d or after it", edge_zero,
+                       calendar_start));
+      end
+      force_switch(0, 1'b0);
+      control_done();
+      release_edge = edge_zero;
+      control_taken(32'h033);
+      $display("force taken at edge %0d, calendar start at edge %0d, force cleared at edge %0d", release_edge,
+               calendar_start, edge_zero);
+      if (edge_zero - release_edge > 10) fail($sformatf("bench: the force was held %0d cycles", edge_zero - release_edge));
+      if (edge_zero + 1 >= next_calendar_start(calendar_start + 1)) fail("bench: the force was held into the next calendar");
+      u_board.track.expect_aps(0, aps(APS_NR, 1'b1, node_id), edge_zero + 1);
+      expect_span(0, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), edge_zero + 66, edge_zero + 129);
+      control_done();
+      expect_psm(10'h104);
+      expect_aps_tx(0, aps(APS_NR, 1'b1, node_id));
+      wait_settled(300);
+      expect_psm(10'h000);
+      reg_write(REG_WTR, 32'(wtr_ticks));
+      cycles(60);
+
+      step("force_west: the mirror of force_east");
+      control_taken(32'h233);
+      force_switch(1);
+      measure_wrap(1, edge_zero, 1'b1);
+      control_done();
+      reg_expect(REG_CONTROL, 32'h233);
+      expect_psm(10'h201);
+      expect_aps_tx(1, aps(APS_SF, 1'b1, node_id));
+      expect_aps_tx(0, aps(APS_NR, 1'b0, node_id));
+      wait_settled(200);
+      control_taken(32'h033);
+      force_release(1);
+      control_done();
+      expect_psm(10'h281);
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h000);
+      cycles(60);
+
+      step("force_both: both ports loop, then both spans revert");
+      control_taken(32'h333);
+      force_switch(0);
+      force_switch(1);
+      measure_wrap(0, edge_zero, 1'b1);
+      measure_wrap(1, edge_zero, 1'b1);
+      control_done();
+      reg_expect(REG_CONTROL, 32'h333);
+      expect_psm(10'h305);
+      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
+      expect_aps_tx(1, aps(APS_SF, 1'b1, node_id));
+      wait_settled(200);
+      cycles(60);
+      control_taken(32'h033);
+      force_release(0);
+      force_release(1);
+      control_done();
+      expect_psm(10'h3c5);
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h000);
+      cycles(60);
+
+      step("force_guard: with WTR zero the guard holds the span in REMOTE for 65 cycles after the clear");
+      reg_write(REG_WTR, 32'd0);
+      control_taken(32'h133);
+      force_switch(0);
+      measure_wrap(0, edge_zero, 1'b1);
+      control_done();
+      wait_settled(200);
+      control_taken(32'h033);
+      u_board.track.expect_aps(0, aps(APS_NR, 1'b1, node_id), edge_zero + 1);
+      expect_span(0, VARIANT_NORMAL, aps(APS_NR, 1'b0, node_id), edge_zero + 66, edge_zero + 129);
+      control_done();
+      cycles(20);
+      expect_psm(10'h104);
+      expect_aps_tx(0, aps(APS_NR, 1'b1, node_id));
+      wait_settled(300);
+      expect_psm(10'h000);
+      reg_write(REG_WTR, 32'(wtr_ticks));
+      cycles(60);
+
+      step("force_disabled: the disabled port's sf keeps the span switched after the force clears");
+      control_taken(32'h133);
+      force_switch(0);
+      measure_wrap(0, edge_zero, 1'b1);
+      control_done();
+      expect_psm(10'h104);
+      write_control(32'h132, 4'h3);
+      release_edge = u_axi.last_write_edge;
+      cycles(40);
+      expect_psm(10'h114);
+      reg_expect(PORT_E + REG_PORT_STATUS, 32'h0000_0010, 32'h0000_0050);
+      write_control(32'h032, 4'h3);
+      cycles(40);
+      reg_expect(REG_CONTROL, 32'h032);
+      expect_psm(10'h114);
+      wait_edge(release_edge + 300);
+      expect_psm(10'h114);
+      reenable(2'b01, 10'h144);
+      expect_psm(10'h000);
+      cycles(60);
+
+      step("force_strobes: byte 1 alone sets the force, byte 0 alone keeps it, a full write clears it");
+      control_taken(32'h100, 4'h2);
+      force_switch(0);
+      measure_wrap(0, edge_zero, 1'b1);
+      control_done();
+      reg_expect(REG_CONTROL, 32'h133);
+      expect_psm(10'h104);
+      wait_settled(200);
+      u_board.track.expect_variant(1, VARIANT_STEERED, now(), FAR);
+      write_control(32'h037, 4'h1);
+      u_board.track.variant_deadline(1, u_axi.last_write_edge + 1 + 6);
+      reg_expect(REG_CONTROL, 32'h137);
+      expect_psm(10'h108);
+      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
+      wait_settled(200);
+      control_taken(32'h033, 4'hf);
+      u_board.track.expect_variant(1, VARIANT_WRAPPED, edge_zero + 6, edge_zero + 7);
+      force_release(0);
+      control_done();
+      reg_expect(REG_CONTROL, 32'h033);
+      expect_psm(10'h144);
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h000);
+      cycles(60);
+
+      step("force_cfg_reset: the control reset clears the force, and span w's running hold-off keeps counting");
+      reg_write(REG_HOLDOFF, 32'd4);
+      control_taken(32'h133);
+      force_switch(0);
+      measure_wrap(0, edge_zero, 1'b1);
+      control_done();
+      wait_settled(200);
+      set_los(1, 1'b1);
+      los_edge = cycle_zero;
+      cycles(4);
+      expect_psm(10'h124);
+      wait_edge(los_edge + 20);
+      @(negedge clk_core);
+      rst_cfg_n = 1'b0;
+      for (int port = 0; port < 2; port++) begin
+        u_board.port_expected[port] = 1'b0;
+        u_board.port_change_edge[port] = now() + 8;
+        u_board.track.flush_add(port, 1'b0);
+        u_board.rx_gap_allowed[port] = 1'b1;
+        u_board.drop_strict[port] = 1'b0;
+        u_board.track.drop_reset(port);
+      end
+      cycles(40);
+      before_cfg_edge();
+      rst_cfg_n = 1'b1;
+      release_edge = now() + 1;
+      control = 32'h0;
+
+      // a read and a write offered in the first clk_cfg cycle after the reset ends
+      fork
+        begin
+          u_axi.read(REG_CONTROL, data, response);
+          if (response !== RESP_OKAY || data !== 32'h0) begin
+            fail($sformatf("first read after the control reset answered %0d with %08h", response, data));
+          end
+        end
+        begin
+          u_axi.write(REG_WTR, 32'(wtr_ticks), 4'hf, write_response);
+          if (write_response !== RESP_OKAY) fail($sformatf("first write after the control reset answered %0d",
+                                                           write_response));
+        end
+      join
+      $display("first accesses after the control reset: read taken at Q+%0d, write at Q+%0d (clk_core edges)",
+               u_axi.last_address_edge - release_edge, u_axi.write_taken_edge - release_edge);
+      expect_psm(10'h134);
+      reg_expect(REG_CONTROL, 32'h0);
+      reg_expect(REG_HOLDOFF, 32'h0, 32'h0000_ffff);
+
+      // a read reports the registers as the edge before its answering edge
+      // left them, so each read bounds the edge at which span w switches
+      forever begin
+        int seen_edge;
+        reg_read(REG_PSM_STATUS, data);
+        seen_edge = u_axi.last_address_edge + 1;
+        if (data[9:0] == 10'h335) begin
+          if (seen_edge < los_edge + 1 + 193) fail($sformatf("span w switched by edge %0d, before its hold-off ended",
+                                                             seen_edge));
+          break;
+        end
+        if (data[9:0] != 10'h134) begin
+          fail($sformatf("PSM_STATUS %03h during span w's hold-off", data[9:0]));
+          break;
+        end
+        if (seen_edge >= los_edge + 1 + 256) begin
+          fail($sformatf("span w not switched by edge %0d, after its hold-off of 4 ticks", seen_edge));
+          break;
+        end
+      end
+      set_los(1, 1'b0);
+      reg_expect(REG_WTR, 32'(wtr_ticks), 32'h0000_ffff);
+      reenable(2'b11, 10'h3c5);
+      expect_psm(10'h000);
+      cycles(60);
+
+      step("force_core_reset: CONTROL keeps the force, the span switches at edge Q+2 without a hold-off");
+      reg_write(REG_HOLDOFF, 32'd4);
+      control_taken(32'h133);
+      force_switch(0);
+      measure_wrap(0, edge_zero, 1'b1);
+      control_done();
+      wait_settled(200);
+      @(negedge clk_core);
+      rst_core_n = 1'b0;
+      los_edge = now();
+      u_board.rx_gap_allowed = '{1'b1, 1'b1};
+      u_board.drop_strict = '{1'b0, 1'b0};
+      cycles(4);
+
+      // the scoreboard takes both spans as switched after a core reset; with
+      // the hold-off running only the forced span is
+      u_board.state_variant[0] = VARIANT_NORMAL;
+      u_board.aps_current[1] = aps(APS_NR, 1'b0, node_id);
+      reg_read(REG_PSM_STATUS, data, RESP_SLVERR);
+      reg_expect(REG_CONTROL, 32'h133);
+      wait_edge(los_edge + 16);
+
+      // Q is made a clk_cfg edge; a read taken at Q+2 is answered from the
+      // registers as edge Q+3 left them, when span e must be switched and span
+      // w in its hold-off
+      before_cfg_edge();
+      release_edge = now() + 5;
+      fork
+        read_taken_at(REG_PSM_STATUS, release_edge + 2, data, response);
+        begin
+          wait_edge(release_edge - 1);
+          rst_core_n = 1'b1;
+          for (int side = 0; side < 2; side++) u_board.port_change_edge[side] = now() + 1;
+        end
+      join
+      if (response !== RESP_OKAY || data[9:0] !== 10'h134) begin
+        fail($sformatf("PSM_STATUS taken at edge Q+2 answered %0d with %03h, expected 134", response, data[9:0]));
+      end
+      wait_aligned(2'b11, 800);
+      $display("readers aligned at edges Q+%0d and Q+%0d", aligned_edge[0] - release_edge, aligned_edge[1] - release_edge);
+      if (aligned_edge[1] > release_edge + 150) begin
+        fail($sformatf("bench: port w aligned at edge Q+%0d, too close to the end of span w's hold-off",
+                       aligned_edge[1] - release_edge));
+      end
+      cycles(60);
+      strict();
+      expect_psm(10'h104);
+      expect_aps_tx(0, aps(APS_SF, 1'b1, node_id));
+      expect_aps_tx(1, aps(APS_NR, 1'b0, node_id));
+      cycles(300);
+      expect_psm(10'h104);
+      control_taken(32'h033);
+      force_release(0);
+      control_done();
+      expect_psm(10'h144);
+      wait_settled(64 * wtr_ticks + 200);
+      expect_psm(10'h000);
+      reg_write(REG_HOLDOFF, 32'd0);
+      cycles(60);
+    endtask
+
     task automatic run(string name);
       case (name)
         "workload": run_workload();
@@ -1824,12 +2509,12 @@
         "steer": run_steer();
         "resets": run_resets();
         "calendar_switch": run_calendar_switch();
-        "slip_fast": run_slip(100);
-        "slip_slow": run_slip(-100);
+        "slip": run_slips();
         "oam": run_oam();
         "stopped_clock": run_stopped_clock();
         "add_drop": run_add_drop();
         "port_disable": run_port_disable();
+        "forced_switch": run_forced_switch();
         default: fail($sformatf("unknown run %s", name));
       endcase
     endtask
--- a/tb/rpe_tb_axi_master.sv
+++ b/tb/rpe_tb_axi_master.sv
@@ -36,6 +36,10 @@
   int writes = 0;
   int reads = 0;
 
+  // the edge that takes the later of a write's address and data
+  int write_taken_edge = 0;
+  int writes_taken = 0;
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 30) $display("ERROR %0t axi: %s", $realtime, message);
@@ -169,17 +173,27 @@
       if (response_hs && !(address_done && data_done)) begin
         fail($sformatf("write response to %03h before the write", write_address));
       end
+      if ((address_done || address_hs) && (data_done || data_hs) && !(address_done && data_done)) begin
+        write_taken_edge = edge_count + 1;
+        writes_taken++;
+      end
       if (response_hs) begin
         write_response = axi_bresp;
         last_write_edge = edge_count + 1;
       end
       after_sample();
+
+      // once taken, address and data are changed, as AXI allows, so that a
+      // slave that samples them again is seen
       if (address_hs) begin
         axi_awvalid = 1'b0;
+        axi_awaddr = ~write_address;
         address_done = 1'b1;
       end
       if (data_hs) begin
         axi_wvalid = 1'b0;
+        axi_wdata = ~write_data;
+        axi_wstrb = ~write_strobe;
         data_done = 1'b1;
       end
       if (!address_done && !axi_awvalid) begin
@@ -239,6 +253,7 @@
       after_sample();
       if (address_hs) begin
         axi_arvalid = 1'b0;
+        axi_araddr = ~read_address;
         address_done = 1'b1;
       end
       if (data_hs) begin
