// Line slot

module line_slot (
  input  logic [15:0] line,
  output logic [5:0]  slot
);

  logic [4:0] digit_sum;
  logic [2:0] folded_sum;
  logic [1:0] group;

  // Add the base-4 digits of line >> 4, because 4 is 1 modulo 3
  assign digit_sum = 5'(line[5:4]) + 5'(line[7:6]) + 5'(line[9:8])
                   + 5'(line[11:10]) + 5'(line[13:12]) + 5'(line[15:14]);

  // fold the sum again
  assign folded_sum = 3'(digit_sum[1:0]) + 3'(digit_sum[3:2]) + 3'(digit_sum[4]);

  // reduce 0..7 modulo 3
  always_comb begin
    case (folded_sum)
      3'd1, 3'd4, 3'd7: group = 2'd1;
      3'd2, 3'd5:       group = 2'd2;
      default:          group = 2'd0;
    endcase
  end

  // L mod 48 is 16 * ((L >> 4) mod 3) + (L mod 16)
  assign slot = {group, line[3:0]};

endmodule
