// Control outputs of housefly_vce after reset, from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_HALF_PERIOD = 4.7175;
  localparam int RESET_AXI_CYCLES = 4;
  localparam int CHECKED_CYCLES = 64;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  wire tone_in_ready;
  wire tone_out_valid;
  wire [255:0] tone_out_data;
  wire upd_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [35:0] scan_out;

  // Every input but the resets idles at 0 in mission mode.
  housefly_vce dut (
    .clk(clk), .rst_n(rst_n), .axi_aclk(axi_aclk), .axi_aresetn(axi_aresetn),
    .tone_in_valid(1'b0), .tone_in_data(224'd0), .tone_in_ready(tone_in_ready),
    .tone_out_valid(tone_out_valid), .tone_out_data(tone_out_data),
    .upd_valid(1'b0), .upd_ready(upd_ready), .upd_addr(14'd0), .upd_data(64'd0),
    .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready), .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(36'd0), .scan_out(scan_out));

  // Clocks
  // axi_aclk rises on every second rising edge of clk.
  always #CLK_HALF_PERIOD clk = ~clk;

  initial begin
    #CLK_HALF_PERIOD;
    forever begin
      axi_aclk = ~axi_aclk;
      #(2 * CLK_HALF_PERIOD);
    end
  end

  // Control outputs
  localparam int OUTPUTS = 20;
  wire [0:OUTPUTS-1] control = {
    tone_in_ready, tone_out_valid, upd_ready,
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
    dut.u_part0.tone_out_valid, dut.u_part0.coef_wr_ready, dut.u_part0.mbist_done,
    dut.u_part1.tone_out_valid, dut.u_part1.coef_wr_ready, dut.u_part1.mbist_done,
    dut.u_part2.tone_out_valid, dut.u_part2.coef_wr_ready, dut.u_part2.mbist_done,
    dut.u_part3.tone_out_valid, dut.u_part3.coef_wr_ready, dut.u_part3.mbist_done};
  string names [OUTPUTS] = '{
    "tone_in_ready", "tone_out_valid", "upd_ready",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    "u_part0.tone_out_valid", "u_part0.coef_wr_ready", "u_part0.mbist_done",
    "u_part1.tone_out_valid", "u_part1.coef_wr_ready", "u_part1.mbist_done",
    "u_part2.tone_out_valid", "u_part2.coef_wr_ready", "u_part2.mbist_done",
    "u_part3.tone_out_valid", "u_part3.coef_wr_ready", "u_part3.mbist_done"};

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    int failed;
    int unknown_at_start;

    // The flops start unknown, so the registered outputs must be unknown
    // before the reset reaches them. Anything else means the run did not
    // start from X and would prove nothing.
    #1;
    unknown_at_start = 0;
    for (int index = 0; index < OUTPUTS; index++) unknown_at_start += $isunknown(control[index]);
    $display("%0d of %0d control outputs unknown at the start", unknown_at_start, OUTPUTS);
    if (unknown_at_start == 0) $fatal(1, "no control output is unknown at the start");

    // Both resets are held for four AXI cycles, longer than the three-cycle
    // minimum of either domain, and released together between clock edges.
    repeat (RESET_AXI_CYCLES) @(posedge axi_aclk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;

    // Outputs are sampled before every rising edge of clk.
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
    end

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("%s: unknown in %0d of %0d cycles, first %0d cycles after release",
                 names[index], unknown[index], CHECKED_CYCLES, first_unknown[index]);
        failed++;
      end else begin
        $display("%s: known in all %0d cycles, %b at the end", names[index], CHECKED_CYCLES,
                 control[index]);
      end
    end
    $display("%0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed != 0) $error("%0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
