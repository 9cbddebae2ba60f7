diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -670,9 +670,10 @@
      - sticky, W1C
      - A response with a status other than OK entered the response queue
    * - 3
-     - reserved
-     - reads 0
-     - Kept for a later alarm bit
+     - alarm
+     - sticky, W1C
+     - A link-status flush carried a nonzero count of uncorrected codewords
+       (type 1) on any link
    * - 16
      - overrun_enable
      - RW
@@ -686,15 +687,16 @@
      - RW
      - Lets bit 2 set
    * - 19
-     - reserved
-     - reads 0
-     - Kept for the enable of the later alarm bit
-
-A sticky bit sets in the cycle of its event when its enable is 1, and stays
-set until software writes a 1 to it. An event while the enable is 0 is not
-remembered. A write clears each sticky bit whose data bit is 1 and loads
-bits [18:16] from the data. Writes to the reserved bits and to bits outside
-these are ignored.
+     - alarm_enable
+     - RW
+     - Lets bit 3 set
+
+Every bit of the register resets to 0 on ``core_rst_n``. A sticky bit sets
+in the cycle of its event when its enable is 1, and stays set until software
+writes a 1 to it. An event while the enable is 0 is not remembered, and
+setting the enable later does not recall it. A write clears each sticky bit
+whose data bit is 1 and loads bits [19:16] from the data. Writes to other
+bits are ignored.
 
 When an event and a clearing write meet in one cycle, the event wins and the
 bit stays set. A write that changes an enable takes effect from the next
@@ -702,6 +704,24 @@
 register keeps its clock while the rest of management is idle, so no event
 is missed.
 
+The event of the alarm is the flush of a link's word 0 (types 0 and 1) with
+a nonzero type-1 count, not the pulse itself. A type-1 pulse reaches the
+bit at the end of one of its cycles 3 to 50, counting its port cycle as 0,
+together with every other type-1 pulse of that link in the same flush. The
+enable therefore counts in the cycle of the flush: a pulse that arrives
+while alarm_enable is 0 sets the bit if the enable is 1 by its flush, and a
+pulse flushed after the enable was cleared does not set it. Pulses of
+the other five types never set it. LS_READ_CLEAR and CLEAR_ALL leave the
+bit alone, and the link-status word keeps counting whether the bit is set
+or not.
+
+No flush can set the alarm in the cycle in which a core reset ends, or in
+any cycle before software has written alarm_enable after it, because the
+enable is then 0. Pulses taken before the reset are discarded with the
+pre-counters, so the bit reads 0 after every core reset until a pulse that
+arrived after the release is flushed with the enable set. ``ts_rst_n``
+leaves the register alone.
+
 Where requests meet
 ===================
 
@@ -791,6 +811,10 @@
        traffic rule. Neither includes one whose port cycle ends at or after
        the edge at which the response rises. Between them the order is
        free.
+   * - Alarm flush and a STATUS write
+     - A write that clears bit 3 in the cycle in which a flush sets it
+       leaves the bit set. A write that changes alarm_enable in that cycle
+       leaves the flush with the old enable (see `Status register`_).
 
 Reset
 =====
@@ -817,9 +841,9 @@
        reset cancelled, is dropped.
    * - ``ts_rst_n`` alone
      - 8 ``ts_clk`` cycles
-     - Counting and management go on. A tick request already raised is
-       either taken once or dropped. A pending TICK is kept and served after
-       the reset.
+     - Counting and management go on, and STATUS keeps its bits, which
+       still set. A tick request already raised is either taken once or
+       dropped. A pending TICK is kept and served after the reset.
    * - Both together
      - Each its own
      - As both of the above. The resets may be released in either order.
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -589,8 +589,19 @@
 on clocked cycles, so a slot still comes round within 48 clocked cycles of
 a pulse.
 
-The engine presents the type-1 count that it flushes in each word-0 slot
-(``flush_uncorrected``) for the alarm of ECO 2.
+The engine presents the type-1 count of each word-0 flush in the add stage
+(``flush_uncorrected``), qualified by that stage's valid bit and word
+number, and the status register takes it as the alarm's event (see
+`Status register`_).
+
+After a core reset every group starts at slot (0, 0) in the cycle that ends
+at edge 4 after the release (see `After release`_), and the slot moves on by
+one in each clocked cycle. While a group is clocked in every cycle, the
+cycle of slot (link, w) therefore ends at edge ``4 + 3*link + w + 48*n``
+after the release. A pulse sampled
+at the end of cycle p is counted by the end of cycle p+1, so it is flushed
+in the first slot of its word from cycle p+2 on, which comes by cycle
+p+49.
 
 Management and egress
 =====================
