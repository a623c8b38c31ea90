// Single-port SRAM 512x64, sky130

module vd_sram_1p_512x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_pending;

  // low word
  sky130_sram_2kbyte_1rw1r_32x512_8 u_lo (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (macro_rdata[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // high word
  sky130_sram_2kbyte_1rw1r_32x512_8 u_hi (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (macro_rdata[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // register read data
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
