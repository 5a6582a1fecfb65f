// Shared 12-point transform
module dft12 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               in_valid,
  input  logic               in_inverse,
  input  logic               in_window,
  input  logic [3:0]         in_first,
  input  logic [1:0]         in_turn,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic               out_valid,
  output logic [3:0]         out_index,
  output logic               out_part,
  output logic signed [17:0] out_value
);

  function automatic logic [1:0] mod3(input logic [3:0] value);
    case (value)
      4'd0, 4'd3, 4'd6, 4'd9:  return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: return 2'd1;
      default:                 return 2'd2;
    endcase
  endfunction

  // Register every input before the column adders. The clients' point selection and the shared
  // input multiplexer ahead of the turn and add missed the clock on routed wires.
  logic               point_valid;
  logic               point_inverse;
  logic               point_window;
  logic [3:0]         point_first;
  logic [1:0]         point_turn;
  logic signed [17:0] point_re;
  logic signed [17:0] point_im;
  logic               point_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= in_valid;
    end
  end

  clock_gate u_point_gate (
    .clk     (clk),
    .enable  (in_valid),
    .test_en (test_en),
    .gclk    (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_inverse <= 1'b0;
      point_window  <= 1'b0;
      point_first   <= 4'd0;
      point_turn    <= 2'd0;
      point_re      <= '0;
      point_im      <= '0;
    end else begin
      point_inverse <= in_inverse;
      point_window  <= in_window;
      point_first   <= in_first;
      point_turn    <= in_turn;
      point_re      <= in_re;
      point_im      <= in_im;
    end
  end

  // input position
  logic [1:0] row;
  logic [1:0] column;
  logic       row_start;
  logic       last_point;

  assign row_start  = point_valid & (column == 2'd0) & (row != 2'd0);
  assign last_point = point_valid & (column == 2'd3) & (row == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row    <= 2'd0;
      column <= 2'd0;
    end else if (point_valid) begin
      column <= column + 2'd1;
      if (column == 2'd3) begin
        row <= (row == 2'd2) ? 2'd0 : row + 2'd1;
      end
    end
  end

  // turn the point by j^point_turn and t^(column*k2), then add it into column k2 of the front row
  logic signed [19:0] front_re [4];
  logic signed [19:0] front_im [4];
  logic signed [19:0] middle_re [4];
  logic signed [19:0] middle_im [4];
  logic signed [19:0] back_re [4];
  logic signed [19:0] back_im [4];
  logic signed [19:0] next_re [4];
  logic signed [19:0] next_im [4];
  logic [1:0]         turn [4];
  logic               negate_re [4];
  logic               negate_im [4];
  logic signed [19:0] take_re [4];
  logic signed [19:0] take_im [4];
  logic signed [19:0] base_re [4];
  logic signed [19:0] base_im [4];

  always_comb begin
    for (int k2 = 0; k2 < 4; k2++) begin
      turn[k2] = 2'(column * 2'(k2));
      if (point_inverse && turn[k2][0]) begin
        turn[k2] = ~turn[k2] + 2'd1;
      end
      turn[k2]      = turn[k2] - point_turn;
      negate_re[k2] = turn[k2][1];
      negate_im[k2] = turn[k2][1] ^ turn[k2][0];
      take_re[k2]   = turn[k2][0] ? 20'(point_im) : 20'(point_re);
      take_im[k2]   = turn[k2][0] ? 20'(point_re) : 20'(point_im);
      base_re[k2]   = (column == 2'd0) ? 20'sd0 : front_re[k2];
      base_im[k2]   = (column == 2'd0) ? 20'sd0 : front_im[k2];
      next_re[k2]   = base_re[k2] + (take_re[k2] ^ {20{negate_re[k2]}}) + 20'(negate_re[k2]);
      next_im[k2]   = base_im[k2] + (take_im[k2] ^ {20{negate_im[k2]}}) + 20'(negate_im[k2]);
    end
  end

  // Rows move from front to middle to back as the next row starts, so after position 11 the
  // back holds row 0, the middle row 1 and the front row 2.
  logic front_clk;
  logic shift_clk;

  clock_gate u_front_gate (
    .clk     (clk),
    .enable  (point_valid),
    .test_en (test_en),
    .gclk    (front_clk)
  );

  clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (row_start),
    .test_en (test_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        front_re[k2] <= '0;
        front_im[k2] <= '0;
      end
    end else begin
      for (int k2 = 0; k2 < 4; k2++) begin
        front_re[k2] <= next_re[k2];
        front_im[k2] <= next_im[k2];
      end
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        middle_re[k2] <= '0;
        middle_im[k2] <= '0;
        back_re[k2]   <= '0;
        back_im[k2]   <= '0;
      end
    end else begin
      for (int k2 = 0; k2 < 4; k2++) begin
        middle_re[k2] <= front_re[k2];
        middle_im[k2] <= front_im[k2];
        back_re[k2]   <= middle_re[k2];
        back_im[k2]   <= middle_im[k2];
      end
    end
  end

  // sequence the output components: real then imaginary, for 12 outputs or the window of two
  logic       pick_busy;
  logic       pick_part;
  logic [3:0] pick_index;
  logic [3:0] pick_count;
  logic       pick_window;
  logic       pick_inverse;
  logic       pick_last;
  logic       pick_center;
  logic       pick_positive;
  logic       next_part;
  logic [3:0] next_index;
  logic       next_inverse;

  assign pick_last = pick_part & (pick_count == (pick_window ? 4'd1 : 4'd11));

  always_comb begin
    next_part    = ~pick_part;
    next_index   = pick_index;
    next_inverse = pick_inverse;
    if (last_point) begin
      next_part    = 1'b0;
      next_index   = point_window ? point_first : 4'd0;
      next_inverse = point_inverse;
    end else if (pick_part) begin
      next_index = (pick_index == 4'd11) ? 4'd0 : pick_index + 4'd1;
    end
  end

  // Decode k1 a cycle early, because the pick and the stage 1 adders fill the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_busy     <= 1'b0;
      pick_part     <= 1'b0;
      pick_index    <= 4'd0;
      pick_count    <= 4'd0;
      pick_window   <= 1'b0;
      pick_inverse  <= 1'b0;
      pick_center   <= 1'b0;
      pick_positive <= 1'b0;
    end else if (last_point || pick_busy) begin
      pick_busy     <= last_point | ~pick_last;
      pick_part     <= next_part;
      pick_index    <= next_index;
      pick_count    <= last_point ? 4'd0 : pick_count + 4'(pick_part);
      pick_window   <= last_point ? point_window : pick_window;
      pick_inverse  <= next_inverse;
      pick_center   <= (mod3(next_index) == 2'd0);
      pick_positive <= next_part ^ (mod3(next_index) == 2'd2) ^ next_inverse ^ 1'b1;
    end
  end

  // The rows are read until the last pick, and the first point of the next transform
  // overwrites the front row.
  always_ff @(posedge clk) begin
    assert (!(point_valid && row == 2'd0 && column == 2'd0 && pick_busy && !pick_last))
      else $error("dft12: transform started while the previous one is still read");
  end

  // stage 1: pick a, b and c of column k2 for this component, form b + c and the signed
  // difference of b and c in the other component
  logic [1:0]         pick_column;
  logic signed [19:0] a_this;
  logic signed [19:0] b_this;
  logic signed [19:0] c_this;
  logic signed [19:0] b_other;
  logic signed [19:0] c_other;
  logic signed [19:0] minuend;
  logic signed [19:0] subtrahend;
  logic               s1_valid;
  logic               s1_part;
  logic [3:0]         s1_index;
  logic               s1_center;
  logic signed [19:0] s1_a;
  logic signed [20:0] s1_sum;
  logic signed [20:0] s1_cross;
  logic               s1_clk;

  assign pick_column = pick_index[1:0];
  assign a_this      = pick_part ? back_im[pick_column] : back_re[pick_column];
  assign b_this      = pick_part ? middle_im[pick_column] : middle_re[pick_column];
  assign c_this      = pick_part ? front_im[pick_column] : front_re[pick_column];
  assign b_other     = pick_part ? middle_re[pick_column] : middle_im[pick_column];
  assign c_other     = pick_part ? front_re[pick_column] : front_im[pick_column];
  assign minuend     = pick_positive ? b_other : c_other;
  assign subtrahend  = pick_positive ? c_other : b_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_part  <= 1'b0;
      s1_index <= 4'd0;
    end else begin
      s1_valid <= pick_busy;
      s1_part  <= pick_part;
      s1_index <= pick_index;
    end
  end

  clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (pick_busy),
    .test_en (test_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_center <= 1'b0;
      s1_a      <= '0;
      s1_sum    <= '0;
      s1_cross  <= '0;
    end else begin
      s1_center <= pick_center;
      s1_a      <= a_this;
      s1_sum    <= 21'(b_this) + 21'(c_this);
      s1_cross  <= pick_center ? 21'sd0 : 21'(minuend) - 21'(subtrahend);
    end
  end

  // stage 2: 2048*(2a - S) or 2048*(2a + 2S), plus 3547*cross and 8192, in one carry-save sum,
  // then scale by 1/16384 and saturate. -2048*S is taken as 2048*~S + 2048, and
  // 3547 = 2^12 - 2^9 - 2^5 - 2^2 - 1.
  logic signed [35:0] sum_term;
  logic signed [35:0] offset;
  logic signed [35:0] total;
  logic signed [21:0] scaled;
  logic signed [17:0] result;
  logic               out_clk;

  assign sum_term = s1_center ? 36'(s1_sum) <<< 12 : 36'(~s1_sum) <<< 11;
  assign offset   = s1_center ? 36'sd8192 : 36'sd10240;
  assign total    = (36'(s1_a) <<< 12) + sum_term + (36'(s1_cross) <<< 12) - (36'(s1_cross) <<< 9) - (36'(s1_cross) <<< 5) - (36'(s1_cross) <<< 2) - 36'(s1_cross) + offset;
  assign scaled   = 22'(total >>> 14);

  always_comb begin
    if (scaled > 22'sd131071) begin
      result = 18'sd131071;
    end else if (scaled < -22'sd131072) begin
      result = -18'sd131072;
    end else begin
      result = 18'(scaled);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= 4'd0;
      out_part  <= 1'b0;
    end else begin
      out_valid <= s1_valid;
      out_index <= s1_index;
      out_part  <= s1_part;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_value <= '0;
    end else begin
      out_value <= result;
    end
  end

endmodule
