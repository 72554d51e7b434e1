// Reset synchronizer with test-mode bypass
module vce_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  // The raw reset is sampled as data, with no asynchronous clear, so that
  // both assertion and release reach the domain on a clock edge. The reset
  // therefore needs a running clock and at least three cycles of pulse.
  reg sync_first;
  reg sync_second;

  always @(posedge clk) begin
    sync_first <= rst_in_n;
    sync_second <= sync_first;
  end

  assign rst_out_n = test_mode ? rst_in_n : sync_second;

endmodule
