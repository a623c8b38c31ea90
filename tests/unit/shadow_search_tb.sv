// Shadow search unit testbench

`timescale 1ns/1ps

module shadow_search_tb;

  localparam real CLOCK_PERIOD = 8.417;
  localparam int  COLUMNS      = 320;
  localparam int  FRAMES       = 24;

  typedef struct {
    int frame;
    int y;
    int x0;
    int w;
    int line;
  } box_t;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        upd_valid = 1'b0;
  logic [8:0]  upd_col = '0;
  logic [15:0] upd_p = '0;
  logic [7:0]  upd_pix = '0;
  logic [7:0]  upd_row = '0;
  logic [15:0] upd_line = '0;
  logic        upd_first_row = 1'b0;
  logic [3:0]  upd_frame = '0;
  logic        upd_last = 1'b0;
  logic        upd_row_close = 1'b0;
  logic        det_active = 1'b0;
  logic [7:0]  dark_thresh = 8'd40;
  logic [15:0] edge_thresh = 16'd600;
  logic        prop_valid;
  logic [3:0]  prop_frame;
  logic [7:0]  prop_y;
  logic [8:0]  prop_x0;
  logic [6:0]  prop_w;
  logic [15:0] prop_line;
  logic        busy;

  int          pix [COLUMNS];
  int          proj [COLUMNS];
  bit          above_dark [COLUMNS];
  int          above_count;
  box_t        expected [$];
  bit          frame_checked [16];
  int          errors = 0;
  int          proposals = 0;
  int          skipped = 0;
  int          near_left = 0;
  int          near_right = 0;
  int          at_short_end = 0;
  int          end_boxes = 0;
  int          modelled = 0;
  int          max_gap = 3;
  longint      cycle = 0;
  longint      clear_cycle = -1;

  always #(CLOCK_PERIOD / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk) cycle++;

  shadow_search dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_en       (1'b0),
    .upd_valid     (upd_valid),
    .upd_col       (upd_col),
    .upd_p         (upd_p),
    .upd_pix       (upd_pix),
    .upd_row       (upd_row),
    .upd_line      (upd_line),
    .upd_first_row (upd_first_row),
    .upd_frame     (upd_frame),
    .upd_last      (upd_last),
    .upd_row_close (upd_row_close),
    .det_active    (det_active),
    .dark_thresh   (dark_thresh),
    .edge_thresh   (edge_thresh),
    .prop_valid    (prop_valid),
    .prop_frame    (prop_frame),
    .prop_y        (prop_y),
    .prop_x0       (prop_x0),
    .prop_w        (prop_w),
    .prop_line     (prop_line),
    .busy          (busy)
  );

  // report a mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("shadow_search: %0t: %s", $time, what);
    end
  endtask

  // Compute the boxes of one row the plain way: find every run, then test
  // it against the rules.
  task automatic model_row(input int frame, input int y, input int line, input bit first_row,
                           input int count, input bit active);
    bit dark [COLUMNS];
    int x;
    int start;
    int width;
    int height;
    int left;
    int right;
    bit continues;
    for (int column = 0; column < count; column++) begin
      dark[column] = pix[column] < int'(dark_thresh);
    end
    x = 0;
    while (x < count) begin
      if (!dark[x]) begin
        x++;
        continue;
      end
      start = x;
      while (x < count && dark[x]) begin
        x++;
      end
      width = x - start;
      height = width >> 1;
      continues = 1'b0;
      for (int column = start; column < x; column++) begin
        if (!first_row && column < above_count && above_dark[column]) begin
          continues = 1'b1;
        end
      end
      left = 0;
      right = 0;
      for (int column = start - 2; column <= start + 2; column++) begin
        if (column >= 0 && column < count && proj[column] > left) begin
          left = proj[column];
        end
      end
      for (int column = x - 3; column <= x + 1; column++) begin
        if (column >= 0 && column < count && proj[column] > right) begin
          right = proj[column];
        end
      end
      if (active && width >= 12 && width <= 64 && !continues && y - height + 1 >= 0
          && left >= int'(edge_thresh) && right >= int'(edge_thresh)) begin
        expected.push_back('{frame: frame, y: y, x0: start, w: width, line: line});
        modelled++;
        near_left += start < 2;
        near_right += x + 2 > count;
        at_short_end += x + 1 >= count && count < COLUMNS;
      end
    end
    for (int column = 0; column < count; column++) begin
      above_dark[column] = dark[column];
    end
    above_count = count;
  endtask

  // Fill a row with dark runs of mixed widths and edges near some run ends
  task automatic make_row(input int count, input bit blank);
    int x;
    int length;
    int offset;
    for (int column = 0; column < COLUMNS; column++) begin
      pix[column] = $urandom_range(255, int'(dark_thresh));
      proj[column] = $urandom_range(int'(edge_thresh) - 1, 0);
    end
    if (blank) begin
      return;
    end
    x = $urandom_range(6, 0);
    while (x < count) begin
      case ($urandom_range(4, 0))
        0: length = $urandom_range(11, 1);
        1: length = $urandom_range(90, 62);
        2: length = ($urandom_range(1, 0) == 0) ? $urandom_range(13, 11) : $urandom_range(65, 63);
        default: length = $urandom_range(66, 10);
      endcase
      for (int column = x; column < x + length && column < COLUMNS; column++) begin
        pix[column] = $urandom_range(int'(dark_thresh) - 1, 0);
      end
      offset = int'($urandom_range(4, 0)) - 2;
      if ($urandom_range(9, 0) < 8) begin
        proj[(x + offset + COLUMNS) % COLUMNS] = $urandom_range(2047, int'(edge_thresh));
      end
      offset = int'($urandom_range(4, 0)) - 2;
      if ($urandom_range(9, 0) < 8) begin
        proj[(x + length - 1 + offset + COLUMNS) % COLUMNS] = $urandom_range(2047, int'(edge_thresh));
      end
      x += length + $urandom_range(20, 1);
    end

    // end some short rows inside a run or just after one
    if (count < COLUMNS && count > 40) begin
      length = $urandom_range(40, 12);
      x = count - length - $urandom_range(1, 0);
      for (int column = x - 3; column < count; column++) begin
        pix[column] = (column >= x && column < x + length) ? $urandom_range(int'(dark_thresh) - 1, 0)
                                                            : $urandom_range(255, int'(dark_thresh));
      end
      proj[x + $urandom_range(2, 0)] = $urandom_range(2047, int'(edge_thresh));
      proj[count - 1 - $urandom_range(2, 0)] = $urandom_range(2047, int'(edge_thresh));
    end
  endtask

  // present one update or a row close, then idle for a while
  task automatic send_update(input int column, input int y, input int line, input bit first_row,
                             input int frame);
    upd_valid     = 1'b1;
    upd_col       = 9'(column);
    upd_p         = 16'(proj[column]);
    upd_pix       = 8'(pix[column]);
    upd_row       = 8'(y);
    upd_line      = 16'(line);
    upd_first_row = first_row;
    upd_frame     = 4'(frame);
    upd_last      = column == COLUMNS - 1;
    @(negedge core_clk);
    upd_valid = 1'b0;
    upd_last  = 1'b0;
    repeat ($urandom_range(max_gap, 0)) @(negedge core_clk);
  endtask

  task automatic send_close();
    upd_row_close = 1'b1;
    @(negedge core_clk);
    upd_row_close = 1'b0;
    repeat ($urandom_range(max_gap, 0)) @(negedge core_clk);
  endtask

  // compare each proposal with the next expected box
  always @(posedge core_clk) begin
    if (core_rst_n && prop_valid) begin
      if (clear_cycle >= 0 && cycle > clear_cycle + 1) begin
        fail($sformatf("proposal %0d cycles after detection was cleared", cycle - clear_cycle));
      end
      if (!frame_checked[prop_frame]) begin
        skipped++;
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected box y %0d x0 %0d w %0d", prop_y, prop_x0, prop_w));
      end else begin
        box_t box;
        box = expected.pop_front();
        if (box.frame % 16 != int'(prop_frame) || box.y != int'(prop_y) || box.x0 != int'(prop_x0)
            || box.w != int'(prop_w) || box.line % 65536 != int'(prop_line)) begin
          fail($sformatf("box F%0d y %0d x0 %0d w %0d line %0d, expected F%0d y %0d x0 %0d w %0d line %0d",
                         prop_frame, prop_y, prop_x0, prop_w, prop_line,
                         box.frame % 16, box.y, box.x0, box.w, box.line));
        end
        proposals++;
      end
    end
  end

  // watchdog
  initial begin
    #50ms;
    $display("shadow_search: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int line;
    int row;
    int rows;
    int count;
    bit blank;
    bit clear_frame;

    $display("shadow_search: reset");
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    line = 100;
    for (int frame = 1; frame <= FRAMES; frame++) begin
      rows = $urandom_range(48, 16);
      clear_frame = frame % 8 == 5;
      det_active = (frame % 6 != 3);
      frame_checked[frame % 16] = !clear_frame;
      max_gap = (frame % 3 == 0) ? 0 : 3;
      if (frame % 4 == 2) begin
        dark_thresh = 8'($urandom_range(120, 20));
        edge_thresh = 16'($urandom_range(1500, 100));
      end
      $display("shadow_search: frame %0d, %0d rows, detection %s%s, gap up to %0d", frame, rows,
               det_active ? "on" : "off", (det_active && clear_frame) ? " until mid-frame" : "", max_gap);
      for (int y = 0; y < rows; y++) begin
        count = ($urandom_range(9, 0) < 7) ? COLUMNS : $urandom_range(COLUMNS - 1, 0);
        blank = $urandom_range(2, 0) != 0;
        make_row(count, blank);
        if (clear_frame && y == rows / 2) begin
          @(negedge core_clk);
          det_active = 1'b0;
          clear_cycle = cycle;
        end
        model_row(frame, y, line, y == 0, count, det_active && !clear_frame);
        for (int column = 0; column < count; column++) begin
          send_update(column, y, line, y == 0, frame);
        end
        if (count < COLUMNS) begin
          send_close();
        end
        line++;
      end

      // let the last row drain, then check that nothing is left open
      repeat (6) @(negedge core_clk);
      if (busy) begin
        fail("busy after the frame ended");
      end
      clear_cycle = -1;
    end

    // A run that starts under the last two columns of a short row must continue it, and a run that
    // starts one column past the row must not. Only lengths with bit 1 set are tried, because the
    // above test reads that bit of the stored row length for exactly these columns.
    $display("shadow_search: frame %0d, runs under the end of a short row", FRAMES + 1);
    det_active = 1'b1;
    max_gap = 1;
    frame_checked[(FRAMES + 1) % 16] = 1'b1;
    row = 0;
    for (int y = 0; y < 10; y++) begin
      make_row(COLUMNS, 1'b1);
      model_row(FRAMES + 1, y, line, y == 0, COLUMNS, 1'b1);
      for (int column = 0; column < COLUMNS; column++) begin
        send_update(column, y, line, y == 0, FRAMES + 1);
      end
      line++;
      row++;
    end
    end_boxes = modelled;
    for (int length = 26; length < 40; length++) begin
      if (length[1] == 1'b0) begin
        continue;
      end
      for (int start = length - 2; start <= length; start++) begin
        make_row(length, 1'b1);
        pix[length - 2] = 0;
        pix[length - 1] = 0;
        model_row(FRAMES + 1, row, line, 1'b0, length, 1'b1);
        for (int column = 0; column < length; column++) begin
          send_update(column, row, line, 1'b0, FRAMES + 1);
        end
        send_close();
        line++;
        row++;

        make_row(COLUMNS, 1'b1);
        for (int column = start; column < start + 12; column++) begin
          pix[column] = 0;
        end
        proj[start] = int'(edge_thresh);
        proj[start + 11] = int'(edge_thresh);
        model_row(FRAMES + 1, row, line, 1'b0, COLUMNS, 1'b1);
        for (int column = 0; column < COLUMNS; column++) begin
          send_update(column, row, line, 1'b0, FRAMES + 1);
        end
        line++;
        row++;
      end
    end
    end_boxes = modelled - end_boxes;
    if (end_boxes != 8) begin
      fail($sformatf("%0d boxes expected after short rows, want 8", end_boxes));
    end

    repeat (10) @(negedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected boxes never proposed", expected.size()));
    end
    $display("shadow_search: %0d boxes matched, %0d boxes of a cleared frame ignored, %0d errors",
             proposals, skipped, errors);
    $display("shadow_search: boxes with a cut window: %0d left, %0d right, %0d at the end of a short row",
             near_left, near_right, at_short_end);
    $display("shadow_search: %0d boxes after short rows, 16 runs masked by them", end_boxes);
    if (errors == 0 && proposals >= 50) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
