// Narrows-VDET top level

module vdet (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_valid,
  input  logic [7:0]  pix_data,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Resets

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
    .pix_rst_n          (pix_rst_n),
    .axi_rst_n          (axi_rst_n),
    .test_mode          (test_mode),
    .core_rst_int_n     (core_rst_int_n),
    .core_block         (core_block),
    .axi_rst_int_n      (axi_rst_int_n),
    .axi_response_rst_n (axi_response_rst_n),
    .axi_block          (axi_block),
    .pix_rst_int_n      (pix_rst_int_n)
  );

  // Pixel front end

  logic        fifo_valid;
  logic [7:0]  fifo_data;
  logic        fifo_line_start;
  logic        fifo_frame_start;
  logic        pix_abandon;
  logic        enable;
  logic        px_valid;
  logic [7:0]  px_data;
  logic [8:0]  px_col;
  logic [7:0]  px_row;
  logic [15:0] px_line;
  logic        px_first_row;
  logic        row_close;
  logic [15:0] line_cur;
  logic        line_cur_valid;
  logic [3:0]  frame_num;
  logic        det_active;
  logic [31:0] frames;
  logic [31:0] geom_errors;

  pix_cdc u_pix_cdc (
    .pix_clk          (pix_clk),
    .pix_rst_int_n    (pix_rst_int_n),
    .core_clk         (core_clk),
    .core_rst_int_n   (core_rst_int_n),
    .test_mode        (test_mode),
    .test_en          (scan_en),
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

  frame_ctl u_frame_ctl (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_int_n),
    .test_en          (scan_en),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_line_start  (fifo_line_start),
    .fifo_frame_start (fifo_frame_start),
    .pix_abandon      (pix_abandon),
    .enable           (enable),
    .px_valid         (px_valid),
    .px_data          (px_data),
    .px_col           (px_col),
    .px_row           (px_row),
    .px_line          (px_line),
    .px_first_row     (px_first_row),
    .row_close        (row_close),
    .line_cur         (line_cur),
    .line_cur_valid   (line_cur_valid),
    .frame_num        (frame_num),
    .det_active       (det_active),
    .frames           (frames),
    .geom_errors      (geom_errors)
  );

  // Box search

  logic        upd_valid;
  logic [8:0]  upd_col;
  logic [15:0] upd_p;
  logic [7:0]  upd_pix;
  logic [7:0]  upd_row;
  logic [15:0] upd_line;
  logic        upd_first_row;
  logic [3:0]  upd_frame;
  logic        upd_last;
  logic        upd_row_close;
  logic [7:0]  dark_thresh;
  logic [15:0] edge_thresh;
  logic        prop_valid;
  logic [3:0]  prop_frame;
  logic [7:0]  prop_y;
  logic [8:0]  prop_x0;
  logic [6:0]  prop_w;
  logic [15:0] prop_line;
  logic        shadow_busy;

  edge_proj u_edge_proj (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_int_n),
    .test_en       (scan_en),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_col        (px_col),
    .px_row        (px_row),
    .px_line       (px_line),
    .px_first_row  (px_first_row),
    .row_close     (row_close),
    .frame_num     (frame_num),
    .upd_valid     (upd_valid),
    .upd_col       (upd_col),
    .upd_p         (upd_p),
    .upd_pix       (upd_pix),
    .upd_row       (upd_row),
    .upd_line      (upd_line),
    .upd_first_row (upd_first_row),
    .upd_frame     (upd_frame),
    .upd_last      (upd_last),
    .upd_row_close (upd_row_close)
  );

  shadow_search u_shadow_search (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_int_n),
    .test_en       (scan_en),
    .upd_valid     (upd_valid),
    .upd_col       (upd_col),
    .upd_p         (upd_p),
    .upd_pix       (upd_pix),
    .upd_row       (upd_row),
    .upd_line      (upd_line),
    .upd_first_row (upd_first_row),
    .upd_frame     (upd_frame),
    .upd_last      (upd_last),
    .upd_row_close (upd_row_close),
    .det_active    (det_active),
    .dark_thresh   (dark_thresh),
    .edge_thresh   (edge_thresh),
    .prop_valid    (prop_valid),
    .prop_frame    (prop_frame),
    .prop_y        (prop_y),
    .prop_x0       (prop_x0),
    .prop_w        (prop_w),
    .prop_line     (prop_line),
    .busy          (shadow_busy)
  );

  // Line store and dispatch

  logic [3:0]       ls_req_valid;
  logic [3:0][5:0]  ls_req_slot;
  logic [3:0][5:0]  ls_req_word;
  logic [3:0]       ls_credit;
  logic [3:0]       ls_rd_valid;
  logic [3:0][63:0] ls_rd_data;
  logic [15:0]      line_done;
  logic             line_done_valid;
  logic [3:0]       task_valid;
  logic [3:0][33:0] task_data;
  logic [5:0]       task_top;
  logic [3:0]       task_credit;
  logic [31:0]      proposed;
  logic [31:0]      dropped;
  logic [31:0]      stale;
  logic             dispatch_busy;
  logic             drop_full;
  logic             stale_event;
  logic [3:0]       box_read;
  logic [3:0]       box_spoiled;

  line_store u_line_store (
    .clk             (core_clk),
    .rst_n           (core_rst_int_n),
    .test_en         (scan_en),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_col          (px_col),
    .px_line         (px_line),
    .row_close       (row_close),
    .task_valid      (task_valid),
    .task_top        (task_top),
    .task_slot       (task_data[0][5:0]),
    .task_x0         (task_data[0][21:13]),
    .task_w          (task_data[0][12:6]),
    .ls_req_valid    (ls_req_valid),
    .ls_req_slot     (ls_req_slot),
    .ls_req_word     (ls_req_word),
    .ls_credit       (ls_credit),
    .ls_rd_valid     (ls_rd_valid),
    .ls_rd_data      (ls_rd_data),
    .box_read        (box_read),
    .box_spoiled     (box_spoiled),
    .line_done       (line_done),
    .line_done_valid (line_done_valid)
  );

  dispatcher u_dispatcher (
    .clk             (core_clk),
    .rst_n           (core_rst_int_n),
    .test_en         (scan_en),
    .prop_valid      (prop_valid),
    .prop_frame      (prop_frame),
    .prop_y          (prop_y),
    .prop_x0         (prop_x0),
    .prop_w          (prop_w),
    .prop_line       (prop_line),
    .line_cur        (line_cur),
    .line_cur_valid  (line_cur_valid),
    .line_done       (line_done),
    .line_done_valid (line_done_valid),
    .task_valid      (task_valid),
    .task_data       (task_data),
    .task_top        (task_top),
    .task_credit     (task_credit),
    .box_lost        (box_read & box_spoiled),
    .proposed        (proposed),
    .dropped         (dropped),
    .stale           (stale),
    .busy            (dispatch_busy),
    .drop_full       (drop_full),
    .stale_event     (stale_event)
  );

  // Results

  logic [3:0]       rec_valid;
  logic [3:0][63:0] rec_data;
  logic [3:0]       rec_credit;
  logic [31:0]      records;

  result_merge u_result_merge (
    .clk         (core_clk),
    .rst_n       (core_rst_int_n),
    .test_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .box_read    (box_read),
    .box_spoiled (box_spoiled),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .records     (records)
  );

  // Registers and cascade loading

  logic [19:0] sym_max;
  logic [9:0]  cascade_len;
  logic [2:0]  status;
  logic        commit_req;
  logic [8:0]  commit_addr;
  logic [63:0] commit_data;
  logic        commit_ack;
  logic        commit_error;
  logic        cl_valid;
  logic [8:0]  cl_addr;
  logic [63:0] cl_data;
  logic [3:0]  cl_ack;
  logic [3:0]  engine_idle;
  logic        lost;
  logic        take_toggle;
  logic        clear_toggle;

  axi_regs u_axi_regs (
    .clk            (axi_clk),
    .rst_n          (axi_rst_int_n),
    .response_rst_n (axi_response_rst_n),
    .test_en        (scan_en),
    .core_block     (core_block),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .enable         (enable),
    .dark_thresh    (dark_thresh),
    .edge_thresh    (edge_thresh),
    .sym_max        (sym_max),
    .cascade_len    (cascade_len),
    .status         (status),
    .lost           (lost),
    .take_toggle    (take_toggle),
    .clear_toggle   (clear_toggle),
    .frames         (frames),
    .geom_errors    (geom_errors),
    .proposed       (proposed),
    .dropped        (dropped),
    .stale          (stale),
    .records        (records),
    .commit_req     (commit_req),
    .commit_addr    (commit_addr),
    .commit_data    (commit_data),
    .commit_ack     (commit_ack),
    .commit_error   (commit_error)
  );

  cascade_load u_cascade_load (
    .clk           (core_clk),
    .rst_n         (core_rst_int_n),
    .test_en       (scan_en),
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

  lost_flag u_lost_flag (
    .clk          (core_clk),
    .rst_n        (core_rst_int_n),
    .axi_block    (axi_block),
    .drop_full    (drop_full),
    .drop_stale   (stale_event),
    .take_toggle  (take_toggle),
    .clear_toggle (clear_toggle),
    .lost         (lost)
  );

  // Engines

  vdet_engine u_engine0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .task_valid      (task_valid[0]),
    .task_data       (task_data[0]),
    .task_credit     (task_credit[0]),
    .ls_req_valid    (ls_req_valid[0]),
    .ls_req_slot     (ls_req_slot[0]),
    .ls_req_word     (ls_req_word[0]),
    .ls_credit       (ls_credit[0]),
    .ls_rd_valid     (ls_rd_valid[0]),
    .ls_rd_data      (ls_rd_data[0]),
    .rec_valid       (rec_valid[0]),
    .rec_data        (rec_data[0]),
    .rec_credit      (rec_credit[0]),
    .cl_valid        (cl_valid),
    .cl_addr         (cl_addr),
    .cl_data         (cl_data),
    .cl_ack          (cl_ack[0]),
    .cfg_cascade_len (cascade_len),
    .cfg_sym_max     (sym_max),
    .idle            (engine_idle[0])
  );

  vdet_engine u_engine1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .task_valid      (task_valid[1]),
    .task_data       (task_data[1]),
    .task_credit     (task_credit[1]),
    .ls_req_valid    (ls_req_valid[1]),
    .ls_req_slot     (ls_req_slot[1]),
    .ls_req_word     (ls_req_word[1]),
    .ls_credit       (ls_credit[1]),
    .ls_rd_valid     (ls_rd_valid[1]),
    .ls_rd_data      (ls_rd_data[1]),
    .rec_valid       (rec_valid[1]),
    .rec_data        (rec_data[1]),
    .rec_credit      (rec_credit[1]),
    .cl_valid        (cl_valid),
    .cl_addr         (cl_addr),
    .cl_data         (cl_data),
    .cl_ack          (cl_ack[1]),
    .cfg_cascade_len (cascade_len),
    .cfg_sym_max     (sym_max),
    .idle            (engine_idle[1])
  );

  vdet_engine u_engine2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .task_valid      (task_valid[2]),
    .task_data       (task_data[2]),
    .task_credit     (task_credit[2]),
    .ls_req_valid    (ls_req_valid[2]),
    .ls_req_slot     (ls_req_slot[2]),
    .ls_req_word     (ls_req_word[2]),
    .ls_credit       (ls_credit[2]),
    .ls_rd_valid     (ls_rd_valid[2]),
    .ls_rd_data      (ls_rd_data[2]),
    .rec_valid       (rec_valid[2]),
    .rec_data        (rec_data[2]),
    .rec_credit      (rec_credit[2]),
    .cl_valid        (cl_valid),
    .cl_addr         (cl_addr),
    .cl_data         (cl_data),
    .cl_ack          (cl_ack[2]),
    .cfg_cascade_len (cascade_len),
    .cfg_sym_max     (sym_max),
    .idle            (engine_idle[2])
  );

  vdet_engine u_engine3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .task_valid      (task_valid[3]),
    .task_data       (task_data[3]),
    .task_credit     (task_credit[3]),
    .ls_req_valid    (ls_req_valid[3]),
    .ls_req_slot     (ls_req_slot[3]),
    .ls_req_word     (ls_req_word[3]),
    .ls_credit       (ls_credit[3]),
    .ls_rd_valid     (ls_rd_valid[3]),
    .ls_rd_data      (ls_rd_data[3]),
    .rec_valid       (rec_valid[3]),
    .rec_data        (rec_data[3]),
    .rec_credit      (rec_credit[3]),
    .cl_valid        (cl_valid),
    .cl_addr         (cl_addr),
    .cl_data         (cl_data),
    .cl_ack          (cl_ack[3]),
    .cfg_cascade_len (cascade_len),
    .cfg_sym_max     (sym_max),
    .idle            (engine_idle[3])
  );

  // The top-level chains are stitched after synthesis
  assign scan_out[3:0] = '0;

endmodule
