// Carry-save reduction of ROWS addends to two, modulo 2^WIDTH.
module bre_compress #(
  parameter int WIDTH = 24,
  parameter int ROWS  = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [1:0][WIDTH-1:0]      result
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + LEFT;

  if (ROWS == 2) begin : g_done
    assign result = rows;
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    // FULL-ADDER ROWS
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = rows[3*group];
      assign b = rows[3*group+1];
      assign c = rows[3*group+2];
      assign next_rows[2*group] = a ^ b ^ c;
      assign majority = (a & b) | (a & c) | (b & c);
      assign next_rows[2*group+1] = majority << 1;
    end

    for (genvar index = 0; index < LEFT; index++) begin : g_left
      assign next_rows[2*GROUPS+index] = rows[3*GROUPS+index];
    end

    bre_compress #(
      .WIDTH (WIDTH),
      .ROWS  (NEXT)
    ) u_next (
      .rows   (next_rows),
      .result (result)
    );
  end

endmodule
