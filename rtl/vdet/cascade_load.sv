// Cascade loader

module cascade_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        axi_block,
  input  logic        core_block,

  input  logic        commit_req,
  input  logic [8:0]  commit_addr,
  input  logic [63:0] commit_data,
  output logic        commit_ack,
  output logic        commit_error,

  input  logic        enable,
  input  logic        det_active,
  input  logic        shadow_busy,
  input  logic        dispatch_busy,
  input  logic [3:0]  engine_idle,
  output logic [2:0]  status,

  output logic        cl_valid,
  output logic [8:0]  cl_addr,
  output logic [63:0] cl_data,
  input  logic [3:0]  cl_ack
);

  localparam logic [3:0] ALL_ENGINES = 4'hF;

  logic       busy;
  logic       allowed;
  logic       req_seen;
  logic       take;
  logic       writing;
  logic [3:0] acked;
  logic       entry_clk;

  // Status from core registers
  assign busy = shadow_busy || dispatch_busy || (engine_idle != ALL_ENGINES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {!enable && !det_active && !busy, busy, det_active};
    end
  end

  assign allowed = status[2];

  // A new request is a change of the AXI toggle. While the AXI side is in
  // reset its toggle heads for 0, so the copy follows it there and nothing
  // is taken.
  assign take = !axi_block && !core_block && !writing && (commit_req != req_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen     <= 1'b0;
      writing      <= 1'b0;
      acked        <= '0;
      cl_valid     <= 1'b0;
      commit_ack   <= 1'b0;
      commit_error <= 1'b0;
    end else begin
      cl_valid <= take && allowed;
      if (axi_block) begin
        req_seen <= 1'b0;
      end else if (take) begin
        req_seen <= commit_req;
      end

      // refuse at once, or write all four engines and collect their acks
      if (take && !allowed) begin
        commit_error <= 1'b1;
        commit_ack   <= !commit_ack;
      end else if (take) begin
        writing <= 1'b1;
        acked   <= '0;
      end else if (writing && ((acked | cl_ack) == ALL_ENGINES)) begin
        writing      <= 1'b0;
        commit_error <= 1'b0;
        commit_ack   <= !commit_ack;
      end else if (writing) begin
        acked <= acked | cl_ack;
      end
    end
  end

  // Copy the entry so that an AXI reset cannot change it mid-write
  vd_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_addr <= '0;
      cl_data <= '0;
    end else begin
      cl_addr <= commit_addr;
      cl_data <= commit_data;
    end
  end

endmodule
