`timescale 1ns/1ps

module mesite_tlm_tb;

  import tlm_pkg::*;

  // SPECIFIED TIMING
  localparam int CORE_RESET_CYCLES = 24;      // shortest core_rst_n pulse, core_clk cycles
  localparam int TS_RESET_CYCLES = 8;         // shortest ts_rst_n pulse, ts_clk cycles
  localparam int LANE_FIRST_EDGE = 4;         // first core_clk edge after release that takes lane inputs
  localparam int INGRESS_FIRST_EDGE = 5;      // first core_clk edge after release that can transfer a beat
  localparam int TS_FIRST_EDGE = 4;           // first ts_clk edge after release that takes ts_epoch
  localparam int CUT_EARLIEST = 4;            // first new-epoch core_clk edge, counted from the ts_epoch edge
  localparam int CUT_LATEST = 6;
  localparam int SOFT_CUT_LATEST = 48;        // the same after a TICK request is accepted
  localparam int HEADER_BOUND = 773;          // cut cycle to export header, egress never held
  localparam int HEADER_BOUND_QUIET = 328;    // the same with no events during the copy
  localparam int EXPORT_CYCLES = 1028;        // header to last entry beat, egress never held
  localparam int STATUS_READ_LATENCY = 53;    // link-status read, last beat to response
  localparam int EPOCH_SPACING = 12;          // closest ts_epoch pulses that are always taken, ts_clk cycles
  localparam longint unsigned TOD_STEP = 4;

  // CLOCKS
  logic core_clk = 0;
  logic ts_clk = 0;
  real  core_period_ns = 0.8889;
  int   core_high_ps = 444;
  int   core_low_ps = 445;
  int   cycle = 0;
  int   ts_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ps = int'(core_period_ns * 500.0);
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
  end

  initial begin
    #1;
    forever begin
      core_clk = 1;
      #(core_high_ps * 1ps);
      core_clk = 0;
      #(core_low_ps * 1ps);
    end
  end

  // The low phase of ts_clk wanders by up to 20 ps so that the two clocks slide
  // through every phase, since 4.5 core periods would otherwise repeat every 8 ns.
  initial begin
    #1.37;
    forever begin
      ts_clk = 1;
      #2.0;
      ts_clk = 0;
      #((1980 + $urandom_range(0, 40)) * 1ps);
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ts_clk) ts_cycle <= ts_cycle + 1;

  // PORTS
  logic         core_rst_n = 0;
  logic         ts_rst_n = 0;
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
  logic         out_tready = 0;
  logic [63:0]  ts_tod = 64'h0000_0000_ffff_c000;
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

  tlm_ref_model model ();

  // RUN CONTROL
  string test_name = "random";
  int    seed = 1;
  int    watchdog_cycles = 400000;
  bit    checking = 0;
  int    bench_errors = 0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40) $display("MISMATCH at %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic int errors();
    return bench_errors + model.error_count;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 7919 + 17));
  end

  always @(posedge core_clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("MISMATCH watchdog expired in test %s after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // RESET STATE
  int  core_release_cycle = 1 << 30;
  int  ts_release_cycle = 1 << 30;
  bit  core_in_reset = 1;
  bit  ts_in_reset = 1;

  function automatic bit lanes_open();
    return !core_in_reset && cycle >= core_release_cycle + LANE_FIRST_EDGE - 1;
  endfunction

  function automatic bit epoch_open();
    return !ts_in_reset && ts_cycle >= ts_release_cycle + TS_FIRST_EDGE - 1 && lanes_open()
           && cycle >= core_release_cycle + LANE_FIRST_EDGE + 8;
  endfunction

  // TIME OF DAY
  always @(posedge ts_clk) ts_tod <= ts_tod + TOD_STEP;

  always @(posedge core_clk) log_tod();

  function automatic void log_tod();
    while (model.tod_log.size() <= cycle) model.tod_log.push_back(ts_tod);
  endfunction

  // LANE PLANS
  // Directed cases book lane inputs for a future cycle. The generators fill
  // whatever is not booked.
  typedef struct packed {
    logic [3:0]       valid;
    logic [3:0][47:0] data;
  } event_step_t;

  typedef struct packed {
    logic [3:0]       valid;
    logic [3:0][27:0] data;
  } sample_step_t;

  event_step_t  event_plan[int];
  sample_step_t sample_plan[int];
  logic [383:0] pulse_plan[int];

  typedef enum int {EVENTS_OFF, EVENTS_SPREAD, EVENTS_FULL} event_mode_t;
  typedef enum int {SAMPLES_OFF, SAMPLES_RANDOM, SAMPLES_FULL} sample_mode_t;
  typedef enum int {PULSES_OFF, PULSES_RANDOM, PULSES_ALL, PULSES_MASK} pulse_mode_t;

  event_mode_t  event_mode = EVENTS_OFF;
  sample_mode_t sample_mode = SAMPLES_OFF;
  pulse_mode_t  pulse_mode = PULSES_OFF;
  int           event_percent = 50;
  int           sample_percent = 50;
  int           pulse_one_in = 16;
  logic [383:0] pulse_mask = 0;
  int           drop_percent = 10;
  int           bank_recent[4][4] = '{default: '{default: 0}};
  int           lane_last[4] = '{-10, -10, -10, -10};
  int           sample_last[4] = '{-10, -10, -10, -10};
  int           full_phase = 0;

  function automatic logic [47:0] event_word(int link, int cls, bit drop, int bytes);
    logic [47:0] word = {$urandom(), $urandom()};
    word[5:0] = link[5:0];
    word[8:6] = cls[2:0];
    word[9] = drop;
    word[23:10] = bytes[13:0];
    return word;
  endfunction

  // Spread traffic keeps each entry on one lane, so the order of its updates is the
  // order of their lane cycles and a read that races them has one answer.
  function automatic int lane_of(int link, int cls);
    return (link / 4 + cls) % 4;
  endfunction

  function automatic logic [47:0] spread_event(int lane, int bank);
    int group = $urandom_range(0, 15);
    int cls = ((lane - group % 4 + 8) % 4) + 4 * $urandom_range(0, 1);
    return event_word(group * 4 + bank, cls, $urandom_range(0, 99) < drop_percent, $urandom_range(0, 16383));
  endfunction

  function automatic logic [27:0] sample_word(int link);
    int bin = $urandom_range(0, 15);
    int occupancy;
    if (bin == 0) occupancy = 0;
    else if (bin == 15) occupancy = $urandom_range(1 << 14, (1 << 24) - 1);
    else occupancy = $urandom_range(1 << (bin - 1), (1 << bin) - 1);
    if ($urandom_range(0, 15) == 0) occupancy = ($urandom_range(0, 1) == 1) ? (1 << 24) - 1 : (1 << 14);
    return {occupancy[23:0], link[3:0]};
  endfunction

  // LANE DRIVERS
  always @(negedge core_clk) drive_lanes();

  function automatic void drive_lanes();
    logic [3:0] valid = 0;
    logic [3:0][47:0] data = ev_data;
    logic [3:0] sample_valid = 0;
    logic [3:0][27:0] sample_data = smp_data;
    logic [383:0] pulses = 0;
    int used[4] = '{0, 0, 0, 0};

    // Events
    if (event_mode == EVENTS_FULL) begin
      if (cycle % 2 == 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          valid[lane] = 1;
          data[lane] = spread_event(lane, (lane + full_phase) % 4);
        end
        full_phase++;
      end
    end else if (event_mode == EVENTS_SPREAD) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (cycle - lane_last[lane] >= 2 && $urandom_range(0, 99) < event_percent) begin
          int start = $urandom_range(0, 3);
          for (int k = 0; k < 4 && !valid[lane]; k++) begin
            int bank = (start + k) % 4;
            int recent = used[bank];
            for (int back = 0; back < 3; back++) recent += bank_recent[back][bank];
            if (recent < 2) begin
              valid[lane] = 1;
              data[lane] = spread_event(lane, bank);
              used[bank]++;
            end
          end
        end
      end
    end
    if (event_plan.exists(cycle)) begin
      valid = event_plan[cycle].valid;
      data = event_plan[cycle].data;
      event_plan.delete(cycle);
      for (int k = 0; k < 4; k++) used[k] = 0;
      for (int lane = 0; lane < 4; lane++) if (valid[lane]) used[data[lane][1:0]]++;
    end
    for (int back = 3; back > 0; back--) bank_recent[back] = bank_recent[back - 1];
    for (int k = 0; k < 4; k++) bank_recent[0][k] = used[k];
    for (int lane = 0; lane < 4; lane++) if (valid[lane]) lane_last[lane] = cycle;

    // Samples
    for (int lane = 0; lane < 4; lane++) begin
      bit send = 0;
      if (sample_mode == SAMPLES_FULL) send = cycle % 2 == 1;
      else if (sample_mode == SAMPLES_RANDOM) send = cycle - sample_last[lane] >= 2 && $urandom_range(0, 99) < sample_percent;
      if (send) begin
        sample_valid[lane] = 1;
        sample_data[lane] = sample_word($urandom_range(0, 15));
      end
    end
    if (sample_plan.exists(cycle)) begin
      sample_valid = sample_plan[cycle].valid;
      for (int lane = 0; lane < 4; lane++) if (sample_valid[lane]) sample_data[lane] = sample_plan[cycle].data[lane];
      sample_plan.delete(cycle);
    end
    for (int lane = 0; lane < 4; lane++) if (sample_valid[lane]) sample_last[lane] = cycle;

    // Link-status pulses
    if (pulse_mode == PULSES_ALL) begin
      pulses = '1;
    end else if (pulse_mode == PULSES_MASK) begin
      pulses = pulse_mask;
    end else if (pulse_mode == PULSES_RANDOM) begin
      for (int word = 0; word < 12; word++) begin
        logic [31:0] bits = '1;
        for (int k = 1; k < pulse_one_in; k *= 2) bits &= $urandom();
        pulses[word * 32 +: 32] = bits;
      end
    end
    if (pulse_plan.exists(cycle)) begin
      pulses = pulse_plan[cycle];
      pulse_plan.delete(cycle);
    end

    ev_valid = valid;
    ev_data = data;
    smp_valid = sample_valid;
    smp_data = sample_data;
    ls_pulse = pulses;
  endfunction

  // In exists(at) ? plan[at] : '0 the simulator reads plan[at] before the test, and that read
  // adds the key with a default element that --x-initial unique randomises, so test first.
  function automatic void book_event(int at, int lane, logic [47:0] word);
    event_step_t step = '0;
    if (event_plan.exists(at)) step = event_plan[at];
    if (at <= cycle) fail($sformatf("testbench booked an event for past cycle %0d", at));
    step.valid[lane] = 1;
    step.data[lane] = word;
    event_plan[at] = step;
  endfunction

  function automatic void book_sample(int at, int lane, logic [27:0] word);
    sample_step_t step = '0;
    if (sample_plan.exists(at)) step = sample_plan[at];
    step.valid[lane] = 1;
    step.data[lane] = word;
    sample_plan[at] = step;
  endfunction

  function automatic void book_pulse(int at, int link, int kind);
    logic [383:0] step = '0;
    if (pulse_plan.exists(at)) step = pulse_plan[at];
    step[link * 6 + kind] = 1;
    pulse_plan[at] = step;
  endfunction

  // LANE MONITORS
  int events_seen = 0;
  int last_event_cycle = 0;
  int samples_seen = 0;
  int window_events = 0;
  int window_samples = 0;
  int window_start = -1;
  int window_end = -1;
  longint unsigned pulses_seen[384] = '{default: 0};
  longint unsigned pulse_total = 0;

  always @(posedge core_clk) begin
    if (lanes_open()) begin
      bit in_window;
      in_window = cycle >= window_start && cycle < window_end;
      for (int lane = 0; lane < 4; lane++) begin
        if (ev_valid[lane]) begin
          last_event_cycle = cycle;
          model.event_in(cycle, ev_data[lane]);
          events_seen++;
          if (in_window) window_events++;
        end
        if (smp_valid[lane]) begin
          model.sample_in(cycle, lane, smp_data[lane]);
          samples_seen++;
          if (in_window) window_samples++;
        end
      end
      if (ls_pulse != 0) begin
        for (int line = 0; line < 384; line++) begin
          if (ls_pulse[line]) begin
            model.pulse_in(cycle, line / 6, line % 6);
            pulses_seen[line]++;
            pulse_total++;
          end
        end
      end
    end
    model.tick_update(cycle);
    model.ticks_settle(cycle, in_export, HEADER_BOUND + 400);
    if (cycle % 2048 == 0) model.prune(cycle - 6000);
  end

  // TRAFFIC RULE
  // The bank assertions read traffic_rule_kept. It is set while no bank has received
  // more than two events in any four consecutive cycles, once the queues have had
  // RULE_SETTLE cycles to drain after the last cycle that broke the rule.
  localparam int RULE_SETTLE = 64;
  int bank_events[4][4] = '{default: '{default: 0}};   // by age in cycles, then bank
  int rule_broken_at = -1000;
  int rule_broken_cycles = 0;
  bit traffic_rule_kept = 1;

  always @(posedge core_clk) begin
    for (int age = 3; age > 0; age--) bank_events[age] = bank_events[age - 1];
    bank_events[0] = '{default: 0};
    if (lanes_open())
      for (int lane = 0; lane < 4; lane++) if (ev_valid[lane]) bank_events[0][ev_data[lane][1:0]]++;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_events[0][bank] + bank_events[1][bank] + bank_events[2][bank] + bank_events[3][bank] > 2) begin
        if (rule_broken_at != cycle) rule_broken_cycles++;
        rule_broken_at = cycle;
      end
    end
    traffic_rule_kept = cycle - rule_broken_at > RULE_SETTLE;
  end

  // MANAGEMENT INGRESS
  class packet;
    logic [63:0] beats[$];
    int          gap;
    bit          answered;
    logic [127:0] response;
    int          accept;
    int          answer;
  endclass

  packet send_queue[$];
  packet current_packet;
  packet awaiting[$];
  int    beat_index = 0;
  int    ingress_gap_percent = 20;
  logic [7:0] next_tag = 0;
  logic [63:0] received_beats[$];
  bit    restart_ingress = 0;
  bit    ingress_noise = 0;
  int    first_beat_cycle = 0;

  always @(posedge core_clk) begin
    bit handshake;
    handshake = in_tvalid && in_tready;

    // Monitor
    if (checking && !core_rst_n && in_tready) fail("mgmt_in_tready high while core_rst_n is asserted");
    if (handshake && checking) begin
      if (core_in_reset) fail("ingress transfer while the core is in reset");
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      received_beats.push_back(in_tdata);
      if (in_tlast) begin
        model.request_in(cycle, received_beats);
        note_tick_request(received_beats);
        received_beats.delete();
        if (current_packet != null) begin
          current_packet.accept = cycle;
          awaiting.push_back(current_packet);
        end
      end
    end

    // Driver
    if (restart_ingress) begin
      restart_ingress = 0;
      received_beats.delete();
      beat_index = 0;
      handshake = 0;
      if (current_packet != null && in_tvalid) begin
        in_tdata <= current_packet.beats[0];
        in_tlast <= current_packet.beats.size() == 1;
      end
    end
    if (handshake) begin
      beat_index++;
      if (current_packet != null && beat_index == current_packet.beats.size()) begin
        current_packet = null;
        beat_index = 0;
      end
    end
    if (!in_tvalid || handshake) begin
      if (current_packet == null && send_queue.size() > 0) begin
        current_packet = send_queue.pop_front();
        beat_index = 0;
      end
      if (current_packet != null && (current_packet.gap > 0 || $urandom_range(0, 99) < ingress_gap_percent)) begin
        if (current_packet.gap > 0) current_packet.gap--;
        in_tvalid <= 0;
      end else if (current_packet != null) begin
        in_tvalid <= 1;
        in_tdata <= current_packet.beats[beat_index];
        in_tlast <= beat_index == current_packet.beats.size() - 1;
      end else begin
        in_tvalid <= 0;
        if (ingress_noise) begin
          in_tdata <= {$urandom(), $urandom()};
          in_tlast <= $urandom_range(0, 1);
        end
      end
    end
  end

  function automatic logic [63:0] header_word(logic [3:0] opcode, logic [15:0] address, logic [7:0] tag);
    logic [63:0] word = 0;
    word[3:0] = opcode;
    word[15:8] = tag;
    word[31:16] = address;
    if ($urandom_range(0, 3) == 0) begin
      word[7:4] = $urandom();
      word[63:32] = $urandom();
    end
    return word;
  endfunction

  function automatic packet make_packet(logic [3:0] opcode, logic [15:0] address, logic [63:0] data);
    packet item = new();
    item.beats.push_back(header_word(opcode, address, next_tag));
    if (opcode == OPC_REG_WRITE) item.beats.push_back(data);
    next_tag++;
    item.gap = 0;
    item.answered = 0;
    item.accept = 0;
    return item;
  endfunction

  function automatic packet send(logic [3:0] opcode, logic [15:0] address, logic [63:0] data = 0);
    packet item = make_packet(opcode, address, data);
    send_queue.push_back(item);
    return item;
  endfunction

  function automatic packet send_beats(logic [63:0] beats[$]);
    packet item = new();
    item.beats = beats;
    item.gap = 0;
    item.answered = 0;
    item.accept = 0;
    send_queue.push_back(item);
    next_tag++;
    return item;
  endfunction

  task automatic wait_answer(packet item, int limit = 20000);
    int start = cycle;
    while (!item.answered && cycle - start < limit) @(posedge core_clk);
    if (!item.answered) fail($sformatf("no response to tag %0d within %0d cycles", item.beats[0][15:8], limit));
  endtask

  task automatic request(logic [3:0] opcode, logic [15:0] address, logic [63:0] data, output logic [127:0] response);
    packet item = send(opcode, address, data);
    wait_answer(item);
    response = item.response;
  endtask

  task automatic read_register(logic [15:0] address, output logic [63:0] value);
    logic [127:0] response;
    request(OPC_REG_READ, address, 0, response);
    value = response[127:64];
  endtask

  task automatic write_register(logic [15:0] address, logic [63:0] value);
    logic [127:0] response;
    request(OPC_REG_WRITE, address, value, response);
  endtask

  task automatic mgmt_drain(int limit = 40000);
    int start = cycle;
    while ((send_queue.size() > 0 || current_packet != null || awaiting.size() > 0 || model.requests_pending())
           && cycle - start < limit)
      @(posedge core_clk);
    if (cycle - start >= limit) fail("management requests still open after drain");
  endtask

  // MANAGEMENT EGRESS
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_percent = 70;
  int          ready_hold = 0;
  bit          force_ready_low = 0;

  int          ready_low_cycle = 0;

  always @(posedge core_clk) begin
    if (!out_tready) ready_low_cycle = cycle;
    if (force_ready_low) out_tready <= 0;
    else case (ready_mode)
      READY_ALWAYS: out_tready <= 1;
      READY_RANDOM: out_tready <= $urandom_range(0, 99) < ready_percent;
      default: begin
        if (ready_hold == 0) begin
          ready_hold = $urandom_range(1, 40);
          out_tready <= !out_tready;
        end else begin
          ready_hold--;
        end
      end
    endcase
  end

  logic [127:0] previous_data = 0;
  logic         previous_last = 0;
  logic         previous_stalled = 0;
  bit           in_export = 0;
  int           export_beats = 0;
  int           export_header_cycle = 0;
  int           exports_seen = 0;
  int           headers_seen = 0;
  int           responses_seen = 0;
  int           export_end_cycle = 0;
  logic [127:0] export_header = 0;
  logic [63:0]  export_bytes[512] = '{default: 0};
  logic [47:0]  export_packets[512] = '{default: 0};
  logic [63:0]  last_bytes[512] = '{default: 0};
  logic [47:0]  last_packets[512] = '{default: 0};
  int           response_latency_max = 0;
  int           header_distance_max = -1;   // largest cut to header since a case cleared it

  always @(posedge core_clk) begin
    if (checking && !core_rst_n && out_tvalid) fail("mgmt_out_tvalid high while core_rst_n is asserted");
    if (checking && !core_in_reset) begin
      if (previous_stalled && (!out_tvalid || out_tdata != previous_data || out_tlast != previous_last))
        fail("egress beat changed or withdrawn before it was taken");
      if (out_tvalid && out_tready) egress_beat(out_tdata, out_tlast);
    end
    previous_stalled = out_tvalid && !out_tready && core_rst_n;
    previous_data = out_tdata;
    previous_last = out_tlast;
  end

  function automatic void egress_beat(logic [127:0] beat, logic last);
    if (in_export) begin
      int link = export_beats / 8;
      int cls = export_beats % 8;
      if (beat[3:0] != KIND_EXPORT_ENTRY) begin
        fail($sformatf("beat of kind %0d inside an export at entry %0d", beat[3:0], export_beats));
        in_export = 0;
        return;
      end
      if (beat[6:4] != cls || beat[7] != 0 || beat[13:8] != link || beat[15:14] != 0)
        fail($sformatf("export entry %0d labelled link %0d class %0d", export_beats, beat[13:8], beat[6:4]));
      export_packets[export_beats] = beat[63:16];
      export_bytes[export_beats] = beat[127:64];
      export_beats++;
      if (last != (export_beats == 512)) fail($sformatf("export tlast at entry %0d", export_beats - 1));
      if (last || export_beats == 512) begin
        in_export = 0;
        model.header_bound = HEADER_BOUND;
        model.header_bound_quiet = HEADER_BOUND_QUIET;
        model.ready_low_cycle = ready_low_cycle;
        model.last_event_cycle = last_event_cycle;
        void'(model.check_export(export_header_cycle, export_header, export_bytes, export_packets));
        if (model.header_distance > header_distance_max) header_distance_max = model.header_distance;
        last_bytes = export_bytes;
        last_packets = export_packets;
        model.export_end(cycle);
        export_end_cycle = cycle;
        exports_seen++;
      end
    end else if (beat[3:0] == KIND_RESPONSE) begin
      if (!last) fail("response beat without tlast");
      model.response_in(cycle, beat);
      responses_seen++;
      if (awaiting.size() > 0) begin
        packet item = awaiting.pop_front();
        item.answered = 1;
        item.response = beat;
        item.answer = cycle;
      end
    end else if (beat[3:0] == KIND_EXPORT_HEADER) begin
      if (last) fail("export header with tlast");
      if (!model.tod_expected(beat[127:64])) fail($sformatf("export header with ToD %0d of no tick", beat[127:64]));
      headers_seen++;
      in_export = 1;
      export_beats = 0;
      export_header = beat;
      export_header_cycle = cycle;
    end else begin
      fail($sformatf("egress beat of unknown kind %0d", beat[3:0]));
    end
  endfunction

  // TICKS
  int epoch_requests = 0;
  int epoch_at = -1;

  always @(posedge ts_clk) begin
    if (epoch_at == ts_cycle + 1) begin
      ts_epoch <= 1;
      epoch_at = -1;
    end else if (epoch_requests > 0) begin
      ts_epoch <= 1;
      epoch_requests--;
    end else begin
      ts_epoch <= 0;
    end
  end

  always @(posedge ts_clk) begin
    if (ts_epoch && checking) begin
      if (epoch_open()) model.tick_in(0, cycle + CUT_EARLIEST, cycle + CUT_LATEST, ts_tod, ts_tod);
    end
  end

  function automatic void note_tick_request(ref logic [63:0] beats[$]);
    if (beats[0][3:0] == OPC_TICK && model.request_status(beats[0][3:0], beats[0][31:16], beats.size()) == STATUS_OK) begin
      log_tod();
      model.tick_in(1, cycle + 1, cycle + SOFT_CUT_LATEST, model.tod_log[cycle] - TOD_STEP,
                    model.tod_log[cycle] + TOD_STEP * (SOFT_CUT_LATEST + 8));
    end
  endfunction

  // ts_epoch on a chosen ts_clk edge. The core_clk edge after it is edge 1 of
  // the crossing, or -1 when the two edges coincide and the count is unsure.
  realtime core_edge_time = 0;
  int      planned_epoch = -1;

  always @(posedge core_clk) core_edge_time = $realtime;

  task automatic plan_epoch(int ts_edges_ahead);
    planned_epoch = ts_cycle + ts_edges_ahead;
    epoch_at = planned_epoch;
  endtask

  task automatic planned_epoch_edge(output int first_edge);
    do @(posedge ts_clk); while (ts_cycle < planned_epoch);
    first_edge = ($realtime == core_edge_time || ts_cycle != planned_epoch) ? -1 : cycle;
  endtask

  task automatic pulse_epoch();
    epoch_requests++;
    while (epoch_requests > 0) @(posedge ts_clk);
    @(posedge ts_clk);
  endtask

  task automatic wait_exports(int count, int limit = HEADER_BOUND + EXPORT_CYCLES + 400);
    int start = cycle;
    if (ready_mode != READY_ALWAYS) limit *= 20;
    while (exports_seen < count && cycle - start < limit) @(posedge core_clk);
    if (exports_seen < count) fail($sformatf("export %0d did not arrive within %0d cycles", count, limit));
  endtask

  task automatic tick_and_export(bit software);
    int want = exports_seen + 1;
    if (software) void'(send(OPC_TICK, $urandom(), 0));
    else pulse_epoch();
    wait_exports(want);
  endtask

  // RESETS
  task automatic reset_core(int cycles_low, bit random_phase);
    if (random_phase) #($urandom_range(1, core_high_ps + core_low_ps - 1) * 1ps);
    else #10ps;
    core_rst_n = 0;
    #1ps;
    if (checking && (in_tready || out_tvalid)) fail("mgmt_in_tready or mgmt_out_tvalid still high after core_rst_n fell");
    core_in_reset = 1;
    model.reset_core(cycle);
    awaiting.delete();
    in_export = 0;
    restart_ingress = 1;
    first_beat_cycle = -1;
    repeat (cycles_low) @(posedge core_clk);
    #(core_high_ps * 1ps / 2);
    core_rst_n = 1;
    @(posedge core_clk);
    core_release_cycle = cycle;
    core_in_reset = 0;
  endtask

  task automatic reset_ts(int cycles_low, bit random_phase);
    if (random_phase) #($urandom_range(1, 3999) * 1ps);
    else #10ps;
    ts_rst_n = 0;
    ts_in_reset = 1;
    model.ticks_uncertain((cycles_low + 8) * 5 + SOFT_CUT_LATEST, TOD_STEP * (cycles_low + 8 + SOFT_CUT_LATEST));
    repeat (cycles_low) @(posedge ts_clk);
    #0.7;
    ts_rst_n = 1;
    @(posedge ts_clk);
    ts_release_cycle = ts_cycle;
    ts_in_reset = 0;
  endtask

  task automatic reset_both(int core_cycles, int ts_cycles);
    fork
      reset_core(core_cycles, 0);
      reset_ts(ts_cycles, 0);
    join
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_lanes_open();
    while (!lanes_open() || !epoch_open()) @(posedge core_clk);
  endtask

  // Power-on: both resets at their shortest, then registers in a known state
  task automatic bring_up();
    core_rst_n = 0;
    ts_rst_n = 0;
    model.reset_core(0);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.2;
        core_rst_n = 1;
        @(posedge core_clk);
        core_release_cycle = cycle;
        core_in_reset = 0;
      end
      begin
        repeat (TS_RESET_CYCLES) @(posedge ts_clk);
        #0.7;
        ts_rst_n = 1;
        @(posedge ts_clk);
        ts_release_cycle = ts_cycle;
        ts_in_reset = 0;
      end
    join
    checking = 1;
    model.reset_core(cycle);
    wait_lanes_open();
  endtask

  task automatic enable_all();
    write_register(REG_STATUS, 64'h0007_0007);
    write_register(REG_CONTROL, 64'h1);
  endtask

  task automatic quiet(int cycles = 40);
    event_mode = EVENTS_OFF;
    sample_mode = SAMPLES_OFF;
    pulse_mode = PULSES_OFF;
    event_plan.delete();
    sample_plan.delete();
    pulse_plan.delete();
    wait_cycles(cycles);
  endtask

  // READ-BACK
  task automatic read_all_bins(bit clear, output longint unsigned total);
    packet items[$];
    total = 0;
    for (int word = 0; word < 512; word++) begin
      items.push_back(send(clear ? OPC_HIST_READ_CLEAR : OPC_HIST_READ, word, 0));
      if (items.size() >= 4) begin
        wait_answer(items[0]);
        total += items[0].response[95:64] + items[0].response[127:96];
        void'(items.pop_front());
      end
    end
    foreach (items[i]) begin
      wait_answer(items[i]);
      total += items[i].response[95:64] + items[i].response[127:96];
    end
  endtask

  task automatic read_status_words(int first_link, int last_link, bit clear);
    packet item;
    for (int link = first_link; link <= last_link; link++)
      for (int word = 0; word < 3; word++) item = send(clear ? OPC_LS_READ_CLEAR : OPC_LS_READ, link * 4 + word, 0);
    mgmt_drain();
  endtask

  task automatic read_registers();
    packet item;
    item = send(OPC_REG_READ, REG_ID);
    item = send(OPC_REG_READ, REG_CONTROL);
    item = send(OPC_REG_READ, REG_STATUS);
    item = send(OPC_REG_READ, REG_EPOCH_COUNT);
    item = send(OPC_REG_READ, REG_OVERRUN_COUNT);
    for (int bank = 0; bank < 4; bank++) begin
      item = send(OPC_REG_READ, REG_QUEUE_OVERFLOW + bank);
      item = send(OPC_REG_READ, REG_DROPPED_CELLS + bank);
    end
    mgmt_drain();
  endtask

  // Quiet export and every non-empty word read back, so every count is settled
  task automatic final_check();
    ready_mode = READY_ALWAYS;
    quiet(80);
    mgmt_drain();
    wait_no_export();
    tick_and_export(1);
    read_registers();
    for (int word = 0; word < 512; word++) if (model.bin_word_open(word)) void'(send(OPC_HIST_READ, word));
    for (int word = 0; word < 192; word++)
      if (model.status_word_open(word)) void'(send(OPC_LS_READ, (word / 3) * 4 + word % 3));
    mgmt_drain();
  endtask

  task automatic wait_no_export(int limit = 8000);
    int start = cycle;
    while ((model.tick_waiting() || in_export) && cycle - start < limit) @(posedge core_clk);
    wait_cycles(8);
  endtask

  // RANDOM MANAGEMENT
  bit mgmt_random_on = 0;
  int clear_all_one_in = 400;
  int bad_one_in = 20;

  function automatic packet random_request();
    int pick = $urandom_range(0, 99);
    logic [15:0] address;
    if ($urandom_range(1, bad_one_in) == 1) return malformed_request();
    if ($urandom_range(1, clear_all_one_in) == 1) return send(OPC_CLEAR_ALL, $urandom());
    if (pick < 22) return send($urandom_range(0, 1) ? OPC_COUNTER_READ : OPC_COUNTER_READ_CLEAR, $urandom_range(0, 511));
    if (pick < 44) return send($urandom_range(0, 1) ? OPC_HIST_READ : OPC_HIST_READ_CLEAR, $urandom_range(0, 511));
    if (pick < 62) begin
      address = $urandom_range(0, 63) * 4 + $urandom_range(0, 2);
      return send($urandom_range(0, 1) ? OPC_LS_READ : OPC_LS_READ_CLEAR, address);
    end
    if (pick < 82) begin
      logic [15:0] registers[13] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_EPOCH_COUNT, REG_OVERRUN_COUNT,
                                     16'h10, 16'h11, 16'h12, 16'h13, 16'h14, 16'h15, 16'h16, 16'h17};
      return send(OPC_REG_READ, registers[$urandom_range(0, 12)]);
    end
    if (pick < 90) return send(OPC_REG_WRITE, REG_STATUS, {45'd0, 3'b111, 13'd0, 3'($urandom())});
    return send(OPC_REG_READ, REG_STATUS);
  endfunction

  function automatic packet malformed_request();
    logic [63:0] beats[$];
    int pick = $urandom_range(0, 7);
    logic [3:0] opcode = $urandom_range(2, 9);
    case (pick)
      0: beats.push_back(header_word($urandom_range(0, 1) ? 4'h0 : 4'($urandom_range(11, 15)), $urandom(), next_tag));
      1: beats.push_back(header_word(OPC_REG_WRITE, REG_STATUS, next_tag));
      2: begin
        beats.push_back(header_word(opcode, 0, next_tag));
        repeat ($urandom_range(1, 3)) beats.push_back({$urandom(), $urandom()});
      end
      3: begin
        beats.push_back(header_word(OPC_REG_WRITE, REG_CONTROL, next_tag));
        repeat ($urandom_range(2, 3)) beats.push_back({$urandom(), $urandom()});
      end
      4: beats.push_back(header_word($urandom_range(0, 1) ? OPC_COUNTER_READ : OPC_HIST_READ_CLEAR,
                                     16'h0200 << $urandom_range(0, 6), next_tag));
      5: beats.push_back(header_word(OPC_LS_READ_CLEAR, $urandom_range(0, 63) * 4 + 3, next_tag));
      6: beats.push_back(header_word(OPC_REG_READ, $urandom_range(0, 1) ? 16'h0005 : 16'h0018 + $urandom_range(0, 100), next_tag));
      default: begin
        beats.push_back(header_word(OPC_REG_WRITE, $urandom_range(0, 1) ? REG_EPOCH_COUNT : 16'h0013, next_tag));
        beats.push_back({$urandom(), $urandom()});
      end
    endcase
    return send_beats(beats);
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      if (mgmt_random_on && send_queue.size() < 2 && awaiting.size() < 6 && $urandom_range(0, 3) == 0)
        void'(random_request());
    end
  end

  // RANDOM TICKS
  bit tick_random_on = 0;
  int tick_spacing = 1500;

  initial begin
    int next_tick = 0;
    forever begin
      @(posedge core_clk);
      if (tick_random_on && cycle >= next_tick && epoch_open()) begin
        bit idle;
        bit busy;
        idle = !model.tick_waiting() && !in_export && cycle - export_end_cycle > 40 && send_queue.size() == 0;
        busy = in_export && export_beats < 360;
        if (idle || busy) begin
          if (idle && $urandom_range(0, 3) == 0) void'(send(OPC_TICK, $urandom()));
          else epoch_requests++;
          next_tick = cycle + tick_spacing / 2 + $urandom_range(0, tick_spacing);
        end
      end
    end
  end

  // DIRECTED HELPERS
  function automatic void book_stream(int link, int cls, int first_lane, int from, int upto, int bytes = -1);
    for (int at = from; at < upto; at++)
      book_event(at, first_lane + at % 2, event_word(link, cls, 0, (bytes < 0) ? $urandom_range(1, 16383) : bytes));
  endfunction

  function automatic logic [27:0] sample_in_bin(int link, int bin);
    int occupancy = (bin == 0) ? 0 : $urandom_range(1 << (bin - 1), (1 << bin) - 1);
    return {occupancy[23:0], link[3:0]};
  endfunction

  function automatic int link_of(int bank, int entry);
    return (entry / 8) * 4 + bank;
  endfunction

  task automatic wait_until(int at);
    while (cycle < at) @(posedge core_clk);
  endtask

  task automatic read_overflow(output longint unsigned counts[4]);
    for (int bank = 0; bank < 4; bank++) begin
      logic [63:0] value;
      read_register(REG_QUEUE_OVERFLOW + bank, value);
      counts[bank] = value;
    end
  endtask

  task automatic quiet_clear();
    quiet(40);
    mgmt_drain();
    void'(send(OPC_CLEAR_ALL, 0));
    mgmt_drain();
    model.untaint_all();
  endtask

  // Events lost at a full queue plus events counted must equal events offered
  task automatic check_conservation(int bank, int from_cycle, longint unsigned overflow_delta);
    longint unsigned offered;
    longint unsigned counted;
    model.bank_delta(bank, from_cycle, last_bytes, last_packets, offered, counted);
    $display("bank %0d after cycle %0d: %0d offered, %0d counted, %0d lost at a full queue", bank, from_cycle,
             offered, counted, overflow_delta);
    if (counted + overflow_delta != offered)
      fail($sformatf("bank %0d counted %0d plus overflow %0d, offered %0d", bank, counted, overflow_delta, offered));
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint unsigned bin_total;
    longint unsigned packet_total = 0;
    longint lost_events;
    longint lost_samples;
    int length = 3000;
    bring_up();
    enable_all();
    pulse_mode = PULSES_RANDOM;
    pulse_one_in = 16;
    sample_mode = SAMPLES_FULL;
    event_mode = EVENTS_FULL;
    wait_cycles(100);
    window_start = cycle + 10 - cycle % 2;
    window_end = window_start + length;
    wait_until(window_start);
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    wait_cycles(400);
    pulse_epoch();
    wait_until(window_end);
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    if (exports_seen != 1) fail("the export of the workload tick did not finish inside the window");
    quiet(60);
    wait_no_export();
    tick_and_export(1);
    foreach (last_packets[i]) packet_total += last_packets[i];
    read_all_bins(0, bin_total);
    read_status_words(0, 7, 0);
    lost_events = events_seen - packet_total;
    lost_samples = samples_seen - bin_total;
    if (lost_events != 0 || lost_samples != 0)
      fail($sformatf("workload lost %0d events and %0d samples", lost_events, lost_samples));
    $display("workload window: %0d cycles, %0d events, %0d samples offered", length, window_events, window_samples);
    $display("FIGURE events_per_kcycle %0d", (window_events - lost_events) * 1000 / length);
    $display("FIGURE samples_per_kcycle %0d", (window_samples - lost_samples) * 1000 / length);
  endtask

  // IDLE
  task automatic test_idle();
    bring_up();
    enable_all();
    read_registers();
    tick_and_export(0);
    wait_no_export();
    foreach (last_packets[i])
      if (last_packets[i] != 0 || last_bytes[i] != 0) fail($sformatf("idle export entry %0d is not zero", i));
    wait_cycles(20);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    read_registers();
    void'(send(OPC_COUNTER_READ, 16'h01ff));
    void'(send(OPC_HIST_READ, 16'h0000));
    void'(send(OPC_LS_READ, 16'h00fe));
    mgmt_drain();
  endtask

  // RANDOM TRAFFIC
  task automatic snapshot_disabled_phase();
    int exports_before;
    tick_random_on = 0;
    wait_cycles(SOFT_CUT_LATEST + 20);
    wait_no_export();
    write_register(REG_CONTROL, 64'h0);
    exports_before = exports_seen;
    pulse_epoch();
    void'(send(OPC_TICK, $urandom()));
    wait_cycles(1500);
    if (exports_seen != exports_before) fail("export while snapshot_enable was clear");
    write_register(REG_CONTROL, 64'h1);
    tick_random_on = 1;
  endtask

  task automatic test_random();
    int phases = 8;
    bring_up();
    enable_all();
    ingress_noise = 1;
    event_mode = EVENTS_SPREAD;
    sample_mode = SAMPLES_RANDOM;
    pulse_mode = PULSES_RANDOM;
    mgmt_random_on = 1;
    tick_random_on = 1;
    if (seed % 2 == 0) clear_all_one_in = 120;
    for (int phase = 0; phase < phases; phase++) begin
      event_percent = $urandom_range(10, 100);
      sample_percent = $urandom_range(10, 100);
      pulse_one_in = 1 << $urandom_range(2, 8);
      drop_percent = $urandom_range(0, 50);
      ingress_gap_percent = $urandom_range(0, 60);
      ready_mode = ready_mode_t'((phase + seed) % 3);
      ready_percent = $urandom_range(20, 95);
      if (phase == phases / 2) snapshot_disabled_phase();
      wait_cycles(2500);
    end
    mgmt_random_on = 0;
    tick_random_on = 0;
    final_check();
  endtask

  // LOADED BANK ACROSS TICKS
  // Bank 1 gets an event in cycles 3k and 3k+1, three in some four cycles and so outside
  // the traffic rule, while management reads and read-clears its counters as fast as the
  // ingress takes them. The lanes take turns, each lane keeps to one counter, and two to
  // four lanes are used in turn. The ticks reach the formatter at least 1,800 cycles
  // apart with the egress never held, so every one must make a cut.
  task automatic loaded_bank_ticks();
    int bank = 1;
    int ticks = 5;
    int spacing = 1810;
    int start;
    int stop;
    int first_tick;
    int ticks_sent = 0;
    int lane = 0;
    int lanes;
    int lane_used[4] = '{-10, -10, -10, -10};
    int hot[4];
    int exports_before;
    logic [63:0] epochs_before;
    logic [63:0] overruns_before;
    logic [63:0] epochs_after;
    logic [63:0] overruns_after;
    quiet(40);
    mgmt_drain();
    wait_no_export();
    ingress_gap_percent = 0;
    read_register(REG_EPOCH_COUNT, epochs_before);
    read_register(REG_OVERRUN_COUNT, overruns_before);
    exports_before = exports_seen;
    header_distance_max = -1;
    foreach (hot[i]) hot[i] = 32 * i + $urandom_range(0, 31);

    // Events
    start = cycle + 20;
    first_tick = start + 200;
    stop = first_tick + (ticks - 1) * spacing + HEADER_BOUND + EXPORT_CYCLES + 20;
    for (int at = start; at < stop; at++) begin
      if ((at - start) % 3 == 2) continue;
      lanes = 2 + ((at - start) / spacing) % 3;
      lane = (lane + 1) % lanes;
      if (at - lane_used[lane] < 2) lane = (lane + 1) % lanes;
      lane_used[lane] = at;
      book_event(at, lane, event_word(link_of(bank, hot[lane]), hot[lane] % 8, 0, $urandom_range(1, 16383)));
    end

    // Ticks and back-to-back counter requests
    while (cycle < stop) begin
      if (ticks_sent < ticks && cycle >= first_tick + ticks_sent * spacing) begin
        epoch_requests++;
        ticks_sent++;
      end
      if (send_queue.size() == 0) begin
        int entry = ($urandom_range(0, 1) == 1) ? hot[$urandom_range(0, 3)] : $urandom_range(0, 127);
        void'(send(($urandom_range(0, 1) == 1) ? OPC_COUNTER_READ_CLEAR : OPC_COUNTER_READ,
                   link_of(bank, entry) * 8 + entry % 8));
      end
      @(posedge core_clk);
    end
    wait_exports(exports_before + ticks);
    mgmt_drain();
    read_register(REG_EPOCH_COUNT, epochs_after);
    read_register(REG_OVERRUN_COUNT, overruns_after);
    if (epochs_after - epochs_before != ticks || overruns_after != overruns_before
        || exports_seen - exports_before != ticks)
      fail($sformatf("%0d ticks %0d cycles apart with bank %0d loaded gave %0d cuts, %0d overruns and %0d exports",
                     ticks, spacing, bank, epochs_after - epochs_before, overruns_after - overruns_before,
                     exports_seen - exports_before));
    $display("loaded bank: largest header %0d cycles after its cut", header_distance_max);
  endtask

  // SWEEPER BEHIND EVENT COPIES
  // Bank 2 gets an event on entry 127 in every cycle, the lanes taking turns, from before
  // the tick until the header. From 240 cycles after the ts_epoch pulse, two cycles in
  // every eight are left free and one event in eight goes to the next entry down from
  // 126, which copies it. The sweeper takes one free cycle and lacks a slot in the other,
  // so the sweep from entry 0 meets the event copies near entry 63 late in the copy. A
  // sweeper that steps over copied entries one a cycle then misses the header bound.
  task automatic sweep_behind_event_copies();
    int bank = 2;
    int fixed = 127;
    int far = 126;
    int settle = 240;
    int epoch_cycle = -1;
    int headers_before;
    int want;
    int start;
    int at;
    int phase;
    longint unsigned counts_before[4];
    longint unsigned counts_after[4];
    quiet(40);
    mgmt_drain();
    wait_no_export();
    read_overflow(counts_before);
    header_distance_max = -1;
    headers_before = headers_seen;
    want = exports_seen + 1;
    start = cycle;

    // Events booked two cycles ahead, phased from the pulse
    while (headers_seen == headers_before && cycle - start < HEADER_BOUND + 200) begin
      if (cycle == start + 60) epoch_requests++;
      if (epoch_cycle < 0 && ts_epoch) epoch_cycle = cycle;
      at = cycle + 2;
      phase = (epoch_cycle < 0 || at - epoch_cycle < settle) ? 2 : (at - epoch_cycle - settle) % 8;
      if (phase == 1 && far >= 0) begin
        book_event(at, at % 4, event_word(link_of(bank, far), far % 8, 0, $urandom_range(1, 16383)));
        far--;
      end else if (phase != 0 && phase != 4) begin
        book_event(at, at % 4, event_word(link_of(bank, fixed), fixed % 8, 0, $urandom_range(1, 16383)));
      end
      @(posedge core_clk);
    end
    wait_exports(want);
    read_overflow(counts_after);
    if (counts_after[bank] != counts_before[bank])
      fail($sformatf("bank %0d lost %0d events at a full queue with one event a cycle", bank,
                     counts_after[bank] - counts_before[bank]));
    $display("event copies from the top: largest header %0d cycles after its cut", header_distance_max);
  endtask

  // QUEUE OVERFLOW
  task automatic test_overflow();
    longint unsigned counts_before[4];
    longint unsigned counts_after[4];
    longint unsigned counts_later[4];
    logic [63:0] value;
    int start;
    int span = 400;
    int taint_from;
    int want;
    bring_up();
    enable_all();

    // Spread traffic at the full rate loses nothing
    event_mode = EVENTS_SPREAD;
    event_percent = 100;
    wait_cycles(800);
    quiet_clear();
    read_overflow(counts_before);

    // Four lanes on bank 2
    start = cycle + 4;
    model.taint_bank(2, start);
    for (int k = 0; k < span; k += 2)
      for (int lane = 0; lane < 4; lane++)
        book_event(start + k, lane, event_word(4 * $urandom_range(0, 15) + 2, $urandom_range(0, 7), 0, 64));
    wait_cycles(span + 40);
    read_overflow(counts_after);
    if (counts_after[2] == counts_before[2]) fail("four lanes on one bank lost nothing at a full queue");
    model.status_event(1, start, start + span + 20, -1, 1);
    read_register(REG_STATUS, value);
    write_register(REG_STATUS, 64'h0007_0002);
    read_register(REG_STATUS, value);
    tick_and_export(1);
    wait_no_export();
    check_conservation(2, start, counts_after[2] - counts_before[2]);
    quiet_clear();

    // Bank 0 granted an event every cycle across a tick
    start = cycle + 4;
    for (int k = 0; k < 2600; k++)
      book_event(start + k, k % 2, event_word((k % 2) ? 4 : 0, $urandom_range(0, 7), 0, 64));
    wait_cycles(200);
    want = exports_seen + 1;
    pulse_epoch();
    taint_from = cycle + 200;
    model.taint_bank(0, taint_from);
    wait_exports(want);
    pulse_epoch();
    wait_exports(want + 1);
    read_register(REG_OVERRUN_COUNT, value);
    if (value != 0) fail($sformatf("OVERRUN_COUNT %0d with one bank busy every cycle", value));
    wait_until(start + 2610);
    quiet(40);
    read_overflow(counts_later);
    model.status_event(1, taint_from, cycle, -1, counts_later[0] != counts_after[0]);
    tick_and_export(1);
    wait_no_export();
    check_conservation(0, taint_from, counts_later[0] - counts_after[0]);
    quiet_clear();
    loaded_bank_ticks();
    sweep_behind_event_copies();
    read_registers();
    final_check();
  endtask

  // SNAPSHOT
  task automatic tick_across_streams(int bank_a, int entry_a, int bank_b, int entry_b, int read_clear_at,
                                     int clear_all_at);
    int at = cycle + 30;
    int want = exports_seen + 1;
    book_stream(link_of(bank_a, entry_a), entry_a % 8, 0, at - 16, at + 60);
    book_stream(link_of(bank_b, entry_b), entry_b % 8, 2, at - 16, at + 60);
    wait_until(at - 3);
    pulse_epoch();
    if (read_clear_at >= 0) begin
      wait_cycles(read_clear_at);
      void'(send(OPC_COUNTER_READ_CLEAR, link_of(bank_a, entry_a) * 8 + entry_a % 8));
    end
    if (clear_all_at >= 0) begin
      wait_cycles(clear_all_at);
      void'(send(OPC_CLEAR_ALL, 0));
    end
    wait_exports(want);
    mgmt_drain();
  endtask

  // One event on the first swept entry of each bank, in one of the cycles C-3
  // to C+1 around the cut cycle C, with the banks otherwise idle. The cut cycle
  // ends at edge 4 or 5 of the crossing, so both are covered.
  task automatic events_at_cut(int rotate);
    int first_edge;
    int want = exports_seen + 1;
    plan_epoch(2);
    planned_epoch_edge(first_edge);
    if (first_edge >= 0)
      for (int bank = 0; bank < 4; bank++)
        book_event(first_edge + 1 + (bank + rotate) % 5, bank, event_word(bank, 0, 0, 100 + bank));
    wait_exports(want);
  endtask

  // One old-epoch event in the cut cycle on an entry of each bank, and read-clears
  // of those entries timed to reach the banks in the cycles just after the cut
  task automatic read_clears_at_cut(int delay);
    int first_edge;
    int want = exports_seen + 1;
    for (int bank = 0; bank < 4; bank++) book_event(cycle + 2 + 2 * bank, bank, event_word(bank, 5, 0, 1000 + bank));
    wait_cycles(12);
    plan_epoch(3);
    fork
      begin
        wait_cycles(delay);
        for (int bank = 0; bank < 4; bank++) void'(send(OPC_COUNTER_READ_CLEAR, bank * 8 + 5));
      end
    join_none
    planned_epoch_edge(first_edge);
    if (first_edge >= 0)
      for (int bank = 0; bank < 4; bank++) book_event(first_edge + 3 + bank % 2, bank, event_word(bank, 5, 0, 10 + bank));
    wait_exports(want);
    mgmt_drain();
  endtask

  task automatic test_snapshot();
    logic [63:0] value;
    int want;
    int after_cut;
    bring_up();
    enable_all();
    ingress_gap_percent = 0;

    // Software tick before any ts_epoch: the header carries the ToD of the request
    event_mode = EVENTS_SPREAD;
    event_percent = 40;
    wait_cycles(300);
    tick_and_export(1);
    quiet(30);

    // Idle bank 0 across a cut, then pairs every four cycles and three read-clears
    for (int entry = 20; entry < 23; entry++) book_event(cycle + 4 + 2 * entry, 0, event_word(link_of(0, entry), entry % 8, 0, 1000 + entry));
    wait_cycles(80);
    want = exports_seen + 1;
    pulse_epoch();
    after_cut = cycle + CUT_LATEST + 2;
    for (int pair = 0; pair < 40; pair++) begin
      int first_entry = 127 - 2 * pair;
      book_event(after_cut + 4 * pair, 0, event_word(link_of(0, first_entry), first_entry % 8, 0, $urandom_range(1, 16383)));
      book_event(after_cut + 4 * pair + 1, 1, event_word(link_of(0, first_entry - 1), (first_entry - 1) % 8, 0, $urandom_range(1, 16383)));
    end
    for (int entry = 20; entry < 23; entry++) begin
      wait_cycles(25);
      void'(send(OPC_COUNTER_READ_CLEAR, link_of(0, entry) * 8 + entry % 8));
    end
    wait_exports(want);
    read_registers();

    // Events on the first entries of two banks in every cycle around the cut, with
    // a read-clear or a clear-all of one of them landing just after it
    tick_across_streams(0, 0, 1, 0, -1, -1);
    tick_across_streams(2, 0, 3, 0, -1, -1);
    tick_across_streams(0, 9, 1, 9, -1, -1);
    tick_across_streams(2, 127, 3, 127, -1, -1);
    tick_across_streams(1, 9, 2, 9, 2, -1);
    tick_across_streams(1, 0, 2, 0, -1, 3);
    tick_across_streams(3, 0, 0, 0, -1, 9);
    quiet(30);
    for (int rotate = 0; rotate < 5; rotate++) events_at_cut(rotate);
    for (int delay = 0; delay < 16; delay++) read_clears_at_cut(delay);
    read_registers();

    // Ticks while a copy is pending and while an export is under way are overruns
    wait_no_export();
    pulse_epoch();
    wait_cycles(EPOCH_SPACING * 5 + 20);
    pulse_epoch();
    while (!in_export) @(posedge core_clk);
    pulse_epoch();
    wait_cycles(CUT_LATEST + 4);
    wait_no_export();
    read_register(REG_OVERRUN_COUNT, value);
    if (value != 2) fail($sformatf("OVERRUN_COUNT %0d after two ticks during a copy and an export", value));
    read_register(REG_STATUS, value);
    write_register(REG_STATUS, 64'h0007_0001);
    read_register(REG_STATUS, value);

    // Ticks with snapshot_enable clear are ignored
    write_register(REG_CONTROL, 64'h0);
    pulse_epoch();
    void'(send(OPC_TICK, 0));
    wait_cycles(1200);
    read_registers();
    write_register(REG_CONTROL, 64'h1);

    // Software tick long after the last ts_epoch
    wait_cycles(2000);
    tick_and_export(1);
    final_check();
  endtask

  // CLEAR-ALL AND HISTOGRAM FORWARDING
  task automatic test_clear();
    int x_link = 8;
    int x_class = 3;
    int x_index = 8 * 8 + 3;
    int w_link = 5;
    int w_index = 2 * 128 + 5 * 8 + 2;
    int y_index = 1 * 128 + 2 * 8 + 2;
    int other_words[3] = '{1 * 128 + 2 * 8 + 3, 1 * 128 + 3 * 8 + 2, 2 * 128 + 2 * 8 + 2};
    longint unsigned returned;
    packet items[$];
    packet last_item;
    int start;
    bring_up();
    enable_all();
    ingress_gap_percent = 0;

    // A clear-all at every offset against back-to-back updates of one counter and
    // samples of one histogram word every second cycle
    for (int offset = 0; offset < 9; offset++) begin
      start = cycle + 16;
      book_event(start - 10, 0, event_word(x_link, x_class, 0, $urandom_range(1, 16383)));
      book_event(start - 6, 0, event_word(x_link, x_class, 0, $urandom_range(1, 16383)));
      book_sample(start - 10, 2, sample_in_bin(w_link, 4));
      book_sample(start - 6, 2, sample_in_bin(w_link, 5));
      book_stream(x_link, x_class, 0, start, start + 30);
      for (int at = start; at < start + 30; at += 2) book_sample(at, 2, sample_in_bin(w_link, 4 + (at / 2) % 2));
      wait_until(start + 2 + offset);
      void'(send(OPC_CLEAR_ALL, 0));
      wait_until(start + 44);
      void'(send(OPC_COUNTER_READ_CLEAR, x_index));
      void'(send(OPC_HIST_READ_CLEAR, w_index));
      mgmt_drain();
    end

    // A clear-all just after a cut waits for the copy
    for (int link = 0; link < 8; link++) book_event(cycle + 4 + 2 * link, link % 4, event_word(link, link, link % 2, 500 + link));
    book_sample(cycle + 6, 0, sample_in_bin(3, 7));
    wait_cycles(40);
    pulse_epoch();
    wait_cycles(CUT_LATEST + 4);
    void'(send(OPC_CLEAR_ALL, 0));
    wait_no_export();
    for (int link = 0; link < 8; link++) void'(send(OPC_COUNTER_READ, link * 8 + link));
    void'(send(OPC_HIST_READ, 3 * 8 + 3));
    mgmt_drain();

    // Samples every second cycle to one word with reads and read-clears between them
    start = cycle + 10;
    for (int at = start; at < start + 640; at += 2) book_sample(at, 1, sample_in_bin(2, 4 + (at / 2) % 2));
    wait_cycles(12);
    returned = 0;
    for (int k = 0; k < 96; k++) begin
      while (send_queue.size() > 0) @(posedge core_clk);
      if (k % 2 == 0) items.push_back(send((k % 6 == 4) ? OPC_HIST_READ : OPC_HIST_READ_CLEAR, y_index));
      else void'(send((k % 4 == 1) ? OPC_HIST_READ_CLEAR : OPC_HIST_READ, other_words[k % 3]));
    end
    wait_until(start + 660);
    last_item = send(OPC_HIST_READ_CLEAR, y_index);
    mgmt_drain();
    foreach (items[i])
      if (items[i].beats[0][3:0] == OPC_HIST_READ_CLEAR) returned += items[i].response[95:64] + items[i].response[127:96];
    returned += last_item.response[95:64] + last_item.response[127:96];
    if (returned != 320) fail($sformatf("read-clears of one histogram word returned %0d of 320 samples", returned));

    // Samples in any cycle on two words of one lane, so that operations on a word
    // meet one, two and three grants apart
    items.delete();
    start = cycle + 10;
    for (int at = start; at < start + 600; at++)
      if ($urandom_range(0, 99) < 55) book_sample(at, 1, sample_in_bin(2, 4 + 2 * $urandom_range(0, 1) + $urandom_range(0, 1)));
    wait_cycles(12);
    for (int k = 0; k < 120; k++) begin
      while (send_queue.size() > 0) @(posedge core_clk);
      items.push_back(send((k % 5 == 2) ? OPC_HIST_READ : OPC_HIST_READ_CLEAR, (k % 2 == 0) ? y_index : y_index + 1));
    end
    wait_until(start + 620);
    items.push_back(send(OPC_HIST_READ_CLEAR, y_index));
    items.push_back(send(OPC_HIST_READ_CLEAR, y_index + 1));
    mgmt_drain();

    // A read-clear granted in the only free cycle of a busy lane, followed one,
    // two and three grants later by a sample of the same word
    for (int lane = 0; lane < 4; lane++)
      for (int distance = 1; distance <= 3; distance++) read_clear_before_sample(lane, distance);
    final_check();
  endtask

  // Management waits at the histogram until its lane leaves a free cycle, so the
  // read-clear takes that grant and the sample of its word comes after it.
  task automatic read_clear_before_sample(int lane, int distance);
    int link = 12;
    int filler_link = 13;
    int word = lane * 128 + link * 8 + 4;
    int start = cycle + 10;
    int gap = start + 40;
    packet cleared;
    packet after;
    for (int k = 0; k < 3; k++) book_sample(start + 2 * k, lane, sample_in_bin(link, 8));
    for (int at = start + 8; at < gap + 12; at++) begin
      if (at == gap + distance) book_sample(at, lane, sample_in_bin(link, 8));
      else if (at != gap) book_sample(at, lane, sample_in_bin(filler_link, 2));
    end
    wait_until(start + 12);
    cleared = send(OPC_HIST_READ_CLEAR, word);
    wait_until(gap + 20);
    after = send(OPC_HIST_READ_CLEAR, word);
    mgmt_drain();
    if (cleared.response[127:64] != 3 || after.response[127:64] != 1)
      fail($sformatf("lane %0d read-clear %0d grants ahead of a sample returned %0d, then %0d", lane, distance,
                     cleared.response[127:64], after.response[127:64]));
  endtask

  // LINK STATUS
  task automatic test_link_status();
    longint unsigned returned[2];
    packet items[$];
    packet item;
    int start;
    int latency;
    bring_up();
    enable_all();
    ingress_gap_percent = 0;

    // Pulses on link 3 types 0 and 1 in every cycle, and a read-clear of their word
    // at each of the 48 offsets from its flush slot
    pulse_mask = 0;
    pulse_mask[3 * 6 + 0] = 1;
    pulse_mask[3 * 6 + 1] = 1;
    pulse_mode = PULSES_MASK;
    start = cycle + 20;
    for (int k = 0; k < 48; k++) begin
      wait_until(start + 97 * k);
      items.push_back(send(OPC_LS_READ_CLEAR, 3 * 4 + 0));
      if (k % 8 == 3) void'(send(OPC_LS_READ, 3 * 4 + 0));
    end
    pulse_mode = PULSES_OFF;
    wait_cycles(160);
    items.push_back(send(OPC_LS_READ_CLEAR, 3 * 4 + 0));
    mgmt_drain();
    returned = '{0, 0};
    foreach (items[i]) begin
      returned[0] += items[i].response[95:64];
      returned[1] += items[i].response[127:96];
    end
    if (returned[0] != pulses_seen[18] || returned[1] != pulses_seen[19])
      fail($sformatf("link 3 read-clears returned %0d and %0d of %0d and %0d pulses", returned[0], returned[1],
                     pulses_seen[18], pulses_seen[19]));

    // Every slot busy: reads still come back within a rotation
    pulse_mode = PULSES_ALL;
    wait_cycles(120);
    for (int k = 0; k < 40; k++) begin
      item = send(($urandom_range(0, 1) == 1) ? OPC_LS_READ_CLEAR : OPC_LS_READ,
                  $urandom_range(0, 63) * 4 + $urandom_range(0, 2));
      wait_answer(item);
      latency = item.answer - item.accept - 1;
      if (latency > response_latency_max) response_latency_max = latency;
      if (latency > STATUS_READ_LATENCY) fail($sformatf("link-status read answered after %0d cycles", latency));
    end
    $display("link-status read latency with every slot busy: %0d cycles at most", response_latency_max);
    pulse_mode = PULSES_OFF;
    wait_cycles(160);
    read_status_words(0, 63, 1);
    final_check();
  endtask

  // CORE RESET
  task automatic first_cycle_access(int round);
    int first = core_release_cycle + LANE_FIRST_EDGE - 1;
    int link = (round * 7) % 64;
    logic [383:0] pulses = 0;
    book_event(first - 1, 1, event_word(link, 2, 0, 4321));
    book_event(first, 0, event_word(link, 1, round % 2, 1234 + round));
    book_sample(first - 1, 2, sample_in_bin(link % 16, 9));
    book_sample(first, 1, sample_in_bin(link % 16, 6));
    for (int kind = 0; kind < 6; kind++) pulses[link * 6 + kind] = 1;
    pulse_plan[first] = pulses;
    wait_until(first + 4);
    void'(send(OPC_COUNTER_READ, link * 8 + 1));
    void'(send(OPC_COUNTER_READ, link * 8 + 2));
    void'(send(OPC_HIST_READ, 128 + (link % 16) * 8 + 3));
    void'(send(OPC_HIST_READ, 256 + (link % 16) * 8 + 4));
    wait_cycles(120);
    for (int word = 0; word < 3; word++) void'(send(OPC_LS_READ, link * 4 + word));
    mgmt_drain();
  endtask

  // A beat that waits through the reset transfers at the first edge that can take it
  task automatic present_before_reset(bit stall_egress);
    ingress_gap_percent = 0;
    force_ready_low = stall_egress;
    for (int k = 0; k < 400; k++) begin
      if (send_queue.size() == 0) void'(send(OPC_REG_READ, REG_ID));
      @(posedge core_clk);
      #1ps;
      if (in_tvalid && in_tready && (!stall_egress || out_tvalid)) break;
    end
    force_ready_low = 0;
  endtask

  task automatic check_first_beat();
    if (first_beat_cycle != core_release_cycle + INGRESS_FIRST_EDGE - 1)
      fail($sformatf("first ingress beat after reset transferred at edge %0d after release, expected edge %0d",
                     first_beat_cycle - core_release_cycle + 1, INGRESS_FIRST_EDGE));
  endtask

  task automatic traffic_on();
    event_mode = EVENTS_SPREAD;
    event_percent = 60;
    sample_mode = SAMPLES_RANDOM;
    pulse_mode = PULSES_RANDOM;
    pulse_one_in = 16;
    void'($value$plusargs("pulse_one_in=%d", pulse_one_in));
    mgmt_random_on = 1;
  endtask

  bit ts_reset_done = 0;

  // EPOCH PULSES AROUND A CORE RESET
  // A ts_epoch pulse during a core reset is dropped, and the next one, EPOCH_SPACING or
  // more ts_clk cycles later, must give a cut and an export of epoch 1. Edges count from
  // the release of core_rst_n. From ts_clk edge 3 on the cut follows the response to the
  // CONTROL write of the first ingress beat, so snapshot_enable is known. With ts_reset
  // set, ts_rst_n falls with core_rst_n and rises first. Unless whole_export is set, the
  // next round's reset drops the export after its header.
  task automatic epoch_after_core_release(int core_cycles, int first_after, int second_extra, bit ts_reset,
                                          bit whole_export);
    logic [63:0] epochs;
    logic [63:0] overruns;
    int first_pulse = -1;
    int release_edge = -1;
    int second_edge;
    int first_edge;
    int want = exports_seen + 1;
    int start;
    mgmt_drain();
    ingress_gap_percent = 0;
    @(posedge ts_clk);
    if (!ts_reset) begin
      plan_epoch(first_after + 1);
      first_pulse = planned_epoch;
      @(posedge ts_clk);
    end
    fork
      reset_core(core_cycles, 0);
      if (ts_reset) begin
        reset_ts(TS_RESET_CYCLES, 0);
        plan_epoch(TS_FIRST_EDGE - 1 + first_after);
        first_pulse = planned_epoch;
      end
      begin
        wait (!core_rst_n);
        void'(send(OPC_REG_WRITE, REG_CONTROL, 64'h1));
        @(posedge core_rst_n);
        release_edge = ts_cycle;
      end
    join
    if (first_pulse >= release_edge) fail("testbench placed the first ts_epoch pulse after the core release");

    // Second pulse
    second_edge = first_pulse + EPOCH_SPACING - release_edge + 1;
    if (second_edge < 3) second_edge = 3;
    second_edge += second_extra;
    planned_epoch = release_edge + second_edge - 1;
    epoch_at = planned_epoch;
    planned_epoch_edge(first_edge);
    if (!epoch_open()) model.tick_in(0, cycle + CUT_EARLIEST, cycle + CUT_LATEST, ts_tod, ts_tod);
    check_first_beat();

    wait_cycles(2 * CUT_LATEST + 8);
    read_register(REG_EPOCH_COUNT, epochs);
    read_register(REG_OVERRUN_COUNT, overruns);
    if (epochs != 1 || overruns != 0)
      fail($sformatf({"ts_epoch at ts_clk edge %0d after a core reset of %0d cycles, %0d ts_clk cycles after ",
                      "the pulse in the reset, gave %0d cuts and %0d overruns"}, second_edge, core_cycles,
                     planned_epoch - first_pulse, epochs, overruns));
    else if (whole_export) wait_exports(want);
    else begin
      start = cycle;
      while (!in_export && cycle - start < HEADER_BOUND) @(posedge core_clk);
      if (!in_export || export_header[63:32] != 1) fail("no export header of epoch 1 after a cut");
    end
  endtask

  task automatic epochs_around_core_reset();
    // Long core reset with a pulse about 30 cycles into it
    for (int extra = 0; extra < 8; extra++) epoch_after_core_release(230, 7, extra, 0, extra == 7);

    // Shortest core reset with the pulse at each ts_clk edge inside it
    for (int first = 1; first <= 5; first++)
      for (int extra = 0; extra < 3; extra++) epoch_after_core_release(CORE_RESET_CYCLES, first, extra, 0, 0);

    // Both resets, ts_rst_n released first
    for (int extra = 0; extra < 8; extra++) epoch_after_core_release(230, 0, extra, 1, extra == 7);
  endtask

  task automatic test_core_reset();
    bring_up();
    enable_all();
    ingress_noise = 1;
    traffic_on();
    tick_random_on = 1;
    for (int round = 0; round < 5; round++) begin
      wait_cycles($urandom_range(500, 1300));
      tick_random_on = 0;
      wait_cycles(120);
      mgmt_random_on = 0;
      present_before_reset(round % 2);
      reset_core(CORE_RESET_CYCLES, 1);
      first_cycle_access(round);
      check_first_beat();
      enable_all();
      mgmt_random_on = 1;
      ingress_gap_percent = 20;
      tick_random_on = 1;
    end

    // Both resets together, at their shortest, in mid-traffic
    wait_cycles(600);
    tick_random_on = 0;
    wait_cycles(120);
    mgmt_random_on = 0;
    present_before_reset(0);
    ts_reset_done = 0;
    fork
      begin
        reset_ts(TS_RESET_CYCLES, 0);
        ts_reset_done = 1;
      end
    join_none
    reset_core(CORE_RESET_CYCLES, 0);
    first_cycle_access(9);
    check_first_beat();
    while (!ts_reset_done) @(posedge core_clk);
    epochs_around_core_reset();
    enable_all();
    wait_until(cycle + 20);
    tick_and_export(0);
    final_check();
  endtask

  // TS RESET AND RESETS ACROSS THE CROSSING
  // One round puts a tick on the crossing, resets one domain or both at an offset
  // into the handshake, and then expects the next ts_epoch to give exactly one
  // cut or overrun. A core reset at the end drops any export so that the next
  // round starts clean.
  task automatic crossing_round(int kind, bit software, int offset);
    logic [63:0] epochs_before;
    logic [63:0] overruns_before;
    logic [63:0] epochs_after;
    logic [63:0] overruns_after;
    packet item;
    int start;
    int headers_before;

    if (software) begin
      item = send(OPC_TICK, 0);
      while (item.accept == 0) @(posedge core_clk);
      start = item.accept;
    end else begin
      epoch_requests++;
      while (!ts_epoch) @(posedge core_clk);
      start = cycle;
    end
    wait_until(start + offset);
    case (kind)
      0: reset_ts(TS_RESET_CYCLES, 0);
      1: reset_core(CORE_RESET_CYCLES, 0);
      default: begin
        ts_reset_done = 0;
        fork
          begin
            reset_ts(TS_RESET_CYCLES, 0);
            ts_reset_done = 1;
          end
        join_none
        reset_core(CORE_RESET_CYCLES, 0);
        while (!ts_reset_done) @(posedge core_clk);
      end
    endcase
    if (kind != 0) enable_all();
    wait_cycles((kind == 0) ? HEADER_BOUND + 120 : 80);

    read_register(REG_EPOCH_COUNT, epochs_before);
    read_register(REG_OVERRUN_COUNT, overruns_before);
    headers_before = headers_seen;
    pulse_epoch();
    wait_cycles(2 * CUT_LATEST + 8);
    read_register(REG_EPOCH_COUNT, epochs_after);
    read_register(REG_OVERRUN_COUNT, overruns_after);
    if (epochs_after - epochs_before + overruns_after - overruns_before != 1)
      fail($sformatf("ts_epoch after a reset of kind %0d at offset %0d gave %0d cuts and %0d overruns", kind, offset,
                     epochs_after - epochs_before, overruns_after - overruns_before));
    if (epochs_after != epochs_before) begin
      while (headers_seen == headers_before && cycle < start + 2000) @(posedge core_clk);
      if (headers_seen == headers_before) fail("no export header after a cut");
    end

    reset_core(CORE_RESET_CYCLES, 0);
    enable_all();
  endtask

  task automatic test_ts_reset();
    int step = 1;
    void'($value$plusargs("sweep_step=%d", step));
    bring_up();
    enable_all();
    ingress_noise = 1;
    traffic_on();

    // ts reset alone in mid-traffic, then ts_epoch on the first edge it is taken
    for (int round = 0; round < 3; round++) begin
      wait_cycles($urandom_range(300, 700));
      wait_no_export();
      reset_ts(TS_RESET_CYCLES, 1);
      epoch_at = ts_release_cycle + TS_FIRST_EDGE - 1;
      wait_exports(exports_seen + 1);
    end
    mgmt_random_on = 0;
    mgmt_drain();

    // Resets in each cycle of a ts_epoch handshake and of a software tick
    event_percent = 30;
    pulse_one_in = 128;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 54; offset += step) crossing_round(kind, 0, offset);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 48; offset += 2 * step) crossing_round(kind, 1, offset);
    enable_all();
    final_check();
  endtask

  // TEST MODE
  // test_mode hands each reset straight to the logic, so the release edges of the
  // synchronizers do not apply. The lanes stop while a reset is low and start again
  // only once the bench takes them as open.
  task automatic lanes_off_during_reset();
    wait_cycles(2);
    mgmt_random_on = 0;
    send_queue.delete();
    event_mode = EVENTS_OFF;
    sample_mode = SAMPLES_OFF;
    pulse_mode = PULSES_OFF;
    event_plan.delete();
    sample_plan.delete();
    pulse_plan.delete();
  endtask

  // Registers at their reset values, and every bin, link-status word and counter zero
  task automatic check_reset_state();
    longint unsigned bin_total;
    read_registers();
    read_all_bins(0, bin_total);
    if (bin_total != 0) fail($sformatf("histograms hold %0d samples after a core reset", bin_total));
    read_status_words(0, 63, 0);
    write_register(REG_CONTROL, 64'h1);
    tick_and_export(1);
    foreach (last_packets[i])
      if (last_packets[i] != 0 || last_bytes[i] != 0) fail($sformatf("export entry %0d is not zero after a core reset", i));
  endtask

  task automatic test_test_mode();
    test_mode = 1;
    bring_up();
    enable_all();
    ingress_noise = 1;
    for (int round = 0; round < 3; round++) begin
      traffic_on();
      tick_random_on = 1;
      wait_cycles($urandom_range(600, 1200));
      tick_random_on = 0;
      wait_cycles(120);
      case (round)
        0: begin
          // Core reset alone
          fork
            reset_core(CORE_RESET_CYCLES, 1);
            lanes_off_during_reset();
          join
        end
        1: begin
          // Timestamp reset alone
          wait_no_export();
          reset_ts(TS_RESET_CYCLES, 1);
          wait_cycles(EPOCH_SPACING * 5);
          tick_and_export(0);
        end
        default: begin
          // Both together
          ts_reset_done = 0;
          fork
            begin
              reset_ts(TS_RESET_CYCLES, 0);
              ts_reset_done = 1;
            end
          join_none
          fork
            reset_core(CORE_RESET_CYCLES, 0);
            lanes_off_during_reset();
          join
          while (!ts_reset_done) @(posedge core_clk);
        end
      endcase
      if (round != 1) begin
        wait_lanes_open();
        check_reset_state();
        enable_all();
      end
    end
    final_check();
  endtask

  // MANAGEMENT PROTOCOL
  // The response is on the port after the given edge, counting the last beat's edge as 0
  task automatic response_edge(logic [3:0] opcode, logic [15:0] address, int edge_expected);
    packet item;
    mgmt_drain();
    wait_cycles(4);
    item = send(opcode, address, 0);
    wait_answer(item);
    if (item.answer - item.accept - 1 != edge_expected)
      fail($sformatf("opcode %h answered at edge %0d, expected edge %0d", opcode, item.answer - item.accept - 1,
                     edge_expected));
  endtask

  task automatic test_management();
    logic [63:0] value;
    logic [63:0] beats[$];
    packet item;
    bit saw_backpressure;
    bring_up();

    // Response times with nothing else under way
    ingress_gap_percent = 0;
    response_edge(OPC_REG_READ, REG_ID, 3);
    response_edge(OPC_REG_WRITE, REG_CONTROL, 3);
    response_edge(4'hc, 0, 3);
    response_edge(OPC_COUNTER_READ, 16'h0123, 7);
    response_edge(OPC_COUNTER_READ_CLEAR, 16'h0045, 7);
    response_edge(OPC_HIST_READ, 16'h0101, 7);
    response_edge(OPC_HIST_READ_CLEAR, 16'h01f0, 7);
    response_edge(OPC_CLEAR_ALL, 0, 7);

    // Reset values and the register map
    read_registers();
    write_register(REG_CONTROL, 64'hffff_ffff_ffff_fffe);
    read_register(REG_CONTROL, value);
    write_register(REG_CONTROL, 64'hffff_ffff_ffff_ffff);
    read_register(REG_CONTROL, value);
    write_register(REG_CONTROL, 64'h0);
    write_register(REG_STATUS, 64'hffff_ffff_ffff_ffff);
    read_register(REG_STATUS, value);

    // Bad requests, each answered in order
    ingress_gap_percent = 30;
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode == 0 || opcode > 10) void'(send_beats('{header_word(opcode, $urandom(), next_tag)}));
    read_register(REG_STATUS, value);
    write_register(REG_STATUS, 64'h0007_0004);
    read_register(REG_STATUS, value);
    write_register(REG_STATUS, 64'h0003_0000);
    void'(send_beats('{header_word(4'hf, 0, next_tag)}));
    read_register(REG_STATUS, value);
    write_register(REG_STATUS, 64'h0007_0000);
    for (int opcode = 1; opcode <= 10; opcode++) begin
      beats.delete();
      beats.push_back(header_word(opcode, 0, next_tag));
      repeat ((opcode == 1) ? 2 : 1) beats.push_back({$urandom(), $urandom()});
      void'(send_beats(beats));
      if (opcode == 1) void'(send_beats('{header_word(opcode, REG_CONTROL, next_tag)}));
    end
    void'(send(OPC_REG_WRITE, REG_ID, 1));
    void'(send(OPC_REG_WRITE, REG_EPOCH_COUNT, 1));
    void'(send(OPC_REG_WRITE, REG_OVERRUN_COUNT, 1));
    void'(send(OPC_REG_WRITE, 16'h0010, 1));
    void'(send(OPC_REG_WRITE, 16'h0017, 1));
    void'(send(OPC_REG_WRITE, 16'h0005, 1));
    void'(send(OPC_REG_WRITE, 16'hffff, 1));
    void'(send(OPC_REG_READ, 16'h0005));
    void'(send(OPC_REG_READ, 16'h000f));
    void'(send(OPC_REG_READ, 16'h0018));
    void'(send(OPC_REG_READ, 16'h0100));
    void'(send(OPC_REG_READ, 16'h8001));
    void'(send(OPC_COUNTER_READ, 16'h0200));
    void'(send(OPC_COUNTER_READ_CLEAR, 16'h8000));
    void'(send(OPC_HIST_READ, 16'h0400));
    void'(send(OPC_HIST_READ_CLEAR, 16'h0200));
    void'(send(OPC_LS_READ, 16'h0003));
    void'(send(OPC_LS_READ_CLEAR, 16'h00ff));
    void'(send(OPC_LS_READ, 16'h0100));
    void'(send(OPC_CLEAR_ALL, 16'hffff));
    void'(send(OPC_TICK, 16'h1234));
    mgmt_drain();
    read_registers();

    // Responses back up into ingress while egress is stalled
    enable_all();
    traffic_on();
    mgmt_random_on = 0;
    ready_mode = READY_BURSTS;
    ready_hold = 0;
    force_ready_low = 1;
    saw_backpressure = 0;
    for (int k = 0; k < 24; k++) void'(send(OPC_REG_READ, REG_ID));
    repeat (400) begin
      @(posedge core_clk);
      if (in_tvalid && !in_tready) saw_backpressure = 1;
    end
    force_ready_low = 0;
    if (!saw_backpressure) fail("mgmt_in_tready stayed high with egress stalled for 400 cycles");
    mgmt_drain();

    // Random requests against an export under random backpressure
    ingress_noise = 1;
    mgmt_random_on = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 35;
    pulse_epoch();
    wait_cycles(3000);
    mgmt_random_on = 0;
    final_check();
  endtask


  initial begin
    int finish_errors;
    #2;
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "random": test_random();
      "overflow": test_overflow();
      "snapshot": test_snapshot();
      "clear": test_clear();
      "link_status": test_link_status();
      "core_reset": test_core_reset();
      "ts_reset": test_ts_reset();
      "test_mode": test_test_mode();
      "management": test_management();
      default: fail({"unknown test ", test_name});
    endcase
    mgmt_drain();
    $display("checked %0d responses, %0d exports, %0d events, %0d samples, %0d pulses", responses_seen, exports_seen,
             events_seen, samples_seen, pulse_total);
    $display("traffic rule broken in %0d cycles", rule_broken_cycles);
    finish_errors = errors();
    $display("FIGURE cycles %0d", cycle);
    if (finish_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", finish_errors);
    $finish;
  end

endmodule
