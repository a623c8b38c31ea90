// Engine sequencing and credits

module engine_ctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       task_valid,
  output logic       task_credit,
  input  logic [1:0] boxes_held,
  input  logic [1:0] records_buffered,
  output logic       idle,
  output logic       load_start,
  output logic       load_islot,
  input  logic       load_done,
  output logic       sweep_start,
  input  logic       sweep_done,
  output logic       cascade_go,
  output logic       cascade_start,
  output logic       cascade_slot,
  input  logic       cascade_done,
  input  logic       cl_valid,
  input  logic [8:0] cl_addr,
  output logic       cl_ack,
  input  logic       cm_en,
  input  logic [8:0] cm_addr,
  output logic       cm_mem_en,
  output logic       cm_mem_we,
  output logic [8:0] cm_mem_addr
);

  logic       task_pending;
  logic       credit_owed;
  logic       load_running;
  logic       sweep_waiting;
  logic       sweep_running;
  logic       cascade_waiting;
  logic       cascade_running;
  logic [1:0] cascades_owed;
  logic       load_go;
  logic       sweep_go;
  logic [2:0] occupancy;

  // Hold the next load until the sweep and the cascade of the previous box
  // have started, because the load overwrites the patch rows and the sums
  // that they read, and until the cascade two boxes back has ended, because
  // the load reuses its integral slot.
  assign load_go = task_pending && !load_running && !sweep_waiting && !cascade_waiting
                && (cascades_owed < 2'd2);
  assign sweep_go = sweep_waiting && !sweep_running;
  assign cascade_go = cascade_waiting && !cascade_running;

  // accept tasks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_pending <= 1'b0;
    end else if (task_valid) begin
      task_pending <= 1'b1;
    end else if (load_go) begin
      task_pending <= 1'b0;
    end
  end

  // start the units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      sweep_start <= 1'b0;
      cascade_start <= 1'b0;
    end else begin
      load_start <= load_go;
      sweep_start <= sweep_go;
      cascade_start <= cascade_go;
    end
  end

  // track each box through load, sweep and cascade
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_running <= 1'b0;
      sweep_waiting <= 1'b0;
      cascade_waiting <= 1'b0;
    end else begin
      if (load_go) begin
        load_running <= 1'b1;
      end else if (load_done) begin
        load_running <= 1'b0;
      end
      if (load_done) begin
        sweep_waiting <= 1'b1;
      end else if (sweep_go) begin
        sweep_waiting <= 1'b0;
      end
      if (load_done) begin
        cascade_waiting <= 1'b1;
      end else if (cascade_go) begin
        cascade_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_running <= 1'b0;
      cascade_running <= 1'b0;
    end else begin
      if (sweep_go) begin
        sweep_running <= 1'b1;
      end else if (sweep_done) begin
        sweep_running <= 1'b0;
      end
      if (cascade_go) begin
        cascade_running <= 1'b1;
      end else if (cascade_done) begin
        cascade_running <= 1'b0;
      end
    end
  end

  // count boxes whose cascade has not ended since their load started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cascades_owed <= '0;
    end else begin
      cascades_owed <= cascades_owed + 2'(load_go) - 2'(cascade_done);
    end
  end

  // alternate the integral slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_islot <= 1'b0;
      cascade_slot <= 1'b0;
    end else begin
      if (load_start) begin
        load_islot <= ~load_islot;
      end
      if (cascade_start) begin
        cascade_slot <= ~cascade_slot;
      end
    end
  end

  // Return the task credit once the loader is free and the boxes held plus
  // the records buffered leave room for one more box.
  assign occupancy = {1'b0, boxes_held} + {1'b0, records_buffered};
  assign task_credit = credit_owed && !task_pending && !load_running && (occupancy < 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_owed <= 1'b0;
    end else if (task_valid) begin
      credit_owed <= 1'b1;
    end else if (task_credit) begin
      credit_owed <= 1'b0;
    end
  end

  assign idle = boxes_held == 2'd0;

  // give cascade-load writes the cascade store port
  assign cm_mem_en = cl_valid || cm_en;
  assign cm_mem_we = cl_valid;
  assign cm_mem_addr = cl_valid ? cl_addr : cm_addr;
  assign cl_ack = cl_valid;

  // protocol checks
  one_task_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    task_valid |-> !task_pending && !credit_owed);
  load_done_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    load_done |-> load_running && !sweep_waiting && !cascade_waiting);
  cascade_load_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cl_valid |-> !cascade_running && !cm_en);

endmodule
