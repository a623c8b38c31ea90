// AXI4-Lite master

`timescale 1ns/1ps

module vdet_axi_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int  TIMEOUT_CYCLES = 4000;
  localparam real SKEW           = 1.0;

  // write orders
  localparam int TOGETHER = 0;
  localparam int AW_FIRST = 1;
  localparam int W_FIRST  = 2;

  int          errors;
  int          ready_delay;
  bit          hold_ready;
  bit          hold_write_ready;
  bit          offered;
  logic [31:0] offered_data;
  bit          immediate;
  bit          write_taken;
  bit          aborted;
  realtime     address_time;
  logic [31:0] random_state;

  initial begin
    errors       = 0;
    ready_delay  = 2;
    hold_ready   = 1'b0;
    hold_write_ready = 1'b0;
    offered      = 1'b0;
    offered_data = '0;
    immediate    = 1'b0;
    write_taken  = 1'b0;
    aborted      = 1'b0;
    address_time = 0.0;
    random_state = 32'h2545_f491;
    awvalid      = 1'b0;
    awaddr       = '0;
    wvalid       = 1'b0;
    wdata        = '0;
    wstrb        = '0;
    bready       = 1'b0;
    arvalid      = 1'b0;
    araddr       = '0;
    rready       = 1'b0;
  end

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  task automatic seed(input int value);
    random_state = 32'h2545_f491 ^ value;
    if (random_state == 0) random_state = 1;
  endtask

  task automatic report(input string text);
    errors++;
    if (errors <= 20) $display("vdet_tb: error: AXI %s at %0.3f ns", text, $realtime);
  endtask

  // end the run when the slave stops answering, since every later step would only time out
  task automatic give_up(input string text);
    report(text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // drop every handshake signal when the AXI reset cuts a transfer
  task automatic abandon();
    awvalid     = 1'b0;
    wvalid      = 1'b0;
    arvalid     = 1'b0;
    bready      = 1'b0;
    rready      = 1'b0;
    aborted     = 1'b1;
    write_taken = 1'b0;
  endtask

  // fill the buses with noise while no transfer is offered
  task automatic scramble();
    awaddr = 8'(random_below(256));
    araddr = 8'(random_below(256));
    wdata  = 32'(random_below(32'h7fff_ffff));
    wstrb  = 4'(random_below(16));
  endtask

  // slave outputs as the rising edge samples them
  logic        rst_n_seen;
  logic        awready_seen;
  logic        wready_seen;
  logic        bvalid_seen;
  logic [1:0]  bresp_seen;
  logic        arready_seen;
  logic        rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0]  rresp_seen;
  realtime     edge_time;

  always @(posedge clk) begin
    rst_n_seen   = rst_n;
    awready_seen = awready;
    wready_seen  = wready;
    bvalid_seen  = bvalid;
    bresp_seen   = bresp;
    arready_seen = arready;
    rvalid_seen  = rvalid;
    rdata_seen   = rdata;
    rresp_seen   = rresp;
    edge_time    = $realtime;
  end

  // move to just after the next rising edge, where inputs change without racing the slave's clock tree
  task automatic tick();
    @(posedge clk);
    #(SKEW);
  endtask

  // start the next transfer at once instead of after the next edge, which is safe only away from an edge
  task automatic begin_transfer();
    if (immediate) immediate = 1'b0;
    else tick();
  endtask

  task automatic do_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          input int order, output logic [1:0] resp);
    int cycles;
    int aw_wait;
    int w_wait;
    int ready_wait;
    bit aw_done;
    bit w_done;

    aw_wait     = (order == W_FIRST) ? 1 + random_below(4) : 0;
    w_wait      = (order == AW_FIRST) ? 1 + random_below(4) : 0;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    cycles      = 0;
    resp        = 2'b11;
    aborted     = 1'b0;
    write_taken = 1'b0;
    begin_transfer();

    // offer address and data in the requested order
    while (!(aw_done && w_done)) begin
      if (!aw_done && aw_wait == 0) begin
        awvalid = 1'b1;
        awaddr  = addr;
      end
      if (!w_done && w_wait == 0) begin
        wvalid = 1'b1;
        wdata  = data;
        wstrb  = strb;
      end
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      tick();
      if (!rst_n_seen) begin
        abandon();
        return;
      end
      if (awvalid && awready_seen) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (wvalid && wready_seen) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      if (++cycles > TIMEOUT_CYCLES) give_up($sformatf("write to 0x%02x never accepted", addr));
    end
    write_taken = 1'b1;

    // take the response after a random delay, or keep bready low while hold_write_ready is set
    ready_wait = random_below(ready_delay + 1);
    cycles = 0;
    forever begin
      if (ready_wait > 0) ready_wait--;
      else if (!hold_write_ready) bready = 1'b1;
      tick();
      if (!rst_n_seen) begin
        abandon();
        return;
      end
      if (bready && bvalid_seen) begin
        resp   = bresp_seen;
        bready = 1'b0;
        break;
      end
      if (++cycles > TIMEOUT_CYCLES) give_up($sformatf("no write response from 0x%02x", addr));
    end
    write_taken = 1'b0;
    if ($isunknown(resp)) report($sformatf("write response to 0x%02x is unknown", addr));
  endtask

  task automatic do_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int cycles;
    int ready_wait;

    data    = '0;
    resp    = 2'b11;
    aborted = 1'b0;
    offered = 1'b0;
    cycles  = 0;
    begin_transfer();
    arvalid = 1'b1;
    araddr  = addr;

    // wait for the address to be taken
    forever begin
      tick();
      if (!rst_n_seen) begin
        abandon();
        return;
      end
      if (arready_seen) begin
        address_time = edge_time;
        arvalid = 1'b0;
        break;
      end
      if (++cycles > TIMEOUT_CYCLES) give_up($sformatf("read of 0x%02x never accepted", addr));
    end

    // take the data after a random delay, or keep rready low while hold_ready is set
    ready_wait = random_below(ready_delay + 1);
    cycles = 0;
    forever begin
      if (ready_wait > 0) ready_wait--;
      else if (!hold_ready) rready = 1'b1;
      tick();
      if (!rst_n_seen) begin
        abandon();
        return;
      end
      if (rvalid_seen && !offered) begin
        offered      = 1'b1;
        offered_data = rdata_seen;
      end
      if (rready && rvalid_seen) begin
        data   = rdata_seen;
        resp   = rresp_seen;
        rready = 1'b0;
        break;
      end
      if (++cycles > TIMEOUT_CYCLES) give_up($sformatf("no read data from 0x%02x", addr));
    end
    if ($isunknown({data, resp})) report($sformatf("read of 0x%02x returned unknown bits", addr));
  endtask

  // read and write one address with all three requests in the same cycle
  task automatic do_read_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               output logic [31:0] read_data, output logic [1:0] read_resp,
                               output logic [1:0] write_resp);
    int cycles;
    bit r_done;
    bit b_done;

    read_data  = '0;
    read_resp  = 2'b11;
    write_resp = 2'b11;
    aborted    = 1'b0;
    r_done     = 1'b0;
    b_done     = 1'b0;
    cycles     = 0;
    begin_transfer();
    arvalid = 1'b1;
    araddr  = addr;
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strb;
    rready  = 1'b1;
    bready  = 1'b1;

    while (!(r_done && b_done)) begin
      tick();
      if (!rst_n_seen) begin
        abandon();
        return;
      end
      if (arvalid && arready_seen) begin
        address_time = edge_time;
        arvalid = 1'b0;
      end
      if (awvalid && awready_seen) awvalid = 1'b0;
      if (wvalid && wready_seen) wvalid = 1'b0;
      if (rready && rvalid_seen) begin
        r_done    = 1'b1;
        read_data = rdata_seen;
        read_resp = rresp_seen;
        rready    = 1'b0;
      end
      if (bready && bvalid_seen) begin
        b_done     = 1'b1;
        write_resp = bresp_seen;
        bready     = 1'b0;
      end
      if (++cycles > TIMEOUT_CYCLES) give_up($sformatf("read and write of 0x%02x did not finish", addr));
    end
  endtask

  // offer a write for a few cycles while the AXI reset is low, then withdraw it
  task automatic offer_in_reset(input logic [7:0] addr, input logic [31:0] data, input int cycles,
                                output bit answered);
    answered = 1'b0;
    tick();
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = 4'hf;
    bready  = 1'b1;
    repeat (cycles) begin
      tick();
      if (bvalid_seen) answered = 1'b1;
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
  endtask

  // one process runs every transfer, so the protocol code exists once
  localparam int WRITE      = 0;
  localparam int READ       = 1;
  localparam int READ_WRITE = 2;

  bit          pending;
  int          kind;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic [3:0]  request_strb;
  int          request_order;
  logic [31:0] result_data;
  logic [1:0]  result_read;
  logic [1:0]  result_write;

  initial begin
    pending = 1'b0;
    forever begin
      wait (pending);
      case (kind)
        WRITE: do_write(request_addr, request_data, request_strb, request_order, result_write);
        READ:  do_read(request_addr, result_data, result_read);
        default: do_read_write(request_addr, request_data, request_strb, result_data, result_read, result_write);
      endcase
      pending = 1'b0;
    end
  end

  task automatic write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int order, output logic [1:0] resp);
    request_addr  = addr;
    request_data  = data;
    request_strb  = strb;
    request_order = order;
    kind          = WRITE;
    pending       = 1'b1;
    wait (!pending);
    resp = result_write;
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    request_addr = addr;
    kind         = READ;
    pending      = 1'b1;
    wait (!pending);
    data = result_data;
    resp = result_read;
  endtask

  task automatic read_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [31:0] read_data, output logic [1:0] read_resp,
                            output logic [1:0] write_resp);
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    kind         = READ_WRITE;
    pending      = 1'b1;
    wait (!pending);
    read_data  = result_data;
    read_resp  = result_read;
    write_resp = result_write;
  endtask

endmodule
