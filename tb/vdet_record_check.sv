// Result port receiver and record scoreboard

`timescale 1ns/1ps

module vdet_record_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data
);

  localparam int          MAX_RECORDS = 4096;
  localparam logic [63:0] EMPTY       = '1;
  localparam real         SKEW        = 1.0;

  // res_ready patterns
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  // how the expected record is derived from the model's
  localparam int AS_MODEL   = 0;
  localparam int STAGE_PASS = 1;

  logic [63:0] expected [MAX_RECORDS];
  int          expected_count;
  int          order_in_frame [MAX_RECORDS];
  int          case_sym_max;

  int          plan_case_frame [16];
  int          plan_variant [16];
  int          plan_sym_max [16];
  int          plan_number [16];
  int          seen_in [16][MAX_RECORDS];
  int          plans;
  int          frame_records [16];

  int          errors;
  bit          armed;
  int          ready_mode;
  int          ready_percent;
  int          transfers;
  int          checked;
  realtime     transfer_time [$];
  int          idle_cycles;
  int          reset_cycles;
  int          since_reset;
  bit          held;
  logic [63:0] held_data;
  logic [31:0] random_state;

  initial begin
    expected_count = 0;
    case_sym_max   = 0;
    plans          = 0;
    errors         = 0;
    armed          = 1'b0;
    ready_mode     = READY_HIGH;
    ready_percent  = 100;
    transfers      = 0;
    checked        = 0;
    idle_cycles    = 0;
    reset_cycles   = 0;
    since_reset    = 0;
    held           = 1'b0;
    held_data      = '0;
    random_state   = 32'h6a09_e667;
    res_ready      = 1'b0;
    for (int d = 0; d < 16; d++) begin
      plan_case_frame[d] = -1;
      plan_variant[d]    = AS_MODEL;
      plan_sym_max[d]    = 0;
      plan_number[d]     = 0;
      frame_records[d]   = 0;
      for (int i = 0; i < MAX_RECORDS; i++) seen_in[d][i] = 0;
    end
  end

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  task automatic seed(input int value);
    random_state = 32'h6a09_e667 ^ value;
    if (random_state == 0) random_state = 1;
  endtask

  task automatic report(input string text);
    errors++;
    if (errors <= 30) $display("vdet_tb: error: %s at %0.3f ns", text, $realtime);
  endtask

  function automatic string fields(input logic [63:0] record);
    return $sformatf("frame %0d y %0d x0 %0d w %0d vehicle %0d pass %0d stages %0d axis %0d k %0d score %0d",
                     record[63:60], record[59:52], record[51:43], record[42:36], record[35], record[34],
                     record[33:28], record[27:23], record[22:20], record[19:0]);
  endfunction

  task automatic load(input string path);
    int count [16];
    for (int i = 0; i < MAX_RECORDS; i++) expected[i] = EMPTY;
    $readmemh(path, expected);
    expected_count = 0;
    while (expected_count < MAX_RECORDS && expected[expected_count] != EMPTY) expected_count++;

    // number the boxes of each frame in proposal order
    for (int f = 0; f < 16; f++) count[f] = 0;
    for (int i = 0; i < expected_count; i++) begin
      order_in_frame[i] = count[expected[i][63:60]];
      count[expected[i][63:60]]++;
    end
  endtask

  // records carry the frame number mod 16, as the model's do
  function automatic bit in_frame(input int index, input int case_frame);
    return int'(expected[index][63:60]) == case_frame % 16;
  endfunction

  // bind a frame number of the design to a frame of the case
  task automatic start_frame(input int frame, input int case_frame, input int variant, input int sym_max);
    frame = frame % 16;
    plan_case_frame[frame] = case_frame;
    plan_variant[frame]    = variant;
    plan_sym_max[frame]    = sym_max;
    frame_records[frame]   = 0;
    plans++;
    plan_number[frame] = plans;
  endtask

  function automatic bit seen(input int frame, input int index);
    return seen_in[frame][index] == plan_number[frame];
  endfunction

  function automatic logic [63:0] expected_record(input int index, input int frame);
    logic [63:0] record;
    record = expected[index];
    if (plan_variant[frame] == STAGE_PASS) begin
      record[34]    = 1'b1;
      record[33:28] = 6'd1;
    end
    if (plan_variant[frame] != AS_MODEL || plan_sym_max[frame] != case_sym_max)
      record[35] = record[34] && (int'(record[19:0]) <= plan_sym_max[frame]);
    record[63:60] = 4'(frame);
    return record;
  endfunction

  // match a record by frame, y, x0 and w and compare every field
  task automatic take(input logic [63:0] record);
    int frame;
    int case_frame;
    int index;
    logic [63:0] want;

    frame      = int'(record[63:60]);
    case_frame = plan_case_frame[frame];
    index      = -1;
    if (case_frame < 0) begin
      report($sformatf("record of a frame that was never streamed: %s", fields(record)));
      return;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (in_frame(i, case_frame) && expected[i][59:36] == record[59:36]) index = i;
    end
    if (index < 0) begin
      report($sformatf("record of a box the model never proposed: %s", fields(record)));
      return;
    end
    want = expected_record(index, frame);
    if (record !== want) begin
      report($sformatf("record differs from the model\n  got  %s\n  want %s", fields(record), fields(want)));
    end
    if (seen(frame, index)) report($sformatf("second record of one box: %s", fields(record)));
    seen_in[frame][index] = plan_number[frame];
    frame_records[frame]++;
    checked++;
  endtask

  // drive res_ready just after each rise
  always @(posedge clk) begin
    #(SKEW);
    case (ready_mode)
      READY_LOW:  res_ready = 1'b0;
      READY_HIGH: res_ready = 1'b1;
      default:    res_ready = random_below(100) < ready_percent;
    endcase
  end

  // watch the port and take every transfer
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      since_reset = 0;
    end else begin
      if (reset_cycles > 0) begin
        transfers = 0;
        transfer_time.delete();
      end
      reset_cycles = 0;
      if (since_reset < 1000000) since_reset++;
    end

    if (armed) begin
      if ($isunknown(res_valid)) begin
        report("res_valid is unknown");
      end else if (res_valid) begin
        idle_cycles = 0;
        if ($isunknown(res_data)) report("res_data is unknown while res_valid is high");
        if (held && res_data !== held_data)
          report($sformatf("res_data changed while offered: %s", fields(res_data)));
        if (reset_cycles >= 8) report("res_valid is high in core reset");
        if (res_ready) begin
          held = 1'b0;
          transfers++;
          transfer_time.push_back($realtime);
          take(res_data);
        end else begin
          held      = 1'b1;
          held_data = res_data;
        end
      end else begin
        if (held && rst_n && since_reset > 4) report("res_valid fell without a transfer");
        held = 1'b0;
        if (idle_cycles < 1000000) idle_cycles++;
      end
    end
  end

  // wait until the port has been quiet for a number of cycles
  task automatic wait_quiet(input int cycles, input int timeout);
    int waited;
    waited = 0;
    while (idle_cycles < cycles) begin
      @(posedge clk);
      if (++waited > timeout) begin
        report($sformatf("result port still busy after %0d cycles", timeout));
        return;
      end
    end
  endtask

  function automatic int transfers_until(input realtime limit);
    int count;
    count = 0;
    foreach (transfer_time[i]) if (transfer_time[i] <= limit) count++;
    return count;
  endfunction

  function automatic realtime time_of(input int index);
    return transfer_time[index];
  endfunction

  // boxes of a case frame whose shadow row lies in a range
  function automatic int boxes_in_rows(input int case_frame, input int first_row, input int last_row);
    int count;
    count = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (in_frame(i, case_frame) && int'(expected[i][59:52]) >= first_row &&
          int'(expected[i][59:52]) <= last_row) count++;
    end
    return count;
  endfunction

  // shadow row of the n-th box of a case frame, or -1
  function automatic int box_row(input int case_frame, input int order);
    for (int i = 0; i < expected_count; i++) begin
      if (in_frame(i, case_frame) && order_in_frame[i] == order) return int'(expected[i][59:52]);
    end
    return -1;
  endfunction

  function automatic int box_column(input int case_frame, input int order);
    for (int i = 0; i < expected_count; i++) begin
      if (in_frame(i, case_frame) && order_in_frame[i] == order)
        return int'(expected[i][51:43]) + int'(expected[i][42:36]) - 1;
    end
    return -1;
  endfunction

  // require the boxes of a frame that pass the filter from first_row on, and forbid those that fail it
  task automatic judge(input int frame, input int first_row, input int last_row, input int first_count,
                       input bit required);
    int case_frame;
    int missing;
    int extra;
    bit wanted;
    frame      = frame % 16;
    case_frame = plan_case_frame[frame];
    missing    = 0;
    extra      = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (in_frame(i, case_frame)) begin
        wanted = int'(expected[i][59:52]) <= last_row && order_in_frame[i] < first_count;
        if (wanted && required && int'(expected[i][59:52]) >= first_row && !seen(frame, i)) begin
          missing++;
          report($sformatf("no record for %s", fields(expected_record(i, frame))));
        end
        if (!wanted && seen(frame, i)) begin
          extra++;
          report($sformatf("record of a box that must not be verified: %s", fields(expected_record(i, frame))));
        end
      end
    end
    $display("vdet_tb: frame %0d (case frame %0d): %0d records, %0d missing, %0d unexpected",
             frame, case_frame, frame_records[frame], missing, extra);
  endtask

  // one process judges every frame, which keeps the simulator from copying the loop into each caller
  bit judge_pending;
  int judge_frame;
  int judge_first_row;
  int judge_last_row;
  int judge_first_count;
  bit judge_required;

  initial begin
    judge_pending = 1'b0;
    forever begin
      wait (judge_pending);
      judge(judge_frame, judge_first_row, judge_last_row, judge_first_count, judge_required);
      judge_pending = 1'b0;
    end
  end

  task automatic expect_boxes(input int frame, input int last_row, input int first_count, input bit required,
                              input int first_row = 0);
    judge_frame       = frame;
    judge_first_row   = first_row;
    judge_last_row    = last_row;
    judge_first_count = first_count;
    judge_required    = required;
    judge_pending     = 1'b1;
    wait (!judge_pending);
  endtask

  task automatic expect_rows(input int frame, input int last_row);
    expect_boxes(frame, last_row, MAX_RECORDS, 1'b1);
  endtask

  task automatic expect_first(input int frame, input int count);
    expect_boxes(frame, 255, count, 1'b1);
  endtask

  task automatic expect_any(input int frame, input int last_row);
    expect_boxes(frame, last_row, MAX_RECORDS, 1'b0);
  endtask

  // every box from a shadow row on, any before it
  task automatic expect_from(input int frame, input int first_row);
    expect_boxes(frame, 255, MAX_RECORDS, 1'b1, first_row);
  endtask

endmodule
