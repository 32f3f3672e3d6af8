// One core on the coherent bus: a MESI cache over a few lines, a writeback
// buffer, two request credits and the snoop answer in exactly the window
class iocu_core_model;
  int id = 0;
  iocu_ref_model score;
  iocu_random rng;

  // cache and writeback buffer
  int state[laddr_t];
  line_t data[laddr_t];
  line_t wb_buffer[laddr_t];
  int frozen[laddr_t];

  // requests, and those sent but not yet granted
  iocu_core_request outstanding[$];
  iocu_core_request directed[$];
  iocu_core_request ungranted[$];
  int credits = 0;
  int credits_returned = 0;
  int requests_sent = 0;
  int first_snoops = 0;
  int completed = 0;
  int failed = 0;
  int serial = 0;

  // snoops to answer, and data owed to pulls
  iocu_snoop answer_due[$];
  int supply_tag[$];
  line_t supply_data[$];
  laddr_t supply_line[$];
  int supply_cmd[$];
  beat_t beat_plan[int];

  // random behaviour
  bit random_on = 0;
  int request_percent = 100;
  int store_percent = 20;
  int drop_percent = 2;
  int evict_percent = 30;
  int capacity = 8;
  int retry_percent = 0;
  bit garbage = 0;
  laddr_t hot[$];
  int retry_plan[laddr_t];
  int own_answer[laddr_t];
  int hold_requests_until = 0;
  bit store_after_upgrade = 0;
  bit store_after_response = 0;

  // outputs for the next cycle
  bit req_valid = 0;
  laddr_t req_addr = 0;
  bit [1:0] req_cmd = 0;
  bit [1:0] snoop_resp = 0;
  bit data_valid = 0;
  beat_t data_out = 0;

  function new(int core_id, iocu_ref_model model, bit [63:0] seed);
    id = core_id;
    score = model;
    rng = new(seed ^ 64'(core_id * 7919 + 17));
  endfunction

  function void reset();
    state.delete();
    data.delete();
    wb_buffer.delete();
    frozen.delete();
    outstanding.delete();
    directed.delete();
    ungranted.delete();
    answer_due.delete();
    supply_tag.delete();
    supply_data.delete();
    supply_line.delete();
    supply_cmd.delete();
    beat_plan.delete();
    retry_plan.delete();
    own_answer.delete();
    credits = 0;
    credits_returned = 0;
    requests_sent = 0;
    first_snoops = 0;
    req_valid = 0;
    req_addr = 0;
    req_cmd = 0;
    snoop_resp = 0;
    data_valid = 0;
    data_out = 0;
  endfunction

  function void plan_retry(laddr_t line, int count);
    retry_plan[line] = count;
  endfunction

  function void clear_retry(laddr_t line);
    retry_plan.delete(line);
  endfunction

  function void clear_all_retries();
    retry_plan.delete();
  endfunction

  function void set_hot(laddr_t lines[$]);
    hot = lines;
  endfunction

  function int state_of(laddr_t line);
    if (state.exists(line))
      return state[line];
    return ST_I;
  endfunction

  function void set_state(laddr_t line, int value);
    if (value == ST_I) begin
      state.delete(line);
      data.delete(line);
    end else
      state[line] = value;
  endfunction

  function bit has_request(laddr_t line);
    foreach (outstanding[i])
      if (outstanding[i].line == line)
        return 1;
    foreach (directed[i])
      if (directed[i].line == line)
        return 1;
    return 0;
  endfunction

  function bit busy(laddr_t line);
    return has_request(line) || (frozen.exists(line) && frozen[line] > 0) || wb_buffer.exists(line);
  endfunction

  function bit idle();
    return outstanding.size() == 0 && directed.size() == 0 && answer_due.size() == 0 &&
           supply_tag.size() == 0 && beat_plan.size() == 0;
  endfunction

  // a consistent starting state for directed cases
  function void preload(laddr_t line, int value, line_t contents);
    state[line] = value;
    data[line] = contents;
  endfunction

  function void store(laddr_t line);
    line_t value = data[line];
    int count = rng.range(1, 8);
    for (int i = 0; i < count; i++) begin
      bit [63:0] random_bits = rng.next64();
      value[8*rng.below(64) +: 8] = random_bits[7:0];
    end
    data[line] = value;
    state[line] = ST_M;
  endfunction

  function iocu_core_request queue_request(laddr_t line, int cmd);
    iocu_core_request r = new();
    r.line = line;
    r.cmd = cmd;
    r.serial = serial++;
    directed.push_back(r);
    return r;
  endfunction

  // move an M line to the writeback buffer and queue its WB, or drop a clean line
  function void evict(laddr_t line);
    int st = state_of(line);
    if (st == ST_M) begin
      wb_buffer[line] = data[line];
      set_state(line, ST_I);
      void'(queue_request(line, CMD_WB));
    end else if (st != ST_I)
      set_state(line, ST_I);
  endfunction

  function void on_snoop(iocu_snoop s);
    answer_due.push_back(s);
  endfunction

  function bit [1:0] answer(iocu_snoop s);
    laddr_t line = s.line;
    bit requester = s.source == id;
    bit buffered = wb_buffer.exists(line);
    int st = state_of(line);
    // a planned answer to the core's own snoop, used once
    if (requester && own_answer.exists(line)) begin
      bit [1:0] planned = 2'(own_answer[line]);
      own_answer.delete(line);
      return planned;
    end
    if (!requester && !buffered && !has_request(line)) begin
      if (retry_plan.exists(line) && retry_plan[line] != 0) begin
        if (retry_plan[line] > 0)
          retry_plan[line]--;
        return ANS_RETRY;
      end
      if (retry_percent > 0 && rng.chance(retry_percent))
        return ANS_RETRY;
    end
    if (buffered || st == ST_M)
      return ANS_DIRTY;
    if (st == ST_S || st == ST_E)
      return ANS_CLEAN;
    return ANS_MISS;
  endfunction

  function iocu_core_request match_request(int now, laddr_t line, int cmd, int tag);
    foreach (outstanding[i]) begin
      iocu_core_request r = outstanding[i];
      if (r.snooped || r.line != line)
        continue;
      if (r.cmd != cmd)
        fail($sformatf("core %0d request %s of line %h is snooped as %s", id, cmd_name(r.cmd), line, cmd_name(cmd)));
      r.snooped = 1;
      r.tag = tag;
      r.snoop_cycle = now;
      first_snoops++;
      if (first_snoops > credits_returned - CORE_CREDITS)
        fail($sformatf("core %0d request %s of line %h snooped before its credit came back (%0d snoops, %0d credits returned after the first %0d)",
                       id, cmd_name(cmd), line, first_snoops, credits_returned - CORE_CREDITS, CORE_CREDITS));
      return r;
    end
    return null;
  endfunction

  function void finish_request(iocu_core_request r);
    foreach (outstanding[i])
      if (outstanding[i] == r) begin
        outstanding.delete(i);
        return;
      end
  endfunction

  function void on_response(int now, iocu_snoop s, int kind, bit shared);
    bit requester = s.source == id;
    laddr_t line = s.line;
    bit committed = kind != KIND_RETRY && kind != KIND_FAILED;

    if (s.answered[id] && frozen.exists(line)) begin
      frozen[line]--;
      if (frozen[line] <= 0)
        frozen.delete(line);
    end

    // data owed to a pull
    if (kind == KIND_INTERVENTION && s.answered[id] && s.answers[id] == ANS_DIRTY && (s.cmd == CMD_WB) == requester) begin
      bit lowest = 1;
      for (int c = 0; c < id; c++)
        if (s.answered[c] && s.answers[c] == ANS_DIRTY && c != s.source)
          lowest = 0;
      if (lowest) begin
        supply_tag.push_back(s.tag);
        supply_data.push_back(s.supplied[id]);
        supply_line.push_back(s.line);
        supply_cmd.push_back(s.cmd);
        // a line that stays in M may change before its pull, and the pull takes it as it is then
        if (s.cmd == CMD_DMA_RD && state_of(s.line) == ST_M && (store_after_response || (random_on && rng.chance(30))))
          store(s.line);
      end
    end

    if (requester) begin
      iocu_core_request r = null;
      if (s.txn != null)
        r = s.txn.request;
      if (r == null) begin
        fail($sformatf("core %0d got a combined response for tag %0d, which is not one of its requests", id, s.tag));
        return;
      end
      r.response_cycle = now;
      if (kind == KIND_RETRY) begin
        if (s.cmd == CMD_UPG && s.answers[id] == ANS_MISS)
          r.cmd = CMD_RDX;
      end else if (kind == KIND_FAILED) begin
        finish_request(r);
        failed++;
        if (r.cmd == CMD_WB && wb_buffer.exists(line))
          void'(queue_request(line, CMD_WB));
      end else begin
        case (r.cmd)
          CMD_RD: begin
            r.install_state = kind == KIND_INTERVENTION ? ST_M : (shared ? ST_S : ST_E);
            r.committed = 1;
          end
          CMD_RDX: begin
            r.install_state = ST_M;
            r.committed = 1;
          end
          CMD_UPG: begin
            if (state_of(line) != ST_S)
              fail($sformatf("core %0d upgrade of line %h completed, but the core holds it in state %0d", id, line, state_of(line)));
            else begin
              state[line] = ST_M;
              if (store_after_upgrade)
                store(line);
            end
            r.done_cycle = now;
            finish_request(r);
            completed++;
          end
          CMD_WB: begin
            wb_buffer.delete(line);
            r.done_cycle = now;
            finish_request(r);
            completed++;
          end
          default: ;
        endcase
      end
      return;
    end

    if (!committed)
      return;
    case (s.cmd)
      CMD_RD: begin
        if (s.answers[id] == ANS_DIRTY && kind == KIND_INTERVENTION) begin
          if (wb_buffer.exists(line))
            wb_buffer.delete(line);
          else
            set_state(line, ST_I);
        end else if (state_of(line) == ST_E)
          state[line] = ST_S;
      end
      CMD_RDX, CMD_UPG, CMD_DMA_WR: begin
        set_state(line, ST_I);
        if (wb_buffer.exists(line))
          wb_buffer.delete(line);
      end
      default: ;
    endcase
  endfunction

  // returns the line that the core drives for the pull
  function line_t on_pull(int now, int tag);
    line_t value;
    laddr_t line;
    int cmd;
    if (supply_tag.size() == 0) begin
      fail($sformatf("core %0d pulled (tag %0d) but owes no data", id, tag));
      return 0;
    end
    if (supply_tag[0] != tag)
      fail($sformatf("core %0d pulled for tag %0d but owes data to tag %0d first", id, tag, supply_tag[0]));
    void'(supply_tag.pop_front());
    value = supply_data.pop_front();
    line = supply_line.pop_front();
    cmd = supply_cmd.pop_front();
    if (cmd == CMD_DMA_RD && wb_buffer.exists(line))
      value = wb_buffer[line];
    else if (cmd == CMD_DMA_RD && state_of(line) == ST_M)
      value = data[line];
    for (int k = 0; k < 4; k++)
      beat_plan[now + PULL_LATENCY + k] = line_beat(value, k);
    return value;
  endfunction

  function void install(int now, iocu_core_request r, line_t value);
    if (r == null) begin
      fail($sformatf("core %0d received a fill that it does not expect", id));
      return;
    end
    if (!r.committed) begin
      fail($sformatf("core %0d received a fill for tag %0d before its combined response", id, r.tag));
      return;
    end
    state[r.line] = r.install_state;
    data[r.line] = value;
    r.done_cycle = now;
    finish_request(r);
    completed++;
  endfunction

  function int cached_lines();
    return state.size();
  endfunction

  // a random request, or a silent change of a line
  function iocu_core_request random_request();
    for (int attempt = 0; attempt < 4; attempt++) begin
      laddr_t line = hot[rng.below(hot.size())];
      int st;
      if (busy(line))
        continue;
      st = state_of(line);
      case (st)
        ST_I: begin
          if (cached_lines() >= capacity) begin
            laddr_t victim;
            bit found = 0;
            foreach (state[candidate])
              if (!found && !busy(candidate)) begin
                victim = candidate;
                found = 1;
              end
            if (!found)
              continue;
            evict(victim);
            if (directed.size() != 0)
              return directed.pop_front();
          end
          void'(queue_request(line, rng.chance(50) ? CMD_RD : CMD_RDX));
          return directed.pop_front();
        end
        ST_S: begin
          if (rng.chance(80)) begin
            void'(queue_request(line, CMD_UPG));
            return directed.pop_front();
          end
          set_state(line, ST_I);
        end
        ST_E:
          store(line);
        default: begin
          if (rng.chance(evict_percent)) begin
            evict(line);
            return directed.pop_front();
          end
          store(line);
        end
      endcase
    end
    return null;
  endfunction

  function void silent_activity();
    laddr_t line;
    if (state.size() == 0)
      return;
    line = hot[rng.below(hot.size())];
    if (!state.exists(line) || busy(line))
      return;
    if ((state[line] == ST_M || state[line] == ST_E) && rng.chance(store_percent))
      store(line);
    else if ((state[line] == ST_S || state[line] == ST_E) && rng.chance(drop_percent))
      set_state(line, ST_I);
  endfunction

  function void step(int now, bit credit);
    // credits after the first CORE_CREDITS come back at the grants, in the order sent
    if (credit) begin
      if (credits_returned >= CORE_CREDITS && ungranted.size() != 0) begin
        iocu_core_request granted = ungranted.pop_front();
        granted.granted = now;
        score.core_granted(now, id, granted);
      end
      credits++;
      credits_returned++;
      if (credits > CORE_CREDITS)
        fail($sformatf("core %0d holds %0d credits, more than CORE_CREDITS", id, credits));
      if (credits_returned > CORE_CREDITS + requests_sent)
        fail($sformatf("core %0d got %0d credits back for %0d requests sent", id, credits_returned - CORE_CREDITS, requests_sent));
    end

    // answer in exactly the snoop window, and hold the line until the combined response
    snoop_resp = garbage ? 2'(rng.below(4)) : 2'(ANS_MISS);
    while (answer_due.size() != 0) begin
      iocu_snoop s;
      bit [1:0] value;
      if (answer_due[0].t + SNOOP_WINDOW > now + 1)
        break;
      s = answer_due.pop_front();
      value = answer(s);
      s.answers[id] = value;
      s.answered[id] = 1;
      if (value != ANS_MISS)
        trace($sformatf("core %0d answers %s to the snoop of cycle %0d in cycle %0d", id, answer_name(value), s.t, now + 1));
      snoop_resp = value;
      if (value == ANS_DIRTY) begin
        if (wb_buffer.exists(s.line))
          s.supplied[id] = wb_buffer[s.line];
        else
          s.supplied[id] = data[s.line];
      end
      if (frozen.exists(s.line))
        frozen[s.line]++;
      else
        frozen[s.line] = 1;
    end

    // pulled data
    // One simulator calls a function in the arm of a wide conditional that is
    // not taken, which would move the random stream, so an if draws the beat.
    data_valid = 0;
    data_out = '0;
    if (garbage)
      data_out = rng.beat();
    if (beat_plan.exists(now + 1)) begin
      data_valid = 1;
      data_out = beat_plan[now + 1];
      beat_plan.delete(now + 1);
    end

    if (random_on)
      silent_activity();

    // request against a credit
    req_valid = 0;
    if (garbage) begin
      req_addr = laddr_t'(rng.next64());
      req_cmd = 2'(rng.below(4));
    end
    if (credits > 0 && now + 1 >= hold_requests_until) begin
      iocu_core_request r = null;
      if (directed.size() != 0)
        r = directed.pop_front();
      else if (random_on && hot.size() != 0 && rng.chance(request_percent))
        r = random_request();
      if (r != null) begin
        req_valid = 1;
        req_addr = r.line;
        req_cmd = 2'(r.cmd);
        r.sent = now + 1;
        credits--;
        requests_sent++;
        outstanding.push_back(r);
        ungranted.push_back(r);
      end
    end
  endfunction
endclass
