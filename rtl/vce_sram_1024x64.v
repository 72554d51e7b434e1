// Single-port 1024x64 macro with its read register and BIST port
module vce_sram_1024x64 (
  input clk,
  input rst_n,
  input scan_en,
  input men,
  input wen,
  input [9:0] addr,
  input [63:0] wdata,
  output [63:0] rdata,
  input bist_sel,
  input bist_en,
  input bist_men,
  input bist_wen,
  input [9:0] bist_addr,
  input [63:0] bist_wdata
);

  reg bist_sel_q;
  reg [63:0] read_data_q;
  wire [63:0] macro_dout;
  wire macro_men;
  wire macro_bist_men;
  wire macro_bist_en;

  // port select
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
    end
  end

  assign macro_men = men & ~bist_sel_q;
  assign macro_bist_men = bist_men & bist_sel_q;
  assign macro_bist_en = bist_en & bist_sel_q;

  // read register
  // The register loads only at the edge after a read of either port, through a clock gate, so
  // that the macro's long clock-to-output still meets no logic. The macro holds A_DOUT from one
  // read to the next (write-through is never used), so the register holds the same word as if it
  // loaded in every cycle.
  reg read_q;
  wire read_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= (macro_men & ~wen) | (macro_bist_men & ~bist_wen);
    end
  end

  vce_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 64'd0;
    end else begin
      read_data_q <= macro_dout;
    end
  end

  assign rdata = read_data_q;

  // The write and read enables of a port are low while the port is disabled, because the macro
  // draws clock power with a read enable high even when it is disabled. A_BIST_EN can only rise
  // while the select register already holds the functional port off.
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_men & wen),
    .A_REN       (macro_men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_men & bist_wen),
    .A_BIST_REN  (macro_bist_men & ~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // BIST enable guard
  // The macro allows no access in the cycle before or after A_BIST_EN changes. With one cycle
  // of history we fail on an access in the last cycle of the old value, the first cycle of the
  // new value or the cycle after it.
  reg previous_bist_en;
  reg previous_access;
  reg previous_change;
  reg checking;
  wire access;
  wire change;
  wire violation;

  assign access = macro_men | macro_bist_men;
  assign change = macro_bist_en != previous_bist_en;
  assign violation = (change && (access || previous_access)) || (previous_change && access);

  // Checking starts at the first reset. A simulation that starts from random
  // register contents is otherwise judged before the reset has acted.
  initial checking = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_bist_en <= 1'b0;
      previous_access <= 1'b0;
      previous_change <= 1'b0;
      checking <= 1'b1;
    end else begin
      previous_bist_en <= macro_bist_en;
      previous_access <= access;
      previous_change <= change;
      // Only a known violation fails, because the reset itself is unknown for its first
      // two edges in a four-state simulation.
      assert (!checking || violation !== 1'b1)
        else $error("vce_sram_1024x64: access next to an A_BIST_EN change");
    end
  end

endmodule
