diff -ru a/tb/orewa_ref_model.sv b/tb/orewa_ref_model.sv
--- a/tb/orewa_ref_model.sv
+++ b/tb/orewa_ref_model.sv
@@ -132,17 +132,37 @@
     endfunction
   endclass
 
+  // Protection commands, as PROTECT_CMD holds them
+  localparam int LOCKOUT_BIT = 0;
+  localparam int FORCE_LSB = 4;
+  localparam logic [31:0] COMMAND_BITS = 32'h0000_0071;
+
   // Protection: the working port that port 3 protects in slot n, or -1.
-  // The lowest-numbered failed working port with its bit set wins, and a
-  // failed port 3 protects nothing.
-  function automatic int protected_port(logic [2:0] enables, logic [3:0] failed);
+  // A lockout protects nothing, and neither does a failed port 3. Otherwise
+  // the lowest-numbered working port with its bit set that has failed or is
+  // forced wins.
+  function automatic int protected_port(logic [2:0] enables, logic [3:0] failed, logic [6:0] command = '0);
+    if (command[LOCKOUT_BIT]) return -1;
     if (failed[PROTECT_PORT]) return -1;
     for (int w = 0; w < NUM_WORKING; w++) begin
-      if (enables[w] && failed[w]) return w;
+      if (enables[w] && (failed[w] || command[FORCE_LSB + w])) return w;
     end
     return -1;
   endfunction
 
+  // PROTECT_ACTIVE after a boundary that sampled this failed-port set and
+  // command: every failed or forced working port unless protection is held
+  // back, and the lockout
+  function automatic logic [31:0] protect_active(logic [3:0] failed, logic [6:0] command);
+    logic [31:0] active;
+    active = '0;
+    if (!command[LOCKOUT_BIT] && !failed[PROTECT_PORT]) begin
+      active[NUM_WORKING-1:0] = failed[NUM_WORKING-1:0] | command[FORCE_LSB +: NUM_WORKING];
+    end
+    active[4] = command[LOCKOUT_BIT];
+    return active;
+  endfunction
+
   // The middle slot that writes E_q slot s: several rows may write one
   // egress slot in a slot cycle, and the last write, from the row with the
   // highest middle slot, is the one read out.
@@ -157,11 +177,14 @@
   // What egress port q must show in slot s. ingress_failed is the failed-port
   // set that the ingress selector used for the words, egress_failed the set
   // that the egress bridge uses for this sweep, source_failed the ports whose
-  // words carry the source-failed bit.
+  // words carry the source-failed bit. The two commands are the PROTECT_CMD
+  // values sampled with each set.
   function automatic egress_expect_t expect_egress(orewa_config cfg, int q, int s,
                                                    logic [3:0] ingress_failed,
                                                    logic [3:0] egress_failed,
-                                                   logic [3:0] source_failed);
+                                                   logic [3:0] source_failed,
+                                                   logic [6:0] ingress_command = '0,
+                                                   logic [6:0] egress_command = '0);
     egress_expect_t result;
     int tsi;
     int row;
@@ -177,7 +200,7 @@
     // egress bridge
     tsi = q;
     if (q == PROTECT_PORT) begin
-      guarded = protected_port(cfg.override[s], egress_failed);
+      guarded = protected_port(cfg.override[s], egress_failed, egress_command);
       if (guarded >= 0) tsi = guarded;
     end
 
@@ -196,7 +219,7 @@
     end
 
     // ingress selector
-    guarded = protected_port(cfg.override[n], ingress_failed);
+    guarded = protected_port(cfg.override[n], ingress_failed, ingress_command);
     result.port = p;
     flagged = source_failed[p];
     if (guarded >= 0 && p == guarded) begin
diff -ru a/tb/orewa_tb.sv b/tb/orewa_tb.sv
--- a/tb/orewa_tb.sv
+++ b/tb/orewa_tb.sv
@@ -11,12 +11,14 @@
   //   MFRAME_SLOT0_DELAY  clk_sys edges from the edge that samples mframe_pulse to chip slot 0, by divider count
   //   BOUNDARY_DELAY      div2 cycles from chip slot 0 to the slot-cycle boundary B (slot 0 on ing_*)
   //   COMMIT_LEAD         div2 cycles from the COMMIT handshake at the pins to the earliest boundary it can use
+  //   COMMAND_LEAD        div2 cycles from the PROTECT_CMD handshake to the earliest boundary that samples it
   //   TX_SWEEP_LAG        div2 cycles from B to tx_pair 0 of the egress sweep that belongs to B
   //   TSI_DELAY           div2 cycles from an ingress slot cycle to the egress sweep that carries it
   localparam int ALIGN_EDGE_DELAY = 4;
   localparam int MFRAME_SLOT0_DELAY [4] = '{4, 3, 2, 5};
   localparam int BOUNDARY_DELAY = 8;
   localparam int COMMIT_LEAD = 4;
+  localparam int COMMAND_LEAD = 3;
   localparam int TX_SWEEP_LAG = 10;
   localparam int TSI_DELAY = 160;
   localparam int PROTECT_DEADLINE = 8;
@@ -592,6 +594,8 @@
   localparam logic [15:0] ADDR_COMMIT = 16'h0010;
   localparam logic [15:0] ADDR_COMMIT_COUNT = 16'h0014;
   localparam logic [15:0] ADDR_PROTECT_STATUS = 16'h0020;
+  localparam logic [15:0] ADDR_PROTECT_CMD = 16'h0028;
+  localparam logic [15:0] ADDR_PROTECT_ACTIVE = 16'h002C;
 
   function automatic logic [15:0] port_reg(int p, int i);
     return 16'(16'h0100 + 16'h40 * p + 4 * i);
@@ -611,11 +615,14 @@
   orewa_config applied;
   logic [3:0] bridge_set = '0;
   logic [3:0] ingress_set = '0;
+  logic [6:0] bridge_command = '0;
+  logic [6:0] ingress_command = '0;
 
   class bench_event;
     int kind;                  // 0 commit, 1 egress bridge, 2 ingress selector
     orewa_config cfg;
     logic [3:0] failed;
+    logic [6:0] command = '0;
     real earliest;
     real latest;
     longint expected_cycle = -1;
@@ -655,6 +662,7 @@
     pending[2].delete();
   endfunction
   logic [3:0] failed_queued = '0;
+  logic [6:0] command_queued = '0;
   bit protect_visible = 0;
 
   task automatic write_row(int t);
@@ -761,6 +769,7 @@
       item = new();
       item.kind = kind;
       item.failed = failed_queued;
+      item.command = command_queued;
       item.earliest = start;
       item.latest = start + (kind == 1 ? 3.0 : 4.0) * slot_cycle_ns();
       item.must_show = protect_visible;
@@ -781,6 +790,7 @@
       item = new();
       item.kind = kind;
       item.failed = failed_queued;
+      item.command = command_queued;
       item.earliest = stop + hold;
       item.latest = stop + hold + (kind == 1 ? 3.0 : 4.0) * slot_cycle_ns();
       item.must_show = protect_visible;
@@ -1079,6 +1089,8 @@
     orewa_config cfg;
     logic [3:0] bridge;
     logic [3:0] ingress;
+    logic [6:0] bridge_cmd;
+    logic [6:0] ingress_cmd;
     egress_expect_t expect_item;
     egress_expect_t chosen [4][80];
     real now;
@@ -1111,11 +1123,11 @@
         choice[2] = c / ((counts[0] + 1) * (counts[1] + 1));
         if (choice[0] + choice[1] + choice[2] != total) continue;
         if (!forced_ok(choice, now)) continue;
-        state_for(choice, cfg, bridge, ingress);
+        state_for(choice, cfg, bridge, ingress, bridge_cmd, ingress_cmd);
         mismatches = 0;
         for (int q = 0; q < NUM_PORTS; q++) begin
           for (int s = 0; s < NUM_SLOTS; s++) begin
-            expect_item = expect_egress(cfg, q, s, ingress, bridge, failed_strict);
+            expect_item = expect_egress(cfg, q, s, ingress, bridge, failed_strict, ingress_cmd, bridge_cmd);
             if (!fits(expect_item, q, s)) mismatches++;
           end
         end
@@ -1127,7 +1139,7 @@
     end
 
     // take the chosen state
-    state_for(best, cfg, bridge, ingress);
+    state_for(best, cfg, bridge, ingress, bridge_cmd, ingress_cmd);
     for (int kind = 0; kind < 3; kind++) begin
       for (int i = 0; i < best[kind]; i++) begin
         bench_event item;
@@ -1149,6 +1161,8 @@
     applied = cfg;
     bridge_set = bridge;
     ingress_set = ingress;
+    bridge_command = bridge_cmd;
+    ingress_command = ingress_cmd;
 
     if (measure_left > 0) begin
       measured_ns += $realtime - cycle_time;
@@ -1156,7 +1170,7 @@
     end
     for (int q = 0; q < NUM_PORTS; q++) begin
       for (int s = 0; s < NUM_SLOTS; s++) begin
-        chosen[q][s] = expect_egress(cfg, q, s, ingress, bridge, failed_strict);
+        chosen[q][s] = expect_egress(cfg, q, s, ingress, bridge, failed_strict, ingress_cmd, bridge_cmd);
         if (!fits(chosen[q][s], q, s) || obs_kind[q][s] == OBS_BAD) begin
           fail($sformatf("tx cycle at div2 %0d: port %0d slot %0d shows %s, expected %s",
                          cycle_div2, q, s, describe(q, s), describe_expect(chosen[q][s])));
@@ -1179,13 +1193,22 @@
   endfunction
 
   function automatic void state_for(int choice [3], output orewa_config cfg,
-                                    output logic [3:0] bridge, output logic [3:0] ingress);
+                                    output logic [3:0] bridge, output logic [3:0] ingress,
+                                    output logic [6:0] bridge_cmd, output logic [6:0] ingress_cmd);
     cfg = applied;
     bridge = bridge_set;
     ingress = ingress_set;
