// Pixel crossing and reset unit testbench

`timescale 1ns/1ps

module pix_cdc_tb;

  localparam real CORE_PERIOD  = 8.417;
  localparam real PIX_NOMINAL  = 33.67;
  localparam int  EPISODES     = 120;
  localparam int  WINDOW_EDGES = 12;

  typedef enum int {MUST, MAY, NEVER} class_t;

  typedef struct {
    int     data;
    bit     line_start;
    bit     frame_start;
    class_t kind;
    int     edge_index;
    bit     delivered;
  } pixel_t;

  logic       core_clk = 1'b0;
  logic       pix_clk = 1'b0;
  logic       axi_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       pix_rst_n = 1'b0;
  logic       axi_rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       pix_valid = 1'b0;
  logic [7:0] pix_data = '0;
  logic       pix_line_start = 1'b0;
  logic       pix_frame_start = 1'b0;
  logic       core_rst_int_n;
  logic       core_block;
  logic       axi_rst_int_n;
  logic       axi_block;
  logic       pix_rst_int_n;
  logic       fifo_valid;
  logic [7:0] fifo_data;
  logic       fifo_line_start;
  logic       fifo_frame_start;
  logic       pix_abandon;

  real        pix_period;
  pixel_t     presented [$];
  int         next_index = 0;
  int         errors = 0;
  int         delivered = 0;
  int         lost = 0;
  int         abandons = 0;
  int         releases = 0;
  int         first_edge_min = 1000;
  int         first_edge_max = 0;
  int         first_edge_count [2][WINDOW_EDGES + 1];
  int         last_side = 0;
  int         edges_after_release = 1000;
  bit         window_open = 1'b0;
  bit         pix_reset_pending = 1'b1;
  bit         pix_reset_alone = 1'b0;
  int         pix_reset_release_index = 1 << 30;
  realtime    core_fall_time = 0;
  bit         stream = 1'b1;
  bit         started = 1'b0;

  clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .pix_clk        (pix_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .pix_rst_n      (pix_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .core_rst_int_n (core_rst_int_n),
    .core_block     (core_block),
    .axi_rst_int_n  (axi_rst_int_n),
    .axi_block      (axi_block),
    .pix_rst_int_n  (pix_rst_int_n)
  );

  pix_cdc dut (
    .pix_clk          (pix_clk),
    .pix_rst_int_n    (pix_rst_int_n),
    .core_clk         (core_clk),
    .core_rst_int_n   (core_rst_int_n),
    .test_mode        (test_mode),
    .test_en          (1'b0),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_line_start   (pix_line_start),
    .pix_frame_start  (pix_frame_start),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_line_start  (fifo_line_start),
    .fifo_frame_start (fifo_frame_start),
    .pix_abandon      (pix_abandon)
  );

  // core and AXI clocks share edges, the pixel clock runs apart
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk) axi_clk <= ~axi_clk;

  initial begin
    pix_period = PIX_NOMINAL * (1.0 + (real'($urandom_range(600, 0)) - 300.0) / 100000.0);
    #(real'($urandom_range(33000, 0)) / 1000.0);
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // report a mismatch
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("pix_cdc: %0t: %s", $time, what);
    end
  endtask

  // Classify each pixel as it is presented. Edges 1 and 2 after the later
  // release never pass, and from edge 8 on every pixel must pass unless a
  // reset comes while it is in flight.
  always @(posedge pix_clk) begin
    if (edges_after_release < 1000) begin
      edges_after_release++;
    end
    if (pix_valid) begin
      pixel_t pixel;
      pixel.data = pix_data;
      pixel.line_start = pix_line_start;
      pixel.frame_start = pix_frame_start;
      pixel.edge_index = edges_after_release;
      pixel.delivered = 1'b0;
      if (!pix_rst_n || (!core_rst_n && $realtime - core_fall_time > 5 * CORE_PERIOD)
          || edges_after_release <= 2) begin
        pixel.kind = NEVER;
      end else if (core_rst_n && edges_after_release >= 8) begin
        pixel.kind = MUST;
      end else begin
        pixel.kind = MAY;
      end
      presented.push_back(pixel);
    end
  end

  // Present a counting pixel on most edges, and on every edge just after a
  // release so that the first one taken can be seen.
  always @(posedge pix_clk) begin
    #1;
    pix_valid       <= stream && (edges_after_release < WINDOW_EDGES || $urandom_range(9, 0) != 0);
    pix_data        <= 8'(presented.size());
    pix_line_start  <= $urandom_range(7, 0) == 0;
    pix_frame_start <= $urandom_range(15, 0) == 0;
  end

  // A reset may drop whatever is still in flight
  function automatic void reset_falls();
    for (int index = next_index; index < presented.size(); index++) begin
      if (presented[index].kind == MUST) begin
        presented[index].kind = MAY;
      end
    end
  endfunction

  always @(negedge pix_rst_n) begin
    reset_falls();
    pix_reset_pending = 1'b1;
    pix_reset_alone = core_rst_n;
    pix_reset_release_index = 1 << 30;
  end

  always @(negedge core_rst_n) begin
    reset_falls();
    core_fall_time = $realtime;
    pix_reset_alone = 1'b0;
  end

  // start counting edges at the later release, and note which side it was
  function automatic void released(input int side);
    edges_after_release = 0;
    window_open = 1'b1;
    last_side = side;
    releases++;
  endfunction

  always @(posedge pix_rst_n) begin
    if (core_rst_n) begin
      released(0);
    end
  end

  always @(posedge core_rst_n) begin
    if (pix_rst_n) begin
      released(1);
    end
  end

  always @(posedge pix_rst_n) begin
    pix_reset_release_index = presented.size();
  end

  // check what leaves on the core side
  always @(posedge core_clk) begin
    if (!started) begin
      next_index = presented.size();
    end else if (pix_abandon) begin
      abandons++;
      if (!pix_reset_pending) begin
        fail("pix_abandon without a pixel reset");
      end
      pix_reset_pending = 1'b0;
    end
    if (started && fifo_valid) begin
      int found;
      found = -1;
      for (int index = next_index; index < presented.size() && index < next_index + 256; index++) begin
        if (index % 256 == int'(fifo_data)) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("pixel %0d was never presented", fifo_data));
      end else begin
        for (int index = next_index; index < found; index++) begin
          if (presented[index].kind == MUST) begin
            fail($sformatf("pixel %0d lost", index));
          end
          lost++;
        end
        if (presented[found].kind == NEVER) begin
          fail($sformatf("pixel %0d passed at edge %0d after a release or during a reset", found,
                         presented[found].edge_index));
        end
        if (presented[found].line_start != fifo_line_start || presented[found].frame_start != fifo_frame_start) begin
          fail($sformatf("pixel %0d flags changed", found));
        end
        if (pix_reset_alone && pix_reset_pending && found >= pix_reset_release_index) begin
          fail("pixel after a pixel reset came before pix_abandon");
        end
        if (window_open) begin
          window_open = 1'b0;
          if (presented[found].edge_index < first_edge_min) begin
            first_edge_min = presented[found].edge_index;
          end
          if (presented[found].edge_index > first_edge_max) begin
            first_edge_max = presented[found].edge_index;
          end
          if (presented[found].edge_index <= WINDOW_EDGES) begin
            first_edge_count[last_side][presented[found].edge_index]++;
          end
        end
        presented[found].delivered = 1'b1;
        delivered++;
        next_index = found + 1;
      end
    end
  end

  // Check the reset timing of the core and AXI domains by counting edges
  // from each port change
  int core_edges_fall = 0;
  int core_edges_rise = 0;
  int axi_edges_fall = 0;
  int axi_edges_rise = 0;
  int pix_edges_rise = 0;
  logic core_rst_int_seen = 1'b1;
  logic core_block_seen = 1'b0;
  logic axi_rst_int_seen = 1'b1;
  logic axi_block_seen = 1'b0;
  logic pix_rst_int_seen = 1'b1;

  always @(posedge core_clk) begin
    core_edges_fall = core_rst_n ? 0 : core_edges_fall + 1;
    core_edges_rise = core_rst_n ? core_edges_rise + 1 : 0;
    #0.5;
    if (started && !test_mode) begin
      if (core_rst_int_n !== core_rst_int_seen) begin
        if (!core_rst_int_n && core_edges_fall != 4) begin
          fail($sformatf("core reset asserted %0d cycles after the port", core_edges_fall));
        end
        if (core_rst_int_n && core_edges_rise != 2) begin
          fail($sformatf("core reset released %0d cycles after the port", core_edges_rise));
        end
      end
      if (core_block !== core_block_seen) begin
        if (core_block && core_edges_fall != 2) begin
          fail($sformatf("core_block raised %0d cycles after the port", core_edges_fall));
        end
        if (!core_block && !core_rst_int_n) begin
          fail("core_block lowered before the core domain left reset");
        end
      end
      if (!core_rst_int_n && !core_block) begin
        fail("core domain in reset without core_block");
      end
    end
    core_rst_int_seen = core_rst_int_n;
    core_block_seen = core_block;
  end

  always @(posedge axi_clk) begin
    axi_edges_fall = axi_rst_n ? 0 : axi_edges_fall + 1;
    axi_edges_rise = axi_rst_n ? axi_edges_rise + 1 : 0;
    #0.5;
    if (started && !test_mode) begin
      if (axi_rst_int_n !== axi_rst_int_seen) begin
        if (!axi_rst_int_n && axi_edges_fall != 4) begin
          fail($sformatf("AXI reset asserted %0d cycles after the port", axi_edges_fall));
        end
        if (axi_rst_int_n && axi_edges_rise != 2) begin
          fail($sformatf("AXI reset released %0d cycles after the port", axi_edges_rise));
        end
      end
      if (axi_block !== axi_block_seen && axi_block && axi_edges_fall != 2) begin
        fail($sformatf("axi_block raised %0d cycles after the port", axi_edges_fall));
      end
      if (!axi_rst_int_n && !axi_block) begin
        fail("AXI domain in reset without axi_block");
      end
    end
    axi_rst_int_seen = axi_rst_int_n;
    axi_block_seen = axi_block;
  end

  always @(posedge pix_clk) begin
    pix_edges_rise = pix_rst_n ? pix_edges_rise + 1 : 0;
    #0.5;
    if (started && !test_mode && pix_rst_int_n && !pix_rst_int_seen && pix_edges_rise != 2) begin
      fail($sformatf("pixel reset released %0d edges after the port", pix_edges_rise));
    end
    pix_rst_int_seen = pix_rst_int_n;
  end

  always @(negedge pix_rst_n) begin
    #0.1;
    if (started && pix_rst_int_n !== 1'b0) begin
      fail("pixel reset not asserted at once");
    end
  end

  // Hold a reset port low for a random time of at least its minimum. The
  // port moves between the edges of its own clock, so that the edge counts
  // of the checks above are exact.
  task automatic pulse_pix(input int extra);
    @(negedge pix_clk);
    #(real'($urandom_range(10000, 100)) / 1000.0);
    pix_rst_n = 1'b0;
    #(pix_period * (8 + extra));
    pix_rst_n = 1'b1;
  endtask

  task automatic pulse_core(input int extra);
    @(negedge core_clk);
    #(real'($urandom_range(3000, 100)) / 1000.0);
    core_rst_n = 1'b0;
    #(CORE_PERIOD * (32 + extra));
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_axi(input int extra);
    @(negedge core_clk);
    #(real'($urandom_range(3000, 100)) / 1000.0);
    axi_rst_n = 1'b0;
    #(CORE_PERIOD * 2 * (8 + extra));
    axi_rst_n = 1'b1;
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("pix_cdc: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int kind;
    realtime offset;

    // The internal resets take a few cycles to act, so the checks wait
    $assertoff;
    $display("pix_cdc: pixel clock %0.3f ns", pix_period);
    #(CORE_PERIOD * 20 + 3.1);
    $asserton;
    started = 1'b1;
    #(CORE_PERIOD * 20);
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(pix_period * 3.3);
    pix_rst_n = 1'b1;
    #2us;

    for (int episode = 0; episode < EPISODES; episode++) begin
      kind = $urandom_range(4, 0);
      offset = real'($urandom_range(60000, 0)) / 1000.0;
      case (kind)
        0: pulse_pix($urandom_range(12, 0));
        1: pulse_core($urandom_range(40, 0));
        2: fork
             pulse_pix($urandom_range(12, 0));
             begin
               #(offset);
               pulse_core($urandom_range(40, 0));
             end
           join
        3: fork
             pulse_core($urandom_range(40, 0));
             begin
               #(offset);
               pulse_pix($urandom_range(12, 0));
             end
           join
        default: pulse_axi($urandom_range(10, 0));
      endcase
      #(real'($urandom_range(5000, 500)) + real'($urandom_range(999, 0)) / 1000.0);
      if (episode % 20 == 19) begin
        $display("pix_cdc: %0d reset episodes, %0d pixels delivered, %0d dropped in resets, %0d abandons",
                 episode + 1, delivered, lost, abandons);
      end
    end

    // drain and check that every required pixel arrived
    stream = 1'b0;
    #1us;
    for (int index = next_index; index < presented.size(); index++) begin
      if (presented[index].kind == MUST) begin
        fail($sformatf("pixel %0d never arrived", index));
      end
    end

    // in test mode every internal reset follows its port
    test_mode = 1'b1;
    #1;
    if (core_rst_int_n !== 1'b1 || axi_rst_int_n !== 1'b1 || pix_rst_int_n !== 1'b1 || core_block || axi_block) begin
      fail("test mode does not follow the ports");
    end
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    #1;
    if (core_rst_int_n !== 1'b0 || axi_rst_int_n !== 1'b0 || pix_rst_int_n !== 1'b0 || core_block || axi_block) begin
      fail("test mode does not follow the ports");
    end

    $display("pix_cdc: %0d releases, first pixel taken at edge %0d to %0d after the later release",
             releases, first_edge_min, first_edge_max);
    for (int edge_index = 1; edge_index <= WINDOW_EDGES; edge_index++) begin
      if (first_edge_count[0][edge_index] + first_edge_count[1][edge_index] > 0) begin
        $display("pix_cdc:   edge %0d: %0d releases with the pixel reset last, %0d with the core reset last",
                 edge_index, first_edge_count[0][edge_index], first_edge_count[1][edge_index]);
      end
    end
    $display("pix_cdc: %0d pixels delivered, %0d dropped in resets, %0d abandons, %0d errors", delivered, lost,
             abandons, errors);
    if (errors == 0 && delivered > 5000 && first_edge_min >= 3 && first_edge_max < 8) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
