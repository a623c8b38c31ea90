// Patch resampler and integral builder

module resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        start,
  input  logic [8:0]  x0,
  input  logic [6:0]  w,
  input  logic [5:0]  slot,
  input  logic        islot,
  output logic        ls_req_valid,
  output logic [5:0]  ls_req_slot,
  output logic [5:0]  ls_req_word,
  input  logic        ls_credit,
  input  logic        ls_rd_valid,
  input  logic [63:0] ls_rd_data,
  input  logic [5:0]  rows_read,
  output logic        pm_en,
  output logic [8:0]  pm_addr,
  output logic [31:0] pm_wdata,
  output logic        ia_we,
  output logic [8:0]  ia_addr,
  output logic [31:0] ia_wdata,
  output logic        busy,
  output logic        done,
  output logic [18:0] sum1,
  output logic [27:0] sum2
);

  localparam int RX_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } phase_t;

  phase_t phase;

  // box parameters

  logic [8:0]  box_x0;
  logic [6:0]  box_w;
  logic [5:0]  box_slot;
  logic        box_islot;
  logic [5:0]  box_h;
  logic [5:0]  top_slot;
  logic [3:0]  last_word;
  logic [9:0]  odd_w [4];
  logic [6:0]  top_sum;
  logic [3:0]  span_end;

  assign box_h = box_w[6:1];

  // Patch row v reads slot (slot - (h - 1) + ((2v + 1) * h >> 6)) mod 48.
  assign top_sum = {1'b0, box_slot} + 7'd49 - {1'b0, box_h};
  assign span_end = 4'(({4'd0, box_x0[2:0]} + box_w - 7'd1) >> 3);

  // latch the box
  logic box_clk;

  vd_clock_gate u_box_gate (
    .clk     (clk),
    .en      (start || !rst_n),
    .test_en (test_en),
    .gclk    (box_clk)
  );

  always_ff @(posedge box_clk or negedge rst_n) begin
    if (!rst_n) begin
      box_x0 <= '0;
      box_w <= '0;
      box_slot <= '0;
      box_islot <= 1'b0;
    end else begin
      box_x0 <= x0;
      box_w <= w;
      box_slot <= slot;
      box_islot <= islot;
    end
  end

  // derive the box constants
  logic setup_clk;

  vd_clock_gate u_setup_gate (
    .clk     (clk),
    .en      (phase == SETUP || !rst_n),
    .test_en (test_en),
    .gclk    (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_slot <= '0;
      last_word <= '0;
      for (int j = 0; j < 4; j++) begin
        odd_w[j] <= '0;
      end
    end else begin
      top_slot <= (top_sum >= 7'd48) ? 6'(top_sum - 7'd48) : top_sum[5:0];
      last_word <= span_end;
      odd_w[0] <= {3'd0, box_w};
      odd_w[1] <= {3'd0, box_w} + {2'd0, box_w, 1'b0};
      odd_w[2] <= {3'd0, box_w} + {1'd0, box_w, 2'b0};
      odd_w[3] <= {box_w, 3'b0} - {3'd0, box_w};
    end
  end

  // phase control

  logic walk_active;
  logic drained;

  // step through setup, run and drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= SETUP;
          end
        end
        SETUP: begin
          phase <= RUN;
        end
        default: begin
          if (!walk_active && drained) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = phase != IDLE;

  // line-store requests

  logic [5:0]  req_row;
  logic [3:0]  req_word;
  logic [10:0] req_acc;
  logic        req_slot_ready;
  logic [6:0]  req_slot_sum;
  logic [2:0]  credits;
  logic [2:0]  outstanding;
  logic        issue;
  logic        pop;

  assign issue = (phase == RUN) && !req_row[5] && req_slot_ready
              && (credits != 3'd0) && (outstanding != 3'(RX_DEPTH));
  assign req_slot_sum = {1'b0, top_slot} + {2'd0, req_acc[10:6]};

  // issue the words of each row in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_row <= '0;
      req_word <= '0;
      req_acc <= '0;
      req_slot_ready <= 1'b0;
      ls_req_slot <= '0;
    end else if (phase == SETUP) begin
      req_row <= '0;
      req_word <= '0;
      req_acc <= {5'd0, box_h};
      req_slot_ready <= 1'b0;
    end else if (phase == RUN) begin
      // The source slot is found one cycle after each row change, which
      // costs one idle request cycle a row.
      if (!req_slot_ready) begin
        ls_req_slot <= (req_slot_sum >= 7'd48) ? 6'(req_slot_sum - 7'd48) : req_slot_sum[5:0];
        req_slot_ready <= 1'b1;
      end else if (issue) begin
        if (req_word == last_word) begin
          req_word <= '0;
          req_row <= req_row + 6'd1;
          req_acc <= req_acc + {4'd0, box_h, 1'b0};
          req_slot_ready <= 1'b0;
        end else begin
          req_word <= req_word + 4'd1;
        end
      end
    end
  end

  assign ls_req_valid = issue;
  assign ls_req_word = box_x0[8:3] + {2'd0, req_word};

  // count credits and words not yet taken into the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd4;
      outstanding <= '0;
    end else begin
      credits <= credits + 3'(ls_credit) - 3'(issue);
      outstanding <= outstanding + 3'(issue) - 3'(pop);
    end
  end

  // receive FIFO

  logic [63:0] rx_data [RX_DEPTH];
  logic [1:0]  rx_wr_ptr;
  logic [1:0]  rx_rd_ptr;
  logic [2:0]  rx_count;

  // store returning words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_wr_ptr <= '0;
      rx_rd_ptr <= '0;
      rx_count <= '0;
    end else begin
      if (ls_rd_valid) begin
        rx_wr_ptr <= rx_wr_ptr + 2'd1;
      end
      if (pop) begin
        rx_rd_ptr <= rx_rd_ptr + 2'd1;
      end
      rx_count <= rx_count + 3'(ls_rd_valid) - 3'(pop);
    end
  end

  for (genvar e = 0; e < RX_DEPTH; e++) begin : g_rx
    logic entry_clk;

    vd_clock_gate u_gate (
      .clk     (clk),
      .en      (ls_rd_valid && (rx_wr_ptr == 2'(e))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= ls_rd_data;
      end
    end

    assign rx_data[e] = entry;
  end

  // column walk
  //
  // Lane j of patch word k takes column x0 + ((8k + 2j + 1) * w >> 7). The
  // four columns of one word span at most four columns, so they come from the
  // newest source word and the one before it.

  logic [5:0]  walk_row;
  logic [3:0]  walk_k;
  logic        walk_init;
  logic [3:0]  taken;
  logic [6:0]  lane_col [4];
  logic [12:0] lane_next [4];
  logic [12:0] lane_base [4];
  logic        walk_step;
  logic        restart_row;
  logic        emit;
  logic        row_free;
  logic [63:0] window_new;
  logic [63:0] window_old;

  // Take the next source word until the last lane's word is in the window,
  // then emit the patch word once the sweep has read that row.
  assign walk_active = (phase == RUN) && !walk_row[5];
  assign row_free = rows_read > walk_row;
  assign pop = walk_active && (rx_count != 3'd0) && (lane_col[3][6:3] >= taken);
  assign emit = walk_active && !walk_init && (lane_col[3][6:3] < taken) && row_free;
  assign walk_step = emit || walk_init;
  assign restart_row = walk_init || (walk_k == 4'd15);

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign lane_base[j] = restart_row ? {3'd0, odd_w[j]} : lane_next[j];
  end

  // step the walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_row <= '0;
      walk_k <= '0;
      walk_init <= 1'b0;
      taken <= '0;
    end else if (phase == SETUP) begin
      walk_row <= '0;
      walk_k <= '0;
      walk_init <= 1'b1;
      taken <= '0;
    end else begin
      if (walk_step) begin
        walk_init <= 1'b0;
      end
      if (emit) begin
        walk_k <= walk_k + 4'd1;
        if (walk_k == 4'd15) begin
          walk_row <= walk_row + 6'd1;
          taken <= '0;
        end
      end else if (pop) begin
        taken <= taken + 4'd1;
      end
    end
  end

  // The lanes load on walk_step alone, without the SETUP hold of the walk
  // above. walk_step never falls in SETUP, because walk_init is only raised
  // there and emit needs RUN.
  logic lane_clk;

  vd_clock_gate u_lane_gate (
    .clk     (clk),
    .en      (walk_step || !rst_n),
    .test_en (test_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        lane_col[j] <= '0;
        lane_next[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        lane_col[j] <= {4'd0, box_x0[2:0]} + {1'b0, lane_base[j][12:7]};
        lane_next[j] <= lane_base[j] + {3'd0, box_w, 3'd0};
      end
    end
  end

  // shift the source window
  logic window_clk;

  vd_clock_gate u_window_gate (
    .clk     (clk),
    .en      (pop),
    .test_en (test_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_new <= '0;
      window_old <= '0;
    end else begin
      window_old <= window_new;
      window_new <= rx_data[rx_rd_ptr];
    end
  end

  // pick the four pixels
  logic        pixel_valid;
  logic [4:0]  pixel_row;
  logic [3:0]  pixel_k;
  logic [7:0]  pixel [4];

  logic        pixel_clk;

  vd_clock_gate u_pixel_gate (
    .clk     (clk),
    .en      (emit || !rst_n),
    .test_en (test_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= emit;
    end
  end

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_row <= '0;
      pixel_k <= '0;
      for (int j = 0; j < 4; j++) begin
        pixel[j] <= '0;
      end
    end else begin
      pixel_row <= walk_row[4:0];
      pixel_k <= walk_k;
      for (int j = 0; j < 4; j++) begin
        if (lane_col[j][6:3] == lane_col[3][6:3]) begin
          pixel[j] <= window_new[{lane_col[j][2:0], 3'd0} +: 8];
        end else begin
          pixel[j] <= window_old[{lane_col[j][2:0], 3'd0} +: 8];
        end
      end
    end
  end

  assign pm_en = pixel_valid;
  assign pm_addr = {pixel_row, pixel_k};
  assign pm_wdata = {pixel[3], pixel[2], pixel[1], pixel[0]};

  // moments

  logic        product_valid;
  logic [7:0]  product_high [4];
  logic [7:0]  product_cross [4];
  logic [7:0]  product_low [4];
  logic [9:0]  word_sum;
  logic        square_valid;
  logic [15:0] square [4];
  logic        square_pair_valid;
  logic [16:0] square_pair [2];
  logic        square_sum_valid;
  logic [17:0] square_sum;

  logic        word_clk;
  logic        product_clk;
  logic        square_clk;
  logic        square_pair_clk;

  // Each stage of the moments and the pair sums below runs on a clock gated
  // by its valid input.
  vd_clock_gate u_word_gate (
    .clk     (clk),
    .en      (pixel_valid || !rst_n),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  vd_clock_gate u_product_gate (
    .clk     (clk),
    .en      (product_valid || !rst_n),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  vd_clock_gate u_square_gate (
    .clk     (clk),
    .en      (square_valid || !rst_n),
    .test_en (test_en),
    .gclk    (square_clk)
  );

  vd_clock_gate u_square_pair_gate (
    .clk     (clk),
    .en      (square_pair_valid || !rst_n),
    .test_en (test_en),
    .gclk    (square_pair_clk)
  );

  // pass the valid flags down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      square_valid <= 1'b0;
      square_pair_valid <= 1'b0;
      square_sum_valid <= 1'b0;
    end else begin
      product_valid <= pixel_valid;
      square_valid <= product_valid;
      square_pair_valid <= square_valid;
      square_sum_valid <= square_pair_valid;
    end
  end

  // square each pixel over two stages, as nibble products and then their sum
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum <= '0;
      for (int j = 0; j < 4; j++) begin
        product_high[j] <= '0;
        product_cross[j] <= '0;
        product_low[j] <= '0;
      end
    end else begin
      word_sum <= ({2'd0, pixel[0]} + {2'd0, pixel[1]}) + ({2'd0, pixel[2]} + {2'd0, pixel[3]});
      for (int j = 0; j < 4; j++) begin
        product_high[j] <= {4'd0, pixel[j][7:4]} * {4'd0, pixel[j][7:4]};
        product_cross[j] <= {4'd0, pixel[j][7:4]} * {4'd0, pixel[j][3:0]};
        product_low[j] <= {4'd0, pixel[j][3:0]} * {4'd0, pixel[j][3:0]};
      end
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        square[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        square[j] <= {product_high[j], 8'd0} + {3'd0, product_cross[j], 5'd0} + {8'd0, product_low[j]};
      end
    end
  end

  // add the four squares as a registered tree
  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_pair[0] <= '0;
      square_pair[1] <= '0;
    end else begin
      square_pair[0] <= {1'b0, square[0]} + {1'b0, square[1]};
      square_pair[1] <= {1'b0, square[2]} + {1'b0, square[3]};
    end
  end

  always_ff @(posedge square_pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum <= '0;
    end else begin
      square_sum <= {1'b0, square_pair[0]} + {1'b0, square_pair[1]};
    end
  end

  // accumulate S1
  logic sum1_clk;

  vd_clock_gate u_sum1_gate (
    .clk     (clk),
    .en      (start || product_valid || !rst_n),
    .test_en (test_en),
    .gclk    (sum1_clk)
  );

  always_ff @(posedge sum1_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum1 <= '0;
    end else if (start) begin
      sum1 <= '0;
    end else begin
      sum1 <= sum1 + {9'd0, word_sum};
    end
  end

  // Accumulate S2 in two 14-bit halves, the upper half one cycle later with
  // the carry of the lower, because a 28-bit accumulator misses the clock.
  // The carry and upper part hold between words, so the upper half must only
  // load in the cycle after each word.
  logic [13:0] sum2_low;
  logic [13:0] sum2_high;
  logic [14:0] sum2_low_next;
  logic [3:0]  sum2_high_part;
  logic        sum2_carry;
  logic        sum2_high_pending;
  logic        sum2_low_clk;
  logic        sum2_high_clk;

  assign sum2_low_next = {1'b0, sum2_low} + {1'b0, square_sum[13:0]};
  assign sum2 = {sum2_high, sum2_low};

  vd_clock_gate u_sum2_low_gate (
    .clk     (clk),
    .en      (start || square_sum_valid || !rst_n),
    .test_en (test_en),
    .gclk    (sum2_low_clk)
  );

  vd_clock_gate u_sum2_high_gate (
    .clk     (clk),
    .en      (start || sum2_high_pending || !rst_n),
    .test_en (test_en),
    .gclk    (sum2_high_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum2_high_pending <= 1'b0;
    end else if (start) begin
      sum2_high_pending <= 1'b0;
    end else begin
      sum2_high_pending <= square_sum_valid;
    end
  end

  always_ff @(posedge sum2_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum2_low <= '0;
      sum2_high_part <= '0;
      sum2_carry <= 1'b0;
    end else if (start) begin
      sum2_low <= '0;
      sum2_high_part <= '0;
      sum2_carry <= 1'b0;
    end else begin
      sum2_low <= sum2_low_next[13:0];
      sum2_high_part <= square_sum[17:14];
      sum2_carry <= sum2_low_next[14];
    end
  end

  always_ff @(posedge sum2_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum2_high <= '0;
    end else if (start) begin
      sum2_high <= '0;
    end else begin
      sum2_high <= sum2_high + {10'd0, sum2_high_part} + {13'd0, sum2_carry};
    end
  end

  // binning

  logic        pair_valid;
  logic [4:0]  pair_row;
  logic [3:0]  pair_k;
  logic [8:0]  pair_sum [2];
  logic [17:0] even_row [16];
  logic        even_clk;
  logic        bin_valid;
  logic        bin_first_row;
  logic [3:0]  bin_j;
  logic [3:0]  bin_k;
  logic [6:0]  bin [2];

  // add horizontal pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pixel_valid;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_row <= '0;
      pair_k <= '0;
      pair_sum[0] <= '0;
      pair_sum[1] <= '0;
    end else begin
      pair_row <= pixel_row;
      pair_k <= pixel_k;
      pair_sum[0] <= {1'b0, pixel[0]} + {1'b0, pixel[1]};
      pair_sum[1] <= {1'b0, pixel[2]} + {1'b0, pixel[3]};
    end
  end

  // Even rows fill a 16-word shift register and odd rows empty it, so its
  // head holds the pair from the row above.
  vd_clock_gate u_even_gate (
    .clk     (clk),
    .en      (pair_valid),
    .test_en (test_en),
    .gclk    (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        even_row[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 15; k++) begin
        even_row[k] <= even_row[k + 1];
      end
      even_row[15] <= {pair_sum[1], pair_sum[0]};
    end
  end

  // bin 2x2 on odd rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_first_row <= 1'b0;
      bin_j <= '0;
      bin_k <= '0;
      bin[0] <= '0;
      bin[1] <= '0;
    end else begin
      bin_valid <= pair_valid && pair_row[0];
      if (pair_valid && pair_row[0]) begin
        bin_first_row <= pair_row[4:1] == 4'd0;
        bin_j <= pair_row[4:1];
        bin_k <= pair_k;
        bin[0] <= 7'(({1'b0, even_row[0][8:0]} + {1'b0, pair_sum[0]}) >> 3);
        bin[1] <= 7'(({1'b0, even_row[0][17:9]} + {1'b0, pair_sum[1]}) >> 3);
      end
    end
  end

  // integral image

  logic [21:0] column_sum [16];
  logic        column_clk;
  logic [10:0] column_old [2];
  logic [10:0] column_new [2];
  logic        column_valid;
  logic        column_first;
  logic [3:0]  column_j;
  logic [3:0]  column_k;
  logic [10:0] column_low;
  logic [11:0] column_pair;
  logic [15:0] row_sum;

  // The column sums rotate through a 16-word shift register, one turn per
  // odd row, so no read multiplexer is needed. Integral row 0 starts from
  // zero.
  assign column_old[0] = bin_first_row ? 11'd0 : column_sum[0][10:0];
  assign column_old[1] = bin_first_row ? 11'd0 : column_sum[0][21:11];
  assign column_new[0] = column_old[0] + {4'd0, bin[0]};
  assign column_new[1] = column_old[1] + {4'd0, bin[1]};

  vd_clock_gate u_column_gate (
    .clk     (clk),
    .en      (bin_valid),
    .test_en (test_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        column_sum[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 15; k++) begin
        column_sum[k] <= column_sum[k + 1];
      end
      column_sum[15] <= {column_new[1], column_new[0]};
    end
  end

  // add the column pair for the upper entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= bin_valid;
    end
  end

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_first <= 1'b0;
      column_j <= '0;
      column_k <= '0;
      column_low <= '0;
      column_pair <= '0;
    end else begin
      column_first <= bin_k == 4'd0;
      column_j <= bin_j;
      column_k <= bin_k;
      column_low <= column_new[0];
      column_pair <= {1'b0, column_new[0]} + {1'b0, column_new[1]};
    end
  end

  // add the row prefix and write both entries of the word
  assign row_sum = column_first ? 16'd0 : ia_wdata[31:16];

  logic write_clk;

  vd_clock_gate u_write_gate (
    .clk     (clk),
    .en      (column_valid || !rst_n),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ia_we <= 1'b0;
    end else begin
      ia_we <= column_valid;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      ia_addr <= '0;
      ia_wdata <= '0;
    end else begin
      ia_addr <= {box_islot, column_j, column_k};
      ia_wdata <= {row_sum + {4'd0, column_pair}, row_sum + {5'd0, column_low}};
    end
  end

  assign drained = !(pixel_valid || product_valid || pair_valid || square_valid || square_pair_valid
                  || square_sum_valid || sum2_high_pending || bin_valid || column_valid || ia_we);

  // protocol checks
  start_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> phase == IDLE);
  credit_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= 3'd4);
  rx_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ls_rd_valid |-> (rx_count != 3'(RX_DEPTH)) || pop);
  window_in_reach: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    emit |-> lane_col[3][6:3] - lane_col[0][6:3] <= 4'd1);

endmodule
