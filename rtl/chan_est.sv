// Channel estimator, pass 1
module chan_est
  import gyrfalcon_pucch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t               job,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               done,
  output logic               re_rd_en,
  output logic [8:0]         re_rd_addr,
  input  logic [63:0]        re_rd_slot0,
  input  logic [63:0]        re_rd_slot1,
  input  logic               est_rd_en,
  input  logic [5:0]         est_rd_user,
  input  logic               est_rd_hop,
  input  logic [3:0]         est_rd_subcarrier,
  output logic [63:0]        est_rd_data,
  output logic               dft_valid,
  output logic               dft_inverse,
  output logic               dft_window,
  output logic [3:0]         dft_first,
  output logic [1:0]         dft_turn,
  output logic signed [17:0] dft_re,
  output logic signed [17:0] dft_im,
  input  logic               dft_out_valid,
  input  logic [3:0]         dft_out_index,
  input  logic               dft_out_part,
  input  logic signed [17:0] dft_out_value
);

  // base sequences of 12 subcarriers, 3GPP TS 36.211 Table 5.5.1.2-1
  localparam logic signed [2:0] PHI [30][12] = '{
    '{-1,  1,  3, -3,  3,  3,  1,  1,  3,  1, -3,  3},
    '{ 1,  1,  3,  3,  3, -1,  1, -3, -3,  1, -3,  3},
    '{ 1,  1, -3, -3, -3, -1, -3, -3,  1, -3,  1, -1},
    '{-1,  1,  1,  1,  1, -1, -3, -3,  1, -3,  3, -1},
    '{-1,  3,  1, -1,  1, -1, -3, -1,  1, -1,  1,  3},
    '{ 1, -3,  3, -1, -1,  1,  1, -1, -1,  3, -3,  1},
    '{-1,  3, -3, -3, -3,  3,  1, -1,  3,  3, -3,  1},
    '{-3, -1, -1, -1,  1, -3,  3, -1,  1, -3,  3,  1},
    '{ 1, -3,  3,  1, -1, -1, -1,  1,  1,  3, -1,  1},
    '{ 1, -3, -1,  3,  3, -1, -3,  1,  1,  1,  1,  1},
    '{-1,  3, -1,  1,  1, -3, -3, -1, -3, -3,  3, -1},
    '{ 3,  1, -1, -1,  3,  3, -3,  1,  3,  1,  3,  3},
    '{ 1, -3,  1,  1, -3,  1,  1,  1, -3, -3, -3,  1},
    '{ 3,  3, -3,  3, -3,  1,  1,  3, -1, -3,  3,  3},
    '{-3,  1, -1, -3, -1,  3,  1,  3,  3,  3, -1,  1},
    '{ 3, -1,  1, -3, -1, -1,  1,  1,  3,  1, -1, -3},
    '{ 1,  3,  1, -1,  1,  3,  3,  3, -1, -1,  3, -1},
    '{-3,  1,  1,  3, -3,  3, -3, -3,  3,  1,  3, -1},
    '{-3,  3,  1,  1, -3,  1, -3, -3, -1, -1,  1, -3},
    '{-1,  3,  1,  3,  1, -1, -1,  3, -3, -1, -3, -1},
    '{-1, -3,  1,  1,  1,  1,  3,  1, -1,  1, -3, -1},
    '{-1,  3, -1,  1, -3, -3, -3, -3, -3,  1, -1, -3},
    '{ 1,  1, -3, -3, -3, -3, -1,  3, -3,  1, -3,  3},
    '{ 1,  1, -1, -3, -1, -3,  1, -1,  1,  3, -1,  1},
    '{ 1,  1,  3,  1,  3,  3, -1,  1, -1, -3, -3,  1},
    '{ 1, -3,  3,  3,  1,  3,  3,  1, -3, -1, -1,  3},
    '{ 1,  3, -3, -3,  3, -3,  1, -1, -1,  3, -1, -3},
    '{-3, -1, -3, -1, -3,  3,  1, -1,  1,  3, -3, -3},
    '{-1,  3, -3,  3, -1,  3,  3, -3,  3,  3, -1, -1},
    '{ 3, -3, -3, -1, -1, -3, -1,  3, -3,  3,  1, -1}
  };

  // running-average weights, round(1024 / (window_count + 1))
  localparam logic [10:0] RECIP [16] = '{
    11'd1024, 11'd512, 11'd341, 11'd256, 11'd205, 11'd171, 11'd146, 11'd128,
    11'd114,  11'd102, 11'd93,  11'd85,  11'd79,  11'd73,  11'd68,  11'd64
  };

  // subcarrier in each position of the transform input order
  function automatic logic [3:0] pfa_subcarrier(input logic [3:0] position);
    logic [5:0] index;
    index = 6'(position[3:2]) * 6'd4 + 6'(position[1:0]) * 6'd3;
    return (index >= 6'd12) ? 4'(index - 6'd12) : 4'(index);
  endfunction

  // quarter turns that remove the base sequence up to a common 45 degrees
  function automatic logic [1:0] phase_turns(input logic [4:0] group, input logic [3:0] subcarrier);
    if (group >= 5'd30 || subcarrier >= 4'd12) begin
      return 2'd0;
    end
    case (PHI[group][subcarrier])
      3'sd1:   return 2'd0;
      -3'sd1:  return 2'd1;
      -3'sd3:  return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [3:0] mod12(input logic [3:0] value);
    return (value >= 4'd12) ? value - 4'd12 : value;
  endfunction

  function automatic logic signed [17:0] clamp18(input logic signed [21:0] value);
    if (value > 22'sd131071) begin
      return 18'sd131071;
    end
    if (value < -22'sd131071) begin
      return -18'sd131071;
    end
    return 18'(value);
  endfunction

  function automatic logic signed [15:0] clamp16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  // job phases
  typedef enum logic [2:0] {
    IDLE,
    READ,
    TAPS,
    FEED,
    HOLD,
    STORE
  } phase_t;

  phase_t phase;

  logic       antenna;
  logic [1:0] read_symbol;
  logic [3:0] read_step;
  logic       read_last;
  logic [3:0] feed_step;
  logic [4:0] hold_count;
  logic       taps_done;
  logic       rmw_last;

  assign read_last = (read_symbol == 2'd3) & (read_step == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      antenna    <= 1'b0;
      feed_step  <= 4'd0;
      hold_count <= 5'd0;
    end else begin
      case (phase)
        IDLE: begin
          antenna <= 1'b0;
          if (start) begin
            phase <= READ;
          end
        end
        READ: begin
          if (read_last) begin
            phase <= TAPS;
          end
        end
        TAPS: begin
          feed_step <= 4'd0;
          if (taps_done) begin
            phase <= FEED;
          end
        end
        FEED: begin
          feed_step  <= feed_step + 4'd1;
          hold_count <= 5'd0;
          if (feed_step == 4'd12) begin
            phase <= antenna ? STORE : HOLD;
          end
        end
        HOLD: begin
          hold_count <= hold_count + 5'd1;
          if (hold_count == 5'd17) begin
            phase   <= READ;
            antenna <= 1'b1;
          end
        end
        default: begin
          if (rmw_last) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Each DMRS symbol is read in 12 cycles, followed by 3 idle cycles in which dft12 reads out
  // the window of the previous symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_symbol <= 2'd0;
      read_step   <= 4'd0;
    end else if (phase == READ) begin
      read_step <= (read_step == 4'd14 || read_last) ? 4'd0 : read_step + 4'd1;
      if (read_step == 4'd14) begin
        read_symbol <= read_symbol + 2'd1;
      end
      if (read_last) begin
        read_symbol <= 2'd0;
      end
    end
  end

  // RE read request
  logic       read_valid;
  logic [3:0] read_subcarrier;
  logic [8:0] symbol_base;
  logic       read_slot;
  logic [1:0] read_turns;

  assign read_valid      = (phase == READ) & (read_step < 4'd12);
  assign read_subcarrier = pfa_subcarrier(read_step);
  assign read_slot       = read_symbol[1];
  assign symbol_base     = (read_symbol[0] ? 9'd360 : 9'd72) + 9'(job.prb) * 9'd12;
  assign read_turns      = phase_turns(job.group[read_slot], read_subcarrier);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_rd_en   <= 1'b0;
      re_rd_addr <= 9'd0;
    end else begin
      re_rd_en   <= read_valid;
      re_rd_addr <= symbol_base + 9'(read_subcarrier);
    end
  end

  // carry slot, symbol and turns to the data, 3 cycles behind the request
  logic [3:0] tag_valid;
  logic [3:0] tag_slot;
  logic [1:0] tag_symbol [4];
  logic [1:0] tag_turns [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_slot  <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        tag_symbol[stage] <= 2'd0;
        tag_turns[stage]  <= 2'd0;
      end
    end else begin
      tag_valid     <= {tag_valid[2:0], read_valid};
      tag_slot      <= {tag_slot[2:0], read_slot};
      tag_symbol[0] <= read_symbol;
      tag_turns[0]  <= read_turns;
      for (int stage = 1; stage < 4; stage++) begin
        tag_symbol[stage] <= tag_symbol[stage - 1];
        tag_turns[stage]  <= tag_turns[stage - 1];
      end
    end
  end

  // register the RE on arrival from the channel
  logic [63:0]        arrive_word;
  logic [31:0]        arrive_pick;
  logic               arrive_valid;
  logic [1:0]         arrive_symbol;
  logic [1:0]         arrive_turns;
  logic signed [15:0] arrive_re;
  logic signed [15:0] arrive_im;
  logic               arrive_clk;

  assign arrive_word = tag_slot[3] ? re_rd_slot1 : re_rd_slot0;
  assign arrive_pick = antenna ? arrive_word[63:32] : arrive_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid  <= 1'b0;
      arrive_symbol <= 2'd0;
      arrive_turns  <= 2'd0;
    end else begin
      arrive_valid  <= tag_valid[3];
      arrive_symbol <= tag_symbol[3];
      arrive_turns  <= tag_valid[3] ? tag_turns[3] : 2'd0;
    end
  end

  clock_gate u_arrive_gate (
    .clk     (clk),
    .enable  (tag_valid[3]),
    .test_en (test_en),
    .gclk    (arrive_clk)
  );

  always_ff @(posedge arrive_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_re <= '0;
      arrive_im <= '0;
    end else begin
      arrive_re <= arrive_pick[15:0];
      arrive_im <= arrive_pick[31:16];
    end
  end

  // classify the transform outputs: four windows of two taps, then the forward transform
  logic       out_forward;
  logic       out_antenna;
  logic [1:0] out_symbol;
  logic       out_second;
  logic       window_end;
  logic       forward_end;

  assign window_end  = dft_out_valid & ~out_forward & out_second & dft_out_part;
  assign forward_end = dft_out_valid & out_forward & (dft_out_index == 4'd11) & dft_out_part;
  assign taps_done   = window_end & (out_symbol == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_forward <= 1'b0;
      out_antenna <= 1'b0;
      out_symbol  <= 2'd0;
      out_second  <= 1'b0;
    end else if (phase == IDLE) begin
      out_forward <= 1'b0;
      out_antenna <= 1'b0;
      out_symbol  <= 2'd0;
      out_second  <= 1'b0;
    end else begin
      if (dft_out_valid && !out_forward && dft_out_part) begin
        out_second <= ~out_second;
      end
      if (window_end) begin
        out_symbol <= out_symbol + 2'd1;
      end
      if (taps_done) begin
        out_forward <= 1'b1;
      end
      if (forward_end) begin
        out_forward <= 1'b0;
        out_antenna <= 1'b1;
      end
    end
  end

  // sum taps 0 and 1 over the four DMRS symbols, then fold each sum in place into
  // F = G * (1 - j) / 4 for the forward transform
  logic signed [20:0] gather_old;
  logic signed [20:0] gather_sum;
  logic               gather_take;
  logic               fold;
  logic               fold_tap;
  logic signed [20:0] fold_sum_re;
  logic signed [20:0] fold_sum_im;
  logic signed [17:0] fold_re;
  logic signed [17:0] fold_im;

  assign gather_take = dft_out_valid & ~out_forward;
  assign gather_old  = dft_out_part ? (out_second ? g_gather[1].sum_im : g_gather[0].sum_im) : (out_second ? g_gather[1].sum_re : g_gather[0].sum_re);
  assign gather_sum  = ((out_symbol == 2'd0) ? 21'sd0 : gather_old) + 21'(dft_out_value);
  assign fold        = (phase == FEED) & (feed_step <= 4'd1);
  assign fold_tap    = feed_step[0];
  assign fold_sum_re = fold_tap ? g_gather[1].sum_re : g_gather[0].sum_re;
  assign fold_sum_im = fold_tap ? g_gather[1].sum_im : g_gather[0].sum_im;
  assign fold_re     = clamp18((22'(fold_sum_re) + 22'(fold_sum_im) + 22'sd2) >>> 2);
  assign fold_im     = clamp18((22'(fold_sum_im) - 22'(fold_sum_re) + 22'sd2) >>> 2);

  for (genvar tap = 0; tap < 2; tap++) begin : g_gather
    logic signed [20:0] sum_re;
    logic signed [20:0] sum_im;
    logic               load_re;
    logic               load_im;
    logic               re_clk;
    logic               im_clk;

    assign load_re = (gather_take & ~dft_out_part & (out_second == 1'(tap))) | (fold & (fold_tap == 1'(tap)));
    assign load_im = (gather_take & dft_out_part & (out_second == 1'(tap))) | (fold & (fold_tap == 1'(tap)));

    clock_gate u_re_gate (
      .clk     (clk),
      .enable  (load_re),
      .test_en (test_en),
      .gclk    (re_clk)
    );

    clock_gate u_im_gate (
      .clk     (clk),
      .enable  (load_im),
      .test_en (test_en),
      .gclk    (im_clk)
    );

    always_ff @(posedge re_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_re <= '0;
      end else begin
        sum_re <= fold ? 21'(fold_re) : gather_sum;
      end
    end

    always_ff @(posedge im_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_im <= '0;
      end else begin
        sum_im <= fold ? 21'(fold_im) : gather_sum;
      end
    end
  end

  // Transform input: the RE of an inverse transform, which dft12 turns by j^turns to remove the
  // base sequence, or the forward transform of the folded taps with x(0) in position 0 and x(1)
  // in position 7.
  logic       feeding;
  logic [3:0] feed_position;

  assign feeding       = (phase == FEED) & (feed_step != 4'd0);
  assign feed_position = feed_step - 4'd1;
  assign dft_valid     = arrive_valid | feeding;
  assign dft_inverse   = arrive_valid;
  assign dft_window    = arrive_valid;
  assign dft_turn      = arrive_turns;
  assign dft_first     = (mod12(job.dmrs_shift[arrive_symbol]) == 4'd0) ? 4'd0 : 4'd12 - mod12(job.dmrs_shift[arrive_symbol]);

  always_comb begin
    if (arrive_valid) begin
      dft_re = 18'(arrive_re);
      dft_im = 18'(arrive_im);
    end else if (feeding && feed_position == 4'd0) begin
      dft_re = 18'(g_gather[0].sum_re);
      dft_im = 18'(g_gather[0].sum_im);
    end else if (feeding && feed_position == 4'd7) begin
      dft_re = 18'(g_gather[1].sum_re);
      dft_im = 18'(g_gather[1].sum_im);
    end else begin
      dft_re = '0;
      dft_im = '0;
    end
  end

  // estimate store ports, one request register set per bank
  logic [3:0]  bank_req;
  logic [3:0]  bank_write;
  logic [8:0]  bank_addr [4];
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [4];

  sram_512x64 u_est_bank0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .req     (bank_req[0]),
    .write   (bank_write[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[0])
  );

  sram_512x64 u_est_bank1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .req     (bank_req[1]),
    .write   (bank_write[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[1])
  );

  sram_512x64 u_est_bank2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .req     (bank_req[2]),
    .write   (bank_write[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[2])
  );

  sram_512x64 u_est_bank3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .req     (bank_req[3]),
    .write   (bank_write[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[3])
  );

  // Word k is read so that it sits in rx_data while estimate k leaves dft12, 4 cycles after its
  // request. The reads of one antenna reach the banks one every 2 cycles, from the cycle in which
  // the last point of its forward transform is presented to dft12.
  logic       store_read;
  logic [4:0] store_count;
  logic       store_running;
  logic [3:0] store_word;

  assign store_read = store_running & ~store_count[0];
  assign store_word = store_count[4:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_running <= 1'b0;
      store_count   <= 5'd0;
    end else if (phase == FEED && feed_step == 4'd10) begin
      store_running <= 1'b1;
      store_count   <= 5'd0;
    end else if (store_running) begin
      store_count <= store_count + 5'd1;
      if (store_count == 5'd22) begin
        store_running <= 1'b0;
      end
    end
  end

  // registered read data after the bank multiplexer
  logic [2:0]  rx_valid;
  logic [1:0]  rx_bank [3];
  logic [63:0] rx_data;
  logic        rx_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        rx_bank[stage] <= 2'd0;
      end
    end else begin
      rx_valid <= {rx_valid[1:0], |(bank_req & ~bank_write)};
      rx_bank[0] <= (bank_req[1] & ~bank_write[1]) ? 2'd1 : (bank_req[2] & ~bank_write[2]) ? 2'd2 : (bank_req[3] & ~bank_write[3]) ? 2'd3 : 2'd0;
      rx_bank[1] <= rx_bank[0];
      rx_bank[2] <= rx_bank[1];
    end
  end

  clock_gate u_rx_gate (
    .clk     (clk),
    .enable  (rx_valid[2]),
    .test_en (test_en),
    .gclk    (rx_clk)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_data <= '0;
    end else begin
      rx_data <= bank_rdata[rx_bank[2]];
    end
  end

  assign est_rd_data = rx_data;

  // stage A: difference of the estimate component to the stored one
  logic               fresh_take;
  logic [31:0]        stored_half;
  logic signed [15:0] old_value;
  logic               a_valid;
  logic               a_part;
  logic [3:0]         a_word;
  logic               a_antenna;
  logic signed [15:0] a_old;
  logic signed [16:0] a_diff;
  logic               a_clk;

  assign fresh_take  = dft_out_valid & out_forward;
  assign stored_half = out_antenna ? rx_data[63:32] : rx_data[31:0];
  assign old_value   = job.window_first ? 16'sd0 : dft_out_part ? stored_half[31:16] : stored_half[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_part  <= 1'b0;
      a_word  <= 4'd0;
    end else begin
      a_valid <= fresh_take;
      a_part  <= dft_out_part;
      a_word  <= dft_out_index;
    end
  end

  clock_gate u_a_gate (
    .clk     (clk),
    .enable  (fresh_take),
    .test_en (test_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_antenna <= 1'b0;
      a_old     <= '0;
      a_diff    <= '0;
    end else begin
      a_antenna <= out_antenna;
      a_old     <= old_value;
      a_diff    <= 17'(clamp16(dft_out_value)) - 17'(old_value);
    end
  end

  // stage B: old * 1024 + diff / (window_count + 1) * 1024, rounded, in one multiply-add
  logic [10:0]        weight;
  logic               b_valid;
  logic               b_part;
  logic signed [29:0] b_sum;
  logic               b_clk;
  logic signed [15:0] new_value;

  assign new_value = 16'(b_sum >>> 10);

  // Register the weight, to take the table lookup off the multiply-add. The job
  // register loads together with est_start, many cycles before the job's first
  // stage-A word, and holds until est_done, so the weight is never stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_part  <= 1'b0;
      weight  <= RECIP[0];
    end else begin
      b_valid <= a_valid;
      b_part  <= a_part;
      weight  <= job.window_first ? 11'd1024 : RECIP[job.window_count];
    end
  end

  always_ff @(posedge clk) begin
    assert (!(rst_n && a_valid && weight != (job.window_first ? 11'd1024 : RECIP[job.window_count])))
      else $error("chan_est: stage-B weight taken from a job that changed in the cycle before");
  end

  clock_gate u_b_gate (
    .clk     (clk),
    .enable  (a_valid),
    .test_en (test_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_sum <= '0;
    end else begin
      b_sum <= 30'(a_diff) * $signed({1'b0, weight}) + (30'(a_old) <<< 10) + 30'sd512;
    end
  end

  // hold the other antenna's half and the new real part until the word is written
  logic [31:0]        other_half;
  logic signed [15:0] new_re;
  logic               other_clk;
  logic               new_clk;

  clock_gate u_other_gate (
    .clk     (clk),
    .enable  (fresh_take & dft_out_part),
    .test_en (test_en),
    .gclk    (other_clk)
  );

  always_ff @(posedge other_clk or negedge rst_n) begin
    if (!rst_n) begin
      other_half <= '0;
    end else begin
      other_half <= out_antenna ? rx_data[31:0] : rx_data[63:32];
    end
  end

  clock_gate u_new_gate (
    .clk     (clk),
    .enable  (b_valid & ~b_part),
    .test_en (test_en),
    .gclk    (new_clk)
  );

  always_ff @(posedge new_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_re <= '0;
    end else begin
      new_re <= new_value;
    end
  end

  // The write is requested when the imaginary difference enters stage B, so that its word is
  // complete at the banks' inputs one cycle later. Reads then reach the banks an even number of
  // cycles after an antenna's first read and writes an odd number, so the two never meet.
  logic       write_enable;
  logic [3:0] write_word;

  assign write_enable = a_valid & a_part;
  assign write_word   = a_word;
  assign rmw_last     = write_enable & (write_word == 4'd11) & a_antenna;
  assign bank_wdata   = a_antenna ? {new_value, new_re, other_half} : {other_half, new_value, new_re};

  // An equalizer request never meets a pass-1 access, so the sources are simply ORed in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req   <= '0;
      bank_write <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_addr[bank] <= 9'd0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (write_enable && write_word[1:0] == 2'(bank)) begin
          bank_req[bank]   <= 1'b1;
          bank_write[bank] <= 1'b1;
          bank_addr[bank]  <= {job.user, job.hop, write_word[3:2]};
        end else if (store_read && store_word[1:0] == 2'(bank)) begin
          bank_req[bank]   <= 1'b1;
          bank_write[bank] <= 1'b0;
          bank_addr[bank]  <= {job.user, job.hop, store_word[3:2]};
        end else if (est_rd_en && est_rd_subcarrier[1:0] == 2'(bank)) begin
          bank_req[bank]   <= 1'b1;
          bank_write[bank] <= 1'b0;
          bank_addr[bank]  <= {est_rd_user, est_rd_hop, est_rd_subcarrier[3:2]};
        end else begin
          bank_req[bank]   <= 1'b0;
          bank_write[bank] <= 1'b0;
        end
      end
    end
  end

  // done once the last write is at the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= rmw_last;
    end
  end

endmodule
