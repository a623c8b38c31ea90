// Line store

module line_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             px_valid,
  input  logic [7:0]       px_data,
  input  logic [8:0]       px_col,
  input  logic [15:0]      px_line,
  input  logic             row_close,

  input  logic [3:0]       task_valid,
  input  logic [5:0]       task_top,
  input  logic [5:0]       task_slot,
  input  logic [8:0]       task_x0,
  input  logic [6:0]       task_w,

  input  logic [3:0]       ls_req_valid,
  input  logic [3:0][5:0]  ls_req_slot,
  input  logic [3:0][5:0]  ls_req_word,
  output logic [3:0]       ls_credit,
  output logic [3:0]       ls_rd_valid,
  output logic [3:0][63:0] ls_rd_data,
  output logic [3:0]       box_read,
  output logic [3:0]       box_spoiled,

  output logic [15:0]      line_done,
  output logic             line_done_valid
);

  localparam int ENGINES    = 4;
  localparam int BANKS      = 4;
  localparam int DEPTH      = 4;
  localparam int LINE_WORDS = 40;
  localparam int SLOTS      = 48;
  localparam int PATCH_ROWS = 32;

  // Packer

  logic        row_start;
  logic        word_end;
  logic        row_open;
  logic [15:0] open_line;
  logic [1:0]  open_bank;
  logic [5:0]  open_slot;
  logic [5:0]  start_slot;
  logic [3:0]  start_group;
  logic [8:0]  line_base;
  logic        start_clk;
  logic        write_clk;
  logic        done_load;
  logic        done_clk;
  logic [55:0] word_bytes;
  logic        write_valid;
  logic        write_last;
  logic [1:0]  write_bank;
  logic [5:0]  write_slot;
  logic [5:0]  write_word;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [15:0] write_line;

  assign row_start = px_valid && (px_col == 9'd0);
  assign word_end  = px_valid && (px_col[2:0] == 3'd7);

  // track the row being packed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open <= 1'b0;
    end else if (row_start) begin
      row_open <= 1'b1;
    end else if (row_close) begin
      row_open <= 1'b0;
    end
  end

  // take the row's line, bank and base address at its first pixel
  line_slot u_start_slot (
    .line (px_line),
    .slot (start_slot)
  );

  assign start_group = start_slot[5:2];

  vd_clock_gate u_start_gate (
    .clk     (clk),
    .en      (row_start || !rst_n),
    .test_en (test_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_line <= '0;
      open_bank <= '0;
      open_slot <= '0;
      line_base <= '0;
    end else begin
      open_line <= px_line;
      open_bank <= start_slot[1:0];
      open_slot <= start_slot;
      line_base <= {start_group, 5'd0} + {2'd0, start_group, 3'd0};
    end
  end

  // collect bytes 0 to 6 of the word, one gate a byte
  for (genvar i = 0; i < 7; i++) begin : g_byte
    logic       byte_clk;
    logic [7:0] data_byte;

    vd_clock_gate u_gate (
      .clk     (clk),
      .en      (px_valid && (px_col[2:0] == 3'(i)) || !rst_n),
      .test_en (test_en),
      .gclk    (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_byte <= '0;
      end else begin
        data_byte <= px_data;
      end
    end

    assign word_bytes[i * 8 +: 8] = data_byte;
  end

  // write the word in the cycle after its eighth pixel
  vd_clock_gate u_write_gate (
    .clk     (clk),
    .en      (word_end || !rst_n),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_end;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
      write_bank <= '0;
      write_slot <= '0;
      write_word <= '0;
      write_addr <= '0;
      write_data <= '0;
      write_line <= '0;
    end else begin
      write_last <= (px_col[8:3] == 6'(LINE_WORDS - 1));
      write_bank <= open_bank;
      write_slot <= open_slot;
      write_word <= px_col[8:3];
      write_addr <= line_base + 9'(px_col[8:3]);
      write_data <= {px_data, word_bytes};
      write_line <= open_line;
    end
  end

  // mark a line done at its last word or when its row closes
  assign done_load = (row_open && (row_start || row_close)) || (write_valid && write_last);

  vd_clock_gate u_done_gate (
    .clk     (clk),
    .en      (done_load || !rst_n),
    .test_en (test_en),
    .gclk    (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done <= '0;
    end else begin
      line_done <= (row_open && (row_start || row_close)) ? open_line : write_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done_valid <= 1'b0;
    end else if (done_load) begin
      line_done_valid <= 1'b1;
    end
  end

  // Request FIFOs at the spine edge

  logic [ENGINES-1:0][BANKS-1:0]       request_bank;
  logic [ENGINES-1:0][8:0]             request_addr;
  logic [ENGINES-1:0][DEPTH-1:0][16:0] fifo_entry;
  logic [ENGINES-1:0][1:0]             fifo_write;
  logic [ENGINES-1:0][DEPTH-1:0]       fifo_read;
  logic [ENGINES-1:0][2:0]             fifo_count;
  logic [ENGINES-1:0]                  fifo_ready;
  logic [ENGINES-1:0]                  fifo_pop;
  logic [ENGINES-1:0][BANKS-1:0]       head_bank;
  logic [ENGINES-1:0][8:0]             head_addr;
  logic [ENGINES-1:0][3:0]             head_group;

  for (genvar e = 0; e < ENGINES; e++) begin : g_fifo
    logic [3:0] row_group;

    // turn slot and word into a one-hot bank and an address
    assign row_group       = ls_req_slot[e][5:2];
    assign request_bank[e] = 4'b0001 << ls_req_slot[e][1:0];
    assign request_addr[e] = {row_group, 5'd0} + {2'd0, row_group, 3'd0} + 9'(ls_req_word[e]);

    // Queue the request into the entry at the write pointer, each entry
    // behind its own gate. A pop only turns the read pointer, which keeps
    // the grant off the data path.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [16:0] entry;

      vd_clock_gate u_gate (
        .clk     (clk),
        .en      (ls_req_valid[e] && (fifo_write[e] == 2'(i)) || !rst_n),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= {row_group, request_bank[e], request_addr[e]};
        end
      end

      assign fifo_entry[e][i] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_write[e] <= '0;
        fifo_read[e]  <= DEPTH'(1);
        fifo_count[e] <= '0;
        fifo_ready[e] <= 1'b0;
      end else begin
        if (ls_req_valid[e]) begin
          fifo_write[e] <= fifo_write[e] + 2'd1;
        end
        if (fifo_pop[e]) begin
          fifo_read[e] <= {fifo_read[e][DEPTH-2:0], fifo_read[e][DEPTH-1]};
        end
        if (ls_req_valid[e] && !fifo_pop[e]) begin
          fifo_count[e] <= fifo_count[e] + 3'd1;
        end else if (!ls_req_valid[e] && fifo_pop[e]) begin
          fifo_count[e] <= fifo_count[e] - 3'd1;
        end
        fifo_ready[e] <= ls_req_valid[e] || (fifo_count[e] > 3'd1) || ((fifo_count[e] == 3'd1) && !fifo_pop[e]);
      end
    end

    // select the head with the one-hot read pointer
    always_comb begin
      head_bank[e]  = '0;
      head_addr[e]  = '0;
      head_group[e] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_bank[e]  = head_bank[e] | (fifo_read[e][i] ? fifo_entry[e][i][12:9] : 4'd0);
        head_addr[e]  = head_addr[e] | (fifo_read[e][i] ? fifo_entry[e][i][8:0] : 9'd0);
        head_group[e] = head_group[e] | (fifo_read[e][i] ? fifo_entry[e][i][16:13] : 4'd0);
      end
    end

    // return a credit as each request leaves
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ls_credit[e] <= 1'b0;
      end else begin
        ls_credit[e] <= fifo_pop[e];
      end
    end
  end

  // Read guards

  // From its task until the grant of its last read, an engine reads the rows
  // of one box in line order, so the slots from its last granted row to the
  // shadow row are still to be read. Every word is written. A word written
  // into the box's columns of such a slot spoils the box, which the result
  // merge then removes and the dispatcher counts as stale.
  logic [ENGINES-1:0]      guard_active;
  logic [ENGINES-1:0][5:0] guard_next;
  logic [ENGINES-1:0][5:0] guard_last;
  logic [ENGINES-1:0][5:0] guard_first_word;
  logic [ENGINES-1:0][5:0] guard_last_word;
  logic [ENGINES-1:0][9:0] reads_left;
  logic [ENGINES-1:0]      guard_spoiled;
  logic [ENGINES-1:0][5:0] granted_slot;
  logic [ENGINES-1:0]      guard_hit;
  logic [ENGINES-1:0]      last_read;

  // count slots from first to second around the ring of 48
  function automatic logic [5:0] slot_distance(input logic [5:0] first, input logic [5:0] second);
    return (second >= first) ? second - first : second + 6'(SLOTS) - first;
  endfunction

  // find the words of a box, as its engine reads them
  logic [3:0] task_span;

  assign task_span = 4'(({4'd0, task_x0[2:0]} + task_w - 7'd1) >> 3);

  for (genvar e = 0; e < ENGINES; e++) begin : g_guard
    logic [1:0] granted_bank;

    always_comb begin
      granted_bank = 2'd0;
      for (int b = 0; b < BANKS; b++) begin
        granted_bank = granted_bank | (head_bank[e][b] ? 2'(b) : 2'd0);
      end
    end

    assign granted_slot[e] = {head_group[e], granted_bank};
    assign last_read[e]    = fifo_pop[e] && (reads_left[e] == 10'd1);

    // compare each written word with the part of the box still to be read
    assign guard_hit[e] = guard_active[e] && write_valid
                       && (slot_distance(guard_next[e], write_slot) <= slot_distance(guard_next[e], guard_last[e]))
                       && (write_word >= guard_first_word[e]) && (write_word <= guard_last_word[e]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        guard_active[e]     <= 1'b0;
        guard_next[e]       <= '0;
        guard_last[e]       <= '0;
        guard_first_word[e] <= '0;
        guard_last_word[e]  <= '0;
        reads_left[e]       <= '0;
        guard_spoiled[e]    <= 1'b0;
      end else if (task_valid[e]) begin
        guard_active[e]     <= 1'b1;
        guard_next[e]       <= task_top;
        guard_last[e]       <= task_slot;
        guard_first_word[e] <= task_x0[8:3];
        guard_last_word[e]  <= task_x0[8:3] + {2'd0, task_span};
        reads_left[e]       <= 10'(PATCH_ROWS) * ({6'd0, task_span} + 10'd1);
        guard_spoiled[e]    <= 1'b0;
      end else begin
        if (last_read[e]) begin
          guard_active[e] <= 1'b0;
        end
        if (fifo_pop[e]) begin
          guard_next[e] <= granted_slot[e];
          reads_left[e] <= reads_left[e] - 10'd1;
        end
        if (guard_hit[e]) begin
          guard_spoiled[e] <= 1'b1;
        end
      end
    end

    // report each box once its last read is granted
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        box_read[e]    <= 1'b0;
        box_spoiled[e] <= 1'b0;
      end else begin
        box_read[e]    <= last_read[e];
        box_spoiled[e] <= last_read[e] && (guard_spoiled[e] || guard_hit[e]);
      end
    end

    // Checks

    read_in_guard: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      fifo_pop[e]
        |-> guard_active[e]
         && (slot_distance(guard_next[e], granted_slot[e]) <= slot_distance(guard_next[e], guard_last[e])));

    box_read_before_task: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      task_valid[e] |-> !guard_active[e]);
  end

  // Bank arbiters

  logic [BANKS-1:0]              write_hit;
  logic [BANKS-1:0][ENGINES-1:0] bank_want;
  logic [BANKS-1:0][ENGINES-1:0] bank_grant;
  logic [BANKS-1:0][ENGINES-1:0][ENGINES-1:0] ahead;
  logic [BANKS-1:0]              bank_en;
  logic [BANKS-1:0][8:0]         bank_addr;
  logic [BANKS-1:0][63:0]        bank_rdata;

  // tell whether engine first comes before engine second in the rotation after last
  function automatic logic comes_first(input int first, input int second, input int last);
    return 2'(first - last - 1) < 2'(second - last - 1);
  endfunction

  // Grant the write first, then the wanting engine that has no wanting
  // engine ahead of it. The order is held in registers to keep the rotation
  // off the path to the bank pins.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_hit[b] = write_valid && (write_bank == 2'(b));
      for (int e = 0; e < ENGINES; e++) begin
        bank_want[b][e] = fifo_ready[e] && head_bank[e][b];
      end
      for (int e = 0; e < ENGINES; e++) begin
        bank_grant[b][e] = !write_hit[b] && bank_want[b][e] && ((bank_want[b] & ahead[b][e]) == '0);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      fifo_pop[e] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        fifo_pop[e] = fifo_pop[e] | bank_grant[b][e];
      end
    end
  end

  // drive the bank pins straight from the FIFO heads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_en[b]   = write_hit[b] || (bank_grant[b] != '0);
      bank_addr[b] = write_hit[b] ? write_addr : 9'd0;
      for (int e = 0; e < ENGINES; e++) begin
        bank_addr[b] = bank_addr[b] | (bank_grant[b][e] ? head_addr[e] : 9'd0);
      end
    end
  end

  // give the rotation out of reset, engine 0 first
  function automatic logic [ENGINES-1:0][ENGINES-1:0] reset_order();
    for (int e = 0; e < ENGINES; e++) begin
      for (int other = 0; other < ENGINES; other++) begin
        reset_order[e][other] = comes_first(other, e, ENGINES - 1);
      end
    end
  endfunction

  // Move the served engine to the back of the rotation and note it for the
  // read crossbar. Both load only on a grant, so the engine holds between
  // grants where it used to return to 0; data_valid masks it there. The
  // order is kept as its difference from the reset order, so that a flop
  // behind the closed gate that starts at 0 already holds a valid order in a
  // simulation whose reset has no edge.
  logic [BANKS-1:0][1:0] grant_engine;

  for (genvar b = 0; b < BANKS; b++) begin : g_order
    logic                            order_clk;
    logic [ENGINES-1:0][ENGINES-1:0] ahead_next;
    logic [1:0]                      served_engine;
    logic [ENGINES-1:0][ENGINES-1:0] order;
    logic [1:0]                      engine;

    always_comb begin
      ahead_next    = '0;
      served_engine = 2'd0;
      for (int served = 0; served < ENGINES; served++) begin
        if (bank_grant[b][served]) begin
          served_engine = served_engine | 2'(served);
          for (int e = 0; e < ENGINES; e++) begin
            for (int other = 0; other < ENGINES; other++) begin
              ahead_next[e][other] = ahead_next[e][other] | comes_first(other, e, served);
            end
          end
        end
      end
    end

    // Open on any wanting engine, because the rotation always grants one of
    // them. This keeps the order comparison out of the enable.
    vd_clock_gate u_gate (
      .clk     (clk),
      .en      (!write_hit[b] && (bank_want[b] != '0) || !rst_n),
      .test_en (test_en),
      .gclk    (order_clk)
    );

    always_ff @(posedge order_clk or negedge rst_n) begin
      if (!rst_n) begin
        order  <= '0;
        engine <= 2'd0;
      end else begin
        order  <= ahead_next ^ reset_order();
        engine <= served_engine;
      end
    end

    assign ahead[b]        = order ^ reset_order();
    assign grant_engine[b] = engine;
  end

  // Banks

  vd_sram_1p_512x64 u_bank0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (write_hit[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  vd_sram_1p_512x64 u_bank1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (write_hit[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  vd_sram_1p_512x64 u_bank2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (write_hit[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  vd_sram_1p_512x64 u_bank3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (write_hit[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  // Read crossbar

  logic [BANKS-1:0]              grant_valid;
  logic [BANKS-1:0]              data_valid;
  logic [BANKS-1:0][1:0]         data_engine;
  logic [ENGINES-1:0][BANKS-1:0] data_match;
  logic [ENGINES-1:0]            cross_load;
  logic [ENGINES-1:0][63:0]      cross_next;
  logic [ENGINES-1:0]            cross_valid;

  // follow each grant until its data leaves the wrapper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid  <= '0;
      data_valid   <= '0;
      data_engine  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        grant_valid[b] <= bank_grant[b] != '0;
      end
      data_valid  <= grant_valid;
      data_engine <= grant_engine;
    end
  end

  // select the bank that holds each engine's word
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      cross_next[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        data_match[e][b] = data_valid[b] && (data_engine[b] == 2'(e));
        cross_next[e]    = cross_next[e] | (data_match[e][b] ? bank_rdata[b] : 64'd0);
      end
      cross_load[e] = data_match[e] != '0;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    logic        cross_clk;
    logic        return_clk;
    logic [63:0] cross_data;
    logic [63:0] return_data;

    vd_clock_gate u_cross_gate (
      .clk     (clk),
      .en      (cross_load[e]),
      .test_en (test_en),
      .gclk    (cross_clk)
    );

    vd_clock_gate u_return_gate (
      .clk     (clk),
      .en      (cross_valid[e]),
      .test_en (test_en),
      .gclk    (return_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cross_valid[e] <= 1'b0;
        ls_rd_valid[e] <= 1'b0;
      end else begin
        cross_valid[e] <= cross_load[e];
        ls_rd_valid[e] <= cross_valid[e];
      end
    end

    // crossbar output register
    always_ff @(posedge cross_clk or negedge rst_n) begin
      if (!rst_n) begin
        cross_data <= '0;
      end else begin
        cross_data <= cross_next[e];
      end
    end

    // return register on the wire to the engine
    always_ff @(posedge return_clk or negedge rst_n) begin
      if (!rst_n) begin
        return_data <= '0;
      end else begin
        return_data <= cross_data;
      end
    end

    assign ls_rd_data[e] = return_data;

    // Checks

    request_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ls_req_valid[e] |-> (ls_req_slot[e] < 6'(SLOTS)) && (ls_req_word[e] < 6'(LINE_WORDS)));

    fifo_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (ls_req_valid[e] && !fifo_pop[e]) |-> (fifo_count[e] < 3'(DEPTH)));

    uncontended_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ($past(ls_req_valid[e] && (fifo_count[e] == 3'd0), 5) && $past(fifo_pop[e], 4)) |-> ls_rd_valid[e]);

    grant_returns: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ls_rd_valid[e] == $past(fifo_pop[e], 4));
  end

endmodule
