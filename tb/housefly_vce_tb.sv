// Housefly-VCE self-checking top-level testbench
`timescale 1ns/1ps

module housefly_vce_tb;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONFIG      = 12'h004;
  localparam logic [11:0] REG_CTRL        = 12'h008;
  localparam logic [11:0] REG_COMMAND     = 12'h00C;
  localparam logic [11:0] REG_TONE_COUNT  = 12'h010;
  localparam logic [11:0] REG_UPD_RELEASE = 12'h014;
  localparam logic [11:0] REG_STATUS      = 12'h018;
  localparam logic [11:0] REG_FLAGS       = 12'h01C;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h020;
  localparam logic [11:0] REG_TONE_INDEX  = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h028;
  localparam logic [11:0] REG_FULL_SCALE  = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h5643_4501;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_HOLD = 32'h2;
  localparam logic [31:0] COMMAND_RESTART = 32'h1;
  localparam logic [31:0] COMMAND_BIST_START = 32'h2;
  localparam logic [31:0] RELEASE_ARMED = 32'h8000_0000;

  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_FAIL = 3;
  localparam int STATUS_QUEUE_EMPTY = 4;
  localparam int STATUS_QUEUE_FULL = 5;
  localparam int STATUS_RELEASE_WAIT = 6;
  localparam int STATUS_RESYNC = 7;
  localparam int STATUS_WRITES_IDLE = 8;

  localparam logic [3:0] FLAG_SPACING = 4'h1;
  localparam logic [3:0] FLAG_IDLE = 4'h2;
  localparam logic [3:0] FLAG_RESYNC = 4'h4;
  localparam logic [3:0] FLAG_GATHER = 4'h8;

  localparam int ACTION_NONE = 0;
  localparam int ACTION_CTRL = 1;
  localparam int ACTION_COUNT = 2;
  localparam int ACTION_COMMAND = 3;
  localparam int ACTION_FLAGS = 4;
  localparam int ACTION_DROP = 5;
  localparam int ACTION_RELEASE = 6;
  localparam int ACTION_FULL_SCALE = 7;

  // BIST length from cycle R of BIST_START
  // The start is registered, the drain runs, the partitions' pin register and the collar's
  // launch follow, then the four macros in turn, the collar's done into the pin register and the
  // controller's done. BIST_DONE is set from cycle R + 41,021 and upd_ready rises one edge later.
  localparam longint BIST_DRAIN_CYCLES = 24;
  localparam longint BIST_MACRO_CYCLES = 10248;
  localparam longint BIST_DONE_CYCLES = 1 + BIST_DRAIN_CYCLES + 1 + 1 + 4 * BIST_MACRO_CYCLES + 1 + 1;

  localparam int GROUP = 32;
  localparam int QUEUE_DEPTH = 256;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int FULL_SCALE_HISTORY = 256;

  // Design ports
  logic         clk;
  logic         axi_aclk;
  logic         rst_n;
  logic         axi_aresetn;
  logic         tone_in_valid;
  logic [223:0] tone_in_data;
  wire          tone_in_ready;
  wire          tone_out_valid;
  wire  [255:0] tone_out_data;
  logic         upd_valid;
  wire          upd_ready;
  logic [13:0]  upd_addr;
  logic [63:0]  upd_data;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

  // ONE_LANE is defined only by the one-lane make target, outside the sign-off runs
`ifdef ONE_LANE
  defparam dut.u_part0.LANES = 1;
  defparam dut.u_part1.LANES = 1;
  defparam dut.u_part2.LANES = 1;
  defparam dut.u_part3.LANES = 1;
  housefly_vce #(.LANES(1)) dut (
`else
  housefly_vce dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .tone_in_valid (tone_in_valid),
    .tone_in_data  (tone_in_data),
    .tone_in_ready (tone_in_ready),
    .tone_out_valid(tone_out_valid),
    .tone_out_data (tone_out_data),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_addr      (upd_addr),
    .upd_data      (upd_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Partition pins, watched only in RTL runs
  // The sign-off bench must not reach inside the design, and a netlist has no u_core_reset, so
  // these probes and their checks stand behind PARTITION_PINS, which the sign-off build leaves
  // undefined.
`ifdef PARTITION_PINS
  wire [3:0] partition_reset = {dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n};
  wire [3:0] partition_write_valid = {dut.u_part3.coef_wr_valid, dut.u_part2.coef_wr_valid, dut.u_part1.coef_wr_valid,
                                      dut.u_part0.coef_wr_valid};
  wire [3:0] partition_write_ready = {dut.u_part3.coef_wr_ready, dut.u_part2.coef_wr_ready, dut.u_part1.coef_wr_ready,
                                      dut.u_part0.coef_wr_ready};
  wire       core_reset_synchronized = dut.u_core_reset.rst_out_n;
`endif

`ifdef GATHER_FORCE
  // Partition valid pins forced for the gather mismatch run, on the RTL only
  task automatic force_partition_valid(input int partition, input bit value);
    case ({partition[1:0], value})
      3'b00_0: force dut.u_part0.tone_out_valid = 1'b0;
      3'b00_1: force dut.u_part0.tone_out_valid = 1'b1;
      3'b01_0: force dut.u_part1.tone_out_valid = 1'b0;
      3'b01_1: force dut.u_part1.tone_out_valid = 1'b1;
      3'b10_0: force dut.u_part2.tone_out_valid = 1'b0;
      3'b10_1: force dut.u_part2.tone_out_valid = 1'b1;
      3'b11_0: force dut.u_part3.tone_out_valid = 1'b0;
      default: force dut.u_part3.tone_out_valid = 1'b1;
    endcase
  endtask

  task automatic release_partition_valid(input int partition);
    case (partition)
      0: release dut.u_part0.tone_out_valid;
      1: release dut.u_part1.tone_out_valid;
      2: release dut.u_part2.tone_out_valid;
      default: release dut.u_part3.tone_out_valid;
    endcase
  endtask

  function automatic logic partition_valid(int partition);
    case (partition)
      0: return dut.u_part0.tone_out_valid;
      1: return dut.u_part1.tone_out_valid;
      2: return dut.u_part2.tone_out_valid;
      default: return dut.u_part3.tone_out_valid;
    endcase
  endfunction
