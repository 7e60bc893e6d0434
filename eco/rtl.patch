diff -ru a/rtl/xc/orewa_protect.sv b/rtl/xc/orewa_protect.sv
--- a/rtl/xc/orewa_protect.sv
+++ b/rtl/xc/orewa_protect.sv
@@ -4,7 +4,9 @@
 // partitions present slot 0, and copied again for the egress sweep that
 // belongs to the same boundary. For every slot each direction reads its own
 // OVERRIDE entry as the slot is processed and picks the lowest working port
-// that is enabled there and has failed, unless port 3 has failed too.
+// that is enabled there and has failed or is forced, unless a lockout is in
+// force or port 3 has failed. The commands are sampled with the failed-port
+// set and copied for the egress sweep with it.
 module orewa_protect
   import orewa_pkg::*;
 (
@@ -16,9 +18,13 @@
   input  logic                   override_write,
   input  logic [SLOT_BITS-1:0]   override_index,
   input  logic [NUM_WORKING-1:0] override_wdata,
+  input  logic                   lockout,
+  input  logic [NUM_WORKING-1:0] force_switch,
   output logic [NUM_WORKING-1:0] override_rdata,
   output logic [3:0]             port_fail,
   output logic [3:0]             failed_set,
+  output logic [NUM_WORKING-1:0] protect_active,
+  output logic                   lockout_active,
   output logic [NUM_WORKING-1:0] ingress_protect,
   output logic [NUM_WORKING-1:0] egress_protect
 );
@@ -53,6 +59,34 @@
   assign port_fail = port_fail_q;
   assign failed_set = failed_q;
 
