// Output register at the east edge over the four partition results
module vce_gather (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [3:0]   part_valid,
  input  wire [255:0] part_data,

  input  wire         command_flags_clear,
  input  wire         mismatch_clear_mask,

  output reg          tone_out_valid,
  output reg  [255:0] tone_out_data,
  output reg          gather_mismatch
);

  wire all_valid = &part_valid;
  wire valid_mismatch = (|part_valid) & ~all_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_out_valid <= 1'b0;
    end else begin
      tone_out_valid <= all_valid;
    end
  end

  // output bank, loaded once per tone
  wire output_clk;

  vce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (all_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_out_data <= 256'd0;
    end else begin
      tone_out_data <= part_data;
    end
  end

  // mismatch flag, write one to clear
  reg  flags_clear_seen;
  wire mismatch_clear = command_flags_clear & ~flags_clear_seen & mismatch_clear_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_clear_seen <= 1'b0;
      gather_mismatch <= 1'b0;
    end else begin
      flags_clear_seen <= command_flags_clear;
      gather_mismatch <= valid_mismatch | (gather_mismatch & ~mismatch_clear);
    end
  end

endmodule