@@ -622,6 +633,53 @@
 by their own reset synchronizer (``port_arst_n``), so they fall at the
 moment ``core_rst_n`` is asserted. They are kept out of the scan chains.
 
+Status register
+---------------
+
+The status register (``tlm_status``) holds four sticky bits and their
+enables in eight flops on the ungated clock, and the core reset clears all
+of them. Each sticky bit takes its old value with the clearing write's
+bits removed, ORed with its set input gated by its enable, so a set wins
+over a clear on the same edge. A STATUS write loads all four enables. The
+parser pops the data beat in the cycle after it transfers, so a write acts
+on the edge that ends that cycle.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 24 64
+
+   * - Bit
+     - Name
+     - Set input
+   * - 0
+     - overrun
+     - A tick not taken (export formatter)
+   * - 1
+     - queue_overflow
+     - Any bank's overflow pulse
+   * - 2
+     - bad_request
+     - A response pushed with a status other than OK
+   * - 3
+     - alarm
+     - OR of the 24 ``flush_uncorrected`` bits of the four link-status
+       groups
+
+The alarm's input is nonzero only in the add stage of a word-0 flush with a
+nonzero type-1 count, so the bit sets on the edge that ends the cycle after
+that slot, with the enable as it stands in that cycle. From the slot timing
+in `Link status`_, a pulse sampled at the end of cycle p sets the alarm at
+the end of one of the cycles p+3 to p+50. Between the add-stage flops in
+the north band and the alarm flop there is only the gating, the OR and the
+enable, so the wire has most of the 888.9 ps period to cross the die.
+
+During a core reset the add stages of the link-status groups and the alarm
+flops are held clear, and the enable leaves reset at 0. A flush in the
+cycle in which the reset ends therefore cannot set the alarm, and none can
+until a write sets the enable, which is at edge 8 after the release at the
+earliest. The pre-counters restart from zero, so no pulse from before the
+reset reaches the alarm afterwards.
+
 Timestamp crossing
 ==================
 
@@ -796,8 +854,8 @@
 the status register stay on the ungated clock. No port input reaches a gate
 enable directly, because a gate near the root sees its clock well ahead of
 the registers' mean arrival that the port budgets count from. The status register is there so
-that a status event is never missed while management is idle, and the alarm
-bit of ECO 2 will join it. On ``ts_clk`` one gate clocks the ToD hold
+that a status event is never missed while management is idle, and that
+holds for the alarm of ECO 2 too. On ``ts_clk`` one gate clocks the ToD hold
 register.
 
 Finer gating comes from load enables. The lane and crossbar data registers
@@ -1138,12 +1196,15 @@
    than in it. The change is about 60 cells.
 
 ECO 2
-   A sticky alarm bit (STATUS bit 3) and its enable (bit 19) are added. The
-   status register keeps both bits reserved and sits on an ungated clock
-   leaf, so the new flops join an existing leaf. Each link-status group
-   presents the type-1 count of its word-0 slot, and the ECO adds a
-   nonzero detect for each group, an OR of the four, the two flops, their
-   write and read logic, and the buffers for the wire from the north band.
+   A sticky alarm bit (STATUS bit 3) and its enable (bit 19) join the
+   status register in the two bits it kept reserved (``mesite_tlm_eco2``).
+   The register sits on an ungated clock leaf, so the two new flops join an
+   existing leaf. Synthesis of the base revision removes the unused
+   ``flush_uncorrected`` logic, so the ECO qualifies each group's registered
+   type-1 count with the add stage's existing valid bit and word number
+   instead of a new flop. It adds that gating, a nonzero detect for each
+   group, an OR of the four, the two flops, their write and read logic, and
+   the buffers for the wire from the north band.
 
 The scan stitching can insert a new flop into a chain, and placement leaves
 room near the bank add stages and the status register. Each ECO must stay
diff -ruN a/rtl/mesite_tlm.sv b/rtl/mesite_tlm.sv
--- a/rtl/mesite_tlm.sv
+++ b/rtl/mesite_tlm.sv
@@ -110,9 +110,7 @@
   logic [3:0]              ls_op_ready;
   logic [3:0]              ls_rsp_valid;
   logic [3:0][63:0]        ls_rsp_data;
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic [3:0][5:0]         flush_uncorrected;    // kept for the uncorrected-codeword alarm
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic [3:0][5:0]         flush_uncorrected;    // type-1 count of each group's word-0 flush
 
   logic [63:0]             status;
   logic                    status_write;
