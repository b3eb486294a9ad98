// Lowick-NFC core: clock and reset structure, units and the nine SRAMs.
module lowick_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tdm_bclk,
  input  logic       tdm_fsync,
  input  logic [3:0] tdm_din,
  output logic [3:0] tdm_dout,
  input  logic       ring_clk,
  input  logic       ring_frame,
  input  logic       ring_din,
  output logic       ring_dout,
  output logic       irq,
  output logic       bist_pass,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // CLOCKS
  logic tdm_clock;
  logic ring_clock;
  logic fft_clock;
  logic cordic_clock;
  logic remap_clock;

  // test clock muxes hand the TDM and ring domains to clk for scan shift
  clock_mux u_tdm_clock_mux (
    .func_clk  (tdm_bclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (tdm_clock)
  );

  clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  // RESETS
  logic ring_rst_n;
  logic tdm_base_rst_n;
  logic tdm_rst_n;
  logic tdm_reset_request_n;
  logic tdm_soft_reset;
  logic tdm_soft_synced;
  logic core_base_rst_n;
  logic core_soft_reset;
  logic core_soft_synced;
  logic core_soft_request;
  logic core_run_reg;
  logic core_rst_n;
  logic memory_hold;

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_tdm_base_reset_sync (
    .clk       (tdm_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tdm_base_rst_n)
  );

  sync2 u_tdm_soft_sync (
    .clk   (tdm_clock),
    .rst_n (tdm_base_rst_n),
    .d     (tdm_soft_reset),
    .q     (tdm_soft_synced)
  );

  // soft resets are held off in test mode so that shifting through their bits resets nothing
  assign tdm_reset_request_n = tdm_base_rst_n & ~(tdm_soft_synced & ~test_mode);

  reset_sync u_tdm_reset_sync (
    .clk       (tdm_clock),
    .rst_n     (tdm_reset_request_n),
    .test_mode (test_mode),
    .rst_n_out (tdm_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_base_rst_n)
  );

  sync2 u_core_soft_sync (
    .clk   (clk),
    .rst_n (core_base_rst_n),
    .d     (core_soft_reset),
    .q     (core_soft_synced)
  );

  assign core_soft_request = core_soft_synced & ~test_mode;

  // The soft reset enters the core one cycle after the SRAM enables drop, so no access is cut by the clear.
  always_ff @(posedge clk or negedge core_base_rst_n) begin
    if (!core_base_rst_n) begin
      core_run_reg <= 1'b0;
    end else begin
      core_run_reg <= ~core_soft_request;
    end
  end

  assign core_rst_n = test_mode ? rst_n : core_run_reg;

  // UNIT INTERCONNECT
  logic [255:0] rx_samples;
  logic         rx_frame_toggle;
  logic         rx_sync_error_toggle;
  logic [6:0]   rx_bit_count;
  logic         rx_locked;
  logic         tdm_ready;
  logic [255:0] tx_samples;
  logic         tx_out_toggle;
  logic         tx_copy_toggle;

  logic [1:0]   cmd_op;
  logic [13:0]  cmd_addr;
  logic [31:0]  cmd_data;
  logic         cmd_toggle;
  logic [1:0]   rsp_status;
  logic [31:0]  rsp_data;
  logic         rsp_toggle;
  logic         ring_ready;
  logic         irq_level;
  logic         bist_pass_level;

  logic         core_ready;
  logic         frame_event;
  logic         sync_error;
  logic         overrun;
  logic [6:0]   frame_count;
  logic [31:0]  frame_total;
  logic         ola_rc_start;
  logic         ola_rc_done;
  logic         hist_wr_start;
  logic         hist_wr_done;
  logic         stream_start;
  logic [3:0]   stream_id;
  logic [6:0]   stream_frame;
  logic         stream_done;
  logic         mem_clear;
  logic         hist_clear_done;
  logic         ana_clear_done;
  logic         syn_clear_done;
  logic         ola_clear_done;
  logic         scheduler_busy;
  logic [31:0]  frame_cycles;
  logic [31:0]  hop_cycles;
  logic         stats_clear;
  logic         gate_fft;
  logic         gate_cordic;
  logic         gate_remap;
  logic [15:0]  stream_enable;

  logic         rc_valid;
  logic [3:0]   rc_stream;
  logic [15:0]  rc_sample;

  logic         hist_rd_en;
  logic [3:0]   hist_rd_stream;
  logic [4:0]   hist_rd_word;
  logic [63:0]  hist_rd_data;

  logic         bin_valid;
  logic [5:0]   bin_index;
  logic [15:0]  bin_re;
  logic [15:0]  bin_im;
  logic         vec_out_valid;
  logic [5:0]   vec_out_tag;
  logic [15:0]  vec_out_mag;
  logic [15:0]  vec_out_phase;
  logic         est_valid;
  logic [5:0]   est_index;
  logic [15:0]  est_mag;
  logic [7:0]   est_idx;
  logic [7:0]   est_res;
  logic         rot_valid;
  logic [5:0]   rot_tag;
  logic [15:0]  rot_mag;
  logic [15:0]  rot_phase;
  logic         rot_out_valid;
  logic [5:0]   rot_out_tag;
  logic [15:0]  rot_out_re;
  logic [15:0]  rot_out_im;
  logic         time_valid;
  logic [5:0]   time_index;
  logic [15:0]  time_even;
  logic [15:0]  time_odd;
  logic         fft_busy;

  logic         tbl_req;
  logic         tbl_write;
  logic [11:0]  tbl_entry;
  logic [15:0]  tbl_wdata;
  logic         tbl_ack;
  logic [15:0]  tbl_rdata;

  logic         bist_start;
  logic         bist_active;
  logic         bist_done;
  logic         bist_result_pass;
  logic [8:0]   bist_fail;

  // TDM PORTS
  tdm_rx u_tdm_rx (
    .clk               (tdm_clock),
    .rst_n             (tdm_rst_n),
    .tdm_fsync         (tdm_fsync),
    .tdm_din           (tdm_din),
    .samples           (rx_samples),
    .frame_toggle      (rx_frame_toggle),
    .sync_error_toggle (rx_sync_error_toggle),
    .bit_count         (rx_bit_count),
    .locked            (rx_locked),
    .tdm_ready         (tdm_ready)
  );

  tdm_tx u_tdm_tx (
    .clk         (tdm_clock),
    .rst_n       (tdm_rst_n),
    .bit_count   (rx_bit_count),
    .locked      (rx_locked),
    .out_samples (tx_samples),
    .out_toggle  (tx_out_toggle),
    .core_ready  (core_ready),
    .tdm_dout    (tdm_dout),
    .copy_toggle (tx_copy_toggle)
  );

  // REGISTER RING
  ring_if u_ring_if (
    .clk             (ring_clock),
    .rst_n           (ring_rst_n),
    .ring_frame      (ring_frame),
    .ring_din        (ring_din),
    .ring_dout       (ring_dout),
    .irq_pin         (irq),
    .bist_pass_pin   (bist_pass),
    .irq_level       (irq_level),
    .bist_pass_level (bist_pass_level),
    .core_soft_reset (core_soft_reset),
    .tdm_soft_reset  (tdm_soft_reset),
    .ring_ready      (ring_ready),
    .cmd_op          (cmd_op),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_toggle      (cmd_toggle),
    .rsp_status      (rsp_status),
    .rsp_data        (rsp_data),
    .rsp_toggle      (rsp_toggle),
    .core_ready      (core_ready)
  );

  cfg_regs u_cfg_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_op        (cmd_op),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .cmd_toggle    (cmd_toggle),
    .ring_ready    (ring_ready),
    .rsp_status    (rsp_status),
    .rsp_data      (rsp_data),
    .rsp_toggle    (rsp_toggle),
    .core_ready    (core_ready),
    .tdm_ready     (tdm_ready),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_entry     (tbl_entry),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .stream_enable (stream_enable),
    .stats_clear   (stats_clear),
    .frame_cycles  (frame_cycles),
    .hop_cycles    (hop_cycles),
    .frame_total   (frame_total),
    .sync_error    (sync_error),
    .overrun       (overrun),
    .bist_start    (bist_start),
    .bist_active   (bist_active),
    .bist_done     (bist_done),
    .bist_pass     (bist_result_pass),
    .bist_fail     (bist_fail),
    .irq_level     (irq_level)
  );

  assign bist_pass_level = bist_result_pass;

  // SCHEDULER
  hop_sched u_hop_sched (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .frame_toggle         (rx_frame_toggle),
    .sync_error_toggle    (rx_sync_error_toggle),
    .copy_toggle          (tx_copy_toggle),
    .tdm_ready            (tdm_ready),
    .out_samples          (tx_samples),
    .out_toggle           (tx_out_toggle),
    .sync_error           (sync_error),
    .stream_enable        (stream_enable),
    .bist_active          (bist_active),
    .frame_event          (frame_event),
    .frame_count          (frame_count),
    .frame_total          (frame_total),
    .overrun              (overrun),
    .ola_rc_start         (ola_rc_start),
    .ola_rc_done          (ola_rc_done),
    .rc_valid             (rc_valid),
    .rc_stream            (rc_stream),
    .rc_sample            (rc_sample),
    .hist_wr_start        (hist_wr_start),
    .hist_wr_done         (hist_wr_done),
    .stream_start         (stream_start),
    .stream_id            (stream_id),
    .stream_frame         (stream_frame),
    .stream_done          (stream_done),
    .mem_clear            (mem_clear),
    .clear_done           (hist_clear_done & ana_clear_done & syn_clear_done & ola_clear_done),
    .core_ready           (core_ready),
    .busy                 (scheduler_busy),
    .frame_cycles         (frame_cycles),
    .hop_cycles           (hop_cycles),
    .stats_clear          (stats_clear),
    .gate_fft             (gate_fft),
    .gate_cordic          (gate_cordic),
    .gate_remap           (gate_remap)
  );

  // CLOCK GATES
  logic fft_clock_enable;
  logic cordic_clock_enable;
  logic remap_clock_enable;

  // table accesses from the ring and the memory clear also need the remap clock
  assign fft_clock_enable = gate_fft | bist_active;
  assign cordic_clock_enable = gate_cordic;
  assign remap_clock_enable = gate_remap | tbl_req | mem_clear | bist_active;

  clock_gate u_fft_clock_gate (
    .clk         (clk),
    .enable      (fft_clock_enable),
    .test_enable (test_mode),
    .gclk        (fft_clock)
  );

  clock_gate u_cordic_clock_gate (
    .clk         (clk),
    .enable      (cordic_clock_enable),
    .test_enable (test_mode),
    .gclk        (cordic_clock)
  );

  clock_gate u_remap_clock_gate (
    .clk         (clk),
    .enable      (remap_clock_enable),
    .test_enable (test_mode),
    .gclk        (remap_clock)
  );

  // SRAM PORTS
  logic         hist_mem_men;
  logic         hist_mem_wen;
  logic [8:0]   hist_mem_addr;
  logic [63:0]  hist_mem_din;
  logic [63:0]  hist_mem_bm;
  logic [63:0]  hist_mem_rd_data;
  logic         ola_mem0_men;
  logic         ola_mem0_wen;
  logic [8:0]   ola_mem0_addr;
  logic [63:0]  ola_mem0_din;
  logic [63:0]  ola_mem0_bm;
  logic [63:0]  ola_mem0_rd_data;
  logic         ola_mem1_men;
  logic         ola_mem1_wen;
  logic [8:0]   ola_mem1_addr;
  logic [63:0]  ola_mem1_din;
  logic [63:0]  ola_mem1_bm;
  logic [63:0]  ola_mem1_rd_data;
  logic         table_mem0_men;
  logic         table_mem0_wen;
  logic [8:0]   table_mem0_addr;
  logic [63:0]  table_mem0_din;
  logic [63:0]  table_mem0_bm;
  logic [63:0]  table_mem0_rd_data;
  logic         table_mem1_men;
  logic         table_mem1_wen;
  logic [8:0]   table_mem1_addr;
  logic [63:0]  table_mem1_din;
  logic [63:0]  table_mem1_bm;
  logic [63:0]  table_mem1_rd_data;
  logic         ana_phase_mem_men;
  logic         ana_phase_mem_wen;
  logic [7:0]   ana_phase_mem_addr;
  logic [63:0]  ana_phase_mem_din;
  logic [63:0]  ana_phase_mem_bm;
  logic [63:0]  ana_phase_mem_rd_data;
  logic         syn_phase_mem_men;
  logic         syn_phase_mem_wen;
  logic [7:0]   syn_phase_mem_addr;
  logic [63:0]  syn_phase_mem_din;
  logic [63:0]  syn_phase_mem_bm;
  logic [63:0]  syn_phase_mem_rd_data;
  logic         fft_buf0_a_men;
  logic         fft_buf0_a_wen;
  logic [7:0]   fft_buf0_a_addr;
  logic [31:0]  fft_buf0_a_din;
  logic [31:0]  fft_buf0_a_bm;
  logic [31:0]  fft_buf0_a_rd_data;
  logic         fft_buf0_b_men;
  logic         fft_buf0_b_wen;
  logic [7:0]   fft_buf0_b_addr;
  logic [31:0]  fft_buf0_b_din;
  logic [31:0]  fft_buf0_b_bm;
  logic [31:0]  fft_buf0_b_rd_data;
  logic         fft_buf1_a_men;
  logic         fft_buf1_a_wen;
  logic [7:0]   fft_buf1_a_addr;
  logic [31:0]  fft_buf1_a_din;
  logic [31:0]  fft_buf1_a_bm;
  logic [31:0]  fft_buf1_a_rd_data;
  logic         fft_buf1_b_men;
  logic         fft_buf1_b_wen;
  logic [7:0]   fft_buf1_b_addr;
  logic [31:0]  fft_buf1_b_din;
  logic [31:0]  fft_buf1_b_bm;
  logic [31:0]  fft_buf1_b_rd_data;

  // HISTORY
  hist_ctrl u_hist_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hist_wr_start    (hist_wr_start),
    .frame_count      (frame_count),
    .samples          (rx_samples),
    .hist_wr_done     (hist_wr_done),
    .rd_en            (hist_rd_en),
    .rd_stream        (hist_rd_stream),
    .rd_word          (hist_rd_word),
    .rd_data          (hist_rd_data),
    .mem_clear        (mem_clear),
    .clear_done       (hist_clear_done),
    .hist_mem_men     (hist_mem_men),
    .hist_mem_wen     (hist_mem_wen),
    .hist_mem_addr    (hist_mem_addr),
    .hist_mem_din     (hist_mem_din),
    .hist_mem_bm      (hist_mem_bm),
    .hist_mem_rd_data (hist_mem_rd_data)
  );

  // FFT ENGINE
  fft_engine u_fft_engine (
    .clk                (fft_clock),
    .rst_n              (core_rst_n),
    .stream_start       (stream_start),
    .stream_id          (stream_id),
    .stream_frame       (stream_frame),
    .hist_rd_en         (hist_rd_en),
    .hist_rd_stream     (hist_rd_stream),
    .hist_rd_word       (hist_rd_word),
    .hist_rd_data       (hist_rd_data),
    .bin_valid          (bin_valid),
    .bin_index          (bin_index),
    .bin_re             (bin_re),
    .bin_im             (bin_im),
    .syn_valid          (rot_out_valid),
    .syn_index          (rot_out_tag),
    .syn_re             (rot_out_re),
    .syn_im             (rot_out_im),
    .time_valid         (time_valid),
    .time_index         (time_index),
    .time_even          (time_even),
    .time_odd           (time_odd),
    .fft_buf0_a_men     (fft_buf0_a_men),
    .fft_buf0_a_wen     (fft_buf0_a_wen),
    .fft_buf0_a_addr    (fft_buf0_a_addr),
    .fft_buf0_a_din     (fft_buf0_a_din),
    .fft_buf0_a_bm      (fft_buf0_a_bm),
    .fft_buf0_a_rd_data (fft_buf0_a_rd_data),
    .fft_buf0_b_men     (fft_buf0_b_men),
    .fft_buf0_b_wen     (fft_buf0_b_wen),
    .fft_buf0_b_addr    (fft_buf0_b_addr),
    .fft_buf0_b_din     (fft_buf0_b_din),
    .fft_buf0_b_bm      (fft_buf0_b_bm),
    .fft_buf0_b_rd_data (fft_buf0_b_rd_data),
    .fft_buf1_a_men     (fft_buf1_a_men),
    .fft_buf1_a_wen     (fft_buf1_a_wen),
    .fft_buf1_a_addr    (fft_buf1_a_addr),
    .fft_buf1_a_din     (fft_buf1_a_din),
    .fft_buf1_a_bm      (fft_buf1_a_bm),
    .fft_buf1_a_rd_data (fft_buf1_a_rd_data),
    .fft_buf1_b_men     (fft_buf1_b_men),
    .fft_buf1_b_wen     (fft_buf1_b_wen),
    .fft_buf1_b_addr    (fft_buf1_b_addr),
    .fft_buf1_b_din     (fft_buf1_b_din),
    .fft_buf1_b_bm      (fft_buf1_b_bm),
    .fft_buf1_b_rd_data (fft_buf1_b_rd_data),
    .busy               (fft_busy)
  );

  // CORDIC
  cordic #(
    .ITERATIONS (10)
  ) u_cordic (
    .clk           (cordic_clock),
    .rst_n         (core_rst_n),
    .vec_valid     (bin_valid),
    .vec_tag       (bin_index),
    .vec_re        (bin_re),
    .vec_im        (bin_im),
    .vec_out_valid (vec_out_valid),
    .vec_out_tag   (vec_out_tag),
    .vec_out_mag   (vec_out_mag),
    .vec_out_phase (vec_out_phase),
    .rot_valid     (rot_valid),
    .rot_tag       (rot_tag),
    .rot_mag       (rot_mag),
    .rot_phase     (rot_phase),
    .rot_out_valid (rot_out_valid),
    .rot_out_tag   (rot_out_tag),
    .rot_out_re    (rot_out_re),
    .rot_out_im    (rot_out_im)
  );

  // FREQUENCY ESTIMATE
  freq_est u_freq_est (
    .clk                   (remap_clock),
    .rst_n                 (core_rst_n),
    .stream_start          (stream_start),
    .stream_id             (stream_id),
    .vec_out_valid         (vec_out_valid),
    .vec_out_tag           (vec_out_tag),
    .vec_out_mag           (vec_out_mag),
    .vec_out_phase         (vec_out_phase),
    .est_valid             (est_valid),
    .est_index             (est_index),
    .est_mag               (est_mag),
    .est_idx               (est_idx),
    .est_res               (est_res),
    .mem_clear             (mem_clear),
    .clear_done            (ana_clear_done),
    .ana_phase_mem_men     (ana_phase_mem_men),
    .ana_phase_mem_wen     (ana_phase_mem_wen),
    .ana_phase_mem_addr    (ana_phase_mem_addr),
    .ana_phase_mem_din     (ana_phase_mem_din),
    .ana_phase_mem_bm      (ana_phase_mem_bm),
    .ana_phase_mem_rd_data (ana_phase_mem_rd_data)
  );

  // REMAP
  remap u_remap (
    .clk                   (remap_clock),
    .rst_n                 (core_rst_n),
    .stream_start          (stream_start),
    .stream_id             (stream_id),
    .est_valid             (est_valid),
    .est_index             (est_index),
    .est_mag               (est_mag),
    .est_idx               (est_idx),
    .est_res               (est_res),
    .rot_valid             (rot_valid),
    .rot_tag               (rot_tag),
    .rot_mag               (rot_mag),
    .rot_phase             (rot_phase),
    .tbl_req               (tbl_req),
    .tbl_write             (tbl_write),
    .tbl_entry             (tbl_entry),
    .tbl_wdata             (tbl_wdata),
    .tbl_ack               (tbl_ack),
    .tbl_rdata             (tbl_rdata),
    .mem_clear             (mem_clear),
    .clear_done            (syn_clear_done),
    .table_mem0_men        (table_mem0_men),
    .table_mem0_wen        (table_mem0_wen),
    .table_mem0_addr       (table_mem0_addr),
    .table_mem0_din        (table_mem0_din),
    .table_mem0_bm         (table_mem0_bm),
    .table_mem0_rd_data    (table_mem0_rd_data),
    .table_mem1_men        (table_mem1_men),
    .table_mem1_wen        (table_mem1_wen),
    .table_mem1_addr       (table_mem1_addr),
    .table_mem1_din        (table_mem1_din),
    .table_mem1_bm         (table_mem1_bm),
    .table_mem1_rd_data    (table_mem1_rd_data),
    .syn_phase_mem_men     (syn_phase_mem_men),
    .syn_phase_mem_wen     (syn_phase_mem_wen),
    .syn_phase_mem_addr    (syn_phase_mem_addr),
    .syn_phase_mem_din     (syn_phase_mem_din),
    .syn_phase_mem_bm      (syn_phase_mem_bm),
    .syn_phase_mem_rd_data (syn_phase_mem_rd_data)
  );

  // OVERLAP-ADD
  ola u_ola (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stream_start     (stream_start),
    .stream_id        (stream_id),
    .stream_frame     (stream_frame),
    .time_valid       (time_valid),
    .time_index       (time_index),
    .time_even        (time_even),
    .time_odd         (time_odd),
    .stream_done      (stream_done),
    .ola_rc_start     (ola_rc_start),
    .frame_count      (frame_count),
    .rc_valid         (rc_valid),
    .rc_stream        (rc_stream),
    .rc_sample        (rc_sample),
    .ola_rc_done      (ola_rc_done),
    .mem_clear        (mem_clear),
    .clear_done       (ola_clear_done),
    .ola_mem0_men     (ola_mem0_men),
    .ola_mem0_wen     (ola_mem0_wen),
    .ola_mem0_addr    (ola_mem0_addr),
    .ola_mem0_din     (ola_mem0_din),
    .ola_mem0_bm      (ola_mem0_bm),
    .ola_mem0_rd_data (ola_mem0_rd_data),
    .ola_mem1_men     (ola_mem1_men),
    .ola_mem1_wen     (ola_mem1_wen),
    .ola_mem1_addr    (ola_mem1_addr),
    .ola_mem1_din     (ola_mem1_din),
    .ola_mem1_bm      (ola_mem1_bm),
    .ola_mem1_rd_data (ola_mem1_rd_data)
  );

  // MEMORY BIST
  logic         bist_en;
  logic         bist_hold;
  logic [8:0]   bist_men;
  logic [8:0]   bist_wen;
  logic [8:0]   bist_addr;
  logic [63:0]  bist_din;
  logic [63:0]  bist_bm;
  logic [63:0]  bist_rd_data [0:8];
  logic         bist_fft0_b_men;
  logic         bist_fft0_b_wen;
  logic         bist_fft1_b_men;
  logic         bist_fft1_b_wen;
  logic [31:0]  bist_fft0_b_rd_data;
  logic [31:0]  bist_fft1_b_rd_data;

  mbist u_mbist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bist_start          (bist_start),
    .scheduler_idle      (~scheduler_busy),
    .bist_active         (bist_active),
    .bist_hold           (bist_hold),
    .bist_done           (bist_done),
    .bist_pass           (bist_result_pass),
    .bist_fail           (bist_fail),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_addr           (bist_addr),
    .bist_din            (bist_din),
    .bist_bm             (bist_bm),
    .bist_rd_data        (bist_rd_data),
    .bist_fft0_b_men     (bist_fft0_b_men),
    .bist_fft0_b_wen     (bist_fft0_b_wen),
    .bist_fft1_b_men     (bist_fft1_b_men),
    .bist_fft1_b_wen     (bist_fft1_b_wen),
    .bist_fft0_b_rd_data (bist_fft0_b_rd_data),
    .bist_fft1_b_rd_data (bist_fft1_b_rd_data)
  );

  assign memory_hold = core_soft_request | bist_hold;

  // MEMORIES
  sram_1p512x64 hist_mem (
    .clk          (clk),
    .hold         (memory_hold),
    .men          (hist_mem_men),
    .wen          (hist_mem_wen),
    .addr         (hist_mem_addr),
    .din          (hist_mem_din),
    .bm           (hist_mem_bm),
    .rd_data      (hist_mem_rd_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen[0]),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_rd_data (bist_rd_data[0])
  );

  sram_2p256x32 fft_buf0 (
    .clk            (fft_clock),
    .hold           (memory_hold),
    .a_men          (fft_buf0_a_men),
    .a_wen          (fft_buf0_a_wen),
    .a_addr         (fft_buf0_a_addr),
    .a_din          (fft_buf0_a_din),
    .a_bm           (fft_buf0_a_bm),
    .a_rd_data      (fft_buf0_a_rd_data),
    .b_men          (fft_buf0_b_men),
    .b_wen          (fft_buf0_b_wen),
    .b_addr         (fft_buf0_b_addr),
    .b_din          (fft_buf0_b_din),
    .b_bm           (fft_buf0_b_bm),
    .b_rd_data      (fft_buf0_b_rd_data),
    .bist_en        (bist_en),
    .bist_a_men     (bist_men[1]),
    .bist_a_wen     (bist_wen[1]),
    .bist_a_addr    (bist_addr[7:0]),
    .bist_a_din     (bist_din[31:0]),
    .bist_a_bm      (bist_bm[31:0]),
    .bist_a_rd_data (bist_rd_data[1][31:0]),
    .bist_b_men     (bist_fft0_b_men),
    .bist_b_wen     (bist_fft0_b_wen),
    .bist_b_addr    (bist_addr[7:0]),
    .bist_b_din     (bist_din[31:0]),
    .bist_b_bm      (bist_bm[31:0]),
    .bist_b_rd_data (bist_fft0_b_rd_data)
  );

  sram_2p256x32 fft_buf1 (
    .clk            (fft_clock),
    .hold           (memory_hold),
    .a_men          (fft_buf1_a_men),
    .a_wen          (fft_buf1_a_wen),
    .a_addr         (fft_buf1_a_addr),
    .a_din          (fft_buf1_a_din),
    .a_bm           (fft_buf1_a_bm),
    .a_rd_data      (fft_buf1_a_rd_data),
    .b_men          (fft_buf1_b_men),
    .b_wen          (fft_buf1_b_wen),
    .b_addr         (fft_buf1_b_addr),
    .b_din          (fft_buf1_b_din),
    .b_bm           (fft_buf1_b_bm),
    .b_rd_data      (fft_buf1_b_rd_data),
    .bist_en        (bist_en),
    .bist_a_men     (bist_men[2]),
    .bist_a_wen     (bist_wen[2]),
    .bist_a_addr    (bist_addr[7:0]),
    .bist_a_din     (bist_din[31:0]),
    .bist_a_bm      (bist_bm[31:0]),
    .bist_a_rd_data (bist_rd_data[2][31:0]),
    .bist_b_men     (bist_fft1_b_men),
    .bist_b_wen     (bist_fft1_b_wen),
    .bist_b_addr    (bist_addr[7:0]),
    .bist_b_din     (bist_din[31:0]),
    .bist_b_bm      (bist_bm[31:0]),
    .bist_b_rd_data (bist_fft1_b_rd_data)
  );

  assign bist_rd_data[1][63:32] = '0;
  assign bist_rd_data[2][63:32] = '0;

  sram_1p256x64 ana_phase_mem (
    .clk          (remap_clock),
    .hold         (memory_hold),
    .men          (ana_phase_mem_men),
    .wen          (ana_phase_mem_wen),
    .addr         (ana_phase_mem_addr),
    .din          (ana_phase_mem_din),
    .bm           (ana_phase_mem_bm),
    .rd_data      (ana_phase_mem_rd_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men[3]),
    .bist_wen     (bist_wen[3]),
    .bist_addr    (bist_addr[7:0]),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_rd_data (bist_rd_data[3])
  );

  sram_1p256x64 syn_phase_mem (
    .clk          (remap_clock),
    .hold         (memory_hold),
    .men          (syn_phase_mem_men),
    .wen          (syn_phase_mem_wen),
    .addr         (syn_phase_mem_addr),
    .din          (syn_phase_mem_din),
    .bm           (syn_phase_mem_bm),
    .rd_data      (syn_phase_mem_rd_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men[4]),
    .bist_wen     (bist_wen[4]),
    .bist_addr    (bist_addr[7:0]),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_rd_data (bist_rd_data[4])
  );

  sram_1p512x64 table_mem0 (
    .clk          (remap_clock),
    .hold         (memory_hold),
    .men          (table_mem0_men),
    .wen          (table_mem0_wen),
    .addr         (table_mem0_addr),
    .din          (table_mem0_din),
    .bm           (table_mem0_bm),
    .rd_data      (table_mem0_rd_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men[5]),
    .bist_wen     (bist_wen[5]),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_rd_data (bist_rd_data[5])
  );

  sram_1p512x64 table_mem1 (
    .clk          (remap_clock),
    .hold         (memory_hold),
    .men          (table_mem1_men),
    .wen          (table_mem1_wen),
    .addr         (table_mem1_addr),
    .din          (table_mem1_din),
    .bm           (table_mem1_bm),
    .rd_data      (table_mem1_rd_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men[6]),
    .bist_wen     (bist_wen[6]),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_rd_data (bist_rd_data[6])
  );

  sram_1p512x64 ola_mem0 (
    .clk          (clk),
    .hold         (memory_hold),
    .men          (ola_mem0_men),
    .wen          (ola_mem0_wen),
    .addr         (ola_mem0_addr),
    .din          (ola_mem0_din),
    .bm           (ola_mem0_bm),
    .rd_data      (ola_mem0_rd_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men[7]),
    .bist_wen     (bist_wen[7]),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_rd_data (bist_rd_data[7])
  );

  sram_1p512x64 ola_mem1 (
    .clk          (clk),
    .hold         (memory_hold),
    .men          (ola_mem1_men),
    .wen          (ola_mem1_wen),
    .addr         (ola_mem1_addr),
    .din          (ola_mem1_din),
    .bm           (ola_mem1_bm),
    .rd_data      (ola_mem1_rd_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men[8]),
    .bist_wen     (bist_wen[8]),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_rd_data (bist_rd_data[8])
  );

  // SCAN
  // chains are stitched after placement; the outputs stand tied low until then
  assign scan_out = 4'b0000;

endmodule