+  // Commands, sampled with the failed-port sets
+  logic                   lockout_q;
+  logic [NUM_WORKING-1:0] force_q;
+  logic                   egress_lockout_q;
+  logic [NUM_WORKING-1:0] egress_force_q;
+
+  always_ff @(posedge clk_div2) begin
+    if (!rst_q) begin
+      lockout_q <= 1'b0;
+      force_q <= '0;
+      egress_lockout_q <= 1'b0;
+      egress_force_q <= '0;
+    end else begin
+      if (ingress_slot == '0) begin
+        lockout_q <= lockout;
+        force_q <= force_switch;
+      end
+      if (egress_slot == '0) begin
+        egress_lockout_q <= lockout_q;
+        egress_force_q <= force_q;
+      end
+    end
+  end
+
+  assign lockout_active = lockout_q;
+  assign protect_active = (failed_q[NUM_WORKING-1:0] | force_q)
+                        & {NUM_WORKING{~(failed_q[PROTECT_PORT] | lockout_q)}};
+
   // OVERRIDE table
   logic [NUM_WORKING-1:0] table_q [NUM_SLOTS];
 
@@ -82,22 +116,24 @@
     end
   end
 
-  // Lowest enabled working port that has failed
+  // Lowest enabled working port that has failed or is forced
   function automatic logic [NUM_WORKING-1:0] choose(
     input logic [NUM_WORKING-1:0] entry,
-    input logic [3:0]             failed
+    input logic [3:0]             failed,
+    input logic [NUM_WORKING-1:0] forced,
+    input logic                   locked
   );
     logic [NUM_WORKING-1:0] candidates;
     logic [NUM_WORKING-1:0] chosen;
-    candidates = entry & failed[NUM_WORKING-1:0];
+    candidates = entry & (failed[NUM_WORKING-1:0] | forced);
     chosen = '0;
-    if (!failed[PROTECT_PORT]) begin
+    if (!failed[PROTECT_PORT] && !locked) begin
       chosen = candidates & (~candidates + 1'b1);
     end
     return chosen;
   endfunction
 
-  assign ingress_protect = choose(ingress_entry_q, failed_q);
-  assign egress_protect = choose(egress_entry_q, egress_failed_q);
+  assign ingress_protect = choose(ingress_entry_q, failed_q, force_q, lockout_q);
+  assign egress_protect = choose(egress_entry_q, egress_failed_q, egress_force_q, egress_lockout_q);
 
 endmodule
diff -ru a/rtl/xc/orewa_switch.sv b/rtl/xc/orewa_switch.sv
--- a/rtl/xc/orewa_switch.sv
+++ b/rtl/xc/orewa_switch.sv
@@ -71,6 +71,10 @@
   logic [3:0]             failed_set;
   logic [NUM_WORKING-1:0] ingress_protect;
   logic [NUM_WORKING-1:0] egress_protect;
+  logic                   lockout;
+  logic [NUM_WORKING-1:0] force_switch;
+  logic [NUM_WORKING-1:0] protect_active;
+  logic                   lockout_active;
 
   orewa_protect u_protect (
     .clk_div2(clk_div2),
@@ -82,8 +86,12 @@
     .override_index(override_index),
     .override_wdata(override_wdata),
     .override_rdata(override_rdata),
+    .lockout(lockout),
+    .force_switch(force_switch),
     .port_fail(port_fail),
     .failed_set(failed_set),
+    .protect_active(protect_active),
+    .lockout_active(lockout_active),
     .ingress_protect(ingress_protect),
     .egress_protect(egress_protect)
   );
@@ -182,6 +190,10 @@
     .commit_request(commit_request),
     .port_fail(port_fail),
     .failed_set(failed_set),
+    .lockout(lockout),
+    .force_switch(force_switch),
+    .protect_active(protect_active),
+    .lockout_active(lockout_active),
     .override_write(override_write),
     .override_index(override_index),
     .override_wdata(override_wdata),
diff -ru a/rtl/xc/orewa_switch_regs.sv b/rtl/xc/orewa_switch_regs.sv
--- a/rtl/xc/orewa_switch_regs.sv
+++ b/rtl/xc/orewa_switch_regs.sv
@@ -1,5 +1,5 @@
-// Register bus decode for COMMIT, COMMIT_COUNT, PROTECT_STATUS, OVERRIDE and
-// the shadow map window
+// Register bus decode for COMMIT, COMMIT_COUNT, PROTECT_STATUS, PROTECT_CMD,
+// PROTECT_ACTIVE, OVERRIDE and the shadow map window
 //
 // A request that must wait is simply not answered: COMMIT writes while the
 // fill runs or a commit owns the shadow bank, map accesses while the fill
@@ -24,6 +24,10 @@
   output logic                     commit_request,
   input  logic [3:0]               port_fail,
   input  logic [3:0]               failed_set,
+  output logic                     lockout,
+  output logic [NUM_WORKING-1:0]   force_switch,
+  input  logic [NUM_WORKING-1:0]   protect_active,
+  input  logic                     lockout_active,
   output logic                     override_write,
   output logic [SLOT_BITS-1:0]     override_index,
   output logic [NUM_WORKING-1:0]   override_wdata,
@@ -42,6 +46,8 @@
   localparam logic [REG_ADDR_BITS-1:0] ADDR_COMMIT = 14'h004;
   localparam logic [REG_ADDR_BITS-1:0] ADDR_COMMIT_COUNT = 14'h005;
   localparam logic [REG_ADDR_BITS-1:0] ADDR_PROTECT_STATUS = 14'h008;
+  localparam logic [REG_ADDR_BITS-1:0] ADDR_PROTECT_CMD = 14'h00A;
+  localparam logic [REG_ADDR_BITS-1:0] ADDR_PROTECT_ACTIVE = 14'h00B;
   localparam logic [6:0] OVERRIDE_BASE = 7'h02;
   localparam logic [5:0] MAP_BASE = 6'h04;
 
@@ -55,6 +61,8 @@
   logic hit_commit;
   logic hit_count;
   logic hit_status;
+  logic hit_command;
+  logic hit_active;
   logic hit_override;
   logic hit_map;
   logic bad_address;
@@ -62,9 +70,12 @@
   assign hit_commit = reg_addr == ADDR_COMMIT;
   assign hit_count = reg_addr == ADDR_COMMIT_COUNT;
   assign hit_status = reg_addr == ADDR_PROTECT_STATUS;
+  assign hit_command = reg_addr == ADDR_PROTECT_CMD;
+  assign hit_active = reg_addr == ADDR_PROTECT_ACTIVE;
   assign hit_override = reg_addr[13:7] == OVERRIDE_BASE && reg_addr[6:0] < 7'(NUM_SLOTS);
   assign hit_map = reg_addr[13:8] == MAP_BASE && reg_addr[7:1] < 7'(NUM_SLOTS);
-  assign bad_address = ~(hit_commit | hit_count | hit_status | hit_override | hit_map);
+  assign bad_address = ~(hit_commit | hit_count | hit_status | hit_command | hit_active
+                         | hit_override | hit_map);
 
   // Acceptance
   logic busy;
@@ -89,6 +100,17 @@
   assign map_row = reg_addr[7:1];
   assign map_wdata = reg_wdata;
 
+  // Protection commands
+  always_ff @(posedge clk_div2) begin
+    if (!rst_q) begin
+      lockout <= 1'b0;
+      force_switch <= '0;
+    end else if (answer_now & hit_command & reg_write) begin
+      lockout <= reg_wdata[0];
+      force_switch <= reg_wdata[6:4];
+    end
+  end
+
   // Read data of the registers answered at once
   logic [31:0] local_rdata;
 
@@ -105,6 +127,14 @@
         local_rdata[11:8] = port_fail;
         local_rdata[3:0] = failed_set;
       end
+      if (hit_command) begin
+        local_rdata[6:4] = force_switch;
+        local_rdata[0] = lockout;
+      end
+      if (hit_active) begin
+        local_rdata[4] = lockout_active;
+        local_rdata[NUM_WORKING-1:0] = protect_active;
+      end
       if (hit_override) begin
         local_rdata[NUM_WORKING-1:0] = override_rdata;
       end
