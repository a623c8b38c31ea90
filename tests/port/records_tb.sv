// Record harness for the port check

`timescale 1ns/1ps

module records_tb;

  localparam real CORE_PERIOD = 8.417;
  localparam real PIX_PERIOD  = 33.67;
  localparam real SKEW        = 1.0;

  localparam int TIMEOUT_CYCLES = 4000;
  localparam int STREAM_DEPTH   = 1 << 17;
  localparam int QUIET_CYCLES   = 4000;
  localparam int DRAIN_LIMIT    = 400000;

  localparam logic [11:0] EMPTY = 12'hfff;

  // registers
  localparam logic [7:0] CTRL           = 8'h04;
  localparam logic [7:0] STATUS         = 8'h08;
  localparam logic [7:0] DARK_THRESH    = 8'h0c;
  localparam logic [7:0] EDGE_THRESH    = 8'h10;
  localparam logic [7:0] SYM_MAX        = 8'h14;
  localparam logic [7:0] CASCADE_LEN    = 8'h18;
  localparam logic [7:0] FRAMES         = 8'h20;
  localparam logic [7:0] BOXES_PROPOSED = 8'h28;
  localparam logic [7:0] BOXES_DROPPED  = 8'h2c;
  localparam logic [7:0] BOXES_STALE    = 8'h30;
  localparam logic [7:0] RECORDS        = 8'h34;
  localparam logic [7:0] CASCADE_ADDR   = 8'h40;
  localparam logic [7:0] CASCADE_LO     = 8'h44;
  localparam logic [7:0] CASCADE_HI     = 8'h48;

  logic        core_clk;
  logic        axi_clk;
  logic        pix_clk;
  logic        core_rst_n;
  logic        pix_rst_n;
  logic        axi_rst_n;
  logic        pix_valid;
  logic [7:0]  pix_data;
  logic        pix_line_start;
  logic        pix_frame_start;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [7:0]  axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [7:0]  axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  vdet dut (.*);

  // Parameters of the kit's macro models, such as their access messages
`ifdef MACRO_PARAMS
  `include "macro_params.svh"
`endif

  string       case_folder;
  logic [31:0] regs [4];
  logic [63:0] cascade [512];
  logic [11:0] stream [STREAM_DEPTH];
  int          stream_length;
  int          records;
  int          errors;
  longint      core_cycle;
  longint      last_record_cycle;
  bit          started;

  // core_clk and axi_clk from one process, so that every axi_clk rise meets a core_clk rise
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    pix_clk = 1'b0;
    #(3.71);
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  // Print every record as it is taken
  always @(posedge core_clk) begin
    core_cycle++;
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      $display("RECORD %016x", res_data);
      records++;
      last_record_cycle = core_cycle;
      if (records % 100 == 0) $display("records: %0d records at %0.1f us", records, $realtime / 1000.0);
    end else if (started && res_valid !== 1'b0 && res_valid !== 1'b1) begin
      errors++;
      $display("records: error: res_valid is %b at %0.1f ns", res_valid, $realtime);
    end
  end

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    axi_awaddr  = '0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_araddr  = '0;
  endtask

  task automatic give_up(input string text);
    $display("records: error: %s at %0.1f ns", text, $realtime);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    int cycles;
    aw_done = 1'b0;
    w_done  = 1'b0;
    cycles  = 0;
    @(posedge axi_clk);
    #(SKEW);
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    axi_bready  = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (axi_awready === 1'b1) aw_done = 1'b1;
      if (axi_wready === 1'b1) w_done = 1'b1;
      #(SKEW);
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
      if (++cycles > TIMEOUT_CYCLES) give_up($sformatf("write to 0x%02x never accepted", addr));
    end
    forever begin
      @(posedge axi_clk);
      if (axi_bvalid === 1'b1) break;
      if (++cycles > TIMEOUT_CYCLES) give_up($sformatf("no write response from 0x%02x", addr));
    end
    if (axi_bresp !== 2'b00) begin
      errors++;
      $display("records: error: write to 0x%02x answered %b", addr, axi_bresp);
    end
    #(SKEW);
    axi_idle();
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    int cycles;
    cycles = 0;
    @(posedge axi_clk);
    #(SKEW);
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    forever begin
      @(posedge axi_clk);
      if (axi_arready === 1'b1) break;
      if (++cycles > TIMEOUT_CYCLES) give_up($sformatf("read of 0x%02x never accepted", addr));
    end
    #(SKEW);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axi_rvalid === 1'b1) break;
      if (++cycles > TIMEOUT_CYCLES) give_up($sformatf("no read data from 0x%02x", addr));
    end
    data = axi_rdata;
    if (axi_rresp !== 2'b00 || $isunknown(data)) begin
      errors++;
      $display("records: error: read of 0x%02x gave 0x%08x, response %b", addr, data, axi_rresp);
    end
    #(SKEW);
    axi_idle();
  endtask

  task automatic print_counter(input logic [7:0] addr, input string name);
    logic [31:0] value;
    axi_read(addr, value);
    $display("COUNTER %s %0d", name, value);
  endtask

  // Play the case's pixel stream, one entry each pix_clk cycle
  task automatic play_stream();
    for (int i = 0; i < stream_length; i++) begin
      @(posedge pix_clk);
      #(SKEW);
      pix_valid       = !stream[i][10];
      pix_frame_start = !stream[i][10] && stream[i][9];
      pix_line_start  = !stream[i][10] && stream[i][8];
      pix_data        = stream[i][10] ? 8'h00 : stream[i][7:0];
      if (i % 8000 == 0) $display("records: pixel entry %0d of %0d at %0.1f us", i, stream_length, $realtime / 1000.0);
    end
    @(posedge pix_clk);
    #(SKEW);
    pix_valid       = 1'b0;
    pix_frame_start = 1'b0;
    pix_line_start  = 1'b0;
  endtask

  initial begin
    logic [31:0] status;
    int          polls;

    records           = 0;
    errors            = 0;
    core_cycle        = 0;
    last_record_cycle = 0;
    started           = 1'b0;
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "tests/cases/workload";

    // Load the case
    for (int i = 0; i < STREAM_DEPTH; i++) stream[i] = EMPTY;
    for (int i = 0; i < 4; i++) regs[i] = 'x;
    $readmemh({case_folder, "/regs.hex"}, regs);
    $readmemh({case_folder, "/cascade.hex"}, cascade);
    $readmemh({case_folder, "/pixels.hex"}, stream);
    stream_length = 0;
    while (stream_length < STREAM_DEPTH && stream[stream_length] != EMPTY) stream_length++;
    if (stream_length == 0 || $isunknown({regs[0], regs[1], regs[2], regs[3]}) || $isunknown(cascade[511]))
      give_up({"case ", case_folder, " is incomplete"});
    $display("records: case %s, %0d pixel entries, CASCADE_LEN %0d", case_folder, stream_length, regs[3]);

    // Reset every domain
    core_rst_n      = 1'b0;
    pix_rst_n       = 1'b0;
    axi_rst_n       = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    res_ready       = 1'b1;
    pix_valid       = 1'b0;
    pix_data        = '0;
    pix_line_start  = 1'b0;
    pix_frame_start = 1'b0;
    axi_idle();
    repeat (48) @(posedge core_clk);
    #(CORE_PERIOD / 2.0);
    core_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    axi_rst_n  = 1'b1;
    repeat (16) @(posedge core_clk);
    started = 1'b1;
    $display("records: out of reset at %0.1f us", $realtime / 1000.0);

    // Registers and cascade
    axi_write(DARK_THRESH, regs[0]);
    axi_write(EDGE_THRESH, regs[1]);
    axi_write(SYM_MAX, regs[2]);
    axi_write(CASCADE_LEN, regs[3]);
    for (int i = 0; i < 512; i++) begin
      axi_write(CASCADE_ADDR, 32'(i));
      axi_write(CASCADE_LO, cascade[i][31:0]);
      axi_write(CASCADE_HI, cascade[i][63:32]);
    end
    $display("records: cascade loaded at %0.1f us", $realtime / 1000.0);
    axi_write(CTRL, 32'd1);

    // Stream the case and wait until nothing is in flight
    play_stream();
    $display("records: stream ended at %0.1f us, %0d records so far", $realtime / 1000.0, records);
    polls = 0;
    forever begin
      repeat (200) @(posedge axi_clk);
      axi_read(STATUS, status);
      if (status[1] === 1'b0) break;
      if (++polls * 200 > DRAIN_LIMIT) give_up("STATUS.busy never cleared");
    end
    while (core_cycle - last_record_cycle < QUIET_CYCLES) @(posedge core_clk);

    print_counter(FRAMES, "FRAMES");
    print_counter(BOXES_PROPOSED, "BOXES_PROPOSED");
    print_counter(BOXES_DROPPED, "BOXES_DROPPED");
    print_counter(BOXES_STALE, "BOXES_STALE");
    print_counter(RECORDS, "RECORDS");
    $display("RECORDS %0d", records);
    $display("records: done at %0.1f us, %0d errors", $realtime / 1000.0, errors);
    if (errors == 0) $display("BENCH DONE");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
