// Event counter

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        event_valid,
  output logic [31:0] count
);

  logic count_clk;
  logic low_full;

  // clock the counter only on an event
  vd_clock_gate u_count_gate (
    .clk     (clk),
    .en      (event_valid || !rst_n),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  // Split the count in halves. The carry into the upper half is a flop set
  // one event ahead, so no 32-bit carry chain remains, and both halves still
  // change at the same edge.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      low_full <= 1'b0;
    end else begin
      count[15:0]  <= count[15:0] + 16'd1;
      count[31:16] <= count[31:16] + 16'(low_full);
      low_full     <= count[15:0] == 16'hFFFE;
    end
  end

endmodule
