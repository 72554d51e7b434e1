// Housefly-VCE top level: tone broadcast, gather, update queue, registers and BIST
module housefly_vce #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axi_aclk,
  input  wire         axi_aresetn,

  input  wire         tone_in_valid,
  input  wire [223:0] tone_in_data,
  output wire         tone_in_ready,
  output wire         tone_out_valid,
  output wire [255:0] tone_out_data,

  input  wire         upd_valid,
  output wire         upd_ready,
  input  wire [13:0]  upd_addr,
  input  wire [63:0]  upd_data,

  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,

  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [35:0]  scan_out
);

  // resets
  wire core_rst_n;
  wire axi_rst_n;

  vce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  vce_reset_sync u_axi_reset (
    .clk       (axi_aclk),
    .rst_in_n  (axi_aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // One retiming register per partition, placed at its reset pin, so that the
  // long wire from the synchronizer has a whole cycle. All four partitions
  // leave reset together, one cycle after the top's own logic.
  wire [3:0] part_rst_n;

  vce_reset_stage u_reset_part0 (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (part_rst_n[0])
  );

  vce_reset_stage u_reset_part1 (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (part_rst_n[1])
  );

  vce_reset_stage u_reset_part2 (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (part_rst_n[2])
  );

  vce_reset_stage u_reset_part3 (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (part_rst_n[3])
  );

  // register file
  wire        engine_enable;
  wire        update_hold;
  wire [11:0] tone_count;
  wire        command_restart;
  wire        command_bist_start;
  wire        command_flags_clear;
  wire        command_drop_clear;
  wire        command_release_write;
  wire [3:0]  flags_clear_mask;
  wire [11:0] release_write_index;
  wire        release_write_armed;
  wire [2:0]  release_write_strobe;
  wire        full_scale_write;
  wire [7:0]  full_scale_clear_mask;
  wire [7:0]  full_scale;

  wire        bist_busy;
  wire        bist_done;
  wire [17:0] bist_fail;
  wire        queue_empty;
  wire        queue_full;
  wire [8:0]  queue_level;
  wire        release_armed;
  wire [11:0] release_index;
  wire        resync;
  wire        writes_idle;
  wire [2:0]  drop_flags;
  wire        gather_mismatch;
  wire [31:0] drop_count;
  wire [11:0] tone_index;

  vce_axi_regs #(
    .LANES (LANES)
  ) u_regs (
    .axi_aclk              (axi_aclk),
    .axi_rst_n             (axi_rst_n),
    .scan_en               (scan_en),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .engine_enable         (engine_enable),
    .update_hold           (update_hold),
    .tone_count            (tone_count),
    .command_restart       (command_restart),
    .command_bist_start    (command_bist_start),
    .command_flags_clear   (command_flags_clear),
    .command_drop_clear    (command_drop_clear),
    .command_release_write (command_release_write),
    .flags_clear_mask      (flags_clear_mask),
    .release_write_index   (release_write_index),
    .release_write_armed   (release_write_armed),
    .release_write_strobe  (release_write_strobe),
    .full_scale_write      (full_scale_write),
    .full_scale_clear_mask (full_scale_clear_mask),
    .core_ready            (tone_in_ready),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .queue_empty           (queue_empty),
    .queue_full            (queue_full),
    .queue_level           (queue_level),
    .release_armed         (release_armed),
    .release_index         (release_index),
    .resync                (resync),
    .writes_idle           (writes_idle),
    .flags                 ({gather_mismatch, drop_flags}),
    .full_scale            (full_scale),
    .drop_count            (drop_count),
    .tone_index            (tone_index)
  );

  // tone input and broadcast
  wire         bist_start;
  wire         broadcast_valid;
  wire [11:0]  broadcast_index;
  wire [223:0] broadcast_data;

  vce_tone_in #(
    .LANES (LANES)
  ) u_tone_in (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .tone_in_valid         (tone_in_valid),
    .tone_in_data          (tone_in_data),
    .tone_in_ready         (tone_in_ready),
    .broadcast_valid       (broadcast_valid),
    .broadcast_index       (broadcast_index),
    .broadcast_data        (broadcast_data),
    .engine_enable         (engine_enable),
    .tone_count            (tone_count),
    .bist_busy             (bist_busy),
    .command_restart       (command_restart),
    .command_bist_start    (command_bist_start),
    .command_flags_clear   (command_flags_clear),
    .command_drop_clear    (command_drop_clear),
    .command_release_write (command_release_write),
    .flags_clear_mask      (flags_clear_mask[2:0]),
    .release_write_index   (release_write_index),
    .release_write_armed   (release_write_armed),
    .release_write_strobe  (release_write_strobe),
    .bist_start            (bist_start),
    .tone_index            (tone_index),
    .resync                (resync),
    .drop_flags            (drop_flags),
    .drop_count            (drop_count),
    .release_index         (release_index),
    .release_armed         (release_armed)
  );

  // update queue
  wire [3:0]   coef_wr_valid;
  wire [3:0]   coef_wr_ready;
  wire [11:0]  coef_wr_addr;
  wire [63:0]  coef_wr_data;
  wire [1:0]   stage_bist_sel;
  wire [1:0]   stage_bist_en;
  wire [1:0]   stage_bist_men;
  wire [1:0]   stage_bist_wen;
  wire [7:0]   stage_bist_addr;
  wire [63:0]  stage_bist_wdata;
  wire [127:0] stage_rdata;

  vce_update u_update (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_addr         (upd_addr),
    .upd_data         (upd_data),
    .update_hold      (update_hold),
    .release_armed    (release_armed),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .coef_wr_valid    (coef_wr_valid),
    .coef_wr_ready    (coef_wr_ready),
    .coef_wr_addr     (coef_wr_addr),
    .coef_wr_data     (coef_wr_data),
    .writes_idle      (writes_idle),
    .queue_empty      (queue_empty),
    .queue_full       (queue_full),
    .queue_level      (queue_level),
    .stage_bist_sel   (stage_bist_sel),
    .stage_bist_en    (stage_bist_en),
    .stage_bist_men   (stage_bist_men),
    .stage_bist_wen   (stage_bist_wen),
    .stage_bist_addr  (stage_bist_addr),
    .stage_bist_wdata (stage_bist_wdata),
    .stage_rdata      (stage_rdata)
  );

  // memory BIST
  wire        part_mbist_start;
  wire [3:0]  part_mbist_done;
  wire [15:0] part_mbist_fail;

  vce_mbist_ctrl u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (bist_start),
    .busy             (bist_busy),
    .writes_idle      (writes_idle),
    .part_start       (part_mbist_start),
    .part_done        (part_mbist_done),
    .part_fail        (part_mbist_fail),
    .done             (bist_done),
    .fail             (bist_fail),
    .stage_bist_sel   (stage_bist_sel),
    .stage_bist_en    (stage_bist_en),
    .stage_bist_men   (stage_bist_men),
    .stage_bist_wen   (stage_bist_wen),
    .stage_bist_addr  (stage_bist_addr),
    .stage_bist_wdata (stage_bist_wdata),
    .stage_rdata      (stage_rdata)
  );

  // partitions, west to east
  // The partition is hardened once, with its own LANES, and placed four times,
  // so it is instantiated without an override. Its LANES must equal this level's.
  wire [3:0]   part_valid;
  wire [255:0] part_data;

  vce_partition u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .tone_in_valid  (broadcast_valid),
    .tone_in_index  (broadcast_index),
    .tone_in_data   (broadcast_data),
    .tone_out_valid (part_valid[0]),
    .tone_out_data  (part_data[63:0]),
    .coef_wr_valid  (coef_wr_valid[0]),
    .coef_wr_ready  (coef_wr_ready[0]),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .mbist_start    (part_mbist_start),
    .mbist_done     (part_mbist_done[0]),
    .mbist_fail     (part_mbist_fail[3:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  vce_partition u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .tone_in_valid  (broadcast_valid),
    .tone_in_index  (broadcast_index),
    .tone_in_data   (broadcast_data),
    .tone_out_valid (part_valid[1]),
    .tone_out_data  (part_data[127:64]),
    .coef_wr_valid  (coef_wr_valid[1]),
    .coef_wr_ready  (coef_wr_ready[1]),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .mbist_start    (part_mbist_start),
    .mbist_done     (part_mbist_done[1]),
    .mbist_fail     (part_mbist_fail[7:4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  vce_partition u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .tone_in_valid  (broadcast_valid),
    .tone_in_index  (broadcast_index),
    .tone_in_data   (broadcast_data),
    .tone_out_valid (part_valid[2]),
    .tone_out_data  (part_data[191:128]),
    .coef_wr_valid  (coef_wr_valid[2]),
    .coef_wr_ready  (coef_wr_ready[2]),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .mbist_start    (part_mbist_start),
    .mbist_done     (part_mbist_done[2]),
    .mbist_fail     (part_mbist_fail[11:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  vce_partition u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .tone_in_valid  (broadcast_valid),
    .tone_in_index  (broadcast_index),
    .tone_in_data   (broadcast_data),
    .tone_out_valid (part_valid[3]),
    .tone_out_data  (part_data[255:192]),
    .coef_wr_valid  (coef_wr_valid[3]),
    .coef_wr_ready  (coef_wr_ready[3]),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .mbist_start    (part_mbist_start),
    .mbist_done     (part_mbist_done[3]),
    .mbist_fail     (part_mbist_fail[15:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );
  // gather
  vce_gather u_gather (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .part_valid          (part_valid),
    .part_data           (part_data),
    .command_flags_clear (command_flags_clear),
    .mismatch_clear_mask (flags_clear_mask[3]),
    .tone_out_valid      (tone_out_valid),
    .tone_out_data       (tone_out_data),
    .gather_mismatch     (gather_mismatch)
  );

  // full-scale flags beside the output register
  vce_full_scale u_full_scale (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tone_out_valid (tone_out_valid),
    .tone_out_data  (tone_out_data),
    .clear_write    (full_scale_write),
    .clear_mask     (full_scale_clear_mask),
    .full_scale     (full_scale)
  );

  // The top's own chains are stitched after placement, so scan_in[35:32] is
  // not read and scan_out[35:32] stays low in the RTL.
  assign scan_out[35:32] = 4'd0;

endmodule
