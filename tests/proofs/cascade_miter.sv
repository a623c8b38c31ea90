// Cascade against a mutated copy

module cascade_miter (
  input logic        rst_n,
  input logic        start,
  input logic        slot,
  input logic [18:0] sum1,
  input logic [27:0] sum2,
  input logic [9:0]  cfg_len,
  input logic [63:0] cm_rdata,
  input logic [31:0] ib_rdata,
  input logic [31:0] ia_rdata,
  input logic        ia_free
);

  logic clk;

  proof_clock u_clock (.clk(clk));

  // outputs of both copies
  typedef struct packed {
    logic       cm_en;
    logic [8:0] cm_addr;
    logic       ib_en;
    logic [8:0] ib_addr;
    logic       ia_en;
    logic [8:0] ia_addr;
    logic       busy;
    logic       done;
    logic       pass;
    logic [5:0] stages;
  } ports_t;

  ports_t gold_ports;
  ports_t mutant_ports;

  // The memories are left out: their read data are free inputs that both copies share, which
  // covers every content and every latency.
  cascade gold (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (1'b0),
    .start    (start),
    .slot     (slot),
    .sum1     (sum1),
    .sum2     (sum2),
    .cfg_len  (cfg_len),
    .cm_en    (gold_ports.cm_en),
    .cm_addr  (gold_ports.cm_addr),
    .cm_rdata (cm_rdata),
    .ib_en    (gold_ports.ib_en),
    .ib_addr  (gold_ports.ib_addr),
    .ib_rdata (ib_rdata),
    .ia_en    (gold_ports.ia_en),
    .ia_addr  (gold_ports.ia_addr),
    .ia_rdata (ia_rdata),
    .ia_free  (ia_free),
    .busy     (gold_ports.busy),
    .done     (gold_ports.done),
    .pass     (gold_ports.pass),
    .stages   (gold_ports.stages)
  );

  cascade_mutant mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (1'b0),
    .start    (start),
    .slot     (slot),
    .sum1     (sum1),
    .sum2     (sum2),
    .cfg_len  (cfg_len),
    .cm_en    (mutant_ports.cm_en),
    .cm_addr  (mutant_ports.cm_addr),
    .cm_rdata (cm_rdata),
    .ib_en    (mutant_ports.ib_en),
    .ib_addr  (mutant_ports.ib_addr),
    .ib_rdata (ib_rdata),
    .ia_en    (mutant_ports.ia_en),
    .ia_addr  (mutant_ports.ia_addr),
    .ia_rdata (ia_rdata),
    .ia_free  (ia_free),
    .busy     (mutant_ports.busy),
    .done     (mutant_ports.done),
    .pass     (mutant_ports.pass),
    .stages   (mutant_ports.stages)
  );

  // start in reset; test_en is held at 0 above, as in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

`ifdef RUNNING_KEPT
  // a box starts only while the cascade is idle, as the module states
  always_comb assume (!start || !gold_ports.busy);
`endif

  // outputs in every step
  always_comb assert (gold_ports == mutant_ports);

  // Strengthen the induction: every register is equal in both copies, but for those that the
  // mutant leaves different while nothing reads them.
  always_comb begin
    assert (gold.u_gate.enable_latched == mutant.u_gate.enable_latched);
    assert (gold.u_take_gate.enable_latched == mutant.u_take_gate.enable_latched);
    assert (gold.u_norm.u_gate.enable_latched == mutant.u_norm.u_gate.enable_latched);
    assert (gold.slot_q == mutant.slot_q);
    assert (gold.length == mutant.length);
    assert (gold.last_index == mutant.last_index);
    assert (gold.fetch_index == mutant.fetch_index);
    assert (gold.fetch_stage == mutant.fetch_stage);
    assert (gold.held == mutant.held);
    assert (gold.current_valid == mutant.current_valid);
    assert (gold.take_index == mutant.take_index);
    assert (gold.pending == mutant.pending);
    assert (gold.left == mutant.left);
    for (int r = 0; r < 2; r++) begin
      assert (gold.x_end[r] == mutant.x_end[r]);
      assert (gold.x_before[r] == mutant.x_before[r]);
      assert (gold.y_end[r] == mutant.y_end[r]);
      assert (gold.y_before[r] == mutant.y_before[r]);
      assert (gold.threshold[r] == mutant.threshold[r]);
    end
    assert (gold.current_shift == mutant.current_shift);
    assert (gold.current_t == mutant.current_t);
    assert (gold.current_vote_low == mutant.current_vote_low);
    assert (gold.current_vote_high == mutant.current_vote_high);
    assert (gold.current_stage_end == mutant.current_stage_end);
    assert (gold.current_final == mutant.current_final);
    assert (gold.b_valid == mutant.b_valid);
    assert (gold.b_high == mutant.b_high);
    assert (gold.b_minus == mutant.b_minus);
    assert (gold.b_rect == mutant.b_rect);
    assert (gold.a_valid == mutant.a_valid);
    assert (gold.a_high == mutant.a_high);
    assert (gold.a_rect == mutant.a_rect);
    assert (gold.product_low == mutant.product_low);
    assert (gold.product_high == mutant.product_high);
    for (int s = 0; s < 3; s++) begin
      assert (gold.field_shift[s] == mutant.field_shift[s]);
      assert (gold.field_vote_low[s] == mutant.field_vote_low[s]);
      assert (gold.field_vote_high[s] == mutant.field_vote_high[s]);
      assert (gold.field_stage_end[s] == mutant.field_stage_end[s]);
      assert (gold.field_final[s] == mutant.field_final[s]);
    end
    assert (gold.decide_vote_low == mutant.decide_vote_low);
    assert (gold.decide_vote_high == mutant.decide_vote_high);
    assert (gold.decide_stage_end == mutant.decide_stage_end);
    assert (gold.decide_final == mutant.decide_final);
`ifndef RUNNING_KEPT
    assert (gold.running == mutant.running);
`endif
    assert (gold.busy == mutant.busy);
    assert (gold.done == mutant.done);
    assert (gold.pass == mutant.pass);
    assert (gold.stages == mutant.stages);
    assert (gold.stage_sum == mutant.stage_sum);
    assert (gold.u_norm.phase == mutant.u_norm.phase);
    assert (gold.u_norm.active == mutant.u_norm.active);
    assert (gold.u_norm.ready == mutant.u_norm.ready);
    assert (gold.u_norm.mean == mutant.u_norm.mean);
    assert (gold.u_norm.ex2 == mutant.u_norm.ex2);
    assert (gold.u_norm.mean_square == mutant.u_norm.mean_square);
    assert (gold.u_norm.radicand == mutant.u_norm.radicand);
    assert (gold.u_norm.remainder == mutant.u_norm.remainder);
    assert (gold.u_norm.root == mutant.u_norm.root);
    assert (gold.u_norm.norm == mutant.u_norm.norm);

    // the data clock runs while the cascade runs
    assert (gold.running == gold.busy);

`ifdef FIELD_VALID_RESET
    // The valid bits of the field pipeline, and the sums and decisions that they restart, may
    // differ until a start clears them; only a running cascade reads them.
    if (gold.running) begin
      assert (gold.field_valid == mutant.field_valid);
      assert (gold.sum_a == mutant.sum_a);
      assert (gold.sum_b == mutant.sum_b);
      assert (gold.decide_valid == mutant.decide_valid);
      if (gold.decide_valid) assert (gold.decide_below == mutant.decide_below);
    end
`else
    assert (gold.field_valid == mutant.field_valid);
    assert (gold.sum_a == mutant.sum_a);
    assert (gold.sum_b == mutant.sum_b);
    assert (gold.decide_valid == mutant.decide_valid);
    assert (gold.decide_below == mutant.decide_below);
`endif

`ifdef RUNNING_KEPT
    // The copy stays running after a pass. Nothing is left to fetch, take or decide then, because
    // the final entry is the last one fetched, and the fetch pipeline holds one entry at most.
    begin
      logic [1:0] inflight;
      inflight = 2'(gold.held) + 2'(gold.fetch_stage[0]) + 2'(gold.fetch_stage[1]);
      assert (gold.length <= 10'd512);
      if (gold.length != 10'd0) assert (gold.last_index == 9'(gold.length - 10'd1));
      assert (gold.fetch_index <= gold.length);
      assert (inflight <= 2'd1);
      assert (gold.fetch_index >= 10'(inflight) && 9'(gold.fetch_index - 10'(inflight)) == gold.take_index);
      if (gold.running) begin
        if (gold.current_valid && gold.current_final) assert (gold.fetch_index == gold.length && inflight == 2'd0);
        for (int s = 0; s < 3; s++) begin
          if (gold.field_valid[s] && gold.field_final[s]) begin
            assert (gold.fetch_index == gold.length && inflight == 2'd0 && !gold.current_valid);
            assert ((gold.field_valid & ((3'd1 << s) - 3'd1)) == 3'd0);
          end
        end
        if (gold.decide_valid && gold.decide_final) begin
          assert (gold.fetch_index == gold.length && inflight == 2'd0 && !gold.current_valid);
          assert (gold.field_valid == 3'd0);
        end
        assert (mutant.running);
      end else if (mutant.running) begin
        assert (gold.fetch_index == gold.length && inflight == 2'd0 && !gold.current_valid);
        assert (gold.field_valid == 3'd0 && !gold.decide_valid);
      end
    end
`endif

`ifdef A_MINUS_RESET
    // a read tag's sign bit only counts while its valid bit is set
    for (int s = 0; s < 2; s++) begin
      if (gold.a_valid[s]) assert (gold.a_minus[s] == mutant.a_minus[s]);
    end
`else
    assert (gold.a_minus == mutant.a_minus);
`endif
  end

endmodule
