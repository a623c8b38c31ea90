// Dispatcher unit bench

`timescale 1ns/1ps

module dispatcher_tb;

  localparam int ENGINES = 4;
  localparam int FLOOD   = 65600;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #4 clk = ~clk;

  // Assert the reset with an edge. The event counters run on gated clocks
  // that stay closed in reset, so only the edge clears them.
  initial #1 rst_n = 1'b0;

  logic             prop_valid = 1'b0;
  logic [3:0]       prop_frame = '0;
  logic [7:0]       prop_y = '0;
  logic [8:0]       prop_x0 = '0;
  logic [6:0]       prop_w = '0;
  logic [15:0]      prop_line = '0;
  logic [15:0]      line_cur = '0;
  logic             line_cur_valid = 1'b0;
  logic [15:0]      line_done = '0;
  logic             line_done_valid = 1'b0;
  logic [3:0]       task_valid;
  logic [3:0][33:0] task_data;
  logic [5:0]       task_top;
  logic [3:0]       task_credit = '0;
  logic [31:0]      proposed;
  logic [31:0]      dropped;
  logic [31:0]      stale;
  logic             busy;

  dispatcher dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .prop_valid      (prop_valid),
    .prop_frame      (prop_frame),
    .prop_y          (prop_y),
    .prop_x0         (prop_x0),
    .prop_w          (prop_w),
    .prop_line       (prop_line),
    .line_cur        (line_cur),
    .line_cur_valid  (line_cur_valid),
    .line_done       (line_done),
    .line_done_valid (line_done_valid),
    .task_valid      (task_valid),
    .task_data       (task_data),
    .task_top        (task_top),
    .task_credit     (task_credit),
    .box_lost        ('0),
    .proposed        (proposed),
    .dropped         (dropped),
    .stale           (stale),
    .busy            (busy)
  );

  // report a mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("dispatcher_tb: ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // Expected tasks in dispatch order

  logic [33:0] expected [$];
  int          expected_top [$];
  int          engine_order [$];
  int          dispatched = 0;
  int          last_dispatch_cycle = 0;

  // Engines hand a credit back some cycles after each task, unless held
  bit hold_credit [ENGINES];
  int owed [ENGINES];
  int credit_due [ENGINES][$];

  // The task word changes only with a task
  logic [33:0] last_task = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (task_valid == '0 && task_data[0] !== last_task) begin
        fail($sformatf("task word changed to %h without a task", task_data[0]));
      end
      last_task = task_data[0];
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    task_credit <= '0;
    if (rst_n) begin
      if ($countones(task_valid) > 1) begin
        fail("task to several engines at once");
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (task_valid[e]) begin
          dispatched++;
          last_dispatch_cycle = cycle;
          engine_order.push_back(e);
          if (expected.size() == 0) begin
            fail($sformatf("unexpected task %h to engine %0d", task_data[e], e));
          end else begin
            logic [33:0] want;
            int          want_top;
            want     = expected.pop_front();
            want_top = expected_top.pop_front();
            if (task_data[e] !== want) begin
              fail($sformatf("engine %0d: task %h, expected %h", e, task_data[e], want));
            end
            if (int'(task_top) != want_top) begin
              fail($sformatf("engine %0d: top slot %0d, expected %0d", e, task_top, want_top));
            end
          end
          credit_due[e].push_back(cycle + int'($urandom_range(20, 4)));
        end
        if (credit_due[e].size() != 0 && credit_due[e][0] <= cycle && !hold_credit[e]) begin
          void'(credit_due[e].pop_front());
          task_credit[e] <= 1'b1;
        end
      end
    end
  end

  // Offer one box and note whether it should reach an engine. Inputs
  // change on the falling edge, away from the gated entry clocks.
  task automatic propose(input int line, input int w, input bit goes);
    logic [3:0] frame;
    logic [7:0] y;
    logic [8:0] x0;
    frame = 4'($urandom);
    y     = 8'($urandom);
    x0    = 9'($urandom_range(300));
    @(negedge clk);
    prop_valid = 1'b1;
    prop_frame = frame;
    prop_y     = y;
    prop_x0    = x0;
    prop_w     = 7'(w);
    prop_line  = 16'(line);
    if (goes) begin
      expected.push_back({frame, y, x0, 7'(w), 6'(line % 48)});
      expected_top.push_back((line - w / 2 + 1 + 48) % 48);
    end
    @(negedge clk);
    prop_valid = 1'b0;
  endtask

  // wait until the expected tasks have gone out
  task automatic settle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && (expected.size() != 0 || busy)) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected tasks never sent", expected.size()));
      expected.delete();
    end
  endtask

  task automatic set_lines(input int current, input int done);
    @(negedge clk);
    line_cur  = 16'(current);
    line_done = 16'(done);
  endtask

  // Sequence

  initial begin : sequence_main
    int base_dropped;
    int base_stale;
    int base_dispatched;
    int base_proposed;
    for (int e = 0; e < ENGINES; e++) begin
      hold_credit[e] = 1'b0;
    end
    repeat (12) @(posedge clk);
    // Release the reset just after the edge, as a synchronizer does. The gates are open
    // during reset, so a release on the edge itself races the gated counters.
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (busy) begin
      fail("busy after reset");
    end
    line_cur_valid  <= 1'b1;
    line_done_valid <= 1'b1;
    set_lines(100, 99);

    // round-robin with every engine free
    $display("dispatcher_tb: round-robin over free engines");
    for (int i = 0; i < 12; i++) begin
      propose(99 - (i % 3), 12 + 4 * i, 1'b1);
      repeat (30) @(posedge clk);
    end
    settle(500);
    for (int i = 0; i < 12; i++) begin
      if (engine_order[i] != i % ENGINES) begin
        fail($sformatf("task %0d went to engine %0d", i, engine_order[i]));
      end
    end
    engine_order.delete();

    // an engine without a credit is skipped
    $display("dispatcher_tb: round-robin skips an engine without credit");
    hold_credit[1] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      propose(98, 20, 1'b1);
      repeat (30) @(posedge clk);
    end
    settle(500);
    hold_credit[1] = 1'b0;
    begin
      int expected_order [8] = '{0, 1, 2, 3, 0, 2, 3, 0};
      for (int i = 0; i < 8; i++) begin
        if (engine_order[i] != expected_order[i]) begin
          fail($sformatf("skip test: task %0d went to engine %0d, expected %0d", i, engine_order[i], expected_order[i]));
        end
      end
    end
    engine_order.delete();
    repeat (40) @(posedge clk);

    // the head waits for its shadow line, also across the wrap of L after 65,519
    $display("dispatcher_tb: head waits for its line");
    set_lines(65519, 65518);
    base_dispatched = dispatched;
    propose(65519, 30, 1'b1);
    repeat (60) @(posedge clk);
    if (dispatched != base_dispatched) begin
      fail("box sent before its line was done");
    end
    set_lines(0, 65519);
    repeat (8) @(posedge clk);
    if (dispatched != base_dispatched + 1) begin
      fail("box not sent once its line was done");
    end
    propose(0, 30, 1'b1);
    repeat (60) @(posedge clk);
    if (dispatched != base_dispatched + 1) begin
      fail("box sent before line 0 was done after the wrap");
    end
    set_lines(1, 0);
    settle(200);

    // full queue: nothing can leave while the line is not done
    $display("dispatcher_tb: full queue");
    set_lines(200, 199);
    base_dropped = int'(dropped);
    for (int i = 0; i < 20; i++) begin
      propose(200, 16, i < 16);
    end
    repeat (20) @(posedge clk);
    if (int'(dropped) != base_dropped + 4) begin
      fail($sformatf("%0d boxes dropped, expected 4", int'(dropped) - base_dropped));
    end
    if (!busy) begin
      fail("not busy with a full queue");
    end
    for (int e = 0; e < ENGINES; e++) begin
      hold_credit[e] = 1'b1;
    end
    set_lines(201, 200);
    repeat (100) @(posedge clk);
    if (expected.size() != 12) begin
      fail($sformatf("%0d tasks left with credits held, expected 12", expected.size()));
    end
    for (int e = 0; e < ENGINES; e++) begin
      hold_credit[e] = 1'b0;
    end
    settle(2000);
    engine_order.delete();

    // stale heads are dropped, also across the wrap of L
    $display("dispatcher_tb: age window");
    base_stale = int'(stale);
    set_lines(134, 133);
    propose(100, 20, 1'b1);
    propose(100, 21, 1'b1);
    propose(100, 22, 1'b0);
    propose(101, 22, 1'b1);
    settle(300);
    set_lines(37, 36);
    propose(5, 24, 1'b1);
    propose(5, 26, 1'b0);
    propose(65519, 2, 1'b1);
    settle(300);
    if (int'(stale) != base_stale + 2) begin
      fail($sformatf("%0d stale boxes, expected 2", int'(stale) - base_stale));
    end

    // a stale box behind a box that waits for credit
    for (int e = 0; e < ENGINES; e++) begin
      hold_credit[e] = 1'b1;
    end
    set_lines(300, 299);
    for (int i = 0; i < 5; i++) begin
      propose(299, 12, i < 4);
    end
    repeat (40) @(posedge clk);
    set_lines(400, 399);
    repeat (20) @(posedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      hold_credit[e] = 1'b0;
    end
    settle(300);
    if (int'(stale) != base_stale + 3) begin
      fail($sformatf("%0d stale boxes after the wait, expected 3", int'(stale) - base_stale));
    end

    // full queue past 2^16 proposals, so the counters carry into their upper halves
    $display("dispatcher_tb: %0d proposals into a full queue", FLOOD + 16);
    set_lines(500, 499);
    base_proposed = int'(proposed);
    base_dropped = int'(dropped);
    for (int i = 0; i < 16; i++) begin
      propose(500, 16, 1'b1);
    end
    @(negedge clk);
    prop_valid = 1'b1;
    prop_line  = 16'd500;
    repeat (FLOOD) @(negedge clk);
    prop_valid = 1'b0;
    repeat (10) @(posedge clk);
    if (int'(proposed) != base_proposed + FLOOD + 16 || int'(dropped) != base_dropped + FLOOD) begin
      fail($sformatf("%0d boxes proposed and %0d dropped in the flood, expected %0d and %0d",
                     int'(proposed) - base_proposed, int'(dropped) - base_dropped, FLOOD + 16, FLOOD));
    end
    set_lines(501, 500);
    settle(2000);

    // counters and idle state
    repeat (30) @(posedge clk);
    if (busy) begin
      fail("busy with an empty queue");
    end
    $display("dispatcher_tb: proposed %0d, dispatched %0d, dropped %0d, stale %0d",
             proposed, dispatched, dropped, stale);
    if (int'(proposed) != dispatched + int'(dropped) + int'(stale)) begin
      fail("counters do not add up");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("dispatcher_tb: %0d errors", errors);
      $display("BENCH FAIL");
      $error("dispatcher_tb failed");
    end
    $finish;
  end

  initial begin : watchdog
    #4000000;
    $display("dispatcher_tb: watchdog expired");
    $display("BENCH FAIL");
    $error("dispatcher_tb watchdog");
    $finish;
  end

endmodule
