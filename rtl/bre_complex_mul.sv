// Complex multiplier of the FFT engine, carry-save registered between its two stages.
module bre_complex_mul (
  input  logic               clk,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  input  logic               conjugate,
  input  logic               negate,
  input  logic               shift15,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  // Bit 30 is the highest bit that a 16-bit result after >>> 15 needs.
  localparam int WIDTH = 31;

  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;
  logic [WIDTH-1:0] real_sum_q;
  logic [WIDTH-1:0] real_carry_q;
  logic [WIDTH-1:0] imag_sum_q;
  logic [WIDTH-1:0] imag_carry_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] real_full;           // bits below the scale only carry
  logic [WIDTH-1:0] imag_full;
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE 1: FOUR PRODUCTS TO CARRY-SAVE
  // The conjugate and the negated twiddle flip the Booth digits of single products, so w is never negated.
  bre_product_sum #(
    .WIDTH (WIDTH)
  ) u_real (
    .a0      (x_re),
    .b0      (w_re),
    .negate0 (negate),
    .a1      (x_im),
    .b1      (w_im),
    .negate1 (negate ^ ~conjugate),
    .sum     (real_sum),
    .carry   (real_carry)
  );

  bre_product_sum #(
    .WIDTH (WIDTH)
  ) u_imag (
    .a0      (x_re),
    .b0      (w_im),
    .negate0 (negate ^ conjugate),
    .a1      (x_im),
    .b1      (w_re),
    .negate1 (negate),
    .sum     (imag_sum),
    .carry   (imag_carry)
  );

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // STAGE 2: FINAL ADD AND SCALE
  bre_prefix_add #(
    .WIDTH (WIDTH)
  ) u_real_add (
    .a   (real_sum_q),
    .b   (real_carry_q),
    .sum (real_full)
  );

  bre_prefix_add #(
    .WIDTH (WIDTH)
  ) u_imag_add (
    .a   (imag_sum_q),
    .b   (imag_carry_q),
    .sum (imag_full)
  );

  assign y_re = shift15 ? real_full[30:15] : real_full[29:14];
  assign y_im = shift15 ? imag_full[30:15] : imag_full[29:14];

endmodule
