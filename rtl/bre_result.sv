// Two result record slots and the four-beat result stream.
module bre_result (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               record_write,
  input  logic [47:0]        stamp,
  input  logic [7:0]         sequence_number,
  input  logic               converged,
  input  logic               no_detect,
  input  logic               dropped,
  input  logic               short_burst,
  input  logic signed [15:0] delay,
  input  logic [31:0]        freq,
  input  logic [31:0]        phase,
  input  logic [28:0]        metric,
  input  logic [6:0]         lag,
  input  logic [1:0]         hyp_index,
  input  logic [3:0]         iterations,
  input  logic [31:0]        peak,

  output logic               slot_free,
  output logic               empty,
  output logic               record_sent,

  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic               m_axis_tlast,
  output logic [63:0]        m_axis_tdata
);

  localparam int RECORD_BITS = 214;

  // SLOT STATE
  logic [1:0] slot_full;
  logic       write_slot;
  logic       read_slot;
  logic [1:0] beat;
  logic       advance;
  logic       load_beat;
  logic       last_beat;

  assign slot_free = ~slot_full[write_slot];
  assign empty = ~(|slot_full) & ~m_axis_tvalid;
  assign advance = ~m_axis_tvalid | m_axis_tready;
  assign load_beat = advance & slot_full[read_slot];
  assign last_beat = beat == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      beat <= 2'd0;
    end else begin
      if (record_write) begin
        slot_full[write_slot] <= 1'b1;
        write_slot <= ~write_slot;
      end
      if (load_beat) begin
        beat <= beat + 2'd1;
        if (last_beat) begin
          slot_full[read_slot] <= 1'b0;
          read_slot <= ~read_slot;
        end
      end
    end
  end

  // SLOT STORAGE
  logic [RECORD_BITS-1:0] record;
  logic [RECORD_BITS-1:0] slot0;
  logic [RECORD_BITS-1:0] slot1;
  logic                   slot0_clk;
  logic                   slot1_clk;

  assign record = {peak, iterations, hyp_index, lag, metric, phase, freq, delay,
                   short_burst, dropped, no_detect, converged, sequence_number, stamp};

  bre_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (record_write & ~write_slot),
    .test_enable (scan_en),
    .gclk        (slot0_clk)
  );

  bre_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (record_write & write_slot),
    .test_enable (scan_en),
    .gclk        (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= record;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= record;
  end

  // BEATS
  logic [RECORD_BITS-1:0] current;
  logic [47:0]            out_stamp;
  logic [7:0]             out_sequence;
  logic [3:0]             out_flags;
  logic [15:0]            out_delay;
  logic [31:0]            out_freq;
  logic [31:0]            out_phase;
  logic [28:0]            out_metric;
  logic [6:0]             out_lag;
  logic [1:0]             out_hyp_index;
  logic [3:0]             out_iterations;
  logic [31:0]            out_peak;
  logic [63:0]            beat_data;

  assign current = read_slot ? slot1 : slot0;
  assign {out_peak, out_iterations, out_hyp_index, out_lag, out_metric, out_phase, out_freq,
          out_delay, out_flags, out_sequence, out_stamp} = current;

  // Record bit 60 is the spare overflow flag and reads 0.
  always_comb begin
    case (beat)
      2'd0:    beat_data = {3'b000, 1'b0, out_flags, out_sequence, out_stamp};
      2'd1:    beat_data = {out_freq, {16{out_delay[15]}}, out_delay};
      2'd2:    beat_data = {3'b000, out_metric, out_phase};
      default: beat_data = {out_peak, 12'd0, out_iterations, 6'd0, out_hyp_index, 1'b0, out_lag};
    endcase
  end

  // STREAM PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (advance) begin
      m_axis_tvalid <= slot_full[read_slot];
      m_axis_tlast <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat)
      m_axis_tdata <= beat_data;
  end

  assign record_sent = m_axis_tvalid & m_axis_tready & m_axis_tlast;

endmodule
