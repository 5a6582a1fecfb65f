// Result scoreboard and stream rules

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int RESULT_LOG   = 16_384;

  int          ready_mode        = READY_HIGH;
  int          ready_percent     = 50;
  bit          scoring           = 1'b0;
  int          result_index      = 0;
  int          mismatches        = 0;
  bit          expect_header     = 1'b1;
  bit          hold_after_header = 1'b0;
  bit          header_held       = 1'b0;
  bit          res_stalled       = 1'b0;
  logic [31:0] stalled_data      = '0;
  logic        stalled_last      = 1'b0;
  logic [31:0] last_header       = '0;

  // every completed result, for the figures
  int          results_done      = 0;
  longint      result_cycle    [RESULT_LOG];
  realtime     result_time     [RESULT_LOG];
  logic [3:0]  result_subframe [RESULT_LOG];
  longint      latency_worst     = -1;
  bit          log_latency       = 1'b0;

  // With fresh_bits set, a result must not repeat the bits of its user's previous result, which
  // a case sends only where each user's transmissions carry new bits. The record spans resets.
  bit          fresh_bits        = 1'b0;
  bit          user_has_bits [64];
  logic [21:0] user_bits     [64];

  function automatic string describe_beat(input logic [31:0] beat);
    if (beat[31]) begin
      return $sformatf("header user %0d subframe %0d size %0d dtx %b", beat[30:25], beat[24:21],
                       beat[20:16], beat[15]);
    end
    return $sformatf("payload metric %0d bits %06h", beat[30:22], beat[21:0]);
  endfunction

  task automatic take_result_beat(input logic [31:0] beat, input logic last);
    bit header = beat[31];

    // header and payload alternate, and res_tlast marks the payload
    if (header && !expect_header) begin
      fail($sformatf("result header %08h where a payload beat was due", beat));
    end
    if (!header && expect_header) begin
      fail($sformatf("result payload %08h without a header", beat));
    end
    if (last !== !header) begin
      fail($sformatf("res_tlast %b on %s beat %08h", last, header ? "a header" : "a payload", beat));
    end
    expect_header = !header;

    // compare with the case
    if (scoring) begin
      if (result_index >= expect_total) begin
        fail($sformatf("result beat %0d beyond the %0d of the case: %08h (%s)", result_index,
                       expect_total, beat, describe_beat(beat)));
      end else if (beat !== expect_mem[result_index]) begin
        mismatches++;
        fail($sformatf("result beat %0d: got %08h (%s), expected %08h (%s)", result_index, beat,
                       describe_beat(beat), expect_mem[result_index], describe_beat(expect_mem[result_index])));
      end
      result_index++;
    end

    if (header) begin
      last_header = beat;
      if (hold_after_header) begin
        hold_after_header = 1'b0;
        header_held = 1'b1;
      end
    end else begin
      record_result();
      if (fresh_bits) begin
        check_fresh_bits(beat);
      end
    end
  endtask

  task automatic check_fresh_bits(input logic [31:0] payload);
    logic [5:0] user = last_header[30:25];

    if (user_has_bits[user] && payload[21:0] === user_bits[user]) begin
      fail($sformatf("result user %0d subframe %0d carries bits %06h of the user's previous transmission",
                     user, last_header[24:21], payload[21:0]));
    end
    user_has_bits[user] = 1'b1;
    user_bits[user] = payload[21:0];
  endtask

  task automatic record_result();
    logic [3:0] subframe = last_header[24:21];
    longint     latency  = cycle - tlast_cycle[subframe];

    if (results_done < RESULT_LOG) begin
      result_cycle[results_done] = cycle;
      result_time[results_done] = $realtime;
      result_subframe[results_done] = subframe;
    end
    results_done++;
    if (log_latency) begin
      if (tlast_cycle[subframe] < 0) begin
        fail($sformatf("result for subframe %0d, which never ended on the RE stream", subframe));
      end else begin
        note($sformatf("result user %0d subframe %0d: %0d cycles after its re_tlast",
                       last_header[30:25], subframe, latency));
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
      end
    end else if (results_done % 30 == 0 || result_index == expect_total) begin
      note($sformatf("%0d results, %0d/%0d beats checked", results_done, result_index, expect_total));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n || !core_armed) begin
      expect_header = 1'b1;
      res_stalled = 1'b0;
    end else if (!run_done) begin
      // a beat on offer holds until taken
      if (res_stalled) begin
        if (res_tvalid !== 1'b1) begin
          fail("res_tvalid fell before res_tready");
        end else if (res_tdata !== stalled_data || res_tlast !== stalled_last) begin
          fail($sformatf("result beat changed while stalled: %08h/%b to %08h/%b", stalled_data,
                         stalled_last, res_tdata, res_tlast));
        end
      end
      if (res_tvalid && $isunknown({res_tdata, res_tlast})) begin
        fail($sformatf("unknown result beat %h, res_tlast %b", res_tdata, res_tlast));
      end
      res_stalled  = res_tvalid && !res_tready;
      stalled_data = res_tdata;
      stalled_last = res_tlast;

      if (res_tvalid && res_tready) begin
        last_progress = cycle;
        take_result_beat(res_tdata, res_tlast);
      end
    end

    // next res_tready, flipped now and then in bursts mode
    case (ready_mode)
      READY_HIGH:   res_tready <= 1'b1;
      READY_LOW:    res_tready <= 1'b0;
      READY_RANDOM: res_tready <= random_below(100) < ready_percent;
      default:      res_tready <= random_below(100) < 4 ? !res_tready : res_tready;
    endcase
    if (header_held) begin
      res_tready <= 1'b0;
    end
  end

  task automatic start_scoring();
    result_index  = 0;
    mismatches    = 0;
    scoring       = 1'b1;
    re_accepted   = 0;
    job_accepted  = 0;
    results_done  = 0;
    foreach (tlast_cycle[i]) tlast_cycle[i] = -1;
  endtask

  // wait for the case's last beat, then make sure nothing follows
  task automatic wait_for_results(input int quiet_cycles = 3000);
    while (result_index < expect_total && !run_done) begin
      @(posedge clk);
    end
    repeat (quiet_cycles) @(posedge clk);
    note($sformatf("all %0d result beats in, %0d mismatches", result_index, mismatches));
  endtask
