// Multi-stage synchronizer for a single-bit level crossing into clk.
module bre_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk)
    stage <= {stage[STAGES-2:0], d};

  assign q = stage[STAGES-1];

endmodule
