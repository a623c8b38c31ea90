// Result merge

module result_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic [3:0]       rec_valid,
  input  logic [3:0][63:0] rec_data,
  output logic [3:0]       rec_credit,
  input  logic [3:0]       box_read,
  input  logic [3:0]       box_spoiled,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_data,

  output logic [31:0]      records
);

  localparam int ENGINES   = 4;
  localparam int IN_DEPTH  = 2;
  localparam int OUT_DEPTH = 4;
  localparam int BOX_DEPTH = 4;

  // Box flags

  // Each engine gives one record a box, in task order, after the line store
  // has granted the box's last read. A flag per box, queued at that grant,
  // tells whether a newer line overwrote rows that the engine still had to
  // read. Such a record is taken from its engine and never merged.
  logic [ENGINES-1:0]                     record_spoiled;

  for (genvar e = 0; e < ENGINES; e++) begin : g_flag
    logic [BOX_DEPTH-1:0] flags;
    logic [1:0]           flag_write;
    logic [1:0]           flag_read;
    logic [2:0]           flag_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flags      <= '0;
        flag_write <= '0;
        flag_read  <= '0;
        flag_count <= '0;
      end else begin
        if (box_read[e]) begin
          flags[flag_write] <= box_spoiled[e];
          flag_write        <= flag_write + 2'd1;
        end
        if (rec_valid[e]) begin
          flag_read <= flag_read + 2'd1;
        end
        flag_count <= flag_count + 3'(box_read[e]) - 3'(rec_valid[e]);
      end
    end

    assign record_spoiled[e] = flags[flag_read];

    flag_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (box_read[e] && !rec_valid[e]) |-> (flag_count != 3'(BOX_DEPTH)));

    record_has_flag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      rec_valid[e] |-> (flag_count != 3'd0));
  end

  // Engine FIFOs

  logic [ENGINES-1:0][IN_DEPTH-1:0][63:0] in_entry;
  logic [ENGINES-1:0][IN_DEPTH-1:0]       in_spoiled;
  logic [ENGINES-1:0]                     in_write;
  logic [ENGINES-1:0]                     in_read;
  logic [ENGINES-1:0][1:0]                in_count;
  logic [ENGINES-1:0]                     in_pop;
  logic [ENGINES-1:0][63:0]               in_head;
  logic [ENGINES-1:0]                     head_spoiled;

  for (genvar e = 0; e < ENGINES; e++) begin : g_in
    for (genvar i = 0; i < IN_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry;

      vd_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (rec_valid[e] && (in_write[e] == 1'(i))),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= rec_data[e];
        end
      end

      assign in_entry[e][i] = entry;

      // mark the record of a spoiled box
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          in_spoiled[e][i] <= 1'b0;
        end else if (rec_valid[e] && (in_write[e] == 1'(i))) begin
          in_spoiled[e][i] <= record_spoiled[e];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_write[e]   <= 1'b0;
        in_read[e]    <= 1'b0;
        in_count[e]   <= '0;
        rec_credit[e] <= 1'b0;
      end else begin
        if (rec_valid[e]) begin
          in_write[e] <= !in_write[e];
        end
        if (in_pop[e]) begin
          in_read[e] <= !in_read[e];
        end
        in_count[e]   <= in_count[e] + 2'(rec_valid[e]) - 2'(in_pop[e]);
        rec_credit[e] <= in_pop[e];
      end
    end

    assign in_head[e]      = in_entry[e][in_read[e]];
    assign head_spoiled[e] = in_spoiled[e][in_read[e]];

    record_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      rec_valid[e] |-> (in_count[e] != 2'(IN_DEPTH)));
  end

  // Round-robin into the merge register

  logic [1:0]  last_engine;
  logic [2:0]  out_count;
  logic        out_push;
  logic        out_take;
  logic        merge_valid;
  logic        merge_free;
  logic        merge_clk;
  logic [63:0] merge_data;
  logic [63:0] merge_next;

  assign out_push   = merge_valid && (out_count != 3'(OUT_DEPTH));
  assign merge_free = !merge_valid || out_push;

  always_comb begin
    in_pop = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      if (in_count[2'(last_engine + 2'(step))] != 2'd0) begin
        in_pop = '0;
        in_pop[2'(last_engine + 2'(step))] = 1'b1;
      end
    end
    if (!merge_free) begin
      in_pop = '0;
    end
  end

  always_comb begin
    merge_next = '0;
    for (int e = 0; e < ENGINES; e++) begin
      merge_next = merge_next | (in_pop[e] ? in_head[e] : 64'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_engine <= 2'd3;
      merge_valid <= 1'b0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (in_pop[e]) begin
          last_engine <= 2'(e);
        end
      end
      if (merge_free) begin
        merge_valid <= (in_pop & ~head_spoiled) != '0;
      end
    end
  end

  vd_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (in_pop != '0),
    .test_en (test_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_data <= '0;
    end else begin
      merge_data <= merge_next;
    end
  end

  // Output FIFO

  logic [OUT_DEPTH-1:0][63:0] out_entry;
  logic [OUT_DEPTH-1:0][63:0] out_next;
  logic [OUT_DEPTH-1:0]       out_load;
  logic [2:0]                 next_count;

  assign out_take   = res_valid && res_ready;
  assign next_count = out_count + 3'(out_push) - 3'(out_take);

  // Shift towards entry 0, which drives the port
  always_comb begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_load[i] = 1'b0;
      out_next[i] = merge_data;
      if (out_take) begin
        if (out_push && (out_count == 3'(i + 1))) begin
          out_load[i] = 1'b1;
        end else if ((i < OUT_DEPTH - 1) && (out_count > 3'(i + 1))) begin
          out_load[i] = 1'b1;
          out_next[i] = out_entry[(i + 1) % OUT_DEPTH];
        end
      end else if (out_push && (out_count == 3'(i))) begin
        out_load[i] = 1'b1;
      end
    end
  end

  // Clock each entry only when it loads. Its gate takes res_ready straight
  // from the port, so a testbench must change res_ready away from the rising
  // edge, as every bench does, or race the gate's latch in simulation.
  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
    logic        entry_clk;
    logic [63:0] entry;

    vd_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (out_load[i] || !rst_n),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= out_next[i];
      end
    end

    assign out_entry[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      res_valid <= 1'b0;
    end else begin
      out_count <= next_count;
      res_valid <= next_count != 3'd0;
    end
  end

  assign res_data = out_entry[0];

  // Count transfers one cycle late, away from the res_ready input
  logic taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= out_take;
    end
  end

  event_counter u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .event_valid (taken),
    .count       (records)
  );

endmodule
