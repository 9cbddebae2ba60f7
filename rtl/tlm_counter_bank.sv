// Counter bank with its read-modify-write pipeline and the epoch copy into the snapshot store.
module tlm_counter_bank
  import tlm_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int PENDING_ENTRIES = 3,
  parameter int OVERDUE_AGE = 255     // cycles after the bank's cut before the sweeper is overdue
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic        [3:0] head_valid,
  input  bank_event_t [3:0] head_event,
  output logic        [3:0] head_pop,
  input  logic        [3:0] overflow,
  input  logic              cut,
  input  logic              epoch_bit,
  input  logic              op_valid,
  input  logic        [1:0] op_code,
  input  logic        [6:0] op_entry,
  output logic              op_ready,
  output logic              rsp_valid,
  output logic       [63:0] rsp_bytes,
  output logic       [47:0] rsp_packets,
  output logic              copy_busy,
  output logic              snap_write_en,
  output logic        [7:0] snap_addr,
  output logic       [63:0] snap_write_data,
  output logic       [31:0] overflow_count,
  output logic       [31:0] dropped_count
);

  localparam int HISTORY = PENDING_ENTRIES - 2;   // the add and write stages hold the two newest
  localparam int SLOTS = 4;

  logic gclk;
  logic [3:0] overflow_pulse;

  // EPOCH COPY STATE
  logic         copy_pending;
  logic         copy_open;       // entries may still need a copy
  logic [7:0]   copy_age;
  logic         copy_overdue;
  logic [127:0] copied;
  logic [127:0] entry_valid;
  logic [6:0]   sweep_entry;
  logic [127:0] copy_claimed;    // copied, or being copied in the read stage
  logic [6:0]   next_entry;
  logic         next_found;
  logic         sweep_done;
  logic         sweep_open;
  logic         sweep_request;
  logic         sweep_skip;
  logic [2:0]   slots_used;
  logic [2:0]   slots_kept;      // slots still taken after this cycle's returns
  logic         slots_for_event;
  logic         slots_for_extra;
  logic         slots_for_sweep;

  // ARBITER
  logic [3:0] old_head;
  logic       any_old_head;
  logic [3:0] lane_request;
  logic       mgmt_request;
  logic [3:0] request;
  logic [3:0] rr_mask;
  logic [3:0] masked_request;
  logic [3:0] pick_from;
  logic [3:0] rr_grant;
  logic [1:0] busy_run;          // event and management grants in a row
  logic       overdue_request;
  logic       forced;
  logic       grant_sweep;
  logic [3:0] grant_lane;
  logic       grant_mgmt;
  logic       grant_any;

  // GRANTED OPERATION
  logic       op_read_clear;
  logic       op_clear_all;
  logic [6:0] grant_entry;
  logic [13:0] grant_bytes;
  logic       grant_drop;
  logic       grant_new_epoch;
  logic       grant_event;
  logic       grant_zero;
  logic       grant_clear_all;
  logic       grant_reserve;

  // READ STAGE
  logic        read_update;
  logic        read_zero;
  logic        read_respond;
  logic        read_blank;
  logic        read_reserve;
  logic        read_copy;
  logic        read_drop;
  logic [6:0]  read_entry;
  logic [13:0] read_bytes;
  logic        read_entry_valid;
  logic [63:0] macro_bytes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_packets;    // upper 16 bits written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  // ADD STAGE
  logic        add_update;
  logic        add_zero;
  logic        add_respond;
  logic        add_copy;
  logic        add_drop;
  logic [6:0]  add_entry;
  logic [13:0] add_bytes;
  logic        forward_previous;
  logic [63:0] stored_bytes;
  logic [47:0] stored_packets;
  logic [13:0] byte_increment;
  logic [63:0] old_bytes;
  logic [47:0] old_packets;

  // WRITE STAGE
  logic        write_update;
  logic        write_zero;
  logic        write_respond;
  logic [6:0]  write_entry;
  logic [63:0] result_bytes;
  logic [47:0] result_packets;

  // PENDING UPDATE HISTORY
  logic [HISTORY-1:0]       history_live;
  logic [HISTORY-1:0]       history_zero;
  logic [HISTORY-1:0][6:0]  history_entry;
  logic [HISTORY-1:0][63:0] history_bytes;
  logic [HISTORY-1:0][47:0] history_packets;

  // SNAPSHOT WRITER
  logic [SLOTS-1:0][6:0]  slot_entry;
  logic [SLOTS-1:0][47:0] slot_packets;
  logic [2:0]             push_pointer;
  logic [2:0]             pop_pointer;
  logic                   packet_write;
  logic                   slot_unneeded;

  // CLOCK GATE
  tlm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || (|head_valid) || op_valid || cut || (|overflow_pulse) || read_respond || read_update
                || read_reserve || add_respond || add_update || add_copy || write_respond || write_update
                || copy_pending),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // GRANT STAGE

  // Copy phases
  assign copy_open = copy_pending && !sweep_done;
  assign copy_overdue = copy_age == 8'(OVERDUE_AGE);
  assign sweep_open = copy_pending && copy_age != 8'd0 && !any_old_head;
  assign slots_for_event = slots_used != 3'(SLOTS);

  assign slots_for_extra = slots_used <= 3'(SLOTS - 3);

  // The sweeper alone counts a slot that the read stage returns in this cycle as free, because an event
  // on an entry already copied would otherwise hold it off in every second free cycle. Read-clears keep
  // the plain count: given the same credit, a read-clear and a forced sweep can start four copies in four
  // cycles and stall an event past its bound.
  assign slots_kept = slots_used - 3'(slot_unneeded);
  assign slots_for_sweep = slots_kept <= 3'(SLOTS - 3);
  assign sweep_request = sweep_open && !sweep_done && !copied[sweep_entry] && slots_for_sweep;
  assign sweep_skip = sweep_open && !sweep_done && copied[sweep_entry];

  // Requests
  for (genvar l = 0; l < 4; l++) begin : g_request
    assign old_head[l] = head_valid[l] && head_event[l].epoch != epoch_bit;
    assign lane_request[l] = head_valid[l] && (old_head[l] || !copy_open || slots_for_event);
  end

  assign any_old_head = |old_head;
  assign op_read_clear = op_code == UNIT_READ_CLEAR;
  assign op_clear_all = op_code == UNIT_CLEAR_ALL;

  // Read-clears wait until every old-epoch event is in, and clear-all waits for the copy to finish
  always_comb begin
    mgmt_request = op_valid;
    if (op_read_clear) begin
      mgmt_request = op_valid && (!copy_open || (sweep_open && slots_for_extra));
    end
    if (op_clear_all) begin
      mgmt_request = op_valid && !cut && !copy_pending;
    end
  end

  // Old-epoch heads first, then a forced grant, events round robin, management, sweep
  // Management ranks below events and takes no part in the round robin. Were it a round-robin
  // requester, an overdue sweep and a management read could both go ahead of a pair of events
  // and push the second one past its cycle-7 write. Management grants count in the run that
  // earns the forced grant, so management cannot take every free cycle from an overdue sweeper.
  assign request = any_old_head ? old_head : lane_request;
  assign masked_request = request & rr_mask;
  assign pick_from = (|masked_request) ? masked_request : request;
  assign rr_grant = pick_from & (~pick_from + 4'd1);

  assign overdue_request = copy_overdue && sweep_request;
  assign forced = !any_old_head && busy_run == 2'd3 && (overdue_request || mgmt_request);
  assign grant_lane = forced ? 4'd0 : rr_grant;
  assign grant_sweep = forced ? overdue_request : !(|request) && !mgmt_request && sweep_request;
  assign grant_mgmt = forced ? !overdue_request : !(|request) && mgmt_request;
  assign grant_any = grant_sweep || grant_mgmt || (|grant_lane);

  assign head_pop = grant_lane;
  assign op_ready = grant_mgmt;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rr_mask <= '0;
      busy_run <= '0;
    end else begin
      if (|grant_lane) begin
        rr_mask <= ~(rr_grant | (rr_grant - 4'd1));
      end
      if (!(|grant_lane) && !grant_mgmt) begin
        busy_run <= '0;
      end else if (busy_run != 2'd3) begin
        busy_run <= busy_run + 2'd1;
      end
    end
  end

  // Selected operation
  always_comb begin
    grant_entry = grant_sweep ? sweep_entry : 7'd0;
    grant_bytes = '0;
    grant_drop = 1'b0;
    grant_new_epoch = 1'b0;
    if (grant_mgmt) begin
      grant_entry = op_entry;
    end
    for (int l = 0; l < 4; l++) begin
      if (grant_lane[l]) begin
        grant_entry = head_event[l].entry;
        grant_bytes = head_event[l].bytes;
        grant_drop = head_event[l].drop;
        grant_new_epoch = head_event[l].epoch == epoch_bit;
      end
    end
  end

  assign grant_event = |grant_lane;
  assign grant_zero = grant_mgmt && op_read_clear;
  assign grant_clear_all = grant_mgmt && op_clear_all;

  // An operation that may copy takes a slot at grant and returns it in the read stage if the entry was already copied
  assign grant_reserve = copy_open && (grant_sweep || grant_zero || (grant_event && grant_new_epoch));

  // Copied map, read and set by one operation a cycle in grant order
  assign read_copy = read_reserve && !copied[read_entry];
  assign slot_unneeded = read_reserve && copied[read_entry];

  always_ff @(posedge gclk) begin
    if (cut) begin
      copied <= '0;
    end else if (read_reserve) begin
      copied[read_entry] <= 1'b1;
    end
  end

  // Entry valid bits, written with the macros
  always_ff @(posedge gclk) begin
    if (!rst_n || grant_clear_all) begin
      entry_valid <= '0;
    end else if (write_update || write_zero) begin
      entry_valid[write_entry] <= !write_zero;
    end
  end

  // Sweeper
  // It moves straight to the next entry that no operation has copied. Stepping one entry a cycle over
  // entries that events copied from the top down could end the copy about 60 cycles late.
  assign copy_claimed = copied | (read_reserve ? 128'd1 << read_entry : 128'd0);

  always_comb begin
    next_entry = sweep_entry;
    next_found = 1'b0;
    for (int k = BANK_ENTRIES - 1; k >= 0; k--) begin
      if (7'(k) > sweep_entry && !copy_claimed[k]) begin
        next_entry = 7'(k);
        next_found = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (cut) begin
      sweep_entry <= '0;
      sweep_done <= 1'b0;
      copy_age <= '0;
    end else begin
      if (grant_sweep || sweep_skip) begin
        sweep_entry <= next_entry;
        sweep_done <= !next_found;
      end
      if (!copy_overdue) begin
        copy_age <= copy_age + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
    end else if (cut) begin
      copy_pending <= 1'b1;
    end else if (sweep_done && slots_used == 3'd0) begin
      copy_pending <= 1'b0;
    end
  end

  assign copy_busy = copy_pending || cut;

  // Copy slots, held from grant until the packet word is written
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slots_used <= '0;
    end else begin
      slots_used <= slots_used + 3'(grant_reserve) - 3'(slot_unneeded) - 3'(packet_write);
    end
  end

  // READ STAGE

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      read_zero <= 1'b0;
      read_respond <= 1'b0;
      read_reserve <= 1'b0;
      read_drop <= 1'b0;
    end else begin
      read_update <= grant_event;
      read_zero <= grant_zero;
      read_respond <= grant_mgmt;
      read_reserve <= grant_reserve;
      read_drop <= grant_event && grant_drop;
    end
  end

  always_ff @(posedge gclk) begin
    read_blank <= grant_clear_all;
    read_entry <= grant_entry;
    read_bytes <= grant_bytes;
  end

  // Writes that land at or after the macro read edge are all forwarded, so the valid bit can be read a cycle late
  assign read_entry_valid = entry_valid[read_entry];

  tlm_rf128x64_ram u_byte_ram (
    .clk        (gclk),
    .read_en    (grant_any && !grant_clear_all),
    .read_addr  (grant_entry),
    .read_data  (macro_bytes),
    .write_en   (write_update),
    .write_addr (write_entry),
    .write_data (result_bytes)
  );

  tlm_rf128x64_ram u_packet_ram (
    .clk        (gclk),
    .read_en    (grant_any && !grant_clear_all),
    .read_addr  (grant_entry),
    .read_data  (macro_packets),
    .write_en   (write_update),
    .write_addr (write_entry),
    .write_data ({16'd0, result_packets})
  );

  // Hazard compares against the three younger operations
  logic                match_add;
  logic                match_write;
  logic [HISTORY-1:0]  match_history;
  logic                take_write;
  logic [HISTORY-1:0]  take_history;
  logic                take_macro;
  logic [63:0]         forward_bytes;
  logic [47:0]         forward_packets;

  assign match_add = (add_update || add_zero) && add_entry == read_entry;
  assign match_write = (write_update || write_zero) && write_entry == read_entry;

  for (genvar k = 0; k < HISTORY; k++) begin : g_match
    assign match_history[k] = history_live[k] && history_entry[k] == read_entry;
  end

  // Newest first
  always_comb begin
    take_write = !read_blank && !match_add && match_write && !write_zero;
    take_history = '0;
    take_macro = !read_blank && !match_add && !match_write && read_entry_valid;
    for (int k = HISTORY - 1; k >= 0; k--) begin
      if (!read_blank && !match_add && !match_write && match_history[k]) begin
        take_history = '0;
        take_history[k] = !history_zero[k];
        take_macro = 1'b0;
      end
    end
  end

  always_comb begin
    forward_bytes = take_write ? result_bytes : 64'd0;
    forward_packets = take_write ? result_packets : 48'd0;
    for (int k = 0; k < HISTORY; k++) begin
      forward_bytes = forward_bytes | (take_history[k] ? history_bytes[k] : 64'd0);
      forward_packets = forward_packets | (take_history[k] ? history_packets[k] : 48'd0);
    end
  end

  // ADD STAGE

  // Clear-all cancels every operation granted before it
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      add_update <= 1'b0;
      add_zero <= 1'b0;
      add_respond <= 1'b0;
      add_copy <= 1'b0;
      add_drop <= 1'b0;
    end else begin
      add_update <= read_update && !grant_clear_all;
      add_zero <= read_zero && !grant_clear_all;
      add_respond <= read_respond;
      add_copy <= read_copy;
      add_drop <= read_drop;
    end
  end

  // Macro data is registered here, next to the macros, so the add stage starts from flops
  always_ff @(posedge gclk) begin
    add_entry <= read_entry;
    add_bytes <= read_bytes;
    forward_previous <= match_add && add_update && !read_blank;
    stored_bytes <= forward_bytes | (take_macro ? macro_bytes : 64'd0);
    stored_packets <= forward_packets | (take_macro ? macro_packets[47:0] : 48'd0);
  end

  // The only path by which the byte count reaches the adder
  assign byte_increment = add_bytes;

  assign old_bytes = forward_previous ? result_bytes : stored_bytes;
  assign old_packets = forward_previous ? result_packets : stored_packets;

  // WRITE STAGE

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_update <= 1'b0;
      write_zero <= 1'b0;
      write_respond <= 1'b0;
    end else begin
      write_update <= add_update && !grant_clear_all;
      write_zero <= add_zero && !grant_clear_all;
      write_respond <= add_respond;
    end
  end

  always_ff @(posedge gclk) begin
    write_entry <= add_entry;
    result_bytes <= old_bytes + 64'(byte_increment);
    result_packets <= old_packets + 48'(add_update);
  end

  // Management operations add nothing, so the result is the value before the operation
  assign rsp_valid = write_respond;
  assign rsp_bytes = result_bytes;
  assign rsp_packets = result_packets;

  // Pending update history
  // Shifts every cycle, so entry 0 always holds the write that lands with the next macro read.
  always_ff @(posedge gclk) begin
    if (!rst_n || grant_clear_all) begin
      history_live <= '0;
    end else begin
      history_live <= HISTORY'({history_live, write_update || write_zero});
    end
  end

  always_ff @(posedge gclk) begin
    history_zero[0] <= write_zero;
    history_entry[0] <= write_entry;
    history_bytes[0] <= result_bytes;
    history_packets[0] <= result_packets;
    for (int k = 1; k < HISTORY; k++) begin
      history_zero[k] <= history_zero[k-1];
      history_entry[k] <= history_entry[k-1];
      history_bytes[k] <= history_bytes[k-1];
      history_packets[k] <= history_packets[k-1];
    end
  end

  // SNAPSHOT WRITER

  // The byte word goes to the store from the add stage, and the packet word waits in its slot for a free cycle
  always_ff @(posedge gclk) begin
    if (add_copy) begin
      slot_entry[push_pointer[1:0]] <= add_entry;
      slot_packets[push_pointer[1:0]] <= old_packets;
    end
  end

  assign packet_write = !add_copy && push_pointer != pop_pointer;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      pop_pointer <= '0;
    end else begin
      if (add_copy) begin
        push_pointer <= push_pointer + 3'd1;
      end
      if (packet_write) begin
        pop_pointer <= pop_pointer + 3'd1;
      end
    end
  end

  assign snap_write_en = add_copy || packet_write;
  assign snap_addr = add_copy ? {1'b0, add_entry} : {1'b1, slot_entry[pop_pointer[1:0]]};
  assign snap_write_data = add_copy ? old_bytes : {16'd0, slot_packets[pop_pointer[1:0]]};

  // OVERFLOW AND DROP COUNTS

  logic [2:0]  overflow_events;
  logic [32:0] overflow_sum;

  // Overflow pulses depend on this cycle's grants, so they are counted a cycle later
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      overflow_pulse <= '0;
    end else begin
      overflow_pulse <= overflow;
    end
  end

  assign overflow_events = 3'(overflow_pulse[0]) + 3'(overflow_pulse[1]) + 3'(overflow_pulse[2]) + 3'(overflow_pulse[3]);
  assign overflow_sum = {1'b0, overflow_count} + 33'(overflow_events);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      overflow_count <= '0;
      dropped_count <= '0;
    end else begin
      overflow_count <= overflow_sum[32] ? 32'hFFFF_FFFF : overflow_sum[31:0];
      if (add_drop && !(&dropped_count)) begin
        dropped_count <= dropped_count + 32'd1;
      end
    end
  end

endmodule
