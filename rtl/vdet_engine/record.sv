// Record assembly and FIFO

module record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        box_push,
  input  logic [27:0] box_info,
  input  logic        sweep_done,
  input  logic [4:0]  sweep_axis,
  input  logic [2:0]  sweep_half_width,
  input  logic [19:0] sweep_score,
  input  logic        cascade_done,
  input  logic        cascade_pass,
  input  logic [5:0]  cascade_stages,
  input  logic [19:0] sym_max,
  input  logic        rec_credit,
  output logic        rec_send,
  output logic [63:0] rec_head,
  output logic [1:0]  boxes_held,
  output logic [1:0]  records_buffered
);

  // boxes held, oldest first

  logic [27:0] box_queue [3];
  logic [1:0]  box_wr_ptr;
  logic [1:0]  box_rd_ptr;
  logic        build;

  // queue each accepted box
  for (genvar e = 0; e < 3; e++) begin : g_box
    logic entry_clk;

    vd_clock_gate u_gate (
      .clk     (clk),
      .en      (box_push && (box_wr_ptr == 2'(e)) || !rst_n),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [27:0] entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= box_info;
      end
    end

    assign box_queue[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_wr_ptr <= '0;
      box_rd_ptr <= '0;
      boxes_held <= '0;
    end else begin
      if (box_push) begin
        box_wr_ptr <= (box_wr_ptr == 2'd2) ? 2'd0 : box_wr_ptr + 2'd1;
      end
      if (build) begin
        box_rd_ptr <= (box_rd_ptr == 2'd2) ? 2'd0 : box_rd_ptr + 2'd1;
      end
      boxes_held <= boxes_held + 2'(box_push) - 2'(build);
    end
  end

  // Sweep and cascade of one box may finish in either order, and either can
  // run up to two boxes ahead of the other, so each keeps two results.

  logic [28:0] sweep_queue [2];
  logic        sweep_wr_ptr;
  logic        sweep_rd_ptr;
  logic [1:0]  sweep_count;
  logic        symmetric;

  assign symmetric = sweep_score <= sym_max;

  // queue sweep results
  for (genvar e = 0; e < 2; e++) begin : g_sweep
    logic entry_clk;

    vd_clock_gate u_gate (
      .clk     (clk),
      .en      (sweep_done && (sweep_wr_ptr == 1'(e)) || !rst_n),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [28:0] entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {symmetric, sweep_axis, sweep_half_width, sweep_score};
      end
    end

    assign sweep_queue[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_wr_ptr <= 1'b0;
      sweep_rd_ptr <= 1'b0;
      sweep_count <= '0;
    end else begin
      if (sweep_done) begin
        sweep_wr_ptr <= ~sweep_wr_ptr;
      end
      if (build) begin
        sweep_rd_ptr <= ~sweep_rd_ptr;
      end
      sweep_count <= sweep_count + 2'(sweep_done) - 2'(build);
    end
  end

  logic [6:0] cascade_queue [2];
  logic       cascade_wr_ptr;
  logic       cascade_rd_ptr;
  logic [1:0] cascade_count;

  // queue cascade results
  for (genvar e = 0; e < 2; e++) begin : g_cascade
    logic entry_clk;

    vd_clock_gate u_gate (
      .clk     (clk),
      .en      (cascade_done && (cascade_wr_ptr == 1'(e)) || !rst_n),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [6:0] entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {cascade_pass, cascade_stages};
      end
    end

    assign cascade_queue[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cascade_wr_ptr <= 1'b0;
      cascade_rd_ptr <= 1'b0;
      cascade_count <= '0;
    end else begin
      if (cascade_done) begin
        cascade_wr_ptr <= ~cascade_wr_ptr;
      end
      if (build) begin
        cascade_rd_ptr <= ~cascade_rd_ptr;
      end
      cascade_count <= cascade_count + 2'(cascade_done) - 2'(build);
    end
  end

  // join the oldest box with both of its results
  logic [27:0] box;
  logic [28:0] swept;
  logic [6:0]  verdict;
  logic [63:0] built;

  assign build = (sweep_count != 2'd0) && (cascade_count != 2'd0);
  assign box = (box_rd_ptr == 2'd2) ? box_queue[2] : (box_rd_ptr == 2'd1) ? box_queue[1] : box_queue[0];
  assign swept = sweep_queue[sweep_rd_ptr];
  assign verdict = cascade_queue[cascade_rd_ptr];
  assign built = {box, swept[28] & verdict[6], verdict, swept[27:0]};

  // record FIFO

  logic [63:0] fifo [3];
  logic [1:0]  fifo_wr_ptr;
  logic [1:0]  fifo_rd_ptr;
  logic [1:0]  credits;

  for (genvar e = 0; e < 3; e++) begin : g_fifo
    logic entry_clk;

    vd_clock_gate u_gate (
      .clk     (clk),
      .en      (build && (fifo_wr_ptr == 2'(e))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= built;
      end
    end

    assign fifo[e] = entry;
  end

  // send the oldest record against a credit
  assign rec_send = (records_buffered != 2'd0) && (credits != 2'd0);
  assign rec_head = (fifo_rd_ptr == 2'd2) ? fifo[2] : (fifo_rd_ptr == 2'd1) ? fifo[1] : fifo[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      records_buffered <= '0;
      credits <= 2'd2;
    end else begin
      if (build) begin
        fifo_wr_ptr <= (fifo_wr_ptr == 2'd2) ? 2'd0 : fifo_wr_ptr + 2'd1;
      end
      if (rec_send) begin
        fifo_rd_ptr <= (fifo_rd_ptr == 2'd2) ? 2'd0 : fifo_rd_ptr + 2'd1;
      end
      records_buffered <= records_buffered + 2'(build) - 2'(rec_send);
      credits <= credits + 2'(rec_credit) - 2'(rec_send);
    end
  end

  // protocol checks
  box_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    box_push |-> ({1'b0, boxes_held} + {1'b0, records_buffered}) < 3'd3);
  sweep_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sweep_done |-> sweep_count != 2'd2);
  cascade_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cascade_done |-> cascade_count != 2'd2);
  built_for_a_box: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    build |-> boxes_held != 2'd0);
  credit_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rec_credit |-> credits != 2'd2 || rec_send);

endmodule
