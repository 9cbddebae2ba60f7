package tlm_assertion_pkg;

  // BANK MACRO READS
  // Filled by the checkers bound into the 128x64 macro models, indexed by bank and by
  // macro (0 byte, 1 packet), so that the flattened netlists of sign-off are covered too.
  bit  read_enable [4][2];
  time read_time [4][2];
  int  pair_members = 0;

endpackage

// CLOCK GATES IN TEST MODE
// Bound into the kit cell, which keeps its instance in the RTL and in flattened netlists alike.
module tlm_gate_test_check (
  input logic clock,
  input logic gated_clock,
  input logic test_mode
);

  bit opened = 1'b0;
  bit test_mode_before = 1'b0;   // sampled at the previous falling edge

  always @(posedge gated_clock) opened = 1'b1;

  always @(negedge clock) begin
    gate_open_in_test_mode: assert (!(test_mode && test_mode_before) || opened)
      else $error("%m: clock gate closed in a cycle with test_mode high");
    opened = 1'b0;
    test_mode_before = test_mode;
  end

endmodule

bind ICGx1_ASAP7_75t_L tlm_gate_test_check u_gate_test_check (
  .clock       (CLK),
  .gated_clock (GCLK),
  .test_mode   (mesite_tlm.test_mode)
);

// BANK MACRO PAIRS
// The byte and packet macros of a bank are read by the same operations. The bank and the
// macro are taken from the instance path, which the flattening keeps as an escaped name.
module tlm_bank_read_pair_check (
  input logic clock,
  input logic read_enable
);

  import tlm_assertion_pkg::*;

  int bank = -1;
  int macro = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && path[i + 6] inside {"0", "1", "2", "3"}) begin
        for (int j = i + 7; j + 11 < path.len(); j++) begin
          if (path.substr(j, j + 9) == "u_byte_ram") macro = 0;
          if (path.substr(j, j + 11) == "u_packet_ram") macro = 1;
        end
        if (macro >= 0) bank = path[i + 6] - "0";
      end
    end
    if (bank >= 0) pair_members++;
  end

  always @(posedge clock) begin
    if (bank >= 0) begin
      tlm_assertion_pkg::read_enable[bank][macro] = read_enable;
      read_time[bank][macro] = $time;
    end
  end

  always @(negedge clock) begin
    if (macro == 1 && read_time[bank][0] == read_time[bank][1]) begin
      bank_macros_read_together: assert (tlm_assertion_pkg::read_enable[bank][0] == tlm_assertion_pkg::read_enable[bank][1])
        else $error("%m: bank %0d reads its byte macro %b and its packet macro %b", bank,
                    tlm_assertion_pkg::read_enable[bank][0], tlm_assertion_pkg::read_enable[bank][1]);
    end
  end

  // A renamed macro would leave the pair check with nothing to compare
  final begin
    if (macro == 1 && bank == 3) begin
      bank_macros_found: assert (pair_members == 8)
        else $error("bank macro pair check found %0d of the 8 bank macros", pair_members);
    end
  end

endmodule

bind fakeregfile_128x64 tlm_bank_read_pair_check u_read_pair_check (
  .clock       (rclk),
  .read_enable (ren_in)
);

