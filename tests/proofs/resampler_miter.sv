// Resampler against a mutated copy

module resampler_miter (
  input logic        rst_n,
  input logic        start,
  input logic [8:0]  x0,
  input logic [6:0]  w,
  input logic [5:0]  slot,
  input logic        islot,
  input logic        ls_credit,
  input logic        ls_rd_valid,
  input logic [63:0] ls_rd_data,
  input logic [5:0]  rows_read
);

  logic clk;

  proof_clock u_clock (.clk(clk));

  // outputs of both copies
  typedef struct packed {
    logic        ls_req_valid;
    logic [5:0]  ls_req_slot;
    logic [5:0]  ls_req_word;
    logic        pm_en;
    logic [8:0]  pm_addr;
    logic [31:0] pm_wdata;
    logic        ia_we;
    logic [8:0]  ia_addr;
    logic [31:0] ia_wdata;
    logic        busy;
    logic        done;
    logic [18:0] sum1;
    logic [27:0] sum2;
  } ports_t;

  ports_t gold_ports;
  ports_t mutant_ports;

  resampler gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .start        (start),
    .x0           (x0),
    .w            (w),
    .slot         (slot),
    .islot        (islot),
    .ls_req_valid (gold_ports.ls_req_valid),
    .ls_req_slot  (gold_ports.ls_req_slot),
    .ls_req_word  (gold_ports.ls_req_word),
    .ls_credit    (ls_credit),
    .ls_rd_valid  (ls_rd_valid),
    .ls_rd_data   (ls_rd_data),
    .rows_read    (rows_read),
    .pm_en        (gold_ports.pm_en),
    .pm_addr      (gold_ports.pm_addr),
    .pm_wdata     (gold_ports.pm_wdata),
    .ia_we        (gold_ports.ia_we),
    .ia_addr      (gold_ports.ia_addr),
    .ia_wdata     (gold_ports.ia_wdata),
    .busy         (gold_ports.busy),
    .done         (gold_ports.done),
    .sum1         (gold_ports.sum1),
    .sum2         (gold_ports.sum2)
  );

  resampler_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .start        (start),
    .x0           (x0),
    .w            (w),
    .slot         (slot),
    .islot        (islot),
    .ls_req_valid (mutant_ports.ls_req_valid),
    .ls_req_slot  (mutant_ports.ls_req_slot),
    .ls_req_word  (mutant_ports.ls_req_word),
    .ls_credit    (ls_credit),
    .ls_rd_valid  (ls_rd_valid),
    .ls_rd_data   (ls_rd_data),
    .rows_read    (rows_read),
    .pm_en        (mutant_ports.pm_en),
    .pm_addr      (mutant_ports.pm_addr),
    .pm_wdata     (mutant_ports.pm_wdata),
    .ia_we        (mutant_ports.ia_we),
    .ia_addr      (mutant_ports.ia_addr),
    .ia_wdata     (mutant_ports.ia_wdata),
    .busy         (mutant_ports.busy),
    .done         (mutant_ports.done),
    .sum1         (mutant_ports.sum1),
    .sum2         (mutant_ports.sum2)
  );

  // start in reset; test_en is held at 0 above, as in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // outputs in every step
  always_comb assert (gold_ports == mutant_ports);

  // Strengthen the induction: every register is equal in both copies, but for the one that the
  // mutant changes.
  always_comb begin
`ifdef REQ_ROW_FLIP
    // The copy flips bit 1 of req_row once at the start of each row, so it counts the rows of each
    // group of four as 2, 1, 0, 3. Bit 1 differs exactly when req_slot_ready differs from bit 0,
    // and only bit 5 is read.
    assert (mutant.req_row == (gold.req_row ^ {4'd0, gold.req_slot_ready ^ gold.req_row[0], 1'b0}));
`else
    assert (gold.req_row == mutant.req_row);
`endif
`ifdef BIN_J_INVERTED
    // The copy loads bin_j in every cycle but those of an odd row's pair. The pair before the first
    // of an odd row is the last of the even row above, or a gap that holds the odd row, and both
    // give the same pair_row[4:1]. The walk, the pixel stage and the pair stage hold rows in order.
    if (gold.walk_row[0]) assert (gold.pixel_row[4:1] == gold.walk_row[4:1]);
    if (!gold.pixel_valid) assert (gold.pair_row == gold.pixel_row);
    if (gold.pixel_row[0]) assert (gold.pair_row[4:1] == gold.pixel_row[4:1]);
    if (gold.pair_row[0]) assert (mutant.bin_j == gold.pair_row[4:1]);
    if (gold.bin_valid) assert (gold.bin_j == mutant.bin_j);
