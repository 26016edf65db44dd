// Core side of the ring handshake: performs each ring request once and answers on ACK.
module bre_ring_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n_raw,
  input  logic        req,
  input  logic        req_read,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        acc_valid,
  output logic        acc_read,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ready,
  input  logic [31:0] acc_rdata
);

  // SYNCHRONIZERS
  logic req_sync;
  logic ring_up;

  bre_sync #(
    .STAGES (4)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // The ring reset reaches ring_up two cycles before its cleared REQ leaves the synchronizer
  bre_sync #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n_raw),
    .q   (ring_up)
  );

  // ACCESS
  logic core_up;   // first cycle after the core reset and later
  logic busy;
  logic done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      core_up <= 1'b0;
      busy <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (acc_valid)
        busy <= 1'b1;
      else if (acc_ready)
        busy <= 1'b0;
    end

  assign acc_valid = core_up & ring_up & ~busy & (req_sync ^ ack);
  assign acc_read = req_read;
  assign acc_addr = req_addr;
  assign acc_wdata = req_wdata;
  assign done = busy & acc_ready;

  // ANSWER
  // ACK follows the synchronized REQ while either side is in reset, so neither reset can leave
  // a request behind. An access already started still finishes.
  always_ff @(posedge clk) begin
    if (done || (!busy && !(core_up && ring_up)))
      ack <= req_sync;
    if (done && req_read)
      rsp_rdata <= acc_rdata;
  end

endmodule
