// Coarse search: preamble FFT, spectrum product over four Doppler hypotheses and peak.
module bre_coarse (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             bank,
  input  logic [31:0]      hyp,
  input  logic [31:0]      detect_thr,
  output logic             busy,
  output logic             done,
  output logic [6:0]       lag,
  output logic [1:0]       hyp_index,
  output logic [31:0]      peak,
  output logic             detected,
  output logic [3:0]       bb1_en,
  output logic [8:0]       bb1_addr,
  input  logic [3:0][31:0] bb1_rdata,
  output logic             fftw_en0,
  output logic             fftw_we0,
  output logic [7:0]       fftw_addr0,
  output logic [31:0]      fftw_wdata0,
  output logic             fftw_en1,
  output logic [7:0]       fftw_addr1,
  input  logic [31:0]      fftw_rdata1,
  output logic             ref_en0,
  output logic [7:0]       ref_addr0,
  input  logic [31:0]      ref_rdata0,
  output logic             ref_en1,
  output logic [7:0]       ref_addr1,
  input  logic [31:0]      ref_rdata1
);

  // Twiddle W^0 in the u_ref word layout, Q in [31:16] and I in [15:0].
  localparam logic [31:0] UNIT_TWIDDLE = 32'h0000_4000;

  logic               data_clk;
  logic               finish;
  logic               forward;
  logic               from_bank;
  logic               radix2;
  logic               spectrum;
  logic               hold_load;
  logic [1:0]         phase;
  logic               twiddle_identity;
  logic               twiddle_negate;
  logic [3:0]         bank_select;
  logic               peak_clear;
  logic               peak_compare;
  logic [23:0]        sample_q;
  logic [31:0]        work_q;             // u_fftw read register
  logic [31:0]        twiddle_q;
  logic               negate_q;
  logic [31:0]        middle_q;           // butterfly output forward, product inverse
  logic [31:0]        write_q;            // product forward, butterfly output inverse
  logic signed [15:0] butterfly_in_re;
  logic signed [15:0] butterfly_in_im;
  logic signed [15:0] butterfly_re;
  logic signed [15:0] butterfly_im;
  logic signed [15:0] multiplier_in_re;
  logic signed [15:0] multiplier_in_im;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]        threshold_difference;   // only the carry out is used
  /* verilator lint_on UNUSEDSIGNAL */

  // CLOCK GATE
  bre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // SEQUENCER
  bre_fft_sequencer u_sequencer (
    .clk              (clk),
    .data_clk         (data_clk),
    .rst_n            (rst_n),
    .start            (start),
    .bank             (bank),
    .hyp              (hyp),
    .busy             (busy),
    .done             (done),
    .finish           (finish),
    .forward          (forward),
    .from_bank        (from_bank),
    .radix2           (radix2),
    .spectrum         (spectrum),
    .hold_load        (hold_load),
    .phase            (phase),
    .twiddle_identity (twiddle_identity),
    .twiddle_negate   (twiddle_negate),
    .bank_select      (bank_select),
    .peak_clear       (peak_clear),
    .peak_compare     (peak_compare),
    .bb1_en           (bb1_en),
    .bb1_addr         (bb1_addr),
    .fftw_en0         (fftw_en0),
    .fftw_we0         (fftw_we0),
    .fftw_addr0       (fftw_addr0),
    .fftw_en1         (fftw_en1),
    .fftw_addr1       (fftw_addr1),
    .ref_en0          (ref_en0),
    .ref_addr0        (ref_addr0),
    .ref_en1          (ref_en1),
    .ref_addr1        (ref_addr1)
  );

  // READ REGISTERS
  // The selects are registered a cycle ahead, so each read path has one AND-OR level before its flop.
  always_ff @(posedge data_clk) begin
    sample_q <= ({24{bank_select[0]}} & bb1_rdata[0][23:0])
              | ({24{bank_select[1]}} & bb1_rdata[1][23:0])
              | ({24{bank_select[2]}} & bb1_rdata[2][23:0])
              | ({24{bank_select[3]}} & bb1_rdata[3][23:0]);
    work_q <= fftw_rdata1;
    twiddle_q <= twiddle_identity ? UNIT_TWIDDLE : (spectrum ? ref_rdata1 : ref_rdata0);
    negate_q <= twiddle_negate;
  end

  // BUTTERFLY
  always_comb begin
    if (from_bank) begin
      butterfly_in_re = {{2{sample_q[11]}}, sample_q[11:0], 2'b00};
      butterfly_in_im = {{2{sample_q[23]}}, sample_q[23:12], 2'b00};
    end else if (forward) begin
      butterfly_in_re = work_q[15:0];
      butterfly_in_im = work_q[31:16];
    end else begin
      butterfly_in_re = middle_q[15:0];
      butterfly_in_im = middle_q[31:16];
    end
  end

  bre_butterfly u_butterfly (
    .clk       (data_clk),
    .in_re     (butterfly_in_re),
    .in_im     (butterfly_in_im),
    .hold_load (hold_load),
    .phase     (phase),
    .inverse   (!forward),
    .radix2    (radix2),
    .y_re      (butterfly_re),
    .y_im      (butterfly_im)
  );

  // COMPLEX MULTIPLIER
  assign multiplier_in_re = forward ? middle_q[15:0] : work_q[15:0];
  assign multiplier_in_im = forward ? middle_q[31:16] : work_q[31:16];

  bre_complex_mul u_multiplier (
    .clk       (data_clk),
    .x_re      (multiplier_in_re),
    .x_im      (multiplier_in_im),
    .w_re      (twiddle_q[15:0]),
    .w_im      (twiddle_q[31:16]),
    .conjugate (!forward),
    .negate    (negate_q),
    .shift15   (spectrum),
    .y_re      (product_re),
    .y_im      (product_im)
  );

  // STAGE REGISTERS
  always_ff @(posedge data_clk) begin
    middle_q <= forward ? {butterfly_im, butterfly_re} : {product_im, product_re};
    write_q <= forward ? {product_im, product_re} : {butterfly_im, butterfly_re};
  end

  assign fftw_wdata0 = write_q;

  // PEAK
  bre_peak u_peak (
    .clk       (data_clk),
    .clear     (peak_clear),
    .compare   (peak_compare),
    .z_re      (write_q[15:0]),
    .z_im      (write_q[31:16]),
    .peak      (peak),
    .lag       (lag),
    .hyp_index (hyp_index)
  );

  // DETECTION
  bre_prefix_add #(
    .WIDTH (33)
  ) u_threshold (
    .a   ({1'b0, peak}),
    .b   ({1'b0, ~detect_thr}),
    .sum (threshold_difference)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detected <= 1'b0;
    end else if (finish) begin
      detected <= threshold_difference[32];
    end
  end

endmodule
