// Edge symmetry sweep

module sym_sweep #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        start,
  output logic        pm_en,
  output logic [8:0]  pm_addr,
  input  logic [31:0] pm_rdata,
  output logic [5:0]  rows_read,
  output logic        busy,
  output logic        done,
  output logic [4:0]  axis,
  output logic [2:0]  half_width,
  output logic [19:0] sym_score
);

  // LANES must divide 32 and be a power of two
  localparam int PASSES     = 32 / LANES;
  localparam int PASS_BITS  = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int LANE_BITS  = $clog2(LANES);
  localparam int GROUPS     = 8 * PASSES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LEVELS     = LANE_BITS;
  localparam int TREE_DELAY = (LEVELS + 1) / 2;

  // row fetch

  logic        fetching;
  logic [4:0]  fetch_row;
  logic [3:0]  fetch_word;
  logic        fetch_next;
  logic [1:0]  read_stage;
  logic [1:0]  read_last;
  logic        word_valid;
  logic        row_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_row <= '0;
      fetch_word <= '0;
      rows_read <= 6'd32;
    end else if (start) begin
      fetching <= 1'b1;
      fetch_row <= '0;
      fetch_word <= '0;
      rows_read <= '0;
    end else if (fetch_next) begin
      fetching <= 1'b1;
      fetch_word <= '0;
    end else if (fetching) begin
      fetch_word <= fetch_word + 4'd1;
      if (fetch_word == 4'd15) begin
        fetching <= 1'b0;
        fetch_row <= fetch_row + 5'd1;
        rows_read <= {1'b0, fetch_row} + 6'd1;
      end
    end
  end

  assign pm_en = fetching;
  assign pm_addr = {fetch_row, fetch_word};

  // track read data, valid two cycles after the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_last <= '0;
      row_complete <= 1'b0;
    end else begin
      read_stage <= {read_stage[0], fetching};
      read_last <= {read_last[0], fetching && fetch_word == 4'd15};
      row_complete <= read_stage[1] && read_last[1];
    end
  end

  assign word_valid = read_stage[1];

  // edge row buffer

  // Entry j holds E(j - 1). Entries 0 and 1 would hold E(-1) and E(0), which are zero, and are
  // not stored. The values that word 0 computes for them drop out at the bottom.
  logic [7:0]  edge_row [2:63];
  logic [7:0]  pixel [4];
  logic [7:0]  previous [2];
  logic [7:0]  new_edge [4];
  logic        edge_clk;

  assign pixel[0] = pm_rdata[7:0];
  assign pixel[1] = pm_rdata[15:8];
  assign pixel[2] = pm_rdata[23:16];
  assign pixel[3] = pm_rdata[31:24];

  // compute E(4w-1) to E(4w+2) from word w and the last two pixels of word w-1
  always_comb begin
    new_edge[0] = (pixel[0] > previous[0]) ? pixel[0] - previous[0] : previous[0] - pixel[0];
    new_edge[1] = (pixel[1] > previous[1]) ? pixel[1] - previous[1] : previous[1] - pixel[1];
    new_edge[2] = (pixel[2] > pixel[0]) ? pixel[2] - pixel[0] : pixel[0] - pixel[2];
    new_edge[3] = (pixel[3] > pixel[1]) ? pixel[3] - pixel[1] : pixel[1] - pixel[3];
  end

  vd_clock_gate u_edge_gate (
    .clk     (clk),
    .en      (word_valid),
    .test_en (test_en),
    .gclk    (edge_clk)
  );

  // shift each word's four edges in at the top
  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 2; j < 64; j++) begin
        edge_row[j] <= '0;
      end
      previous[0] <= '0;
      previous[1] <= '0;
    end else begin
      for (int j = 2; j < 60; j++) begin
        edge_row[j] <= edge_row[j + 4];
      end
      for (int n = 0; n < 4; n++) begin
        edge_row[60 + n] <= new_edge[n];
      end
      previous[0] <= pixel[2];
      previous[1] <= pixel[3];
    end
  end

  // sweep sequence

  logic                 priming;
  logic                 sweeping;
  logic [4:0]           offset;
  logic [PASS_BITS-1:0] pass;
  logic [4:0]           row;
  logic                 pass_end;
  logic                 last_step;
  logic                 load_taps;
  logic [PASS_BITS-1:0] loaded_pass;
  logic [4:0]           loaded_row;
  logic                 reading_out;
  logic [GROUP_BITS-1:0] out_count;
  logic                  pass_clk;

  assign pass_end = sweeping && offset == 5'd31;
  assign last_step = pass_end && pass == PASS_BITS'(PASSES - 1) && row == 5'd31;
  assign load_taps = (priming && row_complete) || (pass_end && !last_step);

  // find the pass that the taps are loaded for
  always_comb begin
    if (priming) begin
      loaded_pass = '0;
      loaded_row = '0;
    end else if (pass == PASS_BITS'(PASSES - 1)) begin
      loaded_pass = '0;
      loaded_row = row + 5'd1;
    end else begin
      loaded_pass = pass + PASS_BITS'(1);
      loaded_row = row;
    end
  end

  // Fetch the next row once its last pass is loaded, which frees the edge row buffer.
  assign fetch_next = load_taps && loaded_pass == PASS_BITS'(PASSES - 1) && loaded_row != 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priming <= 1'b0;
      sweeping <= 1'b0;
      offset <= '0;
      reading_out <= 1'b0;
      out_count <= '0;
    end else begin
      if (start) begin
        priming <= 1'b1;
      end else if (row_complete) begin
        priming <= 1'b0;
      end

      if (load_taps) begin
        sweeping <= 1'b1;
      end else if (last_step) begin
        sweeping <= 1'b0;
      end

      if (sweeping) begin
        offset <= offset + 5'd1;
      end else begin
        offset <= '0;
      end

      if (last_step) begin
        reading_out <= 1'b1;
      end else if (out_count == GROUP_BITS'(GROUPS - 1)) begin
        reading_out <= 1'b0;
      end

      if (reading_out) begin
        out_count <= out_count + GROUP_BITS'(1);
      end else begin
        out_count <= '0;
      end
    end
  end

  // step the pass and the row as each pass is loaded
  vd_clock_gate u_pass_gate (
    .clk     (clk),
    .en      (load_taps || !rst_n),
    .test_en (test_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      row <= '0;
    end else begin
      pass <= loaded_pass;
      row <= loaded_row;
    end
  end

  // offset shift registers

  // lower_row[i] holds E(i - d) and upper_row[i] holds E(i + d) at offset d. Entries that only
  // ever hold zeros (lower 0 and 1, upper 62 and 63) are left out.
  localparam int LOWER_LAST = 48 - LANES;
  localparam int UPPER_FIRST = 16 + LANES;

  // Each entry is registered on its own, because the ends of the arrays have their own clocks.
  // verilator lint_off MULTIDRIVEN
  logic [7:0] lower_row  [2:47];
  logic [7:0] upper_row  [16:61];
  // verilator lint_on MULTIDRIVEN
  logic [7:0] lower_next [2:47];
  logic [7:0] upper_next [16:61];
  logic       taps_clk;
  logic       lower_last_clk;
  logic       upper_first_clk;

  vd_clock_gate u_taps_gate (
    .clk     (clk),
    .en      (sweeping || load_taps),
    .test_en (test_en),
    .gclk    (taps_clk)
  );

  // The lanes read the top LANES lower entries only in the last pass and the bottom LANES upper
  // entries only in the first pass. Hold them in the other passes, since load_taps reloads every
  // entry before they are read again.
  vd_clock_gate u_lower_last_gate (
    .clk     (clk),
    .en      (load_taps || (sweeping && pass == PASS_BITS'(PASSES - 1)) || !rst_n),
    .test_en (test_en),
    .gclk    (lower_last_clk)
  );

  vd_clock_gate u_upper_first_gate (
    .clk     (clk),
    .en      (load_taps || (sweeping && pass == '0) || !rst_n),
    .test_en (test_en),
    .gclk    (upper_first_clk)
  );

  // load the taps for the next pass, or shift them
  always_comb begin
    if (load_taps) begin
      for (int i = 2; i < 48; i++) begin
        lower_next[i] = edge_row[i];
      end
      for (int i = 16; i < 62; i++) begin
        upper_next[i] = edge_row[i + 2];
      end
    end else begin
      lower_next[2] = '0;
      for (int i = 3; i < 48; i++) begin
        lower_next[i] = lower_row[i - 1];
      end
      for (int i = 16; i < 61; i++) begin
        upper_next[i] = upper_row[i + 1];
      end
      upper_next[61] = '0;
    end
  end

  // register each entry on the clock of its range
  for (genvar i = 2; i < 48; i++) begin : g_lower
    logic entry_clk;

    assign entry_clk = (i < LOWER_LAST) ? taps_clk : lower_last_clk;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        lower_row[i] <= '0;
      end else begin
        lower_row[i] <= lower_next[i];
      end
    end
  end

  for (genvar i = 16; i < 62; i++) begin : g_upper
    logic entry_clk;

    assign entry_clk = (i < UPPER_FIRST) ? upper_first_clk : taps_clk;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_row[i] <= '0;
      end else begin
        upper_row[i] <= upper_next[i];
      end
    end
  end

  // lane control, one cycle behind the taps

  logic                  acc_on;
  logic                  acc_rotate;
  logic                  acc_clear;
  logic                  acc_readout;
  logic                  acc_chain;
  logic                  acc_last;
  logic [GROUP_BITS-1:0] acc_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_on <= 1'b0;
      acc_rotate <= 1'b0;
      acc_clear <= 1'b0;
      acc_readout <= 1'b0;
      acc_chain <= 1'b0;
      acc_last <= 1'b0;
      acc_group <= '0;
    end else begin
      acc_on <= sweeping || reading_out;
      acc_rotate <= (sweeping && offset[1:0] == 2'd3) || reading_out;
      acc_clear <= sweeping && row == 5'd0 && offset[1:0] == 2'd0;
      acc_readout <= reading_out;
      acc_chain <= reading_out && out_count[2:0] != 3'd0;
      acc_last <= reading_out && out_count == GROUP_BITS'(GROUPS - 1);
      acc_group <= out_count;
    end
  end

  // lanes

  // The lanes address their banks as rings, and all of them write and read the same entry in
  // a step. The one-hot select and the entry clocks are therefore shared by every lane.
  logic [GROUPS-3:0] select_state;
  logic [GROUPS-3:0] bank_select;
  logic [GROUPS-3:0] bank_clk;
  logic              select_clk;

  vd_clock_gate u_select_gate (
    .clk     (clk),
    .en      (acc_rotate || !rst_n),
    .test_en (test_en),
    .gclk    (select_clk)
  );

  // The first select bit is held inverted, so the register resets to zero. A reset that is low
  // from time zero gives the simulator no edge, and the gated clock stops during reset.
  assign bank_select = select_state ^ (GROUPS-2)'(1);

  // step the select with every rotate
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_state <= '0;
    end else begin
      select_state <= {bank_select[GROUPS-4:0], bank_select[GROUPS-3]} ^ (GROUPS-2)'(1);
    end
  end

  for (genvar e = 0; e < GROUPS - 2; e++) begin : g_bank
    vd_clock_gate u_bank_gate (
      .clk     (clk),
      .en      (acc_rotate && bank_select[e] || !rst_n),
      .test_en (test_en),
      .gclk    (bank_clk[e])
    );
  end

  logic [17:0] total [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [PASSES-1:0][7:0] lower_taps;
    logic [PASSES-1:0][7:0] upper_taps;

    for (genvar p = 0; p < PASSES; p++) begin : g_tap
      assign lower_taps[p] = lower_row[16 + l + LANES * p];
      assign upper_taps[p] = upper_row[16 + l + LANES * p];
    end

    sweep_lane #(
      .PASSES    (PASSES),
      .PASS_BITS (PASS_BITS)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_en     (test_en),
      .lower_taps  (lower_taps),
      .upper_taps  (upper_taps),
      .pass        (pass),
      .acc_on      (acc_on),
      .acc_rotate  (acc_rotate),
      .acc_clear   (acc_clear),
      .acc_readout (acc_readout),
      .acc_chain   (acc_chain),
      .bank_clk    (bank_clk),
      .bank_select (bank_select),
      .total       (total[l])
    );
  end

  // minimum over the lanes

  // Node n has the children 2n and 2n+1, and lane l is leaf LANES + l. A tie keeps the left
  // child, which holds the lower axis. Every second level is registered.
  logic [17:0]           node_value [1:2*LANES-1];
  logic [LANE_BITS-1:0]  node_lane  [1:2*LANES-1];
  logic                  tree_valid [TREE_DELAY + 1];
  logic                  tree_last  [TREE_DELAY + 1];
  // verilator lint_off MULTIDRIVEN
  logic [GROUP_BITS-1:0] tree_group [TREE_DELAY + 1];
  // verilator lint_on MULTIDRIVEN
  logic [TREE_DELAY-1:0] tree_clk;

  // clock each registered level only while a group enters it
  for (genvar s = 0; s < TREE_DELAY; s++) begin : g_stage
    vd_clock_gate u_tree_gate (
      .clk     (clk),
      .en      (tree_valid[s] || !rst_n),
      .test_en (test_en),
      .gclk    (tree_clk[s])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_leaf
    assign node_value[LANES + l] = total[l];
    assign node_lane[LANES + l] = LANE_BITS'(l);
  end

  for (genvar n = 1; n < LANES; n++) begin : g_node
    localparam int DEPTH  = $clog2(n + 1) - 1;
    localparam int HEIGHT = LEVELS - DEPTH;
    localparam int STAGE  = (HEIGHT - 1) / 2;

    logic        right;
    logic [17:0] value;

    assign right = node_value[2 * n + 1] < node_value[2 * n];
    assign value = right ? node_value[2 * n + 1] : node_value[2 * n];

    if (HEIGHT % 2 == 0 || n == 1) begin : g_register
      logic [17:0]       value_q;
      logic [HEIGHT-1:0] low_q;

      // register only the lane bits that vary below this node
      always_ff @(posedge tree_clk[STAGE] or negedge rst_n) begin
        if (!rst_n) begin
          value_q <= '0;
          low_q <= '0;
        end else begin
          value_q <= value;
          low_q <= right ? node_lane[2 * n + 1][HEIGHT-1:0] : node_lane[2 * n][HEIGHT-1:0];
        end
      end

      assign node_value[n] = value_q;
      if (HEIGHT == LANE_BITS) begin : g_root
        assign node_lane[n] = low_q;
      end else begin : g_inner
        assign node_lane[n] = LANE_BITS'((n - (1 << DEPTH)) << HEIGHT) | LANE_BITS'(low_q);
      end
    end else begin : g_pass
      assign node_value[n] = value;
      assign node_lane[n] = right ? node_lane[2 * n + 1] : node_lane[2 * n];
    end
  end

  // carry the group tag through the tree, with the flags on the running clock so that they clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= TREE_DELAY; s++) begin
        tree_valid[s] <= 1'b0;
        tree_last[s] <= 1'b0;
      end
      tree_group[0] <= '0;
    end else begin
      tree_valid[0] <= acc_readout;
      tree_last[0] <= acc_last;
      tree_group[0] <= acc_group;
      for (int s = 1; s <= TREE_DELAY; s++) begin
        tree_valid[s] <= tree_valid[s - 1];
        tree_last[s] <= tree_last[s - 1];
      end
    end
  end

  for (genvar s = 1; s <= TREE_DELAY; s++) begin : g_group
    always_ff @(posedge tree_clk[s - 1] or negedge rst_n) begin
      if (!rst_n) begin
        tree_group[s] <= '0;
      end else begin
        tree_group[s] <= tree_group[s - 1];
      end
    end
  end

  // weight each least sum by R(k)

  logic                  min_valid;
  logic                  min_last;
  logic [2:0]            min_k;
  logic [4:0]            min_axis;
  logic [17:0]           min_value;
  logic [9:0]            weight;

  assign min_valid = tree_valid[TREE_DELAY];
  assign min_last = tree_last[TREE_DELAY];
  assign min_k = tree_group[TREE_DELAY][2:0];
  assign min_value = node_value[1];

  if (PASSES > 1) begin : g_axis_pass
    assign min_axis = 5'(tree_group[TREE_DELAY][GROUP_BITS-1:3]) * 5'(LANES) + 5'(node_lane[1]);
  end else begin : g_axis_lane
    assign min_axis = 5'(node_lane[1]);
  end

  always_comb begin
    case (min_k)
      3'd0:    weight = 10'd840;
      3'd1:    weight = 10'd420;
      3'd2:    weight = 10'd280;
      3'd3:    weight = 10'd210;
      3'd4:    weight = 10'd168;
      3'd5:    weight = 10'd140;
      3'd6:    weight = 10'd120;
      default: weight = 10'd105;
    endcase
  end

  logic        product_valid [2];
  logic        product_last [2];
  // verilator lint_off MULTIDRIVEN
  logic [2:0]  product_k [2];
  logic [4:0]  product_axis [2];
  // verilator lint_on MULTIDRIVEN
  logic [22:0] partial_low;
  logic [22:0] partial_high;
  logic [27:0] product_sum;
  logic [24:0] product;
  logic        weight_clk;
  logic        product_clk;

  // Multiply in two halves, then add them. N(k) never reaches 2^25, so 25 bits are kept.
  assign product_sum = {5'd0, partial_low} + {partial_high, 5'd0};

  // keep the flags on the running clock so that they clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        product_valid[s] <= 1'b0;
        product_last[s] <= 1'b0;
      end
    end else begin
      product_valid[0] <= min_valid;
      product_last[0] <= min_valid && min_last;
      product_valid[1] <= product_valid[0];
      product_last[1] <= product_last[0];
    end
  end

  // clock each stage only while it takes a group
  vd_clock_gate u_weight_gate (
    .clk     (clk),
    .en      (min_valid || !rst_n),
    .test_en (test_en),
    .gclk    (weight_clk)
  );

  vd_clock_gate u_product_gate (
    .clk     (clk),
    .en      (product_valid[0] || !rst_n),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
      product_k[0] <= '0;
      product_axis[0] <= '0;
    end else begin
      partial_low <= min_value * weight[4:0];
      partial_high <= min_value * weight[9:5];
      product_k[0] <= min_k;
      product_axis[0] <= min_axis;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_k[1] <= '0;
      product_axis[1] <= '0;
    end else begin
      product <= product_sum[24:0];
      product_k[1] <= product_k[0];
      product_axis[1] <= product_axis[0];
    end
  end

  // Keep the least N and the lowest k. A tie keeps the earlier candidate, which for one k is
  // the lower pass and with it the lower axis.
  logic [24:0] best_value;
  logic [2:0]  best_k;
  logic [4:0]  best_axis;
  logic        best_clk;

  vd_clock_gate u_best_gate (
    .clk     (clk),
    .en      (start || product_valid[1] || !rst_n),
    .test_en (test_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value <= '0;
      best_k <= '0;
      best_axis <= '0;
    end else if (start) begin
      best_value <= '1;
      best_k <= '1;
    end else if ({product, product_k[1]} < {best_value, best_k}) begin
      best_value <= product;
      best_k <= product_k[1];
      best_axis <= product_axis[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (product_valid[1] && product_last[1]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign axis = best_axis;
  assign half_width = best_k;
  assign sym_score = {3'd0, best_value[24:8]};

  // protocol checks
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);
  row_ready_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    (pass_end && !last_step && pass == PASS_BITS'(PASSES - 1)) |-> !fetching && read_stage == 2'b00);
  product_in_range: assert property (@(posedge clk) disable iff (!rst_n) product_valid[0] |-> product_sum[27:25] == 3'd0);

endmodule
