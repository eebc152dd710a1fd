`timescale 1ps / 1fs

// one start from unknown state: resets, settings, both ports, and a switch
// of the east span and its revert
module four_state_start
  import rpe_tb_pkg::*;
#(
  parameter int NUMBER = 0,
  parameter int RESET_CYCLES = 32,
  parameter real RX_E_PHASE = 0.0,
  parameter real RX_W_PHASE = 0.0
) (
  input  logic clk_core,
  output bit   finished,
  output bit   failed
);

  localparam real RX_E_PERIOD = 1279.872;
  localparam real RX_W_PERIOD = 1280.128;
  localparam int RUN_LIMIT = 8000;

  localparam int NODE = 3;
  localparam int WTR_TICKS = 2;

  // APS words, oh[23:8], of the node and its neighbours (east node 5, west node 7)
  function automatic logic [15:0] aps(logic [3:0] request, bit switched, int node);
    return {7'h0, switched, request, 4'(node)};
  endfunction

  logic clk_rx_e = 1'b0;
  logic clk_rx_w = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_rx_e_n = 1'b0;
  logic rst_rx_w_n = 1'b0;
  logic rx_e_los = 1'b0;
  logic rx_w_los = 1'b0;

  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_rready = 1'b0;

  wire [263:0] rx_e_data;
  wire         rx_e_valid;
  wire         rx_e_cal_start;
  wire [23:0]  rx_e_oh;
  wire [263:0] rx_w_data;
  wire         rx_w_valid;
  wire         rx_w_cal_start;
  wire [23:0]  rx_w_oh;
  wire [263:0] tx_e_data;
  wire         tx_e_valid;
  wire         tx_e_cal_start;
  wire [23:0]  tx_e_oh;
  wire [263:0] tx_w_data;
  wire         tx_w_valid;
  wire         tx_w_cal_start;
  wire [23:0]  tx_w_oh;
  wire         add_e_ready;
  wire         add_w_ready;
  wire [263:0] drop_e_data;
  wire  [3:0]  drop_e_mask;
  wire  [3:0]  drop_e_position;
  wire         drop_e_valid;
  wire [263:0] drop_w_data;
  wire  [3:0]  drop_w_mask;
  wire  [3:0]  drop_w_position;
  wire         drop_w_valid;
  wire         axi_awready;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  wire         axi_phase;
  wire  [31:0] scan_out;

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
    .add_e_data      ({264{1'b0}}),
    .add_e_position  (4'd0),
    .add_e_valid     (1'b0),
    .add_e_ready     (add_e_ready),
    .add_w_data      ({264{1'b0}}),
    .add_w_position  (4'd0),
    .add_w_valid     (1'b0),
    .add_w_ready     (add_w_ready),
    .drop_e_data     (drop_e_data),
    .drop_e_mask     (drop_e_mask),
    .drop_e_position (drop_e_position),
    .drop_e_valid    (drop_e_valid),
    .drop_e_ready    (1'b1),
    .drop_w_data     (drop_w_data),
    .drop_w_mask     (drop_w_mask),
    .drop_w_position (drop_w_position),
    .drop_w_valid    (drop_w_valid),
    .drop_w_ready    (1'b1),
    .bus_in          ({512{1'b0}}),
    .bus_out         (),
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
    .scan_in         (32'd0),
    .scan_out        (scan_out)
  );

  initial begin
    #(RX_E_PHASE);
    forever #(RX_E_PERIOD / 2) clk_rx_e = ~clk_rx_e;
  end

  initial begin
    #(RX_W_PHASE);
    forever #(RX_W_PERIOD / 2) clk_rx_w = ~clk_rx_w;
  end

  // watched outputs: every output but the drop data and the bus, the core
  // domain's first
  localparam int WATCHED = 25;

  wire [WATCHED-1:0] watched_unknown = {
    ^tx_e_valid === 1'bx, ^tx_e_cal_start === 1'bx, ^tx_w_valid === 1'bx, ^tx_w_cal_start === 1'bx,
    ^tx_e_data === 1'bx, ^tx_e_oh === 1'bx, ^tx_w_data === 1'bx, ^tx_w_oh === 1'bx,
    ^add_e_ready === 1'bx, ^add_w_ready === 1'bx,
    ^drop_e_valid === 1'bx, ^drop_e_mask === 1'bx, ^drop_e_position === 1'bx,
    ^drop_w_valid === 1'bx, ^drop_w_mask === 1'bx, ^drop_w_position === 1'bx, ^scan_out === 1'bx,
    ^axi_awready === 1'bx, ^axi_wready === 1'bx, ^axi_bvalid === 1'bx, ^axi_bresp === 1'bx,
    ^axi_arready === 1'bx, ^axi_rvalid === 1'bx, ^axi_rresp === 1'bx, ^axi_phase === 1'bx};

  string watched_names [WATCHED] = '{
    "tx_e_valid", "tx_e_cal_start", "tx_w_valid", "tx_w_cal_start",
    "tx_e_data", "tx_e_oh", "tx_w_data", "tx_w_oh",
    "add_e_ready", "add_w_ready",
    "drop_e_valid", "drop_e_mask", "drop_e_position",
    "drop_w_valid", "drop_w_mask", "drop_w_position", "scan_out",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
    "axi_arready", "axi_rvalid", "axi_rresp", "axi_phase"};

  // The core outputs and scan_out are sampled from edge R+3, where R = 1 is the first rising clk_core edge
  // with every reset asserted: the core reset synchronizer asserts at edge R+1, which gates every valid and
  // ready output at once, and the output registers take their synchronous reset at edge R+2. The control
  // outputs and axi_phase are sampled from edge Q+4, where Q is the first edge that sees rst_core_n and
  // rst_cfg_n released. A reset from power-up stops clk_cfg after eight edges, with the divider in an unknown
  // phase, and the control registers take their reset only at the first rising clk_cfg edge after the
  // restart, which is edge Q+3.
  localparam int CORE_FROM_EDGE = 4;
  localparam int CONTROL_AFTER_RELEASE = 4;
  localparam int CONTROL_FIRST = 17;

  int core_edge = 0;
  int release_edge = 0;
  int core_sampled = 0;
  int control_sampled = 0;
  int unknown_edges = 0;
  int first_unknown [WATCHED];
  realtime first_unknown_time [WATCHED];
  int unknown_count [WATCHED];

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      first_unknown[i] = -1;
      unknown_count[i] = 0;
    end
  end

  always @(posedge clk_core) begin
    int edge_number;
    bit core_window;
    bit control_window;
    bit unknown;
    edge_number = core_edge + 1;
    core_edge <= edge_number;
    if (release_edge == 0 && rst_core_n === 1'b1 && rst_cfg_n === 1'b1) begin
      release_edge = edge_number;
    end
    core_window = edge_number >= CORE_FROM_EDGE;
    control_window = release_edge != 0 && edge_number >= release_edge + CONTROL_AFTER_RELEASE;
    core_sampled <= core_sampled + core_window;
    control_sampled <= control_sampled + control_window;
    unknown = 1'b0;
    for (int i = 0; i < WATCHED; i++) begin
      if (watched_unknown[WATCHED-1-i] && (i < CONTROL_FIRST ? core_window : control_window)) begin
        unknown = 1'b1;
        unknown_count[i] <= unknown_count[i] + 1;
        if (first_unknown[i] < 0) begin
          first_unknown[i] <= edge_number;
          first_unknown_time[i] <= $realtime;
        end
      end
    end
    unknown_edges <= unknown_edges + unknown;
  end

  // functional checks
  int errors = 0;

  function automatic void note(string message);
    $display("start %0d at %.1f ns: %s", NUMBER, $realtime / 1.0e3, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      note({"check failed: ", message});
    end
  endfunction

  function automatic bit received_on(logic [65:0] block, int port);
    identity_t identity;
    identity = identify(block);
    return identity.traffic && identity.kind == (port ? KIND_RX_W : KIND_RX_E);
  endfunction

  // transmitted APS, and the source of tx_w's lanes from the edge that
  // raises rx_e_los
  int los_edge = 0;
  int clean_from_edge = 0;
  logic [15:0] tx_aps [2] = '{16'hxxxx, 16'hxxxx};
  logic [15:0] aps_sequence [8];
  int aps_changes = 0;
  int west_aps_changes = 0;
  int looped_blocks = 0;
  int first_looped_edge = 0;
  int late_looped_blocks = 0;
  int clean_through_blocks = 0;
  int transmit_cycles = 0;
  int drop_words [2] = '{0, 0};

  always @(posedge clk_core) begin
    if (tx_e_valid === 1'b1 && tx_e_cal_start === 1'b1 && tx_e_oh[23:8] !== tx_aps[0]) begin
      tx_aps[0] = tx_e_oh[23:8];
      note($sformatf("tx_e sends APS 0x%04h", tx_aps[0]));
      if (los_edge != 0 && aps_changes < 8) begin
        aps_sequence[aps_changes] = tx_aps[0];
        aps_changes++;
      end
    end
    if (tx_w_valid === 1'b1 && tx_w_cal_start === 1'b1 && tx_w_oh[23:8] !== tx_aps[1]) begin
      tx_aps[1] = tx_w_oh[23:8];
      note($sformatf("tx_w sends APS 0x%04h", tx_aps[1]));
      if (los_edge != 0) begin
        west_aps_changes++;
      end
    end

    if (tx_e_valid === 1'b1 && tx_w_valid === 1'b1) begin
      transmit_cycles++;
    end
    if (tx_w_valid === 1'b1 && los_edge != 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (received_on(lane_of(tx_w_data, lane), 1)) begin
          if (looped_blocks == 0) begin
            first_looped_edge = core_edge + 1;
          end
          looped_blocks++;
          if (clean_from_edge != 0 && core_edge >= clean_from_edge) begin
            late_looped_blocks++;
          end
        end
        if (received_on(lane_of(tx_w_data, lane), 0) && clean_from_edge != 0 && core_edge >= clean_from_edge) begin
          clean_through_blocks++;
        end
      end
    end

    // an offered word holds the port's own blocks of that position in the
    // lanes that the map drops
    if (drop_e_valid === 1'b1) begin
      check_drop(0, drop_e_data, drop_e_mask, drop_e_position);
    end
    if (drop_w_valid === 1'b1) begin
      check_drop(1, drop_w_data, drop_w_mask, drop_w_position);
    end
  end

  task automatic check_drop(input int port, input logic [263:0] data, input logic [3:0] mask,
                            input logic [3:0] position);
    identity_t identity;
    drop_words[port]++;
    if (mask !== 4'b0101) begin
      fail($sformatf("drop_%s_mask %b, the map drops lanes 0 and 2", port_name(port), mask));
    end
    for (int lane = 0; lane < LANES; lane += 2) begin
      identity = identify(lane_of(data, lane));
      if (!received_on(lane_of(data, lane), port) || identity.position !== position || identity.lane !== lane) begin
        fail($sformatf("drop_%s lane %0d holds %s at position %0d", port_name(port), lane,
                       describe(lane_of(data, lane)), position));
      end
    end
  endtask

  // AXI master on clk_core: it drives and samples at the edges where axi_phase was high
  task automatic phase_edge();
    do begin
      @(posedge clk_core);
    end while (axi_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    axi_awaddr <= address;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hf;
    axi_wvalid <= 1'b1;
    while (!(address_done && data_done)) begin
      phase_edge();
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1;
        axi_wvalid <= 1'b0;
      end
    end
    axi_bready <= 1'b1;
    do begin
      phase_edge();
    end while (axi_bvalid !== 1'b1);
    response = axi_bresp;
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    do begin
      phase_edge();
    end while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b1;
    do begin
      phase_edge();
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    response = axi_rresp;
    axi_rready <= 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%03h: response %b", data, address, response));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY || ^data === 1'bx) begin
      fail($sformatf("read of 0x%03h: 0x%08h, response %b", address, data, response));
    end
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
    end
  endtask

  // reads PSM_STATUS until bits 9:0 show the value, and notes every value read on the way
  task automatic wait_psm(input logic [9:0] value, input int limit);
    logic [31:0] data;
    logic [9:0] last;
    int start;
    start = core_edge;
    last = 10'h3ff;
    forever begin
      register_read(REG_PSM_STATUS, data);
      if (data[9:0] !== last) begin
        note($sformatf("PSM_STATUS 0x%03h", data[9:0]));
        last = data[9:0];
      end
      if (data[9:0] === value) begin
        break;
      end
      if (core_edge - start > limit) begin
        fail($sformatf("PSM_STATUS did not reach 0x%03h within %0d cycles", value, limit));
        break;
      end
    end
  endtask

  task automatic wait_aligned(input int limit);
    logic [31:0] east;
    logic [31:0] west;
    int start;
    start = core_edge;
    forever begin
      register_read(PORT_E + REG_PORT_STATUS, east);
      register_read(PORT_W + REG_PORT_STATUS, west);
      if (east[5] === 1'b1 && west[5] === 1'b1) begin
        note($sformatf("both ports aligned, PORT_STATUS 0x%08h and 0x%08h", east, west));
        break;
      end
      if (core_edge - start > limit) begin
        fail($sformatf("ports not aligned within %0d cycles, PORT_STATUS 0x%08h and 0x%08h", limit, east, west));
        break;
      end
    end
  endtask

  // the normal words pass every lane through and drop lanes 0 and 2, and the
  // wrapped words loop lanes 2 and 3 from lanes 0 and 1 and the reverse
  task automatic write_maps();
    logic [63:0] normal;
    logic [63:0] wrapped;
    for (int lane = 0; lane < LANES; lane++) begin
      normal[16*lane +: 16] = {11'h0, lane % 2 == 0, 2'(lane), 2'd1};
      wrapped[16*lane +: 16] = {11'h0, lane % 2 == 0, 2'(lane ^ 2), 2'd3};
    end
    for (int word = 0; word < 20; word++) begin
      for (int port = 0; port < 2; port++) begin
        register_write(map_base(port) + 12'(8 * word), word < POSITIONS ? normal[31:0] : wrapped[31:0]);
        register_write(map_base(port) + 12'(8 * word + 4), word < POSITIONS ? normal[63:32] : wrapped[63:32]);
      end
    end
  endtask

  bit sequence_done = 0;
  logic [31:0] bip_before [2];
  logic [31:0] bip_after [2];

  initial begin
    u_pcs_e.aps_word = aps(APS_NR, 1'b0, 5);
    u_pcs_w.aps_word = aps(APS_NR, 1'b0, 7);
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_rx_e_n = 1'b1;
    rst_rx_w_n = 1'b1;
    repeat (16) @(negedge clk_core);

    register_expect(REG_ID, ID_VALUE, 32'hffff_ffff);
    register_write(REG_WTR, WTR_TICKS);
    write_maps();
    register_write(REG_CONTROL, {24'h0, 4'(NODE), 4'b0011});
    note("both ports enabled");

    // both spans are switched until the readers have aligned and the WTR has run
    wait_psm(10'h335, 200);
    wait_aligned(1000);
    wait_psm(10'h000, 1000);
    register_expect(PORT_E + REG_PORT_STATUS, 32'h0000_0060, 32'h0000_00ff);
    register_expect(PORT_W + REG_PORT_STATUS, 32'h0000_0060, 32'h0000_00ff);
    register_expect(PORT_E + REG_APS_RX, {16'h0, aps(APS_NR, 1'b0, 5)}, 32'h0000_ffff);
    register_expect(PORT_W + REG_APS_RX, {16'h0, aps(APS_NR, 1'b0, 7)}, 32'h0000_ffff);

    // one calendar with a BIP-8 bit error on rx_w, none on rx_e
    register_read(PORT_E + REG_BIP_ERRORS, bip_before[0]);
    register_read(PORT_W + REG_BIP_ERRORS, bip_before[1]);
    u_pcs_w.bip_error_calendars = 1;
    wait (u_pcs_w.bip_error_calendars == 0);
    repeat (100) @(negedge clk_core);
    register_read(PORT_E + REG_BIP_ERRORS, bip_after[0]);
    register_read(PORT_W + REG_BIP_ERRORS, bip_after[1]);
    note($sformatf("BIP_ERRORS east 0x%08h to 0x%08h, west 0x%08h to 0x%08h", bip_before[0], bip_after[0],
                   bip_before[1], bip_after[1]));
    if (bip_after[0] !== bip_before[0] || bip_after[1] !== bip_before[1] + 32'h0001_0001) begin
      fail("BIP_ERRORS must stay on the clean rx_e and count one calendar with one bit error on rx_w");
    end

    // loss of signal switches the east span, and port w loops its traffic
    @(negedge clk_core);
    rx_e_los = 1'b1;
    los_edge = core_edge;
    note("rx_e_los raised");
    wait_psm(10'h114, 100);
    repeat (60) @(negedge clk_core);
    rx_e_los = 1'b0;
    note("rx_e_los released");

    // wait-to-restore, then the revert on the neighbour's NR
    wait_psm(10'h144, 100);
    wait_psm(10'h000, 64 * WTR_TICKS + 200);
    clean_from_edge = core_edge + 8;
    repeat (100) @(negedge clk_core);
    sequence_done = 1;
  end

  task automatic report();
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_count[i] != 0) begin
        $display("start %0d: %-16s X or Z at %0d sampled edges, first at clk_core edge %0d (%.3f us)", NUMBER,
          watched_names[i], unknown_count[i], first_unknown[i], first_unknown_time[i] / 1.0e6);
      end
    end
    $display("start %0d: reset for %0d cycles, core outputs and scan_out watched at clk_core edges %0d to %0d, control outputs at edges %0d to %0d",
      NUMBER, RESET_CYCLES, CORE_FROM_EDGE, core_edge, release_edge + CONTROL_AFTER_RELEASE, core_edge);
    $display("start %0d: %0d transmit cycles, drop words east %0d west %0d, looped blocks on tx_w %0d from edge %0d, through blocks on tx_w after the revert %0d",
      NUMBER, transmit_cycles, drop_words[0], drop_words[1], looped_blocks, first_looped_edge, clean_through_blocks);
    $write("start %0d: tx_e APS from rx_e_los on:", NUMBER);
    for (int i = 0; i < aps_changes; i++) begin
      $write(" 0x%04h", aps_sequence[i]);
    end
    $write("\n");

    if (!sequence_done) begin
      fail($sformatf("the sequence did not end within %0d clk_core cycles", RUN_LIMIT));
    end
    if (drop_words[0] == 0 || drop_words[1] == 0 || transmit_cycles == 0) begin
      fail("no drop word on a port, or no transmit cycle");
    end
    if (looped_blocks == 0 || late_looped_blocks != 0 || clean_through_blocks == 0) begin
      fail($sformatf("tx_w must loop rx_w while the east span is switched and carry rx_e alone after the revert (%0d looped later)",
                     late_looped_blocks));
    end
    if (!(aps_changes == 3 || aps_changes == 4 && aps_sequence[2] === aps(APS_NR, 1'b1, NODE))
        || aps_sequence[0] !== aps(APS_SF, 1'b1, NODE) || aps_sequence[1] !== aps(APS_WTR, 1'b1, NODE)
        || aps_sequence[aps_changes - 1] !== aps(APS_NR, 1'b0, NODE)) begin
      fail("tx_e must send SF, then WTR, then NR");
    end
    if (west_aps_changes != 0 || tx_aps[1] !== aps(APS_NR, 1'b0, NODE)) begin
      fail("tx_w must send NR throughout");
    end
    if (unknown_edges != 0) begin
      $display("start %0d: a watched output was X or Z at %0d sampled clk_core edges", NUMBER, unknown_edges);
    end
    $display("start %0d: %0d checks failed, %0d core and %0d control edges sampled", NUMBER, errors, core_sampled,
      control_sampled);
    failed = unknown_edges != 0 || errors != 0;
  endtask

  // a start that has shown an unknown runs on for 400 cycles only, which is
  // enough to show the outputs that it reaches and keeps a netlist run short
  initial begin
    fork
      wait (sequence_done);
      repeat (RUN_LIMIT) @(posedge clk_core);
      begin
        wait (unknown_edges != 0);
        repeat (400) @(posedge clk_core);
      end
    join_any
    #1;
    report();
    finished = 1'b1;
  end

endmodule

module four_state_tb;

  localparam real CORE_PERIOD = 888.889;
  localparam int STARTS = 5;

  logic clk_core = 1'b0;
  bit [STARTS-1:0] finished;
  bit [STARTS-1:0] failed;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // each start has its own reset length and receive clock phases, since
  // whether an unknown settles depends on where the clocks stand at release;
  // the last start has the shortest power-up reset that the integration notes
  // allow
  localparam logic [STARTS*8-1:0] RESET_LENGTHS = {8'd8, 8'd100, 8'd47, 8'd20, 8'd32};
  localparam logic [STARTS*16-1:0] EAST_PHASES = {16'd310, 16'd1257, 16'd192, 16'd308, 16'd310};
  localparam logic [STARTS*16-1:0] WEST_PHASES = {16'd770, 16'd381, 16'd748, 16'd808, 16'd770};

  for (genvar i = 0; i < STARTS; i++) begin : g_start
    four_state_start #(
      .NUMBER       (i),
      .RESET_CYCLES (RESET_LENGTHS[8*i +: 8]),
      .RX_E_PHASE   (EAST_PHASES[16*i +: 16]),
      .RX_W_PHASE   (WEST_PHASES[16*i +: 16])
    ) start (
      .clk_core (clk_core),
      .finished (finished[i]),
      .failed   (failed[i])
    );
  end

  initial begin
    wait (&finished);
    if (|failed) begin
      $display("FOUR STATE FAIL: starts %b (bit per start) failed", failed);
      $fatal(1);
    end
    $display("FOUR STATE PASS: 25 outputs known at every sampled edge of %0d starts, with the switch and revert seen",
      STARTS);
    $finish;
  end

endmodule
