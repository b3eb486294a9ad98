Release 1.2 RTL: a locked pair follows its stronger bin. While the target accumulator reads bin b + 1, its lock flag
and its sum against the registered sum of bin b give the pair's lead, which is registered for the phase advance; bin
b moves on from the read register to an advance register, so the phase advance follows the read by two steps
instead of one. The compare is a module of its own that synthesis keeps whole, so that it takes the read
multiplexer's finished outputs instead of folding the multiplexer into its own logic. The read of the lock flag of
the bin above from patch 04 is removed. The frame takes one cycle more.

diff -ruN a/rtl/remap.sv b/rtl/remap.sv
--- a/rtl/remap.sv
+++ b/rtl/remap.sv
@@ -336,12 +336,12 @@
 
   // SYNTHESIS PASS SEQUENCE
   // Step 0 is the cycle after bin 63 arrives. Its accumulation ends in step 7, so bin b is read
-  // from the accumulator in step 8 + b and its phase is advanced in step 9 + b. The phase word of
-  // group g is read in step 4 g + 6 and written in step 4 g + 13, which keeps reads and writes of
-  // the phase memory in different cycles.
+  // from the accumulator in step 8 + b, its pair's lead is decided in step 9 + b, beside the read
+  // of bin b + 1, and its phase is advanced in step 10 + b. The phase word of group g is read in step 4 g + 7 and written in step 4 g + 14,
+  // which keeps reads and writes of the phase memory in different cycles.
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
@@ -399,36 +398,57 @@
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
+  // used. While bin b + 1 is read, its lock flag and sum against the registered sum of bin b give
+  // the pair's lead, and bin b moves on to an advance register.
   logic [19:0] read_sum_reg;
   logic [9:0]  read_fraction_reg;
   logic        read_upper_reg;
   logic        read_valid_reg;
   logic        read_locked_reg;
-  logic        above_locked_reg;
+  logic        holding_reg;            // a bin is in the read register
+  logic [19:0] advance_sum_reg;
+  logic [9:0]  advance_fraction_reg;
+  logic        advance_upper_reg;
+  logic        advance_valid_reg;
+  logic        advance_locked_reg;
+  logic        above_leads;
+  logic        above_leads_reg;        // the bin above is locked to this one and holds more
+
+  remap_lead u_lead (
+    .above_sum    (read_sum),
+    .above_locked (read_locked),
+    .sum          (read_sum_reg),
+    .above_leads  (above_leads)
+  );
 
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
     read_sum_reg <= read_sum;
     read_fraction_reg <= read_fraction;
     read_upper_reg <= read_upper;
     read_valid_reg <= read_valid;
     read_locked_reg <= read_locked;
-    above_locked_reg <= read_above_locked;
+    advance_bin_reg <= bin - 6'd1;
+    advance_sum_reg <= read_sum_reg;
+    advance_fraction_reg <= read_fraction_reg;
+    advance_upper_reg <= read_upper_reg;
+    advance_valid_reg <= read_valid_reg;
+    advance_locked_reg <= read_locked_reg;
+    above_leads_reg <= above_leads;
   end
 
   // SYNTHESIS PHASE MEMORY
@@ -495,9 +515,9 @@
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
@@ -507,8 +527,8 @@
   logic [15:0] new_phase;
   logic [15:0] last_phase_reg;
 
-  assign frequency = read_valid_reg ? {advance_bin_reg - 6'(read_upper_reg), read_fraction_reg}
-                                    : {advance_bin_reg, 10'd0};
+  assign frequency = advance_valid_reg ? {advance_bin_reg - 6'(advance_upper_reg), advance_fraction_reg}
+                                       : {advance_bin_reg, 10'd0};
   assign old_phase = old_phase_word_reg[16*advance_bin_reg[1:0] +: 16];
 
   always_comb begin
@@ -520,10 +540,10 @@
     endcase
   end
 
-  assign follows_above = above_locked_reg & ~read_upper_reg & read_fraction_reg[9] & read_fraction_reg[8];
+  assign follows_above = above_leads_reg & ~advance_upper_reg;
   assign start_phase = follows_above ? {~above_phase[15], above_phase[14:0]} : old_phase;
   assign advanced_phase = start_phase + (frequency << 2);
-  assign new_phase = read_locked_reg ? {~last_phase_reg[15], last_phase_reg[14:0]} : advanced_phase;
+  assign new_phase = advance_locked_reg ? {~last_phase_reg[15], last_phase_reg[14:0]} : advanced_phase;
 
   always_ff @(posedge clk) begin
     if (advancing_reg) begin
@@ -560,7 +580,7 @@
 
   always_ff @(posedge clk) begin
     rot_tag_reg <= advance_bin_reg;
-    rot_mag_reg <= (read_sum_reg[19:16] != 4'd0) ? 16'hFFFF : read_sum_reg[15:0];
+    rot_mag_reg <= (advance_sum_reg[19:16] != 4'd0) ? 16'hFFFF : advance_sum_reg[15:0];
     rot_phase_reg <= new_phase;
   end
 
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
diff -ruN a/rtl/remap_lead.sv b/rtl/remap_lead.sv
--- a/rtl/remap_lead.sv
+++ b/rtl/remap_lead.sv
@@ -0,0 +1,15 @@
+// Lead of a locked pair in the remap unit's synthesis pass: the upper bin leads where it is locked to the bin below
+// and its sum is the larger. Ties go to the lower bin.
+// The module is kept whole in synthesis, so that its inputs are the read multiplexer's finished outputs and the
+// compare is not folded into the multiplexer.
+(* keep_hierarchy *)
+module remap_lead (
+  input  logic [19:0] above_sum,       // M[b + 1]
+  input  logic        above_locked,    // L[b + 1]
+  input  logic [19:0] sum,             // M[b]
+  output logic        above_leads
+);
+
+  assign above_leads = above_locked & (above_sum > sum);
+
+endmodule
