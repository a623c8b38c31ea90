// Frame control unit testbench

`timescale 1ns/1ps

module frame_ctl_tb;

  localparam real CLOCK_PERIOD = 8.417;
  localparam int  COLUMNS      = 320;
  localparam int  ROWS         = 200;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fifo_valid = 1'b0;
  logic [7:0]  fifo_data = '0;
  logic        fifo_line_start = 1'b0;
  logic        fifo_frame_start = 1'b0;
  logic        pix_abandon = 1'b0;
  logic        enable = 1'b0;
  logic        px_valid;
  logic [7:0]  px_data;
  logic [8:0]  px_col;
  logic [7:0]  px_row;
  logic [15:0] px_line;
  logic        px_first_row;
  logic        row_close;
  logic [15:0] line_cur;
  logic        line_cur_valid;
  logic [3:0]  frame_num;
  logic        det_active;
  logic [31:0] frames;
  logic [31:0] geom_errors;

  // model state
  bit          in_frame = 1'b0;
  int          count = 0;
  int          row = 0;
  int          line = 0;
  bit          line_valid = 1'b0;
  int          frame_count = 0;
  int          error_count = 0;
  int          error_count_late = 0;
  bit          frame_error = 1'b0;
  bit          active = 1'b0;

  // expected registered outputs
  bit          want_valid = 1'b0;
  int          want_data = 0;
  int          want_col = 0;
  int          want_row = 0;
  int          want_line = 0;
  bit          want_close = 1'b0;

  int          errors = 0;
  int          pixels = 0;
  int          closes = 0;
  bit          checking = 1'b0;

  always #(CLOCK_PERIOD / 2.0) core_clk = ~core_clk;

  frame_ctl dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_en          (1'b0),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_line_start  (fifo_line_start),
    .fifo_frame_start (fifo_frame_start),
    .pix_abandon      (pix_abandon),
    .enable           (enable),
    .px_valid         (px_valid),
    .px_data          (px_data),
    .px_col           (px_col),
    .px_row           (px_row),
    .px_line          (px_line),
    .px_first_row     (px_first_row),
    .row_close        (row_close),
    .line_cur         (line_cur),
    .line_cur_valid   (line_cur_valid),
    .frame_num        (frame_num),
    .det_active       (det_active),
    .frames           (frames),
    .geom_errors      (geom_errors)
  );

  // report a mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("frame_ctl: %0t: %s", $time, what);
    end
  endtask

  // note a geometry error, once per frame
  function automatic void geometry_error();
    if (!frame_error) begin
      error_count++;
      frame_error = 1'b1;
    end
  endfunction

  // Step the model by one cycle of inputs. A row is short when it ends with
  // fewer than 320 pixels.
  function automatic void model_step();
    bit short_row;
    want_valid = 1'b0;
    want_close = 1'b0;
    short_row = in_frame && row < ROWS && count < COLUMNS;
    if (!enable) begin
      active = 1'b0;
    end
    if (pix_abandon) begin
      want_close = short_row;
      in_frame = 1'b0;
      return;
    end
    if (!fifo_valid) begin
      return;
    end
    if (fifo_frame_start) begin
      if (in_frame && (short_row || row != ROWS - 1)) begin
        geometry_error();
      end
      want_close = short_row;
      frame_count++;
      frame_error = 1'b0;
      in_frame = 1'b1;
      row = 0;
      count = 0;
      line = line_valid ? line + 1 : 0;
      line_valid = 1'b1;
      if (enable) begin
        active = 1'b1;
      end
    end else if (!in_frame) begin
      return;
    end else if (fifo_line_start) begin
      if (short_row) begin
        geometry_error();
      end
      want_close = short_row;
      row = (row < ROWS) ? row + 1 : row;
      count = 0;
      line++;
    end
    if (count < COLUMNS && row < ROWS) begin
      want_valid = 1'b1;
      want_data = fifo_data;
      want_col = count;
      want_row = row;
      want_line = line;
    end else begin
      geometry_error();
    end
    count++;
  endfunction

  // Compare the outputs, then step the model. The error counter follows a
  // cycle behind the other outputs.
  always @(posedge core_clk) begin
    if (checking) begin
      if (px_valid !== want_valid) begin
        fail($sformatf("px_valid %b, expected %b", px_valid, want_valid));
      end else if (want_valid && (px_data !== 8'(want_data) || px_col !== 9'(want_col)
                                  || px_row !== 8'(want_row) || px_line !== 16'(want_line)
                                  || px_first_row !== (want_row == 0))) begin
        fail($sformatf("pixel col %0d row %0d line %0d, expected col %0d row %0d line %0d",
                       px_col, px_row, px_line, want_col, want_row, want_line));
      end
      pixels += want_valid;
      if (row_close !== want_close) begin
        fail($sformatf("row_close %b, expected %b", row_close, want_close));
      end
      closes += want_close;
      if (frames !== 32'(frame_count) || geom_errors !== 32'(error_count_late) || frame_num !== 4'(frame_count)
          || line_cur !== 16'(line) || line_cur_valid !== line_valid || det_active !== active) begin
        fail($sformatf("counters frames %0d errors %0d line %0d active %b, expected %0d %0d %0d %b",
                       frames, geom_errors, line_cur, det_active, frame_count, error_count_late, line,
                       active));
      end
    end
    error_count_late = error_count;
    if (core_rst_n) begin
      model_step();
      checking = 1'b1;
    end
  end

  // present one FIFO entry, then idle for up to a given number of cycles
  int gap_max = 0;

  task automatic send(input bit frame_start, input bit line_start);
    fifo_valid       = 1'b1;
    fifo_data        = 8'($urandom);
    fifo_frame_start = frame_start;
    fifo_line_start  = line_start;
    @(negedge core_clk);
    fifo_valid       = 1'b0;
    fifo_frame_start = 1'b0;
    fifo_line_start  = 1'b0;
    if (gap_max > 0) begin
      repeat ($urandom_range(gap_max, 0)) @(negedge core_clk);
    end
  endtask

  // Send a frame of the given rows. A negative width leaves out the line
  // start, so those pixels run on in the row before.
  task automatic send_frame(input int widths [$]);
    for (int index = 0; index < widths.size(); index++) begin
      for (int column = 0; column < (widths[index] < 0 ? -widths[index] : widths[index]); column++) begin
        send(index == 0 && column == 0, index > 0 && column == 0 && widths[index] > 0);
      end
    end
  endtask

  task automatic send_regular(input int rows, input int columns);
    int widths [$];
    for (int y = 0; y < rows; y++) begin
      widths.push_back(columns);
    end
    send_frame(widths);
  endtask

  task automatic abandon();
    @(negedge core_clk);
    pix_abandon = 1'b1;
    @(negedge core_clk);
    pix_abandon = 1'b0;
  endtask

  task automatic report(input string what);
    $display("frame_ctl: %s: %0d pixels, %0d row closes, frames %0d, geometry errors %0d", what, pixels,
             closes, frames, geom_errors);
  endtask

  // watchdog
  initial begin
    #50ms;
    $display("frame_ctl: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int widths [$];

    // pull the reset with an edge, so that the flops behind clock gates are cleared too
    $display("frame_ctl: reset");
    #1;
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);

    // pixels before the first frame start are ignored
    enable = 1'b1;
    for (int index = 0; index < 50; index++) begin
      send(1'b0, index % 10 == 0);
    end
    report("before the first frame start");

    // two regular frames back to back
    send_regular(ROWS, COLUMNS);
    send_regular(ROWS, COLUMNS);
    report("two regular frames");

    // short rows, a long row and a missing line start
    widths = {};
    for (int y = 0; y < ROWS; y++) begin
      widths.push_back(COLUMNS);
    end
    widths[3] = 17;
    widths[4] = 1;
    widths[10] = 333;
    widths[11] = -COLUMNS;
    widths[50] = 319;
    send_frame(widths);
    report("short, long and merged rows");

    // a regular frame after the errors, then too many and too few rows
    gap_max = 2;
    send_regular(ROWS, COLUMNS);
    gap_max = 0;
    send_regular(ROWS + 3, COLUMNS);
    send_regular(ROWS - 20, COLUMNS);
    send_regular(ROWS, COLUMNS);
    report("regular, 203-row and 180-row frames");

    // abandon in a short row, wait for a frame start, abandon after a full row
    send_regular(6, COLUMNS);
    send(1'b0, 1'b1);
    send(1'b0, 1'b0);
    abandon();
    for (int index = 0; index < 700; index++) begin
      send(1'b0, index % COLUMNS == 0);
    end
    send_regular(8, COLUMNS);
    abandon();
    send_regular(ROWS, COLUMNS);
    report("abandoned frames");

    // Clear enable mid-frame, set it again, and check it waits for a frame start
    send_regular(20, COLUMNS);
    @(negedge core_clk);
    enable = 1'b0;
    send_regular(20, COLUMNS);
    @(negedge core_clk);
    enable = 1'b1;
    repeat (30) @(negedge core_clk);
    if (det_active) begin
      fail("detection active before a frame start");
    end
    send_regular(3, COLUMNS);
    report("enable changes");

    // more rows than the row counter can hold
    send_regular(300, 9);
    send_regular(ROWS, 9);
    report("300 short rows");

    repeat (4) @(negedge core_clk);
    checking = 1'b0;
    $display("frame_ctl: %0d pixels and %0d row closes matched, %0d errors", pixels, closes, errors);
    if (errors == 0 && frames == 32'd15 && geom_errors > 32'd5) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
