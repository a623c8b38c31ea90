// Symmetry sweep lane

module sweep_lane #(
  parameter int PASSES    = 2,
  parameter int PASS_BITS = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,
  input  logic [PASSES-1:0][7:0]     lower_taps,
  input  logic [PASSES-1:0][7:0]     upper_taps,
  input  logic [PASS_BITS-1:0]       pass,
  input  logic                       acc_on,
  input  logic                       acc_rotate,
  input  logic                       acc_clear,
  input  logic                       acc_readout,
  input  logic                       acc_chain,
  output logic [17:0]                total
);

  localparam int GROUPS = 8 * PASSES;

  logic [7:0]  lower;
  logic [7:0]  upper;
  logic [7:0]  diff;
  logic [14:0] head;
  logic [14:0] bank [1:GROUPS-2];
  logic [17:0] addend;
  logic [17:0] sum;
  logic        head_clk;
  logic        bank_clk;

  // pick this pass's taps
  assign lower = lower_taps[pass];
  assign upper = upper_taps[pass];

  // register the pair difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff <= '0;
    end else if (lower > upper) begin
      diff <= lower - upper;
    end else begin
      diff <= upper - lower;
    end
  end

  // add into the head, or chain the group sums during readout
  always_comb begin
    if (!acc_readout) begin
      addend = {10'd0, diff};
    end else if (acc_chain) begin
      addend = total;
    end else begin
      addend = '0;
    end
  end

  assign sum = (acc_clear ? 18'd0 : {3'd0, head}) + addend;

  // gate the head and the rest of the bank apart, since the bank moves one cycle in four
  vd_clock_gate u_head_gate (
    .clk     (clk),
    .en      (acc_on),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  vd_clock_gate u_bank_gate (
    .clk     (clk),
    .en      (acc_rotate),
    .test_en (test_en),
    .gclk    (bank_clk)
  );

  // accumulate in the head, or take the next group
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (acc_rotate) begin
      head <= bank[1];
    end else begin
      head <= sum[14:0];
    end
  end

  // rotate the bank, with the finished group in the tail
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= GROUPS - 2; i++) begin
        bank[i] <= '0;
      end
      total <= '0;
    end else begin
      for (int i = 1; i < GROUPS - 2; i++) begin
        bank[i] <= bank[i + 1];
      end
      bank[GROUPS - 2] <= total[14:0];
      total <= sum;
    end
  end

endmodule
