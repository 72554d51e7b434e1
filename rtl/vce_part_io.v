// Partition port registers, placed at the pins
module vce_part_io (
  input clk,
  input rst_n,
  input scan_en,

  // pins
  input tone_in_valid,
  input [11:0] tone_in_index,
  input [223:0] tone_in_data,
  output reg tone_out_valid,
  output reg [63:0] tone_out_data,
  input coef_wr_valid,
  output reg coef_wr_ready,
  input [11:0] coef_wr_addr,
  input [63:0] coef_wr_data,
  input mbist_start,
  output reg mbist_done,
  output reg [3:0] mbist_fail,

  // core side
  output reg tone_valid,
  output reg [11:0] tone_index,
  output reg [223:0] tone_data,
  input result_valid,
  input [63:0] result_data,
  output reg write_valid,
  output reg [11:0] write_addr,
  output reg [63:0] write_data,
  input write_ready_next,
  output reg bist_start,
  input bist_done,
  input [3:0] bist_fail
);

  // tone input
  // Index and data load only with a tone and hold until the next one. The fetch unit still reads
  // the index two cycles later and the decompressor takes the x vector three cycles later.
  wire tone_clk;

  vce_clock_gate u_tone_gate (
    .clk         (clk),
    .enable      (tone_in_valid),
    .test_enable (scan_en),
    .gated_clk   (tone_clk)
  );

  always @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_index <= 12'd0;
      tone_data <= 224'd0;
    end else begin
      tone_index <= tone_in_index;
      tone_data <= tone_in_data;
    end
  end

  // update input
  wire write_clk;

  vce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (coef_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 12'd0;
      write_data <= 64'd0;
    end else begin
      write_addr <= coef_wr_addr;
      write_data <= coef_wr_data;
    end
  end

  // tone output
  wire result_clk;

  vce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_out_data <= 64'd0;
    end else begin
      tone_out_data <= result_data;
    end
  end

  // handshakes and BIST
  // Done is cleared as soon as start is registered, so the pin never shows the last run's done
  // after a new start has been taken.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      tone_out_valid <= 1'b0;
      write_valid <= 1'b0;
      coef_wr_ready <= 1'b0;
      bist_start <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 4'd0;
    end else begin
      tone_valid <= tone_in_valid;
      tone_out_valid <= result_valid;
      write_valid <= coef_wr_valid;
      coef_wr_ready <= write_ready_next;
      bist_start <= mbist_start;
      mbist_done <= bist_done && !bist_start;
      mbist_fail <= bist_fail;
    end
  end

endmodule
