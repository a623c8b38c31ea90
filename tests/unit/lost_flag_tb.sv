// Boxes-lost register path unit bench

`timescale 1ns/1ps

module lost_flag_tb;

  localparam logic [7:0] ID              = 8'h00;
  localparam logic [7:0] CTRL            = 8'h04;
  localparam logic [7:0] STATUS          = 8'h08;
  localparam logic [7:0] DARK_THRESH     = 8'h0C;
  localparam logic [7:0] EDGE_THRESH     = 8'h10;
  localparam logic [7:0] SYM_MAX         = 8'h14;
  localparam logic [7:0] CASCADE_LEN     = 8'h18;
  localparam logic [7:0] FRAMES          = 8'h20;
  localparam logic [7:0] BOXES_DROPPED   = 8'h2C;
  localparam logic [7:0] BOXES_STALE     = 8'h30;
  localparam logic [7:0] RECORDS         = 8'h34;

  localparam logic [1:0] OKAY = 2'b00;
  localparam int         LOST = 3;

  localparam int AXI_RESET_MIN  = 8;
  localparam int CORE_RESET_MIN = 32;
  localparam int TIMEOUT        = 2000;

  // drop kinds, as bits of a plan entry
  localparam int FULL  = 1;
  localparam int STALE = 2;
  localparam int BOTH  = 3;

  // rready raised with arvalid, before rvalid
  localparam int READY_EARLY = -1;

  // Clocks

  // core_clk and axi_clk come from one process, so every axi_clk rise is a core_clk rise. axi_clk
  // is set first, so that a process woken by core_clk already sees it.
  logic core_clk  = 1'b0;
  logic axi_clk   = 1'b0;
  logic pix_clk   = 1'b0;
  int   rises     = 0;
  int   core_edge = 0;

  initial begin
    forever begin
      #4;
      axi_clk  = (rises % 2 == 0);
      core_clk = 1'b1;
      rises++;
      #4;
      core_clk = 1'b0;
    end
  end

  always #17 pix_clk = ~pix_clk;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40) $display("lost_flag_tb: ERROR at core edge %0d: %s", core_edge, what);
  endtask

  // Resets and test mode

  logic core_rst_n = 1'b0;
  logic axi_rst_n  = 1'b0;
  logic test_mode  = 1'b0;
  logic core_rst_int_n;
  logic core_block;
  logic axi_rst_int_n;
  logic axi_response_rst_n;
  logic axi_block;
  logic pix_rst_int_n;

  clk_rst u_clk_rst (
    .core_clk           (core_clk),
    .pix_clk            (pix_clk),
    .axi_clk            (axi_clk),
    .core_rst_n         (core_rst_n),
    .pix_rst_n          (1'b1),
    .axi_rst_n          (axi_rst_n),
    .test_mode          (test_mode),
    .core_rst_int_n     (core_rst_int_n),
    .core_block         (core_block),
    .axi_rst_int_n      (axi_rst_int_n),
    .axi_response_rst_n (axi_response_rst_n),
    .axi_block          (axi_block),
    .pix_rst_int_n      (pix_rst_int_n)
  );

  // AXI port and core-side inputs

  logic        awvalid = 1'b0;
  logic        awready;
  logic [7:0]  awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [7:0]  araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic        enable;
  logic [7:0]  dark_thresh;
  logic [15:0] edge_thresh;
  logic [19:0] sym_max;
  logic [9:0]  cascade_len;
  logic [2:0]  status = '0;
  logic [5:0][31:0] counters;
  logic        commit_req;
  logic [8:0]  commit_addr;
  logic [63:0] commit_data;

  logic        drop_full = 1'b0;
  logic        drop_stale = 1'b0;
  logic        take_toggle;
  logic        clear_toggle;
  logic        lost;

  axi_regs u_regs (
    .clk            (axi_clk),
    .rst_n          (axi_rst_int_n),
    .response_rst_n (axi_response_rst_n),
    .test_en        (1'b0),
    .core_block     (core_block),
    .axi_awvalid    (awvalid),
    .axi_awready    (awready),
    .axi_awaddr     (awaddr),
    .axi_wvalid     (wvalid),
    .axi_wready     (wready),
    .axi_wdata      (wdata),
    .axi_wstrb      (wstrb),
    .axi_bvalid     (bvalid),
    .axi_bready     (bready),
    .axi_bresp      (bresp),
    .axi_arvalid    (arvalid),
    .axi_arready    (arready),
    .axi_araddr     (araddr),
    .axi_rvalid     (rvalid),
    .axi_rready     (rready),
    .axi_rdata      (rdata),
    .axi_rresp      (rresp),
    .enable         (enable),
    .dark_thresh    (dark_thresh),
    .edge_thresh    (edge_thresh),
    .sym_max        (sym_max),
    .cascade_len    (cascade_len),
    .status         (status),
    .lost           (lost),
    .take_toggle    (take_toggle),
    .clear_toggle   (clear_toggle),
    .frames         (counters[0]),
    .geom_errors    (counters[1]),
    .proposed       (counters[2]),
    .dropped        (counters[3]),
    .stale          (counters[4]),
    .records        (counters[5]),
    .commit_req     (commit_req),
    .commit_addr    (commit_addr),
    .commit_data    (commit_data),
    .commit_ack     (1'b0),
    .commit_error   (1'b0)
  );

  lost_flag u_lost_flag (
    .clk          (core_clk),
    .rst_n        (core_rst_int_n),
    .axi_block    (axi_block),
    .drop_full    (drop_full),
    .drop_stale   (drop_stale),
    .take_toggle  (take_toggle),
    .clear_toggle (clear_toggle),
    .lost         (lost)
  );

  // Fixed counter values, so that every read of a counter has one answer
  initial begin
    for (int i = 0; i < 6; i++) counters[i] = 32'h1000_0000 * (i + 1) + 32'h0000_0109 * i;
  end

  // Edge monitor

  // Every process below drives 1 ns after a core_clk rise, and this one samples at the rise, so
  // each event belongs to exactly one numbered core edge.
  int          drop_edges [$];
  int          address_edge = -1;
  int          response_edge = -1;
  bit          offered;
  logic [31:0] offered_data;
  logic [1:0]  offered_resp;

  always @(posedge core_clk) begin
    core_edge++;
    if (drop_full === 1'b1 || drop_stale === 1'b1) drop_edges.push_back(core_edge);
    if (axi_clk) begin
      if (arvalid && arready) address_edge = core_edge;
      if (rvalid && !offered) begin
        offered      = 1'b1;
        offered_data = rdata;
        offered_resp = rresp;
      end
      if (rvalid && rready) response_edge = core_edge;
    end
  end

  // Drop driver. A planned drop is high for the one core cycle that ends at its edge.

  int drop_plan [int];
  int random_per_mille = 0;
  bit drops_on = 1'b0;

  always @(posedge core_clk) begin
    int kind;
    #1;
    kind = drop_plan.exists(core_edge + 1) ? drop_plan[core_edge + 1] : 0;
    if (drops_on && random_per_mille > 0 && $urandom_range(999) < random_per_mille) kind |= $urandom_range(3, 1);
    drop_full  = kind[0];
    drop_stale = kind[1];
  end

  task automatic plan_drop(input int edge_number, input int kind);
    if (edge_number <= core_edge) fail($sformatf("drop planned for past edge %0d", edge_number));
    drop_plan[edge_number] = kind;
  endtask

  task automatic core_tick();
    @(posedge core_clk);
    #1;
  endtask

  task automatic axi_tick();
    do @(posedge core_clk); while (!axi_clk);
    #1;
  endtask

  // Reference of the boxes-lost rule

  // A STATUS read that returned the bit set and completed its handshake removes the drops before
  // its address edge E, and a core reset removes all. Drops from the last such edge on are live. A
  // read must return 1 for a live drop before its E, may return 1 for one at E, and else returns 0.
  int live_from = 0;

  function automatic bit dropped_in(input int first, input int last);
    foreach (drop_edges[i]) if (drop_edges[i] >= first && drop_edges[i] <= last) return 1'b1;
    return 1'b0;
  endfunction

  typedef struct {
    int          live;
    bit          seen;
    bit          done;
    int          address;
    int          response;
    logic [31:0] data;
    logic [1:0]  resp;
  } read_t;

  // judge a STATUS read and apply its clear to the reference
  task automatic judge(input read_t r, input logic [2:0] low_bits, input string what);
    bit must;
    bit may;
    if (!r.seen) return;
    must = dropped_in(r.live, r.address - 1);
    may  = dropped_in(r.live, r.address);
    if (r.resp !== OKAY) fail($sformatf("%s: STATUS answered %0d", what, r.resp));
    if ($isunknown(r.data)) fail($sformatf("%s: STATUS reads %h", what, r.data));
    else if (must && !r.data[LOST])
      fail($sformatf("%s: boxes lost reads 0 with a drop from the last clear (edge %0d) to before E (edge %0d)", what,
                     r.live, r.address));
    else if (!may && r.data[LOST])
      fail($sformatf("%s: boxes lost reads 1 with no drop from the last clear (edge %0d) to E (edge %0d)", what,
                     r.live, r.address));
    if (r.data[2:0] !== low_bits) fail($sformatf("%s: STATUS bits 2:0 read %b, driven %b", what, r.data[2:0], low_bits));
    if (r.data[31:4] !== 0) fail($sformatf("%s: STATUS bits 31:4 read %h", what, r.data[31:4]));
    if (r.done && r.data[LOST] === 1'b1 && r.address > live_from) live_from = r.address;
  endtask

  // AXI master

  bit axi_cut = 1'b0;
  bit hold_ready = 1'b0;

  // Read one register. The address is offered from now, which must be 1 ns after an axi_clk rise.
  // rready rises ready_delay cycles after rvalid is first seen (with arvalid when READY_EARLY),
  // and stays low while hold_ready is set.
  task automatic axi_read(input logic [7:0] addr, input int ready_delay, output read_t r);
    int cycles;
    int wait_left;
    r.live     = live_from;
    r.seen     = 1'b0;
    r.done     = 1'b0;
    r.address  = -1;
    r.response = -1;
    r.data     = 'x;
    r.resp     = 'x;
    address_edge  = -1;
    response_edge = -1;
    offered       = 1'b0;
    axi_cut       = 1'b0;
    arvalid = 1'b1;
    araddr  = addr;
    rready  = (ready_delay == READY_EARLY) && !hold_ready;
    wait_left = ready_delay;
    cycles  = 0;
    while (address_edge < 0) begin
      axi_tick();
      if (axi_cut) return;
      if (++cycles > TIMEOUT) begin
        fail($sformatf("read of 0x%02h never accepted", addr));
        arvalid = 1'b0;
        return;
      end
    end
    arvalid   = 1'b0;
    r.address = address_edge;
    r.live    = live_from;
    cycles = 0;
    while (response_edge < 0) begin
      if (offered) begin
        r.seen = 1'b1;
        r.data = offered_data;
        r.resp = offered_resp;
        if (wait_left > 0) wait_left--;
        else if (!hold_ready) rready = 1'b1;
      end
      axi_tick();
      if (axi_cut) return;
      if (++cycles > TIMEOUT) begin
        fail($sformatf("no read data from 0x%02h", addr));
        rready = 1'b0;
        return;
      end
    end
    rready     = 1'b0;
    r.seen     = 1'b1;
    r.data     = offered_data;
    r.resp     = offered_resp;
    r.done     = 1'b1;
    r.response = response_edge;
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data);
    int cycles;
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = 4'hF;
    bready  = 1'b1;
    cycles  = 0;
    do begin
      axi_tick();
      if (awready) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
      end
      if (++cycles > TIMEOUT) begin
        fail($sformatf("write to 0x%02h not answered", addr));
        break;
      end
    end while (!(bvalid && !awvalid));
    axi_tick();
    bready = 1'b0;
  endtask

  // STATUS read with bits 2:0 driven to a fresh value and judged
  task automatic status_read(input int ready_delay, input string what, output read_t r);
    logic [2:0] low_bits;
    low_bits = 3'($urandom_range(7));
    status   = low_bits;
    axi_read(STATUS, ready_delay, r);
    judge(r, low_bits, what);
  endtask

  // STATUS read whose bit 3 must have the given value
  task automatic expect_lost(input bit want, input string what);
    read_t r;
    status_read($urandom_range(2), what, r);
    if (!r.done) fail($sformatf("%s: STATUS read not completed", what));
    else if (r.data[LOST] !== want) fail($sformatf("%s: boxes lost reads %b, expected %b", what, r.data[LOST], want));
  endtask

  // read STATUS until the reference has no live drop, as software clears the bit
  task automatic clear_lost(input string what);
    read_t r;
    for (int i = 0; i < 3; i++) begin
      status_read(0, what, r);
      if (r.done && r.data[LOST] === 1'b0) return;
    end
    fail($sformatf("%s: boxes lost still set after three reads", what));
  endtask

  // Register values other than STATUS

  logic [31:0] rw_model [logic [7:0]];

  task automatic reset_rw_model();
    rw_model[CTRL]        = 32'd0;
    rw_model[DARK_THRESH] = 32'd40;
    rw_model[EDGE_THRESH] = 32'd600;
    rw_model[SYM_MAX]     = 32'hF_FFFF;
    rw_model[CASCADE_LEN] = 32'd0;
  endtask

  function automatic logic [31:0] expected_value(input logic [7:0] addr);
    if (addr == ID) return 32'h5644_4554;
    if (rw_model.exists(addr)) return rw_model[addr];
    return counters[(addr - FRAMES) / 4];
  endfunction

  task automatic check_other(input logic [7:0] addr, input string what);
    read_t r;
    axi_read(addr, $urandom_range(3), r);
    if (!r.done || r.resp !== OKAY || r.data !== expected_value(addr))
      fail($sformatf("%s: 0x%02h reads %h, expected %h", what, addr, r.data, expected_value(addr)));
  endtask

  logic [7:0] other_addrs [12] = '{ID, CTRL, DARK_THRESH, EDGE_THRESH, SYM_MAX, CASCADE_LEN, FRAMES, 8'h24,
                                    8'h28, BOXES_DROPPED, BOXES_STALE, RECORDS};

  task automatic check_all_others(input string what);
    foreach (other_addrs[i]) check_other(other_addrs[i], what);
  endtask

  // Resets

  // pulse the AXI reset port for a number of axi_clk cycles. The master drops every request with
  // it, so no handshake completes once the port is low.
  task automatic reset_axi(input int cycles);
    axi_tick();
    #1;
    arvalid = 1'b0;
    rready  = 1'b0;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    axi_cut = 1'b1;
    axi_rst_n = 1'b0;
    repeat (cycles) axi_tick();
    #1;
    axi_rst_n = 1'b1;
    reset_rw_model();
  endtask

  // pulse the core reset port, with no drop from its fall until the core domain is out of reset
  task automatic reset_core(input int cycles);
    bit was_on;
    was_on   = drops_on;
    drops_on = 1'b0;
    core_tick();
    core_rst_n = 1'b0;
    repeat (cycles) core_tick();
    core_rst_n = 1'b1;
    repeat (4) core_tick();
    live_from = core_edge;
    drops_on  = was_on;
  endtask

  // Sweep of one drop against a clearing read

  int address_delay;
  int response_delay [int];

  // measure where the address and response edges fall for each rready delay
  task automatic calibrate(input int delays [$]);
    read_t r;
    int    start;
    foreach (delays[i]) begin
      clear_lost("calibration");
      axi_tick();
      start = core_edge;
      status_read(delays[i], "calibration", r);
      address_delay = r.address - start;
      response_delay[delays[i]] = r.response - r.address;
      $display("lost_flag_tb: rready delay %0d: address at +%0d, response at E+%0d core cycles",
               delays[i], address_delay, response_delay[delays[i]]);
    end
  endtask

  // One drop placed offset core cycles from E, the edge that takes the address of a STATUS read
  // with the given rready delay, then two more STATUS reads. A drop from E on survives the read's
  // clear, one before E does not.
  task automatic race(input int ready_delay, input int offset, input int kind, input bit set_before,
                      input string mode);
    read_t first;
    read_t second;
    read_t third;
    int    start;
    int    drop_edge;
    string what;
    what = $sformatf("%s rready delay %0d, drop %0d at E%s%0d, bit %0d before", mode, ready_delay, kind,
                     (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, set_before);

    clear_lost(what);
    if (set_before) begin
      axi_tick();
      plan_drop(core_edge + 3, FULL);
      repeat (4) axi_tick();
    end else begin
      axi_tick();
    end
    start     = core_edge;
    drop_edge = start + address_delay + offset;
    plan_drop(drop_edge, kind);
    status_read(ready_delay, {what, ", first read"}, first);
    if (!first.done) begin
      fail({what, ": first read not completed"});
      return;
    end
    if (first.address != start + address_delay || first.response - first.address != response_delay[ready_delay])
      fail($sformatf("%s: address at edge %0d and response at %0d, not as calibrated", what, first.address,
                     first.response));

    // The first read gives 1 when the bit was set before or the drop came before E, and 0 for a
    // drop after E.
    if (set_before || offset < 0) begin
      if (first.data[LOST] !== 1'b1) fail($sformatf("%s: first read gives %b, expected 1", what, first.data[LOST]));
    end else if (offset > 0) begin
      if (first.data[LOST] !== 1'b0) fail($sformatf("%s: first read gives %b, expected 0", what, first.data[LOST]));
    end

    // second read after the drop and the handshake: 1 exactly for a drop from E on
    while (core_edge < drop_edge + 1) core_tick();
    axi_tick();
    status_read($urandom_range(1), {what, ", second read"}, second);
    if (second.data[LOST] !== (offset >= 0))
      fail($sformatf("%s: second read gives %b, expected %b", what, second.data[LOST], offset >= 0));

    // third read: cleared by the second whatever it returned
    axi_tick();
    status_read(0, {what, ", third read"}, third);
    if (third.data[LOST] !== 1'b0) fail($sformatf("%s: third read gives %b, expected 0", what, third.data[LOST]));
  endtask

  int sweep_cases = 0;

  task automatic sweep(input int delays [$], input int kinds [$], input string mode);
    calibrate(delays);
    foreach (delays[d]) begin
      foreach (kinds[k]) begin
        for (int set_before = 1; set_before >= 0; set_before--) begin
          for (int offset = -2; offset <= response_delay[delays[d]] + 2; offset++) begin
            race(delays[d], offset, kinds[k], set_before, mode);
            sweep_cases++;
          end
        end
      end
    end
    $display("lost_flag_tb: %s sweep done, %0d cases so far", mode, sweep_cases);
  endtask

  // AXI reset while a STATUS read that returned 1 waits for rready

  task automatic reset_during_read(input int hold_cycles, input int reset_cycles, input bit drop_in_reset);
    read_t r;
    string what;
    what = $sformatf("AXI reset %0d cycles after rvalid, %0d long, drop in reset %0d", hold_cycles, reset_cycles,
                     drop_in_reset);
    clear_lost(what);
    axi_tick();
    plan_drop(core_edge + 2, STALE);
    repeat (3) axi_tick();
    hold_ready = 1'b1;
    fork
      status_read(0, {what, ", cut read"}, r);
      begin
        wait (offered);
        repeat (hold_cycles) axi_tick();
        if (drop_in_reset) plan_drop(core_edge + 6, FULL);
        reset_axi(reset_cycles);
      end
    join
    hold_ready = 1'b0;
    if (!r.seen || r.data[LOST] !== 1'b1) fail($sformatf("%s: the cut read offered %h", what, r.data));
    if (r.done) fail({what, ": the cut read completed"});
    repeat (2) axi_tick();

    // reads of other registers, several with bit 3 set, must leave the bit as the cut read left it
    check_all_others({what, ", other registers"});
    expect_lost(1'b1, {what, ", read after"});
    expect_lost(1'b0, {what, ", read after that"});
  endtask

  // Random traffic against the reference

  task automatic soak(input int steps, input int per_mille);
    read_t r;
    int    choice;
    random_per_mille = per_mille;
    drops_on         = 1'b1;
    for (int i = 0; i < steps; i++) begin
      choice = $urandom_range(99);
      axi_tick();
      if (choice < 55) begin
        status_read(int'($urandom_range(6)) - 1, "soak", r);
      end else if (choice < 75) begin
        check_other(other_addrs[$urandom_range(11)], "soak");
      end else if (choice < 82) begin
        axi_write(STATUS, $urandom);
      end else if (choice < 88) begin
        repeat ($urandom_range(12)) core_tick();
      end else if (choice < 93) begin
        hold_ready = 1'b1;
        fork
          status_read(0, "soak, cut read", r);
          begin
            repeat ($urandom_range(8, 1)) axi_tick();
            reset_axi(AXI_RESET_MIN + $urandom_range(4));
          end
        join
        hold_ready = 1'b0;
        repeat (2) axi_tick();
      end else if (choice < 97) begin
        reset_axi(AXI_RESET_MIN);
        repeat ($urandom_range(3)) axi_tick();
      end else begin
        reset_core(CORE_RESET_MIN + $urandom_range(8));
      end
    end
    drops_on         = 1'b0;
    random_per_mille = 0;
    repeat (4) core_tick();
    clear_lost("after the soak");
  endtask

  // Sequence

  initial begin : main
    read_t r;
    reset_rw_model();
    repeat (40) core_tick();
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    repeat (8) core_tick();
    live_from = core_edge;

    $display("lost_flag_tb: reset value");
    expect_lost(1'b0, "after reset");
    check_all_others("after reset");

    $display("lost_flag_tb: each kind of drop sets the bit, a read clears it");
    for (int kind = FULL; kind <= BOTH; kind++) begin
      axi_tick();
      plan_drop(core_edge + 5, kind);
      repeat (4) axi_tick();
      check_all_others($sformatf("bit set by kind %0d", kind));
      axi_write(STATUS, 32'hFFFF_FFFF);
      axi_write(STATUS, 32'h0);
      expect_lost(1'b1, $sformatf("after a drop of kind %0d", kind));
      expect_lost(1'b0, $sformatf("second read after a drop of kind %0d", kind));
      check_all_others($sformatf("bit cleared after kind %0d", kind));
    end

    $display("lost_flag_tb: several drops, one clear");
    axi_tick();
    for (int i = 0; i < 6; i++) plan_drop(core_edge + 3 + 3 * i, (i % 3) + 1);
    repeat (12) axi_tick();
    expect_lost(1'b1, "after six drops");
    expect_lost(1'b0, "second read after six drops");

    $display("lost_flag_tb: drop against a clearing read");
    sweep('{READY_EARLY, 0, 1, 3, 7}, '{FULL, STALE, BOTH}, "functional");

    $display("lost_flag_tb: AXI reset while a read waits for rready");
    for (int hold = 0; hold < 4; hold++) reset_during_read(hold, AXI_RESET_MIN, 1'b0);
    reset_during_read(2, AXI_RESET_MIN + 5, 1'b0);
    reset_during_read(1, AXI_RESET_MIN, 1'b1);

    $display("lost_flag_tb: AXI reset while idle");
    axi_tick();
    plan_drop(core_edge + 3, FULL);
    repeat (3) axi_tick();
    reset_axi(AXI_RESET_MIN);
    check_all_others("after an AXI reset with the bit set");
    expect_lost(1'b1, "after an AXI reset with the bit set");
    expect_lost(1'b0, "second read after an AXI reset with the bit set");
    reset_axi(AXI_RESET_MIN);
    expect_lost(1'b0, "after an AXI reset with the bit clear");

    // a read offered as the port rises is taken at the first edge the AXI domain allows
    axi_tick();
    plan_drop(core_edge + 3, STALE);
    repeat (3) axi_tick();
    reset_axi(AXI_RESET_MIN);
    status_read(0, "read offered as the AXI reset ends", r);
    if (!r.done || r.data[LOST] !== 1'b1) fail("the read offered as the AXI reset ends did not return 1");
    expect_lost(1'b0, "second read after the read offered as the AXI reset ends");

    $display("lost_flag_tb: core reset");
    axi_tick();
    plan_drop(core_edge + 3, FULL);
    repeat (3) axi_tick();
    fork
      reset_core(CORE_RESET_MIN);
      begin
        repeat (8) core_tick();
        axi_tick();
        status_read(0, "read issued in core reset", r);
        if (!core_rst_n) fail("STATUS read served while the core was in reset");
        if (r.data[LOST] !== 1'b0) fail("boxes lost survived a core reset");
      end
    join
    expect_lost(1'b0, "after a core reset");

    // core reset while a read that returned 1 waits, and a drop after the reset that survives its clear
    for (int late_drop = 0; late_drop < 2; late_drop++) begin
      axi_tick();
      plan_drop(core_edge + 3, STALE);
      repeat (3) axi_tick();
      hold_ready = 1'b1;
      fork
        status_read(0, "read held across a core reset", r);
        begin
          wait (offered);
          reset_core(CORE_RESET_MIN);
          if (late_drop) plan_drop(core_edge + 3, FULL);
          repeat (4) axi_tick();
          hold_ready = 1'b0;
          rready     = 1'b1;
        end
      join
      if (r.data[LOST] !== 1'b1) fail("the read held across a core reset did not offer the bit set");
      expect_lost(1'(late_drop), $sformatf("after a held read across a core reset, drop after the reset %0d", late_drop));
      clear_lost("after the held read across a core reset");
    end

    $display("lost_flag_tb: random traffic");
    soak(600, 5);
    soak(600, 60);
    soak(300, 400);

    $display("lost_flag_tb: test mode");
    axi_tick();
    test_mode = 1'b1;
    repeat (4) axi_tick();
    axi_tick();
    plan_drop(core_edge + 3, FULL);
    repeat (3) axi_tick();
    expect_lost(1'b1, "test mode, after a drop");
    expect_lost(1'b0, "test mode, second read");
    sweep('{0, 3}, '{FULL, STALE}, "test mode");
    axi_tick();
    test_mode = 1'b0;
    repeat (8) axi_tick();

    $display("lost_flag_tb: %0d drops, %0d sweep cases", drop_edges.size(), sweep_cases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("lost_flag_tb: %0d errors", errors);
      $display("BENCH FAIL");
      $error("lost_flag_tb failed");
    end
    $finish;
  end

  initial begin : watchdog
    #20000000;
    $display("lost_flag_tb: watchdog expired");
    $display("BENCH FAIL");
    $error("lost_flag_tb watchdog");
    $finish;
  end

endmodule
