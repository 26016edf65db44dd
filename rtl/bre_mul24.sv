// Signed 24 x 24 multiplier: Booth rows to three carry-save rows in the first stage, the last
// carry-save level and the final add in the second.
module bre_mul24 (
  input  logic               clk,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  output logic signed [47:0] p
);

  localparam int WIDTH = 48;
  localparam int DIGITS = 12;
  localparam int ROWS = DIGITS + 1;

  // Minus 2^(24 + 2j) for each row, which takes back the inverted sign bits.
  localparam logic [WIDTH-1:0] BIAS = 48'hAAAAAB000000;

  // BOOTH RADIX-4 ROWS
  function automatic logic [2:0] triple_of(input logic signed [23:0] multiplier, input int digit);
    logic [24:0] extended;

    extended = {multiplier, 1'b0};
    return extended[2*digit +: 3];
  endfunction

  function automatic logic [WIDTH-1:0] booth_row(
    input logic signed [23:0] multiplicand,
    input logic [2:0]         triple,
    input int                 digit
  );
    logic        one;
    logic        two;
    logic [24:0] selected;
    logic [24:0] value;

    one = triple[1] ^ triple[0];
    two = (triple == 3'b100) || (triple == 3'b011);
    selected = two ? {multiplicand, 1'b0} : (one ? {multiplicand[23], multiplicand} : 25'd0);
    value = selected ^ {25{triple[2]}};
    return WIDTH'({~value[24], value[23:0]}) << (2 * digit);
  endfunction

  function automatic logic [ROWS-1:0][WIDTH-1:0] product_rows(
    input logic signed [23:0] multiplicand,
    input logic signed [23:0] multiplier
  );
    logic [ROWS-1:0][WIDTH-1:0] rows;

    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = booth_row(multiplicand, triple_of(multiplier, digit), digit);
    end

    // negate bits (the top bit of each triple) ride in the gap below the next row
    for (int digit = 1; digit < DIGITS; digit++) begin
      rows[digit] = rows[digit] | (WIDTH'(multiplier[2*digit-1]) << (2 * digit - 2));
    end

    rows[DIGITS] = BIAS | (WIDTH'(multiplier[2*DIGITS-1]) << (2 * DIGITS - 2));
    return rows;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] full_add(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    logic [WIDTH-2:0] majority;

    majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
    return {majority, 1'b0, x ^ y ^ z};
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [8:0][WIDTH-1:0]      level1;
  logic [5:0][WIDTH-1:0]      level2;
  logic [3:0][WIDTH-1:0]      level3;
  logic [2:0][WIDTH-1:0]      level4;
  logic [2:0][WIDTH-1:0]      level4_q;
  logic [1:0][WIDTH-1:0]      pair;
  logic [WIDTH-1:0]           sum;

  // STAGE 1: PARTIAL PRODUCTS TO CARRY-SAVE
  // The tree stays inside this module so that the zero and constant bits of the rows are
  // simplified away even when the module is synthesized on its own.
  assign rows = product_rows(a, b);

  assign level1[1:0] = full_add(rows[0], rows[1], rows[2]);
  assign level1[3:2] = full_add(rows[3], rows[4], rows[5]);
  assign level1[5:4] = full_add(rows[6], rows[7], rows[8]);
  assign level1[7:6] = full_add(rows[9], rows[10], rows[11]);
  assign level1[8] = rows[12];

  assign level2[1:0] = full_add(level1[0], level1[1], level1[2]);
  assign level2[3:2] = full_add(level1[3], level1[4], level1[5]);
  assign level2[5:4] = full_add(level1[6], level1[7], level1[8]);

  assign level3[1:0] = full_add(level2[0], level2[1], level2[2]);
  assign level3[3:2] = full_add(level2[3], level2[4], level2[5]);

  assign level4[1:0] = full_add(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  // The register sits ahead of the last full-adder level: with it after that level the first
  // stage had 19 to 21 cells and missed setup at ss_100C_1v60 by up to 0.191 ns (run R2), while
  // the second stage, one prefix adder, had several ns to spare.
  always_ff @(posedge clk) begin
    level4_q <= level4;
  end

  // STAGE 2: LAST CARRY-SAVE LEVEL AND CARRY-PROPAGATE
  assign pair = full_add(level4_q[0], level4_q[1], level4_q[2]);

  bre_prefix_add #(
    .WIDTH (WIDTH)
  ) u_add (
    .a   (pair[0]),
    .b   (pair[1]),
    .sum (sum)
  );

  always_ff @(posedge clk) begin
    p <= sum;
  end

endmodule
