diff -ru a/rtl/port/orewa_align.sv b/rtl/port/orewa_align.sv
--- a/rtl/port/orewa_align.sv
+++ b/rtl/port/orewa_align.sv
@@ -7,6 +7,9 @@
 // never delivered. Every div2 cycle holds exactly two ring reads.
 // With 40 contexts two slots use one context: the even slot decides for both
 // and the odd slot in the next cycle repeats that decision one word later.
+// A sweep checks one context a cycle and skips the words the writer has
+// lapped, so that a slot left unvisited by a moved multiframe never waits
+// long enough for its count to alias.
 module orewa_align
   import orewa_pkg::*;
 #(
@@ -91,9 +94,13 @@
   logic [SLOT_BITS-1:0]          slot_s0;
   logic [INDEX_BITS-1:0]         index_s0;
   logic                          reads_context;
+  logic                          reads_s1;
+  logic                          reads_s2;
+  logic                          reads_s3;
   logic                          drop_s1;
   logic                          drop_s2;
   logic                          drop_s3;
+  logic [INDEX_BITS-1:0]         lookup_index;
   logic [PHASE_BITS-1:0]         context_lookup;
   logic                          valid_s1;
   logic [SLOT_BITS-1:0]          slot_s1;
@@ -139,8 +146,25 @@
   logic [2:0]                    pair_skip;
   logic [1:0]                    pair_count;
   logic [PHASE_BITS-1:0]         next_base;
+  logic [2:0]                    visit_dropped;
   logic [16:0]                   dropped_sum;
 
+  // Context sweep
+  logic [INDEX_BITS-1:0]         sweep_index;
+  logic [PHASE_BITS-1:0]         sweep_base;
+  logic [PHASE_BITS-1:0]         sweep_slot;
+  logic [PHASE_BITS-1:0]         sweep_waiting;
+  logic                          sweep_future;
+  logic [2:0]                    sweep_skip;
+  logic [3:0]                    sweep_dropped;
+  logic [PHASE_BITS-1:0]         sweep_next;
+  logic                          sweep_visited;
+  logic                          sweep_blocked;
+  logic                          sweep_ready;
+  logic                          sweep_go;
+  logic                          visit_writes;
+  logic [1:0][PHASE_BITS-1:0]    write_bus;
+
   // Ring read
   logic                          read_toggle;
   logic                          toggle_sample;
@@ -330,11 +354,15 @@
   assign drop_s2 = reads_context && (index_s2 == index_s0);
   assign drop_s3 = reads_context && (index_s3 == index_s0);
 
-  // Stage 1: context lookup, defined for every index
+  // Stage 1: context lookup, defined for every index. With paired contexts
+  // the sweep takes the lookup in the cycles in which no visit reads one, and
+  // the odd slot keeps the context that its even partner looked up.
+  assign lookup_index = (PAIRED && !reads_context) ? sweep_index : index_s0;
+
   always_comb begin
     context_lookup = '0;
     for (int c = 0; c < NUM_CONTEXTS; c++) begin
