// Memory clock cases

module ungated (clk, scan_en, enable);
  input clk;
  input scan_en;
  input enable;
  wire clk_buffered;
  wire clk_inverted;
  wire clk_delayed;
  wire clk_back;
  wire gated_clk;
  sg13g2_buf_4 root_buffer (.A(clk), .X(clk_buffered));
  sg13g2_inv_2 first_inverter (.A(clk_buffered), .Y(clk_inverted));
  sg13g2_dlygate4sd3_1 delay (.A(clk_inverted), .X(clk_delayed));
  sg13g2_inv_2 second_inverter (.A(clk_delayed), .Y(clk_back));
  sg13g2_slgcp_1 register_gate (.CLK(clk_buffered), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 read_register (.CLK(gated_clk), .D(enable), .RESET_B(scan_en));
  RM_IHPSG13_1P_512x64_c2_bm_bist memory (.A_CLK(clk_back));
endmodule

module gated (clk, scan_en, enable);
  input clk;
  input scan_en;
  input enable;
  wire clk_buffered;
  wire gated_clk;
  wire leaf_clk;
  sg13g2_buf_4 root_buffer (.A(clk), .X(clk_buffered));
  sg13g2_slgcp_1 register_gate (.CLK(clk_buffered), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_buf_4 leaf_buffer (.A(gated_clk), .X(leaf_clk));
  sg13g2_dfrbpq_1 read_register (.CLK(leaf_clk), .D(enable), .RESET_B(scan_en));
  RM_IHPSG13_1P_512x64_c2_bm_bist memory (.A_CLK(leaf_clk));
endmodule

module untraced (clk, scan_en, enable);
  input clk;
  input scan_en;
  input enable;
  wire mixed_clk;
  sg13g2_nand2_1 mixer (.A(clk), .B(enable), .Y(mixed_clk));
  RM_IHPSG13_1P_512x64_c2_bm_bist memory (.A_CLK(mixed_clk));
endmodule
