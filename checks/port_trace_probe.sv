// Port trace of housefly_vce for check-port-traces
`timescale 1ns/1ps

module port_trace_probe (
  input wire         clk,
  input wire         rst_n,
  input wire         axi_aclk,
  input wire         axi_aresetn,
  input wire         tone_in_valid,
  input wire [223:0] tone_in_data,
  input wire         tone_in_ready,
  input wire         tone_out_valid,
  input wire [255:0] tone_out_data,
  input wire         upd_valid,
  input wire         upd_ready,
  input wire [13:0]  upd_addr,
  input wire [63:0]  upd_data,
  input wire         s_axi_awvalid,
  input wire         s_axi_awready,
  input wire [11:0]  s_axi_awaddr,
  input wire         s_axi_wvalid,
  input wire         s_axi_wready,
  input wire [31:0]  s_axi_wdata,
  input wire [3:0]   s_axi_wstrb,
  input wire         s_axi_bvalid,
  input wire         s_axi_bready,
  input wire [1:0]   s_axi_bresp,
  input wire         s_axi_arvalid,
  input wire         s_axi_arready,
  input wire [11:0]  s_axi_araddr,
  input wire         s_axi_rvalid,
  input wire         s_axi_rready,
  input wire [31:0]  s_axi_rdata,
  input wire [1:0]   s_axi_rresp,
  input wire         scan_en,
  input wire         test_mode,
  input wire [35:0]  scan_in,
  input wire [35:0]  scan_out
);

  integer file;
  string  path;
  longint cycle;

  initial begin
    cycle = 0;
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "port trace: no +port_trace=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port trace: cannot write %s", path);
    $fdisplay(file, "ports clk:1 rst_n:1 axi_aclk:1 axi_aresetn:1 tone_in_valid:1 tone_in_data:224 tone_in_ready:1",
              " tone_out_valid:1 tone_out_data:256 upd_valid:1 upd_ready:1 upd_addr:14 upd_data:64",
              " s_axi_awvalid:1 s_axi_awready:1 s_axi_awaddr:12 s_axi_wvalid:1 s_axi_wready:1 s_axi_wdata:32",
              " s_axi_wstrb:4 s_axi_bvalid:1 s_axi_bready:1 s_axi_bresp:2 s_axi_arvalid:1 s_axi_arready:1",
              " s_axi_araddr:12 s_axi_rvalid:1 s_axi_rready:1 s_axi_rdata:32 s_axi_rresp:2 scan_en:1 test_mode:1",
              " scan_in:36 scan_out:36");
  end

  // The bench counts a cycle at each rising edge of clk.
  always @(posedge clk)
    cycle <= cycle + 1;

  // Sampled by $fstrobe at the end of the falling edge's time step: the bench
  // drives every input there, resets included, and the registers of both
  // clocks change at the rising edge (axi_aclk rises with clk), so each line
  // holds the inputs just driven and the outputs settled on them, the values
  // that stand at the next rising edge.
  always @(negedge clk)
    $fstrobe(file, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b",
             cycle, clk, rst_n, axi_aclk, axi_aresetn, tone_in_valid, tone_in_data, tone_in_ready,
             tone_out_valid, tone_out_data, upd_valid, upd_ready, upd_addr, upd_data,
             s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata,
             s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
             s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp, scan_en, test_mode,
             scan_in, scan_out);

  final
    $fclose(file);

endmodule

bind housefly_vce port_trace_probe u_port_trace (.*);
