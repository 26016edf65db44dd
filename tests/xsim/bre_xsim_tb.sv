`timescale 1ns/1ps

module bre_xsim_tb;

  localparam real        CLK_HALF_NS = 6.6665;
  localparam real        RING_HALF_NS = 20.0;
  localparam logic [3:0] NODE_ID = 4'h2;
  localparam int         CORE_RESET_CYCLES = 16;
  localparam int         RING_RESET_CYCLES = 8;
  localparam int         IDLE_CYCLES = 400;
  localparam int         BURST_SAMPLES = 64;

  logic        clk;
  logic        rst_n;
  logic        s_axis_tvalid;
  logic [23:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic [47:0] stamp;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bre #(
    .NODE_ID (NODE_ID)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .stamp          (stamp),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FAILURES
  int errors = 0;

  task automatic fail(input string why);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $realtime, why);
  endtask

  // CLOCKS
  bit clocks_on = 1'b0;

  always begin
    wait (clocks_on);
    #CLK_HALF_NS clk = ~clk;
  end

  // The ring clock starts 3 ns after the core clock, so their edges stay apart for the whole run.
  always begin
    wait (clocks_on);
    #3;
    forever #RING_HALF_NS ring_clk = ~ring_clk;
  end

  // UNKNOWN CONTROL OUTPUTS
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;

  always @(negedge clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown(m_axis_tvalid))
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))
        fail($sformatf("m_axis_tlast is %b", m_axis_tlast));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  end

  // RING OUTPUT CAPTURE
  logic [7:0] ring_bytes [0:15];
  int         ring_count = 0;

  always @(negedge ring_clk) begin
    if (ring_released && ring_out_valid === 1'b1) begin
      if (ring_count < 16)
        ring_bytes[ring_count] = ring_out_data;
      ring_count++;
    end
  end

  // RING ACCESS
  task automatic ring_byte(input logic valid, input logic [7:0] data);
    @(posedge ring_clk);
    #1;
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic ring_frame(input bit read, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] answer);
    logic [55:0] frame;

    frame = {NODE_ID, read, 3'b000, address, data};
    ring_count = 0;
    for (int i = 6; i >= 0; i--)
      ring_byte(1'b1, frame[8*i +: 8]);
    ring_byte(1'b0, 8'h00);
    repeat (16) @(posedge ring_clk);

    if (ring_count != 7)
      fail($sformatf("%0d bytes forwarded for a frame of 7", ring_count));
    if (ring_bytes[0] !== frame[55:48])
      fail($sformatf("forwarded header %h, sent %h", ring_bytes[0], frame[55:48]));
    answer = {ring_bytes[3], ring_bytes[4], ring_bytes[5], ring_bytes[6]};
    if ($isunknown(answer))
      fail($sformatf("ring data %h for address %h", answer, address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;

    ring_frame(1'b0, address, data, unused);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] answer;

    ring_frame(1'b1, address, 32'h0, answer);
    if (answer !== expected)
      fail($sformatf("register %h read %h, expected %h", address, answer, expected));
  endtask

  // SAMPLE STREAM
  task automatic send_sample(input bit first, input logic [47:0] time_stamp);
    @(posedge clk);
    #1;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = first;
    s_axis_tdata = 24'($urandom);
    stamp = time_stamp;
    @(posedge clk);
    #1;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // RESULT STREAM
  task automatic take_record(input logic [47:0] time_stamp);
    logic [63:0] beats [0:3];
    int          waited;

    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (m_axis_tvalid !== 1'b1) begin
      fail("no record after the short burst");
      return;
    end

    // Hold tready low for a few cycles, so the stalled beat is checked too.
    repeat (5) @(posedge clk);
    #1;
    m_axis_tready = 1'b1;
    for (int beat = 0; beat < 4; beat++) begin
      @(posedge clk);
      while (m_axis_tvalid !== 1'b1)
        @(posedge clk);
      beats[beat] = m_axis_tdata;
      if (m_axis_tlast !== (beat == 3))
        fail($sformatf("m_axis_tlast %b on beat %0d", m_axis_tlast, beat));
    end
    #1;
    m_axis_tready = 1'b0;

    if ($isunknown(beats[0][63:48]))
      fail($sformatf("record flags %b hold unknown bits", beats[0][63:48]));
    if (beats[0][47:0] !== time_stamp)
      fail($sformatf("record stamp %h, sent %h", beats[0][47:0], time_stamp));
    if (beats[0][59] !== 1'b1 || beats[0][57] !== 1'b1)
      fail($sformatf("record flags %b, expected SHORT and NO_DETECT", beats[0][63:56]));
  endtask

  // SEQUENCE
  logic [47:0] burst_stamp;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    {clk, rst_n, s_axis_tvalid, s_axis_tdata, s_axis_tuser, stamp, m_axis_tready} = 'x;
    {ring_clk, ring_rst_n, ring_in_valid, ring_in_data, scan_en, test_mode, scan_in} = 'x;
    #20;

    // Both resets are asserted together and each is held for exactly its minimum length.
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    {s_axis_tvalid, s_axis_tdata, s_axis_tuser, stamp, m_axis_tready} = '0;
    {ring_in_valid, ring_in_data, scan_en, test_mode, scan_in} = '0;
    clocks_on = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1;
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
    join

    // IDLE AFTER RESET
    repeat (IDLE_CYCLES) @(posedge clk);

    // REGISTER ACCESS
    reg_expect(16'h0000, 32'h42524501);
    reg_write(16'h0001, 32'h00000001);
    reg_expect(16'h0001, 32'h00000001);

    // SHORT BURST
    // Clearing the enable ends the burst before 128 samples, so it gives a record without a search.
    burst_stamp = {16'($urandom), 32'($urandom)};
    send_sample(1'b1, burst_stamp);
    for (int i = 1; i < BURST_SAMPLES; i++)
      send_sample(1'b0, 48'($urandom));
    reg_write(16'h0001, 32'h00000000);
    take_record(burst_stamp);

    // IDLE AFTER TRAFFIC
    repeat (IDLE_CYCLES) @(posedge clk);
    reg_expect(16'h000D, 32'h00000001);

    if (core_samples < 2 * IDLE_CYCLES || ring_samples < 100)
      fail($sformatf("only %0d core and %0d ring samples", core_samples, ring_samples));
    if (errors != 0)
      $fatal(1, "XSIM FAIL: %0d errors in %0d core and %0d ring cycles", errors, core_samples, ring_samples);
    $display("XSIM PASS: %0d core and %0d ring cycles checked, no unknown control output", core_samples, ring_samples);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $fatal(1, "XSIM FAIL: watchdog at %0t", $realtime);
  end

endmodule
