// BIST controller for all 18 macros. A start raises busy, which stops tones and updates, and we
// wait at least DRAIN_CYCLES and until no write is in flight before pulsing part_start to the four
// partition collars and starting our own collar on the two staging macros. Done rises once each of
// the five collars has shown done low and then high again, and the fail vector is taken then.
module vce_mbist_ctrl (
  input clk,
  input rst_n,
  input scan_en,
  input start,
  output busy,
  input writes_idle,
  output part_start,
  input [3:0] part_done,
  input [15:0] part_fail,
  output done,
  output [17:0] fail,
  output [1:0] stage_bist_sel,
  output [1:0] stage_bist_en,
  output [1:0] stage_bist_men,
  output [1:0] stage_bist_wen,
  output [7:0] stage_bist_addr,
  output [63:0] stage_bist_wdata,
  input [127:0] stage_rdata
);

  // Minimum wait before part_start, so that tones accepted before busy have finished their
  // macro reads.
  localparam [4:0] DRAIN_CYCLES = 5'd24;

  reg busy_q;
  reg running;
  reg [4:0] drain_count;
  reg done_q;
  reg [17:0] fail_q;
  reg part_start_q;
  reg [4:0] seen_low;

  wire stage_done;
  wire [1:0] stage_fail;
  wire unused_stage_busy;
  wire [4:0] collar_done;
  wire drained;

  // staging pair: macro 0 is u_stage_data, macro 1 is u_stage_addr
  // Our own busy already stops the queue, so the collar's busy is left unused.
  vce_mbist_collar #(
    .MACROS       (2),
    .ADDRESS_BITS (8)
  ) u_stage_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (part_start_q),
    .done       (stage_done),
    .fail       (stage_fail),
    .busy       (unused_stage_busy),
    .bist_sel   (stage_bist_sel),
    .bist_en    (stage_bist_en),
    .bist_men   (stage_bist_men),
    .bist_wen   (stage_bist_wen),
    .bist_addr  (stage_bist_addr),
    .bist_wdata (stage_bist_wdata),
    .rdata      (stage_rdata)
  );

  assign collar_done = {stage_done, part_done};
  assign drained = drain_count == DRAIN_CYCLES - 5'd1;

  // Every done input still shows the previous run for a few cycles after part_start, so a
  // collar counts as finished only after we have seen its done low in this run. Nothing here
  // changes while we are idle without a start, so the clock stops then. The gate is also open
  // while the reset is asserted, because a simulation that starts with the reset already low
  // sees no reset edge and would keep a random start.
  wire control_clk;

  vce_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (busy_q | start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      running <= 1'b0;
      drain_count <= 5'd0;
      done_q <= 1'b0;
      fail_q <= 18'd0;
      part_start_q <= 1'b0;
      seen_low <= 5'd0;
    end else if (!busy_q) begin
      if (start) begin
        busy_q <= 1'b1;
        done_q <= 1'b0;
        fail_q <= 18'd0;
        drain_count <= 5'd0;
      end
    end else if (!running) begin
      if (!drained) begin
        drain_count <= drain_count + 5'd1;
      end else if (writes_idle) begin
        running <= 1'b1;
        part_start_q <= 1'b1;
        seen_low <= 5'd0;
      end
    end else begin
      part_start_q <= 1'b0;
      seen_low <= seen_low | ~collar_done;
      if (&(seen_low & collar_done)) begin
        busy_q <= 1'b0;
        running <= 1'b0;
        done_q <= 1'b1;
        fail_q <= {stage_fail, part_fail};
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;
  assign part_start = part_start_q;

endmodule
