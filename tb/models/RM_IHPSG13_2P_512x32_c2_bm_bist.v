// RM_IHPSG13_2P_512x32_c2_bm_bist functional model

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire              A_CLK,
  input  wire              A_MEN,
  input  wire              A_WEN,
  input  wire              A_REN,
  input  wire [8:0]        A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire              A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire              A_BIST_CLK,
  input  wire              A_BIST_EN,
  input  wire              A_BIST_MEN,
  input  wire              A_BIST_WEN,
  input  wire              A_BIST_REN,
  input  wire [8:0]        A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire              B_CLK,
  input  wire              B_MEN,
  input  wire              B_WEN,
  input  wire              B_REN,
  input  wire [8:0]        B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire              B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire              B_BIST_CLK,
  input  wire              B_BIST_EN,
  input  wire              B_BIST_MEN,
  input  wire              B_BIST_WEN,
  input  wire              B_BIST_REN,
  input  wire [8:0]        B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] a_read_data;
  reg [31:0] b_read_data;

  wire              a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire              a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire              a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire              a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]        a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [31:0] a_merged = (memory[a_address] & ~a_mask) | (a_data & a_mask);

  // port A: write through the bit mask, read or write through
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= a_merged;
      if (a_read) begin
        a_read_data <= a_merged;
      end
    end else if (a_enable && a_read) begin
      a_read_data <= memory[a_address];
    end
  end

  assign A_DOUT = a_read_data;

  wire              b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire              b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire              b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire              b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]        b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;
  wire [31:0] b_merged = (memory[b_address] & ~b_mask) | (b_data & b_mask);

  // port B: write through the bit mask, read or write through
  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= b_merged;
      if (b_read) begin
        b_read_data <= b_merged;
      end
    end else if (b_enable && b_read) begin
      b_read_data <= memory[b_address];
    end
  end

  assign B_DOUT = b_read_data;

endmodule
