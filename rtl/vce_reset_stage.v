// Reset retiming register at one partition's reset pin, with test-mode bypass
module vce_reset_stage (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  // The synchronized reset crosses the strip to this register in a whole
  // cycle, and the register stands at the partition's pin, so the partition
  // sees a short net. It follows the synchronizer by one cycle at both edges
  // of the reset. In test mode rst_in_n is the port reset, passed straight on.
  reg retimed;

  always @(posedge clk) begin
    retimed <= rst_in_n;
  end

  assign rst_out_n = test_mode ? rst_in_n : retimed;

endmodule
