// Sum of two signed 16 x 16 products, each optionally negated, in carry-save form.
module bre_product_sum #(
  parameter int WIDTH = 32
) (
  input  logic signed [15:0] a0,
  input  logic signed [15:0] b0,
  input  logic               negate0,
  input  logic signed [15:0] a1,
  input  logic signed [15:0] b1,
  input  logic               negate1,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 1;

  // Minus 2^(17 + 2i) for every row of both products, which takes back the inverted sign bits.
  localparam logic [63:0] SIGN_WEIGHT = 64'h1_5554_0000;
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(-SIGN_WEIGHT);

  // BOOTH RADIX-4 ROWS
  function automatic logic [2:0] triple_of(input logic signed [15:0] multiplier, input int digit);
    logic [16:0] extended;

    extended = {multiplier, 1'b0};
    return extended[2*digit +: 3];
  endfunction

  // Rows are 18 bits wide so that -2 x -32768 stays exact.
  function automatic logic [WIDTH-1:0] booth_row(
    input logic signed [15:0] multiplicand,
    input logic [2:0]         triple,
    input logic               negative,
    input int                 digit
  );
    logic        one;
    logic        two;
    logic [17:0] selected;
    logic [17:0] value;

    one = triple[1] ^ triple[0];
    two = (triple == 3'b100) || (triple == 3'b011);
    selected = two ? {multiplicand[15], multiplicand, 1'b0} : (one ? {{2{multiplicand[15]}}, multiplicand} : 18'd0);
    value = selected ^ {18{negative}};
    return WIDTH'({~value[17], value[16:0]}) << (2 * digit);
  endfunction

  function automatic logic [DIGITS-1:0] negatives_of(input logic signed [15:0] multiplier, input logic negate);
    logic [DIGITS-1:0] negatives;

    for (int digit = 0; digit < DIGITS; digit++) begin
      negatives[digit] = multiplier[2*digit+1] ^ negate;
    end
    return negatives;
  endfunction

  function automatic logic [DIGITS-1:0][WIDTH-1:0] product_rows(
    input logic signed [15:0] multiplicand,
    input logic signed [15:0] multiplier,
    input logic [DIGITS-1:0]  negatives
  );
    logic [DIGITS-1:0][WIDTH-1:0] rows;

    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = booth_row(multiplicand, triple_of(multiplier, digit), negatives[digit], digit);
    end

    // negate bits ride in the gap below the next row
    for (int digit = 1; digit < DIGITS; digit++) begin
      rows[digit] = rows[digit] | (WIDTH'(negatives[digit-1]) << (2 * digit - 2));
    end
    return rows;
  endfunction

  logic [DIGITS-1:0]          negatives0;
  logic [DIGITS-1:0]          negatives1;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [1:0][WIDTH-1:0]      pair;

  // PARTIAL PRODUCTS
  assign negatives0 = negatives_of(b0, negate0);
  assign negatives1 = negatives_of(b1, negate1);
  assign rows[DIGITS-1:0] = product_rows(a0, b0, negatives0);
  assign rows[2*DIGITS-1:DIGITS] = product_rows(a1, b1, negatives1);

  // The last negate bits of both products share bit 14 of the bias row, so their sum takes bits 14 and 15.
  assign rows[ROWS-1] = BIAS
                      | (WIDTH'(negatives0[DIGITS-1] ^ negatives1[DIGITS-1]) << 14)
                      | (WIDTH'(negatives0[DIGITS-1] & negatives1[DIGITS-1]) << 15);

  // REDUCTION
  bre_compress #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_tree (
    .rows   (rows),
    .result (pair)
  );

  assign sum = pair[0];
  assign carry = pair[1];

endmodule
