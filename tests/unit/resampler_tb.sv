// Resampler unit bench

`timescale 1ns/1ps

module resampler_tb;

  localparam int SLOTS   = 48;
  localparam int COLUMNS = 320;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // report a mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $error("%0t: %s", $time, what);
    end
  endtask

  // device under test

  logic        start = 1'b0;
  logic [8:0]  x0 = '0;
  logic [6:0]  w = '0;
  logic [5:0]  slot = '0;
  logic        islot = 1'b0;
  logic        ls_req_valid;
  logic [5:0]  ls_req_slot;
  logic [5:0]  ls_req_word;
  logic        ls_credit = 1'b0;
  logic        ls_rd_valid = 1'b0;
  logic [63:0] ls_rd_data = '0;
  logic [5:0]  rows_read = 6'd32;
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

  resampler dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .start        (start),
    .x0           (x0),
    .w            (w),
    .slot         (slot),
    .islot        (islot),
    .ls_req_valid (ls_req_valid),
    .ls_req_slot  (ls_req_slot),
    .ls_req_word  (ls_req_word),
    .ls_credit    (ls_credit),
    .ls_rd_valid  (ls_rd_valid),
    .ls_rd_data   (ls_rd_data),
    .rows_read    (rows_read),
    .pm_en        (pm_en),
    .pm_addr      (pm_addr),
    .pm_wdata     (pm_wdata),
    .ia_we        (ia_we),
    .ia_addr      (ia_addr),
    .ia_wdata     (ia_wdata),
    .busy         (busy),
    .done         (done),
    .sum1         (sum1),
    .sum2         (sum2)
  );

  // line store behind the engine's boundary registers

  logic [7:0]  image [SLOTS][COLUMNS];
  int          stall_percent = 0;
  int          credits_held = 4;
  logic        request_valid = 1'b0;
  logic [11:0] request = '0;
  logic [11:0] queue [$];
  int          queue_cycle [$];
  logic        pipe_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [63:0] pipe_data [4];
  logic        credit_pipe = 1'b0;

  always @(posedge clk) begin
    logic popped;
    popped = 1'b0;

    // boundary request register
    request_valid <= rst_n && ls_req_valid;
    request <= {ls_req_slot, ls_req_word};
    if (rst_n && ls_req_valid) begin
      if (credits_held == 0) begin
        fail("request without a credit");
      end
      if (ls_req_slot >= 6'd48 || ls_req_word >= 6'd40) begin
        fail($sformatf("request out of range: slot %0d word %0d", ls_req_slot, ls_req_word));
      end
    end

    // request FIFO and bank grant
    if (request_valid) begin
      queue.push_back(request);
      queue_cycle.push_back(cycle);
    end
    if (queue.size() != 0 && queue_cycle[0] < cycle && $urandom_range(99) >= stall_percent) begin
      logic [11:0] head;
      head = queue.pop_front();
      void'(queue_cycle.pop_front());
      popped = 1'b1;
      for (int b = 0; b < 8; b++) begin
        pipe_data[0][8 * b +: 8] <= image[head[11:6]][8 * int'(head[5:0]) + b];
      end
    end

    // credit register, then the engine's input register
    credit_pipe <= popped;
    ls_credit <= credit_pipe;

    // macro, crossbar and spare stages, then the engine's input register
    pipe_valid[0] <= popped;
    for (int s = 1; s < 4; s++) begin
      pipe_valid[s] <= pipe_valid[s - 1];
      pipe_data[s] <= pipe_data[s - 1];
    end
    ls_rd_valid <= pipe_valid[3];
    ls_rd_data <= pipe_data[3];

    credits_held <= credits_held - ((rst_n && ls_req_valid) ? 1 : 0) + (ls_credit ? 1 : 0);
  end

  // expected results of the box in progress

  logic [7:0] patch [32][64];
  int         integral [16][32];
  int         expect_sum1;
  int         expect_sum2;
  int         patch_rows = 32;
  int         patch_columns = 64;
  int         integral_rows = 16;
  int         integral_columns = 32;

  function automatic int corner(input int i, input int j);
    return (i < 0 || j < 0) ? 0 : integral[j][i];
  endfunction

  task automatic compute_expected(input int box_x0, input int box_w, input int box_slot);
    int h;
    int top;
    h = box_w >> 1;
    top = box_slot - (h - 1) + SLOTS;
    expect_sum1 = 0;
    expect_sum2 = 0;
    for (int v = 0; v < patch_rows; v++) begin
      for (int u = 0; u < patch_columns; u++) begin
        patch[v][u] = image[(top + (((2 * v + 1) * h) >> 6)) % SLOTS][box_x0 + (((2 * u + 1) * box_w) >> 7)];
        expect_sum1 += int'(patch[v][u]);
        expect_sum2 += int'(patch[v][u]) * int'(patch[v][u]);
      end
    end
    for (int j = 0; j < integral_rows; j++) begin
      for (int i = 0; i < integral_columns; i++) begin
        int b;
        b = (int'(patch[2 * j][2 * i]) + int'(patch[2 * j][2 * i + 1])
           + int'(patch[2 * j + 1][2 * i]) + int'(patch[2 * j + 1][2 * i + 1])) >> 3;
        integral[j][i] = (b + corner(i - 1, j) + corner(i, j - 1) - corner(i - 1, j - 1)) & 32'hFFFF;
      end
    end
  endtask

  // check every write

  int patch_writes = 0;
  int integral_writes = 0;
  int rows_written = 0;

  always @(posedge clk) begin
    if (rst_n && pm_en) begin
      int v;
      int k;
      v = int'(pm_addr[8:4]);
      k = int'(pm_addr[3:0]);
      patch_writes <= patch_writes + 1;
      if (int'(rows_read) <= v) begin
        fail($sformatf("patch row %0d written while the sweep has read %0d rows", v, rows_read));
      end
      if (pm_wdata !== {patch[v][4 * k + 3], patch[v][4 * k + 2], patch[v][4 * k + 1], patch[v][4 * k]}) begin
        fail($sformatf("patch row %0d word %0d is %08h, expected %02h%02h%02h%02h", v, k, pm_wdata,
                       patch[v][4 * k + 3], patch[v][4 * k + 2], patch[v][4 * k + 1], patch[v][4 * k]));
      end
    end
    if (rst_n && ia_we) begin
      int j;
      int k;
      j = int'(ia_addr[7:4]);
      k = int'(ia_addr[3:0]);
      integral_writes <= integral_writes + 1;
      if (ia_addr[8] !== islot) begin
        fail($sformatf("integral written to slot %0d", ia_addr[8]));
      end
      if (ia_wdata !== {16'(integral[j][2 * k + 1]), 16'(integral[j][2 * k])}) begin
        fail($sformatf("integral row %0d word %0d is %08h", j, k, ia_wdata));
      end
    end
  end

  // run one box; a slow sweep releases one patch row every row_cycles
  task automatic run_box(input int box_x0, input int box_w, input int box_slot, input int row_cycles,
                         output int cycles);
    int started;
    compute_expected(box_x0, box_w, box_slot);
    patch_writes = 0;
    integral_writes = 0;
    @(negedge clk);
    start <= 1'b1;
    x0 <= 9'(box_x0);
    w <= 7'(box_w);
    slot <= 6'(box_slot);
    rows_read <= (row_cycles == 0) ? 6'd32 : 6'd0;
    started = cycle;
    @(negedge clk);
    start <= 1'b0;
    while (!done && cycle - started < 20000) begin
      @(negedge clk);
      if (row_cycles != 0 && rows_read < 6'd32 && (cycle - started) % row_cycles == 0) begin
        rows_read <= rows_read + 6'd1;
      end
    end
    cycles = cycle - started;
    if (!done) begin
      fail($sformatf("box x0 %0d w %0d did not finish", box_x0, box_w));
    end
    if (patch_writes != 512 || integral_writes != 256) begin
      fail($sformatf("box x0 %0d w %0d wrote %0d patch and %0d integral words", box_x0, box_w,
                     patch_writes, integral_writes));
    end
    if (int'(sum1) != expect_sum1 || int'(sum2) != expect_sum2) begin
      fail($sformatf("box x0 %0d w %0d sums %0d %0d, expected %0d %0d", box_x0, box_w, sum1, sum2,
                     expect_sum1, expect_sum2));
    end
    @(negedge clk);
    if (busy) begin
      fail("busy after done");
    end
    islot <= ~islot;
  endtask

  initial begin
    int cycles;
    int longest;
    int total;
    int boxes;

    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        image[s][c] = 8'($urandom);
      end
    end

    // Hold the assertions off until the reset has cleared the random start state.
    $assertoff;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    $asserton;
    repeat (5) @(negedge clk);

    // every width at every offset within a word, free sweep
    $display("resampler: widths 12 to 64 at all eight word offsets, contended line store");
    stall_percent = 25;
    longest = 0;
    total = 0;
    boxes = 0;
    for (int box_w = 12; box_w <= 64; box_w++) begin
      for (int phase = 0; phase < 8; phase++) begin
        int box_x0;
        box_x0 = 8 * int'($urandom_range((COLUMNS - box_w - 7) / 8)) + phase;
        run_box(box_x0, box_w, int'($urandom_range(SLOTS - 1)), 0, cycles);
        longest = (cycles > longest) ? cycles : longest;
        total += cycles;
        boxes++;
      end
      if (box_w % 13 == 12) begin
        $display("resampler: up to width %0d, %0d boxes, %0d errors", box_w, boxes, errors);
      end
    end
    $display("resampler: %0d boxes, %0d cycles on average, %0d at most", boxes, total / boxes, longest);

    // uncontended load of the widest box, the pace that trails a sweep
    stall_percent = 0;
    run_box(256, 64, 47, 0, cycles);
    $display("resampler: width 64 at x0 256 loads in %0d cycles uncontended", cycles);

    // the sweep of the previous box releases one row every 64 cycles
    $display("resampler: loads that trail a sweep");
    for (int n = 0; n < 6; n++) begin
      run_box(8 * n + n, 12 + 10 * n, (7 * n) % SLOTS, 64, cycles);
      $display("resampler: width %0d trailing a 64-cycle row sweep ends %0d cycles after its start",
               12 + 10 * n, cycles);
      if (cycles > 32 * 64 + 60) begin
        fail($sformatf("load ends %0d cycles after a sweep that frees its last row at %0d", cycles,
                       32 * 64));
      end
    end

    $display("resampler: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #20ms;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
