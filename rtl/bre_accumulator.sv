// Plain and time-weighted 40-bit sums of one correlation component.
module bre_accumulator (
  input  logic               clk,
  input  logic               clear,
  input  logic               add_sum,
  input  logic               add_time,
  input  logic signed [24:0] product,
  output logic signed [39:0] sum,
  output logic signed [39:0] time_sum
);

  logic [39:0] sum_next;
  logic [39:0] time_next;

  // PLAIN SUM
  bre_prefix_add #(
    .WIDTH (40)
  ) u_sum_add (
    .a   (sum),
    .b   (40'(product)),
    .sum (sum_next)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= '0;
    end else if (add_sum) begin
      sum <= sum_next;
    end
  end

  // TIME-WEIGHTED SUM
  // Runs one cycle behind the plain sum, so it adds the registered S of the same pair.
  bre_prefix_add #(
    .WIDTH (40)
  ) u_time_add (
    .a   (time_sum),
    .b   (sum),
    .sum (time_next)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      time_sum <= '0;
    end else if (add_time) begin
      time_sum <= time_next;
    end
  end

endmodule
