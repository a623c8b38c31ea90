// AXI4-Lite registers

module axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        response_rst_n,
  input  logic        test_en,
  input  logic        core_block,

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

  output logic        enable,
  output logic [7:0]  dark_thresh,
  output logic [15:0] edge_thresh,
  output logic [19:0] sym_max,
  output logic [9:0]  cascade_len,

  input  logic [2:0]  status,
  input  logic        lost,
  output logic        take_toggle,
  output logic        clear_toggle,
  input  logic [31:0] frames,
  input  logic [31:0] geom_errors,
  input  logic [31:0] proposed,
  input  logic [31:0] dropped,
  input  logic [31:0] stale,
  input  logic [31:0] records,

  output logic        commit_req,
  output logic [8:0]  commit_addr,
  output logic [63:0] commit_data,
  input  logic        commit_ack,
  input  logic        commit_error
);

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_DARK_THRESH = 8'h0C;
  localparam logic [7:0] ADDR_EDGE_THRESH = 8'h10;
  localparam logic [7:0] ADDR_SYM_MAX     = 8'h14;
  localparam logic [7:0] ADDR_CASCADE_LEN = 8'h18;
  localparam logic [7:0] ADDR_FRAMES      = 8'h20;
  localparam logic [7:0] ADDR_GEOM_ERRORS = 8'h24;
  localparam logic [7:0] ADDR_PROPOSED    = 8'h28;
  localparam logic [7:0] ADDR_DROPPED     = 8'h2C;
  localparam logic [7:0] ADDR_STALE       = 8'h30;
  localparam logic [7:0] ADDR_RECORDS     = 8'h34;
  localparam logic [7:0] ADDR_CASCADE_ADDR = 8'h40;
  localparam logic [7:0] ADDR_CASCADE_LO  = 8'h44;
  localparam logic [7:0] ADDR_CASCADE_HI  = 8'h48;

  localparam logic [31:0] ID_VALUE     = 32'h5644_4554;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;
  localparam int          CASCADE_SIZE = 512;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_RESP,
    WRITE,
    COMMIT,
    WRITE_RESP
  } state_t;

  state_t      state;
  logic [9:0]  cascade_len_reg;
  logic [8:0]  cascade_addr;
  logic [31:0] cascade_lo;
  logic [31:0] cascade_hi;
  logic        ack_seen;
  logic        read_mapped;
  logic [31:0] read_value;
  logic        read_core;
  logic        write_mapped;
  logic        write_commit;
  logic        status_read;
  logic        read_clk;
  logic        config_write;
  logic [3:0]  cascade_clk;

  // Read decode
  always_comb begin
    read_mapped = 1'b1;
    read_core   = 1'b0;
    read_value  = '0;
    case (axi_araddr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = 32'(enable);
      ADDR_DARK_THRESH:  read_value = 32'(dark_thresh);
      ADDR_EDGE_THRESH:  read_value = 32'(edge_thresh);
      ADDR_SYM_MAX:      read_value = 32'(sym_max);
      ADDR_CASCADE_LEN:  read_value = 32'(cascade_len_reg);
      ADDR_CASCADE_ADDR: read_value = 32'(cascade_addr);
      ADDR_CASCADE_LO:   read_value = cascade_lo;
      ADDR_CASCADE_HI:   read_value = cascade_hi;
      ADDR_STATUS: begin
        read_value = 32'({lost, status});
        read_core  = 1'b1;
      end
      ADDR_FRAMES: begin
        read_value = frames;
        read_core  = 1'b1;
      end
      ADDR_GEOM_ERRORS: begin
        read_value = geom_errors;
        read_core  = 1'b1;
      end
      ADDR_PROPOSED: begin
        read_value = proposed;
        read_core  = 1'b1;
      end
      ADDR_DROPPED: begin
        read_value = dropped;
        read_core  = 1'b1;
      end
      ADDR_STALE: begin
        read_value = stale;
        read_core  = 1'b1;
      end
      ADDR_RECORDS: begin
        read_value = records;
        read_core  = 1'b1;
      end
      default: read_mapped = 1'b0;
    endcase
  end

  // Write decode
  always_comb begin
    case (axi_awaddr)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_DARK_THRESH, ADDR_EDGE_THRESH,
      ADDR_SYM_MAX, ADDR_CASCADE_LEN, ADDR_FRAMES, ADDR_GEOM_ERRORS,
      ADDR_PROPOSED, ADDR_DROPPED, ADDR_STALE, ADDR_RECORDS,
      ADDR_CASCADE_ADDR, ADDR_CASCADE_LO, ADDR_CASCADE_HI: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  assign write_commit = axi_awaddr == ADDR_CASCADE_HI;

  // Transaction sequence. Accesses to the core side wait while the core
  // domain is blocked, and a read wins over a write that arrives with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bresp   <= RESP_OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (axi_arvalid) begin
            if (!(read_core && core_block)) begin
              axi_arready <= 1'b1;
              state       <= READ;
            end
          end else if (axi_awvalid && axi_wvalid) begin
            if (!(write_commit && core_block)) begin
              axi_awready <= 1'b1;
              axi_wready  <= 1'b1;
              state       <= WRITE;
            end
          end
        end
        READ: begin
          axi_arready <= 1'b0;
          state       <= READ_RESP;
        end
        READ_RESP: begin
          if (axi_rready) begin
            state <= IDLE;
          end
        end
        WRITE: begin
          axi_awready <= 1'b0;
          axi_wready  <= 1'b0;
          if (write_commit && !core_block) begin
            state <= COMMIT;
          end else begin
            axi_bresp <= (write_mapped && !write_commit) ? RESP_OKAY : RESP_SLVERR;
            state     <= WRITE_RESP;
          end
        end
        COMMIT: begin
          if (core_block) begin
            axi_bresp <= RESP_SLVERR;
            state     <= WRITE_RESP;
          end else if (commit_ack != ack_seen) begin
            axi_bresp <= commit_error ? RESP_SLVERR : RESP_OKAY;
            state     <= WRITE_RESP;
          end
        end
        // WRITE_RESP, which also takes the unused codes
        default: begin
          if (axi_bready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Clear the response valids as soon as axi_rst_n falls, because the rest
  // of the domain enters reset only once the crossings are blocked
  always_ff @(posedge clk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      case (state)
        READ: begin
          axi_rvalid <= 1'b1;
        end
        READ_RESP: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
          end
        end
        WRITE: begin
          if (!(write_commit && !core_block)) begin
            axi_bvalid <= 1'b1;
          end
        end
        COMMIT: begin
          if (core_block || (commit_ack != ack_seen)) begin
            axi_bvalid <= 1'b1;
          end
        end
        // WRITE_RESP, where IDLE and the unused codes also land
        default: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // take the read data in the READ state
  vd_clock_gate u_read_gate (
    .clk     (clk),
    .en      (state == READ || !rst_n),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else begin
      axi_rdata <= read_value;
      axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Merge the written bytes into the old value
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value);
    logic [31:0] merged;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merged[byte_index * 8 +: 8] = axi_wstrb[byte_index] ? axi_wdata[byte_index * 8 +: 8]
                                                           : old_value[byte_index * 8 +: 8];
    end
    return merged;
  endfunction

  // Read-write registers. The thresholds reset to values other than 0 and
  // stay on the free clock, so that a reset without an edge still sets them
  // in a two-state simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      dark_thresh <= 8'd40;
      edge_thresh <= 16'd600;
      sym_max     <= 20'hFFFFF;
    end else if (state == WRITE) begin
      case (axi_awaddr)
        ADDR_CTRL:        enable      <= 1'(merge_bytes(32'(enable)));
        ADDR_DARK_THRESH: dark_thresh <= 8'(merge_bytes(32'(dark_thresh)));
        ADDR_EDGE_THRESH: edge_thresh <= 16'(merge_bytes(32'(edge_thresh)));
        ADDR_SYM_MAX:     sym_max     <= 20'(merge_bytes(32'(sym_max)));
        default: ;
      endcase
    end
  end

  // give each cascade register a gate opened by a write to its address
  assign config_write = state == WRITE;

  vd_clock_gate u_length_gate (
    .clk     (clk),
    .en      (config_write && (axi_awaddr == ADDR_CASCADE_LEN) || !rst_n),
    .test_en (test_en),
    .gclk    (cascade_clk[0])
  );

  vd_clock_gate u_address_gate (
    .clk     (clk),
    .en      (config_write && (axi_awaddr == ADDR_CASCADE_ADDR) || !rst_n),
    .test_en (test_en),
    .gclk    (cascade_clk[1])
  );

  vd_clock_gate u_low_gate (
    .clk     (clk),
    .en      (config_write && (axi_awaddr == ADDR_CASCADE_LO) || !rst_n),
    .test_en (test_en),
    .gclk    (cascade_clk[2])
  );

  vd_clock_gate u_high_gate (
    .clk     (clk),
    .en      (config_write && (axi_awaddr == ADDR_CASCADE_HI) || !rst_n),
    .test_en (test_en),
    .gclk    (cascade_clk[3])
  );

  always_ff @(posedge cascade_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      cascade_len_reg <= '0;
    end else begin
      cascade_len_reg <= 10'(merge_bytes(32'(cascade_len_reg)));
    end
  end

  always_ff @(posedge cascade_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      cascade_addr <= '0;
    end else begin
      cascade_addr <= 9'(merge_bytes(32'(cascade_addr)));
    end
  end

  always_ff @(posedge cascade_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      cascade_lo <= '0;
    end else begin
      cascade_lo <= merge_bytes(cascade_lo);
    end
  end

  always_ff @(posedge cascade_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      cascade_hi <= '0;
    end else begin
      cascade_hi <= merge_bytes(cascade_hi);
    end
  end

  assign cascade_len = (cascade_len_reg > 10'(CASCADE_SIZE)) ? 10'(CASCADE_SIZE) : cascade_len_reg;

  // Commit handshake by toggles. The request returns to its reset value
  // while the core is blocked, as the core copy does in its reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      ack_seen   <= 1'b0;
    end else begin
      ack_seen <= commit_ack;
      if (core_block) begin
        commit_req <= 1'b0;
      end else if ((state == WRITE) && write_commit) begin
        commit_req <= !commit_req;
      end
    end
  end

  assign commit_addr = cascade_addr;
  assign commit_data = {cascade_hi, cascade_lo};

  // Boxes lost by toggles: one at the edge that takes a STATUS read's
  // address, one at the R handshake of a STATUS read that returned bit 3
  // set. The handshake looks at axi_rdata rather than at lost, so no core
  // path reaches the toggle. Both toggles return to 0 while the core is
  // blocked, as the core copies do in its reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_read  <= 1'b0;
      take_toggle  <= 1'b0;
      clear_toggle <= 1'b0;
    end else begin
      if (state == READ) begin
        status_read <= axi_araddr == ADDR_STATUS;
      end

      if (core_block) begin
        take_toggle  <= 1'b0;
        clear_toggle <= 1'b0;
      end else if ((state == READ) && (axi_araddr == ADDR_STATUS)) begin
        take_toggle <= !take_toggle;
      end else if ((state == READ_RESP) && axi_rready && status_read && axi_rdata[3]) begin
        clear_toggle <= !clear_toggle;
      end
    end
  end

endmodule