`endif

  // Bench types
  // Running values of one partition: 16 coefficients of {exponent, im, re}, lane 1 above lane 0
  typedef logic [447:0] state_t;

  typedef struct packed {
    logic [3:0][63:0] value;
    logic [2:0]       count;
    logic             unknown;
  } options_t;

  typedef struct {
    logic [223:0] data;
    longint       gap;
    longint       not_before;
  } tone_item_t;

  typedef struct {
    logic [13:0] address;
    logic [63:0] data;
    longint      not_before;
  } update_item_t;

  typedef struct {
    longint       cycle;
    int           index;
    logic [223:0] data;
    bit           has_model;
    logic [255:0] model;
  } tone_record_t;

  typedef struct {
    int          word;
    logic [63:0] value;
    longint      accepted;
    bit          drainable;
    bit          exact;
    longint      lo;
    longint      hi;
  } pending_t;

  // Run state
  string             test_name;
  real               period_ns;
  longint            cycle;
  longint            cycle_limit;
  int                errors;
  bit                finished;
  longint unsigned   random_state;
  bit                monitor_on;

  int                lanes;
  int                max_tones;
  longint            latency_expected;
  longint            min_spacing;

  // Pin requests, applied at the next falling clk edge
  bit                core_assert_request;
  bit                core_release_request;
  bit                axi_assert_request;
  bit                axi_release_request;
  longint            core_assert_cycle;
  longint            core_release_cycle;
  bit                core_reset_active;
  int                axi_low_samples;
  int                axi_high_samples;

  // Stimulus queues
  tone_item_t        tone_queue[$];
  update_item_t      update_queue[$];
  longint            last_tone_cycle;
  longint            tones_accepted;
  longint            first_ready_cycle;
  longint            updates_accepted;
  longint            updates_late;
  longint            exact_words;

  // Acceptance model of the tone port
  int                model_index;
  int                working_count;
  int                register_count;
  bit                resync;
  longint            last_processed_cycle;
  bit                enable_model;
  bit                bist_model;
  longint            bist_open_from;
  longint            bist_open_until;
  longint            axi_reset_effect_cycle;
  longint            axi_release_cycle;
  logic [3:0]        flags_must;
  logic [3:0]        flags_may;
  longint            drop_count;
  longint            processed_count;
  bit                hold_model;
  bit                armed_model;
  int                armed_index;

  // Output scoreboard
  tone_record_t      expected[$];
  state_t            candidates[4][$];
  bit                state_valid[4];
  longint            outputs_seen;
  longint            valid_outputs;
  bit                zero_outputs;
  longint            window_reads;
  longint            first_output_cycle;
  longint            last_output_cycle;
  int                latency_max;

  // Coefficient memory mirror, indexed by the update address
  logic [63:0]       memory_value[16384];
  bit                memory_known[16384];
  pending_t          pending[$];
  longint            last_landing;
  bit                exact_allowed;
  longint            last_update_cycle;

  // Model case
  bit                case_active;
  int                case_tone;
  logic [255:0]      case_config[$];
  logic [255:0]      case_updates[$];
  logic [255:0]      case_tones[$];
  logic [255:0]      case_gaps[$];
  logic [255:0]      case_expect[$];
  logic [255:0]      case_index[$];
  int                case_expect_line[$];
  logic [255:0]      file_lines[$];

  // FULL_SCALE as the core holds it, by cycle
  logic [7:0]        full_scale_model;
  logic [7:0]        full_scale_found;
  logic [7:0]        full_scale_clear;
  logic [7:0]        full_scale_history[FULL_SCALE_HISTORY];

  // Checks that follow the port levels
  bit                upd_block_expected;
  bit                level_reported[8];
  longint            bist_effect_cycle;
  longint            bist_first_upd_cycle;
  bit                bist_watch;
  longint            test_reset_cycle;
  int                test_resets;

  // AXI engine
  bit                write_busy;
  logic [11:0]       write_address;
  logic [31:0]       write_data;
  logic [3:0]        write_strobe;
  int                write_action;
  bit                bvalid_seen;
  longint            bvalid_cycle;
  int                write_aw_delay;
  int                write_w_delay;
  int                write_b_delay;
  bit                aw_fire;
  bit                w_fire;
  bit                aw_taken;
  bit                w_taken;
  longint            aw_cycle;
  longint            w_cycle;
  logic [1:0]        write_response;
  int                write_age;

  bit                read_busy;
  logic [11:0]       read_address;
  int                read_delay;
  bit                ar_fire;
  bit                ar_taken;
  longint            ar_cycle;
  logic [31:0]       read_data;
  logic [1:0]        read_response;
  longint            read_done_cycle;
  int                read_age;

`ifdef PARTITION_PINS
  // Partition pins since the last core reset release
  logic              core_reset_before;
  longint            write_ready_first[4];
  longint            write_taken_cycle[4];
  logic [3:0]        write_waiting_before;
  logic [3:0]        write_waiting_at_reset;
  bit                offer_in_reset_reported;
