// Two-port SRAM 512x32, sky130

module vd_sram_2p_512x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] a_macro_rdata;
  logic [31:0] b_macro_rdata;
  logic        a_read_pending;
  logic        b_read_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_mem (
    .clk0   (clk),
    .csb0   (~a_en),
    .web0   (~a_we),
    .wmask0 (4'b1111),
    .addr0  (a_addr),
    .din0   (a_wdata),
    .dout0  (a_macro_rdata),
    .clk1   (clk),
    .csb1   (~b_en),
    .addr1  (b_addr),
    .dout1  (b_macro_rdata)
  );

  // register read data
  always_ff @(posedge clk) begin
    a_read_pending <= a_en & ~a_we;
    b_read_pending <= b_en;
  end

  always_ff @(posedge clk) begin
    if (a_read_pending) begin
      a_rdata <= a_macro_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (b_read_pending) begin
      b_rdata <= b_macro_rdata;
    end
  end

  // A read on B of the word that A writes in the same cycle returns undefined data.
  a_write_b_read: assert property (@(posedge clk) (a_en && a_we && b_en) |-> (a_addr != b_addr));

endmodule