@@ -627,6 +625,7 @@
     .set_overrun        (overrun),
     .set_queue_overflow (|overflow),
     .set_bad_request    (bad_request),
+    .set_alarm          (|flush_uncorrected),
     .write              (status_write),
     .write_data         (status_write_data),
     .status             (status)
diff -ruN a/rtl/tlm_link_status.sv b/rtl/tlm_link_status.sv
--- a/rtl/tlm_link_status.sv
+++ b/rtl/tlm_link_status.sv
@@ -56,7 +56,6 @@
   logic                   add_first;
   logic                   add_respond;
   logic                   add_clear;
-  logic                   add_uncorrected;
   logic [5:0]             add_address;
   logic [COUNT_WIDTH-1:0] add_low;
   logic [COUNT_WIDTH-1:0] add_high;
@@ -176,12 +175,10 @@
       add_valid <= 1'b0;
       add_respond <= 1'b0;
       add_clear <= 1'b0;
-      add_uncorrected <= 1'b0;
     end else begin
       add_valid <= access;
       add_respond <= op_ready;
       add_clear <= op_ready && op_code == UNIT_READ_CLEAR;
-      add_uncorrected <= access && slot_word == 2'd0;
     end
   end
 
@@ -234,6 +231,7 @@
   // OUTPUTS
   assign rsp_valid = write_respond;
   assign rsp_data = result;
