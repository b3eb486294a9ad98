`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CHAINS = 4;
  localparam integer MAX_CYCLES = 8192;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [3:0] tdm_dout;
  wire ring_dout;
  wire irq;
  wire bist_pass;

  lowick_chip dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .tdm_bclk   (1'b0),
    .tdm_fsync  (1'b0),
    .tdm_din    (4'b0000),
    .tdm_dout   (tdm_dout),
    .ring_clk   (1'b0),
    .ring_frame (1'b0),
    .ring_din   (1'b0),
    .ring_dout  (ring_dout),
    .irq        (irq),
    .bist_pass  (bist_pass),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  integer period, drive, strobe, cycles;
  integer latency0, latency1, latency2, latency3;
  integer expected [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  reg [30:0] prbs [0:CHAINS-1];
  integer cycle, chain, lag, index, compared, mismatches, unknown, failures;

  initial begin
    // SETTINGS
    if (!$value$plusargs("period=%d", period) || !$value$plusargs("drive=%d", drive) ||
        !$value$plusargs("strobe=%d", strobe) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("latency0=%d", latency0) || !$value$plusargs("latency1=%d", latency1) ||
        !$value$plusargs("latency2=%d", latency2) || !$value$plusargs("latency3=%d", latency3)) begin
      $display("FAIL missing plusarg");
      $finish;
    end
    if (!(drive > 0 && 2 * drive < period && 2 * strobe > period && strobe < period && cycles <= MAX_CYCLES)) begin
      $display("FAIL drive %0d, strobe %0d or %0d cycles do not fit the %0d ns period", drive, strobe, cycles, period);
      $finish;
    end
    expected[0] = latency0;
    expected[1] = latency1;
    expected[2] = latency2;
    expected[3] = latency3;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      prbs[chain] = 31'h5a5a_0001 + 31'h0123_4567 * chain;

    // SHIFT
    // scan_in changes inside the input budget after the rising edge and scan_out is strobed at the output budget
    // before the next one, as the shift constraints time them.
    #(period);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      clk = 1'b1;
      #(drive);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        scan_in[chain] = prbs[chain][0];
      end
      sent[cycle] = scan_in;
      #(period / 2 - drive) clk = 1'b0;
      #(strobe - period / 2) seen[cycle] = scan_out;
      #(period - strobe);
    end

    // COMPARISON
    // The latency seen is the first lag at which scan_out follows scan_in to the end of the run, over at least 32 bits.
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lag = -1;
      for (index = 0; index <= cycles - 32 && lag < 0; index = index + 1) begin
        lag = index;
        for (cycle = index; cycle < cycles && lag >= 0; cycle = cycle + 1)
          if (seen[cycle][chain] !== sent[cycle - index][chain])
            lag = -1;
      end
      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (cycle = expected[chain]; cycle < cycles; cycle = cycle + 1) begin
        compared = compared + 1;
        if (seen[cycle][chain] !== sent[cycle - expected[chain]][chain])
          mismatches = mismatches + 1;
        if (seen[cycle][chain] === 1'bx || seen[cycle][chain] === 1'bz)
          unknown = unknown + 1;
      end
      if (lag == expected[chain] && compared > 0 && mismatches == 0)
        $display("PASS chain %0d: latency expected %0d seen %0d, %0d bits compared, %0d mismatches, %0d unknown",
                 chain, expected[chain], lag, compared, mismatches, unknown);
      else begin
        failures = failures + 1;
        if (lag < 0)
          $display("FAIL chain %0d: latency expected %0d seen none, %0d bits compared, %0d mismatches, %0d unknown",
                   chain, expected[chain], compared, mismatches, unknown);
        else
          $display("FAIL chain %0d: latency expected %0d seen %0d, %0d bits compared, %0d mismatches, %0d unknown",
                   chain, expected[chain], lag, compared, mismatches, unknown);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end
endmodule
