// Kit wrapper equivalence bench

`timescale 1ns/1ps

module tb;

  localparam int TRAFFIC_CYCLES = 4000;
  localparam int DEPTH          = 512;

  logic clk = 1'b0;
  logic rst_n;
  int   errors = 0;
  int   checks = 0;
  int   reads = 0;

  always #5 clk = ~clk;

  // report a mismatch
  task automatic mismatch(input string what);
    errors++;
    if (errors <= 20) begin
      $error("%0t: %s", $time, what);
    end
  endtask

  // pick a word near the recent ones half of the time, so reads hit fresh writes
  function automatic logic [8:0] pick_address(input logic [8:0] base);
    return ($urandom_range(1) == 0) ? base + 9'($urandom_range(15)) : 9'($urandom_range(DEPTH - 1));
  endfunction

  // single port, 512x64

  logic        single64_en = 1'b0;
  logic        single64_we = 1'b0;
  logic [8:0]  single64_addr = '0;
  logic [63:0] single64_wdata = '0;
  logic [63:0] single64_rdata_sky130;
  logic [63:0] single64_rdata_ihp;
  logic [63:0] single64_model [DEPTH];
  logic [63:0] single64_stage;
  logic        single64_stage_valid = 1'b0;
  logic [63:0] single64_expect;
  logic        single64_loaded = 1'b0;

  sky130_vd_sram_1p_512x64 u_single64_sky130 (
    .clk   (clk),
    .en    (single64_en),
    .we    (single64_we),
    .addr  (single64_addr),
    .wdata (single64_wdata),
    .rdata (single64_rdata_sky130)
  );

  ihp_vd_sram_1p_512x64 u_single64_ihp (
    .clk   (clk),
    .en    (single64_en),
    .we    (single64_we),
    .addr  (single64_addr),
    .wdata (single64_wdata),
    .rdata (single64_rdata_ihp)
  );

  // model the read pipeline
  always @(posedge clk) begin
    if (single64_stage_valid) begin
      single64_expect <= single64_stage;
      single64_loaded <= 1'b1;
    end
    single64_stage_valid <= single64_en && !single64_we;
    if (single64_en && !single64_we) begin
      single64_stage <= single64_model[single64_addr];
    end
    if (single64_en && single64_we) begin
      single64_model[single64_addr] <= single64_wdata;
    end
  end

  // single port, 512x16

  logic        single16_en = 1'b0;
  logic        single16_we = 1'b0;
  logic [8:0]  single16_addr = '0;
  logic [15:0] single16_wdata = '0;
  logic [15:0] single16_rdata_sky130;
  logic [15:0] single16_rdata_ihp;
  logic [15:0] single16_model [DEPTH];
  logic [15:0] single16_stage;
  logic        single16_stage_valid = 1'b0;
  logic [15:0] single16_expect;
  logic        single16_loaded = 1'b0;

  sky130_vd_sram_1p_512x16 u_single16_sky130 (
    .clk   (clk),
    .en    (single16_en),
    .we    (single16_we),
    .addr  (single16_addr),
    .wdata (single16_wdata),
    .rdata (single16_rdata_sky130)
  );

  ihp_vd_sram_1p_512x16 u_single16_ihp (
    .clk   (clk),
    .en    (single16_en),
    .we    (single16_we),
    .addr  (single16_addr),
    .wdata (single16_wdata),
    .rdata (single16_rdata_ihp)
  );

  // model the read pipeline
  always @(posedge clk) begin
    if (single16_stage_valid) begin
      single16_expect <= single16_stage;
      single16_loaded <= 1'b1;
    end
    single16_stage_valid <= single16_en && !single16_we;
    if (single16_en && !single16_we) begin
      single16_stage <= single16_model[single16_addr];
    end
    if (single16_en && single16_we) begin
      single16_model[single16_addr] <= single16_wdata;
    end
  end

  // two port, 512x32

  logic        dual_a_en = 1'b0;
  logic        dual_a_we = 1'b0;
  logic [8:0]  dual_a_addr = '0;
  logic [31:0] dual_a_wdata = '0;
  logic        dual_b_en = 1'b0;
  logic [8:0]  dual_b_addr = '0;
  logic [31:0] dual_a_rdata_sky130;
  logic [31:0] dual_a_rdata_ihp;
  logic [31:0] dual_b_rdata_sky130;
  logic [31:0] dual_b_rdata_ihp;
  logic [31:0] dual_model [DEPTH];
  logic [31:0] dual_a_stage;
  logic [31:0] dual_b_stage;
  logic        dual_a_stage_valid = 1'b0;
  logic        dual_b_stage_valid = 1'b0;
  logic [31:0] dual_a_expect;
  logic [31:0] dual_b_expect;
  logic        dual_a_loaded = 1'b0;
  logic        dual_b_loaded = 1'b0;

  sky130_vd_sram_2p_512x32 u_dual_sky130 (
    .clk     (clk),
    .a_en    (dual_a_en),
    .a_we    (dual_a_we),
    .a_addr  (dual_a_addr),
    .a_wdata (dual_a_wdata),
    .a_rdata (dual_a_rdata_sky130),
    .b_en    (dual_b_en),
    .b_addr  (dual_b_addr),
    .b_rdata (dual_b_rdata_sky130)
  );

  ihp_vd_sram_2p_512x32 u_dual_ihp (
    .clk     (clk),
    .a_en    (dual_a_en),
    .a_we    (dual_a_we),
    .a_addr  (dual_a_addr),
    .a_wdata (dual_a_wdata),
    .a_rdata (dual_a_rdata_ihp),
    .b_en    (dual_b_en),
    .b_addr  (dual_b_addr),
    .b_rdata (dual_b_rdata_ihp)
  );

  // model both read pipelines
  always @(posedge clk) begin
    if (dual_a_stage_valid) begin
      dual_a_expect <= dual_a_stage;
      dual_a_loaded <= 1'b1;
    end
    if (dual_b_stage_valid) begin
      dual_b_expect <= dual_b_stage;
      dual_b_loaded <= 1'b1;
    end
    dual_a_stage_valid <= dual_a_en && !dual_a_we;
    dual_b_stage_valid <= dual_b_en;
    if (dual_a_en && !dual_a_we) begin
      dual_a_stage <= dual_model[dual_a_addr];
    end
    if (dual_b_en) begin
      dual_b_stage <= dual_model[dual_b_addr];
    end
    if (dual_a_en && dual_a_we) begin
      dual_model[dual_a_addr] <= dual_a_wdata;
    end
  end

  // clock gate

  logic gate_en = 1'b0;
  logic gate_test_en = 1'b0;
  logic gclk_sky130;
  logic gclk_ihp;
  logic gate_open;
  int   gclk_edges_sky130 = 0;
  int   gclk_edges_ihp = 0;
  int   gclk_edges_expected = 0;

  sky130_vd_clock_gate u_gate_sky130 (
    .clk     (clk),
    .en      (gate_en),
    .test_en (gate_test_en),
    .gclk    (gclk_sky130)
  );

  ihp_vd_clock_gate u_gate_ihp (
    .clk     (clk),
    .en      (gate_en),
    .test_en (gate_test_en),
    .gclk    (gclk_ihp)
  );

  always @(posedge gclk_sky130) gclk_edges_sky130++;
  always @(posedge gclk_ihp) gclk_edges_ihp++;

  // sample the enable as the latch closes
  always @(posedge clk) begin
    gate_open = gate_en || gate_test_en;
    if (gate_open) begin
      gclk_edges_expected++;
    end
  end

  // synchronizers

  logic sync_d = 1'b0;
  logic sync2_q;
  logic sync3_q;
  logic [3:0] sync_history = '0;
  int         sync_cycles = 0;

  vd_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync2_q)
  );

  vd_sync #(.STAGES(3), .RESET_VALUE(1'b1)) u_sync3 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync3_q)
  );

  always @(posedge clk) begin
    sync_history <= {sync_history[2:0], sync_d};
    sync_cycles <= rst_n ? sync_cycles + 1 : 0;
  end

  // checks, mid-cycle while the clock is low

  always @(negedge clk) begin
    #1;
    checks++;

    if (single64_loaded) begin
      if (single64_rdata_sky130 !== single64_rdata_ihp) begin
        mismatch($sformatf("512x64 rdata sky130 %h ihp %h", single64_rdata_sky130, single64_rdata_ihp));
      end
      if (single64_rdata_ihp !== single64_expect) begin
        mismatch($sformatf("512x64 rdata %h expected %h", single64_rdata_ihp, single64_expect));
      end
    end

    if (single16_loaded) begin
      if (single16_rdata_sky130 !== single16_rdata_ihp) begin
        mismatch($sformatf("512x16 rdata sky130 %h ihp %h", single16_rdata_sky130, single16_rdata_ihp));
      end
      if (single16_rdata_ihp !== single16_expect) begin
        mismatch($sformatf("512x16 rdata %h expected %h", single16_rdata_ihp, single16_expect));
      end
    end

    if (dual_a_loaded) begin
      if (dual_a_rdata_sky130 !== dual_a_rdata_ihp) begin
        mismatch($sformatf("512x32 a_rdata sky130 %h ihp %h", dual_a_rdata_sky130, dual_a_rdata_ihp));
      end
      if (dual_a_rdata_ihp !== dual_a_expect) begin
        mismatch($sformatf("512x32 a_rdata %h expected %h", dual_a_rdata_ihp, dual_a_expect));
      end
    end

    if (dual_b_loaded) begin
      if (dual_b_rdata_sky130 !== dual_b_rdata_ihp) begin
        mismatch($sformatf("512x32 b_rdata sky130 %h ihp %h", dual_b_rdata_sky130, dual_b_rdata_ihp));
      end
      if (dual_b_rdata_ihp !== dual_b_expect) begin
        mismatch($sformatf("512x32 b_rdata %h expected %h", dual_b_rdata_ihp, dual_b_expect));
      end
    end

    if (gclk_sky130 !== 1'b0 || gclk_ihp !== 1'b0) begin
      mismatch($sformatf("gclk high while clk is low: sky130 %b ihp %b", gclk_sky130, gclk_ihp));
    end
    if (gclk_edges_sky130 != gclk_edges_expected || gclk_edges_ihp != gclk_edges_expected) begin
      mismatch($sformatf("gclk edges sky130 %0d ihp %0d expected %0d",
                         gclk_edges_sky130, gclk_edges_ihp, gclk_edges_expected));
    end

    if (rst_n === 1'b1 && sync_cycles >= 3) begin
      if (sync2_q !== sync_history[1] || sync3_q !== sync_history[2]) begin
        mismatch($sformatf("sync q %b %b expected %b %b", sync2_q, sync3_q, sync_history[1], sync_history[2]));
      end
    end else if (rst_n === 1'b0 && (sync2_q !== 1'b0 || sync3_q !== 1'b1)) begin
      mismatch($sformatf("sync q %b %b during reset", sync2_q, sync3_q));
    end
  end

  // gate output follows the clock in the high phase
  always @(posedge clk) begin
    #1;
    if (gclk_sky130 !== gate_open || gclk_ihp !== gate_open) begin
      mismatch($sformatf("gclk sky130 %b ihp %b expected %b", gclk_sky130, gclk_ihp, gate_open));
    end
  end

  // stimulus

  logic [8:0] recent = '0;

  // move the gate enables in the low phase too, where the latch is open
  always @(negedge clk) begin
    #2;
    if ($urandom_range(3) == 0) begin
      gate_en = 1'($urandom);
    end
  end

  initial begin
    rst_n = 1'b0;
    $display("wrappers: reset");
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // fill every word so that reads return known data
    $display("wrappers: filling %0d words", DEPTH);
    for (int address = 0; address < DEPTH; address++) begin
      @(posedge clk);
      #2;
      single64_en = 1'b1;
      single64_we = 1'b1;
      single64_addr = 9'(address);
      single64_wdata = {$urandom, $urandom};
      single16_en = 1'b1;
      single16_we = 1'b1;
      single16_addr = 9'(address);
      single16_wdata = 16'($urandom);
      dual_a_en = 1'b1;
      dual_a_we = 1'b1;
      dual_a_addr = 9'(address);
      dual_a_wdata = $urandom;
      sync_d = 1'($urandom);
    end

    $display("wrappers: %0d cycles of random traffic", TRAFFIC_CYCLES);
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(posedge clk);
      #2;
      if ($urandom_range(63) == 0) begin
        recent = 9'($urandom);
      end

      single64_en = ($urandom_range(3) != 0);
      single64_we = ($urandom_range(2) == 0);
      single64_addr = pick_address(recent);
      single64_wdata = {$urandom, $urandom};

      single16_en = ($urandom_range(3) != 0);
      single16_we = ($urandom_range(2) == 0);
      single16_addr = pick_address(recent);
      single16_wdata = 16'($urandom);

      dual_a_en = ($urandom_range(3) != 0);
      dual_a_we = ($urandom_range(1) == 0);
      dual_a_addr = pick_address(recent);
      dual_a_wdata = $urandom;
      dual_b_en = ($urandom_range(3) != 0);
      dual_b_addr = pick_address(recent);
      if (dual_a_en && dual_a_we && dual_b_en && dual_a_addr == dual_b_addr) begin
        dual_b_addr = dual_b_addr ^ 9'd1;
      end

      gate_en = 1'($urandom);
      gate_test_en = ($urandom_range(7) == 0);
      sync_d = 1'($urandom);

      reads += int'(single64_en && !single64_we) + int'(single16_en && !single16_we);
      reads += int'(dual_a_en && !dual_a_we) + int'(dual_b_en);
    end

    @(posedge clk);
    #2;
    single64_en = 1'b0;
    single16_en = 1'b0;
    dual_a_en = 1'b0;
    dual_b_en = 1'b0;
    repeat (4) @(posedge clk);

    $display("wrappers: %0d reads, %0d gated clock edges, %0d cycles checked", reads, gclk_edges_expected, checks);
    if (errors == 0 && single64_loaded && single16_loaded && dual_a_loaded && dual_b_loaded) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