-      if (index_s0 == INDEX_BITS'(c)) begin
+      if (lookup_index == INDEX_BITS'(c)) begin
         context_lookup = context_base[c];
       end
     end
@@ -348,7 +376,10 @@
     end
     slot_s1 <= slot_s0;
     index_s1 <= index_s0;
-    context_s1 <= context_lookup;
+    reads_s1 <= reads_context;
+    if (reads_context || !PAIRED) begin
+      context_s1 <= (sweep_go && sweep_index == index_s0) ? sweep_next : context_lookup;
+    end
   end
 
   // Stage 2: phase of the slot and ring addresses of its next words
@@ -362,6 +393,7 @@
     end
     slot_s2 <= slot_s1;
     index_s2 <= index_s1;
+    reads_s2 <= reads_s1;
     base_s2 <= context_s1;
     compare_s2 <= phase_s1 + PHASE_BITS'(PAIRED);
     for (int m = 0; m < CANDIDATES; m++) begin
@@ -427,6 +459,7 @@
     pair_skip <= skip_now;
     pair_count <= count_now;
     index_s3 <= index_s2;
+    reads_s3 <= reads_s2;
     base_s3 <= base_s2;
     advance_s3 <= skip_now + 3'(count_now);
     skipped_s3 <= skip_now;
@@ -438,21 +471,95 @@
   // Stage 4: context update
   assign keep_s3 = valid_s3 && aligned && !drop_s3;
   assign next_base = base_s3 + PHASE_BITS'(advance_s3) * SLOT_STRIDE;
-  assign dropped_sum = {1'b0, dropped_count} + 17'(skipped_s3);
 
-  // Each context is clocked only at an alignment or at its own write-back
+  // Context sweep. Each cycle one context is checked against the write count
+  // as a visit would check it, and its lapped words are skipped and counted.
+  // A visit in flight on the context would write back a base read before the
+  // sweep, so the sweep waits for it, unless the visit now starting on the
+  // same context drops those in flight. That visit then takes the swept base.
+  // The odd slot of a pair writes nothing back and never holds the sweep.
+  // Contexts of even and odd index load from a write bus each, so the sweep
+  // also waits while a visit writes back a context of its parity.
+  if (PAIRED) begin : g_shared_lookup
+    assign sweep_base = context_lookup;
+    assign sweep_ready = !reads_context || (index_s0 == sweep_index);
+  end else begin : g_sweep_lookup
+    always_comb begin
+      sweep_base = '0;
+      for (int c = 0; c < NUM_CONTEXTS; c++) begin
+        if (sweep_index == INDEX_BITS'(c)) begin
+          sweep_base = context_base[c];
+        end
+      end
+    end
+
+    assign sweep_ready = 1'b1;
+  end
+
+  assign sweep_slot = PAIRED ? PHASE_BITS'({sweep_index, 1'b1}) : PHASE_BITS'(sweep_index);
+  assign sweep_waiting = write_count_ext - (sweep_base + sweep_slot);
+  assign sweep_future = (sweep_waiting >= PHASE_BITS'(FUTURE_LIMIT));
+
+  always_comb begin
+    sweep_skip = 3'd0;
+    for (int i = 0; i < 4; i++) begin
+      if (!sweep_future && sweep_waiting > PHASE_BITS'(LAP_LIMIT + i * NUM_SLOTS)) begin
+        sweep_skip = 3'(i + 1);
+      end
+    end
+  end
+
+  assign sweep_next = sweep_base + PHASE_BITS'(sweep_skip) * SLOT_STRIDE;
+  assign sweep_visited = reads_context && (index_s0 == sweep_index);
+  assign visit_writes = writeback_s3 && keep_s3;
+  assign sweep_blocked = (((reads_s1 && index_s1 == sweep_index) || (reads_s2 && index_s2 == sweep_index)
+                           || (reads_s3 && index_s3 == sweep_index)) && !sweep_visited)
+                         || (visit_writes && index_s3[0] == sweep_index[0]);
+  assign sweep_go = aligned && sweep_ready && !sweep_blocked;
+
+  always_ff @(posedge clk_div2) begin
+    if (!div2_rst_q) begin
+      sweep_index <= '0;
+    end else if (!aligned || (sweep_ready && !sweep_blocked)) begin
+      sweep_index <= (sweep_index == INDEX_BITS'(NUM_CONTEXTS - 1)) ? '0 : sweep_index + 1'b1;
+    end
+  end
+
+  // A swept pair skips the word of each slot
+  assign sweep_dropped = PAIRED ? {sweep_skip, 1'b0} : {1'b0, sweep_skip};
+  assign visit_dropped = keep_s3 ? skipped_s3 : 3'd0;
+  assign dropped_sum = {1'b0, dropped_count} + 17'(visit_dropped) + 17'(sweep_go ? sweep_dropped : 4'd0);
+
+  for (genvar parity = 0; parity < 2; parity++) begin : g_write_bus
+    assign write_bus[parity] = load_pipe[1] ? align_base
+                             : (visit_writes && index_s3[0] == parity[0]) ? next_base : sweep_next;
+  end
+
+  // Each context is clocked only at an alignment, at its own write-back or
+  // at its sweep
   for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
+    logic swept;
+
+    assign swept = sweep_go && (sweep_index == INDEX_BITS'(c));
+
     orewa_clock_gate u_gate (
       .clk_in(clk_div2),
-      .enable(load_pipe[1] || (writeback_s3 && keep_s3 && (index_s3 == INDEX_BITS'(c)))),
+      .enable(load_pipe[1] || swept || (writeback_s3 && keep_s3 && (index_s3 == INDEX_BITS'(c)))),
       .test_enable(test_mode),
       .clk_out(context_clock[c])
     );
 
     context_clock_rises_on_update : assert property (
       @(posedge context_clock[c]) disable iff (test_mode)
-        load_pipe[1] || (writeback_s3 && valid_s3 && aligned && !drop_s3 && (index_s3 == INDEX_BITS'(c)))
-        || $isunknown({load_pipe[1], writeback_s3, valid_s3, aligned, drop_s3, index_s3})
+        load_pipe[1] || swept || (writeback_s3 && valid_s3 && aligned && !drop_s3 && (index_s3 == INDEX_BITS'(c)))
+        || $isunknown({load_pipe[1], swept, writeback_s3, valid_s3, aligned, drop_s3, index_s3})
+    );
+
+    // The sweep and a write-back never meet on one context
+    sweep_apart_from_writeback : assert property (
+      @(posedge clk_div2) disable iff (test_mode)
+        !(swept && writeback_s3 && keep_s3 && (index_s3 == INDEX_BITS'(c)))
+        || $isunknown({swept, writeback_s3, keep_s3, index_s3})
     );
 
     context_clock_open_in_shift : assert property (
@@ -464,7 +571,7 @@
     logic [PHASE_BITS-1:0] base_q;
 
     always_ff @(posedge context_clock[c]) begin
-      base_q <= load_pipe[1] ? align_base : next_base;
+      base_q <= write_bus[c % 2];
     end
 
     assign context_base[c] = base_q;
@@ -473,7 +580,7 @@
   always_ff @(posedge clk_div2) begin
     if (!div2_rst_q) begin
       dropped_count <= '0;
-    end else if (keep_s3) begin
+    end else if (keep_s3 || sweep_go) begin
       dropped_count <= dropped_sum[16] ? '1 : dropped_sum[15:0];
     end
   end
