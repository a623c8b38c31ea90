// Patch deviation for the cascade

module cascade_norm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        start,
  input  logic [18:0] sum1,
  input  logic [27:0] sum2,
  output logic [11:0] norm,
  output logic        ready
);

  localparam int SQUARE = 1;
  localparam int SPREAD = 2;
  localparam int FINISH = 15;

  logic [3:0]  phase;
  logic        active;
  logic        data_clk;
  logic [7:0]  mean;
  logic [16:0] ex2;
  logic [15:0] mean_square;
  logic [16:0] spread;
  logic [23:0] radicand;
  logic [12:0] remainder;
  logic [11:0] root;
  logic [14:0] trial;
  logic [14:0] bound;

  // square the mean, take the variance, then root two bits a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      active <= 1'b0;
      ready <= 1'b0;
    end else if (start) begin
      phase <= 4'(SQUARE);
      active <= 1'b1;
      ready <= 1'b0;
    end else if (active) begin
      phase <= phase + 4'd1;
      if (phase == 4'(FINISH)) begin
        active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  vd_clock_gate u_gate (
    .clk     (clk),
    .en      (start || active),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  assign spread = ex2 - {1'b0, mean_square};
  assign trial = {remainder, radicand[23:22]};
  assign bound = {1'b0, root, 2'b01};

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= '0;
      ex2 <= '0;
      mean_square <= '0;
      radicand <= '0;
      remainder <= '0;
      root <= '0;
      norm <= 12'd1;
    end else if (start) begin
      mean <= 8'(sum1 >> 11);
      ex2 <= 17'(sum2 >> 11);
    end else begin
      case (phase)
        4'(SQUARE): begin
          mean_square <= mean * mean;
        end
        4'(SPREAD): begin
          radicand <= {1'b0, spread[14:0], 8'd0};
          remainder <= '0;
          root <= '0;
        end
        4'(FINISH): begin
          norm <= (root == 12'd0) ? 12'd1 : root;
        end
        default: begin
          if (trial >= bound) begin
            remainder <= 13'(trial - bound);
            root <= {root[10:0], 1'b1};
          end else begin
            remainder <= trial[12:0];
            root <= {root[10:0], 1'b0};
          end
          radicand <= {radicand[21:0], 2'b00};
        end
      endcase
    end
  end

  // The variance of a real patch is below 2^15, so only 15 bits take part in the root.
  variance_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    phase == 4'(SPREAD) |-> ex2 >= {1'b0, mean_square} && spread[16:15] == 2'b00);

endmodule
