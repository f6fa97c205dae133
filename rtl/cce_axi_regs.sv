// AXI4-Lite register slave that forwards core registers over a toggle handshake.
module cce_axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4-LITE SLAVE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  // CORE CROSSING
  output logic        req_toggle,
  output logic        req_write,
  output logic        req_remove,     // removes the status entry just read
  output logic [3:0]  req_index,
  output logic [31:0] req_wdata,
  input  logic        rsp_toggle,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,
  output logic        axi_up,         // out of reset, to a core synchronizer
  output logic        axi_copy_n,     // reset copy on clk_axi edges
  input  logic        core_up,        // clk_core flop, ready and out of reset
  input  logic        core_copy_n,    // reset copy on clk_core edges
  input  logic        stat_waiting    // clk_core flop
);

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] WRITE       = 3'd1;
  localparam logic [2:0] READ        = 3'd2;
  localparam logic [2:0] DECODE      = 3'd3;
  localparam logic [2:0] WAIT        = 3'd4;
  localparam logic [2:0] RESPOND     = 3'd5;
  localparam logic [2:0] REMOVE      = 3'd6;
  localparam logic [2:0] REMOVE_WAIT = 3'd7;

  localparam logic [31:0] ID_VALUE      = 32'h7CCE_0100;
  localparam logic [15:0] CTRL_ADDR     = 16'h0004;
  localparam logic [15:0] STAT_POP_ADDR = 16'h0024;

  logic [2:0]  state;
  logic        addr_taken;
  logic        data_taken;
  logic        access_write;
  logic        access_remove;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        resp_error;
  logic        irq_enable;
  logic        rsp_seen;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic        core_hit;
  logic [31:0] local_rdata;
  logic        core_usable;
  logic        issue;
  logic        answer;
  logic        refuse;
  logic        local_done;
  logic        start_remove;
  logic        remove_end;
  logic [1:0]  remove_age;
  logic        remove_ready;
  logic        load_rdata;
  logic [31:0] next_rdata;

  logic        core_up_sync;
  logic        handshake_down;

  logic        addr_clk;
  logic        data_clk;
  logic        rdata_clk;

  // RESET COPY
  // The toggle launches into clk_core, so it is cleared by this copy of the
  // reset, which changes only on clk_axi edges. The core takes the copy as a
  // timed signal and ignores the toggle from the edge that first sees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_up <= 1'b0;
    end else begin
      axi_up <= 1'b1;
    end
  end

  cce_sync2 u_copy_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (axi_up),
    .q     (axi_copy_n)
  );

  // CORE STATE
  // Not reset here, so that it stays valid across a reset of this domain
  // alone and the first access after the release is not refused.
  cce_sync2 u_core_up (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_up_sync)
  );

  assign handshake_down = ~axi_copy_n | ~core_copy_n;
  assign core_usable    = core_copy_n & core_up_sync;

  // HANDSHAKES
  assign axi_awready = (state == WRITE) & ~addr_taken;
  assign axi_wready  = (state == WRITE) & ~data_taken;
  assign axi_arready = (state == READ);
  assign axi_bvalid  = (state == RESPOND) & access_write;
  assign axi_rvalid  = (state == RESPOND) & ~access_write;
  assign axi_bresp   = {resp_error, 1'b0};
  assign axi_rresp   = {resp_error, 1'b0};

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire  = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign b_fire  = axi_bvalid & axi_bready;
  assign r_fire  = axi_rvalid & axi_rready;

  // ADDRESS DECODE
  assign core_hit = (access_addr[15:6] == 10'd0) & (access_addr[1:0] == 2'd0) &
                    (access_addr[5:2] >= 4'd4) & (access_addr[5:2] <= 4'd13);

  always_comb begin
    case (access_addr)
      16'h0000: local_rdata = ID_VALUE;
      16'h0004: local_rdata = {31'd0, irq_enable};
      16'h0008: local_rdata = {31'd0, core_up_sync};
      default:  local_rdata = 32'd0;
    endcase
  end

  // A core access waits in DECODE only until the reset copy of this domain
  // is released, right after rst_axi_n.
  assign local_done   = (state == DECODE) & ~core_hit;
  assign refuse       = ((state == DECODE) & core_hit & axi_copy_n & ~core_usable) |
                        ((state == WAIT) & ~core_usable);
  assign issue        = (((state == DECODE) & core_hit) | ((state == REMOVE) & remove_ready)) &
                        ~handshake_down & core_up_sync;
  assign answer       = ((state == WAIT) | (state == REMOVE_WAIT)) & ~handshake_down &
                        core_up_sync & (rsp_toggle != rsp_seen);
  assign remove_end   = ((state == REMOVE) | (state == REMOVE_WAIT)) & ~core_usable;
  assign load_rdata   = local_done | refuse | ((state == WAIT) & answer);
  assign start_remove = r_fire & ~resp_error & axi_rdata[31] & (access_addr == STAT_POP_ADDR);

  always_comb begin
    if (local_done) begin
      next_rdata = local_rdata;
    end else if (refuse) begin
      next_rdata = 32'd0;
    end else begin
      next_rdata = rsp_rdata;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      addr_taken <= 1'b0;
      data_taken <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          addr_taken <= 1'b0;
          data_taken <= 1'b0;
          if (axi_awvalid || axi_wvalid) begin
            state <= WRITE;
          end else if (axi_arvalid) begin
            state <= READ;
          end
        end
        WRITE: begin
          if (aw_fire) begin
            addr_taken <= 1'b1;
          end
          if (w_fire) begin
            data_taken <= 1'b1;
          end
          if ((addr_taken || aw_fire) && (data_taken || w_fire)) begin
            state <= DECODE;
          end
        end
        READ: begin
          if (ar_fire) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (local_done || refuse) begin
            state <= RESPOND;
          end else if (issue) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (refuse || answer) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (start_remove) begin
            state <= REMOVE;
          end else if (b_fire || r_fire) begin
            state <= IDLE;
          end
        end
        REMOVE: begin
          if (remove_end) begin
            state <= IDLE;
          end else if (issue) begin
            state <= REMOVE_WAIT;
          end
        end
        REMOVE_WAIT: begin
          if (remove_end || answer) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REMOVAL DELAY
  // The removal request waits two clk_axi edges in REMOVE, so it goes out no
  // sooner than the third edge after the R handshake. A fall of rst_axi_n
  // before that handshake has by then reset this slave through its
  // synchronizer, also with a metastable first stage, and the removal is
  // abandoned: a response that a master in reset takes in the edges before
  // this slave enters reset leaves its entry to be read again.
  assign remove_ready = remove_age[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remove_age <= 2'd0;
    end else if (state != REMOVE) begin
      remove_age <= 2'd0;
    end else if (!remove_ready) begin
      remove_age <= remove_age + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_error <= 1'b0;
    end else if (load_rdata) begin
      resp_error <= refuse | (answer & rsp_error);
    end
  end

  // LOCAL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (local_done && access_write && (access_addr == CTRL_ADDR)) begin
      irq_enable <= access_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & stat_waiting;
    end
  end

  // REQUEST AND ANSWER TOGGLES
  always_ff @(posedge clk) begin
    if (handshake_down) begin
      req_toggle <= 1'b0;
      rsp_seen   <= rsp_toggle;
    end else begin
      if (issue) begin
        req_toggle <= ~req_toggle;
      end
      if (answer) begin
        rsp_seen <= rsp_toggle;
      end
    end
  end

  // HELD ACCESS
  // Kind, address and data launch into clk_core with the request. They load
  // only on a handshake and have no reset, so a reset of this domain alone
  // never changes them while the core may still take a request.
  cce_clock_gate u_addr_gate (
    .clk_in  (clk),
    .enable  (aw_fire | ar_fire | start_remove),
    .scan_en (scan_en),
    .clk_out (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    access_remove <= start_remove;
    if (!start_remove) begin
      access_write <= aw_fire;
      access_addr  <= aw_fire ? axi_awaddr : axi_araddr;
    end
  end

  cce_clock_gate u_data_gate (
    .clk_in  (clk),
    .enable  (w_fire),
    .scan_en (scan_en),
    .clk_out (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_wdata <= axi_wdata;
  end

  assign req_write  = access_write;
  assign req_remove = access_remove;
  assign req_index  = access_addr[5:2];
  assign req_wdata  = access_wdata;

  // READ DATA
  cce_clock_gate u_rdata_gate (
    .clk_in  (clk),
    .enable  (load_rdata),
    .scan_en (scan_en),
    .clk_out (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rdata <= 32'd0;
    end else begin
      axi_rdata <= next_rdata;
    end
  end

endmodule
