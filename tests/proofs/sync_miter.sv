// Reset synchronizer against a mutated copy

module sync_miter (
  input logic rst_n,
  input logic d
);

  logic clk;
  logic gold_q;
  logic mutant_q;

  proof_clock u_clock (.clk(clk));

  vd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) gold (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (gold_q)
  );

  vd_sync_mutant #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) mutant (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (mutant_q)
  );

  // start both copies from one power-up state
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (gold.stage == mutant.stage);
  end

`ifndef SYNC_TEST_MODE
  // In functional mode the engine ties this synchronizer's clear high (test_mode low), and
  // core_rst_n reaches it only as data.
  always_comb assume (rst_n);
`endif

  // output in every step
  always_comb assert (gold_q == mutant_q);

endmodule
