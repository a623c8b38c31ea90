// Reset X-propagation bench, partition alone

`timescale 1ns/1ps

module xprop_engine_tb;

  localparam real CORE_PERIOD = 8.417;
  localparam real SKEW        = 1.0;

  localparam int CORE_RESET_MIN = 32;

  // The partition clears its registers 4 cycles after the port falls.
  // Outputs are checked from one cycle later until the end of the run.
  localparam int KNOWN_AFTER = 5;

  // line store as the partition sees it: credit after 2 cycles, data after 5
  localparam int CREDIT_DELAY = 2;
  localparam int DATA_DELAY   = 5;
  localparam int RECORD_CREDIT_DELAY = 3;
  localparam int TASK_TIMEOUT = 20000;

  // one weak classifier that always passes its stage
  localparam logic [63:0] ENTRY_PASS = 64'h8000_0000_0000_0081;

  localparam int TASKS = 2;
  localparam int TASK_Y [TASKS]  = '{20, 45};
  localparam int TASK_X0 [TASKS] = '{64, 130};
  localparam int TASK_W [TASKS]  = '{16, 64};

  localparam int OUTPUTS = 5;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"task_credit", "ls_req_valid", "rec_valid", "cl_ack", "idle"};
  localparam int PHASES = 3;
  localparam string PHASE_NAMES [PHASES] = '{"reset", "idle", "tasks"};

  logic        core_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        task_valid;
  logic [33:0] task_data;
  logic        task_credit;
  logic        ls_req_valid;
  logic [5:0]  ls_req_slot;
  logic [5:0]  ls_req_word;
  logic        ls_credit;
  logic        ls_rd_valid;
  logic [63:0] ls_rd_data;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_credit;
  logic        cl_valid;
  logic [8:0]  cl_addr;
  logic [63:0] cl_data;
  logic        cl_ack;
  logic [9:0]  cfg_cascade_len;
  logic [19:0] cfg_sym_max;
  logic        idle;

  vdet_engine dut (.*);

  int          passed;
  int          failed;
  int          phase;
  bit          known;
  int          samples [OUTPUTS][PHASES];
  int          unknown [OUTPUTS][PHASES];
  realtime     first_unknown [OUTPUTS];
  longint      cycle;
  int          credits_seen;
  int          acks_seen;
  int          requests_seen;
  int          records;
  int          unknown_records;
  logic [63:0] record_list [$];
  longint      credit_due [$];
  longint      data_due [$];
  logic [11:0] data_address [$];
  longint      record_credit_due [$];

  task automatic check(input bit ok, input string name, input string detail);
    if (ok) passed++;
    else failed++;
    $display("CHECK %s %s %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // Sample the control outputs in the middle of every cycle
  always @(negedge core_clk) begin
    logic [OUTPUTS-1:0] value;
    value = {idle, cl_ack, rec_valid, ls_req_valid, task_credit};
    if (known) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        samples[i][phase]++;
        if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
          if (first_unknown[i] == 0.0) begin
            first_unknown[i] = $realtime;
            $display("xprop: %s is %b at %0.1f ns (%s)", OUTPUT_NAMES[i], value[i], $realtime, PHASE_NAMES[phase]);
          end
          unknown[i][phase]++;
        end
      end
    end
  end

  // Pixel byte of a line-store word, so that every box sees an uneven patch
  function automatic logic [63:0] line_word(input logic [11:0] address);
    logic [63:0] word;
    for (int b = 0; b < 8; b++) word[8*b +: 8] = 8'((address * 29 + b * 53 + (b * b * 7)) % 251);
    return word;
  endfunction

  // Answer the partition's requests, credits and records one cycle at a time
  always @(posedge core_clk) begin
    cycle++;
    if (task_credit === 1'b1) credits_seen++;
    if (cl_ack === 1'b1) acks_seen++;
    if (ls_req_valid === 1'b1) begin
      requests_seen++;
      credit_due.push_back(cycle + CREDIT_DELAY);
      data_due.push_back(cycle + DATA_DELAY);
      data_address.push_back({ls_req_slot, ls_req_word});
    end
    if (rec_valid === 1'b1) begin
      records++;
      if ($isunknown(rec_data)) unknown_records++;
      record_list.push_back(rec_data);
      record_credit_due.push_back(cycle + RECORD_CREDIT_DELAY);
    end
    #(SKEW);
    ls_credit   = 1'b0;
    ls_rd_valid = 1'b0;
    ls_rd_data  = 'x;
    rec_credit  = 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      ls_credit = 1'b1;
    end
    if (data_due.size() > 0 && data_due[0] <= cycle) begin
      void'(data_due.pop_front());
      ls_rd_valid = 1'b1;
      ls_rd_data  = line_word(data_address.pop_front());
    end
    if (record_credit_due.size() > 0 && record_credit_due[0] <= cycle) begin
      void'(record_credit_due.pop_front());
      rec_credit = 1'b1;
    end
  end

  task automatic tick();
    @(posedge core_clk);
    #(SKEW);
  endtask

  task automatic send_task(input int index);
    tick();
    task_valid = 1'b1;
    task_data  = {4'd1, 8'(TASK_Y[index]), 9'(TASK_X0[index]), 7'(TASK_W[index]), 6'(TASK_Y[index] % 48)};
    tick();
    task_valid = 1'b0;
    task_data  = 'x;
  endtask

  initial begin
    int  waited;
    int  start_unknown;
    bit  fields_match;

    passed        = 0;
    failed        = 0;
    phase         = 0;
    known         = 1'b0;
    cycle         = 0;
    credits_seen  = 0;
    acks_seen     = 0;
    requests_seen = 0;
    records       = 0;
    unknown_records = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = 0.0;
      for (int p = 0; p < PHASES; p++) begin
        samples[i][p] = 0;
        unknown[i][p] = 0;
      end
    end

    // Start with every register X, the port idle and the data inputs X
    core_rst_n      = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 'x;
    task_valid      = 1'b0;
    task_data       = 'x;
    ls_credit       = 1'b0;
    ls_rd_valid     = 1'b0;
    ls_rd_data      = 'x;
    rec_credit      = 1'b0;
    cl_valid        = 1'b0;
    cl_addr         = 'x;
    cl_data         = 'x;
    cfg_cascade_len = 10'd0;
    cfg_sym_max     = 20'hfffff;
    $display("xprop: partition, core_rst_n low for %0d cycles", CORE_RESET_MIN);
    repeat (6) @(posedge core_clk);

    // Confirm that the run starts from X, else the window below proves nothing
    @(negedge core_clk);
    start_unknown = 0;
    for (int i = 0; i < OUTPUTS; i++)
      if ($isunknown({idle, cl_ack, rec_valid, ls_req_valid, task_credit} >> i & 1)) start_unknown++;
    check(start_unknown > 0, "starts_unknown", $sformatf("%0d of %0d control outputs X before the reset",
                                                         start_unknown, OUTPUTS));

    // Pulse the reset for its minimum length
    #(CORE_PERIOD / 2.0);
    core_rst_n = 1'b0;
    fork
      begin
        repeat (KNOWN_AFTER) @(posedge core_clk);
        known = 1'b1;
      end
    join_none
    #(CORE_RESET_MIN * CORE_PERIOD);
    core_rst_n = 1'b1;
    $display("xprop: reset released at %0.1f ns", $realtime);
    repeat (2) @(posedge core_clk);
    phase = 1;
    repeat (64) @(posedge core_clk);

    // Write one cascade entry and wait for its acknowledgement
    phase = 2;
    tick();
    cl_valid = 1'b1;
    cl_addr  = 9'd0;
    cl_data  = ENTRY_PASS;
    tick();
    cl_valid = 1'b0;
    cl_addr  = 'x;
    cl_data  = 'x;
    waited = 0;
    while (acks_seen == 0 && waited < 200) begin
      tick();
      waited++;
    end
    check(acks_seen == 1, "cl_ack", $sformatf("%0d acknowledgements after %0d cycles", acks_seen, waited));
    cfg_cascade_len = 10'd1;
    cfg_sym_max     = 20'd761;
    repeat (4) tick();

    // Send the tasks, each after the credit of the one before
    for (int t = 0; t < TASKS; t++) begin
      $display("xprop: task %0d (y %0d, x0 %0d, w %0d) at %0.1f ns", t, TASK_Y[t], TASK_X0[t], TASK_W[t], $realtime);
      send_task(t);
      waited = 0;
      while (credits_seen <= t && waited < TASK_TIMEOUT) begin
        tick();
        waited++;
      end
    end
    waited = 0;
    while ((records < TASKS || idle !== 1'b1) && waited < TASK_TIMEOUT) begin
      tick();
      waited++;
    end
    repeat (16) tick();
    $display("xprop: %0d requests, %0d credits, %0d records at %0.1f ns", requests_seen, credits_seen, records,
             $realtime);

    // Records carry the boxes that were sent
    fields_match = records == TASKS;
    for (int i = 0; i < records && i < TASKS; i++) begin
      if (record_list[i][63:36] !== {4'd1, 8'(TASK_Y[i]), 9'(TASK_X0[i]), 7'(TASK_W[i])}) fields_match = 1'b0;
      $display("xprop: record %016x", record_list[i]);
    end
    check(credits_seen == TASKS, "task_credit", $sformatf("%0d credits for %0d tasks", credits_seen, TASKS));
    check(requests_seen > 0, "ls_requests", $sformatf("%0d line-store requests", requests_seen));
    check(fields_match, "records", $sformatf("%0d records, expected %0d with the boxes sent", records, TASKS));
    check(unknown_records == 0, "records_known", $sformatf("%0d records with unknown bits", unknown_records));
    check(idle === 1'b1, "idle_at_end", $sformatf("idle is %b", idle));

    for (int i = 0; i < OUTPUTS; i++) begin
      int total_samples;
      int total_unknown;
      string detail;
      total_samples = 0;
      total_unknown = 0;
      detail = "";
      for (int p = 0; p < PHASES; p++) begin
        total_samples += samples[i][p];
        total_unknown += unknown[i][p];
        detail = {detail, $sformatf(" %s %0d/%0d", PHASE_NAMES[p], unknown[i][p], samples[i][p])};
      end
      check(total_unknown == 0 && samples[i][0] > 0 && samples[i][2] > 0, {"known_", OUTPUT_NAMES[i]},
            $sformatf("%0d unknown of %0d samples (X/samples:%s)", total_unknown, total_samples, detail));
    end

    $display("xprop: partition ends at %0.1f ns", $realtime);
    $display("CHECKS %0d", passed + failed);
    $display("BENCH DONE");
    $finish;
  end

endmodule
