// RE and descriptor streams

  int         re_gap_percent   = 0;
  int         job_gap_percent  = 0;
  int         re_pause_cycles  = 0;
  int         re_accepted      = 0;
  int         job_accepted     = 0;
  int         streams_running  = 0;
  bit         re_at_first_beat = 1'b1;
  logic [3:0] re_subframe      = '0;
  longint     tlast_cycle [16];

  task automatic report_progress();
    note($sformatf("progress: RE beats %0d/%0d, descriptors %0d/%0d, result beats %0d/%0d",
                   re_accepted, re_total, job_accepted, job_total, result_index, expect_total));
    note($sformatf("ports: rst_n %b re_tvalid %b re_tready %b job_valid %b job_ready %b res_tvalid %b res_tready %b",
                   rst_n, re_tvalid, re_tready, job_valid, job_ready, res_tvalid, res_tready));
  endtask

  // Inputs change and handshakes are decided at the falling edge, so that they never race the
  // rising edge. A stream starts at once, which may be the first cycle after a reset.
  task automatic drive_re(input int first, input int count);
    bit accepted;
    for (int index = first; index < first + count && !stop_core_traffic; index++) begin
      while (re_gap_percent != 0 && random_below(100) < re_gap_percent && !stop_core_traffic) begin
        re_tvalid = 1'b0;
        @(posedge clk);
        @(negedge clk);
      end
      if (stop_core_traffic) begin
        break;
      end

      re_tdata  = re_mem[index][63:0];
      re_tuser  = re_mem[index][67:64];
      re_tlast  = re_mem[index][68];
      re_tvalid = 1'b1;
      do begin
        accepted = re_tready === 1'b1;
        @(posedge clk);
        @(negedge clk);
      end while (!accepted && !stop_core_traffic);

      if (re_mem[index][68] && re_pause_cycles != 0) begin
        re_tvalid = 1'b0;
        repeat (re_pause_cycles) @(negedge clk);
      end
    end
    re_tvalid = 1'b0;
    re_tlast  = 1'b0;
  endtask

  task automatic drive_jobs(input int first, input int count);
    bit accepted;
    for (int index = first; index < first + count && !stop_core_traffic; index++) begin
      while (job_gap_percent != 0 && random_below(100) < job_gap_percent && !stop_core_traffic) begin
        job_valid = 1'b0;
        @(posedge clk);
        @(negedge clk);
      end
      if (stop_core_traffic) begin
        break;
      end

      job_data  = job_mem[index];
      job_valid = 1'b1;
      do begin
        accepted = job_ready === 1'b1;
        @(posedge clk);
        @(negedge clk);
      end while (!accepted && !stop_core_traffic);
    end
    job_valid = 1'b0;
  endtask

  // Run both streams in the background, counted so that a reset can wait for them to stop. With
  // hold_re_stream set, the RE stream waits for start_re_stream.
  bit hold_re_stream = 1'b0;

  task automatic start_streams(input bit immediately = 1'b0);
    if (!immediately) begin
      @(negedge clk);
    end
    if (!hold_re_stream) begin
      start_re_stream();
    end
    streams_running++;
    fork
      begin
        drive_jobs(0, job_total);
        streams_running--;
      end
    join_none
  endtask

  task automatic start_re_stream();
    hold_re_stream = 1'b0;
    streams_running++;
    fork
      begin
        drive_re(0, re_total);
        streams_running--;
      end
    join_none
  endtask

  task automatic wait_re_beats(input int count);
    while (re_accepted < count && streams_running != 0) begin
      @(posedge clk);
    end
  endtask

  // Count accepted beats and note when each subframe ends. Check the port rates as well:
  // re_tready is low in the cycle after a beat with re_tlast, and the tracker takes a
  // descriptor at most every 2 cycles and a job of an open list at most every 5. A job with no
  // open list is dropped at once.
  bit     tlast_taken    = 1'b0;
  longint job_taken_at   = -100;
  int     job_spacing    = 0;
  int     list_remaining = 0;

  // After a handshake job_ready is low while the tracker works on the descriptor. It must be
  // high again exactly 2 cycles later for a setup, a rotation or a job with no open list, and 5
  // for a job that leaves its list open. A job that completes a list and a subframe descriptor
  // may wait for a free list, so only their low cycles are checked.
  longint      job_low_until       = -1;
  longint      job_ready_due       = -1;
  logic [63:0] job_taken_data      = '0;
  bit          job_ready_rule_seen = 1'b0;

  // Watch one descriptor, by its place in the case, that completes a list while the other list is
  // in use. Record the first cycle after it with job_ready high, and the first RE stall that ends
  // after it.
  int     full_descriptor = -1;
  longint full_at         = -1;
  longint full_ready_at   = -1;
  longint re_blocked_from = -1;
  longint re_stall_from   = -1;
  longint re_resumed_at   = -1;

  // Ingest drops everything up to the first re_tlast after rst_n, so until the third re_tlast at
  // most one half can be in use and the half in turn is free. Once the configuration has
  // arrived, re_tready must then be high in every cycle but the one after a re_tlast.
  int     tlast_since_reset = 0;
  bit     ready_since_reset = 1'b0;
  bit     half_rule_seen    = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      re_at_first_beat = 1'b1;
      tlast_taken = 1'b0;
      job_taken_at = -100;
      list_remaining = 0;
      tlast_since_reset = 0;
      ready_since_reset = 1'b0;
      half_rule_seen = 1'b0;
      job_low_until = -1;
      job_ready_due = -1;
      re_blocked_from = -1;
    end else if (core_armed && !run_done) begin
      // descriptor work and the ready-again cycle
      if (cycle <= job_low_until && job_ready === 1'b1 && !job_ready_rule_seen) begin
        fail($sformatf("job_ready high %0d cycles after the handshake of descriptor %016h, low until cycle %0d",
                       cycle - job_taken_at, job_taken_data, job_low_until - job_taken_at));
        job_ready_rule_seen = 1'b1;
      end
      if (cycle == job_ready_due && job_ready !== 1'b1 && !job_ready_rule_seen) begin
        fail($sformatf("job_ready %b %0d cycles after the handshake of descriptor %016h, high expected",
                       job_ready, cycle - job_taken_at, job_taken_data));
        job_ready_rule_seen = 1'b1;
      end

      // both lists full, and the RE stream held by a full buffer
      if (full_at >= 0 && full_ready_at < 0 && cycle > full_at && job_ready === 1'b1) begin
        full_ready_at = cycle;
      end
      if (re_tvalid && re_tready !== 1'b1) begin
        if (re_blocked_from < 0) begin
          re_blocked_from = cycle;
        end
      end else begin
        if (re_tvalid && full_at >= 0 && re_resumed_at < 0 && re_blocked_from >= 0 &&
            cycle - re_blocked_from >= 2) begin
          re_stall_from = re_blocked_from;
          re_resumed_at = cycle;
        end
        re_blocked_from = -1;
      end

      if (tlast_taken && re_tready === 1'b1) begin
        fail("re_tready high in the cycle after a beat with re_tlast");
      end
      if (ready_since_reset && !tlast_taken && tlast_since_reset < 3 && re_tready !== 1'b1 && !half_rule_seen) begin
        fail($sformatf("re_tready low after %0d re_tlast beats since rst_n, with a buffer half free",
                       tlast_since_reset));
        half_rule_seen = 1'b1;
      end
      if (re_tready === 1'b1) begin
        ready_since_reset = 1'b1;
      end
      tlast_taken = re_tvalid && re_tready && re_tlast;
      if (tlast_taken) begin
        tlast_since_reset++;
      end
      if (job_valid && job_ready) begin
        if (cycle - job_taken_at < job_spacing) begin
          fail($sformatf("descriptor %016h taken %0d cycles after the previous one, at least %0d expected",
                         job_data, cycle - job_taken_at, job_spacing));
        end
        job_taken_at = cycle;
        job_taken_data = job_data;
        job_spacing = 2;
        job_ready_due = -1;
        case (job_data[63:62])
          2'd0:    job_low_until = cycle + 2;
          2'd2:    job_low_until = cycle + (list_remaining > 0 ? 4 : 1);
          default: job_low_until = cycle + 1;
        endcase
        if (job_data[63:62] != 2'd0 && !(job_data[63:62] == 2'd2 && list_remaining == 1)) begin
          job_ready_due = job_low_until + 1;
        end
        if (job_accepted == full_descriptor) begin
          full_at = cycle;
        end
        if (job_data[63:62] == 2'd0) begin
          list_remaining = (job_data[61:58] <= 4'd9 && job_data[57:53] != 5'd31) ? job_data[57:53] : 0;
        end else if (job_data[63:62] == 2'd2 && list_remaining > 0) begin
          list_remaining--;
          job_spacing = 5;
        end
      end

      if (re_tvalid && re_tready) begin
        re_accepted++;
        last_progress = cycle;
        if (re_at_first_beat) begin
          re_subframe = re_tuser;
        end
        re_at_first_beat = re_tlast;
        if (re_tlast) begin
          tlast_cycle[re_subframe] = cycle;
          note($sformatf("re_tlast of subframe %0d, RE beats %0d/%0d, descriptors %0d/%0d",
                         re_subframe, re_accepted, re_total, job_accepted, job_total));
        end
      end
      if (job_valid && job_ready) begin
        job_accepted++;
        last_progress = cycle;
      end
    end
  end
