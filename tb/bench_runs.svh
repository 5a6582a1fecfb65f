// Runs

  string case_root = "tests/cases";

  // Assert both resets together at their minimum lengths. With a case loaded, offer its traffic
  // and its configuration in the first cycle after each release.
  task automatic power_up(input bit with_case = 1'b0);
    // Pulse both resets twice. A reset synchronizer that starts at 0 gives the first pulse no
    // falling edge, so in simulation a flip-flop with an asynchronous reset and a gated clock
    // can keep its start value until the second.
    #1.0;
    assert_core_reset();
    assert_apb_reset();
    fork
      release_core_reset();
      release_apb_reset();
    join
    repeat (3) @(posedge pclk);
    random_phase(pclk_period_ns);
    assert_core_reset();
    assert_apb_reset();
    fork
      begin
        release_core_reset();
        if (with_case) begin
          start_streams(1'b1);
        end
      end
      begin
        release_apb_reset();
        if (with_case) begin
          configure_from_case();
        end
      end
    join
    note("resets released");
  endtask

  task automatic power_up_with_case(input string dir);
    load_case(dir);
    start_scoring();
    power_up(1'b1);
  endtask

  // Play every part of a case and check it exactly. A part after the first follows a reset of
  // the core, as the case generator assumes. With after_reset set, the case follows a finished
  // one in the same run, after a reset of the core alone.
  task automatic play_case(input string name, input bit after_reset = 1'b0);
    string dir = {case_root, "/", name};

    case (name)
      "workload":    cycle_limit = 1_500_000;
      "latency":     begin
                       // space the subframes so that no two decodes contend
                       re_pause_cycles = 3000;
                       log_latency = 1'b1;
                     end
      "repetitions": begin
                       ready_mode = READY_RANDOM;
                       ready_percent = 70;
                     end
      "multiuser":   begin
                       re_gap_percent = 10;
                       job_gap_percent = 30;
                     end
      "lost_transmission":
                     fresh_bits = 1'b1;
      default:       ;
    endcase

    if (after_reset) begin
      restart_core_when_ready(dir);
    end else begin
      power_up_with_case(dir);
    end
    wait (streams_running == 0);
    wait_for_results();
    check_counters();

    if (name == "workload") begin
      report_subframe_cycles();
    end
    if (name == "latency") begin
      if (latency_worst < 0) begin
        fail("no result to measure the latency on");
      end else begin
        $display("FIGURE result_latency_cycles %0d", latency_worst);
      end
    end

    for (int part = 2; readable($sformatf("%s/part%0d/meta.hex", dir, part)); part++) begin
      if (name == "lost_transmission") begin
        restart_core_when_ready($sformatf("%s/part%0d", dir, part));
      end else begin
        cut_with_core_reset($sformatf("%s/part%0d", dir, part));
      end
      wait (streams_running == 0);
      wait_for_results();
      check_counters();
    end
  endtask

  // Cut traffic with rst_n, then offer the next part on every port in the first cycle. Without
  // rewrite no APB write follows, and the core must fetch its configuration by itself.
  task automatic cut_with_core_reset(input string next_dir, input bit rewrite = 1'b1);
    logic [31:0] previous [3:5];

    random_phase(clk_period_ns);
    assert_core_reset();
    scoring = 1'b0;
    header_held = 1'b0;
    note($sformatf("rst_n asserted after %0d of %0d result beats", result_index, expect_total));
    wait (streams_running == 0);
    for (int i = 3; i <= 5; i++) begin
      previous[i] = meta_value(i);
    end
    load_case(next_dir);
    start_scoring();
    release_core_reset();
    start_streams(1'b1);
    if (rewrite) begin
      apb_write(REG_CELL_ID, meta_value(3));
      apb_write(REG_DTX_THRESHOLD, meta_value(4));
      apb_write(REG_CTRL, meta_value(5));
      note("rst_n released, traffic offered in the first cycle");
    end else begin
      for (int i = 3; i <= 5; i++) begin
        if (meta_value(i) !== previous[i]) begin
          fail($sformatf("%s/meta.hex: configuration value %0d changes, so the part needs APB writes",
                         next_dir, i));
        end
      end
      note("rst_n released, traffic offered in the first cycle, no APB write");
      wait_config_loaded();
      note("the core fetched the configuration again after rst_n");
    end
  endtask

  // Pulse rst_n alone at its minimum length once the traffic before it is complete, write the
  // next part's configuration and offer its traffic once re_tready and job_ready are both high.
  task automatic restart_core_when_ready(input string next_dir);
    longint released;

    random_phase(clk_period_ns);
    assert_core_reset();
    scoring = 1'b0;
    wait (streams_running == 0);
    load_case(next_dir);
    start_scoring();
    release_core_reset();
    released = cycle;
    configure_from_case();

    // wait for both ports
    while ((re_tready !== 1'b1 || job_ready !== 1'b1) && cycle - released < stall_limit) begin
      @(negedge clk);
    end
    if (re_tready !== 1'b1 || job_ready !== 1'b1) begin
      fail($sformatf("re_tready %b job_ready %b %0d cycles after rst_n", re_tready, job_ready, cycle - released));
    end
    note($sformatf("rst_n pulsed after the traffic before it, new traffic offered %0d cycles after the release",
                   cycle - released));
    start_streams();
  endtask

  // cut traffic with both resets asserted together
  task automatic cut_with_both_resets(input string next_dir, input bit release_together);
    string release_note = "each at its own minimum";

    if (release_together) begin
      release_note = "together";
    end

    random_phase(clk_period_ns);
    assert_core_reset();
    assert_apb_reset();
    scoring = 1'b0;
    header_held = 1'b0;
    note($sformatf("rst_n and presetn asserted after %0d of %0d result beats, released %s", result_index,
                   expect_total, release_note));
    wait (streams_running == 0);
    load_case(next_dir);
    start_scoring();
    fork
      begin
        release_core_reset(release_together ? 4.0 * pclk_period_ns : 0.0);
        start_streams(1'b1);
      end
      begin
        release_apb_reset();
        configure_from_case();
      end
    join
  endtask

  task automatic wait_result_beats(input int count);
    while (result_index < count && !run_done) begin
      @(posedge clk);
    end
  endtask

  // wait for a random whole number of results, at least one and fewer than the case's
  task automatic wait_random_results();
    int results = expect_total / 2;
    wait_result_beats(2 + 2 * random_below(results > 2 ? results - 1 : 1));
  endtask

  // hold the payload of the case's last result on the port
  task automatic hold_last_payload();
    while (result_index < expect_total - 2 && !run_done) begin
      @(posedge clk);
    end
    hold_after_header = 1'b1;
    wait (header_held);
    @(negedge clk);
    while (!(res_tvalid === 1'b1 && res_tdata[31] === 1'b0)) begin
      @(negedge clk);
    end
    repeat (random_below(3)) @(negedge clk);
    note("payload beat held on the port");
  endtask

  // Take the mean cycles between the ends of consecutive loaded subframes, each end being the
  // last result of the subframe. The window from the first end to the last also bounds the
  // steady state for power.
  task automatic report_subframe_cycles();
    int first = -1;
    int last  = -1;
    int groups = 0;

    for (int i = 0; i < results_done && i < RESULT_LOG; i++) begin
      if (i == results_done - 1 || result_subframe[i + 1] != result_subframe[i]) begin
        if (last >= 0) begin
          note($sformatf("subframe %0d decoded %0d cycles after the previous one", result_subframe[i],
                         result_cycle[i] - result_cycle[last]));
        end
        if (first < 0) begin
          first = i;
        end
        last = i;
        groups++;
      end
    end
    if (groups < 3) begin
      fail($sformatf("only %0d loaded subframes, too few for a steady state", groups));
    end else begin
      $display("FIGURE subframe_cycles %0d", (result_cycle[last] - result_cycle[first]) / (groups - 1));
      $display("FIGURE steady_start_ns %0d", longint'(result_time[first]));
      $display("FIGURE steady_end_ns %0d", longint'(result_time[last]));
    end
  endtask

  task automatic run_backpressure();
    int stalled = 0;

    cycle_limit = 800_000;

    // hold res_tready low until the RE stream stalls behind the full queue and FIFO
    ready_mode = READY_LOW;
    power_up_with_case({case_root, "/backpressure"});
    while (stalled < 10_000 && streams_running != 0) begin
      @(negedge clk);
      stalled = (re_tvalid && !re_tready) ? stalled + 1 : 0;
    end
    if (stalled < 10_000) begin
      fail("res_tready held low, but the RE stream never stalled");
    end else begin
      note($sformatf("RE stream stalled with res_tready low, %0d RE beats in", re_accepted));
      if (res_tvalid !== 1'b1) begin
        fail("no result on offer while the RE stream is stalled");
      end
    end

    // then toggle, then hold low in long bursts
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    while (result_index < expect_total / 2 && !run_done) begin
      @(posedge clk);
    end
    note("res_tready in long bursts");
    ready_mode = READY_BURSTS;
    wait (streams_running == 0);
    wait_for_results();
    ready_mode = READY_HIGH;
    check_counters();
  endtask

  task automatic run_reset_core();
    string part2 = {case_root, "/reset_core/part2"};

    cycle_limit = 600_000;
    power_up_with_case({case_root, "/reset_core"});

    // rst_n in mid-traffic
    wait_re_beats(re_total / 4 + random_below(re_total / 2 + 1));
    cut_with_core_reset(part2);

    // rst_n between the two beats of the last result, with the configuration left to the copy
    hold_last_payload();
    cut_with_core_reset(part2, 1'b0);
    wait (streams_running == 0);
    wait_for_results();
    check_counters();

    // the first status copy after rst_n, with the counts settled
    counters_after_core_reset();

    // rst_n alone in each cycle of a copy, then traffic after one
    core_resets_in_copies(1'b0);
    traffic_after_reset_in_copy(part2);
  endtask

  // Hold rst_n alone until the status handshake is quiet, with the counts settled, and release it so
  // that a pclk edge falls inside the core's cycle 2, clear of its clk edges. The status sender
  // waits out cycles 1 and 2 idle and raises its request at the end of cycle 2. The first pclk edge
  // after that is one period behind the edge in cycle 2, and the zeros land two edges later, so the
  // read that captures at the third edge after the one in cycle 2 still returns the old count.
  task automatic counters_after_core_reset();
    logic [31:0] settled;
    logic [31:0] early;
    logic [31:0] late;
    realtime     edge_in_cycle2 = 0.0;
    bit          placed = 1'b0;
    real         margin = 1.5;

    apb_read(REG_CNT_RESULTS, settled);
    if (settled[15:0] == 16'd0) begin
      fail("no result counted, so the counters cannot be followed through rst_n");
    end
    random_phase(clk_period_ns);
    assert_core_reset();
    repeat (20) @(posedge pclk);

    // Release half a period after a clk edge t, so that cycle 2 runs from t + 3 to t + 4 periods.
    // Clock periods in a whole ratio can keep every pclk edge out of cycle 2, and then only the
    // landed copy is checked.
    for (int tries = 0; tries < 64 && !placed; tries++) begin
      @(posedge clk);
      edge_in_cycle2 = pclk_edge_time + pclk_period_ns *
                    $ceil(($realtime + 3.0 * clk_period_ns + margin - pclk_edge_time) / pclk_period_ns);
      placed = edge_in_cycle2 < $realtime + 4.0 * clk_period_ns - margin;
    end
    @(negedge clk);
    release_core_reset();

    // read with setup phases ending at the third and fifth pclk edges after it
    #(edge_in_cycle2 + 2.5 * pclk_period_ns - $realtime);
    apb_read(REG_CNT_RESULTS, early);
    apb_read(REG_CNT_RESULTS, late);
    if (!placed) begin
      note("no pclk edge falls inside core cycle 2 at these clock periods");
    end else if (early[15:0] !== settled[15:0]) begin
      fail($sformatf("CNT_RESULTS %0d after rst_n alone, read before the first status copy lands, %0d expected",
                     early[15:0], settled[15:0]));
    end
    if (late[15:0] !== 16'd0) begin
      fail($sformatf("CNT_RESULTS %0d after rst_n alone, read after the first status copy landed, 0 expected",
                     late[15:0]));
    end
    note($sformatf("CNT_RESULTS %0d, then %0d, in the first status copy after rst_n alone", early[15:0], late[15:0]));
    wait_config_loaded();
  endtask

  // Core resets in each cycle of a copy

  logic [31:0] expect_ctrl       = CTRL_RESET;
  logic [31:0] expect_cell_id    = '0;
  logic [31:0] expect_dtx        = '0;
  logic [15:0] held_desc         = '0;
  logic [15:0] held_ingest       = '0;
  longint      re_ready_cycles   = 0;
  longint      job_ready_cycles  = 0;

  // clk cycles from the end of a CELL_ID write to the start of the next copy, at most 10 pclk
  // plus 8 clk cycles, and of one status round, at most 8 pclk plus 9 clk cycles
  function automatic int config_copy_cycles();
    return int'($ceil(10.0 * pclk_period_ns / clk_period_ns)) + 8;
  endfunction

  function automatic int status_copy_cycles();
    return int'($ceil(8.0 * pclk_period_ns / clk_period_ns)) + 9;
  endfunction

  // The ports wait for the copy after rst_n. Allow for a presetn release before it, a copy still
  // in flight and the copy itself, and for job_ready the 64-cycle sweep on top.
  function automatic int ready_limit_cycles();
    return int'($ceil(26.0 * pclk_period_ns / clk_period_ns)) + 2 * 12 + 4;
  endfunction

  // Offer two RE beats with re_tlast from the first cycle after rst_n. Ingest drops the first
  // while it resynchronizes, which counts nothing, and discards the second as a short subframe.
  task automatic offer_re_after_reset(input longint released);
    bit accepted;

    for (int beat = 0; beat < 2; beat++) begin
      re_tdata  = {random_word(), random_word()};
      re_tuser  = 4'(random_below(10));
      re_tlast  = 1'b1;
      re_tvalid = 1'b1;
      do begin
        accepted = re_tready === 1'b1;
        @(posedge clk);
        @(negedge clk);
      end while (!accepted && cycle - released < ready_limit_cycles());
      if (!accepted) begin
        fail($sformatf("RE beat %0d after rst_n not taken within %0d cycles", beat, cycle - released));
      end
      if (beat == 0) begin
        re_ready_cycles = cycle - released;
      end
    end
    re_tvalid = 1'b0;
    re_tlast  = 1'b0;
  endtask

  // offer a job, which comes before any subframe descriptor and is dropped
  task automatic offer_job_after_reset(input longint released);
    bit accepted;

    job_data  = {2'd2, 6'(random_below(64)), 56'd0};
    job_valid = 1'b1;
    do begin
      accepted = job_ready === 1'b1;
      @(posedge clk);
      @(negedge clk);
    end while (!accepted && cycle - released < ready_limit_cycles() + 64);
    if (!accepted) begin
      fail($sformatf("job after rst_n not taken within %0d cycles", cycle - released));
    end
    job_ready_cycles = cycle - released;
    job_valid = 1'b0;
  endtask

  // One APB access from the first cycle after the reset, of a kind chosen by the offset. A pair
  // of counters must show the set from before the reset or a newer one, never the older after
  // the newer.
  task automatic access_after_reset(input int kind);
    logic [31:0] desc;
    logic [31:0] ingest;
    logic [31:0] cell_id;

    case (kind)
      0: begin
        apb_read(REG_ERR_DESC, desc);
        apb_read(REG_ERR_INGEST, ingest);
        if (desc[15:0] !== held_desc && desc[15:0] !== 16'd0) begin
          fail($sformatf("ERR_DESC %0d in the first accesses after the reset, %0d or 0 expected", desc[15:0], held_desc));
        end
        if (ingest[15:0] !== held_ingest && ingest[15:0] !== 16'd0) begin
          fail($sformatf("ERR_INGEST %0d in the first accesses after the reset, %0d or 0 expected",
                         ingest[15:0], held_ingest));
        end
        if (held_desc != 16'd0 && held_ingest != 16'd0 && desc[15:0] === 16'd0 && ingest[15:0] === held_ingest) begin
          fail($sformatf("ERR_DESC read 0, then ERR_INGEST read %0d from the status copy before", ingest[15:0]));
        end
      end
      1: apb_check(REG_CELL_ID, expect_cell_id, CELL_ID_MASK);
      default: begin
        cell_id = random_below(504);
        apb_write(REG_CELL_ID, cell_id);
        expect_cell_id = cell_id;
      end
    endcase
  endtask

  // Assert rst_n, with presetn when both is set, at a random phase in the given clk cycle of a
  // copy. A write of CELL_ID starts a configuration copy. An rst_n alone places a status copy,
  // because the first status request after it rises at the end of the core's cycle 2, and
  // offset 0 is that cycle.
  task automatic core_reset_in_copy(input bit status_copy, input bit both, input int offset);
    logic [31:0] values [7];
    longint      released = 0;
    bit          core_released = 1'b0;
    string       reset_name = "rst_n alone";
    string       copy_name = "configuration";

    if (both) begin
      reset_name = "rst_n and presetn";
    end
    if (status_copy) begin
      copy_name = "status";
    end

    // start the copy
    if (status_copy) begin
      random_phase(clk_period_ns);
      assert_core_reset();
      #(core_reset_minimum_ns());
      @(negedge clk);
      release_core_reset();
      repeat (3) @(posedge clk);
    end else begin
      expect_cell_id = random_below(504);
      apb_write(REG_CELL_ID, expect_cell_id);
      @(posedge clk);
    end

    // reset at the offset
    repeat (offset) @(posedge clk);
    random_phase(clk_period_ns);
    assert_core_reset();
    if (both) begin
      assert_apb_reset();
      expect_ctrl = CTRL_RESET;
      expect_cell_id = '0;
      expect_dtx = '0;
      held_desc = '0;
      held_ingest = '0;
    end

    // transfers from the first cycle after each release
    fork
      begin
        release_core_reset();
        released = cycle;
        core_released = 1'b1;
        fork
          offer_re_after_reset(released);
          offer_job_after_reset(released);
        join
      end
      begin
        if (both) begin
          release_apb_reset();
        end else begin
          // Wait on a flag of its own. A wait on rst_n here made Verilator 5.046 miss the later
          // falling edges of rst_n, so the design saw each reset only at the next clk edge.
          wait (core_released);
          clear_of_edge(pclk_edge_time, pclk_period_ns);
        end
        access_after_reset(offset % 3);
      end
    join

    // the written set reaches the core, and the counts restart
    wait_config_loaded();
    check_config_registers(expect_ctrl, expect_cell_id, expect_dtx);
    repeat (12) @(posedge pclk);
    repeat (9) @(posedge clk);
    read_counters(values);
    foreach (values[i]) begin
      logic [15:0] expected = (i == 3 || i == 4) ? 16'd1 : 16'd0;
      if (values[i][15:0] !== expected) begin
        fail($sformatf("%s is %0d after %s in clk cycle %0d of a %s copy, %0d expected", counter_names[i],
                       values[i][15:0], reset_name, offset, copy_name, expected));
      end
    end
    held_desc = values[3][15:0];
    held_ingest = values[4][15:0];
    note($sformatf("%s in clk cycle %0d of a %s copy: re_tready after %0d cycles, job_ready after %0d, CELL_ID %0d",
                   reset_name, offset, copy_name, re_ready_cycles, job_ready_cycles, expect_cell_id));
  endtask

  // Step rst_n, alone or with presetn, through every clk cycle of a configuration copy and then
  // of a status copy, starting from the loaded case's configuration.
  task automatic core_resets_in_copies(input bit both);
    logic [31:0] values [7];
    string       reset_name = "rst_n alone";

    if (both) begin
      reset_name = "rst_n and presetn";
    end
    expect_ctrl = meta_value(5);
    expect_cell_id = meta_value(3);
    expect_dtx = meta_value(4);
    apb_write(REG_CTRL, expect_ctrl);
    apb_write(REG_CELL_ID, expect_cell_id);
    apb_write(REG_DTX_THRESHOLD, expect_dtx);
    wait_config_loaded();
    repeat (12) @(posedge pclk);
    repeat (9) @(posedge clk);
    read_counters(values);
    held_desc = values[3][15:0];
    held_ingest = values[4][15:0];

    // configuration copy
    for (int offset = 0; offset <= config_copy_cycles(); offset++) begin
      core_reset_in_copy(1'b0, both, offset);
    end
    note($sformatf("%s in each of %0d clk cycles of a configuration copy", reset_name, config_copy_cycles() + 1));

    // status copy
    for (int offset = 0; offset <= status_copy_cycles(); offset++) begin
      core_reset_in_copy(1'b1, both, offset);
    end
    note($sformatf("%s in each of %0d clk cycles of a status copy", reset_name, status_copy_cycles() + 1));
  endtask

  // Write the case's CELL_ID, assert rst_n alone at a random cycle of that copy and offer the
  // case from the first cycle after it with no further write. The results hold only if the core
  // reloaded the written set, not the reset values.
  task automatic traffic_after_reset_in_copy(input string dir);
    int offset;

    load_case(dir);
    apb_write(REG_CTRL, meta_value(5));
    apb_write(REG_DTX_THRESHOLD, meta_value(4));
    apb_write(REG_CELL_ID, 32'h0aa);
    wait_config_loaded();
    apb_write(REG_CELL_ID, meta_value(3));
    offset = random_below(config_copy_cycles() + 1);
    @(posedge clk);
    repeat (offset) @(posedge clk);
    random_phase(clk_period_ns);
    assert_core_reset();
    start_scoring();
    release_core_reset();
    start_streams(1'b1);
    note($sformatf("rst_n alone in clk cycle %0d of the copy of CELL_ID %0d, traffic offered in the first cycle",
                   offset, meta_value(3)));
    wait (streams_running == 0);
    wait_for_results();
    check_counters();
  endtask

  task automatic run_reset_both();
    string part2 = {case_root, "/reset_both/part2"};

    cycle_limit = 600_000;
    power_up_with_case({case_root, "/reset_both"});

    // each released at its own minimum length, while results are being decoded
    wait_random_results();
    cut_with_both_resets(part2, 1'b0);

    // released together
    wait_random_results();
    cut_with_both_resets(part2, 1'b1);
    wait (streams_running == 0);
    wait_for_results();
    check_counters();

    pulse_apb_reset_in_core_reset();
    for (int offset = 0; offset < 3; offset++) begin
      core_reset_within_apb_reset(offset);
    end

    // both together in each cycle of a copy
    core_resets_in_copies(1'b1);
  endtask

  // Assert rst_n while presetn is low, then release presetn alone. The synchronizer of
  // CORE_LOADED was reset with the core still loaded, and the core has no copy from then on, so
  // STATUS must read COPY_BUSY 1 and CORE_LOADED 0 in every read until rst_n is released. The
  // offset in pclk cycles moves the reads against the release.
  task automatic core_reset_within_apb_reset(input int offset);
    random_phase(pclk_period_ns);
    assert_apb_reset();
    random_phase(pclk_period_ns);
    assert_core_reset();
    release_apb_reset();
    repeat (offset) @(posedge pclk);
    for (int read = 0; read < 4; read++) begin
      apb_check(REG_STATUS, 32'h0000_0001, 32'h0000_0003);
    end
    note($sformatf("rst_n within presetn, STATUS read %0d pclk cycles after presetn", offset));

    release_core_reset();
    wait_config_loaded();
  endtask

  // Pulse presetn while rst_n holds the core, whose counters are then 0. No status copy can
  // bring back the counts from before rst_n, so every counter must read 0 from the first
  // access on, and again once the core is back.
  task automatic pulse_apb_reset_in_core_reset();
    logic [31:0] values [7];

    random_phase(clk_period_ns);
    assert_core_reset();
    note("rst_n asserted with the counters of the case");
    repeat (2 + random_below(8)) @(posedge pclk);
    random_phase(pclk_period_ns);
    assert_apb_reset();
    release_apb_reset();
    apb_check(REG_CNT_SUBFRAMES + 12'(4 * random_below(7)), 32'd0, 32'h0000_ffff);
    read_counters(values);
    foreach (values[i]) begin
      if (values[i][15:0] !== 16'd0) begin
        fail($sformatf("%s reads %0d after presetn within rst_n, 0 expected", counter_names[i], values[i][15:0]));
      end
    end
    apb_check(REG_STATUS, 32'h0000_0001, 32'h0000_0003);
    check_config_registers(CTRL_RESET, 32'd0, 32'd0);
    note("presetn pulsed within rst_n, counters read 0");

    // release the core, which counts nothing without traffic
    release_core_reset();
    wait_config_loaded();
    repeat (3 * COPY_PCLK_CYCLES) @(posedge pclk);
    read_counters(values);
    foreach (values[i]) begin
      if (values[i][15:0] !== 16'd0) begin
        fail($sformatf("%s reads %0d after both resets without traffic", counter_names[i], values[i][15:0]));
      end
    end
    note("rst_n released after presetn, counters still 0");
  endtask

  // presetn at cycle offset of a copy, with an APB access in the first cycle after it
  task automatic pulse_apb_reset(input int offset, input logic [31:0] cell_id);
    apb_write(REG_CELL_ID, cell_id);
    repeat (offset) @(posedge pclk);
    random_phase(pclk_period_ns);
    assert_apb_reset();
    release_apb_reset();
    case (offset % 3)
      0:       apb_check(REG_ID, ID_VALUE);
      1:       apb_check(REG_CELL_ID, 32'd0, CELL_ID_MASK);
      default: apb_write(REG_CTRL, CTRL_RESET);
    endcase
    check_config_registers(CTRL_RESET, 32'd0, 32'd0);
    wait_config_loaded();
  endtask

  // Pulse presetn alone with the core loaded and its counts settled, then read STATUS with the setup
  // phase in the given cycle after the pclk domain leaves reset, and CNT_RESULTS two cycles later.
  // CORE_LOADED comes back through the two-flop synchronizer that presetn cleared, so it reads 0
  // up to cycle 2 although the core kept its copy. The status sender restarts while presetn holds
  // the receiver, so its request is already waiting. The synchronized request is high from cycle 3,
  // the receiver loads at the end of cycle 3, and the counters read 0 up to cycle 3.
  task automatic readback_after_apb_reset(input int first_cycle, input logic [15:0] results);
    logic [31:0] status;
    logic [31:0] count;
    logic [1:0]  status_expected = {first_cycle >= 3, 1'b1};
    logic [15:0] count_expected  = first_cycle + 2 >= 4 ? results : 16'd0;

    random_phase(pclk_period_ns);
    assert_apb_reset();
    release_apb_reset();

    // presetn takes two edges through its synchronizer, and cycle 1 ends at the third
    repeat (first_cycle + 1) @(posedge pclk);
    @(negedge pclk);
    apb_read(REG_STATUS, status);
    apb_read(REG_CNT_RESULTS, count);
    if (status[1:0] !== status_expected) begin
      fail($sformatf("STATUS %08h read in cycle %0d after presetn alone, COPY_BUSY %b and CORE_LOADED %b expected",
                     status, first_cycle, status_expected[STATUS_BUSY], status_expected[STATUS_LOADED]));
    end
    if (count[15:0] !== count_expected) begin
      fail($sformatf("CNT_RESULTS %0d read in cycle %0d after presetn alone, %0d expected",
                     count[15:0], first_cycle + 2, count_expected));
    end
    note($sformatf("STATUS %0h in cycle %0d and CNT_RESULTS %0d in cycle %0d after presetn alone",
                   status[1:0], first_cycle, count[15:0], first_cycle + 2));
    wait_config_loaded();
  endtask

  task automatic run_reset_apb();
    bit          under_traffic;
    logic [31:0] results;

    cycle_limit = 600_000;
    power_up();
    load_case({case_root, "/reset_apb"});
    configure_from_case();

    // without traffic, in each cycle of a copy
    for (int offset = 0; offset <= COPY_PCLK_CYCLES + 2; offset++) begin
      pulse_apb_reset(offset, 32'h155 + offset);
    end
    note("presetn pulsed in every cycle of a copy");

    // under traffic, where the core must keep the reset values that it now holds
    under_traffic = case_config_is_reset();
    if (!under_traffic) begin
      note("the case configuration is not the reset one, so presetn is not pulsed under traffic");
      configure_from_case();
    end
    start_scoring();
    start_streams();
    if (under_traffic) begin
      // the first result shows that the copy after the last presetn brought the reset values
      wait_result_beats(2);
      for (int offset = 0; offset <= COPY_PCLK_CYCLES + 2; offset++) begin
        repeat (50 + random_below(100)) @(posedge pclk);
        pulse_apb_reset(offset, 32'd0);
      end
      note($sformatf("presetn pulsed under traffic, %0d of %0d result beats in", result_index, expect_total));
    end
    wait (streams_running == 0);
    wait_for_results();
    check_counters();

    // STATUS and a counter in the first cycles after presetn, with the counts settled
    apb_read(REG_CNT_RESULTS, results);
    if (results[15:0] == 16'd0) begin
      fail("no result counted, so the counters cannot be followed through presetn");
    end
    for (int first_cycle = 1; first_cycle <= 4; first_cycle++) begin
      readback_after_apb_reset(first_cycle, results[15:0]);
    end
  endtask

  task automatic run_apb();
    logic [31:0] status;
    logic [31:0] previous [7];
    logic [31:0] values [7];
    logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01c, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
    logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030,
                                   12'h034, 12'h038};
    logic [11:0] read_write [3] = '{REG_CTRL, REG_CELL_ID, REG_DTX_THRESHOLD};
    logic [31:0] cell_id;
    logic [31:0] kept;
    logic [31:0] previous_value;
    logic [31:0] previous_mask;

    cycle_limit = 600_000;
    power_up();

    // read the reset values, STATUS first while the copy after presetn is still due
    apb_check(REG_STATUS, STATUS_RESET);
    apb_check(REG_ID, ID_VALUE);
    check_config_registers(CTRL_RESET, 32'd0, 32'd0);
    wait_config_loaded();
    read_counters(values);
    foreach (values[i]) begin
      if (values[i][15:0] !== 16'd0) begin
        fail($sformatf("%s is %0d after reset", counter_names[i], values[i][15:0]));
      end
    end
    note("reset values read");

    // read and write registers, with address bits 1:0 ignored
    apb_write(REG_CTRL, 32'h0000_0000);
    apb_write(REG_CELL_ID, 32'd503);
    apb_write(REG_DTX_THRESHOLD, 32'h0000_a5c3);
    check_config_registers(32'd0, 32'd503, 32'ha5c3);
    apb_write(REG_CELL_ID | 12'h003, 32'h0000_00aa);
    apb_write(REG_DTX_THRESHOLD | 12'h001, 32'h0000_5a3c);
    apb_write(REG_CTRL | 12'h002, 32'h0000_0001);
    apb_check(REG_CTRL | 12'h001, 32'd1, CTRL_MASK);
    apb_check(REG_CELL_ID | 12'h002, 32'haa, CELL_ID_MASK);
    apb_check(REG_DTX_THRESHOLD | 12'h003, 32'h5a3c, DTX_MASK);
    apb_check(REG_ID | 12'h003, ID_VALUE);
    note("read-write registers and address aliases checked");

    // write all ones, then restore, with the replaced value on apb_prdata
    foreach (read_write[i]) begin
      apb_read(read_write[i], kept);
      apb_overwrite(read_write[i], 32'hffff_ffff, kept);
      apb_check(read_write[i], listed_bits(read_write[i]));
      apb_overwrite(read_write[i], kept, listed_bits(read_write[i]));
      apb_check(read_write[i], kept);
    end
    note("reserved bits of the read-write registers ignored on writes");

    // read every register with the read-write ones at all ones
    foreach (read_write[i]) begin
      apb_write(read_write[i], 32'hffff_ffff);
    end
    foreach (read_only[i]) begin
      apb_read(read_only[i], kept);
    end
    foreach (read_write[i]) begin
      apb_read(read_write[i], kept);
    end

    // restore the configuration
    apb_write(REG_CTRL, 32'd1);
    apb_write(REG_CELL_ID, 32'haa);
    apb_write(REG_DTX_THRESHOLD, 32'h5a3c);
    note("reserved bits of every register read as 0");

    // read-only registers keep their values and show them during the write
    foreach (read_only[i]) begin
      previous_value = 32'd0;
      previous_mask = '1;
      if (read_only[i] == REG_ID) begin
        previous_value = ID_VALUE;
      end
      if (read_only[i] == REG_STATUS) begin
        // a copy of the writes above may still be in flight
        previous_value = 32'h0000_0002;
        previous_mask = ~32'h0000_0001;
      end
      apb_overwrite(read_only[i], 32'h0000_5a5a, previous_value, previous_mask, 1'b1);
    end
    apb_check(REG_ID, ID_VALUE);
    read_counters(values);
    foreach (values[i]) begin
      if (values[i][15:0] !== 16'd0) begin
        fail($sformatf("%s is %0d after a write to a read-only register", counter_names[i], values[i][15:0]));
      end
    end

    // unmapped addresses answer with pslverr, read 0 and change nothing
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], 32'd0, '1, 1'b1);
      apb_overwrite(unmapped[i], 32'hffff_ffff, 32'd0, '1, 1'b1);
    end
    check_config_registers(32'd1, 32'haa, 32'h5a3c);

    // only a write to a configuration register asks for a copy, even with an unchanged value
    wait_config_loaded();
    apb_write(REG_STATUS, 32'h0000_0003, 1'b1);
    apb_write(12'h03c, 32'h0000_0003, 1'b1);
    apb_check(REG_STATUS, 32'h0000_0002, 32'h0000_0003);
    apb_write(REG_CELL_ID, 32'haa);
    apb_check(REG_STATUS, 32'h0000_0001, 32'h0000_0001);
    wait_config_loaded();
    note("read-only and unmapped addresses checked");

    // time COPY_BUSY after a single write and after a back-to-back pair
    repeat (4) @(posedge pclk);
    timed_copy_write(REG_CELL_ID, 32'haa, 1'b0);
    wait_config_loaded();
    repeat (4) @(posedge pclk);
    apb_write(REG_CELL_ID, 32'h155);
    timed_copy_write(REG_CELL_ID, 32'haa, 1'b1);
    wait_config_loaded();
    check_config_registers(32'd1, 32'haa, 32'h5a3c);

    // write the case while a copy of other values is in flight
    load_case({case_root, "/apb"});
    cell_id = (meta_value(3) + 32'd250) % 32'd504;
    apb_write(REG_CELL_ID, cell_id);
    apb_write(REG_DTX_THRESHOLD, meta_value(4) ^ 32'h0000_0f0f);
    apb_write(REG_CTRL, meta_value(5) ^ 32'd1);
    apb_write(REG_CELL_ID, meta_value(3));
    apb_write(REG_DTX_THRESHOLD, meta_value(4));
    apb_write(REG_CTRL, meta_value(5));
    apb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %08h just after a write, COPY_BUSY expected", status));
    end
    wait_config_loaded();
    check_config_registers(meta_value(5), meta_value(3), meta_value(4));

    // counters only grow while traffic runs, and rewrites of the same values go on
    start_scoring();
    start_streams();
    read_counters(previous);
    while (streams_running != 0 || result_index < expect_total) begin
      repeat (200 + random_below(400)) @(posedge pclk);
      apb_write(REG_CELL_ID, meta_value(3));
      apb_check(REG_STATUS, 32'h0000_0002, 32'h0000_0002);
      read_counters(values);
      foreach (values[i]) begin
        if (values[i][15:0] < previous[i][15:0]) begin
          fail($sformatf("%s fell from %0d to %0d", counter_names[i], previous[i][15:0], values[i][15:0]));
        end
        previous[i] = values[i];
      end
      if (run_done) begin
        break;
      end
    end
    wait_for_results();
    check_counters();
  endtask

  // Place in the case of the descriptor that completes the given list (1 for the first), counting
  // only lists that a valid subframe descriptor opens.
  function automatic int list_end(input int number);
    int remaining = 0;
    int lists = 0;

    for (int index = 0; index < job_total; index++) begin
      logic [63:0] word = job_mem[index];
      if (word[63:62] == 2'd0) begin
        if (remaining > 0) begin
          lists++;
          if (lists == number) return index;
        end
        remaining = 0;
        if (word[61:58] <= 4'd9 && word[57:53] != 5'd31) begin
          remaining = word[57:53];
          if (remaining == 0) begin
            lists++;
            if (lists == number) return index;
          end
        end
      end else if (word[63:62] == 2'd2 && remaining > 0) begin
        remaining--;
        if (remaining == 0) begin
          lists++;
          if (lists == number) return index;
        end
      end
    end
    return -1;
  endfunction

  // Job count of the given list (1 for the first), counting only lists that a valid subframe
  // descriptor opens. It is the list's count in the core only where no job of the list is dropped.
  function automatic int list_count(input int number);
    int lists = 0;

    for (int index = 0; index < job_total; index++) begin
      logic [63:0] word = job_mem[index];
      if (word[63:62] == 2'd0 && word[61:58] <= 4'd9 && word[57:53] != 5'd31) begin
        lists++;
        if (lists == number) return int'(word[57:53]);
      end
    end
    return -1;
  endfunction

  localparam int SUBFRAME_BEATS   = 1008;
  localparam int FULL_HOLD_CYCLES = 1000;

  task automatic watch_list_end(input int descriptor);
    full_at = -1;
    full_ready_at = -1;
    re_resumed_at = -1;
    re_stall_from = -1;
    full_descriptor = descriptor;
    while (full_at < 0 && !run_done) begin
      @(posedge clk);
    end
  endtask

  // The part's first two lists fill before any RE beat is offered, so neither can be released
  // and job_ready must stay low. The first half then carries the second list's subframe, which
  // releases the first list unpaired in cycle 3n + 3 after its re_tlast, for a list of n jobs
  // (half full in cycle 2, then three cycles a job to read the lost jobs, and the release one
  // cycle later). The third list then fills while the second is in its passes, and the release
  // of the second shows on the RE stream, which stalls on the full buffer until re_tready rises
  // in the cycle after the release.
  task automatic check_full_lists();
    int         second      = list_end(2);
    int         third       = list_end(3);
    int         lost_jobs   = list_count(1);
    logic [3:0] first_half  = re_mem[1][67:64];
    logic [3:0] second_half = re_mem[1 + SUBFRAME_BEATS][67:64];
    longint     released;

    if (second < 0 || third < 0 || lost_jobs < 0 || re_total < 1 + 2 * SUBFRAME_BEATS) begin
      fail($sformatf("%s: the part needs three job lists and two subframes", case_dir));
      return;
    end

    // both lists complete, no RE offered
    watch_list_end(second);
    note($sformatf("descriptor %0d completed the second list, RE stream held", second));
    repeat (FULL_HOLD_CYCLES) @(posedge clk);
    if (full_ready_at >= 0) begin
      fail($sformatf("job_ready high %0d cycles after both job lists were complete, with no RE offered",
                     full_ready_at - full_at));
    end else if (job_accepted != second + 1 || job_valid !== 1'b1) begin
      fail($sformatf("no descriptor waiting while both job lists were complete (%0d of %0d taken)",
                     job_accepted, job_total));
    end else begin
      note($sformatf("job_ready low for %0d cycles with both job lists complete", FULL_HOLD_CYCLES));
    end

    // a mismatched half releases the first list
    start_re_stream();
    while (full_ready_at < 0 && !run_done) begin
      @(posedge clk);
    end
    released = tlast_cycle[first_half] + 3 * lost_jobs + 3;
    if (tlast_cycle[first_half] < 0 || full_ready_at <= released || full_ready_at > released + 2) begin
      fail($sformatf("job_ready high in cycle %0d, the first list of %0d jobs is released in cycle %0d (re_tlast of subframe %0d in %0d)",
                     full_ready_at, lost_jobs, released, first_half, tlast_cycle[first_half]));
    end else begin
      note($sformatf("job_ready high %0d cycles after re_tlast of subframe %0d released the first list of %0d jobs",
                     full_ready_at - tlast_cycle[first_half], first_half, lost_jobs));
    end

    // the second list in its passes and the third complete
    watch_list_end(third);
    note($sformatf("descriptor %0d completed the third list while the second is in use", third));
    while (full_ready_at < 0 && !run_done) begin
      @(posedge clk);
    end
    for (int wait_cycles = 0; re_resumed_at < 0 && wait_cycles < 20_000 && !run_done; wait_cycles++) begin
      @(posedge clk);
    end
    if (re_resumed_at < 0) begin
      fail("the RE stream never stalled on the full buffer, so the release of the second list was not seen");
    end else if (re_stall_from != tlast_cycle[second_half] + 1) begin
      fail($sformatf("RE stall from cycle %0d, expected from the cycle after re_tlast of subframe %0d in %0d",
                     re_stall_from, second_half, tlast_cycle[second_half]));
    end else if (full_at >= re_resumed_at - 1) begin
      fail($sformatf("the third list completed in cycle %0d, after the release in cycle %0d", full_at,
                     re_resumed_at - 1));
    end else if (full_ready_at < re_resumed_at || full_ready_at > re_resumed_at + 1) begin
      fail($sformatf("job_ready high in cycle %0d, the second list is released in cycle %0d", full_ready_at,
                     re_resumed_at - 1));
    end else begin
      note($sformatf("job_ready low for %0d cycles, until the second list was released", full_ready_at - full_at - 1));
    end
    full_descriptor = -1;
  endtask

  task automatic run_descriptors();
    string dir = {case_root, "/descriptors"};

    // user setups in the middle of a transmission
    power_up_with_case(dir);
    wait (streams_running == 0);
    wait_for_results();
    check_counters();

    // subframe descriptors out of range while a list is open
    cut_with_core_reset({dir, "/part2"});
    wait (streams_running == 0);
    wait_for_results();
    check_counters();

    // both job lists full
    hold_re_stream = 1'b1;
    cut_with_core_reset({dir, "/part3"});
    check_full_lists();
    wait (streams_running == 0);
    wait_for_results();
    check_counters();
  endtask

  initial begin : main
    seed = plusarg_seed();
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) begin
      random_state = 32'h2545_f491;
    end
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note($sformatf("test %s, seed %0d, clk %0.4f ns, pclk %0.1f ns", test_name, seed, clk_period_ns,
                   pclk_period_ns));

    case (test_name)
      "workload", "latency", "payloads", "repetitions", "multiuser", "lost_transmission":
                      play_case(test_name);
      // Sign-off takes twelve runs at most, so the errors run also plays the lost transmissions.
      "errors":       begin
                        play_case("errors");
                        play_case("lost_transmission", 1'b1);
                      end
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "reset_both":   run_reset_both();
      "apb":          run_apb();
      "backpressure": run_backpressure();
      "descriptors":  run_descriptors();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
