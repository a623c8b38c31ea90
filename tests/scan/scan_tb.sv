// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  // one 25 MHz clock on every clock port
  localparam real PERIOD = 40.0;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // The three clock ports get the clock at steps of 5 ns, core, AXI and pixel clock in this order for
  // the first half of the shift and the other way round for the second, so that every step between
  // clock trees is tried both ways. A step from an early to a late tree shifts right only through a
  // lockup latch of the right phase.
  localparam real SKEW = 5.0;
  logic clk_middle;
  logic clk_late;
  bit   core_first = 1'b1;
  wire  core_clock = core_first ? clk : clk_late;
  wire  pix_clock  = core_first ? clk_late : clk;

  initial begin
    clk_middle = 1'b0;
    clk_late   = 1'b0;
  end
  always @(clk) clk_middle <= #(SKEW) clk;
  always @(clk) clk_late <= #(2.0 * SKEW) clk;

  logic [1:0]  axi_bresp;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [63:0] res_data;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic        axi_arready;
  logic        axi_rvalid;
  logic        res_valid;

  vdet dut (
    .core_clk        (core_clock),
    .core_rst_n      (1'b1),
    .pix_clk         (pix_clock),
    .pix_rst_n       (1'b1),
    .pix_valid       (1'b0),
    .pix_data        (8'd0),
    .pix_line_start  (1'b0),
    .pix_frame_start (1'b0),
    .axi_clk         (clk_middle),
    .axi_rst_n       (1'b1),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      (8'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_araddr      (8'd0),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b0),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .res_valid       (res_valid),
    .res_ready       (1'b0),
    .res_data        (res_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  logic        task_credit;
  logic        ls_req_valid;
  logic [5:0]  ls_req_slot;
  logic [5:0]  ls_req_word;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        cl_ack;
  logic        idle;

  vdet_engine dut (
    .core_clk        (clk),
    .core_rst_n      (1'b1),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .task_valid      (1'b0),
    .task_data       (34'd0),
    .task_credit     (task_credit),
    .ls_req_valid    (ls_req_valid),
    .ls_req_slot     (ls_req_slot),
    .ls_req_word     (ls_req_word),
    .ls_credit       (1'b0),
    .ls_rd_valid     (1'b0),
    .ls_rd_data      (64'd0),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_credit      (1'b0),
    .cl_valid        (1'b0),
    .cl_addr         (9'd0),
    .cl_data         (64'd0),
    .cl_ack          (cl_ack),
    .cfg_cascade_len (10'd0),
    .cfg_sym_max     (20'd0),
    .idle            (idle)
  );
`endif

  int   length [CHAINS];
  bit   inverted [CHAINS];
  bit   stream [CHAINS][$];
  int   compared [CHAINS][3];
  int   mismatched [CHAINS][3];
  int   first_mismatch [CHAINS];
  int   passed;
  int   failed;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  task automatic check(input bit ok, input string name, input string detail);
    if (ok) passed++;
    else failed++;
    $display("CHECK %s %s %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  // Read the traced chains: chain, length, inverted, flops, latches
  task automatic read_chains(input string path);
    int    file;
    string line;
    int    chain;
    int    cycles;
    int    odd;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open %s", path);
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d", chain, cycles, odd) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain]   = cycles;
        inverted[chain] = odd[0];
      end
    end
    $fclose(file);
  endtask

  initial begin
    string       chains_file;
    int          longest;
    int          cycles;
    logic [31:0] state;

    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c]         = 0;
      inverted[c]       = 1'b0;
      first_mismatch[c] = -1;
      for (int p = 0; p < 3; p++) begin
        compared[c][p]   = 0;
        mismatched[c][p] = 0;
      end
    end
    if (!$value$plusargs("chains=%s", chains_file)) chains_file = "chains.txt";
    read_chains(chains_file);

    // Draw three chain lengths of pseudo-random bits for every chain
    longest = 0;
    for (int c = 0; c < CHAINS; c++) if (length[c] > longest) longest = length[c];
    cycles = 3 * longest;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1234_5678 ^ (32'(c + 1) * 32'h9e37_79b9);
      for (int t = 0; t < cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[c].push_back(state[7]);
      end
    end
    $display("scan: %0d chains, longest %0d, %0d shift cycles at %0.0f ns", CHAINS, longest, cycles, PERIOD);
`ifdef SCAN_TOP
    $display("scan: clocks core, AXI, pixel, %0.0f ns apart", SKEW);
`endif

    // Shift with the resets held inactive at the ports
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int pattern;
        if (length[c] == 0 || t < length[c]) continue;
        // Two patterns, then the rest of the stream for a chain shorter than the longest
        pattern = (t - length[c]) / length[c];
        if (pattern > 2) pattern = 2;
        compared[c][pattern]++;
        if (scan_out[c] !== (stream[c][t - length[c]] ^ inverted[c])) begin
          mismatched[c][pattern]++;
          if (first_mismatch[c] < 0) first_mismatch[c] = t;
        end
      end
      for (int c = 0; c < CHAINS; c++) scan_in[c] = stream[c][t];
`ifdef SCAN_TOP
      // Swap the order while every clock is low
      if (t == cycles / 2) begin
        #(2.0 * SKEW + 1.0);
        core_first = 1'b0;
        $display("scan: shift cycle %0d: clocks now pixel, AXI, core, %0.0f ns apart", t, SKEW);
      end
`endif
      if (t % 2000 == 0) $display("scan: shift cycle %0d of %0d", t, cycles);
    end

    // One verdict a chain, both patterns and the rest in full
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        check(1'b0, $sformatf("chain_%0d", c), "has no traced length, not shifted");
        continue;
      end
      check(mismatched[c][0] == 0 && mismatched[c][1] == 0 && mismatched[c][2] == 0 &&
            compared[c][0] == length[c] && compared[c][1] == length[c] &&
            compared[c][2] == cycles - 3 * length[c], $sformatf("chain_%0d", c),
            $sformatf("length %0d: first pattern %0d/%0d bits wrong, second %0d/%0d, rest %0d/%0d%s", length[c],
                      mismatched[c][0], compared[c][0], mismatched[c][1], compared[c][1], mismatched[c][2],
                      compared[c][2],
                      first_mismatch[c] < 0 ? "" : $sformatf(", first at shift %0d", first_mismatch[c])));
    end
    $display("CHECKS %0d", passed + failed);
    $display("BENCH DONE");
    $finish;
  end

endmodule
