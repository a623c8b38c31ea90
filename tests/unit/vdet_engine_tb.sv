// Engine unit bench

`timescale 1ns/1ps

module vdet_engine_tb;

  localparam int SLOTS         = 48;
  localparam int COLUMNS       = 320;
  localparam int MAX_BOXES     = 48;
  localparam int TARGET_PERIOD = 2400;
  localparam int R_TABLE [8]   = '{840, 420, 280, 210, 168, 140, 120, 105};

  // boxes of the short-cascade phase
  localparam int SHORT_X0 [14]    = '{0, 7, 256, 101, 63, 15, 300, 143, 201, 79, 160, 9, 295, 308};
  localparam int SHORT_W [14]     = '{12, 37, 64, 12, 37, 64, 20, 45, 63, 13, 50, 28, 25, 12};
  localparam int SHORT_SLOT [14]  = '{20, 5, 47, 0, 33, 31, 12, 40, 17, 8, 25, 46, 3, 44};
  localparam int SHORT_Y [14]     = '{100, 60, 150, 11, 199, 40, 80, 90, 33, 5, 120, 70, 255, 17};
  localparam int SHORT_FRAME [14] = '{1, 1, 2, 2, 3, 3, 4, 5, 6, 7, 8, 9, 15, 0};

  // Loop bounds are variables so that Verilator does not unroll the
  // reference model, which would take minutes to build.
  int patch_rows = 32;
  int patch_columns = 64;
  int integral_rows = 16;
  int integral_columns = 32;
  int axes = 32;
  int half_widths = 8;
  int line_slots = SLOTS;
  int line_columns = COLUMNS;
  int shapes = 4;
  int short_entries = 32;
  int full_entries = 512;
  int full_boxes = 8;
  int empty_boxes = 6;

  logic clk = 1'b0;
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

  logic        core_rst_n = 1'b0;
  logic        task_valid = 1'b0;
  logic [33:0] task_data = '0;
  logic        task_credit;
  logic        ls_req_valid;
  logic [5:0]  ls_req_slot;
  logic [5:0]  ls_req_word;
  logic        ls_credit = 1'b0;
  logic        ls_rd_valid = 1'b0;
  logic [63:0] ls_rd_data = '0;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_credit = 1'b0;
  logic        cl_valid = 1'b0;
  logic [8:0]  cl_addr = '0;
  logic [63:0] cl_data = '0;
  logic        cl_ack;
  logic [9:0]  cfg_cascade_len = '0;
  logic [19:0] cfg_sym_max = '0;
  logic        idle;
  logic [3:0]  scan_out;

  vdet_engine dut (
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .task_valid      (task_valid),
    .task_data       (task_data),
    .task_credit     (task_credit),
    .ls_req_valid    (ls_req_valid),
    .ls_req_slot     (ls_req_slot),
    .ls_req_word     (ls_req_word),
    .ls_credit       (ls_credit),
    .ls_rd_valid     (ls_rd_valid),
    .ls_rd_data      (ls_rd_data),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_credit      (rec_credit),
    .cl_valid        (cl_valid),
    .cl_addr         (cl_addr),
    .cl_data         (cl_data),
    .cl_ack          (cl_ack),
    .cfg_cascade_len (cfg_cascade_len),
    .cfg_sym_max     (cfg_sym_max),
    .idle            (idle)
  );

  // image and cascade held by the bench

  logic [7:0]  image [SLOTS][COLUMNS];
  logic [63:0] cascade_words [512];

  // boxes and their expected results

  int          box_x0 [MAX_BOXES];
  int          box_w [MAX_BOXES];
  int          box_slot [MAX_BOXES];
  int          box_y [MAX_BOXES];
  int          box_frame [MAX_BOXES];
  logic [7:0]  ref_patch [MAX_BOXES][32][64];
  int          ref_ii [MAX_BOXES][16][32];
  int          ref_s1 [MAX_BOXES];
  int          ref_s2 [MAX_BOXES];
  logic [63:0] ref_record [MAX_BOXES];
  int          boxes_defined = 0;
  int          boxes_released = 0;

  function automatic int signed_bits(input longint value, input int bits);
    longint v;
    v = value & ((64'sd1 <<< bits) - 1);
    if (v >= (64'sd1 <<< (bits - 1))) begin
      v = v - (64'sd1 <<< bits);
    end
    return int'(v);
  endfunction

  function automatic int abs_int(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int corner(input int n, input int i, input int j);
    if (i < 0 || j < 0) begin
      return 0;
    end
    return ref_ii[n][j][i];
  endfunction

  function automatic int rect_sum(input int n, input int x, input int y, input int wm1, input int hm1);
    int x1;
    int y1;
    x1 = (x + wm1 > 31) ? 31 : x + wm1;
    y1 = (y + hm1 > 15) ? 15 : y + hm1;
    return (corner(n, x1, y1) - corner(n, x - 1, y1) - corner(n, x1, y - 1) + corner(n, x - 1, y - 1)) & 32'hFFFF;
  endfunction

  // compute patch, sweep, integral, moments and cascade of box n
  task automatic compute_reference(input int n);
    int     h;
    int     top;
    int     edges [32][64];
    longint d_sum [32][8];
    longint best_n;
    int     best_k;
    int     axis_of [8];
    longint min_of [8];
    int     s1;
    longint s2;
    int     mean;
    int     ex2;
    int     variance;
    int     norm;
    int     root;
    int     stage_sum;
    int     stages;
    logic   passed;
    logic   symmetric;
    int     length;
    int     score;

    // resample
    h = box_w[n] >> 1;
    top = box_slot[n] - (h - 1) + SLOTS;
    for (int v = 0; v < patch_rows; v++) begin
      for (int u = 0; u < patch_columns; u++) begin
        ref_patch[n][v][u] = image[(top + (((2 * v + 1) * h) >> 6)) % SLOTS]
                                  [box_x0[n] + (((2 * u + 1) * box_w[n]) >> 7)];
      end
    end

    // sweep
    for (int v = 0; v < patch_rows; v++) begin
      for (int u = 0; u < patch_columns; u++) begin
        edges[v][u] = (u >= 1 && u <= 62) ? abs_int(int'(ref_patch[n][v][u + 1]) - int'(ref_patch[n][v][u - 1])) : 0;
      end
    end
    for (int a = 0; a < axes; a++) begin
      longint total;
      total = 0;
      for (int g = 0; g < half_widths; g++) begin
        for (int v = 0; v < patch_rows; v++) begin
          for (int d = 4 * g + 1; d <= 4 * g + 4; d++) begin
            int left;
            int right;
            left = (16 + a - d >= 0) ? edges[v][16 + a - d] : 0;
            right = (16 + a + d <= 63) ? edges[v][16 + a + d] : 0;
            total += abs_int(left - right);
          end
        end
        d_sum[a][g] = total;
      end
    end
    for (int k = 0; k < half_widths; k++) begin
      min_of[k] = d_sum[0][k];
      axis_of[k] = 0;
      for (int a = 1; a < axes; a++) begin
        if (d_sum[a][k] < min_of[k]) begin
          min_of[k] = d_sum[a][k];
          axis_of[k] = a;
        end
      end
    end
    best_k = 0;
    best_n = min_of[0] * R_TABLE[0];
    for (int k = 1; k < half_widths; k++) begin
      if (min_of[k] * R_TABLE[k] < best_n) begin
        best_n = min_of[k] * R_TABLE[k];
        best_k = k;
      end
    end
    score = int'(best_n >> 8);

    // integral image and moments
    for (int j = 0; j < integral_rows; j++) begin
      for (int i = 0; i < integral_columns; i++) begin
        int b;
        b = (int'(ref_patch[n][2 * j][2 * i]) + int'(ref_patch[n][2 * j][2 * i + 1])
           + int'(ref_patch[n][2 * j + 1][2 * i]) + int'(ref_patch[n][2 * j + 1][2 * i + 1])) >> 3;
        ref_ii[n][j][i] = (b + corner(n, i - 1, j) + corner(n, i, j - 1) - corner(n, i - 1, j - 1)) & 32'hFFFF;
      end
    end
    s1 = 0;
    s2 = 0;
    for (int v = 0; v < patch_rows; v++) begin
      for (int u = 0; u < patch_columns; u++) begin
        s1 += int'(ref_patch[n][v][u]);
        s2 += longint'(ref_patch[n][v][u]) * longint'(ref_patch[n][v][u]);
      end
    end
    ref_s1[n] = s1;
    ref_s2[n] = int'(s2);
    mean = s1 >> 11;
    ex2 = int'(s2 >> 11);
    variance = ex2 - mean * mean;
    root = 0;
    while (longint'(root + 1) * longint'(root + 1) <= longint'(variance) * 256) begin
      root++;
    end
    norm = (root < 1) ? 1 : root;

    // cascade
    length = (cfg_cascade_len > 10'd512) ? 512 : int'(cfg_cascade_len);
    stage_sum = 0;
    stages = 0;
    passed = 1'b1;
    for (int e = 0; e < length; e++) begin
      logic [63:0] word;
      int sa;
      int sb;
      int f;
      int thr;
      word = cascade_words[e];
      sa = rect_sum(n, int'(word[62:58]), int'(word[57:54]), int'(word[53:49]), int'(word[48:45]));
      sb = rect_sum(n, int'(word[44:40]), int'(word[39:36]), int'(word[35:31]), int'(word[30:27]));
      f = signed_bits(longint'(sa) - (longint'(sb) <<< int'(word[26:25])), 21);
      thr = signed_bits((longint'(signed_bits(longint'(word[24:14]), 11)) * longint'(norm)) >>> 2, 21);
      stage_sum = signed_bits(longint'(stage_sum)
                              + longint'((f < thr) ? signed_bits(longint'(word[13:7]), 7)
                                                   : signed_bits(longint'(word[6:0]), 7)), 16);
      if (word[63] || e == length - 1) begin
        if (stage_sum < 0) begin
          passed = 1'b0;
          break;
        end
        stages = (stages == 63) ? 63 : stages + 1;
        stage_sum = 0;
      end
    end

    symmetric = score <= int'(cfg_sym_max);
    ref_record[n] = {4'(box_frame[n]), 8'(box_y[n]), 9'(box_x0[n]), 7'(box_w[n]),
                     passed & symmetric, passed, 6'(stages), 5'(axis_of[best_k]), 3'(best_k), 20'(score)};
  endtask

  // add a box to the list
  task automatic add_box(input int x0, input int w, input int slot, input int y, input int frame);
    box_x0[boxes_defined] = x0;
    box_w[boxes_defined] = w;
    box_slot[boxes_defined] = slot;
    box_y[boxes_defined] = y;
    box_frame[boxes_defined] = frame;
    boxes_defined++;
  endtask

  // Work out each new box once, under the configuration of its phase.
  int boxes_computed = 0;

  always @(posedge clk) begin
    while (boxes_computed < boxes_defined) begin
      compute_reference(boxes_computed);
      boxes_computed++;
    end
  end

  // dispatcher with one credit

  int  task_credits = 1;
  int  boxes_sent = 0;

  always @(posedge clk) begin
    int credits;
    credits = task_credits + ((core_rst_n && task_credit === 1'b1) ? 1 : 0);
    task_valid <= 1'b0;
    if (credits > 0 && boxes_sent < boxes_released && boxes_sent < boxes_computed) begin
      task_valid <= 1'b1;
      task_data <= {4'(box_frame[boxes_sent]), 8'(box_y[boxes_sent]), 9'(box_x0[boxes_sent]),
                    7'(box_w[boxes_sent]), 6'(box_slot[boxes_sent])};
      boxes_sent <= boxes_sent + 1;
      credits--;
    end
    if (credits > 1) begin
      fail("task credit returned twice");
    end
    task_credits <= credits;
  end

  // line store: four credits, in-order reads, six edges when uncontended

  int          ls_stall_percent = 0;
  int          ls_engine_credits = 4;
  logic [11:0] ls_queue [$];
  int          ls_queue_cycle [$];
  logic        ls_pipe_valid [3] = '{1'b0, 1'b0, 1'b0};
  logic [63:0] ls_pipe_data [3];
  int          ls_requests = 0;

  function automatic logic [63:0] line_word(input logic [5:0] slot, input logic [5:0] word);
    logic [63:0] data;
    for (int b = 0; b < 8; b++) begin
      data[8 * b +: 8] = image[slot][8 * word + b];
    end
    return data;
  endfunction

  always @(posedge clk) begin
    logic popped;
    popped = 1'b0;
    ls_credit <= 1'b0;

    // take a request from the engine's boundary register
    if (core_rst_n && ls_req_valid === 1'b1) begin
      if (ls_engine_credits == 0) begin
        fail("line-store request without a credit");
      end
      if (ls_req_slot >= 6'd48 || ls_req_word >= 6'd40) begin
        fail($sformatf("line-store request out of range: slot %0d word %0d", ls_req_slot, ls_req_word));
      end
      ls_queue.push_back({ls_req_slot, ls_req_word});
      ls_queue_cycle.push_back(cycle);
      ls_requests++;
    end

    // grant the oldest request unless another user holds the bank
    if (ls_queue.size() != 0 && ls_queue_cycle[0] < cycle && $urandom_range(99) >= ls_stall_percent) begin
      logic [11:0] request;
      request = ls_queue.pop_front();
      void'(ls_queue_cycle.pop_front());
      popped = 1'b1;
      ls_credit <= 1'b1;
      ls_pipe_data[0] <= line_word(request[11:6], request[5:0]);
    end
    ls_pipe_valid[0] <= popped;
    ls_pipe_valid[1] <= ls_pipe_valid[0];
    ls_pipe_data[1] <= ls_pipe_data[0];
    ls_pipe_valid[2] <= ls_pipe_valid[1];
    ls_pipe_data[2] <= ls_pipe_data[1];
    ls_rd_valid <= ls_pipe_valid[2];
    ls_rd_data <= ls_pipe_valid[2] ? ls_pipe_data[2] : 64'd0;
    ls_engine_credits <= ls_engine_credits - ((core_rst_n && ls_req_valid === 1'b1) ? 1 : 0) + (ls_credit ? 1 : 0);
  end

  // result port with two record credits

  int   record_delay_max = 0;
  int   records_received = 0;
  int   record_cycle [MAX_BOXES];
  int   record_credit_due [$];
  int   engine_record_credits = 2;

  always @(posedge clk) begin
    int due;
    rec_credit <= 1'b0;
    if (record_credit_due.size() != 0 && record_credit_due[0] <= cycle) begin
      void'(record_credit_due.pop_front());
      rec_credit <= 1'b1;
    end
    if (core_rst_n && rec_valid === 1'b1) begin
      if (engine_record_credits == 0) begin
        fail("record sent without a credit");
      end
      if (records_received >= boxes_sent) begin
        fail("record without a box");
      end else if (rec_data !== ref_record[records_received]) begin
        fail($sformatf("box %0d record %016h, expected %016h", records_received, rec_data,
                       ref_record[records_received]));
      end
      $display("engine: box %0d x0 %0d w %0d: vehicle %0d pass %0d stages %0d axis %0d half-width %0d score %0d",
               records_received, rec_data[51:43], rec_data[42:36], rec_data[35], rec_data[34],
               rec_data[33:28], rec_data[27:23], rec_data[22:20], rec_data[19:0]);
      record_cycle[records_received] = cycle;
      records_received <= records_received + 1;
      due = cycle + 1 + ((record_delay_max > 0) ? $urandom_range(record_delay_max) : 0);
      if (record_credit_due.size() != 0 && record_credit_due[$] > due) begin
        due = record_credit_due[$];
      end
      record_credit_due.push_back(due);
    end
    engine_record_credits <= engine_record_credits - ((core_rst_n && rec_valid === 1'b1) ? 1 : 0) + (rec_credit ? 1 : 0);
  end

  // Check the resampler's writes against the expected patch and integral
  // image. Every monitor waits for the reset port to rise, because the engine
  // starts from random states.

  int load_box = -1;
  int patch_writes = 0;
  int integral_writes = 0;

  always @(posedge clk) begin
    if (core_rst_n && dut.load_start === 1'b1) begin
      load_box <= load_box + 1;
      patch_writes <= 0;
      integral_writes <= 0;
    end
    if (core_rst_n && dut.pm_wr_en === 1'b1) begin
      int v;
      int k;
      v = int'(dut.pm_wr_addr[8:4]);
      k = int'(dut.pm_wr_addr[3:0]);
      patch_writes <= patch_writes + 1;
      if (dut.pm_wdata !== {ref_patch[load_box][v][4 * k + 3], ref_patch[load_box][v][4 * k + 2],
                            ref_patch[load_box][v][4 * k + 1], ref_patch[load_box][v][4 * k]}) begin
        fail($sformatf("box %0d patch row %0d word %0d is %08h", load_box, v, k, dut.pm_wdata));
      end
    end
    if (core_rst_n && dut.ia_we === 1'b1) begin
      int j;
      int k;
      j = int'(dut.ia_wr_addr[7:4]);
      k = int'(dut.ia_wr_addr[3:0]);
      integral_writes <= integral_writes + 1;
      if (dut.ia_wr_addr[8] !== 1'(load_box)) begin
        fail($sformatf("box %0d integral written to slot %0d", load_box, dut.ia_wr_addr[8]));
      end
      if (dut.ia_wdata !== {16'(ref_ii[load_box][j][2 * k + 1]), 16'(ref_ii[load_box][j][2 * k])}) begin
        fail($sformatf("box %0d integral row %0d word %0d is %08h", load_box, j, k, dut.ia_wdata));
      end
    end
    if (core_rst_n && dut.load_done === 1'b1) begin
      if (patch_writes != 512 || integral_writes != 256) begin
        fail($sformatf("box %0d load wrote %0d patch and %0d integral words", load_box,
                       patch_writes, integral_writes));
      end
      if (int'(dut.sum1) != ref_s1[load_box] || int'(dut.sum2) != ref_s2[load_box]) begin
        fail($sformatf("box %0d sums %0d %0d, expected %0d %0d", load_box, dut.sum1, dut.sum2,
                       ref_s1[load_box], ref_s2[load_box]));
      end
    end
  end

  // No port may pulse after reset before the engine has been sent anything.
  logic transfer_seen = 1'b0;

  always @(posedge clk) begin
    if (cl_valid || task_valid) begin
      transfer_seen <= 1'b1;
    end
    if (core_rst_n && !transfer_seen && (task_credit !== 1'b0 || rec_valid !== 1'b0 || cl_ack !== 1'b0
                                         || ls_req_valid !== 1'b0)) begin
      fail("port pulse before any transfer");
    end
  end

  // The sequence below drives and samples the ports on the falling edge, so
  // that it never races the design's registers.

  // write one cascade entry and wait for its acknowledgement
  task automatic write_entry(input int address, input logic [63:0] word);
    int waited;
    @(negedge clk);
    cl_valid <= 1'b1;
    cl_addr <= 9'(address);
    cl_data <= word;
    @(negedge clk);
    cl_valid <= 1'b0;
    waited = 0;
    while (!cl_ack && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!cl_ack) begin
      fail($sformatf("no acknowledgement for cascade entry %0d", address));
    end
    @(negedge clk);
    if (cl_ack) begin
      fail("cascade acknowledgement longer than one cycle");
    end
  endtask

  task automatic load_cascade(input int count);
    if (!idle) begin
      fail("cascade loaded while the engine is busy");
    end
    for (int e = 0; e < count; e++) begin
      write_entry(e, cascade_words[e]);
    end
  endtask

  // Random entry. In a contest entry both rectangles have one size and B has
  // weight 1, so the vote depends on the image rather than on the sizes.
  function automatic logic [63:0] random_entry(input logic last, input logic always_pass);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[63] = last;
    if (always_pass) begin
      word[24:14] = 11'($urandom_range(120) - 60);
      word[13:7] = 7'($urandom_range(5));
      word[6:0] = 7'($urandom_range(5));
    end else begin
      word[35:31] = word[53:49];
      word[30:27] = word[48:45];
      word[26:25] = 2'd0;
      word[24:14] = 11'($urandom_range(16) - 8);
      word[13:7] = 7'(-1 - int'($urandom_range(9)));
      word[6:0] = 7'(1 + $urandom_range(13));
    end
    return word;
  endfunction

  // release the listed boxes and wait for all records
  task automatic run_boxes(input string name, input int limit);
    int start_cycle;
    boxes_released = boxes_defined;
    start_cycle = cycle;
    while (records_received < boxes_defined && cycle - start_cycle < limit) begin
      @(negedge clk);
    end
    if (records_received < boxes_defined) begin
      fail($sformatf("%s: %0d of %0d records after %0d cycles", name, records_received,
                     boxes_defined, limit));
    end
    repeat (10) @(negedge clk);
    if (!idle) begin
      fail($sformatf("%s: engine not idle after its last record", name));
    end
  endtask

  // report the record spacing of boxes first .. last
  task automatic report_period(input string name, input int first, input int last, output int period);
    int shortest;
    int longest;
    shortest = 1 << 30;
    longest = 0;
    for (int n = first + 1; n <= last; n++) begin
      int gap;
      gap = record_cycle[n] - record_cycle[n - 1];
      shortest = (gap < shortest) ? gap : shortest;
      longest = (gap > longest) ? gap : longest;
    end
    period = (record_cycle[last] - record_cycle[first]) / (last - first);
    $display("engine: %s: %0d cycles per box (records %0d to %0d, gaps %0d to %0d)", name, period,
             first, last, shortest, longest);
  endtask

  initial begin
    int period;
    int falling;
    int rising;
    int first;

    // fill the line store with noise over four symmetric shapes
    for (int s = 0; s < line_slots; s++) begin
      for (int c = 0; c < line_columns; c++) begin
        int value;
        value = 90 + int'($urandom_range(40));
        for (int o = 0; o < shapes; o++) begin
          int offset;
          offset = abs_int(c - (40 + 80 * o));
          if (offset <= 8 + 7 * o && s % 16 > 3) begin
            value = (offset >= 6 + 7 * o) ? 215 + int'($urandom_range(40)) : 20 + int'($urandom_range(30));
          end
        end
        image[s][c] = 8'(value);
      end
    end

    // Keep the design's assertions off until the internal reset has cleared
    // the registers, which start in random states.
    $assertoff;
    repeat (40) @(negedge clk);
    $asserton;
    core_rst_n <= 1'b1;
    repeat (20) @(negedge clk);
    if (!idle) begin
      fail("engine not idle after reset");
    end

    // short cascade, boxes of several widths and offsets, slow result port
    $display("engine: cascade of 24 entries, 14 boxes, contended line store, slow record credits");
    for (int e = 0; e < short_entries; e++) begin
      cascade_words[e] = random_entry((e % 8 == 7) ? 1'b1 : 1'b0, (e >= 16) ? 1'b1 : 1'b0);
    end
    load_cascade(short_entries);
    cfg_cascade_len <= 10'd24;
    cfg_sym_max <= 20'd3000;
    repeat (4) @(negedge clk);
    for (int n = 0; n < $size(SHORT_X0); n++) begin
      add_box(SHORT_X0[n], SHORT_W[n], SHORT_SLOT[n], SHORT_Y[n], SHORT_FRAME[n]);
    end
    ls_stall_percent = 30;
    record_delay_max = 3000;
    run_boxes("short cascade", 200000);
    $display("engine: %0d records checked, %0d line-store reads", records_received, ls_requests);

    // full cascade that always passes, back-to-back widest boxes
    $display("engine: cascade of 512 entries, 8 boxes of width 64, free line store");
    for (int e = 0; e < full_entries; e++) begin
      cascade_words[e] = random_entry((e % 4 == 3) ? 1'b1 : 1'b0, 1'b1);
    end
    load_cascade(full_entries);
    cfg_cascade_len <= 10'd512;
    cfg_sym_max <= 20'hFFFFF;
    repeat (4) @(negedge clk);
    first = boxes_defined;
    for (int n = 0; n < full_boxes; n++) begin
      add_box((n * 37) % 257, 64, (n * 13 + 31) % SLOTS, 31 + n, n);
    end
    ls_stall_percent = 0;
    record_delay_max = 0;
    run_boxes("full cascade", 40000);
    report_period("full cascade", first + 2, boxes_defined - 1, period);
    if (period > TARGET_PERIOD) begin
      fail($sformatf("%0d cycles per box is over the target of %0d", period, TARGET_PERIOD));
    end

    // empty cascade, so the sweep sets the pace
    $display("engine: empty cascade, 6 boxes, contended line store");
    cfg_cascade_len <= 10'd0;
    cfg_sym_max <= 20'd2500;
    repeat (4) @(negedge clk);
    first = boxes_defined;
    for (int n = 0; n < empty_boxes; n++) begin
      add_box(3 + n * 45, 12 + n * 10, (n * 7) % SLOTS, 50 + n, n + 4);
    end
    ls_stall_percent = 20;
    run_boxes("empty cascade", 40000);
    report_period("empty cascade", first + 2, boxes_defined - 1, period);
    if (period > TARGET_PERIOD) begin
      fail($sformatf("%0d cycles per box is over the target of %0d", period, TARGET_PERIOD));
    end

    // reset timing at the port
    $display("engine: reset entry and exit");
    @(negedge clk);
    core_rst_n <= 1'b0;
    falling = 0;
    do begin
      @(negedge clk);
      falling++;
    end while (dut.rst_n && falling < 10);
    repeat (40) @(negedge clk);
    core_rst_n <= 1'b1;
    rising = 0;
    do begin
      @(negedge clk);
      rising++;
    end while (!dut.rst_n && rising < 10);
    $display("engine: reset entered %0d cycles after the port fell and left %0d after it rose",
             falling, rising);
    if (falling != 4 || rising != 2) begin
      fail("reset timing differs from 4 and 2 cycles");
    end
    repeat (5) @(negedge clk);
    if (!idle) begin
      fail("engine not idle after the second reset");
    end

    $display("engine: %0d boxes, %0d records, %0d errors", boxes_defined, records_received, errors);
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
