module rpe_control (
  input  logic             clock,
  input  logic             reset,
  input  logic             core_view_reset,
  input  logic             core_reset,
  input  logic [1:0]       receive_reset,

  input  logic [11:0]      axi_awaddr,
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  output logic [1:0]       axi_bresp,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  input  logic [11:0]      axi_araddr,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             axi_rvalid,
  input  logic             axi_rready,

  output logic [1:0]       port_enable,
  output logic             steer,
  output logic [1:0]       forced,
  output logic             calendar_b,
  output logic [3:0]       node_id,
  output logic [5:0]       numerator,
  output logic [5:0]       denominator,
  output logic [15:0]      holdoff,
  output logic [15:0]      wtr,
  output logic [3:0]       bip_fail_count,
  output logic [5:0]       high_watermark,
  output logic [5:0]       low_watermark,
  output logic [5:0]       hunt_fill,

  output logic [1:0]       map_write_enable,
  output logic [5:0]       map_write_address,
  output logic [63:0]      map_write_data,
  output logic [1:0]       readback_request,
  output logic [5:0]       readback_address,
  input  logic [1:0]       readback_done,
  input  logic [1:0][63:0] readback_data,

  input  logic [9:0]       psm_status,
  input  logic [3:0]       position,
  input  logic             calendar_b_in_use,
  input  logic [1:0]       los,
  input  logic [1:0]       sf_bip,
  input  logic [1:0]       hunting,
  input  logic [1:0]       activity_lost,
  input  logic [1:0]       signal_fail,
  input  logic [1:0]       aligned,
  input  logic [1:0]       port_enabled,
  input  logic [1:0][5:0]  fill,
  input  logic [1:0][15:0] aps_rx,
  input  logic [1:0][15:0] bip_errors,
  input  logic [1:0][15:0] errored_calendars,
  input  logic [1:0][15:0] overflow_slips,
  input  logic [1:0][15:0] underflow_slips,
  input  logic [1:0][15:0] add_discards,
  input  logic [1:0][15:0] drop_lost,
  input  logic [1:0][15:0] aps_tx,
  input  logic [1:0][15:0] overruns
);

  localparam logic [31:0] IDENTIFIER = 32'h5250_4501;

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam logic [1:0] RESPONSE_DECERR = 2'd3;

  // word offsets of the global and port registers
  localparam logic [5:0] OFFSET_ID = 6'h00;
  localparam logic [5:0] OFFSET_CONTROL = 6'h01;
  localparam logic [5:0] OFFSET_PACE = 6'h02;
  localparam logic [5:0] OFFSET_HOLDOFF = 6'h03;
  localparam logic [5:0] OFFSET_WTR = 6'h04;
  localparam logic [5:0] OFFSET_RX_CONFIG = 6'h05;
  localparam logic [5:0] OFFSET_PSM_STATUS = 6'h06;

  localparam logic [5:0] OFFSET_PORT_STATUS = 6'h00;
  localparam logic [5:0] OFFSET_APS_RX = 6'h01;
  localparam logic [5:0] OFFSET_BIP_ERRORS = 6'h02;
  localparam logic [5:0] OFFSET_SLIPS = 6'h03;
  localparam logic [5:0] OFFSET_ADD_DISCARDS = 6'h04;
  localparam logic [5:0] OFFSET_APS_TX = 6'h05;
  localparam logic [5:0] OFFSET_OVERRUNS = 6'h06;

  // receive resets seen on this clock
  logic [1:0] receive_reset_seen;

  for (genvar port = 0; port < 2; port++) begin : g_receive_reset
    rpe_sync_bit u_sync (
      .clock    (clock),
      .data_in  (receive_reset[port]),
      .data_out (receive_reset_seen[port])
    );
  end

  // write address and data, taken in either order
  logic        aw_held;
  logic [11:2] write_address;
  logic        w_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_finish;
  logic [1:0]  write_response;
  logic        write_busy;
  logic        write_execute;

  assign write_busy = write_finish | axi_bvalid;
  assign write_execute = aw_held & w_held & ~write_busy;
  assign axi_awready = ~aw_held & ~write_busy;
  assign axi_wready = ~w_held & ~write_busy;

  always_ff @(posedge clock) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_held <= 1'b1;
      end else if (write_execute) begin
        aw_held <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        w_held <= 1'b1;
      end else if (write_execute) begin
        w_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // write decode
  logic [31:0] strobe_mask;
  logic        write_global;
  logic        write_port;
  logic        write_map;
  logic        write_map_port;
  logic        write_high_half;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_global = write_address[11:8] == 4'h0 && write_address[7:2] <= OFFSET_PSM_STATUS;
  assign write_port = (write_address[11:8] == 4'h1 || write_address[11:8] == 4'h2) && write_address[7:2] <= OFFSET_OVERRUNS;
  assign write_map = write_address[11:10] == 2'b01;
  assign write_map_port = write_address[9];
  assign write_high_half = write_address[2];

  logic write_settings;

  assign write_settings = write_execute & (write_address[11:8] == 4'h0);

  // settings
  logic [1:0]  port_enable_stored;
  logic        steer_stored;
  logic [1:0]  forced_stored;
  logic        calendar_b_stored;
  logic [3:0]  node_id_stored;
  logic [5:0]  numerator_stored;
  logic [5:0]  denominator_stored;
  logic [15:0] holdoff_stored;
  logic [15:0] wtr_stored;
  logic [5:0]  high_watermark_stored;
  logic [5:0]  low_watermark_stored;
  logic [5:0]  hunt_fill_stored;

  always_ff @(posedge clock) begin
    if (reset) begin
      port_enable_stored <= '0;
      steer_stored <= 1'b0;
      forced_stored <= '0;
      calendar_b_stored <= 1'b0;
      node_id_stored <= '0;
      numerator_stored <= 6'd25;
      denominator_stored <= 6'd36;
      holdoff_stored <= 16'd0;
      wtr_stored <= 16'd256;
      bip_fail_count <= 4'd4;
      high_watermark_stored <= 6'd44;
      low_watermark_stored <= 6'd20;
      hunt_fill_stored <= 6'd32;
    end else if (write_settings) begin
      case (write_address[7:2])
        OFFSET_CONTROL: begin
          if (write_strobe[0]) begin
            port_enable_stored <= write_data[1:0];
            steer_stored <= write_data[2];
            calendar_b_stored <= write_data[3];
            node_id_stored <= write_data[7:4];
          end
          if (write_strobe[1]) begin
            forced_stored <= write_data[9:8];
          end
        end
        OFFSET_PACE: begin
          if (write_strobe[0]) begin
            numerator_stored <= write_data[5:0];
          end
          if (write_strobe[1]) begin
            denominator_stored <= write_data[13:8];
          end
        end
        OFFSET_HOLDOFF: begin
          holdoff_stored <= (holdoff_stored & ~strobe_mask[15:0]) | (write_data[15:0] & strobe_mask[15:0]);
        end
        OFFSET_WTR: begin
          wtr_stored <= (wtr_stored & ~strobe_mask[15:0]) | (write_data[15:0] & strobe_mask[15:0]);
        end
        OFFSET_RX_CONFIG: begin
          if (write_strobe[0]) begin
            bip_fail_count <= write_data[3:0];
          end
          if (write_strobe[1]) begin
            high_watermark_stored <= write_data[13:8];
          end
          if (write_strobe[2]) begin
            low_watermark_stored <= write_data[21:16];
          end
          if (write_strobe[3]) begin
            hunt_fill_stored <= write_data[29:24];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // the core domain sees the reset values while the control reset as it sees
  // it (core_view_reset) is set: from the clk_core edge that shows rst_cfg_n low,
  // also while a stopped clk_cfg has not yet cleared the registers; the fail
  // count crosses to the receive domains by a handshake of this domain, whose
  // destination takes the reset value while this domain is in reset, so it is
  // taken straight from its register
  assign port_enable = core_view_reset ? '0 : port_enable_stored;
  assign steer = core_view_reset ? 1'b0 : steer_stored;
  assign forced = core_view_reset ? '0 : forced_stored;
  assign calendar_b = core_view_reset ? 1'b0 : calendar_b_stored;
  assign node_id = core_view_reset ? '0 : node_id_stored;
  assign numerator = core_view_reset ? 6'd25 : numerator_stored;
  assign denominator = core_view_reset ? 6'd36 : denominator_stored;
  assign holdoff = core_view_reset ? 16'd0 : holdoff_stored;
  assign wtr = core_view_reset ? 16'd256 : wtr_stored;
  assign high_watermark = core_view_reset ? 6'd44 : high_watermark_stored;
  assign low_watermark = core_view_reset ? 6'd20 : low_watermark_stored;
  assign hunt_fill = core_view_reset ? 6'd32 : hunt_fill_stored;

  // map holding registers and write port
  logic [1:0][31:0] holding;

  always_ff @(posedge clock) begin
    for (int port = 0; port < 2; port++) begin
      if (reset) begin
        holding[port] <= '0;
      end else if (write_execute && write_map && !write_high_half && write_map_port == 1'(port)) begin
        holding[port] <= (holding[port] & ~strobe_mask) | (write_data & strobe_mask);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      map_write_enable <= '0;
    end else begin
      map_write_enable[0] <= write_execute & write_map & write_high_half & ~write_map_port;
      map_write_enable[1] <= write_execute & write_map & write_high_half & write_map_port;
    end
  end

  // bytes of the high half that are not strobed are written as zero
  always_ff @(posedge clock) begin
    if (write_execute && write_map && write_high_half) begin
      map_write_address <= write_address[8:3];
      map_write_data <= {write_data & strobe_mask, holding[write_map_port]};
    end
  end

  // write response, one edge after the write so that a map write has been
  // sampled by the macro before the response is seen
  always_ff @(posedge clock) begin
    if (reset) begin
      write_finish <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      write_finish <= write_execute;
      if (write_finish) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_response <= RESPONSE_OKAY;
    end else if (write_execute) begin
      write_response <= (write_global | write_port | write_map) ? RESPONSE_OKAY : RESPONSE_DECERR;
    end
  end

  assign axi_bresp = write_response;

  // word accesses only
  logic unused_byte_address;

  assign unused_byte_address = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  // read address
  logic        read_busy;
  logic        read_lookup;
  logic        read_waiting;
  logic [11:2] read_address;

  assign axi_arready = ~read_busy;

  always_ff @(posedge clock) begin
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // register read
  logic        read_port;
  logic        read_map;
  logic        read_map_port;
  logic [31:0] register_data;
  logic [1:0]  register_response;
  logic        core_ready;
  logic        mirror_ready;

  assign read_port = read_address[9];
  assign read_map = read_address[11:10] == 2'b01;
  assign read_map_port = read_address[9];
  assign core_ready = ~core_reset;
  assign mirror_ready = ~core_reset & ~receive_reset_seen[read_port];

  always_comb begin
    register_data = '0;
    register_response = RESPONSE_DECERR;
    if (read_address[11:8] == 4'h0) begin
      register_response = RESPONSE_OKAY;
      case (read_address[7:2])
        OFFSET_ID: register_data = IDENTIFIER;
        OFFSET_CONTROL: register_data[9:0] = {forced_stored, node_id_stored, calendar_b_stored, steer_stored, port_enable_stored};
        OFFSET_PACE: register_data[13:0] = {denominator_stored, 2'b00, numerator_stored};
        OFFSET_HOLDOFF: register_data[15:0] = holdoff_stored;
        OFFSET_WTR: register_data[15:0] = wtr_stored;
        OFFSET_RX_CONFIG: register_data[29:0] = {hunt_fill_stored, 2'b00, low_watermark_stored, 2'b00, high_watermark_stored, 4'h0, bip_fail_count};
        OFFSET_PSM_STATUS: begin
          register_response = core_ready ? RESPONSE_OKAY : RESPONSE_SLVERR;
          register_data[20:0] = {calendar_b_in_use, position, 6'h00, psm_status};
        end
        default: register_response = RESPONSE_DECERR;
      endcase
    end else if (read_address[11:8] == 4'h1 || read_address[11:8] == 4'h2) begin
      register_response = core_ready ? RESPONSE_OKAY : RESPONSE_SLVERR;
      case (read_address[7:2])
        OFFSET_PORT_STATUS: begin
          register_data[21:0] = {fill[read_port], 8'h00, receive_reset_seen[read_port], port_enabled[read_port],
                                 aligned[read_port], signal_fail[read_port], activity_lost[read_port],
                                 hunting[read_port], sf_bip[read_port], los[read_port]};
        end
        OFFSET_APS_RX: begin
          register_response = mirror_ready ? RESPONSE_OKAY : RESPONSE_SLVERR;
          register_data[15:0] = aps_rx[read_port];
        end
        OFFSET_BIP_ERRORS: begin
          register_response = mirror_ready ? RESPONSE_OKAY : RESPONSE_SLVERR;
          register_data = {errored_calendars[read_port], bip_errors[read_port]};
        end
        OFFSET_SLIPS: register_data = {underflow_slips[read_port], overflow_slips[read_port]};
        OFFSET_ADD_DISCARDS: register_data = {drop_lost[read_port], add_discards[read_port]};
        OFFSET_APS_TX: register_data[15:0] = aps_tx[read_port];
        OFFSET_OVERRUNS: begin
          register_response = mirror_ready ? RESPONSE_OKAY : RESPONSE_SLVERR;
          register_data[15:0] = overruns[read_port];
        end
        default: register_response = RESPONSE_DECERR;
      endcase
    end
    if (register_response != RESPONSE_OKAY) begin
      register_data = '0;
    end
  end

  // read sequence: a map read asks the sequencer at the address edge, every
  // other read is looked up at the next edge
  logic address_map;

  assign address_map = axi_araddr[11:10] == 2'b01;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_busy <= 1'b0;
      read_lookup <= 1'b0;
      read_waiting <= 1'b0;
      readback_request <= '0;
      axi_rvalid <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        read_busy <= 1'b1;
        if (address_map && core_ready) begin
          read_waiting <= 1'b1;
          readback_request[axi_araddr[9]] <= 1'b1;
        end else begin
          read_lookup <= 1'b1;
        end
      end

      if (read_lookup) begin
        read_lookup <= 1'b0;
        axi_rvalid <= 1'b1;
      end

      if (read_waiting && (core_reset || readback_done[read_map_port])) begin
        read_waiting <= 1'b0;
        readback_request <= '0;
        axi_rvalid <= 1'b1;
      end

      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (axi_arvalid && axi_arready) begin
      readback_address <= axi_araddr[8:3];
    end
  end

  // read data
  logic [63:0] readback_word;

  assign readback_word = readback_data[read_map_port];

  always_ff @(posedge clock) begin
    if (read_lookup) begin
      axi_rdata <= read_map ? '0 : register_data;
    end else if (read_waiting) begin
      if (core_reset) begin
        axi_rdata <= '0;
      end else if (readback_done[read_map_port]) begin
        axi_rdata <= read_address[2] ? readback_word[63:32] : readback_word[31:0];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      axi_rresp <= RESPONSE_OKAY;
    end else if (read_lookup) begin
      axi_rresp <= read_map ? RESPONSE_SLVERR : register_response;
    end else if (read_waiting) begin
      if (core_reset) begin
        axi_rresp <= RESPONSE_SLVERR;
      end else if (readback_done[read_map_port]) begin
        axi_rresp <= RESPONSE_OKAY;
      end
    end
  end

endmodule
