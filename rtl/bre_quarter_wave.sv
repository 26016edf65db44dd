// Registered cosine and sine of a 10-bit angle from the quarter-wave table.
module bre_quarter_wave (
  input  logic               clk,
  input  logic [9:0]         angle,
  output logic signed [11:0] cos_p,
  output logic signed [11:0] sin_p
);

  logic [7:0]  sin_index;
  logic [7:0]  cos_index;
  logic [10:0] sin_magnitude;
  logic [10:0] cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;

  // QUADRANT FOLDING
  // cos(p) is sin(p + 256), one quadrant on.
  assign sin_index = angle[7:0] ^ {8{angle[8]}};
  assign cos_index = angle[7:0] ^ {8{~angle[8]}};
  assign sin_negative = angle[9];
  assign cos_negative = angle[9] ^ angle[8];

  bre_sine_table u_sin_table (
    .index (sin_index),
    .value (sin_magnitude)
  );

  bre_sine_table u_cos_table (
    .index (cos_index),
    .value (cos_magnitude)
  );

  always_ff @(posedge clk) begin
    sin_p <= sin_negative ? -signed'({1'b0, sin_magnitude}) : signed'({1'b0, sin_magnitude});
    cos_p <= cos_negative ? -signed'({1'b0, cos_magnitude}) : signed'({1'b0, cos_magnitude});
  end

endmodule
