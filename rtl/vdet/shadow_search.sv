// Shadow run search

module shadow_search (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic        upd_valid,
  input  logic [8:0]  upd_col,
  input  logic [15:0] upd_p,
  input  logic [7:0]  upd_pix,
  input  logic [7:0]  upd_row,
  input  logic [15:0] upd_line,
  input  logic        upd_first_row,
  input  logic [3:0]  upd_frame,
  input  logic        upd_last,
  input  logic        upd_row_close,
  input  logic        det_active,
  input  logic [7:0]  dark_thresh,
  input  logic [15:0] edge_thresh,
  output logic        prop_valid,
  output logic [3:0]  prop_frame,
  output logic [7:0]  prop_y,
  output logic [8:0]  prop_x0,
  output logic [6:0]  prop_w,
  output logic [15:0] prop_line,
  output logic        busy
);

  localparam int         GROUPS     = 10;
  localparam logic [8:0] COLUMNS    = 9'd320;
  localparam logic [6:0] WIDTH_MIN  = 7'd12;
  localparam logic [6:0] WIDTH_MAX  = 7'd64;
  localparam logic [6:0] LENGTH_SAT = 7'd127;

  logic [31:0]        dark_row [GROUPS];
  logic [GROUPS-1:0]  group_clk;
  logic [8:0]         row_length;
  logic [8:0]         above_length;
  logic               dark;
  logic               strong_edge;
  logic               above;

  logic               col_valid;
  logic               col_close;
  logic [8:0]         col_index;
  logic               col_last;
  logic               col_dark;
  logic               col_strong;
  logic               col_above;
  logic [7:0]         col_row;
  logic [8:0]         col_row_next;
  logic [15:0]        col_line;
  logic [3:0]         col_frame;

  logic               run_open;
  logic [8:0]         run_start;
  logic [6:0]         run_length;
  logic               run_above;
  logic               run_left;
  logic               run_wide;
  logic               run_narrow;
  logic               run_low;
  logic [3:0]         strong_history;
  logic               cand_valid;
  logic [8:0]         cand_start;
  logic [6:0]         cand_width;
  logic               cand_right;

  logic [6:0]         grown_length;
  logic               grown_above;
  logic               grown_left;
  logic               grown_wide;
  logic               grown_narrow;
  logic               grown_low;
  logic [8:0]         grown_start;
  logic               close_fire;
  logic               close_right;
  logic [6:0]         close_width;
  logic [8:0]         close_start;
  logic               close_qualified;
  logic               pending_fire;
  logic               pending_set;
  logic               box_fire;
  logic               proposal;

  logic               row_clk;
  logic               above_clk;
  logic               column_clk;
  logic               run_clk;
  logic               candidate_clk;
  logic               proposal_clk;

  // classify the updated column
  assign dark        = upd_pix < dark_thresh;
  assign strong_edge = upd_p >= edge_thresh;
  assign above       = ~upd_first_row & (upd_col < above_length) & dark_row[upd_col[8:5]][upd_col[4:0]];

  // Store the dark flags of the row for the next one. Each group of 32
  // columns has its own clock gate, so only one group clocks at a time.
  for (genvar group = 0; group < GROUPS; group++) begin : g_dark_row
    logic [31:0] flags;

    vd_clock_gate u_gate (
      .clk     (core_clk),
      .en      (upd_valid && upd_col[8:5] == 4'(group)),
      .test_en (test_en),
      .gclk    (group_clk[group])
    );

    always_ff @(posedge group_clk[group] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        flags <= '0;
      end else begin
        flags[upd_col[4:0]] <= dark;
      end
    end

    assign dark_row[group] = flags;
  end

  // Count the updated columns. Flags past the end of a short row are stale
  // and are masked off in the next row.
  vd_clock_gate u_row_gate (
    .clk     (core_clk),
    .en      (upd_row_close || upd_valid || !core_rst_n),
    .test_en (test_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_length <= '0;
    end else if (upd_row_close || upd_last) begin
      row_length <= '0;
    end else begin
      row_length <= upd_col + 9'd1;
    end
  end

  vd_clock_gate u_above_gate (
    .clk     (core_clk),
    .en      (upd_row_close || (upd_valid && upd_last) || !core_rst_n),
    .test_en (test_en),
    .gclk    (above_clk)
  );

  always_ff @(posedge above_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      above_length <= '0;
    end else begin
      above_length <= upd_row_close ? row_length : COLUMNS;
    end
  end

  // Register the column flags. The row fields hold through a row close,
  // which has none of its own.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      col_valid <= 1'b0;
      col_close <= 1'b0;
    end else begin
      col_valid <= upd_valid;
      col_close <= upd_row_close;
    end
  end

  vd_clock_gate u_column_gate (
    .clk     (core_clk),
    .en      (upd_valid || !core_rst_n),
    .test_en (test_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      col_index    <= '0;
      col_last     <= 1'b0;
      col_dark     <= 1'b0;
      col_strong   <= 1'b0;
      col_above    <= 1'b0;
      col_row      <= '0;
      col_row_next <= '0;
      col_line     <= '0;
      col_frame    <= '0;
    end else begin
      col_index    <= upd_col;
      col_last     <= upd_last;
      col_dark     <= dark;
      col_strong   <= strong_edge;
      col_above    <= above;
      col_row      <= upd_row;
      col_row_next <= upd_row + 9'd1;
      col_line     <= upd_line;
      col_frame    <= upd_frame;
    end
  end

  // Extend or open the run with this column. The width and height tests
  // of a box are kept as flags of the run, so that no adder sits in front
  // of a proposal. The box of a width w fits above row y when w <= 2y + 3.
  always_comb begin
    if (run_open) begin
      grown_length = (run_length == LENGTH_SAT) ? run_length : run_length + 7'd1;
      grown_above  = run_above | col_above;
      grown_start  = run_start;
      grown_left   = (run_length == 7'd2) ? |{strong_history, col_strong} : run_left;
      grown_wide   = run_length >= WIDTH_MIN - 7'd1;
      grown_narrow = run_length < WIDTH_MAX;
      grown_low    = {3'd0, run_length} < {col_row_next, 1'b1};
    end else begin
      grown_length = 7'd1;
      grown_above  = col_above;
      grown_start  = col_index;
      grown_left   = 1'b0;
      grown_wide   = 1'b0;
      grown_narrow = 1'b1;
      grown_low    = 1'b1;
    end
  end

  // Decide what the event closes. A run closed by a light column waits for
  // one more column to complete its right window, unless the row ends.
  always_comb begin
    close_fire  = 1'b0;
    close_right = 1'b0;
    close_width = run_length;
    close_start = run_start;
    pending_set = 1'b0;
    if (col_valid && col_dark && col_last) begin
      close_fire  = 1'b1;
      close_right = |{strong_history[1:0], col_strong};
      close_width = grown_length;
      close_start = grown_start;
    end else if (col_valid && !col_dark && run_open) begin
      close_fire  = col_last;
      pending_set = ~col_last;
      close_right = |{strong_history[2:0], col_strong};
    end else if (col_close && run_open) begin
      close_fire  = 1'b1;
      close_right = |strong_history[2:0];
    end
  end

  always_comb begin
    if (col_valid && col_dark && col_last) begin
      close_qualified = grown_wide & grown_narrow & grown_low & ~grown_above & grown_left;
    end else begin
      close_qualified = run_wide & run_narrow & run_low & ~run_above & run_left;
    end
  end

  assign pending_fire = cand_valid & (col_close | col_valid) & (cand_right | (col_valid & col_strong));
  assign box_fire     = pending_fire | (close_fire & close_qualified & close_right);

  // follow the run
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_open       <= 1'b0;
      strong_history <= '0;
    end else if (col_close) begin
      run_open       <= 1'b0;
      strong_history <= '0;
    end else if (col_valid) begin
      run_open       <= col_dark & ~col_last;
      strong_history <= col_last ? 4'd0 : {strong_history[2:0], col_strong};
    end
  end

  vd_clock_gate u_run_gate (
    .clk     (core_clk),
    .en      (col_valid && !col_close || !core_rst_n),
    .test_en (test_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_start  <= '0;
      run_length <= '0;
      run_above  <= 1'b0;
      run_left   <= 1'b0;
      run_wide   <= 1'b0;
      run_narrow <= 1'b0;
      run_low    <= 1'b0;
    end else begin
      run_start  <= grown_start;
      run_length <= grown_length;
      run_above  <= grown_above;
      run_left   <= grown_left;
      run_wide   <= grown_wide;
      run_narrow <= grown_narrow;
      run_low    <= grown_low;
    end
  end

  // hold a candidate until its right window is complete
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cand_valid <= 1'b0;
    end else if (pending_set) begin
      cand_valid <= close_qualified;
    end else if (col_valid || col_close) begin
      cand_valid <= 1'b0;
    end
  end

  vd_clock_gate u_candidate_gate (
    .clk     (core_clk),
    .en      (pending_set || !core_rst_n),
    .test_en (test_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cand_start <= '0;
      cand_width <= '0;
      cand_right <= 1'b0;
    end else begin
      cand_start <= close_start;
      cand_width <= close_width;
      cand_right <= close_right;
    end
  end

  // propose the box while detection is active
  assign proposal = det_active & box_fire;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prop_valid <= 1'b0;
    end else begin
      prop_valid <= proposal;
    end
  end

  vd_clock_gate u_proposal_gate (
    .clk     (core_clk),
    .en      (proposal || !core_rst_n),
    .test_en (test_en),
    .gclk    (proposal_clk)
  );

  always_ff @(posedge proposal_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prop_frame <= '0;
      prop_y     <= '0;
      prop_x0    <= '0;
      prop_w     <= '0;
      prop_line  <= '0;
    end else begin
      prop_frame <= col_frame;
      prop_y     <= col_row;
      prop_line  <= col_line;
      prop_x0    <= pending_fire ? cand_start : close_start;
      prop_w     <= pending_fire ? cand_width : close_width;
    end
  end

  // A run or a candidate can become a box only while detection is active
  assign busy = (det_active & (run_open | cand_valid)) | prop_valid;

  // check that one event never both finishes a candidate and closes a run
  property one_box_per_event;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      !(pending_fire && close_fire && close_qualified && close_right);
  endproperty

  assert property (one_box_per_event);

endmodule