// COUNTER BANK
// The checks below reach into the unit's own signals, so they bind to the RTL modules and
// stay idle on the flattened netlists.
module tlm_bank_checks
  import tlm_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic              clk,
  input logic              rst_n,
  input logic              test_mode,
  input logic              gate_enable,
  input logic              gate_test,
  input logic              byte_read_enable,
  input logic              packet_read_enable,

  input logic        [3:0] head_valid,
  input bank_event_t [3:0] head_event,
  input logic        [3:0] head_pop,
  input logic              op_valid,
  input logic        [1:0] op_code,
  input logic              op_ready,
  input logic              cut,
  input logic              epoch_bit,
  input logic        [3:0] overflow_pulse,
  input logic              grant_sweep,
  input logic              read_update,
  input logic              read_respond,
  input logic              read_reserve,
  input logic              add_update,
  input logic              add_respond,
  input logic              add_copy,
  input logic              write_update,
  input logic              write_respond,
  input logic              copy_pending,
  input logic              traffic_rule,

  input logic        [3:0] lane_valid,
  input lane_event_t [3:0] lane_event,
  input logic        [3:0] tail_valid,
  input bank_event_t [3:0] tail_event
);

  logic work;
  logic read_operation;
  logic old_in_flight;

  // Work of a bank: its reset, a request at the grant stage, the cut, an overflow to count,
  // an operation in the read, add or write stage, or an epoch copy still open
  assign work = !rst_n || (|head_valid) || op_valid || cut || (|overflow_pulse)
                || read_update || read_respond || read_reserve
                || add_update || add_respond || add_copy
                || write_update || write_respond
                || copy_pending;

  // Every granted operation but a clear-all reads both macros
  assign read_operation = (|head_pop) || (op_ready && op_code != UNIT_CLEAR_ALL) || grant_sweep;

  // Old-epoch events in a lane register bound for this bank, or in one of its queues
  always_comb begin
    old_in_flight = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (lane_valid[l] && lane_event[l].link[1:0] == 2'(BANK) && lane_event[l].epoch != epoch_bit) old_in_flight = 1'b1;
      if (head_valid[l] && head_event[l].epoch != epoch_bit) old_in_flight = 1'b1;
      if (tail_valid[l] && tail_event[l].epoch != epoch_bit) old_in_flight = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!test_mode) begin
      gate_enable_is_work: assert ((gate_enable || gate_test) == work)
        else $error("%m: bank %0d clock gate enable %b with work %b", BANK, gate_enable || gate_test, work);
    end

    if (gate_enable || gate_test) begin
      macro_read_only_with_read: assert (!(byte_read_enable || packet_read_enable) || read_operation)
        else $error("%m: bank %0d macro read enable (byte %b, packet %b) with no operation granted", BANK,
                    byte_read_enable, packet_read_enable);
    end

    // A read-clear granted in the cut cycle still counts as before the cut
    if (rst_n && !cut && op_ready && op_code == UNIT_READ_CLEAR) begin
      no_read_clear_with_old_event: assert (!old_in_flight)
        else $error("%m: bank %0d granted a read-clear with an old-epoch event in flight", BANK);
    end
  end

  // WAITS UNDER THE TRAFFIC RULE
  // The bench sets traffic_rule while no bank receives more than two events in any four
  // consecutive cycles. A queue head is then granted within two cycles, and so is a management
  // operation that is not held. Read-clears and clear-alls may be held while a copy is open,
  // so only their waits with no cut and no copy pending count.
  int  head_wait [4] = '{0, 0, 0, 0};
  int  op_wait = 0;
  bit  op_may_hold = 1'b0;

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n || !head_valid[l] || head_pop[l]) head_wait[l] = 0;
      else head_wait[l]++;
      if (rst_n && traffic_rule) begin
        head_granted_in_two: assert (head_wait[l] < 3)
          else $error("%m: bank %0d lane %0d queue head waited %0d cycles under the traffic rule", BANK, l,
                      head_wait[l]);
      end
    end

    if (!rst_n || !op_valid || op_ready) begin
      op_wait = 0;
      op_may_hold = 1'b0;
    end else begin
      op_wait++;
      op_may_hold |= op_code != UNIT_READ && (cut || copy_pending);
    end
    if (rst_n && traffic_rule && !op_may_hold) begin
      management_granted_in_two: assert (op_wait < 3)
        else $error("%m: bank %0d management operation %0d waited %0d cycles under the traffic rule", BANK,
                    op_code, op_wait);
    end
  end

endmodule

