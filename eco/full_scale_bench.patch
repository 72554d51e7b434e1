diff --git a/model/vce_model.py b/model/vce_model.py
index 1ac7fff..a5ea247 100755
--- a/model/vce_model.py
+++ b/model/vce_model.py
@@ -233,6 +233,39 @@ class Precoder:
         return pack_output(outputs)
 
 
+# FULL_SCALE register
+
+FULL_SCALE_CODES = (-(1 << (OUTPUT_BITS - 1)), (1 << (OUTPUT_BITS - 1)) - 1)
+
+
+def full_scale_lines(output):
+    """Bit l is set when line l's real or imaginary part is -32,768 or +32,767."""
+    lines = 0
+    for line, (real, imag) in enumerate(unpack_output(output)):
+        if real in FULL_SCALE_CODES or imag in FULL_SCALE_CODES:
+            lines |= 1 << line
+    return lines
+
+
+class FullScale:
+    """FULL_SCALE, one clk cycle per step.
+
+    A clear in cycle R removes the bits set before R, and an output in cycle R
+    is recorded after it. Cycles without tone_out_valid set nothing.
+    """
+
+    def __init__(self):
+        self.value = 0
+
+    def step(self, valid, output=None, clear_mask=0):
+        found = full_scale_lines(output) if valid else 0
+        self.value = (self.value & ~clear_mask & 0xFF) | found
+        return self.value
+
+    def core_reset(self):
+        self.value = 0
+
+
 # Tone acceptance
 
 class ToneAcceptance:
@@ -603,6 +636,39 @@ def test_tone_count(check):
     check.expect("bist", acceptance.accept(108), (2, IDLE_DROP))
 
 
+def test_full_scale(check):
+    def line_output(line, real, imag):
+        outputs = [(0, 0)] * LINES
+        outputs[line] = (real, imag)
+        return pack_output(outputs)
+
+    for line in range(LINES):
+        for value in (32767, -32768):
+            check.expect(f"line {line} real {value}", full_scale_lines(line_output(line, value, 0)), 1 << line)
+            check.expect(f"line {line} imag {value}", full_scale_lines(line_output(line, 0, value)), 1 << line)
+        for value in (32766, -32767):
+            check.expect(f"line {line} real {value}", full_scale_lines(line_output(line, value, 0)), 0)
+            check.expect(f"line {line} imag {value}", full_scale_lines(line_output(line, 0, value)), 0)
+
+    # With bit 3 set, a clear of 0x09 in the cycle of an output on line 0 leaves 0x01,
+    # and the same output a cycle earlier is cleared.
+    register = FullScale()
+    register.step(True, line_output(3, 32767, 0))
+    check.expect("bit 3 set", register.value, 0x08)
+    check.expect("no valid sets nothing", register.step(False, line_output(5, -32768, 0)), 0x08)
+    check.expect("output in cycle R", register.step(True, line_output(0, 0, 32767), 0x09), 0x01)
+    register.step(False, None, 0xFF)
+    register.step(True, line_output(3, 32767, 0))
+    register.step(True, line_output(0, -32768, 0))
+    check.expect("output before R", register.step(False, None, 0x09), 0x00)
+    register.step(True, line_output(7, 0, -32768))
+    register.core_reset()
+    check.expect("core reset", register.value, 0)
+
+    # The extremes case's saturating tones reach the register through the output.
+    check.expect("saturated output y0", full_scale_lines(pack_output([(32767, -32768)] + [(1, 2)] * 7)), 0x01)
+
+
 def self_test():
     check = Checker()
     test_layouts(check)
@@ -612,6 +678,7 @@ def self_test():
     test_rounding(check)
     test_resync(check)
     test_tone_count(check)
+    test_full_scale(check)
     print(f"self-test: {check.checks} checks, {check.failures} failed")
     return 1 if check.failures else 0
 
diff --git a/tb/bench.mk b/tb/bench.mk
index f5bd34e..8f916b2 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,13 +1,18 @@
 # Testbench runs on the RTL. The simulator commands come from tools/tools.mk.
 
-BENCH_DIR := $(BUILD)/tb
+BENCH_DIR = $(BUILD)/$(if $(filter design.json,$(BENCH_DESIGN)),tb,tb_$(subst /,_,$(basename $(BENCH_DESIGN))))
 BENCH_TOP := housefly_vce_tb
 BENCH_PERIOD_NS := 9.435
 BENCH_SOURCES := tb/housefly_vce_tb.sv tb/housefly_vce_runs.svh
-BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
+# BENCH_DESIGN names the design file whose RTL and bench are built. The ECO's is
+# eco/design.json, on the sources that make eco-source writes.
+BENCH_DESIGN ?= design.json
+BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
+BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
+BENCH_INC = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["inc"]))')
 # A run is named after its +test value. Its plusargs stand in BENCH_ENTRIES with @ for each space.
-BENCH_ENTRIES = $(shell python3 -c 'import json; print(" ".join(entry.replace(" ", "@") for entry in json.load(open("design.json"))["bench"]["plusargs"]))')
-BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(entry.split()[0].split("=", 1)[1] for entry in json.load(open("design.json"))["bench"]["plusargs"]))')
+BENCH_ENTRIES = $(shell python3 -c 'import json; print(" ".join(entry.replace(" ", "@") for entry in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
+BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(entry.split()[0].split("=", 1)[1] for entry in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
 
 # Our own models of the macros, which sign-off takes as the [[macro]] models too,
 # and the kit's model of the clock gate cell
@@ -30,12 +35,12 @@ define bench_verdict
 	test $$failed -eq 0
 endef
 
-$(BENCH_DIR)/files.f: design.json tb/bench.mk
+$(BENCH_DIR)/files.f: $(BENCH_DESIGN) tb/bench.mk
 	mkdir -p $(BENCH_DIR)
 	{ printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS); \
 	  printf -- '-v %s\n' $(BENCH_LIBRARIES); \
-	  echo '+incdir+tb'; \
-	  echo 'tb/housefly_vce_tb.sv'; } > $@
+	  printf '+incdir+%s\n' $(BENCH_INC); \
+	  printf '%s\n' $(BENCH_FILES); } > $@
 
 $(BENCH_DIR)/files_one_lane.f: $(BENCH_DIR)/files.f
 	{ echo '+define+ONE_LANE'; cat $<; } > $@
@@ -66,7 +71,8 @@ bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
 	done
 	$(call bench_verdict,$(addprefix $(BENCH_DIR)/verilator_,$(addsuffix .log,$(BENCH_RUNS))))
 
