// Sklansky parallel-prefix adder, sum modulo 2^WIDTH.
module bre_prefix_add #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign half = a ^ b;
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = half;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if (((position >> level) & 1) == 1) begin : g_node
        localparam int SOURCE = ((position >> level) << level) - 1;

        assign generate_bits[level+1][position] = generate_bits[level][position]
                                                | (propagate_bits[level][position] & generate_bits[level][SOURCE]);
        assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][SOURCE];
      end else begin : g_pass
        assign generate_bits[level+1][position] = generate_bits[level][position];
        assign propagate_bits[level+1][position] = propagate_bits[level][position];
      end
    end
  end

  // SUM
  assign sum = half ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
