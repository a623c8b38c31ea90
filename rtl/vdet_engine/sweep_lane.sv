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
  input  logic [8*PASSES-3:0]        bank_clk,
  input  logic [8*PASSES-3:0]        bank_select,
  output logic [17:0]                total
);

  localparam int GROUPS  = 8 * PASSES;
  localparam int ENTRIES = GROUPS - 2;

  logic [7:0]  lower;
  logic [7:0]  upper;
  logic [7:0]  diff;
  logic [14:0] head;
  logic [14:0] bank [ENTRIES];
  logic [14:0] bank_out;
  logic [17:0] addend;
  logic [17:0] sum;
  logic        head_clk;
  logic        total_clk;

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

  // gate the head and the total apart, since the total moves one cycle in four
  vd_clock_gate u_head_gate (
    .clk     (clk),
    .en      (acc_on),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  vd_clock_gate u_total_gate (
    .clk     (clk),
    .en      (acc_rotate),
    .test_en (test_en),
    .gclk    (total_clk)
  );

  // read the selected bank entry
  always_comb begin
    bank_out = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      bank_out = bank_out | (bank[e] & {15{bank_select[e]}});
    end
  end

  // accumulate in the head, or take the next group
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (acc_rotate) begin
      head <= bank_out;
    end else begin
      head <= sum[14:0];
    end
  end

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= sum;
    end
  end

  // The bank is a ring addressed by the shared select, not a shift register. The entry that is
  // read into the head takes the finished group in the same step, and its clock runs only then.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_bank
    logic [14:0] entry;

    always_ff @(posedge bank_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= total[14:0];
      end
    end

    assign bank[e] = entry;
  end

endmodule
