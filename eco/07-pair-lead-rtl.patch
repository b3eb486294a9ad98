Release 1.2 RTL: a locked pair follows its stronger bin. The remap holds each bin read from the target
accumulator for one step, while the read of the bin above is compared with it, and the phase advance follows
two steps after the read instead of one. The 64-way read of the lock flag of the bin above is removed, since
the read of the bin above now gives that flag. One register stage of 34 bits and a 20-bit compare are added;
the frame takes one cycle more.

diff -ruN a/rtl/remap.sv b/rtl/remap.sv
--- a/rtl/remap.sv
+++ b/rtl/remap.sv
@@ -336,12 +336,12 @@
 
   // SYNTHESIS PASS SEQUENCE
   // Step 0 is the cycle after bin 63 arrives. Its accumulation ends in step 7, so bin b is read
-  // from the accumulator in step 8 + b and its phase is advanced in step 9 + b. The phase word of
-  // group g is read in step 4 g + 6 and written in step 4 g + 13, which keeps reads and writes of
-  // the phase memory in different cycles.
+  // from the accumulator in step 8 + b, compared with bin b + 1 in step 9 + b and its phase is
+  // advanced in step 10 + b. The phase word of group g is read in step 4 g + 7 and written in
+  // step 4 g + 14, which keeps reads and writes of the phase memory in different cycles.
   localparam logic [6:0] FIRST_STEP = 7'd8;
   localparam logic [6:0] LAST_STEP = FIRST_STEP + 7'd63;
-  localparam logic [6:0] FIRST_READ = FIRST_STEP - 7'd3;
+  localparam logic [6:0] FIRST_READ = FIRST_STEP - 7'd2;
   localparam logic [6:0] LAST_READ = FIRST_READ + 7'd60;
 
   logic       pass_active_reg;
@@ -380,7 +380,6 @@
   logic        read_upper;
   logic        read_valid;
   logic        read_locked;
-  logic        read_above_locked;
   logic        bin0_signed;
 
   remap_accumulator u_accumulator (
@@ -399,36 +398,50 @@
     .read_upper    (read_upper),
     .read_valid    (read_valid),
     .read_locked   (read_locked),
-    .read_above_locked (read_above_locked),
     .bin0_signed   (bin0_signed)
   );
 
-  // ACCUMULATOR READ REGISTER
-  // The read multiplexer spans the whole accumulator, so its result is registered before the
-  // phase adder and the rest of the pass follows one step later.
+  // ACCUMULATOR READ REGISTERS
+  // The read multiplexer spans the whole accumulator, so its result is registered before it is
+  // used. Bin b is held for one step while bin b + 1 is read: the pair (b, b + 1) follows bin
+  // b + 1 where that bin is locked to b and its sum is the larger. The rest of the pass follows
+  // two steps after the read.
+  logic [19:0] held_sum_reg;
+  logic [9:0]  held_fraction_reg;
+  logic        held_upper_reg;
+  logic        held_valid_reg;
+  logic        held_locked_reg;
+  logic        holding_reg;      // a bin is held for the compare
   logic [19:0] read_sum_reg;
   logic [9:0]  read_fraction_reg;
   logic        read_upper_reg;
   logic        read_valid_reg;
   logic        read_locked_reg;
-  logic        above_locked_reg;
+  logic        above_leads_reg;  // the bin above is locked to this one and holds more
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      holding_reg <= 1'b0;
       advancing_reg <= 1'b0;
     end else begin
-      advancing_reg <= computing;
+      holding_reg <= computing;
+      advancing_reg <= holding_reg;
     end
   end
 
   always_ff @(posedge clk) begin
-    advance_bin_reg <= bin;
-    read_sum_reg <= read_sum;
-    read_fraction_reg <= read_fraction;
-    read_upper_reg <= read_upper;
-    read_valid_reg <= read_valid;
-    read_locked_reg <= read_locked;
-    above_locked_reg <= read_above_locked;
+    held_sum_reg <= read_sum;
+    held_fraction_reg <= read_fraction;
+    held_upper_reg <= read_upper;
+    held_valid_reg <= read_valid;
+    held_locked_reg <= read_locked;
+    advance_bin_reg <= bin - 6'd1;
+    read_sum_reg <= held_sum_reg;
+    read_fraction_reg <= held_fraction_reg;
+    read_upper_reg <= held_upper_reg;
+    read_valid_reg <= held_valid_reg;
+    read_locked_reg <= held_locked_reg;
+    above_leads_reg <= read_locked & (read_sum > held_sum_reg);
   end
 
   // SYNTHESIS PHASE MEMORY
@@ -495,9 +508,9 @@
   // PHASE ADVANCE
   // A splat's frequency is rebuilt from its fraction and the bin it was written to. The upper
   // bin of a locked pair sits half a turn from the bin below, which was computed in the cycle before.
-  // A lower bin whose target lies in the pair's upper quarter starts from the stored phase of the bin
-  // above, half a turn on. For bin 4 g + 3 that phase is lane 0 of the next group's word, which the
-  // memory wrapper already holds in that cycle.
+  // A lower bin whose upper bin leads starts from the stored phase of the bin above, half a turn on.
+  // For bin 4 g + 3 that phase is lane 0 of the next group's word, which the memory wrapper already
+  // holds in that cycle.
   logic [15:0] frequency;
   logic [15:0] old_phase;
   logic [15:0] above_phase;
@@ -520,7 +533,7 @@
     endcase
   end
 
-  assign follows_above = above_locked_reg & ~read_upper_reg & read_fraction_reg[9] & read_fraction_reg[8];
+  assign follows_above = above_leads_reg & ~read_upper_reg;
   assign start_phase = follows_above ? {~above_phase[15], above_phase[14:0]} : old_phase;
   assign advanced_phase = start_phase + (frequency << 2);
   assign new_phase = read_locked_reg ? {~last_phase_reg[15], last_phase_reg[14:0]} : advanced_phase;
diff -ruN a/rtl/remap_accumulator.sv b/rtl/remap_accumulator.sv
--- a/rtl/remap_accumulator.sv
+++ b/rtl/remap_accumulator.sv
@@ -18,7 +18,6 @@
   output logic        read_upper,      // TF >> 10 is one below the bin
   output logic        read_valid,      // V
   output logic        read_locked,     // L
-  output logic        read_above_locked,  // L of the bin above
   output logic        bin0_signed      // target bin 0 takes source bin 0's sign
 );
 
@@ -244,7 +243,5 @@
   assign read_valid = |(even_valid_reg & even_select_reg) | |(odd_valid_reg & odd_select_reg);
   assign read_locked = |(even_locked_reg & even_valid_reg & even_select_reg)
                      | |(odd_locked_reg & odd_valid_reg & odd_select_reg);
-  assign read_above_locked = |(odd_locked_reg & odd_valid_reg & even_select_reg)
-                           | |(even_locked_reg[PAIRS-1:1] & even_valid_reg[PAIRS-1:1] & odd_select_reg[PAIRS-2:0]);
 
 endmodule
