// Correlation of both lanes against one replica component, lane products summed.
module bre_corr_mult #(
  parameter bit IMAG = 1'b0
) (
  input  logic               clk,
  input  logic signed [15:0] y0_re,
  input  logic signed [15:0] y0_im,
  input  logic signed [15:0] y1_re,
  input  logic signed [15:0] y1_im,
  input  logic [3:0][2:0]    r0_re,
  input  logic [3:0][2:0]    r0_im,
  input  logic [3:0][2:0]    r1_re,
  input  logic [3:0][2:0]    r1_im,
  output logic signed [24:0] product
);

  localparam int WIDTH = 25;
  localparam int DIGITS = 4;
  localparam int ROWS = 2 * DIGITS + 1;

  // Sign-extension constants of the eight Booth rows. Bits 6 and 7 are zero,
  // which leaves room for the last two negate bits.
  localparam logic [WIDTH-1:0] BIAS = 25'h1560000;

  // BOOTH RADIX-4 ROWS
  // A digit is {two, one, negative}; flip negates the whole product.
  function automatic logic [WIDTH-1:0] booth_row(
    input logic signed [15:0] multiplicand,
    input logic [2:0]         code,
    input logic               flip,
    input int                 digit
  );
    logic        negative;
    logic [16:0] selected;
    logic [16:0] value;

    negative = code[0] ^ flip;
    selected = code[2] ? {multiplicand, 1'b0} : (code[1] ? {multiplicand[15], multiplicand} : 17'd0);
    value = selected ^ {17{negative}};
    return WIDTH'({~value[16], value[15:0]}) << (2 * digit);
  endfunction

  // re: y_re * r_re + y_im * r_im, im: y_im * r_re - y_re * r_im
  function automatic logic [ROWS-1:0][WIDTH-1:0] lane_rows(
    input logic signed [15:0] y_re,
    input logic signed [15:0] y_im,
    input logic [3:0][2:0]    r_re,
    input logic [3:0][2:0]    r_im
  );
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [15:0]                first;
    logic [15:0]                second;
    logic                       last_first;
    logic                       last_second;
    logic [2:0]                 previous_re;
    logic [2:0]                 previous_im;

    first = IMAG ? y_im : y_re;
    second = IMAG ? y_re : y_im;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = booth_row(first, r_re[digit], 1'b0, digit);
      rows[DIGITS+digit] = booth_row(second, r_im[digit], IMAG, digit);
    end

    // negate bits ride in the gap below the next row
    for (int digit = 1; digit < DIGITS; digit++) begin
      previous_re = r_re[digit-1];
      previous_im = r_im[digit-1];
      rows[digit] = rows[digit] | (WIDTH'(previous_re[0]) << (2 * digit - 2));
      rows[DIGITS+digit] = rows[DIGITS+digit] | (WIDTH'(previous_im[0] ^ IMAG) << (2 * digit - 2));
    end

    last_first = r_re[DIGITS-1][0];
    last_second = r_im[DIGITS-1][0] ^ IMAG;
    rows[ROWS-1] = BIAS | (WIDTH'({last_first & last_second, last_first ^ last_second}) << (2 * DIGITS - 2));
    return rows;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows_0;
  logic [ROWS-1:0][WIDTH-1:0] rows_1;
  logic [1:0][WIDTH-1:0]      pair_0;
  logic [1:0][WIDTH-1:0]      pair_1;
  logic [1:0][WIDTH-1:0]      pair_0_q;
  logic [1:0][WIDTH-1:0]      pair_1_q;
  logic [1:0][WIDTH-1:0]      lane_pair;
  logic [WIDTH-1:0]           lane_sum;

  // STAGE 1: LANE PRODUCTS TO CARRY-SAVE
  assign rows_0 = lane_rows(y0_re, y0_im, r0_re, r0_im);
  assign rows_1 = lane_rows(y1_re, y1_im, r1_re, r1_im);

  bre_compress #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_tree_0 (
    .rows   (rows_0),
    .result (pair_0)
  );

  bre_compress #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_tree_1 (
    .rows   (rows_1),
    .result (pair_1)
  );

  always_ff @(posedge clk) begin
    pair_0_q <= pair_0;
    pair_1_q <= pair_1;
  end

  // STAGE 2: LANE SUM
  bre_compress #(
    .WIDTH (WIDTH),
    .ROWS  (4)
  ) u_lane_tree (
    .rows   ({pair_1_q, pair_0_q}),
    .result (lane_pair)
  );

  bre_prefix_add #(
    .WIDTH (WIDTH)
  ) u_lane_add (
    .a   (lane_pair[0]),
    .b   (lane_pair[1]),
    .sum (lane_sum)
  );

  always_ff @(posedge clk) begin
    product <= lane_sum;
  end

endmodule
