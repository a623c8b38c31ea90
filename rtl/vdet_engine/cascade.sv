// Haar cascade evaluation

module cascade (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        start,
  input  logic        slot,
  input  logic [18:0] sum1,
  input  logic [27:0] sum2,
  input  logic [9:0]  cfg_len,
  output logic        cm_en,
  output logic [8:0]  cm_addr,
  input  logic [63:0] cm_rdata,
  output logic        ib_en,
  output logic [8:0]  ib_addr,
  input  logic [31:0] ib_rdata,
  output logic        ia_en,
  output logic [8:0]  ia_addr,
  input  logic [31:0] ia_rdata,
  input  logic        ia_free,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [5:0]  stages
);

  // box settings

  logic       running;
  logic       slot_q;
  logic [9:0] length;
  logic [8:0] last_index;
  logic [9:0] start_length;
  logic       data_clk;

  assign start_length = (cfg_len > 10'd512) ? 10'd512 : cfg_len;

  vd_clock_gate u_gate (
    .clk     (clk),
    .en      (start || busy),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      length <= '0;
      last_index <= '0;
    end else if (start) begin
      slot_q <= slot;
      length <= start_length;
      last_index <= 9'(start_length - 10'd1);
    end
  end

  // norm

  logic [11:0] norm;
  logic        norm_ready;

  cascade_norm u_norm (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .start   (start),
    .sum1    (sum1),
    .sum2    (sum2),
    .norm    (norm),
    .ready   (norm_ready)
  );

  // entry fetch

  // cm_rdata holds the last entry until the next read lands and serves as a one-entry buffer.
  // The next read goes out only as the held entry is taken.
  logic [9:0] fetch_index;
  logic [1:0] fetch_stage;
  logic       held;
  logic       available;
  logic       take;
  logic       leave;
  logic       current_valid;

  assign available = held || fetch_stage[1];
  assign take = available && (!current_valid || leave);
  assign cm_en = running && fetch_index != length && !fetch_stage[0] && (!available || take);
  assign cm_addr = fetch_index[8:0];

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
    end else if (start) begin
      fetch_index <= '0;
    end else if (cm_en) begin
      fetch_index <= fetch_index + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= '0;
      held <= 1'b0;
    end else if (start) begin
      fetch_stage <= '0;
      held <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[0], cm_en};
      held <= available && !take;
    end
  end

  // entry decode

  logic [4:0] read_x [2];
  logic [3:0] read_y [2];
  logic [4:0] read_width [2];
  logic [3:0] read_height [2];
  logic [4:0] read_x_end [2];
  logic [3:0] read_y_end [2];
  logic [7:0] read_corners;
  logic [3:0] read_count;
  logic [5:0] column_sum [2];
  logic [4:0] row_sum [2];

  assign read_x[0] = cm_rdata[62:58];
  assign read_y[0] = cm_rdata[57:54];
  assign read_width[0] = cm_rdata[53:49];
  assign read_height[0] = cm_rdata[48:45];
  assign read_x[1] = cm_rdata[44:40];
  assign read_y[1] = cm_rdata[39:36];
  assign read_width[1] = cm_rdata[35:31];
  assign read_height[1] = cm_rdata[30:27];

  // clip each rectangle at column 31 and row 15
  for (genvar r = 0; r < 2; r++) begin : g_rect
    assign column_sum[r] = {1'b0, read_x[r]} + {1'b0, read_width[r]};
    assign row_sum[r] = {1'b0, read_y[r]} + {1'b0, read_height[r]};
    assign read_x_end[r] = column_sum[r][5] ? 5'd31 : column_sum[r][4:0];
    assign read_y_end[r] = row_sum[r][4] ? 4'd15 : row_sum[r][3:0];
  end

  // Corner k of rectangle k[2] takes x0 - 1 when k[0] is set and y0 - 1 when k[1] is set.
  // Corners on column -1 or row -1 are zero and are not read.
  assign read_corners[0] = 1'b1;
  assign read_corners[1] = read_x[0] != 5'd0;
  assign read_corners[2] = read_y[0] != 4'd0;
  assign read_corners[3] = read_x[0] != 5'd0 && read_y[0] != 4'd0;
  assign read_corners[4] = 1'b1;
  assign read_corners[5] = read_x[1] != 5'd0;
  assign read_corners[6] = read_y[1] != 4'd0;
  assign read_corners[7] = read_x[1] != 5'd0 && read_y[1] != 4'd0;

  // count the corners: one, two or four a rectangle
  always_comb begin
    read_count = 4'd2;
    for (int r = 0; r < 2; r++) begin
      if (read_x[r] != 5'd0 && read_y[r] != 4'd0) begin
        read_count = read_count + 4'd3;
      end else if (read_x[r] != 5'd0 || read_y[r] != 4'd0) begin
        read_count = read_count + 4'd1;
      end
    end
  end

  // current entry

  logic [8:0]         take_index;
  logic [7:0]         pending;
  logic [3:0]         left;
  logic               left_one;
  logic               left_two;
  logic [4:0]         x_end [2];
  logic [4:0]         x_before [2];
  logic [3:0]         y_end [2];
  logic [3:0]         y_before [2];
  logic [1:0]         current_shift;
  logic signed [10:0] current_t;
  logic [6:0]         current_vote_low;
  logic [6:0]         current_vote_high;
  logic               current_stage_end;
  logic               current_final;
  logic               issuing;
  logic [7:0]         first;
  logic [7:0]         rest;
  logic [7:0]         second;
  logic [7:0]         pending_next;

  // Issue the lowest pending corner on port B and the next one on port A when it is free. The
  // count of corners left is kept beside the mask, so that the entry change does not wait for it.
  assign issuing = running && norm_ready && current_valid;
  assign first = pending & (~pending + 8'd1);
  assign rest = pending & ~first;
  assign second = rest & (~rest + 8'd1);
  assign ib_en = issuing;
  assign ia_en = issuing && ia_free && !left_one;
  assign pending_next = ia_en ? rest & ~second : rest;
  assign leave = issuing && (left_one || (left_two && ia_free));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= take || (current_valid && !leave);
    end
  end

  // count the entries taken
  logic take_clk;

  vd_clock_gate u_take_gate (
    .clk     (clk),
    .en      (start || take || !rst_n),
    .test_en (test_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_index <= '0;
    end else begin
      take_index <= start ? 9'd0 : take_index + 9'd1;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      left <= '0;
      for (int r = 0; r < 2; r++) begin
        x_end[r] <= '0;
        x_before[r] <= '0;
        y_end[r] <= '0;
        y_before[r] <= '0;
      end
      current_shift <= '0;
      current_t <= '0;
      current_vote_low <= '0;
      current_vote_high <= '0;
      current_stage_end <= 1'b0;
      current_final <= 1'b0;
    end else if (take) begin
      pending <= read_corners;
      left <= read_count;
      for (int r = 0; r < 2; r++) begin
        x_end[r] <= read_x_end[r];
        x_before[r] <= read_x[r] - 5'd1;
        y_end[r] <= read_y_end[r];
        y_before[r] <= read_y[r] - 4'd1;
      end
      current_shift <= cm_rdata[26:25];
      current_t <= cm_rdata[24:14];
      current_vote_low <= cm_rdata[13:7];
      current_vote_high <= cm_rdata[6:0];
      current_stage_end <= cm_rdata[63] || take_index == last_index;
      current_final <= take_index == last_index;
    end else if (issuing) begin
      pending <= pending_next;
      left <= left - (ia_en ? 4'd2 : 4'd1);
    end
  end

  assign left_one = left == 4'd1;
  assign left_two = left == 4'd2;

  // corner addresses

  logic [4:0] corner_x [8];
  logic [3:0] corner_y [8];
  logic [4:0] first_x;
  logic [3:0] first_y;
  logic [4:0] second_x;
  logic [3:0] second_y;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      corner_x[k] = k[0] ? x_before[k / 4] : x_end[k / 4];
      corner_y[k] = k[1] ? y_before[k / 4] : y_end[k / 4];
    end
    first_x = '0;
    first_y = '0;
    second_x = '0;
    second_y = '0;
    for (int k = 0; k < 8; k++) begin
      first_x = first_x | (corner_x[k] & {5{first[k]}});
      first_y = first_y | (corner_y[k] & {4{first[k]}});
      second_x = second_x | (corner_x[k] & {5{second[k]}});
      second_y = second_y | (corner_y[k] & {4{second[k]}});
    end
  end

  assign ib_addr = {slot_q, first_y, first_x[4:1]};
  assign ia_addr = {slot_q, second_y, second_x[4:1]};

  // read tags, two cycles deep to meet the data

  logic [1:0] b_valid;
  logic [1:0] b_high;
  logic [1:0] b_minus;
  logic [1:0] b_rect;
  logic [1:0] a_valid;
  logic [1:0] a_high;
  logic [1:0] a_minus;
  logic [1:0] a_rect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= '0;
      b_high <= '0;
      b_minus <= '0;
      b_rect <= '0;
      a_valid <= '0;
      a_high <= '0;
      a_minus <= '0;
      a_rect <= '0;
    end else if (start) begin
      b_valid <= '0;
      a_valid <= '0;
    end else begin
      b_valid <= {b_valid[0], ib_en};
      b_high <= {b_high[0], first_x[0]};
      b_minus <= {b_minus[0], (first & 8'b0110_0110) != 8'd0};
      b_rect <= {b_rect[0], first[7:4] != 4'd0};
      a_valid <= {a_valid[0], ia_en};
      a_high <= {a_high[0], second_x[0]};
      a_minus <= {a_minus[0], (second & 8'b0110_0110) != 8'd0};
      a_rect <= {a_rect[0], second[7:4] != 4'd0};
    end
  end

  // rectangle sums

  // The sums wrap at 2^16 like the integral image. A corner that is subtracted is added as its
  // complement plus one.
  logic [2:0]  field_valid;
  logic [15:0] sum_a;
  logic [15:0] sum_b;
  logic [15:0] b_word;
  logic [15:0] a_word;
  logic [15:0] b_term;
  logic [15:0] a_term;
  logic [15:0] base_a;
  logic [15:0] base_b;
  logic        b_carry;
  logic        a_carry;
  logic        b_into_a;
  logic        a_into_a;
  logic        b_into_b;
  logic        a_into_b;

  assign b_word = b_high[1] ? ib_rdata[31:16] : ib_rdata[15:0];
  assign a_word = a_high[1] ? ia_rdata[31:16] : ia_rdata[15:0];
  assign b_term = b_word ^ {16{b_minus[1]}};
  assign a_term = a_word ^ {16{a_minus[1]}};
  assign b_carry = b_minus[1];
  assign a_carry = a_minus[1];
  assign b_into_a = b_valid[1] && !b_rect[1];
  assign a_into_a = a_valid[1] && !a_rect[1];
  assign b_into_b = b_valid[1] && b_rect[1];
  assign a_into_b = a_valid[1] && a_rect[1];

  // restart from zero once the finished sums have gone to the comparison
  assign base_a = field_valid[2] ? 16'd0 : sum_a;
  assign base_b = field_valid[2] ? 16'd0 : sum_b;

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a <= '0;
      sum_b <= '0;
    end else if (start) begin
      sum_a <= '0;
      sum_b <= '0;
    end else begin
      sum_a <= base_a + (b_into_a ? b_term : 16'd0) + (a_into_a ? a_term : 16'd0)
               + 16'(b_into_a && b_carry) + 16'(a_into_a && a_carry);
      sum_b <= base_b + (b_into_b ? b_term : 16'd0) + (a_into_b ? a_term : 16'd0)
               + 16'(b_into_b && b_carry) + 16'(a_into_b && a_carry);
    end
  end

  // entry fields, three stages behind the last corner read

  logic signed [17:0] t_wide;
  logic signed [17:0] norm_low;
  logic signed [17:0] norm_high;
  logic signed [23:0] threshold_full;
  logic signed [17:0] product_low;
  logic signed [17:0] product_high;
  logic signed [21:0] threshold [2];
  logic [1:0]         field_shift [3];
  logic [6:0]         field_vote_low [3];
  logic [6:0]         field_vote_high [3];
  logic               field_stage_end [3];
  logic               field_final [3];

  assign t_wide = 18'(current_t);
  assign norm_low = {12'd0, norm[5:0]};
  assign norm_high = {12'd0, norm[11:6]};
  assign threshold_full = 24'(product_low) + (24'(product_high) <<< 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= '0;
    end else if (start) begin
      field_valid <= '0;
    end else begin
      field_valid <= {field_valid[1:0], leave};
    end
  end

  // multiply t by norm in two halves, then add them and drop two bits
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      for (int s = 0; s < 2; s++) begin
        threshold[s] <= '0;
      end
      for (int s = 0; s < 3; s++) begin
        field_shift[s] <= '0;
        field_vote_low[s] <= '0;
        field_vote_high[s] <= '0;
        field_stage_end[s] <= 1'b0;
        field_final[s] <= 1'b0;
      end
    end else begin
      product_low <= t_wide * norm_low;
      product_high <= t_wide * norm_high;
      threshold[0] <= 22'(threshold_full >>> 2);
      threshold[1] <= threshold[0];
      field_shift[0] <= current_shift;
      field_vote_low[0] <= current_vote_low;
      field_vote_high[0] <= current_vote_high;
      field_stage_end[0] <= current_stage_end;
      field_final[0] <= current_final;
      for (int s = 1; s < 3; s++) begin
        field_shift[s] <= field_shift[s - 1];
        field_vote_low[s] <= field_vote_low[s - 1];
        field_vote_high[s] <= field_vote_high[s - 1];
        field_stage_end[s] <= field_stage_end[s - 1];
        field_final[s] <= field_final[s - 1];
      end
    end
  end

  // compare f = SA - (SB << shift) with the threshold

  logic [18:0]        weighted_b;
  logic signed [22:0] margin;
  logic               decide_valid;
  logic               decide_below;
  logic [6:0]         decide_vote_low;
  logic [6:0]         decide_vote_high;
  logic               decide_stage_end;
  logic               decide_final;

  assign weighted_b = {3'd0, sum_b} << field_shift[2];
  assign margin = 23'({7'd0, sum_a}) - 23'({4'd0, weighted_b}) - 23'(threshold[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (start) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= field_valid[2];
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_below <= 1'b0;
      decide_vote_low <= '0;
      decide_vote_high <= '0;
      decide_stage_end <= 1'b0;
      decide_final <= 1'b0;
    end else begin
      decide_below <= margin < 23'sd0;
      decide_vote_low <= field_vote_low[2];
      decide_vote_high <= field_vote_high[2];
      decide_stage_end <= field_stage_end[2];
      decide_final <= field_final[2];
    end
  end

  // stage sums and the verdict

  logic [6:0]  vote;
  logic [15:0] stage_sum;
  logic [15:0] stage_total;

  assign vote = decide_below ? decide_vote_low : decide_vote_high;
  assign stage_total = stage_sum + {{9{vote[6]}}, vote};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        if (start_length == 10'd0) begin
          done <= 1'b1;
        end else begin
          running <= 1'b1;
          busy <= 1'b1;
        end
      end else if (running && decide_valid && decide_stage_end) begin
        if (stage_total[15]) begin
          running <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
        end else if (decide_final) begin
          running <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // The sums and the verdict change only at a start or while running, so
  // they take the data clock.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      stages <= '0;
      stage_sum <= '0;
    end else if (start) begin
      pass <= start_length == 10'd0;
      stages <= '0;
      stage_sum <= '0;
    end else if (running && decide_valid) begin
      if (!decide_stage_end) begin
        stage_sum <= stage_total;
      end else if (!stage_total[15]) begin
        stage_sum <= '0;
        if (stages != 6'd63) begin
          stages <= stages + 6'd1;
        end
        if (decide_final) begin
          pass <= 1'b1;
        end
      end
    end
  end

  // protocol checks
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);
  port_a_only_when_free: assert property (@(posedge clk) disable iff (!rst_n) ia_en |-> ia_free);
  count_matches_mask: assert property (@(posedge clk) disable iff (!rst_n)
    current_valid |-> 32'(left) == $countones(pending));

endmodule
