// Radix-4 divider for floor(dividend x 256 / divisor), limited to 32,767 or, when wide, 65,535.
module bre_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        wide,
  input  logic [47:0] dividend,
  input  logic [47:0] divisor,      // held from load until the quotient is read
  output logic [15:0] quotient
);

  logic [48:0] triple;
  logic [46:0] remainder;
  logic [15:0] digits;              // low dividend bits out, quotient digits in
  logic [3:0]  count;
  logic        saturated;
  logic        zero;
  logic        wide_q;

  logic [48:0] triple_sum;
  logic [48:0] trial;
  logic [49:0] difference_sum [1:3];
  logic [49:0] multiple [1:3];
  logic [3:1]  fits;
  logic [1:0]  digit;
  logic [46:0] remainder_next;

  // LOAD
  bre_prefix_add #(
    .WIDTH (49)
  ) u_triple (
    .a   ({1'b0, divisor}),
    .b   ({divisor, 1'b0}),
    .sum (triple_sum)
  );

  // STEP
  assign trial = {remainder, digits[15:14]};
  assign multiple[1] = {2'b00, divisor};
  assign multiple[2] = {1'b0, divisor, 1'b0};
  assign multiple[3] = {1'b0, triple};

  for (genvar m = 1; m <= 3; m++) begin : g_multiple
    bre_prefix_add #(
      .WIDTH (50)
    ) u_subtract (
      .a   (~{1'b0, trial}),
      .b   (multiple[m]),
      .sum (difference_sum[m])
    );

    assign fits[m] = difference_sum[m][49];
  end

  always_comb begin
    if (fits[3]) begin
      digit = 2'd3;
      remainder_next = ~difference_sum[3][46:0];
    end else if (fits[2]) begin
      digit = 2'd2;
      remainder_next = ~difference_sum[2][46:0];
    end else if (fits[1]) begin
      digit = 2'd1;
      remainder_next = ~difference_sum[1][46:0];
    end else begin
      digit = 2'd0;
      remainder_next = trial[46:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      triple <= triple_sum;
      remainder <= {7'd0, dividend[47:8]};
      digits <= {dividend[7:0], 8'd0};
      count <= 4'd8;
      saturated <= ({8'd0, dividend[47:8]} >= divisor);
      zero <= (divisor == 48'd0);
      wide_q <= wide;
    end else if (count != 4'd0) begin
      remainder <= remainder_next;
      digits <= {digits[13:0], digit};
      count <= count - 4'd1;
    end
  end

  // LIMIT
  // The quotient needs more than 16 bits exactly when dividend >> 8 is at least the divisor.
  // A zero divisor gives 0, which is the frequency rule; the delay rule never uses that quotient.
  always_comb begin
    if (zero) begin
      quotient = 16'd0;
    end else if (saturated || (!wide_q && digits[15])) begin
      quotient = {wide_q, 15'h7FFF};
    end else begin
      quotient = digits;
    end
  end

endmodule
