// Event counter

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_valid,
  output logic [31:0] count
);

  logic low_full;

  // Split the count in halves. The carry into the upper half is a flop set
  // one event ahead, so no 32-bit carry chain remains, and both halves still
  // change at the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      low_full <= 1'b0;
    end else if (event_valid) begin
      count[15:0] <= count[15:0] + 16'd1;
      low_full    <= count[15:0] == 16'hFFFE;
      if (low_full) begin
        count[31:16] <= count[31:16] + 16'd1;
      end
    end
  end

endmodule
