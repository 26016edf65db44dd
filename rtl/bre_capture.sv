// Sample port registers, window starts and burst-bank writes.
module bre_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic [47:0] stamp,

  input  logic        enable,
  input  logic [1:0]  bank_free,

  output logic        open,
  output logic        open_bank,
  output logic [47:0] open_stamp,
  output logic        drop,
  output logic        close,
  output logic        close_bank,
  output logic [10:0] close_count,
  output logic        preamble,
  output logic        preamble_bank,

  output logic [3:0]  bb_en,
  output logic [8:0]  bb_addr,
  output logic [31:0] bb_wdata
);

  // PORT REGISTERS
  logic        sample_valid;
  logic [23:0] sample_data;
  logic        sample_first;
  logic [47:0] sample_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= s_axis_tvalid;
  end

  always_ff @(posedge clk) begin
    sample_data <= s_axis_tdata;
    sample_first <= s_axis_tuser;
    sample_stamp <= stamp;
  end

  // BURST BEING CAPTURED
  logic       active;
  logic       bank;
  logic [9:0] count;            // next sample index while active
  logic       window_start;
  logic       take;
  logic       last;

  assign window_start = sample_valid & sample_first & enable;
  assign take = active & sample_valid & ~sample_first & enable;
  assign last = take & (count == 10'd1023);

  // EVENTS
  assign open = window_start & (|bank_free);
  assign open_bank = ~bank_free[0];
  assign open_stamp = sample_stamp;
  assign drop = window_start & ~(|bank_free);

  // A new window start or a cleared enable cuts the burst, so both count as a close.
  assign close = active & (window_start | ~enable | last);
  assign close_bank = bank;
  assign close_count = last ? 11'd1024 : {1'b0, count};

  assign preamble = take & (count == 10'd127);
  assign preamble_bank = bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active <= 1'b0;
    else if (open)
      active <= 1'b1;
    else if (close)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (open) begin
      bank <= open_bank;
      count <= 10'd1;
    end else if (take) begin
      count <= count + 10'd1;
    end
  end

  // BANK WRITES
  logic       write;
  logic [1:0] macro;
  logic [23:0] write_data;

  assign write = open | take;
  assign macro = open ? {open_bank, 1'b0} : {bank, count[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bb_en <= 4'b0000;
    else
      bb_en <= write ? (4'b0001 << macro) : 4'b0000;
  end

  always_ff @(posedge clk) begin
    bb_addr <= open ? 9'd0 : count[9:1];
    write_data <= sample_data;
  end

  assign bb_wdata = {8'h00, write_data};

endmodule