+    bridge_cmd = bridge_command;
+    ingress_cmd = ingress_command;
     if (choice[0] > 0) cfg = pending[0][choice[0] - 1].cfg;
-    if (choice[1] > 0) bridge = pending[1][choice[1] - 1].failed;
-    if (choice[2] > 0) ingress = pending[2][choice[2] - 1].failed;
+    if (choice[1] > 0) begin
+      bridge = pending[1][choice[1] - 1].failed;
+      bridge_cmd = pending[1][choice[1] - 1].command;
+    end
+    if (choice[2] > 0) begin
+      ingress = pending[2][choice[2] - 1].failed;
+      ingress_cmd = pending[2][choice[2] - 1].command;
+    end
   endfunction
 
   // A word sent with rx_fail or while the port was not framed never leaves
@@ -1498,6 +1521,9 @@
     clear_events();
     bridge_set = '0;
     ingress_set = '0;
+    bridge_command = '0;
+    ingress_command = '0;
+    command_queued = '0;
     reset_trackers();
 
     // a map read waits for the fill and then returns the no-connection row
@@ -1541,7 +1567,10 @@
     clear_events();
     bridge_set = '0;
     ingress_set = '0;
+    bridge_command = '0;
+    ingress_command = '0;
     failed_queued = '0;
+    command_queued = '0;
     reset_trackers();
     monitor_on = 1;
     check_on = 1;
@@ -2606,6 +2635,610 @@
     read_expect(ADDR_COMMIT, 32'h0, 32'h7);
   endtask
 
