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

  input  logic [3:0]       ls_req_valid,
  input  logic [3:0][5:0]  ls_req_slot,
  input  logic [3:0][5:0]  ls_req_word,
  output logic [3:0]       ls_credit,
  output logic [3:0]       ls_rd_valid,
  output logic [3:0][63:0] ls_rd_data,

  output logic [15:0]      line_done,
  output logic             line_done_valid
);

  localparam int ENGINES    = 4;
  localparam int BANKS      = 4;
  localparam int DEPTH      = 4;
  localparam int LINE_WORDS = 40;
  localparam int SLOTS      = 48;

  // Packer

  logic        row_start;
  logic        word_end;
  logic        row_open;
  logic [15:0] open_line;
  logic [5:0]  open_slot;
  logic [3:0]  line_group;
  logic [8:0]  line_base;
  logic [55:0] word_bytes;
  logic        write_valid;
  logic        write_last;
  logic [1:0]  write_bank;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [15:0] write_line;

  assign row_start = px_valid && (px_col == 9'd0);
  assign word_end  = px_valid && (px_col[2:0] == 3'd7);

  // track the row being packed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open  <= 1'b0;
      open_line <= '0;
    end else if (row_start) begin
      row_open  <= 1'b1;
      open_line <= px_line;
    end else if (row_close) begin
      row_open  <= 1'b0;
    end
  end

  line_slot u_open_slot (
    .line (open_line),
    .slot (open_slot)
  );

  // Derive the row's base address over two cycles. The first word ends
  // seven pixels after column 0, so the base is settled before it is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_group <= '0;
      line_base  <= '0;
    end else begin
      line_group <= open_slot[5:2];
      line_base  <= {line_group, 5'd0} + {2'd0, line_group, 3'd0};
    end
  end

  // Collect bytes 0 to 6 of the word with one compare a byte. A write
  // through a variable part-select reads as a shift by a negative offset in
  // the Yosys netlist, which Verilator gets wrong, and bytes 1 to 6 would
  // then be lost in the mutant runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_bytes <= '0;
    end else if (px_valid && !word_end) begin
      for (int i = 0; i < 7; i++) begin
        if (px_col[2:0] == 3'(i)) begin
          word_bytes[i * 8 +: 8] <= px_data;
        end
      end
    end
  end

  // write the word in the cycle after its eighth pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
      write_bank  <= '0;
      write_addr  <= '0;
      write_data  <= '0;
      write_line  <= '0;
    end else begin
      write_valid <= word_end;
      if (word_end) begin
        write_last <= (px_col[8:3] == 6'(LINE_WORDS - 1));
        write_bank <= open_slot[1:0];
        write_addr <= line_base + 9'(px_col[8:3]);
        write_data <= {px_data, word_bytes};
        write_line <= open_line;
      end
    end
  end

  // mark a line done at its last word or when its row closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done       <= '0;
      line_done_valid <= 1'b0;
    end else if (row_open && (row_start || row_close)) begin
      line_done       <= open_line;
      line_done_valid <= 1'b1;
    end else if (write_valid && write_last) begin
      line_done       <= write_line;
      line_done_valid <= 1'b1;
    end
  end

  // Request FIFOs at the spine edge

  logic [ENGINES-1:0][BANKS-1:0]       request_bank;
  logic [ENGINES-1:0][8:0]             request_addr;
  logic [ENGINES-1:0][DEPTH-1:0][12:0] fifo_entry;
  logic [ENGINES-1:0][1:0]             fifo_write;
  logic [ENGINES-1:0][DEPTH-1:0]       fifo_read;
  logic [ENGINES-1:0][2:0]             fifo_count;
  logic [ENGINES-1:0]                  fifo_ready;
  logic [ENGINES-1:0]                  fifo_pop;
  logic [ENGINES-1:0][BANKS-1:0]       head_bank;
  logic [ENGINES-1:0][8:0]             head_addr;

  for (genvar e = 0; e < ENGINES; e++) begin : g_fifo
    logic [3:0] row_group;

    // turn slot and word into a one-hot bank and an address
    assign row_group       = ls_req_slot[e][5:2];
    assign request_bank[e] = 4'b0001 << ls_req_slot[e][1:0];
    assign request_addr[e] = {row_group, 5'd0} + {2'd0, row_group, 3'd0} + 9'(ls_req_word[e]);

    // Queue the request. A pop only turns the read pointer, which keeps the
    // grant off the data path.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_entry[e] <= '0;
        fifo_write[e] <= '0;
        fifo_read[e]  <= DEPTH'(1);
        fifo_count[e] <= '0;
        fifo_ready[e] <= 1'b0;
      end else begin
        if (ls_req_valid[e]) begin
          fifo_entry[e][fifo_write[e]] <= {request_bank[e], request_addr[e]};
          fifo_write[e]                <= fifo_write[e] + 2'd1;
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
      head_bank[e] = '0;
      head_addr[e] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_bank[e] = head_bank[e] | (fifo_read[e][i] ? fifo_entry[e][i][12:9] : 4'd0);
        head_addr[e] = head_addr[e] | (fifo_read[e][i] ? fifo_entry[e][i][8:0] : 9'd0);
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

  // move the served engine to the back of the rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < ENGINES; e++) begin
          for (int other = 0; other < ENGINES; other++) begin
            ahead[b][e][other] <= comes_first(other, e, ENGINES - 1);
          end
        end
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int served = 0; served < ENGINES; served++) begin
          if (bank_grant[b][served]) begin
            for (int e = 0; e < ENGINES; e++) begin
              for (int other = 0; other < ENGINES; other++) begin
                ahead[b][e][other] <= comes_first(other, e, served);
              end
            end
          end
        end
      end
    end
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
  logic [BANKS-1:0][1:0]         grant_engine;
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
      grant_engine <= '0;
      data_valid   <= '0;
      data_engine  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        grant_valid[b]  <= bank_grant[b] != '0;
        grant_engine[b] <= 2'd0;
        for (int e = 0; e < ENGINES; e++) begin
          if (bank_grant[b][e]) begin
            grant_engine[b] <= 2'(e);
          end
        end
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
