// Runs of housefly_vce_tb, one task per +test value

  // Sustained workload of the reference model
  task automatic run_workload();
    real interval;
    run_model_case("workload");
    check_counters("after the workload");
    if (outputs_seen > 1 && errors == 0) begin
      interval = real'(last_output_cycle - first_output_cycle) / real'(outputs_seen - 1);
      $display("FIGURE tone_interval_cycles %0.3f", interval);
      $display("FIGURE stream_start_ns %0.1f", real'(first_output_cycle - latency_expected) * period_ns);
      $display("FIGURE stream_end_ns %0.1f", real'(last_output_cycle) * period_ns);
    end
  endtask

  // Coefficient and output saturation from the reference model
  task automatic run_extremes();
    run_model_case("extremes");
    check_counters("after the extremes case");
  endtask

  // One-lane build only (outside the sign-off runs)
  task automatic run_one_lane();
    run_model_case("one_lane");
    check_counters("after the one-lane case");
  endtask

  // Dropped tones, enable in mid-symbol and realignment by RESTART
  task automatic run_drops_and_realign();
    longint processed_before;
    logic [31:0] data;

    run_model_case("drops");
    check_counters("after the drops case");

    // Enable in mid-symbol: the first processed tone is index 32
    set_ctrl(32'h0);
    set_tone_count(64);
    load_coefficients(64);
    restart();
    clear_flags(4'hf);
    clear_drop_count();
    processed_before = processed_count;
    push_tones(72, min_spacing);
    wait_tones_accepted(tones_accepted + 12);
    set_ctrl(CTRL_ENABLE);
    wait_tones_idle();
    if (processed_count - processed_before != 40)
      fail($sformatf("enable in mid-symbol: %0d tones processed, expected 40 (indices 32 to 63 and 0 to 7)", processed_count - processed_before));
    check_counters("after enabling in mid-symbol");

    // One tone a cycle early, then RESYNC drops up to index 32
    processed_before = processed_count;
    push_tones(5, min_spacing);
    push_tone(random_tone(), min_spacing - 1, 0);
    push_tones(30, min_spacing);
    wait_tones_idle();
    if (processed_count - processed_before != 17)
      fail($sformatf("after an early tone: %0d tones processed, expected 17", processed_count - processed_before));
    check_counters("after an early tone");

    // Realign by RESTART in mid-symbol while RESYNC is set
    push_tones(2, min_spacing);
    push_tone(random_tone(), 3, 0);
    push_tones(3, min_spacing);
    wait_tones_idle();
    check_counters("with RESYNC set");
    restart();
    expect_register(REG_TONE_INDEX, 32'h0, 32'hffff_ffff, "TONE_INDEX after RESTART");
    processed_before = processed_count;
    push_tones(70, min_spacing);
    wait_tones_idle();
    if (processed_count - processed_before != 70)
      fail($sformatf("after RESTART: %0d of 70 tones processed", processed_count - processed_before));
    check_counters("after RESTART");

    // FLAGS clear by writing ones, DROP_COUNT by any write
    expect_register(REG_FLAGS, {28'h0, FLAG_SPACING | FLAG_IDLE | FLAG_RESYNC}, 32'hffff_ffff, "FLAGS before clearing");
    clear_flags(FLAG_SPACING);
    expect_register(REG_FLAGS, {28'h0, FLAG_IDLE | FLAG_RESYNC}, 32'hffff_ffff, "FLAGS after clearing SPACING_DROP");
    clear_flags(FLAG_IDLE | FLAG_RESYNC);
    expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, "FLAGS after clearing all");
    read_register(REG_DROP_COUNT, data);
    if (data == 0)
      fail("DROP_COUNT is 0 before clearing");
    clear_drop_count();
    check_counters("after clearing");
  endtask

  // Core reset alone, in mid-traffic with updates queued
  task automatic run_core_reset();
    longint released;
    longint accepted_before;
    logic [31:0] status;

    start_engine(64);
    push_tones(40, min_spacing);
    set_ctrl(CTRL_ENABLE | CTRL_HOLD);
    for (int word = 0; word < 24; word++)
      push_update(delta_address(word % 4, 40 + word), random_delta(), 0);
    push_update(base_address(1, 8), random_base(), 0);
    wait_updates_sent();
    arm_release(60);
    expect_register(REG_STATUS, (32'd25 << 16) | (32'h1 << STATUS_RELEASE_WAIT), 32'h01ff_0070, "STATUS with 25 words held");
    expect_register(REG_UPD_RELEASE, RELEASE_ARMED | 32'd60, 32'hffff_ffff, "UPD_RELEASE armed");

    // Reset in mid-traffic; the tone port is offered a tone all through it
    push_tones(150, min_spacing);
    wait_tones_accepted(tones_accepted + 6);
    wait_cycles(3);
    core_assert_request = 1'b1;
    while (rst_n !== 1'b0)
      @(posedge clk);
    wait_cycles(3);
    push_update(delta_address(2, 5), random_delta(), 0);

    // In reset the core-domain registers read their reset values and writes to them are lost
    expect_register(REG_STATUS, 32'h0000_0110, 32'h01ff_01ff, "STATUS in core reset");
    expect_register(REG_UPD_RELEASE, 32'h0, 32'hffff_ffff, "UPD_RELEASE in core reset");
    expect_register(REG_TONE_INDEX, 32'h0, 32'hffff_ffff, "TONE_INDEX in core reset");
    write_register(REG_UPD_RELEASE, RELEASE_ARMED | 32'd9);
    expect_register(REG_CTRL, CTRL_ENABLE | CTRL_HOLD, 32'hffff_ffff, "CTRL in core reset");
    core_release_request = 1'b1;
    while (rst_n !== 1'b1)
      @(posedge clk);
    released = core_release_cycle;
    while (first_ready_cycle == NEVER && cycle < released + 20)
      @(posedge clk);
    if (first_ready_cycle == NEVER)
      fail("no tone was taken after the core reset");
    else
      note($sformatf("first tone after the core reset taken %0d cycles after rst_n rose", first_ready_cycle - released));
    wait_updates_sent();
    wait_cycles(8);

    // Register file kept, core state cleared, only the word offered in reset queued
    expect_register(REG_CTRL, CTRL_ENABLE | CTRL_HOLD, 32'hffff_ffff, "CTRL after core reset");
    expect_register(REG_TONE_COUNT, 32'd64, 32'hffff_ffff, "TONE_COUNT after core reset");
    expect_register(REG_UPD_RELEASE, 32'h0, 32'hffff_ffff, "UPD_RELEASE after core reset");
    expect_register(REG_STATUS, (32'd1 << 16) | (32'h1 << STATUS_CORE_READY), 32'h01ff_0077, "STATUS after core reset");
    check_counters("after core reset");

    // Old coefficients stay in use: the held words were discarded
    push_tones(70, min_spacing);
    wait_tones_idle();
    set_ctrl(CTRL_ENABLE);
    wait_writes_idle();
    push_tones(40, min_spacing);
    wait_tones_idle();
    check_counters("after the first core reset");

    // A second reset while words are being written to the partitions. A word
    // in flight lands whole or not at all, so its tones may use either value.
    accepted_before = updates_accepted;
    for (int word = 0; word < 64; word++)
      push_update(delta_address(word % 4, word), random_delta(), 0);
    push_tones(100, min_spacing);
    while (updates_accepted < accepted_before + 24)
      @(posedge clk);
    core_assert_request = 1'b1;
    wait_cycles(4);
    expect_register(REG_STATUS, 32'h0000_0110, 32'h01ff_01ff, "STATUS in the second core reset");
    core_release_request = 1'b1;
    wait_tones_idle();
    wait_writes_idle();
    push_tones(70, min_spacing);
    wait_tones_idle();
    read_register(REG_STATUS, status);
    if (status[STATUS_QUEUE_EMPTY] !== 1'b1)
      fail($sformatf("queue not empty after the core reset test: STATUS %h", status));
    check_counters("at the end");
  endtask

  // AXI reset alone, in mid-traffic
  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0] response;

    start_engine(64);
    write_register(REG_UPD_RELEASE, 32'd7);
    push_tones(80, min_spacing);
    wait_tones_accepted(tones_accepted + 20);
    wait_cycles(3);

    // Reset the register file while tones are in flight; the update port keeps working
    axi_assert_request = 1'b1;
    while (axi_aresetn !== 1'b0)
      @(posedge clk);
    push_update(delta_address(3, 50), random_delta(), 0);
    wait_cycles(20);

    // A write and a read in the first AXI cycle after the reset ends
    axi_release_request = 1'b1;
    axi_write_start(REG_TONE_COUNT, 32'd64, 4'hf, 0, 0);
    write_action = ACTION_COUNT;
    axi_read_start(REG_ID, 0);
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("first write after the AXI reset answered %b", response));
    axi_read_finish(data, response);
    if (response !== OKAY || data !== ID_VALUE)
      fail($sformatf("first read after the AXI reset gave %h with response %b", data, response));
    note($sformatf("first AXI write after the reset taken in cycle %0d, read in cycle %0d", aw_cycle, ar_cycle));

    expect_register(REG_TONE_COUNT, 32'd64, 32'hffff_ffff, "TONE_COUNT written after the AXI reset");
    expect_register(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after the AXI reset");
    expect_register(REG_UPD_RELEASE, 32'd7, 32'hffff_ffff, "UPD_RELEASE after the AXI reset");
    wait_writes_idle();
    check_counters("after the AXI reset");

    // Tones are dropped until enabled again, then RESYNC holds them to index 0
    set_ctrl(CTRL_ENABLE);
    push_tones(50, min_spacing);
    wait_tones_idle();
    check_counters("at the end");
  endtask

  // BIST started under traffic
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] data;
    longint start;
    longint accepted_before;
    string macro_name;

    start_engine(64);
    push_tones(40, min_spacing);
    wait_tones_accepted(tones_accepted + 30);
    accepted_before = updates_accepted;
    for (int word = 0; word < 40; word++)
      push_update(delta_address(word % 4, 40 + word / 4), random_delta(), 0);
    while (updates_accepted < accepted_before + 12)
      @(posedge clk);

    // Start with tones and queued words in flight. Tones and words keep coming:
    // the tones are dropped and the words wait for BIST to end.
    control_write(REG_COMMAND, COMMAND_BIST_START, ACTION_COMMAND);
    start = cycle;
    note("BIST started");
    wait_tones_idle();
    read_register(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0)
      fail($sformatf("STATUS during BIST: %h", status));
    control_write(REG_COMMAND, COMMAND_BIST_START, ACTION_COMMAND);

    read_register(REG_STATUS, status);
    while (status[STATUS_BIST_DONE] !== 1'b1 && cycle < start + 300000) begin
      if (status[STATUS_BIST_BUSY] === 1'b1) begin
        bist_open_from = ar_cycle;
        if (bist_first_upd_cycle < ar_cycle)
          fail($sformatf("upd_ready rose in cycle %0d while STATUS still shows BIST busy", bist_first_upd_cycle));
      end
      wait_cycles(256);
      read_register(REG_STATUS, status);
    end
    if (status[STATUS_BIST_DONE] !== 1'b1) begin
      fail("BIST did not finish");
      return;
    end
    note($sformatf("BIST done after about %0d cycles", read_done_cycle - start));
    bist_model = 1'b0;
    bist_open_until = ar_cycle;
    bist_watch = 1'b0;
    zero_memories(bist_effect_cycle);

    if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_FAIL] !== 1'b0)
      fail($sformatf("STATUS after BIST: %h", status));
    if (status[STATUS_QUEUE_EMPTY] !== 1'b1 || status[24:16] !== 9'd0 || status[STATUS_WRITES_IDLE] !== 1'b1)
      fail($sformatf("queue not empty after BIST: STATUS %h", status));
    read_register(REG_BIST_FAIL, data);
    for (int partition = 0; partition < 4; partition++)
      for (int macro = 0; macro < 4; macro++) begin
        macro_name = macro == 3 ? "u_base" : $sformatf("u_delta%0d", macro);
        $display("BIST u_part%0d.%s %s", partition, macro_name, data[4*partition + macro] ? "fail" : "pass");
      end
    $display("BIST u_update.u_stage_data %s", data[16] ? "fail" : "pass");
    $display("BIST u_update.u_stage_addr %s", data[17] ? "fail" : "pass");
    if (data !== 32'h0)
      fail($sformatf("BIST_FAIL reads %h", data));

    // Zero coefficients until new ones are written
    wait_cycles(20);
    push_tones(40, min_spacing);
    wait_tones_idle();
    check_counters("after BIST");
    load_coefficients(64);
    push_tones(70, min_spacing);
    wait_tones_idle();
    check_counters("at the end");
  endtask

  // Update queue: hold, full, release index and updates that meet a tone's reads
  task automatic run_queue();
    logic [31:0] status;
    logic [63:0] old_base;
    logic [63:0] new_base;
    logic [63:0] old_deltas[32];
    logic [63:0] word;
    longint start;
    longint accepted_before;
    int tone;

    start_engine(64);

    // 256 words held, the next one refused
    set_ctrl(CTRL_ENABLE | CTRL_HOLD);
    push_tones(100, min_spacing);
    accepted_before = updates_accepted;
    for (int position = 0; position < QUEUE_DEPTH; position++)
      push_update(delta_address(position / 64, position % 64), random_delta(), 0);
    push_update(base_address(0, 0), random_base(), 0);
    while (updates_accepted < accepted_before + longint'(QUEUE_DEPTH))
      @(posedge clk);
    wait_cycles(2);
    upd_block_expected = 1'b1;
    wait_cycles(40);
    if (update_queue.size() != 1)
      fail($sformatf("%0d words taken with the queue held, expected %0d", updates_accepted - accepted_before, QUEUE_DEPTH));
    expect_register(REG_STATUS, (32'd256 << 16) | (32'h1 << STATUS_QUEUE_FULL), 32'h01ff_0130, "STATUS with the queue full");
    upd_block_expected = 1'b0;
    set_ctrl(CTRL_ENABLE);
    wait_writes_idle();
    wait_tones_idle();
    push_tones(70, min_spacing);
    wait_tones_idle();

    // A batch held by UPD_RELEASE until tone 32. Without that, the new deltas
    // would meet the old exponent 8 and drive line 2 column 3 to the rail.
    old_base = random_base();
    old_base[27:0] = pack_coefficient(8, 0, 0);
    push_update(base_address(1, 3), old_base, 0);
    for (int index = 0; index < GROUP; index++) begin
      old_deltas[index] = random_delta();
      old_deltas[index][15:12] = 4'h0;
      push_update(delta_address(1, index), old_deltas[index], 0);
    end
    wait_writes_idle();
    restart();
    start = cycle + 20;
    schedule_tones(2 * 64 + 8, start, min_spacing);
    wait_tones_accepted(tones_accepted + 3);
    arm_release(32);
    expect_register(REG_UPD_RELEASE, RELEASE_ARMED | 32'd32, 32'hffff_ffff, "UPD_RELEASE armed");
    new_base = old_base;
    new_base[27:0] = pack_coefficient(0, 0, 0);
    push_update(base_address(1, 3), new_base, 0);
    for (int index = 16; index < 24; index++) begin
      word = old_deltas[index];
      word[15:12] = 4'b0001;
      push_update(delta_address(1, index), word, 0);
    end
    wait_updates_sent();
    wait_cycles(4);
    expect_register(REG_STATUS, (32'd9 << 16) | (32'h1 << STATUS_RELEASE_WAIT), 32'h01ff_0070, "STATUS with the batch held");
    if (cycle > start + 12 * min_spacing)
      fail("bench: the batch was not queued before tone 12");
    wait_until_cycle(start + 40 * min_spacing);
    read_register(REG_STATUS, status);
    if (status[STATUS_RELEASE_WAIT] !== 1'b0)
      fail($sformatf("RELEASE_WAIT still set after tone 32: STATUS %h", status));
    expect_register(REG_UPD_RELEASE, 32'd32, 32'hffff_ffff, "UPD_RELEASE after tone 32");
    wait_tones_idle();

    // Updates that land next to the reads of their own tone
    restart();
    start = cycle + 20;
    schedule_tones(3 * 64, start, min_spacing);
    for (int step = 0; step < 7; step++) begin
      tone = 8 + 3 * step;
      push_update(delta_address(step % 4, tone), random_delta(), start + tone * min_spacing - 6 + 2 * step);
    end
    for (int step = 0; step < 4; step++)
      push_update(base_address(step, 8 + 2 * step), random_base(), start + GROUP * min_spacing - 4 + 3 * step);
    for (int step = 0; step < 4; step++)
      push_update(base_address(step, 2 * step), random_base(), start + 2 * GROUP * min_spacing - 2 + 2 * step);
    wait_tones_idle();
    note($sformatf("%0d partition reads fell inside an update window", window_reads));
    check_counters("at the end");
  endtask

  // A write with a read of the same register, the read offset by some AXI cycles
  task automatic same_register(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value, input int read_wait);
    logic [31:0] data;
    logic [1:0] write_reply;
    logic [1:0] read_reply;
    logic [31:0] wanted;
    axi_write_start(address, new_value, 4'hf, 0, 0);
    axi_read_start(address, read_wait);
    axi_write_finish(write_reply);
    axi_read_finish(data, read_reply);
    if (write_reply !== OKAY || read_reply !== OKAY)
      fail($sformatf("write and read of %h answered %b and %b", address, write_reply, read_reply));
    wanted = ar_cycle <= bvalid_cycle ? old_value : new_value;
    if (data !== wanted)
      fail($sformatf("read of %h taken %0d cycles from the edge where BVALID rose returned %h, expected %h", address,
                     ar_cycle - bvalid_cycle, data, wanted));
    else
      note($sformatf("read of %h taken %0d cycles from the edge where BVALID rose returned the %s value", address,
                     ar_cycle - bvalid_cycle, wanted == old_value ? "old" : "new"));
  endtask

  // Register file rules
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] config_value;
    logic [1:0] response;
    int refused[4];
    logic [11:0] unmapped[4];
    int bvalid_delay;

    start_engine(96);

    // N lowered from 96 to 64 while tones run: it applies from the wrap on
    push_tones(72, min_spacing);
    wait_tones_accepted(tones_accepted + 71);
    set_tone_count(64);
    push_tones(24 + 64 + 64 + 8, min_spacing);
    wait_tones_idle();
    check_counters("after lowering N");

    // Tone count outside 32 to the maximum
    refused = '{0, 31, 3073, max_tones + 1};
    unmapped = '{12'h02C, 12'h030, 12'h100, 12'hFFC};
    foreach (refused[position]) begin
      axi_write(REG_TONE_COUNT, refused[position], 4'hf, response);
      if (response !== SLVERR)
        fail($sformatf("TONE_COUNT write of %0d answered %b, expected SLVERR", refused[position], response));
      expect_register(REG_TONE_COUNT, 32'd64, 32'hffff_ffff, $sformatf("TONE_COUNT after writing %0d", refused[position]));
    end
    set_tone_count(32);
    expect_register(REG_TONE_COUNT, 32'd32, 32'hffff_ffff, "TONE_COUNT of 32");
    set_tone_count(max_tones);
    expect_register(REG_TONE_COUNT, max_tones, 32'hffff_ffff, "TONE_COUNT at the maximum");
    set_tone_count(64);

    // Unmapped addresses
    foreach (unmapped[position]) begin
      axi_read(unmapped[position], data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %h gave %h with response %b", unmapped[position], data, response));
      axi_write(unmapped[position], 32'hffff_ffff, 4'hf, response);
      if (response !== SLVERR)
        fail($sformatf("write to unmapped %h answered %b", unmapped[position], response));
    end
    expect_register(REG_CTRL, CTRL_ENABLE, 32'hffff_ffff, "CTRL after unmapped writes");
    expect_register(REG_TONE_COUNT, 32'd64, 32'hffff_ffff, "TONE_COUNT after unmapped writes");

    // The two low address bits are ignored
    expect_register(12'h003, ID_VALUE, 32'hffff_ffff, "ID read at offset 3");
    axi_write(12'h012, 32'd80, 4'hf, response);
    if (response !== OKAY)
      fail($sformatf("TONE_COUNT write at offset 0x012 answered %b", response));
    expect_register(REG_TONE_COUNT, 32'd80, 32'hffff_ffff, "TONE_COUNT written at offset 0x012");
    set_tone_count(64);

    // Byte strobes
    axi_write(REG_CTRL, 32'h0, 4'h0, response);
    expect_register(REG_CTRL, CTRL_ENABLE, 32'hffff_ffff, "CTRL after a write with no strobe");
    axi_write(REG_CTRL, 32'h2, 4'he, response);
    expect_register(REG_CTRL, CTRL_ENABLE, 32'hffff_ffff, "CTRL after a write without byte 0");
    axi_write(REG_TONE_COUNT, 32'h0000_0c00, 4'h2, response);
    if (response !== SLVERR)
      fail($sformatf("TONE_COUNT byte 1 write that merges to 3136 answered %b", response));
    expect_register(REG_TONE_COUNT, 32'd64, 32'hffff_ffff, "TONE_COUNT after a refused byte write");
    axi_write(REG_TONE_COUNT, 32'h0000_0060, 4'h1, response);
    expect_register(REG_TONE_COUNT, 32'd96, 32'hffff_ffff, "TONE_COUNT after writing byte 0");
    axi_write(REG_TONE_COUNT, 32'h0000_0100, 4'h2, response);
    expect_register(REG_TONE_COUNT, 32'h160, 32'hffff_ffff, "TONE_COUNT after writing byte 1");
    axi_write(REG_TONE_COUNT, 32'hffff_0040, 4'h3, response);
    expect_register(REG_TONE_COUNT, 32'd64, 32'hffff_ffff, "TONE_COUNT after writing bytes 0 and 1");
    write_register(REG_UPD_RELEASE, 32'h0000_0123);
    wait_cycles(4);
    expect_register(REG_UPD_RELEASE, 32'h0000_0123, 32'hffff_ffff, "UPD_RELEASE written");
    axi_write(REG_UPD_RELEASE, 32'h8000_0a45, 4'h1, response);
    wait_cycles(4);
    expect_register(REG_UPD_RELEASE, 32'h0000_0145, 32'hffff_ffff, "UPD_RELEASE after writing byte 0");

    // A read and a write of one register: a read taken at or before the edge
    // where BVALID rises gets the old value, a later one the new value
    same_register(REG_TONE_COUNT, 32'd64, 32'd96, 0);
    bvalid_delay = int'(bvalid_cycle - (aw_cycle > w_cycle ? aw_cycle : w_cycle)) / 2;
    same_register(REG_TONE_COUNT, 32'd96, 32'd64, bvalid_delay);
    same_register(REG_TONE_COUNT, 32'd64, 32'd96, bvalid_delay + 1);
    same_register(REG_TONE_COUNT, 32'd96, 32'd64, 0);
    register_count = 64;
    same_register(REG_UPD_RELEASE, 32'h0000_0145, 32'h0000_0020, 0);
    same_register(REG_UPD_RELEASE, 32'h0000_0020, 32'h0000_0031, bvalid_delay);
    same_register(REG_UPD_RELEASE, 32'h0000_0031, 32'h0000_0042, bvalid_delay + 1);

    // Address and data of a write apart, in both orders
    axi_write_start(REG_TONE_COUNT, 32'd80, 4'hf, 0, 3);
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("write with data three AXI cycles late answered %b", response));
    expect_register(REG_TONE_COUNT, 32'd80, 32'hffff_ffff, "TONE_COUNT written data first");
    axi_write_start(REG_TONE_COUNT, 32'd64, 4'hf, 3, 0);
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("write with address three AXI cycles late answered %b", response));
    expect_register(REG_TONE_COUNT, 32'd64, 32'hffff_ffff, "TONE_COUNT written address first");
    register_count = 64;

    // Read-only registers
    expect_register(REG_COMMAND, 32'h0, 32'hffff_ffff, "COMMAND");
    read_register(REG_CONFIG, config_value);
    axi_write(REG_ID, 32'h0, 4'hf, response);
    if (response !== OKAY)
      fail($sformatf("write to ID answered %b, expected OKAY", response));
    axi_write(REG_CONFIG, 32'h0, 4'hf, response);
    if (response !== OKAY)
      fail($sformatf("write to CONFIG answered %b, expected OKAY", response));
    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    expect_register(REG_CONFIG, config_value, 32'hffff_ffff, "CONFIG after a write");

    // Tones still run on the kept count
    push_tones(70, min_spacing);
    wait_tones_idle();
    check_counters("at the end");
  endtask
