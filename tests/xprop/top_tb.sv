// Reset X-propagation bench, top level

`timescale 1ns/1ps

module xprop_top_tb;

  localparam real CORE_PERIOD = 8.417;
  localparam real PIX_PERIOD  = 33.67;
  localparam real SKEW        = 1.0;

  // shortest reset pulses, in cycles of the own clock
  localparam int CORE_RESET_MIN = 32;
  localparam int PIX_RESET_MIN  = 8;
  localparam int AXI_RESET_MIN  = 8;

  // A domain clears its registers 4 cycles of its own clock after the port
  // falls. Outputs are checked from one cycle later until the end of the run.
  localparam int KNOWN_AFTER = 5;

  localparam int TIMEOUT_CYCLES = 4000;

  // registers
  localparam logic [7:0] ID              = 8'h00;
  localparam logic [7:0] CTRL            = 8'h04;
  localparam logic [7:0] STATUS          = 8'h08;
  localparam logic [7:0] DARK_THRESH     = 8'h0c;
  localparam logic [7:0] EDGE_THRESH     = 8'h10;
  localparam logic [7:0] SYM_MAX         = 8'h14;
  localparam logic [7:0] CASCADE_LEN     = 8'h18;
  localparam logic [7:0] FRAMES          = 8'h20;
  localparam logic [7:0] BOXES_PROPOSED  = 8'h28;
  localparam logic [7:0] RECORDS         = 8'h34;

  // pixel burst: a short frame with two shadows, each making one box
  localparam int BURST_ROWS = 16;
  localparam int BOXES      = 2;
  localparam int BOX_Y [BOXES]  = '{8, 12};
  localparam int BOX_X0 [BOXES] = '{40, 200};
  localparam int BOX_W [BOXES]  = '{12, 16};

  localparam int OUTPUTS = 6;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"res_valid", "axi_awready", "axi_wready", "axi_bvalid",
                                               "axi_arready", "axi_rvalid"};
  localparam int PHASES = 4;
  localparam string PHASE_NAMES [PHASES] = '{"reset", "idle", "axi", "pixels"};

  logic        core_clk;
  logic        axi_clk;
  logic        pix_clk;
  logic        core_rst_n;
  logic        pix_rst_n;
  logic        axi_rst_n;
  logic        pix_valid;
  logic [7:0]  pix_data;
  logic        pix_line_start;
  logic        pix_frame_start;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [7:0]  axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [7:0]  axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  vdet dut (.*);

  int          passed;
  int          failed;
  int          phase;
  bit          core_known;
  bit          axi_known;
  int          samples [OUTPUTS][PHASES];
  int          unknown [OUTPUTS][PHASES];
  realtime     first_unknown [OUTPUTS];
  int          records;
  int          unknown_records;
  logic [63:0] record_list [$];

  task automatic check(input bit ok, input string name, input string detail);
    if (ok) passed++;
    else failed++;
    $display("CHECK %s %s %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  // Clocks
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    pix_clk = 1'b0;
    #(5.13);
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  // Sample the control outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    logic [OUTPUTS-1:0] value;
    bit                 armed [OUTPUTS];
    value = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready, res_valid};
    armed = '{core_known, axi_known, axi_known, axi_known, axi_known, axi_known};
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!armed[i]) continue;
      samples[i][phase]++;
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (unknown[i][phase] == 0 && first_unknown[i] == 0.0) begin
          first_unknown[i] = $realtime;
          $display("xprop: %s is %b at %0.1f ns (%s)", OUTPUT_NAMES[i], value[i], $realtime, PHASE_NAMES[phase]);
        end
        unknown[i][phase]++;
      end
    end
  end

  // Take every record
  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      records++;
      if ($isunknown(res_data)) unknown_records++;
      record_list.push_back(res_data);
    end
  end

  // Open the check window a fixed number of cycles after each port falls
  task automatic arm_after_fall();
    fork
      begin
        @(negedge core_rst_n);
        repeat (KNOWN_AFTER) @(posedge core_clk);
        core_known = 1'b1;
      end
      begin
        @(negedge axi_rst_n);
        repeat (KNOWN_AFTER) @(posedge axi_clk);
        axi_known = 1'b1;
      end
    join_none
  endtask

  // Drive buses X while no transfer is offered
  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    axi_awaddr  = 'x;
    axi_wdata   = 'x;
    axi_wstrb   = 'x;
    axi_araddr  = 'x;
  endtask

  task automatic axi_tick();
    @(posedge axi_clk);
    #(SKEW);
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int cycles;
    aw_done = 1'b0;
    w_done  = 1'b0;
    cycles  = 0;
    resp    = 2'bxx;
    axi_tick();
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    while (!(aw_done && w_done) && cycles < TIMEOUT_CYCLES) begin
      @(posedge axi_clk);
      if (axi_awready === 1'b1) aw_done = 1'b1;
      if (axi_wready === 1'b1) w_done = 1'b1;
      #(SKEW);
      if (aw_done) begin
        axi_awvalid = 1'b0;
        axi_awaddr  = 'x;
      end
      if (w_done) begin
        axi_wvalid = 1'b0;
        axi_wdata  = 'x;
        axi_wstrb  = 'x;
      end
      cycles++;
    end
    axi_bready = 1'b1;
    while (cycles < TIMEOUT_CYCLES) begin
      @(posedge axi_clk);
      cycles++;
      if (axi_bvalid === 1'b1) begin
        resp = axi_bresp;
        break;
      end
    end
    #(SKEW);
    axi_idle();
    if (cycles >= TIMEOUT_CYCLES) $display("xprop: write to 0x%02x timed out", addr);
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int cycles;
    cycles = 0;
    data   = 'x;
    resp   = 2'bxx;
    axi_tick();
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    while (cycles < TIMEOUT_CYCLES) begin
      @(posedge axi_clk);
      cycles++;
      if (axi_arready === 1'b1) break;
    end
    #(SKEW);
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    axi_rready  = 1'b1;
    while (cycles < TIMEOUT_CYCLES) begin
      @(posedge axi_clk);
      cycles++;
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        resp = axi_rresp;
        break;
      end
    end
    #(SKEW);
    axi_idle();
    if (cycles >= TIMEOUT_CYCLES) $display("xprop: read of 0x%02x timed out", addr);
  endtask

  task automatic write_and_check(input logic [7:0] addr, input logic [31:0] data, input string name);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    check(resp === 2'b00, {"write_", name}, $sformatf("response %b", resp));
  endtask

  task automatic read_and_check(input logic [7:0] addr, input logic [31:0] want, input string name);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check(data === want && resp === 2'b00, {"read_", name},
          $sformatf("0x%08x response %b, expected 0x%08x", data, resp, want));
  endtask

  // Pixel of the burst frame: road grey with each box's shadow row dark
  function automatic logic [7:0] burst_pixel(input int row, input int column);
    for (int b = 0; b < BOXES; b++)
      if (row == BOX_Y[b] && column >= BOX_X0[b] && column < BOX_X0[b] + BOX_W[b]) return 8'd10;
    return 8'd120 + 8'((row * 7 + column * 3) % 5);
  endfunction

  task automatic pixel_idle();
    pix_valid       = 1'b0;
    pix_data        = 'x;
    pix_line_start  = 'x;
    pix_frame_start = 'x;
  endtask

  task automatic play_burst();
    for (int row = 0; row < BURST_ROWS; row++) begin
      for (int column = 0; column < 320; column++) begin
        @(posedge pix_clk);
        #(SKEW);
        pix_valid       = 1'b1;
        pix_data        = burst_pixel(row, column);
        pix_line_start  = column == 0;
        pix_frame_start = row == 0 && column == 0;
      end
      repeat (4) begin
        @(posedge pix_clk);
        #(SKEW);
        pixel_idle();
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    int          cycles;
    int          start_unknown;
    bit          fields_match;

    passed      = 0;
    failed      = 0;
    phase       = 0;
    core_known  = 1'b0;
    axi_known   = 1'b0;
    records     = 0;
    unknown_records = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = 0.0;
      for (int p = 0; p < PHASES; p++) begin
        samples[i][p] = 0;
        unknown[i][p] = 0;
      end
    end

    // Start with every register X and the ports idle
    core_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    axi_rst_n  = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 'x;
    res_ready  = 1'b1;
    axi_idle();
    pixel_idle();
    $display("xprop: top, resets at their minimum length (core %0d, pix %0d, axi %0d cycles)",
             CORE_RESET_MIN, PIX_RESET_MIN, AXI_RESET_MIN);
    repeat (6) @(posedge pix_clk);

    // Confirm that the run starts from X, else the window below proves nothing
    @(negedge core_clk);
    start_unknown = 0;
    for (int i = 0; i < OUTPUTS; i++)
      if ($isunknown({axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready, res_valid} >> i & 1)) start_unknown++;
    check(start_unknown > 0, "starts_unknown", $sformatf("%0d of %0d control outputs X before the resets",
                                                         start_unknown, OUTPUTS));

    // Pulse the three resets together, each for its minimum length
    arm_after_fall();
    @(posedge core_clk);
    #(CORE_PERIOD / 2.0);
    fork
      begin
        core_rst_n = 1'b0;
        #(CORE_RESET_MIN * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      begin
        pix_rst_n = 1'b0;
        #(PIX_RESET_MIN * PIX_PERIOD + 0.5);
        pix_rst_n = 1'b1;
      end
      begin
        axi_rst_n = 1'b0;
        #(AXI_RESET_MIN * 2.0 * CORE_PERIOD);
        axi_rst_n = 1'b1;
      end
    join
    $display("xprop: resets released at %0.1f ns", $realtime);

    // Let the domains leave reset and stay idle
    repeat (2) @(posedge core_clk);
    phase = 1;
    repeat (64) @(posedge core_clk);

    // AXI reads and the burst's register set
    phase = 2;
    $display("xprop: AXI reads and writes at %0.1f ns", $realtime);
    read_and_check(ID, 32'h5644_4554, "ID");
    axi_read(STATUS, data, resp);
    $display("xprop: STATUS 0x%08x", data);
    read_and_check(FRAMES, 32'd0, "FRAMES");
    read_and_check(RECORDS, 32'd0, "RECORDS");
    write_and_check(DARK_THRESH, 32'd48, "DARK_THRESH");
    write_and_check(EDGE_THRESH, 32'd100, "EDGE_THRESH");
    write_and_check(SYM_MAX, 32'hfffff, "SYM_MAX");
    write_and_check(CASCADE_LEN, 32'd0, "CASCADE_LEN");
    write_and_check(CTRL, 32'd1, "CTRL");
    read_and_check(CTRL, 32'd1, "CTRL");

    // Stream the burst and wait for its records
    phase = 3;
    $display("xprop: pixel burst of %0d rows at %0.1f ns", BURST_ROWS, $realtime);
    play_burst();
    $display("xprop: burst streamed at %0.1f ns, %0d records so far", $realtime, records);
    cycles = 0;
    while (records < BOXES && cycles < 40000) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (64) @(posedge core_clk);
    $display("xprop: %0d records at %0.1f ns", records, $realtime);
    read_and_check(FRAMES, 32'd1, "FRAMES_after");
    read_and_check(BOXES_PROPOSED, 32'(BOXES), "BOXES_PROPOSED");
    read_and_check(RECORDS, 32'(BOXES), "RECORDS_after");
    read_and_check(CTRL, 32'd1, "CTRL_after");

    // Records carry the planted boxes
    fields_match = records == BOXES;
    for (int i = 0; i < records && i < BOXES; i++) begin
      bit found;
      found = 1'b0;
      for (int b = 0; b < BOXES; b++)
        if (record_list[i][63:36] === {4'd1, 8'(BOX_Y[b]), 9'(BOX_X0[b]), 7'(BOX_W[b])}) found = 1'b1;
      if (!found) fields_match = 1'b0;
      $display("xprop: record %016x", record_list[i]);
    end
    check(fields_match, "records", $sformatf("%0d records, expected %0d with the planted boxes", records, BOXES));
    check(unknown_records == 0, "records_known", $sformatf("%0d records with unknown bits", unknown_records));

    // One verdict per control output over the whole window
    for (int i = 0; i < OUTPUTS; i++) begin
      int total_samples;
      int total_unknown;
      string detail;
      total_samples = 0;
      total_unknown = 0;
      detail = "";
      for (int p = 0; p < PHASES; p++) begin
        total_samples += samples[i][p];
        total_unknown += unknown[i][p];
        detail = {detail, $sformatf(" %s %0d/%0d", PHASE_NAMES[p], unknown[i][p], samples[i][p])};
      end
      check(total_unknown == 0 && samples[i][0] > 0 && samples[i][3] > 0, {"known_", OUTPUT_NAMES[i]},
            $sformatf("%0d unknown of %0d samples (X/samples:%s)", total_unknown, total_samples, detail));
    end

    $display("xprop: top ends at %0.1f ns", $realtime);
    $display("CHECKS %0d", passed + failed);
    $display("BENCH DONE");
    $finish;
  end

endmodule
