// Box dispatcher

module dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             prop_valid,
  input  logic [3:0]       prop_frame,
  input  logic [7:0]       prop_y,
  input  logic [8:0]       prop_x0,
  input  logic [6:0]       prop_w,
  input  logic [15:0]      prop_line,

  input  logic [15:0]      line_cur,
  input  logic             line_cur_valid,
  input  logic [15:0]      line_done,
  input  logic             line_done_valid,

  output logic [3:0]       task_valid,
  output logic [3:0][33:0] task_data,
  output logic [5:0]       task_top,
  input  logic [3:0]       task_credit,
  input  logic [3:0]       box_lost,

  output logic [31:0]      proposed,
  output logic [31:0]      dropped,
  output logic [31:0]      stale,
  output logic             busy,
  output logic             drop_full,
  output logic             stale_event
);

  localparam int ENGINES   = 4;
  localparam int DEPTH     = 16;
  localparam int MAX_AGE   = 43;
  localparam int HAND_OVER = 7;
  localparam int LINES     = 65520;
  localparam int SLOTS     = 48;

  // subtract line numbers modulo the line counter's 65,520
  function automatic logic [15:0] line_diff(input logic [15:0] later, input logic [15:0] earlier);
    logic [16:0] diff;
    diff = {1'b0, later} - {1'b0, earlier};
    return diff[16] ? 16'(diff + 17'(LINES)) : diff[15:0];
  endfunction

  typedef struct packed {
    logic [3:0]  frame;
    logic [7:0]  y;
    logic [8:0]  x0;
    logic [6:0]  w;
    logic [15:0] line;
  } box_t;

  // Box queue

  box_t                queue [DEPTH];
  logic [3:0]          write_ptr;
  logic [3:0]          read_ptr;
  logic [4:0]          count;
  logic                push;
  logic                pop;

  assign push      = prop_valid && (count != 5'(DEPTH));
  assign drop_full = prop_valid && !push;

  // Clock each entry only when it is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    box_t entry;

    vd_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && (write_ptr == 4'(i))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= '{frame: prop_frame, y: prop_y, x0: prop_x0, w: prop_w, line: prop_line};
      end
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // Head checks

  box_t        head;
  logic        head_loaded;
  logic        head_ready;
  logic        head_measured;
  logic        head_checked;
  logic [5:0]  head_slot;
  logic [5:0]  head_top_slot;
  logic [6:0]  top_slot_sum;
  logic [15:0] head_top;
  logic [15:0] head_age;
  logic [15:0] head_lead;
  logic        head_stale;
  logic        head_done;
  logic [5:0]  line_slot_value;
  logic        head_fetch;
  logic        head_derive;
  logic        head_clk;
  logic        derive_clk;

  line_slot u_head_slot (
    .line (head.line),
    .slot (line_slot_value)
  );

  // Load the head and derive its slot and top line. From then on, measure
  // its age and lead in one cycle and judge them in the next, so the
  // judgement lags line_cur and line_done by two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_age      <= '0;
      head_lead     <= '0;
      head_stale    <= 1'b0;
      head_done     <= 1'b0;
      head_loaded   <= 1'b0;
      head_ready    <= 1'b0;
      head_measured <= 1'b0;
      head_checked  <= 1'b0;
    end else if (pop) begin
      head_loaded   <= 1'b0;
      head_ready    <= 1'b0;
      head_measured <= 1'b0;
      head_checked  <= 1'b0;
    end else if (head_ready) begin
      head_age      <= line_diff(line_cur, head_top);
      head_lead     <= line_diff(line_done, head.line);
      head_stale    <= line_cur_valid && (head_age > 16'(MAX_AGE));
      head_done     <= line_done_valid && (head_lead < 16'h8000);
      head_measured <= 1'b1;
      head_checked  <= head_measured;
    end else if (head_loaded) begin
      head_ready <= 1'b1;
    end else if (count != 5'd0) begin
      head_loaded <= 1'b1;
    end
  end

  // Gate the head's own registers with the two last steps above. A pop
  // needs head_checked, which only comes with head_ready, so the enables
  // leave pop out and stay within a few flops.
  assign head_fetch  = !head_loaded && !head_ready && (count != 5'd0);
  assign head_derive = head_loaded && !head_ready;

  vd_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_fetch || !rst_n),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= queue[read_ptr];
    end
  end

  vd_clock_gate u_derive_gate (
    .clk     (clk),
    .en      (head_derive || !rst_n),
    .test_en (test_en),
    .gclk    (derive_clk)
  );

  // The top slot is found as the engine finds it. Only boxes of at most 44
  // rows pass the age check, so one correction is enough.
  assign top_slot_sum = {1'b0, line_slot_value} + 7'd49 - {1'b0, head.w[6:1]};

  always_ff @(posedge derive_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot     <= '0;
      head_top_slot <= '0;
      head_top      <= '0;
    end else begin
      head_slot     <= line_slot_value;
      head_top_slot <= (top_slot_sum >= 7'(SLOTS)) ? 6'(top_slot_sum - 7'(SLOTS)) : top_slot_sum[5:0];
      head_top      <= line_diff(head.line, 16'(head.w[6:1]) - 16'd1);
    end
  end

  // Engine choice

  logic [ENGINES-1:0][2:0] credits;
  logic [ENGINES-1:0]      has_credit;
  logic [ENGINES-1:0]      pick;
  logic [1:0]              last_engine;
  logic                    send;

  logic drop_stale;

  assign drop_stale = head_checked && head_stale;
  assign send       = head_checked && !head_stale && head_done && (has_credit != '0);
  assign pop        = drop_stale || send;

  // round-robin after the engine used last
  always_comb begin
    pick = '0;
    for (int e = 0; e < ENGINES; e++) begin
      has_credit[e] = credits[e] != 3'd0;
    end
    for (int step = ENGINES; step >= 1; step--) begin
      if (has_credit[2'(last_engine + 2'(step))]) begin
        pick = '0;
        pick[2'(last_engine + 2'(step))] = 1'b1;
      end
    end
  end

  // count credits, one held per engine after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits     <= {ENGINES{3'd1}};
      last_engine <= 2'd3;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        credits[e] <= credits[e] + 3'(task_credit[e]) - 3'(send && pick[e]);
        if (send && pick[e]) begin
          last_engine <= 2'(e);
        end
      end
    end
  end

  // Task hand-over

  logic [33:0] task_word;
  logic [2:0]  hand_over;
  logic        task_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_valid <= '0;
    end else begin
      task_valid <= send ? pick : 4'd0;
    end
  end

  vd_clock_gate u_task_gate (
    .clk     (clk),
    .en      (send || !rst_n),
    .test_en (test_en),
    .gclk    (task_clk)
  );

  always_ff @(posedge task_clk or negedge rst_n) begin
    if (!rst_n) begin
      task_word <= '0;
      task_top  <= '0;
    end else begin
      task_word <= {head.frame, head.y, head.x0, head.w, head_slot};
      task_top  <= head_top_slot;
    end
  end

  assign task_data = {ENGINES{task_word}};

  // Stay busy until the engine can show that it holds the box
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_over <= '0;
    end else if (send) begin
      hand_over <= 3'(HAND_OVER);
    end else if (hand_over != 3'd0) begin
      hand_over <= hand_over - 3'd1;
    end
  end

  assign busy = prop_valid || (count != 5'd0) || (hand_over != 3'd0);

  // Counters

  event_counter u_proposed (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .event_valid (prop_valid),
    .count       (proposed)
  );

  event_counter u_dropped (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .event_valid (drop_full),
    .count       (dropped)
  );

  // Count the boxes that the age window drops and those whose rows the line
  // store overwrote before their engine read them. Several can come in one
  // cycle, so the counter takes one a cycle and the rest wait.
  logic [2:0] stale_owed;
  logic [2:0] stale_new;
  logic [3:0] stale_total;

  always_comb begin
    stale_new = 3'(drop_stale);
    for (int e = 0; e < ENGINES; e++) begin
      stale_new = stale_new + 3'(box_lost[e]);
    end
  end

  assign stale_total = {1'b0, stale_owed} + {1'b0, stale_new};
  assign stale_event = stale_total != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_owed <= '0;
    end else begin
      stale_owed <= 3'(stale_total - 4'(stale_event));
    end
  end

  event_counter u_stale (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .event_valid (stale_event),
    .count       (stale)
  );

  // Checks

  stale_owed_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stale_total <= 4'd8);

  for (genvar e = 0; e < ENGINES; e++) begin : g_check
    credit_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      task_credit[e] |-> (credits[e] != 3'd7));
  end

endmodule
