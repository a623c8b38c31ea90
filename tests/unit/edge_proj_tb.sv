// Edge projection unit testbench

`timescale 1ns/1ps

module edge_proj_tb;

  localparam real CLOCK_PERIOD = 8.417;
  localparam int  COLUMNS      = 320;

  typedef struct {
    bit close;
    int col;
    int p;
    int pix;
    int row;
    int line;
    bit first_row;
    int frame;
  } update_t;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        px_valid = 1'b0;
  logic [7:0]  px_data = '0;
  logic [8:0]  px_col = '0;
  logic [7:0]  px_row = '0;
  logic [15:0] px_line = '0;
  logic        px_first_row = 1'b0;
  logic        row_close = 1'b0;
  logic [3:0]  frame_num = '0;
  logic        upd_valid;
  logic [8:0]  upd_col;
  logic [15:0] upd_p;
  logic [7:0]  upd_pix;
  logic [7:0]  upd_row;
  logic [15:0] upd_line;
  logic        upd_first_row;
  logic [3:0]  upd_frame;
  logic        upd_last;
  logic        upd_row_close;

  int          memory [COLUMNS];
  int          pixels [COLUMNS];
  update_t     expected [$];
  int          errors = 0;
  int          updates = 0;
  int          closes = 0;
  int          burst_max = 0;
  int          gap_min = 3;
  int          gap_max = 5;
  int          line = 0;
  int          frame = 0;
  bit          close_due = 1'b0;

  always #(CLOCK_PERIOD / 2.0) core_clk = ~core_clk;

  edge_proj dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_en       (1'b0),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_col        (px_col),
    .px_row        (px_row),
    .px_line       (px_line),
    .px_first_row  (px_first_row),
    .row_close     (row_close),
    .frame_num     (frame_num),
    .upd_valid     (upd_valid),
    .upd_col       (upd_col),
    .upd_p         (upd_p),
    .upd_pix       (upd_pix),
    .upd_row       (upd_row),
    .upd_line      (upd_line),
    .upd_first_row (upd_first_row),
    .upd_frame     (upd_frame),
    .upd_last      (upd_last),
    .upd_row_close (upd_row_close)
  );

  // report a mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("edge_proj: %0t: %s", $time, what);
    end
  endtask

  // expect the updates of one row, in column order
  task automatic model_row(input int y, input bit first_row, input int count);
    int gradient;
    int old;
    for (int column = 0; column < count && column < COLUMNS; column++) begin
      if (column + 1 < count || column == COLUMNS - 1) begin
        if (column == 0 || column == COLUMNS - 1) begin
          gradient = 0;
        end else begin
          gradient = pixels[column + 1] - pixels[column - 1];
          gradient = gradient < 0 ? -gradient : gradient;
        end
        old = memory[column];
        memory[column] = first_row ? gradient : old - (old >> 3) + gradient;
        expected.push_back('{close: 1'b0, col: column, p: memory[column], pix: pixels[column], row: y,
                             line: line, first_row: first_row, frame: frame % 16});
      end
    end
  endtask

  // Send one pixel as frame_ctl does, with the close of a short row on the
  // pixel that starts the next one
  task automatic send_pixel(input int column, input int y, input bit first_row);
    px_valid     = 1'b1;
    px_data      = 8'(pixels[column]);
    px_col       = 9'(column);
    px_row       = 8'(y);
    px_line      = 16'(line);
    px_first_row = first_row;
    frame_num    = 4'(frame);
    row_close    = close_due;
    close_due    = 1'b0;
    @(negedge core_clk);
    px_valid  = 1'b0;
    row_close = 1'b0;
  endtask

  // space the pixels, with back-to-back bursts now and then
  int burst_left = 0;

  task automatic pixel_gap();
    if (burst_left > 0) begin
      burst_left--;
      return;
    end
    repeat ($urandom_range(gap_max, gap_min) - 1) @(negedge core_clk);
    if (burst_max > 0 && $urandom_range(15, 0) == 0) begin
      burst_left = $urandom_range(burst_max, 1);
      repeat (2 * burst_left) @(negedge core_clk);
    end
  endtask

  task automatic send_row(input int y, input bit first_row, input int count);
    for (int column = 0; column < count; column++) begin
      pixels[column] = $urandom_range(255, 0);
    end
    if (close_due) begin
      expected.push_back('{close: 1'b1, col: 0, p: 0, pix: 0, row: 0, line: 0, first_row: 0, frame: 0});
    end
    model_row(y, first_row, count);
    for (int column = 0; column < count; column++) begin
      send_pixel(column, y, first_row);
      pixel_gap();
    end
    close_due = count < COLUMNS;
    line++;
  endtask

  // end a frame with the close of its last row on an idle cycle
  task automatic end_frame();
    if (close_due) begin
      expected.push_back('{close: 1'b1, col: 0, p: 0, pix: 0, row: 0, line: 0, first_row: 0, frame: 0});
      @(negedge core_clk);
      row_close = 1'b1;
      close_due = 1'b0;
      @(negedge core_clk);
      row_close = 1'b0;
    end
    repeat (12) @(negedge core_clk);
  endtask

  // compare the update stream
  always @(posedge core_clk) begin
    if (core_rst_n && (upd_valid || upd_row_close)) begin
      if (upd_valid && upd_row_close) begin
        fail("update and row close together");
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected update of column %0d", upd_col));
      end else begin
        update_t want;
        want = expected.pop_front();
        if (want.close != upd_row_close) begin
          fail($sformatf("%s where %s was expected", upd_row_close ? "row close" : "update",
                         want.close ? "a row close" : "an update"));
        end else if (upd_row_close) begin
          closes++;
        end else if (upd_col !== 9'(want.col) || upd_p !== 16'(want.p) || upd_pix !== 8'(want.pix)
                     || upd_row !== 8'(want.row) || upd_line !== 16'(want.line)
                     || upd_first_row !== want.first_row || upd_frame !== 4'(want.frame)
                     || upd_last !== (want.col == COLUMNS - 1)) begin
          fail($sformatf("column %0d P %0d pix %0d row %0d line %0d, expected column %0d P %0d pix %0d row %0d line %0d",
                         upd_col, upd_p, upd_pix, upd_row, upd_line, want.col, want.p, want.pix, want.row,
                         want.line));
        end else begin
          updates++;
        end
      end
    end
  end

  // The update fields change only with an update
  logic [62:0] last_fields = '0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (!upd_valid && {upd_col, upd_p, upd_pix, upd_row, upd_line, upd_first_row, upd_frame, upd_last}
                        !== last_fields) begin
        fail($sformatf("update fields changed without an update, column %0d", upd_col));
      end
      last_fields = {upd_col, upd_p, upd_pix, upd_row, upd_line, upd_first_row, upd_frame, upd_last};
    end
  end

  // watchdog
  initial begin
    #50ms;
    $display("edge_proj: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int count;

    $display("edge_proj: reset");
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // full frame at the pixel rate
    frame = 1;
    $display("edge_proj: frame %0d, full rows, one pixel every 3 to 5 cycles", frame);
    for (int y = 0; y < 12; y++) begin
      send_row(y, y == 0, COLUMNS);
    end
    end_frame();

    // bursts of back-to-back pixels
    frame = 2;
    burst_max = 6;
    gap_min = 2;
    gap_max = 4;
    $display("edge_proj: frame %0d, bursts of up to %0d back-to-back pixels", frame, burst_max);
    for (int y = 0; y < 12; y++) begin
      send_row(y, y == 0, COLUMNS);
    end
    end_frame();

    // short and long rows mixed
    frame = 3;
    $display("edge_proj: frame %0d, short rows", frame);
    for (int y = 0; y < 16; y++) begin
      count = ($urandom_range(2, 0) == 0) ? COLUMNS : $urandom_range(COLUMNS - 1, 1);
      send_row(y, y == 0, count);
    end
    end_frame();

    // Rows of a few pixels bring the reads of a column as close as they can
    // come to its previous write.
    frame = 4;
    gap_min = 2;
    gap_max = 2;
    burst_max = 0;
    $display("edge_proj: frame %0d, rows of one to four pixels, one pixel every 2 cycles", frame);
    send_row(0, 1'b1, COLUMNS);
    for (int y = 1; y < 60; y++) begin
      send_row(y, 1'b0, $urandom_range(4, 1));
    end
    end_frame();

    // a new frame right after a full last row
    frame = 5;
    gap_min = 3;
    gap_max = 5;
    $display("edge_proj: frame %0d and %0d back to back", frame, frame + 1);
    for (int y = 0; y < 4; y++) begin
      send_row(y, y == 0, COLUMNS);
    end
    frame = 6;
    for (int y = 0; y < 4; y++) begin
      send_row(y, y == 0, (y == 2) ? 100 : COLUMNS);
    end
    end_frame();

    repeat (20) @(negedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected updates never arrived", expected.size()));
    end
    $display("edge_proj: %0d updates and %0d row closes matched, %0d errors", updates, closes, errors);
    if (errors == 0 && updates > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
