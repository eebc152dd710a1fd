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
