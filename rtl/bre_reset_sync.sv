// Reset synchronizer, asserted asynchronously and released on clk.
module bre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};

  // Test mode hands the reset straight to its port for scan
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
