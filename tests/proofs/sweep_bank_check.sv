// Sweep bank reads before their first write

module sweep_bank_check (
  input logic        rst_n,
  input logic        test_en,
  input logic        start,
  input logic [31:0] pm_rdata
);

  localparam int LANES   = 16;
  localparam int ENTRIES = 14;

  logic        clk;
  logic        pm_en;
  logic [8:0]  pm_addr;
  logic [5:0]  rows_read;
  logic        busy;
  logic        done;
  logic [4:0]  axis;
  logic [2:0]  half_width;
  logic [19:0] sym_score;

  proof_clock u_clock (.clk(clk));

  sym_sweep #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .start      (start),
    .pm_en      (pm_en),
    .pm_addr    (pm_addr),
    .pm_rdata   (pm_rdata),
    .rows_read  (rows_read),
    .busy       (busy),
    .done       (done),
    .axis       (axis),
    .half_width (half_width),
    .sym_score  (sym_score)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // functional mode, and a start only while idle, as the engine gives it
  always_comb assume (!test_en);

  always_comb begin
    if (start) assume (!busy);
  end

  // note the entries written since reset, and a rotate that reads one that is not
  logic [ENTRIES-1:0] written;
  logic               read_unwritten;
  logic [3:0]         rotates;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      read_unwritten <= 1'b0;
      rotates <= '0;
    end else begin
`ifndef BANK_NEVER_WRITTEN
      written <= written | (dut.acc_rotate ? dut.bank_select : '0);
`endif
      read_unwritten <= dut.acc_rotate && (dut.bank_select & ~written) != '0;
      if (dut.acc_rotate && rotates != 4'd15) begin
        rotates <= rotates + 4'd1;
      end
    end
  end

  // The head must drop such a read in the next cycle: the sum is cleared, the head takes it and
  // the total does not.
  always_comb begin
    if (rst_n && read_unwritten) begin
      assert (dut.acc_clear && dut.acc_on && !dut.acc_rotate);
    end
  end

  // Strengthen the induction with the first sweep after a reset. Until the ring has turned once,
  // the select and the written entries follow the count of rotates, the sweep is in row 0, and
  // each rotate comes one cycle after the offset steps past a group.
  logic first_turn;

  assign first_turn = rotates < 4'(ENTRIES);

  always_comb begin
    if (rst_n) begin
      assert (dut.sweeping || dut.offset == '0);
`ifndef BANK_NEVER_WRITTEN
      if (first_turn) begin
        assert (dut.bank_select == ENTRIES'(1) << rotates);
        assert (written == (ENTRIES'(1) << rotates) - ENTRIES'(1));
      end else begin
        assert (written == '1);
      end
`endif
      if (first_turn) begin
        assert (!(dut.sweeping || dut.priming) || busy);
        assert (!(dut.sweeping && dut.priming));
        assert (dut.row == '0 && !dut.reading_out && !dut.acc_readout && !dut.acc_last);
        assert (!dut.tree_valid[0] && !dut.tree_valid[1] && !dut.tree_valid[2]);
        assert (!dut.tree_last[0] && !dut.tree_last[1] && !dut.tree_last[2]);
        assert (!dut.product_valid[0] && !dut.product_valid[1]);
        assert (!dut.product_last[0] && !dut.product_last[1]);
        if (dut.sweeping) begin
          assert ({1'b0, rotates} == {1'b0, dut.pass, 3'd0} + {2'd0, dut.offset[4:2]} - 5'(dut.acc_rotate));
        end else begin
          assert (rotates == '0 && dut.pass == '0 && !dut.acc_rotate);
        end
        if (dut.acc_rotate) begin
          assert (dut.sweeping && dut.offset[1:0] == 2'd0);
        end
      end
    end
  end

endmodule
