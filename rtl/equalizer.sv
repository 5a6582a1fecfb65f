// Equalizer and despreader, pass 2
module equalizer
  import gyrfalcon_pucch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t               job,
  input  subframe_t          sf,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               re_rd_en,
  output logic [8:0]         re_rd_addr,
  input  logic [63:0]        re_rd_slot0,
  input  logic [63:0]        re_rd_slot1,
  output logic               est_rd_en,
  output logic [5:0]         est_rd_user,
  output logic               est_rd_hop,
  output logic [3:0]         est_rd_subcarrier,
  input  logic [63:0]        est_rd_data,
  output logic               dft_valid,
  output logic signed [17:0] dft_re,
  output logic signed [17:0] dft_im,
  input  logic               dft_out_valid,
  input  logic [3:0]         dft_out_index,
  input  logic               dft_out_part,
  input  logic signed [17:0] dft_out_value,
  output logic               soft_valid,
  output logic [4:0]         soft_symbol,
  output logic [1:0][15:0]   soft_data,
  output logic               soft_last
);

  // cos and sin of 6-degree steps, scaled by 16384
  localparam logic [14:0] COSINE [15] = '{
    15'd16384, 15'd16294, 15'd16026, 15'd15582, 15'd14968, 15'd14189, 15'd13255, 15'd12176,
    15'd10963, 15'd9630,  15'd8192,  15'd6664,  15'd5063,  15'd3406,  15'd1713
  };
  localparam logic [14:0] SINE [15] = '{
    15'd0,     15'd1713,  15'd3406,  15'd5063,  15'd6664,  15'd8192,  15'd9630,  15'd10963,
    15'd12176, 15'd13255, 15'd14189, 15'd14968, 15'd15582, 15'd16026, 15'd16294
  };

  function automatic logic [3:0] pfa_subcarrier(input logic [3:0] position);
    logic [5:0] index;
    index = 6'(position[3:2]) * 6'd4 + 6'(position[1:0]) * 6'd3;
    return (index >= 6'd12) ? 4'(index - 6'd12) : 4'(index);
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

  // request sequence: slot, transform input position, data symbol, three cycles each
  logic       reading;
  logic       busy;
  logic       read_slot;
  logic [3:0] read_position;
  logic [2:0] read_symbol;
  logic [1:0] read_phase;
  logic [3:0] read_pause;
  logic       read_step;
  logic       read_last;
  logic       slot_end;

  assign read_step = (read_phase == 2'd2) & (read_pause == 4'd0);
  assign slot_end  = read_step & (read_position == 4'd11) & (read_symbol == 3'd4);
  assign read_last = slot_end & read_slot;

  // Slot 1 starts 9 cycles late, because dft12 reads out the transform of slot 0 for 24 cycles
  // after its last point and the first point of slot 1 overwrites it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      read_slot     <= 1'b0;
      read_position <= 4'd0;
      read_symbol   <= 3'd0;
      read_phase    <= 2'd0;
      read_pause    <= 4'd0;
    end else if (start) begin
      reading       <= 1'b1;
      read_slot     <= 1'b0;
      read_position <= 4'd0;
      read_symbol   <= 3'd0;
      read_phase    <= 2'd0;
      read_pause    <= 4'd0;
    end else if (read_pause != 4'd0) begin
      read_pause <= read_pause - 4'd1;
    end else if (reading) begin
      read_phase <= read_step ? 2'd0 : read_phase + 2'd1;
      if (read_last) begin
        reading <= 1'b0;
      end
      if (slot_end && !read_slot) begin
        read_pause <= 4'd9;
      end
      if (read_step) begin
        read_symbol <= (read_symbol == 3'd4) ? 3'd0 : read_symbol + 3'd1;
        if (read_symbol == 3'd4) begin
          read_position <= (read_position == 4'd11) ? 4'd0 : read_position + 4'd1;
          if (read_position == 4'd11) begin
            read_slot <= ~read_slot;
          end
        end
      end
    end
  end

  // address of the data symbol
  logic [3:0] read_subcarrier;
  logic [8:0] symbol_base;

  assign read_subcarrier = pfa_subcarrier(read_position);

  always_comb begin
    case (read_symbol)
      3'd0:    symbol_base = 9'd0;
      3'd1:    symbol_base = 9'd144;
      3'd2:    symbol_base = 9'd216;
      3'd3:    symbol_base = 9'd288;
      default: symbol_base = 9'd432;
    endcase
  end

  // coefficient index m in 6-degree steps: cover, rotation and cyclic-shift ramp
  logic [3:0] symbol_index;
  logic [2:0] cover_number;
  logic [4:0] cover_product;
  logic [2:0] cover_phase;
  logic [3:0] shift;
  logic [7:0] shift_product;
  logic [3:0] shift_phase;
  logic [1:0] rotation;
  logic [7:0] angle_sum;
  logic [5:0] angle;
  logic [1:0] angle_quadrant;
  logic [3:0] angle_step;

  assign symbol_index  = read_slot ? 4'(read_symbol) + 4'd5 : 4'(read_symbol);
  assign cover_number  = read_slot ? 3'(6'(job.cover_index) * 6'd3 % 6'd5) : 3'(job.cover_index % 3'd5);
  assign cover_product = 5'(cover_number) * 5'(read_symbol);
  assign cover_phase   = 3'(cover_product % 5'd5);
  assign shift         = (sf.data_shift[symbol_index] >= 4'd12) ? sf.data_shift[symbol_index] - 4'd12 : sf.data_shift[symbol_index];
  assign shift_product = 8'(shift) * 8'(read_subcarrier);
  assign shift_phase   = 4'(shift_product % 8'd12);
  assign rotation      = sf.data_rotation[symbol_index];

  // The counters hold for the three cycles of an RE, so the sum is taken from registered parts
  // before the tag is taken in the third cycle.
  logic [2:0] cover_part;
  logic [3:0] shift_part;
  logic [1:0] rotation_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cover_part    <= 3'd0;
      shift_part    <= 4'd0;
      rotation_part <= 2'd0;
    end else begin
      cover_part    <= cover_phase;
      shift_part    <= shift_phase;
      rotation_part <= rotation;
    end
  end

  assign angle_sum     = 8'(cover_part) * 8'd12 + 8'(rotation_part) * 8'd15 + 8'(shift_part) * 8'd5;
  assign angle         = 6'(angle_sum % 8'd60);
  assign angle_quadrant = 2'(angle / 6'd15);
  assign angle_step     = 4'(angle % 6'd15);

  // estimate request one cycle ahead of the first data symbol of its subcarrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_rd_en         <= 1'b0;
      est_rd_user       <= 6'd0;
      est_rd_hop        <= 1'b0;
      est_rd_subcarrier <= 4'd0;
      re_rd_en          <= 1'b0;
      re_rd_addr        <= 9'd0;
    end else begin
      est_rd_en         <= reading & (read_pause == 4'd0) & (read_phase == 2'd0) & (read_symbol == 3'd0);
      est_rd_user       <= job.user;
      est_rd_hop        <= job.hop;
      est_rd_subcarrier <= read_subcarrier;
      re_rd_en          <= reading & (read_pause == 4'd0) & (read_phase == 2'd1);
      re_rd_addr        <= symbol_base + 9'(job.prb) * 9'd12 + 9'(read_subcarrier);
    end
  end

  // Take the tag when the counters step, after the request. The counters and the angle parts
  // hold for the three cycles of an RE, and the data arrives 3 cycles after the request.
  typedef struct packed {
    logic       slot;
    logic       first;
    logic       last;
    logic [1:0] quadrant;
    logic [3:0] step;
  } tag_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] quadrant;
    logic [3:0] step;
  } term_t;

  logic [3:0] tag_valid;
  tag_t       read_tag;
  tag_t       request_tag;
  logic       request_clk;

  assign read_tag = '{slot: read_slot, first: (read_symbol == 3'd0), last: (read_symbol == 3'd4), quadrant: angle_quadrant, step: angle_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], reading & (read_pause == 4'd0) & (read_phase == 2'd1)};
    end
  end

  clock_gate u_request_gate (
    .clk     (clk),
    .enable  (read_step),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_tag <= '0;
    end else begin
      request_tag <= read_tag;
    end
  end

  // register the RE on arrival from the channel
  logic        arrive_valid;
  logic        arrive_second;
  term_t       arrive_tag;
  logic [63:0] arrive_word;
  logic        arrive_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid  <= 1'b0;
      arrive_second <= 1'b0;
    end else begin
      arrive_valid  <= tag_valid[3];
      arrive_second <= arrive_valid;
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
      arrive_tag  <= '0;
      arrive_word <= '0;
    end else begin
      arrive_tag  <= '{first: request_tag.first, last: request_tag.last, quadrant: request_tag.quadrant, step: request_tag.step};
      arrive_word <= request_tag.slot ? re_rd_slot1 : re_rd_slot0;
    end
  end

  // The multiplier forms a * conj(b) three times per RE: antenna 0 and antenna 1 in the two
  // cycles after arrival, and the coefficient of the RE two before in the third cycle. It takes
  // three products, re = br*(ar + ai) - ai*(br - bi) and im = br*(ar + ai) - ar*(br + bi), and
  // its operands and their sums are registered. The coefficient sums are constants.
  logic signed [16:0] coefficient_sum [15];
  logic signed [16:0] coefficient_difference [15];

  for (genvar step = 0; step < 15; step++) begin : g_coefficient
    assign coefficient_sum[step]        = 17'(COSINE[step]) + 17'(SINE[step]);
    assign coefficient_difference[step] = 17'(COSINE[step]) - 17'(SINE[step]);
  end

  logic               z_valid;
  logic [1:0]         z_wait;
  logic signed [17:0] z_re;
  logic signed [17:0] z_im;
  logic [3:0]         z_step;
  logic               z_first;
  logic               z_last;
  logic               operand_go;
  logic               operand_valid;
  logic               operand_second;
  logic               operand_coef;
  logic signed [15:0] antenna_y_re;
  logic signed [15:0] antenna_y_im;
  logic signed [15:0] antenna_e_re;
  logic signed [15:0] antenna_e_im;
  logic signed [17:0] operand_a_re;
  logic signed [17:0] operand_a_im;
  logic signed [18:0] operand_a_sum;
  logic signed [15:0] operand_b_re;
  logic signed [16:0] operand_b_sum;
  logic signed [16:0] operand_b_difference;
  logic               operand_clk;

  assign operand_go   = arrive_valid | arrive_second | z_wait[1];
  assign antenna_y_re = arrive_second ? arrive_word[47:32] : arrive_word[15:0];
  assign antenna_y_im = arrive_second ? arrive_word[63:48] : arrive_word[31:16];
  assign antenna_e_re = arrive_second ? est_rd_data[47:32] : est_rd_data[15:0];
  assign antenna_e_im = arrive_second ? est_rd_data[63:48] : est_rd_data[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid  <= 1'b0;
      operand_second <= 1'b0;
      operand_coef   <= 1'b0;
    end else begin
      operand_valid  <= operand_go;
      operand_second <= arrive_second;
      operand_coef   <= z_wait[1];
    end
  end

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_go),
    .test_en (test_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_re         <= '0;
      operand_a_im         <= '0;
      operand_a_sum        <= '0;
      operand_b_re         <= '0;
      operand_b_sum        <= '0;
      operand_b_difference <= '0;
    end else if (z_wait[1]) begin
      operand_a_re         <= z_re;
      operand_a_im         <= z_im;
      operand_a_sum        <= 19'(z_re) + 19'(z_im);
      operand_b_re         <= signed'({1'b0, COSINE[z_step]});
      operand_b_sum        <= coefficient_sum[z_step];
      operand_b_difference <= coefficient_difference[z_step];
    end else begin
      operand_a_re         <= 18'(antenna_y_re);
      operand_a_im         <= 18'(antenna_y_im);
      operand_a_sum        <= 19'(antenna_y_re) + 19'(antenna_y_im);
      operand_b_re         <= antenna_e_re;
      operand_b_sum        <= 17'(antenna_e_re) + 17'(antenna_e_im);
      operand_b_difference <= 17'(antenna_e_re) - 17'(antenna_e_im);
    end
  end

  // The multipliers register their carry-save rows, so the products come two cycles after the
  // operands. Every product is within 2^31 in magnitude, so 34 bits are kept.
  logic               rows_valid;
  logic               rows_second;
  logic               rows_coef;
  logic               rows_clk;
  logic signed [33:0] product_term_sum;
  logic signed [33:0] product_term_real;
  logic signed [33:0] product_term_imaginary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid  <= 1'b0;
      rows_second <= 1'b0;
      rows_coef   <= 1'b0;
    end else begin
      rows_valid  <= operand_valid;
      rows_second <= operand_second;
      rows_coef   <= operand_coef;
    end
  end

  clock_gate u_rows_gate (
    .clk     (clk),
    .enable  (operand_valid),
    .test_en (test_en),
    .gclk    (rows_clk)
  );

  equalizer_multiplier #(
    .A_WIDTH (19),
    .B_WIDTH (16),
    .WIDTH   (34)
  ) u_multiply_sum (
    .clk     (rows_clk),
    .rst_n   (rst_n),
    .a       (operand_a_sum),
    .b       (operand_b_re),
    .product (product_term_sum)
  );

  equalizer_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (17),
    .WIDTH   (34)
  ) u_multiply_real (
    .clk     (rows_clk),
    .rst_n   (rst_n),
    .a       (operand_a_im),
    .b       (operand_b_difference),
    .product (product_term_real)
  );

  equalizer_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (17),
    .WIDTH   (34)
  ) u_multiply_imaginary (
    .clk     (rows_clk),
    .rst_n   (rst_n),
    .a       (operand_a_re),
    .b       (operand_b_sum),
    .product (product_term_imaginary)
  );

  // add the rows into the products
  logic               product_valid;
  logic               product_second;
  logic               product_coef;
  logic signed [33:0] product_sum;
  logic signed [33:0] product_real;
  logic signed [33:0] product_imaginary;
  logic               product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_second <= 1'b0;
      product_coef   <= 1'b0;
    end else begin
      product_valid  <= rows_valid;
      product_second <= rows_second;
      product_coef   <= rows_coef;
    end
  end

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (rows_valid),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum       <= '0;
      product_real      <= '0;
      product_imaginary <= '0;
    end else begin
      product_sum       <= product_term_sum;
      product_real      <= product_term_real;
      product_imaginary <= product_term_imaginary;
    end
  end

  // a * conj(b), with antenna 1 added to antenna 0 and the rounding offset on the coefficient
  // term
  logic               pair_valid;
  logic               pair_second;
  logic               pair_coef;
  logic signed [33:0] pair_re;
  logic signed [33:0] pair_im;
  logic signed [33:0] pair_base_re;
  logic signed [33:0] pair_base_im;
  logic               pair_clk;

  assign pair_base_re = product_coef ? 34'sd8192 : product_second ? pair_re : 34'sd0;
  assign pair_base_im = product_coef ? 34'sd8192 : product_second ? pair_im : 34'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_second <= 1'b0;
      pair_coef   <= 1'b0;
    end else begin
      pair_valid  <= product_valid;
      pair_second <= product_second;
      pair_coef   <= product_coef;
    end
  end

  clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (product_valid),
    .test_en (test_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_re <= '0;
      pair_im <= '0;
    end else begin
      pair_re <= product_sum - product_real + pair_base_re;
      pair_im <= product_sum - product_imaginary + pair_base_im;
    end
  end

  // The tag moves on with the second antenna's operands, so that it is at hand when the sum of
  // both antennas is scaled. A load one cycle earlier would be overwritten by the next RE first.
  term_t middle_tag;
  logic  middle_clk;

  clock_gate u_middle_gate (
    .clk     (clk),
    .enable  (operand_second),
    .test_en (test_en),
    .gclk    (middle_clk)
  );

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_tag <= '0;
    end else begin
      middle_tag <= arrive_tag;
    end
  end

  // Scale by 2^-16 with rounding and turn by (-j)^quadrant in the same adder. A negated value
  // comes from the complemented sum, because -floor((M + 2^15) / 2^16) equals
  // floor((~M + 2^15) / 2^16). |M| <= 2^32, so the result fits in 18 bits.
  logic               z_load;
  logic signed [33:0] turned_re;
  logic signed [33:0] turned_im;
  logic               z_clk;

  assign z_load = pair_valid & pair_second & ~pair_coef;

  always_comb begin
    case (middle_tag.quadrant)
      2'd0: begin
        turned_re = pair_re;
        turned_im = pair_im;
      end
      2'd1: begin
        turned_re = pair_im;
        turned_im = ~pair_re;
      end
      2'd2: begin
        turned_re = ~pair_re;
        turned_im = ~pair_im;
      end
      default: begin
        turned_re = ~pair_im;
        turned_im = pair_re;
      end
    endcase
  end

  // Hold z for two cycles, into the third cycle of the RE after next. z is ready as antenna 0 of
  // that RE is taken, one cycle too late for the third cycle of the next RE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_wait  <= 2'd0;
    end else begin
      z_valid <= z_load;
      z_wait  <= {z_wait[0], z_valid};
    end
  end

  clock_gate u_z_gate (
    .clk     (clk),
    .enable  (z_load),
    .test_en (test_en),
    .gclk    (z_clk)
  );

  always_ff @(posedge z_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_re    <= '0;
      z_im    <= '0;
      z_step  <= 4'd0;
      z_first <= 1'b0;
      z_last  <= 1'b0;
    end else begin
      z_re    <= 18'((turned_re + 34'sd32768) >>> 16);
      z_im    <= 18'((turned_im + 34'sd32768) >>> 16);
      z_step  <= middle_tag.step;
      z_first <= middle_tag.first;
      z_last  <= middle_tag.last;
    end
  end

  // despread: sum the five data symbols of the slot
  logic               coef_first;
  logic               coef_last;
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic signed [20:0] spread_re;
  logic signed [20:0] spread_im;
  logic               spread_done;
  logic               spread_clk;

  assign term_valid = pair_valid & pair_coef;

  // Take the flags with the coefficient, because z is loaded with the next RE in the cycle after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_first <= 1'b0;
      coef_last  <= 1'b0;
    end else if (z_wait[1]) begin
      coef_first <= z_first;
      coef_last  <= z_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_first <= 1'b0;
      term_last  <= 1'b0;
    end else if (operand_coef) begin
      term_first <= coef_first;
      term_last  <= coef_last;
    end
  end

  clock_gate u_spread_gate (
    .clk     (clk),
    .enable  (term_valid),
    .test_en (test_en),
    .gclk    (spread_clk)
  );

  always_ff @(posedge spread_clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_re <= '0;
      spread_im <= '0;
    end else begin
      spread_re <= (term_first ? 21'sd0 : spread_re) + 21'(pair_re >>> 14);
      spread_im <= (term_first ? 21'sd0 : spread_im) + 21'(pair_im >>> 14);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_done <= 1'b0;
    end else begin
      spread_done <= term_valid & term_last;
    end
  end

  // transform input, held in the despread sum until the next slot term
  assign dft_valid = spread_done;
  assign dft_re    = clamp18(22'(spread_re));
  assign dft_im    = clamp18(22'(spread_im));

  // soft bits from the inverse transform, slot 0 then slot 1, real part first
  logic out_slot;
  logic out_take;

  assign out_take = busy & dft_out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      out_slot <= 1'b0;
    end else if (start) begin
      busy     <= 1'b1;
      out_slot <= 1'b0;
    end else if (out_take && dft_out_part && dft_out_index == 4'd11) begin
      busy     <= ~out_slot;
      out_slot <= 1'b1;
    end
  end

  logic soft_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_last  <= 1'b0;
    end else begin
      soft_valid <= out_take & dft_out_part;
      soft_last  <= out_take & dft_out_part & out_slot & (dft_out_index == 4'd11);
    end
  end

  clock_gate u_soft_gate (
    .clk     (clk),
    .enable  (out_take),
    .test_en (test_en),
    .gclk    (soft_clk)
  );

  always_ff @(posedge soft_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_symbol <= 5'd0;
      soft_data   <= '0;
    end else if (dft_out_part) begin
      soft_symbol  <= out_slot ? 5'(dft_out_index) + 5'd12 : 5'(dft_out_index);
      soft_data[1] <= clamp16(dft_out_value);
    end else begin
      soft_data[0] <= clamp16(dft_out_value);
    end
  end

endmodule
