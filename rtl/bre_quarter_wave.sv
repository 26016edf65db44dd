// Cosine and sine of a 10-bit angle from the quarter-wave table, registered as Booth digits.
module bre_quarter_wave (
  input  logic            clk,
  input  logic [9:0]      angle,
  output logic [5:0][2:0] cos_digits,
  output logic [5:0][2:0] sin_digits
);

  logic [7:0]         sin_index;
  logic [7:0]         cos_index;
  logic [10:0]        sin_magnitude;
  logic [10:0]        cos_magnitude;
  logic signed [11:0] sin_value;
  logic signed [11:0] cos_value;
  logic [5:0][2:0]    sin_code;
  logic [5:0][2:0]    cos_code;

  // QUADRANT FOLDING
  // cos(p) is sin(p + 256), one quadrant on.
  assign sin_index = angle[7:0] ^ {8{angle[8]}};
  assign cos_index = angle[7:0] ^ {8{~angle[8]}};

  bre_sine_table u_sin_table (
    .index (sin_index),
    .value (sin_magnitude)
  );

  bre_sine_table u_cos_table (
    .index (cos_index),
    .value (cos_magnitude)
  );

  assign sin_value = angle[9] ? -signed'({1'b0, sin_magnitude}) : signed'({1'b0, sin_magnitude});
  assign cos_value = (angle[9] ^ angle[8]) ? -signed'({1'b0, cos_magnitude}) : signed'({1'b0, cos_magnitude});

  // BOOTH DIGITS
  // Encoding here takes the digit decode out of the derotation's first stage.
  bre_booth_encode #(
    .WIDTH (12)
  ) u_sin_encode (
    .value  (sin_value),
    .digits (sin_code)
  );

  bre_booth_encode #(
    .WIDTH (12)
  ) u_cos_encode (
    .value  (cos_value),
    .digits (cos_code)
  );

  always_ff @(posedge clk) begin
    sin_digits <= sin_code;
    cos_digits <= cos_code;
  end

endmodule
