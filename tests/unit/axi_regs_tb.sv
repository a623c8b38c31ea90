// Register file and cascade loader unit bench

`timescale 1ns/1ps

module axi_regs_tb;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks with coinciding rising edges
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic pix_clk = 1'b0;

  initial begin
    forever begin
      #4 core_clk = ~core_clk;
    end
  end

  initial begin
    #4;
    forever begin
      axi_clk = 1'b1;
      #8;
      axi_clk = 1'b0;
      #8;
    end
  end

  always #17 pix_clk = ~pix_clk;

  int errors = 0;

  // report a mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("axi_regs_tb: ERROR at %0t ns: %s", $time / 1000, what);
    end
  endtask

  // Resets

  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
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
    .test_mode          (1'b0),
    .core_rst_int_n     (core_rst_int_n),
    .core_block         (core_block),
    .axi_rst_int_n      (axi_rst_int_n),
    .axi_response_rst_n (axi_response_rst_n),
    .axi_block          (axi_block),
    .pix_rst_int_n      (pix_rst_int_n)
  );

  // AXI port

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

  // Core side

  logic        enable;
  logic [7:0]  dark_thresh;
  logic [15:0] edge_thresh;
  logic [19:0] sym_max;
  logic [9:0]  cascade_len;
  logic [2:0]  status;
  logic [5:0][31:0] counters;
  logic        commit_req;
  logic [8:0]  commit_addr;
  logic [63:0] commit_data;
  logic        commit_ack;
  logic        commit_error;
  logic        det_active = 1'b0;
  logic        shadow_busy = 1'b0;
  logic        dispatch_busy = 1'b0;
  logic [3:0]  engine_idle = 4'hF;
  logic        cl_valid;
  logic [8:0]  cl_addr;
  logic [63:0] cl_data;
  logic [3:0]  cl_ack = '0;
  logic        lost;
  logic        take_toggle;
  logic        clear_toggle;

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
    .commit_ack     (commit_ack),
    .commit_error   (commit_error)
  );

  cascade_load u_load (
    .clk           (core_clk),
    .rst_n         (core_rst_int_n),
    .test_en       (1'b0),
    .axi_block     (axi_block),
    .core_block    (core_block),
    .commit_req    (commit_req),
    .commit_addr   (commit_addr),
    .commit_data   (commit_data),
    .commit_ack    (commit_ack),
    .commit_error  (commit_error),
    .enable        (enable),
    .det_active    (det_active),
    .shadow_busy   (shadow_busy),
    .dispatch_busy (dispatch_busy),
    .engine_idle   (engine_idle),
    .status        (status),
    .cl_valid      (cl_valid),
    .cl_addr       (cl_addr),
    .cl_data       (cl_data),
    .cl_ack        (cl_ack)
  );

  // No box is dropped here, so STATUS bit 3 must read 0 in every check below
  lost_flag u_lost_flag (
    .clk          (core_clk),
    .rst_n        (core_rst_int_n),
    .axi_block    (axi_block),
    .drop_full    (1'b0),
    .drop_stale   (1'b0),
    .take_toggle  (take_toggle),
    .clear_toggle (clear_toggle),
    .lost         (lost)
  );

  // Core counters that step now and then, cleared by the core reset
  always @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if ($urandom_range(3) == 0) begin
          counters[i] <= counters[i] + 32'(i + 1);
        end
      end
    end
  end

  // Engines: acknowledge each entry after a delay and keep a copy

  logic [63:0] store [4][512];
  int          ack_delay_max = 6;
  int          ack_due [4];
  int          writes_started = 0;
  int          core_cycle = 0;
  logic [8:0]  entry_addr;
  logic [63:0] entry_data;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge core_clk) begin
    cl_ack = '0;
    if (!core_rst_int_n) begin
      for (int e = 0; e < 4; e++) begin
        ack_due[e] = -1;
      end
    end else begin
      if (cl_valid) begin
        writes_started++;
        entry_addr = cl_addr;
        entry_data = cl_data;
        for (int e = 0; e < 4; e++) begin
          if (ack_due[e] >= 0) begin
            fail("entry sent before the last one was acknowledged");
          end
          ack_due[e] = core_cycle + int'($urandom_range(ack_delay_max, 1));
        end
      end
      for (int e = 0; e < 4; e++) begin
        if (ack_due[e] >= 0 && core_cycle >= ack_due[e]) begin
          store[e][entry_addr] = entry_data;
          cl_ack[e] = 1'b1;
          ack_due[e] = -1;
        end
      end
    end
  end

  // AXI master; inputs change on the falling edge and the outputs seen
  // there are those the next rising edge samples

  task automatic write_address(input logic [7:0] addr, input int delay);
    repeat (delay) @(negedge axi_clk);
    awvalid = 1'b1;
    awaddr  = addr;
    while (!awready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    awvalid = 1'b0;
  endtask

  task automatic write_data(input logic [31:0] data, input logic [3:0] strb, input int delay);
    repeat (delay) @(negedge axi_clk);
    wvalid = 1'b1;
    wdata  = data;
    wstrb  = strb;
    while (!wready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    wvalid = 1'b0;
  endtask

  task automatic write_response(output logic [1:0] resp);
    while (!bvalid) begin
      @(negedge axi_clk);
    end
    repeat ($urandom_range(2)) @(negedge axi_clk);
    bready = 1'b1;
    resp   = bresp;
    @(negedge axi_clk);
    bready = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    int order;
    order = int'($urandom_range(2));
    @(negedge axi_clk);
    fork
      write_address(addr, (order == 1) ? int'($urandom_range(3, 1)) : 0);
      write_data(data, strb, (order == 2) ? int'($urandom_range(3, 1)) : 0);
    join
    write_response(resp);
  endtask

  task automatic read_address(input logic [7:0] addr);
    arvalid = 1'b1;
    araddr  = addr;
    while (!arready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    arvalid = 1'b0;
  endtask

  task automatic read_response(output logic [31:0] data, output logic [1:0] resp);
    while (!rvalid) begin
      @(negedge axi_clk);
    end
    repeat ($urandom_range(2)) @(negedge axi_clk);
    rready = 1'b1;
    data   = rdata;
    resp   = rresp;
    @(negedge axi_clk);
    rready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge axi_clk);
    read_address(addr);
    read_response(data, resp);
  endtask

  // Register model

  typedef struct {
    logic [7:0]  addr;
    bit          writable;
    bit          core;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_t;

  register_t   registers [$];
  logic [31:0] model [logic [7:0]];

  task automatic add_register(input logic [7:0] addr, input bit writable, input bit core,
                              input logic [31:0] mask, input logic [31:0] reset_value);
    register_t r;
    r.addr        = addr;
    r.writable    = writable;
    r.core        = core;
    r.mask        = mask;
    r.reset_value = reset_value;
    registers.push_back(r);
  endtask

  function automatic bit mapped(input logic [7:0] addr);
    foreach (registers[i]) begin
      if (registers[i].addr == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic reset_model();
    foreach (registers[i]) begin
      if (registers[i].writable) begin
        model[registers[i].addr] = registers[i].reset_value;
      end
    end
  endtask

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // check one read against the model
  task automatic check_read(input logic [7:0] addr);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (!mapped(addr)) begin
      if (resp !== SLVERR || data !== 32'd0) begin
        fail($sformatf("read of unmapped 0x%02h: resp %0d data %h", addr, resp, data));
      end
    end else if (resp !== OKAY) begin
      fail($sformatf("read of 0x%02h: resp %0d", addr, resp));
    end else if (model.exists(addr) && data !== model[addr]) begin
      fail($sformatf("read of 0x%02h: %h, expected %h", addr, data, model[addr]));
    end else if (addr == 8'h00 && data !== 32'h5644_4554) begin
      fail($sformatf("ID reads %h", data));
    end
  endtask

  // write one register and follow it in the model
  task automatic write_register(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input logic [1:0] expect_resp);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expect_resp) begin
      fail($sformatf("write of 0x%02h: resp %0d, expected %0d", addr, resp, expect_resp));
    end
    foreach (registers[i]) begin
      if (registers[i].addr == addr && registers[i].writable) begin
        model[addr] = ((model[addr] & ~strobe_mask(strb)) | (data & strobe_mask(strb))) & registers[i].mask;
      end
    end
  endtask

  // commit one entry and check that all four engines hold it
  task automatic commit(input logic [8:0] addr, input logic [63:0] data, input logic [1:0] expect_resp);
    int started;
    started = writes_started;
    write_register(8'h40, 32'(addr), 4'hF, OKAY);
    write_register(8'h44, data[31:0], 4'hF, OKAY);
    write_register(8'h48, data[63:32], 4'hF, expect_resp);
    if (expect_resp == OKAY) begin
      if (writes_started != started + 1) begin
        fail($sformatf("%0d engine writes for one commit", writes_started - started));
      end
      for (int e = 0; e < 4; e++) begin
        if (store[e][addr] !== data) begin
          fail($sformatf("engine %0d holds %h at %0d, expected %h", e, store[e][addr], addr, data));
        end
      end
    end else if (writes_started != started) begin
      fail("a refused commit wrote the engines");
    end
  endtask

  // commit again if needed so that the request toggle has the given value
  task automatic set_toggle(input logic value);
    if (commit_req !== value) begin
      commit(9'd300, 64'h0000_0300_0000_0300, OKAY);
    end
    if (commit_req !== value) begin
      fail("request toggle did not change with a commit");
    end
  endtask

  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Sequence

  initial begin : sequence_main
    logic [31:0] data;
    logic [31:0] count_low;
    logic [31:0] count_high;
    logic [1:0]  resp;
    logic [1:0]  wresp;
    int          started;
    bit          done;

    add_register(8'h00, 0, 0, 32'hFFFF_FFFF, 32'h5644_4554);
    add_register(8'h04, 1, 0, 32'h0000_0001, 0);
    add_register(8'h08, 0, 1, 32'h0000_0007, 0);
    add_register(8'h0C, 1, 0, 32'h0000_00FF, 40);
    add_register(8'h10, 1, 0, 32'h0000_FFFF, 600);
    add_register(8'h14, 1, 0, 32'h000F_FFFF, 32'hFFFFF);
    add_register(8'h18, 1, 0, 32'h0000_03FF, 0);
    for (int i = 0; i < 6; i++) begin
      add_register(8'h20 + 8'(4 * i), 0, 1, 32'hFFFF_FFFF, 0);
    end
    add_register(8'h40, 1, 0, 32'h0000_01FF, 0);
    add_register(8'h44, 1, 0, 32'hFFFF_FFFF, 0);
    add_register(8'h48, 1, 0, 32'hFFFF_FFFF, 0);
    reset_model();

    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    repeat (20) @(negedge core_clk);

    $display("axi_regs_tb: reset values");
    foreach (registers[i]) begin
      if (!registers[i].core) begin
        check_read(registers[i].addr);
      end
    end
    axi_read(8'h08, data, resp);
    if (resp !== OKAY || data !== 32'h4) begin
      fail($sformatf("STATUS after reset %h, expected 4", data));
    end

    $display("axi_regs_tb: random register traffic");
    for (int i = 0; i < 400; i++) begin
      logic [7:0] addr;
      addr = ($urandom_range(3) == 0) ? 8'($urandom_range(255)) : registers[$urandom_range(registers.size() - 1)].addr;
      if (addr == 8'h48) begin
        addr = 8'h4C;
      end
      if ($urandom_range(1) == 0) begin
        write_register(addr, $urandom, 4'($urandom), mapped(addr) ? OKAY : SLVERR);
      end else begin
        check_read(addr);
      end
    end
    foreach (registers[i]) begin
      check_read(registers[i].addr);
    end

    $display("axi_regs_tb: configuration outputs");
    write_register(8'h18, 32'd700, 4'hF, OKAY);
    write_register(8'h04, 32'd0, 4'hF, OKAY);
    repeat (2) @(negedge axi_clk);
    if (cascade_len !== 10'd512) begin
      fail($sformatf("CASCADE_LEN 700 drives %0d", cascade_len));
    end
    if (dark_thresh !== 8'(model[8'h0C]) || edge_thresh !== 16'(model[8'h10]) || sym_max !== 20'(model[8'h14])) begin
      fail("thresholds differ from their registers");
    end
    write_register(8'h18, 32'd300, 4'hF, OKAY);
    repeat (2) @(negedge axi_clk);
    if (cascade_len !== 10'd300) begin
      fail($sformatf("CASCADE_LEN 300 drives %0d", cascade_len));
    end

    $display("axi_regs_tb: read and write together");
    for (int i = 0; i < 10; i++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = model[8'h10];
      new_value = 32'($urandom_range(65535));
      @(negedge axi_clk);
      fork
        begin
          read_address(8'h10);
          read_response(data, resp);
        end
        begin
          fork
            write_address(8'h10, 0);
            write_data(new_value, 4'h3, 0);
          join
          write_response(wresp);
        end
      join
      model[8'h10] = new_value;
      if (data !== old_value) begin
        fail($sformatf("read beside a write returned %h, expected the old %h", data, old_value));
      end
    end
    check_read(8'h10);

    $display("axi_regs_tb: counters");
    for (int i = 0; i < 6; i++) begin
      count_low = counters[i];
      axi_read(8'h20 + 8'(4 * i), data, resp);
      count_high = counters[i];
      if (resp !== OKAY || data < count_low || data > count_high) begin
        fail($sformatf("counter %0d read %0d outside %0d..%0d", i, data, count_low, count_high));
      end
    end

    $display("axi_regs_tb: commits");
    for (int i = 0; i < 20; i++) begin
      commit(9'($urandom), {$urandom, $urandom}, OKAY);
    end

    // The random traffic never writes CASCADE_HI, because that starts a commit, so its byte
    // strobes are checked here with every pattern, each a commit of the merged word.
    $display("axi_regs_tb: byte strobes of CASCADE_HI");
    commit(9'd6, 64'hA5A5_A5A5_0000_0006, OKAY);
    for (int strb = 0; strb < 16; strb++) begin
      logic [63:0] entry;
      entry[31:0]  = model[8'h44];
      write_register(8'h48, $urandom, 4'(strb), OKAY);
      entry[63:32] = model[8'h48];
      for (int e = 0; e < 4; e++) begin
        if (store[e][6] !== entry) begin
          fail($sformatf("strobes %b: engine %0d holds %h, expected %h", 4'(strb), e, store[e][6], entry));
        end
      end
      check_read(8'h48);
    end

    $display("axi_regs_tb: refused commits");
    det_active = 1'b1;
    repeat (4) @(negedge core_clk);
    axi_read(8'h08, data, resp);
    if (data !== 32'h1) begin
      fail($sformatf("STATUS with detection active %h, expected 1", data));
    end
    commit(9'd5, 64'h1111_2222_3333_4444, SLVERR);
    det_active = 1'b0;
    shadow_busy = 1'b1;
    commit(9'd5, 64'h1111_2222_3333_4444, SLVERR);
    shadow_busy = 1'b0;
    dispatch_busy = 1'b1;
    repeat (4) @(negedge core_clk);
    axi_read(8'h08, data, resp);
    if (data !== 32'h2) begin
      fail($sformatf("STATUS while busy %h, expected 2", data));
    end
    commit(9'd5, 64'h1111_2222_3333_4444, SLVERR);
    dispatch_busy = 1'b0;
    engine_idle = 4'b1011;
    commit(9'd5, 64'h1111_2222_3333_4444, SLVERR);
    engine_idle = 4'hF;
    write_register(8'h04, 32'd1, 4'h1, OKAY);
    commit(9'd5, 64'h1111_2222_3333_4444, SLVERR);
    axi_read(8'h08, data, resp);
    if (data !== 32'h0) begin
      fail($sformatf("STATUS with enable set %h, expected 0", data));
    end
    write_register(8'h04, 32'd0, 4'h1, OKAY);
    commit(9'd5, 64'h5555_6666_7777_8888, OKAY);

    $display("axi_regs_tb: core reset holds core-side reads");
    set_toggle(1'b1);
    started = writes_started;
    fork
      reset_core(60);
      begin
        repeat (8) @(negedge core_clk);
        check_read(8'h0C);
        if (!core_block) begin
          fail("AXI-side read waited for the core reset");
        end
        axi_read(8'h20, data, resp);
        if (core_block) begin
          fail("core-side read served while the core was blocked");
        end
        if (resp !== OKAY || data > 32'd20) begin
          fail($sformatf("FRAMES after core reset %0d resp %0d", data, resp));
        end
      end
    join
    repeat (50) @(negedge core_clk);
    if (writes_started != started) begin
      fail("the core reset looked like a commit");
    end

    $display("axi_regs_tb: commit held while the core is blocked");
    set_toggle(1'b1);
    fork
      reset_core(60);
      begin
        repeat (8) @(negedge core_clk);
        started = writes_started;
        write_register(8'h48, 32'h0BAD_F00D, 4'hF, OKAY);
        if (core_block) begin
          fail("commit served while the core was blocked");
        end
        if (writes_started != started + 1) begin
          fail("held commit did not write the engines");
        end
      end
    join

    $display("axi_regs_tb: core reset during a commit");
    set_toggle(1'b0);
    ack_delay_max = 200;
    started = writes_started;
    done = 1'b0;
    fork
      begin
        write_register(8'h48, 32'h1234_5678, 4'hF, SLVERR);
        done = 1'b1;
      end
      begin
        wait (writes_started == started + 1);
        repeat (10) @(negedge core_clk);
        reset_core(40);
      end
    join
    ack_delay_max = 6;
    repeat (100) @(negedge core_clk);
    if (writes_started != started + 1) begin
      fail("engines written again count_high the core reset");
    end
    commit(9'd77, 64'hCAFE_0000_0000_0077, OKAY);

    $display("axi_regs_tb: 513 commits, then an AXI reset alone");
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (10) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (10) @(negedge axi_clk);
    reset_model();
    for (int i = 0; i < 513; i++) begin
      started = writes_started;
      write_register(8'h48, 32'(i), 4'hF, OKAY);
      if (writes_started != started + 1) begin
        fail($sformatf("commit %0d wrote the engines %0d times", i, writes_started - started));
      end
    end
    if (commit_req !== 1'b1) begin
      fail("request toggle is not 1 after 513 commits");
    end
    write_register(8'h04, 32'd1, 4'h1, OKAY);
    started = writes_started;
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (10) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (60) @(negedge core_clk);
    if (writes_started != started) begin
      fail("the AXI reset looked like a commit");
    end
    if (enable !== 1'b0) begin
      fail("CTRL.enable survived the AXI reset");
    end
    reset_model();
    foreach (registers[i]) begin
      if (!registers[i].core) begin
        check_read(registers[i].addr);
      end
    end
    commit(9'd100, 64'hFEED_0000_0000_0100, OKAY);

    $display("axi_regs_tb: AXI reset while the engines are written");
    ack_delay_max = 60;
    write_register(8'h40, 32'd200, 4'hF, OKAY);
    write_register(8'h44, 32'hAAAA_5555, 4'hF, OKAY);
    started = writes_started;
    fork
      begin
        @(negedge axi_clk);
        fork
          write_address(8'h48, 0);
          write_data(32'h5555_AAAA, 4'hF, 0);
        join
      end
      begin
        wait (writes_started == started + 1);
        @(negedge axi_clk);
        axi_rst_n = 1'b0;
        repeat (10) @(negedge axi_clk);
        axi_rst_n = 1'b1;
      end
    join
    repeat (150) @(negedge core_clk);
    for (int e = 0; e < 4; e++) begin
      if (store[e][200] !== 64'h5555_AAAA_AAAA_5555) begin
        fail($sformatf("engine %0d lost the entry handed over count_low the AXI reset", e));
      end
    end
    if (writes_started != started + 1) begin
      fail("engines written again count_high the AXI reset");
    end
    ack_delay_max = 6;
    reset_model();
    commit(9'd201, 64'h0123_4567_89AB_CDEF, OKAY);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("axi_regs_tb: %0d errors", errors);
      $display("BENCH FAIL");
      $error("axi_regs_tb failed");
    end
    $finish;
  end

  initial begin : watchdog
    #5000000;
    $display("axi_regs_tb: watchdog expired");
    $display("BENCH FAIL");
    $error("axi_regs_tb watchdog");
    $finish;
  end

endmodule
