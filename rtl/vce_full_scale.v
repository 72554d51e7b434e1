// Full-scale flags of the precoded output. A line's bit is set at the edge
// after a given tone has its real or imaginary part at -32768 or +32767, and
// a FULL_SCALE write clears the bits named in its data. The AXI side shows the
// write while it is performed, for the two clk cycles before cycle R, and the
// clear acts in cycle R, the first cycle after that, as a FLAGS clear does. A
// set in the same cycle wins over the clear.
module vce_full_scale (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         tone_out_valid,
  input  wire [255:0] tone_out_data,

  input  wire         clear_write,
  input  wire [7:0]   clear_mask,

  output reg  [7:0]   full_scale
);

  // detectors, one per line
  reg [7:0] line_full_scale;

  integer line;

  always @(*) begin
    for (line = 0; line < 8; line = line + 1) begin
      line_full_scale[line] = (tone_out_data[32 * line +: 16] == 16'h7FFF)
        | (tone_out_data[32 * line +: 16] == 16'h8000)
        | (tone_out_data[32 * line + 16 +: 16] == 16'h7FFF)
        | (tone_out_data[32 * line + 16 +: 16] == 16'h8000);
    end
  end

  wire [7:0] line_set = line_full_scale & {8{tone_out_valid}};

  // clear in the cycle after the write
  // A write is never performed in two axi_aclk cycles in a row, because its
  // response must be accepted first, so the falling edge marks cycle R.
  reg clear_write_seen;

  wire [7:0] line_clear = clear_mask & {8{clear_write_seen & ~clear_write}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_write_seen <= 1'b0;
      full_scale <= 8'd0;
    end else begin
      clear_write_seen <= clear_write;
      full_scale <= line_set | (full_scale & ~line_clear);
    end
  end

endmodule
