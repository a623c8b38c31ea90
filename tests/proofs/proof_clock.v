// Proof clock

// toggle on every step of the solver, so one clock cycle is two steps
module proof_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) clk <= !clk;

endmodule
