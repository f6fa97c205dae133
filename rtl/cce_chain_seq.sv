// Chain sequencer: descriptor banks, CCW prefetch, pending exchanges, DMA commands and completions.
module cce_chain_seq #(
  parameter int PREFETCH_DEPTH = 16,
  parameter int PF_REQ_DEPTH   = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  // OPEN AND DESCRIPTOR WRITES
  input  logic         open_valid,
  output logic         open_ready,
  input  logic [8:0]   open_xid,
  input  logic [10:0]  open_ccw,
  input  logic [7:0]   open_pacing,
  input  logic [1:0]   open_port,
  input  logic         desc_wr_valid,
  output logic         desc_wr_ready,
  input  logic [10:0]  desc_wr_index,
  input  logic [63:0]  desc_wr_data,

  // CONTEXT PIPELINE
  output logic         chain_evt_valid,
  output logic [153:0] chain_evt_data,
  input  logic         chain_evt_grant,
  output logic         cpl_evt_valid,
  output logic [13:0]  cpl_evt_data,
  input  logic         cpl_evt_grant,
  input  logic         dma_req0_valid,
  input  logic [80:0]  dma_req0_data,
  input  logic         dma_req1_valid,
  input  logic [80:0]  dma_req1_data,
  output logic         dma_credit,
  input  logic         pf_req_valid,
  input  logic [25:0]  pf_req_data,
  output logic         pf_credit,
  input  logic         pend_set_valid,
  input  logic [8:0]   pend_set_xid,
  input  logic         queues_free,
  output logic         issue_reserve,  // a bit is pending or an issue event is out
  input  logic         issue_done,     // an issue event has passed P3

  // DMA LINKS
  output logic         dma_cmd_valid,
  input  logic         dma_cmd_ready,
  output logic [127:0] dma_cmd_data,
  input  logic         dma_cpl_valid,
  output logic         dma_cpl_ready,
  input  logic [47:0]  dma_cpl_data
);

  localparam int RESERVE_W = $clog2(PREFETCH_DEPTH + 1);

  localparam logic [1:0] OPEN_IDLE  = 2'd0;
  localparam logic [1:0] OPEN_READ  = 2'd1;
  localparam logic [1:0] OPEN_WAIT  = 2'd2;
  localparam logic [1:0] OPEN_OFFER = 2'd3;

  genvar g;

  // ---------------------------------------------------------------
  // COMPLETIONS
  // ---------------------------------------------------------------
  cce_skid #(
    .WIDTH (14)
  ) u_cpl_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (core_ready),
    .in_valid  (dma_cpl_valid),
    .in_ready  (dma_cpl_ready),
    .in_data   ({dma_cpl_data[24:16], dma_cpl_data[29], dma_cpl_data[28:25]}),
    .out_valid (cpl_evt_valid),
    .out_data  (cpl_evt_data),
    .out_pop   (cpl_evt_grant)
  );

  // ---------------------------------------------------------------
  // OPEN REQUEST
  // ---------------------------------------------------------------
  logic [1:0]  open_state;
  logic [8:0]  open_xid_q;
  logic [10:0] open_first;
  logic [10:0] open_second;
  logic [7:0]  open_pacing_q;
  logic [1:0]  open_port_q;
  logic [3:0]  open_banks;       // banks holding the two CCWs
  logic        open_go;
  logic        open_taken;
  logic        open_clock;

  assign open_ready  = core_ready & (open_state == OPEN_IDLE);
  assign open_second = open_first + 11'd1;
  assign open_banks  = (4'd1 << open_first[1:0]) | (4'd1 << open_second[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_state <= OPEN_IDLE;
    end else begin
      case (open_state)
        OPEN_IDLE:  if (open_valid && open_ready) open_state <= OPEN_READ;
        OPEN_READ:  if (open_go) open_state <= OPEN_WAIT;
        OPEN_WAIT:  open_state <= OPEN_OFFER;
        OPEN_OFFER: if (open_taken) open_state <= OPEN_IDLE;
        default:    open_state <= OPEN_IDLE;
      endcase
    end
  end

  cce_clock_gate u_open_gate (
    .clk_in  (clk),
    .enable  (open_valid && open_ready),
    .scan_en (scan_en),
    .clk_out (open_clock)
  );

  always_ff @(posedge open_clock) begin
    open_xid_q    <= open_xid;
    open_first    <= open_ccw;
    open_pacing_q <= open_pacing;
    open_port_q   <= open_port;
  end

  // ---------------------------------------------------------------
  // PREFETCH REQUESTS
  // ---------------------------------------------------------------
  logic        pf_head_valid;
  logic [25:0] pf_head;
  logic [10:0] pf_index;
  logic [1:0]  pf_port;
  logic [1:0]  pf_bank;
  logic [3:0]  port_room;
  logic        pf_go;

  cce_fifo #(
    .WIDTH (26),
    .DEPTH (PF_REQ_DEPTH)
  ) u_pf_requests (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (pf_req_valid),
    .push_data (pf_req_data),
    .pop       (pf_go),
    .out_valid (pf_head_valid),
    .out_data  (pf_head)
  );

  assign pf_index = pf_head[10:0];
  assign pf_port  = pf_head[25:24];
  assign pf_bank  = pf_index[1:0];

  // ---------------------------------------------------------------
  // BANK ARBITRATION
  // ---------------------------------------------------------------
  logic [1:0] write_wait;
  logic       write_force;
  logic [1:0] write_bank;
  logic [3:0] write_banks;
  logic       write_go;
  logic [3:0] reserved_banks;
  logic [3:0] bank_read;
  logic [3:0] bank_read_q;

  // A register write that has waited two cycles takes its bank ahead of the reads.
  assign write_bank  = desc_wr_index[1:0];
  assign write_force = desc_wr_valid & (write_wait == 2'd2);
  assign write_banks = write_force ? (4'd1 << write_bank) : 4'd0;

  assign open_go = (open_state == OPEN_READ) & ~|(open_banks & write_banks);

  // The two open CCWs stay in their capture flops until the open event is taken.
  assign reserved_banks = open_go ? open_banks :
                          ((open_state == OPEN_WAIT) || (open_state == OPEN_OFFER)) ? open_banks : 4'd0;

  assign pf_go = pf_head_valid & port_room[pf_port] & ~reserved_banks[pf_bank] & ~write_banks[pf_bank];

  assign bank_read = (open_go ? open_banks : 4'd0) | (pf_go ? (4'd1 << pf_bank) : 4'd0);

  assign write_go      = desc_wr_valid & (write_force | ~bank_read[write_bank]);
  assign desc_wr_ready = write_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait  <= 2'd0;
      bank_read_q <= 4'd0;
      pf_credit   <= 1'b0;
    end else begin
      write_wait  <= (desc_wr_valid && !write_go) ? write_wait + 2'd1 : 2'd0;
      bank_read_q <= bank_read;
      pf_credit   <= pf_go;
    end
  end

  // ---------------------------------------------------------------
  // DESCRIPTOR BANKS
  // ---------------------------------------------------------------
  logic [3:0][63:0] bank_data;
  logic [3:0][63:0] capture;
  logic [3:0][8:0]  bank_row;
  logic [3:0]       bank_write;

  generate
    for (g = 0; g < 4; g++) begin : gen_bank
      logic        capture_clock;
      logic [63:0] capture_word;

      assign bank_write[g] = write_go & (write_bank == 2'(g));

      always_comb begin
        if (bank_write[g]) begin
          bank_row[g] = desc_wr_index[10:2];
        end else if (open_go && open_first[1:0] == 2'(g)) begin
          bank_row[g] = open_first[10:2];
        end else if (open_go && open_second[1:0] == 2'(g)) begin
          bank_row[g] = open_second[10:2];
        end else begin
          bank_row[g] = pf_index[10:2];
        end
      end

      cce_clock_gate u_capture_gate (
        .clk_in  (clk),
        .enable  (bank_read_q[g]),
        .scan_en (scan_en),
        .clk_out (capture_clock)
      );

      always_ff @(posedge capture_clock) begin
        capture_word <= bank_data[g];
      end

      assign capture[g] = capture_word;
    end
  endgenerate

  cce_ram_desc u_ram_desc0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_read[0] | bank_write[0]),
    .we      (bank_write[0]),
    .addr    (bank_row[0]),
    .wdata   (desc_wr_data),
    .rdata   (bank_data[0])
  );

  cce_ram_desc u_ram_desc1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_read[1] | bank_write[1]),
    .we      (bank_write[1]),
    .addr    (bank_row[1]),
    .wdata   (desc_wr_data),
    .rdata   (bank_data[1])
  );

  cce_ram_desc u_ram_desc2 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_read[2] | bank_write[2]),
    .we      (bank_write[2]),
    .addr    (bank_row[2]),
    .wdata   (desc_wr_data),
    .rdata   (bank_data[2])
  );

  cce_ram_desc u_ram_desc3 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_read[3] | bank_write[3]),
    .we      (bank_write[3]),
    .addr    (bank_row[3]),
    .wdata   (desc_wr_data),
    .rdata   (bank_data[3])
  );

  // ---------------------------------------------------------------
  // PREFETCH READ TAGS
  // ---------------------------------------------------------------
  logic        tag1_valid;
  logic        tag2_valid;
  logic [16:0] tag1;             // {bank, port, gen, xid}
  logic [16:0] tag2;
  logic [63:0] fetched;
  logic [58:0] fetched_ccw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= pf_go;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= {pf_bank, pf_head[25:11]};
    tag2 <= tag1;
  end

  assign fetched     = capture[tag2[16:15]];
  assign fetched_ccw = {fetched[63:56], fetched[50:48], fetched[47:0]};

  // ---------------------------------------------------------------
  // PORT PREFETCH QUEUES
  // ---------------------------------------------------------------
  logic [3:0]       port_valid;
  logic [3:0][71:0] port_head;   // {xid, gen, ccw}
  logic [3:0]       port_taken;

  generate
    for (g = 0; g < 4; g++) begin : gen_port
      logic [RESERVE_W-1:0] reserved;
      logic                 reserve;
      logic                 taken_q;

      assign reserve      = pf_go & (pf_port == 2'(g));
      assign port_room[g] = (reserved < RESERVE_W'(PREFETCH_DEPTH));

      // An entry taken by the chain output frees its reservation a cycle later, which keeps the grant out of this count.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          reserved <= '0;
          taken_q  <= 1'b0;
        end else begin
          reserved <= reserved + RESERVE_W'(reserve) - RESERVE_W'(taken_q);
          taken_q  <= port_taken[g];
        end
      end

      cce_fifo #(
        .WIDTH (72),
        .DEPTH (PREFETCH_DEPTH)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (tag2_valid && tag2[14:13] == 2'(g)),
        .push_data ({tag2[8:0], tag2[12:9], fetched_ccw}),
        .pop       (port_taken[g]),
        .out_valid (port_valid[g]),
        .out_data  (port_head[g])
      );
    end
  endgenerate

  // ---------------------------------------------------------------
  // PENDING MAP
  // ---------------------------------------------------------------
  logic [15:0][31:0] pending;
  logic [15:0][4:0]  start;          // bit after the last one taken, per group
  logic [3:0]        copy_group;
  logic [3:0]        word_group;
  logic [31:0]       scan_word;
  logic [4:0]        scan_start;
  logic              scan_found;
  logic [4:0]        scan_bit;
  logic              scan_take;
  logic              scan_hold;
  logic              issue_valid;
  logic              issue_busy;     // from the take to the evaluation at P3
  logic [8:0]        issue_xid;
  logic              issue_taken;
  logic              issue_clock;

  // One group a cycle is copied into scan_word and searched in the next. The
  // scanner stays on a group that holds a bit until it takes one, and then
  // moves on, so the search never sees a clear of its own group and every
  // group with a bit gets one issue event in each round.
  assign scan_hold  = scan_found & ~scan_take;
  assign copy_group = scan_hold ? word_group : word_group + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_group <= 4'd0;
      scan_word  <= 32'd0;
      scan_start <= 5'd0;
    end else begin
      word_group <= copy_group;
      scan_word  <= pending[copy_group];
      scan_start <= start[copy_group];
    end
  end

  // Round robin inside the group, from the bit after the last one taken
  always_comb begin
    logic [31:0] upper;
    logic [4:0]  upper_bit;
    logic [4:0]  lowest_bit;
    upper      = scan_word & (~32'd0 << scan_start);
    upper_bit  = 5'd0;
    lowest_bit = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (upper[i]) begin
        upper_bit = 5'(i);
      end
      if (scan_word[i]) begin
        lowest_bit = 5'(i);
      end
    end
    scan_found = |scan_word;
    scan_bit   = (|upper) ? upper_bit : lowest_bit;
  end

  // Only one issue event is out at a time, and the pipeline keeps queue space
  // back from other events meanwhile, so the issue event always finds room at P3.
  assign scan_take     = scan_found & queues_free & (~issue_busy | issue_done);
  assign issue_reserve = issue_busy | (|pending);

  generate
    for (g = 0; g < 16; g++) begin : gen_pending
      logic        group_clock;
      logic [31:0] group_word;
      logic [4:0]  group_start;
      logic        taken_here;
      logic [31:0] set_bits;
      logic [31:0] clear_bits;

      assign taken_here = scan_take && word_group == 4'(g);
      assign set_bits   = (pend_set_valid && pend_set_xid[8:5] == 4'(g)) ? (32'd1 << pend_set_xid[4:0]) : 32'd0;
      assign clear_bits = taken_here ? (32'd1 << scan_bit) : 32'd0;

      cce_clock_gate u_gate (
        .clk_in  (clk),
        .enable  (|set_bits | taken_here),
        .scan_en (scan_en),
        .clk_out (group_clock)
      );

      // A set and a clear of one bit in one cycle leave it set, so the exchange is offered again.
      always_ff @(posedge group_clock or negedge rst_n) begin
        if (!rst_n) begin
          group_word  <= 32'd0;
          group_start <= 5'd0;
        end else begin
          group_word <= (group_word & ~clear_bits) | set_bits;
          if (taken_here) begin
            group_start <= scan_bit + 5'd1;
          end
        end
      end

      assign pending[g] = group_word;
      assign start[g]   = group_start;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_busy  <= 1'b0;
    end else begin
      if (scan_take) begin
        issue_valid <= 1'b1;
      end else if (issue_taken) begin
        issue_valid <= 1'b0;
      end
      if (scan_take) begin
        issue_busy <= 1'b1;
      end else if (issue_done) begin
        issue_busy <= 1'b0;
      end
    end
  end

  cce_clock_gate u_issue_gate (
    .clk_in  (clk),
    .enable  (scan_take),
    .scan_en (scan_en),
    .clk_out (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_xid <= {word_group, scan_bit};
  end

  // ---------------------------------------------------------------
  // CHAIN EVENT OUTPUT
  // ---------------------------------------------------------------
  logic [5:0]   candidate;
  logic [5:0]   choice;
  logic [5:0]   pick;
  logic [2:0]   chain_pointer;
  logic [2:0]   chain_pointer_next;
  logic         chain_load;
  logic [153:0] open_event;
  logic [153:0] picked_event;
  logic [58:0]  open_ccw_low;
  logic [58:0]  open_ccw_high;
  logic         chain_data_clock;

  assign candidate = {issue_valid, port_valid, open_state == OPEN_OFFER};
  assign chain_load = ~chain_evt_valid | chain_evt_grant;

  // Candidates are read at constant indices only, as in the pipeline's arbiter.
  always_comb begin
    logic [3:0] index;
    logic       found;
    choice             = 6'd0;
    chain_pointer_next = chain_pointer;
    found              = 1'b0;
    for (int i = 0; i < 6; i++) begin
      index = ({1'b0, chain_pointer} + 4'(i) >= 4'd6) ? {1'b0, chain_pointer} + 4'(i) - 4'd6 : {1'b0, chain_pointer} + 4'(i);
      for (int j = 0; j < 6; j++) begin
        if (!found && index == 4'(j) && candidate[j]) begin
          choice[j]          = 1'b1;
          chain_pointer_next = (j == 5) ? 3'd0 : 3'(j + 1);
          found              = 1'b1;
        end
      end
    end
    if (!chain_load) begin
      chain_pointer_next = chain_pointer;
    end
  end

  // The choice does not wait for the grant, which only enables the load.
  assign pick        = chain_load ? choice : 6'd0;
  assign open_taken  = pick[0];
  assign port_taken  = pick[4:1];
  assign issue_taken = pick[5];

  assign open_ccw_low  = {capture[open_second[1:0]][63:56], capture[open_second[1:0]][50:48], capture[open_second[1:0]][47:0]};
  assign open_ccw_high = {capture[open_first[1:0]][63:56], capture[open_first[1:0]][50:48], capture[open_first[1:0]][47:0]};
  assign open_event    = {2'd0, open_xid_q, open_first, open_port_q, open_pacing_q, open_ccw_high, open_ccw_low, 4'd0};

  always_comb begin
    picked_event = {2'd2, issue_xid, 143'd0};
    if (choice[0]) begin
      picked_event = open_event;
    end
    for (int p = 0; p < 4; p++) begin
      if (choice[p + 1]) begin
        picked_event = {2'd1, port_head[p][71:63], 80'd0, port_head[p][58:0], port_head[p][62:59]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_evt_valid <= 1'b0;
      chain_pointer   <= 3'd0;
    end else begin
      chain_pointer <= chain_pointer_next;
      if (chain_load) begin
        chain_evt_valid <= |candidate;
      end
    end
  end

  // The pipeline reads the event only under its grant, which needs the valid,
  // so the data loads only where the valid is loaded high.
  cce_clock_gate u_chain_data_gate (
    .clk_in  (clk),
    .enable  (chain_load & (|candidate)),
    .scan_en (scan_en),
    .clk_out (chain_data_clock)
  );

  always_ff @(posedge chain_data_clock) begin
    chain_evt_data <= picked_event;
  end

  // ---------------------------------------------------------------
  // DMA COMMAND QUEUE
  // ---------------------------------------------------------------
  logic [7:0][80:0] dma_entry;
  logic [2:0]       dma_write_ptr;
  logic [2:0]       dma_read_ptr;
  logic [3:0]       dma_count;
  logic             out_valid;
  logic [80:0]      out_data;
  logic             out_load;
  logic             out_take;
  logic [2:0]       second_ptr;

  // Every new command is written into the queue. When the queue is empty the
  // output register takes the first one straight from P3 and the read pointer
  // steps over its entry, so the writes never wait on dma_cmd_ready.
  assign out_load   = ~out_valid | dma_cmd_ready;
  assign out_take   = out_load & ((dma_count != 4'd0) | dma_req0_valid);
  assign second_ptr = dma_write_ptr + 3'd1;

  generate
    for (g = 0; g < 8; g++) begin : gen_dma
      logic        entry_clock;
      logic        write_first;
      logic        write_second;
      logic [80:0] entry_word;

      assign write_first  = dma_req0_valid & (dma_write_ptr == 3'(g));
      assign write_second = dma_req1_valid & (second_ptr == 3'(g));

      cce_clock_gate u_gate (
        .clk_in  (clk),
        .enable  (write_first | write_second),
        .scan_en (scan_en),
        .clk_out (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_word <= write_second ? dma_req1_data : dma_req0_data;
      end

      assign dma_entry[g] = entry_word;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_write_ptr <= 3'd0;
      dma_read_ptr  <= 3'd0;
      dma_count     <= 4'd0;
      out_valid     <= 1'b0;
      dma_credit    <= 1'b0;
    end else begin
      dma_write_ptr <= dma_write_ptr + 3'(dma_req0_valid) + 3'(dma_req1_valid);
      dma_read_ptr  <= dma_read_ptr + 3'(out_take);
      dma_count     <= dma_count + 4'(dma_req0_valid) + 4'(dma_req1_valid) - 4'(out_take);
      if (out_load) begin
        out_valid <= out_take;
      end
      dma_credit <= out_take;
    end
  end

  // S0 OUTPUT REGISTER
  // The command bits are reset because dma_cmd_data is seen at the port before the first command.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 81'd0;
    end else if (out_take) begin
      out_data <= (dma_count != 4'd0) ? dma_entry[dma_read_ptr] : dma_req0_data;
    end
  end

  assign dma_cmd_valid = out_valid;
  assign dma_cmd_data  = {42'd0, out_data[80:73], out_data[72], 1'b0, out_data[71], out_data[70:69],
                          out_data[68:65], out_data[64:56], out_data[55:44], 4'd0, out_data[43:32], out_data[31:0]};

endmodule
