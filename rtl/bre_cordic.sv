// Vectoring CORDIC giving the angle of (x, y) in cycles x 2^16, one iteration a cycle.
module bre_cordic (
  input  logic               clk,
  input  logic               load,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  output logic        [15:0] angle
);

  localparam logic [3:0] LAST = 4'd15;

  logic signed [26:0] x;
  logic signed [26:0] y;
  logic        [3:0]  index;
  logic signed [26:0] x_shifted;
  logic signed [26:0] y_shifted;
  logic        [26:0] x_sum;
  logic        [26:0] y_sum;
  logic        [15:0] step_angle;
  logic               rotate_down;

  // ANGLE TABLE
  always_comb begin
    case (index)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  // MICRO-ROTATION
  // Subtractions are formed as ~(~a + b), so the adders need no carry in.
  assign rotate_down = !y[26];
  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;

  bre_prefix_add #(
    .WIDTH (27)
  ) u_x_add (
    .a   (rotate_down ? x : ~x),
    .b   (y_shifted),
    .sum (x_sum)
  );

  bre_prefix_add #(
    .WIDTH (27)
  ) u_y_add (
    .a   (rotate_down ? ~y : y),
    .b   (x_shifted),
    .sum (y_sum)
  );

  // ITERATION
  // A vector in the left half-plane is turned by half a cycle first.
  always_ff @(posedge clk) begin
    if (load) begin
      index <= 4'd0;
      if (x_in[23]) begin
        x <= -27'(x_in);
        y <= -27'(y_in);
        angle <= 16'h8000;
      end else begin
        x <= 27'(x_in);
        y <= 27'(y_in);
        angle <= 16'h0000;
      end
    end else if (index != LAST) begin
      index <= index + 4'd1;
      x <= rotate_down ? x_sum : ~x_sum;
      y <= rotate_down ? ~y_sum : y_sum;
      angle <= rotate_down ? angle + step_angle : angle - step_angle;
    end
  end

endmodule
