// Result merge unit bench

`timescale 1ns/1ps

module result_merge_tb;

  localparam int ENGINES = 4;
  localparam int CYCLES  = 30000;
  localparam int BOXES   = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #4 clk = ~clk;

  // Assert the reset with an edge. The event counters run on gated clocks
  // that stay closed in reset, so only the edge clears them.
  initial #1 rst_n = 1'b0;

  logic [3:0]       rec_valid = '0;
  logic [3:0][63:0] rec_data = '0;
  logic [3:0]       rec_credit;
  logic [3:0]       box_read = '0;
  logic [3:0]       box_spoiled = '0;
  logic             res_valid;
  logic             res_ready = 1'b0;
  logic [63:0]      res_data;
  logic [31:0]      records;

  result_merge dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .box_read    (box_read),
    .box_spoiled (box_spoiled),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .records     (records)
  );

  // A second counter, stepped almost every cycle, to cross the carry into
  // the upper half well within the run
  logic        count_step = 1'b0;
  logic [31:0] count_value;
  logic [31:0] count_model = '0;

  event_counter u_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .event_valid (count_step),
    .count       (count_value)
  );

  // report a mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("result_merge_tb: ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // Records carry the engine and a sequence number
  function automatic logic [63:0] record(input int engine, input int sequence_number);
    return {8'(engine), 24'(sequence_number), 32'(sequence_number * 32'h9E37_79B9)};
  endfunction

  int  credits [ENGINES];
  int  sent [ENGINES];
  int  received [ENGINES];
  int  send_percent = 30;
  int  ready_percent = 50;
  bit  stop_sending = 1'b0;
  int  transfers = 0;
  int  pushes [ENGINES] = '{default: 0};

  // Line store: it reports each box with its last read, before the engine's
  // record, and holds at most four boxes of an engine without a record
  int  read_percent = 60;
  int  spoil_percent = 0;
  bit  boxes [ENGINES][$];
  int  spoiled [ENGINES] = '{default: 0};
  int  credits_back [ENGINES] = '{default: 0};

  // records that the port must give, in each engine's order
  logic [63:0] expected [ENGINES][$];

  function automatic int unspoiled_left();
    int total;
    total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      total += expected[e].size();
      for (int i = 0; i < boxes[e].size(); i++) begin
        total += int'(!boxes[e][i]);
      end
    end
    return total;
  endfunction

  function automatic int merged();
    int total;
    total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      total += sent[e] - spoiled[e];
    end
    return total;
  endfunction

  // Engines, line store and receiver change their outputs on the falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      for (int e = 0; e < ENGINES; e++) begin
        rec_valid[e] = 1'b0;
        if (credits[e] > 0 && boxes[e].size() != 0
            && (pushes[e] > 0 || (!stop_sending && int'($urandom_range(99)) < send_percent))) begin
          pushes[e]    = (pushes[e] > 0) ? pushes[e] - 1 : 0;
          rec_valid[e] = 1'b1;
          rec_data[e]  = record(e, sent[e]);
          if (boxes[e].pop_front()) begin
            spoiled[e]++;
          end else begin
            expected[e].push_back(rec_data[e]);
          end
          sent[e]++;
          credits[e]--;
        end
        box_read[e]    = 1'b0;
        box_spoiled[e] = 1'b0;
        if (boxes[e].size() < BOXES && int'($urandom_range(99)) < read_percent) begin
          box_read[e]    = 1'b1;
          box_spoiled[e] = int'($urandom_range(99)) < spoil_percent;
          boxes[e].push_back(box_spoiled[e]);
        end
      end
      res_ready = int'($urandom_range(99)) < ready_percent;
      count_step = $urandom_range(15) != 0;
    end
  end

  // Check the port on the rising edge
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (count_value !== count_model) begin
        fail($sformatf("event counter %h, expected %h", count_value, count_model));
      end
      if (count_step) begin
        count_model++;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (rec_credit[e]) begin
          credits[e]++;
          credits_back[e]++;
          if (credits[e] > 2) begin
            fail($sformatf("engine %0d holds %0d record credits", e, credits[e]));
          end
        end
      end
      if (held_valid && !res_valid) begin
        fail("res_valid fell without a transfer");
      end
      if (held_valid && res_valid && res_data !== held_data) begin
        fail("res_data changed while the record waited");
      end
      if (res_valid && res_ready) begin
        int engine;
        int sequence_number;
        engine          = int'(res_data[63:56]);
        sequence_number = int'(res_data[55:32]);
        transfers++;
        if (engine >= ENGINES) begin
          fail($sformatf("record from unknown engine %0d", engine));
        end else if (expected[engine].size() == 0) begin
          fail($sformatf("engine %0d: record number %0d, none expected", engine, sequence_number));
          received[engine]++;
        end else begin
          logic [63:0] want;
          want = expected[engine].pop_front();
          if (res_data !== want) begin
            fail($sformatf("engine %0d: record %h, expected number %0d", engine, res_data, int'(want[55:32])));
          end
          received[engine]++;
        end
        held_valid = 1'b0;
      end else begin
        held_valid = res_valid;
        held_data  = res_data;
      end
    end
  end

  task automatic drain();
    stop_sending = 1'b1;
    ready_percent = 100;
    repeat (50) @(posedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      if (received[e] != sent[e] - spoiled[e] || expected[e].size() != 0) begin
        fail($sformatf("engine %0d: %0d records sent, %0d of them spoiled, %0d received",
                       e, sent[e], spoiled[e], received[e]));
      end
      if (credits[e] != 2 || credits_back[e] != sent[e]) begin
        fail($sformatf("engine %0d: %0d credits after draining, %0d returned for %0d records",
                       e, credits[e], credits_back[e], sent[e]));
      end
    end
    stop_sending = 1'b0;
  endtask

  // Fill the output FIFO and the merge register from one engine, then give another engine (or the
  // same one) two records while the port is held. Its second record sets bit 1 of its FIFO count, and
  // the round-robin must still serve it once the port opens, with no other engine holding a record.
  task automatic held_pair(input int last, input int engine);
    stop_sending  = 1'b1;
    ready_percent = 0;
    repeat (4) @(posedge clk);
    pushes[last] = 5;
    wait (pushes[last] == 0);
    repeat (10) @(posedge clk);
    pushes[engine] = 2;
    wait (pushes[engine] == 0);
    repeat (10) @(posedge clk);
    drain();
  endtask

  // Sequence

  initial begin : sequence_main
    int start [ENGINES];
    int share;
    int base_merged;
    int base_transfers;
    int base_records;
    int quiet_transfers;
    for (int e = 0; e < ENGINES; e++) begin
      credits[e]  = 2;
      sent[e]     = 0;
      received[e] = 0;
    end
    repeat (12) @(posedge clk);
    // Release the reset just after the edge, as a synchronizer does. The gates are open
    // during reset, so a release on the edge itself races the gated counters.
    #1 rst_n = 1'b1;

    $display("result_merge_tb: random traffic");
    send_percent  = 30;
    ready_percent = 50;
    repeat (CYCLES / 3) @(posedge clk);
    drain();

    $display("result_merge_tb: long back-pressure");
    for (int burst = 0; burst < 20; burst++) begin
      ready_percent = 0;
      send_percent  = 80;
      repeat (int'($urandom_range(300, 20))) @(posedge clk);
      ready_percent = int'($urandom_range(100, 5));
      repeat (int'($urandom_range(100, 10))) @(posedge clk);
    end
    drain();

    $display("result_merge_tb: saturated port shares evenly");
    for (int e = 0; e < ENGINES; e++) begin
      start[e] = received[e];
    end
    send_percent  = 100;
    ready_percent = 100;
    repeat (2000) @(posedge clk);
    drain();
    for (int e = 0; e < ENGINES; e++) begin
      share = received[e] - start[e];
      $display("result_merge_tb: engine %0d sent %0d records", e, share);
      if (share < 380) begin
        fail("engine starved on a saturated port");
      end
    end

    $display("result_merge_tb: two records held behind a full port, every last engine and holder");
    for (int last = 0; last < ENGINES; last++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        held_pair(last, engine);
      end
    end

    $display("result_merge_tb: spoiled boxes at random shares");
    for (int e = 0; e < ENGINES; e++) begin
      start[e] = spoiled[e];
    end
    base_merged    = merged();
    base_transfers = transfers;
    base_records   = int'(records);
    for (int round = 0; round < 40; round++) begin
      spoil_percent = int'($urandom_range(90, 10));
      read_percent  = int'($urandom_range(100, 5));
      send_percent  = int'($urandom_range(100, 20));
      ready_percent = (round % 4 == 3) ? 0 : int'($urandom_range(100, 10));
      repeat (int'($urandom_range(1200, 200))) @(posedge clk);
      if (round % 10 == 9) begin
        drain();
      end
    end

    // every box spoiled, so the port stays quiet while the credits keep coming back
    spoil_percent = 100;
    read_percent  = 60;
    send_percent  = 100;
    ready_percent = 100;
    while (unspoiled_left() != 0) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    quiet_transfers = transfers;
    repeat (1000) @(posedge clk);
    if (transfers != quiet_transfers) begin
      fail($sformatf("%0d records of spoiled boxes reached the port", transfers - quiet_transfers));
    end
    spoil_percent = 0;
    drain();

    share = 0;
    for (int e = 0; e < ENGINES; e++) begin
      share += spoiled[e] - start[e];
      $display("result_merge_tb: engine %0d, %0d records since reset, %0d of them spoiled", e, sent[e], spoiled[e]);
      if (spoiled[e] - start[e] < 1000) begin
        fail($sformatf("engine %0d: only %0d spoiled records", e, spoiled[e] - start[e]));
      end
    end
    if (transfers - base_transfers != merged() - base_merged) begin
      fail($sformatf("%0d records at the port for %0d unspoiled ones", transfers - base_transfers,
                     merged() - base_merged));
    end
    if (int'(records) - base_records != merged() - base_merged) begin
      fail($sformatf("RECORDS rose by %0d for %0d unspoiled records", int'(records) - base_records,
                     merged() - base_merged));
    end
    $display("result_merge_tb: %0d records merged, %0d spoiled ones taken", merged() - base_merged, share);

    $display("result_merge_tb: %0d records, counter %0d", transfers, records);
    if (int'(records) != transfers) begin
      fail("RECORDS counter differs from the transfers");
    end

    $display("result_merge_tb: event counter across its carry");
    stop_sending = 1'b1;
    wait (count_model > 32'h0001_0100);
    $display("result_merge_tb: event counter reached %0d", count_value);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("result_merge_tb: %0d errors", errors);
      $display("BENCH FAIL");
      $error("result_merge_tb failed");
    end
    $finish;
  end

  initial begin : watchdog
    #2000000;
    $display("result_merge_tb: watchdog expired");
    $display("BENCH FAIL");
    $error("result_merge_tb watchdog");
    $finish;
  end

endmodule
