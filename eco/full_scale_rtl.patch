diff --git a/rtl/housefly_vce.v b/rtl/housefly_vce.v
index 5660763..737c3b4 100644
--- a/rtl/housefly_vce.v
+++ b/rtl/housefly_vce.v
@@ -108,6 +108,9 @@ module housefly_vce #(
   wire [11:0] release_write_index;
   wire        release_write_armed;
   wire [2:0]  release_write_strobe;
+  wire        full_scale_write;
+  wire [7:0]  full_scale_clear_mask;
+  wire [7:0]  full_scale;
 
   wire        bist_busy;
   wire        bist_done;
@@ -159,6 +162,8 @@ module housefly_vce #(
     .release_write_index   (release_write_index),
     .release_write_armed   (release_write_armed),
     .release_write_strobe  (release_write_strobe),
+    .full_scale_write      (full_scale_write),
+    .full_scale_clear_mask (full_scale_clear_mask),
     .core_ready            (tone_in_ready),
     .bist_busy             (bist_busy),
     .bist_done             (bist_done),
@@ -171,6 +176,7 @@ module housefly_vce #(
     .resync                (resync),
     .writes_idle           (writes_idle),
     .flags                 ({gather_mismatch, drop_flags}),
+    .full_scale            (full_scale),
     .drop_count            (drop_count),
     .tone_index            (tone_index)
   );
@@ -385,6 +391,17 @@ module housefly_vce #(
     .gather_mismatch     (gather_mismatch)
   );
 
+  // full-scale flags beside the output register
+  vce_full_scale u_full_scale (
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .tone_out_valid (tone_out_valid),
+    .tone_out_data  (tone_out_data),
+    .clear_write    (full_scale_write),
+    .clear_mask     (full_scale_clear_mask),
+    .full_scale     (full_scale)
+  );
+
   // The top's own chains are stitched after placement, so scan_in[35:32] is
   // not read and scan_out[35:32] stays low in the RTL.
   assign scan_out[35:32] = 4'd0;
diff --git a/rtl/vce_axi_regs.v b/rtl/vce_axi_regs.v
index d859a5e..7ea07a9 100644
--- a/rtl/vce_axi_regs.v
+++ b/rtl/vce_axi_regs.v
@@ -51,6 +51,8 @@ module vce_axi_regs #(
   output wire [11:0] release_write_index,
   output wire        release_write_armed,
   output wire [2:0]  release_write_strobe,
+  output wire        full_scale_write,
+  output wire [7:0]  full_scale_clear_mask,
 
   input  wire        core_ready,
   input  wire        bist_busy,
@@ -64,6 +66,7 @@ module vce_axi_regs #(
   input  wire        resync,
   input  wire        writes_idle,
   input  wire [3:0]  flags,
+  input  wire [7:0]  full_scale,
   input  wire [31:0] drop_count,
   input  wire [11:0] tone_index
 );
@@ -83,6 +86,7 @@ module vce_axi_regs #(
   localparam [9:0] ADDR_DROP_COUNT  = 10'h008;
   localparam [9:0] ADDR_TONE_INDEX  = 10'h009;
   localparam [9:0] ADDR_BIST_FAIL   = 10'h00A;
+  localparam [9:0] ADDR_FULL_SCALE  = 10'h00B;
 
   localparam [1:0] RESP_OKAY   = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
@@ -166,7 +170,8 @@ module vce_axi_regs #(
       ADDR_FLAGS,
       ADDR_DROP_COUNT,
       ADDR_TONE_INDEX,
-      ADDR_BIST_FAIL: write_mapped = 1'b1;
+      ADDR_BIST_FAIL,
+      ADDR_FULL_SCALE: write_mapped = 1'b1;
       default: write_mapped = 1'b0;
     endcase
   end
@@ -237,6 +242,11 @@ module vce_axi_regs #(
   assign release_write_armed = write_data_top;
   assign release_write_strobe = {write_strobe[3], write_strobe[1], write_strobe[0]};
 
+  // The FULL_SCALE clear is no registered command. The core sees the write
+  // while it is performed and acts in cycle R, with the data still held.
+  assign full_scale_write = write_fire & (write_word == ADDR_FULL_SCALE) & write_strobe[0];
+  assign full_scale_clear_mask = write_data_low[7:0];
+
   // read mux
   wire [31:0] status_value = {7'd0, queue_level, 7'd0, writes_idle, resync, release_armed, queue_full, queue_empty, |bist_fail, bist_done, bist_busy, core_ready};
 
@@ -257,6 +267,7 @@ module vce_axi_regs #(
       ADDR_DROP_COUNT: read_value = drop_count;
       ADDR_TONE_INDEX: read_value = {20'd0, tone_index};
       ADDR_BIST_FAIL: read_value = {14'd0, bist_fail};
+      ADDR_FULL_SCALE: read_value = {24'd0, full_scale};
       default: begin
         read_value = 32'd0;
         read_error = 1'b1;
diff --git a/rtl/vce_full_scale.v b/rtl/vce_full_scale.v
new file mode 100644
index 0000000..026b4e8
--- /dev/null
+++ b/rtl/vce_full_scale.v
@@ -0,0 +1,53 @@
+// Full-scale flags of the precoded output. A line's bit is set at the edge
+// after a given tone has its real or imaginary part at -32768 or +32767, and
+// a FULL_SCALE write clears the bits named in its data. The AXI side shows the
+// write while it is performed, for the two clk cycles before cycle R, and the
+// clear acts in cycle R, the first cycle after that, as a FLAGS clear does. A
+// set in the same cycle wins over the clear.
+module vce_full_scale (
+  input  wire         clk,
+  input  wire         rst_n,
+
+  input  wire         tone_out_valid,
+  input  wire [255:0] tone_out_data,
+
+  input  wire         clear_write,
+  input  wire [7:0]   clear_mask,
+
+  output reg  [7:0]   full_scale
+);
+
+  // detectors, one per line
+  reg [7:0] line_full_scale;
+
+  integer line;
+
+  always @(*) begin
+    for (line = 0; line < 8; line = line + 1) begin
+      line_full_scale[line] = (tone_out_data[32 * line +: 16] == 16'h7FFF)
+        | (tone_out_data[32 * line +: 16] == 16'h8000)
+        | (tone_out_data[32 * line + 16 +: 16] == 16'h7FFF)
+        | (tone_out_data[32 * line + 16 +: 16] == 16'h8000);
+    end
+  end
+
+  wire [7:0] line_set = line_full_scale & {8{tone_out_valid}};
+
+  // clear in the cycle after the write
+  // A write is never performed in two axi_aclk cycles in a row, because its
+  // response must be accepted first, so the falling edge marks cycle R.
+  reg clear_write_seen;
+
+  wire [7:0] line_clear = clear_mask & {8{clear_write_seen & ~clear_write}};
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_write_seen <= 1'b0;
+      full_scale <= 8'd0;
+    end else begin
+      clear_write_seen <= clear_write;
+      full_scale <= line_set | (full_scale & ~line_clear);
+    end
+  end
+
+endmodule
