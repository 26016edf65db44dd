// Newton refinement loop over correlator passes and solver steps.
module bre_refine (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic               detected,
  input  logic [6:0]         lag,
  input  logic [1:0]         hyp_index,
  input  logic [31:0]        hyp,
  input  logic [3:0]         iter_limit,
  input  logic [5:0]         span_sched,

  // delay split
  output logic               split_load,
  output logic signed [15:0] split_delay,

  // correlator pass
  output logic               pass_start,
  output logic [1:0]         span_code,
  input  logic               pass_done,

  // solver step
  output logic               solver_start,
  input  logic               solver_done,
  input  logic signed [15:0] delay_new,
  input  logic [31:0]        freq_new,
  input  logic [31:0]        phase_new,
  input  logic               solver_converged,
  input  logic [28:0]        solver_metric,

  // loop state, also the record's estimates
  output logic signed [15:0] delay,
  output logic [31:0]        freq,
  output logic [31:0]        phase,
  output logic [28:0]        metric,
  output logic [3:0]         iterations,
  output logic               converged,

  input  logic               slot_free,
  output logic               record_write
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    PASS,
    SOLVE,
    RECORD
  } state_t;

  state_t state;

  // START VALUES
  logic signed [15:0] start_delay;
  logic [6:0]         start_bin;
  logic [31:0]        start_freq;

  assign start_delay = {lag[6], lag, 8'h00};
  assign start_bin = hyp[8*hyp_index +: 7];
  assign start_freq = {start_bin, 25'd0};

  // STOP RULE
  logic [3:0] limit;
  logic [3:0] iterations_next;
  logic       stop;

  always_comb begin
    if (iter_limit == 4'd0)
      limit = 4'd1;
    else if (iter_limit > 4'd8)
      limit = 4'd8;
    else
      limit = iter_limit;
  end

  assign iterations_next = iterations + 4'd1;
  assign stop = solver_converged | (iterations_next >= limit);

  // Span code registered per pass, to keep the context select out of the solver's first step
  logic [1:0] span_next;

  assign span_next = (iterations_next < 4'd3) ? span_sched[2*iterations_next[1:0] +: 2] : 2'd3;

  always_ff @(posedge clk) begin
    if ((state == IDLE) & start)
      span_code <= span_sched[1:0];
    else if ((state == SOLVE) & solver_done)
      span_code <= span_next;
  end

  // SEQUENCE
  logic step_done;

  assign step_done = (state == SOLVE) & solver_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start & detected)
            state <= LAUNCH;
          else if (start)
            state <= RECORD;
        LAUNCH:
          state <= PASS;
        PASS:
          if (pass_done)
            state <= SOLVE;
        SOLVE:
          if (solver_done & stop)
            state <= RECORD;
          else if (solver_done)
            state <= LAUNCH;
        RECORD:
          if (slot_free)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // The split takes the solver's delay directly, so the next pass starts one cycle after the step.
  assign split_load = ((state == IDLE) & start & detected) | step_done;
  assign split_delay = step_done ? delay_new : start_delay;

  assign pass_start = state == LAUNCH;
  assign solver_start = (state == PASS) & pass_done;
  assign record_write = (state == RECORD) & slot_free;

  // LOOP STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      iterations <= 4'd0;
    else if ((state == IDLE) & start)
      iterations <= 4'd0;
    else if (step_done)
      iterations <= iterations_next;
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & start) begin
      delay <= start_delay;
      freq <= start_freq;
      phase <= 32'd0;
      metric <= 29'd0;
      converged <= 1'b0;
    end else if (step_done) begin
      delay <= delay_new;
      freq <= freq_new;
      phase <= phase_new;
      metric <= solver_metric;
      converged <= solver_converged;
    end
  end

endmodule