+  // Protection commands
+
+  // First slot-cycle boundary at or after div2 cycle `cycle`
+  function automatic longint next_boundary(longint cycle);
+    longint boundary;
+    if (boundary_div2.size() == 0) return -1;
+    boundary = boundary_div2[$];
+    while (boundary - 80 >= cycle) boundary -= 80;
+    while (boundary < cycle) boundary += 80;
+    return boundary;
+  endfunction
+
+  // Both directions of a command whose write handshook at div2 edge
+  // `handshake`, each expected exactly at the boundary that samples it
+  function automatic void queue_command(logic [6:0] command, real issued, longint handshake, string name,
+                                        bit must_show);
+    bench_event item;
+    longint boundary;
+    boundary = next_boundary(handshake + COMMAND_LEAD);
+    command_queued = command;
+    for (int kind = 1; kind <= 2; kind++) begin
+      item = new();
+      item.kind = kind;
+      item.failed = failed_queued;
+      item.command = command_queued;
+      item.earliest = issued;
+      item.latest = $realtime + (kind == 1 ? 3.0 : 4.0) * slot_cycle_ns();
+      item.must_show = must_show;
+      item.name = $sformatf("%s, %s", kind == 1 ? "egress" : "ingress", name);
+      item.expected_cycle = boundary + TX_SWEEP_LAG + (kind == 2 ? TSI_DELAY : 0);
+      push_event(kind, item);
+    end
+    note($sformatf("PROTECT_CMD 0x%02h (%s): handshake at div2 cycle %0d, sampled at boundary %0d", command, name,
+                   handshake, boundary));
+  endfunction
+
+  task automatic write_command(logic [31:0] value, string name, bit must_show = 1,
+                               logic [15:0] addr = ADDR_PROTECT_CMD);
+    logic [1:0] resp;
+    real issued;
+    issued = $realtime;
+    axi_write(addr, value, resp);
+    if (resp !== 2'b00) fail($sformatf("PROTECT_CMD write (%s): response %b", name, resp));
+    queue_command(7'(value & COMMAND_BITS), issued, write_accept_div2, name, must_show);
+  endtask
+
+  // The same with the handshake at a chosen div2 edge
+  task automatic write_command_at(logic [31:0] value, longint handshake, string name, bit must_show = 1);
+    while (div2_count < handshake - 2) div2_edge();
+    write_command(value, name, must_show);
+    if (write_accept_div2 != handshake) begin
+      fail($sformatf("PROTECT_CMD handshake at div2 cycle %0d, aimed at %0d", write_accept_div2, handshake));
+    end
+  endtask
+
+  // PROTECT_ACTIVE read well inside a slot cycle, so that no boundary falls
+  // into the read. The expected value must also be the model's.
+  task automatic active_expect(logic [31:0] expected);
+    logic [31:0] modelled;
+    modelled = protect_active(failed_queued, command_queued);
+    if (modelled !== expected) begin
+      fail($sformatf("bench: PROTECT_ACTIVE 0x%08h expected, the model gives 0x%08h", expected, modelled));
+    end
+    while (((div2_count - boundary_div2[$]) % 80 + 80) % 80 < 10 ||
+           ((div2_count - boundary_div2[$]) % 80 + 80) % 80 > 60) begin
+      div2_edge();
+    end
+    read_expect(ADDR_PROTECT_ACTIVE, expected);
+  endtask
+
+  // PROTECT_ACTIVE polled across boundary B. A read whose valid rises at
+  // B + 1 or later must show the new decision and one that rises 7 or more
+  // cycles before B the old one. The reads in between may show either.
+  task automatic active_across(logic [31:0] old_value, logic [31:0] new_value, longint boundary);
+    logic [31:0] data;
+    longint start;
+    int reads;
+    reads = 0;
+    do begin
+      start = div2_count;
+      read_ok(ADDR_PROTECT_ACTIVE, data);
+      reads++;
+      if (start + 7 <= boundary && data !== old_value) begin
+        fail($sformatf("PROTECT_ACTIVE 0x%08h in a read from div2 cycle %0d, before boundary %0d", data, start, boundary));
+      end else if (start > boundary && data !== new_value) begin
+        fail($sformatf("PROTECT_ACTIVE 0x%08h in a read from div2 cycle %0d, after boundary %0d", data, start, boundary));
+      end else if (data !== old_value && data !== new_value) begin
+        fail($sformatf("PROTECT_ACTIVE 0x%08h at boundary %0d", data, boundary));
+      end
+    end while (start <= boundary && reads < 40);
+  endtask
+
+  // Every ingress slot is read once and every egress slot written once.
+  // E_q slot t + 11q + 3 takes I_(q+1) slot t + 7(q+1), so a bridged word,
+  // a protected word and a pre-empted one each show on another port.
+  task automatic program_rotated_map();
+    for (int t = 0; t < NUM_SLOTS; t++) begin
+      for (int q = 0; q < NUM_PORTS; q++) begin
+        int p;
+        p = (q + 1) % NUM_PORTS;
+        shadow.connect(t, p, (t + 7 * p) % NUM_SLOTS, q, (t + 11 * q + 3) % NUM_SLOTS);
+      end
+      write_row(t);
+    end
+    for (int q = 0; q < NUM_PORTS; q++) begin
+      shadow.mask[q] = '1;
+      write_mask(q);
+    end
+  endtask
+
+  // Override entries of the command runs: one port at slots 10 and 11
+  // (port 0), 30 and 31 (port 1), 50 and 51 (port 2), and shared entries at
+  // 70 (ports 0 and 1), 71 (1 and 2), 72 (all three) and 73 (0 and 2)
+  task automatic program_command_overrides();
+    write_override(10, 3'b001);
+    write_override(11, 3'b001);
+    write_override(30, 3'b010);
+    write_override(31, 3'b010);
+    write_override(50, 3'b100);
+    write_override(51, 3'b100);
+    write_override(70, 3'b011);
+    write_override(71, 3'b110);
+    write_override(72, 3'b111);
+    write_override(73, 3'b101);
+  endtask
+
+  task automatic command_setup();
+    program_rotated_map();
+    program_command_overrides();
+    request_commit("rotated map");
+    wait_commit_done();
+    settle(3);
+  endtask
+
+  // A forced switch of each working port, on and off, with no failure
+  task automatic test_cmd_force();
+    longint boundary;
+    bring_up();
+    command_setup();
+    read_expect(ADDR_PROTECT_CMD, 32'h0);
+    active_expect(32'h0);
+    for (int w = 0; w < NUM_WORKING; w++) begin
+      // on, 60 cycles ahead of its boundary
+      boundary = next_boundary(div2_count + 70);
+      write_command_at(32'h10 << w, boundary - 60, $sformatf("port %0d forced", w));
+      read_expect(ADDR_PROTECT_CMD, 32'h10 << w);
+      active_across(32'h0, 32'h1 << w, boundary);
+      settle(4);
+      active_expect(32'h1 << w);
+      read_expect(ADDR_PROTECT_STATUS, 32'h0, 32'h0000_0F0F);
+
+      // off
+      boundary = next_boundary(div2_count + 70);
+      write_command_at(32'h0, boundary - 60, $sformatf("port %0d no longer forced", w));
+      read_expect(ADDR_PROTECT_CMD, 32'h0);
+      active_across(32'h1 << w, 32'h0, boundary);
+      settle(4);
+      active_expect(32'h0);
+    end
+
+    // wait-to-restore as software runs it: port 0 fails, is forced, recovers
+    // and stays protected until the force is cleared
+    protect_visible = 1;
+    start_fail(0);
+    settle(4);
+    write_command(32'h10, "port 0 forced while it fails", 0);
+    settle(3);
+    protect_visible = 0;
+    stop_fail(0);
+    settle(5);
+    active_expect(32'h1);
+    read_expect(ADDR_PROTECT_STATUS, 32'h0, 32'h0000_0F0F);
+    write_command(32'h0, "port 0 released after its failure");
+    settle(4);
+    active_expect(32'h0);
+  endtask
+
+  // Lockout against a signal fail and against a force
+  task automatic test_cmd_lockout();
+    bring_up();
+    command_setup();
+    protect_visible = 1;
+
+    // lockout while port 0's signal fail is protected
+    start_fail(0);
+    settle(4);
+    active_expect(32'h1);
+    write_command(32'h1, "lockout while port 0 fails");
+    settle(4);
+    active_expect(32'h10);
+    read_expect(ADDR_PROTECT_STATUS, 32'h0000_0101, 32'h0000_0F0F);
+
+    // a force under the lockout changes nothing
+    write_command(32'h21, "port 1 forced under the lockout", 0);
+    settle(3);
+    active_expect(32'h10);
+
+    // lockout cleared: the failed and the forced port are protected again
+    write_command(32'h20, "lockout cleared, port 1 forced");
+    settle(4);
+    active_expect(32'h3);
+    stop_fail(0);
+    settle(5);
+    active_expect(32'h2);
+
+    // lockout set with a force in place: the lockout wins
+    write_command(32'h21, "lockout with port 1 forced");
+    settle(4);
+    active_expect(32'h10);
+    write_command(32'h0, "commands cleared", 0);
+    settle(4);
+    active_expect(32'h0);
+
+    // lockout and force in one write
+    write_command(32'h71, "lockout with every port forced, one write", 0);
+    settle(3);
+    active_expect(32'h10);
+    write_command(32'h0, "commands cleared again", 0);
+    settle(3);
+    active_expect(32'h0);
+  endtask
+
+  // Commands while port 3 itself fails
+  task automatic test_cmd_port3();
+    bring_up();
+    command_setup();
+
+    // port 3 fails first: a force protects nothing
+    protect_visible = 0;
+    start_fail(3);
+    settle(4);
+    write_command(32'h10, "port 0 forced while port 3 fails", 0);
+    settle(4);
+    read_expect(ADDR_PROTECT_STATUS, 32'h0000_0808, 32'h0000_0F0F);
+    read_expect(ADDR_PROTECT_CMD, 32'h10);
+    active_expect(32'h0);
+
+    // the lockout still shows while port 3 fails
+    write_command(32'h11, "lockout while port 3 fails", 0);
+    settle(3);
+    active_expect(32'h10);
+    write_command(32'h10, "lockout cleared while port 3 fails", 0);
+    settle(3);
+    active_expect(32'h0);
+
+    // port 3 recovers, and the forced port is protected
+    protect_visible = 1;
+    stop_fail(3);
+    settle(5);
+    active_expect(32'h1);
+
+    // port 3 fails under the force: protection stops, then comes back
+    start_fail(3);
+    settle(5);
+    active_expect(32'h0);
+    stop_fail(3);
+    settle(5);
+    active_expect(32'h1);
+    write_command(32'h0, "force cleared");
+    settle(4);
+    active_expect(32'h0);
+  endtask
+
+  // Several candidates on one override entry: the lowest port wins
+  task automatic test_cmd_compete();
+    bring_up();
+    command_setup();
+    protect_visible = 1;
+
+    // two forced ports
+    write_command(32'h30, "ports 0 and 1 forced");
+    settle(4);
+    active_expect(32'h3);
+    write_command(32'h60, "ports 1 and 2 forced");
+    settle(4);
+    active_expect(32'h6);
+    write_command(32'h50, "ports 0 and 2 forced");
+    settle(4);
+    active_expect(32'h5);
+    write_command(32'h0, "forces cleared");
+    settle(4);
+
+    // failed port 0 against forced port 1: port 0 wins, where G.808.1
+    // would take the forced port
+    start_fail(0);
+    settle(4);
+    write_command(32'h20, "port 1 forced while port 0 fails");
+    settle(4);
+    active_expect(32'h3);
+    write_command(32'h0, "port 1 no longer forced");
+    settle(4);
+    stop_fail(0);
+    settle(5);
+
+    // forced port 0 against failed port 1, then forced port 2 against it
+    write_command(32'h10, "port 0 forced");
+    settle(4);
+    start_fail(1);
+    settle(4);
+    active_expect(32'h3);
+    write_command(32'h40, "port 2 forced while port 1 fails");
+    settle(4);
+    active_expect(32'h6);
+    stop_fail(1);
+    settle(5);
+    active_expect(32'h4);
+    write_command(32'h0, "force cleared");
+    settle(4);
+    active_expect(32'h0);
+  endtask
+
+  // A write at h is sampled at the first boundary B >= h + 3, with a signal
+  // fail that the same boundary samples too
+  task automatic test_cmd_race();
+    longint boundary;
+    logic [31:0] value [4] = '{32'h40, 32'h0, 32'h40, 32'h0};
+    bring_up();
+    command_setup();
+    protect_visible = 1;
+
+    // command alone, written 4, 3, 2 and 1 cycles before a boundary
+    for (int offset = 4; offset >= 1; offset--) begin
+      boundary = next_boundary(div2_count + 20);
+      write_command_at(value[4 - offset], boundary - offset,
+                       $sformatf("0x%02h written %0d cycles before boundary %0d", value[4 - offset], offset, boundary));
+      settle(3);
+    end
+    settle(1);
+    active_expect(32'h0);
+
+    // port 1 fails 40 cycles before B, so that B samples the failure
+    // whatever its delay, and port 0 is forced at B - 3 (taken) or B - 2
+    // (missed)
+    for (int miss = 0; miss < 2; miss++) begin
+      boundary = next_boundary(div2_count + 60);
+      while (div2_count < boundary - 40) div2_edge();
+      start_fail(1);
+      write_command_at(32'h10, boundary - 3 + miss,
+                       $sformatf("port 0 forced %0d cycles before boundary %0d, port 1 failing", 3 - miss, boundary));
+      settle(4);
+      active_expect(32'h3);
+      write_command(32'h0, "force cleared");
+      settle(4);
+      stop_fail(1);
+      settle(5);
+      active_expect(32'h0);
+    end
+
+    // a commit and a command at one boundary B: the new bridge with the old
+    // map from B + 10, the new map with the old ingress selection from
+    // B + 90, and both new from B + 170
+    shadow.connect(7, 3, 28, 0, 10);
+    write_row(7);
+    boundary = next_boundary(div2_count + 40);
+    while (div2_count < boundary - 14) div2_edge();
+    request_commit("E_0 slot 10 from I_3 slot 28");
+    if (write_accept_div2 != boundary - 12) begin
+      fail($sformatf("COMMIT handshake at div2 cycle %0d, aimed at %0d", write_accept_div2, boundary - 12));
+    end
+    write_command_at(32'h10, boundary - 3, "port 0 forced at the boundary of a commit");
+    wait_commit_done();
+    settle(3);
+    active_expect(32'h1);
+    write_command(32'h0, "force cleared after the commit");
+    settle(4);
+    active_expect(32'h0);
+  endtask
+
+  // Each reset alone with a command set, and a write right after it
+  task automatic test_cmd_resets();
+    disturbance item;
+    logic [31:0] data;
+    logic [1:0] resp;
+    longint released;
+    real release_time;
+    real waited_ns;
+    bring_up();
+    command_setup();
+    protect_visible = 1;
+    write_command(32'h20, "port 1 forced");
+    settle(4);
+
+    // port reset of the forced port: the command stays, and port 1 is
+    // still protected after it has aligned again
+    for (int round = 0; round < 2; round++) begin
+      wait (framer_slot[1] == 30 + 20 * round);
+      @(negedge rx_clk[1]);
+      #(DRIVE_DELAY_NS);
+      item = new();
+      item.port = 1;
+      item.kind = 1;
+      item.start = $realtime;
+      rx_rst_n[1] = 1'b0;
+      repeat (RX_RESET_CYCLES) @(negedge rx_clk[1]);
+      #(DRIVE_DELAY_NS);
+      rx_rst_n[1] = 1'b1;
+      item.stop = $realtime;
+      disturbances.push_back(item);
+      if (round == 0) begin
+        // first access after the release: a read
+        read_expect(ADDR_PROTECT_CMD, 32'h20);
+        timing_check("PROTECT_CMD read after rx_rst_n_1", 6, 6);
+        settle(6);
+        read_expect(ADDR_PROTECT_CMD, 32'h20);
+        active_expect(32'h2);
+      end else begin
+        // first access after the release: a write, taken at once
+        write_command(32'h30, "ports 0 and 1 forced after rx_rst_n_1");
+        timing_check("PROTECT_CMD write after rx_rst_n_1", 6, 6);
+        settle(6);
+        read_expect(ADDR_PROTECT_CMD, 32'h30);
+        active_expect(32'h3);
+      end
+    end
+
+    // AXI4-Lite reset: the command stays
+    for (int round = 0; round < 2; round++) begin
+      @(negedge clk_sys);
+      s_axi_aresetn = 1'b0;
+      div2_edges(AXI_RESET_CYCLES);
+      s_axi_aresetn = 1'b1;
+      released = div2_count;
+      if (round == 0) begin
+        axi_read(ADDR_PROTECT_CMD, data, resp);
+        if (resp !== 2'b00 || data !== 32'h30) begin
+          fail($sformatf("PROTECT_CMD read after s_axi_aresetn: 0x%08h, response %b", data, resp));
+        end
+        settle(3);
+        active_expect(32'h3);
+      end else begin
+        write_command(32'h20, "port 1 forced alone after s_axi_aresetn");
+        // the slave leaves reset through a synchronizer and its own
+        // register, so the handshake comes a few edges after the release
+        note($sformatf("PROTECT_CMD write after s_axi_aresetn: handshake %0d div2 edges after the release",
+                       write_accept_div2 - released));
+        if (write_accept_div2 - released < 3 || write_accept_div2 - released > 8) begin
+          fail($sformatf("PROTECT_CMD write after s_axi_aresetn: handshake %0d div2 edges after the release",
+                         write_accept_div2 - released));
+        end
+        settle(4);
+        read_expect(ADDR_PROTECT_CMD, 32'h20);
+        active_expect(32'h2);
+      end
+    end
+
+    // core reset clears the command and its effect. The first access after
+    // the release is a read, and the map and overrides are written again
+    // without the command.
+    assert_core_reset();
+    sys_edges(SYS_RESET_CYCLES);
+    @(negedge clk_sys);
+    sys_rst_n = 1'b1;
+    after_core_reset(0);
+    read_expect(ADDR_PROTECT_CMD, 32'h0);
+    read_expect(ADDR_PROTECT_ACTIVE, 32'h0);
+    command_setup();
+    settle(2);
+    read_expect(ADDR_PROTECT_CMD, 32'h0);
+    active_expect(32'h0);
+
+    // again with a write in the first cycle after the release. The logic
+    // behind the slave is ready 7 to 11 cycles after the release, and a
+    // ready can rise in the cycle after that.
+    write_command(32'h10, "port 0 forced");
+    settle(4);
+    assert_core_reset();
+    sys_edges(SYS_RESET_CYCLES);
+    @(negedge clk_sys);
+    sys_rst_n = 1'b1;
+    release_time = $realtime;
+    after_core_reset(0);
+    write_command(32'h40, "port 2 forced in the first cycle after sys_rst_n", 0);
+    waited_ns = write_accept_time - DRIVE_DELAY_NS - release_time;
+    note($sformatf("PROTECT_CMD write after sys_rst_n: handshake %0.2f ns (%0.1f div2 cycles) after the release", waited_ns,
+                   waited_ns / (2.0 * sys_period)));
+    if (waited_ns < 7.0 * 2.0 * sys_period || waited_ns > 13.0 * 2.0 * sys_period) begin
+      fail($sformatf("PROTECT_CMD write after sys_rst_n: handshake %0.2f ns after the release", waited_ns));
+    end
+    read_expect(ADDR_PROTECT_CMD, 32'h40);
+    // port 3 has not aligned yet, so nothing is a candidate
+    read_expect(ADDR_PROTECT_ACTIVE, 32'h0);
+    // once it has, port 2 is a candidate with no override entry at all
+    settle(4);
+    active_expect(32'h4);
+    command_setup();
+    settle(2);
+    active_expect(32'h4);
+
+    // core reset in each cycle of a PROTECT_CMD write: only a write taken
+    // after the release stays
+    for (int offset = 0; offset < 6; offset++) begin
+      real released_at;
+      fork
+        begin
+          axi_write(ADDR_PROTECT_CMD, 32'h11, resp);
+        end
+        begin
+          div2_edges(offset);
+          assert_core_reset();
+          sys_edges(SYS_RESET_CYCLES);
+          @(negedge clk_sys);
+          sys_rst_n = 1'b1;
+          released_at = $realtime;
+          after_core_reset(0);
+        end
+      join
+      if (resp !== 2'b00 && resp !== 2'b10) fail($sformatf("PROTECT_CMD write cut by sys_rst_n at %0d: response %b", offset, resp));
+      read_expect(ADDR_PROTECT_CMD, write_accept_time > released_at ? 32'h11 : 32'h0);
+      note($sformatf("PROTECT_CMD write cut by sys_rst_n at %0d: response %b, %s", offset, resp,
+                     write_accept_time > released_at ? "taken after the release" : "taken before the reset"));
+      if (write_accept_time > released_at) write_ok(ADDR_PROTECT_CMD, 32'h0);
+    end
+  endtask
+
+  // Read-back, reserved bits, PROTECT_ACTIVE read-only, reset values, and
+  // release 1.2.1 behaviour with PROTECT_CMD at 0
+  task automatic test_cmd_registers();
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [15:0] unmapped [2] = '{16'h0024, 16'h0030};
+    bring_up();
+    read_expect(ADDR_PROTECT_CMD, 32'h0);
+    read_expect(ADDR_PROTECT_ACTIVE, 32'h0);
+    command_setup();
+    read_expect(ADDR_PROTECT_CMD, 32'h0);
+    active_expect(32'h0);
+
+    // ready and response cycles
+    timed_read(ADDR_PROTECT_CMD, 6, 6);
+    timed_read(ADDR_PROTECT_ACTIVE, 6, 6);
+    timed_write(ADDR_PROTECT_CMD, 32'h0, 6, 6);
+    timed_write(ADDR_PROTECT_ACTIVE, 32'h0, 6, 6);
+
+    // only bits 0 and [6:4] are held
+    write_command(32'hFFFF_FFFF, "every bit written", 0);
+    read_expect(ADDR_PROTECT_CMD, 32'h71);
+    settle(3);
+    active_expect(32'h10);
+    write_command(32'hFFFF_FF8E, "reserved bits only", 0);
+    read_expect(ADDR_PROTECT_CMD, 32'h0);
+    settle(3);
+    active_expect(32'h0);
+
+    // each command bit alone with every reserved bit, set and cleared
+    // through the addresses with bits [1:0] from 0 to 3
+    for (int i = 0; i < 4; i++) begin
+      logic [31:0] value;
+      logic [15:0] addr;
+      value = (i == 0) ? 32'h1 : (32'h8 << i);
+      addr = 16'(ADDR_PROTECT_CMD + i);
+      write_command(value | 32'hFFFF_FF8E, $sformatf("0x%02h with every reserved bit at 0x%04h", value, addr), i != 0, addr);
+      for (int low = 0; low < 4; low++) read_expect(16'(ADDR_PROTECT_CMD + low), value);
+      settle(3);
+      active_expect((i == 0) ? 32'h10 : (32'h1 << (i - 1)));
+      addr = 16'(ADDR_PROTECT_CMD + 3 - i);
+      write_command(32'hFFFF_FF8E, $sformatf("0x%02h cleared at 0x%04h", value, addr), i != 0, addr);
+      for (int low = 0; low < 4; low++) read_expect(16'(ADDR_PROTECT_CMD + low), 32'h0);
+      settle(3);
+      active_expect(32'h0);
+    end
+
+    // PROTECT_ACTIVE is read-only
+    axi_write(ADDR_PROTECT_ACTIVE, 32'hFFFF_FFFF, resp);
+    if (resp !== 2'b00) fail($sformatf("PROTECT_ACTIVE write: response %b", resp));
+    read_expect(ADDR_PROTECT_CMD, 32'h0);
+    settle(3);
+    active_expect(32'h0);
+
+    // its neighbours stay unmapped
+    foreach (unmapped[i]) begin
+      axi_read(unmapped[i], data, resp);
+      if (resp !== 2'b10 || data !== 32'h0) fail($sformatf("read of unmapped 0x%04h: 0x%08h, response %b", unmapped[i], data, resp));
+      axi_write(unmapped[i], 32'hFFFF_FFFF, resp);
+      if (resp !== 2'b10) fail($sformatf("write of unmapped 0x%04h: response %b", unmapped[i], resp));
+    end
+
+    // with PROTECT_CMD at 0, signal fail is protected as in release 1.2.1
+    protect_visible = 1;
+    start_fail(1);
+    settle(4);
+    read_expect(ADDR_PROTECT_STATUS, 32'h0000_0202, 32'h0000_0F0F);
+    active_expect(32'h2);
+    start_fail(0);
+    settle(4);
+    active_expect(32'h3);
+    stop_fail(0);
+    settle(1);
+    stop_fail(1);
+    settle(5);
+    active_expect(32'h0);
+    protect_visible = 0;
+    start_fail(3);
+    settle(4);
+    start_fail(2);
+    settle(5);
+    read_expect(ADDR_PROTECT_STATUS, 32'h0000_0C0C, 32'h0000_0F0F);
+    active_expect(32'h0);
+    stop_fail(2);
+    stop_fail(3);
+    settle(5);
+    active_expect(32'h0);
+    read_expect(ADDR_PROTECT_CMD, 32'h0);
+  endtask
+
   // Watchdog
 
   real watchdog_ns = 60000.0;
@@ -2650,6 +3283,264 @@
     $finish;
   endfunction
 
+  // Command runs. Each starts from an initial block of its own, because the
+  // simulator inlines every task into the process that calls it, and one
+  // process holding all of them took the C++ compiler about an hour at -O1.
+  bit command_run_start = 0;
+  bit command_run_done = 0;
+
+  initial begin
+    wait (command_run_start);
+    if (test_name == "cmd_force") begin
+      test_cmd_force();
+      command_run_done = 1;
+    end
+  end
+
+  initial begin
+    wait (command_run_start);
+    if (test_name == "cmd_lockout") begin
+      test_cmd_lockout();
+      command_run_done = 1;
+    end
+  end
+
+  initial begin
+    wait (command_run_start);
+    if (test_name == "cmd_port3") begin
+      test_cmd_port3();
+      command_run_done = 1;
+    end
+  end
+
+  initial begin
+    wait (command_run_start);
+    if (test_name == "cmd_compete") begin
+      test_cmd_compete();
+      command_run_done = 1;
+    end
+  end
+
+  initial begin
+    wait (command_run_start);
+    if (test_name == "cmd_race") begin
+      test_cmd_race();
+      command_run_done = 1;
+    end
+  end
+
+  initial begin
+    wait (command_run_start);
+    if (test_name == "cmd_resets") begin
+      test_cmd_resets();
+      command_run_done = 1;
+    end
+  end
+
+  initial begin
+    wait (command_run_start);
+    if (test_name == "cmd_registers") begin
+      test_cmd_registers();
+      command_run_done = 1;
+    end
+  end
+
+  // Egress slot identity on a straight map. Every framer word must leave on
+  // its own port and slot, in sequence and never twice, in a traffic hit too.
+  bit identity_on = 0;
+  int identity_seq [4][80];
+  int identity_gap [4][80];
+  int identity_words [4][80];
+
+  function automatic void identity_clear();
+    for (int q = 0; q < NUM_PORTS; q++) begin
+      for (int s = 0; s < NUM_SLOTS; s++) begin
+        identity_seq[q][s] = -1;
+        identity_gap[q][s] = 0;
+        identity_words[q][s] = 0;
+      end
+    end
+  endfunction
+
+  function automatic void identity_take(int q, int s, logic [1:0] valid, logic [255:0] data);
+    lane_decode_t lane;
+    for (int i = 0; i < LANES; i++) begin
+      if (valid[i] !== 1'b1) continue;
+      lane = decode_lane(data[128*i +: 128]);
+      if (lane.kind == LANE_AIS) continue;
+      if (lane.kind != LANE_WORD) begin
+        fail($sformatf("port %0d slot %0d: lane %0d holds neither a framer word nor AIS", q, s, i));
+        continue;
+      end
+      if (lane.port != q || lane.slot != s) begin
+        fail($sformatf("port %0d slot %0d: lane %0d carries port %0d slot %0d seq %0d", q, s, i, lane.port, lane.slot,
+                       lane.seq));
+        continue;
+      end
+      if (identity_seq[q][s] >= 0) begin
+        if (lane.seq <= identity_seq[q][s]) begin
+          fail($sformatf("port %0d slot %0d: seq %0d after %0d, repeated or out of order", q, s, lane.seq,
+                         identity_seq[q][s]));
+        end else begin
+          identity_gap[q][s] += lane.seq - identity_seq[q][s] - 1;
+        end
+      end
+      identity_seq[q][s] = lane.seq;
+      identity_words[q][s]++;
+    end
+  endfunction
+
+  always @(negedge clk_sys) begin
+    if (identity_on && div4_last) begin
+      for (int q = 0; q < NUM_PORTS; q++) begin
+        if ($isunknown(tx_pair[q]) || tx_pair[q] >= 6'(NUM_SLOTS / 2)) begin
+          fail($sformatf("port %0d: tx_pair %0d", q, tx_pair[q]));
+          continue;
+        end
+        for (int half = 0; half < 2; half++) begin
+          identity_take(q, 2 * int'(tx_pair[q]) + half, tx_valid[q][2*half +: 2], tx_data[q][256*half +: 256]);
+        end
+      end
+    end
+  end
+
+  // Four multiframe pulses, each one div4 cycle early and sampled at divider
+  // count 0. The chip slot counter loads 0 where it would hold 78, runs 0 to
+  // 77 three more times, and slots 78 and 79 wait 392 div2 cycles, about 570
+  // words, for their next visit. That is more than 512 writes, the range of
+  // the read side's nine-bit count, so an alias of 512 would read a word of
+  // slot 30 for slot 78. At most two words of a slot are still in the ring
+  // at that visit, so all others written in the wait must be skipped.
+  // +moves_cycle=72 makes the short slot cycles 72 div2 cycles long, so that
+  // slots 72 to 79 wait 368 cycles and the contexts left out hold every
+  // index modulo 4.
+  localparam int MOVES = 4;
+  int short_cycle = NUM_SLOTS - 2;
+
+  task automatic test_mframe_moves();
+    logic [31:0] dropped [4];
+    logic [31:0] data;
+    longint boundary_before;
+    longint previous;
+    int short_cycles;
+    int next_length;
+    int grown;
+    int least;
+    int missing;
+    int last_slots;
+    int words_before [4][80];
+    int words_checked;
+    int short_wait;
+    int left_out;
+
+    void'($value$plusargs("moves_cycle=%d", short_cycle));
+    if (short_cycle % 2 != 0 || short_cycle < 60 || short_cycle > NUM_SLOTS - 2) begin
+      fail($sformatf("moves_cycle=%0d: an even number of 60 to %0d", short_cycle, NUM_SLOTS - 2));
+    end
+    short_wait = NUM_SLOTS + MOVES * short_cycle;
+    left_out = NUM_SLOTS - short_cycle;
+
+    mframe_phase = 0;
+    bring_up();
+    program_straight_map();
+    request_commit("straight map");
+    wait_commit_done();
+    settle(3);
+    identity_clear();
+    identity_on = 1;
+    settle(2);
+    for (int p = 0; p < NUM_PORTS; p++) read_ok(port_reg(p, 7), dropped[p]);
+
+    // the moves
+    wait (tx_pair[0] == 6'd20);
+    boundary_before = boundary_div2[$];
+    mframe_early_step = left_out / 2;
+    mframe_early_left = MOVES - 1;
+    mframe_div4_base = mframe_div4_base - mframe_early_step;
+    hit_until = $realtime + 12.0 * slot_cycle_ns();
+    latency_low = 1.0e9;
+    latency_high = -1.0e9;
+    note($sformatf("mframe_pulse %0d times %0d div4 cycles early", MOVES, mframe_early_step));
+    wait (mframe_early_left == 0);
+    settle(12);
+
+    // the counter ran four short slot cycles, then full ones again
+    short_cycles = 0;
+    next_length = -1;
+    previous = boundary_before;
+    foreach (boundary_div2[i]) begin
+      if (boundary_div2[i] <= boundary_before) continue;
+      if (boundary_div2[i] - previous == short_cycle && next_length < 0) begin
+        if (short_cycles == 0) begin
+          note($sformatf("chip slot counter loaded 0 in place of %0d at div2 cycle %0d", short_cycle,
+                         boundary_div2[i] - BOUNDARY_DELAY));
+        end
+        short_cycles++;
+      end else if (next_length < 0) begin
+        next_length = int'(boundary_div2[i] - previous);
+      end
+      previous = boundary_div2[i];
+    end
+    if (short_cycles != MOVES || next_length != NUM_SLOTS) begin
+      fail($sformatf("%0d slot cycles of %0d div2 cycles, then one of %0d", short_cycles, short_cycle, next_length));
+    end
+
+    // the slots left out carry their own words again
+    for (int q = 0; q < NUM_PORTS; q++) begin
+      for (int s = short_cycle; s < NUM_SLOTS; s++) words_before[q][s] = identity_words[q][s];
+    end
+    settle(3);
+    for (int q = 0; q < NUM_PORTS; q++) begin
+      for (int s = short_cycle; s < NUM_SLOTS; s++) begin
+        if (identity_words[q][s] - words_before[q][s] < 3) begin
+          fail($sformatf("port %0d slot %0d: %0d words in the last 3 slot cycles", q, s,
+                         identity_words[q][s] - words_before[q][s]));
+        end
+      end
+    end
+
+    // DROPPED counts the lapped words, and only words that never left
+    words_checked = 0;
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      read_ok(port_reg(p, 7), data);
+      grown = int'(data[15:0]) - int'(dropped[p][15:0]);
+      missing = 0;
+      for (int s = 0; s < NUM_SLOTS; s++) begin
+        missing += identity_gap[p][s];
+        words_checked += identity_words[p][s];
+      end
+      last_slots = 0;
+      for (int s = short_cycle; s < NUM_SLOTS; s++) last_slots += identity_gap[p][s];
+      note($sformatf("port %0d: DROPPED grew by %0d, %0d words missing at the egress, %0d of them in slots %0d to %0d",
+                     p, grown, missing, last_slots, short_cycle, NUM_SLOTS - 1));
+      least = left_out * (int'($floor(short_wait * 2.0 * sys_period / (NUM_SLOTS * rx_period[p]))) - 2);
+      if (grown < least) begin
+        fail($sformatf("port %0d: DROPPED grew by %0d, at least %0d words of slots %0d to %0d were lapped", p, grown,
+                       least, short_cycle, NUM_SLOTS - 1));
+      end
+      if (grown > missing) begin
+        fail($sformatf("port %0d: DROPPED grew by %0d, only %0d words are missing", p, grown, missing));
+      end
+      if (ALIGN_CONTEXTS == NUM_SLOTS / 2 && grown % 2 != 0) begin
+        fail($sformatf("port %0d: DROPPED grew by %0d, an odd number, with paired contexts", p, grown));
+      end
+    end
+    identity_on = 0;
+    note($sformatf("%0d egress words checked for their own port and slot", words_checked));
+    if (words_checked < NUM_PORTS * NUM_SLOTS * 10) fail($sformatf("only %0d egress words checked", words_checked));
+  endtask
+
+  bit moves_run_start = 0;
+  bit moves_run_done = 0;
+
+  initial begin
+    wait (moves_run_start);
+    if (test_name == "mframe_moves") begin
+      test_mframe_moves();
+      moves_run_done = 1;
+    end
+  end
+
   // Main
 
   initial begin
@@ -2693,6 +3584,14 @@
       "align": test_align();
       "mframe": test_mframe();
       "registers": test_registers();
+      "cmd_force", "cmd_lockout", "cmd_port3", "cmd_compete", "cmd_race", "cmd_resets", "cmd_registers": begin
+        command_run_start = 1;
+        wait (command_run_done);
+      end
+      "mframe_moves": begin
+        moves_run_start = 1;
+        wait (moves_run_done);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
