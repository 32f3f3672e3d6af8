// Reference model of the IOCU at its pins. It commits transactions in the
// order of the combined responses and checks every port against that order.
class iocu_ref_model;
  iocu_core_model cores[CORES];
  iocu_dma_master ports[PORTS];
  iocu_mem_model memory;

  // golden memory image in commit order
  line_t golden[laddr_t];

  // configuration registers
  bit [31:0] core_weight = 32'h0;
  bit [31:0] dma_weight = 32'h3;
  bit [31:0] retry_ctrl = 32'h4008;
  int unsigned retry_responses = 0;
  int unsigned failed_responses = 0;

  // transactions as seen at the pins: every open one, the holder of each
  // snoop tag, the one behind each memory ID and the youngest on each line
  iocu_txn open_txns[$];
  iocu_txn tag_holder[MAX_DEPTH];
  iocu_txn id_holder[MAX_DEPTH];
  iocu_txn line_owner[laddr_t];
  bit line_access[laddr_t];
  iocu_txn row_holders[$];
  iocu_txn pulled_writes[$];
  iocu_snoop pipeline[$];
  iocu_txn_queue pulls_due[CORES];
  int last_pull = -1000;

  // fill in progress
  iocu_txn fill_txn = null;
  int fill_beat = 0;
  line_t fill_received = 0;

  // DMA ports
  iocu_burst_queue read_order[PORTS];
  iocu_burst_queue write_order[PORTS];
  iocu_line_queue waiting_reads[bit [37:0]];
  iocu_line_queue waiting_writes[bit [37:0]];
  int read_held[PORTS];

  // statistics for the runs
  int last_progress = 0;
  int commits = 0;
  int commits_by_source[16];
  int snoops_by_source[16];
  int outcomes[6][5];
  int retry_gap_k[$];
  int retry_gap_cycles[$];
  int fill_wait[laddr_t];
  int conversions = 0;
  int snoops_total = 0;
  int pulls = 0;
  int tag_reuse_pending_fill = 0;
  int room_retries = 0;

  // arbitration fairness, and the writes of the weights that it depends on
  iocu_grant_checker grants = new();
  int weight_writes = 0;
  int weights_changed = -1000;

  // Freed memory IDs, judged in the cycle after: with an access visibly
  // waiting, the ID of the last read beat, else of the write response, must
  // be on AR or AW at once. The least cycles from a combined response (or a
  // done pull) to the address show when an access can first be issued. Where
  // reuse_fatal is set, the first ID left off after reuse_fatal_misses is
  // cleared is an error and the rest are counted.
  bit reuse_fatal = 0;
  int reuse_fatal_misses = 0;
  int freed_with_waiting = 0;
  int freed_left_off = 0;
  int read_issue_least = NEVER;
  int write_issue_least = NEVER;
  int pulled_issue_least = NEVER;
  int free_id = -1;
  int free_cycle = 0;
  bit free_waiting = 0;
  int free_backlog = 0;
  localparam int ISSUE_SLACK = 2;
  localparam int ROW_SLACK = 2;

  function new();
    for (int i = 0; i < MAX_DEPTH; i++) begin
      tag_holder[i] = null;
      id_holder[i] = null;
    end
    for (int p = 0; p < PORTS; p++) begin
      read_held[p] = 0;
      read_order[p] = new();
      write_order[p] = new();
    end
    for (int c = 0; c < CORES; c++)
      pulls_due[c] = new();
    for (int s = 0; s < 16; s++) begin
      commits_by_source[s] = 0;
      snoops_by_source[s] = 0;
    end
    for (int c = 0; c < 6; c++)
      for (int k = 0; k < 5; k++)
        outcomes[c][k] = 0;
  endfunction

  // reset of the block and of every attached interface
  function void reset();
    for (int i = 0; i < MAX_DEPTH; i++) begin
      tag_holder[i] = null;
      id_holder[i] = null;
    end
    open_txns.delete();
    line_owner.delete();
    line_access.delete();
    row_holders.delete();
    pulled_writes.delete();
    pipeline.delete();
    for (int c = 0; c < CORES; c++)
      begin
        iocu_txn_queue due = pulls_due[c];
        due.items.delete();
      end
    last_pull = -1000;
    fill_txn = null;
    for (int p = 0; p < PORTS; p++) begin
      begin
        iocu_burst_queue reads = read_order[p];
        iocu_burst_queue writes = write_order[p];
        reads.items.delete();
        writes.items.delete();
      end
      read_held[p] = 0;
    end
    waiting_reads.delete();
    waiting_writes.delete();
    core_weight = 32'h0;
    dma_weight = 32'h3;
    retry_ctrl = 32'h4008;
    retry_responses = 0;
    failed_responses = 0;
    grants.step(cycle_now, 1);
    grants.reset();
    weight_writes = 0;
    free_id = -1;

    // the cores lose their lines, so memory holds the only copy
    golden.delete();
    foreach (memory.contents[line])
      golden[line] = memory.contents[line];
  endfunction

  // One simulator folds "handle != null && handle.bit" into a bitwise AND that
  // dereferences the null handle, so every such test goes through these
  function bit open_txn(iocu_txn t);
    if (t == null)
      return 0;
    return !t.released;
  endfunction

  function line_t golden_of(laddr_t line);
    if (golden.exists(line))
      return golden[line];
    return initial_line(line);
  endfunction

  function int retry_limit();
    return int'(retry_ctrl[3:0]);
  endfunction

  function int backoff_cap();
    return int'(retry_ctrl[15:8]);
  endfunction

  // Transactions that wait to be snooped again: the retried ones, and those
  // woken because the one ahead of them on their line has completed. A woken
  // one is seen at the pins as a core request granted before that completion,
  // or a DMA line handed in before it, that has not been snooped yet.
  function int waiting_to_reenter(int now);
    int count = 0;
    foreach (open_txns[i])
      if (open_txns[i].awaiting_snoop)
        count++;
    for (int c = 0; c < CORES; c++)
      foreach (cores[c].outstanding[i]) begin
        iocu_core_request r = cores[c].outstanding[i];
        if (!r.snooped && r.granted >= 0 && woken_line(r.line, r.granted, now))
          count++;
      end
    foreach (waiting_reads[key]) begin
      iocu_line_queue waiting = waiting_reads[key];
      foreach (waiting.items[i])
        if (woken_line(key[33:0], waiting.items[i].handed_in, now))
          count++;
    end
    foreach (waiting_writes[key]) begin
      iocu_line_queue waiting = waiting_writes[key];
      foreach (waiting.items[i])
        if (waiting.items[i].w_left == 0 && woken_line(key[33:0], waiting.items[i].handed_in, now))
          count++;
    end
    return count;
  endfunction

  function bit woken_line(laddr_t line, int since, int now);
    iocu_txn owner;
    if (!line_owner.exists(line))
      return 0;
    owner = line_owner[line];
    return owner.complete && owner.complete_cycle < now && since <= owner.complete_cycle;
  endfunction

  // A retried transaction whose wait overlaps another transaction's wait to
  // be snooped again has no upper bound on its backoff.
  function void note_contention(int now);
    int waiting = 0;
    foreach (open_txns[i])
      if (open_txns[i].awaiting_snoop)
        waiting++;
    if (waiting == 0)
      return;
    waiting = waiting_to_reenter(now);
    if (waiting > 1)
      foreach (open_txns[i])
        if (open_txns[i].awaiting_snoop)
          open_txns[i].contended = 1;
  endfunction

  // pulled WB and DMA_WR lines whose last W beat has not been at the memory
  // port a few cycles ago, which the IOCU may still count against its room
  localparam int ROOM_SLACK = 4;

  function int pulled_lines_held(int now);
    int count = 0;
    foreach (pulled_writes[i])
      if (pulled_writes[i].response_cycle < now &&
          (pulled_writes[i].w_last_cycle < 0 || pulled_writes[i].w_last_cycle >= now - ROOM_SLACK))
        count++;
    return count;
  endfunction

  function bit idle();
    if (pipeline.size() != 0 || fill_txn != null || open_txns.size() != 0)
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (read_order[p].items.size() != 0 || write_order[p].items.size() != 0)
        return 0;
    return 1;
  endfunction

  // tracker entries in use: memory IDs with an access outstanding
  function int entries_in_use();
    int count = 0;
    for (int i = 0; i < MAX_DEPTH; i++)
      if (id_holder[i] != null)
        count++;
    return count;
  endfunction

  // reads of a core that have had their AR handshake and whose fill has not begun
  function int reads_awaiting_fill(int core);
    int count = 0;
    foreach (open_txns[i])
      if (open_txns[i].source == core && open_txns[i].mem_rd_issued && open_txns[i].fill_start < 0 &&
          (open_txns[i].cmd == CMD_RD || open_txns[i].cmd == CMD_RDX))
        count++;
    return count;
  endfunction

  // snoop tags that still hold their transaction
  function int tags_in_use(int now);
    int count = 0;
    for (int i = 0; i < MAX_DEPTH; i++)
      if (open_txn(tag_holder[i]))
        if (slot_left_at(tag_holder[i]) >= now)
          count++;
    return count;
  endfunction

  // lines in the block from their read or pull until they have left
  function int rows_in_use(int now);
    int count = 0;
    foreach (row_holders[i])
      if (row_holders[i].row_start >= 0 && row_holders[i].row_start <= now && row_holders[i].row_end < 0)
        count++;
    return count;
  endfunction

  // The cycle in which a transaction leaves its snoop slot as seen at the
  // pins, or NEVER while it still holds the slot.
  function int slot_left_at(iocu_txn t);
    if (t.released)
      return t.first_snoop;
    if (!t.committed)
      return NEVER;
    if (t.kind == KIND_FAILED || t.kind == KIND_DONE)
      return t.response_cycle;
    if (t.kind == KIND_MEMORY && (t.cmd == CMD_UPG || t.cmd == CMD_WB))
      return t.response_cycle;
    if (t.kind == KIND_INTERVENTION && (t.cmd == CMD_RD || t.cmd == CMD_RDX || t.cmd == CMD_DMA_RD))
      return t.pull_cycle >= 0 ? t.pull_cycle + PULL_LATENCY + 3 : NEVER;
    if (t.dma == null && t.cmd >= CMD_DMA_RD)
      return t.response_cycle;
    return t.mem_offered >= 0 ? t.mem_offered : NEVER;
  endfunction

  // ------------------------------------------------------------------
  // combined response rules

  function void predict(iocu_snoop s, iocu_txn t, int now, output int kind, output int pull_core,
                        output bit shared, output bit counted, output bit convert, output bit room_may_retry);
    int requester = s.source < CORES ? s.source : -1;
    bit any_retry = 0;
    bit [1:0] answer[CORES];
    kind = KIND_MEMORY;
    pull_core = -1;
    shared = 0;
    counted = 0;
    convert = 0;
    room_may_retry = 0;
    for (int c = 0; c < CORES; c++) begin
      answer[c] = s.answered[c] ? s.answers[c] : 2'(ANS_MISS);
      if (answer[c] == ANS_RETRY)
        any_retry = 1;
      if (c != requester && answer[c] == ANS_CLEAN)
        shared = 1;
    end

    if (any_retry) begin
      if (t.retries >= retry_limit())
        kind = KIND_FAILED;
      else begin
        kind = KIND_RETRY;
        counted = 1;
      end
      return;
    end

    if (s.cmd == CMD_UPG && answer[requester] == ANS_MISS) begin
      kind = KIND_RETRY;
      convert = 1;
      return;
    end

    if (s.cmd == CMD_WB) begin
      if (answer[requester] == ANS_DIRTY) begin
        kind = KIND_INTERVENTION;
        pull_core = requester;
        room_may_retry = pulled_lines_held(now) >= 16;
        return;
      end
    end else begin
      for (int c = 0; c < CORES; c++)
        if (c != requester && answer[c] == ANS_DIRTY) begin
          kind = KIND_INTERVENTION;
          pull_core = c;
          room_may_retry = s.cmd == CMD_DMA_WR && pulled_lines_held(now) >= 16;
          return;
        end
    end

    if ((s.cmd == CMD_WB && answer[requester] == ANS_MISS) ||
        (s.cmd == CMD_UPG && answer[requester] == ANS_CLEAN))
      kind = KIND_DONE;
  endfunction

  function string answers_text(iocu_snoop s);
    string text = "";
    for (int c = 0; c < CORES; c++)
      text = {text, $sformatf(" %0d:%s", c, s.answered[c] ? answer_name(s.answers[c]) : "none")};
    return text;
  endfunction

  // ------------------------------------------------------------------
  // coherent bus, called once a cycle with the outputs seen in cycle now

  function void bus_step(int now,
                         bit snoop_valid, laddr_t snoop_addr, int snoop_cmd, int snoop_tag, int snoop_source,
                         bit resp_valid, int resp_tag, int resp_kind, bit resp_shared,
                         bit pull_valid, int pull_core, int pull_tag,
                         bit fill_valid, int fill_core, int fill_tag, beat_t fill_data, bit fill_last);
    bit response_due;
    update(now);

    // combined response exactly RESPONSE_DELAY after the snoop window
    response_due = 0;
    if (pipeline.size() != 0)
      response_due = pipeline[0].t + SNOOP_WINDOW + RESPONSE_DELAY <= now;
    if (response_due) begin
      iocu_snoop s = pipeline.pop_front();
      if (!resp_valid) begin
        fail($sformatf("no combined response in cycle %0d for the snoop of cycle %0d (%s); it is due exactly %0d cycles after the snoop",
                       now, s.t, s.txn.describe(), SNOOP_WINDOW + RESPONSE_DELAY));
        on_response(now, s, -1, 0);
      end else begin
        if (resp_tag != s.tag)
          fail($sformatf("combined response carries tag %0d, but the snoop of cycle %0d had tag %0d", resp_tag, s.t, s.tag));
        on_response(now, s, resp_kind, resp_shared);
      end
    end else if (resp_valid)
      fail($sformatf("combined response (tag %0d, %s) with no snoop %0d cycles before", resp_tag, kind_name(resp_kind),
                     SNOOP_WINDOW + RESPONSE_DELAY));

    if (pull_valid)
      on_pull(now, pull_core, pull_tag);

    on_fill(now, fill_valid, fill_core, fill_tag, fill_data, fill_last);

    if (snoop_valid)
      on_snoop(now, snoop_addr, snoop_cmd, snoop_tag, snoop_source);
  endfunction

  // completion and release of transactions
  function void update(int now);
    iocu_txn still_open[$];
    iocu_txn still_held[$];
    note_contention(now);
    grants.step(now, 0);
    foreach (pulled_writes[i])
      if (pulled_writes[i].w_last_cycle < 0 || pulled_writes[i].w_last_cycle >= now - 2 * ROOM_SLACK)
        still_held.push_back(pulled_writes[i]);
    pulled_writes = still_held;
    foreach (open_txns[i]) begin
      iocu_txn t = open_txns[i];
      if (!t.complete && t.committed && t.cmd == CMD_DMA_RD) begin
        if (t.kind == KIND_INTERVENTION && t.pull_cycle >= 0 && now >= t.pull_cycle + PULL_LATENCY + 3)
          complete(t, t.pull_cycle + PULL_LATENCY + 3);
        else if (t.kind == KIND_MEMORY && t.mem_rd_done)
          complete(t, t.mem_beat_cycle[3] > t.response_cycle ? t.mem_beat_cycle[3] : t.response_cycle);
      end
      if (t.complete && (!t.mem_rd_expected || t.mem_rd_done) && (!t.mem_wr_expected || t.mem_wr_done) &&
          !t.pull_pending && !t.fill_pending && (t.pull_cycle < 0 || now > t.pull_cycle + PULL_LATENCY + 3))
        t.released = 1;
      if (!t.released)
        still_open.push_back(t);
    end
    open_txns = still_open;

    // a DMA line leaves its row when its port has sent it
    while (row_holders.size() != 0) begin
      iocu_txn t = row_holders[0];
      if (t.row_end < 0 && t.dma != null)
        if (t.dma.delivered)
          t.row_end = now;
      if (t.row_end < 0)
        break;
      void'(row_holders.pop_front());
    end
  endfunction

  function void complete(iocu_txn t, int cycle);
    t.complete = 1;
    t.complete_cycle = cycle;
    last_progress = cycle_now;
  endfunction

  function void on_snoop(int now, laddr_t line, int cmd, int tag, int source);
    iocu_snoop s = new();
    iocu_txn t;
    iocu_txn holder;
    bit resnoop;
    s.t = now;
    s.line = line;
    s.cmd = cmd;
    s.tag = tag;
    s.source = source;
    last_progress = now;
    trace($sformatf("snoop line %h %s tag %0d from %s", line, cmd_name(cmd), tag, source_name(source)));

    if (tag >= SNOOP_SLOTS || source >= CORES + PORTS || cmd > CMD_DMA_WR ||
        (source < CORES && cmd > CMD_WB) || (source >= CORES && cmd < CMD_DMA_RD)) begin
      fail($sformatf("snoop with impossible fields: line %h %s tag %0d source %0d", line, cmd_name(cmd), tag, source));
      return;
    end
    snoops_by_source[source]++;
    snoops_total++;

    holder = tag_holder[tag];
    resnoop = 0;
    if (open_txn(holder))
      resnoop = holder.awaiting_snoop;
    if (resnoop) begin
      int expected_cmd;
      int gap;
      int needed;
      t = holder;
      expected_cmd = t.expect_rdx ? CMD_RDX : t.cmd;
      gap = now - t.last_response;
      needed = 4 * t.snoops < backoff_cap() ? 4 * t.snoops : backoff_cap();
      if (t.line != line || t.source != source)
        fail($sformatf("snoop again of tag %0d names line %h from %s, but the retried transaction is %s",
                       tag, line, source_name(source), t.describe()));
      if (cmd != expected_cmd)
        fail($sformatf("retried %s snooped again as %s, expected %s", t.describe(), cmd_name(cmd), cmd_name(expected_cmd)));
      if (gap < needed)
        fail($sformatf("%s snooped again %0d cycles after its RETRY number %0d; at least min(4k, BACKOFF_CAP) = %0d required",
                       t.describe(), gap, t.snoops, needed));
      // upper bound, when no other transaction waited to be snooped again meanwhile
      if (!t.contended) begin
        int latest = (4 * t.snoops < backoff_cap() ? 4 * t.snoops : backoff_cap()) + RESNOOP_SLACK;
        if (gap > latest)
          fail($sformatf("%s snooped again %0d cycles after its RETRY number %0d with no other transaction waiting to re-enter; at most min(4k, BACKOFF_CAP) + %0d = %0d allowed",
                         t.describe(), gap, t.snoops, RESNOOP_SLACK, latest));
      end
      if (!t.expect_rdx) begin
        retry_gap_k.push_back(t.retries);
        retry_gap_cycles.push_back(gap);
      end
      if (t.expect_rdx) begin
        conversions++;
        t.cmd = CMD_RDX;
        t.expect_rdx = 0;
        t.may_read = 1;
      end
      t.awaiting_snoop = 0;
      t.contended = 0;
      t.snoops++;
      t.last_snoop = now;
      grants.reentry(now);
    end else begin
      // a tag is free once its transaction has left the snoop slot
      if (open_txn(holder))
        if (slot_left_at(holder) >= now) begin
          bit delivered = 1;
          if (holder.dma != null)
            delivered = holder.dma.delivered;
          fail($sformatf("snoop of line %h from %s reuses tag %0d while %s still holds its snoop slot (committed %0b %s, pull %0b, memory access offered in cycle %0d, delivered %0b)",
                         line, source_name(source), tag, holder.describe(), holder.committed,
                         holder.committed ? kind_name(holder.kind) : "-", holder.pull_pending, holder.mem_offered, delivered));
        end
      t = new();
      t.tag = tag;
      t.line = line;
      t.cmd = cmd;
      t.source = source;
      t.first_snoop = now;
      t.last_snoop = now;
      t.snoops = 1;
      for (int k = 0; k < 4; k++)
        t.mem_beat_cycle[k] = -1;
      t.may_read = cmd == CMD_RD || cmd == CMD_RDX || cmd == CMD_DMA_RD;

      // A fill names its request by core and tag, so a core never gets the tag
      // of one of its fills still to come. Other requesters may.
      foreach (open_txns[i])
        if (open_txns[i].tag == tag && open_txns[i].fill_pending) begin
          if (open_txns[i].source == source)
            fail($sformatf("snoop of line %h from core %0d with tag %0d while a fill with that tag to core %0d is still to come (%s)",
                           line, source, tag, source, open_txns[i].describe()));
          else
            tag_reuse_pending_fill++;
        end

      tag_holder[tag] = t;
      open_txns.push_back(t);

      if (source < CORES) begin
        t.request = cores[source].match_request(now, line, cmd, tag);
        if (t.request == null)
          fail($sformatf("snoop %s of line %h from core %0d, which has no such request outstanding",
                         cmd_name(cmd), line, source));
        else begin
          t.request.txn = t;
          grants.core_snoop(now, t.request, busy_line_since(line, t.request.granted));
        end
      end else begin
        match_dma_line(now, t);
        if (t.dma != null)
          grants.dma_snoop(now, source - CORES, busy_line_since(line, t.dma.handed_in));
      end
    end

    // one transaction per line between snoop and completion
    if (line_owner.exists(line)) begin
      iocu_txn owner = line_owner[line];
      if (owner != t)
        if (!owner.complete || owner.complete_cycle >= now)
          fail($sformatf("snoop of %s while %s on the same line has not completed (first snoop %0d, response %0d, %s)",
                         t.describe(), owner.describe(), owner.first_snoop, owner.response_cycle,
                         owner.committed ? kind_name(owner.kind) : "no response yet"));
    end
    line_owner[line] = t;

    s.txn = t;
    pipeline.push_back(s);
    for (int c = 0; c < CORES; c++)
      cores[c].on_snoop(s);
  endfunction

  // A new transaction may have waited behind the one before it on its line
  // when that one had not completed a few cycles before the grant or the
  // hand-in, which is all the pins show of the wait.
  function bit busy_line_since(laddr_t line, int since);
    iocu_txn owner;
    if (!line_owner.exists(line))
      return 0;
    owner = line_owner[line];
    return !owner.complete || owner.complete_cycle >= since - 2;
  endfunction

  function void core_granted(int now, int core, iocu_core_request granted);
    grants.core_grant(now, core, granted, core_weight, dma_weight, weight_writes, weights_changed);
  endfunction

  function void match_dma_line(int now, iocu_txn t);
    int port = t.source - CORES;
    bit [37:0] key = {4'(port), t.line};
    iocu_dma_line dma_line;
    iocu_line_queue waiting;
    if (t.cmd == CMD_DMA_RD) begin
      if (!waiting_reads.exists(key) || waiting_reads[key].items.size() == 0) begin
        fail($sformatf("DMA_RD snoop of line %h from port %0d, which has no read of that line waiting", t.line, port));
        return;
      end
      waiting = waiting_reads[key];
      dma_line = waiting.items.pop_front();
      read_held[port]++;
      if (read_held[port] > read_cap)
        fail($sformatf("port %0d holds %0d snooped read lines whose data it has not sent; READ_CAP is %0d",
                       port, read_held[port], read_cap));
    end else begin
      if (!waiting_writes.exists(key) || waiting_writes[key].items.size() == 0) begin
        fail($sformatf("DMA_WR snoop of line %h from port %0d, which has no write of that line waiting", t.line, port));
        return;
      end
      waiting = waiting_writes[key];
      dma_line = waiting.items.pop_front();
      if (dma_line.w_left != 0)
        fail($sformatf("DMA_WR snoop of line %h from port %0d before all its W beats arrived (%0d missing)",
                       t.line, port, dma_line.w_left));
    end
    dma_line.snooped = 1;
    dma_line.txn = t;
    t.dma = dma_line;
  endfunction

  function void on_response(int now, iocu_snoop s, int pin_kind, bit pin_shared);
    iocu_txn t = s.txn;
    int kind;
    int pull_core;
    bit shared;
    bit counted;
    bit convert;
    bit room_may_retry;
    predict(s, t, now, kind, pull_core, shared, counted, convert, room_may_retry);
    last_progress = now;

    // with no room for the pulled line a RETRY replaces the INTERVENTION, and counts only in k
    if (room_may_retry && pin_kind == KIND_RETRY) begin
      kind = KIND_RETRY;
      pull_core = -1;
      room_retries++;
    end
    trace($sformatf("response tag %0d %s shared %0b (expected %s) answers%s", s.tag, pin_kind >= 0 ? kind_name(pin_kind) : "none",
                    pin_shared, kind_name(kind), answers_text(s)));

    if (pin_kind >= 0 && pin_kind != kind)
      fail($sformatf("combined response %s for %s snooped in cycle %0d; expected %s from answers%s (retries %0d of limit %0d)",
                     kind_name(pin_kind), t.describe(), s.t, kind_name(kind), answers_text(s), t.retries, retry_limit()));
    if (pin_kind >= 0 && s.cmd == CMD_RD && kind != KIND_RETRY && kind != KIND_FAILED && pin_shared != shared)
      fail($sformatf("resp_shared %0b for %s, expected %0b from answers%s", pin_shared, t.describe(), shared, answers_text(s)));
    if (pin_kind == KIND_RETRY)
      retry_responses++;
    if (pin_kind == KIND_FAILED)
      failed_responses++;
    if (s.cmd < 6 && kind < 5)
      outcomes[s.cmd][kind]++;

    t.last_response = now;
    if (kind == KIND_RETRY) begin
      t.awaiting_snoop = 1;
      if (counted)
        t.retries++;
      if (convert)
        t.expect_rdx = 1;
    end else if (kind == KIND_FAILED) begin
      t.committed = 1;
      t.kind = KIND_FAILED;
      t.response_cycle = now;
      complete(t, now);
      if (t.dma != null) begin
        t.dma.committed = 1;
        t.dma.done = 1;
        t.dma.code = AXI_SLVERR;
      end
    end else
      commit(now, s, t, kind, pull_core);

    for (int c = 0; c < CORES; c++)
      cores[c].on_response(now, s, pin_kind >= 0 ? pin_kind : kind, pin_kind >= 0 ? pin_shared : shared);
  endfunction

  function void commit(int now, iocu_snoop s, iocu_txn t, int kind, int pull_core);
    line_t base = golden_of(t.line);
    iocu_txn_queue due;
    t.committed = 1;
    t.kind = kind;
    t.response_cycle = now;
    commits++;
    commits_by_source[t.source]++;
    if (kind == KIND_INTERVENTION) begin
      t.pull_core = pull_core;
      t.pull_pending = 1;
      t.supplied = s.supplied[pull_core];
      due = pulls_due[pull_core];
      due.items.push_back(t);
      if (t.cmd == CMD_WB || t.cmd == CMD_DMA_WR)
        pulled_writes.push_back(t);
    end

    // only a MEMORY response reads memory, and every read takes a return row
    t.mem_rd_expected = t.may_read && kind == KIND_MEMORY;
    if (t.may_read)
      row_holders.push_back(t);

    if (t.dma == null && (t.cmd == CMD_DMA_RD || t.cmd == CMD_DMA_WR))
      return;
    case (t.cmd)
      CMD_RD, CMD_RDX: begin
        t.fill_pending = 1;
        t.fill_data = kind == KIND_INTERVENTION ? t.supplied : base;
      end
      CMD_UPG:
        complete(t, now);
      CMD_WB: begin
        if (kind == KIND_INTERVENTION) begin
          t.mem_wr_expected = 1;
          t.mem_wr_data = t.supplied;
          t.mem_wr_mask = '1;
          golden[t.line] = t.supplied;
        end else
          complete(t, now);
      end
      CMD_DMA_RD: begin
        t.dma.rdata = kind == KIND_INTERVENTION ? t.supplied : base;
        t.dma.committed = 1;
      end
      CMD_DMA_WR: begin
        line_t merged = merge_line(kind == KIND_INTERVENTION ? t.supplied : base, t.dma.wdata, t.dma.mask);
        t.mem_wr_expected = 1;
        t.mem_wr_data = merged;
        t.mem_wr_mask = kind == KIND_INTERVENTION ? '1 : t.dma.mask;
        golden[t.line] = merged;
        t.dma.committed = 1;
      end
      default: ;
    endcase
  endfunction

  function void on_pull(int now, int core, int tag);
    iocu_txn t;
    iocu_txn_queue due;
    last_progress = now;
    trace($sformatf("pull core %0d tag %0d", core, tag));
    if (now - last_pull < 4)
      fail($sformatf("pull of core %0d tag %0d only %0d cycles after the previous pull; pulls must be at least 4 cycles apart",
                     core, tag, now - last_pull));
    last_pull = now;
    if (pulls_due[core].items.size() == 0) begin
      fail($sformatf("pull of core %0d tag %0d, but no INTERVENTION from that core is waiting for a pull", core, tag));
      return;
    end
    t = pulls_due[core].items[0];
    if (t.tag != tag) begin
      fail($sformatf("pull of core %0d names tag %0d; the oldest INTERVENTION of that core is %s (response in cycle %0d)",
                     core, tag, t.describe(), t.response_cycle));
      return;
    end
    due = pulls_due[core];
    void'(due.items.pop_front());
    pulls++;
    t.pull_pending = 0;
    t.pull_cycle = now;
    if (t.cmd == CMD_RD || t.cmd == CMD_RDX || t.cmd == CMD_DMA_RD)
      t.row_start = now;
    t.supplied = cores[core].on_pull(now, tag);
    if (t.cmd == CMD_DMA_RD && t.dma != null)
      t.dma.rdata = t.supplied;
  endfunction

  // a fill beat of beat k can only follow the arrival of that beat
  function bit fill_data_arrived(iocu_txn t, int k, int now);
    if (t.kind == KIND_INTERVENTION)
      return t.pull_cycle >= 0 && now > t.pull_cycle + PULL_LATENCY + k;
    return t.mem_beat_cycle[k] >= 0 && now > t.mem_beat_cycle[k];
  endfunction

  function void on_fill(int now, bit valid, int core, int tag, beat_t data, bit last);
    if (fill_txn != null) begin
      if (!valid) begin
        fail($sformatf("fill of %s stopped after %0d beats; a fill takes four consecutive cycles", fill_txn.describe(), fill_beat));
        fill_txn = null;
        return;
      end
      if (tag != fill_txn.tag || core != fill_txn.source)
        fail($sformatf("fill beat %0d names core %0d tag %0d inside the fill of %s", fill_beat, core, tag, fill_txn.describe()));
    end else begin
      iocu_txn t = null;
      int named = 0;
      if (!valid)
        return;
      // the fill names one committed read of that core by its tag
      foreach (open_txns[i])
        if (open_txns[i].source == core && open_txns[i].tag == tag && open_txns[i].fill_pending &&
            open_txns[i].committed) begin
          if (t == null)
            t = open_txns[i];
          named++;
        end
      if (t == null) begin
        fail($sformatf("fill to core %0d tag %0d with no committed RD or RDX of that core waiting for its fill", core, tag));
        return;
      end
      if (named > 1)
        fail($sformatf("fill to core %0d tag %0d names %0d reads of that core", core, tag, named));
      if (now <= t.response_cycle)
        fail($sformatf("fill of %s starts in cycle %0d, not after its combined response in cycle %0d", t.describe(), now, t.response_cycle));
      fill_txn = t;
      t.fill_start = now;
      fill_beat = 0;
      fill_received = 0;
      fill_wait[t.line] = now - t.response_cycle;
    end

    last_progress = now;
    if (!fill_data_arrived(fill_txn, fill_beat, now))
      fail($sformatf("fill beat %0d of %s leaves before that beat reached the block", fill_beat, fill_txn.describe()));
    if (data != line_beat(fill_txn.fill_data, fill_beat))
      fail($sformatf("fill beat %0d of %s (%s) carries %h, expected %h", fill_beat, fill_txn.describe(),
                     kind_name(fill_txn.kind), data, line_beat(fill_txn.fill_data, fill_beat)));
    if (last != (fill_beat == 3))
      fail($sformatf("fill_last %0b on beat %0d of %s", last, fill_beat, fill_txn.describe()));
    fill_received[128*fill_beat +: 128] = data;
    fill_beat++;
    if (fill_beat == 4) begin
      iocu_txn t = fill_txn;
      fill_txn = null;
      t.fill_pending = 0;
      t.row_end = now;
      complete(t, now);
      cores[t.source].install(now, t.request, fill_received);
    end
  endfunction

  // ------------------------------------------------------------------
  // memory port

  // the open transaction on a line that may take a memory access now
  function iocu_txn access_candidate(laddr_t line, bit write);
    foreach (open_txns[i]) begin
      iocu_txn t = open_txns[i];
      if (t.line != line)
        continue;
      if (!write && t.may_read && !t.mem_rd_issued)
        return t;
      if (write && t.mem_wr_expected && !t.mem_wr_issued)
        return t;
    end
    return null;
  endfunction

  // an access belongs to its transaction from the first cycle of its address
  function void take_id(int now, int id, iocu_txn t, laddr_t line);
    if (line_access.exists(line))
      fail($sformatf("memory access to line %h under ID %0d while another access to that line is outstanding", line, id));
    line_access[line] = 1;
    id_holder[id] = t;
    t.mem_id = id;
    t.mem_offered = now;
  endfunction

  function void mem_ar(int now, int id, laddr_t line);
    iocu_txn t;
    trace($sformatf("memory AR id %0d line %h", id, line));
    last_progress = now;
    if (id >= tracker_depth) begin
      fail($sformatf("memory read with ID %0d, beyond the tracker depth", id));
      return;
    end
    if (id_holder[id] != null)
      fail($sformatf("memory read with ID %0d while an access under that ID is outstanding", id));
    t = access_candidate(line, 0);
    if (t == null) begin
      fail($sformatf("memory read of line %h under ID %0d, but no transaction on that line needs a read", line, id));
      return;
    end
    if (!t.committed || t.kind != KIND_MEMORY)
      fail($sformatf("memory read of line %h under ID %0d for %s, whose combined response is %s; only MEMORY reads memory",
                     line, id, t.describe(), t.committed ? kind_name(t.kind) : "not out yet"));
    t.mem_rd_issued = 1;
    t.mem_rd_expected = 1;
    t.row_start = now;
    if (t.committed && now - t.response_cycle < read_issue_least)
      read_issue_least = now - t.response_cycle;
    take_id(now, id, t, line);
  endfunction

  function void mem_r_beat(int now, int id, int k, bit last, bit [1:0] resp, beat_t data);
    iocu_txn t = id_holder[id];
    trace($sformatf("memory R id %0d beat %0d resp %0d data %h", id, k, resp, data));
    last_progress = now;
    if (t == null)
      return;
    if (k < 4)
      t.mem_beat_cycle[k] = now;
    if (resp > t.mem_rd_code)
      t.mem_rd_code = resp;
    if (last) begin
      t.mem_rd_done = 1;
      id_holder[id] = null;
      line_access.delete(t.line);
    end
  endfunction

  function void mem_aw(int now, int id, laddr_t line);
    iocu_txn t;
    trace($sformatf("memory AW id %0d line %h", id, line));
    last_progress = now;
    if (id >= tracker_depth) begin
      fail($sformatf("memory write with ID %0d, beyond the tracker depth", id));
      return;
    end
    if (id_holder[id] != null)
      fail($sformatf("memory write with ID %0d while an access under that ID is outstanding", id));
    t = access_candidate(line, 1);
    if (t == null) begin
      fail($sformatf("memory write of line %h under ID %0d with no committed write waiting for it", line, id));
      return;
    end
    if (t.kind == KIND_INTERVENTION && (t.pull_pending || t.pull_cycle >= now))
      fail($sformatf("memory write of %s before its pull", t.describe()));
    t.mem_wr_issued = 1;
    if (t.kind == KIND_INTERVENTION && t.pull_cycle >= 0) begin
      if (now - pull_done_cycle(t) < pulled_issue_least)
        pulled_issue_least = now - pull_done_cycle(t);
    end else if (t.committed && now - t.response_cycle < write_issue_least)
      write_issue_least = now - t.response_cycle;
    take_id(now, id, t, line);
  endfunction

  function int pull_done_cycle(iocu_txn t);
    return t.pull_cycle + PULL_LATENCY + 3;
  endfunction

  // An access waits as far as the pins show when it has been ready for at
  // least the least issue time, and for a read when no pull into a return
  // row waits and a row is free. A write waits whatever W data of earlier
  // writes is still to come, because its address never waits for that data.
  function bit access_waiting(int now);
    bit reads_held = 0;
    bit read_ready = 0;
    bit write_ready = 0;
    foreach (open_txns[i]) begin
      iocu_txn t = open_txns[i];
      if (t.committed && t.kind == KIND_INTERVENTION && t.pull_pending &&
          (t.cmd == CMD_RD || t.cmd == CMD_RDX || t.cmd == CMD_DMA_RD))
        reads_held = 1;
      if (t.committed && t.kind == KIND_MEMORY && t.mem_rd_expected && !t.mem_rd_issued && read_issue_least != NEVER &&
          t.response_cycle + read_issue_least + ISSUE_SLACK <= now + 1)
        read_ready = 1;
      if (t.committed && t.mem_wr_expected && !t.mem_wr_issued) begin
        if (t.kind == KIND_INTERVENTION) begin
          if (!t.pull_pending && t.pull_cycle >= 0 && pulled_issue_least != NEVER &&
              pull_done_cycle(t) + pulled_issue_least + ISSUE_SLACK <= now + 1)
            write_ready = 1;
        end else if (write_issue_least != NEVER && t.response_cycle + write_issue_least + ISSUE_SLACK <= now + 1)
          write_ready = 1;
      end
    end
    if (read_ready && !reads_held && rows_in_use(now) + ROW_SLACK <= RETURN_ROWS)
      return 1;
    return write_ready;
  endfunction

  // lines whose AW has been at the pins and whose last W beat has not
  function int writes_without_data();
    int count = 0;
    foreach (open_txns[i])
      if (open_txns[i].mem_wr_issued && !open_txns[i].mem_wr_data_seen)
        count++;
    return count;
  endfunction

  // the ID that a last read beat, else a write response, freed in this cycle;
  // an address channel still waiting for its handshake takes no new access
  function void mem_id_freed(int now, int id, bit channel_waiting);
    free_id = id;
    free_cycle = now;
    free_waiting = !channel_waiting && access_waiting(now);
    free_backlog = writes_without_data();
  endfunction

  function void judge_reuse(int now, bit ar_new, int arid, bit aw_new, int awid);
    if (free_id >= 0 && free_cycle == now - 1 && free_waiting) begin
      freed_with_waiting++;
      if (!(ar_new && arid == free_id) && !(aw_new && awid == free_id)) begin
        freed_left_off++;
        if (reuse_fatal)
          reuse_fatal_misses++;
        if (reuse_fatal && reuse_fatal_misses == 1)
          fail($sformatf("memory ID %0d was freed in cycle %0d while an access waited, and is not on AR or AW in the next cycle (AR %0b ID %0d, AW %0b ID %0d, %0d write lines without their W data)",
                         free_id, now - 1, ar_new, arid, aw_new, awid, free_backlog));
      end
    end
    free_id = -1;
  endfunction

  function void mem_w_line(int now, int id, laddr_t line, line_t data, mask_t strobes, int last_beat);
    iocu_txn t = id < MAX_DEPTH ? id_holder[id] : null;
    if (t == null)
      return;
    if (!t.mem_wr_issued || t.mem_wr_data_seen)
      return;
    t.mem_wr_data_seen = 1;
    t.w_last_cycle = last_beat;
    if (strobes != t.mem_wr_mask)
      fail($sformatf("memory write of %s (%s) has strobes %h, expected %h", t.describe(), kind_name(t.kind), strobes, t.mem_wr_mask));
    if (!masked_equal(data, t.mem_wr_data, strobes))
      fail($sformatf("memory write of %s (%s) carries %h, expected %h under strobes %h", t.describe(), kind_name(t.kind),
                     data, t.mem_wr_data, strobes));
  endfunction

  function void mem_b(int now, int id, bit [1:0] resp);
    iocu_txn t = id_holder[id];
    trace($sformatf("memory B id %0d resp %0d", id, resp));
    last_progress = now;
    if (t == null)
      return;
    id_holder[id] = null;
    line_access.delete(t.line);
    if (!t.mem_wr_data_seen)
      fail($sformatf("memory write response for %s before its data", t.describe()));
    t.mem_wr_done = 1;
    complete(t, now);
    if (t.dma != null) begin
      t.dma.done = 1;
      t.dma.code = resp;
    end
  endfunction

  // ------------------------------------------------------------------
  // DMA ports

  // split a burst into its lines, before it is issued
  function void register_burst(iocu_dma_burst b);
    bit [39:0] last_byte = b.addr + 40'((b.len + 1) * 16 - 1);
    b.supported = b.burst_type == 1 && b.size == 4 && b.addr[3:0] == 0 && b.addr[39:12] == last_byte[39:12];
    b.in_window = b.addr >= CONFIG_BASE;
    if (!b.supported || b.in_window)
      return;
    for (int i = 0; i <= b.len; i++) begin
      bit [39:0] address = b.addr + 40'(16 * i);
      laddr_t line = address[39:6];
      int k = int'(address[5:4]);
      if (b.lines.size() == 0 || b.lines[b.lines.size() - 1].line != line) begin
        iocu_dma_line fresh = new();
        fresh.port = b.port;
        fresh.line = line;
        fresh.write = b.write;
        b.lines.push_back(fresh);
      end
      begin
        iocu_dma_line current = b.lines[b.lines.size() - 1];
        current.beats[k] = 1;
        if (b.write) begin
          current.w_left++;
          current.wdata[128*k +: 128] = b.wdata[i];
          for (int j = 0; j < 16; j++)
            current.mask[16*k + j] = b.wstrb[i][j];
        end
      end
      b.beat_line.push_back(b.lines.size() - 1);
      b.beat_k.push_back(k);
    end
  endfunction

  // queues in arrays are reached through a handle, because one simulator
  // loses pushes made through an indexed array element
  function void dma_ar(int port, iocu_dma_burst b, int now);
    iocu_burst_queue order;
    bit quiet = idle();
    trace($sformatf("port %0d AR id %0d addr %h len %0d size %0d burst %0d (%0d bursts owed)", port, b.id, b.addr, b.len, b.size, b.burst_type, read_order[port].items.size()));
    b.addressed = 1;
    b.issue_cycle = now;
    order = read_order[port];
    order.items.push_back(b);
    if (b.in_window && window_code(port, b) == AXI_OKAY) begin
      int offset = int'(b.addr[11:0]);
      b.config_rdata = {96'h0, read_register(offset)};
      b.config_check = !(offset == REG_STATUS || offset == REG_RETRY_COUNT || offset == REG_FAIL_COUNT) || quiet;
    end
    foreach (b.lines[i]) begin
      bit [37:0] key = {4'(port), b.lines[i].line};
      iocu_line_queue waiting;
      b.lines[i].addressed = 1;
      b.lines[i].handed_in = now;
      if (!waiting_reads.exists(key))
        waiting_reads[key] = new();
      waiting = waiting_reads[key];
      waiting.items.push_back(b.lines[i]);
    end
  endfunction

  function void dma_aw(int port, iocu_dma_burst b, int now);
    iocu_burst_queue order;
    trace($sformatf("port %0d AW id %0d addr %h len %0d size %0d burst %0d", port, b.id, b.addr, b.len, b.size, b.burst_type));
    b.addressed = 1;
    b.issue_cycle = now;
    order = write_order[port];
    order.items.push_back(b);
    if (weight_write(port, b))
      weight_writes++;
    foreach (b.lines[i]) begin
      bit [37:0] key = {4'(port), b.lines[i].line};
      iocu_line_queue waiting;
      b.lines[i].addressed = 1;
      if (b.lines[i].w_left == 0)
        b.lines[i].handed_in = now;
      if (!waiting_writes.exists(key))
        waiting_writes[key] = new();
      waiting = waiting_writes[key];
      waiting.items.push_back(b.lines[i]);
    end
  endfunction

  function void dma_w(int port, iocu_dma_burst b, int beat, int now);
    b.w_received++;
    if (!b.addressed) begin
      b.w_before_aw++;
      if (b.w_before_aw > 2)
        fail($sformatf("port %0d took %0d W beats of the burst at %h ahead of its AW; at most two are taken",
                       port, b.w_before_aw, b.addr));
    end
    if (b.supported && !b.in_window) begin
      iocu_dma_line current = b.lines[b.beat_line[beat]];
      current.w_left--;
      if (current.w_left == 0 && b.addressed)
        current.handed_in = now;
    end
  endfunction

  function bit weight_write(int port, iocu_dma_burst b);
    return port == 0 && b.in_window && (b.addr[11:0] == 12'(REG_CORE_WEIGHT) || b.addr[11:0] == 12'(REG_DMA_WEIGHT));
  endfunction

  function bit [1:0] window_code(int port, iocu_dma_burst b);
    if (port != 0)
      return AXI_DECERR;
    if (!b.supported || b.len != 0)
      return AXI_SLVERR;
    return AXI_OKAY;
  endfunction

  function bit [31:0] register_mask(int offset);
    case (offset)
      REG_ID, REG_CORE_WEIGHT, REG_RETRY_COUNT, REG_FAIL_COUNT: return 32'hFFFF_FFFF;
      REG_DMA_WEIGHT: return 32'h0000_000F;
      REG_RETRY_CTRL: return 32'h0000_FF0F;
      REG_STATUS: return 32'h0000_003F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function bit [31:0] read_register(int offset);
    case (offset)
      REG_ID: return 32'h494F_4355;
      REG_CORE_WEIGHT: return core_weight;
      REG_DMA_WEIGHT: return dma_weight;
      REG_RETRY_CTRL: return retry_ctrl;
      REG_STATUS: return 32'(entries_in_use());
      REG_RETRY_COUNT: return retry_responses;
      REG_FAIL_COUNT: return failed_responses;
      default: return 32'h0;
    endcase
  endfunction

  function void write_register(int offset, bit [31:0] data, bit [3:0] strobes);
    bit [31:0] bytes = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    case (offset)
      REG_CORE_WEIGHT: core_weight = (core_weight & ~bytes) | (data & bytes);
      REG_DMA_WEIGHT: dma_weight = ((dma_weight & ~bytes) | (data & bytes)) & 32'h0000_000F;
      REG_RETRY_CTRL: retry_ctrl = ((retry_ctrl & ~bytes) | (data & bytes)) & 32'h0000_FF0F;
      default: ;
    endcase
  endfunction

  function void dma_r(int port, int now, int id, beat_t data, bit [1:0] resp, bit last);
    iocu_dma_burst b;
    iocu_burst_queue order;
    int i;
    bit [1:0] code;
    last_progress = now;
    trace($sformatf("port %0d R id %0d resp %0d last %0b data %h (%0d bursts owed)", port, id, resp, last, data, read_order[port].items.size()));
    if (read_order[port].items.size() == 0) begin
      fail($sformatf("port %0d returns read data (RID %0d) with no read burst outstanding", port, id));
      return;
    end
    b = read_order[port].items[0];
    i = b.beat_index;
    if (id != b.id)
      fail($sformatf("port %0d returns RID %0d for beat %0d of the burst at %h with ARID %0d; reads return in AR order",
                     port, id, i, b.addr, b.id));
    if (last != (i == b.len))
      fail($sformatf("port %0d RLAST %0b on beat %0d of a %0d-beat burst at %h", port, last, i, b.len + 1, b.addr));

    // a window burst is judged by its start address, whatever its form
    if (b.in_window) begin
      code = window_code(port, b);
      if (resp != code)
        fail($sformatf("port %0d configuration read at %h (len %0d size %0d burst %0d): RRESP %0d, expected %0d",
                       port, b.addr, b.len, b.size, b.burst_type, resp, code));
      if (code != AXI_OKAY && data != 0)
        fail($sformatf("port %0d configuration read at %h answered %0d carries data %h, expected zero", port, b.addr, resp, data));
      if (code == AXI_OKAY && (data[127:32] != 0 ||
          (b.config_check && (data[31:0] & register_mask(int'(b.addr[11:0]))) !=
                             (b.config_rdata[31:0] & register_mask(int'(b.addr[11:0]))))))
        fail($sformatf("configuration read of offset %03h returns %h, expected %h (bits checked %h)", b.addr[11:0], data,
                       b.config_rdata, register_mask(int'(b.addr[11:0]))));
    end else if (!b.supported) begin
      if (resp != AXI_SLVERR || data != 0)
        fail($sformatf("port %0d unsupported read at %h (burst %0d size %0d len %0d) beat %0d: RRESP %0d data %h, expected SLVERR and zero data",
                       port, b.addr, b.burst_type, b.size, b.len, i, resp, data));
    end else begin
      iocu_dma_line dl = b.lines[b.beat_line[i]];
      int k = b.beat_k[i];
      iocu_txn t = dl.txn;
      if (!dl.committed || t == null) begin
        fail($sformatf("port %0d returns beat %0d of line %h before that line had its combined response", port, k, dl.line));
        code = AXI_OKAY;
      end else begin
        if (t.kind == KIND_FAILED)
          code = AXI_SLVERR;
        else if (t.kind == KIND_MEMORY)
          code = t.mem_rd_code;
        else
          code = AXI_OKAY;
        if (t.kind != KIND_FAILED && !fill_data_arrived(t, k, now))
          fail($sformatf("port %0d returns beat %0d of %s before that beat reached the block", port, k, t.describe()));
        if (resp != code)
          fail($sformatf("port %0d read of line %h beat %0d: RRESP %0d, expected %0d (%s)", port, dl.line, k, resp, code,
                         kind_name(t.kind)));
        else if (code == AXI_OKAY && data != line_beat(dl.rdata, k))
          fail($sformatf("port %0d read of %s (%s) beat %0d returns %h, expected %h", port, t.describe(), kind_name(t.kind),
                         k, data, line_beat(dl.rdata, k)));
        else if (code != AXI_OKAY && data != 0)
          fail($sformatf("port %0d read of %s beat %0d answered %0d carries data %h, expected zero", port, t.describe(), k,
                         resp, data));
      end
      if (i == b.len || b.beat_line[i + 1] != b.beat_line[i]) begin
        dl.delivered = 1;
        if (dl.snooped)
          read_held[port]--;
      end
    end

    b.beat_index++;
    if (i >= b.len) begin
      b.done = 1;
      order = read_order[port];
      void'(order.items.pop_front());
    end
  endfunction

  function void dma_b(int port, int now, int id, bit [1:0] resp);
    iocu_dma_burst b;
    iocu_burst_queue order;
    bit [1:0] code = AXI_OKAY;
    last_progress = now;
    trace($sformatf("port %0d B id %0d resp %0d", port, id, resp));
    if (write_order[port].items.size() == 0) begin
      fail($sformatf("port %0d sends a write response (BID %0d) with no write burst outstanding", port, id));
      return;
    end
    b = write_order[port].items[0];
    order = write_order[port];
    void'(order.items.pop_front());
    if (id != b.id)
      fail($sformatf("port %0d BID %0d for the burst at %h with AWID %0d; responses follow AW order", port, id, b.addr, b.id));
    if (b.w_received != b.len + 1)
      fail($sformatf("port %0d write response for the burst at %h after %0d of its %0d W beats", port, b.addr, b.w_received, b.len + 1));
    if (b.in_window) begin
      code = window_code(port, b);
      if (code == AXI_OKAY)
        write_register(int'(b.addr[11:0]), b.wdata[0][31:0], b.wstrb[0][3:0]);
      if (weight_write(port, b)) begin
        weight_writes--;
        weights_changed = now;
      end
    end else if (!b.supported)
      code = AXI_SLVERR;
    else begin
      foreach (b.lines[i]) begin
        if (!b.lines[i].done)
          fail($sformatf("port %0d write response for the burst at %h before memory acknowledged its line %h",
                         port, b.addr, b.lines[i].line));
        if (b.lines[i].code > code)
          code = b.lines[i].code;
      end
    end
    if (resp != code)
      fail($sformatf("port %0d write response %0d for the burst at %h (len %0d), expected %0d", port, resp, b.addr, b.len, code));
    b.result = resp;
    b.done = 1;
  endfunction

  // ------------------------------------------------------------------
  // cache and memory consistency

  function void check_caches();
    int holders[laddr_t];
    int owners[laddr_t];
    for (int c = 0; c < CORES; c++) begin
      foreach (cores[c].state[line]) begin
        int st = cores[c].state[line];
        if (st == ST_I)
          continue;
        if (!holders.exists(line)) begin
          holders[line] = 0;
          owners[line] = 0;
        end
        holders[line]++;
        if (st == ST_M || st == ST_E)
          owners[line]++;
        if ((st == ST_S || st == ST_E) && cores[c].data[line] != golden_of(line))
          fail($sformatf("core %0d holds line %h clean (%0d) with %h, but the line is %h", c, line, st,
                         cores[c].data[line], golden_of(line)));
      end
    end
    foreach (holders[line])
      if (owners[line] > 0 && holders[line] > 1)
        fail($sformatf("line %h is held by %0d cores with %0d of them in M or E", line, holders[line], owners[line]));
  endfunction

  function string outcome_table();
    string text = "";
    for (int c = 0; c < 6; c++) begin
      text = {text, $sformatf(" %s:", cmd_name(c))};
      for (int k = 0; k < 5; k++)
        if (outcomes[c][k] != 0)
          text = {text, $sformatf(" %s=%0d", kind_name(k), outcomes[c][k])};
    end
    return text;
  endfunction

  function bit line_dirty_in_core(laddr_t line);
    for (int c = 0; c < CORES; c++)
      if ((cores[c].state.exists(line) && cores[c].state[line] == ST_M) || cores[c].wb_buffer.exists(line))
        return 1;
    return 0;
  endfunction

  function void final_check();
    grants.step(cycle_now, 1);
    foreach (open_txns[i])
      fail($sformatf("at the end %s is still open (committed %0b %s, complete %0b, fill %0b, pull %0b, memory read %0b/%0b/%0b, memory write %0b/%0b/%0b)",
                     open_txns[i].describe(), open_txns[i].committed, kind_name(open_txns[i].kind), open_txns[i].complete,
                     open_txns[i].fill_pending, open_txns[i].pull_pending, open_txns[i].mem_rd_expected, open_txns[i].mem_rd_issued,
                     open_txns[i].mem_rd_done, open_txns[i].mem_wr_expected, open_txns[i].mem_wr_issued, open_txns[i].mem_wr_done));
    if (pipeline.size() != 0)
      fail($sformatf("at the end %0d snoops still wait for their combined response", pipeline.size()));
    for (int p = 0; p < PORTS; p++) begin
      if (read_order[p].items.size() != 0)
        fail($sformatf("at the end port %0d still owes data for %0d read bursts (first at %h)", p, read_order[p].items.size(),
                       read_order[p].items[0].addr));
      if (write_order[p].items.size() != 0)
        fail($sformatf("at the end port %0d still owes %0d write responses (first at %h)", p, write_order[p].items.size(),
                       write_order[p].items[0].addr));
    end
    foreach (waiting_reads[key])
      if (waiting_reads[key].items.size() != 0)
        fail($sformatf("at the end a read of line %h at port %0d was never snooped", key[33:0], key[37:34]));
    foreach (waiting_writes[key])
      if (waiting_writes[key].items.size() != 0)
        fail($sformatf("at the end a write of line %h at port %0d was never snooped", key[33:0], key[37:34]));
    for (int c = 0; c < CORES; c++)
      if (pulls_due[c].items.size() != 0)
        fail($sformatf("at the end core %0d still waits for %0d pulls", c, pulls_due[c].items.size()));
    check_caches();
    foreach (golden[line])
      if (!line_dirty_in_core(line) && memory.peek(line) != golden[line])
        fail($sformatf("at the end memory holds %h for line %h, expected %h", memory.peek(line), line, golden[line]));
  endfunction
endclass
