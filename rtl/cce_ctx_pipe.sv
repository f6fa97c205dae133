// Context pipeline: arbitration, context read, update loop and write-back.
module cce_ctx_pipe #(
  parameter int PF_REQ_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         core_ready,

  // EVENT SOURCES
  input  logic         hdr_evt_valid,
  input  logic [32:0]  hdr_evt_data,
  output logic         hdr_evt_grant,
  input  logic         crd_evt_valid,
  input  logic [12:0]  crd_evt_data,
  output logic         crd_evt_grant,
  input  logic         cpl_evt_valid,
  input  logic [13:0]  cpl_evt_data,
  output logic         cpl_evt_grant,
  input  logic         chain_evt_valid,
  input  logic [153:0] chain_evt_data,
  output logic         chain_evt_grant,
  input  logic         close_valid,
  output logic         close_ready,
  input  logic [8:0]   close_xid,

  // REGISTER ANSWERS
  output logic         open_done,
  output logic         open_ok,
  output logic         close_done,

  // CHAIN SEQUENCER
  output logic         dma_req0_valid,
  output logic [80:0]  dma_req0_data,
  output logic         dma_req1_valid,
  output logic [80:0]  dma_req1_data,
  input  logic         dma_credit,
  output logic         pf_req_valid,
  output logic [25:0]  pf_req_data,
  input  logic         pf_credit,
  output logic         pend_set_valid,
  output logic [8:0]   pend_set_xid,
  output logic         queues_free,
  input  logic         issue_reserve,
  output logic         issue_done,

  // STATUS UNIT
  output logic         stat_reserve,
  output logic         stat_release,
  output logic         stat_post_valid,
  output logic [31:0]  stat_post_data,

  // COUNTERS
  output logic [15:0]  drop_cpl_count,
  output logic [15:0]  drop_evt_count,
  output logic [15:0]  proto_count
);

  // Event kinds, one-hot through the pipeline
  localparam int K_CLEAR = 0;
  localparam int K_HDR   = 1;
  localparam int K_CRD   = 2;
  localparam int K_CPL   = 3;
  localparam int K_OPEN  = 4;
  localparam int K_ADV   = 5;
  localparam int K_ISSUE = 6;
  localparam int K_CLOSE = 7;

  localparam int PAYLOAD_W = 143;
  localparam int EVENT_W   = 8 + 9 + PAYLOAD_W;

  localparam logic [1:0] ST_CLOSED = 2'd0;
  localparam logic [1:0] ST_OPEN   = 2'd1;
  localparam logic [1:0] ST_ENDED  = 2'd2;

  localparam logic [2:0] HDR_DATA    = 3'd0;
  localparam logic [2:0] HDR_CMDRESP = 3'd1;
  localparam logic [2:0] HDR_ACKREQ  = 3'd2;
  localparam logic [2:0] HDR_ACK     = 3'd3;
  localparam logic [2:0] HDR_STATUS  = 3'd4;

  localparam int CLEAR_LAST = 511;
  localparam int CLEAR_DONE = 517;      // last clear write has landed

  genvar g;

  // ---------------------------------------------------------------
  // POST-RESET CLEAR
  // ---------------------------------------------------------------
  // The macros power up with random contents, so all 512 contexts are written
  // before any streaming ready rises.
  logic [9:0] clear_count;
  logic       clear_active;

  assign clear_active = (clear_count <= 10'(CLEAR_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 10'd0;
      core_ready  <= 1'b0;
    end else begin
      if (!core_ready) begin
        clear_count <= clear_count + 10'd1;
      end
      if (clear_count == 10'(CLEAR_DONE)) begin
        core_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // CLOSE SOURCE
  // ---------------------------------------------------------------
  logic       close_evt_valid;
  logic [8:0] close_evt_xid;
  logic       close_evt_grant;

  cce_skid #(
    .WIDTH (9)
  ) u_close_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (core_ready),
    .in_valid  (close_valid),
    .in_ready  (close_ready),
    .in_data   (close_xid),
    .out_valid (close_evt_valid),
    .out_data  (close_evt_xid),
    .out_pop   (close_evt_grant)
  );

  // ---------------------------------------------------------------
  // P0 ARBITRATION
  // ---------------------------------------------------------------
  logic [4:0]           request;
  logic [4:0]           grant;
  logic [2:0]           rr_pointer;
  logic [2:0]           rr_next;
  logic                 e0_valid;
  logic [7:0]           e0_kind;
  logic [8:0]           e0_xid;
  logic [PAYLOAD_W-1:0] e0_payload;
  logic [1:0]           chain_kind;

  assign request = clear_active ? 5'd0 :
                   {close_evt_valid, chain_evt_valid, cpl_evt_valid, crd_evt_valid, hdr_evt_valid};

  // The request is read at constant indices only, so the turn never reads
  // past the five sources.
  always_comb begin
    logic [3:0] index;
    logic       found;
    grant   = 5'd0;
    rr_next = rr_pointer;
    found   = 1'b0;
    for (int i = 0; i < 5; i++) begin
      index = ({1'b0, rr_pointer} + 4'(i) >= 4'd5) ? {1'b0, rr_pointer} + 4'(i) - 4'd5 : {1'b0, rr_pointer} + 4'(i);
      for (int j = 0; j < 5; j++) begin
        if (!found && index == 4'(j) && request[j]) begin
          grant[j] = 1'b1;
          rr_next  = (j == 4) ? 3'd0 : 3'(j + 1);
          found    = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_pointer <= 3'd0;
    end else begin
      rr_pointer <= rr_next;
    end
  end

  assign hdr_evt_grant   = grant[0];
  assign crd_evt_grant   = grant[1];
  assign cpl_evt_grant   = grant[2];
  assign chain_evt_grant = grant[3];
  assign close_evt_grant = grant[4];

  assign chain_kind = chain_evt_data[153:152];

  always_comb begin
    e0_kind          = 8'd0;
    e0_kind[K_CLEAR] = clear_active;
    e0_kind[K_HDR]   = grant[0];
    e0_kind[K_CRD]   = grant[1];
    e0_kind[K_CPL]   = grant[2];
    e0_kind[K_OPEN]  = grant[3] & (chain_kind == 2'd0);
    e0_kind[K_ADV]   = grant[3] & (chain_kind == 2'd1);
    e0_kind[K_ISSUE] = grant[3] & (chain_kind == 2'd2);
    e0_kind[K_CLOSE] = grant[4];
    e0_valid         = clear_active | (|grant);

    e0_xid = ({9{clear_active}} & clear_count[8:0])
           | ({9{grant[0]}} & hdr_evt_data[32:24])
           | ({9{grant[1]}} & crd_evt_data[12:4])
           | ({9{grant[2]}} & cpl_evt_data[13:5])
           | ({9{grant[3]}} & chain_evt_data[151:143])
           | ({9{grant[4]}} & close_evt_xid);

    e0_payload = ({PAYLOAD_W{grant[0]}} & PAYLOAD_W'(hdr_evt_data[23:0]))
               | ({PAYLOAD_W{grant[1]}} & PAYLOAD_W'(crd_evt_data[3:0]))
               | ({PAYLOAD_W{grant[2]}} & PAYLOAD_W'(cpl_evt_data[4:0]))
               | ({PAYLOAD_W{grant[3]}} & chain_evt_data[142:0]);
  end

  // ---------------------------------------------------------------
  // EVENT STAGES
  // ---------------------------------------------------------------
  logic               e1_valid;
  logic               e2_valid;
  logic               e3_valid;
  logic [EVENT_W-1:0] e1_event;
  logic [EVENT_W-1:0] e2_event;
  logic [EVENT_W-1:0] e3_event;
  logic               e1_clock;
  logic               e2_clock;
  logic               e3_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
    end
  end

  cce_clock_gate u_e1_gate (.clk_in (clk), .enable (e0_valid), .scan_en (scan_en), .clk_out (e1_clock));
  cce_clock_gate u_e2_gate (.clk_in (clk), .enable (e1_valid), .scan_en (scan_en), .clk_out (e2_clock));
  cce_clock_gate u_e3_gate (.clk_in (clk), .enable (e2_valid), .scan_en (scan_en), .clk_out (e3_clock));

  always_ff @(posedge e1_clock) begin
    e1_event <= {e0_kind, e0_xid, e0_payload};
  end

  always_ff @(posedge e2_clock) begin
    e2_event <= e1_event;
  end

  always_ff @(posedge e3_clock) begin
    e3_event <= e2_event;
  end


  // ---------------------------------------------------------------
  // CONTEXT MACROS
  // ---------------------------------------------------------------
  logic [191:0] read_data;
  logic [191:0] capture;
  logic [191:0] staging;
  logic [8:0]   staging_xid;
  logic         staging_valid;
  logic [191:0] result;
  logic [8:0]   result_xid;
  logic         result_valid;

  cce_ram_ctx u_ram_ctx0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (e0_valid),
    .rd_addr (e0_xid),
    .rd_data (read_data[31:0]),
    .wr_en   (staging_valid),
    .wr_addr (staging_xid),
    .wr_data (staging[31:0])
  );

  cce_ram_ctx u_ram_ctx1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (e0_valid),
    .rd_addr (e0_xid),
    .rd_data (read_data[63:32]),
    .wr_en   (staging_valid),
    .wr_addr (staging_xid),
    .wr_data (staging[63:32])
  );

  cce_ram_ctx u_ram_ctx2 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (e0_valid),
    .rd_addr (e0_xid),
    .rd_data (read_data[95:64]),
    .wr_en   (staging_valid),
    .wr_addr (staging_xid),
    .wr_data (staging[95:64])
  );

  cce_ram_ctx u_ram_ctx3 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (e0_valid),
    .rd_addr (e0_xid),
    .rd_data (read_data[127:96]),
    .wr_en   (staging_valid),
    .wr_addr (staging_xid),
    .wr_data (staging[127:96])
  );

  cce_ram_ctx u_ram_ctx4 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (e0_valid),
    .rd_addr (e0_xid),
    .rd_data (read_data[159:128]),
    .wr_en   (staging_valid),
    .wr_addr (staging_xid),
    .wr_data (staging[159:128])
  );

  cce_ram_ctx u_ram_ctx5 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (e0_valid),
    .rd_addr (e0_xid),
    .rd_data (read_data[191:160]),
    .wr_en   (staging_valid),
    .wr_addr (staging_xid),
    .wr_data (staging[191:160])
  );

  // P1 CAPTURE AND W0 STAGING BESIDE EACH MACRO
  generate
    for (g = 0; g < 6; g++) begin : gen_slice
      logic capture_clock;
      logic staging_clock;

      cce_clock_gate u_capture_gate (.clk_in (clk), .enable (e1_valid), .scan_en (scan_en), .clk_out (capture_clock));
      cce_clock_gate u_staging_gate (.clk_in (clk), .enable (result_valid), .scan_en (scan_en), .clk_out (staging_clock));

      logic [31:0] capture_word;
      logic [31:0] staging_word;

      always_ff @(posedge capture_clock) begin
        capture_word <= read_data[32*g +: 32];
      end

      always_ff @(posedge staging_clock) begin
        staging_word <= result[32*g +: 32];
      end

      assign capture[32*g +: 32] = capture_word;
      assign staging[32*g +: 32] = staging_word;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    staging_xid <= result_xid;
  end


  // ---------------------------------------------------------------
  // WRITE HISTORY AT THE CLUSTER
  // ---------------------------------------------------------------
  logic [191:0] staging_copy;
  logic [8:0]   staging_copy_xid;
  logic         staging_copy_valid;
  logic [191:0] history1;
  logic [191:0] history2;
  logic [8:0]   history1_xid;
  logic [8:0]   history2_xid;
  logic         history1_valid;
  logic         history2_valid;
  logic         staging_copy_clock;
  logic         history1_clock;
  logic         history2_clock;

  // The staging copy duplicates the staging flops beside the macros, so the merge never reaches across the strip.
  // A read on the edge of a write to the same word returns an undefined word, so
  // the write two cycles back (history2) is still merged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_copy_valid <= 1'b0;
      history1_valid     <= 1'b0;
      history2_valid     <= 1'b0;
    end else begin
      staging_copy_valid <= result_valid;
      history1_valid     <= staging_copy_valid;
      history2_valid     <= history1_valid;
    end
  end

  cce_clock_gate u_staging_copy_gate (.clk_in (clk), .enable (result_valid), .scan_en (scan_en), .clk_out (staging_copy_clock));
  cce_clock_gate u_history1_gate (.clk_in (clk), .enable (staging_copy_valid), .scan_en (scan_en), .clk_out (history1_clock));
  cce_clock_gate u_history2_gate (.clk_in (clk), .enable (history1_valid), .scan_en (scan_en), .clk_out (history2_clock));

  always_ff @(posedge staging_copy_clock) begin
    staging_copy     <= result;
    staging_copy_xid <= result_xid;
  end

  always_ff @(posedge history1_clock) begin
    history1     <= staging_copy;
    history1_xid <= staging_copy_xid;
  end

  always_ff @(posedge history2_clock) begin
    history2     <= history1;
    history2_xid <= history1_xid;
  end

  // ---------------------------------------------------------------
  // P1 MERGE SELECTS
  // ---------------------------------------------------------------
  logic [8:0] e1_xid;
  logic [8:0] e2_xid;
  logic [8:0] e3_xid;
  logic       hit2;
  logic       hit3;
  logic       hit4;
  logic       hit5;
  logic [4:0] merge_select;      // {macro, k5, k4, k3, k2}
  logic [4:0] merge_select_q;
  logic       hit1_q;

  assign e1_xid = e1_event[151:143];
  assign e2_xid = e2_event[151:143];
  assign e3_xid = e3_event[151:143];

  // Each compare names the register that holds the older write one cycle later.
  assign hit2 = e3_valid & (e3_xid == e1_xid);
  assign hit3 = result_valid & (result_xid == e1_xid);
  assign hit4 = staging_copy_valid & (staging_copy_xid == e1_xid);
  assign hit5 = history1_valid & (history1_xid == e1_xid);

  assign merge_select[0] = hit2;
  assign merge_select[1] = hit3 & ~hit2;
  assign merge_select[2] = hit4 & ~hit3 & ~hit2;
  assign merge_select[3] = hit5 & ~hit4 & ~hit3 & ~hit2;
  assign merge_select[4] = ~hit5 & ~hit4 & ~hit3 & ~hit2;

  always_ff @(posedge clk) begin
    merge_select_q <= merge_select;
    hit1_q         <= e3_valid & (e3_xid == e2_xid);
  end

  // ---------------------------------------------------------------
  // P2 MERGE
  // ---------------------------------------------------------------
  logic [191:0] p2_context;
  logic [191:0] merged;
  logic         p2_clock;

  assign merged = ({192{merge_select_q[0]}} & result)
                | ({192{merge_select_q[1]}} & staging_copy)
                | ({192{merge_select_q[2]}} & history1)
                | ({192{merge_select_q[3]}} & history2)
                | ({192{merge_select_q[4]}} & capture);

  cce_clock_gate u_p2_gate (.clk_in (clk), .enable (e2_valid), .scan_en (scan_en), .clk_out (p2_clock));

  always_ff @(posedge p2_clock) begin
    p2_context <= merged;
  end

  // ---------------------------------------------------------------
  // P2 EVENT DECODE
  // ---------------------------------------------------------------
  logic [7:0]           e2_kind;
  logic [PAYLOAD_W-1:0] e2_payload;
  logic [2:0]           e2_flags;      // {open pacing nonzero, credit nonzero, evaluates}
  logic [2:0]           flags;

  assign e2_kind    = e2_event[159:152];
  assign e2_payload = e2_event[142:0];

  assign e2_flags[0] = ~e2_kind[K_CLEAR] & ~e2_kind[K_CLOSE] & ~(e2_kind[K_HDR] & e2_payload[3]);
  assign e2_flags[1] = e2_kind[K_CRD] & (e2_payload[3:0] != 4'd0);
  assign e2_flags[2] = e2_kind[K_OPEN] & (e2_payload[129:122] != 8'd0);

  always_ff @(posedge e3_clock) begin
    flags <= e2_flags;
  end

  // ---------------------------------------------------------------
  // P3 K=1 SELECT
  // ---------------------------------------------------------------
  logic [7:0]           kind;
  logic [8:0]           xid;
  logic [PAYLOAD_W-1:0] payload;
  logic [191:0]         context_in;

  assign {kind, xid, payload} = e3_event;
  assign context_in = hit1_q ? result : p2_context;

  // ---------------------------------------------------------------
  // P3 UPDATE
  // ---------------------------------------------------------------
  logic [3:0] dma_free;
  logic [3:0] pf_free;
  logic       room_q;

  // Context fields
  logic [1:0]  state;
  logic [3:0]  gen;
  logic [1:0]  port;
  logic [10:0] ccw_ptr;
  logic [31:0] cur_addr;
  logic [15:0] cur_res;
  logic [2:0]  cur_flag;
  logic [7:0]  cur_cmd;
  logic [31:0] nxt_addr;
  logic [15:0] nxt_cnt;
  logic [2:0]  nxt_flag;
  logic [7:0]  nxt_cmd;
  logic        nxt_vld;
  logic [7:0]  pacing;
  logic        ack_out;
  logic [11:0] req_len;
  logic        req_vld;
  logic        rsp_wait;
  logic [7:0]  st_byte;
  logic        st_park;
  logic [3:0]  accum;
  logic [3:0]  inflight;
  logic        pend;
  logic        pf_busy;
  logic [11:0] spare;

  // Event fields
  logic [2:0]  hdr_type;
  logic        hdr_malformed;
  logic [11:0] hdr_len;
  logic [7:0]  hdr_status;
  logic [3:0]  crd_count;
  logic [3:0]  evt_gen;
  logic        cpl_error;
  logic [58:0] ccw_low;
  logic [58:0] ccw_high;
  logic [7:0]  open_pacing;
  logic [1:0]  open_port;
  logic [10:0] open_first;

  assign hdr_type      = payload[2:0];
  assign hdr_malformed = payload[3];
  assign hdr_len       = payload[15:4];
  assign hdr_status    = payload[23:16];
  assign crd_count     = payload[3:0];
  assign evt_gen       = payload[3:0];
  assign cpl_error     = payload[4];
  assign ccw_low       = payload[62:4];
  assign ccw_high      = payload[121:63];
  assign open_pacing   = payload[129:122];
  assign open_port     = payload[131:130];
  assign open_first    = payload[142:132];

  // Decisions and outputs
  logic        opened;
  logic        credited;
  logic        completed;
  logic        pacing_in_nz;
  logic [3:0]  inflight_in;
  logic        short_next;
  logic [31:0] sum_cur_len;
  logic [31:0] sum_nxt_len;
  logic [31:0] sum_cur_res;
  logic [31:0] sum_nxt_cnt;
  logic [31:0] sum_split;
  logic [15:0] res_cur_len;
  logic [15:0] res_nxt_len;
  logic [15:0] res_split;
  logic [10:0] ptr_next;
  logic        fits_current;
  logic        fits_next;
  logic        residual_nz;
  logic        credit_nz;
  logic        below14;
  logic        below13;
  logic        evaluate;
  logic        move_wanted;
  logic        move;
  logic        serve_rsp;
  logic        serve_data;
  logic [12:0] length;
  logic        fits;
  logic        split;
  logic        shorten;
  logic        drop_request;
  logic        placeable;
  logic [4:0]  commands;
  logic        may_send;
  logic        room;
  logic        send;
  logic        blocked;
  logic        prefetch;
  logic        post;
  logic [16:0] rest;
  logic [11:0] second_len;
  logic [8:0]  pacing_sum;
  logic [80:0] command0;
  logic [80:0] command1;
  logic        command1_valid;
  logic [25:0] prefetch_request;
  logic [191:0] result_next;
  logic        count_drop_evt;
  logic        count_drop_cpl;
  logic        count_proto;
  logic        open_done_next;
  logic        open_ok_next;
  logic        close_done_next;
  logic        reserve_next;
  logic        release_next;
  logic        pend_set_next;

  assign pacing_sum = {1'b0, context_in[145:138]} + {5'd0, crd_count};

  // Own-update outcomes taken straight from the loaded context
  assign opened       = kind[K_OPEN] & (context_in[1:0] == ST_CLOSED);
  assign credited     = kind[K_CRD] & (context_in[1:0] == ST_OPEN);
  assign completed    = kind[K_CPL] & (context_in[1:0] == ST_OPEN) & (evt_gen == context_in[5:2]);
  assign pacing_in_nz = (context_in[145:138] != 8'd0);
  assign inflight_in  = context_in[177:174];

  always_comb begin
    {spare, pf_busy, pend, inflight, accum, st_park, st_byte, rsp_wait, req_vld, req_len, ack_out, pacing,
     nxt_vld, nxt_cmd, nxt_flag, nxt_cnt, nxt_addr, cur_cmd, cur_flag, cur_res, cur_addr, ccw_ptr, port, gen,
     state} = context_in;

    count_drop_evt  = 1'b0;
    count_drop_cpl  = 1'b0;
    count_proto     = 1'b0;
    open_done_next  = 1'b0;
    open_ok_next    = 1'b0;
    close_done_next = 1'b0;
    reserve_next    = 1'b0;
    release_next    = 1'b0;
    prefetch_request = {port, gen, xid, ccw_ptr};

    // OWN UPDATE
    if (kind[K_CLEAR]) begin
      {spare, pf_busy, pend, inflight, accum, st_park, st_byte, rsp_wait, req_vld, req_len, ack_out, pacing,
       nxt_vld, nxt_cmd, nxt_flag, nxt_cnt, nxt_addr, cur_cmd, cur_flag, cur_res, cur_addr, ccw_ptr, port, gen,
       state} = 192'd0;
    end

    if (kind[K_HDR]) begin
      if (hdr_malformed) begin
        count_proto = 1'b1;
      end else if (state != ST_OPEN) begin
        count_drop_evt = 1'b1;
      end else begin
        case (hdr_type)
          HDR_DATA: begin
            if (req_vld || st_park) begin
              count_proto = 1'b1;
              accum[2]    = 1'b1;
            end else begin
              req_vld = 1'b1;
              req_len = hdr_len;
            end
          end
          HDR_CMDRESP: begin
            if (rsp_wait || st_park) begin
              count_proto = 1'b1;
              accum[2]    = 1'b1;
            end else begin
              rsp_wait = 1'b1;
            end
          end
          HDR_ACKREQ: begin
            ack_out = 1'b1;
          end
          HDR_ACK: begin
            ack_out = 1'b0;
          end
          HDR_STATUS: begin
            if (st_park) begin
              count_proto = 1'b1;
              accum[2]    = 1'b1;
            end else begin
              st_park  = 1'b1;
              st_byte  = hdr_status;
              accum[3] = accum[3] | req_vld | rsp_wait;
              req_vld  = 1'b0;
              rsp_wait = 1'b0;
            end
          end
          default: begin
          end
        endcase
      end
    end

    if (kind[K_CRD]) begin
      if (state != ST_OPEN) begin
        count_drop_evt = 1'b1;
      end else begin
        pacing = pacing_sum[8] ? 8'd255 : pacing_sum[7:0];
      end
    end

    if (kind[K_CPL]) begin
      if (state != ST_OPEN || evt_gen != gen) begin
        count_drop_cpl = 1'b1;
      end else begin
        inflight = inflight - 4'd1;
        accum[0] = accum[0] | cpl_error;
      end
    end

    if (kind[K_OPEN]) begin
      open_done_next = 1'b1;
      if (state == ST_CLOSED) begin
        open_ok_next = 1'b1;
        reserve_next = 1'b1;
        state        = ST_OPEN;
        gen          = gen + 4'd1;
        port         = open_port;
        ccw_ptr      = open_first + 11'd2;
        {cur_cmd, cur_flag, cur_res, cur_addr} = ccw_high;
        {nxt_cmd, nxt_flag, nxt_cnt, nxt_addr} = ccw_low;
        nxt_vld      = 1'b1;
        pacing       = open_pacing;
        ack_out      = 1'b0;
        req_len      = 12'd0;
        req_vld      = 1'b0;
        rsp_wait     = 1'b0;
        st_byte      = 8'd0;
        st_park      = 1'b0;
        accum        = 4'd0;
        inflight     = 4'd0;
        pend         = 1'b0;
        pf_busy      = 1'b0;
        spare        = 12'd0;
      end
    end

    if (kind[K_ADV]) begin
      if (state == ST_OPEN && evt_gen == gen && pf_busy) begin
        {nxt_cmd, nxt_flag, nxt_cnt, nxt_addr} = ccw_low;
        nxt_vld = 1'b1;
        pf_busy = 1'b0;
      end
    end

    if (kind[K_ISSUE]) begin
      pend = 1'b0;
    end

    if (kind[K_CLOSE]) begin
      close_done_next = 1'b1;
      release_next    = (state == ST_OPEN);
      state           = ST_CLOSED;
    end

    evaluate = (state == ST_OPEN) & flags[0];
    room     = room_q;

    // SHALLOW DECISION TERMS
    move_wanted  = evaluate & (cur_res == 16'd0) & cur_flag[0] & nxt_vld;
    move         = move_wanted & room;
    fits_current = {4'd0, req_len} < cur_res;
    fits_next    = {4'd0, req_len} < nxt_cnt;
    residual_nz  = move ? (nxt_cnt != 16'd0) : (cur_res != 16'd0);
    credit_nz    = opened ? flags[2] : (pacing_in_nz | (credited & flags[1]));
    below14      = opened | (completed ? (inflight_in != 4'd0) : (inflight_in != 4'd15));
    below13      = opened | (completed ? ((inflight_in != 4'd0) & (inflight_in != 4'd15)) : (inflight_in < 4'd14));

    // ARITHMETIC CANDIDATES
    // Every sum is formed from the context before the chain move, and the decision only selects.
    length      = {1'b0, req_len} + 13'd1;
    rest        = {4'd0, length} - {1'b0, cur_res};
    short_next  = {1'b0, nxt_cnt} < rest;
    sum_cur_len = cur_addr + {19'd0, length};
    sum_nxt_len = nxt_addr + {19'd0, length};
    sum_cur_res = cur_addr + {16'd0, cur_res};
    sum_nxt_cnt = nxt_addr + {16'd0, nxt_cnt};
    sum_split   = nxt_addr + {19'd0, length} - {16'd0, cur_res};
    res_cur_len = cur_res - {3'd0, length};
    res_nxt_len = nxt_cnt - {3'd0, length};
    res_split   = nxt_cnt - {4'd0, rest[11:0]};
    ptr_next    = ccw_ptr + 11'd1;
    second_len  = short_next ? nxt_cnt[11:0] : rest[11:0];
    command1    = {nxt_cmd, 1'b1, 1'b0, port, gen, xid, cur_res[11:0], second_len, nxt_addr};

    // CHAIN MOVE
    prefetch    = 1'b0;
    if (move) begin
      prefetch_request = {port, gen, xid, ccw_ptr};
      prefetch = 1'b1;
      cur_addr = nxt_addr;
      cur_res  = nxt_cnt;
      cur_flag = nxt_flag;
      cur_cmd  = nxt_cmd;
      nxt_vld  = 1'b0;
      pf_busy  = 1'b1;
      ccw_ptr  = ptr_next;
    end

    // SEND DECISION
    serve_rsp    = rsp_wait;
    serve_data   = req_vld & ~rsp_wait;
    fits         = move ? fits_next : fits_current;
    split        = ~fits & cur_flag[0] & nxt_vld;
    shorten      = ~fits & ~cur_flag[0];
    drop_request = evaluate & serve_data & shorten & ~residual_nz;
    placeable    = fits | split | (shorten & residual_nz);
    commands     = (serve_data & split & (nxt_cnt != 16'd0)) ? 5'd2 : 5'd1;
    may_send     = evaluate & (serve_rsp | (serve_data & placeable)) & credit_nz
                 & ((serve_data & split & (nxt_cnt != 16'd0)) ? below13 : below14);
    send         = may_send & room;
    blocked      = (move_wanted & ~room) | (may_send & ~room);

    command0       = {cur_cmd, 1'b1, 1'b0, port, gen, xid, 12'd0, length[11:0], cur_addr};
    command1_valid = 1'b0;

    if (drop_request) begin
      req_vld  = 1'b0;
      accum[1] = accum[1] | ~cur_flag[2];
    end

    if (send) begin
      pacing   = pacing - 8'd1;
      inflight = inflight + commands[3:0];
      if (serve_rsp) begin
        rsp_wait = 1'b0;
        command0 = {cur_cmd, 1'b1, 1'b1, port, gen, xid, 12'd0, 12'd0, 32'd0};
      end else begin
        req_vld = 1'b0;
        if (fits) begin
          cur_addr = move ? sum_nxt_len : sum_cur_len;
          cur_res  = move ? res_nxt_len : res_cur_len;
        end else if (shorten) begin
          command0 = {cur_cmd, 1'b1, 1'b0, port, gen, xid, 12'd0, cur_res[11:0], cur_addr};
          accum[1] = accum[1] | ~cur_flag[2];
          cur_addr = move ? sum_nxt_cnt : sum_cur_res;
          cur_res  = 16'd0;
        end else begin
          command0 = {cur_cmd, nxt_cnt == 16'd0, 1'b0, port, gen, xid, 12'd0, cur_res[11:0], cur_addr};
          command1_valid   = (nxt_cnt != 16'd0);
          accum[1] = accum[1] | (short_next & ~nxt_flag[0] & ~nxt_flag[2]);
          prefetch_request = {port, gen, xid, ccw_ptr};
          prefetch = 1'b1;
          cur_addr = short_next ? sum_nxt_cnt : sum_split;
          cur_res  = short_next ? 16'd0 : res_split;
          cur_flag = nxt_flag;
          cur_cmd  = nxt_cmd;
          nxt_vld  = 1'b0;
          pf_busy  = 1'b1;
          ccw_ptr  = ptr_next;
        end
      end
    end

    // PENDING AND STATUS
    pend_set_next = blocked & ~pend;
    pend          = pend | blocked;
    post          = evaluate & st_park & ~req_vld & ~rsp_wait & ~pend & (inflight == 4'd0);
    if (post) begin
      state = ST_ENDED;
    end

    result_next = {spare, pf_busy, pend, inflight, accum, st_park, st_byte, rsp_wait, req_vld, req_len, ack_out,
                   pacing, nxt_vld, nxt_cmd, nxt_flag, nxt_cnt, nxt_addr, cur_cmd, cur_flag, cur_res, cur_addr,
                   ccw_ptr, port, gen, state};
  end

  // ---------------------------------------------------------------
  // P3 REGISTERS
  // ---------------------------------------------------------------
  logic result_clock;
  logic command0_clock;
  logic command1_clock;
  logic prefetch_clock;
  logic pend_set_clock;
  logic post_clock;

  cce_clock_gate u_result_gate (.clk_in (clk), .enable (e3_valid), .scan_en (scan_en), .clk_out (result_clock));

  always_ff @(posedge result_clock) begin
    result     <= result_next;
    result_xid <= xid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid    <= 1'b0;
      dma_req0_valid  <= 1'b0;
      dma_req1_valid  <= 1'b0;
      pf_req_valid    <= 1'b0;
      pend_set_valid  <= 1'b0;
      stat_post_valid <= 1'b0;
      stat_reserve    <= 1'b0;
      stat_release    <= 1'b0;
      open_done       <= 1'b0;
      open_ok         <= 1'b0;
      close_done      <= 1'b0;
      issue_done      <= 1'b0;
    end else begin
      result_valid    <= e3_valid;
      dma_req0_valid  <= e3_valid & send;
      dma_req1_valid  <= e3_valid & send & command1_valid;
      pf_req_valid    <= e3_valid & prefetch;
      pend_set_valid  <= e3_valid & pend_set_next;
      stat_post_valid <= e3_valid & post;
      stat_reserve    <= e3_valid & reserve_next;
      stat_release    <= e3_valid & release_next;
      open_done       <= e3_valid & open_done_next;
      open_ok         <= e3_valid & open_ok_next;
      close_done      <= e3_valid & close_done_next;
      issue_done      <= e3_valid & kind[K_ISSUE];
    end
  end

  // Request data
  // Each word is read only beside its valid, so it loads on the enable of that
  // valid and keeps its last word in between.
  cce_clock_gate u_command0_gate (.clk_in (clk), .enable (e3_valid & send), .scan_en (scan_en), .clk_out (command0_clock));
  cce_clock_gate u_command1_gate (.clk_in (clk), .enable (e3_valid & send & command1_valid), .scan_en (scan_en), .clk_out (command1_clock));
  cce_clock_gate u_prefetch_gate (.clk_in (clk), .enable (e3_valid & prefetch), .scan_en (scan_en), .clk_out (prefetch_clock));
  cce_clock_gate u_pend_set_gate (.clk_in (clk), .enable (e3_valid & pend_set_next), .scan_en (scan_en), .clk_out (pend_set_clock));
  cce_clock_gate u_post_gate (.clk_in (clk), .enable (e3_valid & post), .scan_en (scan_en), .clk_out (post_clock));

  always_ff @(posedge command0_clock) begin
    dma_req0_data <= command0;
  end

  always_ff @(posedge command1_clock) begin
    dma_req1_data <= command1;
  end

  always_ff @(posedge prefetch_clock) begin
    pf_req_data <= prefetch_request;
  end

  always_ff @(posedge pend_set_clock) begin
    pend_set_xid <= xid;
  end

  always_ff @(posedge post_clock) begin
    stat_post_data <= {1'b1, 2'd0, gen, xid, 4'd0, accum, st_byte};
  end

  // ---------------------------------------------------------------
  // QUEUE SPACE
  // ---------------------------------------------------------------
  logic [3:0] dma_taken;
  logic [3:0] pf_taken;

  assign dma_taken = (e3_valid & send) ? commands[3:0] : 4'd0;
  assign pf_taken  = {3'd0, e3_valid & prefetch};

  logic [3:0] dma_free_next;
  logic [3:0] pf_free_next;

  assign dma_free_next = dma_free - dma_taken + {3'd0, dma_credit};
  assign pf_free_next  = pf_free - pf_taken + {3'd0, pf_credit};

  // The send decision reads its room straight from a flop, so the count
  // compares stay out of the loop. While an exchange is pending or an issue
  // event is on its way, every other event sees room only beyond two sends'
  // worth (four commands and two prefetches), one for the issue event on its
  // way and one for the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_free    <= 4'd8;
      pf_free     <= 4'(PF_REQ_DEPTH);
      queues_free <= 1'b1;
      room_q      <= 1'b1;
    end else begin
      dma_free    <= dma_free_next;
      pf_free     <= pf_free_next;
      queues_free <= (dma_free_next >= 4'd2) & (pf_free_next >= 4'd1);
      room_q      <= (e2_kind[K_ISSUE] | ~issue_reserve) ? (dma_free_next >= 4'd2) & (pf_free_next >= 4'd1)
                                                          : (dma_free_next >= 4'd6) & (pf_free_next >= 4'd3);
    end
  end

  // ---------------------------------------------------------------
  // COUNTERS
  // ---------------------------------------------------------------
  logic drop_evt_pulse;
  logic drop_cpl_pulse;
  logic proto_pulse;
  logic drop_evt_clock;
  logic drop_cpl_clock;
  logic proto_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_evt_pulse <= 1'b0;
      drop_cpl_pulse <= 1'b0;
      proto_pulse    <= 1'b0;
    end else begin
      drop_evt_pulse <= e3_valid & count_drop_evt;
      drop_cpl_pulse <= e3_valid & count_drop_cpl;
      proto_pulse    <= e3_valid & count_proto;
    end
  end

  cce_clock_gate u_drop_evt_gate (.clk_in (clk), .enable (drop_evt_pulse & ~&drop_evt_count), .scan_en (scan_en), .clk_out (drop_evt_clock));
  cce_clock_gate u_drop_cpl_gate (.clk_in (clk), .enable (drop_cpl_pulse & ~&drop_cpl_count), .scan_en (scan_en), .clk_out (drop_cpl_clock));
  cce_clock_gate u_proto_gate (.clk_in (clk), .enable (proto_pulse & ~&proto_count), .scan_en (scan_en), .clk_out (proto_clock));

  always_ff @(posedge drop_evt_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_evt_count <= 16'd0;
    end else begin
      drop_evt_count <= drop_evt_count + 16'd1;
    end
  end

  always_ff @(posedge drop_cpl_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_cpl_count <= 16'd0;
    end else begin
      drop_cpl_count <= drop_cpl_count + 16'd1;
    end
  end

  always_ff @(posedge proto_clock or negedge rst_n) begin
    if (!rst_n) begin
      proto_count <= 16'd0;
    end else begin
      proto_count <= proto_count + 16'd1;
    end
  end

endmodule
