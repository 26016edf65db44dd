// Derotation of one lane by the conjugate NCO, rounded to 16 bits.
module bre_derotate (
  input  logic               clk,
  input  logic signed [11:0] x_re,
  input  logic signed [11:0] x_im,
  input  logic [5:0][2:0]    cos_digits,
  input  logic [5:0][2:0]    sin_digits,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  localparam int WIDTH = 24;
  localparam int DIGITS = 6;
  localparam int ROWS = 2 * DIGITS + 1;

  // Sign-extension constants of the twelve Booth rows plus the rounding term 128.
  // Bits 10 and 11 are zero, which leaves room for the last two negate bits.
  localparam logic [WIDTH-1:0] BIAS = 24'h556080;

  // BOOTH RADIX-4 ROWS
  // A digit is {two, one, negative}; flip negates the whole product.
  function automatic logic [WIDTH-1:0] booth_row(
    input logic signed [11:0] multiplicand,
    input logic [2:0]         code,
    input logic               flip,
    input int                 digit
  );
    logic        negative;
    logic [12:0] selected;
    logic [12:0] value;

    negative = code[0] ^ flip;
    selected = code[2] ? {multiplicand, 1'b0} : (code[1] ? {multiplicand[11], multiplicand} : 13'd0);
    value = selected ^ {13{negative}};
    return WIDTH'({~value[12], value[11:0]}) << (2 * digit);
  endfunction

  // multiplicand_a * a_digits + multiplicand_b * b_digits (negated if flip_b) + BIAS
  function automatic logic [ROWS-1:0][WIDTH-1:0] product_rows(
    input logic signed [11:0] multiplicand_a,
    input logic [5:0][2:0]    a_digits,
    input logic signed [11:0] multiplicand_b,
    input logic [5:0][2:0]    b_digits,
    input logic               flip_b
  );
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic                       last_a;
    logic                       last_b;
    logic [2:0]                 previous_a;
    logic [2:0]                 previous_b;

    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = booth_row(multiplicand_a, a_digits[digit], 1'b0, digit);
      rows[DIGITS+digit] = booth_row(multiplicand_b, b_digits[digit], flip_b, digit);
    end

    // negate bits ride in the gap below the next row
    for (int digit = 1; digit < DIGITS; digit++) begin
      previous_a = a_digits[digit-1];
      previous_b = b_digits[digit-1];
      rows[digit] = rows[digit] | (WIDTH'(previous_a[0]) << (2 * digit - 2));
      rows[DIGITS+digit] = rows[DIGITS+digit] | (WIDTH'(previous_b[0] ^ flip_b) << (2 * digit - 2));
    end

    last_a = a_digits[DIGITS-1][0];
    last_b = b_digits[DIGITS-1][0] ^ flip_b;
    rows[ROWS-1] = BIAS | (WIDTH'({last_a & last_b, last_a ^ last_b}) << (2 * DIGITS - 2));
    return rows;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] real_rows;
  logic [ROWS-1:0][WIDTH-1:0] imag_rows;
  logic [1:0][WIDTH-1:0]      real_pair;
  logic [1:0][WIDTH-1:0]      imag_pair;
  logic [1:0][WIDTH-1:0]      real_pair_q;
  logic [1:0][WIDTH-1:0]      imag_pair_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]           real_sum;  // low byte only carries into the rounding
  logic [WIDTH-1:0]           imag_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE 1: PARTIAL PRODUCTS TO CARRY-SAVE
  assign real_rows = product_rows(x_re, cos_digits, x_im, sin_digits, 1'b0);
  assign imag_rows = product_rows(x_im, cos_digits, x_re, sin_digits, 1'b1);

  bre_compress #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_real_tree (
    .rows   (real_rows),
    .result (real_pair)
  );

  bre_compress #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_imag_tree (
    .rows   (imag_rows),
    .result (imag_pair)
  );

  always_ff @(posedge clk) begin
    real_pair_q <= real_pair;
    imag_pair_q <= imag_pair;
  end

  // STAGE 2: CARRY-PROPAGATE AND ROUND
  bre_prefix_add #(
    .WIDTH (WIDTH)
  ) u_real_add (
    .a   (real_pair_q[0]),
    .b   (real_pair_q[1]),
    .sum (real_sum)
  );

  bre_prefix_add #(
    .WIDTH (WIDTH)
  ) u_imag_add (
    .a   (imag_pair_q[0]),
    .b   (imag_pair_q[1]),
    .sum (imag_sum)
  );

  always_ff @(posedge clk) begin
    y_re <= real_sum[23:8];
    y_im <= imag_sum[23:8];
  end

endmodule