`endif

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers
  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % (longint'(high) - longint'(low) + 1));
  endfunction

  function automatic logic [223:0] random_tone();
    logic [63:0] low;
    low = random64();
    return {random64(), random64(), random64(), 32'(low)};
  endfunction

  function automatic logic [27:0] pack_coefficient(int exponent, int re, int im);
    return {4'(exponent), 12'(im), 12'(re)};
  endfunction

  function automatic logic [63:0] random_base();
    logic [63:0] word;
    word = '0;
    for (int lane = 0; lane < 2; lane++)
      word[32*lane +: 28] = pack_coefficient(random_range(0, 3), random_range(-384, 383), random_range(-384, 383));
    return word;
  endfunction

  function automatic logic [63:0] random_delta();
    return random64();
  endfunction

  // Arithmetic
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic logic [27:0] step_coefficient(logic [27:0] coefficient, logic [3:0] delta);
    longint re;
    longint im;
    longint step_re;
    longint step_im;
    logic [11:0] re_bits;
    logic [11:0] im_bits;
    re = longint'($signed(coefficient[11:0]));
    im = longint'($signed(coefficient[23:12]));
    step_re = longint'($signed(delta[1:0])) <<< coefficient[27:24];
    step_im = longint'($signed(delta[3:2])) <<< coefficient[27:24];
    re = saturate(re + step_re, 12);
    im = saturate(im + step_im, 12);
    re_bits = re[11:0];
    im_bits = im[11:0];
    return {coefficient[27:24], im_bits, re_bits};
  endfunction

  function automatic state_t load_bases(state_t state, logic [7:0][63:0] bases);
    state_t result;
    result = state;
    for (int k = 0; k < 8; k++) begin
      result[k*28 +: 28] = bases[k][27:0];
      result[(8 + k)*28 +: 28] = bases[k][59:32];
    end
    return result;
  endfunction

  function automatic state_t add_deltas(state_t state, logic [63:0] deltas);
    state_t result;
    for (int position = 0; position < 16; position++)
      result[position*28 +: 28] = step_coefficient(state[position*28 +: 28], deltas[4*position +: 4]);
    return result;
  endfunction

  function automatic logic [63:0] partition_output(state_t state, logic [223:0] x);
    logic [63:0] result;
    longint sum_re;
    longint sum_im;
    longint c_re;
    longint c_im;
    longint x_re;
    longint x_im;
    logic [15:0] y_re;
    logic [15:0] y_im;
    logic [23:0] coefficient;
    for (int lane = 0; lane < 2; lane++) begin
      sum_re = 0;
      sum_im = 0;
      for (int k = 0; k < 8; k++) begin
        coefficient = state[(8*lane + k)*28 +: 24];
        c_re = longint'($signed(coefficient[11:0]));
        c_im = longint'($signed(coefficient[23:12]));
        x_re = longint'($signed(x[28*k +: 14]));
        x_im = longint'($signed(x[28*k + 14 +: 14]));
        sum_re += c_re * x_re - c_im * x_im;
        sum_im += c_re * x_im + c_im * x_re;
      end
      y_re = 16'(saturate((sum_re + 512) >>> 10, 16));
      y_im = 16'(saturate((sum_im + 512) >>> 10, 16));
      result[32*lane +: 32] = {y_im, y_re};
    end
    return result;
  endfunction

  // Coefficient memory mirror
  // A tone in the cycle of the acceptance or release, or earlier, reads the old
  // word. The word is in its memory at most 40 cycles per queued word later.
  function automatic void make_drainable(int position, longint from_cycle);
    longint landing;
    landing = (from_cycle > last_landing ? from_cycle : last_landing) + 40;
    last_landing = landing;
    pending[position].drainable = 1'b1;
    pending[position].lo = from_cycle + 1;
    pending[position].hi = landing - 1;
  endfunction

  // With two lanes, a word taken while no other word is in flight, with the queue neither held
  // nor armed, meets the tones at a known cycle, give or take the one cycle in which a
  // partition's write port is not ready. A tone up to 4 cycles after the word reads the old
  // value of a delta word or of a base word of column 0, a tone 5 cycles after it either value,
  // and a later tone the new one. Base words of columns 1 to 7 change 2 cycles earlier, because
  // their reads come 2 to 8 cycles after the tone's.
  function automatic void make_exact(int position, longint at_cycle, logic [13:0] address);
    bit late_column;
    late_column = address[11:10] == 2'b11 && address[2:0] != 3'd0;
    pending[position].drainable = 1'b1;
    pending[position].exact = 1'b1;
    pending[position].lo = at_cycle + (late_column ? 3 : 5);
    pending[position].hi = pending[position].lo;
    last_landing = at_cycle + 40;
    exact_words++;
  endfunction

  function automatic void release_queue(longint from_cycle);
    for (int position = 0; position < pending.size(); position++)
      if (!pending[position].drainable)
        make_drainable(position, from_cycle);
  endfunction

  // A word that a core reset may have lost keeps hi at NEVER: idle writes do not tell whether it landed
  function automatic void writes_seen_idle(longint seen_cycle);
    for (int position = 0; position < pending.size(); position++)
      if (pending[position].drainable && !pending[position].exact && pending[position].hi > seen_cycle && pending[position].hi != NEVER)
        pending[position].hi = seen_cycle;
    if (last_landing > seen_cycle)
      last_landing = seen_cycle;
  endfunction

  // Words settled long ago move into the mirror. A later word settles any
  // earlier one of the same address that a core reset left open.
  function automatic void promote_pending();
    pending_t kept[$];
    bit waiting;
    int first;
    first = 0;
    while (first < pending.size() && pending[first].drainable && pending[first].hi == NEVER)
      first++;
    if (first == pending.size() || !pending[first].drainable || pending[first].hi >= cycle - 64)
      return;
    waiting = 1'b0;
    foreach (pending[position]) begin
      if (!waiting && pending[position].drainable && pending[position].hi < cycle - 64) begin
        memory_value[pending[position].word] = pending[position].value;
        memory_known[pending[position].word] = 1'b1;
        for (int item = kept.size() - 1; item >= 0; item--)
          if (kept[item].word == pending[position].word)
            kept.delete(item);
      end else begin
        if (!pending[position].drainable || pending[position].hi != NEVER)
          waiting = 1'b1;
        kept.push_back(pending[position]);
      end
    end
    pending = kept;
  endfunction

  function automatic void zero_memories(longint kept_after);
    pending_t kept[$];
    for (int word = 0; word < 16384; word++) begin
      memory_value[word] = '0;
      memory_known[word] = 1'b1;
    end
    foreach (pending[position])
      if (pending[position].accepted > kept_after)
        kept.push_back(pending[position]);
    pending = kept;
  endfunction

  function automatic options_t word_options(int word, longint at_cycle);
    options_t options;
    options = '0;
    options.count = 3'd1;
    options.value[0] = memory_value[word];
    options.unknown = !memory_known[word];
    foreach (pending[position]) begin
      if (pending[position].word != word || !pending[position].drainable)
        continue;
      if (pending[position].hi < at_cycle) begin
        options.count = 3'd1;
        options.value[0] = pending[position].value;
        options.unknown = 1'b0;
      end else if (pending[position].lo <= at_cycle) begin
        if (options.count == 3'd4)
          fail($sformatf("bench: more than four values possible for word %h", word));
        else begin
          options.value[options.count] = pending[position].value;
          options.count++;
        end
      end
    end
    return options;
  endfunction

  // Scoreboard for one partition of one output
  function automatic void check_partition(int partition, tone_record_t record, logic [63:0] seen);
    options_t delta_options;
    options_t base_options[8];
    bit group_start;
    int combinations;
    int choice;
    int rest;
    logic [7:0][63:0] bases;
    state_t start;
    state_t next;
    state_t found[$];
    state_t sources[$];
    bit duplicate;
    logic [63:0] expected_value;
    state_t expected_state;
    bit have_expected;

    group_start = (record.index % GROUP) == 0;
    delta_options = word_options(int'({partition[1:0], record.index[11:0]}), record.cycle);
    combinations = int'(delta_options.count);
    if (delta_options.unknown)
      fail($sformatf("bench: tone %0d reads delta word %0d of partition %0d, which was never written", record.index, record.index, partition));
    if (group_start) begin
      for (int k = 0; k < 8; k++) begin
        base_options[k] = word_options(int'({partition[1:0], 2'b11, 10'(8*(record.index/GROUP) + k)}), record.cycle);
        if (base_options[k].unknown)
          fail($sformatf("bench: tone %0d reads base word %0d of partition %0d, which was never written", record.index, 8*(record.index/GROUP) + k, partition));
        combinations *= int'(base_options[k].count);
      end
      sources.push_back('0);
    end else begin
      if (!state_valid[partition]) begin
        fail($sformatf("tone %0d was processed in partition %0d with no group start since reset", record.index, partition));
        return;
      end
      sources = candidates[partition];
    end
    if (combinations * sources.size() > 4096) begin
      fail("bench: too many possible coefficient states");
      return;
    end

    have_expected = 1'b0;
    foreach (sources[source]) begin
      for (int combination = 0; combination < combinations; combination++) begin
        rest = combination;
        start = sources[source];
        if (group_start) begin
          for (int k = 0; k < 8; k++) begin
            choice = rest % int'(base_options[k].count);
            rest = rest / int'(base_options[k].count);
            bases[k] = base_options[k].value[choice];
          end
          start = load_bases(start, bases);
        end
        choice = rest % int'(delta_options.count);
        next = add_deltas(start, delta_options.value[choice]);
        if (!have_expected || combination == combinations - 1) begin
          expected_state = next;
          have_expected = 1'b1;
        end
        if (partition_output(next, record.data) == seen) begin
          duplicate = 1'b0;
          foreach (found[item])
            if (found[item] == next)
              duplicate = 1'b1;
          if (!duplicate)
            found.push_back(next);
        end
      end
    end

    if (found.size() == 0) begin
      expected_value = partition_output(expected_state, record.data);
      fail($sformatf("tone index %0d (accepted cycle %0d) partition %0d: expected %h, seen %h%s", record.index, record.cycle, partition,
                     expected_value, seen, combinations > 1 ? " (an update to a word it reads was in its window; the newest words are shown)" : ""));
      found.push_back(expected_state);
    end
    if (combinations > 1)
      window_reads++;
    candidates[partition] = found;
    state_valid[partition] = 1'b1;
  endfunction

  function automatic void check_output(tone_record_t record);
    logic [255:0] seen;
    int latency;
    seen = tone_out_data;
    latency = int'(cycle - record.cycle);
    if (latency > latency_max)
      latency_max = latency;
    if (longint'(latency) != latency_expected)
      fail($sformatf("tone index %0d accepted in cycle %0d came out after %0d cycles, expected %0d", record.index, record.cycle, latency, latency_expected));
    if ($isunknown(seen)) begin
      fail($sformatf("tone index %0d: output holds unknown bits: %h", record.index, seen));
      return;
    end
    if (zero_outputs && seen !== '0)
      fail($sformatf("tone index %0d accepted in cycle %0d gave %h after BIST, expected zero until the coefficients are loaded again",
                     record.index, record.cycle, seen));
    for (int partition = 0; partition < 4; partition++)
      check_partition(partition, record, seen[64*partition +: 64]);
    if (record.has_model && seen != record.model)
      fail($sformatf("tone index %0d: output %h differs from the reference model's %h", record.index, seen, record.model));
    if (outputs_seen == 0)
      first_output_cycle = cycle;
    last_output_cycle = cycle;
    outputs_seen++;
  endfunction

  // Lines whose real or imaginary part is at -32,768 or +32,767
  function automatic logic [7:0] full_scale_lines(logic [255:0] data);
    logic [7:0] lines;
    logic [15:0] part;
    lines = '0;
    for (int line = 0; line < 8; line++)
      for (int half = 0; half < 2; half++) begin
        part = data[32*line + 16*half +: 16];
        if (part === 16'h7fff || part === 16'h8000)
          lines[line] = 1'b1;
      end
    return lines;
  endfunction

  // The register of the next cycle: a clear in cycle R removes what was set before R, and an
  // output in cycle R is recorded after it. The core reset holds it at 0.
  function automatic void step_full_scale();
    bit held;
    full_scale_history[cycle[7:0]] = full_scale_model;
    held = (rst_n == 1'b0 && cycle + 1 >= core_assert_cycle + 2) || (rst_n == 1'b1 && cycle + 1 <= core_release_cycle + 2);
    full_scale_model = held ? 8'h0 : (full_scale_model & ~full_scale_clear) | full_scale_found;
    full_scale_clear = '0;
    full_scale_found = '0;
  endfunction

`ifdef GATHER_FORCE
  // Partition valids that differ in pin_cycle give no output in the next cycle, so the tone
  // due then is lost, and they set GATHER_MISMATCH at the edge that ends pin_cycle. The lost
  // tone's partitions still step their running coefficients, which the bench does not follow.
  // Every tone of the gather run reads rows with zero deltas, so the state stays the same.
  function automatic bit gather_mismatch_model(longint pin_cycle);
    bit lost;
    lost = 1'b0;
    for (int item = 0; item < expected.size() && !lost; item++)
      if (expected[item].cycle + latency_expected == pin_cycle + 1) begin
        expected.delete(item);
        lost = 1'b1;
      end
    flags_must |= FLAG_GATHER;
    flags_may |= FLAG_GATHER;
    return lost;
  endfunction
