Release 1.2 bench: the weak_tones run sends tones of 60 and 80 LSB within 3 Hz of the centres of bins 6, 10
and 22 through identity tables and checks the frequency of each at the output, over 256 frames from event 200.
The tone runs share one task.

diff -ruN a/tb/lowick_tb.sv b/tb/lowick_tb.sv
--- a/tb/lowick_tb.sv
+++ b/tb/lowick_tb.sv
@@ -1887,25 +1887,32 @@
     expect_equal("case mismatches", case_mismatches, 0);
   endtask
 
-  // CENTRED TONES
+  // TONES THROUGH IDENTITY TABLES
   localparam real PI            = 3.14159265358979;
   localparam real SAMPLE_HZ     = 32000.0;
   localparam real BIN_HZ        = 250.0;
-  localparam int  TONES         = 3;
-  localparam int  TONE_EVENT    = 224;        // first event whose output is measured
-  localparam int  TONE_LENGTH   = 64;
+  localparam int  MAX_TONES     = 4;
   localparam real TONE_LIMIT_HZ = 20.0;
 
-  real tone_hz        [TONES] = '{5000.0, 9000.0, 15000.0};
-  real tone_amplitude [TONES] = '{6000.0, 3000.0, 300.0};
-  real tone_phase     [TONES] = '{0.7, 0.0, 0.0};
+  // centred_tones: tones on the centres of bins 20, 36 and 60
+  localparam int  CENTRED_TONES  = 3;
+  localparam int  CENTRED_EVENT  = 224;       // first event whose output is measured
+  localparam int  CENTRED_LENGTH = 64;
+  // weak_tones: tones of 60 and 80 LSB within 3 Hz of the centres of bins 6, 10 and 22
+  localparam int  WEAK_TONES  = 4;
+  localparam int  WEAK_EVENT  = 200;
+  localparam int  WEAK_LENGTH = 256;
+
+  real tone_hz        [MAX_TONES];
+  real tone_amplitude [MAX_TONES];
+  real tone_phase     [MAX_TONES];
 
-  // Hann-weighted DTFT magnitude of one stream's output over TONE_LENGTH frames
-  function automatic real tone_level(input int frame, input int stream, input real hz);
+  // Hann-weighted DTFT magnitude of one stream's output over length frames
+  function automatic real tone_level(input int frame, input int stream, input real hz, input int length);
     real sum_re = 0.0;
     real sum_im = 0.0;
-    for (int n = 0; n < TONE_LENGTH; n++) begin
-      automatic real weight = 0.5 - 0.5 * $cos(2.0 * PI * n / TONE_LENGTH);
+    for (int n = 0; n < length; n++) begin
+      automatic real weight = 0.5 - 0.5 * $cos(2.0 * PI * n / length);
       automatic real value  = weight * real'($signed(output_samples[(frame + n) * STREAMS + stream]));
       automatic real angle  = 2.0 * PI * hz * n / SAMPLE_HZ;
       sum_re += value * $cos(angle);
@@ -1916,7 +1923,8 @@
 
   // The grid of 1/8 bin finds the peak within two bins of the centre, and a
   // golden-section search between the grid points beside it refines it.
-  function automatic real peak_frequency(input int frame, input int stream, input real centre);
+  function automatic real peak_frequency(input int frame, input int stream, input real centre,
+                                         input int length);
     real step       = BIN_HZ / 8.0;
     real ratio      = 0.5 * ($sqrt(5.0) - 1.0);
     real best       = centre;
@@ -1928,7 +1936,7 @@
     real level_low;
     real level_high;
     for (int i = -16; i <= 16; i++) begin
-      automatic real level = tone_level(frame, stream, centre + i * step);
+      automatic real level = tone_level(frame, stream, centre + i * step, length);
       if (level > best_level) begin
         best       = centre + i * step;
         best_level = level;
@@ -1939,48 +1947,50 @@
     high       = best + step;
     probe_low  = high - ratio * (high - low);
     probe_high = low + ratio * (high - low);
-    level_low  = tone_level(frame, stream, probe_low);
-    level_high = tone_level(frame, stream, probe_high);
+    level_low  = tone_level(frame, stream, probe_low, length);
+    level_high = tone_level(frame, stream, probe_high, length);
     while (high - low > 0.01) begin
       if (level_low > level_high) begin
         high       = probe_high;
         probe_high = probe_low;
         level_high = level_low;
         probe_low  = high - ratio * (high - low);
