// Clocks, resets, errors and watchdog

  string       test_name     = "";
  int unsigned seed          = 1;
  int unsigned random_state  = 32'h2545_f491;
  int          errors        = 0;
  int          error_limit   = 12;
  bit          run_done      = 1'b0;
  longint      cycle         = 0;
  longint      cycle_limit   = 400_000;
  longint      last_progress = 0;
  longint      stall_limit   = 60_000;

  // reset state seen at the clock edges
  bit     core_armed         = 1'b0;
  bit     apb_armed          = 1'b0;
  int     core_release_edges = 0;
  int     apb_release_edges  = 0;
  bit     stop_core_traffic  = 1'b0;
  realtime core_reset_start  = 0.0;
  realtime apb_reset_start   = 0.0;
  realtime clk_edge_time     = 0.0;
  realtime pclk_edge_time    = 0.0;

  // closing lines of the checks that make bench binds into the design
  string check_summaries [string];

  function automatic int unsigned plusarg_seed();
    int unsigned value;
    if ($value$plusargs("seed=%d", value)) return value;
    if ($value$plusargs("verilator+seed+%d", value)) return value;
    return 1;
  endfunction

  // xorshift32, so that a seed gives the same run in every simulator
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 100_000) / 100_000.0;
  endfunction

  function automatic string stamp();
    return $sformatf("[%10.3f us]", $realtime / 1000.0);
  endfunction

  task automatic note(input string message);
    $display("%s %s", stamp(), message);
  endtask

  task automatic finish_run();
    run_done = 1'b1;
    foreach (check_summaries[name]) begin
      note(check_summaries[name]);
    end
    $display("%s test %s seed %0d: %0d errors", stamp(), test_name, seed, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%s ERROR %s", stamp(), message);
  endtask

  initial begin : error_stop
    wait (errors >= error_limit);
    if (!run_done) begin
      $display("%s stopping after %0d errors", stamp(), errors);
      finish_run();
    end
  end

  // core clock: +period_ns is the design's period, and +clk_period_ns, when
  // given, overrides it (the power workload at the ECO clock)
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // APB clock, started at a seeded offset so that its phase against clk varies
  initial begin
    #(1.3 + 17.0 * real'((plusarg_seed() * 32'h9e37_79b9) % 1000) / 1000.0);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // random phase within a period, kept clear of the edges
  task automatic random_phase(input real period_ns);
    #(period_ns * (0.05 + 0.9 * random_fraction()));
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    stop_core_traffic = 1'b1;
    core_reset_start = $realtime;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    apb_reset_start = $realtime;
  endtask

  // Move a release that would fall on a rising edge by half a nanosecond, because a release at
  // the edge itself leaves the synchronizer's first cycle to the simulator's event order.
  task automatic clear_of_edge(input realtime edge_time, input real period_ns);
    realtime since = $realtime - edge_time;
    if (since < 0.25 || since > period_ns - 0.25) begin
      #0.5;
    end
  endtask

  // Hold rst_n for at least 4 cycles of each clock. The status receiver keeps its acknowledge
  // through rst_n for up to 3 pclk cycles, and a sender that restarts before it falls takes it
  // for the answer to its new request.
  function automatic real core_reset_minimum_ns();
    return 4.0 * (pclk_period_ns > clk_period_ns ? pclk_period_ns : clk_period_ns);
  endfunction

  // release at the minimum length from the assertion, or after the given length
  task automatic release_core_reset(input real length_ns = 0.0);
    realtime remaining = core_reset_start + (length_ns > 0.0 ? length_ns : core_reset_minimum_ns()) - $realtime;
    if (remaining > 0.0) begin
      #(remaining);
    end
    clear_of_edge(clk_edge_time, clk_period_ns);
    stop_core_traffic = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic release_apb_reset();
    realtime remaining = apb_reset_start + 4.0 * pclk_period_ns - $realtime;
    if (remaining > 0.0) begin
      #(remaining);
    end
    clear_of_edge(pclk_edge_time, pclk_period_ns);
    presetn = 1'b1;
  endtask

  // track resets and watch for hangs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_time = $realtime;
    if (!rst_n) begin
      core_armed <= 1'b1;
      core_release_edges <= 0;
    end else if (core_release_edges < 1_000_000) begin
      core_release_edges <= core_release_edges + 1;
    end

    if (!run_done && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d clk cycles", cycle_limit));
      report_progress();
      finish_run();
    end
    if (!run_done && cycle - last_progress > stall_limit) begin
      fail($sformatf("watchdog: no transfer on any port for %0d clk cycles", stall_limit));
      report_progress();
      finish_run();
    end
  end

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
    if (!presetn) begin
      apb_armed <= 1'b1;
      apb_release_edges <= 0;
    end else if (apb_release_edges < 1_000_000) begin
      apb_release_edges <= apb_release_edges + 1;
    end
  end

  // Check the reset behaviour of the core ports, once a reset for each rule. Every output is 0
  // until the domain leaves reset two edges after rst_n rises, and the user table sweep then
  // keeps job_ready low for 64 cycles.
  bit core_rule_seen = 1'b0;
  bit sweep_rule_seen = 1'b0;
  bit core_reset_ended = 1'b0;

  // Check res_tdata and res_tlast in reset from the second reset on. From a random start state a
  // flip-flop with a gated clock can keep its start value through the first in simulation, as
  // power_up describes.
  function automatic bit core_outputs_clear();
    if ({re_tready, job_ready, res_tvalid} !== '0) return 1'b0;
    return !core_reset_ended || {res_tlast, res_tdata} === '0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n && core_release_edges != 0) begin
      core_rule_seen = 1'b0;
      sweep_rule_seen = 1'b0;
    end
    if (core_armed && !run_done) begin
      if (!rst_n || core_release_edges <= 2) begin
        if (!core_outputs_clear() && !core_rule_seen) begin
          fail($sformatf("core output active in reset: re_tready %b job_ready %b res_tvalid %b res_tlast %b res_tdata %h",
                         re_tready, job_ready, res_tvalid, res_tlast, res_tdata));
          core_rule_seen = 1'b1;
        end
      end else if ($isunknown({re_tready, job_ready, res_tvalid, res_tlast, res_tdata}) && !core_rule_seen) begin
        fail($sformatf("unknown core output: re_tready %b job_ready %b res_tvalid %b res_tlast %b res_tdata %h",
                       re_tready, job_ready, res_tvalid, res_tlast, res_tdata));
        core_rule_seen = 1'b1;
      end
      if (rst_n && core_release_edges > 2) begin
        core_reset_ended = 1'b1;
      end
      if (rst_n && core_release_edges <= 65 && job_ready !== 1'b0 && !sweep_rule_seen) begin
        fail($sformatf("job_ready high %0d cycles after rst_n, during the user table sweep",
                       core_release_edges));
        sweep_rule_seen = 1'b1;
      end
    end
  end
