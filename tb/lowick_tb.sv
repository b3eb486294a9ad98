`timescale 1ns/1ps

module lowick_tb;

  // SIZES AND CODES
  localparam int STREAMS      = 16;
  localparam int ENTRIES      = 256;
  localparam int MAX_FRAMES   = 1024;           // physical TDM frames in one run
  localparam int MAX_BITS     = 144;            // longest frame the host sends
  localparam int CASE_FRAMES  = 512;
  localparam int SHOW_ERRORS  = 40;

  localparam logic [1:0] OP_NOP   = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_FILL  = 2'd3;

  localparam logic [3:0] OK        = 4'b0001;   // allowed status sets
  localparam logic [3:0] NOT_READY = 4'b0010;
  localparam logic [3:0] ERROR     = 4'b0100;
  localparam logic [3:0] BUSY      = 4'b1000;

  localparam logic [13:0] REG_ID            = 14'h2000;
  localparam logic [13:0] REG_CONTROL       = 14'h2001;
  localparam logic [13:0] REG_STREAM_ENABLE = 14'h2002;
  localparam logic [13:0] REG_STATUS        = 14'h2003;
  localparam logic [13:0] REG_IRQ_STATUS    = 14'h2004;
  localparam logic [13:0] REG_IRQ_ENABLE    = 14'h2005;
  localparam logic [13:0] REG_FRAME_CYCLES  = 14'h2006;
  localparam logic [13:0] REG_HOP_CYCLES    = 14'h2007;
  localparam logic [13:0] REG_FILL_COUNT    = 14'h2008;
  localparam logic [13:0] REG_SYNC_ERRORS   = 14'h2009;
  localparam logic [13:0] REG_BIST_CONTROL  = 14'h200A;
  localparam logic [13:0] REG_BIST_RESULT   = 14'h200B;
  localparam logic [13:0] REG_FRAME_COUNT   = 14'h200C;

  localparam logic [31:0] ID_VALUE          = 32'h4C4E4643;
  localparam logic [31:0] STATUS_READY      = 32'h11;
  localparam logic [31:0] BIST_RESULT_PASS  = 32'h30000;

  localparam int SOURCE_SILENT = -2;
  localparam int SOURCE_RANDOM = -1;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_ZERO = 1;
  localparam int EXPECT_CASE = 2;

  localparam int FRAME_CYCLES_LIMIT = 1024;
  localparam int HOP_CYCLES_LIMIT   = 16384;
  localparam int MARCH_CYCLES       = 5120;     // 10 operations on 512 addresses
  localparam int BIST_CYCLES_LIMIT  = 5136;     // March C- with entry and exit
  localparam int CROSSING_CYCLES    = 8;        // command toggle and execution, irq level

  // CHIP
  logic       clk        = 1'b0;
  logic       rst_n      = 1'b0;
  logic       tdm_bclk   = 1'b0;
  logic       tdm_fsync  = 1'b0;
  logic [3:0] tdm_din    = 4'h0;
  logic       ring_clk   = 1'b0;
  logic       ring_frame = 1'b0;
  logic       ring_din   = 1'b0;
  logic       test_mode  = 1'b0;
  logic       scan_en    = 1'b0;
  logic [3:0] scan_in    = 4'h0;
  wire  [3:0] tdm_dout;
  wire        ring_dout;
  wire        irq;
  wire        bist_pass;
  wire  [3:0] scan_out;

  lowick_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tdm_bclk   (tdm_bclk),
    .tdm_fsync  (tdm_fsync),
    .tdm_din    (tdm_din),
    .tdm_dout   (tdm_dout),
    .ring_clk   (ring_clk),
    .ring_frame (ring_frame),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .irq        (irq),
    .bist_pass  (bist_pass),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // BOOKKEEPING
  string test_name    = "workload";
  int    seed         = 1;
  int    error_count  = 0;
  int    check_count  = 0;
  int    data_errors  = 0;
  string first_error  = "";
  string stage        = "start";
  real   watchdog_ns  = 1.0e6;

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count - data_errors <= SHOW_ERRORS)
      $display("ERROR %0.1f ns [%s] %s", $realtime, stage, message);
  endtask

  // Output mismatches come in floods, so only the first few are shown.
  task automatic data_fail(input string message);
    data_errors++;
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (data_errors <= 12)
      $display("ERROR %0.1f ns [%s] %s", $realtime, stage, message);
  endtask

  task automatic expect_equal(input string what, input longint got, input longint expected);
    check_count++;
    if (got != expected)
      fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, got));
  endtask

  task automatic expect_range(input string what, input longint got, input longint low, input longint high);
    check_count++;
    if (got < low || got > high)
      fail($sformatf("%s: expected %0d to %0d, got %0d", what, low, high, got));
  endtask

  task automatic finish_run();
    if (error_count == 0 && check_count == 0)
      fail("no check ran");
    $display("checks %0d, errors %0d (%0d in output samples), sim time %0.3f ms",
             check_count, error_count, data_errors, $realtime / 1.0e6);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    $finish;
  endtask

  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL %s: watchdog at %0.1f us in step '%s' (%0d errors before)",
                 test_name, $realtime / 1000.0, stage, error_count);
        $finish;
      end
    end
  end

  // CLOCKS
  real clk_period_ns  = 8.333;
  real nominal_clk_ns = 8.333;
  real bclk_period_ns = 244.140625;
  real ring_period_ns = 100.0;
  bit  bclk_running   = 1'b1;
  bit  ring_running   = 1'b1;

  // The host's ring clock is ring_clk, or clk in test mode, where the chip
  // clocks its ring from clk. It is set here rather than by a continuous
  // assignment, which would wake every ring wait on each edge of clk.
  logic host_ring_clk = 1'b0;

  initial begin
    #0.7;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
      if (test_mode)
        host_ring_clk = clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(bclk_period_ns / 2.0);
      if (bclk_running || tdm_bclk)
        tdm_bclk = ~tdm_bclk;
    end
  end

  initial begin
    #21.3;
    forever begin
      #(ring_period_ns / 2.0);
      if (ring_running || ring_clk)
        ring_clk = ~ring_clk;
      if (!test_mode)
        host_ring_clk = ring_clk;
    end
  end

  // CASE DATA
  logic [15:0] case_input  [CASE_FRAMES * STREAMS];
  logic [15:0] case_output [CASE_FRAMES * STREAMS];
  logic [15:0] case_table  [STREAMS * ENTRIES];
  logic [15:0] case_enable = 16'hFFFF;
  int          case_frames = 0;

  // TABLE SHADOW
  logic [15:0] table_shadow [STREAMS * ENTRIES];
  bit          table_known  [STREAMS * ENTRIES];
  int          fill_count_shadow = 256;

  function automatic int satu16(input longint value);
    return value < 0 ? 0 : value > 65535 ? 65535 : int'(value);
  endfunction

  function automatic logic [13:0] table_address(input int stream, input int entry);
    return {2'b00, 4'(stream), 8'(entry)};
  endfunction

  // TDM HOST
  // Every physical frame has its own schedule entry. The host launches on the
  // falling edge of tdm_bclk and samples tdm_dout on the rising edge.
  int          frame_length     [MAX_FRAMES];
  bit          frame_sync       [MAX_FRAMES];
  int          frame_source     [MAX_FRAMES];
  int          expect_kind      [MAX_FRAMES];
  int          expect_event     [MAX_FRAMES];
  bit          frame_complete   [MAX_FRAMES];
  bit          frame_nonzero    [MAX_FRAMES];
  real         frame_start_time [MAX_FRAMES];
  real         frame_end_time   [MAX_FRAMES];
  bit          bit_nonzero      [MAX_FRAMES * MAX_BITS];

  bit          host_running      = 1'b0;
  bit          host_stop_request = 1'b0;
  int          host_frame        = 0;       // frame of the next bit to launch
  int          host_bit          = 0;       // that bit's index in its frame
  int          frames_done       = 0;       // frames whose last bit has been sampled
  logic [15:0] host_samples [STREAMS];
  logic [31:0] host_words   [STREAMS];
  int          launched_frame    = -1;
  int          launched_bit      = 0;
  int          case_mismatches   = 0;

  initial begin
    for (int p = 0; p < MAX_FRAMES; p++) begin
      frame_length[p]     = 128;
      frame_sync[p]       = 1'b1;
      frame_source[p]     = SOURCE_SILENT;
      expect_kind[p]      = EXPECT_NONE;
      expect_event[p]     = 0;
      frame_complete[p]   = 1'b0;
      frame_nonzero[p]    = 1'b0;
      frame_start_time[p] = 0.0;
      frame_end_time[p]   = 0.0;
    end
  end

  function automatic logic [15:0] source_sample(input int frame, input int stream);
    int source = frame_source[frame];
    if (source == SOURCE_SILENT)
      return 16'h0000;
    if (source == SOURCE_RANDOM)
      return 16'($urandom);
    return case_input[source * STREAMS + stream];
  endfunction

  always @(negedge tdm_bclk) begin
    if (host_running && host_bit == 0 && host_stop_request) begin
      host_running      = 1'b0;
      host_stop_request = 1'b0;
    end
    if (!host_running || host_frame >= MAX_FRAMES) begin
      tdm_fsync      <= 1'b0;
      tdm_din        <= 4'h0;
      launched_frame <= -1;
    end else begin
      if (host_bit == 0)
        for (int s = 0; s < STREAMS; s++)
          host_samples[s] = source_sample(host_frame, s);
      tdm_fsync <= (host_bit == 0) && frame_sync[host_frame];

      // input bits 15 to 0 of each slot carry noise, which the chip must ignore
      for (int lane = 0; lane < 4; lane++) begin
        automatic int slot     = host_bit / 32;
        automatic int position = 31 - host_bit % 32;
        if (host_bit >= 128 || position < 16)
          tdm_din[lane] <= 1'($urandom);
        else
          tdm_din[lane] <= host_samples[4 * lane + slot][position - 16];
      end
      launched_frame <= host_frame;
      launched_bit   <= host_bit;

      host_bit = host_bit + 1;
      if (host_bit >= frame_length[host_frame]) begin
        host_bit   = 0;
        host_frame = host_frame + 1;
      end
    end
  end

  always @(posedge tdm_bclk) begin
    if (launched_frame >= 0) begin
      automatic int p = launched_frame;
      automatic int j = launched_bit;
      if (j == 0)
        frame_start_time[p] = $realtime;
      bit_nonzero[p * MAX_BITS + j] = (tdm_dout != 4'h0);
      if (j < 128)
        for (int lane = 0; lane < 4; lane++)
          host_words[4 * lane + j / 32][31 - j % 32] = tdm_dout[lane];
      if (j == frame_length[p] - 1) begin
        frame_end_time[p] = $realtime;
        frame_complete[p] = (j >= 127);
        if (j >= 127)
          check_output_frame(p);
        frames_done = p + 1;
      end
    end
  end

  task automatic check_output_frame(input int p);
    frame_nonzero[p] = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (host_words[s][31:16] != 16'h0)
        frame_nonzero[p] = 1'b1;
      check_count++;
      if (host_words[s][15:0] != 16'h0)
        fail($sformatf("frame %0d stream %0d: output bits 15:0 are 0x%04h", p, s, host_words[s][15:0]));
      if (expect_kind[p] == EXPECT_ZERO && host_words[s][31:16] != 16'h0)
        data_fail($sformatf("frame %0d stream %0d (lane %0d slot %0d): expected silence, got 0x%04h",
                       p, s, s / 4, s % 4, host_words[s][31:16]));
      if (expect_kind[p] == EXPECT_CASE) begin
        automatic logic [15:0] expected = case_output[expect_event[p] * STREAMS + s];
        if (host_words[s][31:16] != expected) begin
          case_mismatches++;
          data_fail($sformatf("frame %0d (event %0d output) stream %0d (lane %0d slot %0d): expected 0x%04h, got 0x%04h",
                              p, expect_event[p], s, s / 4, s % 4, expected, host_words[s][31:16]));
        end
      end
    end
  endtask

  // Events 0 to count-1 of the case ride on frames first to first+count-1,
  // and each event's output leaves two frames after the frame that carried it.
  task automatic schedule_case(input int first, input int first_event, input int count, input int lead_expect);
    for (int e = 0; e < count; e++) begin
      if (first + e >= MAX_FRAMES)
        break;
      frame_source[first + e] = first_event + e;
      if (first + e + 2 < MAX_FRAMES) begin
        expect_kind[first + e + 2]  = EXPECT_CASE;
        expect_event[first + e + 2] = first_event + e;
      end
    end
    expect_kind[first]     = lead_expect;
    expect_kind[first + 1] = lead_expect;
  endtask

  task automatic schedule_sources(input int first, input int count, input int source);
    for (int p = first; p < first + count && p < MAX_FRAMES; p++)
      frame_source[p] = source;
  endtask

  task automatic host_start();
    host_stop_request = 1'b0;
    host_running      = 1'b1;
  endtask

  task automatic host_stop();
    host_stop_request = 1'b1;
    wait (!host_running);
  endtask

  task automatic wait_frames(input int count);
    automatic int target = frames_done + count;
    wait (frames_done >= target);
  endtask

  task automatic wait_frame_done(input int p);
    wait (frames_done > p);
  endtask

  // Wait until the launch position is in the given range of the current frame.
  task automatic wait_host_bit(input int low, input int high);
    do
      @(negedge tdm_bclk);
    while (!(host_running && host_bit >= low && host_bit <= high));
  endtask

  function automatic int frames_ended_between(input real t_from, input real t_to);
    int count = 0;
    for (int p = 0; p < frames_done; p++)
      if (frame_complete[p] && frame_end_time[p] > t_from && frame_end_time[p] <= t_to)
        count++;
    return count;
  endfunction

  function automatic int frames_started_between(input real t_from, input real t_to);
    int count = 0;
    for (int p = 0; p < frames_done; p++)
      if (frame_complete[p] && frame_sync[p] && frame_start_time[p] > t_from && frame_start_time[p] <= t_to)
        count++;
    return count;
  endfunction

  // Every output edge between the two times must carry 0 on all lanes.
  task automatic check_silent(input string what, input real t_from, input real t_to);
    automatic int edges = 0;
    for (int p = 0; p < frames_done; p++) begin
      for (int j = 0; j < frame_length[p]; j++) begin
        automatic real t = frame_start_time[p] + j * bclk_period_ns;
        if (t >= t_from && t <= t_to) begin
          edges++;
          if (bit_nonzero[p * MAX_BITS + j]) begin
            fail($sformatf("%s: tdm_dout not 0 at frame %0d bit %0d (%0.1f ns)", what, p, j, t));
            return;
          end
        end
      end
    end
    check_count++;
    if (edges == 0)
      fail($sformatf("%s: no output edge in the window %0.1f to %0.1f ns", what, t_from, t_to));
  endtask

  function automatic bit any_output_between(input int first, input int last);
    for (int p = first; p <= last && p < frames_done; p++)
      if (frame_nonzero[p])
        return 1'b1;
    return 1'b0;
  endfunction

  // RING HOST
  // A command frame is 48 shift edges and one frame edge. The response to the
  // command taken at frame edge N is loaded at edge N+1 and leaves on the 48
  // edges after it, where the monitor below picks it up and checks it.
  logic [47:0] pending_command;
  logic [3:0]  pending_allowed;
  logic [31:0] pending_expect;
  logic [31:0] pending_mask;
  bit          pending_check;
  logic [47:0] command_log  [256];
  logic [3:0]  allowed_log  [256];
  logic [31:0] expect_log   [256];
  logic [31:0] mask_log     [256];
  bit          check_log    [256];
  logic [47:0] response_log [256];
  real         edge_time_log   [256];
  int          frames_done_log [256];
  int          ring_frames      = 0;        // frame edges taken
  int          ring_answered    = 0;        // commands whose response has arrived
  int          ring_first_valid = 1;        // first command with a defined response
  int          ring_edges_after = 1000;
  int          core_commands    = 0;        // commands the core has answered since it was last reset
  logic [47:0] ring_capture;
  real         ring_free_time   = -1.0;

  always @(posedge host_ring_clk) begin
    if (ring_frame) begin
      automatic int index;
      ring_frames++;
      index                  = ring_frames % 256;
      command_log[index]     = pending_command;
      allowed_log[index]     = pending_allowed;
      expect_log[index]      = pending_expect;
      mask_log[index]        = pending_mask;
      check_log[index]       = pending_check;
      edge_time_log[index]   = $realtime;
      frames_done_log[index] = frames_done;
      ring_edges_after       = 0;
    end else if (ring_edges_after < 1000) begin
      ring_edges_after++;
    end
  end

  always @(negedge host_ring_clk) begin
    if (ring_edges_after < 48) begin
      ring_capture[47 - ring_edges_after] = ring_dout;
      if (ring_edges_after == 47) begin
        automatic int number = ring_frames - 1;
        response_log[number % 256] = ring_capture;
        if (number >= ring_first_valid)
          check_response(number);
        ring_answered = number;
      end
    end
  end

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_NOP:   return "nop";
      OP_WRITE: return "write";
      OP_READ:  return "read";
      default:  return "fill";
    endcase
  endfunction

  task automatic check_response(input int number);
    automatic int          index    = number % 256;
    automatic logic [47:0] command  = command_log[index];
    automatic logic [47:0] response = response_log[index];
    automatic logic [1:0]  status   = response[47:46];
    automatic string       what     = $sformatf("ring %s 0x%04h data 0x%08h (frame edge at %0.1f ns)",
                                                 op_name(command[47:46]), command[45:32], command[31:0],
                                                 edge_time_log[index]);
    if (command[47:46] != OP_NOP && command[45:32] != REG_ID && command[45:32] != REG_CONTROL && status != 2'd1)
      core_commands++;
    check_count++;
    if (command[47:46] == OP_NOP) begin
      if (response != 48'h0)
        fail($sformatf("%s: response 0x%012h, expected OK with zero address and data", what, response));
      return;
    end
    if (!check_log[index])
      return;
    if (!allowed_log[index][status]) begin
      fail($sformatf("%s: status %0d, allowed set %04b", what, status, allowed_log[index]));
      return;
    end
    if (response[45:32] != command[45:32])
      fail($sformatf("%s: response address 0x%04h", what, response[45:32]));
    if (command[47:46] == OP_READ && status == 2'd0) begin
      if ((response[31:0] & mask_log[index]) != (expect_log[index] & mask_log[index]))
        fail($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", what, response[31:0],
                       expect_log[index], mask_log[index]));
    end else if (response[31:0] != command[31:0]) begin
      fail($sformatf("%s: status %0d with data 0x%08h, expected the command data", what, status, response[31:0]));
    end
  endtask

  task automatic ring_send(input logic [1:0] op, input logic [13:0] address, input logic [31:0] data,
                           input logic [3:0] allowed, input logic [31:0] expected, input logic [31:0] mask,
                           input bit check, input int pad_edges, output int number);
    logic [47:0] command = {op, address, data};
    if ($realtime != ring_free_time)
      @(negedge host_ring_clk);

    // padding first, then the command from bit 47 down
    for (int i = 0; i < pad_edges + 48; i++) begin
      ring_frame = 1'b0;
      ring_din   = (i < pad_edges) ? 1'($urandom) : command[47 + pad_edges - i];
      @(negedge host_ring_clk);
    end
    pending_command = command;
    pending_allowed = allowed;
    pending_expect  = expected;
    pending_mask    = mask;
    pending_check   = check;
    ring_frame      = 1'b1;
    ring_din        = 1'b0;
    @(negedge host_ring_clk);
    ring_frame     = 1'b0;
    number         = ring_frames;
    ring_free_time = $realtime;
  endtask

  task automatic ring_command(input logic [1:0] op, input logic [13:0] address, input logic [31:0] data,
                              input logic [3:0] allowed);
    int number;
    ring_send(op, address, data, allowed, 32'h0, 32'h0, 1'b1, 0, number);
  endtask

  task automatic ring_write(input logic [13:0] address, input logic [31:0] data);
    ring_command(OP_WRITE, address, data, OK);
  endtask

  task automatic ring_check(input logic [13:0] address, input logic [31:0] expected);
    int number;
    ring_send(OP_READ, address, 32'h0, OK, expected, 32'hFFFF_FFFF, 1'b1, 0, number);
  endtask

  task automatic ring_nop();
    int number;
    ring_send(OP_NOP, 14'h0, 32'h0, OK, 32'h0, 32'h0, 1'b1, 0, number);
  endtask

  // Wait for the response to the given command, sending a no-operation frame
  // if that command is still the last one taken.
  task automatic ring_wait(input int number);
    if (ring_frames == number)
      ring_nop();
    wait (ring_answered >= number);
  endtask

  task automatic ring_drain();
    ring_wait(ring_frames);
  endtask

  task automatic ring_read(input logic [13:0] address, input logic [3:0] allowed,
                           output logic [1:0] status, output logic [31:0] data);
    int number;
    ring_send(OP_READ, address, 32'h0, allowed, 32'h0, 32'h0, 1'b1, 0, number);
    ring_wait(number);
    status = response_log[number % 256][47:46];
    data   = response_log[number % 256][31:0];
  endtask

  function automatic logic [31:0] response_data(input int number);
    return response_log[number % 256][31:0];
  endfunction

  function automatic logic [1:0] response_status(input int number);
    return response_log[number % 256][47:46];
  endfunction

  task automatic ring_read_value(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_read(address, OK, status, data);
  endtask

  // Read a counter with the frame edge in the middle of a TDM frame, away
  // from every frame event, and return the frames completed at that edge.
  task automatic ring_read_mid_frame(input logic [13:0] address, output logic [31:0] data, output int frames_at_edge,
                                     output real edge_time);
    int number;
    if (host_running)
      wait_host_bit(20, 40);
    ring_send(OP_READ, address, 32'h0, OK, 32'h0, 32'h0, 1'b1, 0, number);
    ring_wait(number);
    data           = response_data(number);
    frames_at_edge = frames_done_log[number % 256];
    edge_time      = edge_time_log[number % 256];
  endtask

  // Send a command whose frame edge falls as close as the ring clock allows
  // to the given time, which must be at least 5 us ahead.
  task automatic ring_send_at(input real target, input logic [1:0] op, input logic [13:0] address,
                              input logic [31:0] data, input logic [3:0] allowed, output int number);
    real start;
    int  pad;
    @(negedge host_ring_clk);
    start = $realtime;
    pad   = int'((target - start - 4850.0) / ring_period_ns);
    if (pad < 0) begin
      fail($sformatf("ring command aimed at %0.1f ns is too late", target));
      pad = 0;
    end
    ring_free_time = $realtime;
    ring_send(op, address, data, allowed, 32'h0, 32'h0, 1'b1, pad, number);
  endtask

  task automatic wait_core_ready();
    logic [1:0]  status;
    logic [31:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(REG_STATUS, OK | NOT_READY, status, data);
      if (status == 2'd0) begin
        expect_equal("STATUS.core_ready once the core answers", data[0], 1);
        return;
      end
    end
    fail("core never became ready");
  endtask

  task automatic wait_status(input logic [31:0] expected, input int attempts);
    logic [1:0]  status;
    logic [31:0] data;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      ring_read(REG_STATUS, OK | NOT_READY, status, data);
      if (status == 2'd0 && data == expected)
        return;
    end
    fail($sformatf("STATUS never read 0x%0h (last 0x%0h, status %0d)", expected, data, status));
  endtask

  // TABLES
  task automatic table_write(input int stream, input int entry, input logic [15:0] value);
    ring_write(table_address(stream, entry), {16'($urandom), value});
    table_shadow[stream * ENTRIES + entry] = value;
    table_known[stream * ENTRIES + entry]  = 1'b1;
  endtask

  task automatic set_fill_count(input int count);
    if (count != fill_count_shadow) begin
      ring_write(REG_FILL_COUNT, 32'(count));
      fill_count_shadow = count;
    end
  endtask

  // A segment fill may outlast the 49 edges before the next frame edge, so a
  // no-operation frame follows it.
  task automatic table_fill(input int stream, input int entry, input int start, input int step, input int count);
    set_fill_count(count);
    ring_command(OP_FILL, table_address(stream, entry), {16'(start), 16'(step)}, OK | BUSY);
    ring_nop();
    for (int i = 0; i < count && entry + i < ENTRIES; i++) begin
      table_shadow[stream * ENTRIES + entry + i] = 16'(satu16(start + i * step));
      table_known[stream * ENTRIES + entry + i]  = 1'b1;
    end
  endtask

  // The case's tables arrive as segment fill words: FILL_COUNT in bits 63:48,
  // the ring address in bits 45:32 and the ring data below.
  task automatic load_case_tables();
    for (int i = 0; i < 64 && case_fills[i] != 64'h0; i++)
      table_fill(int'(case_fills[i][43:40]), int'(case_fills[i][39:32]), int'(case_fills[i][31:16]),
                 int'($signed(case_fills[i][15:0])), int'(case_fills[i][56:48]));
    ring_drain();
    for (int i = 0; i < STREAMS * ENTRIES; i++)
      if (!table_known[i] || table_shadow[i] != case_table[i]) begin
        fail($sformatf("entry %0d of stream %0d: the case's fills give 0x%04h, its table 0x%04h",
                       i % ENTRIES, i / ENTRIES, table_shadow[i], case_table[i]));
        break;
      end
  endtask

  task automatic check_table_entry(input int stream, input int entry);
    if (table_known[stream * ENTRIES + entry])
      ring_check(table_address(stream, entry), {16'h0, table_shadow[stream * ENTRIES + entry]});
  endtask

  // Entries in both table memories and in all four positions of a word
  int sample_entries [8] = '{0, 5, 10, 15, 130, 135, 252, 255};

  task automatic check_table_sample(input int stream);
    foreach (sample_entries[i])
      check_table_entry(stream, sample_entries[i]);
  endtask

  task automatic forget_tables();
    for (int i = 0; i < STREAMS * ENTRIES; i++)
      table_known[i] = 1'b0;
  endtask

  // RESETS
  task automatic chip_reset(input real low_ns);
    rst_n            = 1'b0;
    ring_edges_after = 1000;
    #(low_ns);
    rst_n             = 1'b1;
    core_commands     = 0;
    ring_first_valid  = ring_frames + 1;
    ring_edges_after  = 1000;
    fill_count_shadow = 256;
    forget_tables();
  endtask

  task automatic power_on_reset();
    #(200.0 + ($urandom % 1000) / 10.0);
    chip_reset(1000.0);
    repeat (4) @(negedge host_ring_clk);
  endtask

  task automatic clear_schedule(input int first);
    for (int p = first; p < MAX_FRAMES; p++) begin
      frame_source[p] = SOURCE_SILENT;
      expect_kind[p]  = EXPECT_NONE;
    end
  endtask

  // Restart the case at event 0 with both soft resets at their shortest and
  // the host silent until the core is ready again. The tables are kept.
  task automatic rearm_case(input int events, output int first);
    stage = "rearm";
    ring_write(REG_CONTROL, 32'h3);
    ring_drain();
    #2000;
    host_stop();
    ring_write(REG_CONTROL, 32'h0);
    fill_count_shadow = 256;
    wait_core_ready();
    wait_status(STATUS_READY, 10);
    ring_check(REG_STREAM_ENABLE, 0);
    ring_write(REG_STREAM_ENABLE, 32'(case_enable));
    ring_drain();
    first = host_frame;
    clear_schedule(first);
    schedule_case(first, 0, events, EXPECT_ZERO);
    expect_kind[first + 1] = EXPECT_NONE;
    host_start();
  endtask

  task automatic compare_case(input int events);
    int          first;
    logic [31:0] count;
    int          frames_at_edge;
    real         edge_time;
    rearm_case(events, first);
    stage = "case after restart";
    wait_frame_done(first + events / 2);
    ring_read_mid_frame(REG_FRAME_COUNT, count, frames_at_edge, edge_time);
    expect_equal("FRAME_COUNT after restart", count, frames_at_edge - first);
    wait_frame_done(first + events + 1);
    ring_check(REG_IRQ_STATUS, 0);
    ring_drain();
  endtask

  // CASE FILES
  logic [63:0] case_fills [64];
  string       case_name = "";

  task automatic load_case(input string default_name);
    logic [31:0] config_words [3];
    case_name = default_name;
    void'($value$plusargs("case=%s", case_name));
    for (int i = 0; i < 64; i++)
      case_fills[i] = 64'h0;
    $readmemh({"tests/cases/", case_name, ".cfg.hex"}, config_words);
    $readmemh({"tests/cases/", case_name, ".table.hex"}, case_table);
    $readmemh({"tests/cases/", case_name, ".fill.hex"}, case_fills);
    $readmemh({"tests/cases/", case_name, ".in.hex"}, case_input);
    $readmemh({"tests/cases/", case_name, ".out.hex"}, case_output);
    case_frames = int'(config_words[0]);
    case_enable = config_words[1][15:0];
    if (case_frames <= 0 || case_frames > CASE_FRAMES) begin
      fail($sformatf("case %s: %0d frame events", case_name, case_frames));
      case_frames = 0;
    end
    if (config_words[2] != 32'd10)
      fail($sformatf("case %s was written for %0d CORDIC iterations", case_name, config_words[2]));
    $display("case %s: %0d frame events, enables 0x%04h", case_name, case_frames, case_enable);
  endtask

  function automatic int case_events(input int fallback);
    int events = fallback;
    void'($value$plusargs("events=%d", events));
    return events < case_frames ? events : case_frames;
  endfunction

  task automatic setup_case(input string name);
    load_case(name);
    stage = "reset";
    power_on_reset();
    wait_core_ready();
    stage = "tables";
    load_case_tables();
  endtask

  // WORKLOAD
  task automatic run_workload();
    int          first;
    int          events;
    logic [31:0] value;
    int          frames_at_edge;
    real         edge_time;
    logic [31:0] frame_cycles;
    logic [31:0] hop_cycles;

    watchdog_ns = 12.0e6;
    setup_case("workload");
    ring_check(REG_STATUS, STATUS_READY);
    ring_check(REG_FRAME_COUNT, 0);
    for (int s = 0; s < STREAMS; s += 5)
      check_table_sample(s);
    ring_write(REG_IRQ_ENABLE, 32'h7);
    ring_write(REG_STREAM_ENABLE, 32'(case_enable));
    ring_check(REG_STREAM_ENABLE, 32'(case_enable));
    ring_drain();

    stage = "traffic";
    events = case_events(200);
    first  = host_frame;
    schedule_case(first, 0, events, EXPECT_ZERO);
    host_start();
    wait_frame_done(first + events / 2);
    ring_read_mid_frame(REG_FRAME_COUNT, value, frames_at_edge, edge_time);
    expect_equal("FRAME_COUNT in mid-traffic", value, frames_at_edge - first);
    wait_frame_done(first + events + 1);

    stage = "figures";
    ring_read_value(REG_FRAME_CYCLES, frame_cycles);
    ring_read_value(REG_HOP_CYCLES, hop_cycles);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE hop_cycles %0d", hop_cycles);
    expect_range("FRAME_CYCLES", frame_cycles, 1, FRAME_CYCLES_LIMIT);
    expect_range("HOP_CYCLES", hop_cycles, frame_cycles, HOP_CYCLES_LIMIT);

    stage = "after traffic";
    ring_check(REG_IRQ_STATUS, 0);
    ring_check(REG_SYNC_ERRORS, 0);
    ring_drain();
    expect_equal("irq", irq, 0);

    // cycle counters clear on a write once no stream runs
    ring_write(REG_STREAM_ENABLE, 0);
    ring_drain();
    wait_frames(2);
    ring_write(REG_FRAME_CYCLES, 32'h1234);
    ring_write(REG_HOP_CYCLES, 32'h5678);
    ring_check(REG_FRAME_CYCLES, 0);
    ring_check(REG_HOP_CYCLES, 0);
    ring_drain();
    expect_equal("case mismatches", case_mismatches, 0);
  endtask

  // RING
  logic [13:0] unknown_addresses [10] = '{14'h1000, 14'h1ABC, 14'h1FFF, 14'h200D, 14'h200F,
                                          14'h2010, 14'h2100, 14'h2FFF, 14'h3000, 14'h3FFF};

  real irq_rise_time = -1.0;

  always @(posedge irq)
    irq_rise_time = $realtime;

  task automatic expect_irq(input logic level);
    repeat (4) @(negedge host_ring_clk);
    expect_equal("irq", irq, level);
  endtask

  task automatic run_ring();
    int          number;
    int          first;
    logic [31:0] value;
    int          frames_at_edge;
    real         edge_time;
    logic [15:0] written [4][16];
    int          streams [4] = '{0, 7, 8, 15};
    int          entries [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 127, 128, 254, 255};

    watchdog_ns = 8.0e6;

    // Without tdm_bclk the TDM domain stays in reset, so STATUS shows its
    // reset value.
    stage = "reset without tdm_bclk";
    bclk_running = 1'b0;
    power_on_reset();
    ring_check(REG_ID, ID_VALUE);
    ring_check(REG_CONTROL, 0);
    wait_core_ready();
    ring_check(REG_STATUS, 32'h1);
    ring_drain();
    bclk_running = 1'b1;
    #3000;
    ring_check(REG_STATUS, STATUS_READY);
    ring_drain();
    expect_equal("irq after reset", irq, 0);
    expect_equal("bist_pass after reset", bist_pass, 0);

    stage = "reset values";
    ring_check(REG_STREAM_ENABLE, 0);
    ring_check(REG_IRQ_STATUS, 0);
    ring_check(REG_IRQ_ENABLE, 0);
    ring_check(REG_FRAME_CYCLES, 0);
    ring_check(REG_HOP_CYCLES, 0);
    ring_check(REG_FILL_COUNT, 256);
    ring_check(REG_SYNC_ERRORS, 0);
    ring_check(REG_BIST_CONTROL, 0);
    ring_check(REG_BIST_RESULT, 0);
    ring_check(REG_FRAME_COUNT, 0);

    stage = "read and write";
    ring_write(REG_STREAM_ENABLE, 32'hA5A5_5A5A);
    ring_check(REG_STREAM_ENABLE, 32'h5A5A);
    ring_write(REG_STREAM_ENABLE, 32'hFFFF_FFFF);
    ring_check(REG_STREAM_ENABLE, 32'hFFFF);
    ring_write(REG_STREAM_ENABLE, 32'h0);
    ring_check(REG_STREAM_ENABLE, 32'h0);
    ring_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ring_check(REG_IRQ_ENABLE, 32'h7);
    ring_write(REG_IRQ_ENABLE, 32'h2);
    ring_check(REG_IRQ_ENABLE, 32'h2);
    ring_write(REG_IRQ_ENABLE, 32'h0);
    ring_check(REG_IRQ_ENABLE, 32'h0);
    ring_write(REG_FILL_COUNT, 32'hFFFF_FE05);
    ring_check(REG_FILL_COUNT, 32'h5);
    ring_write(REG_FILL_COUNT, 32'h1);
    ring_check(REG_FILL_COUNT, 32'h1);
    ring_write(REG_FILL_COUNT, 32'h0);
    ring_check(REG_FILL_COUNT, 32'h100);
    ring_write(REG_FILL_COUNT, 32'hAB);
    ring_check(REG_FILL_COUNT, 32'hAB);
    ring_write(REG_FILL_COUNT, 32'h100);
    ring_check(REG_FILL_COUNT, 32'h100);
    ring_write(REG_FRAME_CYCLES, 32'h1234);
    ring_check(REG_FRAME_CYCLES, 0);
    ring_write(REG_HOP_CYCLES, 32'hFFFF_FFFF);
    ring_check(REG_HOP_CYCLES, 0);
    ring_write(REG_SYNC_ERRORS, 32'hFFFF);
    ring_check(REG_SYNC_ERRORS, 0);
    ring_write(REG_CONTROL, 32'hFFFF_FFFC);
    ring_check(REG_CONTROL, 0);
    ring_write(REG_BIST_CONTROL, 32'hFFFF_FFFE);
    ring_check(REG_BIST_CONTROL, 0);
    ring_check(REG_STATUS, STATUS_READY);
    ring_check(REG_BIST_RESULT, 0);

    stage = "TDM_RESET";
    ring_write(REG_CONTROL, 32'h2);
    ring_check(REG_CONTROL, 32'h2);
    ring_check(REG_STATUS, 32'h1);
    ring_write(REG_CONTROL, 32'h0);
    ring_check(REG_CONTROL, 32'h0);
    ring_drain();
    wait_status(STATUS_READY, 4);

    stage = "read-only registers";
    ring_command(OP_WRITE, REG_ID, 32'hFFFF_FFFF, ERROR);
    ring_command(OP_WRITE, REG_STATUS, 32'hFFFF_FFFF, ERROR);
    ring_command(OP_WRITE, REG_BIST_RESULT, 32'hFFFF_FFFF, ERROR);
    ring_command(OP_WRITE, REG_FRAME_COUNT, 32'hFFFF_FFFF, ERROR);
    ring_check(REG_ID, ID_VALUE);
    ring_check(REG_STATUS, STATUS_READY);
    ring_check(REG_BIST_RESULT, 0);
    ring_check(REG_FRAME_COUNT, 0);

    stage = "segment fill to registers";
    ring_command(OP_FILL, REG_ID, 32'h0001_0001, ERROR);
    ring_command(OP_FILL, REG_CONTROL, 32'h0000_0003, ERROR);
    ring_command(OP_FILL, REG_STREAM_ENABLE, 32'h0001_0001, ERROR);
    ring_command(OP_FILL, REG_FILL_COUNT, 32'h0001_0001, ERROR);
    ring_check(REG_CONTROL, 0);
    ring_check(REG_STREAM_ENABLE, 0);
    ring_check(REG_FILL_COUNT, 256);

    stage = "unknown addresses";
    foreach (unknown_addresses[i]) begin
      ring_send(OP_READ, unknown_addresses[i], 32'h5EED_0000 | i, ERROR, 32'h0, 32'h0, 1'b1, 0, number);
      ring_command(OP_WRITE, unknown_addresses[i], 32'hFFFF_FFFF, ERROR);
    end
    ring_check(REG_STREAM_ENABLE, 0);
    ring_check(REG_IRQ_ENABLE, 0);
    ring_check(REG_FILL_COUNT, 256);
    ring_check(REG_CONTROL, 0);

    stage = "no-operation";
    ring_send(OP_NOP, REG_STREAM_ENABLE, 32'hDEAD_BEEF, OK, 32'h0, 32'h0, 1'b1, 0, number);
    ring_send(OP_NOP, REG_CONTROL, 32'h3, OK, 32'h0, 32'h0, 1'b1, 0, number);
    ring_check(REG_STREAM_ENABLE, 0);
    ring_check(REG_CONTROL, 0);

    stage = "table entries";
    foreach (streams[i])
      foreach (entries[j]) begin
        written[i][j] = 16'($urandom);
        table_write(streams[i], entries[j], written[i][j]);
      end
    foreach (streams[i])
      foreach (entries[j])
        check_table_entry(streams[i], entries[j]);

    stage = "segment fill";
    table_fill(2, 0, 0, 256, 256);
    check_table_sample(2);
    check_table_entry(2, 128);
    table_write(3, 9, 16'h1111);
    table_write(3, 13, 16'h2222);
    table_fill(3, 10, 1000, -7, 3);
    for (int entry = 9; entry <= 13; entry++)
      check_table_entry(3, entry);
    table_write(3, 249, 16'h3333);
    table_write(4, 0, 16'h4444);
    table_fill(3, 250, 65000, 300, 10);
    for (int entry = 249; entry <= 255; entry++)
      check_table_entry(3, entry);
    check_table_entry(4, 0);
    table_write(5, 26, 16'h5555);
    table_fill(5, 20, 500, -200, 6);
    for (int entry = 19; entry <= 26; entry++)
      check_table_entry(5, entry);
    table_write(6, 44, 16'h6666);
    table_fill(6, 40, 65535, -32768, 4);
    for (int entry = 40; entry <= 44; entry++)
      check_table_entry(6, entry);
    ring_write(REG_FILL_COUNT, 0);
    fill_count_shadow = 256;
    table_fill(7, 0, 12345, 1, 256);
    check_table_sample(7);
    foreach (entries[j])
      check_table_entry(0, entries[j]);
    check_table_entry(8, 0);
    ring_drain();

    // A core clock of 200 ns leaves 24 core cycles between frame edges, too
    // few for 256 entries in any implementation, so the fill must answer BUSY
    // and still complete.
    stage = "busy";
    clk_period_ns = 200.0;
    #1000;
    ring_command(OP_FILL, table_address(9, 0), {16'd100, 16'd3}, BUSY);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      table_shadow[9 * ENTRIES + entry] = 16'(100 + 3 * entry);
      table_known[9 * ENTRIES + entry]  = 1'b1;
    end
    ring_nop();
    ring_nop();
    ring_drain();
    #200000;
    clk_period_ns = nominal_clk_ns;
    #1000;
    check_table_sample(9);
    check_table_entry(9, 1);
    check_table_entry(9, 254);

    stage = "irq";
    ring_write(REG_IRQ_ENABLE, 32'h1);
    ring_drain();
    first = host_frame;
    schedule_sources(first, 60, SOURCE_RANDOM);
    frame_sync[first + 3] = 1'b0;
    frame_sync[first + 9] = 1'b0;
    host_start();
    wait_frame_done(first + 5);
    ring_check(REG_IRQ_STATUS, 32'h1);
    ring_check(REG_SYNC_ERRORS, 32'h1);
    ring_drain();
    expect_irq(1'b1);
    ring_write(REG_IRQ_STATUS, 32'h6);
    ring_check(REG_IRQ_STATUS, 32'h1);
    ring_drain();
    expect_irq(1'b1);
    ring_write(REG_IRQ_STATUS, 32'h1);
    ring_check(REG_IRQ_STATUS, 32'h0);
    ring_drain();
    expect_irq(1'b0);
    ring_write(REG_IRQ_ENABLE, 32'h0);
    ring_drain();
    wait_frame_done(first + 11);
    ring_check(REG_IRQ_STATUS, 32'h1);
    ring_drain();
    expect_irq(1'b0);
    ring_write(REG_IRQ_ENABLE, 32'h1);
    ring_drain();
    expect_irq(1'b1);
    ring_check(REG_SYNC_ERRORS, 32'h2);
    ring_read_mid_frame(REG_FRAME_COUNT, value, frames_at_edge, edge_time);
    expect_equal("FRAME_COUNT with two frames dropped", value, frames_at_edge - first - 2);
    ring_write(REG_SYNC_ERRORS, 32'h77);
    ring_check(REG_SYNC_ERRORS, 32'h0);
    ring_write(REG_IRQ_STATUS, 32'h7);
    ring_check(REG_IRQ_STATUS, 32'h0);
    ring_drain();
    expect_irq(1'b0);
    ring_command(OP_WRITE, REG_FRAME_COUNT, 32'h0, ERROR);
    ring_drain();

    // With a core clock of 2.8 us, CORE_RESET reaches the core 5.6 to 8.4 us
    // after its frame edge. The core command at the next frame edge is still
    // sent, and the reset cuts it before the frame edge after that.
    stage = "response cut by CORE_RESET";
    ring_write(REG_STREAM_ENABLE, 32'h0F0F);
    ring_drain();
    clk_period_ns = 2800.0;
    #3000;
    ring_write(REG_CONTROL, 32'h1);
    ring_command(OP_READ, REG_STREAM_ENABLE, 32'h0, NOT_READY);
    ring_check(REG_CONTROL, 32'h1);
    ring_drain();
    clk_period_ns = nominal_clk_ns;
    #3000;
    ring_write(REG_CONTROL, 32'h0);
    fill_count_shadow = 256;
    wait_core_ready();
    ring_check(REG_STREAM_ENABLE, 0);
    check_table_entry(9, 1);
    ring_drain();
  endtask

  // CORE RESET
  task automatic run_core_reset();
    int          number;
    int          probe;
    int          probes_ready   = 0;
    int          probes_waiting = 0;
    logic [1:0]  status;
    logic [31:0] value;
    int          frames_at_edge;
    real         edge_time;
    real         t_release;
    real         t_ok;
    real         target;
    int          first;
    int          marker_stream;
    int          marker_entry;
    logic [13:0] last_register;
    logic [31:0] last_value;
    logic [31:0] reset_value;
    string       probe_map = "";

    watchdog_ns = 16.0e6;
    setup_case("r1_fraction");
    ring_write(REG_STREAM_ENABLE, 32'(case_enable));
    ring_drain();
    first = host_frame;
    schedule_case(first, 0, case_frames, EXPECT_ZERO);
    for (int p = first + 16; p < MAX_FRAMES; p++)
      expect_kind[p] = EXPECT_NONE;
    host_start();
    wait_frame_done(first + 15);

    // The core runs a quarter slower during the sweep so that its memory
    // clear ends inside the window of probe offsets (49 to 60 ring edges).
    clk_period_ns = nominal_clk_ns * 1.25;
    for (int i = 0; i < 12; i++) begin
      stage = $sformatf("core reset %0d", i);
      ring_write(REG_STREAM_ENABLE, 32'(case_enable));
      ring_drain();

      // Every other sweep leaves an odd number of core commands before the
      // reset, so the command crossing's toggle is caught at either level.
      if ((core_commands % 2 == 1) == (i % 2 == 0))
        check_table_entry(i % STREAMS, i);
      case (i % 3)
        0: begin last_register = REG_STREAM_ENABLE; last_value = 32'(case_enable); reset_value = 0;   end
        1: begin last_register = REG_FILL_COUNT;    last_value = 32'(i + 1);       reset_value = 256; end
        default: begin last_register = REG_IRQ_ENABLE; last_value = 32'h4;        reset_value = 0;   end
      endcase
      ring_write(last_register, last_value);

      // CORE_RESET lands at a different point of the two stream frames that
      // follow a frame event, table reads included.
      target = frame_end_time[frames_done - 1] + 0.5e3 + (i * 1400.0);
      while (target - $realtime < 5500.0)
        target += 128.0 * bclk_period_ns;
      ring_send_at(target, OP_WRITE, REG_CONTROL, 32'h1, OK, number);
      ring_wait(number);
      core_commands = 0;

      marker_stream = (i * 5) % STREAMS;
      marker_entry  = (i * 37) % ENTRIES;
      if (i % 4 != 3) begin
        ring_command(OP_WRITE, table_address(marker_stream, marker_entry), 32'hBEEF, NOT_READY);
        ring_command(OP_READ, REG_STATUS, 32'h0, NOT_READY);
        ring_command(OP_WRITE, REG_STREAM_ENABLE, 32'hFFFF, NOT_READY);
        ring_check(REG_CONTROL, 32'h1);
        ring_check(REG_ID, ID_VALUE);
      end
      ring_write(REG_CONTROL, 32'h0);
      t_release         = edge_time_log[ring_frames % 256];
      fill_count_shadow = 256;

      // Probe the register written last, at a sweep of offsets after the
      // release: a replayed write would show in it.
      ring_send(OP_READ, last_register, 32'h0, OK | NOT_READY, reset_value, 32'hFFFF_FFFF, 1'b1, i, probe);
      ring_wait(probe);
      probe_map = {probe_map, response_status(probe) == 2'd0 ? "R" : "N"};
      if (response_status(probe) == 2'd0) begin
        probes_ready++;
        t_ok = edge_time_log[probe % 256];
      end else begin
        probes_waiting++;
        t_ok = 0.0;
        for (int attempt = 0; attempt < 10 && t_ok == 0.0; attempt++) begin
          ring_send(OP_READ, REG_STATUS, 32'h0, OK | NOT_READY, 32'h0, 32'h0, 1'b1, 0, number);
          ring_wait(number);
          if (response_status(number) == 2'd0)
            t_ok = edge_time_log[number % 256];
        end
        if (t_ok == 0.0)
          fail("core not ready after CORE_RESET");
      end

      ring_check(REG_STATUS, STATUS_READY);
      ring_check(REG_STREAM_ENABLE, 0);
      ring_check(REG_FILL_COUNT, 256);
      ring_check(REG_IRQ_ENABLE, 0);
      ring_check(REG_IRQ_STATUS, 0);
      ring_check(REG_FRAME_CYCLES, 0);
      check_table_entry(marker_stream, marker_entry);
      check_table_entry((i % 8) * 2, sample_entries[i % 8]);
      check_table_entry((i % 8) * 2 + 1, sample_entries[(i + 3) % 8]);
      ring_read_mid_frame(REG_FRAME_COUNT, value, frames_at_edge, edge_time);
      expect_range("FRAME_COUNT after CORE_RESET", value,
                   frames_ended_between(t_ok + 200.0, edge_time), frames_ended_between(t_release, edge_time));
    end
    clk_period_ns = nominal_clk_ns;
    $display("probe status by offset after the release (N not ready, R ready): %s", probe_map);
    check_count++;
    if (probes_ready == 0 || probes_waiting == 0)
      fail($sformatf("probe sweep did not straddle the ready rise (%0d ready, %0d waiting)",
                     probes_ready, probes_waiting));

    stage = "tables after the resets";
    for (int s = 0; s < STREAMS; s++)
      check_table_sample(s);
    compare_case(case_events(32));
  endtask

  // TDM RESET
  task automatic run_tdm_reset();
    int          number;
    int          first;
    int          resume;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int          frames_before;
    int          frames_after;
    real         read_before;
    real         read_after;
    real         t_set;
    real         t_release;
    real         target;
    real         offset;
    int          low;
    int          high;
    bit          was_active;

    watchdog_ns = 16.0e6;
    setup_case("weak_bins");
    ring_write(REG_IRQ_ENABLE, 32'h1);
    ring_write(REG_STREAM_ENABLE, 32'(case_enable));
    ring_drain();
    first = host_frame;
    schedule_sources(first, MAX_FRAMES - first, SOURCE_RANDOM);
    host_start();
    wait_frame_done(first + 14);

    // TDM_RESET is swept across the handoff of one frame to the core, from
    // bit 121 of one frame to bit 4 of the next.
    for (int i = 0; i < 10; i++) begin
      offset = -1600.0 + i * 300.0;
      stage  = $sformatf("TDM reset %0d (%0.0f ns from a frame end)", i, offset);
      ring_read_mid_frame(REG_FRAME_COUNT, count_before, frames_before, read_before);
      target = frame_end_time[frames_done - 1] + offset;
      while (target - $realtime < 5500.0)
        target += 128.0 * bclk_period_ns;
      ring_send_at(target, OP_WRITE, REG_CONTROL, 32'h2, OK, number);
      t_set = edge_time_log[number % 256];
      if (i % 3 != 2)
        ring_check(REG_STATUS, 32'h1);
      ring_write(REG_CONTROL, 32'h0);
      t_release = edge_time_log[ring_frames % 256];
      wait_frames(3);
      ring_read_mid_frame(REG_FRAME_COUNT, count_after, frames_after, read_after);

      // Frames that end just after the set or start just after the release
      // may go either way. Any other frame is taken if it lies wholly outside
      // the reset, and dropped if not.
      low  = frames_ended_between(read_before, t_set)
           + frames_started_between(t_release + 1500.0, read_after);
      high = low + frames_ended_between(t_set, t_set + 1500.0)
           + frames_started_between(t_release, t_release + 1500.0);
      expect_range("frame events across TDM_RESET", count_after - count_before, low, high);

      resume = -1;
      for (int p = 0; p < frames_done; p++)
        if (resume < 0 && frame_start_time[p] > t_release)
          resume = p;
      check_silent("tdm_dout during TDM_RESET", t_set + 1500.0, frame_start_time[resume]);
      wait_frame_done(resume + 3);
      was_active = any_output_between(resume - 8, resume - 5);
      check_count++;
      if (was_active && !any_output_between(resume + 1, resume + 3))
        fail("tdm_dout stays silent after TDM_RESET");
    end

    stage = "after the TDM resets";
    ring_check(REG_SYNC_ERRORS, 0);
    ring_check(REG_IRQ_STATUS, 0);
    ring_drain();
    expect_irq(1'b0);
    compare_case(case_events(32));
  endtask

  // CHIP RESET
  task automatic random_activity();
    for (int i = 0; i < 3; i++) begin
      automatic int stream = $urandom % STREAMS;
      automatic int entry  = $urandom % ENTRIES;
      automatic int count  = 1 + $urandom % 256;
      table_fill(stream, entry, $urandom % 65536, int'($signed(16'($urandom))) / 64, count);
    end
    ring_write(REG_IRQ_ENABLE, $urandom);
    ring_write(REG_STREAM_ENABLE, $urandom);
    ring_command(OP_READ, table_address($urandom % STREAMS, $urandom % ENTRIES), 32'h0, OK);
    ring_command(OP_READ, REG_FRAME_COUNT, 32'h0, OK);
  endtask

  task automatic check_after_chip_reset(input real t_release);
    int          number;
    logic [31:0] value;
    int          frames_at_edge;
    real         edge_time;
    real         t_ok;

    // The first access starts on the first ring edge after rst_n rises.
    // Bits shifted while the ring domain leaves reset fall in the padding.
    @(negedge host_ring_clk);
    ring_free_time = $realtime;
    ring_send(OP_READ, REG_ID, 32'h0, OK, ID_VALUE, 32'hFFFF_FFFF, 1'b1, 3, number);
    ring_check(REG_CONTROL, 0);
    expect_equal("irq after rst_n", irq, 0);
    expect_equal("bist_pass after rst_n", bist_pass, 0);

    t_ok = 0.0;
    for (int attempt = 0; attempt < 12 && t_ok == 0.0; attempt++) begin
      ring_send(OP_READ, REG_STATUS, 32'h0, OK | NOT_READY, 32'h0, 32'h0, 1'b1, 0, number);
      ring_wait(number);
      if (response_status(number) == 2'd0)
        t_ok = edge_time_log[number % 256];
    end
    if (t_ok == 0.0)
      fail("core not ready after rst_n");
    ring_check(REG_STATUS, STATUS_READY);
    ring_check(REG_STREAM_ENABLE, 0);
    ring_check(REG_IRQ_STATUS, 0);
    ring_check(REG_IRQ_ENABLE, 0);
    ring_check(REG_FRAME_CYCLES, 0);
    ring_check(REG_FILL_COUNT, 256);
    ring_check(REG_SYNC_ERRORS, 0);
    ring_check(REG_BIST_RESULT, 0);

    // Frames that end once the core is ready are taken, except one whose sync
    // may have come before the receiver left reset.
    ring_read_mid_frame(REG_FRAME_COUNT, value, frames_at_edge, edge_time);
    expect_range("FRAME_COUNT after rst_n", value,
                 frames_ended_between(t_ok + 200.0, edge_time)
                   - frames_ended_between(t_ok + 200.0, t_release + 1500.0 + 128.0 * bclk_period_ns),
                 frames_ended_between(t_release, edge_time));
  endtask

  task automatic run_chip_reset();
    int  first;
    int  number;
    real t_release;

    watchdog_ns = 16.0e6;
    setup_case("r5_band_edges");
    first = host_frame;
    schedule_sources(first, MAX_FRAMES - first, SOURCE_RANDOM);
    host_start();

    for (int variant = 0; variant < 11; variant++) begin
      stage = $sformatf("rst_n variant %0d", variant);
      random_activity();
      ring_drain();
      wait_frames(1);
      case (variant)
        1, 2, 3: begin
          // together with CORE_RESET, TDM_RESET or both
          ring_write(REG_CONTROL, 32'(variant));
          ring_drain();
          #(1000.0 * ($urandom % 20));
          chip_reset(1000.0);
        end
        4, 5, 6, 7: begin
          // a frame crossing to the core, one core cycle per variant
          wait_frames(1);
          #((variant - 4) * nominal_clk_ns + 0.5);
          chip_reset(1000.0);
        end
        8, 9, 10: begin
          // a ring command crossing to the core
          fork
            begin
              do
                @(posedge host_ring_clk);
              while (!ring_frame);
              #((variant - 8) * nominal_clk_ns + 0.5);
              chip_reset(1000.0);
            end
          join_none
          ring_send(OP_WRITE, REG_STREAM_ENABLE, $urandom, OK, 32'h0, 32'h0, 1'b0, 0, number);
          wait (rst_n == 1'b0);
          wait (rst_n == 1'b1);
        end
        default: begin
          // alone, at a random time
          #(1000.0 * ($urandom % 20));
          chip_reset(1000.0);
        end
      endcase
      t_release = $realtime;
      check_after_chip_reset(t_release);
    end

    // tables are reloaded after rst_n
    stage = "reload";
    load_case_tables();
    compare_case(case_events(32));
  endtask

  // SYNC ERRORS
  task automatic run_sync_errors();
    int          first;
    int          event_number;
    int          missing;
    int          late;
    int          early;
    logic [31:0] value;
    int          frames_at_edge;
    real         edge_time;

    watchdog_ns = 12.0e6;
    setup_case("index_saturation");
    ring_write(REG_IRQ_ENABLE, 32'h1);
    ring_write(REG_STREAM_ENABLE, 32'(case_enable));
    ring_drain();

    // The errors come late in the case, once the tones above bin 63.75 have
    // built up in the analysis window. A frame without its sync is not
    // taken, a late sync leaves the frame before it whole, and a frame cut
    // short by an early sync is dropped.
    first        = host_frame;
    missing      = first + 112;
    late         = first + 124;
    early        = first + 136;
    event_number = 0;
    for (int p = first; p < early; p++) begin
      if (p == missing) begin
        frame_sync[p]   = 1'b0;
        frame_source[p] = SOURCE_RANDOM;
        continue;
      end
      if (p == late)
        frame_length[p] = 136;
      frame_source[p] = event_number;
      if (!(p >= missing - 2 && p <= missing + 1) && !(p >= late - 1 && p <= late + 1)) begin
        expect_kind[p + 2]  = EXPECT_CASE;
        expect_event[p + 2] = event_number;
      end
      event_number++;
    end
    expect_kind[first]     = EXPECT_ZERO;
    expect_kind[first + 1] = EXPECT_ZERO;
    frame_length[early] = 120;
    schedule_sources(early, MAX_FRAMES - early, SOURCE_RANDOM);
    for (int p = early + 1; p < MAX_FRAMES; p++)
      expect_kind[p] = EXPECT_NONE;
    host_start();

    stage = "missing sync";
    wait_frame_done(missing + 2);
    ring_read_mid_frame(REG_SYNC_ERRORS, value, frames_at_edge, edge_time);
    expect_equal("SYNC_ERRORS after a missing sync", value, 1);
    ring_check(REG_IRQ_STATUS, 32'h1);
    ring_drain();
    expect_irq(1'b1);
    ring_write(REG_IRQ_STATUS, 32'h1);
    ring_drain();
    expect_irq(1'b0);
    ring_read_mid_frame(REG_FRAME_COUNT, value, frames_at_edge, edge_time);
    expect_equal("FRAME_COUNT after a missing sync", value, frames_at_edge - first - 1);
    check_silent("tdm_dout after a missing sync", frame_start_time[missing] + 2.0 * bclk_period_ns,
                 frame_start_time[missing + 1]);

    stage = "late sync";
    wait_frame_done(late + 2);
    ring_read_mid_frame(REG_SYNC_ERRORS, value, frames_at_edge, edge_time);
    expect_equal("SYNC_ERRORS after a late sync", value, 2);
    ring_check(REG_IRQ_STATUS, 32'h1);
    ring_drain();
    expect_irq(1'b1);
    ring_write(REG_IRQ_STATUS, 32'h1);
    ring_drain();
    expect_irq(1'b0);
    ring_read_mid_frame(REG_FRAME_COUNT, value, frames_at_edge, edge_time);
    expect_equal("FRAME_COUNT after a late sync", value, frames_at_edge - first - 1);
    check_silent("tdm_dout after a late sync", frame_start_time[late] + 130.0 * bclk_period_ns,
                 frame_start_time[late + 1]);

    // Whether the receiver realigns on the early sync itself or on the one
    // after it is left open, so one more frame may be dropped.
    stage = "early sync";
    wait_frame_done(early + 3);
    ring_read_mid_frame(REG_SYNC_ERRORS, value, frames_at_edge, edge_time);
    expect_equal("SYNC_ERRORS after an early sync", value, 3);
    ring_check(REG_IRQ_STATUS, 32'h1);
    ring_drain();
    expect_irq(1'b1);
    ring_read_mid_frame(REG_FRAME_COUNT, value, frames_at_edge, edge_time);
    expect_range("FRAME_COUNT after an early sync", value, frames_at_edge - first - 3, frames_at_edge - first - 2);
    ring_write(REG_SYNC_ERRORS, 0);
    ring_write(REG_IRQ_STATUS, 32'h7);
    ring_check(REG_SYNC_ERRORS, 0);
    ring_check(REG_IRQ_STATUS, 0);
    ring_drain();
    expect_irq(1'b0);
    wait_frames(3);
    ring_check(REG_SYNC_ERRORS, 0);
    ring_drain();

    // With a core clock of 25 ns two stream frames outlast one TDM frame, so
    // each frame event arrives while the previous one's streams still run.
    stage = "overrun";
    ring_write(REG_STREAM_ENABLE, 32'hFFFF);
    ring_write(REG_IRQ_ENABLE, 32'h4);
    ring_check(REG_IRQ_STATUS, 0);
    ring_drain();
    expect_irq(1'b0);
    clk_period_ns = 25.0;
    wait_frames(3);
    clk_period_ns = nominal_clk_ns;
    ring_check(REG_IRQ_STATUS, 32'h4);
    ring_drain();
    expect_irq(1'b1);
    ring_write(REG_STREAM_ENABLE, 0);
    ring_drain();
    wait_frames(2);
    ring_write(REG_IRQ_STATUS, 32'h4);
    ring_check(REG_IRQ_STATUS, 0);
    ring_check(REG_SYNC_ERRORS, 0);
    ring_drain();
    expect_irq(1'b0);
  endtask

  // BIST
  task automatic bist_expect_pass(input string when);
    logic [1:0]  status;
    logic [31:0] value;

    ring_write(REG_BIST_CONTROL, 32'h1);
    value = 0;
    for (int attempt = 0; attempt < 40 && !value[16]; attempt++)
      ring_read(REG_BIST_RESULT, OK, status, value);
    expect_equal({"BIST_RESULT ", when}, value, BIST_RESULT_PASS);
    ring_check(REG_STATUS, 32'h1D);
    ring_check(REG_IRQ_STATUS, 32'h2);
    ring_write(REG_IRQ_STATUS, 32'h2);
    ring_check(REG_STREAM_ENABLE, 0);
    ring_drain();
    expect_equal({"bist_pass ", when}, bist_pass, 1);
  endtask

  task automatic run_bist();
    int          first;
    int          start;
    int          status_before;
    int          status_after;
    int          table_read;
    int          table_written;
    int          done_frame;
    int          count_first;
    int          count_second;
    logic [1:0]  status;
    logic [31:0] value;
    real         t_start;
    real         t_done;

    watchdog_ns = 14.0e6;
    load_case("r13_many_to_one");
    stage = "reset";
    power_on_reset();
    wait_core_ready();

    // before any stream has run, with the SRAM outputs as power-on left them
    stage = "BIST after reset";
    bist_expect_pass("after reset");

    stage = "tables";
    load_case_tables();
    ring_write(REG_IRQ_ENABLE, 32'h2);
    ring_write(REG_STREAM_ENABLE, 32'(case_enable));
    ring_drain();
    first = host_frame;
    schedule_case(first, 0, case_frames, EXPECT_ZERO);
    for (int p = first + 12; p < MAX_FRAMES; p++)
      expect_kind[p] = EXPECT_NONE;
    host_start();
    wait_frame_done(first + 10);

    // The start lands 1 us after the end of frame first + 11, once that
    // event's first stream frame has begun, and BIST waits about 6 us for it
    // to end. The table read in the next ring frame falls in that wait, which
    // is part of the BIST.
    stage = "BIST running";
    ring_send_at(frame_end_time[first + 10] + 128.0 * bclk_period_ns + 1000.0, OP_WRITE, REG_BIST_CONTROL,
                 32'h1, OK, start);
    ring_send(OP_READ, table_address(3, 5), 32'h0, ERROR, 32'h0, 32'h0, 1'b1, 0, table_read);
    ring_send(OP_READ, REG_STATUS, 32'h0, OK, 32'h2, 32'h2, 1'b1, 0, status_before);
    ring_check(REG_STREAM_ENABLE, 0);
    ring_send(OP_WRITE, table_address(4, 6), 32'h1234, ERROR, 32'h0, 32'h0, 1'b1, 0, table_written);
    ring_send(OP_READ, REG_STATUS, 32'h0, OK, 32'h2, 32'h2, 1'b1, 0, status_after);
    ring_drain();

    stage = "BIST done";
    value = 0;
    for (int attempt = 0; attempt < 40 && !value[16]; attempt++)
      ring_read(REG_BIST_RESULT, OK, status, value);
    done_frame = frames_done;
    expect_equal("BIST_RESULT", value, BIST_RESULT_PASS);
    ring_check(REG_STATUS, 32'h1D);
    ring_check(REG_IRQ_STATUS, 32'h2);
    ring_check(REG_STREAM_ENABLE, 0);
    ring_drain();
    expect_irq(1'b1);
    expect_equal("bist_pass", bist_pass, 1);
    ring_write(REG_IRQ_STATUS, 32'h2);
    ring_check(REG_IRQ_STATUS, 0);
    ring_drain();
    expect_irq(1'b0);
    expect_equal("bist_pass after IRQ_STATUS is cleared", bist_pass, 1);

    // March C- leaves every table word at zero, and the streams stay muted.
    for (int p = done_frame + 3; p <= done_frame + 12; p++)
      expect_kind[p] = EXPECT_ZERO;
    for (int i = 0; i < STREAMS * ENTRIES; i++) begin
      table_shadow[i] = 16'h0;
      table_known[i]  = 1'b1;
    end
    for (int s = 0; s < STREAMS; s++)
      for (int j = 0; j < 4; j++)
        check_table_entry(s, sample_entries[(s + 2 * j) % 8]);
    ring_drain();
    wait_frame_done(done_frame + 12);
    ring_check(REG_STREAM_ENABLE, 0);

    // BIST_DONE with the scheduler idle, timed from the frame edge to irq
    stage = "BIST length";
    ring_drain();
    wait_host_bit(20, 40);
    ring_send(OP_WRITE, REG_BIST_CONTROL, 32'h1, OK, 32'h0, 32'h0, 1'b1, 0, start);
    t_start = edge_time_log[start % 256];

    // Frames are dropped while BIST runs, so a frame that ends between two
    // reads of FRAME_COUNT inside the March leaves it unchanged, and the
    // history takes no sample.
    ring_send(OP_READ, REG_FRAME_COUNT, 32'h0, OK, 32'h0, 32'h0, 1'b1, 0, count_first);
    wait_frame_done(frames_done_log[count_first % 256]);
    ring_send(OP_READ, REG_FRAME_COUNT, 32'h0, OK, 32'h0, 32'h0, 1'b1, 0, count_second);
    ring_wait(count_second);
    check_count++;
    if (edge_time_log[count_second % 256] >= t_start + MARCH_CYCLES * nominal_clk_ns)
      fail("second FRAME_COUNT read came after the March");
    expect_range("frames ended between the FRAME_COUNT reads in BIST",
                 frames_ended_between(edge_time_log[count_first % 256], edge_time_log[count_second % 256]), 1, 2);
    expect_equal("FRAME_COUNT across a frame in BIST", response_data(count_second), response_data(count_first));

    for (int i = 0; i < 100 && irq_rise_time < t_start; i++)
      #1000;
    t_done = irq_rise_time;
    if (t_done < t_start) begin
      fail("BIST_DONE never raised irq");
    end else begin
      $display("BIST from frame edge to irq: %0.1f ns (%0.1f core cycles)", t_done - t_start,
               (t_done - t_start) / nominal_clk_ns);
      expect_range("BIST length in ns", longint'(t_done - t_start), longint'(MARCH_CYCLES * nominal_clk_ns),
                   longint'((BIST_CYCLES_LIMIT + CROSSING_CYCLES) * nominal_clk_ns + 4.0 * ring_period_ns));
    end
    ring_check(REG_BIST_RESULT, BIST_RESULT_PASS);
    ring_write(REG_IRQ_STATUS, 32'h2);
    ring_drain();
    expect_irq(1'b0);

    stage = "reload";
    forget_tables();
    load_case_tables();
    compare_case(case_events(32));
    // a core reset clears the BIST result with the rest of the core
    expect_equal("bist_pass after the restart", bist_pass, 0);
    ring_check(REG_BIST_RESULT, 0);
    ring_drain();

    // Noise through identity tables leaves data words, not zeros, on both
    // ports of the FFT buffers when BIST starts.
    stage = "BIST after traffic";
    for (int s = 0; s < STREAMS; s++)
      table_fill(s, 0, 0, 256, 256);
    ring_write(REG_STREAM_ENABLE, 32'hFFFF);
    ring_drain();
    first = host_frame + 1;
    schedule_sources(first, MAX_FRAMES - first, SOURCE_RANDOM);
    wait_frame_done(first + 10);
    bist_expect_pass("after traffic");
  endtask

  // TEST MODE
  // The shift mode's clocking with scan_en low: clk at 40 ns clocks the ring
  // and TDM domains, whose own clocks are stopped.
  task automatic release_in_test_mode();
    int number;
    @(negedge clk);
    #1;
    chip_reset(1000.0);

    // no bit is lost to a reset synchronizer, so the host shifts at once
    ring_free_time = $realtime;
    ring_send(OP_READ, REG_ID, 32'h0, OK, ID_VALUE, 32'hFFFF_FFFF, 1'b1, 0, number);
    ring_check(REG_ID, ID_VALUE);
    wait_core_ready();
  endtask

  task automatic run_test_mode();
    watchdog_ns = 2.0e6;
    stage = "reset in test mode";
    test_mode     = 1'b1;
    bclk_running  = 1'b0;
    ring_running  = 1'b0;
    clk_period_ns = 40.0;
    #200;
    release_in_test_mode();
    ring_check(REG_STATUS, STATUS_READY);
    ring_check(REG_STREAM_ENABLE, 0);
    ring_write(REG_STREAM_ENABLE, 32'h5A5A);
    ring_check(REG_STREAM_ENABLE, 32'h5A5A);
    ring_drain();

    stage = "soft resets held off";
    ring_write(REG_CONTROL, 32'h3);
    ring_check(REG_STATUS, STATUS_READY);
    ring_check(REG_STREAM_ENABLE, 32'h5A5A);
    ring_nop();
    ring_nop();
    ring_check(REG_STATUS, STATUS_READY);
    ring_check(REG_STREAM_ENABLE, 32'h5A5A);
    ring_write(REG_CONTROL, 32'h0);
    ring_check(REG_STATUS, STATUS_READY);
    ring_drain();

    // Ones shifted in put a 1 on ring_dout, which rst_n clears without a clock edge.
    stage = "rst_n in test mode";
    ring_din = 1'b1;
    repeat (48) @(negedge clk);
    ring_din = 1'b0;
    expect_equal("ring_dout after shifting ones", ring_dout, 1);
    #7;
    rst_n = 1'b0;
    #1;
    expect_equal("ring_dout just after rst_n falls", ring_dout, 0);
    release_in_test_mode();
    ring_check(REG_STATUS, STATUS_READY);
    ring_check(REG_STREAM_ENABLE, 0);
    ring_drain();
  endtask

  // TEST SELECTION
  initial begin
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) begin
      nominal_clk_ns = period;
      clk_period_ns  = period;
    end
    void'($urandom(seed));
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload":    run_workload();
      "ring":        run_ring();
      "core_reset":  run_core_reset();
      "tdm_reset":   run_tdm_reset();
      "chip_reset":  run_chip_reset();
      "sync_errors": run_sync_errors();
      "bist":        run_bist();
      "test_mode":   run_test_mode();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
