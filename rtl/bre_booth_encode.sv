// Radix-4 Booth digits of a signed multiplier.
module bre_booth_encode #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]         value,
  output logic [WIDTH/2-1:0][2:0]  digits   // {two, one, negative}
);

  logic [WIDTH:0] extended;

  assign extended = {value, 1'b0};

  for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : g_digit
    logic [2:0] triple;

    assign triple = extended[2*digit +: 3];
    assign digits[digit] = {(triple == 3'b100) || (triple == 3'b011), triple[1] ^ triple[0], triple[2]};
  end

endmodule
