Release 1.1 bench: the vector folder comes from +cases=DIR/ (default tests/cases/), and the floor_rule run
compares the first 72 events of the floor_rule case at the ports and checks that streams stay silent until
their first bin of 3 or more.

diff -ruN a/tb/lowick_tb.sv b/tb/lowick_tb.sv
--- a/tb/lowick_tb.sv
+++ b/tb/lowick_tb.sv
@@ -238,6 +238,7 @@
   int          launched_frame    = -1;
   int          launched_bit      = 0;
   int          case_mismatches   = 0;
+  logic [15:0] output_samples [MAX_FRAMES * STREAMS];
 
   initial begin
     for (int p = 0; p < MAX_FRAMES; p++) begin
@@ -320,6 +321,7 @@
   task automatic check_output_frame(input int p);
     frame_nonzero[p] = 1'b0;
     for (int s = 0; s < STREAMS; s++) begin
+      output_samples[p * STREAMS + s] = host_words[s][31:16];
       if (host_words[s][31:16] != 16'h0)
         frame_nonzero[p] = 1'b1;
       check_count++;
@@ -786,19 +788,25 @@
 
   // CASE FILES
   logic [63:0] case_fills [64];
-  string       case_name = "";
+  string       case_name   = "";
+  string       case_folder = "tests/cases/";
 
   task automatic load_case(input string default_name);
     logic [31:0] config_words [3];
+    string       prefix;
     case_name = default_name;
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases=%s", case_folder));
+    if (case_folder.len() > 0 && case_folder[case_folder.len() - 1] != "/")
+      case_folder = {case_folder, "/"};
+    prefix = {case_folder, case_name};
     for (int i = 0; i < 64; i++)
       case_fills[i] = 64'h0;
-    $readmemh({"tests/cases/", case_name, ".cfg.hex"}, config_words);
-    $readmemh({"tests/cases/", case_name, ".table.hex"}, case_table);
-    $readmemh({"tests/cases/", case_name, ".fill.hex"}, case_fills);
-    $readmemh({"tests/cases/", case_name, ".in.hex"}, case_input);
-    $readmemh({"tests/cases/", case_name, ".out.hex"}, case_output);
+    $readmemh({prefix, ".cfg.hex"}, config_words);
+    $readmemh({prefix, ".table.hex"}, case_table);
+    $readmemh({prefix, ".fill.hex"}, case_fills);
+    $readmemh({prefix, ".in.hex"}, case_input);
+    $readmemh({prefix, ".out.hex"}, case_output);
     case_frames = int'(config_words[0]);
     case_enable = config_words[1][15:0];
     if (case_frames <= 0 || case_frames > CASE_FRAMES) begin
@@ -807,7 +815,7 @@
     end
     if (config_words[2] != 32'd10)
       fail($sformatf("case %s was written for %0d CORDIC iterations", case_name, config_words[2]));
-    $display("case %s: %0d frame events, enables 0x%04h", case_name, case_frames, case_enable);
+    $display("case %s from %s: %0d frame events, enables 0x%04h", case_name, case_folder, case_frames, case_enable);
   endtask
 
   function automatic int case_events(input int fallback);
@@ -1801,6 +1809,57 @@
     ring_drain();
   endtask
 
+  // FLOOR RULE
+  // Event of each stream's first frame with a bin of 3 or more in the floor_rule case, from the
+  // model; 255 where every bin stays under 3 for the whole case. Every frame before it adds 0 to
+  // the stream's sums, so the stream is silent at the ports up to and including that event.
+  int floor_kept_event [STREAMS] = '{8, 24, 255, 255, 255, 10, 11, 255, 12, 20, 13, 5, 6, 46, 7, 255};
+
+  task automatic run_floor_rule();
+    int          first;
+    int          events;
+    int          last;
+    logic [15:0] sample;
+
+    watchdog_ns = 8.0e6;
+    setup_case("floor_rule");
+    ring_write(REG_IRQ_ENABLE, 32'h7);
+    ring_write(REG_STREAM_ENABLE, 32'(case_enable));
+    ring_check(REG_STREAM_ENABLE, 32'(case_enable));
+    ring_drain();
+
+    stage = "traffic";
+    events = case_events(72);
+    first  = host_frame;
+    schedule_case(first, 0, events, EXPECT_ZERO);
+    host_start();
+    wait_frame_done(first + events + 1);
+
+    // Release 1.0 puts its floor lines on these streams from about event 24 on.
+    stage = "silence under the floor";
+    if (case_name != "floor_rule")
+      fail($sformatf("the silence checks hold for the floor_rule case, not %s", case_name));
+    for (int s = 0; s < STREAMS; s++) begin
+      last = floor_kept_event[s] < events ? floor_kept_event[s] : events - 1;
+      check_count++;
+      for (int e = 0; e <= last; e++) begin
+        sample = output_samples[(first + e + 2) * STREAMS + s];
+        if (sample != 16'h0) begin
+          fail($sformatf("stream %0d: output 0x%04h read at event %0d, expected 0 through event %0d", s, sample, e,
+                         last));
+          break;
+        end
+      end
+    end
+
+    stage = "after traffic";
+    ring_check(REG_IRQ_STATUS, 0);
+    ring_check(REG_SYNC_ERRORS, 0);
+    ring_drain();
+    expect_equal("irq", irq, 0);
+    expect_equal("case mismatches", case_mismatches, 0);
+  endtask
+
   // TEST SELECTION
   initial begin
     real period;
@@ -1822,6 +1881,7 @@
       "sync_errors": run_sync_errors();
       "bist":        run_bist();
       "test_mode":   run_test_mode();
+      "floor_rule":  run_floor_rule();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
