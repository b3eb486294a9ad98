`timescale 1ns/1ps
module reset_xcheck_tb;
  reg clk = 1'b0;
  reg tdm_bclk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n;
  wire [3:0] tdm_dout;
  wire [3:0] scan_out;
  wire ring_dout;
  wire irq;
  wire bist_pass;

  always #4.1665 clk = ~clk;
  always #122.07 tdm_bclk = ~tdm_bclk;
  always #50 ring_clk = ~ring_clk;

  lowick_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tdm_bclk   (tdm_bclk),
    .tdm_fsync  (1'b0),
    .tdm_din    (4'b0000),
    .tdm_dout   (tdm_dout),
    .ring_clk   (ring_clk),
    .ring_frame (1'b0),
    .ring_din   (1'b0),
    .ring_dout  (ring_dout),
    .irq        (irq),
    .bist_pass  (bist_pass),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  // RESET AT ITS MINIMUM LENGTH
  // +no_reset leaves rst_n high from the start, the bad input on which the check must fail.
  initial begin
    rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    #1000 rst_n = 1'b1;
    repeat (400) begin
      #10;
      if ((^{tdm_dout, scan_out, ring_dout, irq, bist_pass}) === 1'bx) begin
        $display("FAIL unknown output %0.0f ns after reset: tdm_dout=%b scan_out=%b ring_dout=%b irq=%b bist_pass=%b",
                 $realtime - 1000.0, tdm_dout, scan_out, ring_dout, irq, bist_pass);
        $finish;
      end
    end
    $display("PASS no output is unknown in the 4 us after reset");
    $finish;
  end
endmodule
