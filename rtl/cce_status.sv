// Ending-status queue held as a ring in the status macro.
module cce_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        stat_reserve,
  input  logic        stat_release,
  input  logic        stat_post_valid,
  input  logic [31:0] stat_post_data,

  input  logic        pop_valid,
  output logic        pop_ready,
  input  logic        pop_keep,     // read the head entry and leave it queued
  output logic        pop_done,
  output logic [31:0] pop_data,

  output logic [9:0]  stat_count,
  output logic [9:0]  stat_reserved
);

  logic [8:0]  write_ptr;
  logic [8:0]  read_ptr;
  logic        pop_busy;
  logic        pop_waiting;
  logic        remove_waiting;
  logic        remove_now;
  logic        pop_now;
  logic        read_now;
  logic        answer;
  logic        answer_read;
  logic [31:0] read_data;
  logic        data_clock;

  assign pop_ready = ~pop_busy;

  // A post owns the macro in its cycle, so a waiting pop reads one cycle later.
  assign pop_now  = pop_waiting & ~stat_post_valid;
  assign read_now   = pop_now & (stat_count != 10'd0);
  assign remove_now = read_now & remove_waiting;

  // RING
  cce_ram_status u_ram_status (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (stat_post_valid | read_now),
    .we      (stat_post_valid),
    .addr    (stat_post_valid ? write_ptr : read_ptr),
    .wdata   (stat_post_data),
    .rdata   (read_data)
  );

  // POINTERS AND COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr     <= 9'd0;
      read_ptr      <= 9'd0;
      stat_count    <= 10'd0;
      stat_reserved <= 10'd0;
    end else begin
      if (stat_post_valid) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (remove_now) begin
        read_ptr <= read_ptr + 9'd1;
      end
      stat_count    <= stat_count + 10'(stat_post_valid) - 10'(remove_now);
      stat_reserved <= stat_reserved + 10'(stat_reserve) - 10'(stat_release) - 10'(remove_now);
    end
  end

  // POP ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_busy       <= 1'b0;
      pop_waiting    <= 1'b0;
      remove_waiting <= 1'b0;
      answer      <= 1'b0;
      answer_read <= 1'b0;
      pop_done    <= 1'b0;
    end else begin
      if (pop_valid && pop_ready) begin
        pop_busy       <= 1'b1;
        pop_waiting    <= 1'b1;
        remove_waiting <= ~pop_keep;
      end else if (pop_now) begin
        pop_waiting <= 1'b0;
      end
      if (pop_done) begin
        pop_busy <= 1'b0;
      end
      answer      <= pop_now;
      answer_read <= read_now;
      pop_done    <= answer;
    end
  end

  cce_clock_gate u_data_gate (
    .clk_in  (clk),
    .enable  (answer),
    .scan_en (scan_en),
    .clk_out (data_clock)
  );

  always_ff @(posedge data_clock) begin
    pop_data <= answer_read ? read_data : 32'd0;
  end

endmodule
