// Frame geometry and counters

module frame_ctl (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic        fifo_valid,
  input  logic [7:0]  fifo_data,
  input  logic        fifo_line_start,
  input  logic        fifo_frame_start,
  input  logic        pix_abandon,
  input  logic        enable,
  output logic        px_valid,
  output logic [7:0]  px_data,
  output logic [8:0]  px_col,
  output logic [7:0]  px_row,
  output logic [15:0] px_line,
  output logic        px_first_row,
  output logic        row_close,
  output logic [15:0] line_cur,
  output logic        line_cur_valid,
  output logic [3:0]  frame_num,
  output logic        det_active,
  output logic [31:0] frames,
  output logic [31:0] geom_errors
);

  localparam logic [8:0]  COLUMNS   = 9'd320;
  localparam logic [7:0]  ROWS      = 8'd200;
  localparam logic [15:0] LINE_LAST = 16'd65519;

  logic       in_frame;
  logic [8:0] column;
  logic [7:0] row;
  logic       frame_error;

  logic       take;
  logic       frame_start;
  logic       line_start;
  logic       row_short;
  logic [7:0] row_next;
  logic [8:0] column_pixel;
  logic [7:0] row_pixel;
  logic       pixel_kept;
  logic       error_old_frame;
  logic       error_this_frame;
  logic       error_seen;
  logic       row_load;
  logic       column_load;
  logic       pixel_load;
  logic       row_clk;
  logic       column_clk;
  logic       pixel_clk;
  logic       line_clk;
  logic [15:0] line_next;

  // classify the pixel from the FIFO
  assign take        = fifo_valid & ~pix_abandon;
  assign frame_start = take & fifo_frame_start;
  assign line_start  = take & ~fifo_frame_start & fifo_line_start & in_frame;

  // The column counter holds the pixels seen in the row so far and stops at
  // 320, and the row counter stops at 200, so both show overrun.
  assign row_short    = in_frame & (row < ROWS) & (column < COLUMNS);
  assign row_next     = (row < ROWS) ? row + 8'd1 : row;
  assign column_pixel = (frame_start | line_start) ? 9'd0 : column;
  assign row_pixel    = frame_start ? 8'd0 : (line_start ? row_next : row);
  assign pixel_kept   = (column_pixel < COLUMNS) & (row_pixel < ROWS);

  // An error found at a frame start belongs to the frame that it ends
  assign error_old_frame  = frame_start & (row_short | (in_frame & row != ROWS - 8'd1)) & ~frame_error;
  assign error_this_frame = ~frame_error & ((line_start & row_short) | (take & ~frame_start & in_frame & ~pixel_kept));

  // track the position in the frame
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_frame    <= 1'b0;
      frame_error <= 1'b0;
    end else if (pix_abandon) begin
      in_frame <= 1'b0;
    end else if (frame_start) begin
      in_frame    <= 1'b1;
      frame_error <= 1'b0;
    end else if (take && in_frame && error_this_frame) begin
      frame_error <= 1'b1;
    end
  end

  // Move to the next row at a frame or line start. Both starts imply take,
  // so an abandon never moves the counters.
  assign row_load    = frame_start | line_start;
  assign column_load = row_load | (take & in_frame & (column < COLUMNS));

  vd_clock_gate u_row_gate (
    .clk     (core_clk),
    .en      (row_load || !core_rst_n),
    .test_en (test_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row <= '0;
    end else begin
      row <= row_pixel;
    end
  end

  vd_clock_gate u_column_gate (
    .clk     (core_clk),
    .en      (column_load || !core_rst_n),
    .test_en (test_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column <= '0;
    end else begin
      column <= row_load ? 9'd1 : column + 9'd1;
    end
  end

  // pass kept pixels on with their position
  assign pixel_load = take & (frame_start | in_frame);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      px_valid <= 1'b0;
    end else begin
      px_valid <= pixel_load & pixel_kept;
    end
  end

  vd_clock_gate u_pixel_gate (
    .clk     (core_clk),
    .en      (pixel_load || !core_rst_n),
    .test_en (test_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      px_data      <= '0;
      px_col       <= '0;
      px_row       <= '0;
      px_line      <= '0;
      px_first_row <= 1'b0;
    end else begin
      px_data      <= fifo_data;
      px_col       <= column_pixel;
      px_row       <= row_pixel;
      px_first_row <= row_pixel == 8'd0;
      px_line      <= (row_load && line_cur_valid) ? line_next : line_cur;
    end
  end

  // close a row that ended before column 319
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_close <= 1'b0;
    end else begin
      row_close <= (pix_abandon | frame_start | line_start) & row_short;
    end
  end

  // Count lines modulo 65,520, a multiple of the 48 line-store slots, so
  // that the slot L mod 48 steps by one across the wrap.
  assign line_next = (line_cur == LINE_LAST) ? 16'd0 : line_cur + 16'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_cur_valid <= 1'b0;
    end else if (row_load) begin
      line_cur_valid <= 1'b1;
    end
  end

  vd_clock_gate u_line_gate (
    .clk     (core_clk),
    .en      (row_load && line_cur_valid || !core_rst_n),
    .test_en (test_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_cur <= '0;
    end else begin
      line_cur <= line_next;
    end
  end

  // count frames and geometry errors
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames <= '0;
    end else if (frame_start) begin
      frames <= frames + 32'd1;
    end
  end

  // Count a geometry error one cycle after it is found, to keep the
  // position checks out of the counter's carry path
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_seen  <= 1'b0;
      geom_errors <= '0;
    end else begin
      error_seen <= error_old_frame | error_this_frame;
      if (error_seen) begin
        geom_errors <= geom_errors + 32'd1;
      end
    end
  end

  assign frame_num = frames[3:0];

  // Start detection at a frame start and stop it as soon as enable falls
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      det_active <= 1'b0;
    end else if (!enable) begin
      det_active <= 1'b0;
    end else if (frame_start) begin
      det_active <= 1'b1;
    end
  end

  // Check that an abandon never meets a pixel. The FIFO is empty when the
  // pixel side leaves reset.
  property abandon_alone;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      pix_abandon |-> !fifo_valid;
  endproperty

  assert property (abandon_alone);

endmodule
