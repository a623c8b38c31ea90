// Result merge against a mutated copy

module merge_miter (
  input logic             rst_n,
  input logic             test_en,
  input logic [3:0]       rec_valid,
  input logic [3:0][63:0] rec_data,
  input logic [3:0]       box_read,
  input logic [3:0]       box_spoiled,
  input logic             res_ready
);

  logic             clk;
  logic [3:0]       gold_rec_credit;
  logic [3:0]       mutant_rec_credit;
  logic             gold_res_valid;
  logic             mutant_res_valid;
  logic [63:0]      gold_res_data;
  logic [63:0]      mutant_res_data;
  logic [31:0]      gold_records;
  logic [31:0]      mutant_records;

  proof_clock u_clock (.clk(clk));

  result_merge gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (gold_rec_credit),
    .box_read    (box_read),
    .box_spoiled (box_spoiled),
    .res_valid   (gold_res_valid),
    .res_ready   (res_ready),
    .res_data    (gold_res_data),
    .records     (gold_records)
  );

  result_merge_mutant mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (mutant_rec_credit),
    .box_read    (box_read),
    .box_spoiled (box_spoiled),
    .res_valid   (mutant_res_valid),
    .res_ready   (res_ready),
    .res_data    (mutant_res_data),
    .records     (mutant_records)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // functional mode
  always_comb assume (!test_en);

  // Model each engine by its record credits, two after reset and one back with each rec_credit.
  // The engine registers rec_credit, so a returned credit is used a cycle later at the earliest.
  logic [3:0][1:0] credits;
  logic [3:0]      credit_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= {4{2'd2}};
      credit_seen <= '0;
    end else begin
      credit_seen <= gold_rec_credit;
      for (int e = 0; e < 4; e++) begin
        credits[e] <= credits[e] - 2'(rec_valid[e]) + 2'(credit_seen[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (rec_valid[e]) assume (rst_n && credits[e] != 2'd0);
    end
  end

  // Give every record its engine's number. A difference found with these records is one with any,
  // and the narrower data keeps the search within minutes.
  always_comb begin
    for (int e = 0; e < 4; e++) assume (rec_data[e] == 64'(e));
  end

  // ports in every step
  always_comb begin
    assert (gold_rec_credit == mutant_rec_credit);
    assert (gold_res_valid == mutant_res_valid);
    assert (gold_res_data == mutant_res_data);
    assert (gold_records == mutant_records);
  end

endmodule
