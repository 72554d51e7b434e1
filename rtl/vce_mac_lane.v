// Complex multiply-accumulate for one line. Each column's product C(l,k) x(k) is formed from
// four real products, and the 14-bit symbol of each is cut into pieces of 5, 5 and 4 bits: the
// first stage holds the three short partial products, the second adds them. The complex sum and
// the accumulator over the tone's columns follow, and after the last column the sum is rounded at
// bit 10 and saturated to 16 bits.
module vce_mac_lane (
  input clk,
  input rst_n,
  input scan_en,
  input column_valid,
  input column_first,
  input column_last,
  input [23:0] coefficient,
  input [27:0] symbol,
  output reg result_valid,
  output reg [31:0] result
);

  // operands
  // Pieces 0 and 1 of the symbol are unsigned, piece 2 carries the sign.
  wire signed [11:0] coefficient_re;
  wire signed [11:0] coefficient_im;
  wire signed [5:0] symbol_re_0;
  wire signed [5:0] symbol_re_1;
  wire signed [3:0] symbol_re_2;
  wire signed [5:0] symbol_im_0;
  wire signed [5:0] symbol_im_1;
  wire signed [3:0] symbol_im_2;

  assign coefficient_re = coefficient[11:0];
  assign coefficient_im = coefficient[23:12];
  assign symbol_re_0 = {1'b0, symbol[4:0]};
  assign symbol_re_1 = {1'b0, symbol[9:5]};
  assign symbol_re_2 = symbol[13:10];
  assign symbol_im_0 = {1'b0, symbol[18:14]};
  assign symbol_im_1 = {1'b0, symbol[23:19]};
  assign symbol_im_2 = symbol[27:24];

  // partial products
  // Names give the coefficient part, then the symbol part (ri is coefficient re times symbol im).
  reg signed [16:0] rr_0;
  reg signed [16:0] rr_1;
  reg signed [15:0] rr_2;
  reg signed [16:0] ii_0;
  reg signed [16:0] ii_1;
  reg signed [15:0] ii_2;
  reg signed [16:0] ri_0;
  reg signed [16:0] ri_1;
  reg signed [15:0] ri_2;
  reg signed [16:0] ir_0;
  reg signed [16:0] ir_1;
  reg signed [15:0] ir_2;
  reg valid_a;
  reg first_a;
  reg last_a;

  // Each stage loads only with a column in it, through its own clock gate, and the valid, first
  // and last flags move on every edge.
  wire stage_a_clk;

  vce_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always @(posedge stage_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_0 <= 17'sd0;
      rr_1 <= 17'sd0;
      rr_2 <= 16'sd0;
      ii_0 <= 17'sd0;
      ii_1 <= 17'sd0;
      ii_2 <= 16'sd0;
      ri_0 <= 17'sd0;
      ri_1 <= 17'sd0;
      ri_2 <= 16'sd0;
      ir_0 <= 17'sd0;
      ir_1 <= 17'sd0;
      ir_2 <= 16'sd0;
    end else begin
      rr_0 <= coefficient_re * symbol_re_0;
      rr_1 <= coefficient_re * symbol_re_1;
      rr_2 <= coefficient_re * symbol_re_2;
      ii_0 <= coefficient_im * symbol_im_0;
      ii_1 <= coefficient_im * symbol_im_1;
      ii_2 <= coefficient_im * symbol_im_2;
      ri_0 <= coefficient_re * symbol_im_0;
      ri_1 <= coefficient_re * symbol_im_1;
      ri_2 <= coefficient_re * symbol_im_2;
      ir_0 <= coefficient_im * symbol_re_0;
      ir_1 <= coefficient_im * symbol_re_1;
      ir_2 <= coefficient_im * symbol_re_2;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      first_a <= 1'b0;
      last_a <= 1'b0;
    end else begin
      valid_a <= column_valid;
      first_a <= column_first;
      last_a <= column_last;
    end
  end

  // products
  function [25:0] combine;
    input [16:0] piece_0;
    input [16:0] piece_1;
    input [15:0] piece_2;
    begin
      combine = {piece_2, 10'd0} + {{4{piece_1[16]}}, piece_1, 5'd0} + {{9{piece_0[16]}}, piece_0};
    end
  endfunction

  wire [25:0] rr_sum;
  wire [25:0] ii_sum;
  wire [25:0] ri_sum;
  wire [25:0] ir_sum;
  reg [25:0] rr_product;
  reg [25:0] ii_product;
  reg [25:0] ri_product;
  reg [25:0] ir_product;
  reg valid_b;
  reg first_b;
  reg last_b;

  assign rr_sum = combine(rr_0, rr_1, rr_2);
  assign ii_sum = combine(ii_0, ii_1, ii_2);
  assign ri_sum = combine(ri_0, ri_1, ri_2);
  assign ir_sum = combine(ir_0, ir_1, ir_2);

  wire stage_b_clk;

  vce_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (valid_a),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always @(posedge stage_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_product <= 26'd0;
      ii_product <= 26'd0;
      ri_product <= 26'd0;
      ir_product <= 26'd0;
    end else begin
      rr_product <= rr_sum;
      ii_product <= ii_sum;
      ri_product <= ri_sum;
      ir_product <= ir_sum;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      first_b <= 1'b0;
      last_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
      first_b <= first_a;
      last_b <= last_a;
    end
  end

  // complex sum
  reg [26:0] term_re;
  reg [26:0] term_im;
  reg valid_c;
  reg first_c;
  reg last_c;

  wire stage_c_clk;

  vce_clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (valid_b),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clk)
  );

  always @(posedge stage_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re <= 27'd0;
      term_im <= 27'd0;
    end else begin
      term_re <= {rr_product[25], rr_product} - {ii_product[25], ii_product};
      term_im <= {ri_product[25], ri_product} + {ir_product[25], ir_product};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      first_c <= 1'b0;
      last_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
      first_c <= first_b;
      last_c <= last_b;
    end
  end

  // accumulator
  wire accumulate_clk;
  reg [29:0] sum_re;
  reg [29:0] sum_im;
  reg sum_done;

  vce_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_c),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= 30'd0;
      sum_im <= 30'd0;
    end else if (first_c) begin
      sum_re <= {{3{term_re[26]}}, term_re};
      sum_im <= {{3{term_im[26]}}, term_im};
    end else begin
      sum_re <= sum_re + {{3{term_re[26]}}, term_re};
      sum_im <= sum_im + {{3{term_im[26]}}, term_im};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= valid_c && last_c;
    end
  end

  // round and saturate
  // Adding 512 and shifting by 10 is the same as adding bit 9 to bits 29 to 10.
  function [15:0] round;
    input [20:0] sum;
    reg [19:0] rounded;
    begin
      rounded = sum[20:1] + {19'd0, sum[0]};
      if (rounded[19] && !(&rounded[18:15])) begin
        round = 16'h8000;
      end else if (!rounded[19] && (|rounded[18:15])) begin
        round = 16'h7fff;
      end else begin
        round = rounded[15:0];
      end
    end
  endfunction

  wire [15:0] rounded_re;
  wire [15:0] rounded_im;
  wire result_clk;

  assign rounded_re = round(sum_re[29:9]);
  assign rounded_im = round(sum_im[29:9]);

  vce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 32'd0;
    end else begin
      result <= {rounded_im, rounded_re};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_done;
    end
  end

endmodule
