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

    // Full-scale outputs of both lanes of each partition
    load_full_scale_rows();
    clear_full_scale(8'hff);
    for (int line = 0; line < 8; line++) begin
      full_scale_output(line, line % 2 == 0, 32767, 8'(1 << line));
      full_scale_output(line, line % 2 == 1, 32766, 8'(1 << line));
      clear_full_scale(8'hff);
    end
    set_full_scale(8'h3c);
    expect_full_scale(8'h3c, "at the end of the one-lane run");
  endtask

  // Dropped tones, enable in mid-symbol and realignment by RESTART
  task automatic run_drops_and_realign();
    longint processed_before;
    logic [31:0] data;
    longint issued;
    longint write_latency;
    longint start;
    longint hits;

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

    // RESTART between tone 32 and tone 33
    // Tone 33 then starts group 0 eight cycles after tone 32 started group 1, while the base
    // reads of group 1 still run. Each trial issues the write one cycle later, over one tone
    // interval.
    issued = cycle;
    restart();
    write_latency = bvalid_cycle - issued;
    hits = 0;
    for (longint trial = 0; trial < min_spacing; trial++) begin
      start = cycle + 20;
      schedule_tones(40, start, min_spacing);
      wait_until_cycle(start + 32 * min_spacing + 1 + trial - write_latency);
      restart();
      if (bvalid_cycle > start + 32 * min_spacing && bvalid_cycle <= start + 33 * min_spacing)
        hits++;
      wait_tones_idle();
      restart();
    end
    if (hits < min_spacing / 2)
      fail($sformatf("bench: only %0d of %0d RESTART writes applied between tone 32 and tone 33", hits, min_spacing));
    check_counters("after RESTART next to a group start");
  endtask

  // Core reset alone, in mid-traffic with updates queued
  task automatic run_core_reset();
    longint released;
    longint accepted_before;
    longint processed_before;
    longint start;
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
    expect_full_scale(8'h00, "in core reset");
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
    check_counters("after the second core reset");

    // Reset in test mode with the clocks stopped, in the cycle after the lanes' results
    wait_writes_idle();
    processed_before = processed_count;
    start = cycle + 20;
    schedule_tones(3, start, min_spacing);
    test_reset_cycle = start + latency_expected - 2;
    wait_until_cycle(test_reset_cycle + 2);
    if (processed_count - processed_before != 3)
      fail($sformatf("bench: %0d of the 3 tones before the test-mode reset were processed", processed_count - processed_before));
    expect_register(REG_STATUS, 32'h0000_0111, 32'h01ff_01ff, "STATUS after a test-mode reset");
    expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, "FLAGS after a test-mode reset");
    expect_register(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, "DROP_COUNT after a test-mode reset");
    expect_register(REG_TONE_INDEX, 32'h0, 32'hffff_ffff, "TONE_INDEX after a test-mode reset");
    expect_full_scale(8'h00, "after a test-mode reset");

    // The same in the cycle after a tone dropped while disabled
    set_ctrl(32'h0);
    start = cycle + 20;
    schedule_tones(1, start, min_spacing);
    test_reset_cycle = start + 1;
    wait_until_cycle(test_reset_cycle + 2);
    expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, "FLAGS after a test-mode reset next to a drop");
    expect_register(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, "DROP_COUNT after a test-mode reset next to a drop");
    if (test_resets != 2)
      fail($sformatf("bench: %0d test-mode resets were applied, expected 2", test_resets));
    set_ctrl(CTRL_ENABLE);
    push_tones(70, min_spacing);
    wait_tones_idle();
    for (int partition = 0; partition < 4; partition++) begin
      reset_with_first_word(partition, 4, 1 + partition % 2);
      reset_with_first_word(partition, 5, 2 - partition % 2);
    end
    for (int partition = 0; partition < 4; partition++) begin
      reset_with_word_waiting(partition);
      reset_as_port_turns_ready(partition);
    end
    check_counters("at the end");
    full_scale_core_reset();
  endtask

  // A core reset with a word and a tone in its first cycles
  // The partitions leave reset one edge after the top's own logic, so every partition's write
  // port is ready first in cycle U + 1, where U is the first cycle of upd_ready, and then in
  // every second cycle. A delta word taken in cycle U is offered to its partition from cycle
  // U + 5 and taken there in that cycle. Tone 0 in cycle U + 4 therefore reads the old word and
  // in cycle U + 5 the new one. A FLAGS write whose cycle R falls in the reset, and one whose
  // cycle R falls flags_offset cycles after rst_n rises (1 or 2, so still before U), are answered
  // OKAY and change nothing.
  task automatic reset_with_first_word(input int partition, input longint tone_offset, input int flags_offset);
    logic [1:0] response;
    longint released;
    longint first_ready;
    longint word_at_partition;

    set_ctrl(CTRL_ENABLE);
    wait_writes_idle();
    wait_tones_idle();
    core_assert_request = 1'b1;
    while (rst_n !== 1'b0)
      @(posedge clk);
    wait_cycles(3);
    axi_write_start(REG_FLAGS, 32'hf, 4'hf, 0, 0);
    write_action = ACTION_FLAGS;
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("FLAGS write in core reset answered %b", response));
    if (bvalid_cycle < core_assert_cycle + 2)
      fail("bench: the FLAGS write in reset took effect before the reset did");
    expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, "FLAGS after a FLAGS write in core reset");
    push_update(delta_address(partition, 0), random_delta(), 0);

    // A write issued in a cycle that starts with an axi_aclk edge has its cycle R four cycles later
    wait_cycles(4);
    while (axi_aclk !== 1'b1)
      @(posedge clk);
    axi_write_start(REG_FLAGS, 32'hf, 4'hf, 0, 0);
    write_action = ACTION_FLAGS;
    wait_cycles(4 - flags_offset);
    core_release_request = 1'b1;
    released = cycle;
    first_ready = released + 3;
    word_at_partition = first_ready + 5;
    push_tone(random_tone(), 0, first_ready + tone_offset);
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("FLAGS write just after the core reset answered %b", response));
    if (core_release_cycle != released)
      fail($sformatf("bench: rst_n rose in cycle %0d, not %0d", core_release_cycle, released));
    if (bvalid_cycle != released + longint'(flags_offset))
      fail($sformatf("bench: the FLAGS write has cycle R %0d cycles after rst_n rose, not %0d", bvalid_cycle - released, flags_offset));
    expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, "FLAGS after a FLAGS write before tone_in_ready rose");

    wait_until_cycle(first_ready + tone_offset + 1);
    if (first_ready_cycle != first_ready + tone_offset)
      fail($sformatf("bench: tone 0 was taken %0d cycles after rst_n rose, not %0d", first_ready_cycle - released, 3 + tone_offset));
    if (last_update_cycle != first_ready)
      fail($sformatf("the word offered through the core reset was taken %0d cycles after rst_n rose, not in the first cycle of upd_ready, 3 cycles after",
                     last_update_cycle - released));
    else begin
      // A tone at the port in cycle t is at the partitions in cycle t + 1
      pending[pending.size() - 1].exact = 1'b1;
      pending[pending.size() - 1].lo = word_at_partition;
      pending[pending.size() - 1].hi = word_at_partition - 1;
    end
    note($sformatf("FLAGS write with cycle R = U - %0d, word of partition %0d taken in cycle U = %0d, and tone 0 in cycle U + %0d, which must use the %s word",
                   3 - flags_offset, partition, first_ready, tone_offset, tone_offset < 5 ? "old" : "new"));

`ifdef PARTITION_PINS
    wait_until_cycle(word_at_partition + 1);
    for (int other = 0; other < 4; other++)
      if (write_ready_first[other] != first_ready + 1)
        fail($sformatf("coef_wr_ready of partition %0d was first high after the core reset %s, not in cycle U + 1 = %0d", other,
                       write_ready_first[other] == NEVER ? "in no cycle so far" : $sformatf("in cycle %0d", write_ready_first[other]),
                       first_ready + 1));
    if (write_taken_cycle[partition] != word_at_partition)
      fail($sformatf("partition %0d took the word offered through the core reset %s, not in cycle U + 5 = %0d", partition,
                     write_taken_cycle[partition] == NEVER ? "in no cycle so far" : $sformatf("in cycle %0d", write_taken_cycle[partition]),
                     word_at_partition));
`endif

    // Tone 0 of the next symbol uses the new word in either case
    push_tones(64, min_spacing);
    wait_tones_idle();
    check_counters($sformatf("after the reset with a word of partition %0d and tone 0 in cycle U + %0d", partition, tone_offset));
  endtask

  // A core reset while a word waits at a busy partition's write port
  // With N = 33 a base word of group 1 taken in cycle t - 2 is held in its partition behind the
  // base reads of tones 32 and 0 (cycles t and t + 8) until cycle t + 19 at the earliest, as in
  // hold_word_behind_base_reads. A delta word of the same partition taken in cycle t - 1 or t is
  // offered behind it from about t + 5 and cannot be taken before t + 20. rst_n falls in cycle
  // t + 9, so the top's own logic enters reset in t + 11 with that word still offered, and the
  // partitions one edge later. Both words may be lost, but every other word of the partition
  // must keep its value. Tone 0 just after the reset and tone 0 of the next symbol read delta
  // word 0 and the base words of group 0, which must be the old ones exactly.
  task automatic reset_with_word_waiting(input int partition);
    longint tone_cycle;
    longint accepted_before;

    set_tone_count(33);
    restart();
    skip_to_index(32);
    wait_writes_idle();
    tone_cycle = cycle + 30;
    accepted_before = updates_accepted;
    exact_allowed = 1'b0;
    push_tone(random_tone(), 0, tone_cycle);
    push_tone(random_tone(), 0, tone_cycle + min_spacing);
    push_update(base_address(partition, 13), random_base(), tone_cycle - 2);
    push_update(delta_address(partition, 16), random_delta(), tone_cycle - 1);
    wait_until_cycle(tone_cycle + 1);
    exact_allowed = 1'b1;
    if (updates_accepted != accepted_before + 2 || last_update_cycle > tone_cycle)
      fail($sformatf("bench: %0d words were taken by cycle t + 1, the last in cycle t + %0d, not 2 by cycle t",
                     updates_accepted - accepted_before, last_update_cycle - tone_cycle));

    // Reset with the delta word offered to the partition
    wait_until_cycle(tone_cycle + 9);
    core_assert_request = 1'b1;
    while (rst_n !== 1'b0)
      @(posedge clk);
    if (core_assert_cycle != tone_cycle + 9)
      fail($sformatf("bench: rst_n fell in cycle t + %0d, not t + 9", core_assert_cycle - tone_cycle));
    wait_cycles(4);
    core_release_request = 1'b1;
    while (rst_n !== 1'b1)
      @(posedge clk);
`ifdef PARTITION_PINS
    if (write_waiting_at_reset !== 4'(1 << partition))
      fail($sformatf("in the cycle before the core reset took effect the write ports offered and not ready were %b (3 to 0), not partition %0d alone",
                     write_waiting_at_reset, partition));
`endif
    note($sformatf("core reset in cycle t + 9 = %0d with a delta word of partition %0d offered behind a held base word",
                   core_assert_cycle, partition));

    // Tone 0 after the reset and tone 0 of the next symbol
    push_tones(40, min_spacing);
    wait_tones_idle();
    check_counters($sformatf("after the reset with a word waiting at partition %0d", partition));
  endtask

  // A core reset in the cycle in which an offered word's partition turns ready
  // Just after a core reset every write port is ready in cycles U + 1, U + 3 and so on, where U
  // is the first cycle of upd_ready. A delta word taken in cycle U + 1 is offered from U + 6,
  // when its port is not ready. rst_n falls again in U + 5, so the top's own logic enters reset
  // in U + 7, the cycle in which the port turns ready, and the partitions one edge later. The
  // word may be lost, but every other word of the partition must keep its value.
  task automatic reset_as_port_turns_ready(input int partition);
    longint released;
    longint first_ready;

    set_ctrl(CTRL_ENABLE);
    wait_writes_idle();
    wait_tones_idle();
    core_assert_request = 1'b1;
    while (rst_n !== 1'b0)
      @(posedge clk);
    wait_cycles(4);
    core_release_request = 1'b1;
    released = cycle;
    first_ready = released + 3;
    push_update(delta_address(partition, 17), random_delta(), first_ready + 1);
    wait_until_cycle(first_ready + 5);
    core_assert_request = 1'b1;
    while (rst_n !== 1'b0)
      @(posedge clk);
    if (last_update_cycle != first_ready + 1)
      fail($sformatf("bench: the word was taken %0d cycles after rst_n rose, not in U + 1, 4 cycles after", last_update_cycle - released));
    if (core_assert_cycle != first_ready + 5)
      fail($sformatf("bench: rst_n fell again in cycle U + %0d, not U + 5", core_assert_cycle - first_ready));
    wait_cycles(4);
    core_release_request = 1'b1;
    while (rst_n !== 1'b1)
      @(posedge clk);
`ifdef PARTITION_PINS
    if (write_waiting_at_reset !== 4'(1 << partition))
      fail($sformatf("in the cycle before the core reset took effect the write ports offered and not ready were %b (3 to 0), not partition %0d alone",
                     write_waiting_at_reset, partition));
`endif
    note($sformatf("core reset in cycle U + 5 = %0d with a delta word of partition %0d offered from U + 6", core_assert_cycle, partition));

    push_tones(40, min_spacing);
    wait_tones_idle();
    check_counters($sformatf("after the reset as the write port of partition %0d turned ready", partition));
  endtask

  // AXI reset alone, in mid-traffic
  task automatic run_axi_reset();
    logic [31:0] data;
    logic [31:0] flags_before;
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
    first_axi_edge("the first write and read", aw_cycle, w_cycle, ar_cycle);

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

    // Drop flags kept over a second AXI reset, with no tone after it. A FLAGS read and a FLAGS
    // write both meet the first edge at which the AXI port is ready: the read still shows the
    // flags and the write clears them.
    push_tones(2, min_spacing);
    push_tone(random_tone(), min_spacing - 1, 0);
    push_tones(2, min_spacing);
    wait_tones_idle();
    set_ctrl(32'h0);
    push_tones(1, min_spacing);
    wait_tones_idle();
    check_counters("before the second AXI reset");
    read_register(REG_FLAGS, flags_before);
    if ((flags_before & {28'h0, FLAG_SPACING | FLAG_IDLE}) !== {28'h0, FLAG_SPACING | FLAG_IDLE})
      fail($sformatf("FLAGS %h before the second AXI reset, expected SPACING_DROP and IDLE_DROP set", flags_before));

    axi_assert_request = 1'b1;
    while (axi_aresetn !== 1'b0)
      @(posedge clk);
    wait_cycles(20);
    axi_release_request = 1'b1;
    axi_write_start(REG_FLAGS, 32'hf, 4'hf, 0, 0);
    write_action = ACTION_FLAGS;
    axi_read_start(REG_FLAGS, 0);
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("FLAGS write in the first AXI cycle after the reset answered %b", response));
    axi_read_finish(data, response);
    if (response !== OKAY || data !== flags_before)
      fail($sformatf("FLAGS read in the first AXI cycle after the reset gave %h with response %b, expected %h as before the reset",
                     data, response, flags_before));
    first_axi_edge("the FLAGS write and read", aw_cycle, w_cycle, ar_cycle);
    expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, "FLAGS after the clear in the first AXI cycle");
    check_counters("after the second AXI reset");
    full_scale_axi_reset();
  endtask

  // AWREADY, WREADY and ARREADY rise at the third rising axi_aclk edge after axi_aresetn rises,
  // which starts cycle axi_release_cycle + 6. Requests that waited through the reset are taken
  // at the next edge, which starts cycle axi_release_cycle + 8.
  task automatic first_axi_edge(input string what, input longint address_cycle, input longint data_cycle, input longint read_cycle);
    longint first;
    first = axi_release_cycle + 8;
    if (address_cycle != first || data_cycle != first || read_cycle != first)
      fail($sformatf("%s after the AXI reset were taken at the edges of cycles %0d, %0d and %0d, expected all at %0d, %0d cycles after axi_aresetn rose",
                     what, address_cycle, data_cycle, read_cycle, first, first - axi_release_cycle));
  endtask

  // End of a BIST run whose cycle R is bist_effect_cycle - 1
  // STATUS is polled every 256 cycles and then read in the cycle probe cycles before BIST_DONE
  // must be set and four cycles later, which fall on either side of it.
  task automatic finish_bist(input logic [17:0] expected_fail, input longint probe);
    logic [31:0] status;
    logic [31:0] data;
    longint start;
    longint done_cycle;
    string macro_name;

    start = bist_effect_cycle - 1;
    done_cycle = start + BIST_DONE_CYCLES;
    read_register(REG_STATUS, status);
    while (status[STATUS_BIST_DONE] !== 1'b1 && cycle < done_cycle - probe - 300) begin
      if (status[STATUS_BIST_BUSY] === 1'b1) begin
        bist_open_from = ar_cycle;
        if (bist_first_upd_cycle < ar_cycle)
          fail($sformatf("upd_ready rose in cycle %0d while STATUS still shows BIST busy", bist_first_upd_cycle));
      end
      wait_cycles(256);
      read_register(REG_STATUS, status);
    end
    if (status[STATUS_BIST_DONE] === 1'b1)
      fail($sformatf("STATUS shows BIST_DONE in cycle R + %0d, before R + %0d", ar_cycle - 1 - start, BIST_DONE_CYCLES));

    // Either side of the edge that sets BIST_DONE
    read_status_at(done_cycle - probe, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0 || status[STATUS_BIST_FAIL] !== 1'b0)
      fail($sformatf("STATUS in cycle R + %0d: %h, expected BIST_BUSY 1, BIST_DONE 0 and BIST_FAIL 0", BIST_DONE_CYCLES - probe, status));
    if (bist_first_upd_cycle < ar_cycle)
      fail($sformatf("upd_ready rose in cycle %0d while STATUS still shows BIST busy", bist_first_upd_cycle));
    bist_open_from = ar_cycle;
    read_status_at(done_cycle - probe + 4, status);
    if (status[STATUS_BIST_DONE] !== 1'b1) begin
      fail($sformatf("STATUS in cycle R + %0d: %h, BIST not done", BIST_DONE_CYCLES - probe + 4, status));
      return;
    end
    note($sformatf("BIST done after about %0d cycles", read_done_cycle - start));

    // upd_ready rises one edge after BIST_DONE
    if (bist_first_upd_cycle == NEVER)
      fail("upd_ready did not rise after BIST");
    else begin
      if (ar_cycle < bist_first_upd_cycle)
        fail($sformatf("STATUS shows BIST_DONE in cycle %0d, before upd_ready rose in cycle %0d", ar_cycle - 1, bist_first_upd_cycle));
      note($sformatf("BIST_DONE set %0d cycles after cycle R of BIST_START", bist_first_upd_cycle - 1 - start));
      if (bist_first_upd_cycle != done_cycle + 1)
        fail($sformatf("upd_ready rose in cycle R + %0d, expected R + %0d", bist_first_upd_cycle - start, BIST_DONE_CYCLES + 1));
    end
    bist_model = 1'b0;
    bist_open_until = ar_cycle;
    bist_watch = 1'b0;
    zero_memories(bist_effect_cycle);

    if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_FAIL] !== |expected_fail)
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
    if (data !== {14'h0, expected_fail})
      fail($sformatf("BIST_FAIL reads %h, expected %h", data, expected_fail));
  endtask

  // BIST started under traffic
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] data;
    longint accepted_before;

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
    note("BIST started");
    wait_tones_idle();
    read_register(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0)
      fail($sformatf("STATUS during BIST: %h", status));
    control_write(REG_COMMAND, COMMAND_BIST_START, ACTION_COMMAND);
    check_full_scale("during BIST", data);

    // The words still waiting are taken one edge after BIST_DONE, so the second read comes no
    // later than the cycle in which it is set.
    finish_bist(18'h0, 4);
    check_full_scale("after BIST", data);

    // Zero coefficients until new ones are written
    wait_cycles(20);
    push_tones(40, min_spacing);
    wait_tones_idle();
    check_counters("after BIST");
    load_coefficients(64);
    push_tones(70, min_spacing);
    wait_tones_idle();
    check_counters("at the end");
    full_scale_bist();
  endtask

  // Fail bits that March C- must give in BIST run number run for the faults of tests/cases/NAME.txt
  // Stuck and coupling faults are all found. A held read is found only at the first and the last
  // word, because elsewhere every read follows a read with the same expected value.
  function automatic logic [17:0] faults_found(string list, int run);
    logic [17:0] found;
    string names[18];
    string line;
    string name;
    string kind;
    int handle;
    int fields;
    int word;
    int bit_number;
    int source_word;
    int source_bit;
    int first;
    int last;
    int macro;
    int last_word;

    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < 4; bank++)
        names[4*partition + bank] = $sformatf("u_part%0d.%s.u_macro", partition, bank == 3 ? "u_base" : $sformatf("u_delta%0d", bank));
    names[16] = "u_update.u_stage_data.u_macro";
    names[17] = "u_update.u_stage_addr.u_macro";

    found = '0;
    handle = $fopen({"tests/cases/", list, ".txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read tests/cases/%s.txt", list));
      return found;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      fields = $sscanf(line, "%s %s %d %d %d %d %d %d", name, kind, word, bit_number, source_word, source_bit, first, last);
      if (fields <= 0)
        continue;
      macro = -1;
      foreach (names[index])
        if (names[index] == name)
          macro = index;
      last_word = macro >= 16 ? 255 : 1023;
      if (fields != 8 || macro < 0 || word > last_word || source_word > last_word || bit_number > 63 || source_bit > 63) begin
        fail($sformatf("bench: fault line not understood: %s", line));
        continue;
      end
      if (run < first || run > last)
        continue;
      if (kind != "hold" || word == 0 || word == last_word)
        found[macro] = 1'b1;
    end
    $fclose(handle);
    return found;
  endfunction

  // BIST with faults in the macro models
  // The fault list holds faults of the first and of the second BIST run. Each run must fail
  // exactly the macros whose faults March C- finds, so the second run also shows that a start
  // clears the first run's fail bits. The first run starts while a base word waits in its
  // partition behind base reads, with tones in flight.
  task automatic run_bist_faults();
    string list;
    logic [17:0] wanted_fail[2];
    longint tone_cycle;
    longint start;

    if (!$value$plusargs("sram_faults=%s", list)) begin
      fail("bist_faults runs with +sram_faults=NAME");
      return;
    end
    for (int run = 0; run < 2; run++) begin
      wanted_fail[run] = faults_found(list, run + 1);
      note($sformatf("BIST run %0d with the faults of tests/cases/%s.txt must give BIST_FAIL %h", run + 1, list, wanted_fail[run]));
    end

    start_engine(33);
    hold_word_behind_base_reads(2, 5, tone_cycle);
    wait_until_cycle(tone_cycle + 8);
    control_write(REG_COMMAND, COMMAND_BIST_START, ACTION_COMMAND);
    start = bvalid_cycle;
    note($sformatf("BIST started with cycle R at t + %0d, while the base word waits for cycle t + 19", start - tone_cycle));
    if (start < tone_cycle + min_spacing + 1 || start > tone_cycle + 18)
      fail($sformatf("bench: cycle R of BIST_START is t + %0d, outside t + 9 to t + 18", start - tone_cycle));
    wait_tones_idle();
    finish_bist(wanted_fail[0], 4);

    wait_cycles(100);
    control_write(REG_COMMAND, COMMAND_BIST_START, ACTION_COMMAND);
    note("second BIST started");
    finish_bist(wanted_fail[1], 2);

    // Zero coefficients, then new ones
    wait_cycles(20);
    push_tones(40, min_spacing);
    wait_tones_idle();
    check_counters("after the second BIST");
    load_coefficients(33);
    push_tones(70, min_spacing);
    wait_tones_idle();
    check_counters("at the end");
  endtask

  // Framers paused across BIST
  // Each case sends tones 0 to k-1 of a symbol on loaded coefficients, stops, runs BIST with no
  // tone coming and resumes with tone k. BIST leaves the decompressor's running values behind,
  // so tones k to 31 must be dropped by RESYNC and tones 32 to 63 must give zero outputs. The
  // coefficients are then loaded again for a whole symbol, which the next case starts.
  task automatic run_bist_pause();
    int pauses[3] = '{10, 3, 28};
    start_engine(64);
    foreach (pauses[item])
      bist_pause_case(pauses[item]);
  endtask

  task automatic bist_pause_case(input int pause);
    logic [1:0] response;
    logic [1:0] read_reply;
    logic [31:0] status;
    longint processed_before;
    longint valid_before;
    string what;

    what = $sformatf("pause after tone %0d", pause - 1);
    if (model_index != 0)
      fail($sformatf("bench: %s: the symbol starts at index %0d, not 0", what, model_index));
    clear_flags(4'hf);
    clear_drop_count();

    // Tones 0 to k-1
    processed_before = processed_count;
    push_tones(pause, min_spacing);
    wait_tones_idle();
    if (processed_count - processed_before != longint'(pause))
      fail($sformatf("%s: %0d of the %0d tones before BIST were processed", what, processed_count - processed_before, pause));
    expect_register(REG_STATUS, 32'h0, 32'h1 << STATUS_RESYNC, $sformatf("%s: STATUS before BIST", what));

    // BIST_START with a STATUS read of cycle R + 1
    // The write is issued in a cycle that starts with an axi_aclk edge, and the read waits two
    // axi_aclk cycles, so its AR handshake meets the edge that ends cycle R + 1.
    while (axi_aclk !== 1'b1 || write_busy || read_busy)
      @(posedge clk);
    axi_write_start(REG_COMMAND, COMMAND_BIST_START, 4'hf, 0, 0);
    write_action = ACTION_COMMAND;
    axi_read_start(REG_STATUS, 2);
    axi_write_finish(response);
    axi_read_finish(status, read_reply);
    if (response !== OKAY || read_reply !== OKAY)
      fail($sformatf("%s: BIST_START answered %b and the STATUS read %b", what, response, read_reply));
    if (ar_cycle - 1 != bvalid_cycle + 1)
      fail($sformatf("bench: %s: the STATUS read met cycle %0d, not cycle R + 1 = %0d", what, ar_cycle - 1, bvalid_cycle + 1));
    if (status[STATUS_RESYNC] !== 1'b1 || status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0)
      fail($sformatf("%s: STATUS in cycle R + 1 of BIST_START reads %h, expected RESYNC 1, BIST_BUSY 1 and BIST_DONE 0", what, status));

    // No tone while BIST runs
    finish_bist(18'h0, 4);
    read_register(REG_STATUS, status);
    if ((status & 32'h01ff_01ff) !== 32'h0000_0195)
      fail($sformatf("%s: STATUS after BIST_DONE reads %h, expected 00000195 (RESYNC still set from BIST_START)", what, status));
    expect_register(REG_FLAGS, 32'h0, 32'hffff_ffff, $sformatf("%s: FLAGS after BIST with no tone", what));
    expect_register(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, $sformatf("%s: DROP_COUNT after BIST with no tone", what));

    // Tones k to 63 without new coefficients
    processed_before = processed_count;
    valid_before = valid_outputs;
    zero_outputs = 1'b1;
    push_tones(2 * GROUP - pause, min_spacing);
    wait_tones_idle();
    zero_outputs = 1'b0;
    if (valid_outputs - valid_before != longint'(GROUP) || processed_count - processed_before != longint'(GROUP))
      fail($sformatf("%s: %0d outputs after BIST, expected %0d for tones 32 to 63, with tones %0d to 31 dropped", what,
                     valid_outputs - valid_before, GROUP, pause));
    expect_register(REG_FLAGS, {28'h0, FLAG_RESYNC}, 32'hffff_ffff, $sformatf("%s: FLAGS after resuming", what));
    expect_register(REG_DROP_COUNT, GROUP - pause, 32'hffff_ffff, $sformatf("%s: DROP_COUNT after resuming", what));
    expect_register(REG_STATUS, 32'h0, 32'h1 << STATUS_RESYNC, $sformatf("%s: STATUS after tone 32", what));
    check_counters($sformatf("%s: after resuming", what));

    // Coefficients again, then a whole symbol on them
    load_coefficients(2 * GROUP);
    processed_before = processed_count;
    push_tones(2 * GROUP, min_spacing);
    wait_tones_idle();
    if (processed_count - processed_before != longint'(2 * GROUP))
      fail($sformatf("%s: %0d of %0d tones processed after the coefficients were loaded again", what, processed_count - processed_before,
                     2 * GROUP));
    check_counters($sformatf("%s: after loading the coefficients again", what));
  endtask

  // A base word held in its partition behind base reads
  // With N = 33 tone 32 is a group of its own, and tone 0 follows it 8 cycles later, so group 0's
  // column 0 read waits a cycle and the base tables are read in every cycle from t + 4 to t + 18,
  // where t is the cycle of tone 32 at the port. A base word of group 1 taken at the update port in
  // cycle t - 2 reaches its partition in cycle t + 3 or t + 4 and cannot be written before cycle
  // t + 19. Tones 1 to 31 follow one a cycle and are dropped.
  task automatic hold_word_behind_base_reads(input int partition, input int column, output longint tone_cycle);
    set_tone_count(33);
    restart();
    skip_to_index(32);
    wait_writes_idle();
    tone_cycle = cycle + 30;
    exact_allowed = 1'b0;
    push_tone(random_tone(), 0, tone_cycle);
    push_tone(random_tone(), 0, tone_cycle + min_spacing);
    schedule_tones(31, tone_cycle + min_spacing + 1, 1);
    push_update(base_address(partition, 8 + column), random_base(), tone_cycle - 2);
    wait_until_cycle(tone_cycle);
    exact_allowed = 1'b1;
    if (last_update_cycle != tone_cycle - 2)
      fail($sformatf("bench: the held base word was taken in cycle t + %0d, not t - 2", last_update_cycle - tone_cycle));
    else
      // Tone 32 in cycle t reads the old word, as it would with the partitions idle
      pending[pending.size() - 1].lo = tone_cycle + 1;
    note($sformatf("base word %0d of partition %0d taken in cycle t - 2 = %0d, tones 32 and 0 in cycles t and t + 8: the base tables are read from t + 4 to t + 18, so the word is written in t + 19 at the earliest",
                   8 + column, partition, tone_cycle - 2));
  endtask

  // Coefficient words of the tones first_index to first_index + count - 1, all partitions
  task automatic load_section(input int first_index, input int count);
    int first_word;
    int last_word;
    first_word = 8 * (first_index / GROUP);
    last_word = 8 * ((first_index + count + GROUP - 1) / GROUP);
    for (int partition = 0; partition < 4; partition++) begin
      for (int word = first_word; word < last_word; word++)
        push_update(base_address(partition, word), random_base(), 0);
      for (int index = first_index; index < first_index + count; index++)
        push_update(delta_address(partition, index), random_delta(), 0);
    end
    wait_writes_idle();
  endtask

  // Tones one a cycle with the engine disabled, dropped as idle, until the index is target
  task automatic skip_to_index(input int target);
    int count;
    set_ctrl(32'h0);
    count = target - model_index;
    if (count <= 0)
      count += working_count;
    push_tones(count, 1);
    wait_tones_idle();
    if (model_index != target)
      fail($sformatf("bench: skipping tones left the index at %0d, not %0d", model_index, target));
    set_ctrl(CTRL_ENABLE);
  endtask

  // Single words against the reads of tone 0 with N = 32
  // Tones 1 to 31 of each pass come one a cycle and are dropped, so tone 0 returns every 53
  // cycles and each word is alone in flight. The words are delta word 0 and the eight base words
  // of group 0, for each partition, and each reaches the partition from two cycles before to one
  // cycle after the cycle in which the macro reads it. The partitions' write ports take a word
  // only in every second cycle while idle, so each word is sent twice, with tone 0 on either
  // parity. Two passes at the end read the last words.
  task automatic words_against_group_start();
    localparam int PASS = 53;
    localparam int WORDS = 9 * 4 * 4 * 2;
    longint start;
    longint tone_cycle;
    longint late_before;
    longint exact_before;
    int choice;
    int target;
    int partition;
    int offset;

    set_tone_count(32);
    restart();
    late_before = updates_late;
    exact_before = exact_words;
    start = cycle + 40;
    for (int pass = 0; pass < WORDS + 2; pass++) begin
      tone_cycle = start + longint'(pass) * PASS;
      schedule_tones(GROUP, tone_cycle, 1);
      if (pass < WORDS) begin
        choice = pass / 2;
        target = choice / 16;
        partition = choice % 4;
        offset = (target < 2 ? -6 : target - 6) + (choice / 4) % 4;
        if (target == 0)
          push_update(delta_address(partition, 0), random_delta(), tone_cycle + longint'(offset));
        else
          push_update(base_address(partition, target - 1), random_base(), tone_cycle + longint'(offset));
      end
    end
    wait_tones_idle();
    if (updates_late != late_before)
      fail($sformatf("bench: %0d words against tone 0 were taken late", updates_late - late_before));
    if (exact_words - exact_before != longint'(WORDS))
      fail($sformatf("bench: %0d of %0d words against tone 0 were alone in flight", exact_words - exact_before, WORDS));
    check_counters("after the words against tone 0");
  endtask

  // Words of the delta banks against the tones that read them, at N = MAX_N
  // Tones 1024 to 1119 read bank 1 and tones 2048 to 2143 bank 2, 9 cycles apart so that they
  // alternate in parity. In the first pass over each section every partition gets words of
  // tones in it, arriving within a cycle of the tone's read, once for each parity. The second
  // pass reads them all again.
  task automatic words_against_banks();
    localparam longint SPACING = 9;
    longint start;
    longint late_before;
    int banks;
    int bank;
    int tone;
    int offset;

    banks = max_tones / 1024 - 1;
    set_tone_count(max_tones);
    for (int section = 0; section < banks; section++)
      load_section(1024 * (section + 1), 3 * GROUP);
    restart();
    late_before = updates_late;
    for (int section = 0; section < 2 * banks; section++) begin
      bank = section % banks + 1;
      skip_to_index(1024 * bank);
      start = cycle + 20;
      schedule_tones(3 * GROUP, start, SPACING);
      if (section < banks)
        for (int step = 0; step < 16; step++) begin
          tone = 4 + 5 * step;
          offset = step / 8 - 5;
          push_update(delta_address((step / 2) % 4, 1024 * bank + tone), random_delta(), start + longint'(tone) * SPACING + longint'(offset));
        end
      wait_tones_idle();
    end
    if (updates_late != late_before)
      fail($sformatf("bench: %0d words against bank reads were taken late", updates_late - late_before));
    check_counters("after the words against bank reads");
  endtask

  // A batch held and then released into running tones
  // Each partition's words follow each other in the queue, so they reach its write port back to
  // back and meet its delta reads and the base reads of group starts. The tones are 9 cycles
  // apart, so the reads fall on both parities of the write port's ready.
  task automatic batch_into_tones();
    localparam int PER_PARTITION = 16 + GROUP;
    localparam longint SPACING = 9;
    longint start;
    int partition;
    int word;

    set_tone_count(64);
    restart();
    start = cycle + 20;
    schedule_tones(4 * 64, start, SPACING);
    set_ctrl(CTRL_ENABLE | CTRL_HOLD);
    for (int position = 0; position < 4 * PER_PARTITION; position++) begin
      partition = position / PER_PARTITION;
      word = position % PER_PARTITION;
      if (word < 16)
        push_update(base_address(partition, word), random_base(), 0);
      else
        push_update(delta_address(partition, word - 16), random_delta(), 0);
    end
    wait_updates_sent();
    set_ctrl(CTRL_ENABLE);
    wait_writes_idle();
    if (cycle > start + 3 * 64 * SPACING)
      fail("bench: the batch was still being written after the third pass of tones");
    wait_tones_idle();
    check_counters("after the batch released into tones");
  endtask

  // WRITES_IDLE while a word is held in its partition
  // STATUS is read every four cycles from t + 4 until WRITES_IDLE is 1. Every read of a cycle up
  // to t + 18 must show 0, and tone 32 of the next symbol, the first tone after that read to read
  // the word, must use it.
  task automatic writes_idle_behind_base_reads();
    logic [31:0] status;
    longint tone_cycle;
    longint idle_cycle;
    longint idle_seen;
    string samples;

    hold_word_behind_base_reads(2, 5, tone_cycle);
    wait_until_cycle(tone_cycle + 3);
    idle_cycle = NEVER;
    idle_seen = NEVER;
    samples = "";
    while (idle_cycle == NEVER && cycle < tone_cycle + 400) begin
      read_status_next(status);
      samples = {samples, $sformatf(" t+%0d:%b", ar_cycle - 1 - tone_cycle, status[STATUS_WRITES_IDLE])};
      if (status[STATUS_WRITES_IDLE] === 1'b1) begin
        idle_cycle = ar_cycle - 1;
        idle_seen = read_done_cycle;
        writes_seen_idle(read_done_cycle);
      end
      if (status[STATUS_QUEUE_EMPTY] !== 1'b1)
        fail($sformatf("STATUS in cycle t + %0d shows the queue not empty: %h", ar_cycle - 1 - tone_cycle, status));
    end
    note($sformatf("WRITES_IDLE in the cycles of the reads:%s", samples));
    if (idle_cycle == NEVER)
      fail("WRITES_IDLE did not return to 1 after the held base word");
    else if (idle_cycle <= tone_cycle + 18)
      fail($sformatf("WRITES_IDLE is 1 in cycle t + %0d, while the base word taken in cycle t - 2 cannot be written before t + 19", idle_cycle - tone_cycle));

    push_tone(random_tone(), min_spacing, 0);
    push_tones(8, min_spacing);
    wait_tones_idle();
    if (last_processed_cycle - 8 * min_spacing <= idle_seen)
      fail("bench: tone 32 of the next symbol came before WRITES_IDLE was read as 1");
    check_counters("after the word held behind base reads");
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

    words_against_group_start();
    words_against_banks();
    batch_into_tones();
    writes_idle_behind_base_reads();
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
    unmapped = '{12'h030, 12'h034, 12'h100, 12'hFFC};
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

    // FULL_SCALE is mapped: reads and writes answer OKAY
    check_full_scale("FULL_SCALE read", data);
    axi_write_start(REG_FULL_SCALE, 32'hffff_ffff, 4'hf, 0, 0);
    write_action = ACTION_FULL_SCALE;
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("write to FULL_SCALE answered %b, expected OKAY", response));
    expect_full_scale(8'h00, "FULL_SCALE after clearing every bit");

    // Tones still run on the kept count
    push_tones(70, min_spacing);
    wait_tones_idle();
    check_counters("at the end");
    full_scale_rules();
  endtask

  // Full-scale outputs
  // Line l's row holds 1024 times row l of the 8x8 Hadamard matrix, with exponent 0 and zero
  // deltas, so every tone of group 0 gives y = H·x exactly. The tone a·H(l) with e added in
  // column 0 then gives 8a + e on line l and e, from 0 to 7, on every other line.
  function automatic int hadamard(int line, int column);
    return $countones(line & column) % 2 == 0 ? 1 : -1;
  endfunction

  task automatic load_full_scale_rows();
    logic [63:0] word;
    set_tone_count(32);
    for (int partition = 0; partition < 4; partition++) begin
      for (int column = 0; column < 8; column++) begin
        word = '0;
        for (int lane = 0; lane < 2; lane++)
          word[32*lane +: 28] = pack_coefficient(0, 1024 * hadamard(2 * partition + lane, column), 0);
        push_update(base_address(partition, column), word, 0);
      end
      for (int index = 0; index < GROUP; index++)
        push_update(delta_address(partition, index), 64'h0, 0);
    end
    wait_writes_idle();
    restart();
    set_ctrl(CTRL_ENABLE);
  endtask

  // Tone whose real or imaginary output on line is value, saturated to 16 bits
  function automatic logic [223:0] full_scale_tone(int line, bit imaginary, int value);
    logic [223:0] tone;
    int scale;
    int rest;
    int symbol;
    scale = value >= 0 ? value / 8 : -((7 - value) / 8);
    rest = value - 8 * scale;
    tone = '0;
    for (int column = 0; column < 8; column++) begin
      symbol = scale * hadamard(line, column) + (column == 0 ? rest : 0);
      if (symbol < -8192 || symbol > 8191)
        fail($sformatf("bench: no tone gives %0d on line %0d", value, line));
      tone[28*column + (imaginary ? 14 : 0) +: 14] = 14'(symbol);
    end
    return tone;
  endfunction

  task automatic full_scale_output(input int line, input bit imaginary, input int value, input logic [7:0] wanted);
    push_tone(full_scale_tone(line, imaginary, value), min_spacing, 0);
    wait_tones_idle();
    expect_full_scale(wanted, $sformatf("after %0d on the %s part of line %0d", value, imaginary ? "imaginary" : "real", line));
  endtask

  task automatic set_full_scale(input logic [7:0] lines);
    for (int line = 0; line < 8; line++)
      if (lines[line])
        push_tone(full_scale_tone(line, line % 2 == 1, 32767), min_spacing, 0);
    wait_tones_idle();
  endtask

  task automatic write_full_scale(input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write_start(REG_FULL_SCALE, data, strobe, 0, 0);
    write_action = ACTION_FULL_SCALE;
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("FULL_SCALE write of %h with strobe %b answered %b", data, strobe, response));
  endtask

  // A clear of bits 0 and 3 whose cycle R is offset cycles after a full-scale output on line 0
  // The write is issued in a cycle that starts with an axi_aclk edge, so its cycle R is 4 cycles
  // later, and the tone is scheduled latency_expected cycles ahead of its output.
  task automatic clear_next_to_output(input int offset);
    logic [1:0] response;
    longint issue;
    longint clear_cycle;
    longint tone_cycle;

    set_full_scale(8'h08);
    expect_full_scale(8'h08, "with bit 3 set");
    while (axi_aclk !== 1'b1 || write_busy || read_busy)
      @(posedge clk);
    issue = cycle + 40;
    clear_cycle = issue + 4;
    tone_cycle = clear_cycle - longint'(offset) - latency_expected;
    push_tone(full_scale_tone(0, 1'b0, 32767), 0, tone_cycle);
    wait_until_cycle(issue);
    axi_write_start(REG_FULL_SCALE, 32'h0000_0009, 4'h1, 0, 0);
    write_action = ACTION_FULL_SCALE;
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("FULL_SCALE clear answered %b", response));
    if (bvalid_cycle != clear_cycle)
      fail($sformatf("bench: the FULL_SCALE clear has cycle R %0d, not %0d", bvalid_cycle, clear_cycle));
    wait_tones_idle();
    if (last_tone_cycle != tone_cycle)
      fail($sformatf("bench: the full-scale tone was taken in cycle %0d, not %0d", last_tone_cycle, tone_cycle));
    note($sformatf("FULL_SCALE clear of 0x09 in cycle R = %0d, full-scale output on line 0 in cycle R %s %0d", clear_cycle,
                   offset > 0 ? "-" : "+", offset > 0 ? offset : -offset));
    expect_full_scale(offset > 0 ? 8'h00 : 8'h01, $sformatf("after a clear %0d cycles after the output", offset));
    clear_full_scale(8'hff);
  endtask

  // A clear with a read of FULL_SCALE, the read read_wait AXI cycles after the write
  task automatic clear_with_read(input logic [7:0] mask, input int read_wait, output longint distance);
    logic [31:0] data;
    logic [1:0] write_reply;
    logic [1:0] read_reply;
    axi_write_start(REG_FULL_SCALE, {24'h0, mask}, 4'h1, 0, 0);
    write_action = ACTION_FULL_SCALE;
    axi_read_start(REG_FULL_SCALE, read_wait);
    axi_write_finish(write_reply);
    axi_read_finish(data, read_reply);
    if (write_reply !== OKAY)
      fail($sformatf("FULL_SCALE clear of %h answered %b", mask, write_reply));
    distance = ar_cycle - bvalid_cycle;
    full_scale_read(data, read_reply, $sformatf("FULL_SCALE read taken %0d cycles from the edge where BVALID of its clear rose", distance));
    note($sformatf("FULL_SCALE read taken %0d cycles from the edge where BVALID of a clear of %h rose returned %h", distance, mask, data));
  endtask

  // FULL_SCALE set and clear rule, for every line and part
  task automatic full_scale_rules();
    logic [1:0] response;
    logic [31:0] data;
    longint distance;
    bit before_seen;
    bit after_seen;

    load_full_scale_rows();
    clear_full_scale(8'hff);

    // Each line and part: only -32,768 and +32,767 set the line's bit, reached or saturated
    for (int line = 0; line < 8; line++)
      for (int imaginary = 0; imaginary < 2; imaginary++) begin
        full_scale_output(line, imaginary[0], 32766, 8'h00);
        full_scale_output(line, imaginary[0], -32767, 8'h00);
        full_scale_output(line, imaginary[0], 32767, 8'(1 << line));
        clear_full_scale(8'(1 << line));
        expect_full_scale(8'h00, "after the clear, with the output still at +32,767");
        full_scale_output(line, imaginary[0], -32768, 8'(1 << line));
        clear_full_scale(8'hff);
        full_scale_output(line, imaginary[0], 65528, 8'(1 << line));
        clear_full_scale(8'(1 << line));
        full_scale_output(line, imaginary[0], -65528, 8'(1 << line));
        clear_full_scale(8'(1 << line));
        expect_full_scale(8'h00, "after the clear, with the output still at -32,768");
      end
    check_counters("after every line and part");

    // Output against a clear of bits 0 and 3: in cycle R or later it stays, before R it goes
    for (int offset = -1; offset <= 2; offset++)
      clear_next_to_output(offset);

    // Partial masks, writes without byte 0 and the upper bytes
    set_full_scale(8'hff);
    expect_full_scale(8'hff, "with every line set");
    clear_full_scale(8'h0f);
    expect_full_scale(8'hf0, "after clearing bits 3 to 0");
    write_full_scale(32'hffff_ffff, 4'he);
    expect_full_scale(8'hf0, "after a write without byte 0");
    write_full_scale(32'hffff_ff00, 4'hf);
    expect_full_scale(8'hf0, "after a write of ones above byte 0");
    write_full_scale(32'hffff_ffff, 4'h0);
    expect_full_scale(8'hf0, "after a write with no strobe");
    clear_full_scale(8'h30);
    expect_full_scale(8'hc0, "after clearing bits 5 and 4");
    clear_full_scale(8'h40);
    expect_full_scale(8'h80, "after clearing bit 6");
    write_full_scale(32'h0000_0080, 4'h1);
    expect_full_scale(8'h00, "after clearing bit 7");

    // A read at the edge where a clear's BVALID rises returns the value before it
    set_full_scale(8'h0f);
    before_seen = 1'b0;
    after_seen = 1'b0;
    for (int read_wait = 0; read_wait < 4; read_wait++) begin
      clear_with_read(8'(1 << read_wait), read_wait, distance);
      if (distance == 0)
        before_seen = 1'b1;
      if (distance > 0)
        after_seen = 1'b1;
    end
    if (!before_seen || !after_seen)
      fail("bench: no FULL_SCALE read met the edge of a clear's BVALID, or none came after it");
    expect_full_scale(8'h00, "after four clears with reads");

    // Register port: 0x02C is mapped, 0x030 is not
    axi_read(12'h030, data, response);
    if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("read of unmapped 030 gave %h with response %b", data, response));
    axi_write(12'h030, 32'hffff_ffff, 4'hf, response);
    if (response !== SLVERR)
      fail($sformatf("write to unmapped 030 answered %b", response));
    axi_read(12'h02F, data, response);
    full_scale_read(data, response, "FULL_SCALE read at offset 0x02F");
    check_counters("after the FULL_SCALE rules");
  endtask

  // FULL_SCALE over BIST
  task automatic full_scale_bist();
    load_full_scale_rows();
    clear_full_scale(8'hff);

    // BIST: bits set before it stay and none is set while it runs. The output register still
    // holds +32,767 on line 4 after its bit is cleared, and the tones during BIST are dropped.
    set_full_scale(8'h81);
    set_full_scale(8'h10);
    clear_full_scale(8'h10);
    expect_full_scale(8'h81, "before BIST");
    control_write(REG_COMMAND, COMMAND_BIST_START, ACTION_COMMAND);
    for (int line = 0; line < 8; line++)
      push_tone(full_scale_tone(line, 1'b0, -32768), min_spacing, 0);
    wait_tones_idle();
    expect_full_scale(8'h81, "during BIST, after full-scale tones");
    clear_full_scale(8'h01);
    expect_full_scale(8'h80, "during BIST, after clearing bit 0");
    finish_bist(18'h0, 4);
    expect_full_scale(8'h80, "after BIST");
    wait_cycles(20);
    set_full_scale(8'hff);
    expect_full_scale(8'h80, "after tones on the zeroed coefficients");
    check_counters("after BIST with FULL_SCALE set");
  endtask

  // FULL_SCALE over a core reset
  task automatic full_scale_core_reset();
    logic [1:0] response;
    longint released;
    longint first_ready;

    load_full_scale_rows();
    clear_full_scale(8'hff);

    // Core reset with bits set: in reset FULL_SCALE reads 0 and a write to it is lost
    set_full_scale(8'h5a);
    expect_full_scale(8'h5a, "before the core reset");
    core_assert_request = 1'b1;
    while (rst_n !== 1'b0)
      @(posedge clk);
    wait_cycles(3);
    expect_full_scale(8'h00, "in core reset");
    write_full_scale(32'h0000_00ff, 4'hf);
    expect_full_scale(8'h00, "after a write in core reset");

    // A clear with cycle R two cycles after rst_n rises, then a full-scale tone on line 5 in the
    // first cycle of tone_in_ready
    wait_cycles(4);
    while (axi_aclk !== 1'b1)
      @(posedge clk);
    axi_write_start(REG_FULL_SCALE, 32'h0000_00ff, 4'h1, 0, 0);
    write_action = ACTION_FULL_SCALE;
    wait_cycles(2);
    core_release_request = 1'b1;
    released = cycle;
    first_ready = released + 3;
    push_tone(full_scale_tone(5, 1'b1, -32768), 0, first_ready);
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("FULL_SCALE write just after the core reset answered %b", response));
    if (bvalid_cycle != released + 2)
      fail($sformatf("bench: the FULL_SCALE write has cycle R %0d cycles after rst_n rose, not 2", bvalid_cycle - released));
    wait_tones_idle();
    if (first_ready_cycle != first_ready)
      fail($sformatf("bench: the first tone after the core reset was taken %0d cycles after rst_n rose, not 3", first_ready_cycle - released));
    expect_full_scale(8'h20, "after a full-scale tone in the first cycle of tone_in_ready");
    check_counters("after the core reset with FULL_SCALE set");
  endtask

  // FULL_SCALE over an AXI reset
  task automatic full_scale_axi_reset();
    logic [1:0] response;
    logic [31:0] data;

    load_full_scale_rows();
    clear_full_scale(8'hff);

    // AXI reset alone keeps the bits. A clear and a read in the first AXI cycle after it: the
    // read still shows the bits and the clear removes bit 2.
    set_full_scale(8'h24);
    expect_full_scale(8'h24, "before the AXI reset");
    axi_assert_request = 1'b1;
    while (axi_aresetn !== 1'b0)
      @(posedge clk);
    wait_cycles(20);
    axi_release_request = 1'b1;
    axi_write_start(REG_FULL_SCALE, 32'h0000_0004, 4'h1, 0, 0);
    write_action = ACTION_FULL_SCALE;
    axi_read_start(REG_FULL_SCALE, 0);
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("FULL_SCALE write in the first AXI cycle after the reset answered %b", response));
    axi_read_finish(data, response);
    full_scale_read(data, response, "FULL_SCALE read in the first AXI cycle after the reset");
    if (data !== 32'h24)
      fail($sformatf("FULL_SCALE read in the first AXI cycle after the reset gave %h, expected 00000024 as before the reset", data));
    first_axi_edge("the FULL_SCALE write and read", aw_cycle, w_cycle, ar_cycle);
    expect_full_scale(8'h20, "after the clear in the first AXI cycle");

    // Tones again after the AXI reset cleared CTRL and TONE_COUNT
    set_tone_count(32);
    restart();
    set_ctrl(CTRL_ENABLE);
    set_full_scale(8'h81);
    expect_full_scale(8'ha1, "after tones again");
    check_counters("after the AXI reset with FULL_SCALE set");
  endtask

  // FULL_SCALE next to BIST_START and core resets across FULL_SCALE writes
  task automatic run_full_scale_events();
    full_scale_around_bist(-1, 1);
    full_scale_around_bist(-8, 0);

    // A short reset whose fall and rise cross every phase of the write, then a long one that
    // holds the core in reset through the rest of the write
    load_full_scale_rows();
    clear_full_scale(8'hff);
    for (int offset = -6; offset <= 16; offset++) begin
      reset_across_clear(offset, 4, 1, 3, 2);
      reset_across_clear(offset, 40, 1, 3, 2);
    end
    for (int offset = -4; offset <= 8; offset++)
      reset_across_clear(offset, 4, 0, 0, 0);
    check_counters("after the resets across FULL_SCALE writes");
  endtask

  // Full-scale tones in cycles before and after cycle R of BIST_START
  // A tone before cycle R is processed, and its output comes while BIST_BUSY is already 1. A tone
  // in cycle R or later is dropped with IDLE_DROP. The write is issued in a cycle that starts
  // with an axi_aclk edge, so its cycle R is 4 cycles later.
  task automatic full_scale_around_bist(input longint early, input longint late);
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] data;
    longint issue;
    longint start_cycle;
    longint processed_before;

    load_full_scale_rows();
    clear_full_scale(8'hff);
    while (axi_aclk !== 1'b1 || write_busy || read_busy)
      @(posedge clk);
    issue = cycle + 40;
    start_cycle = issue + 4;
    processed_before = processed_count;
    push_tone(full_scale_tone(1, 1'b0, 32767), 0, start_cycle + early);
    push_tone(full_scale_tone(6, 1'b1, -32768), 0, start_cycle + late);
    wait_until_cycle(issue);
    axi_write_start(REG_COMMAND, COMMAND_BIST_START, 4'hf, 0, 0);
    write_action = ACTION_COMMAND;
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("BIST_START answered %b", response));
    if (bvalid_cycle != start_cycle)
      fail($sformatf("bench: BIST_START has cycle R %0d, not %0d", bvalid_cycle, start_cycle));
    wait_until_cycle(start_cycle + late + 1);
    if (last_tone_cycle != start_cycle + late)
      fail($sformatf("bench: the tone meant for cycle R %s %0d was taken in cycle %0d", late < 0 ? "-" : "+", late < 0 ? -late : late,
                     last_tone_cycle));
    wait_tones_idle();
    if (processed_count - processed_before != 1 || full_scale_model[1] !== 1'b1)
      fail($sformatf("bench: the tone in cycle R - %0d gave no full-scale output on line 1", -early));

    read_register(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1)
      fail($sformatf("STATUS after the outputs of the tones next to BIST_START: %h, expected BIST_BUSY", status));
    check_full_scale($sformatf("during BIST, tones in cycles R - %0d and R + %0d", -early, late), data);
    finish_bist(18'h0, 4);
    check_full_scale("after BIST", data);
    check_counters($sformatf("after BIST with tones in cycles R - %0d and R + %0d", -early, late));
    clear_flags(4'hf);
  endtask

  // A core reset against a FULL_SCALE clear
  // rst_n falls offset cycles after the cycle in which the write is issued, which starts with an
  // axi_aclk edge, and stays low for low_cycles. The address waits aw_delay and the data w_delay
  // axi_aclk cycles before they are offered, and the response is held for b_delay axi_aclk
  // cycles. With delays of 1, 3 and 2 the address is offered in cycles 2 and 3, the data in 6
  // and 7, the write is performed in 8 and 9, cycle R is 10 and the response is taken at the end
  // of cycle 15. The core's own logic follows rst_n two edges later. A read issued with the
  // write returns the value of cycle R + 1, the first after the clear.
  task automatic reset_across_clear(input int offset, input int low_cycles, input int aw_delay, input int w_delay, input int b_delay);
    logic [1:0] response;
    logic [1:0] read_reply;
    logic [31:0] data;
    logic [7:0] mask;
    longint issue;
    longint fall;
    longint rise;
    int line;
    string what;

    what = $sformatf("core reset %0d cycles from a FULL_SCALE write with delays %0d, %0d and %0d, low for %0d cycles", offset, aw_delay, w_delay,
                     b_delay, low_cycles);
    line = (offset + 8) % 8;
    mask = 8'(1 << line) | 8'(1 << ((line + 5) % 8));
    set_full_scale(8'(1 << line) | 8'(1 << ((line + 2) % 8)));
    if (full_scale_model == 8'h00)
      fail($sformatf("bench: %s: FULL_SCALE is 0 before the reset", what));

    while (axi_aclk !== 1'b1 || write_busy || read_busy)
      @(posedge clk);
    issue = cycle + 8;
    fall = issue + longint'(offset);
    rise = fall + longint'(low_cycles);
    while (cycle <= rise || cycle <= issue) begin
      if (cycle == issue) begin
        axi_write_start(REG_FULL_SCALE, {24'h0, mask}, 4'h1, aw_delay, w_delay);
        write_action = ACTION_FULL_SCALE;
        write_b_delay = b_delay;
        axi_read_start(REG_FULL_SCALE, (aw_delay > w_delay ? aw_delay : w_delay) + 2);
      end
      if (cycle == fall)
        core_assert_request = 1'b1;
      if (cycle == rise)
        core_release_request = 1'b1;
      @(posedge clk);
    end
    axi_write_finish(response);
    if (response !== OKAY)
      fail($sformatf("%s: the write answered %b", what, response));
    axi_read_finish(data, read_reply);
    full_scale_read(data, read_reply, $sformatf("%s, read in cycle R + 1", what));
    if (ar_cycle - 1 != bvalid_cycle + 1)
      fail($sformatf("bench: %s: the read met cycle %0d, not cycle R + 1 = %0d", what, ar_cycle - 1, bvalid_cycle + 1));
    if (core_assert_cycle != fall || core_release_cycle != rise)
      fail($sformatf("bench: %s: rst_n fell in cycle %0d and rose in %0d, not %0d and %0d", what, core_assert_cycle, core_release_cycle, fall,
                     rise));
    check_full_scale($sformatf("%s, after the write", what), data);

    // Full-scale outputs after the reset set their bits again
    while (tone_in_ready !== 1'b1)
      @(posedge clk);
    check_full_scale($sformatf("%s, after the reset", what), data);
    set_full_scale(8'(1 << ((line + 3) % 8)));
    check_counters($sformatf("after a %s", what));
  endtask

`ifdef GATHER_FORCE
  // Gather mismatch forced at the partition pins
  // Each case holds one partition's tone_out_valid low in the cycle in which all four results of
  // a full-scale tone are at the pins, or raises one in an idle cycle. The output register then
  // still holds a full-scale output whose bit has been cleared.
  task automatic run_gather_mismatch();
    load_full_scale_rows();
    clear_full_scale(8'hff);
    for (int partition = 0; partition < 4; partition++) begin
      gather_mismatch_case(partition, 1'b0, 2 * partition + 1);
      gather_mismatch_case(partition, 1'b0, (2 * partition + 4) % 8);
    end
    gather_mismatch_case(2, 1'b1, 6);
    check_counters("at the end of the gather mismatch run");
  endtask

  task automatic gather_mismatch_case(input int partition, input bit raised, input int line);
    logic [31:0] held;
    logic [31:0] kept;
    longint tone_cycle;
    longint pin_cycle;
    bit lost;
    string what;

    what = raised ? $sformatf("partition %0d valid raised in an idle cycle after a full-scale output on line %0d", partition, (line + 2) % 8)
                  : $sformatf("partition %0d valid held low with a full-scale tone on line %0d", partition, line);
    set_full_scale(8'(1 << ((line + 1) % 8)));
    push_tone(full_scale_tone((line + 2) % 8, 1'b0, -32768), min_spacing, 0);
    wait_tones_idle();
    clear_full_scale(8'(1 << ((line + 2) % 8)));
    check_full_scale($sformatf("%s, before the force", what), held);

    tone_cycle = cycle + 20;
    pin_cycle = raised ? tone_cycle : tone_cycle + latency_expected - 1;
    if (!raised)
      push_tone(full_scale_tone(line, 1'b1, 32767), 0, tone_cycle);
    wait_until_cycle(pin_cycle);
    @(negedge clk);
    if (!raised && last_tone_cycle != tone_cycle)
      fail($sformatf("bench: %s: the tone was taken in cycle %0d, not %0d", what, last_tone_cycle, tone_cycle));
    if (partition_valid(partition) !== !raised)
      fail($sformatf("bench: %s: the pin is %b before the force", what, partition_valid(partition)));
    force_partition_valid(partition, raised);
    lost = gather_mismatch_model(pin_cycle);
    @(negedge clk);
    release_partition_valid(partition);
    if (lost === raised)
      fail($sformatf("bench: %s: %s", what, raised ? "an output was due in the cycle after the force" : "no output was due in the cycle after the force"));
    wait_tones_idle();

    check_full_scale($sformatf("%s, after the force", what), kept);
    if (kept !== held)
      fail($sformatf("%s: FULL_SCALE changed from %h to %h", what, held, kept));
    check_counters($sformatf("after the %s", what));
    clear_flags(FLAG_GATHER);
    check_counters($sformatf("after clearing GATHER_MISMATCH of the %s", what));
    clear_full_scale(8'hff);
  endtask
`endif
