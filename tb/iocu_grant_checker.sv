// Fairness of the arbiter at the pins: a core that keeps a request buffered
// is granted within the other requesters' turns and the re-entries
class iocu_grant_checker;

  // A grant is seen as a credit (core) or as the first snoop of a DMA line
  // that had nothing ahead of it on its line, and a re-entry as a snoop.
  // Each event holds the earliest and latest cycle its arbitration can map
  // to on the credit's time scale.
  typedef struct {
    int source;
    int low;
    int high;
  } grant_event;

  // one interval between two grants of a core
  typedef struct {
    int core;
    int from;
    int to;
    int turns;
  } grant_window;

  grant_event events[$];
  grant_window windows[$];
  int last_grant[CORES];

  // cycles from a credit to the snoop of a request that did not wait
  int snoop_offset_low = NEVER;
  int snoop_offset_high = -1;

  // a request counts as buffered through a window when it was sent this
  // many cycles before the grant that opens it
  localparam int SENT_AHEAD = 3;
  // a re-entering transaction skips the match, so its snoop may follow its
  // arbitration sooner than a new request's does
  localparam int REENTRY_SLACK = 2;
  // configuration writes to the weights take effect before their response
  localparam int WEIGHT_SLACK = 8;

  // the intervals judged for one core, and the one nearest to its bound
  typedef struct {
    int judged;
    int over;
    int worst;
    int allowed;
    int from;
    int to;
  } core_record;

  // over the run, and since the case began
  core_record run_records[CORES];
  core_record case_records[CORES];
  int violations = 0;
  int case_violations = 0;

  function new();
    reset();
    for (int c = 0; c < CORES; c++)
      run_records[c] = empty_record();
    start_case();
  endfunction

  static function core_record empty_record();
    core_record record;
    record.judged = 0;
    record.over = 0;
    record.worst = -1;
    record.allowed = 0;
    record.from = 0;
    record.to = 0;
    return record;
  endfunction

  function void start_case();
    for (int c = 0; c < CORES; c++)
      case_records[c] = empty_record();
    case_violations = 0;
  endfunction

  function void reset();
    events.delete();
    windows.delete();
    for (int c = 0; c < CORES; c++)
      last_grant[c] = -1;
  endfunction

  function int offset_high();
    return snoop_offset_high < 0 ? 16 : snoop_offset_high;
  endfunction

  // the other requesters' turns: each holds the grant for weight + 1 grants
  static function int turns_except(int core, bit [31:0] core_weight, bit [31:0] dma_weight);
    int total = int'(dma_weight[3:0]) + 1;
    for (int c = 0; c < CORES; c++)
      if (c != core)
        total += int'(core_weight[4*c +: 4]) + 1;
    return total;
  endfunction

  // weights_changed is the cycle of the last response to a write of the
  // weights, and weight_writes the writes still without one
  function void core_grant(int now, int core, iocu_core_request granted, bit [31:0] core_weight, bit [31:0] dma_weight,
                           int weight_writes, int weights_changed);
    grant_event grant;
    bit steady;
    grant.source = core;
    grant.low = now;
    grant.high = now;
    events.push_back(grant);
    steady = weight_writes == 0 && weights_changed + WEIGHT_SLACK < last_grant[core];
    if (last_grant[core] >= 0 && steady && granted.sent + SENT_AHEAD <= last_grant[core]) begin
      grant_window window;
      window.core = core;
      window.from = last_grant[core];
      window.to = now;
      window.turns = turns_except(core, core_weight, dma_weight);
      windows.push_back(window);
    end
    last_grant[core] = now;
  endfunction

  // a first snoop of a core request that did not wait gives the offset
  function void core_snoop(int now, iocu_core_request r, bit may_have_waited);
    if (r == null || r.granted < 0)
      return;
    if (may_have_waited) begin
      reentry(now);
      return;
    end
    if (now - r.granted < snoop_offset_low)
      snoop_offset_low = now - r.granted;
    if (now - r.granted > snoop_offset_high)
      snoop_offset_high = now - r.granted;
  endfunction

  function void dma_snoop(int now, int port, bit may_have_waited);
    grant_event grant;
    if (may_have_waited) begin
      reentry(now);
      return;
    end
    if (snoop_offset_high < 0)
      return;
    grant.source = CORES + port;
    grant.low = now - snoop_offset_high;
    grant.high = now - snoop_offset_low;
    events.push_back(grant);
  endfunction

  function void reentry(int now);
    grant_event again;
    again.source = -1;
    again.low = now - offset_high() - REENTRY_SLACK;
    again.high = now - 1;
    events.push_back(again);
  endfunction

  // Windows are judged once every snoop that a grant inside them can cause
  // has been seen. Grants of other requesters count only where they surely
  // fall inside, and re-entries wherever they may.
  function void step(int now, bit draining);
    grant_window open_windows[$];
    int oldest = now;
    foreach (windows[i]) begin
      grant_window window = windows[i];
      if (!draining && now <= window.to + offset_high() + REENTRY_SLACK + 2) begin
        open_windows.push_back(window);
        continue;
      end
      judge(window);
    end
    windows = open_windows;

    foreach (windows[i])
      if (windows[i].from < oldest)
        oldest = windows[i].from;
    for (int c = 0; c < CORES; c++)
      if (last_grant[c] >= 0 && last_grant[c] < oldest)
        oldest = last_grant[c];
    while (events.size() != 0 && events[0].high < oldest - 2 * offset_high())
      void'(events.pop_front());
  endfunction

  function void judge(grant_window window);
    int others = 0;
    int reentries = 0;
    int allowed;
    foreach (events[i]) begin
      grant_event e = events[i];
      if (e.source < 0) begin
        if (e.high > window.from && e.low < window.to)
          reentries++;
      end else if (e.source != window.core && e.low > window.from && e.high < window.to)
        others++;
    end
    allowed = window.turns + reentries;
    run_records[window.core] = noted(run_records[window.core], window, others, allowed);
    case_records[window.core] = noted(case_records[window.core], window, others, allowed);

    // the first interval over the bound of each core in a case is an error, the rest are counted
    if (others > allowed) begin
      violations++;
      case_violations++;
      if (case_records[window.core].over == 1)
        fail($sformatf("core %0d was passed over: %0d grants of other requesters between its grants in cycles %0d and %0d, with its next request buffered throughout; at most %0d allowed (%0d turns, %0d re-entries)",
                       window.core, others, window.from, window.to, allowed, window.turns, reentries));
    end
  endfunction

  static function core_record noted(core_record record, grant_window window, int others, int allowed);
    record.judged++;
    if (others > allowed)
      record.over++;
    if (record.worst < 0 || others - allowed > record.worst - record.allowed) begin
      record.worst = others;
      record.allowed = allowed;
      record.from = window.from;
      record.to = window.to;
    end
    return record;
  endfunction

  // the core that came nearest to its bound over the run
  function string run_summary();
    int nearest = -1;
    int total = 0;
    for (int c = 0; c < CORES; c++) begin
      total += run_records[c].judged;
      if (run_records[c].worst >= 0 && (nearest < 0 ||
          run_records[c].worst - run_records[c].allowed > run_records[nearest].worst - run_records[nearest].allowed))
        nearest = c;
    end
    if (nearest < 0)
      return "no interval judged";
    return $sformatf("%0d intervals judged, %0d over the bound; nearest %s", total, violations,
                     describe(nearest, run_records[nearest]));
  endfunction

  function string case_summary(int core);
    return describe(core, case_records[core]);
  endfunction

  static function string describe(int core, core_record record);
    if (record.worst < 0)
      return $sformatf("core %0d: no interval judged", core);
    return $sformatf("core %0d: %0d intervals, %0d over the bound, at most %0d grants of others (allowed %0d, cycles %0d to %0d)",
                     core, record.judged, record.over, record.worst, record.allowed, record.from, record.to);
  endfunction
endclass
