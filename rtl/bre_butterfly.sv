// Radix-4 and radix-2 butterfly taking one input and giving one output a cycle.
module bre_butterfly (
  input  logic               clk,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               hold_load,
  input  logic [1:0]         phase,
  input  logic               inverse,
  input  logic               radix2,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
  } complex_t;

  typedef struct packed {
    logic enable;
    logic swap;
    logic negate_re;
    logic negate_im;
  } rotation_t;

  // Input q of output p turns by (-j)^(pq), or by j^(pq) in the inverse.
  function automatic rotation_t rotation_of(input logic [1:0] turns, input logic enable);
    rotation_t rotation;

    rotation.enable = enable;
    rotation.swap = enable & turns[0];
    rotation.negate_re = enable & turns[1];
    rotation.negate_im = enable & (turns[1] ^ turns[0]);
    return rotation;
  endfunction

  function automatic logic [1:0][17:0] rotated(input complex_t value, input rotation_t rotation);
    logic signed [17:0] re;
    logic signed [17:0] im;

    re = rotation.swap ? 18'(value.im) : 18'(value.re);
    im = rotation.swap ? 18'(value.re) : 18'(value.im);
    if (!rotation.enable) begin
      re = '0;
      im = '0;
    end
    return {re ^ {18{rotation.negate_re}}, im ^ {18{rotation.negate_im}}};
  endfunction

  complex_t         in_value;
  complex_t         collect [3];
  complex_t [3:0]   hold;
  rotation_t [3:1]  rotation;
  logic [1:0]       turns1;
  logic [1:0]       turns3;
  logic [1:0][17:0] operand1;          // [1] real, [0] imaginary
  logic [1:0][17:0] operand2;
  logic [1:0][17:0] operand3;
  logic [1:0]       negates_re;
  logic [1:0]       negates_im;
  logic [1:0][17:0] total;

  assign in_value = {in_re, in_im};

  // COLLECT AND HOLD
  always_ff @(posedge clk) begin
    collect[0] <= in_value;
    collect[1] <= collect[0];
    collect[2] <= collect[1];
    if (hold_load) begin
      hold[0] <= radix2 ? collect[0] : collect[2];
      hold[1] <= radix2 ? in_value : collect[1];
      hold[2] <= collect[0];
      hold[3] <= in_value;
    end
  end

  // OPERAND ROTATIONS
  assign turns1 = radix2 ? {phase[0], 1'b0} : (inverse ? -phase : phase);
  assign turns3 = inverse ? phase : -phase;
  assign rotation[1] = rotation_of(turns1, 1'b1);
  assign rotation[2] = rotation_of({phase[0], 1'b0}, !radix2);
  assign rotation[3] = rotation_of(turns3, !radix2);

  // FOUR-OPERAND SUMS
  assign operand1 = rotated(hold[1], rotation[1]);
  assign operand2 = rotated(hold[2], rotation[2]);
  assign operand3 = rotated(hold[3], rotation[3]);

  // At most two operands are negated, so their +1 corrections fit the two free carry LSBs.
  assign negates_re[0] = rotation[1].negate_re | rotation[2].negate_re | rotation[3].negate_re;
  assign negates_re[1] = (rotation[1].negate_re & rotation[2].negate_re)
                       | (rotation[1].negate_re & rotation[3].negate_re)
                       | (rotation[2].negate_re & rotation[3].negate_re);
  assign negates_im[0] = rotation[1].negate_im | rotation[2].negate_im | rotation[3].negate_im;
  assign negates_im[1] = (rotation[1].negate_im & rotation[2].negate_im)
                       | (rotation[1].negate_im & rotation[3].negate_im)
                       | (rotation[2].negate_im & rotation[3].negate_im);

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [17:0] first;
    logic [17:0] first_sum;
    logic [17:0] first_carry;
    logic [17:0] second_sum;
    logic [17:0] second_carry;
    logic [1:0]  corrections;

    assign first = part == 1 ? 18'(hold[0].re) : 18'(hold[0].im);
    assign corrections = part == 1 ? negates_re : negates_im;
    assign first_sum = first ^ operand1[part] ^ operand2[part];
    assign first_carry = {(first[16:0] & operand1[part][16:0])
                          | (first[16:0] & operand2[part][16:0])
                          | (operand1[part][16:0] & operand2[part][16:0]), corrections[0]};
    assign second_sum = first_sum ^ first_carry ^ operand3[part];
    assign second_carry = {(first_sum[16:0] & first_carry[16:0])
                           | (first_sum[16:0] & operand3[part][16:0])
                           | (first_carry[16:0] & operand3[part][16:0]), corrections[1]};

    bre_prefix_add #(
      .WIDTH (18)
    ) u_add (
      .a   (second_sum),
      .b   (second_carry),
      .sum (total[part])
    );
  end

  // SCALE
  assign y_re = radix2 ? total[1][16:1] : total[1][17:2];
  assign y_im = radix2 ? total[0][16:1] : total[0][17:2];

endmodule
