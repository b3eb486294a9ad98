Release 1.2 RTL: the target accumulator reads the lock flag of the bin above the one it reads for synthesis,
and remap advances the lower bin of a locked pair whose target lies in the pair's upper quarter from the stored
phase of the bin above. No register stage, memory access or cycle is added.

diff -ruN a/rtl/remap.sv b/rtl/remap.sv
--- a/rtl/remap.sv
+++ b/rtl/remap.sv
@@ -380,6 +380,7 @@
   logic        read_upper;
   logic        read_valid;
   logic        read_locked;
+  logic        read_above_locked;
   logic        bin0_signed;
 
   remap_accumulator u_accumulator (
@@ -398,6 +399,7 @@
     .read_upper    (read_upper),
     .read_valid    (read_valid),
     .read_locked   (read_locked),
+    .read_above_locked (read_above_locked),
     .bin0_signed   (bin0_signed)
   );
 
@@ -409,6 +411,7 @@
   logic        read_upper_reg;
   logic        read_valid_reg;
   logic        read_locked_reg;
+  logic        above_locked_reg;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -425,6 +428,7 @@
     read_upper_reg <= read_upper;
     read_valid_reg <= read_valid;
     read_locked_reg <= read_locked;
+    above_locked_reg <= read_above_locked;
   end
 
   // SYNTHESIS PHASE MEMORY
@@ -491,8 +495,14 @@
   // PHASE ADVANCE
   // A splat's frequency is rebuilt from its fraction and the bin it was written to. The upper
   // bin of a locked pair sits half a turn from the bin below, which was computed in the cycle before.
+  // A lower bin whose target lies in the pair's upper quarter starts from the stored phase of the bin
+  // above, half a turn on. For bin 4 g + 3 that phase is lane 0 of the next group's word, which the
+  // memory wrapper already holds in that cycle.
   logic [15:0] frequency;
   logic [15:0] old_phase;
+  logic [15:0] above_phase;
+  logic        follows_above;
+  logic [15:0] start_phase;
   logic [15:0] advanced_phase;
   logic [15:0] new_phase;
   logic [15:0] last_phase_reg;
@@ -500,7 +510,19 @@
   assign frequency = read_valid_reg ? {advance_bin_reg - 6'(read_upper_reg), read_fraction_reg}
                                     : {advance_bin_reg, 10'd0};
   assign old_phase = old_phase_word_reg[16*advance_bin_reg[1:0] +: 16];
-  assign advanced_phase = old_phase + (frequency << 2);
+
+  always_comb begin
+    case (advance_bin_reg[1:0])
+      2'd0: above_phase = old_phase_word_reg[31:16];
+      2'd1: above_phase = old_phase_word_reg[47:32];
+      2'd2: above_phase = old_phase_word_reg[63:48];
+      default: above_phase = syn_phase_mem_rd_data[15:0];
+    endcase
+  end
+
+  assign follows_above = above_locked_reg & ~read_upper_reg & read_fraction_reg[9] & read_fraction_reg[8];
+  assign start_phase = follows_above ? {~above_phase[15], above_phase[14:0]} : old_phase;
+  assign advanced_phase = start_phase + (frequency << 2);
   assign new_phase = read_locked_reg ? {~last_phase_reg[15], last_phase_reg[14:0]} : advanced_phase;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/remap_accumulator.sv b/rtl/remap_accumulator.sv
--- a/rtl/remap_accumulator.sv
+++ b/rtl/remap_accumulator.sv
@@ -18,6 +18,7 @@
   output logic        read_upper,      // TF >> 10 is one below the bin
   output logic        read_valid,      // V
   output logic        read_locked,     // L
+  output logic        read_above_locked,  // L of the bin above
   output logic        bin0_signed      // target bin 0 takes source bin 0's sign
 );
 
@@ -243,5 +244,7 @@
   assign read_valid = |(even_valid_reg & even_select_reg) | |(odd_valid_reg & odd_select_reg);
   assign read_locked = |(even_locked_reg & even_valid_reg & even_select_reg)
                      | |(odd_locked_reg & odd_valid_reg & odd_select_reg);
+  assign read_above_locked = |(odd_locked_reg & odd_valid_reg & even_select_reg)
+                           | |(even_locked_reg[PAIRS-1:1] & even_valid_reg[PAIRS-1:1] & odd_select_reg[PAIRS-2:0]);
 
 endmodule
