// Burst-bank states, burst contexts and the order of search and refinement.
module bre_bank_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // capture events
  input  logic         open,
  input  logic         open_bank,
  input  logic [47:0]  open_stamp,
  input  logic         drop,
  input  logic         close,
  input  logic         close_bank,
  input  logic [10:0]  close_count,
  input  logic         preamble,
  input  logic         preamble_bank,
  output logic [1:0]   bank_free,
  output logic         busy,

  // settings to snapshot
  input  logic [3:0]   iter_limit,
  input  logic [5:0]   span_sched,
  input  logic [15:0]  thr_delay,
  input  logic [31:0]  thr_freq,
  input  logic [15:0]  clamp_delay,
  input  logic [30:0]  clamp_freq,
  input  logic [31:0]  detect_thr,
  input  logic [31:0]  hyp,

  // coarse search
  output logic         coarse_start,
  output logic         coarse_bank,
  output logic [31:0]  coarse_hyp,
  output logic [31:0]  coarse_detect_thr,
  input  logic         coarse_done,
  input  logic [6:0]   coarse_lag,
  input  logic [1:0]   coarse_hyp_index,
  input  logic [31:0]  coarse_peak,
  input  logic         coarse_detected,

  // refinement, context of refine_bank
  output logic         refine_start,
  output logic         refine_bank,
  input  logic         record_write,
  output logic [47:0]  refine_stamp,
  output logic [7:0]   refine_sequence,
  output logic         refine_dropped,
  output logic         refine_short,
  output logic [10:0]  refine_count,
  output logic [6:0]   refine_lag,
  output logic [1:0]   refine_hyp_index,
  output logic [31:0]  refine_peak,
  output logic         refine_detected,
  output logic [3:0]   refine_iter_limit,
  output logic [5:0]   refine_span_sched,
  output logic [15:0]  refine_thr_delay,
  output logic [31:0]  refine_thr_freq,
  output logic [15:0]  refine_clamp_delay,
  output logic [30:0]  refine_clamp_freq,
  output logic [31:0]  refine_hyp
);

  localparam int SETTINGS_BITS = 169;

  // BANK STATES
  logic [1:0] bank_busy;
  logic [1:0] captured;                 // capture has ended
  logic [1:0] preamble_in;              // first 128 samples written
  logic [1:0] searched;
  logic       newest;                   // bank of the last accepted burst
  logic       drop_pending;
  logic [7:0] sequence_count;

  logic [1:0] open_here;
  logic [1:0] close_here;
  logic [1:0] close_unsearched;
  logic [1:0] coarse_here;
  logic [1:0] freed;

  assign open_here = {open & open_bank, open & ~open_bank};
  assign close_here = {close & close_bank, close & ~close_bank};
  assign close_unsearched = close_here & {2{close_count < 11'd128}};
  assign coarse_here = {coarse_done & coarse_bank, coarse_done & ~coarse_bank};
  assign freed = {record_write & refine_bank, record_write & ~refine_bank};

  assign bank_free = ~bank_busy;
  assign busy = |bank_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= 2'b00;
      captured <= 2'b00;
      preamble_in <= 2'b00;
      searched <= 2'b00;
    end else begin
      bank_busy <= (bank_busy | open_here) & ~freed;
      captured <= (captured | close_here) & ~open_here;
      preamble_in <= (preamble_in | {preamble & preamble_bank, preamble & ~preamble_bank}) & ~open_here;
      searched <= (searched | coarse_here | close_unsearched) & ~open_here;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= 1'b0;
      drop_pending <= 1'b0;
      sequence_count <= 8'd0;
    end else if (open) begin
      newest <= open_bank;
      drop_pending <= 1'b0;
      sequence_count <= sequence_count + 8'd1;
    end else if (drop) begin
      drop_pending <= 1'b1;
    end
  end

  // BURST CONTEXTS
  logic [SETTINGS_BITS-1:0] settings;
  logic [SETTINGS_BITS-1:0] context_settings [2];
  logic [47:0]              context_stamp [2];
  logic [7:0]               context_sequence [2];
  logic [1:0]               context_dropped;
  logic [1:0]               context_short;
  logic [10:0]              context_count [2];
  logic [6:0]               context_lag [2];
  logic [1:0]               context_hyp_index [2];
  logic [31:0]              context_peak [2];
  logic [1:0]               context_detected;

  assign settings = {hyp, detect_thr, clamp_freq, clamp_delay, thr_freq, thr_delay, span_sched, iter_limit};

  for (genvar b = 0; b < 2; b++) begin : g_context

    always_ff @(posedge clk) begin
      if (open_here[b]) begin
        context_settings[b] <= settings;
        context_stamp[b] <= open_stamp;
        context_sequence[b] <= sequence_count;
        context_dropped[b] <= drop_pending;
      end
    end

    always_ff @(posedge clk) begin
      if (close_here[b]) begin
        context_count[b] <= close_count;
        context_short[b] <= ~close_count[10];
      end
    end

    // A burst cut before its preamble is never searched and reports an empty coarse result.
    always_ff @(posedge clk) begin
      if (coarse_here[b] | close_unsearched[b]) begin
        context_lag[b] <= coarse_here[b] ? coarse_lag : 7'd0;
        context_hyp_index[b] <= coarse_here[b] ? coarse_hyp_index : 2'd0;
        context_peak[b] <= coarse_here[b] ? coarse_peak : 32'd0;
        context_detected[b] <= coarse_here[b] & coarse_detected;
      end
    end

  end

  // SEARCH ORDER
  logic       search_active;
  logic [1:0] search_ready;

  assign search_ready = bank_busy & preamble_in & ~searched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      coarse_start <= 1'b0;
      coarse_bank <= 1'b0;
    end else begin
      coarse_start <= ~search_active & (|search_ready);
      if (~search_active & (|search_ready)) begin
        search_active <= 1'b1;
        coarse_bank <= ~search_ready[0];
      end else if (coarse_done) begin
        search_active <= 1'b0;
      end
    end
  end

  assign coarse_hyp = context_settings[coarse_bank][168:137];
  assign coarse_detect_thr = context_settings[coarse_bank][136:105];

  // REFINEMENT ORDER
  logic refine_active;
  logic oldest;
  logic refine_ready;

  assign oldest = (&bank_busy) ? ~newest : bank_busy[1];
  assign refine_ready = bank_busy[oldest] & captured[oldest] & searched[oldest];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_active <= 1'b0;
      refine_start <= 1'b0;
      refine_bank <= 1'b0;
    end else begin
      refine_start <= ~refine_active & refine_ready;
      if (~refine_active & refine_ready) begin
        refine_active <= 1'b1;
        refine_bank <= oldest;
      end else if (record_write) begin
        refine_active <= 1'b0;
      end
    end
  end

  // REFINEMENT CONTEXT
  assign refine_stamp = context_stamp[refine_bank];
  assign refine_sequence = context_sequence[refine_bank];
  assign refine_dropped = context_dropped[refine_bank];
  assign refine_short = context_short[refine_bank];
  assign refine_count = context_count[refine_bank];
  assign refine_lag = context_lag[refine_bank];
  assign refine_hyp_index = context_hyp_index[refine_bank];
  assign refine_peak = context_peak[refine_bank];
  assign refine_detected = context_detected[refine_bank];

  assign {refine_hyp, refine_clamp_freq, refine_clamp_delay, refine_thr_freq, refine_thr_delay,
          refine_span_sched, refine_iter_limit} = {context_settings[refine_bank][168:137],
                                                   context_settings[refine_bank][104:0]};

endmodule
