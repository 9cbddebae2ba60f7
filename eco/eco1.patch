diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -245,12 +245,12 @@
      -
      - Ignored
 
-Each event adds its byte count to the 64-bit byte counter of (link, class)
-and one to its 48-bit packet counter. Both counters wrap. An event with the
-drop flag is counted in the same way, and it also increments the
-DROPPED_CELLS register of its bank. The bank is ``link[1:0]`` and the entry
-within the bank is ``{link[5:2], class}``, so consecutive links fall in
-different banks.
+Each event adds one to the 48-bit packet counter of (link, class). An event
+without the drop flag also adds its byte count to the 64-bit byte counter,
+and an event with the drop flag adds nothing to it and increments the
+DROPPED_CELLS register of its bank instead. Both counters wrap. The bank is
+``link[1:0]`` and the entry within the bank is ``{link[5:2], class}``, so
+consecutive links fall in different banks.
 
 An event is lost only when it finds its queue full, and it is then counted
 in QUEUE_OVERFLOW_COUNT of its bank. No event is lost, and every event is in
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -166,11 +166,15 @@
 ``rsp_valid`` in G+3, with the value before the operation. A read-clear
 clears the valid bit and writes nothing to the macros.
 
-An event adds ``byte_increment`` (its byte count) to the byte counter and 1
-to the packet counter. ``byte_increment`` is the one signal through which
-the byte count enters the adder. The drop flag travels with the event to the
-add stage, where it increments DROPPED_CELLS. The packet macro stores the
-48-bit counter with zeros above it.
+An event adds ``byte_increment`` to the byte counter and 1 to the packet
+counter. ``byte_increment`` is the one signal through which the byte count
+enters the adder. It is the event's byte count, or zero when the event
+carries the drop flag. The drop flag travels with the event to the add
+stage, where it selects that zero and increments DROPPED_CELLS. Forwarding
+selects only the old value, never the increment, so a dropped cell that
+follows or precedes an update of the same counter by one, two or three
+grants is exact too. The packet macro stores the 48-bit counter with zeros
+above it.
 
 Pending-update cache
 --------------------
@@ -1124,12 +1128,14 @@
 =============
 
 ECO 1
-   The byte increment becomes zero for a cell with the drop flag. The flag
-   already reaches the add stage, and ``byte_increment`` is the one signal
-   through which the byte count enters each bank's adder, so the ECO gates
-   14 bits in each of four banks ahead of the adder. The forwarded case
-   follows, because forwarding selects the other operand. The add loop
-   keeps 40 ps of slack for the gate. The change is about 60 cells.
+   The byte increment is zero for a cell with the drop flag
+   (``mesite_tlm_eco1`` and ``mesite_tlm_eco2``). The flag already reaches
+   the add stage, and ``byte_increment`` is the one signal through which the
+   byte count enters each bank's adder, so the ECO masks its 14 bits with
+   the add stage's drop flag in each of the four banks. The forwarded case
+   follows, because forwarding selects the other operand. Both inputs of
+   the mask come from flops, so the gate sits beside the add loop rather
+   than in it. The change is about 60 cells.
 
 ECO 2
    A sticky alarm bit (STATUS bit 3) and its enable (bit 19) are added. The
