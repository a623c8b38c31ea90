// Front end testbench on synthetic frames

`timescale 1ns/1ps

module front_tb;

  localparam real CORE_PERIOD = 8.417;
  localparam real PIX_PERIOD  = 33.67;
  localparam int  COLUMNS     = 320;
  localparam int  ROWS        = 200;
  localparam int  FRAMES      = 3;
  localparam int  RESET_FRAME = 2;
  localparam int  RESET_ROW   = 120;
  localparam int  STREAM_MAX  = 400000;

  typedef struct {
    int frame;
    int y;
    int x0;
    int w;
    int line;
  } box_t;

  logic        core_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [7:0]  pix_data = '0;
  logic        pix_line_start = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic        enable = 1'b1;

  logic        core_rst_int_n;
  logic        core_block;
  logic        axi_rst_int_n;
  logic        axi_block;
  logic        pix_rst_int_n;
  logic        fifo_valid;
  logic [7:0]  fifo_data;
  logic        fifo_line_start;
  logic        fifo_frame_start;
  logic        pix_abandon;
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
  logic        prop_valid;
  logic [3:0]  prop_frame;
  logic [7:0]  prop_y;
  logic [8:0]  prop_x0;
  logic [6:0]  prop_w;
  logic [15:0] prop_line;
  logic        busy;

  byte unsigned image [ROWS][COLUMNS];
  logic [11:0] stream [STREAM_MAX];
  logic [63:0] records [1024];
  logic [31:0] settings [4];
  logic [31:0] counts [3];
  int          dark_level = 40;
  int          edge_level = 600;
  int          proposed = 0;
  bit          replay = 1'b0;
  box_t        expected [$];
  int          errors = 0;
  int          matched = 0;
  int          reset_frame_boxes = 0;
  bit          checking = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk) axi_clk <= ~axi_clk;

  initial begin
    #(11.3);
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .pix_clk        (pix_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .pix_rst_n      (pix_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (1'b0),
    .core_rst_int_n (core_rst_int_n),
    .core_block     (core_block),
    .axi_rst_int_n  (axi_rst_int_n),
    .axi_block      (axi_block),
    .pix_rst_int_n  (pix_rst_int_n)
  );

  pix_cdc u_pix_cdc (
    .pix_clk          (pix_clk),
    .pix_rst_int_n    (pix_rst_int_n),
    .core_clk         (core_clk),
    .core_rst_int_n   (core_rst_int_n),
    .test_mode        (1'b0),
    .test_en          (1'b0),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_line_start   (pix_line_start),
    .pix_frame_start  (pix_frame_start),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_line_start  (fifo_line_start),
    .fifo_frame_start (fifo_frame_start),
    .pix_abandon      (pix_abandon)
  );

  frame_ctl u_frame_ctl (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_int_n),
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

  edge_proj u_edge_proj (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_int_n),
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

  shadow_search u_shadow_search (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_int_n),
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
    .dark_thresh   (8'(dark_level)),
    .edge_thresh   (16'(edge_level)),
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
      $error("front: %0t: %s", $time, what);
    end
  endtask

  // Draw a road with vehicles: a body with vertical edges over the box
  // rows, and a dark shadow row under it. Rows near the pixel reset are
  // kept light, so that no box depends on where the reset cuts the row.
  task automatic draw_frame(input bit keep_light);
    int count;
    int x0;
    int width;
    int y;
    int body;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        image[row][column] = 8'($urandom_range(120, 80));
      end
    end
    count = $urandom_range(24, 14);
    for (int vehicle = 0; vehicle < count; vehicle++) begin
      width = $urandom_range(70, 8);
      x0 = $urandom_range(COLUMNS - width, 0);
      y = $urandom_range(ROWS - 1, 3);
      body = $urandom_range(255, 220);
      for (int row = (y - width / 2 > 0) ? y - width / 2 : 0; row < y; row++) begin
        for (int column = x0; column < x0 + width; column++) begin
          image[row][column] = 8'(body);
        end
      end
      for (int column = x0; column < x0 + width; column++) begin
        image[y][column] = 8'($urandom_range(dark_level - 1, 0));
      end
      if ($urandom_range(3, 0) == 0 && y + 1 < ROWS) begin
        for (int column = x0; column < x0 + width; column++) begin
          image[y + 1][column] = 8'($urandom_range(dark_level - 1, 0));
        end
      end
    end
    if (keep_light) begin
      for (int row = RESET_ROW - 2; row <= RESET_ROW + 2; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          image[row][column] = 8'($urandom_range(120, 80));
        end
      end
    end
  endtask

  // Compute the boxes of a regular frame from its pixels
  task automatic model_frame(input int frame, input int first_line);
    int  proj [COLUMNS];
    bit  dark [COLUMNS];
    bit  above [COLUMNS];
    int  gradient;
    int  x;
    int  start;
    int  width;
    int  left;
    int  right;
    bit  continues;
    for (int y = 0; y < ROWS; y++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (column == 0 || column == COLUMNS - 1) begin
          gradient = 0;
        end else begin
          gradient = int'(image[y][column + 1]) - int'(image[y][column - 1]);
          gradient = gradient < 0 ? -gradient : gradient;
        end
        proj[column] = (y == 0) ? gradient : proj[column] - (proj[column] >> 3) + gradient;
        dark[column] = image[y][column] < dark_level;
      end
      x = 0;
      while (x < COLUMNS) begin
        if (!dark[x]) begin
          x++;
          continue;
        end
        start = x;
        while (x < COLUMNS && dark[x]) begin
          x++;
        end
        width = x - start;
        continues = 1'b0;
        for (int column = start; column < x; column++) begin
          continues |= y > 0 && above[column];
        end
        left = 0;
        right = 0;
        for (int column = start - 2; column <= start + 2; column++) begin
          if (column >= 0 && column < COLUMNS && proj[column] > left) begin
            left = proj[column];
          end
        end
        for (int column = x - 3; column <= x + 1; column++) begin
          if (column >= 0 && column < COLUMNS && proj[column] > right) begin
            right = proj[column];
          end
        end
        if (width >= 12 && width <= 64 && !continues && y - (width >> 1) + 1 >= 0 && left >= edge_level
            && right >= edge_level) begin
          expected.push_back('{frame: frame, y: y, x0: start, w: width, line: first_line + y});
        end
      end
      above = dark;
    end
  endtask

  // stream a frame on the pixel port, with a few idle cycles between rows
  task automatic send_frame(input int frame);
    for (int y = 0; y < ROWS; y++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        @(posedge pix_clk);
        #2;
        pix_valid       = 1'b1;
        pix_data        = image[y][column];
        pix_line_start  = column == 0;
        pix_frame_start = column == 0 && y == 0;
        if (frame == RESET_FRAME && y == RESET_ROW && column == 100) begin
          pix_rst_n = 1'b0;
        end
        if (frame == RESET_FRAME && y == RESET_ROW && column == 120) begin
          pix_rst_n = 1'b1;
        end
      end
      @(posedge pix_clk);
      #2;
      pix_valid = 1'b0;
      repeat ($urandom_range(3, 0)) @(posedge pix_clk);
    end
  endtask

  // Compare proposals in order. Of the frame with the pixel reset, only
  // boxes of rows before the reset may come.
  always @(posedge core_clk) begin
    if (checking && prop_valid) begin
      box_t box;
      proposed++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected box F%0d y %0d x0 %0d w %0d", prop_frame, prop_y, prop_x0, prop_w));
      end else begin
        box = expected.pop_front();
        while (!replay && box.frame == RESET_FRAME && expected.size() > 0
               && (box.frame % 16 != int'(prop_frame) || box.y != int'(prop_y) || box.x0 != int'(prop_x0))) begin
          if (box.y < RESET_ROW - 2) begin
            fail($sformatf("box F%0d y %0d x0 %0d missing before the pixel reset", box.frame, box.y, box.x0));
          end
          box = expected.pop_front();
        end
        if (box.frame % 16 != int'(prop_frame) || box.y != int'(prop_y) || box.x0 != int'(prop_x0)
            || box.w != int'(prop_w) || (box.line >= 0 && box.line % 65536 != int'(prop_line))) begin
          fail($sformatf("box F%0d y %0d x0 %0d w %0d line %0d, expected F%0d y %0d x0 %0d w %0d line %0d",
                         prop_frame, prop_y, prop_x0, prop_w, prop_line, box.frame % 16, box.y, box.x0,
                         box.w, box.line));
        end else if (!replay && box.frame == RESET_FRAME) begin
          if (box.y >= RESET_ROW) begin
            fail($sformatf("box of row %0d after the pixel reset", box.y));
          end
          reset_frame_boxes++;
        end else begin
          matched++;
        end
      end
    end
  end

  // watchdog
  initial begin
    #40ms;
    $display("front: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Replay a case of the reference model: the pixel stream as it is, then
  // the boxes in proposal order and the counters
  task automatic replay_case(input string folder);
    int length;
    int boxes;

    // mark the ends of the files with values that no line can hold
    for (int index = 0; index < STREAM_MAX; index++) begin
      stream[index] = '1;
    end
    for (int index = 0; index < 1024; index++) begin
      records[index] = '1;
    end
    $readmemh({folder, "/regs.hex"}, settings);
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/pixels.hex"}, stream);
    $readmemh({folder, "/expected.hex"}, records);
    dark_level = int'(settings[0]);
    edge_level = int'(settings[1]);
    length = 0;
    while (length < STREAM_MAX && stream[length] !== '1) begin
      length++;
    end
    boxes = 0;
    while (boxes < 1024 && records[boxes] !== '1) begin
      expected.push_back('{frame: int'(records[boxes][63:60]), y: int'(records[boxes][59:52]),
                           x0: int'(records[boxes][51:43]), w: int'(records[boxes][42:36]), line: -1});
      boxes++;
    end
    $display("front: case %s, %0d pixel cycles, %0d boxes expected", folder, length, boxes);
    for (int index = 0; index < length; index++) begin
      @(posedge pix_clk);
      #2;
      pix_valid       = stream[index] != 12'h400;
      pix_data        = stream[index][7:0];
      pix_line_start  = stream[index][8];
      pix_frame_start = stream[index][9];
      if (index % 20000 == 19999) begin
        $display("front: %0d pixel cycles sent, %0d boxes proposed", index + 1, proposed);
      end
    end
    @(posedge pix_clk);
    #2;
    pix_valid = 1'b0;
  endtask

  initial begin
    string folder;
    int line;

    // The internal resets take a few cycles to act, so the units' own
    // checks wait for them
    $assertoff;
    replay = $value$plusargs("case=%s", folder);
    $display("front: reset");
    #(CORE_PERIOD * 20);
    $asserton;
    checking = 1'b1;
    #(CORE_PERIOD * 20 + 1.7);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    #(PIX_PERIOD * 10);

    if (replay) begin
      replay_case(folder);
    end else begin
      line = 0;
      for (int frame = 1; frame <= FRAMES; frame++) begin
        draw_frame(frame == RESET_FRAME);
        model_frame(frame, line);
        $display("front: frame %0d, %0d boxes expected so far", frame, expected.size() + matched + reset_frame_boxes);
        send_frame(frame);
        line += (frame == RESET_FRAME) ? RESET_ROW + 1 : ROWS;
        repeat (20) @(posedge pix_clk);
      end
    end

    // drain the pipeline
    repeat (100) @(posedge core_clk);
    while (!replay && expected.size() > 0 && expected[0].frame == RESET_FRAME) begin
      void'(expected.pop_front());
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected boxes never proposed", expected.size()));
    end
    if (replay && (frames != counts[0] || 32'(proposed) != counts[1] || geom_errors != counts[2])) begin
      fail($sformatf("frames %0d, boxes %0d, geometry errors %0d, expected %0d, %0d, %0d", frames, proposed,
                     geom_errors, counts[0], counts[1], counts[2]));
    end
    if (!replay && (frames != 32'(FRAMES) || geom_errors != 32'd0)) begin
      fail($sformatf("frames %0d, geometry errors %0d", frames, geom_errors));
    end
    if (busy) begin
      fail("busy at the end");
    end
    $display("front: %0d boxes matched, %0d boxes of the frame with the pixel reset, %0d errors", matched,
             reset_frame_boxes, errors);
    if (errors == 0 && (replay ? matched > 0 : matched >= 10)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
