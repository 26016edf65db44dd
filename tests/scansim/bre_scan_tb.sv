`timescale 1ns/1ps

module bre_scan_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int MAX_BITS = 4096;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  // Shift mode: both resets held inactive, clock gates and reset synchronizers bypassed.
  bre dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (24'h0),
    .s_axis_tuser   (1'b0),
    .stamp          (48'h0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Both run at 40 ns; the ring clock trails by 10 ns so that no edges coincide.
  always #20 clk = ~clk;

  initial begin
    #10;
    forever #20 ring_clk = ~ring_clk;
  end

  // PATTERNS
  // Each chain takes its own length of a 0011 flush, then as many random bits, then zeros.
  int length [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int cycles = 0;

  initial begin
    int seed;
    int flops;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) || flops < 1 || 3 * flops > MAX_BITS)
        $fatal(1, "SCAN FAIL: no usable +length%0d", chain);
      length[chain] = flops;
      for (int i = 0; i < MAX_BITS; i++)
        pattern[chain][i] = 1'b0;
      for (int i = 0; i < length[chain]; i++)
        pattern[chain][i] = i[1];
      for (int i = length[chain]; i < 2 * length[chain]; i++)
        pattern[chain][i] = 1'($urandom);
      if (3 * length[chain] > cycles)
        cycles = 3 * length[chain];
    end
  end

  // SHIFT AND COMPARE
  // At the falling edge after rising edge k, scan_out shows the bit that went in k - length cycles
  // before, and the next bit goes in. Flops start unknown, so the first known output gives the
  // measured length.
  int shifted [CHAINS];
  int measured [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  task automatic shift_step(input int chain);
    int k;
    int source;

    k = shifted[chain];
    if (k > 0 && measured[chain] < 0 && !$isunknown(scan_out[chain]))
      measured[chain] = k;
    source = k - length[chain];
    if (source >= 0 && source < 2 * length[chain]) begin
      compared[chain]++;
      if (scan_out[chain] !== pattern[chain][source]) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3)
          $display("chain %0d: bit %0d came out %b, went in %b", chain, source, scan_out[chain],
                   pattern[chain][source]);
      end
    end
    scan_in[chain] = pattern[chain][k];
    shifted[chain] = k + 1;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted[chain] = 0;
      measured[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      shift_step(chain);
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain != RING_CHAIN && shifted[chain] < MAX_BITS)
        shift_step(chain);
  end

  always @(negedge ring_clk) begin
    if (shifted[RING_CHAIN] < MAX_BITS)
      shift_step(RING_CHAIN);
  end

  // RESULTS
  initial begin
    int failed;

    #2;
    wait (shifted[0] > cycles && shifted[RING_CHAIN] > cycles);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && measured[chain] == length[chain] && compared[chain] == 2 * length[chain])
        $display("SCAN PASS chain %0d: %0d flops, %0d bits shifted through", chain, length[chain],
                 compared[chain]);
      else begin
        failed++;
        $display("SCAN FAIL chain %0d: %0d flops expected, first known output after %0d, %0d of %0d bits wrong",
                 chain, length[chain], measured[chain], mismatches[chain], compared[chain]);
      end
    end
    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
