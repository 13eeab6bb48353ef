// TESTBENCH ENVIRONMENT
// step() is called at every falling stamp of clk with the outputs that the
// next rising stamp samples, and returns the inputs for that stamp.
class hca_env;
  hca_ref_model    model;
  hca_da_model     array;
  hca_fabric_agent fabric;
  hca_core_agent   cores [4];

  int          stamp;
  int          errors;
  logic [31:0] random_state;
  bit          verbose;

  // reset
  bit          in_reset;
  int          reset_edge;
  int          rise_edge;
  bit          online_prev;
  int          online_edge;

  // measurement
  int          measure_kind;
  int          measure_start;
  int          measure_stop;
  longint      m_snoops;
  longint      m_hits;
  longint      m_fab_in;
  longint      m_fab_out;
  longint      m_da_in;
  longint      m_da_out;
  int          latency_max;

  // port history
  bit          last_valid;
  bit          last_req_valid;
  int          last_req_busy;
  int          last_req_idle;
  logic [1:0]  last_req_op;
  logic [37:0] last_req_addr;
  logic [8:0]  last_req_tid;
  logic        last_req_prio;
  logic        last_ready;
  int          last_fill_write;
  int          last_agent_read;
  int          fill_write_edge;
  int          fill_write_location;
  logic [37:0] fill_write_line;
  bit          dout_expect_beat1;
  logic [8:0]  dout_tid;
  logic [37:0] leaving [$];

  // snoops sent during the tag clear
  logic [37:0] clear_snoop_line;   // '1 for none
  int          clear_snoop_agent;
  int          clear_snoops [$];   // their edges, until the combined response

  // core port statistics
  longint      core_blocked;
  longint      core_offered;

  // backoff record
  int          backoff_delay [$];
  int          backoff_window [$];
  longint      core_retries;

  function new(int seed);
    model = new();
    array = new();
    fabric = new();
    for (int c = 0; c < 4; c++)
      cores[c] = new(c);
    stamp = 0;
    errors = 0;
    random_state = 32'h1234_5678 ^ seed;
    if (random_state == 0)
      random_state = 1;
    verbose = 0;
    // power-on: judge outputs only once the reset pipeline has had time
    in_reset = 1;
    reset_edge = 4;
    rise_edge = -1;
    online_prev = 0;
    online_edge = -1;
    measure_kind = 0;
    measure_start = 0;
    measure_stop = 0;
    latency_max = 0;
    clear_measure();
    last_valid = 0;
    last_req_valid = 0;
    last_req_busy = -100;
    last_req_idle = -100;
    last_req_op = 0;
    last_req_addr = 0;
    last_req_tid = 0;
    last_req_prio = 0;
    last_ready = 0;
    last_fill_write = -100;
    last_agent_read = -100;
    fill_write_edge = -100;
    fill_write_location = 0;
    fill_write_line = 0;
    dout_expect_beat1 = 0;
    dout_tid = 0;
    core_retries = 0;
    core_blocked = 0;
    core_offered = 0;
    clear_snoop_line = '1;
    clear_snoop_agent = 0;
  endfunction

  function void clear_measure();
    m_snoops = 0;
    m_hits = 0;
    m_fab_in = 0;
    m_fab_out = 0;
    m_da_in = 0;
    m_da_out = 0;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", stamp, message);
  endfunction

  function int unsigned rnd();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function bit measuring(int kind);
    return measure_kind == kind && stamp >= measure_start && stamp < measure_stop;
  endfunction

  // STIMULUS HELPERS
  function foreign_req snoop_at(int at_edge, logic [1:0] op, logic [37:0] addr, int agent, bit prio, int other);
    foreign_req request;
    int position;
    request = new(op, addr, agent, free_tag(agent), prio);
    request.at_edge = at_edge;
    request.other = other;
    position = fabric.foreign_queue.size();
    while (position > 0 && fabric.foreign_queue[position - 1].at_edge > at_edge)
      position--;
    fabric.foreign_queue.insert(position, request);
    return request;
  endfunction

  // Tags of an agent that a queued or unanswered snoop, an owed
  // intervention or a priority-block entry still holds.
  function bit [63:0] tags_in_use(int agent);
    bit [63:0] busy;
    busy = 0;
    foreach (fabric.foreign_queue[n])
      if (fabric.foreign_queue[n].agent == agent)
        busy[fabric.foreign_queue[n].tag] = 1;
    foreach (fabric.triggers[n])
      if (!fabric.triggers[n].fired && fabric.triggers[n].request.agent == agent)
        busy[fabric.triggers[n].request.tag] = 1;
    foreach (fabric.pipe[n])
      if (!fabric.pipe[n].own && int'(fabric.pipe[n].tid[8:6]) == agent)
        busy[fabric.pipe[n].tid[5:0]] = 1;
    foreach (model.ivs[t])
      if (int'(t[8:6]) == agent)
        busy[t[5:0]] = 1;
    if (model.block_valid[agent])
      busy[model.block_tid[agent][5:0]] = 1;
    return busy;
  endfunction

  function int free_tag(int agent);
    int tag;
    tag = fabric.new_tag(agent, tags_in_use(agent));
    if (tag < 0) begin
      fail($sformatf("agent %0d has no free transaction tag", agent));
      tag = 0;
    end
    return tag;
  endfunction

  function foreign_req reissue(foreign_req old, int at_edge, int other);
    foreign_req request;
    int position;
    request = new(old.op, old.addr, old.agent, old.tag, old.prio);
    request.at_edge = at_edge;
    request.other = other;
    position = fabric.foreign_queue.size();
    while (position > 0 && fabric.foreign_queue[position - 1].at_edge > at_edge)
      position--;
    fabric.foreign_queue.insert(position, request);
    return request;
  endfunction

  function foreign_req snoop_after(trigger_e kind, logic [37:0] own_line, int delta, logic [1:0] op, logic [37:0] addr, int agent, bit prio, int other);
    foreign_req request;
    trigger_rec trigger;
    request = new(op, addr, agent, free_tag(agent), prio);
    request.other = other;
    trigger = new(kind, own_line, delta, request);
    fabric.triggers.push_back(trigger);
    return request;
  endfunction

  function void fire(trigger_e kind, logic [37:0] addr, int base);
    foreach (fabric.triggers[n]) begin
      trigger_rec trigger;
      trigger = fabric.triggers[n];
      if (!trigger.fired && trigger.kind == kind && (trigger.addr == addr || trigger.addr == '1)) begin
        int position;
        trigger.fired = 1;
        if (trigger.request.addr == '1)
          trigger.request.addr = addr;
        trigger.request.at_edge = base + trigger.delta;
        position = fabric.foreign_queue.size();
        while (position > 0 && fabric.foreign_queue[position - 1].at_edge > trigger.request.at_edge)
          position--;
        fabric.foreign_queue.insert(position, trigger.request);
      end
    end
  endfunction

  function bit quiet();
    if (!fabric.idle())
      return 0;
    for (int c = 0; c < 4; c++)
      if (!cores[c].idle())
        return 0;
    if (model.txns.size() != 0 || model.ivs.size() != 0)
      return 0;
    if (dout_expect_beat1 || leaving.size() != 0)
      return 0;
    return 1;
  endfunction

  // requests not yet accepted by the agent
  function bit core_has(logic [37:0] addr);
    for (int c = 0; c < 4; c++) begin
      foreach (cores[c].queue[n])
        if (cores[c].queue[n].addr == addr)
          return 1;
      if (cores[c].presenting != null && cores[c].presenting.addr == addr)
        return 1;
    end
    return 0;
  endfunction

  function bit snoop_queued(logic [37:0] addr);
    foreach (fabric.foreign_queue[n])
      if (fabric.foreign_queue[n].addr == addr)
        return 1;
    return 0;
  endfunction

  function void show_pending();
    $display("  %0d transactions, %0d interventions, fabric idle %0d", model.txns.size(), model.ivs.size(), fabric.idle());
    foreach (model.txns[t])
      $display("  txn %0d %s line %h phase %0d retries %0d", t, fop_name(model.txns[t].op), model.txns[t].addr, model.txns[t].phase, model.txns[t].retries);
    for (int c = 0; c < 4; c++)
      $display("  core %0d: %0d queued, %0d outstanding", c, cores[c].queue.size(), cores[c].outstanding);
  endfunction

  // RESET
  function void enter_reset();
    in_reset = 1;
    reset_edge = stamp;
    rise_edge = -1;
    online_prev = 0;
    clear_snoops.delete();
    fabric.reset();
    for (int c = 0; c < 4; c++)
      cores[c].reset();
    model.core_reset();
    array.read_data.delete();
    leaving.delete();
    dout_expect_beat1 = 0;
    fill_write_edge = -100;
    last_req_valid = 0;
  endfunction

  function void check_quiet_in_reset(dut_out_t o);
    if (o.req_ready != 0)
      fail("core request ready during reset");
    if (o.rsp_valid != 0)
      fail("core response during reset");
    if (o.online)
      fail("fab_online high during reset");
    if ((o.presp_valid && !clear_presp_owed(stamp)) || o.req_valid || o.dout_valid)
      fail("fabric output active during reset");
    if (o.da_valid != 0 || o.da_wvalid)
      fail("data-array output active during reset");
  endfunction

  // SNOOPS DURING THE TAG CLEAR
  // They stop at rise+200, so every one has its combined response before the
  // clear of 256 sets can end.
  function bit clear_presp_owed(int k);
    foreach (clear_snoops[n])
      if (clear_snoops[n] == k - 6)
        return 1;
    return 0;
  endfunction

  function void snoop_in_clear(int k, dut_out_t o, ref dut_in_t i);
    if (clear_presp_owed(k) && !(o.presp_valid && o.presp_resp == RESP_NULL))
      fail($sformatf("snoop of line %h during the tag clear at %0d answered %s, expected null", clear_snoop_line, k - 6, o.presp_valid ? resp_name(o.presp_resp) : "nothing"));
    if (clear_snoops.size() > 0 && clear_snoops[0] == k - 12) begin
      i.cresp_valid = 1;
      i.cresp_resp = RESP_NULL;
      i.cresp_tid = {3'(clear_snoop_agent), 6'(k - 12)};
      void'(clear_snoops.pop_front());
    end
    if (clear_snoop_line != '1 && k >= rise_edge + 4 && k < rise_edge + 200) begin
      i.snp_valid = 1;
      i.snp_op = FOP_READ;
      i.snp_addr = clear_snoop_line;
      i.snp_tid = {3'(clear_snoop_agent), 6'(k)};
      i.snp_prio = 0;
      clear_snoops.push_back(k);
      if (model.counters_on)
        model.cnt_snoop++;
    end
  endfunction

  // STEP
  function void step(int k, logic rst_n, dut_out_t o, output dut_in_t i);
    stamp = k;
    clear_inputs(i);
    if (!rst_n && !in_reset) begin
      enter_reset();
      reset_edge = k;
    end

    for (int c = 0; c < 4; c++)
      cores[c].drive(i.req_valid[c], i.req_op[c], i.req_addr[c], i.req_id[c]);

    if (in_reset) begin
      if (rst_n && rise_edge < 0)
        rise_edge = k;
      if (k >= reset_edge + 4 && !(rise_edge >= 0 && o.online))
        check_quiet_in_reset(o);
      if (rise_edge >= 0 && !o.online && k - rise_edge > 320)
        fail("fab_online still low 320 cycles after reset");
      if (rise_edge >= 0 && !o.online)
        snoop_in_clear(k, o, i);
      if (rise_edge >= 0 && o.online) begin
        if (clear_snoops.size() != 0)
          fail("fab_online rose before every snoop of the tag clear had its combined response");
        clear_snoops.delete();
        in_reset = 0;
        online_edge = k;
        online_prev = 1;
        for (int c = 0; c < 4; c++)
          if (i.req_valid[c] && o.req_ready[c])
            accept_core(c, k);
      end
      last_valid = 0;
      return;
    end

    if (!o.online)
      fail("fab_online fell without a reset");

    drive_fabric(k, o, i);
    observe(k, o, i);
    housekeeping(k);
    for (int n = fabric.pipe.size() - 1; n >= 0; n--)
      if (fabric.pipe[n].stamp == k - 1 && !fabric.pipe[n].checked)
        model.expect_snoop(fabric.pipe[n]);
    online_prev = o.online;
  endfunction

  function void clear_inputs(output dut_in_t i);
    i.req_valid = 0;
    for (int c = 0; c < 4; c++) begin
      i.req_op[c] = 0;
      i.req_addr[c] = 0;
      i.req_id[c] = 0;
    end
    i.snp_valid = 0;
    i.snp_op = 0;
    i.snp_addr = 0;
    i.snp_tid = 0;
    i.snp_prio = 0;
    i.cresp_valid = 0;
    i.cresp_resp = 0;
    i.cresp_tid = 0;
    i.req_ready = 0;
    i.din_valid = 0;
    i.din_tid = 0;
    i.din_beat = 0;
    i.din_data = 0;
    i.da_rvalid = 0;
    i.da_rbeat = 0;
    i.da_rdata = 0;
  endfunction

  // FABRIC DRIVE
  function void drive_fabric(int k, dut_out_t o, ref dut_in_t i);
    bit foreign_due;
    bit own_due;

    case (fabric.ready_mode)
      0: i.req_ready = 1;
      1: i.req_ready = (rnd() % 4) != 0;
      default: i.req_ready = 0;
    endcase

    // snoop channel
    foreign_due = fabric.foreign_queue.size() > 0 && fabric.foreign_queue[0].at_edge <= k;
    own_due = !fabric.hold_own && fabric.own_queue.size() > 0 && fabric.own_ready[0] <= k;
    if (online_prev && foreign_due && (!own_due || fabric.foreign_queue[0].at_edge == k || rnd() % 2 == 0))
      deliver_foreign(k, i);
    else if (online_prev && own_due)
      deliver_own(k, i);

    // combined response
    if (fabric.pipe.size() > 0 && fabric.pipe[0].stamp == k - 12) begin
      snoop_rec rec;
      logic [1:0] resp;
      rec = fabric.pipe.pop_front();
      resp = combine_resp(rec.observed ? rec.presp : RESP_RETRY, rec.other);
      rec.cresp_done = 1;
      rec.cresp = resp;
      rec.cresp_edge = k;
      i.cresp_valid = 1;
      i.cresp_resp = resp;
      i.cresp_tid = rec.tid;
      if (verbose)
        $display("  %0d cresp %s for %s%s line %h tid %h", k, resp_name(resp), rec.own ? "own " : "", fop_name(rec.op), rec.addr, rec.tid);
      apply_cresp(rec, k);
    end

    // fill data
    if (fabric.current_fill == null && fabric.fills.size() > 0 && fabric.fills[0].earliest <= k)
      fabric.current_fill = fabric.fills.pop_front();
    if (fabric.current_fill != null && !(fabric.current_fill.beat == 1 && int'(rnd() % 100) < fabric.fill_gap_percent)) begin
      fill_job job;
      job = fabric.current_fill;
      i.din_valid = 1;
      i.din_tid = job.tid[8:0];
      i.din_beat = job.beat[0];
      i.din_data = job.data[job.beat];
      if (model.txns.exists(job.tid % 64)) begin
        own_txn txn;
        txn = model.txns[job.tid % 64];
        txn.fill_data[job.beat] = job.data[job.beat];
        txn.fill_beats = job.beat + 1;
        // the tid is free again after its last fill beat
        if (job.beat == 1) begin
          txn.phase = TX_INSTALL;
          model.txns.delete(job.tid % 64);
        end
      end
      if (job.beat == 1) begin
        fabric.current_fill = null;
        if (measuring(2))
          m_fab_in++;
      end
      else
        job.beat = 1;
    end

    // array read data
    begin
      logic beat;
      logic [255:0] data;
      if (array.read_beat(k, beat, data)) begin
        i.da_rvalid = 1;
        i.da_rbeat = beat;
        i.da_rdata = data;
        if (beat && measuring(2))
          m_da_in++;
      end
    end
  endfunction

  function void deliver_own(int k, ref dut_in_t i);
    own_txn   txn;
    snoop_rec rec;
    line_rec  entry;
    txn = fabric.own_queue.pop_front();
    void'(fabric.own_ready.pop_front());
    entry = model.line(txn.addr);
    rec = new();
    rec.stamp = k;
    rec.op = txn.op;
    rec.addr = txn.addr;
    rec.tid = {model.agent[2:0], txn.tid[5:0]};
    rec.prio = txn.prio;
    rec.own = 1;
    if (txn.forced_retries > 0) begin
      txn.forced_retries--;
      rec.other = RESP_RETRY;
    end
    else if (txn.op == FOP_CASTOUT)
      rec.other = RESP_NULL;
    else if (entry.foreign_until >= k)
      rec.other = RESP_RETRY;
    else if (!txn.prio && txn.op != FOP_CASTOUT && model.line_held(txn.addr, model.agent, k) != 0)
      rec.other = RESP_RETRY;
    else if (entry.ext == MESI_M)
      rec.other = RESP_MODIFIED;
    else if (entry.ext == MESI_S)
      rec.other = RESP_SHARED;
    else
      rec.other = RESP_NULL;
    txn.phase = TX_INFLIGHT;
    txn.snoop_edge = k;
    fabric.pipe.push_back(rec);
    drive_snoop(rec, i);
    fire(AT_OWN_SNOOP, txn.addr, k);
  endfunction

  function void deliver_foreign(int k, ref dut_in_t i);
    foreign_req request;
    snoop_rec   rec;
    line_rec    entry;
    request = fabric.foreign_queue.pop_front();
    entry = model.line(request.addr);
    rec = new();
    rec.stamp = k;
    rec.op = request.op;
    rec.addr = request.addr;
    rec.tid = {request.agent[2:0], request.tag[5:0]};
    rec.prio = request.prio;
    rec.own = 0;
    if (request.other >= 0)
      rec.other = request.other[1:0];
    else if (entry.foreign_until >= k && entry.foreign_tid != {request.agent[2:0], request.tag[5:0]})
      rec.other = RESP_RETRY;
    else
      rec.other = RESP_NULL;
    request.rec = rec;
    if (request.prio) begin
      if (model.block_valid[request.agent] && model.block_tid[request.agent] != rec.tid)
        model.block_unsure[request.agent] = 1;
      model.prio_seen[request.agent] = k;
    end
    entry.last_foreign = k;
    if (request.op inside {FOP_RFO, FOP_UPGRADE})
      entry.last_invalidation = k;
    if (entry.foreign_until < k + 12) begin
      entry.foreign_until = k + 12;
      entry.foreign_tid = {request.agent[2:0], request.tag[5:0]};
    end
    if (model.counters_on)
      model.cnt_snoop++;
    fabric.pipe.push_back(rec);
    drive_snoop(rec, i);
  endfunction

  function void drive_snoop(snoop_rec rec, ref dut_in_t i);
    i.snp_valid = 1;
    i.snp_op = rec.op;
    i.snp_addr = rec.addr;
    i.snp_tid = rec.tid;
    i.snp_prio = rec.prio;
  endfunction

  // COMBINED RESPONSE EFFECTS
  function void apply_cresp(snoop_rec rec, int k);
    line_rec entry;
    entry = model.line(rec.addr);
    if (rec.own) begin
      own_txn txn;
      if (!model.txns.exists(int'(rec.tid[5:0])))
        return;
      txn = model.txns[int'(rec.tid[5:0])];
      txn.cresp_edge = k;
      update_block(rec, k);
      if (rec.cresp == RESP_RETRY) begin
        txn.phase = TX_BACKOFF;
        txn.retries++;
        txn.retry_edge = k;
        // BACKOFF as it stands at the retry decides the window
        txn.retry_window = model.window(txn.retries);
        txn.valid_edge = -1;
        if (model.counters_on)
          model.cnt_req_retry++;
      end
      else begin
        if (txn.prio)
          model.prio_release = k;
        case (txn.op)
          FOP_READ: begin
            txn.install_state = rec.cresp == RESP_NULL ? MESI_E : MESI_S;
            entry.ext = rec.cresp == RESP_NULL ? MESI_I : MESI_S;
            txn.phase = TX_DATA;
            queue_fill(int'(rec.tid), entry, k + txn.fill_delay);
          end
          FOP_RFO: begin
            txn.install_state = MESI_M;
            entry.ext = MESI_I;
            txn.phase = TX_DATA;
            queue_fill(int'(rec.tid), entry, k + txn.fill_delay);
          end
          FOP_UPGRADE: begin
            txn.install_state = MESI_M;
            entry.ext = MESI_I;
            txn.phase = TX_INSTALL;
            model.txns.delete(txn.tid);
          end
          default: txn.phase = TX_DATA;
        endcase
      end
      fire(AT_OWN_CRESP, txn.addr, k);
      return;
    end

    if (rec.iv_slot && rec.cresp == RESP_RETRY)
      model.iv_slots[line_bank(rec.addr)]--;
    update_block(rec, k);
    if (rec.cresp == RESP_RETRY)
      return;
    if (rec.observed && rec.presp != RESP_RETRY) begin
      if (rec.new_state == MESI_I && entry.state != MESI_I)
        entry.invalid_since = k;
      entry.state = rec.new_state;
      if (rec.presp == RESP_MODIFIED) begin
        iv_rec iv;
        // The modified copy stays here until the change is written, and no
        // miss takes a way whose change waits, so a castout of the line
        // requested after the snoop means the snoop met a victim.
        if (entry.castout_tid >= 0 && entry.castout_request >= rec.stamp)
          fail($sformatf("snoop of line %h at %0d answered modified, but its castout was requested at %0d", rec.addr, rec.stamp, entry.castout_request));
        iv = new(rec.tid, rec.addr);
        iv.slot = rec.iv_slot;
        if (model.ivs.exists(rec.tid))
          fail($sformatf("two interventions owed to tid %0h", rec.tid));
        model.ivs[rec.tid] = iv;
        entry.reads_owed++;
        entry.foreign_until = 1 << 30;
      end
    end
    case (rec.op)
      FOP_READ: if (entry.ext == MESI_I) entry.ext = MESI_S;
      FOP_CASTOUT: begin
        entry.ext = MESI_I;
        entry.mem[0] = line_data(rec.addr, rnd(), 0);
        entry.mem[1] = line_data(rec.addr, entry.mem[0][95:64], 1);
      end
      default: entry.ext = MESI_M;
    endcase
  endfunction

  // A retried priority READ, RFO or UPGRADE takes its agent's entry, and a
  // combined response other than retry for the same tid clears it.
  function void update_block(snoop_rec rec, int k);
    int agent;
    agent = int'(rec.tid[8:6]);
    if (rec.cresp == RESP_RETRY && rec.prio && rec.op != FOP_CASTOUT) begin
      model.block_valid[agent] = 1;
      model.block_unsure[agent] = 0;
      model.block_addr[agent] = rec.addr;
      model.block_tid[agent] = rec.tid;
      model.block_set[agent] = k;
      if (verbose)
        $display("  %0d priority-block entry %0d set, line %h tid %h", k, agent, rec.addr, rec.tid);
    end
    else if (rec.cresp != RESP_RETRY && model.block_valid[agent] && model.block_tid[agent] == rec.tid) begin
      model.block_valid[agent] = 0;
      if (verbose)
        $display("  %0d priority-block entry %0d cleared", k, agent);
    end
  endfunction

  function void queue_fill(int tid, line_rec entry, int first);
    fill_job job;
    job = new(tid, entry.mem[0], entry.mem[1], first);
    fabric.fills.push_back(job);
  endfunction

  // OBSERVE ONE EDGE
  function void observe(int k, dut_out_t o, dut_in_t i);
    // core ports
    for (int c = 0; c < 4; c++) begin
      if (i.req_valid[c] && measuring(1)) begin
        core_offered++;
        if (!o.req_ready[c])
          core_blocked++;
      end
      if (i.req_valid[c] && o.req_ready[c])
        accept_core(c, k);
      if (o.rsp_valid[c])
        core_response(c, k, o);
    end

    // own requests
    if (last_valid && last_req_valid && !last_ready) begin
      if (!o.req_valid || o.req_op != last_req_op || o.req_addr != last_req_addr || o.req_tid != last_req_tid || o.req_prio != last_req_prio)
        fail("fab_req changed before it was accepted");
    end
    if (o.req_valid && !(last_valid && last_req_valid && !last_ready))
      request_presented(k, o);
    if (o.req_valid)
      request_seen(k, o);
    if (o.req_valid && i.req_ready)
      request_accepted(k, o);
    last_valid = 1;
    last_req_valid = o.req_valid;
    if (o.req_valid)
      last_req_busy = k;
    else
      last_req_idle = k;
    last_req_op = o.req_op;
    last_req_addr = o.req_addr;
    last_req_tid = o.req_tid;
    last_req_prio = o.req_prio;
    last_ready = i.req_ready;

    partial_response(k, o);
    data_out(k, o);
    array_commands(k, o);
  endfunction

  // CORE PORTS
  function void accept_core(int c, int k);
    core_req request;
    line_rec entry;
    request = cores[c].accept(k);
    entry = model.line(request.addr);
    entry.core_pending++;
    entry.core_unresolved++;
    entry.core_op = request.op;
    entry.core_accept = k;
    if (request.op <= COP_RFO && model.counters_on)
      model.cnt_lookup++;
    if (verbose)
      $display("  %0d core %0d accepts id %0d op %0d line %h", k, c, request.id, request.op, request.addr);
  endfunction

  function void core_response(int c, int k, dut_out_t o);
    core_req request;
    line_rec entry;
    int id;
    id = int'(o.rsp_id[c]);
    request = cores[c].busy[id];
    if (request == null || request.response_seen) begin
      fail($sformatf("core %0d response for id %0d with no request", c, id));
      return;
    end
    request.response_seen = 1;
    request.status = o.rsp_status[c];
    request.state = o.rsp_state[c];
    request.response_edge = k;
    entry = model.line(request.addr);
    entry.core_pending--;
    if (verbose)
      $display("  %0d core %0d response id %0d status %0d state %s line %h", k, c, id, request.status, state_name(request.state), request.addr);

    if (request.op > COP_RFO) begin
      if (request.status != CST_ERROR || request.state != MESI_I)
        fail($sformatf("core %0d illegal op %0d not answered CST_ERROR", c, request.op));
      entry.core_unresolved--;
      cores[c].release_id(request);
      return;
    end

    case (request.status)
      CST_ERROR: begin
        fail($sformatf("core %0d line %h answered CST_ERROR", c, request.addr));
        entry.core_unresolved--;
        cores[c].release_id(request);
      end
      CST_RETRY: begin
        if (request.state != MESI_I)
          fail("CST_RETRY with a state other than I");
        entry.core_unresolved--;
        core_retries++;
        cores[c].release_id(request);
        begin
          core_req again;
          again = new(c, request.op, request.addr);
          cores[c].queue.push_front(again);
        end
      end
      CST_HIT: begin
        entry.core_unresolved--;
        if (model.counters_on)
          model.cnt_hit++;
        if (measuring(1))
          m_hits++;
        cores[c].hits++;
        if (!entry.relaxed) begin
          if (entry.own != null)
            fail($sformatf("core %0d line %h answered CST_HIT while an own miss is in progress", c, request.addr));
          // a lookup that comes after the castout request meets a victim
          if (entry.castout_tid >= 0 && request.accept_edge > entry.castout_request)
            fail($sformatf("core %0d line %h hit after its castout was requested at %0d", c, request.addr, entry.castout_request));
          if (request.op == COP_READ && (entry.state == MESI_I || request.state != (entry.state == MESI_S ? MESI_S : MESI_E)))
            fail($sformatf("core %0d READ line %h hit in %s, model holds %s", c, request.addr, state_name(request.state), state_name(entry.state)));
          if (request.op == COP_RFO && (request.state != MESI_M || !(entry.state inside {MESI_E, MESI_M})))
            fail($sformatf("core %0d RFO line %h hit in %s, model holds %s", c, request.addr, state_name(request.state), state_name(entry.state)));
        end
        if (request.op == COP_RFO)
          entry.state = MESI_M;
      end
      default: begin
        own_txn txn;
        txn = entry.own;
        if (txn == null || txn.phase != TX_INSTALL) begin
          fail($sformatf("core %0d line %h answered CST_FILL with no completed own transaction", c, request.addr));
        end
        else begin
          if ((request.op == COP_READ) != (txn.op == FOP_READ))
            fail($sformatf("core %0d line %h CST_FILL after own %s for core op %0d", c, request.addr, fop_name(txn.op), request.op));
          if (request.state != txn.install_state)
            fail($sformatf("core %0d line %h CST_FILL granted %s, combined response gave %s", c, request.addr, state_name(request.state), state_name(txn.install_state)));
          if (txn.op != FOP_UPGRADE && !(entry.resident && fill_write_line_seen(entry)))
            fail($sformatf("core %0d line %h CST_FILL before its fill was written", c, request.addr));
          if (!txn.installed_early)
            entry.state = txn.install_state;
          entry.own = null;
        end
      end
    endcase
    if (request.status inside {CST_HIT, CST_FILL} && request.array_seen)
      finish_core(request);
  endfunction

  function bit fill_write_line_seen(line_rec entry);
    return entry.way >= 0;
  endfunction

  function void finish_core(core_req request);
    line_rec entry;
    entry = model.line(request.addr);
    if (request.op == COP_RFO && request.state == MESI_M)
      array.store(request.array_location, request.addr);
    cores[request.core].release_id(request);
  endfunction

  // OWN REQUESTS
  function void request_seen(int k, dut_out_t o);
    int tag;
    tag = int'(o.req_tid[5:0]);
    if (model.txns.exists(tag)) begin
      own_txn txn;
      txn = model.txns[tag];
      if (txn.phase == TX_BACKOFF && txn.valid_edge < 0) begin
        txn.valid_edge = k;
        backoff_delay.push_back(k - txn.retry_edge);
        backoff_window.push_back(txn.retry_window);
        if (k - txn.retry_edge < 1)
          fail($sformatf("tid %0h reissued %0d cycles after its retry", o.req_tid, k - txn.retry_edge));
      end
    end
  endfunction

  // A non-priority READ, RFO or UPGRADE never goes out to a held line. Up
  // to four own requests can queue for fab_req_ready, so only a request
  // that appears after the port was idle under the hold is judged.
  function void request_presented(int k, dut_out_t o);
    if (o.req_op != FOP_CASTOUT && !o.req_prio && model.line_held(o.req_addr, -1, last_req_idle - 2) == 2 && model.line_held(o.req_addr, -1, k) == 2)
      fail($sformatf("%s of line %h issued at %0d while a priority-block entry holds the line (port idle at %0d)", fop_name(o.req_op), o.req_addr, k, last_req_idle));
  endfunction

  function void request_accepted(int k, dut_out_t o);
    int      tag;
    own_txn  txn;
    line_rec entry;
    tag = int'(o.req_tid[5:0]);
    entry = model.line(o.req_addr);
    if (verbose)
      $display("  %0d fab_req %s line %h tid %h prio %0d", k, fop_name(o.req_op), o.req_addr, o.req_tid, o.req_prio);
    if (int'(o.req_tid[8:6]) != model.agent)
      fail($sformatf("fab_req tid %h does not carry AGENT %0d", o.req_tid, model.agent));
    if ((o.req_op == FOP_CASTOUT) != (tag >= 32))
      fail($sformatf("fab_req %s uses tag %0d", fop_name(o.req_op), tag));
    if (model.counters_on) begin
      model.cnt_req++;
      if (o.req_prio)
        model.cnt_prio++;
    end
    if (o.req_prio && model.own_prio_busy(tag))
      fail("two own priority requests outstanding");

    if (model.txns.exists(tag)) begin
      txn = model.txns[tag];
      if (txn.phase != TX_BACKOFF)
        fail($sformatf("tid %h issued again while still in progress", o.req_tid));
      if (o.req_addr != txn.addr)
        fail($sformatf("tid %h reissued with another line", o.req_tid));
      if (o.req_op != txn.op && !(txn.op == FOP_UPGRADE && o.req_op == FOP_RFO))
        fail($sformatf("tid %h reissued as %s, was %s", o.req_tid, fop_name(o.req_op), fop_name(txn.op)));
      if (txn.upgrade_lost && o.req_op != FOP_RFO)
        fail($sformatf("tid %h lost its line at its own snoop but was reissued as %s", o.req_tid, fop_name(o.req_op)));
      if (o.req_op == FOP_RFO)
        txn.upgrade_lost = 0;
      if ((txn.retries >= 8) != o.req_prio)
        fail($sformatf("tid %h issued with prio %0d after %0d retries", o.req_tid, o.req_prio, txn.retries));
      txn.op = o.req_op;
      txn.prio = o.req_prio;
      txn.issues++;
      txn.phase = TX_ISSUED;
      if (txn.valid_edge < 0)
        request_seen(k, o);
    end
    else begin
      if (o.req_prio)
        fail($sformatf("tid %h first issue carries the priority bit", o.req_tid));
      txn = new(tag, o.req_op, o.req_addr);
      txn.issues = 1;
      txn.forced_retries = entry.forced_retries;
      txn.fill_delay = 1 + range(fabric.fill_delay_min, fabric.fill_delay_max);
      if (o.req_op == FOP_UPGRADE && entry.last_invalidation >= entry.core_accept - 4)
        txn.copy_lost = 1;
      entry.forced_retries = 0;
      model.txns[tag] = txn;
      if (o.req_op == FOP_CASTOUT) begin
        if (!entry.relaxed && !(entry.state == MESI_M && entry.resident))
          fail($sformatf("castout of line %h which is %s here", o.req_addr, state_name(entry.state)));
        if (entry.castout_tid >= 0)
          fail($sformatf("second castout of line %h", o.req_addr));
        entry.castout_tid = tag;
        entry.castout_left = -1;
        entry.castout_request = k;
        if (!entry.castout_read_early)
          entry.reads_owed++;
        entry.castout_read_early = 0;
        fire(AT_CASTOUT_REQUEST, o.req_addr, k);
      end
      else begin
        if (model.counters_on)
          model.cnt_miss++;
        if (entry.own != null)
          fail($sformatf("second own request for line %h", o.req_addr));
        if (entry.castout_tid >= 0 && entry.castout_left < 0)
          fail($sformatf("miss to line %h issued before its castout data left", o.req_addr));
        if (!entry.relaxed) begin
          logic [1:0] expected;
          expected = entry.state == MESI_S ? FOP_UPGRADE : (entry.core_op == COP_RFO ? FOP_RFO : FOP_READ);
          if (entry.core_unresolved <= 0)
            fail($sformatf("own %s for line %h with no core request waiting", fop_name(o.req_op), o.req_addr));
          else if (entry.state inside {MESI_E, MESI_M} || (entry.state == MESI_S && entry.core_op == COP_READ))
            fail($sformatf("own %s for line %h held %s", fop_name(o.req_op), o.req_addr, state_name(entry.state)));
          else if (o.req_op != expected)
            fail($sformatf("own %s for line %h, expected %s", fop_name(o.req_op), o.req_addr, fop_name(expected)));
        end
        entry.own = txn;
        entry.core_unresolved--;
      end
    end
    fabric.own_queue.push_back(txn);
    fabric.own_ready.push_back(k + range(fabric.own_delay_min, fabric.own_delay_max));
  endfunction

  // PARTIAL RESPONSES
  function void partial_response(int k, dut_out_t o);
    if (o.presp_valid) begin
      snoop_rec rec;
      rec = null;
      foreach (fabric.pipe[n])
        if (!fabric.pipe[n].observed) begin
          rec = fabric.pipe[n];
          break;
        end
      if (rec == null)
        fail("partial response with no snoop");
      else begin
        line_rec entry;
        entry = model.line(rec.addr);
        rec.observed = 1;
        rec.presp = o.presp_resp;
        if (k - rec.stamp > latency_max)
          latency_max = k - rec.stamp;
        if (k - rec.stamp != 6)
          fail($sformatf("partial response %0d cycles after its snoop", k - rec.stamp));
        if (rec.castout_check && entry.castout_left >= 0 && rec.stamp > entry.castout_left - 4)
          rec.allowed = rec.allowed | (4'b1 << RESP_NULL) | (rec.prio ? 4'b0 : 4'b1000);
        if (rec.prio && !rec.own && o.presp_resp == RESP_RETRY && !rec.allowed[RESP_RETRY] && model.prio_held(rec)) begin
          rec.allowed[RESP_RETRY] = 1;
          rec.reason = "last priority change of the agent held";
        end
        if (!rec.allowed[o.presp_resp])
          fail($sformatf("snoop %s%s line %h tid %h at %0d answered %s (%s, allowed %b)", rec.prio ? "priority " : "", fop_name(rec.op), rec.addr, rec.tid, rec.stamp, resp_name(o.presp_resp), rec.reason, rec.allowed));
        if (verbose)
          $display("  %0d presp %s for %s%s line %h tid %h (%s)", k, resp_name(o.presp_resp), rec.own ? "own " : "", fop_name(rec.op), rec.addr, rec.tid, rec.reason);
        if (rec.own && rec.op == FOP_UPGRADE && model.txns.exists(int'(rec.tid[5:0]))) begin
          model.txns[int'(rec.tid[5:0])].upgrade_lost = o.presp_resp == RESP_RETRY;
          model.txns[int'(rec.tid[5:0])].answer_known = 1;
        end
        if (rec.upgrade != null && o.presp_resp != RESP_RETRY && !(rec.upgrade.phase == TX_INFLIGHT && rec.upgrade.snoop_edge > rec.stamp))
          rec.upgrade.copy_lost = 2;
        if (rec.alt_valid && o.presp_resp == rec.alt_answer && o.presp_resp != rec.answer) begin
          rec.old_state = entry.alt_state;
          entry.state = entry.alt_state;
          rec.new_state = rec.alt_new_state;
        end
        rec.changed = o.presp_resp == RESP_MODIFIED || (o.presp_resp != RESP_RETRY && rec.new_state != rec.old_state);
        model.prio_answered(rec);
        if (o.presp_resp == RESP_RETRY && model.counters_on) begin
          model.cnt_retry_all++;
          if (!rec.own)
            model.cnt_retry_foreign++;
          if (rec.castout_check || rec.reason == "priority request pending")
            model.cnt_retry_table++;
        end
        if (!rec.own) begin
          if (measuring(1))
            m_snoops++;
          if (o.presp_resp != RESP_RETRY) begin
            if (rec.from_install && entry.own != null) begin
              own_txn txn;
              txn = entry.own;
              if (!txn.installed_early) begin
                txn.installed_early = 1;
                entry.state = txn.install_state;
              end
            end
            if (rec.castout_check)
              rec.new_state = MESI_I;
            if (o.presp_resp == RESP_MODIFIED && !rec.prio) begin
              rec.iv_slot = 1;
              model.iv_slots[line_bank(rec.addr)]++;
              if (model.iv_slots[line_bank(rec.addr)] > 5)
                fail($sformatf("bank %0d has %0d non-priority modified answers outstanding", line_bank(rec.addr), model.iv_slots[line_bank(rec.addr)]));
            end
          end
        end
      end
    end
    foreach (fabric.pipe[n])
      if (!fabric.pipe[n].observed && k - fabric.pipe[n].stamp >= 7) begin
        fail($sformatf("no partial response for the snoop at %0d", fabric.pipe[n].stamp));
        fabric.pipe[n].observed = 1;
        fabric.pipe[n].presp = RESP_RETRY;
      end
  endfunction

  // CASTOUT AND INTERVENTION DATA
  function void data_out(int k, dut_out_t o);
    if (!o.dout_valid) begin
      if (dout_expect_beat1)
        fail("fab_dout beat 1 missing");
      dout_expect_beat1 = 0;
      return;
    end
    if (dout_expect_beat1 && (o.dout_beat != 1 || o.dout_tid != dout_tid))
      fail("fab_dout beat 1 does not follow beat 0");
    if (!dout_expect_beat1 && o.dout_beat != 0)
      fail("fab_dout starts with beat 1");
    dout_tid = o.dout_tid;
    dout_expect_beat1 = o.dout_beat == 0;

    if (int'(o.dout_tid[8:6]) == model.agent && o.dout_tid[5] == 1'b1) begin
      own_txn  txn;
      line_rec entry;
      int tag;
      tag = int'(o.dout_tid[5:0]);
      if (!model.txns.exists(tag) || model.txns[tag].op != FOP_CASTOUT || model.txns[tag].phase != TX_DATA) begin
        fail($sformatf("fab_dout with castout tid %h that owes no data", o.dout_tid));
        return;
      end
      txn = model.txns[tag];
      entry = model.line(txn.addr);
      if (!entry.read_valid || o.dout_data != entry.read_data[o.dout_beat])
        fail($sformatf("castout of line %h beat %0d carries the wrong data (%s)", txn.addr, o.dout_beat, describe(o.dout_data)));
      if (o.dout_beat == 1) begin
        entry.castout_left = k;
        entry.state = MESI_I;
        entry.mem[0] = entry.read_data[0];
        entry.mem[1] = entry.read_data[1];
        entry.read_valid = 0;
        model.txns.delete(tag);
        leaving.push_back(entry.addr);
        if (measuring(2))
          m_fab_out++;
        fire(AT_CASTOUT_LEFT, entry.addr, k);
      end
    end
    else begin
      iv_rec   iv;
      line_rec entry;
      if (!model.ivs.exists(o.dout_tid) || !model.ivs[o.dout_tid].read_done) begin
        fail($sformatf("fab_dout with tid %h that is owed no intervention", o.dout_tid));
        return;
      end
      iv = model.ivs[o.dout_tid];
      entry = model.line(iv.addr);
      if (o.dout_data != entry.read_data[o.dout_beat])
        fail($sformatf("intervention of line %h beat %0d carries the wrong data (%s)", iv.addr, o.dout_beat, describe(o.dout_data)));
      if (o.dout_beat == 1) begin
        entry.mem[0] = entry.read_data[0];
        entry.mem[1] = entry.read_data[1];
        entry.foreign_until = k + 1;
        model.ivs.delete(o.dout_tid);
        if (measuring(2))
          m_fab_out++;
      end
    end
  endfunction

  function string describe(logic [255:0] data);
    logic [37:0] addr;
    int unsigned version;
    if (data_is_line(data, addr, version))
      return $sformatf("line %h version %0d beat %0d", addr, version, data[38]);
    return "no line pattern";
  endfunction

  // DATA-ARRAY COMMANDS
  function void array_commands(int k, dut_out_t o);
    int fill_writes;
    int agent_reads;
    fill_writes = 0;
    agent_reads = 0;
    for (int b = 0; b < 4; b++) begin
      int location;
      if (!o.da_valid[b])
        continue;
      location = model.location(b, int'(o.da_set[b]), int'(o.da_way[b]));
      if (o.da_op[b] != DA_CORE_READ && (o.da_core[b] != 0 || o.da_id[b] != 0))
        fail($sformatf("bank %0d command %0d carries core fields", b, o.da_op[b]));
      case (o.da_op[b])
        DA_CORE_READ: core_read(k, b, location, o);
        DA_FILL_WRITE: begin
          fill_writes++;
          fill_write(k, b, location, o);
        end
        DA_AGENT_READ: begin
          agent_reads++;
          agent_read(k, b, location, o);
        end
        default: fail($sformatf("bank %0d illegal array command", b));
      endcase
    end
    if (fill_writes > 1 || agent_reads > 1)
      fail("two fill writes or two agent reads in one cycle");

    // fill data beats
    if (o.da_wvalid) begin
      if (k == fill_write_edge) begin
        if (o.da_wbeat != 0)
          fail("da_w beat 1 with the fill command");
      end
      else if (k == fill_write_edge + 1) begin
        if (o.da_wbeat != 1)
          fail("da_w beat 0 after the fill command");
        fill_beat(1, o.da_wdata);
        if (measuring(2))
          m_da_out++;
      end
      else
        fail("da_w beat with no fill command");
    end
    else if (k == fill_write_edge || k == fill_write_edge + 1)
      fail("fill command without its data beats");
  endfunction

  function void core_read(int k, int b, int location, dut_out_t o);
    core_req request;
    line_rec entry;
    request = cores[int'(o.da_core[b])].busy[int'(o.da_id[b])];
    if (request == null || request.array_seen) begin
      fail($sformatf("DA_CORE_READ bank %0d for core %0d id %0d with no request", b, o.da_core[b], o.da_id[b]));
      return;
    end
    entry = model.line(request.addr);
    request.array_seen = 1;
    request.array_location = location;
    request.array_edge = k;
    if (line_bank(request.addr) != b || line_set(request.addr) != int'(o.da_set[b]))
      fail($sformatf("DA_CORE_READ bank %0d set %0d for line %h", b, o.da_set[b], request.addr));
    else if (!model.occupant.exists(location) || model.occupant[location] != request.addr)
      fail($sformatf("DA_CORE_READ of line %h reads way %0d, which holds another line", request.addr, o.da_way[b]));
    if (request.response_seen) begin
      if (!(request.status inside {CST_HIT, CST_FILL}))
        fail("DA_CORE_READ for a request answered without data");
      else
        finish_core(request);
    end
  endfunction

  function void fill_write(int k, int b, int location, dut_out_t o);
    logic [37:0] addr;
    int unsigned version;
    line_rec entry;
    if (k - last_fill_write < 2)
      fail($sformatf("fill writes %0d cycles apart", k - last_fill_write));
    last_fill_write = k;
    fill_write_edge = k;
    fill_write_location = location;
    if (!o.da_wvalid || !data_is_line(o.da_wdata, addr, version)) begin
      fail("fill write data is not a line from the fabric");
      fill_write_line = '1;
      return;
    end
    fill_write_line = addr;
    entry = model.line(addr);
    if (verbose)
      $display("  %0d DA_FILL_WRITE bank %0d set %0d way %0d line %h", k, b, o.da_set[b], o.da_way[b], addr);
    if (line_bank(addr) != b || line_set(addr) != int'(o.da_set[b]))
      fail($sformatf("fill of line %h written to bank %0d set %0d", addr, b, o.da_set[b]));
    // an occupant that has since moved to another way is stale
    if (model.occupant.exists(location) && model.occupant[location] != addr && model.line(model.occupant[location]).way == location % 8) begin
      line_rec victim;
      victim = model.line(model.occupant[location]);
      if (victim.state != MESI_I && !victim.relaxed)
        check_invalid_first(b, int'(o.da_set[b]), addr, victim.addr);
      if (victim.reads_owed > 0)
        fail($sformatf("fill of line %h overwrites line %h before its castout or intervention read", addr, victim.addr));
      else if (victim.state == MESI_M && victim.castout_tid < 0)
        fail($sformatf("fill of line %h overwrites modified line %h with no castout", addr, victim.addr));
      if (victim.castout_tid < 0 && victim.own == null)
        victim.state = MESI_I;
      victim.resident = 0;
      victim.way = -1;
    end
    model.occupant[location] = addr;
    entry.resident = 1;
    entry.way = location % 8;
    fill_beat(0, o.da_wdata);
  endfunction

  // A miss takes an invalid way when there is one. Ways never written since
  // the tag clear are invalid, and so are ways whose line was invalidated
  // well before the miss's core request. Each other miss in the set may hold
  // one of them as its install way, so a valid victim is wrong only while
  // more such ways remain than other misses in the set.
  function void check_invalid_first(int b, int set, logic [37:0] addr, logic [37:0] victim);
    int unwritten;
    int others;
    unwritten = 0;
    for (int w = 0; w < 8; w++) begin
      int location;
      location = model.location(b, set, w);
      if (!model.occupant.exists(location))
        unwritten++;
      else begin
        line_rec held;
        held = model.line(model.occupant[location]);
        if (held.way == w && held.state == MESI_I && held.own == null && held.castout_tid < 0 && held.core_unresolved == 0 && held.invalid_since < model.line(addr).core_accept - 40)
          unwritten++;
      end
    end
    others = 0;
    foreach (model.lines[a]) begin
      line_rec other;
      other = model.lines[a];
      if (a == addr || line_bank(a) != b || line_set(a) != set)
        continue;
      if ((other.own != null && other.own.op != FOP_CASTOUT) || (other.core_unresolved > 0 && other.state == MESI_I))
        others++;
    end
    if (unwritten > others)
      fail($sformatf("fill of line %h evicts valid line %h while %0d ways of the set were never written (%0d other misses)", addr, victim, unwritten, others));
  endfunction

  function void fill_beat(int beat, logic [255:0] data);
    line_rec entry;
    own_txn txn;
    if (fill_write_line == '1)
      return;
    entry = model.line(fill_write_line);
    txn = entry.own;
    if (txn == null || !(txn.phase inside {TX_DATA, TX_INSTALL}) || txn.fill_beats <= beat)
      fail($sformatf("fill write beat %0d of line %h before its fill data arrived", beat, fill_write_line));
    else if (data != txn.fill_data[beat])
      fail($sformatf("fill write beat %0d of line %h differs from fab_din", beat, fill_write_line));
    array.write(fill_write_location, beat, data);
  endfunction

  function void agent_read(int k, int b, int location, dut_out_t o);
    line_rec entry;
    if (k - last_agent_read < 2)
      fail($sformatf("agent reads %0d cycles apart", k - last_agent_read));
    last_agent_read = k;
    array.start_read(k, location);
    if (!model.occupant.exists(location)) begin
      fail($sformatf("DA_AGENT_READ bank %0d set %0d way %0d holds no line", b, o.da_set[b], o.da_way[b]));
      return;
    end
    entry = model.line(model.occupant[location]);
    if (entry.way != location % 8)
      fail($sformatf("DA_AGENT_READ bank %0d set %0d way %0d reads line %h, which has moved to way %0d", b, o.da_set[b], o.da_way[b], entry.addr, entry.way));
    if (verbose)
      $display("  %0d DA_AGENT_READ bank %0d set %0d way %0d line %h", k, b, o.da_set[b], o.da_way[b], entry.addr);
    entry.read_data[0] = array.peek(location, 0);
    entry.read_data[1] = array.peek(location, 1);
    entry.read_valid = 1;
    if (entry.reads_owed > 0) begin
      entry.reads_owed--;
      foreach (model.ivs[t])
        if (model.ivs[t].addr == entry.addr && !model.ivs[t].read_done) begin
          model.ivs[t].read_done = 1;
          if (model.ivs[t].slot)
            model.iv_slots[b]--;
          break;
        end
    end
    else if (entry.state == MESI_M && entry.castout_tid < 0 && !entry.castout_read_early)
      entry.castout_read_early = 1;
    else
      fail($sformatf("DA_AGENT_READ of line %h which owes no data", entry.addr));
  endfunction

  // TIMEOUTS AND RETIREMENT
  function void housekeeping(int k);
    while (leaving.size() > 0 && k > model.line(leaving[0]).castout_left + 6) begin
      line_rec entry;
      entry = model.line(leaving.pop_front());
      entry.castout_tid = -1;
    end
    for (int c = 0; c < 4; c++)
      for (int id = 0; id < 16; id++) begin
        core_req request;
        request = cores[c].busy[id];
        if (request == null)
          continue;
        if (request.response_seen && !request.array_seen && k - request.response_edge > 32) begin
          fail($sformatf("core %0d id %0d line %h: no DA_CORE_READ within 32 cycles of the response", c, id, request.addr));
          cores[c].release_id(request);
        end
        else if (request.array_seen && !request.response_seen && k - request.array_edge > 32) begin
          fail($sformatf("core %0d id %0d line %h: no response within 32 cycles of DA_CORE_READ", c, id, request.addr));
          cores[c].release_id(request);
        end
        else if (!request.response_seen && k - request.accept_edge > 20000) begin
          fail($sformatf("core %0d id %0d line %h: no response after 20000 cycles", c, id, request.addr));
          cores[c].release_id(request);
        end
      end
    model.expire_blocks(k);
    foreach (model.txns[t]) begin
      own_txn txn;
      int due;
      txn = model.txns[t];
      // A non-priority READ, RFO or UPGRADE to a line that a priority-block
      // entry holds waits for the entry to clear, and its bound runs from
      // then.
      if (txn.op != FOP_CASTOUT && txn.retries < 8 && model.line_held(txn.addr, -1, k) != 0)
        txn.hold_until = k;
      due = txn.retry_edge + txn.retry_window;
      if (due < txn.hold_until)
        due = txn.hold_until;
      // A reissue may queue behind other own requests, so the bound is
      // judged once the request port has been idle for 8 cycles. A request
      // past eight retries may also wait for the own priority request.
      if (txn.phase == TX_BACKOFF && txn.valid_edge < 0 && k - last_req_busy > 8 && k - due > 8 && !(txn.retries >= 8 && (model.own_prio_busy(t) || k <= model.prio_release + 8))) begin
        fail($sformatf("tid %0d %s line %h not reissued %0d cycles after retry %0d (due %0d)", t, fop_name(txn.op), txn.addr, k - txn.retry_edge, txn.retries, due));
        txn.valid_edge = k;
      end
    end
  endfunction
endclass
