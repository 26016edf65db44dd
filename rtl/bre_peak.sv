// Power of each correlation lag and the running peak over lags and hypotheses.
module bre_peak (
  input  logic               clk,
  input  logic               clear,
  input  logic               compare,
  input  logic signed [15:0] z_re,
  input  logic signed [15:0] z_im,
  output logic [31:0]        peak,
  output logic [6:0]         lag,
  output logic [1:0]         hyp_index
);

  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [31:0] square_sum_q;
  logic [31:0] square_carry_q;
  logic [31:0] power;
  logic [31:0] power_q;
  logic [6:0]  index;                // order of arrival within a hypothesis
  logic [1:0]  hypothesis;
  logic [6:0]  index_lag;
  logic [6:0]  tie;                  // inverted lag of the peak, all ones before the first win of a hypothesis
  logic [6:0]  tie_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] difference;           // only the carry out is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic        larger;

  // SQUARES
  bre_product_sum #(
    .WIDTH (32)
  ) u_squares (
    .a0      (z_re),
    .b0      (z_re),
    .negate0 (1'b0),
    .a1      (z_im),
    .b1      (z_im),
    .negate1 (1'b0),
    .sum     (square_sum),
    .carry   (square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
  end

  bre_prefix_add #(
    .WIDTH (32)
  ) u_power_add (
    .a   (square_sum_q),
    .b   (square_carry_q),
    .sum (power)
  );

  always_ff @(posedge clk) begin
    power_q <= power;
  end

  // COMPARE
  // Lags arrive as j + 32p in the order 4j + p, so a tie inside a hypothesis is settled by the lag itself.
  assign index_lag = {index[1:0], index[6:2]};
  assign tie_in = index == 7'd0 ? 7'h7f : tie;

  // The carry out of {power, ~lag} + ~{peak, tie} is set exactly when the new key is larger.
  bre_prefix_add #(
    .WIDTH (40)
  ) u_compare (
    .a   ({1'b0, power_q, ~index_lag}),
    .b   ({1'b0, ~peak, ~tie_in}),
    .sum (difference)
  );

  assign larger = difference[39];

  always_ff @(posedge clk) begin
    if (clear) begin
      peak <= '0;
      lag <= '0;
      hyp_index <= '0;
      tie <= 7'h7f;
      index <= '0;
      hypothesis <= '0;
    end else if (compare) begin
      if (larger) begin
        peak <= power_q;
        lag <= index_lag;
        hyp_index <= hypothesis;
      end
      tie <= larger ? ~index_lag : tie_in;
      index <= index + 7'd1;
      if (index == 7'd127) begin
        hypothesis <= hypothesis + 2'd1;
      end
    end
  end

endmodule
