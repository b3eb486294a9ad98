// Lowick-NFC chip: pad ring around the core.
module lowick_chip (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       tdm_bclk,
  input  wire       tdm_fsync,
  input  wire [3:0] tdm_din,
  output wire [3:0] tdm_dout,
  input  wire       ring_clk,
  input  wire       ring_frame,
  input  wire       ring_din,
  output wire       ring_dout,
  output wire       irq,
  output wire       bist_pass,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // CORE SIDE OF THE PADS
  wire       core_clk;
  wire       core_rst_n;
  wire       core_tdm_bclk;
  wire       core_tdm_fsync;
  wire       core_ring_clk;
  wire       core_ring_frame;
  wire       core_ring_din;
  wire       core_test_mode;
  wire       core_scan_en;
  wire       core_ring_dout;
  wire       core_irq;
  wire       core_bist_pass;
  wire [3:0] core_tdm_din;
  wire [3:0] core_tdm_dout;
  wire [3:0] core_scan_in;
  wire [3:0] core_scan_out;

  lowick_core u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .tdm_bclk   (core_tdm_bclk),
    .tdm_fsync  (core_tdm_fsync),
    .tdm_din    (core_tdm_din),
    .tdm_dout   (core_tdm_dout),
    .ring_clk   (core_ring_clk),
    .ring_frame (core_ring_frame),
    .ring_din   (core_ring_din),
    .ring_dout  (core_ring_dout),
    .irq        (core_irq),
    .bist_pass  (core_bist_pass),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .scan_in    (core_scan_in),
    .scan_out   (core_scan_out)
  );

  // WEST EDGE
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(core_ring_clk));
  sg13g2_IOPadIn u_pad_ring_frame (.pad(ring_frame), .p2c(core_ring_frame));
  sg13g2_IOPadIn u_pad_ring_din (.pad(ring_din), .p2c(core_ring_din));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_04 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_05 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_06 ();
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_08 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_09 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_10 ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));

  // SOUTH EDGE
  sg13g2_IOPadIn u_pad_tdm_din0 (.pad(tdm_din[0]), .p2c(core_tdm_din[0]));
  sg13g2_IOPadIn u_pad_tdm_din1 (.pad(tdm_din[1]), .p2c(core_tdm_din[1]));
  sg13g2_IOPadIn u_pad_tdm_din2 (.pad(tdm_din[2]), .p2c(core_tdm_din[2]));
  sg13g2_IOPadIn u_pad_tdm_din3 (.pad(tdm_din[3]), .p2c(core_tdm_din[3]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_18 ();
  sg13g2_IOPadIn u_pad_tdm_fsync (.pad(tdm_fsync), .p2c(core_tdm_fsync));
  sg13g2_IOPadIn u_pad_tdm_bclk (.pad(tdm_bclk), .p2c(core_tdm_bclk));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_21 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_22 ();
  sg13g2_IOPadOut16mA u_pad_tdm_dout0 (.c2p(core_tdm_dout[0]), .pad(tdm_dout[0]));
  sg13g2_IOPadOut16mA u_pad_tdm_dout1 (.c2p(core_tdm_dout[1]), .pad(tdm_dout[1]));
  sg13g2_IOPadOut16mA u_pad_tdm_dout2 (.c2p(core_tdm_dout[2]), .pad(tdm_dout[2]));
  sg13g2_IOPadOut16mA u_pad_tdm_dout3 (.c2p(core_tdm_dout[3]), .pad(tdm_dout[3]));

  // EAST EDGE
  sg13g2_IOPadOut16mA u_pad_scan_out0 (.c2p(core_scan_out[0]), .pad(scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out1 (.c2p(core_scan_out[1]), .pad(scan_out[1]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_29 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_30 ();
  sg13g2_IOPadOut16mA u_pad_scan_out2 (.c2p(core_scan_out[2]), .pad(scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out3 (.c2p(core_scan_out[3]), .pad(scan_out[3]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_33 ();
  sg13g2_IOPadOut16mA u_pad_irq (.c2p(core_irq), .pad(irq));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_35 ();
  sg13g2_IOPadOut16mA u_pad_bist_pass (.c2p(core_bist_pass), .pad(bist_pass));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_37 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_38 ();
  sg13g2_IOPadOut16mA u_pad_ring_dout (.c2p(core_ring_dout), .pad(ring_dout));

  // NORTH EDGE
  (* keep *) sg13g2_IOPadVss u_pad_vss_40 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_41 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_42 ();
  sg13g2_IOPadIn u_pad_scan_in3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_45 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_46 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_47 ();
  sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_50 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_51 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_52 ();

endmodule
