Release 1.2 bench: the pair_rule run compares the first 96 events of the pair_rule case at the ports, and the
centred_tones run sends tones on the centres of bins 20, 36 and 60 through identity tables and checks the
frequency of each at the output.

diff -ruN a/tb/lowick_tb.sv b/tb/lowick_tb.sv
--- a/tb/lowick_tb.sv
+++ b/tb/lowick_tb.sv
@@ -1860,6 +1860,158 @@
     expect_equal("case mismatches", case_mismatches, 0);
   endtask
 
+  // PAIR RULE
+  task automatic run_pair_rule();
+    int first;
+    int events;
+
+    watchdog_ns = 8.0e6;
+    setup_case("pair_rule");
+    ring_write(REG_IRQ_ENABLE, 32'h7);
+    ring_write(REG_STREAM_ENABLE, 32'(case_enable));
+    ring_check(REG_STREAM_ENABLE, 32'(case_enable));
+    ring_drain();
+
+    stage = "traffic";
+    events = case_events(96);
+    first  = host_frame;
+    schedule_case(first, 0, events, EXPECT_ZERO);
+    host_start();
+    wait_frame_done(first + events + 1);
+
+    stage = "after traffic";
+    ring_check(REG_IRQ_STATUS, 0);
+    ring_check(REG_SYNC_ERRORS, 0);
+    ring_drain();
+    expect_equal("irq", irq, 0);
+    expect_equal("case mismatches", case_mismatches, 0);
+  endtask
+
+  // CENTRED TONES
+  localparam real PI            = 3.14159265358979;
+  localparam real SAMPLE_HZ     = 32000.0;
+  localparam real BIN_HZ        = 250.0;
+  localparam int  TONES         = 3;
+  localparam int  TONE_EVENT    = 224;        // first event whose output is measured
+  localparam int  TONE_LENGTH   = 64;
+  localparam real TONE_LIMIT_HZ = 20.0;
+
+  real tone_hz        [TONES] = '{5000.0, 9000.0, 15000.0};
+  real tone_amplitude [TONES] = '{6000.0, 3000.0, 300.0};
+  real tone_phase     [TONES] = '{0.7, 0.0, 0.0};
+
+  // Hann-weighted DTFT magnitude of one stream's output over TONE_LENGTH frames
+  function automatic real tone_level(input int frame, input int stream, input real hz);
+    real sum_re = 0.0;
+    real sum_im = 0.0;
+    for (int n = 0; n < TONE_LENGTH; n++) begin
+      automatic real weight = 0.5 - 0.5 * $cos(2.0 * PI * n / TONE_LENGTH);
+      automatic real value  = weight * real'($signed(output_samples[(frame + n) * STREAMS + stream]));
+      automatic real angle  = 2.0 * PI * hz * n / SAMPLE_HZ;
+      sum_re += value * $cos(angle);
+      sum_im -= value * $sin(angle);
+    end
+    return $sqrt(sum_re * sum_re + sum_im * sum_im);
+  endfunction
+
+  // The grid of 1/8 bin finds the peak within two bins of the centre, and a
+  // golden-section search between the grid points beside it refines it.
+  function automatic real peak_frequency(input int frame, input int stream, input real centre);
+    real step       = BIN_HZ / 8.0;
+    real ratio      = 0.5 * ($sqrt(5.0) - 1.0);
+    real best       = centre;
+    real best_level = -1.0;
+    real low;
+    real high;
+    real probe_low;
+    real probe_high;
+    real level_low;
+    real level_high;
+    for (int i = -16; i <= 16; i++) begin
+      automatic real level = tone_level(frame, stream, centre + i * step);
+      if (level > best_level) begin
+        best       = centre + i * step;
+        best_level = level;
+      end
+    end
+
+    low        = best - step;
+    high       = best + step;
+    probe_low  = high - ratio * (high - low);
+    probe_high = low + ratio * (high - low);
+    level_low  = tone_level(frame, stream, probe_low);
+    level_high = tone_level(frame, stream, probe_high);
+    while (high - low > 0.01) begin
+      if (level_low > level_high) begin
+        high       = probe_high;
+        probe_high = probe_low;
+        level_high = level_low;
+        probe_low  = high - ratio * (high - low);
+        level_low  = tone_level(frame, stream, probe_low);
+      end else begin
+        low        = probe_low;
+        probe_low  = probe_high;
+        level_low  = level_high;
+        probe_high = low + ratio * (high - low);
+        level_high = tone_level(frame, stream, probe_high);
+      end
+    end
+    return 0.5 * (low + high);
+  endfunction
+
+  task automatic run_centred_tones();
+    int  first;
+    int  events = TONE_EVENT + TONE_LENGTH;
+    real measured;
+
+    watchdog_ns = 12.0e6;
+    stage = "reset";
+    power_on_reset();
+    wait_core_ready();
+
+    stage = "tables";
+    for (int s = 0; s < TONES; s++)
+      table_fill(s, 0, 0, 256, 256);
+    ring_drain();
+
+    // tones on the centres of bins 20, 36 and 60, every other stream silent
+    for (int e = 0; e < events; e++)
+      for (int s = 0; s < STREAMS; s++)
+        case_input[e * STREAMS + s] = s < TONES
+          ? 16'(int'(tone_amplitude[s] * $sin(2.0 * PI * tone_hz[s] * e / SAMPLE_HZ + tone_phase[s])))
+          : 16'h0000;
+    case_enable = 16'h0007;
+    ring_write(REG_IRQ_ENABLE, 32'h7);
+    ring_write(REG_STREAM_ENABLE, 32'(case_enable));
+    ring_check(REG_STREAM_ENABLE, 32'(case_enable));
+    ring_drain();
+
+    stage = "traffic";
+    first = host_frame;
+    schedule_case(first, 0, events, EXPECT_ZERO);
+    for (int p = first + 2; p < MAX_FRAMES; p++)
+      expect_kind[p] = EXPECT_NONE;
+    host_start();
+    wait_frame_done(first + events + 1);
+
+    stage = "tone frequencies";
+    for (int s = 0; s < TONES; s++) begin
+      measured = peak_frequency(first + TONE_EVENT + 2, s, tone_hz[s]);
+      $display("stream %0d: %0.1f Hz in, %0.1f Hz out (error %0.1f Hz)", s, tone_hz[s], measured,
+               measured - tone_hz[s]);
+      check_count++;
+      if (measured < tone_hz[s] - TONE_LIMIT_HZ || measured > tone_hz[s] + TONE_LIMIT_HZ)
+        fail($sformatf("stream %0d: tone of %0.1f Hz leaves at %0.1f Hz, more than %0.1f Hz off", s, tone_hz[s],
+                       measured, TONE_LIMIT_HZ));
+    end
+
+    stage = "after traffic";
+    ring_check(REG_IRQ_STATUS, 0);
+    ring_check(REG_SYNC_ERRORS, 0);
+    ring_drain();
+    expect_equal("irq", irq, 0);
+  endtask
+
   // TEST SELECTION
   initial begin
     real period;
@@ -1882,6 +2034,8 @@
       "bist":        run_bist();
       "test_mode":   run_test_mode();
       "floor_rule":  run_floor_rule();
+      "pair_rule":   run_pair_rule();
+      "centred_tones": run_centred_tones();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
