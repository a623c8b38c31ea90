// Result merge unit bench

`timescale 1ns/1ps

module result_merge_tb;

  localparam int ENGINES = 4;
  localparam int CYCLES  = 30000;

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
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (1'b0),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_credit (rec_credit),
    .box_read   (box_read),
    .box_spoiled(box_spoiled),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .records    (records)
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
  int  flagged [ENGINES] = '{default: 0};

  // Engines and receiver change their outputs on the falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      for (int e = 0; e < ENGINES; e++) begin
        bit flag_ready;
        flag_ready   = flagged[e] > sent[e];
        rec_valid[e] = 1'b0;
        box_read[e]  = 1'b0;

        // give each box's flag ahead of its record, as the line store does at the last read
        if (flagged[e] - sent[e] < 2) begin
          box_read[e] = 1'b1;
          flagged[e]++;
        end
        if (flag_ready && credits[e] > 0
            && (pushes[e] > 0 || (!stop_sending && int'($urandom_range(99)) < send_percent))) begin
          pushes[e]    = (pushes[e] > 0) ? pushes[e] - 1 : 0;
          rec_valid[e] = 1'b1;
          rec_data[e]  = record(e, sent[e]);
          sent[e]++;
          credits[e]--;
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
        end else if (res_data !== record(engine, received[engine])) begin
          fail($sformatf("engine %0d: record %h, expected number %0d", engine, res_data, received[engine]));
          received[engine] = sequence_number + 1;
        end else begin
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
      if (received[e] != sent[e]) begin
        fail($sformatf("engine %0d: %0d records sent, %0d received", e, sent[e], received[e]));
      end
      if (credits[e] != 2) begin
        fail($sformatf("engine %0d: %0d credits after draining", e, credits[e]));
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