bind tlm_counter_bank tlm_bank_checks #(.BANK(BANK)) u_bank_checks (
  .clk                (clk),
  .rst_n              (rst_n),
  .test_mode          (test_mode),
  .gate_enable        (u_clock_gate.u_icg.ENA),
  .gate_test          (u_clock_gate.u_icg.SE),
  .byte_read_enable   (u_byte_ram.u_macro.ren_in),
  .packet_read_enable (u_packet_ram.u_macro.ren_in),
  .head_valid         (head_valid),
  .head_event         (head_event),
  .head_pop           (head_pop),
  .op_valid           (op_valid),
  .op_code            (op_code),
  .op_ready           (op_ready),
  .cut                (cut),
  .epoch_bit          (epoch_bit),
  .overflow_pulse     (overflow_pulse),
  .grant_sweep        (grant_sweep),
  .read_update        (read_update),
  .read_respond       (read_respond),
  .read_reserve       (read_reserve),
  .add_update         (add_update),
  .add_respond        (add_respond),
  .add_copy           (add_copy),
  .write_update       (write_update),
  .write_respond      (write_respond),
  .copy_pending       (copy_pending),
  .traffic_rule       (mesite_tlm_tb.traffic_rule_kept),
  .lane_valid         (mesite_tlm.event_valid),
  .lane_event         (mesite_tlm.lane_event),
  .tail_valid         ({mesite_tlm.u_crossbar.g_bank[BANK].g_lane[3].tail_valid,
                        mesite_tlm.u_crossbar.g_bank[BANK].g_lane[2].tail_valid,
                        mesite_tlm.u_crossbar.g_bank[BANK].g_lane[1].tail_valid,
                        mesite_tlm.u_crossbar.g_bank[BANK].g_lane[0].tail_valid}),
  .tail_event         ({mesite_tlm.u_crossbar.g_bank[BANK].g_lane[3].tail_event,
                        mesite_tlm.u_crossbar.g_bank[BANK].g_lane[2].tail_event,
                        mesite_tlm.u_crossbar.g_bank[BANK].g_lane[1].tail_event,
                        mesite_tlm.u_crossbar.g_bank[BANK].g_lane[0].tail_event})
);

// HISTOGRAM
module tlm_histogram_checks
  import tlm_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic       gate_enable,
  input logic       gate_test,
  input logic       read_enable,
  input logic       smp_valid,
  input logic       op_valid,
  input logic [1:0] op_code,
  input logic       op_ready,
  input logic       lookup_sample,
  input logic       lookup_read,
  input logic       lookup_read_clear,
  input logic       lookup_clear_all,
  input logic       add_sample,
  input logic       add_read,
  input logic       add_read_clear,
  input logic       add_clear_all,
  input logic       write_live,
  input logic       write_respond
);

  logic work;
  logic read_operation;

  // Work of a histogram: its reset, a sample or management operation offered, or an
  // operation in the lookup, add or write stage
  assign work = !rst_n || smp_valid || op_valid
                || lookup_sample || lookup_read || lookup_read_clear || lookup_clear_all
                || add_sample || add_read || add_read_clear || add_clear_all
                || write_live || write_respond;

  assign read_operation = smp_valid || (op_ready && op_code != UNIT_CLEAR_ALL);

  always @(posedge clk) begin
    if (!test_mode) begin
      gate_enable_is_work: assert ((gate_enable || gate_test) == work)
        else $error("%m: histogram clock gate enable %b with work %b", gate_enable || gate_test, work);
    end
    if (gate_enable || gate_test) begin
      macro_read_only_with_read: assert (!read_enable || read_operation)
        else $error("%m: histogram macro read enable with no sample or read granted");
    end
  end

endmodule

bind tlm_histogram tlm_histogram_checks u_histogram_checks (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_mode         (test_mode),
  .gate_enable       (u_clock_gate.u_icg.ENA),
  .gate_test         (u_clock_gate.u_icg.SE),
  .read_enable       (u_ram.u_macro.ren_in),
  .smp_valid         (smp_valid),
  .op_valid          (op_valid),
  .op_code           (op_code),
  .op_ready          (op_ready),
  .lookup_sample     (lookup_sample),
  .lookup_read       (lookup_read),
  .lookup_read_clear (lookup_read_clear),
  .lookup_clear_all  (lookup_clear_all),
  .add_sample        (add_sample),
  .add_read          (add_read),
  .add_read_clear    (add_read_clear),
  .add_clear_all     (add_clear_all),
  .write_live        (write_live),
  .write_respond     (write_respond)
);

// LINK-STATUS GROUP
module tlm_link_status_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        gate_enable,
  input logic        gate_test,
  input logic        read_enable,
  input logic [95:0] pulse_in,
  input logic        op_valid,
  input logic        op_ready,
  input logic        first_rotation,
  input logic [5:0]  quiet,
  input logic        add_valid,
  input logic        write_valid,
  input logic [5:0]  flush_low,
  input logic [5:0]  flush_high
);

  logic work;
  logic read_operation;

  // Work of a group: its reset, a registered pulse, a management operation offered, the
  // first rotation after reset, the rotation that flushes after the last pulse, or a flush
  // or operation in the add or write stage
  assign work = !rst_n || (|pulse_in) || op_valid || first_rotation || quiet != 6'd0
                || add_valid || write_valid;

  // The slot in turn holds counts, or management is served in it, after the first rotation
  assign read_operation = (flush_low != 6'd0 || flush_high != 6'd0 || op_ready) && !first_rotation;

  always @(posedge clk) begin
    if (!test_mode) begin
      gate_enable_is_work: assert ((gate_enable || gate_test) == work)
        else $error("%m: link-status clock gate enable %b with work %b", gate_enable || gate_test, work);
    end
    if (rst_n && (gate_enable || gate_test)) begin
      macro_read_only_with_read: assert (!read_enable || read_operation)
        else $error("%m: link-status macro read enable with no counts to flush and no read");
    end
  end