`endif

  function automatic void monitor_outputs();
    while (expected.size() > 0 && cycle > expected[0].cycle + latency_expected + 4) begin
      fail($sformatf("no output for tone index %0d accepted in cycle %0d", expected[0].index, expected[0].cycle));
      void'(expected.pop_front());
    end
    if (tone_out_valid === 1'b1) begin
      valid_outputs++;
      full_scale_found |= full_scale_lines(tone_out_data);
      if (expected.size() == 0)
        fail($sformatf("tone_out_valid with no processed tone outstanding, data %h", tone_out_data));
      else
        check_output(expected.pop_front());
    end else if (tone_out_valid !== 1'b0)
      fail("tone_out_valid is unknown");
  endfunction

  // Acceptance model
  function automatic void decide(bit enable, bit bist, bit spacing_ok, bit aligned, output bit processed, output logic [3:0] reason);
    processed = enable && !bist && spacing_ok && aligned;
    if (!enable || bist)
      reason = FLAG_IDLE;
    else if (!spacing_ok)
      reason = FLAG_SPACING;
    else if (!aligned)
      reason = FLAG_RESYNC;
    else
      reason = 4'h0;
  endfunction

  function automatic void accept_tone(longint at_cycle, logic [223:0] data);
    int index;
    bit spacing_ok;
    bit aligned;
    bit processed;
    bit processed_other;
    logic [3:0] reason;
    logic [3:0] reason_other;
    logic [3:0] reasons;
    tone_record_t record;
    bit model_processed;
    int model_tone_index;

    tones_accepted++;
    if (core_reset_active)
      return;

    index = model_index;
    // The working count follows TONE_COUNT while the index is 0, so the count
    // in force at a symbol's first tone holds for the whole symbol.
    if (index == 0)
      working_count = register_count;
    spacing_ok = (at_cycle - last_processed_cycle) >= min_spacing;
    aligned = !resync || (index % GROUP) == 0;
    decide(enable_model, bist_model, spacing_ok, aligned, processed, reason);
    reasons = reason;
    if (at_cycle >= bist_open_from && at_cycle <= bist_open_until) begin
      decide(enable_model, !bist_model, spacing_ok, aligned, processed_other, reason_other);
      if (processed_other != processed)
        fail($sformatf("bench: tone index %0d came while BIST was ending, so its outcome is open", index));
      reasons |= reason_other;
    end

    if (processed) begin
      last_processed_cycle = at_cycle;
      if (index % GROUP == 0)
        resync = 1'b0;
      record.cycle = at_cycle;
      record.index = index;
      record.data = data;
      record.has_model = 1'b0;
      record.model = '0;
      processed_count++;
    end else begin
      resync = 1'b1;
      drop_count = drop_count == 64'hffff_ffff ? drop_count : drop_count + 1;
      flags_may |= reasons;
      if (reasons == reason)
        flags_must |= reason;
    end

    if (case_active) begin
      if (case_tone >= case_index.size())
        fail("bench: more tones than the case's index file lists");
      else begin
        model_processed = case_index[case_tone][15];
        model_tone_index = int'(case_index[case_tone][11:0]);
        if (model_processed != processed || model_tone_index != index)
          fail($sformatf("case tone %0d: index %0d %s here, the model's index file says index %0d %s", case_tone, index,
                         processed ? "processed" : "dropped", model_tone_index, model_processed ? "processed" : "dropped"));
        if (processed && model_processed && case_expect_line[case_tone] >= 0) begin
          record.has_model = 1'b1;
          record.model = case_expect[case_expect_line[case_tone]];
        end
      end
      case_tone++;
    end
    if (processed)
      expected.push_back(record);

    if (armed_model && index == armed_index) begin
      armed_model = 1'b0;
      if (!hold_model)
        release_queue(at_cycle);
    end

    if (index >= working_count - 1) begin
      model_index = 0;
      working_count = register_count;
    end else
      model_index = index + 1;
  endfunction

  function automatic void accept_update(longint at_cycle, logic [13:0] address, logic [63:0] data);
    pending_t entry;
    updates_accepted++;
    if (core_reset_active)
      return;
    entry.word = int'(address);
    entry.value = data;
    entry.accepted = at_cycle;
    entry.drainable = 1'b0;
    entry.exact = 1'b0;
    entry.lo = NEVER;
    entry.hi = NEVER;
    pending.push_back(entry);
    last_update_cycle = at_cycle;
    if (!hold_model && !armed_model) begin
      if (lanes == 2 && !bist_model && exact_allowed && last_landing <= at_cycle)
        make_exact(pending.size() - 1, at_cycle, address);
      else
        make_drainable(pending.size() - 1, at_cycle);
    end
  endfunction

  function automatic void reset_core_model(longint at_cycle, longint outputs_until);
    pending_t kept[$];
    model_index = 0;
    resync = 1'b0;
    last_processed_cycle = -1000;
    flags_must = '0;
    flags_may = '0;
    drop_count = 0;
    armed_model = 1'b0;
    bist_model = 1'b0;
    bist_watch = 1'b0;
    bist_open_until = -1;
    foreach (pending[position]) begin
      if (!pending[position].drainable)
        continue;
      if (pending[position].hi >= at_cycle)
        pending[position].hi = NEVER;
      kept.push_back(pending[position]);
    end
    pending = kept;
    while (expected.size() > 0 && expected[expected.size() - 1].cycle + latency_expected > outputs_until)
      void'(expected.pop_back());
  endfunction

  // Port drivers
  function automatic void drive_tones();
    tone_item_t item;
    if (tone_queue.size() > 0 && cycle >= tone_queue[0].not_before && cycle - last_tone_cycle >= tone_queue[0].gap) begin
      item = tone_queue[0];
      tone_in_valid = 1'b1;
      tone_in_data = item.data;
      if (tone_in_ready === 1'b1) begin
        if (first_ready_cycle == NEVER)
          first_ready_cycle = cycle;
        void'(tone_queue.pop_front());
        last_tone_cycle = cycle;
        accept_tone(cycle, item.data);
      end
    end else begin
      tone_in_valid = 1'b0;
      tone_in_data = random_tone();
    end
  endfunction

  function automatic void drive_updates();
    update_item_t item;
    if (update_queue.size() > 0 && cycle >= update_queue[0].not_before) begin
      item = update_queue[0];
      upd_valid = 1'b1;
      upd_addr = item.address;
      upd_data = item.data;
      if (upd_ready === 1'b1) begin
        void'(update_queue.pop_front());
        if (item.not_before > 0 && cycle != item.not_before)
          updates_late++;
        accept_update(cycle, item.address, item.data);
      end
    end else begin
      upd_valid = 1'b0;
      upd_addr = random64()[13:0];
      upd_data = random64();
    end
  endfunction

  // Reset levels and port rules, each reported once until it holds again
  function automatic void level_rule(logic [2:0] rule, bit broken, string message);
    if (broken && !level_reported[rule])
      fail(message);
    level_reported[rule] = broken;
  endfunction

  function automatic void check_levels();
    bit core_held;
    bit core_running;
    if (!monitor_on)
      return;
    core_held = (rst_n == 1'b0 && cycle >= core_assert_cycle + 2) || (rst_n == 1'b1 && cycle <= core_release_cycle + 2);
    core_running = rst_n == 1'b1 && cycle >= core_release_cycle + 3;
    level_rule(3'd0, core_held && tone_in_ready !== 1'b0, "tone_in_ready is not low in core reset");
    level_rule(3'd1, core_held && upd_ready !== 1'b0, "upd_ready is not low in core reset");
    level_rule(3'd2, core_held && tone_out_valid !== 1'b0, "tone_out_valid is not low in core reset");
    level_rule(3'd3, core_running && tone_in_ready !== 1'b1, "tone_in_ready is not high out of core reset");
    level_rule(3'd4, core_running && $isunknown(upd_ready), "upd_ready is unknown");
    level_rule(3'd5, upd_block_expected && upd_ready !== 1'b0, "upd_ready is high with the queue full");
    if (bist_watch && cycle > bist_effect_cycle && upd_ready !== 1'b0 && bist_first_upd_cycle == NEVER)
      bist_first_upd_cycle = cycle;
  endfunction

`ifdef PARTITION_PINS
  // The four partition reset pins must agree in every cycle, and with test_mode low they must
  // equal the core reset synchronizer's output of the cycle before, because each pin is driven
  // by its own retiming register.
  function automatic void watch_partition_pins();
    if (monitor_on)
      level_rule(3'd7, $isunknown(partition_reset) || partition_reset !== {4{partition_reset[0]}} ||
                       (test_mode === 1'b0 && partition_reset !== {4{core_reset_before}}),
                 $sformatf("partition rst_n pins %b (3 to 0), the core reset synchronizer gave %b in the cycle before",
                           partition_reset, core_reset_before));

    // No write port is offered a word while the top's own core logic is in reset
    if (monitor_on && core_reset_synchronized === 1'b0 && partition_write_valid !== 4'h0 && !offer_in_reset_reported) begin
      fail($sformatf("coef_wr_valid pins %b (3 to 0) while the top's core logic is in reset", partition_write_valid));
      offer_in_reset_reported = 1'b1;
    end

    // Words offered and not taken in the last cycle before the top's own reset
    if (core_reset_synchronized === 1'b0 && core_reset_before === 1'b1)
      write_waiting_at_reset = write_waiting_before;
    write_waiting_before = partition_write_valid & ~partition_write_ready;
    core_reset_before = core_reset_synchronized;

    for (int partition = 0; partition < 4; partition++) begin
      if (partition_write_ready[partition] === 1'b1 && write_ready_first[partition] == NEVER)
        write_ready_first[partition] = cycle;
      if (partition_write_valid[partition] === 1'b1 && partition_write_ready[partition] === 1'b1)
        write_taken_cycle[partition] = cycle;
    end
  endfunction
`endif

  // Register writes as the core sees them
  function automatic void apply_write(longint at_cycle, logic [1:0] response);
    case (write_action)
      ACTION_CTRL: begin
        enable_model = write_data[0];
        if (write_data[1])
          hold_model = 1'b1;
        else if (hold_model) begin
          hold_model = 1'b0;
          if (!armed_model)
            release_queue(at_cycle);
        end
      end
      ACTION_COUNT:
        if (response == OKAY)
          register_count = int'(write_data[11:0]);
      ACTION_COMMAND: begin
        if (write_data[0]) begin
          model_index = 0;
          working_count = register_count;
        end
        // BIST rewrites every macro under the running coefficients, so its start sets RESYNC
        // at the edge that ends cycle R, as a dropped tone would
        if (write_data[1] && !bist_model) begin
          bist_model = 1'b1;
          resync = 1'b1;
          bist_effect_cycle = at_cycle + 1;
          bist_first_upd_cycle = NEVER;
          bist_watch = 1'b1;
        end
      end
      ACTION_FLAGS: begin
        flags_must &= ~write_data[3:0];
        flags_may &= ~write_data[3:0];
      end
      ACTION_DROP:
        drop_count = 0;
      ACTION_FULL_SCALE:
        if (write_strobe[0])
          full_scale_clear = write_data[7:0];
      ACTION_RELEASE: begin
        armed_index = int'(write_data[11:0]);
        if (write_data[31])
          armed_model = 1'b1;
        else if (armed_model) begin
          armed_model = 1'b0;
          if (!hold_model)
            release_queue(at_cycle);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void axi_reset_model();
    enable_model = 1'b0;
    register_count = max_tones;
    if (hold_model) begin
      hold_model = 1'b0;
      if (!armed_model)
        release_queue(cycle);
    end
  endfunction

  // AXI engine
  function automatic void axi_abort();
    write_busy = 1'b0;
    read_busy = 1'b0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    write_b_delay = 0;
    s_axi_bready = 1'b1;
  endfunction

  function automatic void axi_drive();
    if (aw_fire) begin
      aw_fire = 1'b0;
      aw_taken = 1'b1;
      s_axi_awvalid = 1'b0;
    end
    if (w_fire) begin
      w_fire = 1'b0;
      w_taken = 1'b1;
      s_axi_wvalid = 1'b0;
    end
    if (ar_fire) begin
      ar_fire = 1'b0;
      ar_taken = 1'b1;
      s_axi_arvalid = 1'b0;
    end

    // A write applies from the clk cycle that starts at the edge where BVALID rises
    if (write_busy && !bvalid_seen && s_axi_bvalid === 1'b1) begin
      bvalid_seen = 1'b1;
      bvalid_cycle = cycle;
      if (aw_taken && w_taken)
        apply_write(cycle, s_axi_bresp);
    end

    // Response held back for write_b_delay axi_aclk cycles
    if (write_busy && s_axi_bvalid === 1'b1 && write_b_delay > 0) begin
      s_axi_bready = 1'b0;
      write_b_delay--;
    end else
      s_axi_bready = 1'b1;

    if (axi_aresetn) begin
      if (write_busy && !aw_taken && !s_axi_awvalid) begin
        if (write_aw_delay > 0)
          write_aw_delay--;
        else begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = write_address;
        end
      end
      if (write_busy && !w_taken && !s_axi_wvalid) begin
        if (write_w_delay > 0)
          write_w_delay--;
        else begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = write_data;
          s_axi_wstrb = write_strobe;
        end
      end
      if (read_busy && !ar_taken && !s_axi_arvalid) begin
        if (read_delay > 0)
          read_delay--;
        else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = read_address;
        end
      end
    end
    if (!s_axi_awvalid)
      s_axi_awaddr = random64()[11:0];
    if (!s_axi_wvalid) begin
      s_axi_wdata = random64()[31:0];
      s_axi_wstrb = random64()[3:0];
    end
    if (!s_axi_arvalid)
      s_axi_araddr = random64()[11:0];

    if (axi_assert_request) begin
      axi_assert_request = 1'b0;
      axi_aresetn = 1'b0;
      axi_low_samples = 0;
      axi_reset_effect_cycle = cycle + 4;
      axi_abort();
    end
    if (axi_release_request) begin
      axi_release_request = 1'b0;
      axi_aresetn = 1'b1;
      axi_high_samples = 0;
      axi_release_cycle = cycle;
    end
  endfunction

  function automatic void axi_sample();
    bit held;
    if (!axi_aresetn)
      axi_low_samples++;
    else
      axi_high_samples++;
    held = (!axi_aresetn && axi_low_samples >= 3) || (axi_aresetn && axi_high_samples <= 3);
    if (monitor_on)
      level_rule(3'd6, held && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                             s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0),
      $sformatf("AXI handshake signals not low in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (!axi_aresetn)
      return;

    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      aw_fire = 1'b1;
      aw_cycle = cycle + 1;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      w_fire = 1'b1;
      w_cycle = cycle + 1;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      ar_fire = 1'b1;
      ar_cycle = cycle + 1;
    end

    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (!write_busy || !aw_taken || !w_taken)
        fail("BVALID with no write whose address and data were both taken");
      else begin
        write_response = s_axi_bresp;
        write_busy = 1'b0;
        aw_taken = 1'b0;
        w_taken = 1'b0;
      end
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (!read_busy || !ar_taken)
        fail("RVALID with no read taken");
      else begin
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        read_done_cycle = cycle + 1;
        read_busy = 1'b0;
        ar_taken = 1'b0;
      end
    end

    if (write_busy)
      write_age++;
    if (read_busy)
      read_age++;
    if (write_busy && write_age > 400) begin
      fail($sformatf("AXI write to %h did not complete", write_address));
      write_busy = 1'b0;
      aw_taken = 1'b0;
      w_taken = 1'b0;
      aw_fire = 1'b0;
      w_fire = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (read_busy && read_age > 400) begin
      fail($sformatf("AXI read of %h did not complete", read_address));
      read_busy = 1'b0;
      ar_taken = 1'b0;
      ar_fire = 1'b0;
      s_axi_arvalid = 1'b0;
    end
  endfunction

  // One bench step at every falling clk edge
  function automatic void bench_cycle();
    if (finished)
      return;
    if (cycle >= 4)
      monitor_on = 1'b1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL %s stopped by the watchdog", test_name);
      $finish;
    end

    check_levels();
`ifdef PARTITION_PINS
    watch_partition_pins();
`endif
    if (monitor_on)
      monitor_outputs();
    if (cycle == axi_reset_effect_cycle)
      axi_reset_model();
    if (axi_aclk)
      axi_drive();
    else
      axi_sample();
    drive_tones();
    drive_updates();
    promote_pending();

    if (core_assert_request) begin
      core_assert_request = 1'b0;
      rst_n = 1'b0;
      core_assert_cycle = cycle;
      core_reset_active = 1'b1;
      // The reset acts at the second clk edge, so outputs due up to one cycle later still come
      reset_core_model(cycle, cycle + 1);
    end
    if (core_release_request) begin
      core_release_request = 1'b0;
      rst_n = 1'b1;
      core_release_cycle = cycle;
      core_reset_active = 1'b0;
      working_count = register_count;
      first_ready_cycle = NEVER;
`ifdef PARTITION_PINS
      for (int partition = 0; partition < 4; partition++) begin
        write_ready_first[partition] = NEVER;
        write_taken_cycle[partition] = NEVER;
      end
`endif
    end
    step_full_scale();
  endfunction

  // Core reset in test mode with both clocks stopped
  // The reset comes straight from the port, so every core register must clear without an edge.
  // No tone or word may be offered across it, because the bench counts those as taken.
  task automatic test_mode_reset();
    if (tone_in_valid !== 1'b0 || upd_valid !== 1'b0)
      fail("bench: a tone or an update word is offered across the test-mode reset");
    #1 test_mode = 1'b1;
    #1 rst_n = 1'b0;
    #1;
    if (tone_in_ready !== 1'b0 || upd_ready !== 1'b0 || tone_out_valid !== 1'b0)
      fail($sformatf("in the test-mode reset tone_in_ready %b, upd_ready %b and tone_out_valid %b are not all low",
                     tone_in_ready, upd_ready, tone_out_valid));
`ifdef PARTITION_PINS
    // The retiming registers are bypassed too, so the partitions are in reset without an edge
    if (partition_reset !== 4'h0)
      fail($sformatf("in the test-mode reset the partition rst_n pins are %b, not all low", partition_reset));
`endif
    rst_n = 1'b1;
    #1 test_mode = 1'b0;
    #1;
    reset_core_model(cycle, cycle);
    full_scale_model = '0;
    test_resets++;
  endtask

  // Clocks: axi_aclk rises on every second rising edge of clk
  initial begin : clocks
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.435;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    axi_aclk = 1'b0;
    cycle = 0;
    // The half periods come from +period_ns, so they are not constants.
    /* verilator lint_off ZERODLY */
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      cycle++;
      #(high_ns);
      clk = 1'b0;
      bench_cycle();
      if (cycle == test_reset_cycle)
        test_mode_reset();
    end
    /* verilator lint_on ZERODLY */
  end

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_tones_idle();
    longint start;
    start = cycle;
    while ((tone_queue.size() > 0 || expected.size() > 0) && cycle < start + 200000)
      @(posedge clk);
    if (tone_queue.size() > 0 || expected.size() > 0)
      fail("tones still waiting after 200000 cycles");
    wait_cycles(4);
  endtask

  task automatic wait_tones_accepted(input longint count);
    while (tones_accepted < count)
      @(posedge clk);
  endtask

  task automatic wait_updates_sent();
    while (update_queue.size() > 0)
      @(posedge clk);
  endtask

  // Register access
  task automatic axi_write_start(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay);
    while (write_busy)
      @(posedge clk);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_action = ACTION_NONE;
    bvalid_seen = 1'b0;
    bvalid_cycle = NEVER;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = 0;
    write_age = 0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    aw_cycle = NEVER;
    w_cycle = NEVER;
    write_busy = 1'b1;
  endtask

  task automatic axi_write_finish(output logic [1:0] response);
    while (write_busy)
      @(posedge clk);
    response = write_response;
  endtask

  task automatic axi_read_start(input logic [11:0] address, input int delay);
    while (read_busy)
      @(posedge clk);
    read_address = address;
    read_delay = delay;
    read_age = 0;
    ar_taken = 1'b0;
    ar_cycle = NEVER;
    read_busy = 1'b1;
  endtask

  task automatic axi_read_finish(output logic [31:0] data, output logic [1:0] response);
    while (read_busy)
      @(posedge clk);
    data = read_data;
    response = read_response;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    axi_write_start(address, data, strobe, 0, 0);
    axi_write_finish(response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_read_start(address, 0);
    axi_read_finish(data, response);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // FULL_SCALE reads, each against the model's value in the clk cycle that ends at the edge of
  // its AR handshake
  function automatic void full_scale_read(logic [31:0] data, logic [1:0] response, string what);
    logic [7:0] wanted;
    longint sample;
    if (ar_cycle == NEVER || cycle - ar_cycle > longint'(FULL_SCALE_HISTORY) - 8) begin
      fail($sformatf("bench: %s: the FULL_SCALE read has no cycle within the model's history", what));
      return;
    end
    // The low byte of the cycle indexes the history, as an unsigned number
    sample = ar_cycle - 1;
    wanted = full_scale_history[sample[7:0]];
    if (response !== OKAY || data !== {24'h0, wanted})
      fail($sformatf("%s: FULL_SCALE read in cycle %0d gave %h with response %b, expected %h with OKAY", what, ar_cycle - 1, data,
                     response, {24'h0, wanted}));
  endfunction

  task automatic check_full_scale(input string what, output logic [31:0] data);
    logic [1:0] response;
    axi_read(REG_FULL_SCALE, data, response);
    full_scale_read(data, response, what);
  endtask

  // The same read, also held to a value that the test's outputs must have given
  task automatic expect_full_scale(input logic [7:0] value, input string what);
    logic [31:0] data;
    check_full_scale(what, data);
    if (data !== {24'h0, value})
      fail($sformatf("%s: FULL_SCALE reads %h, the test's outputs should give %h", what, data, {24'h0, value}));
  endtask

  // Engine control, applied to the model in the write's cycle R
  task automatic control_write(input logic [11:0] address, input logic [31:0] data, input int action);
    logic [1:0] response;
    axi_write_start(address, data, 4'hf, 0, 0);
    write_action = action;
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    control_write(REG_CTRL, value, ACTION_CTRL);
  endtask

  task automatic set_tone_count(input int count);
    control_write(REG_TONE_COUNT, count, ACTION_COUNT);
  endtask

  task automatic restart();
    control_write(REG_COMMAND, COMMAND_RESTART, ACTION_COMMAND);
  endtask

  task automatic clear_flags(input logic [3:0] mask);
    control_write(REG_FLAGS, {28'h0, mask}, ACTION_FLAGS);
  endtask

  task automatic clear_drop_count();
    control_write(REG_DROP_COUNT, 32'h0, ACTION_DROP);
  endtask

  task automatic arm_release(input int index);
    control_write(REG_UPD_RELEASE, RELEASE_ARMED | index, ACTION_RELEASE);
  endtask

  task automatic clear_full_scale(input logic [7:0] mask);
    control_write(REG_FULL_SCALE, {24'h0, mask}, ACTION_FULL_SCALE);
  endtask

  // Stimulus
  task automatic push_tone(input logic [223:0] data, input longint gap, input longint not_before);
    tone_item_t item;
    item.data = data;
    item.gap = gap;
    item.not_before = not_before;
    tone_queue.push_back(item);
  endtask

  task automatic push_tones(input int count, input longint gap);
    for (int tone = 0; tone < count; tone++)
      push_tone(random_tone(), gap, 0);
  endtask

  task automatic schedule_tones(input int count, input longint first_cycle, input longint spacing);
    for (int tone = 0; tone < count; tone++)
      push_tone(random_tone(), 0, first_cycle + longint'(tone) * spacing);
  endtask

  task automatic push_update(input logic [13:0] address, input logic [63:0] data, input longint not_before);
    update_item_t item;
    item.address = address;
    item.data = data;
    item.not_before = not_before;
    update_queue.push_back(item);
  endtask

  function automatic logic [13:0] delta_address(int partition, int index);
    return {2'(partition), 12'(index)};
  endfunction

  function automatic logic [13:0] base_address(int partition, int word);
    return {2'(partition), 2'b11, 10'(word)};
  endfunction

  task automatic poll_status(input int bit_number, input bit value, input longint timeout, output logic [31:0] status);
    longint start;
    start = cycle;
    read_register(REG_STATUS, status);
    while (status[bit_number] !== value && cycle < start + timeout) begin
      wait_cycles(16);
      read_register(REG_STATUS, status);
    end
    if (status[bit_number] !== value)
      fail($sformatf("STATUS bit %0d did not become %b within %0d cycles (STATUS %h)", bit_number, value, timeout, status));
  endtask

  // STATUS read whose AR handshake meets the next axi_aclk edge that a read can meet. It returns
  // the value of the clk cycle that ends at that edge, ar_cycle - 1.
  task automatic read_status_next(output logic [31:0] status);
    while (read_busy || axi_aclk !== 1'b1)
      @(posedge clk);
    read_register(REG_STATUS, status);
  endtask

  task automatic read_status_at(input longint sample, output logic [31:0] status);
    if (cycle > sample - 1)
      fail($sformatf("bench: a STATUS read of cycle %0d is asked for too late", sample));
    wait_until_cycle(sample - 1);
    read_status_next(status);
    if (ar_cycle - 1 != sample)
      fail($sformatf("bench: the STATUS read meant for cycle %0d read cycle %0d", sample, ar_cycle - 1));
  endtask

  task automatic wait_writes_idle();
    logic [31:0] status;
    wait_updates_sent();
    wait_cycles(6);
    poll_status(STATUS_WRITES_IDLE, 1'b1, 20000, status);
    if (status[STATUS_QUEUE_EMPTY] !== 1'b1)
      fail($sformatf("STATUS shows WRITES_IDLE without QUEUE_EMPTY: %h", status));
    writes_seen_idle(read_done_cycle);
  endtask

  task automatic load_coefficients(input int count);
    int groups;
    groups = (count + GROUP - 1) / GROUP;
    for (int partition = 0; partition < 4; partition++) begin
      for (int word = 0; word < 8 * groups; word++)
        push_update(base_address(partition, word), random_base(), 0);
      for (int index = 0; index < count; index++)
        push_update(delta_address(partition, index), random_delta(), 0);
    end
    wait_writes_idle();
  endtask

  // Engine set up for a tone count with fresh coefficients, enabled, index 0
  task automatic start_engine(input int count);
    set_tone_count(count);
    load_coefficients(count);
    restart();
    set_ctrl(CTRL_ENABLE);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] data;
    wait_tones_idle();
    read_register(REG_FLAGS, data);
    if ((data[3:0] & flags_must) !== flags_must || (data[3:0] & ~flags_may) !== 4'h0)
      fail($sformatf("%s: FLAGS %h, expected bits %h set and none outside %h", what, data, flags_must, flags_may));
    read_register(REG_DROP_COUNT, data);
    if (longint'(data) != drop_count)
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, data, drop_count));
    read_register(REG_TONE_INDEX, data);
    if (int'(data[11:0]) != model_index)
      fail($sformatf("%s: TONE_INDEX %0d, expected %0d", what, data[11:0], model_index));
    read_register(REG_STATUS, data);
    if (data[STATUS_RESYNC] !== resync)
      fail($sformatf("%s: STATUS.RESYNC %b, expected %b", what, data[STATUS_RESYNC], resync));
    check_full_scale(what, data);
  endtask

  // Model case files
  task automatic read_hex(input string path, output bit found);
    int handle;
    string line;
    logic [255:0] value;
    file_lines.delete();
    handle = $fopen(path, "r");
    found = handle != 0;
    if (!found) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        file_lines.push_back(value);
    end
    $fclose(handle);
  endtask

  task automatic read_case(input string name, output bit ready);
    bit found;
    int processed;
    ready = 1'b0;
    read_hex({"tests/cases/", name, "_config.hex"}, found);
    if (!found)
      return;
    case_config = file_lines;
    read_hex({"tests/cases/", name, "_upd.hex"}, found);
    if (!found)
      return;
    case_updates = file_lines;
    read_hex({"tests/cases/", name, "_tone.hex"}, found);
    if (!found)
      return;
    case_tones = file_lines;
    read_hex({"tests/cases/", name, "_gap.hex"}, found);
    if (!found)
      return;
    case_gaps = file_lines;
    read_hex({"tests/cases/", name, "_expect.hex"}, found);
    if (!found)
      return;
    case_expect = file_lines;
    read_hex({"tests/cases/", name, "_index.hex"}, found);
    if (!found)
      return;
    case_index = file_lines;

    if (case_config.size() != 6) begin
      fail($sformatf("%s_config.hex holds %0d values, expected 6", name, case_config.size()));
      return;
    end
    if (case_updates.size() != int'(case_config[1]) || case_tones.size() != int'(case_config[2]) ||
        case_gaps.size() != case_tones.size() || case_index.size() != case_tones.size() || case_expect.size() != int'(case_config[4])) begin
      fail($sformatf("%s: file lengths do not match its configuration", name));
      return;
    end
    case_expect_line.delete();
    processed = 0;
    foreach (case_index[tone]) begin
      case_expect_line.push_back(case_index[tone][15] ? processed : -1);
      if (case_index[tone][15])
        processed++;
    end
    if (processed != case_expect.size()) begin
      fail($sformatf("%s: the index file marks %0d tones processed, the expect file holds %0d", name, processed, case_expect.size()));
      return;
    end
    ready = 1'b1;
  endtask

  // Runs a reference-model case: coefficient load, then the tones with their gaps
  task automatic run_model_case(input string name);
    bit ready;
    int count;
    read_case(name, ready);
    if (!ready)
      return;
    count = int'(case_config[0]);
    if (int'(case_config[5]) != lanes) begin
      fail($sformatf("case %s is for LANES = %0d, the design has %0d", name, case_config[5], lanes));
      return;
    end
    note($sformatf("case %s: N %0d, %0d updates, %0d tones, %0d processed", name, count, case_updates.size(), case_tones.size(), case_expect.size()));

    set_tone_count(count);
    foreach (case_updates[word])
      push_update(case_updates[word][77:64], case_updates[word][63:0], 0);
    wait_writes_idle();
    restart();
    set_ctrl(CTRL_ENABLE);

    case_tone = 0;
    case_active = 1'b1;
    foreach (case_tones[tone])
      push_tone(case_tones[tone][223:0], longint'(case_gaps[tone][31:0]), 0);
    wait_tones_idle();
    case_active = 1'b0;
    if (case_tone != case_tones.size())
      fail($sformatf("case %s: %0d of %0d tones were taken", name, case_tone, case_tones.size()));
  endtask

  // Start of every run: both resets, then the configuration
  task automatic start_of_run();
    logic [31:0] data;
    wait_cycles(8);
    axi_release_request = 1'b1;
    core_release_request = 1'b1;
    wait_cycles(2);
    while (tone_in_ready !== 1'b1 && cycle < 40)
      @(posedge clk);
    if (tone_in_ready !== 1'b1)
      fail("tone_in_ready did not rise after reset");
    wait_cycles(4);

    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
    read_register(REG_CONFIG, data);
    lanes = int'(4'(data));
    max_tones = int'(12'(data >> 16));
    if (lanes != 1 && lanes != 2) begin
      fail($sformatf("CONFIG reports LANES = %0d", lanes));
      lanes = 2;
    end
    min_spacing = lanes == 2 ? 8 : 16;
    latency_expected = 12 + min_spacing;
    if (max_tones != (lanes == 2 ? 3072 : 1536))
      fail($sformatf("CONFIG reports a maximum tone count of %0d with %0d lanes", max_tones, lanes));
    register_count = max_tones;
    working_count = max_tones;
    note($sformatf("test %s, LANES %0d, period %0.3f ns", test_name, lanes, period_ns));

    expect_register(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after reset");
    expect_register(REG_TONE_COUNT, max_tones, 32'hffff_ffff, "TONE_COUNT after reset");
    expect_register(REG_STATUS, 32'h0000_0111, 32'h01ff_01ff, "STATUS after reset");
    expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, "FLAGS after reset");
    expect_register(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, "DROP_COUNT after reset");
    expect_register(REG_FULL_SCALE, 32'h0, 32'hffff_ffff, "FULL_SCALE after reset");
  endtask

  task automatic finish_run();
    logic [31:0] data;
    wait_tones_idle();
    wait_updates_sent();
    read_register(REG_FLAGS, data);
    if ((4'(data) & FLAG_GATHER) != 4'h0)
      fail("FLAGS.GATHER_MISMATCH is set");
    check_full_scale("at the end of the run", data);
    if (processed_count == 0)
      fail("no tone was processed in this run");
    if (outputs_seen > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    finished = 1'b1;
    $display("%s: %0d tones taken, %0d processed and checked, %0d dropped, %0d updates", test_name, tones_accepted, outputs_seen,
             tones_accepted - outputs_seen, updates_accepted);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

`include "housefly_vce_runs.svh"

  // Bench start
  initial begin : main
    longint unsigned seed;
    errors = 0;
    finished = 1'b0;
    monitor_on = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'h0000_0100_0000_01b3);
    cycle_limit = test_name == "bist" || test_name == "bist_faults" || test_name == "bist_pause" || test_name == "full_scale_events" ? 400000 : 150000;

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    tone_in_valid = 1'b0;
    tone_in_data = '0;
    upd_valid = 1'b0;
    upd_addr = '0;
    upd_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    core_assert_request = 1'b0;
    core_release_request = 1'b0;
    axi_assert_request = 1'b0;
    axi_release_request = 1'b0;
    core_assert_cycle = 0;
    core_release_cycle = NEVER;
    core_reset_active = 1'b1;
    axi_low_samples = 0;
    axi_high_samples = 100;

    last_tone_cycle = -1000;
    tones_accepted = 0;
    first_ready_cycle = NEVER;
    updates_accepted = 0;
    updates_late = 0;
    exact_words = 0;

    model_index = 0;
    working_count = 3072;
    register_count = 3072;
    resync = 1'b0;
    last_processed_cycle = -1000;
    enable_model = 1'b0;
    bist_model = 1'b0;
    bist_open_from = NEVER;
    bist_open_until = -1;
    axi_reset_effect_cycle = NEVER;
    axi_release_cycle = NEVER;
    flags_must = '0;
    flags_may = '0;
    drop_count = 0;
    processed_count = 0;
    hold_model = 1'b0;
    armed_model = 1'b0;
    armed_index = 0;

    for (int partition = 0; partition < 4; partition++)
      state_valid[partition] = 1'b0;
    outputs_seen = 0;
    valid_outputs = 0;
    zero_outputs = 1'b0;
    window_reads = 0;
    first_output_cycle = 0;
    last_output_cycle = 0;
    latency_max = 0;
    lanes = 2;
    min_spacing = 8;
    latency_expected = 20;
    max_tones = 3072;

    for (int word = 0; word < 16384; word++) begin
      memory_value[word] = '0;
      memory_known[word] = 1'b0;
    end
    last_landing = 0;
    exact_allowed = 1'b1;
    last_update_cycle = NEVER;
    case_active = 1'b0;
    case_tone = 0;
    full_scale_model = '0;
    full_scale_found = '0;
    full_scale_clear = '0;
    for (int position = 0; position < FULL_SCALE_HISTORY; position++)
      full_scale_history[position] = '0;
    upd_block_expected = 1'b0;
    for (int rule = 0; rule < 8; rule++)
      level_reported[rule] = 1'b0;
    bist_effect_cycle = NEVER;
    bist_first_upd_cycle = NEVER;
    bist_watch = 1'b0;
    test_reset_cycle = NEVER;
    test_resets = 0;

    write_busy = 1'b0;
    read_busy = 1'b0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    write_response = '0;
    write_b_delay = 0;
    write_action = ACTION_NONE;
    bvalid_seen = 1'b0;
    bvalid_cycle = NEVER;
    read_response = '0;
    read_data = '0;
    read_done_cycle = 0;
    aw_cycle = NEVER;
    w_cycle = NEVER;
    ar_cycle = NEVER;
`ifdef PARTITION_PINS
    core_reset_before = 1'b0;
    write_waiting_before = '0;
    write_waiting_at_reset = '0;
    offer_in_reset_reported = 1'b0;
    for (int partition = 0; partition < 4; partition++) begin
      write_ready_first[partition] = NEVER;
      write_taken_cycle[partition] = NEVER;
    end
`endif

    start_of_run();
    case (test_name)
      "workload": run_workload();
      "extremes": run_extremes();
      "drops_and_realign": run_drops_and_realign();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "bist": run_bist();
      "bist_faults": run_bist_faults();
      "bist_pause": run_bist_pause();
      "queue": run_queue();
      "registers": run_registers();
      "full_scale_events": run_full_scale_events();
`ifdef GATHER_FORCE
      "gather_mismatch": run_gather_mismatch();
`endif
      "one_lane": run_one_lane();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
