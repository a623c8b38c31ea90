// Reset generation

module clk_rst (
  input  logic core_clk,
  input  logic pix_clk,
  input  logic axi_clk,
  input  logic core_rst_n,
  input  logic pix_rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic core_rst_int_n,
  output logic core_block,
  output logic axi_rst_int_n,
  output logic axi_response_rst_n,
  output logic axi_block,
  output logic pix_rst_int_n
);

  logic core_port_sync;
  logic core_port_late;
  logic core_port_later;
  logic axi_port_sync;
  logic axi_port_late;
  logic axi_port_later;
  logic pix_release;

  // Keep each domain's chosen reset as one net. Synthesis otherwise folds the test-mode choice into
  // the clock-gate enables that read the reset, where a test_mode of 0 no longer blocks the port.
  (* keep *) logic core_rst_chosen_n;
  (* keep *) logic axi_rst_chosen_n;
  (* keep *) logic pix_rst_chosen_n;

  // Sample the core port as data. Assertion is delayed two more cycles so
  // that core_block reaches the AXI side before any core register clears.
  vd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_port_sync)
  );

  // delay the core port two more cycles
  always_ff @(posedge core_clk) begin
    core_port_late  <= core_port_sync;
    core_port_later <= core_port_late;
  end

  assign core_rst_chosen_n = test_mode ? core_rst_n : (core_port_sync | core_port_later);
  assign core_rst_int_n    = core_rst_chosen_n;
  assign core_block        = ~(core_port_sync | test_mode);

  // same scheme for the AXI domain
  vd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_axi_sync (
    .clk   (axi_clk),
    .rst_n (1'b1),
    .d     (axi_rst_n),
    .q     (axi_port_sync)
  );

  always_ff @(posedge axi_clk) begin
    axi_port_late  <= axi_port_sync;
    axi_port_later <= axi_port_late;
  end

  assign axi_rst_chosen_n = test_mode ? axi_rst_n : (axi_port_sync | axi_port_later);
  assign axi_rst_int_n    = axi_rst_chosen_n;
  assign axi_block        = ~(axi_port_sync | test_mode);

  // Assert the response valids' reset with the port and release it with the
  // domain, so that they are low throughout an AXI reset
  assign axi_response_rst_n = axi_rst_n & axi_rst_int_n;

  // Assert the pixel reset at once and release it on the clock
  vd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_pix_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (1'b1),
    .q     (pix_release)
  );

  assign pix_rst_chosen_n = test_mode ? pix_rst_n : pix_release;
  assign pix_rst_int_n    = pix_rst_chosen_n;

endmodule
