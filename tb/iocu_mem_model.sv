// AXI4 memory behind the memory port, with a fixed round trip from the
// address handshake to the last read beat or the write response
class iocu_mem_model;
  iocu_ref_model score;
  iocu_random rng;
  line_t contents[laddr_t];
  int round_trip = 20;
  int ready_percent = 100;
  int wready_hold_until = 0;
  bit interleave = 0;

  // lines that answer with an error
  laddr_t slverr_low = '1;
  laddr_t slverr_high = '0;
  laddr_t decerr_low = '1;
  laddr_t decerr_high = '0;

  // read beats by cycle
  int slot_id[int];
  int slot_beat[int];
  beat_t slot_data[int];
  bit [1:0] slot_resp[int];

  // writes
  int aw_id[$];
  laddr_t aw_line[$];
  int aw_cycle[$];
  beat_t w_data[$];
  bit [15:0] w_strb[$];
  bit w_last[$];
  int w_cycle[$];
  int b_due[$];
  int b_id[$];
  laddr_t b_line[$];
  line_t b_value[$];
  mask_t b_mask[$];
  bit [1:0] b_resp[$];

  bit outstanding[MAX_DEPTH];
  int issue_cycle[MAX_DEPTH];
  int free_cycle[MAX_DEPTH];

  // an address still waiting for its handshake on AR and on AW
  bit ar_waiting = 0;
  bit aw_waiting = 0;

  // outputs for the next cycle
  bit arready = 0;
  bit awready = 0;
  bit wready = 0;
  bit rvalid = 0;
  bit [4:0] rid = 0;
  beat_t rdata = 0;
  bit [1:0] rresp = 0;
  bit rlast = 0;
  bit bvalid = 0;
  bit [4:0] bid = 0;
  bit [1:0] bresp = 0;

  // throughput and activity
  int lines_done = 0;
  int reads_done = 0;
  int writes_done = 0;
  int r_beats = 0;
  int w_beats = 0;
  int accesses = 0;
  int reused_at_once = 0;

  // round trips seen, from the address handshake to the last read beat or the write response
  int read_trip_low = 0;
  int read_trip_high = 0;
  int write_trip_low = 0;
  int write_trip_high = 0;

  function new(iocu_ref_model model, bit [63:0] seed);
    score = model;
    rng = new(seed ^ 64'h77);
    for (int i = 0; i < MAX_DEPTH; i++) begin
      outstanding[i] = 0;
      issue_cycle[i] = 0;
      free_cycle[i] = -10;
    end
    clear_counts();
  endfunction

  function void clear_counts();
    r_beats = 0;
    w_beats = 0;
    accesses = 0;
    reused_at_once = 0;
    read_trip_low = 1 << 30;
    read_trip_high = 0;
    write_trip_low = 1 << 30;
    write_trip_high = 0;
  endfunction

  function void record_trip(bit write, int cycles);
    if (write) begin
      if (cycles < write_trip_low)
        write_trip_low = cycles;
      if (cycles > write_trip_high)
        write_trip_high = cycles;
    end else begin
      if (cycles < read_trip_low)
        read_trip_low = cycles;
      if (cycles > read_trip_high)
        read_trip_high = cycles;
    end
  endfunction

  // the controller drops its transfers; the array keeps its contents
  function void reset();
    slot_id.delete();
    slot_beat.delete();
    slot_data.delete();
    slot_resp.delete();
    aw_id.delete();
    aw_line.delete();
    aw_cycle.delete();
    w_data.delete();
    w_strb.delete();
    w_last.delete();
    w_cycle.delete();
    b_due.delete();
    b_id.delete();
    b_line.delete();
    b_value.delete();
    b_mask.delete();
    b_resp.delete();
    for (int i = 0; i < MAX_DEPTH; i++)
      outstanding[i] = 0;
    arready = 0;
    awready = 0;
    wready = 0;
    rvalid = 0;
    bvalid = 0;
    ar_waiting = 0;
    aw_waiting = 0;
  endfunction

  function line_t peek(laddr_t line);
    // a wide conditional reads both arms in one simulator, and the read would add the line
    if (contents.exists(line))
      return contents[line];
    return initial_line(line);
  endfunction

  function bit [1:0] code_of(laddr_t line);
    if (line >= slverr_low && line <= slverr_high)
      return AXI_SLVERR;
    if (line >= decerr_low && line <= decerr_high)
      return AXI_DECERR;
    return AXI_OKAY;
  endfunction

  function int busy_ids();
    int count = 0;
    for (int i = 0; i < MAX_DEPTH; i++)
      if (outstanding[i])
        count++;
    return count;
  endfunction

  function bit idle();
    return slot_id.size() == 0 && aw_id.size() == 0 && w_data.size() == 0 && b_due.size() == 0;
  endfunction

  // an address handshake in cycle start can take its read beats
  function bit can_schedule(int start);
    int free = 0;
    for (int cycle = start + 1; cycle < start + round_trip; cycle++)
      if (!slot_id.exists(cycle))
        free++;
    return free >= 3 && !slot_id.exists(start + round_trip);
  endfunction

  function void schedule_read(int start, int id, laddr_t line);
    int cycles[4];
    line_t value = peek(line);
    bit [1:0] code = code_of(line);
    int found = 0;
    cycles[3] = start + round_trip;
    if (interleave && rng.chance(50)) begin
      int candidates[$];
      for (int cycle = start + 1; cycle < start + round_trip; cycle++)
        if (!slot_id.exists(cycle))
          candidates.push_back(cycle);
      // three distinct cycles drawn from the model's own generator, since
      // shuffle() draws from the simulator's
      for (int i = 0; i < 3; i++) begin
        int pick;
        int swap;
        pick = i + rng.below(candidates.size() - i);
        swap = candidates[i];
        candidates[i] = candidates[pick];
        candidates[pick] = swap;
        cycles[i] = candidates[i];
      end
      // beats of one ID stay in order
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 2 - i; j++)
          if (cycles[j] > cycles[j + 1]) begin
            int swap = cycles[j];
            cycles[j] = cycles[j + 1];
            cycles[j + 1] = swap;
          end
    end else begin
      for (int cycle = start + round_trip - 1; cycle > start && found < 3; cycle--)
        if (!slot_id.exists(cycle)) begin
          cycles[2 - found] = cycle;
          found++;
        end
    end
    for (int k = 0; k < 4; k++) begin
      slot_id[cycles[k]] = id;
      slot_beat[cycles[k]] = k;
      slot_data[cycles[k]] = line_beat(value, k);
      slot_resp[cycles[k]] = code;
    end
  endfunction

  function void step(int now,
                     bit arvalid, int arid, bit [39:0] araddr, int arlen, int arsize, int arburst,
                     bit awvalid, int awid, bit [39:0] awaddr, int awlen, int awsize, int awburst,
                     bit wvalid, beat_t wdata, bit [15:0] wstrb, bit wlast,
                     bit rready_in, bit bready_in);
    bit ar_taken = arvalid && arready;
    bit aw_taken = awvalid && awready;
    bit ar_new = arvalid && !ar_waiting;
    bit aw_new = awvalid && !aw_waiting;
    int freed;
    ar_waiting = arvalid && !arready;
    aw_waiting = awvalid && !awready;

    // An ID may be on AR or AW again only from the cycle after its last read
    // beat or its write response, so these checks come before this cycle's
    // beats retire. The payload is stable until the handshake, and the
    // reference model takes the access in its first cycle.
    if (ar_new) begin
      if (arid < MAX_DEPTH && outstanding[arid])
        fail($sformatf("memory read with ID %0d while that ID has an access outstanding", arid));
      score.mem_ar(now, arid, araddr[39:6]);
    end
    if (aw_new) begin
      if (awid < MAX_DEPTH && outstanding[awid])
        fail($sformatf("memory write with ID %0d while that ID has an access outstanding", awid));
      score.mem_aw(now, awid, awaddr[39:6]);
    end
    if (ar_new && aw_new)
      fail($sformatf("mem_arvalid and mem_awvalid rise in the same cycle (IDs %0d and %0d); at most one access starts in a cycle",
                     arid, awid));
    score.judge_reuse(now, ar_new, arid, aw_new, awid);
    freed = -1;

    // beats and responses of this cycle
    if (rvalid) begin
      r_beats++;
      if (!rready_in)
        fail("mem_rready is low while the block is out of reset");
      score.mem_r_beat(now, int'(rid), slot_beat[now], rlast, rresp, rdata);
      if (rlast) begin
        record_trip(0, now - issue_cycle[rid]);
        outstanding[rid] = 0;
        free_cycle[rid] = now;
        freed = int'(rid);
        lines_done++;
        reads_done++;
      end
      slot_id.delete(now);
      slot_beat.delete(now);
      slot_data.delete(now);
      slot_resp.delete(now);
    end
    if (bvalid) begin
      if (!bready_in)
        fail("mem_bready is low while the block is out of reset");
      score.mem_b(now, int'(bid), bresp);
      record_trip(1, now - issue_cycle[bid]);
      outstanding[bid] = 0;
      free_cycle[bid] = now;
      if (freed < 0)
        freed = int'(bid);
      lines_done++;
      writes_done++;
    end
    if (freed >= 0)
      score.mem_id_freed(now, freed, ar_waiting || aw_waiting);

    // address handshakes
    if (ar_taken) begin
      if (arlen != 3 || arsize != 4 || arburst != 1 || araddr[5:0] != 0)
        fail($sformatf("memory read at %h with len %0d size %0d burst %0d; every access is one 4-beat INCR line",
                       araddr, arlen, arsize, arburst));
      if (arid < MAX_DEPTH) begin
        outstanding[arid] = 1;
        issue_cycle[arid] = now;
        accesses++;
        if (free_cycle[arid] == now - 1)
          reused_at_once++;
      end
      schedule_read(now, arid, araddr[39:6]);
    end
    if (aw_taken) begin
      if (awlen != 3 || awsize != 4 || awburst != 1 || awaddr[5:0] != 0)
        fail($sformatf("memory write at %h with len %0d size %0d burst %0d; every access is one 4-beat INCR line",
                       awaddr, awlen, awsize, awburst));
      if (awid < MAX_DEPTH) begin
        outstanding[awid] = 1;
        issue_cycle[awid] = now;
        accesses++;
        if (free_cycle[awid] == now - 1)
          reused_at_once++;
      end
      aw_id.push_back(awid);
      aw_line.push_back(awaddr[39:6]);
      aw_cycle.push_back(now);
    end
    if (wvalid && wready) begin
      w_beats++;
      w_data.push_back(wdata);
      w_strb.push_back(wstrb);
      w_last.push_back(wlast);
      w_cycle.push_back(now);
    end

    // a write is complete with its address and four beats
    while (aw_id.size() != 0 && w_data.size() >= 4) begin
      line_t value = 0;
      mask_t mask = 0;
      int due;
      int last_beat = w_cycle[3];
      for (int k = 0; k < 4; k++) begin
        if (w_last[k] != (k == 3))
          fail($sformatf("memory write ID %0d: WLAST %0b on beat %0d", aw_id[0], w_last[k], k));
        value[128*k +: 128] = w_data[k];
        mask[16*k +: 16] = w_strb[k];
      end
      for (int k = 0; k < 4; k++) begin
        void'(w_data.pop_front());
        void'(w_strb.pop_front());
        void'(w_last.pop_front());
        void'(w_cycle.pop_front());
      end
      score.mem_w_line(now, aw_id[0], aw_line[0], value, mask, last_beat);
      // data that arrives late delays the response past the round trip
      due = aw_cycle[0] + round_trip;
      if (due <= now)
        due = now + 1;
      b_due.push_back(due);
      b_id.push_back(aw_id[0]);
      b_line.push_back(aw_line[0]);
      b_value.push_back(value);
      b_mask.push_back(mask);
      b_resp.push_back(code_of(aw_line[0]));
      void'(aw_id.pop_front());
      void'(aw_line.pop_front());
      void'(aw_cycle.pop_front());
    end

    // outputs of the next cycle
    rvalid = slot_id.exists(now + 1);
    if (rvalid) begin
      rid = 5'(slot_id[now + 1]);
      rdata = slot_data[now + 1];
      rresp = slot_resp[now + 1];
      rlast = slot_beat[now + 1] == 3;
    end else begin
      rid = 0;
      rdata = 0;
      rresp = 0;
      rlast = 0;
    end

    bvalid = 0;
    if (b_due.size() != 0 && b_due[0] <= now + 1) begin
      laddr_t line = b_line[0];
      bvalid = 1;
      bid = 5'(b_id[0]);
      bresp = b_resp[0];
      contents[line] = merge_line(peek(line), b_value[0], b_mask[0]);
      void'(b_due.pop_front());
      void'(b_id.pop_front());
      void'(b_line.pop_front());
      void'(b_value.pop_front());
      void'(b_mask.pop_front());
      void'(b_resp.pop_front());
    end

    arready = can_schedule(now + 1);
    awready = rng.chance(ready_percent);
    wready = now + 1 >= wready_hold_until && rng.chance(ready_percent);
  endfunction
endclass
