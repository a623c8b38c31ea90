// Haar cascade unit bench

`timescale 1ns/1ps

module cascade_tb;

  localparam int RUNS     = 48;
  localparam int OVERHEAD = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  logic        slot = 1'b0;
  logic [18:0] sum1 = '0;
  logic [27:0] sum2 = '0;
  logic [9:0]  cfg_len = '0;
  logic        cm_en;
  logic [8:0]  cm_addr;
  logic [63:0] cm_rdata;
  logic        ib_en;
  logic [8:0]  ib_addr;
  logic [31:0] ib_rdata;
  logic        ia_en;
  logic [8:0]  ia_addr;
  logic [31:0] ia_rdata;
  logic        ia_we = 1'b0;
  logic        busy;
  logic        done;
  logic        pass;
  logic [5:0]  stages;

  cascade u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (1'b0),
    .start    (start),
    .slot     (slot),
    .sum1     (sum1),
    .sum2     (sum2),
    .cfg_len  (cfg_len),
    .cm_en    (cm_en),
    .cm_addr  (cm_addr),
    .cm_rdata (cm_rdata),
    .ib_en    (ib_en),
    .ib_addr  (ib_addr),
    .ib_rdata (ib_rdata),
    .ia_en    (ia_en),
    .ia_addr  (ia_addr),
    .ia_rdata (ia_rdata),
    .ia_free  (!ia_we),
    .busy     (busy),
    .done     (done),
    .pass     (pass),
    .stages   (stages)
  );

  // memories with the wrappers' read timing

  logic [63:0] cascade_mem [512];
  logic [31:0] integral_mem [512];
  logic [63:0] cm_stage;
  logic [31:0] ib_stage;
  logic [31:0] ia_stage;
  logic        cm_pending = 1'b0;
  logic        ib_pending = 1'b0;
  logic        ia_pending = 1'b0;
  logic [8:0]  builder_addr = '0;
  logic [31:0] builder_data = '0;

  always @(posedge clk) begin
    cm_pending <= cm_en;
    ib_pending <= ib_en;
    ia_pending <= ia_en && !ia_we;
    if (cm_en) begin
      cm_stage <= cascade_mem[cm_addr];
    end
    if (ib_en) begin
      ib_stage <= integral_mem[ib_addr];
    end
    if (ia_en && !ia_we) begin
      ia_stage <= integral_mem[ia_addr];
    end
    if (cm_pending) begin
      cm_rdata <= cm_stage;
    end
    if (ib_pending) begin
      ib_rdata <= ib_stage;
    end
    if (ia_pending) begin
      ia_rdata <= ia_stage;
    end
    if (ia_we) begin
      integral_mem[builder_addr] <= builder_data;
    end
  end

  // take port A in some cycles and write the other image slot, as the builder does

  int   port_a_mode = 0;
  int   blocked = 0;
  logic building = 1'b0;

  always @(negedge clk) begin
    case (port_a_mode)
      0:       ia_we <= 1'b0;
      1:       ia_we <= building;
      2:       ia_we <= building && $urandom_range(1) == 1;
      default: ia_we <= building && (cycle % 64) < 16;
    endcase
    builder_addr <= {!slot, 8'($urandom_range(255))};
    builder_data <= $urandom;
  end

  // patch, integral image and sums

  logic [7:0]  q [32][64];
  logic [15:0] integral [16][32];
  logic [18:0] box_sum1;
  logic [27:0] box_sum2;
  int          box_norm;

  function automatic int isqrt(input longint value);
    longint root;
    root = 0;
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return int'(root);
  endfunction

  // fill the patch by kind and derive everything the cascade sees
  task automatic make_patch(input string kind);
    int level;
    int row_total;
    longint first_sum;
    longint square_sum;
    int mean;
    int ex2;
    level = $urandom_range(255);
    first_sum = 0;
    square_sum = 0;
    for (int v = 0; v < 32; v++) begin
      for (int u = 0; u < 64; u++) begin
        case (kind)
          "zero":   q[v][u] = 8'd0;
          "full":   q[v][u] = 8'd255;
          "flat":   q[v][u] = 8'(level);
          "halves": q[v][u] = (u % 2 == 1) ? 8'd255 : 8'd0;
          "ramp":   q[v][u] = 8'(u * 4 + v);
          default:  q[v][u] = 8'($urandom_range(255));
        endcase
        first_sum += q[v][u];
        square_sum += longint'(q[v][u]) * q[v][u];
      end
    end
    box_sum1 = 19'(first_sum);
    box_sum2 = 28'(square_sum);
    mean = int'(first_sum >> 11);
    ex2 = int'(square_sum >> 11);
    box_norm = isqrt(longint'(ex2 - mean * mean) * 256);
    if (box_norm < 1) begin
      box_norm = 1;
    end

    for (int j = 0; j < 16; j++) begin
      row_total = 0;
      for (int i = 0; i < 32; i++) begin
        int binned;
        binned = (q[2 * j][2 * i] + q[2 * j][2 * i + 1] + q[2 * j + 1][2 * i] + q[2 * j + 1][2 * i + 1]) >> 3;
        row_total += binned;
        integral[j][i] = 16'(row_total + ((j > 0) ? int'(integral[j - 1][i]) : 0));
      end
    end
  endtask

  // write the integral image into one slot
  task automatic store_integral(input logic image_slot);
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 32; i += 2) begin
        integral_mem[{image_slot, 4'(j), 4'(i / 2)}] = {integral[j][i + 1], integral[j][i]};
      end
    end
  endtask

  // reference cascade

  typedef struct packed {
    logic       last;
    logic [4:0] ax;
    logic [3:0] ay;
    logic [4:0] aw;
    logic [3:0] ah;
    logic [4:0] bx;
    logic [3:0] by;
    logic [4:0] bw;
    logic [3:0] bh;
    logic [1:0] shift;
    logic [10:0] t;
    logic [6:0] vote_low;
    logic [6:0] vote_high;
  } entry_t;

  entry_t entries [512];

  function automatic int corner(input int i, input int j);
    return (i < 0 || j < 0) ? 0 : int'(integral[j][i]);
  endfunction

  function automatic int rect_sum(input int x, input int y, input int width, input int height);
    int x1;
    int y1;
    x1 = (x + width > 31) ? 31 : x + width;
    y1 = (y + height > 15) ? 15 : y + height;
    return (corner(x1, y1) - corner(x - 1, y1) - corner(x1, y - 1) + corner(x - 1, y - 1)) & 16'hffff;
  endfunction

  function automatic int feature(input entry_t entry);
    return rect_sum(entry.ax, entry.ay, entry.aw, entry.ah)
           - (rect_sum(entry.bx, entry.by, entry.bw, entry.bh) << entry.shift);
  endfunction

  function automatic int threshold(input entry_t entry);
    return (int'(signed'(entry.t)) * box_norm) >>> 2;
  endfunction

  typedef struct {
    logic pass;
    int   stages;
    int   evaluated;
  } verdict_t;

  int edge_hits = 0;
  int clipped = 0;

  function automatic verdict_t reference(input int length);
    verdict_t verdict;
    int       stage_sum;
    verdict.pass = 1'b1;
    verdict.stages = 0;
    verdict.evaluated = 0;
    stage_sum = 0;
    for (int index = 0; index < length; index++) begin
      entry_t entry;
      entry = entries[index];
      verdict.evaluated++;

      // count the entries that test the comparison edge and the clipping
      if (feature(entry) - threshold(entry) inside {-1, 0}) begin
        edge_hits++;
      end
      if (entry.ax + entry.aw > 31 || entry.ay + entry.ah > 15 || entry.bx + entry.bw > 31
          || entry.by + entry.bh > 15) begin
        clipped++;
      end
      stage_sum += (feature(entry) < threshold(entry)) ? int'(signed'(entry.vote_low))
                                                         : int'(signed'(entry.vote_high));
      if (entry.last || index == length - 1) begin
        if (stage_sum < 0) begin
          verdict.pass = 1'b0;
          return verdict;
        end
        verdict.stages = (verdict.stages < 63) ? verdict.stages + 1 : 63;
        stage_sum = 0;
      end
    end
    return verdict;
  endfunction

  // cascades

  // pick a threshold t so that thr falls next to f, which tests the comparison at its edge
  function automatic logic [10:0] edge_t(input int f);
    int t;
    t = (f * 4) / box_norm + $urandom_range(2) - 1;
    if (t > 1023) begin
      t = 1023;
    end else if (t < -1024) begin
      t = -1024;
    end
    return 11'(t);
  endfunction

  // A "random" cascade is random in every field. The other kinds choose the vote that the
  // reference takes and give the other vote -64, which makes a wrong decision reject. "steered"
  // and "wide" also set t next to f, "wide" reads all eight corners, "extreme" takes t at its
  // limits, and "stages" ends a stage at every entry to reach the saturation of stages.
  task automatic make_cascade(input string kind, input int length);
    int stage_sum;
    for (int index = 0; index < 512; index++) begin
      entry_t entry;
      logic   below;
      int     chosen;
      entry = entry_t'({$urandom, $urandom});
      if ($urandom_range(7) == 0) begin
        entry.ax = 5'd0;
      end
      if ($urandom_range(7) == 0) begin
        entry.by = 4'd0;
      end
      if (kind == "wide") begin
        entry.ax = 5'($urandom_range(1, 31));
        entry.ay = 4'($urandom_range(1, 15));
        entry.bx = 5'($urandom_range(1, 31));
        entry.by = 4'($urandom_range(1, 15));
      end
      if (kind == "extreme") begin
        entry.t = ($urandom_range(1) == 1) ? 11'h3ff : 11'h400;
      end
      if (kind == "stages") begin
        entry.last = 1'b1;
      end else if (kind != "random") begin
        entry.last = $urandom_range(3) == 0;
      end

      if (kind != "random") begin
        if (kind == "steered" || kind == "wide") begin
          entry.t = edge_t(feature(entry));
        end
        if (index == 0 || entries[index - 1].last) begin
          stage_sum = 0;
        end
        below = feature(entry) < threshold(entry);
        chosen = (stage_sum < 0) ? -stage_sum + $urandom_range(3) : $urandom_range(3);
        chosen = (chosen > 63) ? 63 : chosen;
        if ($urandom_range(150) == 0) begin
          chosen = -64;
        end
        stage_sum += chosen;
        if (below) begin
          entry.vote_low = 7'(chosen);
          entry.vote_high = 7'h40;
        end else begin
          entry.vote_high = 7'(chosen);
          entry.vote_low = 7'h40;
        end
      end
      entries[index] = entry;
      cascade_mem[index] = 64'(entry);
    end
  endtask

  // protocol monitor

  logic started = 1'b0;
  int   start_cycle = 0;
  int   reads_b = 0;
  int   reads_a = 0;
  int   back_to_back = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ia_en && ia_we) begin
        fail("port A read while the builder writes");
      end
      if (ib_en && ib_addr[8] != slot) begin
        fail($sformatf("port B read of word %0d outside slot %0d", ib_addr, slot));
      end
      if (ia_en && ia_addr[8] != slot) begin
        fail($sformatf("port A read of word %0d outside slot %0d", ia_addr, slot));
      end
      if ((ib_en || ia_en || cm_en) && !busy) begin
        fail("read while idle");
      end
      if (started && !busy && !done) begin
        fail("neither busy nor done right after start");
      end
      if (busy && ia_we) begin
        blocked <= blocked + 1;
      end
      if (ib_en) begin
        reads_b <= reads_b + 1;
      end
      if (ia_en) begin
        reads_a <= reads_a + 1;
      end
      if (start && done) begin
        back_to_back <= back_to_back + 1;
      end
      if (done) begin
        if (busy) begin
          fail("busy high with done");
        end
      end
      started <= start;
    end
  end

  // stimulus

  int worst = 0;

  // Run one cascade and check its verdict and its time. A chained run starts in the cycle of the
  // previous done.
  task automatic run_cascade(input string patch_kind, input string cascade_kind, input int length_field,
                             input int mode, input logic chained);
    verdict_t expected;
    int       length;
    int       waited;
    int       spent;
    logic     seen;

    length = (length_field > 512) ? 512 : length_field;
    make_patch(patch_kind);
    store_integral(slot);
    make_cascade(cascade_kind, length);
    expected = reference(length);

    if (!chained) begin
      @(negedge clk);
    end
    port_a_mode = mode;
    blocked = 0;
    reads_a = 0;
    reads_b = 0;
    start_cycle = cycle;
    start <= 1'b1;
    sum1 <= box_sum1;
    sum2 <= box_sum2;
    cfg_len <= 10'(length_field);
    building <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    sum1 <= 19'($urandom);
    sum2 <= 28'($urandom);
    cfg_len <= 10'($urandom);

    waited = 0;
    seen = 1'b0;
    while (!seen && waited < 6000) begin
      seen = done;
      if (!seen) begin
        @(negedge clk);
      end
      waited++;
    end
    building <= 1'b0;
    spent = cycle - start_cycle;

    if (!seen) begin
      fail($sformatf("%s/%s length %0d: no done", patch_kind, cascade_kind, length_field));
    end else if (pass != expected.pass || stages != 6'(expected.stages)) begin
      fail($sformatf("%s/%s length %0d: got pass %0d stages %0d, expected pass %0d stages %0d",
          patch_kind, cascade_kind, length_field, pass, stages, expected.pass, expected.stages));
    end else begin
      $display("cascade: %s/%s length %0d norm %0d: pass %0d stages %0d after %0d of %0d entries, %0d cycles (%0d with port A taken), %0d reads on B and %0d on A",
          patch_kind, cascade_kind, length_field, box_norm, pass, stages, expected.evaluated, length, spent, blocked,
          reads_b, reads_a);
    end
    if (spent - 4 * expected.evaluated - blocked > worst) begin
      worst = spent - 4 * expected.evaluated - blocked;
    end
    if (spent > 4 * expected.evaluated + blocked + OVERHEAD) begin
      fail($sformatf("%0d entries took %0d cycles with port A taken in %0d", expected.evaluated, spent, blocked));
    end
  endtask

  initial begin
    static string patch_kinds [6] = '{"random", "zero", "full", "flat", "halves", "ramp"};
    static string cascade_kinds [6] = '{"steered", "random", "wide", "stages", "extreme", "steered"};
    static int lengths [12] = '{0, 1, 512, 2, 1023, 700, 513, 3, 64, 512, 200, 17};

    // pull the reset with an edge, so that the flops behind clock gates are cleared too
    $display("cascade: reset");
    #2;
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    if (busy || done) begin
      fail("outputs after reset");
    end

    for (int run = 0; run < RUNS; run++) begin
      slot = 1'(run);
      run_cascade(patch_kinds[run % 6], cascade_kinds[(run / 6) % 6], lengths[run % 12], run % 4, run % 5 == 4);
    end

    // time eight corners an entry with both ports free
    slot = 1'b0;
    run_cascade("random", "wide", 512, 0, 1'b0);

    // abandon a cascade by reset, then run another
    $display("cascade: reset in the middle of a cascade");
    make_patch("random");
    store_integral(slot);
    make_cascade("stages", 512);
    @(negedge clk);
    start <= 1'b1;
    sum1 <= box_sum1;
    sum2 <= box_sum2;
    cfg_len <= 10'd512;
    @(negedge clk);
    start <= 1'b0;
    repeat (300 + $urandom_range(300)) @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    if (busy || done) begin
      fail("outputs after a reset in the middle of a cascade");
    end
    run_cascade("ramp", "steered", 512, 2, 1'b0);

    $display("cascade: %0d entries with f at thr or thr - 1, %0d with a clipped rectangle", edge_hits, clipped);
    $display("cascade: %0d starts in the cycle of a done", back_to_back);
    $display("cascade: worst overhead %0d cycles beyond four an entry (limit %0d)", worst, OVERHEAD);
    $display("cascade: %0d cascades, %0d errors", RUNS + 2, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
