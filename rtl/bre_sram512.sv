// 512-word SRAM macro with one read-write and one read port, active-high controls.
module bre_sram512 (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
