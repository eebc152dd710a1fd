module rpe_tb_axi_master (
  input  logic        clk_core,
  input  logic        axi_phase,
  input  logic        rst_cfg_n,

  output logic [11:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [11:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;
  int edge_count = 0;
  int timeout_cycles = 400;
  int last_write_edge = 0;
  int last_read_edge = 0;
  int last_address_edge = 0;
  int last_read_cycles = 0;
  int longest_read = 0;
  int writes = 0;
  int reads = 0;

  // the edge that takes the later of a write's address and data
  int write_taken_edge = 0;
  int writes_taken = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t axi: %s", $realtime, message);
  endfunction

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  end

  // the signals are sampled at 2 ps after a falling clk_core edge whose
  // next rising edge is a clk_cfg edge, and driven at 1 ps after the
  // falling edge that follows it
  task automatic wait_sample();
    forever begin
      @(negedge clk_core);
      #0.002;
      if (axi_phase === 1'b1) break;
    end
  endtask

  task automatic first_drive();
    wait_sample();
    after_sample();
  endtask

  task automatic after_sample();
    @(negedge clk_core);
    #0.001;
  endtask

  // one server process per channel does the accesses, so that the many
  // call sites stay small
  int write_requests = 0;
  int write_replies = 0;
  bit write_busy = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_delay;
  int write_data_delay;
  logic [1:0] write_response;

  int read_requests = 0;
  int read_replies = 0;
  bit read_busy = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, input int address_delay = 0, input int data_delay = 0);
    wait (!write_busy);
    write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_delay = address_delay;
    write_data_delay = data_delay;
    write_requests++;
    wait (write_replies == write_requests);
    response = write_response;
    write_busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    wait (!read_busy);
    read_busy = 1'b1;
    read_address = address;
    read_requests++;
    wait (read_replies == read_requests);
    data = read_data;
    response = read_response;
    read_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (write_requests != write_replies);
      do_write();
      write_replies = write_requests;
    end
  end

  initial begin
    forever begin
      wait (read_requests != read_replies);
      do_read();
      read_replies = read_requests;
    end
  end

  task automatic do_write();
    bit address_done;
    bit data_done;
    bit address_hs;
    bit data_hs;
    bit response_hs;
    int start;
    int delay;
    int data_delay;
    address_done = 1'b0;
    data_done = 1'b0;
    delay = write_delay;
    data_delay = write_data_delay;
    write_response = 2'bxx;
    first_drive();
    start = edge_count;
    axi_wdata = write_data;
    axi_wstrb = write_strobe;
    axi_wvalid = data_delay == 0;
    axi_awaddr = write_address;
    axi_awvalid = delay == 0;
    axi_bready = 1'b1;
    forever begin
      wait_sample();
      address_hs = axi_awvalid && axi_awready;
      data_hs = axi_wvalid && axi_wready;
      response_hs = axi_bvalid && axi_bready;
      if (response_hs && !(address_done && data_done)) begin
        fail($sformatf("write response to %03h before the write", write_address));
      end
      if ((address_done || address_hs) && (data_done || data_hs) && !(address_done && data_done)) begin
        write_taken_edge = edge_count + 1;
        writes_taken++;
      end
      if (response_hs) begin
        write_response = axi_bresp;
        last_write_edge = edge_count + 1;
      end
      after_sample();

      // once taken, address and data are changed, as AXI allows, so that a
      // slave that samples them again is seen
      if (address_hs) begin
        axi_awvalid = 1'b0;
        axi_awaddr = ~write_address;
        address_done = 1'b1;
      end
      if (data_hs) begin
        axi_wvalid = 1'b0;
        axi_wdata = ~write_data;
        axi_wstrb = ~write_strobe;
        data_done = 1'b1;
      end
      if (!address_done && !axi_awvalid) begin
        delay--;
        if (delay <= 0) axi_awvalid = 1'b1;
      end
      if (!data_done && !axi_wvalid) begin
        data_delay--;
        if (data_delay <= 0) axi_wvalid = 1'b1;
      end
      if (response_hs) begin
        axi_bready = 1'b0;
        break;
      end
      if (edge_count - start > timeout_cycles) begin
        fail($sformatf("write to %03h did not complete in %0d cycles", write_address, timeout_cycles));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        break;
      end
    end
    writes++;
  endtask

  task automatic do_read();
    bit address_done;
    bit address_hs;
    bit data_hs;
    int start;
    int accepted;
    address_done = 1'b0;
    accepted = 0;
    read_data = 'x;
    read_response = 2'bxx;
    first_drive();
    start = edge_count;
    axi_araddr = read_address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    forever begin
      wait_sample();
      address_hs = axi_arvalid && axi_arready;
      data_hs = axi_rvalid && axi_rready;
      if (data_hs && !address_done) fail($sformatf("read data from %03h before the address", read_address));
      if (address_hs) begin
        accepted = edge_count + 1;
        last_address_edge = accepted;
      end
      if (data_hs) begin
        read_data = axi_rdata;
        read_response = axi_rresp;
        last_read_edge = edge_count + 1;
        last_read_cycles = last_read_edge - accepted;
        if (last_read_cycles > longest_read) longest_read = last_read_cycles;
      end
      after_sample();
      if (address_hs) begin
        axi_arvalid = 1'b0;
        axi_araddr = ~read_address;
        address_done = 1'b1;
      end
      if (data_hs) begin
        axi_rready = 1'b0;
        break;
      end
      if (edge_count - start > timeout_cycles) begin
        fail($sformatf("read of %03h did not complete in %0d cycles", read_address, timeout_cycles));
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        break;
      end
    end
    reads++;
  endtask

  // slave outputs are held until taken, and low after clk_cfg edges R+1 to
  // Q, with R the first clk_cfg edge that samples rst_cfg_n low and Q the
  // first that samples it high
  logic pin_at_edge = 1'b0;
  logic pin_at_previous_edge = 1'b0;
  bit reset_seen = 1'b0;
  bit checking = 1'b0;
  logic held_bvalid = 1'b0;
  logic held_rvalid = 1'b0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  // a response needs a request that the slave has taken, and outside its
  // response the write response keeps the last value until the next write
  // has both its address and its data taken
  int reads_open = 0;
  bit address_taken = 1'b0;
  bit data_taken = 1'b0;
  bit response_known = 1'b0;
  logic [1:0] response_last;

  task automatic check_responses();
    if (axi_rvalid && reads_open == 0) fail("read response with no read address taken");
    if (axi_bvalid && !(address_taken && data_taken)) fail("write response with no write taken");
    if (response_known && !axi_bvalid && !(address_taken && data_taken) && axi_bresp !== response_last) begin
      fail($sformatf("write response changed from %0d to %0d before the next write was taken", response_last,
                     axi_bresp));
    end
  endtask

  task automatic count_handshakes();
    if (reset_seen) begin
      reads_open = 0;
      address_taken = 1'b0;
      data_taken = 1'b0;
      response_known = 1'b0;
      return;
    end
    if (axi_arvalid && axi_arready) reads_open++;
    if (axi_rvalid && axi_rready) reads_open--;
    if (axi_awvalid && axi_awready) address_taken = 1'b1;
    if (axi_wvalid && axi_wready) data_taken = 1'b1;
    if (axi_bvalid && axi_bready) begin
      address_taken = 1'b0;
      data_taken = 1'b0;
      response_known = 1'b1;
      response_last = axi_bresp;
    end
  endtask

  task automatic check_reset_outputs();
    if (checking && reset_seen && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)) begin
      fail("AXI valid or ready high while the control domain is in reset");
    end
  endtask

  always @(negedge clk_core) begin
    #0.002;
    check_reset_outputs();
    if (axi_phase === 1'b1) begin
      if (checking && !reset_seen) check_responses();
      count_handshakes();
      if (checking && !reset_seen) begin
        if (held_bvalid && (!axi_bvalid || axi_bresp != held_bresp)) fail("write response withdrawn or changed");
        if (held_rvalid && (!axi_rvalid || axi_rresp != held_rresp || axi_rdata != held_rdata)) begin
          fail("read data withdrawn or changed");
        end
      end
      held_bvalid = axi_bvalid && !axi_bready;
      held_rvalid = axi_rvalid && !axi_rready;
      held_bresp = axi_bresp;
      held_rresp = axi_rresp;
      held_rdata = axi_rdata;
      pin_at_previous_edge = pin_at_edge;
      pin_at_edge = rst_cfg_n;
      @(negedge clk_core);
      #0.002;
      reset_seen = !pin_at_previous_edge;
      check_reset_outputs();
    end
  end

endmodule