`else
    assert (gold.bin_j == mutant.bin_j);
`endif
    assert (gold.phase == mutant.phase);
    assert (gold.done == mutant.done);
    assert (gold.box_x0 == mutant.box_x0);
    assert (gold.box_w == mutant.box_w);
    assert (gold.box_slot == mutant.box_slot);
    assert (gold.box_islot == mutant.box_islot);
    assert (gold.top_slot == mutant.top_slot);
    assert (gold.last_word == mutant.last_word);
    assert (gold.req_word == mutant.req_word);
    assert (gold.req_acc == mutant.req_acc);
    assert (gold.req_slot_ready == mutant.req_slot_ready);
    assert (gold.ls_req_slot == mutant.ls_req_slot);
    assert (gold.credits == mutant.credits);
    assert (gold.outstanding == mutant.outstanding);
    assert (gold.rx_wr_ptr == mutant.rx_wr_ptr);
    assert (gold.rx_rd_ptr == mutant.rx_rd_ptr);
    assert (gold.rx_count == mutant.rx_count);
    assert (gold.g_rx[0].entry == mutant.g_rx[0].entry);
    assert (gold.g_rx[1].entry == mutant.g_rx[1].entry);
    assert (gold.g_rx[2].entry == mutant.g_rx[2].entry);
    assert (gold.g_rx[3].entry == mutant.g_rx[3].entry);
    assert (gold.g_rx[0].u_gate.enable_latched == mutant.g_rx[0].u_gate.enable_latched);
    assert (gold.g_rx[1].u_gate.enable_latched == mutant.g_rx[1].u_gate.enable_latched);
    assert (gold.g_rx[2].u_gate.enable_latched == mutant.g_rx[2].u_gate.enable_latched);
    assert (gold.g_rx[3].u_gate.enable_latched == mutant.g_rx[3].u_gate.enable_latched);
    assert (gold.u_window_gate.enable_latched == mutant.u_window_gate.enable_latched);
    assert (gold.u_even_gate.enable_latched == mutant.u_even_gate.enable_latched);
    assert (gold.u_column_gate.enable_latched == mutant.u_column_gate.enable_latched);
    assert (gold.u_box_gate.enable_latched == mutant.u_box_gate.enable_latched);
    assert (gold.u_setup_gate.enable_latched == mutant.u_setup_gate.enable_latched);
    assert (gold.u_lane_gate.enable_latched == mutant.u_lane_gate.enable_latched);
    assert (gold.u_pixel_gate.enable_latched == mutant.u_pixel_gate.enable_latched);
    assert (gold.u_word_gate.enable_latched == mutant.u_word_gate.enable_latched);
    assert (gold.u_product_gate.enable_latched == mutant.u_product_gate.enable_latched);
    assert (gold.u_square_gate.enable_latched == mutant.u_square_gate.enable_latched);
    assert (gold.u_square_pair_gate.enable_latched == mutant.u_square_pair_gate.enable_latched);
    assert (gold.u_sum1_gate.enable_latched == mutant.u_sum1_gate.enable_latched);
    assert (gold.u_write_gate.enable_latched == mutant.u_write_gate.enable_latched);
    assert (gold.u_sum2_low_gate.enable_latched == mutant.u_sum2_low_gate.enable_latched);
    assert (gold.u_sum2_high_gate.enable_latched == mutant.u_sum2_high_gate.enable_latched);
    assert (gold.walk_row == mutant.walk_row);
    assert (gold.walk_k == mutant.walk_k);
    assert (gold.walk_init == mutant.walk_init);
    assert (gold.taken == mutant.taken);
    assert (gold.window_new == mutant.window_new);
    assert (gold.window_old == mutant.window_old);
    assert (gold.pixel_valid == mutant.pixel_valid);
    assert (gold.pixel_row == mutant.pixel_row);
    assert (gold.pixel_k == mutant.pixel_k);
    assert (gold.product_valid == mutant.product_valid);
    assert (gold.word_sum == mutant.word_sum);
    assert (gold.square_valid == mutant.square_valid);
    assert (gold.square_pair_valid == mutant.square_pair_valid);
    assert (gold.square_sum_valid == mutant.square_sum_valid);
    assert (gold.square_sum == mutant.square_sum);
    assert (gold.sum1 == mutant.sum1);
    assert (gold.sum2_low == mutant.sum2_low);
    assert (gold.sum2_high == mutant.sum2_high);
    assert (gold.sum2_high_part == mutant.sum2_high_part);
    assert (gold.sum2_carry == mutant.sum2_carry);
    assert (gold.sum2_high_pending == mutant.sum2_high_pending);
    assert (gold.pair_valid == mutant.pair_valid);
    assert (gold.pair_row == mutant.pair_row);
    assert (gold.pair_k == mutant.pair_k);
    assert (gold.bin_valid == mutant.bin_valid);
    assert (gold.bin_first_row == mutant.bin_first_row);
    assert (gold.bin_k == mutant.bin_k);
    assert (gold.column_valid == mutant.column_valid);
    assert (gold.column_first == mutant.column_first);
    assert (gold.column_j == mutant.column_j);
    assert (gold.column_k == mutant.column_k);
    assert (gold.column_low == mutant.column_low);
    assert (gold.column_pair == mutant.column_pair);
    assert (gold.ia_we == mutant.ia_we);
    assert (gold.ia_addr == mutant.ia_addr);
    assert (gold.ia_wdata == mutant.ia_wdata);
    for (int j = 0; j < 4; j++) begin
      assert (gold.odd_w[j] == mutant.odd_w[j]);
      assert (gold.lane_col[j] == mutant.lane_col[j]);
      assert (gold.lane_next[j] == mutant.lane_next[j]);
      assert (gold.pixel[j] == mutant.pixel[j]);
      assert (gold.product_high[j] == mutant.product_high[j]);
      assert (gold.product_cross[j] == mutant.product_cross[j]);
      assert (gold.product_low[j] == mutant.product_low[j]);
      assert (gold.square[j] == mutant.square[j]);
    end
    for (int j = 0; j < 2; j++) begin
      assert (gold.square_pair[j] == mutant.square_pair[j]);
      assert (gold.pair_sum[j] == mutant.pair_sum[j]);
      assert (gold.bin[j] == mutant.bin[j]);
    end
    for (int k = 0; k < 16; k++) begin
      assert (gold.even_row[k] == mutant.even_row[k]);
      assert (gold.column_sum[k] == mutant.column_sum[k]);
    end
  end

endmodule
