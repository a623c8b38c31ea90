// Formal models of the kit wrappers

// Latch-based clock gate, as the kit's sg13g2_slgcp_1: the enable is latched while clk is low
module vd_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) enable_latched = en || test_en;
  end

  assign gclk = clk && enable_latched;

endmodule

// The proof clock is written for the Verilog reader, which knows the global clock
(* blackbox *)
module proof_clock (
  output logic clk
);
endmodule
