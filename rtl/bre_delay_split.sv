// Split of the loop delay into the replica offset k and the fraction u.
module bre_delay_split (
  input  logic               clk,
  input  logic               load,
  input  logic signed [15:0] delay,
  output logic signed [8:0]  k,
  output logic signed [8:0]  u
);

  // TRUNCATION
  // Keep these paths as bare wiring: the rounding revision puts an incrementer here.
  always_ff @(posedge clk) begin
    if (load) begin
      k <= {delay[15], delay[15:8]};
      u <= {1'b0, delay[7:0]};
    end
  end

endmodule
