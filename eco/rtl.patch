--- a/fdr_ahb_regs.sv
+++ b/fdr_ahb_regs.sv
@@ -38,7 +38,8 @@
   // STATUS
   input  logic        status_core_reset,
   input  logic        status_core_idle,
-  input  logic        status_busy
+  input  logic        status_busy,
+  input  logic        status_saturated
 );
 
   localparam logic [1:0] OP_TABLE_WRITE  = 2'd1;
@@ -225,6 +226,11 @@
     if (core_ok && core_read) begin
       ahb_hrdata = access_rdata;
     end
+
+    // STATUS bits 4 and 3 join after the read mux, as the spare gates wire them
+    if (read_status) begin
+      ahb_hrdata[4:3] = ahb_hrdata[4:3] | {1'b1, status_saturated};
+    end
   end
 
 endmodule
--- a/fdr_cdc.sv
+++ b/fdr_cdc.sv
@@ -18,12 +18,14 @@
   output logic        status_core_reset,
   output logic        status_core_idle,
   output logic        status_busy,
+  output logic        status_saturated,
 
   // CORE
   input  logic        clk,
   input  logic        core_in_reset,    // core flops, synchronized here
   input  logic        core_idle_flag,
   input  logic        core_restart,
+  input  logic        core_saturated,
   output logic        command_request,
   output logic [1:0]  command_op,       // command registers, hclk domain, stable while command_request
   output logic        command_enable,
@@ -65,6 +67,12 @@
     .q   ({restart_synced, reset_synced, idle_synced})
   );
 
+  fdr_sync u_saturated_sync (
+    .clk (hclk),
+    .d   (core_saturated),
+    .q   (status_saturated)
+  );
+
   // FABRIC STATE MACHINE
   typedef enum logic [1:0] {
     HOLD,
--- a/fdr_core_ctrl.sv
+++ b/fdr_core_ctrl.sv
@@ -21,6 +21,7 @@
   output logic                core_in_reset,
   output logic                core_idle_flag,
   output logic                restart,
+  output logic                counters_saturated,
 
   // CONFIGURATION
   output logic                enable,
@@ -79,8 +80,11 @@
   // Each counter is four 8-bit parts, so that no carry runs through more than
   // eight bits in one cycle. A part counts with the increment when every part
   // below it is all ones, which registered flags tell one increment ahead.
+  // A counter stops at all ones. Its saturated flag sets on the step from
+  // 0xFFFF_FFFE, so that the increment is gated straight from a register.
   logic [3:0]  counter_increment;
   logic [31:0] counter_value [4];           // slips inserted, slips deleted, overflow beats, framing errors
+  logic [3:0]  counter_saturated;
 
   assign counter_increment = {inc_framing, inc_overflow, inc_slip_deleted, inc_slip_inserted};
 
@@ -88,11 +92,14 @@
     logic [7:0] part [4];
     logic [2:0] part_full;                  // part is all ones
     logic [3:0] part_count;
+    logic       saturated;                  // counter is all ones
+    logic       last_step;                  // count steps from 0xFFFF_FFFE
 
-    assign part_count[0] = counter_increment[counter];
-    assign part_count[1] = counter_increment[counter] && part_full[0];
-    assign part_count[2] = counter_increment[counter] && (&part_full[1:0]);
-    assign part_count[3] = counter_increment[counter] && (&part_full[2:0]);
+    assign part_count[0] = counter_increment[counter] && !saturated;
+    assign part_count[1] = counter_increment[counter] && !saturated && part_full[0];
+    assign part_count[2] = counter_increment[counter] && !saturated && (&part_full[1:0]);
+    assign part_count[3] = counter_increment[counter] && !saturated && (&part_full[2:0]);
+    assign last_step = part_count[0] && (part[0] == 8'hfe) && (&part_full[2:1]) && (part[3] == 8'hff);
 
     always_ff @(posedge clk) begin
       for (int slot = 0; slot < 4; slot++) begin
@@ -107,9 +114,11 @@
         else if (part_count[slot])
           part_full[slot] <= part[slot] == 8'hfe;
       end
+      saturated <= core_rst_n && (saturated || last_step);
     end
 
     assign counter_value[counter] = {part[3], part[2], part[1], part[0]};
+    assign counter_saturated[counter] = saturated;
   end
 
   // STATE MACHINE
@@ -237,4 +246,9 @@
     core_idle_flag <= !enable && core_idle;
   end
 
+  // No reset, so it falls one edge after a core reset clears the counters
+  always_ff @(posedge clk) begin
+    counters_saturated <= |counter_saturated;
+  end
+
 endmodule
--- a/mukdahan_fdr.sv
+++ b/mukdahan_fdr.sv
@@ -90,9 +90,11 @@
   logic                status_core_reset;
   logic                status_core_idle;
   logic                status_busy;
+  logic                status_saturated;
   logic                core_in_reset;
   logic                core_idle_flag;
   logic                core_restart;
+  logic                counters_saturated;
   logic                command_request;
   logic [1:0]          command_op;
   logic                command_enable;
@@ -148,7 +150,8 @@
     .access_rdata      (access_rdata),
     .status_core_reset (status_core_reset),
     .status_core_idle  (status_core_idle),
-    .status_busy       (status_busy)
+    .status_busy       (status_busy),
+    .status_saturated  (status_saturated)
   );
 
   fdr_cdc u_cdc (
@@ -169,10 +172,12 @@
     .status_core_reset (status_core_reset),
     .status_core_idle  (status_core_idle),
     .status_busy       (status_busy),
+    .status_saturated  (status_saturated),
     .clk               (clk),
     .core_in_reset     (core_in_reset),
     .core_idle_flag    (core_idle_flag),
     .core_restart      (core_restart),
+    .core_saturated    (counters_saturated),
     .command_request   (command_request),
     .command_op        (command_op),
     .command_enable    (command_enable),
@@ -203,6 +208,7 @@
     .core_in_reset     (core_in_reset),
     .core_idle_flag    (core_idle_flag),
     .restart           (core_restart),
+    .counters_saturated (counters_saturated),
     .enable            (enable),
     .drift             (drift),
     .core_idle         (core_idle),
