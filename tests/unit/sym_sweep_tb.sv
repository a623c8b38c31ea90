// Symmetry sweep unit bench

`timescale 1ns/1ps

module sym_sweep_tb;

  localparam int BOXES      = 28;
  localparam int MAX_CYCLES = 2048 + 60;

  logic clk = 1'b0;

  // Start with the reset already low to mimic the top-level bench, where the first reset gives
  // no edge and the flops behind stopped clock gates keep their initial value.
`ifdef RESET_FROM_START
  logic rst_n = 1'b0;
`else
  logic rst_n = 1'b1;
`endif
  int   errors = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // report a mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("%0t: %s", $time, what);
    end
  endtask

  // device under test

  logic        start = 1'b0;
  logic        pm_en;
  logic [8:0]  pm_addr;
  logic [31:0] pm_rdata;
  logic [5:0]  rows_read;
  logic        busy;
  logic        done;
  logic [4:0]  axis;
  logic [2:0]  half_width;
  logic [19:0] sym_score;

  sym_sweep u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (1'b0),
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

  // patch memory, read on port B by the sweep and written on port A by the loader below

  logic [31:0] patch_mem [512];
  logic [31:0] read_stage;
  logic        read_pending = 1'b0;
  logic        load_we = 1'b0;
  logic [8:0]  load_addr = '0;
  logic [31:0] load_wdata = '0;

  always @(posedge clk) begin
    read_pending <= pm_en;
    if (pm_en) begin
      read_stage <= patch_mem[pm_addr];
    end
    if (read_pending) begin
      pm_rdata <= read_stage;
    end
    if (load_we) begin
      patch_mem[load_addr] <= load_wdata;
    end
    if (load_we && pm_en && load_addr == pm_addr) begin
      fail($sformatf("read and write of word %0d in one cycle", pm_addr));
    end
  end

  // patches

  logic [7:0] patches [BOXES][32][64];
  string      kinds [BOXES];

  // fill one patch by kind
  task automatic make_patch(input int box, input string kind);
    int centre;
    int level;
    kinds[box] = kind;
    centre = 16 + $urandom_range(31);
    level = $urandom_range(255);
    for (int v = 0; v < 32; v++) begin
      for (int u = 0; u < 64; u++) begin
        int distance;
        distance = (u > centre) ? u - centre : centre - u;
        case (kind)
          "zero":     patches[box][v][u] = 8'd0;
          "full":     patches[box][v][u] = 8'd255;
          "flat":     patches[box][v][u] = 8'(level);
          "low":      patches[box][v][u] = 8'($urandom_range(3));
          "contrast": patches[box][v][u] = (u < centre && (u % 4) >= 2) ? 8'd255 : 8'd0;
          "stripes":  patches[box][v][u] = ((u / 3) % 2 == 1) ? 8'(level) : 8'd0;
          "steps":    patches[box][v][u] = 8'(((u + v) / 8) * 30);
          default:    patches[box][v][u] = 8'($urandom_range(255));
        endcase
      end
    end

    // Mirror the rows about the centre column. The kind "near" then spoils the pairs next to
    // the axis, which stops the sum from growing with the half-width and lets a wide k win.
    if (kind == "mirror" || kind == "near") begin
      for (int v = 0; v < 32; v++) begin
        for (int u = centre + 1; u < 64 && 2 * centre - u >= 0; u++) begin
          patches[box][v][u] = patches[box][v][2 * centre - u];
        end
        if (kind == "near") begin
          patches[box][v][centre + 1] = 8'($urandom_range(255));
        end
      end
    end
  endtask

  // write a patch row as it would arrive from the resampler
  function automatic logic [31:0] patch_word(input int box, input int v, input int word);
    return {patches[box][v][4 * word + 3], patches[box][v][4 * word + 2],
            patches[box][v][4 * word + 1], patches[box][v][4 * word]};
  endfunction

  // reference sweep, straight from the formulas

  typedef struct {
    int axis;
    int half_width;
    int score;
  } result_t;

  function automatic result_t reference(input int box);
    int      edges [64];
    longint  groups [32][8];
    longint  least [8];
    int      least_axis [8];
    longint  weighted;
    longint  best;
    result_t result;
    int      weights [8] = '{840, 420, 280, 210, 168, 140, 120, 105};

    for (int a = 0; a < 32; a++) begin
      for (int g = 0; g < 8; g++) begin
        groups[a][g] = 0;
      end
    end

    for (int v = 0; v < 32; v++) begin
      for (int u = 0; u < 64; u++) begin
        int step;
        step = int'(patches[box][v][(u + 1) % 64]) - int'(patches[box][v][(u + 63) % 64]);
        edges[u] = (u >= 1 && u <= 62) ? ((step < 0) ? -step : step) : 0;
      end
      for (int a = 0; a < 32; a++) begin
        for (int d = 1; d <= 32; d++) begin
          int lower;
          int upper;
          int pair;
          lower = (16 + a - d >= 0) ? edges[16 + a - d] : 0;
          upper = (16 + a + d < 64) ? edges[16 + a + d] : 0;
          pair = lower - upper;
          groups[a][(d - 1) / 4] += (pair < 0) ? -pair : pair;
        end
      end
    end

    for (int k = 0; k < 8; k++) begin
      least[k] = -1;
      for (int a = 0; a < 32; a++) begin
        longint total;
        total = 0;
        for (int g = 0; g <= k; g++) begin
          total += groups[a][g];
        end
        if (least[k] < 0 || total < least[k]) begin
          least[k] = total;
          least_axis[k] = a;
        end
      end
    end

    best = -1;
    for (int k = 0; k < 8; k++) begin
      weighted = least[k] * weights[k];
      if (best < 0 || weighted < best) begin
        best = weighted;
        result.axis = least_axis[k];
        result.half_width = k;
        result.score = int'(weighted >> 8);
      end
    end
    return result;
  endfunction

  // protocol monitor

  logic   started = 1'b0;
  int     start_cycle = 0;
  logic   holding = 1'b0;
  logic [27:0] held;
  int     longest = 0;
  int     back_to_back = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      // reads only of rows not yet handed back
      if (pm_en && {1'b0, pm_addr[8:4]} < rows_read) begin
        fail($sformatf("read of row %0d after rows_read reached %0d", pm_addr[8:4], rows_read));
      end
      if (pm_en && !busy) begin
        fail("read while idle");
      end
      if (started && rows_read != 6'd0) begin
        fail($sformatf("rows_read is %0d right after start", rows_read));
      end
      if (started && !busy) begin
        fail("busy low right after start");
      end
      if (holding && {axis, half_width, sym_score} != held) begin
        fail("result changed before the next start");
      end
      if (start && done) begin
        back_to_back <= back_to_back + 1;
      end
      if (done) begin
        longest = (cycle - start_cycle > longest) ? cycle - start_cycle : longest;
        if (cycle - start_cycle > MAX_CYCLES) begin
          fail($sformatf("sweep took %0d cycles", cycle - start_cycle));
        end
        if (busy) begin
          fail("busy high with done");
        end
        if (rows_read != 6'd32) begin
          fail($sformatf("rows_read is %0d at done", rows_read));
        end
      end
      started <= start;
      if (start) begin
        start_cycle <= cycle;
        holding <= 1'b0;
      end else if (done) begin
        holding <= 1'b1;
        held <= {axis, half_width, sym_score};
      end
    end else begin
      holding <= 1'b0;
    end
  end

  // stimulus

  result_t expected;
  logic    loading = 1'b0;

  // load the next patch behind the sweep, writing each row in the first cycle that rows_read allows
  task automatic load_behind(input int box);
    for (int v = 0; v < 32; v++) begin
      do begin
        @(negedge clk);
      end while (!(rows_read > 6'(v)));
      for (int word = 0; word < 16; word++) begin
        load_we <= 1'b1;
        load_addr <= 9'(v * 16 + word);
        load_wdata <= patch_word(box, v, word);
        @(negedge clk);
      end
      load_we <= 1'b0;
    end
  endtask

  // run one sweep and check its result
  task automatic run_box(input int box, input int gap);
    int   waited;
    logic seen;
    repeat (gap) @(negedge clk);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    expected = reference(box);
    loading = box + 1 < BOXES;
    fork
      if (loading) begin
        load_behind(box + 1);
        loading = 1'b0;
      end
    join_none
    waited = 0;
    seen = 1'b0;
    while (!seen && waited < 3 * MAX_CYCLES) begin
      @(negedge clk);
      seen = done;
      waited++;
    end
    if (!seen) begin
      fail($sformatf("box %0d: no done", box));
    end else if (axis != 5'(expected.axis) || half_width != 3'(expected.half_width)
        || sym_score != 20'(expected.score)) begin
      fail($sformatf("box %0d (%s): got axis %0d, half_width %0d, sym_score %0d; expected %0d, %0d, %0d",
          box, kinds[box], axis, half_width, sym_score, expected.axis, expected.half_width, expected.score));
    end else begin
      $display("sym_sweep: box %0d (%s) axis %0d half_width %0d sym_score %0d", box, kinds[box],
          axis, half_width, sym_score);
    end
    while (loading) begin
      @(negedge clk);
    end
  endtask

  initial begin
    static string plan [BOXES] = '{"zero", "full", "flat", "random", "low", "mirror", "contrast", "stripes",
                            "steps", "random", "mirror", "contrast", "low", "random", "mirror", "random",
                            "flat", "contrast", "random", "low", "steps", "random", "mirror", "random",
                            "near", "near", "near", "near"};

    $display("sym_sweep: making %0d patches", BOXES);
    for (int box = 0; box < BOXES; box++) begin
      make_patch(box, plan[box]);
    end
    for (int v = 0; v < 32; v++) begin
      for (int word = 0; word < 16; word++) begin
        patch_mem[v * 16 + word] = patch_word(0, v, word);
      end
    end

    // pull the reset with an edge, so that the flops behind clock gates are cleared too
    $display("sym_sweep: reset");
    #2;
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    if (rows_read != 6'd32 || busy || done) begin
      fail("outputs after reset");
    end

    for (int box = 0; box < BOXES; box++) begin
      run_box(box, box % 4);
    end

    // abandon a sweep by reset, then sweep the same patch again
    $display("sym_sweep: reset in the middle of a sweep");
    for (int v = 0; v < 32; v++) begin
      for (int word = 0; word < 16; word++) begin
        patch_mem[v * 16 + word] = patch_word(3, v, word);
      end
    end
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    repeat (700 + $urandom_range(600)) @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    if (rows_read != 6'd32 || busy || done) begin
      fail("outputs after a reset in the middle of a sweep");
    end
    run_box(3, 1);

    $display("sym_sweep: %0d starts in the cycle of a done", back_to_back);
    $display("sym_sweep: longest sweep %0d cycles (limit %0d)", longest, MAX_CYCLES);
    $display("sym_sweep: %0d boxes, %0d errors", BOXES + 1, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
