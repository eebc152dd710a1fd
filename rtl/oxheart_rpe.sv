module oxheart_rpe
  import rpe_pkg::*;
#(
  parameter int ADD_SKID_DEPTH = 6
) (
  input  logic                     clk_core,
  input  logic                     clk_rx_e,
  input  logic                     clk_rx_w,
  input  logic                     rst_core_n,
  input  logic                     rst_cfg_n,
  input  logic                     rst_rx_e_n,
  input  logic                     rst_rx_w_n,

  input  logic [CYCLE_BITS-1:0]    rx_e_data,
  input  logic                     rx_e_valid,
  input  logic                     rx_e_cal_start,
  input  logic [OVERHEAD_BITS-1:0] rx_e_oh,
  input  logic                     rx_e_los,

  input  logic [CYCLE_BITS-1:0]    rx_w_data,
  input  logic                     rx_w_valid,
  input  logic                     rx_w_cal_start,
  input  logic [OVERHEAD_BITS-1:0] rx_w_oh,
  input  logic                     rx_w_los,

  output logic [CYCLE_BITS-1:0]    tx_e_data,
  output logic                     tx_e_valid,
  output logic                     tx_e_cal_start,
  output logic [OVERHEAD_BITS-1:0] tx_e_oh,

  output logic [CYCLE_BITS-1:0]    tx_w_data,
  output logic                     tx_w_valid,
  output logic                     tx_w_cal_start,
  output logic [OVERHEAD_BITS-1:0] tx_w_oh,

  input  logic [CYCLE_BITS-1:0]    add_e_data,
  input  logic [3:0]               add_e_position,
  input  logic                     add_e_valid,
  output logic                     add_e_ready,

  input  logic [CYCLE_BITS-1:0]    add_w_data,
  input  logic [3:0]               add_w_position,
  input  logic                     add_w_valid,
  output logic                     add_w_ready,

  output logic [CYCLE_BITS-1:0]    drop_e_data,
  output logic [LANES-1:0]         drop_e_mask,
  output logic [3:0]               drop_e_position,
  output logic                     drop_e_valid,
  input  logic                     drop_e_ready,

  output logic [CYCLE_BITS-1:0]    drop_w_data,
  output logic [LANES-1:0]         drop_w_mask,
  output logic [3:0]               drop_w_position,
  output logic                     drop_w_valid,
  input  logic                     drop_w_ready,

  input  logic [511:0]             bus_in,
  output logic [511:0]             bus_out,

  input  logic [11:0]              axi_awaddr,
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  output logic [1:0]               axi_bresp,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  input  logic [11:0]              axi_araddr,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic                     axi_phase,

  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [31:0]              scan_in,
  output logic [31:0]              scan_out
);

  localparam int STATUS_BITS = 66;
  localparam int PORT_EAST = 0;
  localparam int PORT_WEST = 1;

  // core and control resets, clk_cfg
  logic core_reset;
  logic cfg_sync_reset;
  logic cfg_reset;
  logic cfg_reset_core;
  logic cfg_reset_core_registered;
  logic cfg_output_reset;
  logic clk_cfg;

  rpe_reset_sync_sync u_control_reset_core (
    .clock        (clk_core),
    .port_reset_n (rst_core_n),
    .test_mode    (test_mode),
    .reset        (core_reset)
  );

  rpe_clock_divider u_control_divider (
    .core_clock       (clk_core),
    .core_reset       (core_reset),
    .cfg_port_reset_n (rst_cfg_n),
    .cfg_sync_reset   (cfg_sync_reset),
    .test_mode        (test_mode),
    .cfg_clock        (clk_cfg),
    .cfg_reset                 (cfg_reset),
    .cfg_reset_core            (cfg_reset_core),
    .cfg_reset_core_registered (cfg_reset_core_registered),
    .cfg_output_reset (cfg_output_reset),
    .axi_phase        (axi_phase)
  );

  rpe_reset_sync_sync u_control_reset_cfg (
    .clock        (clk_cfg),
    .port_reset_n (rst_cfg_n),
    .test_mode    (test_mode),
    .reset        (cfg_sync_reset)
  );

  // registers
  logic        axi_awready_slave;
  logic        axi_wready_slave;
  logic        axi_bvalid_slave;
  logic        axi_arready_slave;
  logic        axi_rvalid_slave;
  logic [1:0]  port_enable;
  logic        steer;
  logic [1:0]  forced;
  logic        calendar_b;
  logic [3:0]  node_id;
  logic [5:0]  numerator;
  logic [5:0]  denominator;
  logic [15:0] holdoff;
  logic [15:0] wtr;
  logic [3:0]  bip_fail_count;
  logic [5:0]  high_watermark;
  logic [5:0]  low_watermark;
  logic [5:0]  hunt_fill;
  logic [1:0]  map_write_enable;
  logic [5:0]  map_write_address;
  logic [63:0] map_write_data;
  logic [1:0]  readback_request;
  logic [5:0]  readback_address;

  // pacer and protection
  logic        pace_a;
  logic [3:0]  position_a;
  logic        calendar_b_a;
  logic        timer_tick;
  logic [1:0]  variant_e_a;
  logic [1:0]  variant_w_a;
  logic        loopback_enable_next_e;
  logic        loopback_enable_next_w;
  logic [15:0] aps_tx_e;
  logic [15:0] aps_tx_w;
  logic [9:0]  psm_status;

  // port enables
  logic east_active;
  logic east_enabled;
  logic east_flush;
  logic east_port_enable_next;
  logic east_splice_enable_next;
  logic west_active;
  logic west_enabled;
  logic west_flush;
  logic west_port_enable_next;
  logic west_splice_enable_next;

  // east receive, clk_rx_e side
  logic                    east_rx_reset;
  logic                    east_aligned_registered;
  logic                    east_receive_rx_enable_next;
  logic                    east_receive_rx_clock;
  logic                    east_receive_rx_edge_passed;
  logic                    east_write_enable;
  logic [POINTER_BITS-1:0] east_write_address;
  logic [ENTRY_BITS-1:0]   east_write_data;
  logic [POINTER_BITS:0]   east_write_pointer_gray;
  logic [STATUS_BITS-1:0]  east_receive_status;

  // east receive, clk_core side
  logic                    east_receive_core_clock;
  logic [STATUS_BITS-1:0]  east_mirror_data;
  logic                    east_mirror_update;
  logic                    east_read_enable;
  logic [POINTER_BITS-1:0] east_read_address;
  logic [ENTRY_BITS-1:0]   east_read_data;
  logic [CYCLE_BITS-1:0]   east_own_data_c;
  logic [LANES-1:0]        east_own_valid_c;
  logic [POINTER_BITS:0]   east_read_pointer_gray;
  logic                    east_sf;
  logic                    east_los;
  logic                    east_sf_bip;
  logic                    east_hunting;
  logic                    east_activity_lost;
  logic                    east_aligned;
  logic                    east_reader_in_reset;
  logic [5:0]              east_fill;
  logic [15:0]             east_overflow_slips;
  logic [15:0]             east_underflow_slips;
  logic [15:0]             east_aps_rx;
  logic                    east_aps_rx_valid;
  logic [15:0]             east_bip_errors;
  logic [15:0]             east_errored_calendars;
  logic [15:0]             east_overruns;
  logic                    east_drop_valid;
  logic [15:0]             east_drop_lost;

  // east splice
  logic                  east_splice_clock;
  logic [63:0]           east_map_data_c;
  logic                  east_map_pace_c;
  logic [3:0]            east_map_position_c;
  logic                  east_readback_done;
  logic [63:0]           east_readback_data;
  logic                  east_add_ready;
  logic [CYCLE_BITS-1:0] east_add_word_c;
  logic                  east_add_word_valid_c;
  logic [15:0]           east_add_discards;
  logic [CYCLE_BITS-1:0] east_splice_data_e;
  logic                  east_splice_pace_e;
  logic [3:0]            east_splice_position_e;

  // east loopback, mirroring the west splice inputs
  logic                  east_loopback_clock;
  logic [CYCLE_BITS-1:0] east_loopback_data_d;

  // east transmit
  logic east_transmit_clock;
  logic east_tx_valid;

  // west receive, clk_rx_w side
  logic                    west_rx_reset;
  logic                    west_aligned_registered;
  logic                    west_receive_rx_enable_next;
  logic                    west_receive_rx_clock;
  logic                    west_receive_rx_edge_passed;
  logic                    west_write_enable;
  logic [POINTER_BITS-1:0] west_write_address;
  logic [ENTRY_BITS-1:0]   west_write_data;
  logic [POINTER_BITS:0]   west_write_pointer_gray;
  logic [STATUS_BITS-1:0]  west_receive_status;

  // west receive, clk_core side
  logic                    west_receive_core_clock;
  logic [STATUS_BITS-1:0]  west_mirror_data;
  logic                    west_mirror_update;
  logic                    west_read_enable;
  logic [POINTER_BITS-1:0] west_read_address;
  logic [ENTRY_BITS-1:0]   west_read_data;
  logic [CYCLE_BITS-1:0]   west_own_data_c;
  logic [LANES-1:0]        west_own_valid_c;
  logic [POINTER_BITS:0]   west_read_pointer_gray;
  logic                    west_sf;
  logic                    west_los;
  logic                    west_sf_bip;
  logic                    west_hunting;
  logic                    west_activity_lost;
  logic                    west_aligned;
  logic                    west_reader_in_reset;
  logic [5:0]              west_fill;
  logic [15:0]             west_overflow_slips;
  logic [15:0]             west_underflow_slips;
  logic [15:0]             west_aps_rx;
  logic                    west_aps_rx_valid;
  logic [15:0]             west_bip_errors;
  logic [15:0]             west_errored_calendars;
  logic [15:0]             west_overruns;
  logic                    west_drop_valid;
  logic [15:0]             west_drop_lost;

  // west splice
  logic                  west_splice_clock;
  logic [63:0]           west_map_data_c;
  logic                  west_map_pace_c;
  logic [3:0]            west_map_position_c;
  logic                  west_readback_done;
  logic [63:0]           west_readback_data;
  logic                  west_add_ready;
  logic [CYCLE_BITS-1:0] west_add_word_c;
  logic                  west_add_word_valid_c;
  logic [15:0]           west_add_discards;
  logic [CYCLE_BITS-1:0] west_splice_data_e;
  logic                  west_splice_pace_e;
  logic [3:0]            west_splice_position_e;

  // west loopback, mirroring the east splice inputs
  logic                  west_loopback_clock;
  logic [CYCLE_BITS-1:0] west_loopback_data_d;

  // west transmit
  logic west_transmit_clock;
  logic west_tx_valid;

  // registers
  rpe_control u_control_registers (
    .clock             (clk_cfg),
    .reset             (cfg_reset),
    .core_view_reset   (cfg_reset_core),
    .core_reset        (core_reset),
    .receive_reset     ({west_rx_reset, east_rx_reset}),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready_slave),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready_slave),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid_slave),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready_slave),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid_slave),
    .axi_rready        (axi_rready),
    .port_enable       (port_enable),
    .steer             (steer),
    .forced            (forced),
    .calendar_b        (calendar_b),
    .node_id           (node_id),
    .numerator         (numerator),
    .denominator       (denominator),
    .holdoff           (holdoff),
    .wtr               (wtr),
    .bip_fail_count    (bip_fail_count),
    .high_watermark    (high_watermark),
    .low_watermark     (low_watermark),
    .hunt_fill         (hunt_fill),
    .map_write_enable  (map_write_enable),
    .map_write_address (map_write_address),
    .map_write_data    (map_write_data),
    .readback_request  (readback_request),
    .readback_address  (readback_address),
    .readback_done     ({west_readback_done, east_readback_done}),
    .readback_data     ({west_readback_data, east_readback_data}),
    .psm_status        (psm_status),
    .position          (position_a),
    .calendar_b_in_use (calendar_b_a),
    .los               ({west_los, east_los}),
    .sf_bip            ({west_sf_bip, east_sf_bip}),
    .hunting           ({west_hunting, east_hunting}),
    .activity_lost     ({west_activity_lost, east_activity_lost}),
    .signal_fail       ({west_sf, east_sf}),
    .aligned           ({west_aligned, east_aligned}),
    .port_enabled      ({west_enabled, east_enabled}),
    .fill              ({west_fill, east_fill}),
    .aps_rx            ({west_aps_rx, east_aps_rx}),
    .bip_errors        ({west_bip_errors, east_bip_errors}),
    .errored_calendars ({west_errored_calendars, east_errored_calendars}),
    .overflow_slips    ({west_overflow_slips, east_overflow_slips}),
    .underflow_slips   ({west_underflow_slips, east_underflow_slips}),
    .add_discards      ({west_add_discards, east_add_discards}),
    .drop_lost         ({west_drop_lost, east_drop_lost}),
    .aps_tx            ({aps_tx_w, aps_tx_e}),
    .overruns          ({west_overruns, east_overruns})
  );

  // pacer and protection
  rpe_pacer u_control_pacer (
    .clock        (clk_core),
    .reset        (core_reset),
    .numerator    (numerator),
    .denominator  (denominator),
    .calendar_b   (calendar_b),
    .pace_a       (pace_a),
    .position_a   (position_a),
    .calendar_b_a (calendar_b_a),
    .timer_tick   (timer_tick)
  );

  rpe_psm u_control_psm (
    .clock                  (clk_core),
    .reset                  (core_reset),
    .sf_e                   (east_sf),
    .sf_w                   (west_sf),
    .forced_e               (forced[PORT_EAST]),
    .forced_w               (forced[PORT_WEST]),
    .aps_rx_e               (east_aps_rx),
    .aps_rx_w               (west_aps_rx),
    .aps_rx_valid_e         (east_aps_rx_valid),
    .aps_rx_valid_w         (west_aps_rx_valid),
    .steer                  (steer),
    .node_id                (node_id),
    .holdoff                (holdoff),
    .wtr                    (wtr),
    .timer_tick             (timer_tick),
    .variant_e_a            (variant_e_a),
    .variant_w_a            (variant_w_a),
    .loopback_enable_next_e (loopback_enable_next_e),
    .loopback_enable_next_w (loopback_enable_next_w),
    .aps_tx_e               (aps_tx_e),
    .aps_tx_w               (aps_tx_w),
    .status                 (psm_status)
  );

  // port enables
  rpe_port_control u_control_port_e (
    .clock               (clk_core),
    .reset               (core_reset),
    .enable              (port_enable[PORT_EAST]),
    .readback_request    (readback_request[PORT_EAST]),
    .other_loopback_next (loopback_enable_next_w),
    .active              (east_active),
    .enabled             (east_enabled),
    .flush               (east_flush),
    .port_enable_next    (east_port_enable_next),
    .splice_enable_next  (east_splice_enable_next)
  );

  rpe_port_control u_control_port_w (
    .clock               (clk_core),
    .reset               (core_reset),
    .enable              (port_enable[PORT_WEST]),
    .readback_request    (readback_request[PORT_WEST]),
    .other_loopback_next (loopback_enable_next_e),
    .active              (west_active),
    .enabled             (west_enabled),
    .flush               (west_flush),
    .port_enable_next    (west_port_enable_next),
    .splice_enable_next  (west_splice_enable_next)
  );

  // east receive, clk_rx_e side
  rpe_reset_sync_async u_receive_e_reset (
    .clock        (clk_rx_e),
    .port_reset_n (rst_rx_e_n),
    .test_mode    (test_mode),
    .reset        (east_rx_reset)
  );

  rpe_receive_enable u_receive_e_enable (
    .clock        (clk_rx_e),
    .reset        (east_rx_reset),
    .port_enabled (east_enabled),
    .enable_next  (east_receive_rx_enable_next)
  );

  rpe_region_gate u_gate_receive_e_rx (
    .clock       (clk_rx_e),
    .enable_next (east_receive_rx_enable_next),
    .test_mode   (test_mode),
    .gated_clock (east_receive_rx_clock),
    .edge_passed (east_receive_rx_edge_passed)
  );

  // the fail count is a number, so it crosses by handshake, not bit by bit;
  // its destination is held in reset, with the count's reset value, while
  // the control domain is in reset, so that it never captures from a request
  // that clk_cfg has not yet cleared (clk_cfg can be stopped at power-up
  // while this domain leaves its reset)
  logic [3:0] east_bip_fail_count;
  logic       east_cfg_reset_seen;

  rpe_sync_bit u_receive_e_cfg_reset_sync (
    .clock    (east_receive_rx_clock),
    .data_in  (cfg_reset_core_registered),
    .data_out (east_cfg_reset_seen)
  );

  rpe_handshake #(
    .WIDTH      (4),
    .DATA_RESET (1'b1),
    .RESET_DATA (4'd4)
  ) u_receive_e_fail_count (
    .source_clock       (clk_cfg),
    .source_reset       (cfg_reset),
    .source_data        (bip_fail_count),
    .destination_clock  (east_receive_rx_clock),
    .destination_reset  (east_rx_reset | east_cfg_reset_seen),
    .destination_data   (east_bip_fail_count),
    .destination_update ()
  );

  rpe_rx_write u_receive_e_write (
    .clock              (east_receive_rx_clock),
    .reset              (east_rx_reset),
    .rx_data            (rx_e_data),
    .rx_valid           (rx_e_valid),
    .rx_cal_start       (rx_e_cal_start),
    .rx_oh              (rx_e_oh),
    .bip_fail_count     (east_bip_fail_count),
    .last_edge_passed   (east_receive_rx_edge_passed),
    .read_pointer_gray  (east_read_pointer_gray),
    .read_aligned       (east_aligned_registered),
    .write_enable       (east_write_enable),
    .write_address      (east_write_address),
    .write_data         (east_write_data),
    .write_pointer_gray (east_write_pointer_gray),
    .status             (east_receive_status)
  );

  // east receive, clk_core side
  rpe_region_gate u_gate_receive_e_core (
    .clock       (clk_core),
    .enable_next (east_port_enable_next),
    .test_mode   (test_mode),
    .gated_clock (east_receive_core_clock),
    .edge_passed ()
  );

  rpe_handshake #(
    .WIDTH (STATUS_BITS)
  ) u_receive_e_handshake (
    .source_clock       (east_receive_rx_clock),
    .source_reset       (east_rx_reset),
    .source_data        (east_receive_status),
    .destination_clock  (east_receive_core_clock),
    .destination_reset  (core_reset),
    .destination_data   (east_mirror_data),
    .destination_update (east_mirror_update)
  );

  rpe_align_buffer u_receive_e_buffer (
    .write_clock   (east_receive_rx_clock),
    .write_enable  (east_write_enable),
    .write_address (east_write_address),
    .write_data    (east_write_data),
    .read_clock    (east_receive_core_clock),
    .read_enable   (east_read_enable),
    .read_address  (east_read_address),
    .read_data     (east_read_data)
  );

  rpe_rx_read u_receive_e_read (
    .clock              (east_receive_core_clock),
    .reset              (core_reset),
    .pace_a             (pace_a),
    .position_a         (position_a),
    .write_pointer_gray (east_write_pointer_gray),
    .read_data          (east_read_data),
    .rx_los             (rx_e_los),
    .rx_in_reset        (east_rx_reset),
    .port_active        (east_active),
    .high_watermark     (high_watermark),
    .low_watermark      (low_watermark),
    .hunt_fill          (hunt_fill),
    .mirror_data        (east_mirror_data),
    .mirror_update      (east_mirror_update),
    .read_enable        (east_read_enable),
    .read_address       (east_read_address),
    .own_data_c         (east_own_data_c),
    .own_valid_c        (east_own_valid_c),
    .read_pointer_gray  (east_read_pointer_gray),
    .sf                 (east_sf),
    .los                (east_los),
    .sf_bip             (east_sf_bip),
    .hunting            (east_hunting),
    .activity_lost      (east_activity_lost),
    .aligned            (east_aligned),
    .aligned_registered (east_aligned_registered),
    .in_reset           (east_reader_in_reset),
    .fill               (east_fill),
    .overflow_slips     (east_overflow_slips),
    .underflow_slips    (east_underflow_slips),
    .aps                (east_aps_rx),
    .aps_valid          (east_aps_rx_valid),
    .bip_errors         (east_bip_errors),
    .errored_calendars  (east_errored_calendars),
    .overruns           (east_overruns)
  );

  rpe_drop u_receive_e_drop (
    .clock          (east_receive_core_clock),
    .reset          (core_reset),
    .active         (east_active),
    .own_data_c     (east_own_data_c),
    .own_valid_c    (east_own_valid_c),
    .map_data_c     (east_map_data_c),
    .map_pace_c     (east_map_pace_c),
    .map_position_c (east_map_position_c),
    .drop_ready     (drop_e_ready),
    .drop_data      (drop_e_data),
    .drop_mask      (drop_e_mask),
    .drop_position  (drop_e_position),
    .drop_valid     (east_drop_valid),
    .lost_count     (east_drop_lost)
  );

  // east splice
  rpe_region_gate u_gate_splice_e (
    .clock       (clk_core),
    .enable_next (east_splice_enable_next),
    .test_mode   (test_mode),
    .gated_clock (east_splice_clock),
    .edge_passed ()
  );

  rpe_map_sequencer u_splice_e_sequencer (
    .clock            (east_splice_clock),
    .reset            (core_reset),
    .pace_a           (pace_a),
    .position_a       (position_a),
    .calendar_b_a     (calendar_b_a),
    .variant_a        (variant_e_a),
    .write_clock      (clk_cfg),
    .write_enable     (map_write_enable[PORT_EAST]),
    .write_address    (map_write_address),
    .write_data       (map_write_data),
    .readback_request (readback_request[PORT_EAST]),
    .readback_address (readback_address),
    .map_data_c       (east_map_data_c),
    .map_pace_c       (east_map_pace_c),
    .map_position_c   (east_map_position_c),
    .readback_done    (east_readback_done),
    .readback_data    (east_readback_data)
  );

  rpe_add_skid #(
    .ADD_SKID_DEPTH (ADD_SKID_DEPTH)
  ) u_splice_e_skid (
    .clock            (east_splice_clock),
    .reset            (core_reset),
    .active           (east_active),
    .flush            (east_flush),
    .add_data         (add_e_data),
    .add_position     (add_e_position),
    .add_valid        (add_e_valid),
    .pace_c           (east_map_pace_c),
    .position_c       (east_map_position_c),
    .add_ready        (east_add_ready),
    .add_word_c       (east_add_word_c),
    .add_word_valid_c (east_add_word_valid_c),
    .discard_count    (east_add_discards)
  );

  rpe_splice u_splice_e_splice (
    .clock             (east_splice_clock),
    .reset             (core_reset),
    .map_data_c        (east_map_data_c),
    .map_pace_c        (east_map_pace_c),
    .map_position_c    (east_map_position_c),
    .through_data_c    (west_own_data_c),
    .through_valid_c   (west_own_valid_c),
    .add_word_c        (east_add_word_c),
    .add_word_valid_c  (east_add_word_valid_c),
    .loopback_data_d   (east_loopback_data_d),
    .splice_data_e     (east_splice_data_e),
    .splice_pace_e     (east_splice_pace_e),
    .splice_position_e (east_splice_position_e)
  );

  // east loopback, mirroring the west splice inputs
  rpe_region_gate u_gate_loopback_e (
    .clock       (clk_core),
    .enable_next (loopback_enable_next_e),
    .test_mode   (test_mode),
    .gated_clock (east_loopback_clock),
    .edge_passed ()
  );

  rpe_loopback u_loopback_e_mirror (
    .clock            (east_loopback_clock),
    .map_data_c       (west_map_data_c),
    .add_word_c       (west_add_word_c),
    .add_word_valid_c (west_add_word_valid_c),
    .own_data_c       (east_own_data_c),
    .own_valid_c      (east_own_valid_c),
    .loopback_data_d  (east_loopback_data_d)
  );

  // east transmit
  rpe_region_gate u_gate_transmit_e (
    .clock       (clk_core),
    .enable_next (east_port_enable_next),
    .test_mode   (test_mode),
    .gated_clock (east_transmit_clock),
    .edge_passed ()
  );

  rpe_transmit u_transmit_e (
    .clock             (east_transmit_clock),
    .reset             (core_reset),
    .active            (east_active),
    .splice_data_e     (east_splice_data_e),
    .splice_pace_e     (east_splice_pace_e),
    .splice_position_e (east_splice_position_e),
    .aps_tx            (aps_tx_e),
    .tx_data           (tx_e_data),
    .tx_valid          (east_tx_valid),
    .tx_cal_start      (tx_e_cal_start),
    .tx_oh             (tx_e_oh)
  );

  // west receive, clk_rx_w side
  rpe_reset_sync_async u_receive_w_reset (
    .clock        (clk_rx_w),
    .port_reset_n (rst_rx_w_n),
    .test_mode    (test_mode),
    .reset        (west_rx_reset)
  );

  rpe_receive_enable u_receive_w_enable (
    .clock        (clk_rx_w),
    .reset        (west_rx_reset),
    .port_enabled (west_enabled),
    .enable_next  (west_receive_rx_enable_next)
  );

  rpe_region_gate u_gate_receive_w_rx (
    .clock       (clk_rx_w),
    .enable_next (west_receive_rx_enable_next),
    .test_mode   (test_mode),
    .gated_clock (west_receive_rx_clock),
    .edge_passed (west_receive_rx_edge_passed)
  );

  // the fail count is a number, so it crosses by handshake, not bit by bit;
  // its destination is held in reset, with the count's reset value, while
  // the control domain is in reset, so that it never captures from a request
  // that clk_cfg has not yet cleared (clk_cfg can be stopped at power-up
  // while this domain leaves its reset)
  logic [3:0] west_bip_fail_count;
  logic       west_cfg_reset_seen;

  rpe_sync_bit u_receive_w_cfg_reset_sync (
    .clock    (west_receive_rx_clock),
    .data_in  (cfg_reset_core_registered),
    .data_out (west_cfg_reset_seen)
  );

  rpe_handshake #(
    .WIDTH      (4),
    .DATA_RESET (1'b1),
    .RESET_DATA (4'd4)
  ) u_receive_w_fail_count (
    .source_clock       (clk_cfg),
    .source_reset       (cfg_reset),
    .source_data        (bip_fail_count),
    .destination_clock  (west_receive_rx_clock),
    .destination_reset  (west_rx_reset | west_cfg_reset_seen),
    .destination_data   (west_bip_fail_count),
    .destination_update ()
  );

  rpe_rx_write u_receive_w_write (
    .clock              (west_receive_rx_clock),
    .reset              (west_rx_reset),
    .rx_data            (rx_w_data),
    .rx_valid           (rx_w_valid),
    .rx_cal_start       (rx_w_cal_start),
    .rx_oh              (rx_w_oh),
    .bip_fail_count     (west_bip_fail_count),
    .last_edge_passed   (west_receive_rx_edge_passed),
    .read_pointer_gray  (west_read_pointer_gray),
    .read_aligned       (west_aligned_registered),
    .write_enable       (west_write_enable),
    .write_address      (west_write_address),
    .write_data         (west_write_data),
    .write_pointer_gray (west_write_pointer_gray),
    .status             (west_receive_status)
  );

  // west receive, clk_core side
  rpe_region_gate u_gate_receive_w_core (
    .clock       (clk_core),
    .enable_next (west_port_enable_next),
    .test_mode   (test_mode),
    .gated_clock (west_receive_core_clock),
    .edge_passed ()
  );

  rpe_handshake #(
    .WIDTH (STATUS_BITS)
  ) u_receive_w_handshake (
    .source_clock       (west_receive_rx_clock),
    .source_reset       (west_rx_reset),
    .source_data        (west_receive_status),
    .destination_clock  (west_receive_core_clock),
    .destination_reset  (core_reset),
    .destination_data   (west_mirror_data),
    .destination_update (west_mirror_update)
  );

  rpe_align_buffer u_receive_w_buffer (
    .write_clock   (west_receive_rx_clock),
    .write_enable  (west_write_enable),
    .write_address (west_write_address),
    .write_data    (west_write_data),
    .read_clock    (west_receive_core_clock),
    .read_enable   (west_read_enable),
    .read_address  (west_read_address),
    .read_data     (west_read_data)
  );

  rpe_rx_read u_receive_w_read (
    .clock              (west_receive_core_clock),
    .reset              (core_reset),
    .pace_a             (pace_a),
    .position_a         (position_a),
    .write_pointer_gray (west_write_pointer_gray),
    .read_data          (west_read_data),
    .rx_los             (rx_w_los),
    .rx_in_reset        (west_rx_reset),
    .port_active        (west_active),
    .high_watermark     (high_watermark),
    .low_watermark      (low_watermark),
    .hunt_fill          (hunt_fill),
    .mirror_data        (west_mirror_data),
    .mirror_update      (west_mirror_update),
    .read_enable        (west_read_enable),
    .read_address       (west_read_address),
    .own_data_c         (west_own_data_c),
    .own_valid_c        (west_own_valid_c),
    .read_pointer_gray  (west_read_pointer_gray),
    .sf                 (west_sf),
    .los                (west_los),
    .sf_bip             (west_sf_bip),
    .hunting            (west_hunting),
    .activity_lost      (west_activity_lost),
    .aligned            (west_aligned),
    .aligned_registered (west_aligned_registered),
    .in_reset           (west_reader_in_reset),
    .fill               (west_fill),
    .overflow_slips     (west_overflow_slips),
    .underflow_slips    (west_underflow_slips),
    .aps                (west_aps_rx),
    .aps_valid          (west_aps_rx_valid),
    .bip_errors         (west_bip_errors),
    .errored_calendars  (west_errored_calendars),
    .overruns           (west_overruns)
  );

  rpe_drop u_receive_w_drop (
    .clock          (west_receive_core_clock),
    .reset          (core_reset),
    .active         (west_active),
    .own_data_c     (west_own_data_c),
    .own_valid_c    (west_own_valid_c),
    .map_data_c     (west_map_data_c),
    .map_pace_c     (west_map_pace_c),
    .map_position_c (west_map_position_c),
    .drop_ready     (drop_w_ready),
    .drop_data      (drop_w_data),
    .drop_mask      (drop_w_mask),
    .drop_position  (drop_w_position),
    .drop_valid     (west_drop_valid),
    .lost_count     (west_drop_lost)
  );

  // west splice
  rpe_region_gate u_gate_splice_w (
    .clock       (clk_core),
    .enable_next (west_splice_enable_next),
    .test_mode   (test_mode),
    .gated_clock (west_splice_clock),
    .edge_passed ()
  );

  rpe_map_sequencer u_splice_w_sequencer (
    .clock            (west_splice_clock),
    .reset            (core_reset),
    .pace_a           (pace_a),
    .position_a       (position_a),
    .calendar_b_a     (calendar_b_a),
    .variant_a        (variant_w_a),
    .write_clock      (clk_cfg),
    .write_enable     (map_write_enable[PORT_WEST]),
    .write_address    (map_write_address),
    .write_data       (map_write_data),
    .readback_request (readback_request[PORT_WEST]),
    .readback_address (readback_address),
    .map_data_c       (west_map_data_c),
    .map_pace_c       (west_map_pace_c),
    .map_position_c   (west_map_position_c),
    .readback_done    (west_readback_done),
    .readback_data    (west_readback_data)
  );

  rpe_add_skid #(
    .ADD_SKID_DEPTH (ADD_SKID_DEPTH)
  ) u_splice_w_skid (
    .clock            (west_splice_clock),
    .reset            (core_reset),
    .active           (west_active),
    .flush            (west_flush),
    .add_data         (add_w_data),
    .add_position     (add_w_position),
    .add_valid        (add_w_valid),
    .pace_c           (west_map_pace_c),
    .position_c       (west_map_position_c),
    .add_ready        (west_add_ready),
    .add_word_c       (west_add_word_c),
    .add_word_valid_c (west_add_word_valid_c),
    .discard_count    (west_add_discards)
  );

  rpe_splice u_splice_w_splice (
    .clock             (west_splice_clock),
    .reset             (core_reset),
    .map_data_c        (west_map_data_c),
    .map_pace_c        (west_map_pace_c),
    .map_position_c    (west_map_position_c),
    .through_data_c    (east_own_data_c),
    .through_valid_c   (east_own_valid_c),
    .add_word_c        (west_add_word_c),
    .add_word_valid_c  (west_add_word_valid_c),
    .loopback_data_d   (west_loopback_data_d),
    .splice_data_e     (west_splice_data_e),
    .splice_pace_e     (west_splice_pace_e),
    .splice_position_e (west_splice_position_e)
  );

  // west loopback, mirroring the east splice inputs
  rpe_region_gate u_gate_loopback_w (
    .clock       (clk_core),
    .enable_next (loopback_enable_next_w),
    .test_mode   (test_mode),
    .gated_clock (west_loopback_clock),
    .edge_passed ()
  );

  rpe_loopback u_loopback_w_mirror (
    .clock            (west_loopback_clock),
    .map_data_c       (east_map_data_c),
    .add_word_c       (east_add_word_c),
    .add_word_valid_c (east_add_word_valid_c),
    .own_data_c       (west_own_data_c),
    .own_valid_c      (west_own_valid_c),
    .loopback_data_d  (west_loopback_data_d)
  );

  // west transmit
  rpe_region_gate u_gate_transmit_w (
    .clock       (clk_core),
    .enable_next (west_port_enable_next),
    .test_mode   (test_mode),
    .gated_clock (west_transmit_clock),
    .edge_passed ()
  );

  rpe_transmit u_transmit_w (
    .clock             (west_transmit_clock),
    .reset             (core_reset),
    .active            (west_active),
    .splice_data_e     (west_splice_data_e),
    .splice_pace_e     (west_splice_pace_e),
    .splice_position_e (west_splice_position_e),
    .aps_tx            (aps_tx_w),
    .tx_data           (tx_w_data),
    .tx_valid          (west_tx_valid),
    .tx_cal_start      (tx_w_cal_start),
    .tx_oh             (tx_w_oh)
  );

  // pass-through bus
  rpe_bus_pipeline u_bus_pipeline (
    .clock   (clk_core),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // valid and ready outputs, low from the edge at which their domain's reset
  // takes effect
  assign tx_e_valid = east_tx_valid & ~core_reset;
  assign tx_w_valid = west_tx_valid & ~core_reset;
  assign add_e_ready = east_add_ready & ~core_reset;
  assign add_w_ready = west_add_ready & ~core_reset;
  assign drop_e_valid = east_drop_valid & ~core_reset;
  assign drop_w_valid = west_drop_valid & ~core_reset;
  assign axi_awready = axi_awready_slave & ~cfg_output_reset;
  assign axi_wready = axi_wready_slave & ~cfg_output_reset;
  assign axi_bvalid = axi_bvalid_slave & ~cfg_output_reset;
  assign axi_arready = axi_arready_slave & ~cfg_output_reset;
  assign axi_rvalid = axi_rvalid_slave & ~cfg_output_reset;

  // scan ports, stitched by the flow
  assign scan_out = '0;

  // the readers' own copies of the receive reset feed their signal fail; the
  // register block keeps a copy of its own that a closed receive gate cannot
  // freeze
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, east_reader_in_reset, west_reader_in_reset};

endmodule
