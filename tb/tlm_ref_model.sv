module tlm_ref_model;

  import tlm_pkg::*;

  // SIZES
  localparam int COUNTERS = 512;
  localparam int HIST_WORDS = 512;
  localparam int STATUS_WORDS = 192;

  // OBSERVATION WINDOWS
  // A request sees every event or sample whose port cycle is at least 8 cycles
  // before its last beat. A link-status request is served in a flush slot after
  // its last beat, so its window opens later still.
  int counter_lookback = 7;
  int bin_lookback = 7;
  int status_lookback = 7;

  // Gap after the last export beat before a tick is taken again
  int idle_gap = 2;

  // ERROR REPORTING
  int error_count = 0;
  int printed_errors = 0;

  function automatic void fail(string text);
    error_count++;
    if (printed_errors < 40) begin
      $display("MISMATCH at %0t: %s", $time, text);
      printed_errors++;
    end
  endfunction

  // CLEAR RECORD OF ONE WORD
  class clear_record;
    int op_lo;
    int op_hi;
    int clear_id;
    int bases[$];
  endclass

  // EVENT TALLY OF ONE WORD
  // Every counted word keeps the running sums of the events that reached it, in
  // entry order. A clear is a position in that list, and a response gives the sum
  // between two positions. Positions that races leave open are kept as candidates
  // until a later response or snapshot settles them.
  class tally;
    bit              is_counter;
    int              cycles[$];
    longint unsigned low_sums[$];
    longint unsigned high_sums[$];
    int              first;
    longint unsigned low_before;
    longint unsigned high_before;
    longint unsigned low_total;
    longint unsigned high_total;
    int              bases[$];
    int              floor_count;
    clear_record     history[$];
    int              tainted_from;
    bit              split_cycles;   // events of one cycle can reach the count in different cycles

    function new(bit counter);
      is_counter = counter;
      restart();
    endfunction

    // Reuses the queues, which is much cheaper than a new object at every reset
    function void restart();
      clear_record start;
      cycles.delete();
      low_sums.delete();
      high_sums.delete();
      first = 0;
      low_before = 0;
      high_before = 0;
      low_total = 0;
      high_total = 0;
      bases.delete();
      bases.push_back(0);
      floor_count = 0;
      tainted_from = 32'h7fff_ffff;
      if (history.size() > 0) start = history[0];
      else start = new();
      history.delete();
      start.op_lo = -1000;
      start.op_hi = -1000;
      start.clear_id = -1;
      start.bases.delete();
      start.bases.push_back(0);
      history.push_back(start);
    endfunction

    function int total();
      return first + cycles.size();
    endfunction

    function longint unsigned low_at(int position);
      return (position == first) ? low_before : low_sums[position - first - 1];
    endfunction

    function longint unsigned high_at(int position);
      return (position == first) ? high_before : high_sums[position - first - 1];
    endfunction

    function void add(int cycle, longint unsigned low, longint unsigned high);
      low_total += low;
      high_total += high;
      cycles.push_back(cycle);
      low_sums.push_back(low_total);
      high_sums.push_back(high_total);
    endfunction

    function int count_before(int cycle);
      int lo = 0;
      int hi = cycles.size();
      while (lo < hi) begin
        int middle = (lo + hi) / 2;
        if (cycles[middle] < cycle) lo = middle + 1;
        else hi = middle;
      end
      return first + lo;
    endfunction

    function void value(int from, int upto, output longint unsigned low, output longint unsigned high);
      longint unsigned low_delta = low_at(upto) - low_at(from);
      longint unsigned high_delta = high_at(upto) - high_at(from);
      if (is_counter) begin
        low = low_delta;
        high = high_delta & 64'h0000_ffff_ffff_ffff;
      end else begin
        low = (low_delta > 64'hffff_ffff) ? 64'hffff_ffff : low_delta;
        high = (high_delta > 64'hffff_ffff) ? 64'hffff_ffff : high_delta;
      end
    endfunction

    // Positions that a cut anywhere in [t_lo, t_hi] can take
    function void positions(int t_lo, int t_hi, ref int found[$]);
      int lo = count_before(t_lo);
      int hi = count_before(t_hi);
      found.delete();
      for (int m = lo; m <= hi; m++) begin
        if (m == lo || m == total() || split_cycles) found.push_back(m);
        else if (cycles[m - first] != cycles[m - first - 1]) found.push_back(m);
      end
    endfunction

    function bit is_tainted(int cycle);
      return cycle >= tainted_from;
    endfunction

    // Check a response against every open base and threshold
    function bit observe(int t_lo, int t_hi, longint unsigned low_seen, longint unsigned high_seen,
                         bit clear, output string why);
      int candidates[$];
      int matched_base[$];
      int matched_upto[$];
      longint unsigned low;
      longint unsigned high;
      positions(t_lo, t_hi, candidates);
      foreach (bases[i]) begin
        foreach (candidates[j]) begin
          if (candidates[j] >= bases[i] && candidates[j] >= floor_count) begin
            value(bases[i], candidates[j], low, high);
            if (low == low_seen && high == high_seen) begin
              matched_base.push_back(bases[i]);
              matched_upto.push_back(candidates[j]);
            end
          end
        end
      end
      if (matched_base.size() == 0) begin
        longint unsigned low_first;
        longint unsigned high_first;
        longint unsigned low_last;
        longint unsigned high_last;
        int base_now = bases[bases.size() - 1];
        int upto_first = candidates[0];
        int upto_last = candidates[candidates.size() - 1];
        if (upto_first < base_now) upto_first = base_now;
        if (upto_last < base_now) upto_last = base_now;
        value(base_now, upto_first, low_first, high_first);
        value(base_now, upto_last, low_last, high_last);
        why = $sformatf("seen %0d/%0d, expected between %0d/%0d and %0d/%0d",
                        low_seen, high_seen, low_first, high_first, low_last, high_last);
        return 0;
      end
      if (clear) begin
        bases = matched_upto.unique();
        floor_count = bases.min()[0];
      end else begin
        int upto_min[$] = matched_upto.min();
        bases = matched_base.unique();
        if (upto_min[0] > floor_count) floor_count = upto_min[0];
      end
      return 1;
    endfunction

    function void record(int op_lo, int op_hi, int clear_id);
      clear_record entry = new();
      entry.op_lo = op_lo;
      entry.op_hi = op_hi;
      entry.clear_id = clear_id;
      entry.bases = bases;
      history.push_back(entry);
    endfunction

    function void clear_all(int t_lo, int t_hi, int op_lo, int op_hi, int clear_id);
      int candidates[$];
      positions(t_lo, t_hi, candidates);
      bases.delete();
      foreach (candidates[i]) if (candidates[i] >= floor_count) bases.push_back(candidates[i]);
      if (bases.size() == 0) bases.push_back(floor_count);
      floor_count = bases.min()[0];
      if (is_counter) record(op_lo, op_hi, clear_id);
    endfunction

    // Snapshot value at cut cycle for one choice of the open clear-alls
    function bit snapshot_fits(int cut, ref bit clear_before[int], input longint unsigned low_seen,
                               input longint unsigned high_seen, output longint unsigned low_expected,
                               output longint unsigned high_expected);
      int upto = count_before(cut);
      int candidates[$];
      longint unsigned low;
      longint unsigned high;
      for (int i = history.size() - 1; i >= 0; i--) begin
        clear_record entry = history[i];
        bit ahead = entry.op_hi < cut;
        if (entry.op_lo > cut) continue;
        if (!ahead && entry.clear_id >= 0) begin
          if (!clear_before.exists(entry.clear_id) || !clear_before[entry.clear_id]) continue;
          ahead = 1;
        end
        foreach (entry.bases[j]) candidates.push_back(entry.bases[j]);
        if (ahead) break;
      end
      low_expected = 0;
      high_expected = 0;
      foreach (candidates[i]) begin
        if (candidates[i] <= upto && candidates[i] >= first) begin
          value(candidates[i], upto, low, high);
          if (i == 0) begin
            low_expected = low;
            high_expected = high;
          end
          if (low == low_seen && high == high_seen) return 1;
        end
      end
      return 0;
    endfunction

    // Drop events that no open base or record can reach
    function void prune(int keep_cycle);
      int keep = bases.min()[0];
      if (floor_count < keep) keep = floor_count;
      if (is_counter) begin
        while (history.size() > 1 && history[1].op_hi < keep_cycle) void'(history.pop_front());
        foreach (history[i]) foreach (history[i].bases[j]) if (history[i].bases[j] < keep) keep = history[i].bases[j];
      end
      while (first < keep && cycles.size() > 0) begin
        low_before = low_sums.pop_front();
        high_before = high_sums.pop_front();
        void'(cycles.pop_front());
        first++;
      end
    endfunction
  endclass

  // TICK RECORD
  typedef enum int {TICK_OPEN, TICK_TAKEN, TICK_OVERRUN, TICK_IGNORED, TICK_MAYBE, TICK_DONE, TICK_LOST} tick_state_t;

  class tick_record;
    bit              software;
    int              cut_lo;
    int              cut_hi;
    longint unsigned tod_lo;
    longint unsigned tod_hi;
    tick_state_t     state;
    int              accept;
    int              cut;
    bit              maybe_overrun;
  endclass

  // MODEL STATE
  tally counters[COUNTERS];
  tally bin_words[HIST_WORDS];
  tally status_words[STATUS_WORDS];
  tally dropped[BANKS];
  tally offered[BANKS];

  bit   snapshot_enable;
  int   enable_change_lo;
  int   enable_change_hi;
  bit   enable_before_change;

  bit   status_enable[3];
  int   status_enable_change_lo[3];
  int   status_enable_change_hi[3];
  bit   status_enable_before[3];
  int   status_clear_seq[3];
  int   status_clear_lo[3];
  int   status_clear_hi[3];
  int   status_events_lo[3][$];
  int   status_events_hi[3][$];
  int   status_events_seq[3][$];
  bit   status_events_sure[3][$];

  longint unsigned overflow_floor[BANKS];
  bit   overflow_fixed[BANKS];

  tick_record ticks[$];
  int   epochs_exported;
  bit   export_busy;
  bit   export_busy_unknown;
  int   export_end_cycle;
  int   clear_all_count;
  int   request_seq;
  int   reset_cycle;
  int   header_bound = 0;
  int   header_bound_quiet = 0;
  int   ready_low_cycle = 0;
  int   last_event_cycle = 0;
  int   last_counter_cycle = -1000;   // response of the last counter read or read-clear
  int   header_distance = -1;         // cut cycle to header of the last export, as the bound counts it
  longint unsigned tod_log[$];

  // PENDING REQUESTS
  class request_record;
    int              seq;
    int              accept;
    logic [3:0]      opcode;
    logic [7:0]      tag;
    logic [15:0]     address;
    logic [63:0]     data;
    logic [3:0]      status;
    int              beats;
  endclass

  request_record pending[$];

  // RESET
  function automatic void reset_core(int cycle);
    foreach (counters[i]) if (counters[i] == null) counters[i] = new(1); else counters[i].restart();
    foreach (bin_words[i]) if (bin_words[i] == null) bin_words[i] = new(0); else bin_words[i].restart();
    foreach (status_words[i]) if (status_words[i] == null) status_words[i] = new(0); else status_words[i].restart();
    foreach (dropped[i]) if (dropped[i] == null) dropped[i] = new(0); else dropped[i].restart();
    foreach (offered[i]) if (offered[i] == null) offered[i] = new(0); else offered[i].restart();
    snapshot_enable = 0;
    enable_change_lo = -1000;
    enable_change_hi = -1000;
    enable_before_change = 0;
    for (int i = 0; i < 3; i++) begin
      status_enable[i] = 0;
      status_enable_before[i] = 0;
      status_enable_change_lo[i] = -1000;
      status_enable_change_hi[i] = -1000;
      status_clear_seq[i] = -1;
      status_clear_lo[i] = -1000;
      status_clear_hi[i] = -1000;
      status_events_lo[i].delete();
      status_events_hi[i].delete();
      status_events_seq[i].delete();
      status_events_sure[i].delete();
    end
    foreach (overflow_floor[i]) begin
      overflow_floor[i] = 0;
      overflow_fixed[i] = 1;
    end
    ticks.delete();
    pending.delete();
    epochs_exported = 0;
    export_busy = 0;
    export_busy_unknown = 0;
    export_end_cycle = cycle;
    reset_cycle = cycle;
  endfunction

  initial begin
    clear_all_count = 0;
    request_seq = 0;
    reset_core(0);
    foreach (dropped[i]) dropped[i].split_cycles = 1;
  end

  // LANE INPUTS
  function automatic int export_index(int link, int cls);
    return link * 8 + cls;
  endfunction

  function automatic int bin_of(int occupancy);
    if (occupancy == 0) return 0;
    for (int k = 1; k <= 14; k++) if (occupancy < (1 << k)) return k;
    return 15;
  endfunction

  function automatic void event_in(int cycle, logic [47:0] data);
    int link = data[5:0];
    int cls = data[8:6];
    int bank = link % 4;
    counters[export_index(link, cls)].add(cycle, data[23:10], 1);
    offered[bank].add(cycle, 1, data[23:10]);
    if (data[9]) dropped[bank].add(cycle, 1, 0);
  endfunction

  function automatic void sample_in(int cycle, int lane, logic [27:0] data);
    int bin = bin_of(data[27:4]);
    int word = lane * 128 + data[3:0] * 8 + bin / 2;
    if (bin % 2 == 0) bin_words[word].add(cycle, 1, 0);
    else bin_words[word].add(cycle, 0, 1);
  endfunction

  function automatic void pulse_in(int cycle, int link, int kind);
    int word = link * 3 + kind / 2;
    if (kind % 2 == 0) status_words[word].add(cycle, 1, 0);
    else status_words[word].add(cycle, 0, 1);
  endfunction

  // Traffic outside the spread rule may lose events at a full queue from this cycle on
  function automatic void taint_bank(int bank, int cycle);
    overflow_fixed[bank] = 0;
    if (dropped[bank].tainted_from > cycle) dropped[bank].tainted_from = cycle;
    for (int link = bank; link < 64; link += 4)
      for (int cls = 0; cls < 8; cls++)
        if (counters[export_index(link, cls)].tainted_from > cycle) counters[export_index(link, cls)].tainted_from = cycle;
  endfunction

  // After a clear-all in a quiet period every count is known again
  function automatic void untaint_all();
    foreach (counters[i]) counters[i].tainted_from = 32'h7fff_ffff;
    foreach (dropped[i]) dropped[i].tainted_from = 32'h7fff_ffff;
    foreach (overflow_fixed[i]) overflow_fixed[i] = 1;
  endfunction

  // CONTROL AND STATUS ENABLES
  function automatic int enable_during(int lo, int hi);
    if (hi < enable_change_lo) return enable_before_change;
    if (lo > enable_change_hi) return snapshot_enable;
    if (enable_before_change == snapshot_enable) return snapshot_enable;
    return 2;
  endfunction

  function automatic int status_enable_during(int bit_index, int lo, int hi);
    if (hi < status_enable_change_lo[bit_index]) return status_enable_before[bit_index];
    if (lo > status_enable_change_hi[bit_index]) return status_enable[bit_index];
    if (status_enable_before[bit_index] == status_enable[bit_index]) return status_enable[bit_index];
    return 2;
  endfunction

  function automatic void status_event(int bit_index, int lo, int hi, int seq, bit sure);
    int enabled = status_enable_during(bit_index, lo, hi);
    if (enabled == 0) return;
    status_events_lo[bit_index].push_back(lo);
    status_events_hi[bit_index].push_back(hi);
    status_events_seq[bit_index].push_back(seq);
    status_events_sure[bit_index].push_back(sure && enabled == 1);
  endfunction

  // Sticky bit i after its last clear and before this read: must be set, may be set
  function automatic void status_expect(int seq, int lo, int hi, output logic [2:0] must, output logic [2:0] may);
    must = 0;
    may = 0;
    for (int i = 0; i < 3; i++) begin
      foreach (status_events_lo[i][k]) begin
        int event_lo = status_events_lo[i][k];
        int event_hi = status_events_hi[i][k];
        int event_seq = status_events_seq[i][k];
        // A bad request is ordered with the STATUS accesses, but its bit may set
        // only as its response leaves, which backpressure can hold.
        if (event_seq >= 0) begin
          if (event_seq > status_clear_seq[i] && event_seq < seq) begin
            may[i] = 1;
            if (status_events_sure[i][k] && event_hi < lo) must[i] = 1;
          end else if (event_seq < seq && event_hi >= status_clear_lo[i]) begin
            may[i] = 1;
          end
        end else begin
          if (event_hi >= status_clear_lo[i] && event_lo <= hi) may[i] = 1;
          if (event_lo > status_clear_hi[i] && event_hi < lo && status_events_sure[i][k]) must[i] = 1;
        end
      end
    end
  endfunction

  // TICKS
  function automatic void tick_in(bit software, int cut_lo, int cut_hi, longint unsigned tod_lo,
                                  longint unsigned tod_hi);
    tick_record entry = new();
    entry.software = software;
    entry.cut_lo = cut_lo;
    entry.cut_hi = cut_hi;
    entry.tod_lo = tod_lo;
    entry.tod_hi = tod_hi;
    entry.state = TICK_OPEN;
    entry.accept = cut_lo - 1;
    entry.cut = -1;
    entry.maybe_overrun = 0;
    ticks.push_back(entry);
  endfunction

  // A ts_epoch tick whose crossing meets a ts_clk reset may or may not reach the
  // core. A software tick is served after the reset, so its window grows instead.
  function automatic void ticks_uncertain(int extra_cycles, longint unsigned extra_tod);
    foreach (ticks[i]) begin
      if (ticks[i].state == TICK_OPEN && ticks[i].software) begin
        ticks[i].cut_hi += extra_cycles;
        ticks[i].tod_hi += extra_tod;
      end else if (ticks[i].state == TICK_OPEN) begin
        ticks[i].state = TICK_MAYBE;
        export_busy_unknown = 1;
      end
    end
  endfunction

  // A tick still open this long after its window never reached the core
  function automatic void ticks_settle(int cycle, bit export_started, int patience);
    if (export_started) return;
    foreach (ticks[i])
      if (ticks[i].state == TICK_MAYBE && cycle > ticks[i].cut_hi + patience)
        ticks[i].state = ticks[i].maybe_overrun ? TICK_OVERRUN : TICK_LOST;
    export_busy_unknown = 0;
    foreach (ticks[i]) if (ticks[i].state == TICK_MAYBE) export_busy_unknown = 1;
  endfunction

  function automatic void tick_update(int cycle);
    foreach (ticks[i]) begin
      tick_record entry = ticks[i];
      if (entry.state == TICK_OPEN && cycle >= entry.cut_hi) begin
        int enabled = enable_during(entry.cut_lo, entry.cut_hi);
        if (enabled == 2) begin
          fail("testbench changed snapshot_enable while a tick crossed");
          entry.state = TICK_MAYBE;
          export_busy_unknown = 1;
        end else if (enabled == 0) begin
          entry.state = TICK_IGNORED;
        end else if (export_busy) begin
          entry.state = TICK_OVERRUN;
          status_event(0, entry.cut_lo, entry.cut_hi, -1, 1);
        end else if (!export_busy_unknown && export_end_cycle + idle_gap < entry.cut_lo) begin
          entry.state = TICK_TAKEN;
          export_busy = 1;
        end else begin
          entry.state = TICK_MAYBE;
          entry.maybe_overrun = 1;
          export_busy_unknown = 1;
          status_event(0, entry.cut_lo, entry.cut_hi, -1, 0);
        end
      end
    end
  endfunction

  function automatic bit tod_expected(longint unsigned tod);
    foreach (ticks[i])
      if (ticks[i].state inside {TICK_OPEN, TICK_TAKEN, TICK_MAYBE} && tod >= ticks[i].tod_lo && tod <= ticks[i].tod_hi)
        return 1;
    return 0;
  endfunction

  function automatic bit tick_waiting();
    foreach (ticks[i]) if (ticks[i].state == TICK_OPEN || ticks[i].state == TICK_TAKEN || ticks[i].state == TICK_MAYBE) return 1;
    return 0;
  endfunction

  function automatic void export_end(int cycle);
    export_busy = 0;
    export_end_cycle = cycle;
  endfunction

  // Taken or overrun ticks before a read started, and those that may be by its response
  function automatic int count_ticks(bit overrun, int before_cycle, bit upper);
    int total = 0;
    foreach (ticks[i]) begin
      tick_state_t state = ticks[i].state;
      bit counted = overrun ? state == TICK_OVERRUN : state inside {TICK_TAKEN, TICK_DONE};
      bit possible = counted || state == TICK_OPEN || state == TICK_MAYBE && (!overrun || ticks[i].maybe_overrun);
      if (!upper && counted && ticks[i].cut_hi < before_cycle) total++;
      if (upper && possible && ticks[i].cut_lo <= before_cycle) total++;
    end
    return total;
  endfunction

  // EXPORT CHECK
  // Finds the cut cycle in the tick's window at which every entry matches. A
  // clear-all whose window spans the cut is tried on both sides, for all
  // entries together.
  function automatic bit export_fits(int cut, ref bit clear_before[int], ref logic [63:0] bytes[COUNTERS],
                                     ref logic [47:0] packets[COUNTERS], input bit report);
    longint unsigned low_expected;
    longint unsigned high_expected;
    int misses = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counters[i].is_tainted(cut)) continue;
      if (!counters[i].snapshot_fits(cut, clear_before, bytes[i], {16'd0, packets[i]}, low_expected, high_expected)) begin
        misses++;
        if (report && misses <= 6)
          fail($sformatf("export entry link %0d class %0d at cut cycle %0d: seen bytes %0d packets %0d, expected %0d and %0d",
                         i / 8, i % 8, cut, bytes[i], packets[i], low_expected, high_expected));
        if (!report) return 0;
      end
    end
    return misses == 0;
  endfunction

  function automatic int check_export(int header_cycle, logic [127:0] header, ref logic [63:0] bytes[COUNTERS],
                                      ref logic [47:0] packets[COUNTERS]);
    tick_record entry;
    int open_ids[$];
    bit clear_before[int];
    int found_cut = -1;
    int last_cut = -1;
    longint unsigned tod = header[127:64];

    // Match the header to the oldest tick that can have been taken
    forever begin
      int index = -1;
      foreach (ticks[i]) if (index < 0 && (ticks[i].state == TICK_TAKEN || ticks[i].state == TICK_MAYBE)) index = i;
      if (index < 0) begin
        fail($sformatf("export header with ToD %0d and epoch %0d but no tick was taken", tod, header[63:32]));
        return -1;
      end
      entry = ticks[index];
      if (tod >= entry.tod_lo && tod <= entry.tod_hi) break;
      if (entry.state == TICK_TAKEN) begin
        fail($sformatf("export header ToD %0d, expected %0d to %0d", tod, entry.tod_lo, entry.tod_hi));
        break;
      end
      entry.state = entry.maybe_overrun ? TICK_OVERRUN : TICK_LOST;
    end
    entry.state = TICK_DONE;
    export_busy_unknown = 0;
    foreach (ticks[i]) if (ticks[i].state == TICK_MAYBE) export_busy_unknown = 1;
    epochs_exported++;

    if (header[3:0] != KIND_EXPORT_HEADER || header[15:4] != 0 || header[31:16] != 512)
      fail($sformatf("export header fields %h", header[63:0]));
    if (header[63:32] != epochs_exported)
      fail($sformatf("export epoch number %0d, expected %0d", header[63:32], epochs_exported));

    // Clear-alls whose window spans the cut window
    for (int i = 0; i < COUNTERS; i++) begin
      foreach (counters[i].history[j]) begin
        clear_record record = counters[i].history[j];
        if (record.clear_id >= 0 && record.op_hi >= entry.cut_lo && record.op_lo <= entry.cut_hi)
          if (!(record.clear_id inside {open_ids})) open_ids.push_back(record.clear_id);
      end
      if (i == 0) break;
    end

    // With few events in the window several cut cycles can fit, so the latest
    // one bounds the header delay and the ToD of a software tick.
    for (int cut = entry.cut_lo; cut <= entry.cut_hi; cut++) begin
      bit fits = 0;
      for (int choice = 0; choice < (1 << open_ids.size()) && !fits; choice++) begin
        clear_before.delete();
        foreach (open_ids[k]) clear_before[open_ids[k]] = choice[k];
        if (export_fits(cut, clear_before, bytes, packets, 0)) fits = 1;
      end
      if (fits && found_cut < 0) found_cut = cut;
      if (fits) last_cut = cut;
    end
    if (found_cut < 0) begin
      clear_before.delete();
      fail($sformatf("export of ToD %0d fits no cut cycle from %0d to %0d", tod, entry.cut_lo, entry.cut_hi));
      void'(export_fits(entry.cut_lo, clear_before, bytes, packets, 1));
    end
    entry.cut = found_cut;
    header_distance = (found_cut >= 0) ? header_cycle - last_cut + 1 : -1;
    // The bound holds only while egress was never held since the cut. It is
    // tighter when no bank had events or counter requests during the copy, that
    // is no event and no counter response from the cut on, and no counter request
    // accepted before the header still unanswered. The model's cut is the first
    // new-epoch edge, one after the cut cycle.
    if (found_cut >= 0 && header_bound > 0 && ready_low_cycle < found_cut - 1) begin
      bit copy_quiet = last_event_cycle < found_cut && last_counter_cycle < found_cut;
      int bound;
      foreach (pending[i])
        if (pending[i].opcode inside {OPC_COUNTER_READ, OPC_COUNTER_READ_CLEAR} && pending[i].status == STATUS_OK
            && pending[i].accept < header_cycle) copy_quiet = 0;
      bound = copy_quiet ? header_bound_quiet : header_bound;
      if (header_distance > bound)
        fail($sformatf("export header %0d cycles after its cut cycle, bound %0d", header_distance, bound));
    end
    if (found_cut >= 0 && entry.software && last_cut < tod_log.size())
      if (tod < tod_log[entry.accept] || tod > tod_log[last_cut])
        fail($sformatf("software tick ToD %0d outside %0d to %0d, held from request to cut", tod,
                       tod_log[entry.accept], tod_log[last_cut]));
    return found_cut;
  endfunction

  // MANAGEMENT REQUESTS
  function automatic logic [3:0] request_status(logic [3:0] opcode, logic [15:0] address, int beats);
    if (opcode == 0 || opcode > OPC_TICK) return STATUS_BAD_OPCODE;
    if (beats != ((opcode == OPC_REG_WRITE) ? 2 : 1)) return STATUS_BAD_LENGTH;
    case (opcode)
      OPC_REG_WRITE:
        if (address != REG_CONTROL && address != REG_STATUS) return STATUS_BAD_ADDRESS;
      OPC_REG_READ:
        if (!(address inside {REG_ID, REG_CONTROL, REG_STATUS, REG_EPOCH_COUNT, REG_OVERRUN_COUNT,
                              [16'h0010:16'h0017]})) return STATUS_BAD_ADDRESS;
      OPC_COUNTER_READ, OPC_COUNTER_READ_CLEAR, OPC_HIST_READ, OPC_HIST_READ_CLEAR:
        if (address[15:9] != 0) return STATUS_BAD_ADDRESS;
      OPC_LS_READ, OPC_LS_READ_CLEAR:
        if (address[15:8] != 0 || address[1:0] == 2'd3) return STATUS_BAD_ADDRESS;
      default: ;
    endcase
    return STATUS_OK;
  endfunction

  function automatic void request_in(int cycle, ref logic [63:0] beats[$]);
    request_record entry = new();
    entry.seq = request_seq++;
    entry.accept = cycle;
    entry.opcode = beats[0][3:0];
    entry.tag = beats[0][15:8];
    entry.address = beats[0][31:16];
    entry.data = (beats.size() > 1) ? beats[1] : 64'd0;
    entry.beats = beats.size();
    entry.status = request_status(entry.opcode, entry.address, entry.beats);
    pending.push_back(entry);
  endfunction

  function automatic bit requests_pending();
    return pending.size() != 0;
  endfunction

  function automatic void check_word(string what, tally word, int t_lo, int t_hi, logic [63:0] low_seen,
                                     logic [63:0] high_seen, bit clear);
    string why;
    if (word.is_tainted(t_hi)) return;
    if (!word.observe(t_lo, t_hi, low_seen, high_seen, clear, why)) fail({what, ": ", why});
  endfunction

  function automatic logic [63:0] status_seen_check(request_record entry, int cycle, logic [63:0] seen);
    logic [2:0] must;
    logic [2:0] may;
    status_expect(entry.seq, entry.accept, cycle, must, may);
    for (int i = 0; i < 3; i++) begin
      int enabled = status_enable_during(i, entry.accept, cycle);
      if (enabled != 2 && seen[16 + i] != enabled[0])
        fail($sformatf("STATUS enable %0d reads %0d, expected %0d", i, seen[16 + i], enabled));
    end
    if ((seen[2:0] & ~may) != 0 || (must & ~seen[2:0]) != 0)
      fail($sformatf("STATUS sticky bits %b, must have %b, may have %b", seen[2:0], must, may));
    if (seen[63:19] != 0 || seen[15:3] != 0)
      fail($sformatf("STATUS reserved bits set: %h", seen));
    return 0;
  endfunction

  function automatic void check_register(request_record entry, int cycle, logic [63:0] seen);
    int lo;
    int hi;
    case (entry.address)
      REG_ID:
        if (seen != ID_VALUE) fail($sformatf("ID reads %h", seen));
      REG_CONTROL: begin
        int enabled = enable_during(entry.accept, cycle);
        if (seen[63:1] != 0 || (enabled != 2 && seen[0] != enabled[0]))
          fail($sformatf("CONTROL reads %h, enable expected %0d", seen, enabled));
      end
      REG_STATUS:
        void'(status_seen_check(entry, cycle, seen));
      REG_EPOCH_COUNT: begin
        lo = count_ticks(0, entry.accept, 0);
        hi = count_ticks(0, cycle, 1);
        if (seen > hi || seen < lo) fail($sformatf("EPOCH_COUNT reads %0d, expected %0d to %0d", seen, lo, hi));
      end
      REG_OVERRUN_COUNT: begin
        lo = count_ticks(1, entry.accept, 0);
        hi = count_ticks(1, cycle, 1);
        if (seen > hi || seen < lo) fail($sformatf("OVERRUN_COUNT reads %0d, expected %0d to %0d", seen, lo, hi));
      end
      default: begin
        int bank = entry.address[1:0];
        if (entry.address[15:2] == 14'h0004) begin
          if (seen[63:32] != 0) fail($sformatf("QUEUE_OVERFLOW_COUNT %0d has high bits %h", bank, seen));
          if (overflow_fixed[bank] && seen != overflow_floor[bank])
            fail($sformatf("QUEUE_OVERFLOW_COUNT %0d reads %0d under spread traffic, expected %0d", bank, seen,
                           overflow_floor[bank]));
          if (seen < overflow_floor[bank]) fail($sformatf("QUEUE_OVERFLOW_COUNT %0d fell to %0d", bank, seen));
          overflow_floor[bank] = seen;
        end else begin
          if (seen[63:32] != 0) fail($sformatf("DROPPED_CELLS %0d has high bits %h", bank, seen));
          check_word($sformatf("DROPPED_CELLS %0d", bank), dropped[bank], entry.accept - counter_lookback, cycle,
                     seen, 0, 0);
        end
      end
    endcase
  endfunction

  // Writes take effect somewhere between acceptance and response
  function automatic void apply_write(request_record entry, int cycle);
    if (entry.address == REG_CONTROL) begin
      enable_before_change = snapshot_enable;
      enable_change_lo = entry.accept;
      enable_change_hi = cycle;
      snapshot_enable = entry.data[0];
    end else begin
      for (int i = 0; i < 3; i++) begin
        status_enable_before[i] = status_enable[i];
        status_enable_change_lo[i] = entry.accept;
        status_enable_change_hi[i] = cycle;
        status_enable[i] = entry.data[16 + i];
        if (entry.data[i]) begin
          status_clear_seq[i] = entry.seq;
          status_clear_lo[i] = entry.accept;
          status_clear_hi[i] = cycle;
        end
      end
    end
  endfunction

  function automatic void response_in(int cycle, logic [127:0] beat);
    request_record entry;
    logic [63:0] data = beat[127:64];
    logic [47:0] data_high = beat[63:16];
    string what;
    if (pending.size() == 0) begin
      fail($sformatf("response with tag %0d but no request is open", beat[15:8]));
      return;
    end
    entry = pending.pop_front();
    what = $sformatf("response tag %0d opcode %h address %h", entry.tag, entry.opcode, entry.address);
    if (beat[3:0] != KIND_RESPONSE || beat[15:8] != entry.tag || beat[7:4] != entry.status) begin
      fail($sformatf("%s: kind %0d tag %0d status %0d, expected tag %0d status %0d", what, beat[3:0], beat[15:8],
                     beat[7:4], entry.tag, entry.status));
      return;
    end
    if (entry.status != STATUS_OK) begin
      status_event(2, entry.accept, cycle, entry.seq, 1);
      if (data != 0 || data_high != 0) fail($sformatf("%s: error response carries data", what));
      return;
    end
    if (!(entry.opcode inside {OPC_COUNTER_READ, OPC_COUNTER_READ_CLEAR}) && data_high != 0)
      fail($sformatf("%s: data_hi %h", what, data_high));

    case (entry.opcode)
      OPC_REG_WRITE: begin
        if (data != 0) fail($sformatf("%s: write response carries data", what));
        apply_write(entry, cycle);
      end
      OPC_REG_READ:
        check_register(entry, cycle, data);
      OPC_COUNTER_READ, OPC_COUNTER_READ_CLEAR: begin
        int index = entry.address[8:0];
        bit clear = entry.opcode == OPC_COUNTER_READ_CLEAR;
        check_word(what, counters[index], entry.accept - counter_lookback, cycle, data, data_high, clear);
        if (clear) counters[index].record(entry.accept, cycle, -1);
        last_counter_cycle = cycle;
      end
      OPC_HIST_READ, OPC_HIST_READ_CLEAR: begin
        int index = entry.address[8:0];
        check_word(what, bin_words[index], entry.accept - bin_lookback, cycle, data[31:0], data[63:32],
                   entry.opcode == OPC_HIST_READ_CLEAR);
      end
      OPC_LS_READ, OPC_LS_READ_CLEAR: begin
        int index = entry.address[7:2] * 3 + entry.address[1:0];
        check_word(what, status_words[index], entry.accept - status_lookback, cycle, data[31:0], data[63:32],
                   entry.opcode == OPC_LS_READ_CLEAR);
      end
      OPC_CLEAR_ALL: begin
        if (data != 0) fail($sformatf("%s: clear-all response carries data", what));
        foreach (counters[i]) counters[i].clear_all(entry.accept - counter_lookback, cycle, entry.accept, cycle, clear_all_count);
        foreach (bin_words[i]) bin_words[i].clear_all(entry.accept - bin_lookback, cycle, entry.accept, cycle, clear_all_count);
        clear_all_count++;
      end
      OPC_TICK: begin
        if (data != 0) fail($sformatf("%s: tick response carries data", what));
      end
      default: ;
    endcase
  endfunction

  // READ-BACK HELPERS
  function automatic bit bin_word_open(int word);
    return bin_words[word].total() != bin_words[word].bases[0] || bin_words[word].bases.size() > 1;
  endfunction

  function automatic bit status_word_open(int word);
    return status_words[word].total() != status_words[word].bases[0] || status_words[word].bases.size() > 1;
  endfunction

  // Change of the tainted entries of one bank since a cycle, from a quiet export
  function automatic void bank_delta(int bank, int from_cycle, ref logic [63:0] bytes[COUNTERS],
                                     ref logic [47:0] packets[COUNTERS], output longint unsigned offered_total,
                                     output longint unsigned counted_total);
    offered_total = 0;
    counted_total = 0;
    for (int link = bank; link < 64; link += 4) begin
      for (int cls = 0; cls < 8; cls++) begin
        int index = export_index(link, cls);
        tally word = counters[index];
        int at_taint = word.count_before(from_cycle);
        longint unsigned low;
        longint unsigned high;
        longint unsigned counted;
        longint unsigned offered = word.total() - at_taint;
        word.value(word.bases[0], at_taint, low, high);
        counted = packets[index] - high;
        if (counted > offered || bytes[index] - low != 64 * counted)
          fail($sformatf("link %0d class %0d after overflow: %0d bytes %0d packets of %0d offered", link, cls,
                         bytes[index] - low, counted, offered));
        offered_total += offered;
        counted_total += counted;
      end
    end
  endfunction

  // HOUSEKEEPING
  function automatic void prune(int keep_cycle);
    foreach (counters[i]) counters[i].prune(keep_cycle);
    foreach (bin_words[i]) bin_words[i].prune(keep_cycle);
    foreach (status_words[i]) status_words[i].prune(keep_cycle);
  endfunction

endmodule