-# The design built with one lane, outside the sign-off runs
+# The design built with one lane, outside the sign-off runs. For the ECO:
+# make eco-source bench-one-lane BENCH_DESIGN=eco/design.json
 bench-one-lane: $(BENCH_DIR)/files_one_lane.f
 	$(call SIM_RUN,$<,$(BENCH_TOP),$(BENCH_DIR)/sim_cache_one_lane,+test=one_lane +period_ns=$(BENCH_PERIOD_NS)) > $(BENCH_DIR)/one_lane.log 2>&1 || true
 	$(call bench_verdict,$(BENCH_DIR)/one_lane.log)
diff --git a/tb/housefly_vce_runs.svh b/tb/housefly_vce_runs.svh
index 2d95f01..caa37b7 100644
--- a/tb/housefly_vce_runs.svh
+++ b/tb/housefly_vce_runs.svh
@@ -23,6 +23,17 @@
   task automatic run_one_lane();
     run_model_case("one_lane");
     check_counters("after the one-lane case");
+
+    // Full-scale outputs of both lanes of each partition
+    load_full_scale_rows();
+    clear_full_scale(8'hff);
+    for (int line = 0; line < 8; line++) begin
+      full_scale_output(line, line % 2 == 0, 32767, 8'(1 << line));
+      full_scale_output(line, line % 2 == 1, 32766, 8'(1 << line));
+      clear_full_scale(8'hff);
+    end
+    set_full_scale(8'h3c);
+    expect_full_scale(8'h3c, "at the end of the one-lane run");
   endtask
 
   // Dropped tones, enable in mid-symbol and realignment by RESTART
@@ -146,6 +157,7 @@
     expect_register(REG_STATUS, 32'h0000_0110, 32'h01ff_01ff, "STATUS in core reset");
     expect_register(REG_UPD_RELEASE, 32'h0, 32'hffff_ffff, "UPD_RELEASE in core reset");
     expect_register(REG_TONE_INDEX, 32'h0, 32'hffff_ffff, "TONE_INDEX in core reset");
+    expect_full_scale(8'h00, "in core reset");
     write_register(REG_UPD_RELEASE, RELEASE_ARMED | 32'd9);
     expect_register(REG_CTRL, CTRL_ENABLE | CTRL_HOLD, 32'hffff_ffff, "CTRL in core reset");
     core_release_request = 1'b1;
@@ -211,6 +223,7 @@
     expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, "FLAGS after a test-mode reset");
     expect_register(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, "DROP_COUNT after a test-mode reset");
     expect_register(REG_TONE_INDEX, 32'h0, 32'hffff_ffff, "TONE_INDEX after a test-mode reset");
+    expect_full_scale(8'h00, "after a test-mode reset");
 
     // The same in the cycle after a tone dropped while disabled
     set_ctrl(32'h0);
@@ -234,6 +247,7 @@
       reset_as_port_turns_ready(partition);
     end
     check_counters("at the end");
+    full_scale_core_reset();
   endtask
 
   // A core reset with a word and a tone in its first cycles
@@ -500,6 +514,7 @@
     first_axi_edge("the FLAGS write and read", aw_cycle, w_cycle, ar_cycle);
     expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, "FLAGS after the clear in the first AXI cycle");
     check_counters("after the second AXI reset");
+    full_scale_axi_reset();
   endtask
 
   // AWREADY, WREADY and ARREADY rise at the third rising axi_aclk edge after axi_aresetn rises,
@@ -586,6 +601,7 @@
   // BIST started under traffic
   task automatic run_bist();
     logic [31:0] status;
+    logic [31:0] data;
     longint accepted_before;
 
     start_engine(64);
@@ -606,10 +622,12 @@
     if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0)
       fail($sformatf("STATUS during BIST: %h", status));
     control_write(REG_COMMAND, COMMAND_BIST_START, ACTION_COMMAND);
+    check_full_scale("during BIST", data);
 
     // The words still waiting are taken one edge after BIST_DONE, so the second read comes no
     // later than the cycle in which it is set.
     finish_bist(18'h0, 4);
+    check_full_scale("after BIST", data);
 
     // Zero coefficients until new ones are written
     wait_cycles(20);
@@ -620,6 +638,7 @@
     push_tones(70, min_spacing);
     wait_tones_idle();
     check_counters("at the end");
+    full_scale_bist();
   endtask
 
   // Fail bits that March C- must give in BIST run number run for the faults of tests/cases/NAME.txt
@@ -1076,7 +1095,7 @@
 
     // Tone count outside 32 to the maximum
     refused = '{0, 31, 3073, max_tones + 1};
-    unmapped = '{12'h02C, 12'h030, 12'h100, 12'hFFC};
+    unmapped = '{12'h030, 12'h034, 12'h100, 12'hFFC};
     foreach (refused[position]) begin
       axi_write(REG_TONE_COUNT, refused[position], 4'hf, response);
       if (response !== SLVERR)
@@ -1168,8 +1187,512 @@
     expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
     expect_register(REG_CONFIG, config_value, 32'hffff_ffff, "CONFIG after a write");
 
+    // FULL_SCALE is mapped: reads and writes answer OKAY
+    check_full_scale("FULL_SCALE read", data);
+    axi_write_start(REG_FULL_SCALE, 32'hffff_ffff, 4'hf, 0, 0);
+    write_action = ACTION_FULL_SCALE;
+    axi_write_finish(response);
+    if (response !== OKAY)
+      fail($sformatf("write to FULL_SCALE answered %b, expected OKAY", response));
+    expect_full_scale(8'h00, "FULL_SCALE after clearing every bit");
+
     // Tones still run on the kept count
     push_tones(70, min_spacing);
     wait_tones_idle();
     check_counters("at the end");
+    full_scale_rules();
+  endtask
+
+  // Full-scale outputs
+  // Line l's row holds 1024 times row l of the 8x8 Hadamard matrix, with exponent 0 and zero
+  // deltas, so every tone of group 0 gives y = H·x exactly. The tone a·H(l) with e added in
+  // column 0 then gives 8a + e on line l and e, from 0 to 7, on every other line.
+  function automatic int hadamard(int line, int column);
+    return $countones(line & column) % 2 == 0 ? 1 : -1;
+  endfunction
+
+  task automatic load_full_scale_rows();
+    logic [63:0] word;
+    set_tone_count(32);
+    for (int partition = 0; partition < 4; partition++) begin
+      for (int column = 0; column < 8; column++) begin
+        word = '0;
+        for (int lane = 0; lane < 2; lane++)
+          word[32*lane +: 28] = pack_coefficient(0, 1024 * hadamard(2 * partition + lane, column), 0);
+        push_update(base_address(partition, column), word, 0);
+      end
+      for (int index = 0; index < GROUP; index++)
+        push_update(delta_address(partition, index), 64'h0, 0);
+    end
+    wait_writes_idle();
+    restart();
+    set_ctrl(CTRL_ENABLE);
+  endtask
+
+  // Tone whose real or imaginary output on line is value, saturated to 16 bits
+  function automatic logic [223:0] full_scale_tone(int line, bit imaginary, int value);
+    logic [223:0] tone;
+    int scale;
+    int rest;
+    int symbol;
+    scale = value >= 0 ? value / 8 : -((7 - value) / 8);
+    rest = value - 8 * scale;
+    tone = '0;
+    for (int column = 0; column < 8; column++) begin
+      symbol = scale * hadamard(line, column) + (column == 0 ? rest : 0);
+      if (symbol < -8192 || symbol > 8191)
+        fail($sformatf("bench: no tone gives %0d on line %0d", value, line));
+      tone[28*column + (imaginary ? 14 : 0) +: 14] = 14'(symbol);
+    end
+    return tone;
+  endfunction
+
+  task automatic full_scale_output(input int line, input bit imaginary, input int value, input logic [7:0] wanted);
+    push_tone(full_scale_tone(line, imaginary, value), min_spacing, 0);
+    wait_tones_idle();
+    expect_full_scale(wanted, $sformatf("after %0d on the %s part of line %0d", value, imaginary ? "imaginary" : "real", line));
+  endtask
+
+  task automatic set_full_scale(input logic [7:0] lines);
+    for (int line = 0; line < 8; line++)
+      if (lines[line])
+        push_tone(full_scale_tone(line, line % 2 == 1, 32767), min_spacing, 0);
+    wait_tones_idle();
+  endtask
+
+  task automatic write_full_scale(input logic [31:0] data, input logic [3:0] strobe);
+    logic [1:0] response;
+    axi_write_start(REG_FULL_SCALE, data, strobe, 0, 0);
+    write_action = ACTION_FULL_SCALE;
+    axi_write_finish(response);
+    if (response !== OKAY)
+      fail($sformatf("FULL_SCALE write of %h with strobe %b answered %b", data, strobe, response));
+  endtask
+
+  // A clear of bits 0 and 3 whose cycle R is offset cycles after a full-scale output on line 0
+  // The write is issued in a cycle that starts with an axi_aclk edge, so its cycle R is 4 cycles
+  // later, and the tone is scheduled latency_expected cycles ahead of its output.
+  task automatic clear_next_to_output(input int offset);
+    logic [1:0] response;
+    longint issue;
+    longint clear_cycle;
+    longint tone_cycle;
+
+    set_full_scale(8'h08);
+    expect_full_scale(8'h08, "with bit 3 set");
+    while (axi_aclk !== 1'b1 || write_busy || read_busy)
+      @(posedge clk);
+    issue = cycle + 40;
+    clear_cycle = issue + 4;
+    tone_cycle = clear_cycle - longint'(offset) - latency_expected;
+    push_tone(full_scale_tone(0, 1'b0, 32767), 0, tone_cycle);
+    wait_until_cycle(issue);
+    axi_write_start(REG_FULL_SCALE, 32'h0000_0009, 4'h1, 0, 0);
+    write_action = ACTION_FULL_SCALE;
+    axi_write_finish(response);
+    if (response !== OKAY)
+      fail($sformatf("FULL_SCALE clear answered %b", response));
+    if (bvalid_cycle != clear_cycle)
+      fail($sformatf("bench: the FULL_SCALE clear has cycle R %0d, not %0d", bvalid_cycle, clear_cycle));
+    wait_tones_idle();
+    if (last_tone_cycle != tone_cycle)
+      fail($sformatf("bench: the full-scale tone was taken in cycle %0d, not %0d", last_tone_cycle, tone_cycle));
+    note($sformatf("FULL_SCALE clear of 0x09 in cycle R = %0d, full-scale output on line 0 in cycle R %s %0d", clear_cycle,
+                   offset > 0 ? "-" : "+", offset > 0 ? offset : -offset));
+    expect_full_scale(offset > 0 ? 8'h00 : 8'h01, $sformatf("after a clear %0d cycles after the output", offset));
+    clear_full_scale(8'hff);
+  endtask
+
+  // A clear with a read of FULL_SCALE, the read read_wait AXI cycles after the write
+  task automatic clear_with_read(input logic [7:0] mask, input int read_wait, output longint distance);
+    logic [31:0] data;
+    logic [1:0] write_reply;
+    logic [1:0] read_reply;
+    axi_write_start(REG_FULL_SCALE, {24'h0, mask}, 4'h1, 0, 0);
+    write_action = ACTION_FULL_SCALE;
+    axi_read_start(REG_FULL_SCALE, read_wait);
+    axi_write_finish(write_reply);
+    axi_read_finish(data, read_reply);
+    if (write_reply !== OKAY)
+      fail($sformatf("FULL_SCALE clear of %h answered %b", mask, write_reply));
+    distance = ar_cycle - bvalid_cycle;
+    full_scale_read(data, read_reply, $sformatf("FULL_SCALE read taken %0d cycles from the edge where BVALID of its clear rose", distance));
+    note($sformatf("FULL_SCALE read taken %0d cycles from the edge where BVALID of a clear of %h rose returned %h", distance, mask, data));
+  endtask
+
+  // FULL_SCALE set and clear rule, for every line and part
+  task automatic full_scale_rules();
+    logic [1:0] response;
+    logic [31:0] data;
+    longint distance;
+    bit before_seen;
+    bit after_seen;
+
+    load_full_scale_rows();
+    clear_full_scale(8'hff);
+
+    // Each line and part: only -32,768 and +32,767 set the line's bit, reached or saturated
+    for (int line = 0; line < 8; line++)
+      for (int imaginary = 0; imaginary < 2; imaginary++) begin
+        full_scale_output(line, imaginary[0], 32766, 8'h00);
+        full_scale_output(line, imaginary[0], -32767, 8'h00);
+        full_scale_output(line, imaginary[0], 32767, 8'(1 << line));
+        clear_full_scale(8'(1 << line));
+        expect_full_scale(8'h00, "after the clear, with the output still at +32,767");
+        full_scale_output(line, imaginary[0], -32768, 8'(1 << line));
+        clear_full_scale(8'hff);
+        full_scale_output(line, imaginary[0], 65528, 8'(1 << line));
+        clear_full_scale(8'(1 << line));
+        full_scale_output(line, imaginary[0], -65528, 8'(1 << line));
+        clear_full_scale(8'(1 << line));
+        expect_full_scale(8'h00, "after the clear, with the output still at -32,768");
+      end
+    check_counters("after every line and part");
+
+    // Output against a clear of bits 0 and 3: in cycle R or later it stays, before R it goes
+    for (int offset = -1; offset <= 2; offset++)
+      clear_next_to_output(offset);
+
+    // Partial masks, writes without byte 0 and the upper bytes
+    set_full_scale(8'hff);
+    expect_full_scale(8'hff, "with every line set");
+    clear_full_scale(8'h0f);
+    expect_full_scale(8'hf0, "after clearing bits 3 to 0");
+    write_full_scale(32'hffff_ffff, 4'he);
+    expect_full_scale(8'hf0, "after a write without byte 0");
+    write_full_scale(32'hffff_ff00, 4'hf);
+    expect_full_scale(8'hf0, "after a write of ones above byte 0");
+    write_full_scale(32'hffff_ffff, 4'h0);
+    expect_full_scale(8'hf0, "after a write with no strobe");
+    clear_full_scale(8'h30);
+    expect_full_scale(8'hc0, "after clearing bits 5 and 4");
+    clear_full_scale(8'h40);
+    expect_full_scale(8'h80, "after clearing bit 6");
+    write_full_scale(32'h0000_0080, 4'h1);
+    expect_full_scale(8'h00, "after clearing bit 7");
+
+    // A read at the edge where a clear's BVALID rises returns the value before it
+    set_full_scale(8'h0f);
+    before_seen = 1'b0;
+    after_seen = 1'b0;
+    for (int read_wait = 0; read_wait < 4; read_wait++) begin
+      clear_with_read(8'(1 << read_wait), read_wait, distance);
+      if (distance == 0)
+        before_seen = 1'b1;
+      if (distance > 0)
+        after_seen = 1'b1;
+    end
+    if (!before_seen || !after_seen)
+      fail("bench: no FULL_SCALE read met the edge of a clear's BVALID, or none came after it");
+    expect_full_scale(8'h00, "after four clears with reads");
+
+    // Register port: 0x02C is mapped, 0x030 is not
+    axi_read(12'h030, data, response);
+    if (response !== SLVERR || data !== 32'h0)
+      fail($sformatf("read of unmapped 030 gave %h with response %b", data, response));
+    axi_write(12'h030, 32'hffff_ffff, 4'hf, response);
+    if (response !== SLVERR)
+      fail($sformatf("write to unmapped 030 answered %b", response));
+    axi_read(12'h02F, data, response);
+    full_scale_read(data, response, "FULL_SCALE read at offset 0x02F");
+    check_counters("after the FULL_SCALE rules");
+  endtask
+
+  // FULL_SCALE over BIST
+  task automatic full_scale_bist();
+    load_full_scale_rows();
+    clear_full_scale(8'hff);
+
+    // BIST: bits set before it stay and none is set while it runs. The output register still
+    // holds +32,767 on line 4 after its bit is cleared, and the tones during BIST are dropped.
+    set_full_scale(8'h81);
+    set_full_scale(8'h10);
+    clear_full_scale(8'h10);
+    expect_full_scale(8'h81, "before BIST");
+    control_write(REG_COMMAND, COMMAND_BIST_START, ACTION_COMMAND);
+    for (int line = 0; line < 8; line++)
+      push_tone(full_scale_tone(line, 1'b0, -32768), min_spacing, 0);
+    wait_tones_idle();
+    expect_full_scale(8'h81, "during BIST, after full-scale tones");
+    clear_full_scale(8'h01);
+    expect_full_scale(8'h80, "during BIST, after clearing bit 0");
+    finish_bist(18'h0, 4);
+    expect_full_scale(8'h80, "after BIST");
+    wait_cycles(20);
+    set_full_scale(8'hff);
+    expect_full_scale(8'h80, "after tones on the zeroed coefficients");
+    check_counters("after BIST with FULL_SCALE set");
+  endtask
+
+  // FULL_SCALE over a core reset
+  task automatic full_scale_core_reset();
+    logic [1:0] response;
+    longint released;
+    longint first_ready;
+
+    load_full_scale_rows();
+    clear_full_scale(8'hff);
+
+    // Core reset with bits set: in reset FULL_SCALE reads 0 and a write to it is lost
+    set_full_scale(8'h5a);
+    expect_full_scale(8'h5a, "before the core reset");
+    core_assert_request = 1'b1;
+    while (rst_n !== 1'b0)
+      @(posedge clk);
+    wait_cycles(3);
+    expect_full_scale(8'h00, "in core reset");
+    write_full_scale(32'h0000_00ff, 4'hf);
+    expect_full_scale(8'h00, "after a write in core reset");
+
+    // A clear with cycle R two cycles after rst_n rises, then a full-scale tone on line 5 in the
+    // first cycle of tone_in_ready
+    wait_cycles(4);
+    while (axi_aclk !== 1'b1)
+      @(posedge clk);
+    axi_write_start(REG_FULL_SCALE, 32'h0000_00ff, 4'h1, 0, 0);
+    write_action = ACTION_FULL_SCALE;
+    wait_cycles(2);
+    core_release_request = 1'b1;
+    released = cycle;
+    first_ready = released + 3;
+    push_tone(full_scale_tone(5, 1'b1, -32768), 0, first_ready);
+    axi_write_finish(response);
+    if (response !== OKAY)
+      fail($sformatf("FULL_SCALE write just after the core reset answered %b", response));
+    if (bvalid_cycle != released + 2)
+      fail($sformatf("bench: the FULL_SCALE write has cycle R %0d cycles after rst_n rose, not 2", bvalid_cycle - released));
+    wait_tones_idle();
+    if (first_ready_cycle != first_ready)
+      fail($sformatf("bench: the first tone after the core reset was taken %0d cycles after rst_n rose, not 3", first_ready_cycle - released));
+    expect_full_scale(8'h20, "after a full-scale tone in the first cycle of tone_in_ready");
+    check_counters("after the core reset with FULL_SCALE set");
+  endtask
+
+  // FULL_SCALE over an AXI reset
+  task automatic full_scale_axi_reset();
+    logic [1:0] response;
+    logic [31:0] data;
+
+    load_full_scale_rows();
+    clear_full_scale(8'hff);
+
+    // AXI reset alone keeps the bits. A clear and a read in the first AXI cycle after it: the
+    // read still shows the bits and the clear removes bit 2.
+    set_full_scale(8'h24);
+    expect_full_scale(8'h24, "before the AXI reset");
+    axi_assert_request = 1'b1;
+    while (axi_aresetn !== 1'b0)
+      @(posedge clk);
+    wait_cycles(20);
+    axi_release_request = 1'b1;
+    axi_write_start(REG_FULL_SCALE, 32'h0000_0004, 4'h1, 0, 0);
+    write_action = ACTION_FULL_SCALE;
+    axi_read_start(REG_FULL_SCALE, 0);
+    axi_write_finish(response);
+    if (response !== OKAY)
+      fail($sformatf("FULL_SCALE write in the first AXI cycle after the reset answered %b", response));
+    axi_read_finish(data, response);
+    full_scale_read(data, response, "FULL_SCALE read in the first AXI cycle after the reset");
+    if (data !== 32'h24)
+      fail($sformatf("FULL_SCALE read in the first AXI cycle after the reset gave %h, expected 00000024 as before the reset", data));
+    first_axi_edge("the FULL_SCALE write and read", aw_cycle, w_cycle, ar_cycle);
+    expect_full_scale(8'h20, "after the clear in the first AXI cycle");
+
+    // Tones again after the AXI reset cleared CTRL and TONE_COUNT
+    set_tone_count(32);
+    restart();
+    set_ctrl(CTRL_ENABLE);
+    set_full_scale(8'h81);
+    expect_full_scale(8'ha1, "after tones again");
+    check_counters("after the AXI reset with FULL_SCALE set");
+  endtask
+
+  // FULL_SCALE next to BIST_START and core resets across FULL_SCALE writes
+  task automatic run_full_scale_events();
+    full_scale_around_bist(-1, 1);
+    full_scale_around_bist(-8, 0);
+
+    // A short reset whose fall and rise cross every phase of the write, then a long one that
+    // holds the core in reset through the rest of the write
+    load_full_scale_rows();
+    clear_full_scale(8'hff);
+    for (int offset = -6; offset <= 16; offset++) begin
+      reset_across_clear(offset, 4, 1, 3, 2);
+      reset_across_clear(offset, 40, 1, 3, 2);
+    end
+    for (int offset = -4; offset <= 8; offset++)
+      reset_across_clear(offset, 4, 0, 0, 0);
+    check_counters("after the resets across FULL_SCALE writes");
+  endtask
+
+  // Full-scale tones in cycles before and after cycle R of BIST_START
+  // A tone before cycle R is processed, and its output comes while BIST_BUSY is already 1. A tone
+  // in cycle R or later is dropped with IDLE_DROP. The write is issued in a cycle that starts
+  // with an axi_aclk edge, so its cycle R is 4 cycles later.
+  task automatic full_scale_around_bist(input longint early, input longint late);
+    logic [1:0] response;
+    logic [31:0] status;
+    logic [31:0] data;
+    longint issue;
+    longint start_cycle;
+    longint processed_before;
+
+    load_full_scale_rows();
+    clear_full_scale(8'hff);
+    while (axi_aclk !== 1'b1 || write_busy || read_busy)
+      @(posedge clk);
+    issue = cycle + 40;
+    start_cycle = issue + 4;
+    processed_before = processed_count;
+    push_tone(full_scale_tone(1, 1'b0, 32767), 0, start_cycle + early);
+    push_tone(full_scale_tone(6, 1'b1, -32768), 0, start_cycle + late);
+    wait_until_cycle(issue);
+    axi_write_start(REG_COMMAND, COMMAND_BIST_START, 4'hf, 0, 0);
+    write_action = ACTION_COMMAND;
+    axi_write_finish(response);
+    if (response !== OKAY)
+      fail($sformatf("BIST_START answered %b", response));
+    if (bvalid_cycle != start_cycle)
+      fail($sformatf("bench: BIST_START has cycle R %0d, not %0d", bvalid_cycle, start_cycle));
+    wait_until_cycle(start_cycle + late + 1);
+    if (last_tone_cycle != start_cycle + late)
+      fail($sformatf("bench: the tone meant for cycle R %s %0d was taken in cycle %0d", late < 0 ? "-" : "+", late < 0 ? -late : late,
+                     last_tone_cycle));
+    wait_tones_idle();
+    if (processed_count - processed_before != 1 || full_scale_model[1] !== 1'b1)
+      fail($sformatf("bench: the tone in cycle R - %0d gave no full-scale output on line 1", -early));
+
+    read_register(REG_STATUS, status);
+    if (status[STATUS_BIST_BUSY] !== 1'b1)
+      fail($sformatf("STATUS after the outputs of the tones next to BIST_START: %h, expected BIST_BUSY", status));
+    check_full_scale($sformatf("during BIST, tones in cycles R - %0d and R + %0d", -early, late), data);
+    finish_bist(18'h0, 4);
+    check_full_scale("after BIST", data);
+    check_counters($sformatf("after BIST with tones in cycles R - %0d and R + %0d", -early, late));
+    clear_flags(4'hf);
+  endtask
+
+  // A core reset against a FULL_SCALE clear
+  // rst_n falls offset cycles after the cycle in which the write is issued, which starts with an
+  // axi_aclk edge, and stays low for low_cycles. The address waits aw_delay and the data w_delay
+  // axi_aclk cycles before they are offered, and the response is held for b_delay axi_aclk
+  // cycles. With delays of 1, 3 and 2 the address is offered in cycles 2 and 3, the data in 6
+  // and 7, the write is performed in 8 and 9, cycle R is 10 and the response is taken at the end
+  // of cycle 15. The core's own logic follows rst_n two edges later. A read issued with the
+  // write returns the value of cycle R + 1, the first after the clear.
+  task automatic reset_across_clear(input int offset, input int low_cycles, input int aw_delay, input int w_delay, input int b_delay);
+    logic [1:0] response;
+    logic [1:0] read_reply;
+    logic [31:0] data;
+    logic [7:0] mask;
+    longint issue;
+    longint fall;
+    longint rise;
+    int line;
+    string what;
+
+    what = $sformatf("core reset %0d cycles from a FULL_SCALE write with delays %0d, %0d and %0d, low for %0d cycles", offset, aw_delay, w_delay,
+                     b_delay, low_cycles);
+    line = (offset + 8) % 8;
+    mask = 8'(1 << line) | 8'(1 << ((line + 5) % 8));
+    set_full_scale(8'(1 << line) | 8'(1 << ((line + 2) % 8)));
+    if (full_scale_model == 8'h00)
+      fail($sformatf("bench: %s: FULL_SCALE is 0 before the reset", what));
+
+    while (axi_aclk !== 1'b1 || write_busy || read_busy)
+      @(posedge clk);
+    issue = cycle + 8;
+    fall = issue + longint'(offset);
+    rise = fall + longint'(low_cycles);
+    while (cycle <= rise || cycle <= issue) begin
+      if (cycle == issue) begin
+        axi_write_start(REG_FULL_SCALE, {24'h0, mask}, 4'h1, aw_delay, w_delay);
+        write_action = ACTION_FULL_SCALE;
+        write_b_delay = b_delay;
+        axi_read_start(REG_FULL_SCALE, (aw_delay > w_delay ? aw_delay : w_delay) + 2);
+      end
+      if (cycle == fall)
+        core_assert_request = 1'b1;
+      if (cycle == rise)
+        core_release_request = 1'b1;
+      @(posedge clk);
+    end
+    axi_write_finish(response);
+    if (response !== OKAY)
+      fail($sformatf("%s: the write answered %b", what, response));
+    axi_read_finish(data, read_reply);
+    full_scale_read(data, read_reply, $sformatf("%s, read in cycle R + 1", what));
+    if (ar_cycle - 1 != bvalid_cycle + 1)
+      fail($sformatf("bench: %s: the read met cycle %0d, not cycle R + 1 = %0d", what, ar_cycle - 1, bvalid_cycle + 1));
+    if (core_assert_cycle != fall || core_release_cycle != rise)
+      fail($sformatf("bench: %s: rst_n fell in cycle %0d and rose in %0d, not %0d and %0d", what, core_assert_cycle, core_release_cycle, fall,
+                     rise));
+    check_full_scale($sformatf("%s, after the write", what), data);
+
+    // Full-scale outputs after the reset set their bits again
+    while (tone_in_ready !== 1'b1)
+      @(posedge clk);
+    check_full_scale($sformatf("%s, after the reset", what), data);
+    set_full_scale(8'(1 << ((line + 3) % 8)));
+    check_counters($sformatf("after a %s", what));
+  endtask
+
+`ifdef GATHER_FORCE
+  // Gather mismatch forced at the partition pins
+  // Each case holds one partition's tone_out_valid low in the cycle in which all four results of
+  // a full-scale tone are at the pins, or raises one in an idle cycle. The output register then
+  // still holds a full-scale output whose bit has been cleared.
+  task automatic run_gather_mismatch();
+    load_full_scale_rows();
+    clear_full_scale(8'hff);
+    for (int partition = 0; partition < 4; partition++) begin
+      gather_mismatch_case(partition, 1'b0, 2 * partition + 1);
+      gather_mismatch_case(partition, 1'b0, (2 * partition + 4) % 8);
+    end
+    gather_mismatch_case(2, 1'b1, 6);
+    check_counters("at the end of the gather mismatch run");
   endtask
+
+  task automatic gather_mismatch_case(input int partition, input bit raised, input int line);
+    logic [31:0] held;
+    logic [31:0] kept;
+    longint tone_cycle;
+    longint pin_cycle;
+    bit lost;
+    string what;
+
+    what = raised ? $sformatf("partition %0d valid raised in an idle cycle after a full-scale output on line %0d", partition, (line + 2) % 8)
+                  : $sformatf("partition %0d valid held low with a full-scale tone on line %0d", partition, line);
+    set_full_scale(8'(1 << ((line + 1) % 8)));
+    push_tone(full_scale_tone((line + 2) % 8, 1'b0, -32768), min_spacing, 0);
+    wait_tones_idle();
+    clear_full_scale(8'(1 << ((line + 2) % 8)));
+    check_full_scale($sformatf("%s, before the force", what), held);
+
+    tone_cycle = cycle + 20;
+    pin_cycle = raised ? tone_cycle : tone_cycle + latency_expected - 1;
+    if (!raised)
+      push_tone(full_scale_tone(line, 1'b1, 32767), 0, tone_cycle);
+    wait_until_cycle(pin_cycle);
+    @(negedge clk);
+    if (!raised && last_tone_cycle != tone_cycle)
+      fail($sformatf("bench: %s: the tone was taken in cycle %0d, not %0d", what, last_tone_cycle, tone_cycle));
+    if (partition_valid(partition) !== !raised)
+      fail($sformatf("bench: %s: the pin is %b before the force", what, partition_valid(partition)));
+    force_partition_valid(partition, raised);
+    lost = gather_mismatch_model(pin_cycle);
+    @(negedge clk);
+    release_partition_valid(partition);
+    if (lost === raised)
+      fail($sformatf("bench: %s: %s", what, raised ? "an output was due in the cycle after the force" : "no output was due in the cycle after the force"));
+    wait_tones_idle();
+
+    check_full_scale($sformatf("%s, after the force", what), kept);
+    if (kept !== held)
+      fail($sformatf("%s: FULL_SCALE changed from %h to %h", what, held, kept));
+    check_counters($sformatf("after the %s", what));
+    clear_flags(FLAG_GATHER);
+    check_counters($sformatf("after clearing GATHER_MISMATCH of the %s", what));
+    clear_full_scale(8'hff);
+  endtask
+`endif
diff --git a/tb/housefly_vce_tb.sv b/tb/housefly_vce_tb.sv
index fe9fc2c..33494c2 100644
--- a/tb/housefly_vce_tb.sv
+++ b/tb/housefly_vce_tb.sv
@@ -15,6 +15,7 @@ module housefly_vce_tb;
   localparam logic [11:0] REG_DROP_COUNT  = 12'h020;
   localparam logic [11:0] REG_TONE_INDEX  = 12'h024;
   localparam logic [11:0] REG_BIST_FAIL   = 12'h028;
+  localparam logic [11:0] REG_FULL_SCALE  = 12'h02C;
 
   localparam logic [31:0] ID_VALUE = 32'h5643_4501;
   localparam logic [1:0]  OKAY = 2'b00;
@@ -48,6 +49,7 @@ module housefly_vce_tb;
   localparam int ACTION_FLAGS = 4;
   localparam int ACTION_DROP = 5;
   localparam int ACTION_RELEASE = 6;
+  localparam int ACTION_FULL_SCALE = 7;
 
   // BIST length from cycle R of BIST_START
   // The start is registered, the drain runs, the partitions' pin register and the collar's
@@ -60,6 +62,7 @@ module housefly_vce_tb;
   localparam int GROUP = 32;
   localparam int QUEUE_DEPTH = 256;
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
+  localparam int FULL_SCALE_HISTORY = 256;
 
   // Design ports
   logic         clk;
@@ -156,6 +159,40 @@ module housefly_vce_tb;
   wire       core_reset_synchronized = dut.u_core_reset.rst_out_n;
 `endif
 
+`ifdef GATHER_FORCE
+  // Partition valid pins forced for the gather mismatch run, on the RTL only
+  task automatic force_partition_valid(input int partition, input bit value);
+    case ({partition[1:0], value})
+      3'b00_0: force dut.u_part0.tone_out_valid = 1'b0;
+      3'b00_1: force dut.u_part0.tone_out_valid = 1'b1;
+      3'b01_0: force dut.u_part1.tone_out_valid = 1'b0;
+      3'b01_1: force dut.u_part1.tone_out_valid = 1'b1;
+      3'b10_0: force dut.u_part2.tone_out_valid = 1'b0;
+      3'b10_1: force dut.u_part2.tone_out_valid = 1'b1;
+      3'b11_0: force dut.u_part3.tone_out_valid = 1'b0;
+      default: force dut.u_part3.tone_out_valid = 1'b1;
+    endcase
+  endtask
+
+  task automatic release_partition_valid(input int partition);
+    case (partition)
+      0: release dut.u_part0.tone_out_valid;
+      1: release dut.u_part1.tone_out_valid;
+      2: release dut.u_part2.tone_out_valid;
+      default: release dut.u_part3.tone_out_valid;
+    endcase
+  endtask
+
+  function automatic logic partition_valid(int partition);
+    case (partition)
+      0: return dut.u_part0.tone_out_valid;
+      1: return dut.u_part1.tone_out_valid;
+      2: return dut.u_part2.tone_out_valid;
+      default: return dut.u_part3.tone_out_valid;
+    endcase
+  endfunction
+`endif
+
   // Bench types
   // Running values of one partition: 16 coefficients of {exponent, im, re}, lane 1 above lane 0
   typedef logic [447:0] state_t;
@@ -282,6 +319,12 @@ module housefly_vce_tb;
   int                case_expect_line[$];
   logic [255:0]      file_lines[$];
 
+  // FULL_SCALE as the core holds it, by cycle
+  logic [7:0]        full_scale_model;
+  logic [7:0]        full_scale_found;
+  logic [7:0]        full_scale_clear;
+  logic [7:0]        full_scale_history[FULL_SCALE_HISTORY];
+
   // Checks that follow the port levels
   bit                upd_block_expected;
   bit                level_reported[8];
@@ -301,6 +344,7 @@ module housefly_vce_tb;
   longint            bvalid_cycle;
   int                write_aw_delay;
   int                write_w_delay;
+  int                write_b_delay;
   bit                aw_fire;
   bit                w_fire;
   bit                aw_taken;
@@ -674,12 +718,57 @@ module housefly_vce_tb;
     outputs_seen++;
   endfunction
 
+  // Lines whose real or imaginary part is at -32,768 or +32,767
+  function automatic logic [7:0] full_scale_lines(logic [255:0] data);
+    logic [7:0] lines;
+    logic [15:0] part;
+    lines = '0;
+    for (int line = 0; line < 8; line++)
+      for (int half = 0; half < 2; half++) begin
+        part = data[32*line + 16*half +: 16];
+        if (part === 16'h7fff || part === 16'h8000)
+          lines[line] = 1'b1;
+      end
+    return lines;
+  endfunction
+
+  // The register of the next cycle: a clear in cycle R removes what was set before R, and an
+  // output in cycle R is recorded after it. The core reset holds it at 0.
+  function automatic void step_full_scale();
+    bit held;
+    full_scale_history[cycle[7:0]] = full_scale_model;
+    held = (rst_n == 1'b0 && cycle + 1 >= core_assert_cycle + 2) || (rst_n == 1'b1 && cycle + 1 <= core_release_cycle + 2);
+    full_scale_model = held ? 8'h0 : (full_scale_model & ~full_scale_clear) | full_scale_found;
+    full_scale_clear = '0;
+    full_scale_found = '0;
+  endfunction
+
+`ifdef GATHER_FORCE
+  // Partition valids that differ in pin_cycle give no output in the next cycle, so the tone
+  // due then is lost, and they set GATHER_MISMATCH at the edge that ends pin_cycle. The lost
+  // tone's partitions still step their running coefficients, which the bench does not follow.
+  // Every tone of the gather run reads rows with zero deltas, so the state stays the same.
+  function automatic bit gather_mismatch_model(longint pin_cycle);
+    bit lost;
+    lost = 1'b0;
+    for (int item = 0; item < expected.size() && !lost; item++)
+      if (expected[item].cycle + latency_expected == pin_cycle + 1) begin
+        expected.delete(item);
+        lost = 1'b1;
+      end
+    flags_must |= FLAG_GATHER;
+    flags_may |= FLAG_GATHER;
+    return lost;
+  endfunction
+`endif
+
   function automatic void monitor_outputs();
     while (expected.size() > 0 && cycle > expected[0].cycle + latency_expected + 4) begin
       fail($sformatf("no output for tone index %0d accepted in cycle %0d", expected[0].index, expected[0].cycle));
       void'(expected.pop_front());
     end
     if (tone_out_valid === 1'b1) begin
+      full_scale_found |= full_scale_lines(tone_out_data);
       if (expected.size() == 0)
         fail($sformatf("tone_out_valid with no processed tone outstanding, data %h", tone_out_data));
       else
@@ -960,6 +1049,9 @@ module housefly_vce_tb;
       end
       ACTION_DROP:
         drop_count = 0;
+      ACTION_FULL_SCALE:
+        if (write_strobe[0])
+          full_scale_clear = write_data[7:0];
       ACTION_RELEASE: begin
         armed_index = int'(write_data[11:0]);
         if (write_data[31])
@@ -997,6 +1089,8 @@ module housefly_vce_tb;
     s_axi_awvalid = 1'b0;
     s_axi_wvalid = 1'b0;
     s_axi_arvalid = 1'b0;
+    write_b_delay = 0;
+    s_axi_bready = 1'b1;
   endfunction
 
   function automatic void axi_drive();
@@ -1024,6 +1118,13 @@ module housefly_vce_tb;
         apply_write(cycle, s_axi_bresp);
     end
 
+    // Response held back for write_b_delay axi_aclk cycles
+    if (write_busy && s_axi_bvalid === 1'b1 && write_b_delay > 0) begin
+      s_axi_bready = 1'b0;
+      write_b_delay--;
+    end else
+      s_axi_bready = 1'b1;
+
     if (axi_aresetn) begin
       if (write_busy && !aw_taken && !s_axi_awvalid) begin
         if (write_aw_delay > 0)
@@ -1198,6 +1299,7 @@ module housefly_vce_tb;
       end
 `endif
     end
+    step_full_scale();
   endfunction
 
   // Core reset in test mode with both clocks stopped
@@ -1221,6 +1323,7 @@ module housefly_vce_tb;
     #1 test_mode = 1'b0;
     #1;
     reset_core_model(cycle, cycle);
+    full_scale_model = '0;
     test_resets++;
   endtask
 
@@ -1294,6 +1397,7 @@ module housefly_vce_tb;
     bvalid_cycle = NEVER;
     write_aw_delay = aw_delay;
     write_w_delay = w_delay;
+    write_b_delay = 0;
     write_age = 0;
     aw_taken = 1'b0;
     w_taken = 1'b0;
@@ -1357,6 +1461,37 @@ module housefly_vce_tb;
       fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
   endtask
 
+  // FULL_SCALE reads, each against the model's value in the clk cycle that ends at the edge of
+  // its AR handshake
+  function automatic void full_scale_read(logic [31:0] data, logic [1:0] response, string what);
+    logic [7:0] wanted;
+    longint sample;
+    if (ar_cycle == NEVER || cycle - ar_cycle > longint'(FULL_SCALE_HISTORY) - 8) begin
+      fail($sformatf("bench: %s: the FULL_SCALE read has no cycle within the model's history", what));
+      return;
+    end
+    // The low byte of the cycle indexes the history, as an unsigned number
+    sample = ar_cycle - 1;
+    wanted = full_scale_history[sample[7:0]];
+    if (response !== OKAY || data !== {24'h0, wanted})
+      fail($sformatf("%s: FULL_SCALE read in cycle %0d gave %h with response %b, expected %h with OKAY", what, ar_cycle - 1, data,
+                     response, {24'h0, wanted}));
+  endfunction
+
+  task automatic check_full_scale(input string what, output logic [31:0] data);
+    logic [1:0] response;
+    axi_read(REG_FULL_SCALE, data, response);
+    full_scale_read(data, response, what);
+  endtask
+
+  // The same read, also held to a value that the test's outputs must have given
+  task automatic expect_full_scale(input logic [7:0] value, input string what);
+    logic [31:0] data;
+    check_full_scale(what, data);
+    if (data !== {24'h0, value})
+      fail($sformatf("%s: FULL_SCALE reads %h, the test's outputs should give %h", what, data, {24'h0, value}));
+  endtask
+
   // Engine control, applied to the model in the write's cycle R
   task automatic control_write(input logic [11:0] address, input logic [31:0] data, input int action);
     logic [1:0] response;
@@ -1391,6 +1526,10 @@ module housefly_vce_tb;
     control_write(REG_UPD_RELEASE, RELEASE_ARMED | index, ACTION_RELEASE);
   endtask
 
+  task automatic clear_full_scale(input logic [7:0] mask);
+    control_write(REG_FULL_SCALE, {24'h0, mask}, ACTION_FULL_SCALE);
+  endtask
+
   // Stimulus
   task automatic push_tone(input logic [223:0] data, input longint gap, input longint not_before);
     tone_item_t item;
@@ -1500,6 +1639,7 @@ module housefly_vce_tb;
     read_register(REG_STATUS, data);
     if (data[STATUS_RESYNC] !== resync)
       fail($sformatf("%s: STATUS.RESYNC %b, expected %b", what, data[STATUS_RESYNC], resync));
+    check_full_scale(what, data);
   endtask
 
   // Model case files
@@ -1640,6 +1780,7 @@ module housefly_vce_tb;
     expect_register(REG_STATUS, 32'h0000_0111, 32'h01ff_01ff, "STATUS after reset");
     expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, "FLAGS after reset");
     expect_register(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, "DROP_COUNT after reset");
+    expect_register(REG_FULL_SCALE, 32'h0, 32'hffff_ffff, "FULL_SCALE after reset");
   endtask
 
   task automatic finish_run();
@@ -1649,6 +1790,7 @@ module housefly_vce_tb;
     read_register(REG_FLAGS, data);
     if ((4'(data) & FLAG_GATHER) != 4'h0)
       fail("FLAGS.GATHER_MISMATCH is set");
+    check_full_scale("at the end of the run", data);
     if (processed_count == 0)
       fail("no tone was processed in this run");
     if (outputs_seen > 0)
@@ -1676,7 +1818,7 @@ module housefly_vce_tb;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'h0000_0100_0000_01b3);
-    cycle_limit = test_name == "bist" || test_name == "bist_faults" ? 400000 : 150000;
+    cycle_limit = test_name == "bist" || test_name == "bist_faults" || test_name == "full_scale_events" ? 400000 : 150000;
 
     rst_n = 1'b0;
     axi_aresetn = 1'b0;
@@ -1755,6 +1897,11 @@ module housefly_vce_tb;
     last_update_cycle = NEVER;
     case_active = 1'b0;
     case_tone = 0;
+    full_scale_model = '0;
+    full_scale_found = '0;
+    full_scale_clear = '0;
+    for (int position = 0; position < FULL_SCALE_HISTORY; position++)
+      full_scale_history[position] = '0;
     upd_block_expected = 1'b0;
     for (int rule = 0; rule < 8; rule++)
       level_reported[rule] = 1'b0;
@@ -1773,6 +1920,7 @@ module housefly_vce_tb;
     w_taken = 1'b0;
     ar_taken = 1'b0;
     write_response = '0;
+    write_b_delay = 0;
     write_action = ACTION_NONE;
     bvalid_seen = 1'b0;
     bvalid_cycle = NEVER;
@@ -1804,6 +1952,10 @@ module housefly_vce_tb;
       "bist_faults": run_bist_faults();
       "queue": run_queue();
       "registers": run_registers();
+      "full_scale_events": run_full_scale_events();
+`ifdef GATHER_FORCE
+      "gather_mismatch": run_gather_mismatch();
+`endif
       "one_lane": run_one_lane();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff --git a/tb/sram_models.sv b/tb/sram_models.sv
index 13ecea8..3043c55 100644
--- a/tb/sram_models.sv
+++ b/tb/sram_models.sv
@@ -161,6 +161,7 @@ module vce_sram_model #(
   int last_run [MOST_FAULTS];
   int bist_runs;
   logic bist_before;
+  int   edges_seen;
 
   // Synthesized netlists may print an instance as an escaped name or with '/' between levels
   function automatic string plain_path(string path);
@@ -221,6 +222,7 @@ module vce_sram_model #(
     fault_count = 0;
     bist_runs = 0;
     bist_before = 1'b1;
+    edges_seen = 0;
     if ($value$plusargs("sram_faults=%s", list)) begin
       // The path of the macro, one level above this array
       macro_path = plain_path($sformatf("%m"));
@@ -289,9 +291,14 @@ module vce_sram_model #(
 
   // BIST runs, counted at each rise of A_BIST_EN. It starts as if high, so
   // that a netlist whose BIST enable powers up high before reset counts no run.
+  // A netlist from a random state can also toggle the enable in the few edges
+  // before the core reset reaches the partitions, so rises in the first
+  // 16 edges are not counted. A real run starts thousands of edges later.
   always @(posedge port_clk) begin
     bist_before <= bist;
-    if (bist && !bist_before)
+    if (edges_seen < 16)
+      edges_seen <= edges_seen + 1;
+    else if (bist && !bist_before)
       bist_runs <= bist_runs + 1;
   end
 