-        level_low  = tone_level(frame, stream, probe_low);
+        level_low  = tone_level(frame, stream, probe_low, length);
       end else begin
         low        = probe_low;
         probe_low  = probe_high;
         level_low  = level_high;
         probe_high = low + ratio * (high - low);
-        level_high = tone_level(frame, stream, probe_high);
+        level_high = tone_level(frame, stream, probe_high, length);
       end
     end
     return 0.5 * (low + high);
   endfunction
 
-  task automatic run_centred_tones();
+  // Streams 0 to tones - 1 each carry the tone of tone_hz, tone_amplitude and tone_phase through an
+  // identity table and every other stream is silent; the output frequency of each is measured over
+  // length frames from event start_event on.
+  task automatic run_tones(input int tones, input int start_event, input int length);
     int  first;
-    int  events = TONE_EVENT + TONE_LENGTH;
+    int  events = start_event + length;
     real measured;
 
-    watchdog_ns = 12.0e6;
+    watchdog_ns = 2.0e6 + 35.0e3 * events;
     stage = "reset";
     power_on_reset();
     wait_core_ready();
 
     stage = "tables";
-    for (int s = 0; s < TONES; s++)
+    for (int s = 0; s < tones; s++)
       table_fill(s, 0, 0, 256, 256);
     ring_drain();
 
-    // tones on the centres of bins 20, 36 and 60, every other stream silent
     for (int e = 0; e < events; e++)
       for (int s = 0; s < STREAMS; s++)
-        case_input[e * STREAMS + s] = s < TONES
+        case_input[e * STREAMS + s] = s < tones
           ? 16'(int'(tone_amplitude[s] * $sin(2.0 * PI * tone_hz[s] * e / SAMPLE_HZ + tone_phase[s])))
           : 16'h0000;
-    case_enable = 16'h0007;
+    case_enable = 16'((1 << tones) - 1);
     ring_write(REG_IRQ_ENABLE, 32'h7);
     ring_write(REG_STREAM_ENABLE, 32'(case_enable));
     ring_check(REG_STREAM_ENABLE, 32'(case_enable));
@@ -1995,10 +2005,10 @@
     wait_frame_done(first + events + 1);
 
     stage = "tone frequencies";
-    for (int s = 0; s < TONES; s++) begin
-      measured = peak_frequency(first + TONE_EVENT + 2, s, tone_hz[s]);
-      $display("stream %0d: %0.1f Hz in, %0.1f Hz out (error %0.1f Hz)", s, tone_hz[s], measured,
-               measured - tone_hz[s]);
+    for (int s = 0; s < tones; s++) begin
+      measured = peak_frequency(first + start_event + 2, s, tone_hz[s], length);
+      $display("stream %0d: %0.1f Hz at %0.0f in, %0.1f Hz out (error %0.1f Hz)", s, tone_hz[s], tone_amplitude[s],
+               measured, measured - tone_hz[s]);
       check_count++;
       if (measured < tone_hz[s] - TONE_LIMIT_HZ || measured > tone_hz[s] + TONE_LIMIT_HZ)
         fail($sformatf("stream %0d: tone of %0.1f Hz leaves at %0.1f Hz, more than %0.1f Hz off", s, tone_hz[s],
@@ -2012,6 +2022,20 @@
     expect_equal("irq", irq, 0);
   endtask
 
+  task automatic run_centred_tones();
+    tone_hz        = '{5000.0, 9000.0, 15000.0, 0.0};
+    tone_amplitude = '{6000.0, 3000.0, 300.0, 0.0};
+    tone_phase     = '{0.7, 0.0, 0.0, 0.0};
+    run_tones(CENTRED_TONES, CENTRED_EVENT, CENTRED_LENGTH);
+  endtask
+
+  task automatic run_weak_tones();
+    tone_hz        = '{1497.0, 2502.0, 5497.0, 1497.0};
+    tone_amplitude = '{60.0, 60.0, 60.0, 80.0};
+    tone_phase     = '{0.0, 0.0, 0.0, 0.0};
+    run_tones(WEAK_TONES, WEAK_EVENT, WEAK_LENGTH);
+  endtask
+
   // TEST SELECTION
   initial begin
     real period;
@@ -2036,6 +2060,7 @@
       "floor_rule":  run_floor_rule();
       "pair_rule":   run_pair_rule();
       "centred_tones": run_centred_tones();
+      "weak_tones":  run_weak_tones();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
