// Core side of the register crossing, with the registers that need the core.
module cce_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REGISTER CROSSING
  input  logic        axi_up,         // clk_axi flop, register slave out of reset
  input  logic        axi_copy_n,     // reset copy on clk_axi edges
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic        req_remove,
  input  logic [3:0]  req_index,
  input  logic [31:0] req_wdata,
  output logic        rsp_toggle,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,
  output logic        core_up,
  output logic        core_copy_n,    // reset copy on clk_core edges
  output logic        stat_waiting,

  // OPEN AND CLOSE
  output logic        open_valid,
  input  logic        open_ready,
  output logic [8:0]  open_xid,
  output logic [10:0] open_ccw,
  output logic [7:0]  open_pacing,
  output logic [1:0]  open_port,
  input  logic        open_done,
  input  logic        open_ok,
  output logic        close_valid,
  input  logic        close_ready,
  output logic [8:0]  close_xid,
  input  logic        close_done,

  // DESCRIPTOR WRITE
  output logic        desc_wr_valid,
  input  logic        desc_wr_ready,
  output logic [10:0] desc_wr_index,
  output logic [63:0] desc_wr_data,

  // STATUS QUEUE
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic        pop_keep,
  input  logic        pop_done,
  input  logic [31:0] pop_data,
  input  logic [9:0]  stat_count,
  input  logic [9:0]  stat_reserved,

  // COUNTERS
  input  logic        core_ready,
  input  logic [15:0] drop_cpl_count,
  input  logic [15:0] drop_evt_count,
  input  logic [15:0] proto_count
);

  localparam logic [3:0] REG_OPEN     = 4'd4;
  localparam logic [3:0] REG_CLOSE    = 4'd5;
  localparam logic [3:0] REG_DESC_IDX = 4'd6;
  localparam logic [3:0] REG_DESC_LO  = 4'd7;
  localparam logic [3:0] REG_DESC_HI  = 4'd8;
  localparam logic [3:0] REG_STAT_POP = 4'd9;
  localparam logic [3:0] REG_STAT_CNT = 4'd10;
  localparam logic [3:0] REG_DROPS    = 4'd11;
  localparam logic [3:0] REG_PROTO    = 4'd12;

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] OPEN_REQ   = 3'd1;
  localparam logic [2:0] OPEN_WAIT  = 3'd2;
  localparam logic [2:0] CLOSE_REQ  = 3'd3;
  localparam logic [2:0] CLOSE_WAIT = 3'd4;
  localparam logic [2:0] DESC_WRITE = 3'd5;
  localparam logic [2:0] POP_REQ    = 3'd6;
  localparam logic [2:0] POP_WAIT   = 3'd7;

  logic [2:0]  state;
  logic [31:0] op_data;
  logic [10:0] desc_index;
  logic [31:0] desc_low;
  logic        req_seen;

  logic        pop_remove;
  logic        alive;
  logic        axi_up_sync;
  logic        handshake_down;

  logic        accept;
  logic        queue_full;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic        answer_toggle;
  logic        index_write;
  logic        low_write;
  logic        high_done;

  logic        op_clk;
  logic        index_clk;
  logic        low_clk;
  logic        answer_clk;

  // RESET COPY
  // The answer toggle launches into clk_axi, so it is cleared by this copy of
  // the reset, which changes only on clk_core edges. The register slave takes
  // the copy as a timed signal and ignores the toggle from the edge that
  // first sees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  cce_sync2 u_copy_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (alive),
    .q     (core_copy_n)
  );

  // REGISTER SLAVE STATE
  cce_sync2 u_axi_up (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (axi_up),
    .q     (axi_up_sync)
  );

  assign handshake_down = ~core_copy_n | ~axi_copy_n;

  // CORE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_ready & core_copy_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_copy_n) begin
      stat_waiting <= 1'b0;
    end else begin
      stat_waiting <= (stat_count != 10'd0);
    end
  end

  // REQUEST DECODE
  // The reset copy lags the core reset by two cycles, so a request is taken
  // only while the core itself is out of reset.
  assign accept     = (state == IDLE) & alive & axi_up_sync & ~handshake_down &
                      (req_toggle != req_seen);
  assign queue_full = (stat_reserved == 10'd512);

  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_data  = 32'd0;
    if (accept) begin
      finish = 1'b1;
      if (req_remove) begin
        finish = 1'b0;
      end else if (req_write) begin
        case (req_index)
          REG_OPEN: begin
            finish       = queue_full;
            finish_error = queue_full;
          end
          REG_CLOSE:   finish = 1'b0;
          REG_DESC_HI: finish = 1'b0;
          default:     finish = 1'b1;
        endcase
      end else begin
        case (req_index)
          REG_DESC_IDX: finish_data = {21'd0, desc_index};
          REG_DESC_LO:  finish_data = desc_low;
          REG_STAT_POP: finish      = 1'b0;
          REG_STAT_CNT: finish_data = {6'd0, stat_reserved, 6'd0, stat_count};
          REG_DROPS:    finish_data = {drop_evt_count, drop_cpl_count};
          REG_PROTO:    finish_data = {16'd0, proto_count};
          default:      finish_data = 32'd0;
        endcase
      end
    end else begin
      case (state)
        OPEN_WAIT: begin
          finish       = open_done;
          finish_error = ~open_ok;
        end
        CLOSE_WAIT: finish = close_done;
        DESC_WRITE: finish = desc_wr_ready;
        POP_WAIT: begin
          finish      = pop_done;
          finish_data = pop_data;
        end
        default: finish = 1'b0;
      endcase
    end
  end

  // OPERATION SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept && req_write && (req_index == REG_OPEN) && !queue_full) begin
            state <= OPEN_REQ;
          end else if (accept && req_write && (req_index == REG_CLOSE)) begin
            state <= CLOSE_REQ;
          end else if (accept && req_write && (req_index == REG_DESC_HI)) begin
            state <= DESC_WRITE;
          end else if (accept && (req_remove || (!req_write && (req_index == REG_STAT_POP)))) begin
            state <= POP_REQ;
          end
        end
        OPEN_REQ:   if (open_ready) state <= OPEN_WAIT;
        OPEN_WAIT:  if (open_done) state <= IDLE;
        CLOSE_REQ:  if (close_ready) state <= CLOSE_WAIT;
        CLOSE_WAIT: if (close_done) state <= IDLE;
        DESC_WRITE: if (desc_wr_ready) state <= IDLE;
        POP_REQ:    if (pop_ready) state <= POP_WAIT;
        POP_WAIT:   if (pop_done) state <= IDLE;
      endcase
    end
  end

  assign open_valid    = (state == OPEN_REQ);
  assign close_valid   = (state == CLOSE_REQ);
  assign desc_wr_valid = (state == DESC_WRITE);
  assign pop_valid     = (state == POP_REQ);
  assign pop_keep      = ~pop_remove;

  // OPERATION DATA
  // The request data is taken at acceptance because the register slave can
  // start its next access while an operation whose answer it dropped goes on.
  cce_clock_gate u_op_gate (
    .clk_in  (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .clk_out (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_data    <= req_wdata;
    pop_remove <= req_remove;
  end

  assign open_xid      = op_data[8:0];
  assign open_ccw      = op_data[19:9];
  assign open_pacing   = op_data[27:20];
  assign open_port     = op_data[29:28];
  assign close_xid     = op_data[8:0];
  assign desc_wr_index = desc_index;
  assign desc_wr_data  = {op_data, desc_low};

  // DESCRIPTOR REGISTERS
  assign index_write = accept & req_write & (req_index == REG_DESC_IDX);
  assign low_write   = accept & req_write & (req_index == REG_DESC_LO);
  assign high_done   = (state == DESC_WRITE) & desc_wr_ready;

  cce_clock_gate u_index_gate (
    .clk_in  (clk),
    .enable  (index_write | high_done),
    .scan_en (scan_en),
    .clk_out (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_index <= 11'd0;
    end else if (high_done) begin
      desc_index <= desc_index + 11'd1;
    end else begin
      desc_index <= req_wdata[10:0];
    end
  end

  cce_clock_gate u_low_gate (
    .clk_in  (clk),
    .enable  (low_write),
    .scan_en (scan_en),
    .clk_out (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_low <= 32'd0;
    end else begin
      desc_low <= req_wdata;
    end
  end

  // REQUEST AND ANSWER TOGGLES
  // An answer returns the toggle value taken at acceptance. A reset of the
  // register slave reloads that copy from its cleared toggle, so the answer of
  // an operation that was running then leaves the toggle unchanged.
  assign answer_toggle = accept ? req_toggle : req_seen;

  always_ff @(posedge clk) begin
    if (handshake_down) begin
      req_seen   <= req_toggle;
      rsp_toggle <= 1'b0;
    end else begin
      if (accept) begin
        req_seen <= req_toggle;
      end
      if (finish) begin
        rsp_toggle <= answer_toggle;
      end
    end
  end

  cce_clock_gate u_answer_gate (
    .clk_in  (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .clk_out (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    rsp_error <= finish_error;
    rsp_rdata <= finish_data;
  end

endmodule
