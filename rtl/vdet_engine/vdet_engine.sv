// Verification engine partition

module vdet_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        task_valid,
  input  logic [33:0] task_data,
  output logic        task_credit,
  output logic        ls_req_valid,
  output logic [5:0]  ls_req_slot,
  output logic [5:0]  ls_req_word,
  input  logic        ls_credit,
  input  logic        ls_rd_valid,
  input  logic [63:0] ls_rd_data,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_credit,
  input  logic        cl_valid,
  input  logic [8:0]  cl_addr,
  input  logic [63:0] cl_data,
  output logic        cl_ack,
  input  logic [9:0]  cfg_cascade_len,
  input  logic [19:0] cfg_sym_max,
  output logic        idle
);

  logic clk;

  assign clk = core_clk;

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'd0;

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]  scan_in_unused;
  logic [31:0] patch_a_rdata;
  logic        load_busy;
  logic        sweep_busy;
  logic        cascade_busy;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_in_unused = scan_in;

  // reset
  //
  // The port is sampled as data, as at the top level, so the engine enters
  // reset four cycles after the port falls and leaves it two cycles after
  // it rises. The hold stages are set asynchronously while the synchronized
  // port is high, which gives the fast release.

  logic rst_n;
  logic port_sync;
  logic sync_clear_n;
  logic hold_clear_n;
  logic reset_hold_n;

  assign sync_clear_n = test_mode ? core_rst_n : 1'b1;
  assign hold_clear_n = test_mode ? core_rst_n : ~port_sync;

  vd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_rst_sync (
    .clk   (clk),
    .rst_n (sync_clear_n),
    .d     (core_rst_n),
    .q     (port_sync)
  );

  vd_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_rst_hold (
    .clk   (clk),
    .rst_n (hold_clear_n),
    .d     (port_sync),
    .q     (reset_hold_n)
  );

  assign rst_n = test_mode ? core_rst_n : reset_hold_n;

  // boundary inputs

  logic        task_valid_q;
  logic [33:0] task_data_q;
  logic        ls_credit_q;
  logic        ls_rd_valid_q;
  logic [63:0] ls_rd_data_q;
  logic        rec_credit_q;
  logic        cl_valid_q;
  logic [8:0]  cl_addr_q;
  logic [63:0] cl_data_q;
  logic [9:0]  cfg_cascade_len_q;
  logic [19:0] cfg_sym_max_q;
  logic        task_clk;
  logic        rd_clk;
  logic        cl_clk;
  logic        length_clk;
  logic        cascade_go;

  // register the pulses and settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_valid_q <= 1'b0;
      ls_credit_q <= 1'b0;
      ls_rd_valid_q <= 1'b0;
      rec_credit_q <= 1'b0;
      cl_valid_q <= 1'b0;
      cfg_sym_max_q <= '0;
    end else begin
      task_valid_q <= task_valid;
      ls_credit_q <= ls_credit;
      ls_rd_valid_q <= ls_rd_valid;
      rec_credit_q <= rec_credit;
      cl_valid_q <= cl_valid;
      cfg_sym_max_q <= cfg_sym_max;
    end
  end

  // The cascade reads its length only as it starts, so the copy is taken in
  // the cycle before each start.
  vd_clock_gate u_length_gate (
    .clk     (clk),
    .en      (cascade_go || !rst_n),
    .test_en (scan_en),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cascade_len_q <= '0;
    end else begin
      cfg_cascade_len_q <= cfg_cascade_len;
    end
  end

  // The task word stays in its register until the load starts, because the
  // next task can only come after the credit that follows the load.
  vd_clock_gate u_task_gate (
    .clk     (clk),
    .en      (task_valid),
    .test_en (scan_en),
    .gclk    (task_clk)
  );

  always_ff @(posedge task_clk or negedge rst_n) begin
    if (!rst_n) begin
      task_data_q <= '0;
    end else begin
      task_data_q <= task_data;
    end
  end

  // register read data and cascade entries as they arrive
  vd_clock_gate u_rd_gate (
    .clk     (clk),
    .en      (ls_rd_valid),
    .test_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_rd_data_q <= '0;
    end else begin
      ls_rd_data_q <= ls_rd_data;
    end
  end

  vd_clock_gate u_cl_gate (
    .clk     (clk),
    .en      (cl_valid),
    .test_en (scan_en),
    .gclk    (cl_clk)
  );

  always_ff @(posedge cl_clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_addr_q <= '0;
      cl_data_q <= '0;
    end else begin
      cl_addr_q <= cl_addr;
      cl_data_q <= cl_data;
    end
  end

  // task fields
  logic [27:0] task_box;
  logic [8:0]  task_x0;
  logic [6:0]  task_w;
  logic [5:0]  task_slot;

  assign task_box = task_data_q[33:6];
  assign task_x0 = task_data_q[21:13];
  assign task_w = task_data_q[12:6];
  assign task_slot = task_data_q[5:0];

  // sequencing

  logic        load_start;
  logic        load_islot;
  logic        load_done;
  logic        sweep_start;
  logic        sweep_done;
  logic        cascade_start;
  logic        cascade_slot;
  logic        cascade_done;
  logic [1:0]  boxes_held;
  logic [1:0]  records_buffered;
  logic        task_credit_next;
  logic        idle_next;
  logic        cl_ack_next;
  logic        cm_en;
  logic [8:0]  cm_addr;
  logic [63:0] cm_rdata;
  logic        cm_mem_en;
  logic        cm_mem_we;
  logic [8:0]  cm_mem_addr;

  engine_ctl u_engine_ctl (
    .clk              (clk),
    .rst_n            (rst_n),
    .task_valid       (task_valid_q),
    .task_credit      (task_credit_next),
    .boxes_held       (boxes_held),
    .records_buffered (records_buffered),
    .idle             (idle_next),
    .load_start       (load_start),
    .load_islot       (load_islot),
    .load_done        (load_done),
    .sweep_start      (sweep_start),
    .sweep_done       (sweep_done),
    .cascade_go       (cascade_go),
    .cascade_start    (cascade_start),
    .cascade_slot     (cascade_slot),
    .cascade_done     (cascade_done),
    .cl_valid         (cl_valid_q),
    .cl_addr          (cl_addr_q),
    .cl_ack           (cl_ack_next),
    .cm_en            (cm_en),
    .cm_addr          (cm_addr),
    .cm_mem_en        (cm_mem_en),
    .cm_mem_we        (cm_mem_we),
    .cm_mem_addr      (cm_mem_addr)
  );

  // resampler

  logic        req_valid;
  logic [5:0]  req_slot;
  logic [5:0]  req_word;
  logic [5:0]  rows_read;
  logic        pm_wr_en;
  logic [8:0]  pm_wr_addr;
  logic [31:0] pm_wdata;
  logic        ia_we;
  logic [8:0]  ia_wr_addr;
  logic [31:0] ia_wdata;
  logic [18:0] sum1;
  logic [27:0] sum2;

  resampler u_resampler (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .start        (load_start),
    .x0           (task_x0),
    .w            (task_w),
    .slot         (task_slot),
    .islot        (load_islot),
    .ls_req_valid (req_valid),
    .ls_req_slot  (req_slot),
    .ls_req_word  (req_word),
    .ls_credit    (ls_credit_q),
    .ls_rd_valid  (ls_rd_valid_q),
    .ls_rd_data   (ls_rd_data_q),
    .rows_read    (rows_read),
    .pm_en        (pm_wr_en),
    .pm_addr      (pm_wr_addr),
    .pm_wdata     (pm_wdata),
    .ia_we        (ia_we),
    .ia_addr      (ia_wr_addr),
    .ia_wdata     (ia_wdata),
    .busy         (load_busy),
    .done         (load_done),
    .sum1         (sum1),
    .sum2         (sum2)
  );

  // symmetry sweep

  logic        pm_rd_en;
  logic [8:0]  pm_rd_addr;
  logic [31:0] pm_rdata;
  logic [4:0]  axis;
  logic [2:0]  half_width;
  logic [19:0] sym_score;

  sym_sweep u_sym_sweep (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (scan_en),
    .start      (sweep_start),
    .pm_en      (pm_rd_en),
    .pm_addr    (pm_rd_addr),
    .pm_rdata   (pm_rdata),
    .rows_read  (rows_read),
    .busy       (sweep_busy),
    .done       (sweep_done),
    .axis       (axis),
    .half_width (half_width),
    .sym_score  (sym_score)
  );

  // cascade

  logic        ib_en;
  logic [8:0]  ib_addr;
  logic [31:0] ib_rdata;
  logic        ia_rd_en;
  logic [8:0]  ia_rd_addr;
  logic [31:0] ia_rdata;
  logic        cascade_pass;
  logic [5:0]  cascade_stages;

  cascade u_cascade (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (scan_en),
    .start    (cascade_start),
    .slot     (cascade_slot),
    .sum1     (sum1),
    .sum2     (sum2),
    .cfg_len  (cfg_cascade_len_q),
    .cm_en    (cm_en),
    .cm_addr  (cm_addr),
    .cm_rdata (cm_rdata),
    .ib_en    (ib_en),
    .ib_addr  (ib_addr),
    .ib_rdata (ib_rdata),
    .ia_en    (ia_rd_en),
    .ia_addr  (ia_rd_addr),
    .ia_rdata (ia_rdata),
    .ia_free  (!ia_we),
    .busy     (cascade_busy),
    .done     (cascade_done),
    .pass     (cascade_pass),
    .stages   (cascade_stages)
  );

  // memories

  vd_sram_2p_512x32 u_patch_mem (
    .clk     (clk),
    .a_en    (pm_wr_en),
    .a_we    (pm_wr_en),
    .a_addr  (pm_wr_addr),
    .a_wdata (pm_wdata),
    .a_rdata (patch_a_rdata),
    .b_en    (pm_rd_en),
    .b_addr  (pm_rd_addr),
    .b_rdata (pm_rdata)
  );

  // The builder owns port A of the integral store whenever it writes.
  vd_sram_2p_512x32 u_integral_mem (
    .clk     (clk),
    .a_en    (ia_we || ia_rd_en),
    .a_we    (ia_we),
    .a_addr  (ia_we ? ia_wr_addr : ia_rd_addr),
    .a_wdata (ia_wdata),
    .a_rdata (ia_rdata),
    .b_en    (ib_en),
    .b_addr  (ib_addr),
    .b_rdata (ib_rdata)
  );

  vd_sram_1p_512x64 u_cascade_mem (
    .clk   (clk),
    .en    (cm_mem_en),
    .we    (cm_mem_we),
    .addr  (cm_mem_addr),
    .wdata (cl_data_q),
    .rdata (cm_rdata)
  );

  // record

  logic        rec_send;
  logic [63:0] rec_head;
  logic        rec_clk;
  logic        req_clk;

  record u_record (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (scan_en),
    .box_push         (task_valid_q),
    .box_info         (task_box),
    .sweep_done       (sweep_done),
    .sweep_axis       (axis),
    .sweep_half_width (half_width),
    .sweep_score      (sym_score),
    .cascade_done     (cascade_done),
    .cascade_pass     (cascade_pass),
    .cascade_stages   (cascade_stages),
    .sym_max          (cfg_sym_max_q),
    .rec_credit       (rec_credit_q),
    .rec_send         (rec_send),
    .rec_head         (rec_head),
    .boxes_held       (boxes_held),
    .records_buffered (records_buffered)
  );

  // boundary outputs

  // register the pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_credit <= 1'b0;
      ls_req_valid <= 1'b0;
      rec_valid <= 1'b0;
      cl_ack <= 1'b0;
      idle <= 1'b1;
    end else begin
      task_credit <= task_credit_next;
      ls_req_valid <= req_valid;
      rec_valid <= rec_send;
      cl_ack <= cl_ack_next;
      idle <= idle_next;
    end
  end

  // hold each line-store request
  vd_clock_gate u_req_gate (
    .clk     (clk),
    .en      (req_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (req_clk)
  );

  always_ff @(posedge req_clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_req_slot <= '0;
      ls_req_word <= '0;
    end else begin
      ls_req_slot <= req_slot;
      ls_req_word <= req_word;
    end
  end

  // hold each record sent
  vd_clock_gate u_rec_gate (
    .clk     (clk),
    .en      (rec_send),
    .test_en (scan_en),
    .gclk    (rec_clk)
  );

  always_ff @(posedge rec_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else begin
      rec_data <= rec_head;
    end
  end

  // protocol checks
  builder_owns_port_a: assert property (@(posedge clk) ia_rd_en |-> !ia_we);

endmodule
