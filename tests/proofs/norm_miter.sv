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
  // Strengthen the induction for the copy that stays active. After its result the copy repeats
  // the root from the same mean and square. The miter keeps the root's state in each phase of the
  // last round of the RTL, so that the repeat can be matched step by step without any relation
  // of the root to its radicand, which the solvers could not prove.
  typedef struct packed {
    logic [23:0] radicand;
    logic [12:0] remainder;
    logic [11:0] root;
  } root_state_t;

  function automatic root_state_t first_state(input logic [16:0] ex2, input logic [15:0] mean_square);
    logic [16:0] spread;
    spread = ex2 - {1'b0, mean_square};
    return '{radicand: {1'b0, spread[14:0], 8'd0}, remainder: '0, root: '0};
  endfunction

  function automatic root_state_t next_state(input root_state_t state);
    logic [14:0] trial;
    logic [14:0] bound;
    root_state_t next;
    trial = {state.remainder, state.radicand[23:22]};
    bound = {1'b0, state.root, 2'b01};
    next.radicand = {state.radicand[21:0], 2'b00};
    if (trial >= bound) begin
      next.remainder = 13'(trial - bound);
      next.root = {state.root[10:0], 1'b1};
    end else begin
      next.remainder = trial[12:0];
      next.root = {state.root[10:0], 1'b0};
    end
    return next;
  endfunction

  root_state_t gold_state;
  root_state_t mutant_state;

  assign gold_state = '{radicand: gold.radicand, remainder: gold.remainder, root: gold.root};
  assign mutant_state = '{radicand: mutant.radicand, remainder: mutant.remainder, root: mutant.root};

  // record each phase of the RTL's round
  root_state_t [15:3] history;

  always_ff @(posedge clk) begin
    for (int p = 3; p <= 15; p++) begin
      if (gold.active && gold.phase == 4'(p)) history[p] <= gold_state;
    end
  end

  logic gold_done;
  logic repeating;

  assign gold_done = !gold.active && gold.ready;
  assign repeating = !gold.active && mutant.active;

  // the RTL's round
  always_comb begin
    assert (gold.active == (gold.phase != 4'd0));
    assert (!gold.ready || !gold.active);
    if ((gold.active && gold.phase >= 4'd2) || gold_done)
      assert (gold.mean_square == 16'(gold.mean * gold.mean));
    if (gold.active && gold.phase == 4'd3)
      assert (gold_state == first_state(gold.ex2, gold.mean_square));
    if ((gold.active && gold.phase > 4'd3) || gold_done)
      assert (history[3] == first_state(gold.ex2, gold.mean_square));
    for (int p = 4; p <= 15; p++) begin
      if (gold.active && gold.phase == 4'(p)) assert (gold_state == next_state(history[p - 1]));
      if ((gold.active && gold.phase > 4'(p)) || gold_done) assert (history[p] == next_state(history[p - 1]));
    end
    if (gold_done) assert (gold.norm == ((history[15].root == 12'd0) ? 12'd1 : history[15].root));
  end

  // the copy, in step while the RTL is active, and repeating the recorded round after it
  always_comb begin
    assert (gold.mean == mutant.mean);
    assert (gold.ex2 == mutant.ex2);
    assert (gold.mean_square == mutant.mean_square);
    assert (mutant.active || mutant.phase == 4'd0);
    if (gold.active) begin
      assert (mutant.active);
      assert (gold.phase == mutant.phase);
      if (gold.phase >= 4'd3) assert (gold_state == mutant_state);
    end
    if (!gold.active && !gold.ready) assert (!mutant.active);
    for (int p = 3; p <= 15; p++) begin
      if (repeating && mutant.phase == 4'(p)) assert (mutant_state == history[p]);
    end
  end
`endif

endmodule
