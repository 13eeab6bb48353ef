  // RESOURCE AND QUEUE CASES

  // One ready tag write below the high-water mark, and a non-priority snoop
  // of absent lines on its bank in every cycle. The write age limit must
  // retry a snoop of the stream to give the write its slots, and at most one
  // snoop in five.
  task automatic case_write_age(int bank, int set);
    logic [37:0] addr;
    foreign_req  change;
    foreign_req  stream [$];
    int          retries;
    int          after;
    addr = make_line(bank, set, 'h1A0);
    preload(bank, addr, MESI_E);
    change = snoop_next(1, FOP_READ, addr, foreign_id(0), 0, RESP_NULL);
    for (int n = 0; n < 48; n++)
      stream.push_back(snoop_next(2 + n, FOP_READ, make_line(bank, (set + 1 + n) % 256, 'h1B0), foreign_id(1 + n % 6), 0, RESP_NULL));
    expect_presp(change, RESP_SHARED, "READ of an exclusive line");
    retries = 0;
    after = 0;
    foreach (stream[n]) begin
      wait_snoop(stream[n]);
      if (stream[n].rec.stamp > change.rec.stamp + 12) begin
        after++;
        if (stream[n].rec.presp == RESP_RETRY)
          retries++;
      end
    end
    if (retries == 0)
      bench_error($sformatf("bank %0d: no snoop of %0d retried for a tag write that waits behind them", bank, after));
    if (retries * 5 > after + 5)
      bench_error($sformatf("bank %0d: %0d of %0d snoops retried for one tag write", bank, retries, after));
    wait_quiet(2000);
  endtask

  // State changes that wait in the tag write queue: non-priority READs of
  // exclusive lines queue E to S, and priority READs of the same lines, one
  // per cycle, must see S while the writes wait behind them. The ways are
  // taken in a turning order, so that over the groups every way meets every
  // queue position.
  int queue_turn [4];

  task automatic case_queued_change(int bank, int set);
    logic [37:0] lines [7];
    foreign_req  second [$];
    for (int w = 0; w < 8; w++)
      void'(env.cores[w % 4].push(COP_READ, make_line(bank, set, 'h1C0 + w)));
    wait_quiet(2000);
    for (int n = 0; n < 7; n++) begin
      int way;
      way = (queue_turn[bank] + queue_turn[bank] / 16) % 8;
      queue_turn[bank]++;
      lines[n] = env.model.occupant[env.model.location(bank, set, way)];
    end
    for (int n = 0; n < 7; n++)
      void'(snoop_next(1 + n, FOP_READ, lines[n], foreign_id(n), 0, RESP_NULL));
    for (int n = 0; n < 7; n++)
      second.push_back(snoop_next(14 + n, FOP_READ, lines[n], foreign_id(n), 1, RESP_NULL));
    foreach (second[n])
      wait_snoop(second[n]);
    wait_quiet(2000);
  endtask

  // A modified victim in a chosen way and miss entry. The set is filled one
  // line at a time, shared lines below the victim's way and modified lines
  // from it on. Upgrades of the shared lines, with their own snoops held,
  // keep those ways, and misses of other sets held the same way take the
  // lower miss entries. A snoop of the victim sampled after the miss picked
  // it and before its castout data left must be retried, and priority
  // snoops after that are answered null while the late fill keeps the
  // victim's tag in place.
  task automatic case_victim_way(int bank, int set, int way, int others, int delta);
    logic [37:0] victim;
    logic [37:0] addr;
    core_req     held [$];
    core_req     miss_pushed;
    core_req     done;
    foreign_req  request;
    foreign_req  after [$];
    for (int w = 0; w < 8; w++)
      preload(w % 4, make_line(bank, set, 'h1D0 + w), w < way ? MESI_S : MESI_M);
    victim = env.model.occupant[env.model.location(bank, set, way)];

    env.fabric.hold_own = 1;
    for (int n = 0; n < others; n++) begin
      addr = make_line(bank, 150 + n, 'h240 + set);
      held.push_back(core_start(n % 4, COP_READ, addr));
      while (env.model.line(addr).own == null)
        @(stepped);
    end
    for (int w = 0; w < way; w++) begin
      addr = env.model.occupant[env.model.location(bank, set, w)];
      held.push_back(core_start(w % 4, COP_RFO, addr));
      while (env.model.line(addr).own == null)
        @(stepped);
    end
    env.fabric.fill_delay_min = 40;
    env.fabric.fill_delay_max = 40;
    after.push_back(env.snoop_after(AT_CASTOUT_LEFT, victim, 6, FOP_READ, victim, foreign_id(1), 1, RESP_NULL));
    after.push_back(env.snoop_after(AT_CASTOUT_LEFT, victim, 10, FOP_RFO, victim, foreign_id(2), 1, RESP_NULL));
    addr = make_line(bank, set, 'h1DF);
    miss_pushed = core_start(bank, COP_READ, addr);
    while (miss_pushed.accept_edge < 0)
      @(stepped);
    request = snoop_next(delta, FOP_READ, victim, foreign_id(delta), 0, RESP_NULL);
    wait_snoop(request);
    env.fabric.hold_own = 0;
    foreach (held[n])
      core_finish(held[n], done);
    core_finish(miss_pushed, done);
    // the snoop may have come before the miss, and then the victim is clean
    foreach (env.fabric.triggers[n])
      if (env.fabric.triggers[n].kind == AT_CASTOUT_LEFT && env.fabric.triggers[n].addr == victim)
        env.fabric.triggers[n].fired = 1;
    foreach (after[n])
      if (after[n].at_edge > 0)
        expect_presp(after[n], RESP_NULL, "priority snoop of a victim whose castout data has left");
    env.fabric.fill_delay_min = 0;
    env.fabric.fill_delay_max = 0;
    wait_quiet(2000);
  endtask

  // Sixteen misses on one bank, one at a time while the fabric takes no
  // request, fill its miss buffer without a CST_RETRY, and a seventeenth is
  // answered CST_RETRY.
  task automatic case_miss_depth(int bank, int set);
    core_req pushed [17];
    core_req done;
    env.fabric.ready_mode = 2;
    for (int n = 0; n < 17; n++) begin
      pushed[n] = core_start(n % 4, COP_READ, make_line(bank, set + n, 'h1E0));
      while (pushed[n].accept_edge < 0)
        @(stepped);
      cycles(16);
      if (pushed[n].done && pushed[n].status == CST_RETRY && n < 16)
        bench_error($sformatf("bank %0d: miss %0d answered CST_RETRY with %0d misses waiting", bank, n, n));
    end
    cycles(40);
    if (!pushed[16].done || pushed[16].status != CST_RETRY)
      bench_error($sformatf("bank %0d: a seventeenth miss not answered CST_RETRY while sixteen wait", bank));
    env.fabric.ready_mode = 0;
    for (int n = 0; n < 16; n++)
      core_finish(pushed[n], done);
    wait_quiet(3000);
  endtask

  // Every way of a set in turn is the only invalid one: the set is filled
  // one line at a time, the line in that way is hit and then taken by a
  // remote RFO, and the next miss must take that way.
  task automatic case_invalid_way(int bank, int set, int way);
    logic [37:0] addr;
    line_rec     gone;
    foreign_req  request;
    core_req     done;
    for (int w = 0; w < 8; w++)
      expect_core(w % 4, COP_READ, make_line(bank, set, 'h220 + w), CST_FILL, MESI_E);
    gone = env.model.line(env.model.occupant[env.model.location(bank, set, way)]);
    core_do(0, COP_READ, gone.addr, done);
    request = snoop_next(1, FOP_RFO, gone.addr, foreign_id(way), 0, RESP_NULL);
    expect_presp(request, RESP_SHARED, "remote RFO of an exclusive line");
    cycles(40);
    addr = make_line(bank, set, 'h22F);
    core_do(1, COP_READ, addr, done);
    if (env.model.line(addr).way != way)
      bench_error($sformatf("miss in bank %0d set %0d took way %0d, not the invalid way %0d", bank, set, env.model.line(addr).way, way));
    wait_quiet(2000);
  endtask

  // Many own requests past eight retries at once: thirty-one reads on the
  // fabric, then eight castouts, each retried eight times, so the high tags
  // reach the priority bit as well.
  task automatic case_many_priority();
    logic [37:0] addr;
    configure(env.model.agent, 0, 3);
    env.fabric.ready_mode = 2;
    for (int n = 0; n < 31; n++) begin
      addr = make_line(n % 4, 200 + n / 4, 'h1F0);
      env.model.line(addr).forced_retries = 8;
      void'(env.cores[n % 4].push(COP_READ, addr));
    end
    cycles(300);
    env.fabric.ready_mode = 0;
    wait_quiet(20000);

    for (int s = 0; s < 8; s++)
      fill_set(s % 4, 210 + s, 'h200);
    for (int s = 0; s < 8; s++)
      for (int w = 0; w < 8; w++)
        env.model.line(make_line(s % 4, 210 + s, 'h200 + w)).forced_retries = 8;
    env.fabric.ready_mode = 2;
    for (int s = 0; s < 8; s++)
      void'(env.cores[s % 4].push(COP_READ, make_line(s % 4, 210 + s, 'h20F)));
    cycles(100);
    env.fabric.ready_mode = 0;
    wait_quiet(20000);
    // every castout entry has let its line go
    for (int s = 0; s < 8; s++)
      for (int w = 0; w < 8; w++) begin
        line_rec entry;
        entry = env.model.line(make_line(s % 4, 210 + s, 'h200 + w));
        entry.forced_retries = 0;
        if (entry.castout_left >= 0)
          expect_presp(snoop_next(1, FOP_READ, entry.addr, foreign_id(w), 1, RESP_NULL), RESP_NULL, "priority READ of a line whose castout has left");
      end
    configure(env.model.agent, 2, 3);
  endtask

  // PRIORITY STREAMS
  // Seven agents each upgrade six shared lines of one bank with the priority
  // bit. An agent sends its next request a fixed gap after the combined
  // response of its last, and sends a retried one again after the same gap,
  // so the priority snoops come every (12 + gap) / 7 cycles. Non-priority
  // READs fill the cycles between, of absent lines or, with exclusive set,
  // of exclusive lines. Own misses of the bank are requested just before
  // the stream, and their fills arrive during it. Another agent may answer
  // retry to each agent's request number retried_line until this agent has
  // answered it from the tags, so that a change is dropped at its combined
  // response while others are queued. No change may be lost: every upgraded
  // line must miss
  // afterwards, and every downgraded exclusive line must ask the fabric for
  // a store.
  task automatic case_priority_stream(int bank, int set_base, int gap, bit exclusive, int own_misses, int retried_line);
    logic [37:0] lines [$];
    logic [37:0] owned [$];
    foreign_req  current [7];
    foreign_req  filler_sent [$];
    core_req     misses [$];
    core_req     reads [$];
    core_req     done;
    int          sent [7];
    bit          answered [7];  // request retried_line answered from the tags
    int          spacing;
    int          base;
    int          open;
    int          filled;
    int          retried;
    int          waited;

    // shared lines for the upgrades, exclusive lines for the fillers
    for (int n = 0; n < 42; n++) begin
      lines.push_back(make_line(bank, set_base + n, 'h2C0));
      env.model.line(lines[n]).ext = MESI_S;
      void'(env.cores[n % 4].push(COP_READ, lines[n]));
      if (exclusive) begin
        owned.push_back(make_line(bank, set_base + n, 'h2C1));
        void'(env.cores[(n + 1) % 4].push(COP_READ, owned[n]));
      end
    end
    wait_quiet(6000);
    foreach (lines[n])
      if (env.model.line(lines[n]).state != MESI_S)
        bench_error($sformatf("line %h not shared before the priority stream", lines[n]));

    // own misses whose fills arrive back to back during the stream
    if (own_misses > 0) begin
      env.fabric.fill_delay_min = 60;
      env.fabric.fill_delay_max = 60;
    end
    for (int n = 0; n < own_misses; n++)
      misses.push_back(core_start(n % 4, COP_READ, make_line(bank, set_base + 42 + n, 'h2C2)));
    waited = 0;
    foreach (misses[n])
      while (waited < 1000 && (env.model.line(misses[n].addr).own == null || env.model.line(misses[n].addr).own.cresp_edge < 0)) begin
        @(stepped);
        waited++;
      end

    // the stream
    spacing = (12 + gap) / 7;
    base = cycle + 4;
    for (int a = 0; a < 7; a++) begin
      sent[a] = 0;
      answered[a] = 0;
      current[a] = env.snoop_at(base + spacing * a, FOP_UPGRADE, lines[6 * a], foreign_id(a), 1, RESP_NULL);
    end
    open = 7;
    filled = 0;
    retried = 0;
    waited = 0;
    while (open > 0 && waited < 3000) begin
      int offset;
      @(stepped);
      waited++;
      for (int a = 0; a < 7; a++)
        if (current[a] != null && current[a].rec != null && current[a].rec.cresp_done) begin
          if (current[a].rec.cresp == RESP_RETRY) begin
            retried++;
            if (current[a].rec.presp != RESP_RETRY)
              answered[a] = 1;
            current[a] = env.reissue(current[a], cycle + gap, sent[a] == retried_line && !answered[a] ? int'(RESP_RETRY) : -1);
          end
          else if (++sent[a] < 6)
            current[a] = env.snoop_at(cycle + gap, FOP_UPGRADE, lines[6 * a + sent[a]], foreign_id(a), 1, sent[a] == retried_line ? RESP_RETRY : RESP_NULL);
          else begin
            current[a] = null;
            open--;
          end
        end
      offset = (cycle + 1 - base) % spacing;
      if (open > 0 && cycle + 1 > base && offset != 0) begin
        logic [37:0] addr;
        addr = exclusive && filled < owned.size() ? owned[filled] : make_line(bank, (set_base + filled) % 256, 'h2C8 + filled / 256);
        filler_sent.push_back(snoop_next(1, FOP_READ, addr, foreign_id(filled + 3), 0, RESP_NULL));
        filled++;
      end
    end
    if (open > 0)
      bench_error($sformatf("bank %0d: %0d agents still have a priority UPGRADE open after %0d cycles", bank, open, waited));
    wait_quiet(6000);
    env.fabric.fill_delay_min = 0;
    env.fabric.fill_delay_max = 0;
    $display("priority stream on bank %0d: %0d priority retries in %0d cycles", bank, retried, waited);

    // every change written, checked eight lines at a time to stay clear of
    // CST_RETRY
    foreach (lines[n]) begin
      reads.push_back(core_start(n % 4, COP_READ, lines[n]));
      if (reads.size() == 8 || n == lines.size() - 1) begin
        foreach (reads[r]) begin
          core_finish(reads[r], done);
          if (done.status != CST_FILL)
            bench_error($sformatf("bank %0d: READ of line %h after its priority UPGRADE answered %0d state %s, expected a miss", bank, done.addr, done.status, state_name(done.state)));
        end
        reads.delete();
      end
    end
    foreach (filler_sent[n])
      if (filler_sent[n].addr inside {owned} && filler_sent[n].rec.presp == RESP_SHARED && filler_sent[n].rec.cresp != RESP_RETRY) begin
        core_do(n % 4, COP_RFO, filler_sent[n].addr, done);
        if (done.status != CST_FILL)
          bench_error($sformatf("bank %0d: store to line %h after a READ snoop took it to S answered %0d, expected a miss", bank, done.addr, done.status));
      end
    wait_quiet(6000);
  endtask

  // Interventions of one bank wait behind the other banks' on the array
  // read path while the bank takes five non-priority and then six priority
  // modified answers. The first priority one, from agent 0, completes, and
  // the agent sends its next priority READ two cycles after that combined
  // response, before the intervention is read, so it may be retried until
  // then. A seventh agent, which holds nothing in the bank, sends its first
  // priority READ in the next cycle, and it must be answered modified. With
  // seventh_first, the seventh agent comes before agent 0's next READ.
  task automatic case_priority_slots(int bank, int set_base, bit seventh_first);
    logic [37:0] others [15];
    logic [37:0] own_lines [13];
    foreign_req  requests [$];
    foreign_req  first;
    foreign_req  next;
    foreign_req  seventh;
    int          base;
    int          attempts;
    for (int n = 0; n < 15; n++) begin
      others[n] = make_line((bank + 1 + n % 3) % 4, set_base + n / 3, 'h2D0);
      void'(env.cores[n % 4].push(COP_RFO, others[n]));
    end
    for (int n = 0; n < 13; n++) begin
      own_lines[n] = make_line(bank, set_base + n, 'h2D1);
      void'(env.cores[n % 4].push(COP_RFO, own_lines[n]));
    end
    wait_quiet(4000);

    base = cycle + 4;
    for (int n = 0; n < 15; n++)
      requests.push_back(env.snoop_at(base + n, FOP_READ, others[n], foreign_id(n % 6 + 1), 0, RESP_NULL));
    for (int n = 0; n < 5; n++)
      requests.push_back(env.snoop_at(base + 15 + n, FOP_READ, own_lines[1 + n], foreign_id(n + 1), 0, RESP_NULL));
    first = env.snoop_at(base + 20, FOP_READ, own_lines[0], foreign_id(0), 1, RESP_NULL);
    for (int n = 0; n < 5; n++)
      requests.push_back(env.snoop_at(base + 21 + n, FOP_READ, own_lines[6 + n], foreign_id(n + 1), 1, RESP_NULL));
    if (seventh_first)
      seventh = env.snoop_at(base + 26, FOP_READ, own_lines[11], foreign_id(6), 1, RESP_NULL);
    wait_snoop(first);
    if (first.rec == null) begin
      wait_quiet(4000);
      return;
    end
    if (first.rec.cresp == RESP_RETRY)
      bench_error("first priority READ of the slot case retried");
    next = env.snoop_at(first.rec.cresp_edge + 2, FOP_READ, own_lines[12], foreign_id(0), 1, RESP_NULL);
    if (!seventh_first)
      seventh = env.snoop_at(first.rec.cresp_edge + 3, FOP_READ, own_lines[11], foreign_id(6), 1, RESP_NULL);
    expect_presp(seventh, RESP_MODIFIED, "first priority READ of an agent that holds nothing in the bank");

    // agent 0 sends its READ again after every retry
    attempts = 1;
    wait_snoop(next);
    while (next.rec != null && next.rec.cresp == RESP_RETRY && attempts < 40) begin
      next = env.reissue(next, next.rec.cresp_edge + 2, -1);
      attempts++;
      wait_snoop(next);
    end
    if (next.rec != null && next.rec.cresp == RESP_RETRY)
      bench_error($sformatf("bank %0d: priority READ of line %h still retried after %0d attempts", bank, next.addr, attempts));
    foreach (requests[n])
      wait_snoop(requests[n]);
    wait_quiet(4000);
  endtask

  task automatic test_resources();
    configure(3, 2, 3);
    for (int b = 0; b < 4; b++)
      case_write_age(b, 10 + b);
    for (int b = 0; b < 4; b++)
      queue_turn[b] = 0;
    for (int g = 0; g < 19; g++)
      for (int b = 0; b < 4; b++)
        if (g < 6 || b == 0)
          case_queued_change(b, 60 + g);
    for (int d = 1; d <= 14; d++)
      case_victim_way(0, 100 + d, 5, 0, d);
    case_victim_way(0, 115, 6, 9, 8);
    case_victim_way(0, 116, 7, 0, 8);
    case_victim_way(1, 117, 0, 10, 8);
    case_victim_way(2, 118, 2, 4, 8);
    case_victim_way(3, 119, 4, 1, 8);
    for (int b = 0; b < 4; b++)
      case_miss_depth(b, 160);
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 8; w++)
        case_invalid_way(b, 230 + w, w);
    case_many_priority();
    case_priority_stream(3, 66, 2, 0, 0, -1);
    case_priority_stream(2, 66, 2, 1, 0, 2);
    case_priority_stream(3, 120, 16, 0, 16, -1);
    case_priority_slots(1, 140, 0);
    case_priority_slots(0, 120, 1);
    wait_quiet(4000);
    check_counters("after the resource cases");
  endtask
