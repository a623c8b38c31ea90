// Column edge projection

module edge_proj (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic        px_valid,
  input  logic [7:0]  px_data,
  input  logic [8:0]  px_col,
  input  logic [7:0]  px_row,
  input  logic [15:0] px_line,
  input  logic        px_first_row,
  input  logic        row_close,
  input  logic [3:0]  frame_num,
  output logic        upd_valid,
  output logic [8:0]  upd_col,
  output logic [15:0] upd_p,
  output logic [7:0]  upd_pix,
  output logic [7:0]  upd_row,
  output logic [15:0] upd_line,
  output logic        upd_first_row,
  output logic [3:0]  upd_frame,
  output logic        upd_last,
  output logic        upd_row_close
);

  localparam int         QUEUE_DEPTH = 4;
  localparam logic [8:0] LAST_COLUMN = 9'd319;

  typedef struct packed {
    logic        close;
    logic [8:0]  col;
    logic [7:0]  gradient;
    logic [7:0]  pix;
    logic [7:0]  row;
    logic [15:0] line;
    logic        first_row;
    logic [3:0]  frame;
  } request_t;

  logic [7:0]  pix_left;
  logic [7:0]  pix_left2;
  logic [8:0]  difference;
  logic [7:0]  gradient;
  logic        tail_valid;
  logic [7:0]  tail_pix;
  logic [7:0]  tail_row;
  logic [15:0] tail_line;
  logic        tail_first_row;
  logic [3:0]  tail_frame;
  request_t    pixel_request;
  request_t    tail_request;
  request_t    push_request;
  logic        push;

  request_t    queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  request_t    head;
  logic        issue;
  logic        issue_read;

  logic        read_valid;
  request_t    read_request;
  logic        data_valid;
  request_t    data_request;
  logic [15:0] p_old;
  logic [15:0] p_new;

  logic        pixel_clk;
  logic        tail_clk;
  logic        read_clk;
  logic        data_clk;
  logic        update_clk;
  logic        update_load;

  // keep the two previous pixels of the row
  vd_clock_gate u_pixel_gate (
    .clk     (core_clk),
    .en      (px_valid || !core_rst_n),
    .test_en (test_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_left  <= '0;
      pix_left2 <= '0;
    end else begin
      pix_left  <= px_data;
      pix_left2 <= pix_left;
    end
  end

  // request the update of column x-1 at pixel x
  assign difference = {1'b0, px_data} - {1'b0, pix_left2};
  assign gradient   = difference[8] ? 8'(-difference) : difference[7:0];

  always_comb begin
    pixel_request           = '0;
    pixel_request.col       = px_col - 9'd1;
    pixel_request.gradient  = (px_col == 9'd1) ? 8'd0 : gradient;
    pixel_request.pix       = pix_left;
    pixel_request.row       = px_row;
    pixel_request.line      = px_line;
    pixel_request.first_row = px_first_row;
    pixel_request.frame     = frame_num;
    tail_request            = '0;
    tail_request.col        = LAST_COLUMN;
    tail_request.pix        = tail_pix;
    tail_request.row        = tail_row;
    tail_request.line       = tail_line;
    tail_request.first_row  = tail_first_row;
    tail_request.frame      = tail_frame;
  end

  // Hold the column 319 update for one cycle. The pixel after 319 is
  // column 0 or nothing, so that cycle has no request of its own.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= px_valid & (px_col == LAST_COLUMN);
    end
  end

  vd_clock_gate u_tail_gate (
    .clk     (core_clk),
    .en      (px_valid && px_col == LAST_COLUMN || !core_rst_n),
    .test_en (test_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tail_pix       <= '0;
      tail_row       <= '0;
      tail_line      <= '0;
      tail_first_row <= 1'b0;
      tail_frame     <= '0;
    end else begin
      tail_pix       <= px_data;
      tail_row       <= px_row;
      tail_line      <= px_line;
      tail_first_row <= px_first_row;
      tail_frame     <= frame_num;
    end
  end

  // choose what enters the queue
  always_comb begin
    push         = 1'b1;
    push_request = pixel_request;
    if (tail_valid) begin
      push_request = tail_request;
    end else if (row_close) begin
      push_request       = '0;
      push_request.close = 1'b1;
    end else if (!(px_valid && px_col != 9'd0)) begin
      push = 1'b0;
    end
  end

  // Queue the requests. Four entries take a burst of six back-to-back
  // pixels, and the pixel FIFO never delivers two pixels closer than three
  // cycles at the specified clock ratio.
  assign head       = queue[queue_head];
  assign issue      = (queue_count != 3'd0) & ~read_valid & ~upd_valid;
  assign issue_read = issue & ~head.close;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (issue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(issue);
    end
  end

  // clock each entry only when it is written
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic     entry_clk;
    request_t entry;

    vd_clock_gate u_entry_gate (
      .clk     (core_clk),
      .en      (push && queue_tail == 2'(slot) || !core_rst_n),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_request;
      end
    end

    assign queue[slot] = entry;
  end

  // One port serves both the read and the write of every update, so a read
  // is issued only when the port is free in this cycle. Reads then come at
  // least two cycles apart, and the write of an update (upd_valid) falls
  // between its own read and the next.
  vd_sram_1p_512x16 u_proj_mem (
    .clk   (core_clk),
    .en    (issue_read | upd_valid),
    .we    (upd_valid),
    .addr  (upd_valid ? upd_col : head.col),
    .wdata (upd_p),
    .rdata (p_old)
  );

  // follow the read through the memory
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  vd_clock_gate u_read_gate (
    .clk     (core_clk),
    .en      (issue || !core_rst_n),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_request <= '0;
    end else begin
      read_request <= head;
    end
  end

  vd_clock_gate u_data_gate (
    .clk     (core_clk),
    .en      (read_valid || !core_rst_n),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_request <= '0;
    end else begin
      data_request <= read_request;
    end
  end

  // update the projection
  assign p_new = data_request.first_row ? {8'd0, data_request.gradient}
                                        : p_old - (p_old >> 3) + {8'd0, data_request.gradient};

  // drive the update stream and the write
  assign update_load = data_valid & ~data_request.close;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      upd_valid     <= 1'b0;
      upd_row_close <= 1'b0;
    end else begin
      upd_valid     <= update_load;
      upd_row_close <= data_valid & data_request.close;
    end
  end

  vd_clock_gate u_update_gate (
    .clk     (core_clk),
    .en      (update_load || !core_rst_n),
    .test_en (test_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      upd_col       <= '0;
      upd_p         <= '0;
      upd_pix       <= '0;
      upd_row       <= '0;
      upd_line      <= '0;
      upd_first_row <= 1'b0;
      upd_frame     <= '0;
      upd_last      <= 1'b0;
    end else begin
      upd_col       <= data_request.col;
      upd_p         <= p_new;
      upd_pix       <= data_request.pix;
      upd_row       <= data_request.row;
      upd_line      <= data_request.line;
      upd_first_row <= data_request.first_row;
      upd_frame     <= data_request.frame;
      upd_last      <= data_request.col == LAST_COLUMN;
    end
  end

  // check the queue and the request sources
  property queue_room;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      push |-> (queue_count != 3'(QUEUE_DEPTH)) || issue;
  endproperty

  property single_source;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      $onehot0({tail_valid, row_close, px_valid && px_col != 9'd0});
  endproperty

  // A read may pass the write of the update just before it. That update is
  // never for the same column, because two rows always have a row close
  // between them when their updates are this close, so no forwarding is
  // needed.
  property no_stale_read;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      (issue_read && data_valid && !data_request.close) |-> head.col != data_request.col;
  endproperty

  assert property (queue_room);
  assert property (single_source);
  assert property (no_stale_read);

endmodule
