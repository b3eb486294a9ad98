diff -ruN a/rtl/freq_est.sv b/rtl/freq_est.sv
--- a/rtl/freq_est.sv
+++ b/rtl/freq_est.sv
@@ -14,6 +14,7 @@
   output logic        est_valid,
   output logic [5:0]  est_index,
   output logic [15:0] est_mag,
+  output logic        est_sign,
   output logic [7:0]  est_idx,
   output logic [7:0]  est_res,
 
@@ -179,9 +180,13 @@
   end
 
   // OUTPUT
+  // Magnitudes under FLOOR are the rounding floor of the vectoring and are passed on as 0.
+  localparam logic [15:0] FLOOR = 16'd3;
+
   logic        est_valid_reg;
   logic [5:0]  est_index_reg;
   logic [15:0] est_mag_reg;
+  logic        est_sign_reg;   // phase in the left half-plane
   logic [7:0]  est_idx_reg;
   logic [7:0]  est_res_reg;
 
@@ -195,7 +200,8 @@
 
   always_ff @(posedge clk) begin
     est_index_reg <= bin;
-    est_mag_reg <= wait_mag_reg[DELAY-1];
+    est_mag_reg <= (wait_mag_reg[DELAY-1] < FLOOR) ? 16'd0 : wait_mag_reg[DELAY-1];
+    est_sign_reg <= wait_phase_reg[DELAY-1][15] ^ wait_phase_reg[DELAY-1][14];
     est_idx_reg <= index;
     est_res_reg <= residual;
   end
@@ -203,6 +209,7 @@
   assign est_valid = est_valid_reg;
   assign est_index = est_index_reg;
   assign est_mag = est_mag_reg;
+  assign est_sign = est_sign_reg;
   assign est_idx = est_idx_reg;
   assign est_res = est_res_reg;
 
diff -ruN a/rtl/lowick_core.sv b/rtl/lowick_core.sv
--- a/rtl/lowick_core.sv
+++ b/rtl/lowick_core.sv
@@ -183,6 +183,7 @@
   logic         est_valid;
   logic [5:0]   est_index;
   logic [15:0]  est_mag;
+  logic         est_sign;
   logic [7:0]   est_idx;
   logic [7:0]   est_res;
   logic         rot_valid;
@@ -546,6 +547,7 @@
     .est_valid             (est_valid),
     .est_index             (est_index),
     .est_mag               (est_mag),
+    .est_sign              (est_sign),
     .est_idx               (est_idx),
     .est_res               (est_res),
     .mem_clear             (mem_clear),
@@ -567,6 +569,7 @@
     .est_valid             (est_valid),
     .est_index             (est_index),
     .est_mag               (est_mag),
+    .est_sign              (est_sign),
     .est_idx               (est_idx),
     .est_res               (est_res),
     .rot_valid             (rot_valid),
diff -ruN a/rtl/remap.sv b/rtl/remap.sv
--- a/rtl/remap.sv
+++ b/rtl/remap.sv
@@ -9,6 +9,7 @@
   input  logic        est_valid,
   input  logic [5:0]  est_index,
   input  logic [15:0] est_mag,
+  input  logic        est_sign,
   input  logic [7:0]  est_idx,
   input  logic [7:0]  est_res,
 
@@ -379,6 +380,7 @@
   logic        read_upper;
   logic        read_valid;
   logic        read_locked;
+  logic        bin0_signed;
 
   remap_accumulator u_accumulator (
     .clk           (clk),
@@ -395,7 +397,8 @@
     .read_fraction (read_fraction),
     .read_upper    (read_upper),
     .read_valid    (read_valid),
-    .read_locked   (read_locked)
+    .read_locked   (read_locked),
+    .bin0_signed   (bin0_signed)
   );
 
   // ACCUMULATOR READ REGISTER
@@ -539,9 +542,24 @@
     rot_phase_reg <= new_phase;
   end
 
+  // BIN 0 SIGN
+  // Target bin 0 is real, so where source bin 0 owns it, it is rotated by 0 or half a turn after that bin's sign.
+  // The sign is held from bin 63 on for the whole pass, so that the next stream's bin 0 cannot replace it first.
+  logic bin0_sign_reg;
+  logic pass_sign_reg;
+
+  always_ff @(posedge clk) begin
+    if (est_valid && est_index == 6'd0) begin
+      bin0_sign_reg <= est_sign;
+    end
+    if (est_valid && est_index == 6'd63) begin
+      pass_sign_reg <= bin0_sign_reg;
+    end
+  end
+
   assign rot_valid = rot_valid_reg;
   assign rot_tag = rot_tag_reg;
   assign rot_mag = rot_mag_reg;
-  assign rot_phase = rot_phase_reg;
+  assign rot_phase = (rot_tag_reg == 6'd0 && bin0_signed) ? {pass_sign_reg, 15'd0} : rot_phase_reg;
 
 endmodule
diff -ruN a/rtl/remap_accumulator.sv b/rtl/remap_accumulator.sv
--- a/rtl/remap_accumulator.sv
+++ b/rtl/remap_accumulator.sv
@@ -17,7 +17,8 @@
   output logic [9:0]  read_fraction,   // TF & 1023
   output logic        read_upper,      // TF >> 10 is one below the bin
   output logic        read_valid,      // V
-  output logic        read_locked      // L
+  output logic        read_locked,     // L
+  output logic        bin0_signed      // target bin 0 takes source bin 0's sign
 );
 
   localparam int PAIRS = 32;
@@ -195,6 +196,35 @@
     end
   end
 
+  // TARGET BIN 0 OWNER
+  // Source bin 0 is always the first add of a stream frame. Target bin 0 takes its sign only where that add was
+  // the last to win bin 0 and bin 1 is not locked to it. The win is compared against bin 0's own sum, which the
+  // one-hot select makes equal to the read, so that the flag stays off the read multiplexer.
+  logic first_pending_reg;
+  logic first_add_reg;
+  logic bin0_owned_reg;
+  logic bin0_wins;
+
+  assign bin0_wins = even_select_reg[0] & (20'(even_addend_reg) > even_sum_reg[0]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_pending_reg <= 1'b0;
+      first_add_reg <= 1'b0;
+      bin0_owned_reg <= 1'b0;
+    end else begin
+      first_pending_reg <= clear | (first_pending_reg & ~add_valid);
+      first_add_reg <= first_pending_reg & add_valid;
+      if (clear) begin
+        bin0_owned_reg <= 1'b0;
+      end else if (bin0_wins) begin
+        bin0_owned_reg <= first_add_reg;
+      end
+    end
+  end
+
+  assign bin0_signed = bin0_owned_reg & ~(odd_locked_reg[0] & odd_valid_reg[0]);
+
   // SYNTHESIS READ
   // Only one bank is selected while reading, so the two banks are simply ORed.
   logic [9:0] fraction;
