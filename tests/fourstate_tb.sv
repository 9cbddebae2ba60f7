// Four-state reset check with every flop and macro word starting unknown.
`timescale 1ns/1ps

module mesite_tlm_fourstate_tb;

  import tlm_pkg::*;

  // SPECIFIED TIMING
  localparam real CORE_PERIOD = 0.8889;
  localparam real CORE_HIGH = 0.444;
  localparam real TS_PERIOD = 4.0;
  localparam int  CORE_RESET_CYCLES = 24;     // shortest core_rst_n pulse
  localparam int  TS_RESET_CYCLES = 8;        // shortest ts_rst_n pulse
  localparam int  LANE_FIRST_EDGE = 4;        // first edge after release that takes lane inputs
  localparam int  INGRESS_FIRST_EDGE = 5;     // first edge after release that can transfer a beat
  localparam int  COUNTER_WINDOW = 8;         // event port cycle to a read that must include it
  localparam int  STATUS_WINDOW = 52;         // pulse port cycle to a read that must include it
  localparam int  RESPONSE_LIMIT = 80;
  localparam int  WATCHDOG_CYCLES = 3000;

  // CLOCKS
  logic core_clk = 0;
  logic ts_clk = 0;

  initial begin
    #1;
    forever begin
      core_clk = 1;
      #(CORE_HIGH);
      core_clk = 0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  initial begin
    #1.37;
    forever begin
      ts_clk = 1;
      #(TS_PERIOD / 2);
      ts_clk = 0;
      #(TS_PERIOD / 2);
    end
  end

  // PORTS
  logic         core_rst_n;
  logic         ts_rst_n;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   scan_out;
  logic [3:0]   ev_valid = 0;
  logic [3:0][47:0] ev_data = 0;
  logic [3:0]   smp_valid = 0;
  logic [3:0][27:0] smp_data = 0;
  logic [383:0] ls_pulse = 0;
  logic         in_tvalid = 0;
  logic [63:0]  in_tdata = 0;
  logic         in_tlast = 0;
  wire          in_tready;
  wire          out_tvalid;
  wire  [127:0] out_tdata;
  wire          out_tlast;
  logic         out_tready = 1;
  logic [63:0]  ts_tod = 64'h0000_0123_4567_89ab;
  logic         ts_epoch = 0;

  mesite_tlm dut (
    .core_clk        (core_clk),
    .ts_clk          (ts_clk),
    .core_rst_n      (core_rst_n),
    .ts_rst_n        (ts_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ev0_valid       (ev_valid[0]),
    .ev0_data        (ev_data[0]),
    .ev1_valid       (ev_valid[1]),
    .ev1_data        (ev_data[1]),
    .ev2_valid       (ev_valid[2]),
    .ev2_data        (ev_data[2]),
    .ev3_valid       (ev_valid[3]),
    .ev3_data        (ev_data[3]),
    .smp0_valid      (smp_valid[0]),
    .smp0_data       (smp_data[0]),
    .smp1_valid      (smp_valid[1]),
    .smp1_data       (smp_data[1]),
    .smp2_valid      (smp_valid[2]),
    .smp2_data       (smp_data[2]),
    .smp3_valid      (smp_valid[3]),
    .smp3_data       (smp_data[3]),
    .ls_pulse        (ls_pulse),
    .mgmt_in_tvalid  (in_tvalid),
    .mgmt_in_tready  (in_tready),
    .mgmt_in_tdata   (in_tdata),
    .mgmt_in_tlast   (in_tlast),
    .mgmt_out_tvalid (out_tvalid),
    .mgmt_out_tready (out_tready),
    .mgmt_out_tdata  (out_tdata),
    .mgmt_out_tlast  (out_tlast),
    .ts_tod          (ts_tod),
    .ts_epoch        (ts_epoch)
  );

  // VERDICT
  function automatic void fail(string reason);
    $display("FOURSTATE FAIL: %s", reason);
    $fatal(1);
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog, run still going after %0d core_clk cycles", WATCHDOG_CYCLES));
  end

  // EDGE COUNT
  // Edge 1 is the first core_clk rising edge after core_rst_n rises.
  int edge_count = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      edge_count <= edge_count + 1;
    end
  end

  // CONTROL OUTPUTS
  // The two handshake outputs must be low from the moment core_rst_n is low, before any
  // clock edge. Every control output must be known from the end of the shortest reset on.
  bit controls_checked = 0;

  function automatic string unknown_control();
    if ($isunknown(in_tready)) return $sformatf("mgmt_in_tready is %b", in_tready);
    if ($isunknown(out_tvalid)) return $sformatf("mgmt_out_tvalid is %b", out_tvalid);
    if ($isunknown(out_tlast)) return $sformatf("mgmt_out_tlast is %b", out_tlast);
    if ($isunknown(scan_out)) return $sformatf("scan_out is %b", scan_out);
    return "";
  endfunction

  task automatic check_reset_ports(string when);
    if (in_tready !== 1'b0) fail($sformatf("mgmt_in_tready is %b with core_rst_n low, %s", in_tready, when));
    if (out_tvalid !== 1'b0) fail($sformatf("mgmt_out_tvalid is %b with core_rst_n low, %s", out_tvalid, when));
  endtask

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      check_reset_ports($sformatf("at %0.3f ns", $realtime));
    end
    if (controls_checked && unknown_control() != "") begin
      fail($sformatf("%s at %0.3f ns, edge %0d after release", unknown_control(), $realtime, edge_count));
    end
  end

  // QUALIFIERS
  // Icarus takes an unknown if condition as false, so a valid bit, pointer or state register that
  // missed its reset can hide behind an if and still pass the port checks. Each one that the
  // specification resets is checked directly from the release of core_rst_n on.
  `define QUALIFIER(path) if ($isunknown(dut.path)) return `"path`";

  function automatic string unknown_qualifier();
    // lanes
    `QUALIFIER(u_event_lane0.out_valid)
    `QUALIFIER(u_event_lane1.out_valid)
    `QUALIFIER(u_event_lane2.out_valid)
    `QUALIFIER(u_event_lane3.out_valid)
    `QUALIFIER(u_sample_lane0.out_valid)
    `QUALIFIER(u_sample_lane1.out_valid)
    `QUALIFIER(u_sample_lane2.out_valid)
    `QUALIFIER(u_sample_lane3.out_valid)
    // crossbar queues
    `QUALIFIER(u_crossbar.head_valid)
    `QUALIFIER(u_crossbar.g_bank[0].g_lane[0].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[0].g_lane[1].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[0].g_lane[2].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[0].g_lane[3].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[1].g_lane[0].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[1].g_lane[1].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[1].g_lane[2].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[1].g_lane[3].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[2].g_lane[0].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[2].g_lane[1].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[2].g_lane[2].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[2].g_lane[3].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[3].g_lane[0].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[3].g_lane[1].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[3].g_lane[2].tail_valid)
    `QUALIFIER(u_crossbar.g_bank[3].g_lane[3].tail_valid)
    // bank 0
    `QUALIFIER(u_bank0.read_update)
    `QUALIFIER(u_bank0.read_zero)
    `QUALIFIER(u_bank0.read_respond)
    `QUALIFIER(u_bank0.read_reserve)
    `QUALIFIER(u_bank0.read_drop)
    `QUALIFIER(u_bank0.add_update)
    `QUALIFIER(u_bank0.add_zero)
    `QUALIFIER(u_bank0.add_respond)
    `QUALIFIER(u_bank0.add_copy)
    `QUALIFIER(u_bank0.add_drop)
    `QUALIFIER(u_bank0.write_update)
    `QUALIFIER(u_bank0.write_zero)
    `QUALIFIER(u_bank0.write_respond)
    `QUALIFIER(u_bank0.history_live)
    `QUALIFIER(u_bank0.entry_valid)
    `QUALIFIER(u_bank0.copy_pending)
    `QUALIFIER(u_bank0.slots_used)
    `QUALIFIER(u_bank0.push_pointer)
    `QUALIFIER(u_bank0.pop_pointer)
    `QUALIFIER(u_bank0.rr_mask)
    `QUALIFIER(u_bank0.busy_run)
    `QUALIFIER(u_bank0.overflow_pulse)
    `QUALIFIER(u_bank0.overflow_count)
    `QUALIFIER(u_bank0.dropped_count)
    `QUALIFIER(u_store0.read_pending)
    // bank 1
    `QUALIFIER(u_bank1.read_update)
    `QUALIFIER(u_bank1.read_zero)
    `QUALIFIER(u_bank1.read_respond)
    `QUALIFIER(u_bank1.read_reserve)
    `QUALIFIER(u_bank1.read_drop)
    `QUALIFIER(u_bank1.add_update)
    `QUALIFIER(u_bank1.add_zero)
    `QUALIFIER(u_bank1.add_respond)
    `QUALIFIER(u_bank1.add_copy)
    `QUALIFIER(u_bank1.add_drop)
    `QUALIFIER(u_bank1.write_update)
    `QUALIFIER(u_bank1.write_zero)
    `QUALIFIER(u_bank1.write_respond)
    `QUALIFIER(u_bank1.history_live)
    `QUALIFIER(u_bank1.entry_valid)
    `QUALIFIER(u_bank1.copy_pending)
    `QUALIFIER(u_bank1.slots_used)
    `QUALIFIER(u_bank1.push_pointer)
    `QUALIFIER(u_bank1.pop_pointer)
    `QUALIFIER(u_bank1.rr_mask)
    `QUALIFIER(u_bank1.busy_run)
    `QUALIFIER(u_bank1.overflow_pulse)
    `QUALIFIER(u_bank1.overflow_count)
    `QUALIFIER(u_bank1.dropped_count)
    `QUALIFIER(u_store1.read_pending)
    // bank 2
    `QUALIFIER(u_bank2.read_update)
    `QUALIFIER(u_bank2.read_zero)
    `QUALIFIER(u_bank2.read_respond)
    `QUALIFIER(u_bank2.read_reserve)
    `QUALIFIER(u_bank2.read_drop)
    `QUALIFIER(u_bank2.add_update)
    `QUALIFIER(u_bank2.add_zero)
    `QUALIFIER(u_bank2.add_respond)
    `QUALIFIER(u_bank2.add_copy)
    `QUALIFIER(u_bank2.add_drop)
    `QUALIFIER(u_bank2.write_update)
    `QUALIFIER(u_bank2.write_zero)
    `QUALIFIER(u_bank2.write_respond)
    `QUALIFIER(u_bank2.history_live)
    `QUALIFIER(u_bank2.entry_valid)
    `QUALIFIER(u_bank2.copy_pending)
    `QUALIFIER(u_bank2.slots_used)
    `QUALIFIER(u_bank2.push_pointer)
    `QUALIFIER(u_bank2.pop_pointer)
    `QUALIFIER(u_bank2.rr_mask)
    `QUALIFIER(u_bank2.busy_run)
    `QUALIFIER(u_bank2.overflow_pulse)
    `QUALIFIER(u_bank2.overflow_count)
    `QUALIFIER(u_bank2.dropped_count)
    `QUALIFIER(u_store2.read_pending)
    // bank 3
    `QUALIFIER(u_bank3.read_update)
    `QUALIFIER(u_bank3.read_zero)
    `QUALIFIER(u_bank3.read_respond)
    `QUALIFIER(u_bank3.read_reserve)
    `QUALIFIER(u_bank3.read_drop)
    `QUALIFIER(u_bank3.add_update)
    `QUALIFIER(u_bank3.add_zero)
    `QUALIFIER(u_bank3.add_respond)
    `QUALIFIER(u_bank3.add_copy)
    `QUALIFIER(u_bank3.add_drop)
    `QUALIFIER(u_bank3.write_update)
    `QUALIFIER(u_bank3.write_zero)
    `QUALIFIER(u_bank3.write_respond)
    `QUALIFIER(u_bank3.history_live)
    `QUALIFIER(u_bank3.entry_valid)
    `QUALIFIER(u_bank3.copy_pending)
    `QUALIFIER(u_bank3.slots_used)
    `QUALIFIER(u_bank3.push_pointer)
    `QUALIFIER(u_bank3.pop_pointer)
    `QUALIFIER(u_bank3.rr_mask)
    `QUALIFIER(u_bank3.busy_run)
    `QUALIFIER(u_bank3.overflow_pulse)
    `QUALIFIER(u_bank3.overflow_count)
    `QUALIFIER(u_bank3.dropped_count)
    `QUALIFIER(u_store3.read_pending)
    // histogram 0
    `QUALIFIER(u_hist0.lookup_sample)
    `QUALIFIER(u_hist0.lookup_read)
    `QUALIFIER(u_hist0.lookup_read_clear)
    `QUALIFIER(u_hist0.lookup_clear_all)
    `QUALIFIER(u_hist0.add_sample)
    `QUALIFIER(u_hist0.add_read)
    `QUALIFIER(u_hist0.add_read_clear)
    `QUALIFIER(u_hist0.add_clear_all)
    `QUALIFIER(u_hist0.write_live)
    `QUALIFIER(u_hist0.write_respond)
    `QUALIFIER(u_hist0.held_live)
    `QUALIFIER(u_hist0.word_valid)
    // histogram 1
    `QUALIFIER(u_hist1.lookup_sample)
    `QUALIFIER(u_hist1.lookup_read)
    `QUALIFIER(u_hist1.lookup_read_clear)
    `QUALIFIER(u_hist1.lookup_clear_all)
    `QUALIFIER(u_hist1.add_sample)
    `QUALIFIER(u_hist1.add_read)
    `QUALIFIER(u_hist1.add_read_clear)
    `QUALIFIER(u_hist1.add_clear_all)
    `QUALIFIER(u_hist1.write_live)
    `QUALIFIER(u_hist1.write_respond)
    `QUALIFIER(u_hist1.held_live)
    `QUALIFIER(u_hist1.word_valid)
    // histogram 2
    `QUALIFIER(u_hist2.lookup_sample)
    `QUALIFIER(u_hist2.lookup_read)
    `QUALIFIER(u_hist2.lookup_read_clear)
    `QUALIFIER(u_hist2.lookup_clear_all)
    `QUALIFIER(u_hist2.add_sample)
    `QUALIFIER(u_hist2.add_read)
    `QUALIFIER(u_hist2.add_read_clear)
    `QUALIFIER(u_hist2.add_clear_all)
    `QUALIFIER(u_hist2.write_live)
    `QUALIFIER(u_hist2.write_respond)
    `QUALIFIER(u_hist2.held_live)
    `QUALIFIER(u_hist2.word_valid)
    // histogram 3
    `QUALIFIER(u_hist3.lookup_sample)
    `QUALIFIER(u_hist3.lookup_read)
    `QUALIFIER(u_hist3.lookup_read_clear)
    `QUALIFIER(u_hist3.lookup_clear_all)
    `QUALIFIER(u_hist3.add_sample)
    `QUALIFIER(u_hist3.add_read)
    `QUALIFIER(u_hist3.add_read_clear)
    `QUALIFIER(u_hist3.add_clear_all)
    `QUALIFIER(u_hist3.write_live)
    `QUALIFIER(u_hist3.write_respond)
    `QUALIFIER(u_hist3.held_live)
    `QUALIFIER(u_hist3.word_valid)
    // link-status group 0
    `QUALIFIER(u_ls0.pulse_in)
    `QUALIFIER(u_ls0.slot_link)
    `QUALIFIER(u_ls0.slot_word)
    `QUALIFIER(u_ls0.first_rotation)
    `QUALIFIER(u_ls0.quiet)
    `QUALIFIER(u_ls0.slot_nonzero)
    `QUALIFIER(u_ls0.add_valid)
    `QUALIFIER(u_ls0.add_respond)
    `QUALIFIER(u_ls0.add_clear)
    `QUALIFIER(u_ls0.add_uncorrected)
    `QUALIFIER(u_ls0.write_valid)
    `QUALIFIER(u_ls0.write_respond)
    `QUALIFIER(u_ls0.write_clear)
    // link-status group 1
    `QUALIFIER(u_ls1.pulse_in)
    `QUALIFIER(u_ls1.slot_link)
    `QUALIFIER(u_ls1.slot_word)
    `QUALIFIER(u_ls1.first_rotation)
    `QUALIFIER(u_ls1.quiet)
    `QUALIFIER(u_ls1.slot_nonzero)
    `QUALIFIER(u_ls1.add_valid)
    `QUALIFIER(u_ls1.add_respond)
    `QUALIFIER(u_ls1.add_clear)
    `QUALIFIER(u_ls1.add_uncorrected)
    `QUALIFIER(u_ls1.write_valid)
    `QUALIFIER(u_ls1.write_respond)
    `QUALIFIER(u_ls1.write_clear)
    // link-status group 2
    `QUALIFIER(u_ls2.pulse_in)
    `QUALIFIER(u_ls2.slot_link)
    `QUALIFIER(u_ls2.slot_word)
    `QUALIFIER(u_ls2.first_rotation)
    `QUALIFIER(u_ls2.quiet)
    `QUALIFIER(u_ls2.slot_nonzero)
    `QUALIFIER(u_ls2.add_valid)
    `QUALIFIER(u_ls2.add_respond)
    `QUALIFIER(u_ls2.add_clear)
    `QUALIFIER(u_ls2.add_uncorrected)
    `QUALIFIER(u_ls2.write_valid)
    `QUALIFIER(u_ls2.write_respond)
    `QUALIFIER(u_ls2.write_clear)
    // link-status group 3
    `QUALIFIER(u_ls3.pulse_in)
    `QUALIFIER(u_ls3.slot_link)
    `QUALIFIER(u_ls3.slot_word)
    `QUALIFIER(u_ls3.first_rotation)
    `QUALIFIER(u_ls3.quiet)
    `QUALIFIER(u_ls3.slot_nonzero)
    `QUALIFIER(u_ls3.add_valid)
    `QUALIFIER(u_ls3.add_respond)
    `QUALIFIER(u_ls3.add_clear)
    `QUALIFIER(u_ls3.add_uncorrected)
    `QUALIFIER(u_ls3.write_valid)
    `QUALIFIER(u_ls3.write_respond)
    `QUALIFIER(u_ls3.write_clear)
    // export and egress
    `QUALIFIER(u_export.cut)
    `QUALIFIER(u_export.epoch_bit)
    `QUALIFIER(u_export.epoch_count)
    `QUALIFIER(u_export.overrun_count)
    `QUALIFIER(u_export.state)
    `QUALIFIER(u_export.issue_count)
    `QUALIFIER(u_export.phase)
    `QUALIFIER(u_export.outstanding)
    `QUALIFIER(u_export.pipe_valid)
    `QUALIFIER(u_export.slot_full)
    `QUALIFIER(u_export.write_slot)
    `QUALIFIER(u_export.read_slot)
    `QUALIFIER(u_export.beat_index)
    `QUALIFIER(u_export.u_egress.in_packet)
    `QUALIFIER(u_export.u_egress.response_last)
    `QUALIFIER(u_export.u_egress.skid_valid)
    `QUALIFIER(u_export.u_egress.out_valid)
    `QUALIFIER(u_export.u_egress.out_last)
    // management and status
    `QUALIFIER(u_mgmt.beat_valid)
    `QUALIFIER(u_mgmt.in_ready)
    `QUALIFIER(u_mgmt.state)
    `QUALIFIER(u_mgmt.kind)
    `QUALIFIER(u_mgmt.status_code)
    `QUALIFIER(u_mgmt.bank_op_valid)
    `QUALIFIER(u_mgmt.hist_op_valid)
    `QUALIFIER(u_mgmt.ls_op_valid)
    `QUALIFIER(u_mgmt.bank_pending)
    `QUALIFIER(u_mgmt.hist_pending)
    `QUALIFIER(u_mgmt.ls_pending)
    `QUALIFIER(u_mgmt.snapshot_enable)
    `QUALIFIER(u_mgmt.rsp_count)
    `QUALIFIER(u_mgmt.write_slot)
    `QUALIFIER(u_mgmt.read_slot)
    `QUALIFIER(u_status.sticky)
    `QUALIFIER(u_status.enable)
    // timestamp
    `QUALIFIER(u_timestamp.request)
    `QUALIFIER(u_timestamp.acknowledge)
    `QUALIFIER(u_timestamp.armed)
    `QUALIFIER(u_timestamp.software_request)
    return "";
  endfunction

  `undef QUALIFIER

  always @(negedge core_clk) begin
    if (controls_checked && unknown_qualifier() != "") begin
      fail($sformatf("%s is unknown at %0.3f ns, edge %0d after release", unknown_qualifier(), $realtime, edge_count));
    end
  end

  // EGRESS MONITOR
  logic [127:0] responses[$];

  always @(posedge core_clk) begin
    if (out_tvalid === 1'b1 && out_tready) begin
      if (out_tlast !== 1'b1) fail($sformatf("response beat %h without tlast", out_tdata));
      responses.push_back(out_tdata);
    end
  end

  // MANAGEMENT
  logic [7:0] tag = 0;

  function automatic logic [63:0] header(logic [3:0] opcode, logic [15:0] address);
    return {32'd0, address, tag, 4'd0, opcode};
  endfunction

  // Called at a falling edge. The beat transfers at the first rising edge that finds tready high.
  task automatic send_request(logic [3:0] opcode, logic [15:0] address, output int transfer_edge);
    tag = tag + 8'd1;
    in_tvalid = 1;
    in_tdata = header(opcode, address);
    in_tlast = 1;
    while (in_tready !== 1'b1) @(negedge core_clk);
    transfer_edge = edge_count + 1;
    @(negedge core_clk);
    in_tvalid = 0;
    in_tdata = 0;
    in_tlast = 0;
  endtask

  task automatic expect_response(string what, logic [47:0] data_high, logic [63:0] data);
    logic [127:0] beat;
    logic [127:0] expected;
    int waited = 0;

    while (responses.size() == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > RESPONSE_LIMIT) fail($sformatf("no response to %s within %0d cycles", what, RESPONSE_LIMIT));
    end

    beat = responses.pop_front();
    expected = {data, data_high, tag, STATUS_OK, KIND_RESPONSE};
    if ($isunknown(beat)) fail($sformatf("%s response %h has unknown bits", what, beat));
    if (beat !== expected) fail($sformatf("%s response %h, expected %h", what, beat, expected));
    $display("%-28s %h", what, beat);
  endtask

  task automatic read_word(string what, logic [3:0] opcode, logic [15:0] address, logic [47:0] data_high, logic [63:0] data);
    int transfer_edge;
    send_request(opcode, address, transfer_edge);
    expect_response(what, data_high, data);
  endtask

  task automatic wait_for_edge(int count);
    do @(negedge core_clk); while (edge_count < count);
  endtask

  // TRAFFIC
  // Lane l sends one event to bank l, one sample to its own histogram, and group l gets
  // pulses on one link. Each goes to a different word, so every expected value is 0 or 1.
  // Each table lists lane 3 first, down to lane 0.
  logic [3:0][5:0]  event_link = {6'd19, 6'd14, 6'd9, 6'd4};
  logic [3:0][13:0] event_bytes = {14'd407, 14'd307, 14'd207, 14'd107};
  logic [3:0][3:0]  sample_link = {4'd5, 4'd4, 4'd3, 4'd2};
  logic [3:0][23:0] sample_occupancy = {24'h100000, 24'd100, 24'd5, 24'd0};
  logic [3:0][3:0]  sample_bin = {4'd15, 4'd7, 4'd3, 4'd0};
  logic [3:0][5:0]  pulse_link = {6'd56, 6'd39, 6'd22, 6'd5};
  logic [3:0][5:0]  pulse_types = {6'b111111, 6'b100000, 6'b000100, 6'b000011};
  logic [3:0][1:0]  pulse_word = {2'd1, 2'd2, 2'd1, 2'd0};

  function automatic logic [15:0] counter_address(int lane);
    return 16'(event_link[lane] * CLASSES + lane + 1);
  endfunction

  function automatic logic [15:0] histogram_address(int lane);
    return 16'(lane * 128 + sample_link[lane] * 8 + sample_bin[lane] / 2);
  endfunction

  function automatic logic [63:0] histogram_word(int lane);
    return sample_bin[lane] % 2 ? {32'd1, 32'd0} : {32'd0, 32'd1};
  endfunction

  function automatic logic [15:0] status_address(int group);
    return 16'(pulse_link[group] * 4 + pulse_word[group]);
  endfunction

  function automatic logic [63:0] status_word(int group);
    logic [5:0]  types;
    logic [63:0] word;
    types = pulse_types[group];
    word = '0;
    word[0] = types[2 * pulse_word[group]];
    word[32] = types[2 * pulse_word[group] + 1];
    return word;
  endfunction

  task automatic drive_first_cycle();
    for (int l = 0; l < 4; l++) begin
      ev_valid[l] = 1;
      ev_data[l] = {24'd0, event_bytes[l], 1'(l == 3), 3'(l + 1), event_link[l]};
      smp_valid[l] = 1;
      smp_data[l] = {sample_occupancy[l], sample_link[l]};
      ls_pulse[STATUS_TYPES * pulse_link[l] +: STATUS_TYPES] = pulse_types[l];
    end
  endtask

  task automatic clear_lanes();
    ev_valid = 0;
    ev_data = 0;
    smp_valid = 0;
    smp_data = 0;
    ls_pulse = 0;
  endtask

  // RESETS
  // The resets start unknown and fall at 0.2 ns. A reset that is low from time 0 makes no
  // falling edge, so the asynchronous clears would wait for the first clock edge.
  initial begin
    #0.2;
    core_rst_n = 0;
    ts_rst_n = 0;
  end

  initial begin
    #0.2;
    repeat (TS_RESET_CYCLES) @(posedge ts_clk);
    #0.1;
    ts_rst_n = 1;
  end

  initial begin
    int transfer_edge;

    #0.5;
    check_reset_ports("before the first core_clk edge");

    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    controls_checked = 1;
    core_rst_n = 1;

    // FIRST ACCEPTED CYCLE
    wait_for_edge(LANE_FIRST_EDGE - 1);
    drive_first_cycle();
    fork
      begin
        @(negedge core_clk);
        clear_lanes();
      end
    join_none
    send_request(OPC_REG_READ, REG_ID, transfer_edge);
    if (transfer_edge != INGRESS_FIRST_EDGE) begin
      fail($sformatf("first ingress beat transferred at edge %0d, expected %0d", transfer_edge, INGRESS_FIRST_EDGE));
    end
    expect_response("ID", '0, ID_VALUE);

    // COUNTERS AND HISTOGRAMS
    wait_for_edge(LANE_FIRST_EDGE + COUNTER_WINDOW);
    for (int l = 0; l < 4; l++) begin
      read_word($sformatf("counter %0d", counter_address(l)), OPC_COUNTER_READ, counter_address(l), 48'd1, 64'(event_bytes[l]));
    end
    read_word("counter 0, no events", OPC_COUNTER_READ, 16'd0, '0, '0);
    read_word("DROPPED_CELLS of bank 3", OPC_REG_READ, REG_DROPPED_CELLS + 16'd3, '0, 64'd1);

    for (int l = 0; l < 4; l++) begin
      read_word($sformatf("histogram %0d", histogram_address(l)), OPC_HIST_READ, histogram_address(l), '0, histogram_word(l));
    end
    read_word("histogram 511, no samples", OPC_HIST_READ, 16'd511, '0, '0);

    // LINK STATUS
    wait_for_edge(LANE_FIRST_EDGE + STATUS_WINDOW);
    for (int g = 0; g < 4; g++) begin
      read_word($sformatf("link status %0d", status_address(g)), OPC_LS_READ, status_address(g), '0, status_word(g));
    end
    read_word("link status 254, no pulses", OPC_LS_READ, 16'd254, '0, '0);

    // QUIET EGRESS
    repeat (20) @(negedge core_clk);
    if (responses.size() != 0) fail($sformatf("unexpected egress beat %h", responses[0]));

    $display("FOURSTATE PASS");
    $finish(0);
  end

endmodule
