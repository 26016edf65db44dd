// Newton solver step: new delay, frequency and phase from the twelve correlator sums.
module bre_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic        [1:0]  span_code,
  // Inputs are read throughout the step and must hold from start to done.
  input  logic signed [39:0] s0_re,
  input  logic signed [39:0] s0_im,
  input  logic signed [39:0] s1_re,
  input  logic signed [39:0] s1_im,
  input  logic signed [39:0] s2_re,
  input  logic signed [39:0] s2_im,
  input  logic signed [39:0] t0_re,
  input  logic signed [39:0] t0_im,
  input  logic signed [39:0] t1_re,
  input  logic signed [39:0] t1_im,
  input  logic signed [39:0] t2_re,
  input  logic signed [39:0] t2_im,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [8:0]  k,                // the step works relative to k through u alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [8:0]  u,
  input  logic signed [15:0] delay,
  input  logic        [31:0] freq,
  input  logic        [31:0] phase,
  input  logic        [15:0] clamp_delay,
  input  logic        [30:0] clamp_freq,
  input  logic        [15:0] thr_delay,
  input  logic        [31:0] thr_freq,
  output logic               done,
  output logic signed [15:0] delay_new,
  output logic        [31:0] freq_new,
  output logic        [31:0] phase_new,
  output logic               converged,
  output logic        [31:0] metric
);

  // Schedule in cycles, counted by step from start (cycle 0)
  localparam logic [5:0] SCAN_LAST      = 6'd2;
  localparam logic [5:0] DELAY_LOAD     = 6'd9;
  localparam logic [5:0] DELAY_STEP     = 6'd18;
  localparam logic [5:0] DELAY_CLAMP    = 6'd19;
  localparam logic [5:0] DELAY_UPDATE   = 6'd20;
  localparam logic [5:0] SQUARE_READY   = 6'd23;
  localparam logic [5:0] CORDIC_LOAD    = 6'd27;
  localparam logic [5:0] FREQ_LOAD      = 6'd32;
  localparam logic [5:0] FREQ_PRODUCT   = 6'd41;
  localparam logic [5:0] FREQ_CLAMP     = 6'd43;
  localparam logic [5:0] LAST           = 6'd44;

  localparam logic [23:0] PHASE_SLOPE = 24'd31291;

  // SEQUENCER
  logic       running;
  logic [5:0] step;
  logic [5:0] upcoming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 6'd0;
      done <= 1'b0;
    end else begin
      done <= running && (step == LAST);
      if (start) begin
        running <= 1'b1;
        step <= 6'd1;
      end else if (running) begin
        running <= (step != LAST);
        step <= step + 6'd1;
      end
    end
  end

  assign upcoming = start ? 6'd1 : (running ? step + 6'd1 : 6'd0);

  // CLOCK GATE
  logic gclk;

  bre_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // SELECTS
  // The wide selects are decoded a cycle ahead and registered, so the lane and multiplier
  // paths start at a flop. Idle holds the cycle 0 selects.
  logic [2:0] pick_next;                      // S0, S1, S2
  logic       centred_next;
  logic [4:0] x_a_next;
  logic [6:0] x_b_next;
  logic [5:0] y_a_next;
  logic [6:0] y_b_next;
  logic [2:0] numerator_next;                 // sum, difference, magnitude
  logic [2:0] denominator_next;               // -(sum), accumulate -(sum), sum
  logic [1:0] first_next;
  logic [1:0] to_w_next;
  logic [1:0] write_next;

  logic [2:0] pick;
  logic       centred;
  logic [4:0] x_a_select;                     // s1.re, s0.re or c.re, v, b, c.im
  logic [6:0] x_b_select;                     // s1.re, s2.re, v, w1.re, w2.re, w.re, c.re
  logic [5:0] y_a_select;                     // s1.im, s0.im or c.im, v, b, c.re, qf
  logic [6:0] y_b_select;                     // s1.im, s2.im, w1.im, w2.im, w.im, c.im, 31,291
  logic [2:0] numerator_mode;
  logic [2:0] denominator_mode;
  logic [1:0] first;
  logic [1:0] to_w;
  logic [1:0] write;

  always_comb begin
    pick_next = 3'b001;
    centred_next = 1'b0;
    x_a_next = '0;
    x_b_next = '0;
    y_a_next = '0;
    y_b_next = '0;
    numerator_next = '0;
    denominator_next = '0;
    first_next = '0;
    to_w_next = '0;
    write_next = '0;
    case (upcoming)
      // scan, then s1, s0, s2, w0, w1, w2
      6'd1:    pick_next = 3'b010;
      6'd2:    pick_next = 3'b100;
      6'd3:    pick_next = 3'b010;
      6'd5:    pick_next = 3'b100;
      6'd6:    centred_next = 1'b1;
      6'd7: begin
        pick_next = 3'b010;
        centred_next = 1'b1;
      end
      6'd8: begin
        pick_next = 3'b100;
        centred_next = 1'b1;
      end
      default: ;
    endcase

    case (upcoming)
      // den: s1.re^2 + s1.im^2
      6'd4: begin
        x_a_next = 5'b00001;
        x_b_next = 7'b0000001;
        y_a_next = 6'b000001;
        y_b_next = 7'b0000001;
      end
      // num
      6'd5: begin
        x_a_next = 5'b00010;
        x_b_next = 7'b0000001;
        y_a_next = 6'b000010;
        y_b_next = 7'b0000001;
      end
      // den: s0 s2
      6'd6: begin
        x_a_next = 5'b00010;
        x_b_next = 7'b0000010;
        y_a_next = 6'b000010;
        y_b_next = 7'b0000010;
      end
      // interpolation, b = v^2 >> 9 first
      6'd21: begin
        x_a_next = 5'b00100;
        x_b_next = 7'b0000100;
        y_a_next = 6'b000100;
        y_b_next = 7'b0000001;
      end
      6'd22: begin
        x_a_next = 5'b00100;
        x_b_next = 7'b0000001;
        y_a_next = 6'b000100;
        y_b_next = 7'b0000100;
      end
      6'd23: begin
        x_a_next = 5'b00100;
        x_b_next = 7'b0001000;
      end
      6'd24: begin
        x_a_next = 5'b01000;
        x_b_next = 7'b0000010;
        y_a_next = 6'b001000;
        y_b_next = 7'b0000010;
      end
      6'd25: begin
        x_a_next = 5'b01000;
        x_b_next = 7'b0010000;
        y_a_next = 6'b001000;
        y_b_next = 7'b0001000;
      end
      // fnum: c.im w.re - c.re w.im
      6'd28: begin
        x_a_next = 5'b10000;
        x_b_next = 7'b0100000;
        y_a_next = 6'b010000;
        y_b_next = 7'b0010000;
      end
      // fden: c.re^2 + c.im^2
      6'd29: begin
        x_a_next = 5'b00010;
        x_b_next = 7'b1000000;
        y_a_next = 6'b000010;
        y_b_next = 7'b0100000;
      end
      FREQ_PRODUCT: begin
        y_a_next = 6'b100000;
        y_b_next = 7'b1000000;
      end
      default: ;
    endcase

    case (upcoming)
      6'd6:    denominator_next = 3'b001;
      6'd7:    numerator_next = 3'b001;
      6'd8: begin
        numerator_next = 3'b100;
        denominator_next = 3'b010;
      end
      6'd30:   numerator_next = 3'b010;
      6'd31: begin
        numerator_next = 3'b100;
        denominator_next = 3'b100;
      end
      default: ;
    endcase

    // interpolation passes, lane 0 (real) and lane 1 (imaginary)
    case (upcoming)
      6'd23: begin
        first_next = 2'b10;
        write_next = 2'b10;
      end
      6'd24: begin
        first_next = 2'b11;
        to_w_next = 2'b10;
        write_next = 2'b11;
      end
      6'd25: begin
        first_next = 2'b01;
        to_w_next = 2'b01;
        write_next = 2'b01;
      end
      6'd26:   write_next = 2'b11;
      6'd27: begin
        to_w_next = 2'b11;
        write_next = 2'b11;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick <= 3'b001;
      centred <= 1'b0;
      x_a_select <= '0;
      x_b_select <= '0;
      y_a_select <= '0;
      y_b_select <= '0;
      numerator_mode <= '0;
      denominator_mode <= '0;
      first <= '0;
      to_w <= '0;
      write <= '0;
    end else begin
      pick <= pick_next;
      centred <= centred_next;
      x_a_select <= x_a_next;
      x_b_select <= x_b_next;
      y_a_select <= y_a_next;
      y_b_select <= y_b_next;
      numerator_mode <= numerator_next;
      denominator_mode <= denominator_next;
      first <= first_next;
      to_w <= to_w_next;
      write <= write_next;
    end
  end

  // CENTRE AND NORMALIZE
  // Two lanes (real, imaginary) see S0, S1, S2 and their centred sums W. Cycles 0 to 2 collect
  // the redundant sign bits of all twelve values, cycles 3 to 8 store the shifted values.
  logic [3:0]  centre_shift;
  logic [15:0] redundant;
  logic [15:0] redundant_lane [2];
  logic [15:0] redundant_held [2];
  logic [4:0]  exponent;
  logic [23:0] normalized [2];
  logic [2:0][39:0] sum_input [2];
  logic [2:0][39:0] time_input [2];

  assign sum_input[0] = {s2_re, s1_re, s0_re};
  assign sum_input[1] = {s2_im, s1_im, s0_im};
  assign time_input[0] = {t2_re, t1_re, t0_re};
  assign time_input[1] = {t2_im, t1_im, t0_im};

  assign centre_shift = 4'd5 + {2'd0, span_code};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [39:0] sum_value;
    logic [39:0] time_value;
    logic [39:0] scaled;
    logic [39:0] centred_sum;
    logic [39:0] chosen;

    assign sum_value = ({40{pick[0]}} & sum_input[lane][0])
                     | ({40{pick[1]}} & sum_input[lane][1])
                     | ({40{pick[2]}} & sum_input[lane][2]);
    assign time_value = ({40{pick[0]}} & time_input[lane][0])
                      | ({40{pick[1]}} & time_input[lane][1])
                      | ({40{pick[2]}} & time_input[lane][2]);

    // W = T - (S << (log2 M - 1)), formed as ~(~T + scaled S)
    assign scaled = sum_value << centre_shift;

    bre_prefix_add #(
      .WIDTH (40)
    ) u_centre (
      .a   (~time_value),
      .b   (scaled),
      .sum (centred_sum)
    );

    assign redundant_lane[lane] = sum_value[38:23] ^ sum_value[39:24];

    // The centred sums are kept from the scan, so the stores below see no adder
    logic [2:0][39:0] centred_held;
    logic [39:0]      centred_pick;

    for (genvar replica = 0; replica < 3; replica++) begin : g_hold
      always_ff @(posedge gclk) begin
        if ((start || step <= SCAN_LAST) && pick[replica]) begin
          centred_held[replica] <= centred_sum;
        end
      end
    end

    // The centred sums' sign bits are read from the held copies, after the adder's cycle
    assign redundant_held[lane] = (centred_held[0][38:23] ^ centred_held[0][39:24])
                                | (centred_held[1][38:23] ^ centred_held[1][39:24])
                                | (centred_held[2][38:23] ^ centred_held[2][39:24]);

    assign centred_pick = ({40{pick[0]}} & centred_held[0])
                        | ({40{pick[1]}} & centred_held[1])
                        | ({40{pick[2]}} & centred_held[2]);
    assign chosen = centred ? ~centred_pick : sum_value;
    assign normalized[lane] = 24'($signed(chosen) >>> exponent);
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      redundant <= redundant_lane[0] | redundant_lane[1];
    end else if (step <= SCAN_LAST) begin
      redundant <= redundant | redundant_lane[0] | redundant_lane[1];
    end
  end

  // e is one above the highest position that still differs from the bit above it
  logic [15:0] redundant_all;

  assign redundant_all = redundant | redundant_held[0] | redundant_held[1];

  always_comb begin
    exponent = 5'd0;
    for (int position = 0; position < 16; position++) begin
      if (redundant_all[position]) begin
        exponent = 5'(position + 1);
      end
    end
  end

  // SHIFTED SUMS
  logic signed [25:0] c_re;                   // s0 until interpolation
  logic signed [25:0] c_im;
  logic signed [25:0] w_re;                   // w0 until interpolation
  logic signed [25:0] w_im;
  logic signed [23:0] s1_re_short;
  logic signed [23:0] s1_im_short;
  logic signed [23:0] s2_re_short;
  logic signed [23:0] s2_im_short;
  logic signed [23:0] w1_re_short;
  logic signed [23:0] w1_im_short;
  logic signed [23:0] w2_re_short;
  logic signed [23:0] w2_im_short;

  always_ff @(posedge gclk) begin
    case (step)
      6'd3: begin
        s1_re_short <= normalized[0];
        s1_im_short <= normalized[1];
      end
      6'd5: begin
        s2_re_short <= normalized[0];
        s2_im_short <= normalized[1];
      end
      6'd7: begin
        w1_re_short <= normalized[0];
        w1_im_short <= normalized[1];
      end
      6'd8: begin
        w2_re_short <= normalized[0];
        w2_im_short <= normalized[1];
      end
      default: ;
    endcase
  end

  // MULTIPLIER OPERANDS
  logic signed [9:0]  v;
  logic        [9:0]  b;
  logic        [15:0] quotient;
  logic signed [23:0] x_a;
  logic signed [23:0] x_b;
  logic signed [23:0] y_a;
  logic signed [23:0] y_b;
  logic signed [47:0] x_product;
  logic signed [47:0] y_product;

  assign x_a = ({24{x_a_select[0]}} & s1_re_short)
             | ({24{x_a_select[1]}} & c_re[23:0])
             | ({24{x_a_select[2]}} & 24'(v))
             | ({24{x_a_select[3]}} & {14'd0, b})
             | ({24{x_a_select[4]}} & c_im[23:0]);

  assign x_b = ({24{x_b_select[0]}} & s1_re_short)
             | ({24{x_b_select[1]}} & s2_re_short)
             | ({24{x_b_select[2]}} & 24'(v))
             | ({24{x_b_select[3]}} & w1_re_short)
             | ({24{x_b_select[4]}} & w2_re_short)
             | ({24{x_b_select[5]}} & w_re[23:0])
             | ({24{x_b_select[6]}} & c_re[23:0]);

  assign y_a = ({24{y_a_select[0]}} & s1_im_short)
             | ({24{y_a_select[1]}} & c_im[23:0])
             | ({24{y_a_select[2]}} & 24'(v))
             | ({24{y_a_select[3]}} & {14'd0, b})
             | ({24{y_a_select[4]}} & c_re[23:0])
             | ({24{y_a_select[5]}} & {8'd0, quotient});

  assign y_b = ({24{y_b_select[0]}} & s1_im_short)
             | ({24{y_b_select[1]}} & s2_im_short)
             | ({24{y_b_select[2]}} & w1_im_short)
             | ({24{y_b_select[3]}} & w2_im_short)
             | ({24{y_b_select[4]}} & w_im[23:0])
             | ({24{y_b_select[5]}} & c_im[23:0])
             | ({24{y_b_select[6]}} & PHASE_SLOPE);

  bre_mul24 u_mul_x (
    .clk (gclk),
    .a   (x_a),
    .b   (x_b),
    .p   (x_product)
  );

  bre_mul24 u_mul_y (
    .clk (gclk),
    .a   (y_a),
    .b   (y_b),
    .p   (y_product)
  );

  // NUMERATOR
  // Holds num or fnum, then its magnitude, with the sign kept in numerator_negative. Every
  // mode is one addition: a - b is ~(~a + b), and -a is ~(a + all ones).
  logic signed [48:0] numerator;
  logic               numerator_negative;
  logic        [48:0] numerator_a;
  logic        [48:0] numerator_b;
  logic        [48:0] numerator_sum;
  logic               numerator_invert;

  always_comb begin
    if (numerator_mode[2]) begin
      numerator_a = numerator;
      numerator_b = {49{numerator[48]}};
      numerator_invert = numerator[48];
    end else begin
      numerator_a = numerator_mode[1] ? ~49'(x_product) : 49'(x_product);
      numerator_b = 49'(y_product);
      numerator_invert = numerator_mode[1];
    end
  end

  bre_prefix_add #(
    .WIDTH (49)
  ) u_numerator_add (
    .a   (numerator_a),
    .b   (numerator_b),
    .sum (numerator_sum)
  );

  always_ff @(posedge gclk) begin
    if (numerator_mode != 3'b000) begin
      numerator <= numerator_invert ? ~numerator_sum : numerator_sum;
    end
    if (numerator_mode[2]) begin
      numerator_negative <= numerator[48];
    end
  end

  // DENOMINATOR
  // Holds -den for the delay (positive when the correlation has a maximum), later fden.
  // base - (x + y) is formed as ~(~base + x + y).
  logic signed [49:0] denominator;
  logic        [49:0] denominator_base;
  logic        [49:0] denominator_x;
  logic        [49:0] denominator_y;
  logic        [49:0] denominator_carry;
  logic        [49:0] denominator_save;
  logic        [49:0] denominator_sum;

  assign denominator_base = denominator_mode[2] ? 50'd0 : ~(denominator_mode[1] ? denominator : 50'd0);
  assign denominator_x = 50'(x_product);
  assign denominator_y = 50'(y_product);
  assign denominator_save = denominator_base ^ denominator_x ^ denominator_y;
  assign denominator_carry = {(denominator_base[48:0] & denominator_x[48:0])
                            | (denominator_base[48:0] & denominator_y[48:0])
                            | (denominator_x[48:0] & denominator_y[48:0]), 1'b0};

  bre_prefix_add #(
    .WIDTH (50)
  ) u_denominator_add (
    .a   (denominator_save),
    .b   (denominator_carry),
    .sum (denominator_sum)
  );

  always_ff @(posedge gclk) begin
    if (denominator_mode != 3'b000) begin
      denominator <= denominator_mode[2] ? denominator_sum : ~denominator_sum;
    end
  end

  // DIVIDER
  bre_divider u_divider (
    .clk      (gclk),
    .load     ((step == DELAY_LOAD) || (step == FREQ_LOAD)),
    .wide     (step == FREQ_LOAD),
    .dividend (numerator[47:0]),
    .divisor  (denominator[47:0]),
    .quotient (quotient)
  );

  // DELAY STEP
  logic signed [17:0] delay_step;
  logic               delay_small;
  logic               no_maximum;
  logic        [14:0] delay_quotient;
  logic signed [17:0] offset;
  logic signed [17:0] clamp_high;
  logic signed [17:0] clamp_low;
  logic signed [17:0] delay_sum;
  logic signed [17:0] fraction_sum;
  logic signed [17:0] threshold;

  assign no_maximum = denominator[49] || (denominator == 50'd0);
  assign delay_quotient = no_maximum ? 15'h7FFF : quotient[14:0];

  always_comb begin
    if (numerator == 49'd0) begin
      offset = 18'sd0;
    end else if (numerator_negative) begin
      offset = 18'(delay_quotient);
    end else begin
      offset = -18'(delay_quotient);
    end
  end

  assign clamp_high = 18'(clamp_delay);
  assign clamp_low = -18'(clamp_delay);
  assign delay_sum = 18'(delay) + delay_step;
  assign fraction_sum = 18'(u) + delay_step;
  assign threshold = 18'(thr_delay);

  always_ff @(posedge gclk) begin
    case (step)
      DELAY_STEP: delay_step <= offset - 18'(u);
      DELAY_CLAMP: begin
        if (delay_step > clamp_high) begin
          delay_step <= clamp_high;
        end else if (delay_step < clamp_low) begin
          delay_step <= clamp_low;
        end
      end
      DELAY_UPDATE: begin
        if (delay_sum > 18'sd32767) begin
          delay_new <= 16'sh7FFF;
        end else if (delay_sum < -18'sd32768) begin
          delay_new <= -16'sh8000;
        end else begin
          delay_new <= delay_sum[15:0];
        end

        if (fraction_sum > 18'sd511) begin
          v <= 10'sd511;
        end else if (fraction_sum < -18'sd512) begin
          v <= -10'sd512;
        end else begin
          v <= fraction_sum[9:0];
        end

        delay_small <= (delay_step < threshold) && (delay_step > -threshold);
      end
      default: ;
    endcase
  end

  // INTERPOLATION
  // Each sum moves to the new delay in two passes through its lane's adder: first
  // s0 - (v s1 >>> 8), then (that + (b s2 >>> 8)) >>> 2, limited to 24 bits.
  logic signed [25:0] base [2];
  logic        [27:0] term [2];
  logic signed [25:0] moved [2];

  always_ff @(posedge gclk) begin
    if (step == SQUARE_READY) begin
      b <= x_product[18:9];
    end
  end

  assign base[0] = to_w[0] ? w_re : c_re;
  assign base[1] = to_w[1] ? w_im : c_im;
  assign term[0] = x_product[35:8];
  assign term[1] = y_product[35:8];

  for (genvar lane = 0; lane < 2; lane++) begin : g_move
    logic        [27:0] raw;
    logic signed [27:0] total;
    logic signed [25:0] quarter;

    // the subtraction of the first pass is ~(~base + term)
    bre_prefix_add #(
      .WIDTH (28)
    ) u_move (
      .a   (first[lane] ? ~28'(base[lane]) : 28'(base[lane])),
      .b   (term[lane]),
      .sum (raw)
    );

    assign total = first[lane] ? ~raw : raw;
    assign quarter = total[27:2];

    always_comb begin
      if (first[lane]) begin
        moved[lane] = total[25:0];
      end else if (quarter > 26'sd8388607) begin
        moved[lane] = 26'sd8388607;
      end else if (quarter < -26'sd8388608) begin
        moved[lane] = -26'sd8388608;
      end else begin
        moved[lane] = quarter;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (step == 6'd4) begin
      c_re <= 26'(signed'(normalized[0]));
      c_im <= 26'(signed'(normalized[1]));
    end else if (step == 6'd6) begin
      w_re <= 26'(signed'(normalized[0]));
      w_im <= 26'(signed'(normalized[1]));
    end else begin
      if (write[0] && !to_w[0]) begin
        c_re <= moved[0];
      end
      if (write[0] && to_w[0]) begin
        w_re <= moved[0];
      end
      if (write[1] && !to_w[1]) begin
        c_im <= moved[1];
      end
      if (write[1] && to_w[1]) begin
        w_im <= moved[1];
      end
    end
  end

  // PHASE
  logic [15:0] angle;

  bre_cordic u_cordic (
    .clk   (gclk),
    .load  (step == CORDIC_LOAD),
    .x_in  (c_re[23:0]),
    .y_in  (c_im[23:0]),
    .angle (angle)
  );

  // FREQUENCY STEP
  // Only the magnitude is kept; its sign is the sign of fnum.
  logic [30:0] freq_magnitude;
  logic [30:0] freq_raw;
  logic        freq_negative;
  logic [3:0]  span_log;

  assign span_log = 4'd6 + {2'd0, span_code};

  // (31,291 qf) >> (2 log2 M - 9), a shift of 3, 5, 7 or 9
  always_comb begin
    case (span_code)
      2'd0:    freq_raw = 31'(y_product[47:3]);
      2'd1:    freq_raw = 31'(y_product[47:5]);
      2'd2:    freq_raw = 31'(y_product[47:7]);
      default: freq_raw = 31'(y_product[47:9]);
    endcase
  end

  always_ff @(posedge gclk) begin
    if (step == FREQ_CLAMP) begin
      freq_magnitude <= (freq_raw > clamp_freq) ? clamp_freq : freq_raw;
      freq_negative <= numerator_negative;
    end
  end

  // UPDATE
  // The phase takes two additions through one adder: the CORDIC angle into the top half at
  // FREQ_CLAMP, then the frequency step times M at LAST.
  logic [31:0] freq_sum;
  logic [31:0] phase_a;
  logic [31:0] phase_b;
  logic [31:0] phase_sum;
  logic        phase_invert;

  // F + step, or ~(~F + |step|) for a negative step
  bre_prefix_add #(
    .WIDTH (32)
  ) u_freq_add (
    .a   (freq_negative ? ~freq : freq),
    .b   ({1'b0, freq_magnitude}),
    .sum (freq_sum)
  );

  // PHI + (a << 16) - (step << log2 M)
  always_comb begin
    if (step == LAST) begin
      phase_invert = !freq_negative;
      phase_a = phase_invert ? ~phase_new : phase_new;
      phase_b = {1'b0, freq_magnitude} << span_log;
    end else begin
      phase_invert = 1'b0;
      phase_a = phase;
      phase_b = {angle, 16'd0};
    end
  end

  bre_prefix_add #(
    .WIDTH (32)
  ) u_phase_add (
    .a   (phase_a),
    .b   (phase_b),
    .sum (phase_sum)
  );

  always_ff @(posedge gclk) begin
    if ((step == FREQ_CLAMP) || (step == LAST)) begin
      phase_new <= phase_invert ? ~phase_sum : phase_sum;
    end
    if (step == LAST) begin
      freq_new <= freq_negative ? ~freq_sum : freq_sum;
      converged <= (span_code == 2'd3) && delay_small && ({1'b0, freq_magnitude} < thr_freq);
    end
  end

  // METRIC
  // fden is at most 2^47, so fden >> 25 never reaches the 24-bit limit.
  assign metric = {3'd0, exponent, 1'b0, denominator[47:25]};

endmodule
