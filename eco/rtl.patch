diff -ruN eco_a/rtl/red_energy.sv eco_b/rtl/red_energy.sv
--- eco_a/rtl/red_energy.sv	2026-12-28 09:49:12.067068280 +0000
+++ eco_b/rtl/red_energy.sv	2026-12-28 09:49:12.223631140 +0000
@@ -26,6 +26,7 @@
   output logic [15:0]            res_number,
   output logic [7:0]             res_status,
   output logic                   res_flag,
+  output logic [1:0]             res_flag_n,
   output logic [4:0]             res_bin,
   output logic [ENERGY_BITS-1:0] res_energy,
   output logic [31:0]            res_efp
@@ -105,7 +106,16 @@
 
   logic [ENERGY_BITS-1:0] worst_q;
   logic [4:0] worst_bin_q;
+
+  // The verdict is the flag and two complement copies, each in a register of its own. The copies take their compare
+  // from a second comparator, so that one wrong register or gate gives an invalid code and never a clean one.
   logic flag_q;
+  logic flag_n1_q;
+  logic flag_n2_q;
+  logic flag_start;
+  logic flag_above;
+  logic copy_start;
+  logic copy_above;
 
   logic power_out;
   logic bin_out;
@@ -288,14 +298,52 @@
     end
   end
 
-  // worst bin, lowest index on a tie, and the threshold flag
+  // worst bin, lowest index on a tie
   always_ff @(posedge clk) begin
     if (bin_out) begin
       if (tag_bin_q[DEPTH-1] == '0 || sum_q > worst_q) begin
         worst_q <= sum_q;
         worst_bin_q <= tag_bin_q[DEPTH-1];
       end
-      flag_q <= (tag_bin_q[DEPTH-1] != '0 && flag_q) || (ENERGY_BITS+2)'(sum_q) > threshold;
+    end
+  end
+
+  // threshold verdict
+  // Cleared by the state code when the pass starts and only set after that, so that a bin tag upset can add a
+  // compare but never clear the verdict.
+  red_energy_compare u_flag_compare (
+    .state(state_q),
+    .tag_valid(tag_valid_q[DEPTH-1]),
+    .tag_power(tag_power_q[DEPTH-1]),
+    .energy(sum_q),
+    .threshold(threshold),
+    .start(flag_start),
+    .above(flag_above)
+  );
+
+  red_energy_compare u_copy_compare (
+    .state(state_q),
+    .tag_valid(tag_valid_q[DEPTH-1]),
+    .tag_power(tag_power_q[DEPTH-1]),
+    .energy(sum_q),
+    .threshold(threshold),
+    .start(copy_start),
+    .above(copy_above)
+  );
+
+  always_ff @(posedge clk) begin
+    if (flag_start) begin
+      flag_q <= 1'b0;
+    end else if (flag_above) begin
+      flag_q <= 1'b1;
+    end
+
+    if (copy_start) begin
+      flag_n1_q <= 1'b1;
+      flag_n2_q <= 1'b1;
+    end else if (copy_above) begin
+      flag_n1_q <= 1'b0;
+      flag_n2_q <= 1'b0;
     end
   end
 
@@ -305,6 +353,7 @@
   assign res_number = flush_valid ? flush_number : number_q;
   assign res_status = flush_valid ? flush_status : status_q;
   assign res_flag = forced || flag_q;
+  assign res_flag_n = forced ? 2'b00 : {flag_n1_q, flag_n2_q};
   assign res_bin = forced ? '0 : worst_bin_q;
   assign res_energy = forced ? '0 : worst_q;
   assign res_efp = forced ? '0 : efp_q;
diff -ruN eco_a/rtl/red_energy_compare.sv eco_b/rtl/red_energy_compare.sv
--- eco_a/rtl/red_energy_compare.sv	1970-01-01 00:00:00.000000000 +0000
+++ eco_b/rtl/red_energy_compare.sv	2026-12-28 09:49:12.233609523 +0000
@@ -0,0 +1,20 @@
+// One per copy of the verdict, each with its own state decode and comparator. The hierarchy is kept so that
+// synthesis cannot merge the two.
+(* keep_hierarchy *)
+module red_energy_compare
+  import red_pkg::*;
+(
+  input  logic [5:0]             state,
+  input  logic                   tag_valid,
+  input  logic                   tag_power,
+  input  logic [ENERGY_BITS-1:0] energy,
+  input  logic [ENERGY_BITS+1:0] threshold,
+  output logic                   start,
+  output logic                   above
+);
+
+  assign start = state == ENERGY_POWER;
+  assign above = tag_valid && !tag_power && (state == ENERGY_READ || state == ENERGY_DRAIN)
+                 && (ENERGY_BITS+2)'(energy) > threshold;
+
+endmodule
diff -ruN eco_a/rtl/red_result_port.sv eco_b/rtl/red_result_port.sv
--- eco_a/rtl/red_result_port.sv	2026-12-28 09:49:12.067393285 +0000
+++ eco_b/rtl/red_result_port.sv	2026-12-28 09:49:12.223829085 +0000
@@ -7,6 +7,7 @@
   input  logic [15:0] res_number,
   input  logic [7:0]  res_status,
   input  logic        res_flag,
+  input  logic [1:0]  res_flag_n,
   input  logic [4:0]  res_bin,
   input  logic [43:0] res_energy,
   input  logic [31:0] res_efp,
@@ -47,7 +48,7 @@
   // words leave from the bottom of a shift register
   always_ff @(posedge clk) begin
     if (load) begin
-      data_q <= {res_number, res_status, res_flag, 2'b00, res_bin};
+      data_q <= {res_number, res_status, res_flag, res_flag_n, res_bin};
       rest_q <= {res_efp, res_energy[31:0], 20'd0, res_energy[43:32]};
     end else if (advance) begin
       data_q <= rest_q[31:0];
diff -ruN eco_a/rtl/sagebrush_red.sv eco_b/rtl/sagebrush_red.sv
--- eco_a/rtl/sagebrush_red.sv	2026-12-28 09:49:12.067896945 +0000
+++ eco_b/rtl/sagebrush_red.sv	2026-12-28 09:49:12.223935484 +0000
@@ -101,6 +101,7 @@
   logic [15:0] res_number;
   logic [7:0]  res_status;
   logic        res_flag;
+  logic [1:0]  res_flag_n;
   logic [4:0]  res_bin;
   logic [43:0] res_energy;
   logic [31:0] res_efp;
@@ -434,6 +435,7 @@
     .res_number(res_number),
     .res_status(res_status),
     .res_flag(res_flag),
+    .res_flag_n(res_flag_n),
     .res_bin(res_bin),
     .res_energy(res_energy),
     .res_efp(res_efp)
@@ -448,6 +450,7 @@
     .res_number(res_number),
     .res_status(res_status),
     .res_flag(res_flag),
+    .res_flag_n(res_flag_n),
     .res_bin(res_bin),
     .res_energy(res_energy),
     .res_efp(res_efp),