-  assign flush_uncorrected = add_high & {COUNT_WIDTH{add_uncorrected}};
+  // The add stage's own valid bit and word number qualify the count, so the alarm needs no flop here
+  assign flush_uncorrected = add_high & {COUNT_WIDTH{add_valid && add_address[1:0] == 2'd0}};
 
 endmodule
diff -ruN a/rtl/tlm_status.sv b/rtl/tlm_status.sv
--- a/rtl/tlm_status.sv
+++ b/rtl/tlm_status.sv
@@ -5,6 +5,7 @@
   input  logic        set_overrun,
   input  logic        set_queue_overflow,
   input  logic        set_bad_request,
+  input  logic        set_alarm,
   input  logic        write,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [63:0] write_data,
@@ -12,11 +13,11 @@
   output logic [63:0] status
 );
 
-  logic [2:0] sticky;
-  logic [2:0] enable;
-  logic [2:0] set;
+  logic [3:0] sticky;
+  logic [3:0] enable;
+  logic [3:0] set;
 
-  assign set = {set_bad_request, set_queue_overflow, set_overrun};
+  assign set = {set_alarm, set_bad_request, set_queue_overflow, set_overrun};
 
   // STICKY BITS
   // A set in the cycle of a write-one-to-clear wins, so an event at that moment is kept.
@@ -24,7 +25,7 @@
     if (!rst_n) begin
       sticky <= '0;
     end else begin
-      sticky <= (sticky & ~({3{write}} & write_data[2:0])) | (set & enable);
+      sticky <= (sticky & ~({4{write}} & write_data[3:0])) | (set & enable);
     end
   end
 
@@ -33,12 +34,11 @@
     if (!rst_n) begin
       enable <= '0;
     end else if (write) begin
-      enable <= write_data[18:16];
+      enable <= write_data[19:16];
     end
   end
 
   // READ VALUE
-  // Bits 3 and 19 stay zero here and are left free for a later alarm bit and its enable.
-  assign status = {44'b0, 1'b0, enable, 12'b0, 1'b0, sticky};
+  assign status = {44'b0, enable, 12'b0, sticky};
 
 endmodule
diff -ruN a/tb/mesite_tlm_tb.sv b/tb/mesite_tlm_tb.sv
--- a/tb/mesite_tlm_tb.sv
+++ b/tb/mesite_tlm_tb.sv
@@ -805,7 +805,7 @@
   endtask
 
   task automatic enable_all();
-    write_register(REG_STATUS, 64'h0007_0007);
+    write_register(REG_STATUS, 64'h000f_000f);
     write_register(REG_CONTROL, 64'h1);
   endtask
 
@@ -899,7 +899,7 @@
                                      16'h10, 16'h11, 16'h12, 16'h13, 16'h14, 16'h15, 16'h16, 16'h17};
       return send(OPC_REG_READ, registers[$urandom_range(0, 12)]);
     end
-    if (pick < 90) return send(OPC_REG_WRITE, REG_STATUS, {45'd0, 3'b111, 13'd0, 3'($urandom())});
+    if (pick < 90) return send(OPC_REG_WRITE, REG_STATUS, {44'd0, 4'b1111, 12'd0, 4'($urandom())});
     return send(OPC_REG_READ, REG_STATUS);
   endfunction
 
@@ -1469,6 +1469,7 @@
     pulse_mode = PULSES_OFF;
     wait_cycles(160);
     read_status_words(0, 63, 1);
+    alarm_cases();
     final_check();
   endtask
 
@@ -1660,6 +1661,7 @@
   endtask
 
   `include "tlm_drop_cases.svh"
+  `include "tlm_alarm_cases.svh"
 
   // TEST MODE
   // test_mode hands each reset straight to the logic, so the release edges of the
diff -ruN a/tb/tlm_alarm_cases.svh b/tb/tlm_alarm_cases.svh
--- /dev/null
+++ b/tb/tlm_alarm_cases.svh
@@ -0,0 +1,183 @@
+  // UNCORRECTED-CODEWORD ALARM
+  localparam logic [63:0] STATUS_ALARM = 64'h0000_0008;
+  localparam logic [63:0] ALARM_ENABLE = 64'h0008_0000;
+  localparam logic [63:0] OTHER_ENABLES = 64'h0007_0000;
+  localparam int SLOT_FIRST_EDGE = 4;         // release edge that ends the cycle of slot (0, 0) of every group
+  localparam int ROTATION = 48;               // flush slots of a group
+
+  int write_lead = -1;
+  bit ts_reset_low = 0;
+
+  // A type-4 pulse on the first link of each group keeps every group clock running, so
+  // each slot comes round exactly every 48 cycles after a core reset.
+  function automatic logic [383:0] groups_clocked();
+    logic [383:0] pulses = 0;
+    for (int group = 0; group < 4; group++) pulses[16 * group * 6 + 4] = 1;
+    return pulses;
+  endfunction
+
+  // First cycle at or after from in which word 0 of a link is flushed
+  function automatic int word0_slot(int link, int from);
+    int slot = core_release_cycle + SLOT_FIRST_EDGE - 1 + 3 * (link % 16);
+    while (slot < from) slot += ROTATION;
+    return slot;
+  endfunction
+
+  task automatic expect_alarm(bit alarm, bit enable, string what);
+    logic [63:0] value;
+    read_register(REG_STATUS, value);
+    if (value[3] != alarm || value[19] != enable)
+      fail($sformatf("%s: STATUS reads alarm %0d enable %0d, expected %0d and %0d", what, value[3], value[19], alarm,
+                     enable));
+  endtask
+
+  // A STATUS write whose last beat transfers at the edge that ends cycle at. The first
+  // call measures how far ahead of that edge an idle ingress must be handed the request.
+  task automatic status_write_at(int at, logic [63:0] value);
+    packet item;
+    if (write_lead < 0) begin
+      int sent;
+      mgmt_drain();
+      wait_cycles(4);
+      sent = cycle;
+      item = send(OPC_REG_WRITE, REG_CONTROL, 64'h1);
+      wait_answer(item);
+      write_lead = item.accept - sent;
+    end
+    mgmt_drain();
+    if (at - write_lead <= cycle) fail($sformatf("testbench planned a STATUS write for cycle %0d too late", at));
+    wait_until(at - write_lead);
+    item = send(OPC_REG_WRITE, REG_STATUS, value);
+    wait_answer(item);
+    if (item.accept != at)
+      fail($sformatf("STATUS write planned for cycle %0d transferred its last beat in cycle %0d", at, item.accept));
+  endtask
+
+  // A type-1 pulse flushed in slot S of its word, and a STATUS write whose last beat
+  // transfers in cycle S + offset. The write acts at the end of the cycle after its last
+  // beat and the flush sets the bit at the end of the cycle after the slot, so offset 0
+  // puts both on one edge. A preset pulse sets the bit one rotation earlier.
+  task automatic alarm_against_write(int link, bit preset, logic [63:0] setup, int offset, logic [63:0] value,
+                                     bit expected, string what);
+    int slot;
+    write_register(REG_STATUS, setup);
+    slot = word0_slot(link, cycle + 2 * ROTATION);
+    if (preset) book_pulse(slot - ROTATION - 20, link, 1);
+    book_pulse(slot - 20, link, 1);
+    status_write_at(slot + offset, value);
+    wait_until(slot + 8);
+    expect_alarm(expected, value[19], $sformatf("%s, last beat %0d cycles from the flush slot", what, offset));
+  endtask
+
+  task automatic alarm_cases();
+    int slot;
+    int start;
+    logic [383:0] pulses;
+    quiet(40);
+    mgmt_drain();
+    ingress_gap_percent = 0;
+    pulse_mask = groups_clocked();
+    pulse_mode = PULSES_MASK;
+
+    // A pulse in the first cycle after a core reset, flushed in the first rotation
+    reset_core(CORE_RESET_CYCLES, 0);
+    book_pulse(core_release_cycle + LANE_FIRST_EDGE - 1, 15, 1);
+    expect_alarm(0, 0, "first read after a core reset");
+    write_register(REG_STATUS, OTHER_ENABLES | ALARM_ENABLE);
+    wait_until(word0_slot(15, core_release_cycle) + 8);
+    expect_alarm(1, 1, "type-1 pulse in the first cycle after a core reset");
+
+    // Every type but the uncorrected codewords, on every link
+    write_register(REG_STATUS, STATUS_ALARM | OTHER_ENABLES | ALARM_ENABLE);
+    pulses = groups_clocked();
+    for (int line = 0; line < 384; line++) if (line % 6 != 1) pulses[line] = 1;
+    start = cycle + 4;
+    for (int at = start; at < start + 6; at++) pulse_plan[at] = pulses;
+    wait_cycles(2 * ROTATION + 20);
+    expect_alarm(0, 1, "pulses of types 0 and 2 to 5 on every link");
+
+    // One type-1 pulse in each group with management idle around it
+    for (int group = 0; group < 4; group++) begin
+      int link = 16 * group + 3 + 4 * group;
+      wait_cycles(120);
+      book_pulse(cycle + 2, link, 1);
+      wait_cycles(ROTATION + 60);
+      expect_alarm(1, 1, $sformatf("one type-1 pulse on link %0d", link));
+      if (group == 0) begin
+        start = cycle + 4;
+        for (int kind = 2; kind < 6; kind++) book_pulse(start + kind, link, kind);
+        void'(send(OPC_LS_READ_CLEAR, link * 4));
+        void'(send(OPC_CLEAR_ALL, 0));
+        write_register(REG_STATUS, OTHER_ENABLES | ALARM_ENABLE);
+        wait_cycles(2 * ROTATION);
+        expect_alarm(1, 1, "alarm after a link-status read-clear, a clear-all and a write of zero to it");
+      end
+      write_register(REG_STATUS, STATUS_ALARM | OTHER_ENABLES | ALARM_ENABLE);
+      expect_alarm(0, 1, "alarm after a write of one to it");
+    end
+
+    // Enable clear at the flush, then set after it
+    write_register(REG_STATUS, STATUS_ALARM | OTHER_ENABLES);
+    book_pulse(cycle + 2, 33, 1);
+    wait_cycles(ROTATION + 20);
+    expect_alarm(0, 0, "type-1 flush with the enable clear");
+    write_register(REG_STATUS, OTHER_ENABLES | ALARM_ENABLE);
+    wait_cycles(ROTATION + 20);
+    expect_alarm(0, 1, "enable set after the flush");
+
+    // The enable counts at the flush, not at the pulse
+    write_register(REG_STATUS, STATUS_ALARM | OTHER_ENABLES);
+    slot = word0_slot(50, cycle + 2 * ROTATION);
+    book_pulse(slot - 40, 50, 1);
+    status_write_at(slot - 10, OTHER_ENABLES | ALARM_ENABLE);
+    wait_until(slot + 8);
+    expect_alarm(1, 1, "pulse with the enable clear, flushed after it was set");
+    write_register(REG_STATUS, STATUS_ALARM | OTHER_ENABLES | ALARM_ENABLE);
+    slot = word0_slot(50, cycle + 2 * ROTATION);
+    book_pulse(slot - 40, 50, 1);
+    status_write_at(slot - 10, OTHER_ENABLES);
+    wait_until(slot + 8);
+    expect_alarm(0, 0, "pulse with the enable set, flushed after it was cleared");
+
+    // Writes one edge before, on and after the edge at which a flush sets the bit
+    for (int offset = -1; offset <= 1; offset++) begin
+      alarm_against_write(21, 1, STATUS_ALARM | OTHER_ENABLES | ALARM_ENABLE, offset,
+                          STATUS_ALARM | OTHER_ENABLES | ALARM_ENABLE, offset <= 0, "clearing write");
+      alarm_against_write(42, 0, STATUS_ALARM | OTHER_ENABLES, offset, OTHER_ENABLES | ALARM_ENABLE, offset < 0,
+                          "enabling write");
+      alarm_against_write(63, 0, STATUS_ALARM | OTHER_ENABLES | ALARM_ENABLE, offset, OTHER_ENABLES, offset >= 0,
+                          "disabling write");
+    end
+
+    // Core reset alone in mid-traffic, with type-1 pulses up to and through its release
+    write_register(REG_STATUS, STATUS_ALARM | OTHER_ENABLES | ALARM_ENABLE);
+    traffic_on();
+    mgmt_random_on = 0;
+    wait_cycles(300);
+    expect_alarm(1, 1, "random pulses with the alarm enabled");
+    reset_core(CORE_RESET_CYCLES, 1);
+    expect_alarm(0, 0, "first read after a core reset in mid-traffic");
+    wait_cycles(2 * ROTATION);
+    expect_alarm(0, 0, "pulses after a core reset, enable at its reset value");
+    enable_all();
+    wait_cycles(ROTATION + 10);
+    expect_alarm(1, 1, "pulses after the enable was set again");
+
+    // Timestamp reset alone in mid-traffic, held long enough to clear and set the bit inside it
+    ts_reset_low = 1;
+    fork
+      begin
+        reset_ts(40, 1);
+        ts_reset_low = 0;
+      end
+    join_none
+    while (ts_rst_n) @(posedge core_clk);
+    expect_alarm(1, 1, "timestamp reset asserted");
+    write_register(REG_STATUS, STATUS_ALARM | OTHER_ENABLES | ALARM_ENABLE);
+    wait_cycles(ROTATION + 10);
+    if (ts_rst_n) fail("testbench let the timestamp reset end before the alarm was read");
+    expect_alarm(1, 1, "type-1 pulses with the timestamp reset asserted");
+    while (ts_reset_low) @(posedge core_clk);
+    expect_alarm(1, 1, "after the timestamp reset");
+    enable_all();
+  endtask
diff -ruN a/tb/tlm_ref_model.sv b/tb/tlm_ref_model.sv
--- a/tb/tlm_ref_model.sv
+++ b/tb/tlm_ref_model.sv
@@ -18,6 +18,13 @@
   // Gap after the last export beat before a tick is taken again
   int idle_gap = 2;
 
+  // A type-1 pulse reaches the alarm bit with the flush of its word, at the end
+  // of one of these cycles counted from its port cycle
+  localparam int ALARM_FIRST = 3;
+  localparam int ALARM_LAST = 50;
+  localparam int ALARM_BIT = 3;
+  localparam int STICKY_BITS = 4;
+
   // ERROR REPORTING
   int error_count = 0;
   int printed_errors = 0;
@@ -291,17 +298,26 @@
   int   enable_change_hi;
   bit   enable_before_change;
 
-  bit   status_enable[3];
-  int   status_enable_change_lo[3];
-  int   status_enable_change_hi[3];
-  bit   status_enable_before[3];
-  int   status_clear_seq[3];
-  int   status_clear_lo[3];
-  int   status_clear_hi[3];
-  int   status_events_lo[3][$];
-  int   status_events_hi[3][$];
-  int   status_events_seq[3][$];
-  bit   status_events_sure[3][$];
+  bit   status_enable[STICKY_BITS];
+  int   status_enable_change_lo[STICKY_BITS];
+  int   status_enable_change_hi[STICKY_BITS];
+  bit   status_enable_before[STICKY_BITS];
+  int   status_clear_seq[STICKY_BITS];
+  int   status_clear_lo[STICKY_BITS];
+  int   status_clear_hi[STICKY_BITS];
+  int   status_events_lo[STICKY_BITS][$];
+  int   status_events_hi[STICKY_BITS][$];
+  int   status_events_seq[STICKY_BITS][$];
+  bit   status_events_sure[STICKY_BITS][$];
+
+  // Alarm pulses wait here until a read needs them, because a write accepted
+  // before the flush can change the enable after the pulse is seen
+  int   alarm_lo[$];
+  int   alarm_hi[$];
+  bit   alarm_enable_base;
+  int   alarm_change_lo[$];
+  int   alarm_change_hi[$];
+  bit   alarm_change_value[$];
 
   longint unsigned overflow_floor[BANKS];
   bit   overflow_fixed[BANKS];
@@ -345,7 +361,7 @@
     enable_change_lo = -1000;
     enable_change_hi = -1000;
     enable_before_change = 0;
-    for (int i = 0; i < 3; i++) begin
+    for (int i = 0; i < STICKY_BITS; i++) begin
       status_enable[i] = 0;
       status_enable_before[i] = 0;
       status_enable_change_lo[i] = -1000;
@@ -358,6 +374,12 @@
       status_events_seq[i].delete();
       status_events_sure[i].delete();
     end
+    alarm_lo.delete();
+    alarm_hi.delete();
+    alarm_enable_base = 0;
+    alarm_change_lo.delete();
+    alarm_change_hi.delete();
+    alarm_change_value.delete();
     foreach (overflow_floor[i]) begin
       overflow_floor[i] = 0;
       overflow_fixed[i] = 1;
@@ -408,6 +430,7 @@
     int word = link * 3 + kind / 2;
     if (kind % 2 == 0) status_words[word].add(cycle, 1, 0);
     else status_words[word].add(cycle, 0, 1);
+    if (kind == 1) alarm_pulse(cycle);
   endfunction
 
   // Traffic outside the spread rule may lose events at a full queue from this cycle on
@@ -450,11 +473,59 @@
     status_events_sure[bit_index].push_back(sure && enabled == 1);
   endfunction
 
+  // ALARM
+  function automatic void alarm_pulse(int cycle);
+    if (alarm_lo.size() > 0 && alarm_lo[$] == cycle + ALARM_FIRST) return;
+    alarm_lo.push_back(cycle + ALARM_FIRST);
+    alarm_hi.push_back(cycle + ALARM_LAST);
+  endfunction
+
+  // Whether the enable can be 1, and whether it is surely 1, all through [lo, hi]
+  function automatic void alarm_enable_over(int lo, int hi, output bit possible, output bit sure);
+    bit value = alarm_enable_base;
+    int from = -1000;
+    possible = 0;
+    sure = 1;
+    foreach (alarm_change_lo[k]) begin
+      if (alarm_change_lo[k] > from && from <= hi && alarm_change_lo[k] > lo) begin
+        possible |= value;
+        sure &= value;
+      end
+      if (alarm_change_hi[k] >= lo && alarm_change_lo[k] <= hi) begin
+        possible |= value | alarm_change_value[k];
+        sure &= value & alarm_change_value[k];
+      end
+      value = alarm_change_value[k];
+      from = alarm_change_hi[k] + 1;
+    end
+    if (from <= hi) begin
+      possible |= value;
+      sure &= value;
+    end
+  endfunction
+
+  // Pulses flushed before the last clear opened, and enable changes older than
+  // every pulse left, can no longer change a read
+  function automatic void alarm_prune(int now);
+    int oldest = (alarm_lo.size() > 0) ? alarm_lo[0] : now;
+    while (alarm_hi.size() > 0 && alarm_hi[0] < status_clear_lo[ALARM_BIT]) begin
+      void'(alarm_lo.pop_front());
+      void'(alarm_hi.pop_front());
+    end
+    if (alarm_lo.size() > 0) oldest = alarm_lo[0];
+    while (alarm_change_hi.size() > 0 && alarm_change_hi[0] < oldest && alarm_change_hi[0] < now) begin
+      alarm_enable_base = alarm_change_value.pop_front();
+      void'(alarm_change_lo.pop_front());
+      void'(alarm_change_hi.pop_front());
+    end
+  endfunction
+
   // Sticky bit i after its last clear and before this read: must be set, may be set
-  function automatic void status_expect(int seq, int lo, int hi, output logic [2:0] must, output logic [2:0] may);
+  function automatic void status_expect(int seq, int lo, int hi, output logic [STICKY_BITS-1:0] must,
+                                       output logic [STICKY_BITS-1:0] may);
     must = 0;
     may = 0;
-    for (int i = 0; i < 3; i++) begin
+    for (int i = 0; i < STICKY_BITS; i++) begin
       foreach (status_events_lo[i][k]) begin
         int event_lo = status_events_lo[i][k];
         int event_hi = status_events_hi[i][k];
@@ -474,6 +545,13 @@
         end
       end
     end
+    foreach (alarm_lo[k]) begin
+      bit possible;
+      bit sure;
+      alarm_enable_over(alarm_lo[k], alarm_hi[k], possible, sure);
+      if (possible && alarm_hi[k] >= status_clear_lo[ALARM_BIT] && alarm_lo[k] <= hi) may[ALARM_BIT] = 1;
+      if (sure && alarm_lo[k] > status_clear_hi[ALARM_BIT] && alarm_hi[k] < lo) must[ALARM_BIT] = 1;
+    end
   endfunction
 
   // TICKS
@@ -717,17 +795,17 @@
   endfunction
 
   function automatic logic [63:0] status_seen_check(request_record entry, int cycle, logic [63:0] seen);
-    logic [2:0] must;
-    logic [2:0] may;
+    logic [STICKY_BITS-1:0] must;
+    logic [STICKY_BITS-1:0] may;
     status_expect(entry.seq, entry.accept, cycle, must, may);
-    for (int i = 0; i < 3; i++) begin
+    for (int i = 0; i < STICKY_BITS; i++) begin
       int enabled = status_enable_during(i, entry.accept, cycle);
       if (enabled != 2 && seen[16 + i] != enabled[0])
         fail($sformatf("STATUS enable %0d reads %0d, expected %0d", i, seen[16 + i], enabled));
     end
-    if ((seen[2:0] & ~may) != 0 || (must & ~seen[2:0]) != 0)
-      fail($sformatf("STATUS sticky bits %b, must have %b, may have %b", seen[2:0], must, may));
-    if (seen[63:19] != 0 || seen[15:3] != 0)
+    if ((seen[3:0] & ~may) != 0 || (must & ~seen[3:0]) != 0)
+      fail($sformatf("STATUS sticky bits %b, must have %b, may have %b", seen[3:0], must, may));
+    if (seen[63:20] != 0 || seen[15:4] != 0)
       fail($sformatf("STATUS reserved bits set: %h", seen));
     return 0;
   endfunction
@@ -781,7 +859,7 @@
       enable_change_hi = cycle;
       snapshot_enable = entry.data[0];
     end else begin
-      for (int i = 0; i < 3; i++) begin
+      for (int i = 0; i < STICKY_BITS; i++) begin
         status_enable_before[i] = status_enable[i];
         status_enable_change_lo[i] = entry.accept;
         status_enable_change_hi[i] = cycle;
@@ -792,6 +870,10 @@
           status_clear_hi[i] = cycle;
         end
       end
+      alarm_change_lo.push_back(entry.accept);
+      alarm_change_hi.push_back(cycle);
+      alarm_change_value.push_back(entry.data[16 + ALARM_BIT]);
+      alarm_prune(cycle);
     end
   endfunction
 
diff -ruN a/tests/fourstate_tb.sv b/tests/fourstate_tb.sv
--- a/tests/fourstate_tb.sv
+++ b/tests/fourstate_tb.sv
@@ -351,7 +351,6 @@
     `QUALIFIER(u_ls0.add_valid)
     `QUALIFIER(u_ls0.add_respond)
     `QUALIFIER(u_ls0.add_clear)
-    `QUALIFIER(u_ls0.add_uncorrected)
     `QUALIFIER(u_ls0.write_valid)
     `QUALIFIER(u_ls0.write_respond)
     `QUALIFIER(u_ls0.write_clear)
@@ -365,7 +364,6 @@
     `QUALIFIER(u_ls1.add_valid)
     `QUALIFIER(u_ls1.add_respond)
     `QUALIFIER(u_ls1.add_clear)
-    `QUALIFIER(u_ls1.add_uncorrected)
     `QUALIFIER(u_ls1.write_valid)
     `QUALIFIER(u_ls1.write_respond)
     `QUALIFIER(u_ls1.write_clear)
@@ -379,7 +377,6 @@
     `QUALIFIER(u_ls2.add_valid)
     `QUALIFIER(u_ls2.add_respond)
     `QUALIFIER(u_ls2.add_clear)
-    `QUALIFIER(u_ls2.add_uncorrected)
     `QUALIFIER(u_ls2.write_valid)
     `QUALIFIER(u_ls2.write_respond)
     `QUALIFIER(u_ls2.write_clear)
@@ -393,7 +390,6 @@
     `QUALIFIER(u_ls3.add_valid)
     `QUALIFIER(u_ls3.add_respond)
     `QUALIFIER(u_ls3.add_clear)
-    `QUALIFIER(u_ls3.add_uncorrected)
     `QUALIFIER(u_ls3.write_valid)
     `QUALIFIER(u_ls3.write_respond)
     `QUALIFIER(u_ls3.write_clear)
