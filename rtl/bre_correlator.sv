// Two-lane correlator pass over one burst bank and the three replica memories.
module bre_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               bank,
  input  logic [1:0]         span_code,
  input  logic signed [8:0]  k,
  input  logic [31:0]        phase,
  input  logic [31:0]        freq,
  input  logic [10:0]        count,
  output logic               busy,
  output logic               done,
  output logic [3:0]         bb_en,
  output logic [8:0]         bb_addr,
  input  logic [3:0][31:0]   bb_rdata,
  output logic               rep_en0,
  output logic [8:0]         rep_addr0,
  output logic               rep_en1,
  output logic [8:0]         rep_addr1,
  input  logic [31:0]        rep_rdata0,
  input  logic [31:0]        rep_rdata1,
  input  logic [31:0]        der1_rdata0,
  input  logic [31:0]        der1_rdata1,
  input  logic [31:0]        der2_rdata0,
  input  logic [31:0]        der2_rdata1,
  output logic signed [39:0] s0_re,
  output logic signed [39:0] s0_im,
  output logic signed [39:0] s1_re,
  output logic signed [39:0] s1_im,
  output logic signed [39:0] s2_re,
  output logic signed [39:0] s2_im,
  output logic signed [39:0] t0_re,
  output logic signed [39:0] t0_im,
  output logic signed [39:0] t1_re,
  output logic signed [39:0] t1_im,
  output logic signed [39:0] t2_re,
  output logic signed [39:0] t2_im
);

  logic        gclk;
  logic        accept;
  logic        issue;
  logic        issue_next;
  logic        last_pair;
  logic        finish;
  logic [6:0]  in_flight;       // issue delayed by 1 to 7 cycles
  logic        clear;           // accept delayed, clears the sums
  logic        bank_q;
  logic        bank_next;
  logic [1:0]  span_q;
  logic [10:0] count_q;
  logic        odd_offset;
  logic [8:0]  last_index;
  logic [3:0]  bb_en_q;
  logic        rep_en_q;

  // PASS CONTROL
  assign accept = start & ~busy;
  assign last_index = {span_q == 2'd3, span_q[1], span_q != 2'd0, 6'h3f};
  assign last_pair = bb_addr == last_index;
  assign issue_next = accept | (issue & ~last_pair);
  assign finish = in_flight[6] & ~in_flight[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issue <= 1'b0;
      in_flight <= '0;
      clear <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= accept | (busy & ~finish);
      issue <= issue_next;
      in_flight <= {in_flight[5:0], issue};
      clear <= accept;
      done <= finish;
    end
  end

  bre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept | busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ADDRESS STAGE
  logic signed [9:0]  k_plus;
  logic signed [10:0] word_start;
  logic signed [10:0] word;       // replica word of pair m, before wrapping
  logic signed [10:0] word_plus;

  assign k_plus = k + 10'sd1;
  assign word_start = 11'sd0 - 11'(k_plus >>> 1);
  assign word_plus = word + 11'sd1;

  always_ff @(posedge gclk) begin
    if (accept) begin
      bank_q <= bank;
      span_q <= span_code;
      count_q <= count;
      odd_offset <= k[0];
      bb_addr <= '0;
      word <= word_start;
    end else begin
      bb_addr <= bb_addr + 9'd1;
      word <= word_plus;
    end
  end

  // The address and enable registers carry no reset, so a reset never moves an
  // address under an access. rst_n forces the enables low instead.
  assign bank_next = accept ? bank : bank_q;

  always_ff @(posedge clk) begin
    bb_en_q <= {4{issue_next}} & {bank_next, bank_next, ~bank_next, ~bank_next};
    rep_en_q <= issue;
  end

  assign bb_en = bb_en_q & {4{rst_n}};
  assign rep_en0 = rep_en_q & rst_n;
  assign rep_en1 = rep_en_q & rst_n;

  // REPLICA ADDRESS AND LANE SELECT
  // Replica words are read one cycle after the burst word, so they meet the
  // derotated sample without extra registers.
  logic       replica_ok_0;
  logic       replica_ok_1;
  logic       sample_ok_0;
  logic       sample_ok_1;
  logic [1:0] select_0;          // lane 0 from bank 0 even, bank 1 even
  logic [1:0] select_1;          // lane 1 from bank 0 odd, bank 1 odd

  assign replica_ok_0 = word[10:9] == 2'b00;
  assign replica_ok_1 = odd_offset ? (word_plus[10:9] == 2'b00) : replica_ok_0;
  assign sample_ok_0 = {1'b0, bb_addr, 1'b0} < count_q;
  assign sample_ok_1 = {1'b0, bb_addr, 1'b1} < count_q;

  always_ff @(posedge gclk) begin
    rep_addr0 <= word[8:0];
    rep_addr1 <= word_plus[8:0];
    select_0 <= {2{issue & replica_ok_0 & sample_ok_0}} & {bank_q, ~bank_q};
    select_1 <= {2{issue & replica_ok_1 & sample_ok_1}} & {bank_q, ~bank_q};
  end

  // SAMPLE READ REGISTERS
  // An invalid lane reads as zero, which derotates to zero and adds nothing.
  logic [23:0] sample_0;
  logic [23:0] sample_1;

  always_ff @(posedge gclk) begin
    sample_0 <= (bb_rdata[0][23:0] & {24{select_0[0]}}) | (bb_rdata[2][23:0] & {24{select_0[1]}});
    sample_1 <= (bb_rdata[1][23:0] & {24{select_1[0]}}) | (bb_rdata[3][23:0] & {24{select_1[1]}});
  end

  // NCO AND DEROTATION
  logic [5:0][2:0]    cos_0;
  logic [5:0][2:0]    sin_0;
  logic [5:0][2:0]    cos_1;
  logic [5:0][2:0]    sin_1;
  logic signed [15:0] y0_re;
  logic signed [15:0] y0_im;
  logic signed [15:0] y1_re;
  logic signed [15:0] y1_im;

  bre_nco u_nco (
    .clk   (gclk),
    .start (accept),
    .phase (phase),
    .freq  (freq),
    .cos_0 (cos_0),
    .sin_0 (sin_0),
    .cos_1 (cos_1),
    .sin_1 (sin_1)
  );

  bre_derotate u_derotate_0 (
    .clk        (gclk),
    .x_re       (sample_0[11:0]),
    .x_im       (sample_0[23:12]),
    .cos_digits (cos_0),
    .sin_digits (sin_0),
    .y_re       (y0_re),
    .y_im       (y0_im)
  );

  bre_derotate u_derotate_1 (
    .clk        (gclk),
    .x_re       (sample_1[11:0]),
    .x_im       (sample_1[23:12]),
    .cos_digits (cos_1),
    .sin_digits (sin_1),
    .y_re       (y1_re),
    .y_im       (y1_im)
  );

  // REPLICA READ REGISTERS AND ODD-OFFSET SELECT
  logic [2:0][31:0]           replica_near;
  logic [2:0][31:0]           replica_far;
  logic [2:0][31:0]           replica_near_q;  // word w, port 0
  logic [2:0][31:0]           replica_far_q;   // word w + 1, port 1
  logic [2:0][3:0][3:0][2:0]  replica_digits;  // lane 0 re, im, lane 1 re, im

  assign replica_near = {der2_rdata0, der1_rdata0, rep_rdata0};
  assign replica_far = {der2_rdata1, der1_rdata1, rep_rdata1};

  always_ff @(posedge gclk) begin
    replica_near_q <= replica_near;
    replica_far_q <= replica_far;
  end

  for (genvar replica = 0; replica < 3; replica++) begin : g_select
    logic [15:0]          lane_0;
    logic [15:0]          lane_1;
    logic [3:0][7:0]      parts;
    logic [3:0][3:0][2:0] codes;

    assign lane_0 = odd_offset ? replica_near_q[replica][31:16] : replica_near_q[replica][15:0];
    assign lane_1 = odd_offset ? replica_far_q[replica][15:0] : replica_near_q[replica][31:16];
    assign parts = {lane_1, lane_0};

    for (genvar part = 0; part < 4; part++) begin : g_part
      bre_booth_encode #(
        .WIDTH (8)
      ) u_encode (
        .value  (parts[part]),
        .digits (codes[part])
      );
    end

    always_ff @(posedge gclk) begin
      replica_digits[replica] <= codes;
    end
  end

  // CORRELATION AND ACCUMULATION
  logic signed [2:0][39:0] sum_re;
  logic signed [2:0][39:0] sum_im;
  logic signed [2:0][39:0] time_re;
  logic signed [2:0][39:0] time_im;

  for (genvar replica = 0; replica < 3; replica++) begin : g_replica
    logic signed [24:0] product_re;
    logic signed [24:0] product_im;

    bre_corr_mult #(
      .IMAG (1'b0)
    ) u_mult_re (
      .clk     (gclk),
      .y0_re   (y0_re),
      .y0_im   (y0_im),
      .y1_re   (y1_re),
      .y1_im   (y1_im),
      .r0_re   (replica_digits[replica][0]),
      .r0_im   (replica_digits[replica][1]),
      .r1_re   (replica_digits[replica][2]),
      .r1_im   (replica_digits[replica][3]),
      .product (product_re)
    );

    bre_corr_mult #(
      .IMAG (1'b1)
    ) u_mult_im (
      .clk     (gclk),
      .y0_re   (y0_re),
      .y0_im   (y0_im),
      .y1_re   (y1_re),
      .y1_im   (y1_im),
      .r0_re   (replica_digits[replica][0]),
      .r0_im   (replica_digits[replica][1]),
      .r1_re   (replica_digits[replica][2]),
      .r1_im   (replica_digits[replica][3]),
      .product (product_im)
    );

    bre_accumulator u_acc_re (
      .clk      (gclk),
      .clear    (clear),
      .add_sum  (in_flight[5]),
      .add_time (in_flight[6]),
      .product  (product_re),
      .sum      (sum_re[replica]),
      .time_sum (time_re[replica])
    );

    bre_accumulator u_acc_im (
      .clk      (gclk),
      .clear    (clear),
      .add_sum  (in_flight[5]),
      .add_time (in_flight[6]),
      .product  (product_im),
      .sum      (sum_im[replica]),
      .time_sum (time_im[replica])
    );
  end

  assign s0_re = sum_re[0];
  assign s0_im = sum_im[0];
  assign s1_re = sum_re[1];
  assign s1_im = sum_im[1];
  assign s2_re = sum_re[2];
  assign s2_im = sum_im[2];
  assign t0_re = time_re[0];
  assign t0_im = time_im[0];
  assign t1_re = time_re[1];
  assign t1_im = time_im[1];
  assign t2_re = time_re[2];
  assign t2_im = time_im[2];

endmodule