endmodule

bind tlm_link_status tlm_link_status_checks u_link_status_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .test_mode      (test_mode),
  .gate_enable    (u_clock_gate.u_icg.ENA),
  .gate_test      (u_clock_gate.u_icg.SE),
  .read_enable    (u_ram.u_macro.ren_in),
  .pulse_in       (pulse_in),
  .op_valid       (op_valid),
  .op_ready       (op_ready),
  .first_rotation (first_rotation),
  .quiet          (quiet),
  .add_valid      (add_valid),
  .write_valid    (write_valid),
  .flush_low      (flush_low),
  .flush_high     (flush_high)
);

// SNAPSHOT STORE
module tlm_store_checks (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic gate_enable,
  input logic gate_test,
  input logic macro_enable,
  input logic write_en,
  input logic read_en,
  input logic read_pending
);

  logic work;

  // Work of a store: its reset, a bank write, an export read, or read data to register
  assign work = !rst_n || write_en || read_en || read_pending;

  always @(posedge clk) begin
    if (!test_mode) begin
      gate_enable_is_work: assert ((gate_enable || gate_test) == work)
        else $error("%m: snapshot store clock gate enable %b with work %b", gate_enable || gate_test, work);
    end
    if (gate_enable || gate_test) begin
      macro_read_only_with_read: assert (!macro_enable || write_en || read_en)
        else $error("%m: snapshot macro enabled with no write and no export read");
    end
  end

endmodule

bind tlm_snapshot_store tlm_store_checks u_store_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .gate_enable  (u_clock_gate.u_icg.ENA),
  .gate_test    (u_clock_gate.u_icg.SE),
  .macro_enable (u_ram.u_macro.ce_in),
  .write_en     (write_en),
  .read_en      (read_en),
  .read_pending (read_pending)
);

// EXPORT FORMATTER, MANAGEMENT AND TIME-OF-DAY HOLD
module tlm_gate_work_check #(
  parameter string UNIT = ""
) (
  input logic clk,
  input logic test_mode,
  input logic gate_enable,
  input logic gate_test,
  input logic work
);

  always @(posedge clk) begin
    if (!test_mode) begin
      gate_enable_is_work: assert ((gate_enable || gate_test) == work)
        else $error("%m: %s clock gate enable %b with work %b", UNIT, gate_enable || gate_test, work);
    end
  end

endmodule

// Work of the formatter: its reset, a tick, a response offered, a cut, copy or export in
// progress, or a beat still on the egress
bind tlm_export tlm_gate_work_check #(.UNIT("export")) u_gate_work_check (
  .clk         (clk),
  .test_mode   (test_mode),
  .gate_enable (u_clock_gate.u_icg.ENA),
  .gate_test   (u_clock_gate.u_icg.SE),
  .work        (!rst_n || tick || rsp_valid || state != 2'd0 || u_egress.out_valid || u_egress.skid_valid)
);

// Work of management: its reset, an ingress beat held, a request being parsed or served,
// a response queued, or the ready flop low
bind tlm_mgmt tlm_gate_work_check #(.UNIT("management")) u_gate_work_check (
  .clk         (clk),
  .test_mode   (test_mode),
  .gate_enable (u_clock_gate.u_icg.ENA),
  .gate_test   (u_clock_gate.u_icg.SE),
  .work        (!rst_n || beat_valid || state != 3'd0 || rsp_valid || !in_ready)
);

// The hold register takes the time of day only when an epoch or software tick is captured
bind tlm_timestamp tlm_gate_work_check #(.UNIT("time-of-day hold")) u_gate_work_check (
  .clk         (ts_clk),
  .test_mode   (test_mode),
  .gate_enable (u_hold_gate.u_icg.ENA),
  .gate_test   (u_hold_gate.u_icg.SE),
  .work        (ts_rst_n && !request && !acknowledge_seen && (ts_epoch || software_seen))
);
