// Line store unit bench

`timescale 1ns/1ps

module line_store_tb;

  localparam int ENGINES    = 4;
  localparam int ROWS       = 110;
  localparam int WATCHDOG   = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #4 clk = ~clk;

  logic             px_valid = 1'b0;
  logic [7:0]       px_data = '0;
  logic [8:0]       px_col = '0;
  logic [15:0]      px_line = '0;
  logic             row_close = 1'b0;
  logic [3:0]       ls_req_valid = '0;
  logic [3:0][5:0]  ls_req_slot = '0;
  logic [3:0][5:0]  ls_req_word = '0;
  logic [3:0]       task_valid = '0;
  logic [5:0]       task_top = '0;
  logic [5:0]       task_slot = '0;
  logic [8:0]       task_x0 = '0;
  logic [6:0]       task_w = '0;
  logic [3:0]       box_read;
  logic [3:0]       box_spoiled;
  logic [3:0]       ls_credit;
  logic [3:0]       ls_rd_valid;
  logic [3:0][63:0] ls_rd_data;
  logic [15:0]      line_done;
  logic             line_done_valid;

  // Delay the stimulus by 1 ns on its way in. The flops behind clock gates
  // see their clock a scheduling step late in Verilator, and an input that
  // changes in the edge's own time step would race them.
  logic             dut_px_valid;
  logic [7:0]       dut_px_data;
  logic [8:0]       dut_px_col;
  logic [15:0]      dut_px_line;
  logic             dut_row_close;
  logic [3:0]       dut_req_valid;
  logic [3:0][5:0]  dut_req_slot;
  logic [3:0][5:0]  dut_req_word;
  logic [3:0]       dut_task_valid;
  logic [5:0]       dut_task_top;
  logic [5:0]       dut_task_slot;
  logic [8:0]       dut_task_x0;
  logic [6:0]       dut_task_w;

  assign #1 dut_px_valid  = px_valid;
  assign #1 dut_px_data   = px_data;
  assign #1 dut_px_col    = px_col;
  assign #1 dut_px_line   = px_line;
  assign #1 dut_row_close = row_close;
  assign #1 dut_req_valid = ls_req_valid;
  assign #1 dut_req_slot  = ls_req_slot;
  assign #1 dut_req_word  = ls_req_word;
  assign #1 dut_task_valid  = task_valid;
  assign #1 dut_task_top    = task_top;
  assign #1 dut_task_slot   = task_slot;
  assign #1 dut_task_x0     = task_x0;
  assign #1 dut_task_w      = task_w;

  line_store dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .px_valid        (dut_px_valid),
    .px_data         (dut_px_data),
    .px_col          (dut_px_col),
    .px_line         (dut_px_line),
    .row_close       (dut_row_close),
    .task_valid      (dut_task_valid),
    .task_top        (dut_task_top),
    .task_slot       (dut_task_slot),
    .task_x0         (dut_task_x0),
    .task_w          (dut_task_w),
    .box_read        (box_read),
    .box_spoiled     (box_spoiled),
    .ls_req_valid    (dut_req_valid),
    .ls_req_slot     (dut_req_slot),
    .ls_req_word     (dut_req_word),
    .ls_credit       (ls_credit),
    .ls_rd_valid     (ls_rd_valid),
    .ls_rd_data      (ls_rd_data),
    .line_done       (line_done),
    .line_done_valid (line_done_valid)
  );

  // report a mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("line_store_tb: ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // Pixel of line L at column c
  function automatic logic [7:0] pixel(input int line, input int col);
    return 8'((line * 37) ^ (col * 11) ^ (col >> 3) ^ 8'h5A);
  endfunction

  // Model of the banks, filled as the packer completes words
  logic [63:0] model [4][512];
  bit          model_written [4][512];
  int          model_cycle [4][512];

  function automatic int word_address(input int slot, input int word);
    return (slot / 4) * 40 + word;
  endfunction

  // Pixel source

  int  row_length [int];
  bit  pause_pixels = 1'b0;
  bit  pixels_paused = 1'b0;
  bit  pixels_done = 1'b0;
  int  rows_sent = 0;

  task automatic send_row(input int line, input int length, input bit abandon);
    for (int col = 0; col < length; col++) begin
      while ($urandom_range(2) == 0) begin
        @(posedge clk);
        px_valid  <= 1'b0;
        row_close <= 1'b0;
      end
      @(posedge clk);
      px_valid  <= 1'b1;
      px_data   <= pixel(line, col);
      px_col    <= 9'(col);
      px_line   <= 16'(line);
      row_close <= (col == 0) && (line > 0) && (row_length[line - 1] < 320);
      if (col % 8 == 7) begin
        model[line % 4][word_address(line % 48, col / 8)]         = {pixel(line, col), pixel(line, col - 1),
                                                                     pixel(line, col - 2), pixel(line, col - 3),
                                                                     pixel(line, col - 4), pixel(line, col - 5),
                                                                     pixel(line, col - 6), pixel(line, col - 7)};
        model_written[line % 4][word_address(line % 48, col / 8)] = 1'b1;
        model_cycle[line % 4][word_address(line % 48, col / 8)]   = cycle;
      end
    end
    @(posedge clk);
    px_valid  <= 1'b0;
    row_close <= 1'b0;
    if (abandon) begin
      @(posedge clk);
      row_close <= 1'b1;
      @(posedge clk);
      row_close <= 1'b0;
    end
  endtask

  initial begin : pixel_source
    @(posedge rst_n);
    repeat (10) @(posedge clk);
    for (int line = 0; line < ROWS; line++) begin
      int length;
      bit abandon;
      while (pause_pixels) begin
        pixels_paused = 1'b1;
        @(posedge clk);
      end
      pixels_paused = 1'b0;
      length  = ($urandom_range(9) == 0) ? int'($urandom_range(319, 20)) : 320;
      abandon = (length < 320) && ($urandom_range(1) == 0);
      row_length[line] = length;
      send_row(line, length, abandon);
      rows_sent++;
      if (line % 25 == 24) begin
        $display("line_store_tb: %0d rows sent", line + 1);
      end
    end
    pixels_done = 1'b1;
  end

  // line_done is never ahead of the packer and follows a full row within 3 cycles
  int last_full_line = -1;
  int last_full_cycle = 0;

  always @(posedge clk) begin
    if (px_valid && (px_col == 9'd319)) begin
      last_full_line  = int'(px_line);
      last_full_cycle = cycle;
    end
    if (rst_n && line_done_valid) begin
      int done;
      done = int'(line_done);
      if (!row_length.exists(done)) begin
        fail($sformatf("line_done %0d names a line that never started", done));
      end else if (row_length[done] == 320 && done > last_full_line) begin
        fail($sformatf("line_done %0d before its last pixel", done));
      end
    end
    if (last_full_line >= 0 && cycle == last_full_cycle + 3
        && (!line_done_valid || int'(line_done) < last_full_line)) begin
      fail($sformatf("line %0d not done 3 cycles after its last pixel", last_full_line));
    end
  end

  // Behavioural engines

  typedef struct {
    int          issued;
    bit          alone;
    bit          checked;
    logic [63:0] data;
    int          bank;
    int          addr;
    bit          box;
    bit          last;
  } pending_t;

  pending_t pending [ENGINES][$];
  int  credits [ENGINES];
  int  returned [ENGINES];
  int  exact_latency_checks = 0;
  int  latency_max = 0;
  int  mode = 0;
  int  target_slot = 0;
  int  busy_engine = 0;
  bit  single_outstanding = 1'b0;

  localparam int MODE_IDLE     = 0;
  localparam int MODE_RANDOM   = 1;
  localparam int MODE_SINGLE   = 2;
  localparam int MODE_ONE_BANK = 3;
  localparam int MODE_PACKED   = 4;
  localparam int MODE_REREAD   = 5;
  localparam int MODE_GUARD    = 6;

  // Reads of a box in patch order, then of words read back
  typedef struct {
    int slot;
    int word;
  } guard_read_t;

  guard_read_t guard_reads [$];
  int          guard_next_cycle = 0;
  int          guard_interval = 150;
  int          box_reads_left = 0;
  int          last_issued = 0;
  int          last_returned = 0;
  int          box_words_checked = 0;
  int          box_words_racing = 0;

  // box_read pulses of each engine, and when engine 0 gave its last one
  int          boxes_read [ENGINES];
  int          box_read_cycle = 0;
  logic        box_read_spoiled = 1'b0;
  int          box_line = 0;

  bit  reread_due [ENGINES];

  // pick a line that is done and still inside the 44-line window
  function automatic int pick_line();
    int newest;
    int oldest;
    newest = int'(line_done);
    oldest = (newest > 40) ? newest - 40 : 0;
    return int'($urandom_range(newest, oldest));
  endfunction

  task automatic issue(input int e, input int slot, input int word);
    pending_t request;
    int bank;
    int addr;
    bank = slot % 4;
    addr = word_address(slot, word);
    request.issued  = cycle + 1;
    request.alone   = mode == MODE_SINGLE;
    request.checked = model_written[bank][addr];
    request.data    = model[bank][addr];
    request.bank    = bank;
    request.addr    = addr;
    request.box     = 1'b0;
    request.last    = 1'b0;
    pending[e].push_back(request);
    credits[e]--;
    ls_req_valid[e] <= 1'b1;
    ls_req_slot[e]  <= 6'(slot);
    ls_req_word[e]  <= 6'(word);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ls_req_valid <= '0;
    if (rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (ls_credit[e]) begin
          credits[e]++;
        end
        if (ls_rd_valid[e]) begin
          if (pending[e].size() == 0) begin
            fail($sformatf("engine %0d: data without a request", e));
          end else begin
            pending_t request;
            int latency;
            request = pending[e].pop_front();
            latency = cycle - request.issued;
            returned[e]++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
            if (latency < 5) begin
              fail($sformatf("engine %0d: latency %0d", e, latency));
            end
            if (request.last) begin
              last_returned = cycle;
            end

            // A packer write can land between the request and its grant, so a box read is judged
            // only when its word had not been written for 8 cycles before the request.
            if (request.box && model_cycle[request.bank][request.addr] >= request.issued - 8) begin
              box_words_racing++;
            end else if (request.checked && ls_rd_data[e] !== request.data) begin
              fail($sformatf("engine %0d: data %h, expected %h", e, ls_rd_data[e], request.data));
            end else if (request.box && request.checked) begin
              box_words_checked++;
            end
            if (request.alone) begin
              exact_latency_checks++;
              single_outstanding = 1'b0;
              if (latency != 5) begin
                fail($sformatf("engine %0d: uncontended latency %0d", e, latency));
              end
            end
          end
        end
      end

      // issue the next requests of the current mode
      for (int e = 0; e < ENGINES; e++) begin
        if (credits[e] > 0 && (line_done_valid || mode == MODE_REREAD)) begin
          case (mode)
            MODE_RANDOM: begin
              if ($urandom_range(3) == 0) begin
                issue(e, pick_line() % 48, int'($urandom_range(39)));
              end
            end
            MODE_ONE_BANK: begin
              issue(e, target_slot, int'($urandom_range(39)));
            end
            MODE_PACKED: begin
              if (int'(px_line) >= 4) begin
                issue(e, (int'(px_line) - 4) % 48, int'($urandom_range(39)));
              end
            end
            MODE_SINGLE: begin
              if (e == busy_engine && !single_outstanding && $urandom_range(3) == 0) begin
                single_outstanding = 1'b1;
                issue(e, pick_line() % 48, int'($urandom_range(39)));
              end
            end
            MODE_REREAD: begin
              if (reread_due[e]) begin
                reread_due[e] = 1'b0;
                issue(e, e, 0);
              end
            end
            MODE_GUARD: begin
              if (e == 0 && guard_reads.size() != 0 && cycle >= guard_next_cycle) begin
                guard_read_t read;
                read = guard_reads.pop_front();
                issue(e, read.slot, read.word);
                pending[e][pending[e].size() - 1].box = 1'b1;
                if (box_reads_left > 0) begin
                  box_reads_left--;
                  if (box_reads_left == 0) begin
                    pending[e][pending[e].size() - 1].last = 1'b1;
                    last_issued = cycle + 1;
                  end
                end
                guard_next_cycle = cycle + guard_interval;
              end
            end
            default: ;
          endcase
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        if ($isunknown(box_read[e])) begin
          fail($sformatf("engine %0d: box_read unknown", e));
        end else if (box_read[e]) begin
          boxes_read[e]++;
          if (e == 0) begin
            box_read_cycle   = cycle;
            box_read_spoiled = box_spoiled[0];
          end
        end
      end
    end
  end

  // queue the reads of a box as the engine makes them: 32 patch rows, each over the box's words
  task automatic queue_box(input int top, input int x0, input int w);
    int h;
    h = w >> 1;
    for (int v = 0; v < 32; v++) begin
      for (int word = x0 / 8; word <= (x0 + w - 1) / 8; word++) begin
        guard_read_t read;
        read.slot = (top + (((2 * v + 1) * h) >> 6)) % 48;
        read.word = word;
        guard_reads.push_back(read);
      end
    end
    box_reads_left = guard_reads.size();
  endtask

  // Give engine 0 a box and read it in patch order every interval cycles, sending rows of 8
  // pixels meanwhile when asked, then check its box_read pulse and box_spoiled bit.
  task automatic read_box(inout int next_line, input int top, input int x0, input int w, input int interval,
                          input bit lap, input bit spoiled, input string name);
    int bottom;
    int first_lap;
    int reads;
    int pulses;
    int checked;
    bottom = top + (w >> 1) - 1;
    wait (line_done_valid && int'(line_done) >= bottom);
    queue_box(top, x0, w);
    reads   = guard_reads.size();
    pulses  = boxes_read[0];
    checked = box_words_checked;
    @(posedge clk);
    task_valid[0] <= 1'b1;
    task_top      <= 6'(top % 48);
    task_slot     <= 6'(bottom % 48);
    task_x0       <= 9'(x0);
    task_w        <= 7'(w);
    @(posedge clk);
    task_valid[0] <= 1'b0;
    repeat (4) @(posedge clk);
    guard_interval   = interval;
    guard_next_cycle = cycle;
    mode             = MODE_GUARD;
    first_lap        = next_line;
    while (guard_reads.size() != 0) begin
      if (lap) begin
        row_length[next_line] = 8;
        send_row(next_line, 8, 1'b0);
        next_line++;
      end else begin
        @(posedge clk);
      end
    end
    drain();
    repeat (8) @(posedge clk);
    $display("line_store_tb: %s: %0d reads, %0d of them checked, while %0d rows of 8 pixels were sent", name,
             reads, box_words_checked - checked, next_line - first_lap);
    if (lap && next_line - first_lap < 48) begin
      fail($sformatf("%s: only %0d rows of 8 pixels, short of a lap", name, next_line - first_lap));
    end
    if (!lap && box_words_checked - checked != reads) begin
      fail($sformatf("%s: %0d of %0d words checked", name, box_words_checked - checked, reads));
    end

    // one pulse, with the last read's grant, and the spoiled bit
    if (boxes_read[0] != pulses + 1) begin
      fail($sformatf("%s: %0d box_read pulses, expected 1", name, boxes_read[0] - pulses));
    end else begin
      $display("line_store_tb: %s: box_read in cycle %0d, last read requested in %0d and returned in %0d, box_spoiled %b",
               name, box_read_cycle, last_issued, last_returned, box_read_spoiled);
      if (box_read_cycle < last_issued || box_read_cycle > last_returned) begin
        fail($sformatf("%s: box_read in cycle %0d, outside the last read's cycles %0d to %0d", name,
                       box_read_cycle, last_issued, last_returned));
      end
      if (box_read_spoiled !== spoiled) begin
        fail($sformatf("%s: box_spoiled %b, expected %b", name, box_read_spoiled, spoiled));
      end
    end
  endtask

  // Read a box of 16 columns on fresh rows of 32 pixels while short rows lap the slots. Then read
  // back the last 48 lines as two boxes of 64 columns, which sample each of their 32 rows once and
  // must find every word that the packer wrote last.
  task automatic box_against_rows(inout int next_line, input int x0, input bit spoiled, input string name);
    int top;
    for (int line = next_line; line < next_line + 12; line++) begin
      row_length[line] = 32;
      send_row(line, 32, 1'b0);
    end
    top       = next_line + 2;
    next_line = next_line + 12;
    read_box(next_line, top, x0, 16, 150, 1'b1, spoiled, name);

    // close the last short row, so that its line is done
    row_length[next_line] = 8;
    send_row(next_line, 8, 1'b0);
    next_line++;
    repeat (16) @(posedge clk);
    read_box(next_line, next_line - 49, 0, 64, 2, 1'b0, 1'b0, {name, ", read back of the older lines"});
    read_box(next_line, next_line - 33, 0, 64, 2, 1'b0, 1'b0, {name, ", read back of the newer lines"});
  endtask

  // wait until every engine has all its data and credits back
  task automatic drain();
    int waited;
    waited = 0;
    mode = MODE_IDLE;
    while (waited < 100 && (pending[0].size() + pending[1].size() + pending[2].size()
                            + pending[3].size() != 0 || credits[0] + credits[1] + credits[2] + credits[3] != 16)) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      if (pending[e].size() != 0) begin
        fail($sformatf("engine %0d: %0d requests lost", e, pending[e].size()));
      end
      if (credits[e] != 4) begin
        fail($sformatf("engine %0d: %0d credits after draining", e, credits[e]));
      end
    end
  endtask

  // Sequence

  initial begin : sequence_main
    int served [ENGINES];
    for (int e = 0; e < ENGINES; e++) begin
      credits[e]  = 4;
      returned[e] = 0;
    end
    // pull the reset with an edge, so that the flops behind clock gates are cleared too
    #1;
    rst_n <= 1'b0;
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;

    // The line store asserts that every read belongs to a box. The parts up to the box reads read
    // words at random, so that assertion alone is held off until then, and box_read is counted
    // only from there.
    $assertoff(0, dut.g_guard[0].read_in_guard, dut.g_guard[1].read_in_guard, dut.g_guard[2].read_in_guard,
               dut.g_guard[3].read_in_guard);

    // random reads while the packer writes
    wait (line_done_valid && line_done >= 16'd8);
    $display("line_store_tb: random reads while rows are packed");
    mode = MODE_RANDOM;
    wait (rows_sent >= 40);
    drain();

    // one request at a time with the packer paused
    $display("line_store_tb: uncontended latency");
    pause_pixels = 1'b1;
    wait (pixels_paused);
    repeat (10) @(posedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      busy_engine = e;
      mode = MODE_SINGLE;
      repeat (300) @(posedge clk);
      mode = MODE_IDLE;
      repeat (10) @(posedge clk);
    end
    drain();

    // all engines on one bank, packer paused: round-robin shares the bank
    $display("line_store_tb: four engines on one bank");
    target_slot = int'(line_done) % 48;
    for (int e = 0; e < ENGINES; e++) begin
      served[e] = returned[e];
    end
    mode = MODE_ONE_BANK;
    repeat (400) @(posedge clk);
    drain();
    for (int e = 0; e < ENGINES; e++) begin
      served[e] = returned[e] - served[e];
    end
    $display("line_store_tb: words served per engine %0d %0d %0d %0d", served[0], served[1], served[2], served[3]);
    for (int e = 1; e < ENGINES; e++) begin
      if (served[e] > served[0] + 1 || served[e] + 1 < served[0]) begin
        fail("bank not shared evenly");
      end
    end
    if (served[0] < 90) begin
      fail("bank throughput below one word a cycle");
    end

    // all engines on the bank that the packer is writing
    $display("line_store_tb: one bank against the packer");
    pause_pixels = 1'b0;
    repeat (50) @(posedge clk);
    mode = MODE_PACKED;
    repeat (3000) @(posedge clk);
    drain();

    // random to the end of the rows
    $display("line_store_tb: random reads to the end");
    mode = MODE_RANDOM;
    wait (pixels_done);
    drain();

    // Pull the reset in the cycle after a word end, so the word's write is due at the next edge.
    // The banks keep their contents through the reset, and word 0 of slots 0 to 3 must still read
    // the rows packed before it.
    $display("line_store_tb: reset with a word write due");
    for (int col = 0; col < 8; col++) begin
      @(posedge clk);
      px_valid <= 1'b1;
      px_data  <= pixel(ROWS, col);
      px_col   <= 9'(col);
      px_line  <= 16'(ROWS);
    end
    @(posedge clk);
    px_valid <= 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      reread_due[e] = 1'b1;
    end
    mode = MODE_REREAD;
    repeat (20) @(posedge clk);
    drain();

    // Engine 0 reads a box slowly in patch order while rows of 8 pixels lap the 48 slots. Every
    // word must be written, and box_spoiled must be set only when a word of the box's own columns
    // was written into a slot that the engine had still to read. Box A covers words 0 and 1, which
    // the short rows overwrite, and box B words 2 and 3, which they leave alone.
    $display("line_store_tb: box reads against short rows");
    $asserton(0, dut.g_guard[0].read_in_guard, dut.g_guard[1].read_in_guard, dut.g_guard[2].read_in_guard,
              dut.g_guard[3].read_in_guard);
    for (int e = 0; e < ENGINES; e++) begin
      boxes_read[e] = 0;
    end
    box_line = ROWS + 1;
    box_against_rows(box_line, 0, 1'b1, "box A");
    box_against_rows(box_line, 16, 1'b0, "box B");
    if (boxes_read[0] != 6 || boxes_read[1] + boxes_read[2] + boxes_read[3] != 0) begin
      fail($sformatf("box_read pulses %0d %0d %0d %0d, expected 6 0 0 0", boxes_read[0], boxes_read[1],
                     boxes_read[2], boxes_read[3]));
    end

    $display("line_store_tb: %0d words returned, %0d exact latency checks, longest latency %0d",
             returned[0] + returned[1] + returned[2] + returned[3], exact_latency_checks, latency_max);
    if (exact_latency_checks < 40) begin
      fail("too few uncontended requests");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("line_store_tb: %0d errors", errors);
      $display("BENCH FAIL");
      $error("line_store_tb failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG * 8);
    $display("line_store_tb: watchdog expired");
    $display("BENCH FAIL");
    $error("line_store_tb watchdog");
    $finish;
  end

endmodule
