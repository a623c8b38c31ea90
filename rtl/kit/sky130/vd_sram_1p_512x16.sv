// Single-port SRAM 512x16, sky130

module vd_sram_1p_512x16 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  logic [31:0] macro_rdata;
  logic [3:0]  write_mask;
  logic        read_pending;
  logic        read_half;

  // Two entries share a 32-bit word, and addr[0] selects the half.
  assign write_mask = addr[0] ? 4'b1100 : 4'b0011;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_mem (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (write_mask),
    .addr0  (addr[8:1]),
    .din0   ({wdata, wdata}),
    .dout0  (macro_rdata),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // register read data
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (en & ~we) begin
      read_half <= addr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= read_half ? macro_rdata[31:16] : macro_rdata[15:0];
    end
  end

endmodule
