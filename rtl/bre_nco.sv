// NCO of the correlator: cosine and sine of samples 2m and 2m + 1 as Booth digits.
module bre_nco (
  input  logic               clk,
  input  logic               start,
  input  logic [31:0]        phase,
  input  logic [31:0]        freq,
  output logic [5:0][2:0]    cos_0,
  output logic [5:0][2:0]    sin_0,
  output logic [5:0][2:0]    cos_1,
  output logic [5:0][2:0]    sin_1
);

  logic [31:0] freq_q;
  logic [31:0] theta;
  logic [31:0] theta_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] theta_odd;   // only the top ten bits address the table
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  angle_0;
  logic [9:0]  angle_1;

  // PHASE ACCUMULATOR
  // theta holds PHI + 2mF in the cycle where word m is addressed.
  bre_prefix_add #(
    .WIDTH (32)
  ) u_step_add (
    .a   (theta),
    .b   ({freq_q[30:0], 1'b0}),
    .sum (theta_step)
  );

  bre_prefix_add #(
    .WIDTH (32)
  ) u_odd_add (
    .a   (theta),
    .b   (freq_q),
    .sum (theta_odd)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      freq_q <= freq;
      theta <= phase;
    end else begin
      theta <= theta_step;
    end
  end

  always_ff @(posedge clk) begin
    angle_0 <= theta[31:22];
    angle_1 <= theta_odd[31:22];
  end

  // QUARTER-WAVE LOOKUP
  bre_quarter_wave u_lane_0 (
    .clk        (clk),
    .angle      (angle_0),
    .cos_digits (cos_0),
    .sin_digits (sin_0)
  );

  bre_quarter_wave u_lane_1 (
    .clk        (clk),
    .angle      (angle_1),
    .cos_digits (cos_1),
    .sin_digits (sin_1)
  );

endmodule