diff -ruN a/rtl/tlm_counter_bank.sv b/rtl/tlm_counter_bank.sv
--- a/rtl/tlm_counter_bank.sv
+++ b/rtl/tlm_counter_bank.sv
@@ -414,8 +414,8 @@
     stored_packets <= forward_packets | (take_macro ? macro_packets[47:0] : 48'd0);
   end
 
-  // The only path by which the byte count reaches the adder
-  assign byte_increment = add_bytes;
+  // The only path by which the byte count reaches the adder. A dropped cell adds no bytes.
+  assign byte_increment = add_bytes & {14{!add_drop}};
 
   assign old_bytes = forward_previous ? result_bytes : stored_bytes;
   assign old_packets = forward_previous ? result_packets : stored_packets;
diff -ruN a/tb/mesite_tlm_tb.sv b/tb/mesite_tlm_tb.sv
--- a/tb/mesite_tlm_tb.sv
+++ b/tb/mesite_tlm_tb.sv
@@ -1039,6 +1039,7 @@
     lost_samples = samples_seen - bin_total;
     if (lost_events != 0 || lost_samples != 0)
       fail($sformatf("workload lost %0d events and %0d samples", lost_events, lost_samples));
+    check_drop_mix();
     $display("workload window: %0d cycles, %0d events, %0d samples offered", length, window_events, window_samples);
     $display("FIGURE events_per_kcycle %0d", (window_events - lost_events) * 1000 / length);
     $display("FIGURE samples_per_kcycle %0d", (window_samples - lost_samples) * 1000 / length);
@@ -1388,6 +1389,7 @@
     // two and three grants later by a sample of the same word
     for (int lane = 0; lane < 4; lane++)
       for (int distance = 1; distance <= 3; distance++) read_clear_before_sample(lane, distance);
+    drop_cases();
     final_check();
   endtask
 
@@ -1657,6 +1659,8 @@
     final_check();
   endtask
 
+  `include "tlm_drop_cases.svh"
+
   // TEST MODE
   // test_mode hands each reset straight to the logic, so the release edges of the
   // synchronizers do not apply. The lanes stop while a reset is low and start again
diff -ruN a/tb/tlm_drop_cases.svh b/tb/tlm_drop_cases.svh
--- /dev/null
+++ b/tb/tlm_drop_cases.svh
@@ -0,0 +1,157 @@
+  // DROPPED CELLS
+  // Bytes of the counted cells since power-on and dropped cells in the workload window
+  longint unsigned counted_bytes = 0;
+  int              window_drops = 0;
+
+  always @(posedge core_clk) begin
+    if (lanes_open()) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (ev_valid[lane] && ev_data[lane][9] && cycle >= window_start && cycle < window_end) window_drops++;
+        if (ev_valid[lane] && !ev_data[lane][9]) counted_bytes += ev_data[lane][23:10];
+      end
+    end
+  end
+
+  // The workload runs from power-on without a clear, so its last export holds every counted byte
+  task automatic check_drop_mix();
+    longint unsigned exported = 0;
+    foreach (last_bytes[i]) exported += last_bytes[i];
+    $display("workload window: %0d dropped cells", window_drops);
+    if (window_drops == 0) fail("the workload carried no dropped cells");
+    if (exported != counted_bytes)
+      fail($sformatf("workload export holds %0d bytes, the counted cells carried %0d", exported, counted_bytes));
+  endtask
+
+  task automatic counter_read_clear(int link, int cls, output logic [63:0] bytes, output logic [47:0] packets);
+    packet item = send(OPC_COUNTER_READ_CLEAR, link * 8 + cls);
+    wait_answer(item);
+    bytes = item.response[127:64];
+    packets = item.response[63:16];
+  endtask
+
+  task automatic expect_counter(int link, int cls, longint unsigned bytes, longint unsigned packets, string what);
+    logic [63:0] bytes_seen;
+    logic [47:0] packets_seen;
+    counter_read_clear(link, cls, bytes_seen, packets_seen);
+    if (bytes_seen != bytes || packets_seen != packets)
+      fail($sformatf("%s: link %0d class %0d reads %0d bytes %0d packets, expected %0d and %0d", what, link, cls,
+                     bytes_seen, packets_seen, bytes, packets));
+  endtask
+
+  // Cells booked on two entries of one bank, in consecutive cycles or with gaps of up to
+  // three, so that each update finds the one before it in the add stage, the write stage,
+  // the history or the macro. Lanes alternate, so no lane carries two cells in two cycles.
+  task automatic drop_run(int bank, int length);
+    int links[2];
+    int classes[2] = '{1, 6};
+    longint unsigned bytes[2] = '{0, 0};
+    longint unsigned packets[2] = '{0, 0};
+    int at;
+    logic [63:0] ignored_bytes;
+    logic [47:0] ignored_packets;
+    for (int pick = 0; pick < 2; pick++) links[pick] = bank + 4 * $urandom_range(0, 15);
+    for (int pick = 0; pick < 2; pick++) counter_read_clear(links[pick], classes[pick], ignored_bytes, ignored_packets);
+    at = cycle + 4;
+    for (int k = 0; k < length; k++) begin
+      int pick = $urandom_range(0, 1);
+      bit drop = $urandom_range(0, 1);
+      int count = $urandom_range(1, 16383);
+      book_event(at, k % 2, event_word(links[pick], classes[pick], drop, count));
+      if (!drop) bytes[pick] += count;
+      packets[pick]++;
+      at += ($urandom_range(0, 2) == 0) ? $urandom_range(2, 4) : 1;
+    end
+    wait_until(at + 12);
+    for (int pick = 0; pick < 2; pick++)
+      expect_counter(links[pick], classes[pick], bytes[pick], packets[pick], "run of dropped and counted cells");
+  endtask
+
+  // A dropped cell and a counted cell, or two of one kind, on one counter with their
+  // port cycles one to five apart
+  task automatic drop_pair(int distance, bit first_drop, bit second_drop);
+    int link = 9;
+    int cls = 4;
+    int at = cycle + 4;
+    int first_bytes = $urandom_range(1, 16383);
+    int second_bytes = $urandom_range(1, 16383);
+    book_event(at, 0, event_word(link, cls, first_drop, first_bytes));
+    book_event(at + distance, 1, event_word(link, cls, second_drop, second_bytes));
+    wait_until(at + distance + 12);
+    expect_counter(link, cls, (first_drop ? 0 : first_bytes) + (second_drop ? 0 : second_bytes), 2,
+                   $sformatf("cells %0d apart, drop flags %0d then %0d", distance, first_drop, second_drop));
+  endtask
+
+  // A read-clear landing inside a stream of cells on its counter, every second cell dropped.
+  // The two read-clears together must return every counted byte and every cell.
+  task automatic read_clear_in_drops(int offset);
+    int link = 13;
+    int cls = 5;
+    int start = cycle + 16;
+    longint unsigned bytes = 0;
+    logic [63:0] first_bytes;
+    logic [47:0] first_packets;
+    logic [63:0] last_bytes_seen;
+    logic [47:0] last_packets_seen;
+    for (int at = start; at < start + 24; at++) begin
+      bit drop = (at + offset) % 2 == 0;
+      int count = $urandom_range(1, 16383);
+      book_event(at, at % 2, event_word(link, cls, drop, count));
+      if (!drop) bytes += count;
+    end
+    wait_until(start + 2 + offset);
+    counter_read_clear(link, cls, first_bytes, first_packets);
+    wait_until(start + 40);
+    counter_read_clear(link, cls, last_bytes_seen, last_packets_seen);
+    if (first_bytes + last_bytes_seen != bytes || first_packets + last_packets_seen != 24)
+      fail($sformatf("read-clear at offset %0d in a stream with drops: %0d and %0d bytes of %0d, %0d and %0d cells of 24",
+                     offset, first_bytes, last_bytes_seen, bytes, first_packets, last_packets_seen));
+  endtask
+
+  // A dropped cell and a counted cell on one entry in consecutive cycles, the pair
+  // placed in each of the cycles C-3 to C+1 around the cut cycle C
+  task automatic drops_at_cut(int bank, int offset, bit drop_first);
+    int first_edge;
+    int want = exports_seen + 1;
+    plan_epoch(2);
+    planned_epoch_edge(first_edge);
+    if (first_edge >= 0) begin
+      book_event(first_edge + 1 + offset, 0, event_word(bank, 2, drop_first, 300 + offset));
+      book_event(first_edge + 2 + offset, 1, event_word(bank, 2, !drop_first, 700 + offset));
+    end
+    wait_exports(want);
+  endtask
+
+  task automatic drop_cases();
+    logic [63:0] dropped_before;
+    logic [63:0] dropped_after;
+    quiet(20);
+    mgmt_drain();
+    ingress_gap_percent = 0;
+    for (int link = 0; link < 64; link++) void'(send(OPC_COUNTER_READ_CLEAR, link * 8 + (link % 8)));
+    for (int cls = 0; cls < 8; cls++) void'(send(OPC_COUNTER_READ_CLEAR, 9 * 8 + cls));
+    mgmt_drain();
+
+    // One dropped cell
+    read_register(REG_DROPPED_CELLS + 2, dropped_before);
+    book_event(cycle + 4, 2, event_word(6, 6, 1, 5000));
+    wait_cycles(16);
+    expect_counter(6, 6, 0, 1, "one dropped cell");
+    read_register(REG_DROPPED_CELLS + 2, dropped_after);
+    if (dropped_after != dropped_before + 1)
+      fail($sformatf("DROPPED_CELLS 2 went from %0d to %0d after one dropped cell", dropped_before, dropped_after));
+
+    // Pairs at every forwarding distance, then longer runs on two entries of a bank
+    for (int distance = 1; distance <= 5; distance++)
+      for (int pattern = 0; pattern < 4; pattern++) drop_pair(distance, pattern[0], pattern[1]);
+    for (int run = 0; run < 16; run++) drop_run(run % 4, 14);
+
+    // Read-clears meeting dropped cells
+    for (int offset = 0; offset < 12; offset++) read_clear_in_drops(offset);
+
+    // Dropped cells around the cut
+    wait_no_export();
+    for (int bank = 0; bank < 4; bank++)
+      for (int offset = 0; offset < 5; offset++) drops_at_cut(bank, offset, (bank + offset) % 2);
+    for (int bank = 0; bank < 4; bank++) void'(send(OPC_COUNTER_READ_CLEAR, bank * 8 + 2));
+    mgmt_drain();
+  endtask
diff -ruN a/tb/tlm_ref_model.sv b/tb/tlm_ref_model.sv
--- a/tb/tlm_ref_model.sv
+++ b/tb/tlm_ref_model.sv
@@ -392,7 +392,7 @@
     int link = data[5:0];
     int cls = data[8:6];
     int bank = link % 4;
-    counters[export_index(link, cls)].add(cycle, data[23:10], 1);
+    counters[export_index(link, cls)].add(cycle, data[9] ? 0 : data[23:10], 1);
     offered[bank].add(cycle, 1, data[23:10]);
     if (data[9]) dropped[bank].add(cycle, 1, 0);
   endfunction
diff -ruN a/tests/fourstate_tb.sv b/tests/fourstate_tb.sv
--- a/tests/fourstate_tb.sv
+++ b/tests/fourstate_tb.sv
@@ -610,8 +610,10 @@
 
     // COUNTERS AND HISTOGRAMS
     wait_for_edge(LANE_FIRST_EDGE + COUNTER_WINDOW);
+    // Lane 3's cell carries the drop flag: it counts as a packet and adds no bytes.
     for (int l = 0; l < 4; l++) begin
-      read_word($sformatf("counter %0d", counter_address(l)), OPC_COUNTER_READ, counter_address(l), 48'd1, 64'(event_bytes[l]));
+      read_word($sformatf("counter %0d", counter_address(l)), OPC_COUNTER_READ, counter_address(l), 48'd1,
+                l == 3 ? 64'd0 : 64'(event_bytes[l]));
     end
     read_word("counter 0, no events", OPC_COUNTER_READ, 16'd0, '0, '0);
     read_word("DROPPED_CELLS of bank 3", OPC_REG_READ, REG_DROPPED_CELLS + 16'd3, '0, 64'd1);
