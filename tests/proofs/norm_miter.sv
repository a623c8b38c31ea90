// Norm unit against a mutated copy

module norm_miter (
  input logic        rst_n,
  input logic        test_en,
  input logic        start,
  input logic [18:0] sum1,
  input logic [27:0] sum2
);

  logic        clk;
  logic [11:0] gold_norm;
  logic [11:0] mutant_norm;
  logic        gold_ready;
  logic        mutant_ready;

  proof_clock u_clock (.clk(clk));

  cascade_norm gold (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .start   (start),
    .sum1    (sum1),
    .sum2    (sum2),
    .norm    (gold_norm),
    .ready   (gold_ready)
  );

  cascade_norm_mutant mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .start   (start),
    .sum1    (sum1),
    .sum2    (sum2),
    .norm    (mutant_norm),
    .ready   (mutant_ready)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // functional mode, as the mutant check holds scan_en
  always_comb assume (!test_en);

  // outputs in every step
  always_comb begin
    assert (gold_norm == mutant_norm);
    assert (gold_ready == mutant_ready);
  end

`ifdef NORM_ACTIVE
  // Strengthen the induction for the copy that stays active. While the unit is active both step
  // together. Once it has finished, the copy repeats the root from the same mean and square, and
  // after n steps of either root, root and remainder are those of the top 2n bits of the radicand.
  function automatic logic [23:0] radicand_of(input logic [16:0] ex2, input logic [15:0] mean_square);
    logic [16:0] spread;
    spread = ex2 - {1'b0, mean_square};
    return {1'b0, spread[14:0], 8'd0};
  endfunction

  function automatic bit root_step(input logic [3:0] phase, input logic [23:0] start,
                                   input logic [23:0] radicand, input logic [12:0] remainder,
                                   input logic [11:0] root);
    logic [4:0]  steps;
    logic [25:0] prefix;
    logic [25:0] square;
    logic [25:0] next_square;
    steps       = 5'(phase) - 5'd3;
    prefix      = (steps == 5'd0) ? 26'd0 : 26'(start >> (6'd24 - {steps, 1'b0}));
    square      = 26'(root) * 26'(root);
    next_square = (26'(root) + 26'd1) * (26'(root) + 26'd1);
    return radicand == 24'(start << {steps, 1'b0}) && square <= prefix && prefix < next_square
           && 26'(remainder) == prefix - square;
  endfunction

  always_comb begin
    assert (gold.mean == mutant.mean);
    assert (gold.ex2 == mutant.ex2);
    assert (gold.active || gold.phase == 4'd0);
    assert (!gold.active || gold.phase != 4'd0);
    assert (mutant.active || mutant.phase == 4'd0);
    if (gold.active && gold.phase != 4'd1) assert (gold.mean_square == 16'(gold.mean * gold.mean));
    if (mutant.active && mutant.phase != 4'd1) assert (mutant.mean_square == 16'(mutant.mean * mutant.mean));
    if (gold.active) begin
      assert (mutant.active);
      assert (gold.phase == mutant.phase);
      assert (gold.mean_square == mutant.mean_square || gold.phase == 4'd1);
      if (gold.phase >= 4'd3) begin
        assert (gold.radicand == mutant.radicand);
        assert (gold.remainder == mutant.remainder);
        assert (gold.root == mutant.root);
        assert (root_step(gold.phase, radicand_of(gold.ex2, gold.mean_square), gold.radicand, gold.remainder,
                          gold.root));
      end
    end else if (gold.ready) begin
      assert (gold.mean_square == 16'(gold.mean * gold.mean));
      assert (root_step(4'd15, radicand_of(gold.ex2, gold.mean_square), gold.radicand, gold.remainder, gold.root));
      assert (gold.norm == ((gold.root == 12'd0) ? 12'd1 : gold.root));
      if (mutant.phase >= 4'd3)
        assert (root_step(mutant.phase, radicand_of(mutant.ex2, mutant.mean_square), mutant.radicand,
                          mutant.remainder, mutant.root));
    end else begin
      assert (!mutant.active);
    end
  end
`endif

endmodule
