// Signed Booth multiplier
module equalizer_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 17,
  parameter int WIDTH   = A_WIDTH + B_WIDTH
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [WIDTH-1:0]   product
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;

  function automatic int reduced(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = DIGITS + 1;
    for (int step = 0; step < level; step++) begin
      rows = reduced(rows);
    end
    return rows;
  endfunction

  function automatic int levels();
    int count;
    count = 0;
    while (rows_at(count) > 2) begin
      count++;
    end
    return count;
  endfunction

  // The rows are formed modulo 2^WIDTH, so a WIDTH below A_WIDTH + B_WIDTH gives the low bits
  // of the product. Each partial product is sign-extended by inverting its sign bit and adding
  // -2^(A_WIDTH + 2i), and the sum of those constants is one row.
  function automatic logic [WIDTH-1:0] extension();
    logic [WIDTH-1:0] sum;
    sum = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      sum = sum - (WIDTH'(1) << (A_WIDTH + 2 * digit));
    end
    return sum;
  endfunction

  // Mark the bits of each row that can be 1 and follow them through the levels. A carry can be 1
  // only where two of its three inputs can.
  function automatic logic [WIDTH-1:0] live_carries();
    logic [WIDTH-1:0] live [DIGITS + 1];
    logic [WIDTH-1:0] next [DIGITS + 1];
    logic [WIDTH-1:0] carry_in_bits;
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    int               count;

    carry_in_bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      live[digit]              = WIDTH'({(A_WIDTH + 1){1'b1}}) << (2 * digit);
      carry_in_bits[2 * digit] = 1'b1;
    end
    live[DIGITS] = extension() | carry_in_bits;

    for (int level = 0; level < levels(); level++) begin
      count = rows_at(level);
      next  = live;
      for (int group = 0; group < count / 3; group++) begin
        x = live[3*group];
        y = live[3*group+1];
        z = live[3*group+2];
        next[2*group]   = x | y | z;
        next[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int row = 0; row < count % 3; row++) begin
        next[2*(count/3)+row] = live[3*(count/3)+row];
      end
      live = next;
    end
    return live[1];
  endfunction

  localparam int               LEVELS     = levels();
  localparam logic [WIDTH-1:0] CARRY_BITS = live_carries();

  // recode b into radix-4 digits -2 to 2
  logic [2*DIGITS:0] b_extended;

  assign b_extended = {(2 * DIGITS)'(b), 1'b0};

  // Partial product i is digit i times a, shifted by 2i. A negative digit takes the
  // complement of the magnitude, and its +1 goes into the last row at bit 2i, below every sign
  // constant because b is no wider than a.
  logic [WIDTH-1:0] rows [DIGITS + 1];
  logic [WIDTH-1:0] carry_ins;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       code;
    logic             single;
    logic             double;
    logic             negative;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] partial;

    assign code      = b_extended[2*digit +: 3];
    assign single    = code[1] ^ code[0];
    assign double    = (code == 3'b011) | (code == 3'b100);
    assign negative  = code[2];
    assign magnitude = single ? {a[A_WIDTH-1], a} : double ? {a, 1'b0} : '0;
    assign partial   = magnitude ^ {(A_WIDTH + 1){negative}};
    assign rows[digit] = WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * digit);
    assign carry_ins[2*digit] = negative;
    if (digit < DIGITS - 1) begin : g_gap
      assign carry_ins[2*digit+1] = 1'b0;
    end
  end

  assign carry_ins[WIDTH-1:2*DIGITS-1] = '0;
  assign rows[DIGITS] = extension() | carry_ins;

  // reduce the rows three to two in carry-save levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS  = rows_at(level);
    localparam int OUTPUTS = rows_at(level + 1);

    logic [WIDTH-1:0] in_rows [INPUTS];
    logic [WIDTH-1:0] out_rows [OUTPUTS];

    for (genvar row = 0; row < INPUTS; row++) begin : g_in
      if (level == 0) begin : g_first
        assign in_rows[row] = rows[row];
      end else begin : g_next
        assign in_rows[row] = g_level[level-1].out_rows[row];
      end
    end

    for (genvar group = 0; group < INPUTS / 3; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = in_rows[3*group];
      assign y = in_rows[3*group+1];
      assign z = in_rows[3*group+2];
      assign out_rows[2*group]   = x ^ y ^ z;
      assign out_rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 0; row < INPUTS % 3; row++) begin : g_pass
      assign out_rows[2*(INPUTS/3)+row] = in_rows[3*(INPUTS/3)+row];
    end
  end

  // Register the last two rows and add them in the next cycle, because the recoding, the
  // reduction and the add together missed the clock. Carry bits that are always 0, such as
  // bit 0, get no flip-flop.
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row <= '0;
    end else begin
      sum_row <= g_level[LEVELS-1].out_rows[0];
    end
  end

  for (genvar position = 0; position < WIDTH; position++) begin : g_carry
    if (CARRY_BITS[position]) begin : g_kept
      logic carry_bit;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          carry_bit <= 1'b0;
        end else begin
          carry_bit <= g_level[LEVELS-1].out_rows[1][position];
        end
      end

      assign carry_row[position] = carry_bit;
    end else begin : g_zero
      assign carry_row[position] = 1'b0;
    end
  end

  // add the last two rows
  assign product = signed'(sum_row + carry_row);

endmodule
