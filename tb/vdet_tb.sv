// Narrows-VDET top-level testbench

`timescale 1ns/1ps

module vdet_tb;

  // register map
  localparam logic [7:0] ID              = 8'h00;
  localparam logic [7:0] CTRL            = 8'h04;
  localparam logic [7:0] STATUS          = 8'h08;
  localparam logic [7:0] DARK_THRESH     = 8'h0c;
  localparam logic [7:0] EDGE_THRESH     = 8'h10;
  localparam logic [7:0] SYM_MAX         = 8'h14;
  localparam logic [7:0] CASCADE_LEN     = 8'h18;
  localparam logic [7:0] FRAMES          = 8'h20;
  localparam logic [7:0] GEOMETRY_ERRORS = 8'h24;
  localparam logic [7:0] BOXES_PROPOSED  = 8'h28;
  localparam logic [7:0] BOXES_DROPPED   = 8'h2c;
  localparam logic [7:0] BOXES_STALE     = 8'h30;
  localparam logic [7:0] RECORDS         = 8'h34;
  localparam logic [7:0] CASCADE_ADDR    = 8'h40;
  localparam logic [7:0] CASCADE_LO      = 8'h44;
  localparam logic [7:0] CASCADE_HI      = 8'h48;

  localparam logic [31:0] ID_VALUE = 32'h5644_4554;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // STATUS bits
  localparam int ACTIVE  = 0;
  localparam int BUSY    = 1;
  localparam int ALLOWED = 2;
  localparam int LOST    = 3;

  // shortest reset pulses, in cycles of the own clock
  localparam int PIX_RESET_MIN  = 8;
  localparam int CORE_RESET_MIN = 32;
  localparam int AXI_RESET_MIN  = 8;

  localparam int BOX_INTERVAL_LIMIT = 600;
  localparam int SWEEP_CYCLES       = 2048;
  localparam int WINDOW_RECORDS     = 100;
  localparam int ALL_ROWS           = 1000;

  // single-entry cascades with a known outcome, whatever the patch
  localparam logic [63:0] ENTRY_PASS   = 64'h8000_0000_0000_0081;
  localparam logic [63:0] ENTRY_REJECT = 64'h8000_0000_0000_3fff;

  localparam int AS_MODEL   = 0;
  localparam int STAGE_PASS = 1;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  localparam int TOGETHER = 0;
  localparam int AW_FIRST = 1;
  localparam int W_FIRST  = 2;

  // clocks and resets
  logic    core_clk;
  logic    axi_clk;
  logic    pix_clk;
  logic    core_rst_n;
  logic    pix_rst_n;
  logic    axi_rst_n;
  real     core_period;
  real     pix_period;
  real     pix_offset;
  bit      configured;
  realtime pix_edge_time;
  realtime pixel_write_time;

  // design ports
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

  // run state
  string       test;
  int          seed;
  int          errors;
  int          frame_number;
  logic [31:0] case_regs [4];
  logic [63:0] case_cascade [512];
  logic [31:0] case_counts [3];
  logic [31:0] random_state;
  int          cascade_loaded;
  int          frame_play [16];
  real         least_margin;

  // dropped and stale total when STATUS.boxes lost was last seen clear at rest, and the reads that
  // have shown it set since
  bit          drops_allowed;
  int          lost_clear_total;
  int          lost_reads_set;

  vdet dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  vdet_axi_master axi (
    .clk     (axi_clk),
    .rst_n   (axi_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  vdet_pixel_source pix (
    .clk         (pix_clk),
    .valid       (pix_valid),
    .data        (pix_data),
    .line_start  (pix_line_start),
    .frame_start (pix_frame_start)
  );

  vdet_record_check check (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // parse the run's options
  initial begin
    real period;
    errors        = 0;
    frame_number  = 0;
    lost_clear_total = 0;
    lost_reads_set   = 0;
    least_margin  = 1.0e9;
    for (int f = 0; f < 16; f++) frame_play[f] = -1;
    configured    = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    pix_edge_time = 0.0;
    pixel_write_time = 0.0;
    if (!$value$plusargs("test=%s", test)) test = "";
    drops_allowed = (test == "workload" || test == "backpressure");
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.417;
    core_period = period;

    // keep the pixel clock at a quarter of the core rate, offset by -0.3 % to +0.3 % in seeded runs
    pix_offset = (seed == 0) ? 0.0 : 0.001 * real'((seed % 7) - 3);
    pix_period = period * (33.67 / 8.417) * (1.0 + pix_offset);
    random_state = 32'h1f83_d9ab ^ seed;
    if (random_state == 0) random_state = 1;
    axi.seed(seed);
    pix.seed(seed);
    check.seed(seed);
    configured = 1'b1;
  end

  // core_clk and axi_clk from one process, so every axi_clk rise meets a core_clk rise
  initial begin
    realtime start;
    longint  half;
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    wait (configured);
    start = $realtime;
    half  = 0;
    forever begin
      half++;
      #(start + half * core_period / 2.0 - $realtime);
      if (half % 2 == 1) begin
        core_clk = 1'b1;
        axi_clk  = ~axi_clk;
      end else begin
        core_clk = 1'b0;
      end
    end
  end

  // pix_clk, asynchronous, with an odd phase
  initial begin
    realtime start;
    longint  half;
    pix_clk = 1'b0;
    wait (configured);
    #(3.71 + 1.37 * (seed % 11));
    start = $realtime;
    half  = 0;
    forever begin
      half++;
      #(start + half * pix_period / 2.0 - $realtime);
      pix_clk = ~pix_clk;
    end
  end

  always @(posedge pix_clk) begin
    pix_edge_time = $realtime;
    if (pix_valid === 1'b1) pixel_write_time = $realtime;
  end

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("vdet_tb: error: %s at %0.3f ns", text, $realtime);
  endtask

  // stop a run that has gone wrong everywhere
  initial begin
    wait (configured);
    wait (errors + check.errors >= 200);
    $display("vdet_tb: %s: stopped after 200 errors", test);
    finish_run();
  end

  task automatic note(input string text);
    $display("vdet_tb: %s: %s (%0.1f us)", test, text, $realtime / 1000.0);
  endtask

  // Records against their rows

  // A box is dispatched only once its shadow row is complete at the line store, and its sweep then
  // takes 2,048 cycles, so no record can leave earlier than that after the row's pixel 319 (or its
  // last pixel, when the row is short) was presented.
  always @(posedge core_clk) begin
    int      frame;
    int      case_frame;
    int      entry;
    real     margin;
    if (check.armed && res_valid === 1'b1 && res_ready === 1'b1 && !$isunknown(res_data)) begin
      frame      = int'(res_data[63:60]);
      case_frame = check.plan_case_frame[frame];
      entry      = (case_frame > 0) ? pix.row_done(case_frame, int'(res_data[59:52])) : -1;
      if (entry >= 0 && pix.shown_in[entry] == frame_play[frame]) begin
        margin = ($realtime - pix.shown_at[entry]) / core_period;
        if (margin < least_margin) least_margin = margin;
        if (margin < SWEEP_CYCLES)
          fail($sformatf("record of frame %0d y %0d x0 %0d left %0.0f core cycles after its row was complete",
                         frame, res_data[59:52], res_data[51:43], margin));
      end
    end
  end

  // Resets

  // distance of a coming instant from the nearest pix_clk rise
  function automatic real pix_clearance(input real delay);
    real phase;
    phase = $realtime + delay - pix_edge_time;
    phase = phase - pix_period * $floor(phase / pix_period);
    return (phase < pix_period - phase) ? phase : pix_period - phase;
  endfunction

  // core cycle of a coming instant, counted from the last rise of pix_clk or from a pixel write
  function automatic int core_phase(input real delay, input realtime reference, input real span);
    real phase;
    phase = $realtime + delay - reference;
    phase = phase - span * $floor(phase / span);
    return int'($floor(phase / core_period));
  endfunction

  // pulse the chosen resets from one instant, each for its own number of cycles
  task automatic do_pulse_resets(input bit pix_reset, input bit core_reset, input bit axi_reset,
                                 input int pix_cycles, input int core_cycles, input int axi_cycles,
                                 input int phase, input bit from_pixel);
    real pix_length;
    real core_length;
    real axi_length;
    real release_at;
    real offset;
    bit  found;
    int  tries;
    pix_length  = pix_cycles * pix_period;
    core_length = core_cycles * core_period;
    axi_length  = axi_cycles * 2.0 * core_period;
    release_at  = core_reset ? core_length : pix_length;
    tries       = 0;

    // fall between two core_clk rises, at an instant whose pix_clk transitions keep 2 ns from a pix_clk rise
    // and whose release lands in the asked phase
    forever begin
      @(posedge core_clk);
      tries++;
      found = 1'b0;
      for (int i = 0; i < 3 && !found; i++) begin
        offset = core_period * (i == 0 ? 0.5 : i == 1 ? 0.25 : 0.75);
        if (pix_reset && pix_clearance(offset) < 2.0) continue;
        if (core_reset && pix_clearance(offset + core_length) < 2.0) continue;
        if (phase >= 0 && from_pixel && core_phase(offset + release_at, pixel_write_time, 2.0 * pix_period) != phase) continue;
        if (phase >= 0 && !from_pixel && core_phase(offset + release_at, pix_edge_time, pix_period) != phase) continue;
        found = 1'b1;
      end
      if (found) break;
      if (tries > 64) begin
        fail($sformatf("reset release never fell in core cycle %0d", phase));
        offset = core_period / 2.0;
        break;
      end
    end
    #(offset);

    fork
      if (pix_reset) begin
        pix_rst_n = 1'b0;
        #(pix_length);
        pix_rst_n = 1'b1;
      end
      if (core_reset) begin
        core_rst_n = 1'b0;
        #(core_length);
        core_rst_n = 1'b1;
      end
      if (axi_reset) begin
        axi_rst_n = 1'b0;
        #(axi_length);
        axi_rst_n = 1'b1;
      end
    join
    if (core_reset) begin
      frame_number     = 0;
      lost_clear_total = 0;
      lost_reads_set   = 0;
    end
  endtask

  // one process pulses the resets for every caller, so its body is built once
  bit reset_pending;
  bit reset_pix;
  bit reset_core;
  bit reset_axi;
  int reset_pix_cycles;
  int reset_core_cycles;
  int reset_axi_cycles;
  int reset_phase;
  bit reset_from_pixel;

  initial begin
    reset_pending = 1'b0;
    forever begin
      wait (reset_pending);
      do_pulse_resets(reset_pix, reset_core, reset_axi, reset_pix_cycles, reset_core_cycles, reset_axi_cycles,
                      reset_phase, reset_from_pixel);
      reset_pending = 1'b0;
    end
  end

  task automatic pulse_resets(input bit pix_reset, input bit core_reset, input bit axi_reset,
                              input int pix_cycles, input int core_cycles, input int axi_cycles,
                              input int phase, input bit from_pixel);
    reset_pix         = pix_reset;
    reset_core        = core_reset;
    reset_axi         = axi_reset;
    reset_pix_cycles  = pix_cycles;
    reset_core_cycles = core_cycles;
    reset_axi_cycles  = axi_cycles;
    reset_phase       = phase;
    reset_from_pixel  = from_pixel;
    reset_pending     = 1'b1;
    wait (!reset_pending);
  endtask

  // start a case frame so that its frame start is sampled on the given pix_clk rise after the resets
  task automatic play_after_release(input int case_frame, input int rows, input int edge_number,
                                    input int variant);
    start_frame(case_frame, variant);
    if (edge_number >= 3) begin
      repeat (edge_number - 2) @(posedge pix_clk);
      @(negedge pix_clk);
    end
    pix.noise = 1'b0;
    pix.schedule(pix.frame_first[case_frame], frame_last(case_frame, rows));
  endtask

  // Registers

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] resp;
    axi.write(addr, data, 4'hf, random_below(3), resp);
    if (axi.aborted) fail($sformatf("write to 0x%02x abandoned", addr));
    else if (resp !== want) fail($sformatf("write to 0x%02x answered %0d, expected %0d", addr, resp, want));
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi.read(addr, data, resp);
    if (axi.aborted) fail($sformatf("read of 0x%02x abandoned", addr));
    else if (resp !== OKAY) fail($sformatf("read of 0x%02x answered %0d", addr, resp));
    else if (addr == STATUS) note_lost(data);
  endtask

  // Count every read of STATUS.boxes lost as set. A run that drops no box must never see it.
  task automatic note_lost(input logic [31:0] status);
    if ($isunknown(status[LOST])) fail("STATUS.boxes lost reads x");
    if (status[LOST] !== 1'b1) return;
    lost_reads_set++;
    if (!drops_allowed) fail("STATUS.boxes lost reads 1 in a run that drops no box");
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] want, input string name);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== want) fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, data, want));
  endtask

  task automatic commit_entry(input int index, input logic [63:0] entry, output logic [1:0] resp);
    write_reg(CASCADE_ADDR, 32'(index), OKAY);
    write_reg(CASCADE_LO, entry[31:0], OKAY);
    axi.write(CASCADE_HI, entry[63:32], 4'hf, random_below(3), resp);
  endtask

  function automatic string response_name(input logic [1:0] resp);
    case (resp)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  task automatic expect_commit(input int index, input logic [63:0] entry, input logic [1:0] want,
                               input string when);
    logic [1:0] resp;
    commit_entry(index, entry, resp);
    if (axi.aborted) fail($sformatf("commit %s abandoned", when));
    else if (resp !== want)
      fail($sformatf("commit %s answered %s", when, response_name(resp)));
    else note($sformatf("commit %s answered %s", when, response_name(want)));
  endtask

  task automatic load_registers();
    write_reg(DARK_THRESH, case_regs[0], OKAY);
    write_reg(EDGE_THRESH, case_regs[1], OKAY);
    write_reg(SYM_MAX, case_regs[2], OKAY);
    write_reg(CASCADE_LEN, case_regs[3], OKAY);
  endtask

  // load entries in the shortest AXI sequence
  task automatic load_cascade(input int length);
    logic [1:0] resp [3];
    axi.ready_delay = 0;
    // start each write in the cycle after the last response
    for (int i = 0; i < length; i++) begin
      axi.immediate = (i > 0);
      axi.write(CASCADE_ADDR, 32'(i), 4'hf, TOGETHER, resp[0]);
      axi.immediate = 1'b1;
      axi.write(CASCADE_LO, case_cascade[i][31:0], 4'hf, TOGETHER, resp[1]);
      axi.immediate = 1'b1;
      axi.write(CASCADE_HI, case_cascade[i][63:32], 4'hf, TOGETHER, resp[2]);
      if (resp[0] !== OKAY || resp[1] !== OKAY || resp[2] !== OKAY)
        fail($sformatf("commit of entry %0d answered %0d, %0d, %0d", i, resp[0], resp[1], resp[2]));
    end
    axi.ready_delay = 2;
    note($sformatf("cascade loaded, %0d entries", length));
  endtask

  task automatic set_enable(input bit enable);
    write_reg(CTRL, {31'd0, enable}, OKAY);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(STATUS, status);
  endtask

  task automatic expect_counters(input int frames, input int geometry, input int proposed,
                                 input int dropped, input int stale, input int records);
    logic [31:0] value;
    int          want [6];
    string       names [6];
    logic [7:0]  addrs [6];
    want  = '{frames, geometry, proposed, dropped, stale, records};
    names = '{"FRAMES", "GEOMETRY_ERRORS", "BOXES_PROPOSED", "BOXES_DROPPED", "BOXES_STALE", "RECORDS"};
    addrs = '{FRAMES, GEOMETRY_ERRORS, BOXES_PROPOSED, BOXES_DROPPED, BOXES_STALE, RECORDS};
    for (int i = 0; i < 6; i++) begin
      read_reg(addrs[i], value);
      if (want[i] >= 0 && value !== 32'(want[i])) fail($sformatf("%s reads %0d, expected %0d", names[i], value, want[i]));
    end
  endtask

  task automatic read_counter(input logic [7:0] addr, output int value);
    logic [31:0] data;
    read_reg(addr, data);
    value = int'(data);
  endtask

  // Cases and frames

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++) case_regs[i] = 'x;
    for (int i = 0; i < 3; i++) case_counts[i] = 'x;
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "counts.hex"}, case_counts);
    $readmemh({folder, "cascade.hex"}, case_cascade);
    pix.load({folder, "pixels.hex"});
    check.load({folder, "expected.hex"});
    check.case_sym_max = int'(case_regs[2]);
    if ($isunknown({case_regs[0], case_regs[1], case_regs[2], case_regs[3]}) ||
        $isunknown({case_counts[0], case_counts[1], case_counts[2]}) || $isunknown(case_cascade[511]))
      fail({"case ", name, " is incomplete"});
    note($sformatf("case %s: %0d frames, %0d pixel cycles, %0d boxes", name, pix.frames, pix.length,
                   check.expected_count));
  endtask

  // last entry of a frame prefix, or of the whole frame with the idle cycles that follow it
  function automatic int frame_last(input int case_frame, input int rows);
    return (rows >= 200) ? pix.frame_end(case_frame) : pix.row_first(case_frame, rows);
  endfunction

  task automatic start_frame(input int case_frame, input int variant);
    frame_number++;
    frame_play[frame_number % 16] = pix.plays + 1;
    check.start_frame(frame_number, case_frame, variant, int'(case_regs[2]));
  endtask

  // stream rows of a case frame as the next frame of the design
  task automatic play_frame(input int case_frame, input int rows, input int variant);
    start_frame(case_frame, variant);
    pix.play(pix.frame_first[case_frame], frame_last(case_frame, rows));
  endtask

  // stream the whole case, every frame start being taken
  task automatic play_case();
    for (int f = 1; f <= pix.frames; f++) start_frame(f, AS_MODEL);
    pix.play(0, pix.length);
  endtask

  task automatic wait_row(input int case_frame, input int row, input int column);
    pix.wait_position(pix.row_first(case_frame, row) + column);
  endtask

  // wait until nothing is in flight and the result port has been quiet for a while
  task automatic do_settle();
    logic [31:0] status;
    int          polls;
    pix.wait_played();
    polls = 0;
    forever begin
      repeat (64) @(posedge axi_clk);
      read_status(status);
      if (status[BUSY] === 1'b0) break;
      if (++polls > 6000) begin
        fail("STATUS.busy never cleared");
        break;
      end
    end
    check.wait_quiet(64, 400000);
  endtask

  bit settle_pending;

  initial begin
    settle_pending = 1'b0;
    forever begin
      wait (settle_pending);
      do_settle();
      settle_pending = 1'b0;
    end
  end

  task automatic settle();
    settle_pending = 1'b1;
    wait (!settle_pending);
  endtask

  // smallest prefix of a case frame that holds its first boxes
  function automatic int rows_for_boxes(input int case_frame, input int boxes);
    int row;
    row = check.box_row(case_frame, boxes - 1);
    return (row < 0) ? 200 : row + 1;
  endfunction

  // Start-up

  // Keep the design's assertions off until every reset has acted. From a random start the core and
  // AXI domains run for up to four cycles before their synchronized resets assert.
  initial begin
    $assertoff;
    core_rst_n = 1'b0;
    pix_rst_n  = 1'b0;
    axi_rst_n  = 1'b0;
  end

  // hold every reset from the start and release it, at its minimum length or longer, with the
  // bench's own stimulus random in the shortest case
  task automatic boot(input bit shortest);
    wait (configured);
    if (shortest) begin
      pix.noise           = 1'b1;
      check.ready_mode    = READY_RANDOM;
      check.ready_percent = 50;
      axi.scramble();
      fork
        begin
          repeat (PIX_RESET_MIN) @(posedge pix_clk);
          #(pix_period / 4.0);
          pix_rst_n = 1'b1;
        end
        begin
          repeat (CORE_RESET_MIN) @(posedge core_clk);
          #(core_period / 2.0);
          core_rst_n = 1'b1;
        end
        begin
          repeat (AXI_RESET_MIN) @(posedge axi_clk);
          #(core_period / 2.0);
          axi_rst_n = 1'b1;
        end
      join
    end else begin
      repeat (48) @(posedge core_clk);
      #(core_period / 2.0);
      core_rst_n = 1'b1;
      pix_rst_n  = 1'b1;
      axi_rst_n  = 1'b1;
    end
    $asserton;
    pix.noise = 1'b0;
    check.ready_mode = READY_HIGH;
    repeat (8) @(posedge core_clk);
    check.armed = 1'b1;
    note("out of reset");
  endtask

  // load a case with the cascade entries that its CASCADE_LEN reaches
  task automatic configure(input string name);
    load_case(name);
    load_registers();
    cascade_loaded = (case_regs[3] > 512) ? 512 : int'(case_regs[3]);
    load_cascade(cascade_loaded);
  endtask

  // Pulse all three resets at their minimum between two parts of a run, so that the next part starts
  // from the same state as after boot. The wait keeps its frame start clear of rises 1 and 2.
  task automatic restart(input string part);
    note($sformatf("all resets together before the %s part", part));
    pulse_resets(1, 1, 1, PIX_RESET_MIN, CORE_RESET_MIN, AXI_RESET_MIN, -1, 0);
    repeat (16) @(posedge pix_clk);
  endtask

  // Runs

  // whole case, every record checked and nothing lost
  task automatic run_complete(input string name, input int ready_percent);
    boot(0);
    configure(name);
    if (ready_percent < 100) begin
      check.ready_mode    = READY_RANDOM;
      check.ready_percent = ready_percent;
    end
    set_enable(1);
    play_case();
    for (int f = 1; f <= pix.frames; f++) begin
      pix.wait_position(pix.frame_end(f));
      note($sformatf("frame %0d streamed, %0d records so far", f, check.transfers));
    end
    settle();
    for (int f = 1; f <= pix.frames; f++) check.expect_rows(f, ALL_ROWS);
    expect_counters(case_counts[0], case_counts[2], case_counts[1], 0, 0, case_counts[1]);
    if (check.transfers != case_counts[1])
      fail($sformatf("%0d records transferred, expected %0d", check.transfers, case_counts[1]));
  endtask

  task automatic run_workload();
    int      proposed;
    int      dropped;
    int      stale;
    int      records;
    int      first;
    int      last;
    realtime stream_end;
    real     interval;

    boot(0);
    configure("workload");
    set_enable(1);
    play_case();
    for (int f = 1; f <= pix.frames; f++) begin
      pix.wait_position(pix.frame_end(f));
      note($sformatf("frame %0d streamed, %0d records so far", f, check.transfers));
    end
    stream_end = $realtime;
    settle();
    for (int f = 1; f <= pix.frames; f++) check.expect_any(f, ALL_ROWS);
    read_counter(BOXES_PROPOSED, proposed);
    read_counter(BOXES_DROPPED, dropped);
    read_counter(BOXES_STALE, stale);
    read_counter(RECORDS, records);
    note($sformatf("%0d proposed, %0d records, %0d dropped, %0d stale", proposed, records, dropped, stale));
    expect_counters(case_counts[0], case_counts[2], case_counts[1], -1, -1, check.transfers);
    if (proposed != records + dropped + stale)
      fail($sformatf("BOXES_PROPOSED %0d is not records + dropped + stale", proposed));

    // take the interval over the records that left while proposals were still coming
    first = 8;
    last  = check.transfers_until(stream_end) - 1;
    if (last - first < WINDOW_RECORDS) begin
      fail($sformatf("only %0d records before the end of the stream", last + 1));
    end else begin
      interval = (check.time_of(last) - check.time_of(first)) / core_period / real'(last - first);
      $display("FIGURE box_interval_cycles %0d", int'(interval + 0.5));
      if (interval > BOX_INTERVAL_LIMIT) fail($sformatf("%0.1f core cycles a record, the limit is %0d", interval, BOX_INTERVAL_LIMIT));
    end
    lost_at_rest("after the workload", -1);
  endtask

  // what each reset alone does, and access right after it
  task automatic run_resets();
    int          proposed;
    int          earlier;
    int          cut;
    int          rows;
    int          next_box_rows;
    logic [31:0] value;

    boot(0);
    configure("resets");
    set_enable(1);

    // cut frame 2 in a row after its second box, with no box in that row or the next
    cut = rows_for_boxes(2, 2) + 1;
    while (check.boxes_in_rows(2, cut, cut + 1) != 0) cut++;
    rows      = rows_for_boxes(1, 1) + 1;
    next_box_rows = cut + 2;
    while (check.boxes_in_rows(2, cut, next_box_rows - 1) == 0 && next_box_rows < 200) next_box_rows++;

    // pix reset alone: boxes proposed before it are still verified
    note($sformatf("pix reset alone in row %0d", cut));
    play_frame(2, ALL_ROWS, AS_MODEL);
    wait_row(2, cut, 160);
    pulse_resets(1, 0, 0, 12, 0, 0, -1, 0);
    fork
      play_after_release(1, rows, 8, AS_MODEL);
      begin
        read_counter(BOXES_PROPOSED, proposed);
        if (proposed != check.boxes_in_rows(2, 0, cut - 1))
          fail($sformatf("%0d boxes proposed before the pix reset, expected %0d", proposed,
                         check.boxes_in_rows(2, 0, cut - 1)));
        expect_reg(FRAMES, 32'd1, "FRAMES after pix reset");
        expect_reg(CTRL, 32'd1, "CTRL after pix reset");
        expect_reg(DARK_THRESH, case_regs[0], "DARK_THRESH after pix reset");
        expect_reg(CASCADE_LEN, case_regs[3], "CASCADE_LEN after pix reset");
      end
    join
    settle();
    check.expect_first(1, proposed);
    check.expect_rows(2, rows - 1);
    expect_counters(2, -1, proposed + check.boxes_in_rows(1, 0, rows - 1), 0, 0, check.transfers);

    // core reset alone with boxes in flight; a counter read waits for the core
    note("core reset alone");
    play_frame(2, ALL_ROWS, AS_MODEL);
    wait_row(2, cut, 160);
    fork
      pulse_resets(0, 1, 0, 0, 48, 0, -1, 0);
      begin
        repeat (8) @(posedge axi_clk);
        read_reg(RECORDS, value);
        if (value !== 0) fail($sformatf("RECORDS read %0d across a core reset", value));
      end
    join
    fork
      play_after_release(1, rows, 8, AS_MODEL);
      begin
        axi.immediate = 1'b1;
        read_reg(FRAMES, value);
        if (value !== 0) fail($sformatf("FRAMES reads %0d right after a core reset", value));
        expect_reg(CTRL, 32'd1, "CTRL after core reset");
        expect_reg(EDGE_THRESH, case_regs[1], "EDGE_THRESH after core reset");
        expect_reg(SYM_MAX, case_regs[2], "SYM_MAX after core reset");
      end
    join
    settle();
    check.expect_any(3, ALL_ROWS);
    check.expect_rows(1, rows - 1);
    expect_counters(1, 0, check.boxes_in_rows(1, 0, rows - 1), 0, 0, check.transfers);

    // AXI reset alone: registers back to reset values, detection stops, counters stay
    note("AXI reset alone");
    read_counter(BOXES_PROPOSED, earlier);
    play_frame(2, next_box_rows, AS_MODEL);
    wait_row(2, cut, 160);

    // Let the boxes in flight finish first. CASCADE_LEN returns to 0 with the AXI reset, and the
    // interface leaves open which length a box in flight then uses.
    do read_status(value); while (value[BUSY] === 1'b1);
    if (pix.position >= pix.row_first(2, next_box_rows - 1))
      fail("the engines were still busy when the next box of frame 2 was due");
    fork
      pulse_resets(0, 0, 1, 0, 0, 12, -1, 0);
      begin
        bit answered;
        wait (axi_rst_n === 1'b0);
        repeat (6) @(posedge axi_clk);
        axi.offer_in_reset(DARK_THRESH, 32'h5a, 3, answered);
        if (answered) fail("a write offered in AXI reset was answered");
      end
    join
    axi.immediate = 1'b1;
    read_reg(CTRL, value);
    if (value !== 0) fail($sformatf("CTRL reads 0x%08x right after an AXI reset", value));
    read_counter(BOXES_PROPOSED, proposed);
    expect_reg(FRAMES, 32'd2, "FRAMES after AXI reset");
    expect_reg(DARK_THRESH, 32'd40, "DARK_THRESH after AXI reset");
    expect_reg(EDGE_THRESH, 32'd600, "EDGE_THRESH after AXI reset");
    expect_reg(SYM_MAX, 32'h000f_ffff, "SYM_MAX after AXI reset");
    expect_reg(CASCADE_LEN, 32'd0, "CASCADE_LEN after AXI reset");
    expect_reg(CASCADE_ADDR, 32'd0, "CASCADE_ADDR after AXI reset");
    expect_reg(ID, ID_VALUE, "ID after AXI reset");
    load_registers();
    set_enable(1);
    settle();
    read_counter(BOXES_PROPOSED, value);
    if (int'(value) != proposed) fail($sformatf("%0d boxes proposed after the AXI reset", int'(value) - proposed));
    check.expect_first(2, proposed - earlier);
    expect_counters(2, -1, proposed, 0, 0, check.transfers);

    // frame after the AXI reset
    play_frame(1, rows, AS_MODEL);
    settle();
    check.expect_rows(3, rows - 1);

    // all three together in the middle of a frame
    note("all resets together");
    play_frame(2, ALL_ROWS, AS_MODEL);
    wait_row(2, cut, 160);
    pulse_resets(1, 1, 1, 12, 48, 24, -1, 0);
    fork
      begin
        // frame start on rise 8 while the registers come back; a single row without detection
        play_after_release(1, 1, 8, AS_MODEL);
        pix.wait_played();
      end
      begin
        axi.immediate = 1'b1;
        read_reg(CTRL, value);
        if (value !== 0) fail($sformatf("CTRL reads 0x%08x right after all resets", value));
        expect_reg(FRAMES, 32'd0, "FRAMES right after all resets");
        load_registers();
        set_enable(1);
      end
    join
    play_frame(1, rows, AS_MODEL);
    settle();
    check.expect_rows(1, -1);
    check.expect_rows(2, rows - 1);
    expect_counters(2, 1, check.boxes_in_rows(1, 0, rows - 1), 0, 0, check.transfers);
  endtask

  // shortest resets from a random state and in every phase of a pixel transfer
  task automatic run_reset_min();
    int          rows;
    logic [31:0] value;

    boot(1);
    configure("edges");
    set_enable(1);
    rows = rows_for_boxes(1, 1);

    // frame start window, either reset released last
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      frame_start_window(edge_number, 1'b0);
      frame_start_window(edge_number, 1'b1);
    end

    // core reset released in each core cycle after a pixel write, pixels on every other edge
    for (int phase = 0; phase < 8; phase++) begin
      pix.noise  = 1'b1;
      pix.sparse = 1'b1;
      pulse_resets(0, 1, 0, 0, CORE_RESET_MIN, 0, phase, 1);
      check_short_frame($sformatf("core reset released %0d core cycles after a pixel", phase), rows);
      pix.sparse = 1'b0;
    end

    // pix reset released in each core cycle of a pix_clk period
    for (int phase = 0; phase < 4; phase++) begin
      pix.noise = 1'b1;
      pulse_resets(1, 0, 0, PIX_RESET_MIN, 0, 0, phase, 0);
      check_short_frame($sformatf("pix reset released in core cycle %0d", phase), rows);
    end

    // AXI reset alone
    pulse_resets(0, 0, 1, 0, 0, AXI_RESET_MIN, -1, 0);
    expect_reg(CTRL, 32'd0, "CTRL after the shortest AXI reset");
    expect_reg(SYM_MAX, 32'h000f_ffff, "SYM_MAX after the shortest AXI reset");
    expect_reg(FRAMES, 32'(frame_number), "FRAMES after the shortest AXI reset");
    load_registers();
    set_enable(1);

    // all three, each at its own minimum
    for (int phase = 0; phase < 4; phase++) begin
      pix.noise = 1'b1;
      pulse_resets(1, 1, 1, PIX_RESET_MIN, CORE_RESET_MIN, AXI_RESET_MIN, phase, 0);
      read_reg(CTRL, value);
      if (value !== 0) fail("CTRL survived the shortest resets");
      load_registers();
      set_enable(1);
      check_short_frame($sformatf("all resets released in core cycle %0d", phase), rows);
    end

    // a frame with two boxes at the end
    rows = rows_for_boxes(1, 2);
    note($sformatf("%0d rows after the resets", rows));
    pulse_resets(1, 1, 0, PIX_RESET_MIN, CORE_RESET_MIN, 0, -1, 0);
    play_after_release(1, rows, 8, AS_MODEL);
    settle();
    check.expect_rows(frame_number, rows - 1);
    expect_counters(1, 0, check.boxes_in_rows(1, 0, rows - 1), 0, 0, check.transfers);
  endtask

  // frame start on rise 1 or 2 after the later of the pix and core releases, which is never taken
  task automatic frame_start_window(input int edge_number, input bit core_later);
    real         pix_length;
    real         core_length;
    real         later_release;
    real         earlier_release;
    logic [31:0] value;
    string       later;

    later           = core_later ? "core" : "pix";
    pix_length      = PIX_RESET_MIN * pix_period;
    core_length     = CORE_RESET_MIN * core_period;
    later_release   = 12.25 * pix_period;
    earlier_release = 11.25 * pix_period;
    pix.noise = 1'b1;

    // count from a pix_clk rise, rise 12 after it being the last one before the later release
    @(posedge pix_clk);
    fork
      begin
        #((core_later ? earlier_release : later_release) - pix_length);
        pix_rst_n = 1'b0;
        #(pix_length);
        pix_rst_n = 1'b1;
      end
      begin
        #((core_later ? later_release : earlier_release) - core_length);
        core_rst_n = 1'b0;
        #(core_length);
        core_rst_n = 1'b1;
      end
      begin
        // drive the frame start on the rise before the one that samples it
        #((10.5 + edge_number) * pix_period);
        pix.noise = 1'b0;
        pix.schedule(pix.frame_first[1], frame_last(1, 2));
      end
    join
    frame_number = 0;
    pix.wait_played();
    read_reg(FRAMES, value);
    if (value !== 0) fail($sformatf("frame start on rise %0d after the %s release was taken", edge_number, later));
    else note($sformatf("frame start on rise %0d after the %s release not taken", edge_number, later));
  endtask

  // frame start on rise 8 after the release, then the rows that hold the first boxes
  task automatic check_short_frame(input string what, input int rows);
    int earlier;
    earlier = check.checked;
    play_after_release(1, rows, 8, AS_MODEL);
    settle();
    check.expect_rows(frame_number, rows - 1);
    note($sformatf("%s: %0d records", what, check.checked - earlier));
  endtask

  // cascade commits against detection, busy and a core reset
  task automatic run_cascade_write();
    int          rows;
    logic [31:0] status;
    logic [1:0]  resp;

    boot(0);
    configure("cascade");
    set_enable(1);
    expect_commit(0, ENTRY_REJECT, SLVERR, "with CTRL.enable set before a frame");

    // refused commits during detection leave every record as the model has it
    rows = rows_for_boxes(1, 4);
    play_frame(1, rows, AS_MODEL);
    wait_row(1, check.box_row(1, 0) / 2, 100);
    read_status(status);
    if (status[ACTIVE] !== 1'b1 || status[ALLOWED] !== 1'b0) fail($sformatf("STATUS reads 0x%0x during detection", status));
    expect_commit(0, ENTRY_REJECT, SLVERR, "during detection");
    wait_row(1, check.box_row(1, 1) + 1, 8);
    expect_commit(0, ENTRY_REJECT, SLVERR, "during detection with boxes in flight");
    settle();
    check.expect_rows(frame_number, rows - 1);

    // a commit while idle takes effect
    set_enable(0);
    read_status(status);
    if (status[ALLOWED] !== 1'b1 || status[BUSY] !== 1'b0) fail($sformatf("STATUS reads 0x%0x when idle", status));
    expect_commit(0, ENTRY_PASS, OKAY, "while idle");
    write_reg(CASCADE_LEN, 32'd1, OKAY);
    set_enable(1);
    rows = rows_for_boxes(1, 1);
    play_frame(1, rows, STAGE_PASS);
    settle();
    check.expect_rows(frame_number, rows - 1);

    // restore the entry
    set_enable(0);
    settle();
    expect_commit(0, case_cascade[0], OKAY, "restoring entry 0");
    write_reg(CASCADE_LEN, case_regs[3], OKAY);

    // core reset between the commit and its response
    write_reg(CASCADE_ADDR, 32'd0, OKAY);
    write_reg(CASCADE_LO, case_cascade[0][31:0], OKAY);
    fork
      axi.write(CASCADE_HI, case_cascade[0][63:32], 4'hf, TOGETHER, resp);
      begin
        wait (axi.write_taken);
        #(core_period / 2.0);
        core_rst_n = 1'b0;
        repeat (40) @(posedge core_clk);
        #(core_period / 2.0);
        core_rst_n = 1'b1;
      end
    join
    frame_number = 0;
    if (axi.aborted || resp !== SLVERR) fail($sformatf("commit cut by a core reset answered %s", response_name(resp)));
    else note("commit cut by a core reset answered SLVERR");

    // the cascade is still the loaded one
    set_enable(1);
    rows = rows_for_boxes(1, 2);
    play_frame(1, rows, AS_MODEL);
    settle();
    check.expect_rows(frame_number, rows - 1);
    expect_counters(1, 0, check.boxes_in_rows(1, 0, rows - 1), 0, 0, check.transfers);
    run_long_stage();
  endtask

  // A stage of 300 entries whose sums reach past 2^14, then passes and rejections in the last stage.
  // The first pass is cut by a core reset while its last boxes are in the engines, so only the
  // records that leave before it are checked, and the frame is streamed again.
  task automatic run_long_stage();
    int          rows;
    logic [31:0] status;

    set_enable(0);
    settle();
    configure("long_stage");
    set_enable(1);
    rows = rows_for_boxes(1, check.boxes_in_rows(1, 0, 255));
    play_frame(1, rows, AS_MODEL);
    pix.wait_played();
    read_status(status);
    if (status[BUSY] !== 1'b1) fail("STATUS.busy clear before the core reset in the long stage");
    note($sformatf("core reset with boxes in flight, %0d records so far", check.checked));
    pulse_resets(0, 1, 0, 0, CORE_RESET_MIN, 0, -1, 0);

    play_after_release(1, rows, 8, AS_MODEL);
    settle();
    check.expect_rows(frame_number, rows - 1);
    expect_counters(1, -1, check.boxes_in_rows(1, 0, rows - 1), 0, 0, check.transfers);
  endtask

  // register map over the AXI port
  task automatic run_axi();
    logic [7:0]  rw_addr [7];
    logic [31:0] rw_mask [7];
    logic [31:0] rw_reset [7];
    logic [31:0] model [7];
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] byte_mask;
    logic [3:0]  strb;
    logic [1:0]  resp;
    logic [1:0]  write_resp;
    logic [7:0]  ro_addr [8];
    bit          mapped;
    int          rows;
    int          low;
    int          high;
    int          reads;
    int          late_reads;
    int          last_proposed;

    rw_addr  = '{CTRL, DARK_THRESH, EDGE_THRESH, SYM_MAX, CASCADE_LEN, CASCADE_ADDR, CASCADE_LO};
    rw_mask  = '{32'h1, 32'hff, 32'hffff, 32'hf_ffff, 32'h3ff, 32'h1ff, 32'hffff_ffff};
    rw_reset = '{32'd0, 32'd40, 32'd600, 32'hf_ffff, 32'd0, 32'd0, 32'd0};
    ro_addr  = '{ID, STATUS, FRAMES, GEOMETRY_ERRORS, BOXES_PROPOSED, BOXES_DROPPED, BOXES_STALE, RECORDS};

    boot(0);

    // reset values
    expect_reg(ID, ID_VALUE, "ID");
    read_status(value);
    if (value[31:3] !== 0 || value[1:0] !== 0) fail($sformatf("STATUS reads 0x%08x after reset", value));
    for (int i = 0; i < 7; i++) expect_reg(rw_addr[i], rw_reset[i], $sformatf("register 0x%02x after reset", rw_addr[i]));
    expect_reg(CASCADE_HI, 32'd0, "CASCADE_HI after reset");
    expect_counters(0, 0, 0, 0, 0, 0);
    note("reset values checked");

    // byte strobes and field masks in every read-write register
    for (int i = 0; i < 7; i++) model[i] = rw_reset[i];
    for (int pass = 0; pass < 6; pass++) begin
      for (int i = 0; i < 7; i++) begin
        data = {16'(random_below(65536)), 16'(random_below(65536))};
        strb = (pass == 0) ? 4'hf : (pass == 1) ? 4'h0 : 4'(random_below(16));
        if (rw_addr[i] == CTRL) data[0] = 1'b0;
        axi.write(rw_addr[i], data, strb, pass % 3, resp);
        if (resp !== OKAY) fail($sformatf("write to 0x%02x answered %0d", rw_addr[i], resp));
        byte_mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
        model[i] = (model[i] & ~(byte_mask & rw_mask[i])) | (data & byte_mask & rw_mask[i]);
        expect_reg(rw_addr[i], model[i], $sformatf("register 0x%02x after a write with strobes %b", rw_addr[i], strb));
      end
    end
    note("strobes and masks checked");

    // address and data far apart, in both orders
    axi.write(DARK_THRESH, 32'h0000_0033, 4'hf, AW_FIRST, resp);
    expect_reg(DARK_THRESH, 32'h33, "DARK_THRESH after address first");
    axi.write(DARK_THRESH, 32'h0000_0044, 4'hf, W_FIRST, resp);
    expect_reg(DARK_THRESH, 32'h44, "DARK_THRESH after data first");
    model[1] = 32'h44;

    // read-only registers ignore writes
    for (int i = 0; i < 8; i++) begin
      read_reg(ro_addr[i], value);
      axi.write(ro_addr[i], ~value, 4'hf, random_below(3), resp);
      if (resp !== OKAY) fail($sformatf("write to read-only 0x%02x answered %0d", ro_addr[i], resp));
      expect_reg(ro_addr[i], value, $sformatf("read-only 0x%02x after a write", ro_addr[i]));
    end
    note("read-only registers checked");

    // unmapped addresses
    for (int addr = 0; addr < 256; addr += 4) begin
      mapped = 1'b0;
      for (int i = 0; i < 7; i++) if (rw_addr[i] == addr) mapped = 1'b1;
      for (int i = 0; i < 8; i++) if (ro_addr[i] == addr) mapped = 1'b1;
      if (addr == CASCADE_HI) mapped = 1'b1;
      if (mapped) continue;
      axi.read(8'(addr), value, resp);
      if (resp !== SLVERR || value !== 0) fail($sformatf("read of unmapped 0x%02x gave %0d, 0x%08x", addr, resp, value));
      axi.write(8'(addr), 32'hffff_ffff, 4'hf, random_below(3), resp);
      if (resp !== SLVERR) fail($sformatf("write to unmapped 0x%02x answered %0d", addr, resp));
    end
    for (int i = 0; i < 7; i++) expect_reg(rw_addr[i], model[i], $sformatf("register 0x%02x after unmapped writes", rw_addr[i]));
    note("unmapped addresses checked");

    // read and write of one register in the same cycle
    for (int i = 1; i < 7; i++) begin
      data = {16'(random_below(65536)), 16'(random_below(65536))};
      axi.read_write(rw_addr[i], data, 4'hf, value, resp, write_resp);
      if (resp !== OKAY || write_resp !== OKAY) fail($sformatf("read and write of 0x%02x answered %0d, %0d", rw_addr[i], resp, write_resp));
      if (value !== model[i]) fail($sformatf("read beside a write of 0x%02x gave 0x%08x, expected the old 0x%08x", rw_addr[i], value, model[i]));
      model[i] = data & rw_mask[i];
      expect_reg(rw_addr[i], model[i], $sformatf("register 0x%02x after the joint write", rw_addr[i]));
    end
    note("read beside write checked");

    // counters read while they count
    configure("resets");
    expect_reg(CASCADE_HI, case_cascade[cascade_loaded - 1][63:32], "CASCADE_HI after the load");
    check.ready_mode    = READY_RANDOM;
    check.ready_percent = 60;
    set_enable(1);
    rows = rows_for_boxes(2, 3);
    play_frame(2, rows, AS_MODEL);
    reads = 0;
    late_reads = 0;
    last_proposed = 0;
    while (pix.position < pix.stop || (check.transfers < check.boxes_in_rows(2, 0, rows - 1) && late_reads < 500)) begin
      read_reg(RECORDS, value);
      low  = check.transfers_until(axi.address_time - 1.5 * core_period);
      high = check.transfers_until(axi.address_time + 0.1);
      if (int'(value) < low || int'(value) > high)
        fail($sformatf("RECORDS read %0d where %0d to %0d were transferred", value, low, high));
      read_reg(BOXES_PROPOSED, value);
      if (int'(value) < last_proposed) fail("BOXES_PROPOSED went down");
      last_proposed = int'(value);
      reads++;
      if (pix.position >= pix.stop) late_reads++;
    end
    settle();
    check.expect_rows(frame_number, rows - 1);
    expect_counters(1, 0, check.boxes_in_rows(2, 0, rows - 1), 0, 0, check.transfers);
    note($sformatf("%0d counter reads while counting", reads));

    test_mode_resets();
  endtask

  // In test mode every internal reset follows its port, so a pulse that no clock edge samples still acts
  task automatic test_mode_resets();
    logic [31:0] value;

    settle();
    write_reg(DARK_THRESH, 32'h33, OKAY);
    set_enable(1);
    read_reg(FRAMES, value);
    if (value === 0) fail("FRAMES reads 0 before the test-mode resets");
    @(posedge axi_clk);
    #(core_period / 2.0);
    test_mode = 1'b1;
    repeat (4) @(posedge pix_clk);

    // pulse each reset port for a quarter of a core cycle, between two core_clk rises
    @(posedge core_clk);
    #(core_period / 4.0);
    axi_rst_n = 1'b0;
    #(core_period / 4.0);
    axi_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    frame_number = 0;
    while (pix_clearance(0.0) < 4.0) #(1.0);
    pix_rst_n = 1'b0;
    #(1.0);
    pix_rst_n = 1'b1;

    // leave test mode once every synchronizer has filled again
    repeat (4) @(posedge pix_clk);
    @(posedge axi_clk);
    #(core_period / 2.0);
    test_mode = 1'b0;
    repeat (8) @(posedge axi_clk);
    expect_reg(CTRL, 32'd0, "CTRL after a short AXI reset in test mode");
    expect_reg(DARK_THRESH, 32'd40, "DARK_THRESH after a short AXI reset in test mode");
    expect_reg(FRAMES, 32'd0, "FRAMES after a short core reset in test mode");
    expect_reg(RECORDS, 32'd0, "RECORDS after a short core reset in test mode");
    note("test-mode resets checked");
    test_mode_box_reset();
  endtask

  // A core reset pulse in test mode, with scan_en low, while an engine loads a box. Every engine
  // must drop the box at once with the rest of the core, so the next frame gives exactly its own
  // records.
  task automatic test_mode_box_reset();
    int          rows;
    int          row;
    int          taken_before;
    logic [31:0] status;

    load_registers();
    set_enable(1);
    rows = rows_for_boxes(1, 1);
    row  = check.box_row(1, 0);
    play_frame(1, rows, AS_MODEL);

    // the first box is dispatched once its row is complete, then loaded for a few hundred cycles
    wait_row(1, row + 1, 16);
    pix.halt();
    read_status(status);
    if (status[BUSY] !== 1'b1) fail("STATUS.busy clear before the test-mode reset with a box in flight");
    @(posedge axi_clk);
    #(core_period / 2.0);
    test_mode = 1'b1;

    // Hold the design's assertions off for a few cycles. Their $past terms look back across a reset
    // that no clock edge samples, to requests that the reset has cancelled.
    $assertoff;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    frame_number = 0;
    taken_before = check.transfers;
    repeat (8) @(posedge core_clk);
    $asserton;
    note($sformatf("core reset in test mode with the box of row %0d in flight, %0d records so far", row,
                   check.checked));
    repeat (4) @(posedge pix_clk);
    @(posedge axi_clk);
    #(core_period / 2.0);
    test_mode = 1'b0;
    repeat (16) @(posedge pix_clk);

    // the same frame again, every record as the model has it
    play_frame(1, rows, AS_MODEL);
    settle();
    check.expect_rows(frame_number, rows - 1);
    expect_counters(1, 0, check.boxes_in_rows(1, 0, rows - 1), 0, 0, check.transfers - taken_before);
  endtask

  // result port held for more than the line-store depth
  task automatic run_backpressure();
    int proposed;
    int dropped;
    int stale;
    int records;
    int hold_from;
    int hold_rows;
    int rows;

    boot(0);
    configure("workload");
    set_enable(1);

    // hold past the 43-line window, then let the queue drain for the rest of the case
    hold_from = 8;
    hold_rows = 48;
    rows      = hold_from + hold_rows + 16;
    play_frame(1, rows, AS_MODEL);
    wait_row(1, hold_from, 0);
    check.ready_mode = READY_LOW;
    note($sformatf("res_ready low from row %0d", hold_from));
    wait_row(1, hold_from + hold_rows, 0);
    check.ready_mode = READY_HIGH;
    note($sformatf("res_ready high again in row %0d, %0d records so far", hold_from + hold_rows, check.transfers));
    settle();
    check.expect_any(1, rows - 1);
    read_counter(BOXES_PROPOSED, proposed);
    read_counter(BOXES_DROPPED, dropped);
    read_counter(BOXES_STALE, stale);
    read_counter(RECORDS, records);
    note($sformatf("%0d proposed, %0d records, %0d dropped, %0d stale", proposed, records, dropped, stale));
    if (proposed != check.boxes_in_rows(1, 0, rows - 1))
      fail($sformatf("BOXES_PROPOSED %0d, expected %0d", proposed, check.boxes_in_rows(1, 0, rows - 1)));
    if (proposed != records + dropped + stale) fail("BOXES_PROPOSED is not records + dropped + stale");
    if (records != check.transfers) fail($sformatf("RECORDS %0d, %0d transferred", records, check.transfers));
    if (stale == 0) fail("no box went stale while the result port was held");
    lost_at_rest("after the held result port", -1);
    run_boxes_lost();
  endtask

  // Boxes lost

  // Read both drop counters around two STATUS reads while no box can be dropped. If boxes were
  // dropped since the bit was last seen clear, some read since must have returned it set, and the
  // second read here must return it clear. want gives the first read's bit where it is known.
  task automatic lost_at_rest(input string what, input int want);
    int          dropped [2];
    int          stale [2];
    int          total;
    logic [31:0] first;
    logic [31:0] second;

    read_counter(BOXES_DROPPED, dropped[0]);
    read_counter(BOXES_STALE, stale[0]);
    read_status(first);
    read_status(second);
    read_counter(BOXES_DROPPED, dropped[1]);
    read_counter(BOXES_STALE, stale[1]);
    total = dropped[0] + stale[0];
    note($sformatf("%s: %0d dropped, %0d stale, boxes lost %b then %b", what, dropped[0], stale[0],
                   first[LOST], second[LOST]));
    if (dropped[1] != dropped[0] || stale[1] != stale[0]) begin
      fail($sformatf("%s: boxes dropped while STATUS was read at rest", what));
      return;
    end
    if (total != lost_clear_total && lost_reads_set == 0)
      fail($sformatf("%s: %0d boxes dropped, and no read has shown STATUS.boxes lost", what, total - lost_clear_total));
    if (total == lost_clear_total && lost_reads_set != 0)
      fail($sformatf("%s: STATUS.boxes lost read set with no box dropped", what));
    if (want >= 0 && first[LOST] !== 1'(want))
      fail($sformatf("%s: STATUS.boxes lost reads %b, expected %0d", what, first[LOST], want));
    if (second[LOST] !== 1'b0) fail($sformatf("%s: STATUS.boxes lost still set on the next read", what));
    if (second[2:0] !== first[2:0]) fail($sformatf("%s: STATUS bits 2:0 went from %b to %b at rest", what, first[2:0], second[2:0]));
    lost_clear_total = total;
    lost_reads_set   = 0;
  endtask

  function automatic int row_at(input int case_frame, input int entry);
    int row;
    row = 0;
    while (row < 199 && pix.row_first(case_frame, row + 1) <= entry) row++;
    return row;
  endfunction

  // wait until neither drop counter has moved for 256 core cycles
  task automatic wait_still();
    int dropped [2];
    int stale [2];
    read_counter(BOXES_DROPPED, dropped[1]);
    read_counter(BOXES_STALE, stale[1]);
    do begin
      dropped[0] = dropped[1];
      stale[0]   = stale[1];
      repeat (256) @(posedge core_clk);
      read_counter(BOXES_DROPPED, dropped[1]);
      read_counter(BOXES_STALE, stale[1]);
    end while (dropped[1] != dropped[0] || stale[1] != stale[0]);
  endtask

  // stream the halted frame on to the end of the next row
  task automatic stream_row();
    pix.play(pix.position, pix.row_first(1, row_at(1, pix.position) + 2));
    pix.wait_played();
  endtask

  // stream the halted frame on until the full queue drops a box
  task automatic make_full(input string what);
    int base;
    int dropped;
    read_counter(BOXES_DROPPED, base);
    pix.play(pix.position, pix.frame_end(1));
    do read_counter(BOXES_DROPPED, dropped); while (dropped == base && pix.position < pix.stop);
    pix.halt();
    wait_still();
    if (dropped == base) fail($sformatf("%s: no box dropped for a full queue", what));
    else note($sformatf("%s: boxes dropped for a full queue in row %0d", what, row_at(1, pix.position)));
  endtask

  // Stream short noise rows, which move the line count on with detection off, until a queued box
  // goes stale. No box may be dropped for a full queue meanwhile.
  task automatic make_stale(input string what);
    int      base_dropped;
    int      base_stale;
    int      dropped;
    int      stale;
    realtime limit;
    read_counter(BOXES_DROPPED, base_dropped);
    read_counter(BOXES_STALE, base_stale);
    limit          = $realtime + 200000.0;
    pix.short_rows = 1'b1;
    pix.noise      = 1'b1;
    do read_counter(BOXES_STALE, stale); while (stale == base_stale && $realtime < limit);
    pix.noise      = 1'b0;
    pix.short_rows = 1'b0;
    wait_still();
    read_counter(BOXES_DROPPED, dropped);
    read_counter(BOXES_STALE, stale);
    if (stale == base_stale) fail($sformatf("%s: no box went stale in 200 us of noise rows", what));
    else note($sformatf("%s: stale %0d", what, stale - base_stale));
    if (dropped != base_dropped) fail($sformatf("%s: boxes dropped for a full queue during noise rows", what));
  endtask

  // STATUS read that shows the bit set and waits with rready low while the frame streams on for a
  // row and the full queue drops boxes. These come after the edge that took its address.
  task automatic long_read(input string what);
    int          base;
    int          dropped;
    logic [31:0] value;
    logic [1:0]  resp;
    read_counter(BOXES_DROPPED, base);
    axi.hold_ready = 1'b1;
    axi.offered    = 1'b0;
    fork
      axi.read(STATUS, value, resp);
      begin
        wait (axi.offered);
        stream_row();
        repeat (256) @(posedge core_clk);
        axi.hold_ready = 1'b0;
      end
    join
    if (axi.aborted || resp !== OKAY) fail($sformatf("%s did not complete", what));
    else note_lost(value);
    if (value[LOST] !== 1'b1) fail($sformatf("%s shows boxes lost clear", what));
    wait_still();
    read_counter(BOXES_DROPPED, dropped);
    if (dropped == base) fail($sformatf("%s: no box dropped while it waited", what));
    else note($sformatf("%s: dropped while it waited %0d", what, dropped - base));
  endtask

  // Drops of each kind with the result port held. A frame in test mode fills the queue, and is then
  // streamed on in steps. Noise rows with detection off then carry the queued boxes out of the age
  // window, a few at a time, around each reset.
  task automatic run_boxes_lost();
    int          dropped;
    int          stale;
    int          base_dropped;
    int          base_stale;
    logic [31:0] value;
    logic [1:0]  resp;

    // queue full, in test mode with scan_en low
    read_counter(BOXES_STALE, base_stale);
    @(posedge axi_clk);
    #(core_period / 2.0);
    test_mode = 1'b1;
    check.ready_mode = READY_LOW;
    play_frame(1, 1, AS_MODEL);
    pix.wait_played();
    make_full("test mode");
    read_counter(BOXES_STALE, stale);
    if (stale != base_stale) fail("a box went stale before the first full-queue drop");
    lost_at_rest("queue full in test mode", 1);
    repeat (4) @(posedge pix_clk);
    @(posedge axi_clk);
    #(core_period / 2.0);
    test_mode = 1'b0;
    repeat (8) @(posedge axi_clk);

    // Two reads in a row that wait while boxes are dropped. Their clears must leave the bit set,
    // which the second read and then the check at rest show.
    make_full("before the long reads");
    long_read("first long read");
    long_read("second long read");
    lost_at_rest("after the long reads", 1);
    set_enable(0);

    // age window, then an AXI reset while the STATUS read that shows it waits for rready
    make_stale("before the AXI reset in a read");
    read_counter(BOXES_DROPPED, base_dropped);
    read_counter(BOXES_STALE, base_stale);
    axi.hold_ready = 1'b1;
    axi.offered    = 1'b0;
    fork
      axi.read(STATUS, value, resp);
      begin
        wait (axi.offered);
        repeat (2) @(posedge axi_clk);
        if (axi.offered_data[LOST] !== 1'b1)
          fail($sformatf("STATUS offered 0x%08x after a stale drop, boxes lost clear", axi.offered_data));
        pulse_resets(0, 0, 1, 0, 0, AXI_RESET_MIN, -1, 0);
      end
    join
    axi.hold_ready = 1'b0;
    if (!axi.aborted) fail("the held STATUS read was not cut by the AXI reset");
    read_counter(BOXES_DROPPED, dropped);
    read_counter(BOXES_STALE, stale);
    if (dropped != base_dropped || stale != base_stale) fail("boxes dropped across the AXI reset in a read");

    // reads of other registers whose reset values have bit 3 set must leave the bit as it is
    expect_reg(DARK_THRESH, 32'd40, "DARK_THRESH after an AXI reset cut the STATUS read");
    expect_reg(EDGE_THRESH, 32'd600, "EDGE_THRESH after an AXI reset cut the STATUS read");
    expect_reg(SYM_MAX, 32'h000f_ffff, "SYM_MAX after an AXI reset cut the STATUS read");
    lost_at_rest("after an AXI reset cut the STATUS read", 1);

    // AXI reset while idle, with the bit set and then clear, and other registers after it
    make_stale("before the AXI reset while idle");
    read_counter(BOXES_DROPPED, base_dropped);
    read_counter(BOXES_STALE, base_stale);
    pulse_resets(0, 0, 1, 0, 0, AXI_RESET_MIN, -1, 0);
    read_counter(BOXES_DROPPED, dropped);
    read_counter(BOXES_STALE, stale);
    if (dropped != base_dropped || stale != base_stale) fail("boxes dropped across the AXI reset while idle");
    expect_reg(ID, ID_VALUE, "ID after an AXI reset with boxes lost set");
    expect_reg(CTRL, 32'd0, "CTRL after an AXI reset with boxes lost set");
    expect_reg(DARK_THRESH, 32'd40, "DARK_THRESH after an AXI reset with boxes lost set");
    expect_reg(CASCADE_LEN, 32'd0, "CASCADE_LEN after an AXI reset with boxes lost set");
    lost_at_rest("after an AXI reset while idle", 1);
    pulse_resets(0, 0, 1, 0, 0, AXI_RESET_MIN, -1, 0);
    lost_at_rest("after an AXI reset with the bit clear", 0);

    // Core reset while a STATUS read that shows the bit set waits for rready, which rises only once
    // the core domain is out of reset. The bit that read returned belongs to the time before the
    // reset, so it is not counted.
    make_stale("before the core reset");
    axi.hold_ready = 1'b1;
    axi.offered    = 1'b0;
    fork
      axi.read(STATUS, value, resp);
      begin
        wait (axi.offered);
        if (axi.offered_data[LOST] !== 1'b1) fail("STATUS offered boxes lost clear before the core reset");
        pulse_resets(0, 1, 0, 0, CORE_RESET_MIN, 0, -1, 0);
        repeat (8) @(posedge axi_clk);
        axi.hold_ready = 1'b0;
      end
    join
    if (axi.aborted || resp !== OKAY) fail("the STATUS read held across the core reset did not complete");
    check.ready_mode = READY_HIGH;
    expect_counters(0, 0, 0, 0, 0, 0);
    lost_at_rest("after a core reset", 0);

    // a STATUS read made in a core reset waits for it
    fork
      pulse_resets(0, 1, 0, 0, CORE_RESET_MIN, 0, -1, 0);
      begin
        wait (core_rst_n === 1'b0);
        repeat (8) @(posedge axi_clk);
        read_status(value);
        if (core_rst_n !== 1'b1) fail("STATUS read served during the core reset");
      end
    join
    lost_at_rest("after a read in a core reset", 0);
  endtask

  // AXI reset right after the 513th commit, then a core reset
  task automatic run_axi_reset_toggle();
    int         rows;
    logic [1:0] resp;

    boot(0);
    load_case("cascade");
    load_registers();
    load_cascade(512);
    write_reg(CASCADE_ADDR, 32'd0, OKAY);
    write_reg(CASCADE_LO, case_cascade[0][31:0], OKAY);
    fork
      axi.write(CASCADE_HI, case_cascade[0][63:32], 4'hf, TOGETHER, resp);
      begin
        wait (axi.write_taken);
        #(core_period / 2.0);
        axi_rst_n = 1'b0;
        repeat (AXI_RESET_MIN) @(posedge axi_clk);
        #(core_period / 2.0);
        axi_rst_n = 1'b1;
      end
    join
    if (axi.aborted) note("AXI reset after commit 513, its response lost");
    else note("AXI reset after commit 513, its response taken");
    expect_reg(CTRL, 32'd0, "CTRL after the AXI reset");
    expect_reg(CASCADE_LEN, 32'd0, "CASCADE_LEN after the AXI reset");
    load_registers();
    set_enable(1);
    rows = rows_for_boxes(1, 2);
    play_frame(1, rows, AS_MODEL);
    settle();
    check.expect_rows(frame_number, rows - 1);

    // core reset alone, the AXI side keeps CTRL.enable
    note("core reset alone");
    pulse_resets(0, 1, 0, 0, 40, 0, -1, 0);
    play_after_release(1, rows, 8, AS_MODEL);
    settle();
    check.expect_rows(frame_number, rows - 1);
    expect_counters(1, -1, check.boxes_in_rows(1, 0, rows - 1), 0, 0, check.transfers);
  endtask

  // CTRL.enable cleared and set in the middle of a frame
  task automatic run_enable();
    int          proposed;
    int          stopped;
    int          first_rows;
    int          rows;
    int          row;
    int          column;
    logic [31:0] status;

    boot(0);
    configure("resets");
    set_enable(1);

    // frame 1 up to its last box, then the start of frame 2
    first_rows = check.box_row(1, check.boxes_in_rows(1, 0, 255) - 1) + 1;
    rows       = rows_for_boxes(2, 2);
    play_frame(1, first_rows, AS_MODEL);

    // clear right after the third box of frame 1
    row    = check.box_row(1, 2);
    column = check.box_column(1, 2) + 16;
    wait_row(1, row, column);
    set_enable(0);
    read_counter(BOXES_PROPOSED, stopped);
    note($sformatf("CTRL.enable cleared in row %0d, %0d boxes proposed", row, stopped));
    if (stopped < check.boxes_in_rows(1, 0, row - 1) || stopped > check.boxes_in_rows(1, 0, row))
      fail($sformatf("%0d boxes proposed before the clear in row %0d", stopped, row));
    read_status(status);
    if (status[ACTIVE] !== 1'b0) fail("STATUS.detection active still set after the clear");
    if (status[BUSY] !== 1'b1) fail("STATUS.busy not set with boxes in flight");
    if (status[ALLOWED] !== 1'b0) fail("STATUS allows a cascade write while busy");
    expect_commit(0, ENTRY_REJECT, SLVERR, "while busy");

    // set again before the next box of the frame; it waits for the next frame start
    set_enable(1);
    read_status(status);
    if (status[ACTIVE] !== 1'b0) fail("STATUS.detection active set before the next frame start");
    expect_commit(0, ENTRY_REJECT, SLVERR, "with CTRL.enable set");
    pix.wait_played();
    play_frame(2, rows, AS_MODEL);
    pix.wait_position(pix.frame_first[2] + 320);
    read_status(status);
    if (status[ACTIVE] !== 1'b1) fail("STATUS.detection active not set in the next frame");
    settle();
    check.expect_first(1, stopped);
    check.expect_rows(2, rows - 1);
    read_counter(BOXES_PROPOSED, proposed);
    if (proposed != stopped + check.boxes_in_rows(2, 0, rows - 1))
      fail($sformatf("BOXES_PROPOSED %0d, expected %0d", proposed, stopped + check.boxes_in_rows(2, 0, rows - 1)));
    expect_counters(2, 1, proposed, 0, 0, check.transfers);
  endtask

  // Line counter across 65,536

  // lines started among a range of stream entries
  function automatic int lines_in(input int first, input int last);
    int count;
    count = 0;
    for (int i = first; i < last; i++) if (!pix.stream[i][10] && (pix.stream[i][8] || pix.stream[i][9])) count++;
    return count;
  endfunction

  // One-pixel lines carry the line counter to 65,515, then the boxes of one frame straddle line 65,536
  task automatic run_line_wrap();
    int boxes_frame;

    restart("line wrap");
    configure("line_wrap");
    set_enable(1);
    boxes_frame = pix.frames - 1;
    play_case();
    for (int f = 100; f < boxes_frame; f += 100) begin
      pix.wait_position(pix.frame_end(f));
      note($sformatf("%0d frames of one-pixel lines streamed", f));
    end
    pix.wait_position(pix.frame_first[boxes_frame]);
    note($sformatf("%0d lines streamed before frame %0d", lines_in(0, pix.frame_first[boxes_frame]), boxes_frame));
    pix.wait_position(pix.frame_end(boxes_frame));
    note($sformatf("frame %0d streamed, %0d rows, %0d records so far", boxes_frame,
                   lines_in(pix.frame_first[boxes_frame], pix.frame_end(boxes_frame)), check.transfers));
    settle();
    check.expect_rows(boxes_frame, ALL_ROWS);
    expect_counters(case_counts[0], case_counts[2], case_counts[1], 0, 0, case_counts[1]);
  endtask

  // Busy with detection off

  // Dark runs stream with CTRL.enable clear while STATUS is read back to back and cascade entries are
  // committed after about one read in four. No box may be proposed, so busy stays clear and every
  // commit is taken.
  task automatic run_busy_idle();
    logic [31:0] status;
    logic [1:0]  resp;
    logic [1:0]  commit_resp [3];
    int          reads;
    int          wrong_reads;
    int          commits;
    int          refused;
    int          index;
    int          row;
    int          reported_row;
    int          value;
    int          row_starts [$];

    restart("busy idle");
    configure("busy_idle");
    reads        = 0;
    wrong_reads  = 0;
    commits      = 0;
    refused      = 0;
    index        = 0;
    reported_row = 0;
    for (int r = 1; r < 200 && pix.row_first(1, r) < pix.frame_end(1); r++) row_starts.push_back(pix.row_first(1, r));
    axi.ready_delay = 0;
    play_frame(1, ALL_ROWS, AS_MODEL);
    while (pix.position < pix.stop) begin
      row = 0;
      while (row < row_starts.size() && row_starts[row] <= pix.position) row++;
      axi.immediate = (reads > 0);
      axi.read(STATUS, status, resp);
      reads++;
      if (axi.aborted || resp !== OKAY || status !== 32'h4) begin
        if (wrong_reads < 5)
          fail($sformatf("STATUS read %0d in row %0d gave 0x%0x, %s with CTRL.enable clear", reads, row, status,
                         response_name(resp)));
        wrong_reads++;
      end

      // commit the case's entries in order
      if (random_below(4) == 0) begin
        axi.immediate = 1'b1;
        axi.write(CASCADE_ADDR, 32'(index), 4'hf, TOGETHER, commit_resp[0]);
        axi.immediate = 1'b1;
        axi.write(CASCADE_LO, case_cascade[index][31:0], 4'hf, TOGETHER, commit_resp[1]);
        axi.immediate = 1'b1;
        axi.write(CASCADE_HI, case_cascade[index][63:32], 4'hf, TOGETHER, commit_resp[2]);
        commits++;
        if (commit_resp[0] !== OKAY || commit_resp[1] !== OKAY || commit_resp[2] !== OKAY) begin
          if (refused < 5)
            fail($sformatf("commit of entry %0d in row %0d answered %s, %s, %s", index, row,
                           response_name(commit_resp[0]), response_name(commit_resp[1]),
                           response_name(commit_resp[2])));
          refused++;
        end
        index = (index + 1) % 512;
      end

      if (row >= reported_row + 8) begin
        reported_row = row;
        note($sformatf("row %0d: %0d STATUS reads, %0d not 0x4, %0d commits, %0d refused", row, reads, wrong_reads,
                       commits, refused));
      end
    end
    axi.ready_delay = 2;
    note($sformatf("frame streamed: %0d STATUS reads, %0d not 0x4, %0d commits, %0d refused", reads, wrong_reads,
                   commits, refused));
    if (wrong_reads > 0) fail($sformatf("STATUS read other than 0x4 in %0d of %0d reads", wrong_reads, reads));
    if (refused > 0) fail($sformatf("%0d of %0d cascade commits not answered OKAY", refused, commits));

    read_counter(BOXES_PROPOSED, value);
    if (value != 0) fail($sformatf("BOXES_PROPOSED reads %0d with CTRL.enable clear", value));
    check.expect_rows(1, -1);
  endtask

  // Short rows after a frame

  // A frame of short rows follows a whole frame at once, while the engines still read its last boxes.
  // Queued boxes may go stale as the short rows pass, but every box that is dispatched must give
  // exactly its own record, whatever the short rows store.
  task automatic run_short_rows();
    int proposed;
    int dropped;
    int stale;
    int records;

    restart("short rows");
    drops_allowed = 1'b1;
    configure("short_rows");
    set_enable(1);
    play_case();
    pix.wait_position(pix.frame_end(1));
    note($sformatf("frame 1 streamed, %0d records so far", check.transfers));
    pix.wait_position(pix.frame_end(2));
    note($sformatf("frame 2 of %0d short rows streamed, %0d records so far", lines_in(pix.frame_first[2],
                   pix.frame_end(2)), check.transfers));
    settle();
    check.expect_any(1, ALL_ROWS);

    // account for every proposed box
    read_counter(BOXES_PROPOSED, proposed);
    read_counter(BOXES_DROPPED, dropped);
    read_counter(BOXES_STALE, stale);
    read_counter(RECORDS, records);
    note($sformatf("%0d proposed, %0d records, %0d dropped, %0d stale", proposed, records, dropped, stale));
    expect_counters(case_counts[0], -1, case_counts[1], -1, -1, check.transfers);
    if (proposed != records + dropped + stale)
      fail($sformatf("BOXES_PROPOSED %0d is not records + dropped + stale", proposed));

    // Four engines are idle when row 195 is complete, so its first four boxes are dispatched at once.
    if (records < 4) fail($sformatf("only %0d boxes of frame 1 gave a record", records));
    lost_at_rest("after the short rows", -1);
  endtask

  // Result port held through a whole frame

  // Every row from row 30 proposes one box while res_ready is low, so the queue fills, drops and
  // ages out boxes, and the engines hold their finished boxes as the packer laps the 48 slots. Once
  // the port opens at row 150, every later box must give exactly the model's record.
  task automatic run_backpressure_frame();
    localparam int OPEN_ROW = 150;
    int proposed;
    int dropped;
    int stale;
    int records;

    restart("held frame");
    configure("held_frame");
    set_enable(1);
    check.ready_mode = READY_LOW;
    play_case();
    for (int row = 50; row < OPEN_ROW; row += 50) begin
      wait_row(1, row, 0);
      note($sformatf("row %0d with res_ready low", row));
    end

    // open the port as the row starts, then count the drops made so far
    wait_row(1, OPEN_ROW, 0);
    check.ready_mode = READY_HIGH;
    read_counter(BOXES_DROPPED, dropped);
    read_counter(BOXES_STALE, stale);
    note($sformatf("res_ready high in row %0d, %0d dropped and %0d stale so far", OPEN_ROW, dropped, stale));
    if (dropped == 0) fail("no box dropped for a full queue while res_ready was low");
    if (stale == 0) fail("no box went stale while res_ready was low");
    pix.wait_position(pix.frame_end(1));
    note($sformatf("frame streamed, %0d records so far", check.transfers));
    settle();
    check.expect_any(1, ALL_ROWS);
    check.expect_from(1, OPEN_ROW);

    // account for every proposed box
    read_counter(BOXES_PROPOSED, proposed);
    read_counter(BOXES_DROPPED, dropped);
    read_counter(BOXES_STALE, stale);
    read_counter(RECORDS, records);
    note($sformatf("%0d proposed, %0d records, %0d dropped, %0d stale", proposed, records, dropped, stale));
    expect_counters(case_counts[0], case_counts[2], case_counts[1], -1, -1, check.transfers);
    if (proposed != records + dropped + stale)
      fail($sformatf("BOXES_PROPOSED %0d is not records + dropped + stale", proposed));
    lost_at_rest("after the held frame", -1);
  endtask

  // One-pixel rows between two whole frames

  // The 47 lines of frame 2 bring row 0 of frame 3 into the slot of frame 1's row 199, while the
  // last box of frame 1 may still be read. That box gives its record or goes stale, and every box
  // of frame 3 must give its own record, never one read from frame 1.
  task automatic run_short_gap();
    localparam int LAST_ROW = 10;
    int proposed;
    int dropped;
    int stale;
    int records;
    int first_records;

    restart("short gap");
    drops_allowed = 1'b1;
    configure("short_gap");
    set_enable(1);

    // stream frame 3 up to the rows that hold its boxes
    for (int f = 1; f <= 3; f++) start_frame(f, AS_MODEL);
    pix.play(0, pix.row_first(3, LAST_ROW));
    pix.wait_position(pix.frame_end(1));
    note($sformatf("frame 1 streamed, %0d records so far", check.transfers));
    pix.wait_position(pix.frame_end(2));
    note($sformatf("frame 2 of %0d one-pixel rows streamed", lines_in(pix.frame_first[2], pix.frame_end(2))));
    settle();
    note($sformatf("%0d rows of frame 3 streamed, %0d records", LAST_ROW, check.transfers));
    check.expect_any(1, ALL_ROWS);
    check.expect_rows(3, ALL_ROWS);

    // account for every proposed box; only frame 1's box may go stale
    first_records = check.frame_records[1];
    read_counter(BOXES_PROPOSED, proposed);
    read_counter(BOXES_DROPPED, dropped);
    read_counter(BOXES_STALE, stale);
    read_counter(RECORDS, records);
    note($sformatf("%0d proposed, %0d records, %0d dropped, %0d stale, frame 1 gave %0d", proposed, records,
                   dropped, stale, first_records));
    expect_counters(case_counts[0], case_counts[2], case_counts[1], 0, -1, check.transfers);
    if (proposed != records + dropped + stale)
      fail($sformatf("BOXES_PROPOSED %0d is not records + dropped + stale", proposed));
    if (stale != 1 - first_records)
      fail($sformatf("BOXES_STALE %0d with %0d records of frame 1", stale, first_records));
    lost_at_rest("after the gap of one-pixel rows", -1);
  endtask

  // Response valids in AXI reset

  localparam real VALID_SAMPLE_NS = 0.25;

  function automatic logic response_valid(input bit write);
    return write ? axi_bvalid : axi_rvalid;
  endfunction

  function automatic logic response_ready(input bit write);
    return write ? axi_bready : axi_rready;
  endfunction

  // Sample a response valid from just after the fall of axi_rst_n to its release, between the
  // clock edges as well as at each axi_clk rise
  task automatic watch_valid_in_reset(input bit write);
    string   name;
    logic    valid_before;
    logic    ready_before;
    realtime fall;
    realtime first_high;
    realtime last_high;
    int      samples;
    int      high_samples;
    int      rises;
    int      high_rises;

    name         = write ? "axi_bvalid" : "axi_rvalid";
    samples      = 0;
    high_samples = 0;
    rises        = 0;
    high_rises   = 0;
    first_high   = -1.0;
    last_high    = -1.0;

    // keep the last values before the fall
    while (axi_rst_n !== 1'b0) begin
      valid_before = response_valid(write);
      ready_before = response_ready(write);
      #(0.1);
    end
    fall = $realtime;
    if (valid_before !== 1'b1 || ready_before !== 1'b0)
      fail($sformatf("%s %b and its ready %b when axi_rst_n fell, expected a response waiting", name,
                     valid_before, ready_before));
    else note($sformatf("axi_rst_n fell with %s high and its ready low", name));

    fork
      begin
        #(0.1);
        while (axi_rst_n === 1'b0) begin
          samples++;
          if (response_valid(write) !== 1'b0) begin
            high_samples++;
            if (first_high < 0.0) first_high = $realtime - fall;
            last_high = $realtime - fall;
          end
          #(VALID_SAMPLE_NS);
        end
      end
      forever begin
        @(posedge axi_clk or posedge axi_rst_n);
        if (axi_rst_n !== 1'b0) break;
        rises++;
        if (response_valid(write) !== 1'b0) high_rises++;
      end
    join
    note($sformatf("%s sampled %0d times in %0.1f ns of AXI reset and at %0d axi_clk rises: high at %0d samples and %0d rises",
                   name, samples, $realtime - fall, rises, high_samples, high_rises));
    if (high_samples > 0 || high_rises > 0)
      fail($sformatf("%s high in AXI reset from %0.2f ns to %0.2f ns after the fall of axi_rst_n, at %0d of %0d axi_clk rises",
                     name, first_high, last_high, high_rises, rises));
  endtask

  // hold a read of ID or a write of DARK_THRESH with its ready low, and pulse axi_rst_n for its minimum
  task automatic response_in_reset(input bit write);
    logic [31:0] data;
    logic [1:0]  resp;

    axi.hold_ready       = !write;
    axi.hold_write_ready = write;
    fork
      if (write) axi.write(DARK_THRESH, 32'h5a, 4'hf, TOGETHER, resp);
      else axi.read(ID, data, resp);
      begin
        do @(posedge axi_clk); while (response_valid(write) !== 1'b1);
        repeat (2) @(posedge axi_clk);
        fork
          pulse_resets(0, 0, 1, 0, 0, AXI_RESET_MIN, -1, 0);
          watch_valid_in_reset(write);
        join
      end
    join
    axi.hold_ready       = 1'b0;
    axi.hold_write_ready = 1'b0;
    if (!axi.aborted) fail("the waiting response was not cut by the AXI reset");

    // check that the port serves the next accesses
    expect_reg(ID, ID_VALUE, "ID after the AXI reset");
    expect_reg(DARK_THRESH, 32'd40, "DARK_THRESH after the AXI reset");
    write_reg(DARK_THRESH, 32'h33, OKAY);
    expect_reg(DARK_THRESH, 32'h33, "DARK_THRESH written after the AXI reset");
    note("accesses after the AXI reset answered");
  endtask

  task automatic run_axi_reset_valid();
    note("read of ID waiting with axi_rready low");
    response_in_reset(1'b0);
    note("write of DARK_THRESH waiting with axi_bready low");
    response_in_reset(1'b1);
  endtask

  // Run selection

  initial begin
    real limit_us;
    wait (configured);
    $display("vdet_tb: run %s, seed %0d, core_clk %0.3f ns, pix_clk %0.3f ns", test, seed, core_period, pix_period);

    // watchdog in simulated time, about twice what a passing run takes
    case (test)
      "edges": limit_us = 10000.0;
      "proj_init": limit_us = 8000.0;
      "contention": limit_us = 9000.0;
      "backpressure": limit_us = 7000.0;
      "frames", "reset_min", "resets": limit_us = 4000.0;
      "cascade_write": limit_us = 3500.0;
      "workload": limit_us = 2000.0;
      default: limit_us = 1500.0;
    endcase
    limit_us = limit_us * core_period / 8.417;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
        finish_run();
      end
    join_none

    case (test)
      "frames":           run_complete("frames", 75);
      "workload":         run_workload();
      "resets":           begin run_resets(); run_axi_reset_valid(); end
      "reset_min":        run_reset_min();
      "contention":       begin run_complete("contention", 90); run_short_gap(); end
      "cascade_write":    begin run_cascade_write(); run_busy_idle(); end
      "edges":            begin run_complete("edges", 100); run_short_rows(); end
      "axi":              run_axi();
      "backpressure":     begin run_backpressure(); run_backpressure_frame(); end
      "axi_reset_toggle": run_axi_reset_toggle();
      "enable":           run_enable();
      "proj_init":        begin run_complete("proj_init", 100); run_line_wrap(); end
      default:            fail({"unknown run ", test});
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + axi.errors + pix.errors + check.errors;
    if (least_margin < 1.0e9)
      $display("vdet_tb: %s: records leave at least %0.0f core cycles after their rows", test, least_margin);
    $display("vdet_tb: %s: %0d records checked, %0d errors, %0.3f ms simulated", test, check.checked, total,
             $realtime / 1.0e6);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
