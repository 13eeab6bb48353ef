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
    wait_quiet(4000);
    check_counters("after the resource cases");
  endtask
