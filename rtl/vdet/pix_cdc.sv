// Pixel clock crossing

module pix_cdc (
  input  logic       pix_clk,
  input  logic       pix_rst_int_n,
  input  logic       core_clk,
  input  logic       core_rst_int_n,
  input  logic       test_mode,
  input  logic       test_en,
  input  logic       pix_valid,
  input  logic [7:0] pix_data,
  input  logic       pix_line_start,
  input  logic       pix_frame_start,
  output logic       fifo_valid,
  output logic [7:0] fifo_data,
  output logic       fifo_line_start,
  output logic       fifo_frame_start,
  output logic       pix_abandon
);

  localparam int DEPTH        = 8;
  localparam int WIDTH        = 10;
  localparam int SYNC_STAGES  = 2;
  localparam int GRAY_STAGES  = 4;

  logic             core_ready_pix;
  logic             pix_ready_core;
  logic             write_rst_n;
  logic             entry_rst_n;
  logic             read_block;

  logic             in_valid;
  logic [7:0]       in_data;
  logic             in_line_start;
  logic             in_frame_start;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [3:0]       write_bin;
  logic [3:0]       write_bin_next;
  logic [3:0]       write_gray;

  logic [3:0]       write_gray_sync;
  logic [3:0]       read_bin;
  logic [3:0]       read_bin_next;
  logic [3:0]       read_gray;
  logic             pop;
  logic             pop_allowed;
  logic [WIDTH-1:0] head;
  logic             pix_ready_seen;
  logic             pop_clk;

  // Bridge a core reset into the pixel domain as a reset, so that it empties
  // the write side too
  vd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_rst_bridge (
    .clk   (pix_clk),
    .rst_n (core_rst_int_n),
    .d     (1'b1),
    .q     (core_ready_pix)
  );

  // Sample a pixel reset as data on core_clk. The write side clears its
  // Gray pointer at once, which is no Gray step, so the read side stops
  // popping here, two stages ahead of the pointer's own synchronizers, and
  // nothing on core_clk takes an asynchronous clear from the pixel side.
  vd_sync #(
    .STAGES      (SYNC_STAGES),
    .RESET_VALUE (1'b0)
  ) u_pix_rst_bridge (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (pix_rst_int_n),
    .q     (pix_ready_core)
  );

  assign write_rst_n = test_mode ? pix_rst_int_n : (pix_rst_int_n & core_ready_pix);
  assign entry_rst_n = test_mode ? pix_rst_int_n : core_ready_pix;
  assign read_block  = !test_mode && !pix_ready_core;

  // register the pixel port
  always_ff @(posedge pix_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      in_valid       <= 1'b0;
      in_data        <= '0;
      in_line_start  <= 1'b0;
      in_frame_start <= 1'b0;
    end else begin
      in_valid       <= pix_valid;
      in_data        <= pix_data;
      in_line_start  <= pix_line_start;
      in_frame_start <= pix_frame_start;
    end
  end

  // write an entry and advance the Gray pointer
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge pix_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (in_valid) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Give each entry a gate on the pixel clock, opened by a write at the
  // write pointer. The entries stay in the pixel domain, and a pixel reset
  // leaves them alone because the read side may be taking one.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] held;

    vd_clock_gate u_gate (
      .clk     (pix_clk),
      .en      (in_valid && (write_bin[2:0] == 3'(slot)) || !entry_rst_n),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge entry_rst_n) begin
      if (!entry_rst_n) begin
        held <= '0;
      end else begin
        held <= {in_frame_start, in_line_start, in_data};
      end
    end

    assign entry[slot] = held;
  end

  // bring the write pointer into the core domain
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_gray_sync
    vd_sync #(
      .STAGES      (GRAY_STAGES),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_int_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  // pop one entry a cycle while any is left and no pixel reset is seen
  assign pop           = read_gray != write_gray_sync;
  assign pop_allowed   = pop && !read_block;
  assign read_bin_next = read_bin + 4'd1;
  assign head          = entry[read_bin[2:0]];

  // step the read pointer on a gate opened by a pop or a pixel reset
  vd_clock_gate u_pop_gate (
    .clk     (core_clk),
    .en      (pop_allowed || read_block || !core_rst_int_n),
    .test_en (test_en),
    .gclk    (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read_block) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // take the head on a pop
  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      fifo_valid <= 1'b0;
    end else begin
      fifo_valid <= pop_allowed;
    end
  end

  always_ff @(posedge pop_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      fifo_data        <= '0;
      fifo_line_start  <= 1'b0;
      fifo_frame_start <= 1'b0;
    end else if (pop_allowed) begin
      fifo_data        <= head[7:0];
      fifo_line_start  <= head[8];
      fifo_frame_start <= head[9];
    end
  end

  // Pulse pix_abandon as the read side leaves a reset caused by the pixel
  // side. The release is synchronous to core_clk, unlike the assertion.
  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      pix_ready_seen <= 1'b1;
      pix_abandon    <= 1'b0;
    end else begin
      pix_ready_seen <= pix_ready_core;
      pix_abandon    <= pix_ready_core & ~pix_ready_seen;
    end
  end

  // Check that a write never finds all eight entries unread. The property
  // reads the core-side pointer across the crossing, which only a
  // simulation can do. The reader drains four times faster than the pixel
  // clock fills, so only a wrong clock ratio can fail it.
  property no_overflow;
    @(posedge pix_clk) disable iff (write_rst_n !== 1'b1)
      in_valid |-> (write_bin - read_bin) != 4'd8;
  endproperty

  assert property (no_overflow);

endmodule
