// Precoder partition for lines 2p and 2p+1. At the partition pins tone_out_valid is high exactly
// 18 cycles after tone_in_valid (26 with LANES = 1): the input registers load at edge 1 of the
// tone schedule and the output registers at edge 18 (26 with LANES = 1).
module vce_partition #(
  parameter LANES = 2
) (
  input clk,
  input rst_n,
  input tone_in_valid,
  input [11:0] tone_in_index,
  input [223:0] tone_in_data,
  output tone_out_valid,
  output [63:0] tone_out_data,
  input coef_wr_valid,
  output coef_wr_ready,
  input [11:0] coef_wr_addr,
  input [63:0] coef_wr_data,
  input mbist_start,
  output mbist_done,
  output [3:0] mbist_fail,
  input scan_en,
  input test_mode,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = 8'd0;

  // port registers
  wire tone_valid;
  wire [11:0] tone_index;
  wire [223:0] tone_data;
  wire result_valid;
  wire [63:0] result_data;
  wire write_valid;
  wire [11:0] write_addr;
  wire [63:0] write_data;
  wire write_ready_next;
  wire bist_start;
  wire bist_done;
  wire [3:0] bist_fail;

  vce_part_io u_io (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tone_in_valid    (tone_in_valid),
    .tone_in_index    (tone_in_index),
    .tone_in_data     (tone_in_data),
    .tone_out_valid   (tone_out_valid),
    .tone_out_data    (tone_out_data),
    .coef_wr_valid    (coef_wr_valid),
    .coef_wr_ready    (coef_wr_ready),
    .coef_wr_addr     (coef_wr_addr),
    .coef_wr_data     (coef_wr_data),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .tone_valid       (tone_valid),
    .tone_index       (tone_index),
    .tone_data        (tone_data),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_ready_next (write_ready_next),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // memory access
  wire bist_busy;
  wire [3:0] memory_enable;
  wire [3:0] memory_write;
  wire [39:0] memory_addr;
  wire [63:0] memory_wdata;
  wire [255:0] memory_rdata;
  wire word_valid;
  wire word_first;
  wire [63:0] delta_word;

  vce_coef_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tone_valid       (tone_valid),
    .tone_index       (tone_index),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_ready      (coef_wr_ready),
    .write_ready_next (write_ready_next),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .memory_enable    (memory_enable),
    .memory_write     (memory_write),
    .memory_addr      (memory_addr),
    .memory_wdata     (memory_wdata),
    .delta_rdata      (memory_rdata[191:0]),
    .word_valid       (word_valid),
    .word_first       (word_first),
    .delta_word       (delta_word)
  );

  // BIST collar
  wire [3:0] bist_sel;
  wire [3:0] bist_en;
  wire [3:0] bist_men;
  wire [3:0] bist_wen;
  wire [9:0] bist_addr;
  wire [63:0] bist_wdata;

  vce_mbist_collar u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (bist_start),
    .done       (bist_done),
    .fail       (bist_fail),
    .busy       (bist_busy),
    .bist_sel   (bist_sel),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (memory_rdata)
  );

  // memories
  vce_sram_1024x64 u_delta0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (memory_enable[0]),
    .wen        (memory_write[0]),
    .addr       (memory_addr[9:0]),
    .wdata      (memory_wdata),
    .rdata      (memory_rdata[63:0]),
    .bist_sel   (bist_sel[0]),
    .bist_en    (bist_en[0]),
    .bist_men   (bist_men[0]),
    .bist_wen   (bist_wen[0]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  vce_sram_1024x64 u_delta1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (memory_enable[1]),
    .wen        (memory_write[1]),
    .addr       (memory_addr[19:10]),
    .wdata      (memory_wdata),
    .rdata      (memory_rdata[127:64]),
    .bist_sel   (bist_sel[1]),
    .bist_en    (bist_en[1]),
    .bist_men   (bist_men[1]),
    .bist_wen   (bist_wen[1]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  vce_sram_1024x64 u_delta2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (memory_enable[2]),
    .wen        (memory_write[2]),
    .addr       (memory_addr[29:20]),
    .wdata      (memory_wdata),
    .rdata      (memory_rdata[191:128]),
    .bist_sel   (bist_sel[2]),
    .bist_en    (bist_en[2]),
    .bist_men   (bist_men[2]),
    .bist_wen   (bist_wen[2]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  vce_sram_1024x64 u_base (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (memory_enable[3]),
    .wen        (memory_write[3]),
    .addr       (memory_addr[39:30]),
    .wdata      (memory_wdata),
    .rdata      (memory_rdata[255:192]),
    .bist_sel   (bist_sel[3]),
    .bist_en    (bist_en[3]),
    .bist_men   (bist_men[3]),
    .bist_wen   (bist_wen[3]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // decompressor
  wire column_valid;
  wire column_first;
  wire column_last;
  wire [LANES*24-1:0] coefficient;
  wire [27:0] symbol;

  vce_decomp #(
    .LANES (LANES)
  ) u_decomp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_first   (word_first),
    .delta_word   (delta_word),
    .tone_data    (tone_data),
    .base_word    ({memory_rdata[251:224], memory_rdata[219:192]}),
    .column_valid (column_valid),
    .column_first (column_first),
    .column_last  (column_last),
    .coefficient  (coefficient),
    .symbol       (symbol)
  );

  // lanes
  wire lane0_valid;
  wire [31:0] lane0_result;

  vce_mac_lane u_lane0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .column_valid (column_valid),
    .column_first (column_first),
    .column_last  (column_last),
    .coefficient  (coefficient[23:0]),
    .symbol       (symbol),
    .result_valid (lane0_valid),
    .result       (lane0_result)
  );

  generate
    if (LANES == 2) begin : dual
      wire [31:0] lane1_result;

      // Both lanes run in step, so lane 0's valid serves the pair.

      vce_mac_lane u_lane1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .column_valid (column_valid),
        .column_first (column_first),
        .column_last  (column_last),
        .coefficient  (coefficient[47:24]),
        .symbol       (symbol),
        .result_valid (),
        .result       (lane1_result)
      );

      assign result_valid = lane0_valid;
      assign result_data = {lane1_result, lane0_result};
    end else begin : single
      // line 2p is held until line 2p+1 is done
      reg second;
      reg [31:0] first_result;
      wire hold_clk;

      vce_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (lane0_valid && !second),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
          first_result <= 32'd0;
        end else begin
          first_result <= lane0_result;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          second <= 1'b0;
        end else if (lane0_valid) begin
          second <= !second;
        end
      end

      assign result_valid = lane0_valid && second;
      assign result_data = {lane0_result, first_result};
    end
  endgenerate

endmodule
