// Boxes lost flag

module lost_flag (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_block,
  input  logic drop_full,
  input  logic drop_stale,
  input  logic take_toggle,
  input  logic clear_toggle,
  output logic lost
);

  logic drop;
  logic last_drop;
  logic after;
  logic take_seen;
  logic clear_seen;
  logic take;
  logic clear;

  assign drop = drop_full || drop_stale;

  // A STATUS read is a change of an AXI toggle. While the AXI side is in
  // reset its toggles head for 0, so the copies follow them there and
  // nothing is taken.
  assign take  = !axi_block && (take_toggle != take_seen);
  assign clear = !axi_block && (clear_toggle != clear_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen  <= 1'b0;
      clear_seen <= 1'b0;
    end else if (axi_block) begin
      take_seen  <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      take_seen  <= take_toggle;
      clear_seen <= clear_toggle;
    end
  end

  // A take is seen one core cycle after the edge that took the read's
  // address, so the drop counted at that edge comes from last_drop. Drops
  // from that edge on are kept in after, and the clear leaves only these.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_drop <= 1'b0;
      after     <= 1'b0;
      lost      <= 1'b0;
    end else begin
      last_drop <= drop;

      if (take) begin
        after <= drop || last_drop;
      end else begin
        after <= after || drop;
      end

      if (clear) begin
        lost <= after || drop;
      end else begin
        lost <= lost || drop;
      end
    end
  end

endmodule
