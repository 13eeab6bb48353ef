  // DIRECTED CASES

  // Two cores miss on one line: one fabric request, one fill, one hit.
  task automatic case_two_cores();
    logic [37:0] addr;
    core_req first;
    core_req second;
    longint misses;
    addr = make_line(0, 60, 'h61);
    env.model.line(addr).relaxed = 1;
    misses = env.model.cnt_miss;
    fork
      core_do(0, COP_READ, addr, first);
      core_do(1, COP_READ, addr, second);
    join
    if (env.model.cnt_miss != misses + 1)
      bench_error("two cores missing on one line gave more than one fabric request");
    if (!((first.status == CST_FILL && second.status == CST_HIT) || (first.status == CST_HIT && second.status == CST_FILL)))
      bench_error($sformatf("two cores on one line answered %0d and %0d", first.status, second.status));
    wait_quiet(2000);
    env.model.line(addr).relaxed = 0;
  endtask

  // DR-1: the order is taken at the own snoop, not at the handshake.
  task automatic case_order_point();
    logic [37:0] addr;
    foreign_req request;
    core_req miss;
    core_req miss_pushed;
    addr = make_line(1, 61, 'h62);
    env.fabric.hold_own = 1;
    miss_pushed = core_start(2, COP_READ, addr);
    while (env.model.line(addr).own == null)
      @(stepped);
    request = snoop_next(1, FOP_READ, addr, 4, 1, RESP_NULL);
    cycles(3);
    env.fabric.hold_own = 0;
    expect_presp(request, RESP_NULL, "priority READ between own handshake and own snoop");
    core_finish(miss_pushed, miss);
    wait_quiet(3000);
  endtask

  // DR-2: entries waiting to issue or backing off retry nobody.
  task automatic case_backoff_no_retry();
    logic [37:0] addr;
    foreign_req request;
    core_req miss;
    core_req miss_pushed;
    configure(env.model.agent, 6, 3);
    addr = make_line(2, 62, 'h63);
    env.model.line(addr).forced_retries = 1;
    miss_pushed = core_start(3, COP_READ, addr);
    while (!(env.model.line(addr).own != null && env.model.line(addr).own.phase == TX_BACKOFF))
      @(stepped);
    request = snoop_next(2, FOP_RFO, addr, 5, 1, RESP_NULL);
    expect_presp(request, RESP_NULL, "priority RFO during own backoff");
    core_finish(miss_pushed, miss);
    wait_quiet(3000);

    addr = make_line(3, 62, 'h64);
    env.fabric.ready_mode = 2;
    miss_pushed = core_start(0, COP_READ, addr);
    cycles(30);
    request = snoop_next(1, FOP_READ, addr, 6, 1, RESP_NULL);
    expect_presp(request, RESP_NULL, "priority READ while own request waits for the fabric");
    env.fabric.ready_mode = 0;
    core_finish(miss_pushed, miss);
    wait_quiet(3000);
    configure(env.model.agent, 2, 3);
  endtask

  // Same-cycle combined response: a retry at c frees the line for a snoop
  // sampled at c-1, not for one sampled at c-2.
  task automatic case_same_cycle();
    logic [37:0] addr;
    foreign_req early;
    foreign_req late;
    core_req miss;
    core_req miss_pushed;
    addr = make_line(0, 63, 'h65);
    env.model.line(addr).forced_retries = 1;
    early = env.snoop_after(AT_OWN_SNOOP, addr, 10, FOP_READ, addr, 2, 1, RESP_NULL);
    late = env.snoop_after(AT_OWN_SNOOP, addr, 11, FOP_READ, addr, 3, 1, RESP_NULL);
    core_do(1, COP_READ, addr, miss);
    expect_presp(early, RESP_RETRY, "priority snoop decided before the own retry");
    expect_presp(late, RESP_NULL, "priority snoop decided with the own retry");
    wait_quiet(3000);
  endtask

  // A miss entry does not retry a priority castout.
  task automatic case_priority_castout();
    logic [37:0] addr;
    foreign_req request;
    core_req miss;
    core_req miss_pushed;
    addr = make_line(1, 63, 'h66);
    env.model.line(addr).ext = MESI_M;
    request = env.snoop_after(AT_OWN_SNOOP, addr, 2, FOP_CASTOUT, addr, 4, 1, RESP_NULL);
    core_do(2, COP_READ, addr, miss);
    expect_presp(request, RESP_NULL, "priority castout against an own miss in flight");
    wait_quiet(3000);
  endtask

  // DR-3: row writes close together keep every way.
  task automatic case_row_writes(int set, int delta);
    logic [37:0] ways [6];
    logic [37:0] addr;
    foreign_req checks [$];
    core_req miss;
    core_req miss_pushed;
    core_req store;
    core_req store_pushed;
    for (int w = 0; w < 6; w++) begin
      ways[w] = make_line(1, set, 'h70 + w);
      preload(w % 4, ways[w], MESI_E);
    end
    addr = make_line(1, set, 'h7F);
    env.fabric.fill_delay_max = 0;
    void'(env.snoop_after(AT_OWN_SNOOP, addr, delta, FOP_RFO, ways[0], 2, 0, RESP_NULL));
    void'(env.snoop_after(AT_OWN_SNOOP, addr, delta + 1, FOP_RFO, ways[1], 3, 0, RESP_NULL));
    fork
      core_do(0, COP_READ, addr, miss);
      begin
        while (env.model.line(addr).own == null)
          @(stepped);
        cycles(delta);
        core_do(1, COP_RFO, ways[2], store);
      end
    join
    wait_quiet(3000);
    for (int w = 0; w < 6; w++)
      checks.push_back(snoop_next(1 + w, FOP_READ, ways[w], foreign_id(w), 1, RESP_NULL));
    checks.push_back(snoop_next(7, FOP_READ, addr, foreign_id(6), 1, RESP_NULL));
    foreach (checks[n])
      wait_snoop(checks[n]);
    wait_quiet(3000);
  endtask

  // DR-4 and review case 2: a store and a snoop on one line, both orders.
  task automatic case_store_and_snoop(int set, int delta, logic [1:0] snoop_op);
    logic [37:0] addr;
    line_rec entry;
    foreign_req request;
    core_req store;
    core_req store_pushed;
    addr = make_line(2, set, 'h80);
    preload(0, addr, MESI_E);
    entry = env.model.line(addr);
    entry.watch = 1;
    entry.alt_state = MESI_M;
    if (delta < 0) begin
      store_pushed = core_start(1, COP_RFO, addr);
      cycles(-delta);
      request = snoop_next(1, snoop_op, addr, 5, 0, RESP_NULL);
    end
    else begin
      request = snoop_next(1, snoop_op, addr, 5, 0, RESP_NULL);
      cycles(delta);
      store_pushed = core_start(1, COP_RFO, addr);
    end
    wait_snoop(request);
    core_finish(store_pushed, store);
    if (request.rec.presp == RESP_SHARED && request.rec.cresp != RESP_RETRY && store.status == CST_HIT)
      bench_error($sformatf("line %h: snoop answered shared from E and the store was granted M from E", addr));
    if (request.rec.presp == RESP_MODIFIED && store.status != CST_HIT)
      bench_error($sformatf("line %h: snoop answered modified but the store missed", addr));
    if (store.status != CST_HIT && store.status != CST_FILL)
      bench_error($sformatf("line %h: store answered %0d", addr, store.status));
    wait_quiet(3000);
    entry.watch = 0;
  endtask

  // Fill a set with modified lines, so the next miss needs a castout.
  task automatic fill_set(int bank, int set, int tag_base);
    for (int w = 0; w < 8; w++)
      void'(env.cores[w % 4].push(COP_RFO, make_line(bank, set, tag_base + w)));
    wait_quiet(4000);
  endtask

  // DR-5 and review case 1: the victim is retried until its data has left,
  // then answered null; its fill waits for the castout read.
  task automatic case_victim(int bank, int set, int castout_retries, int fill_delay);
    logic [37:0] addr;
    logic [37:0] victim;
    foreign_req during [$];
    foreign_req after [$];
    core_req miss;
    core_req miss_pushed;
    core_req victim_read;
    core_req victim_read_pushed;
    fill_set(bank, set, 'h90);
    for (int w = 0; w < 8; w++)
      env.model.line(make_line(bank, set, 'h90 + w)).forced_retries = castout_retries;
    addr = make_line(bank, set, 'h9F);
    env.fabric.fill_delay_min = fill_delay;
    env.fabric.fill_delay_max = fill_delay;
    for (int n = 0; n < 6; n++)
      during.push_back(env.snoop_after(AT_CASTOUT_REQUEST, '1, 3 + 4 * n, FOP_READ, '1, foreign_id(n), 0, RESP_NULL));
    after.push_back(env.snoop_after(AT_CASTOUT_LEFT, '1, 6, FOP_READ, '1, foreign_id(5), 1, RESP_NULL));
    after.push_back(env.snoop_after(AT_CASTOUT_LEFT, '1, 9, FOP_RFO, '1, foreign_id(6), 1, RESP_NULL));
    miss_pushed = core_start(0, COP_READ, addr);
    while (during[0].addr == '1)
      @(stepped);
    victim = during[0].addr;
    cycles(4);
    victim_read_pushed = core_start(1, COP_READ, victim);
    foreach (during[n])
      wait_snoop(during[n]);
    foreach (after[n])
      expect_presp(after[n], RESP_NULL, "victim after its castout data left");
    core_finish(miss_pushed, miss);
    core_finish(victim_read_pushed, victim_read);
    if (victim_read.status != CST_FILL)
      bench_error("read of the victim did not miss after the install");
    for (int w = 0; w < 8; w++)
      env.model.line(make_line(bank, set, 'h90 + w)).forced_retries = 0;
    env.fabric.fill_delay_min = 0;
    env.fabric.fill_delay_max = 0;
    wait_quiet(4000);
  endtask

  // A miss takes the way that a remote RFO invalidated, not a valid one.
  task automatic case_invalid_first(int bank, int set);
    logic [37:0] addr;
    line_rec     gone;
    int          gone_way;
    foreign_req  request;
    core_req     miss;
    for (int w = 0; w < 8; w++)
      void'(env.cores[w % 4].push(COP_READ, make_line(bank, set, 'hD0 + w)));
    wait_quiet(4000);
    gone = env.model.line(make_line(bank, set, 'hD3));
    request = snoop_next(1, FOP_RFO, gone.addr, foreign_id(bank), 0, RESP_NULL);
    expect_presp(request, RESP_SHARED, "remote RFO of an exclusive line");
    gone_way = gone.way;
    cycles(40);
    addr = make_line(bank, set, 'hDF);
    core_do(bank, COP_READ, addr, miss);
    if (env.model.line(addr).way != gone_way)
      bench_error($sformatf("miss in bank %0d set %0d took way %0d, not the invalid way %0d", bank, set, env.model.line(addr).way, gone_way));
    wait_quiet(4000);
  endtask

  // Review case 3: an own upgrade that lost its copy before its own snoop,
  // to a remote RFO that completes or is retried. The lost upgrade is not in
  // flight, so a priority READ just after its own snoop is answered from
  // the tags.
  task automatic case_lost_upgrade(int set, int remote_cresp);
    logic [37:0] addr;
    foreign_req request;
    foreign_req check;
    core_req store;
    core_req store_pushed;
    addr = make_line(3, set, 'hA0);
    preload(0, addr, MESI_S);
    env.fabric.hold_own = 1;
    store_pushed = core_start(0, COP_RFO, addr);
    while (env.model.line(addr).own == null)
      @(stepped);
    request = snoop_next(1, FOP_RFO, addr, 6, 0, remote_cresp);
    expect_presp(request, RESP_SHARED, "remote RFO of the shared line");
    check = env.snoop_after(AT_OWN_SNOOP, addr, 2, FOP_READ, addr, 2, 1, RESP_NULL);
    cycles(2);
    env.fabric.hold_own = 0;
    core_finish(store_pushed, store);
    wait_snoop(check);
    if (check.rec.presp == RESP_RETRY)
      bench_error("priority READ retried by an upgrade that lost its copy");
    if (store.status != CST_FILL || store.state != MESI_M)
      bench_error("upgrade that lost its line did not end in M");
    wait_quiet(3000);
  endtask

  // Thirty-two upgrades wait for their own snoops, so every read tag is in
  // use, while remote RFOs take their lines. Every reissue must be an RFO.
  task automatic case_lost_upgrade_tags(int base_set);
    logic [37:0] lines [32];
    core_req loads [32];
    core_req stores [32];
    core_req request;
    foreign_req remote [32];
    int waited;
    for (int n = 0; n < 32; n++) begin
      lines[n] = make_line(n % 4, base_set + n / 4, 'hA8);
      env.model.line(lines[n]).ext = MESI_S;
      loads[n] = core_start(n % 4, COP_READ, lines[n]);
    end
    foreach (loads[n]) begin
      core_finish(loads[n], request);
      if (request.status != CST_FILL || request.state != MESI_S)
        bench_error($sformatf("read of shared line %h got status %0d state %s", lines[n], request.status, state_name(request.state)));
    end
    wait_quiet(4000);

    env.fabric.hold_own = 1;
    foreach (lines[n])
      stores[n] = core_start(n % 4, COP_RFO, lines[n]);
    waited = 0;
    foreach (lines[n])
      while (env.model.line(lines[n]).own == null && waited < 2000) begin
        @(stepped);
        waited++;
      end
    if (waited >= 2000)
      bench_error("thirty-two upgrades did not all reach the fabric");

    foreach (lines[n])
      remote[n] = snoop_next(1 + n, FOP_RFO, lines[n], foreign_id(n), 0, RESP_NULL);
    foreach (remote[n])
      expect_presp(remote[n], RESP_SHARED, "remote RFO of a line with an upgrade waiting");
    env.fabric.hold_own = 0;
    foreach (stores[n]) begin
      core_finish(stores[n], request);
      if (request.status != CST_FILL || request.state != MESI_M)
        bench_error($sformatf("upgrade of line %h that lost its copy ended with status %0d state %s", lines[n], request.status, state_name(request.state)));
    end
    wait_quiet(4000);
  endtask

  // Review case 4: modified answers need intervention slots, and a fill
  // waits for the intervention read of its way.
  task automatic case_intervention_slots();
    logic [37:0] lines [16];
    foreign_req requests [$];
    foreign_req prio_request;
    logic [37:0] addr;
    core_req miss;
    core_req miss_pushed;
    for (int n = 0; n < 16; n++) begin
      lines[n] = make_line(0, 80 + n, 'hB0);
      void'(env.cores[n % 4].push(COP_RFO, lines[n]));
    end
    wait_quiet(4000);
    for (int n = 0; n < 16; n++) begin
      bit prio;
      prio = n >= 9;
      requests.push_back(snoop_next(1 + n, FOP_READ, lines[n], foreign_id(prio ? n - 9 : n % 5), prio, RESP_NULL));
    end
    foreach (requests[n])
      wait_snoop(requests[n]);
    wait_quiet(4000);

    // fill against an unread intervention: sixteen interventions queue on
    // the array read path ahead of the one for C3, whose way the next miss
    // in set 90 takes
    fill_set(1, 90, 'hC0);
    for (int n = 0; n < 16; n++)
      void'(env.cores[n % 4].push(COP_RFO, make_line(n % 4, 100 + n / 4, 'hC8)));
    wait_quiet(4000);
    requests.delete();
    for (int n = 0; n < 16; n++)
      requests.push_back(snoop_next(1 + n, FOP_RFO, make_line(n % 4, 100 + n / 4, 'hC8), foreign_id(n), 0, RESP_NULL));
    prio_request = snoop_next(17, FOP_RFO, make_line(1, 90, 'hC3), foreign_id(3), 1, RESP_NULL);
    env.fabric.fill_delay_max = 0;
    wait_snoop(prio_request);
    addr = make_line(1, 90, 'hCF);
    core_do(2, COP_READ, addr, miss);
    foreach (requests[n])
      wait_snoop(requests[n]);
    wait_quiet(4000);
  endtask

  // Misses to fresh lines hold the lowest read tags, so the miss that casts
  // out its victim takes a tag other than its castout's. A read of the
  // victim sent just after the miss's combined response waits for the
  // castout data to leave and then misses. Keep this case ahead of the
  // thirty-two upgrades, which need every read tag free again.
  task automatic case_victim_behind_castout(int bank, int set, int busy);
    logic [37:0] addr;
    logic [37:0] victim;
    logic [37:0] others [$];
    core_req     held [$];
    core_req     miss;
    core_req     miss_pushed;
    core_req     victim_read;
    core_req     request;
    own_txn      txn;
    fill_set(bank, set, 'h40);
    for (int n = 0; n < busy; n++) begin
      others.push_back(make_line(n % 4, set + 1, 'h48 + n));
      env.model.line(others[n]).forced_retries = 2;
      held.push_back(core_start(n % 4, COP_READ, others[n]));
    end
    foreach (others[n])
      while (env.model.line(others[n]).own == null)
        @(stepped);

    // miss with a modified victim
    addr = make_line(bank, set, 'h4F);
    miss_pushed = core_start(0, COP_RFO, addr);
    victim = '1;
    while (victim == '1) begin
      @(stepped);
      for (int w = 0; w < 8; w++)
        if (env.model.line(make_line(bank, set, 'h40 + w)).castout_tid >= 0)
          victim = make_line(bank, set, 'h40 + w);
    end
    txn = env.model.line(addr).own;
    while (txn != null && txn.cresp_edge < 0)
      @(stepped);
    cycles(2);
    core_do(1, COP_READ, victim, victim_read);
    core_finish(miss_pushed, miss);
    if (victim_read.status != CST_FILL)
      bench_error($sformatf("read of victim %h answered %0d, not a miss", victim, victim_read.status));
    foreach (held[n])
      core_finish(held[n], request);
    wait_quiet(4000);
  endtask

  // Twenty-four misses with modified victims wait while the fabric holds
  // fab_req_ready low, so twenty-four castout tags are in use at once. Once
  // ready rises, the castouts clear close together and queue for their array
  // reads. Three rounds take the castout read queue past every position.
  task automatic case_castout_burst(int set, int tag_base, int rounds);
    core_req misses [24];
    core_req request;
    for (int b = 0; b < 4; b++)
      fill_set(b, set, tag_base);
    for (int r = 0; r < rounds; r++) begin
      env.fabric.ready_mode = 2;
      for (int n = 0; n < 24; n++)
        misses[n] = core_start(n % 4, COP_RFO, make_line(n % 4, set, tag_base + 8 + 6 * r + n / 4));
      cycles(150);
      env.fabric.ready_mode = 0;
      foreach (misses[n]) begin
        core_finish(misses[n], request);
        if (request.status != CST_FILL || request.state != MESI_M)
          bench_error($sformatf("RFO of line %h in a castout burst ended with status %0d state %s", request.addr, request.status, state_name(request.state)));
      end
      wait_quiet(4000);
    end
  endtask

  task automatic test_directed();
    configure(1, 2, 3);
    case_two_cores();
    case_order_point();
    case_backoff_no_retry();
    case_same_cycle();
    case_priority_castout();
    for (int d = 0; d < 16; d += 3)
      case_row_writes(10 + d, d);
    for (int d = -3; d <= 9; d++)
      case_store_and_snoop(20 + d + 3, d, d % 2 == 0 ? FOP_READ : FOP_RFO);
    case_victim(0, 42, 0, 60);
    case_victim(1, 43, 2, 60);
    case_victim(2, 40, 0, 0);
    case_victim(3, 41, 3, 0);
    for (int b = 0; b < 4; b++)
      case_invalid_first(b, 50 + b);
    case_lost_upgrade(70, RESP_NULL);
    case_lost_upgrade(71, RESP_RETRY);
    case_victim_behind_castout(2, 150, 4);
    case_lost_upgrade_tags(110);
    case_castout_burst(160, 'h20, 3);
    case_intervention_slots();
    wait_quiet(4000);
    check_counters("after the directed cases");
  endtask

  // REPLACEMENT CASES

  // Three cores miss on one set at once, so each fill must take its own
  // never-written way.
  task automatic case_set_burst(int set, int tag_base);
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 3; n++)
        void'(env.cores[(b + n) % 4].push(COP_READ, make_line(b, set, tag_base + n)));
    wait_quiet(4000);
  endtask

  // The invalidated way is taken even when its line was the last one hit.
  task automatic case_invalid_after_hits(int bank, int set, int gone_count);
    logic [37:0] addr;
    int          gone_ways [$];
    int          taken;
    foreign_req  request;
    core_req     hit;
    core_req     miss;
    for (int w = 0; w < 8; w++)
      void'(env.cores[w % 4].push(COP_READ, make_line(bank, set, 'hE0 + w)));
    wait_quiet(4000);
    for (int w = 7; w >= 0; w--)
      core_do(w % 4, COP_READ, make_line(bank, set, 'hE0 + w), hit);
    for (int n = 0; n < gone_count; n++) begin
      line_rec gone;
      gone = env.model.line(make_line(bank, set, 'hE0 + 2 * n));
      core_do(n % 4, COP_READ, gone.addr, hit);
      request = snoop_next(1, FOP_RFO, gone.addr, foreign_id(n), 0, RESP_NULL);
      expect_presp(request, RESP_SHARED, "remote RFO of an exclusive line");
      gone_ways.push_back(gone.way);
    end
    cycles(40);
    for (int n = 0; n < gone_count; n++) begin
      addr = make_line(bank, set, 'hEF - n);
      core_do(bank, COP_READ, addr, miss);
      taken = env.model.line(addr).way;
      if (!(taken inside {gone_ways}))
        bench_error($sformatf("miss in bank %0d set %0d took way %0d, not an invalidated way", bank, set, taken));
    end
    wait_quiet(4000);
  endtask

  // A read of the modified victim, sent at a sweep of offsets from the
  // miss's combined response, waits for the install and then misses.
  task automatic case_victim_race(int bank, int set, int castout_retries, int delta);
    logic [37:0] addr;
    logic [37:0] victim;
    core_req     miss;
    core_req     miss_pushed;
    core_req     victim_read;
    own_txn      txn;
    fill_set(bank, set, 'h40);
    for (int w = 0; w < 8; w++)
      env.model.line(make_line(bank, set, 'h40 + w)).forced_retries = castout_retries;
    addr = make_line(bank, set, 'h4F);
    env.fabric.fill_delay_min = 0;
    env.fabric.fill_delay_max = 0;
    miss_pushed = core_start(0, COP_RFO, addr);
    victim = '1;
    while (victim == '1) begin
      @(stepped);
      for (int w = 0; w < 8; w++)
        if (env.model.line(make_line(bank, set, 'h40 + w)).castout_tid >= 0)
          victim = make_line(bank, set, 'h40 + w);
    end
    txn = env.model.line(addr).own;
    while (txn != null && txn.cresp_edge < 0)
      @(stepped);
    cycles(delta);
    core_do(1 + delta % 3, COP_READ, victim, victim_read);
    core_finish(miss_pushed, miss);
    if (victim_read.status != CST_FILL)
      bench_error($sformatf("read of victim %h at offset %0d answered %0d, not a miss", victim, delta, victim_read.status));
    for (int w = 0; w < 8; w++)
      env.model.line(make_line(bank, set, 'h40 + w)).forced_retries = 0;
    wait_quiet(4000);
  endtask


  // Two misses on every set of one bank, each pair at once.
  task automatic case_bank_sweep(int bank, int tag_base);
    for (int set = 0; set < 256; set++) begin
      void'(env.cores[0].push(COP_READ, make_line(bank, set, tag_base)));
      void'(env.cores[1].push(COP_READ, make_line(bank, set, tag_base + 1)));
    end
    wait_quiet(8000);
  endtask

  // Misses alone in a set cleared at reset: the first eight take ways 0 to 7,
  // and later ones the lowest way without a replacement mark.
  task automatic case_victim_order(int bank, int set, int tag_base);
    bit      marked [8];
    int      expected;
    int      taken;
    core_req miss;
    for (int w = 0; w < 8; w++)
      marked[w] = 0;
    for (int n = 0; n < 20; n++) begin
      logic [37:0] addr;
      int group;
      expected = 0;
      for (int w = 7; w >= 0; w--)
        if (n < 8 ? w == n : !marked[w])
          expected = w;
      addr = make_line(bank, set, tag_base + n);
      core_do(n % 4, COP_READ, addr, miss);
      taken = env.model.line(addr).way;
      if (taken != expected) begin
        bench_error($sformatf("miss %0d in bank %0d set %0d took way %0d, expected way %0d", n, bank, set, taken, expected));
        if (taken < 0)
          break;
      end

      // install mark, alone once its group of four would be full
      group = taken / 4 * 4;
      marked[taken] = 1;
      if (marked[group] && marked[group + 1] && marked[group + 2] && marked[group + 3]) begin
        for (int w = group; w < group + 4; w++)
          marked[w] = 0;
        marked[taken] = 1;
      end
    end
    wait_quiet(4000);
  endtask

  // Ways invalidated in two sets, so the later miss of the first set cannot
  // lean on the most recent invalidation.
  task automatic case_invalid_two_sets(int bank, int first_set, int second_set);
    int          sets [2];
    int          gone_ways [2];
    int          taken;
    foreign_req  request;
    core_req     hit;
    core_req     miss;
    sets[0] = first_set;
    sets[1] = second_set;
    for (int n = 0; n < 2; n++)
      for (int w = 0; w < 8; w++)
        void'(env.cores[w % 4].push(COP_READ, make_line(bank, sets[n], 'hF0 + w)));
    wait_quiet(4000);
    for (int n = 0; n < 2; n++) begin
      line_rec gone;
      gone = env.model.line(make_line(bank, sets[n], 'hF5 - 3 * n));
      core_do(n, COP_READ, gone.addr, hit);
      request = snoop_next(1, FOP_RFO, gone.addr, foreign_id(n), 0, RESP_NULL);
      expect_presp(request, RESP_SHARED, "remote RFO of an exclusive line");
      gone_ways[n] = gone.way;
    end
    cycles(40);
    for (int n = 0; n < 2; n++) begin
      core_do(2, COP_READ, make_line(bank, sets[n], 'hFF), miss);
      taken = env.model.line(make_line(bank, sets[n], 'hFF)).way;
      if (taken != gone_ways[n])
        bench_error($sformatf("miss in bank %0d set %0d took way %0d, not the invalid way %0d", bank, sets[n], taken, gone_ways[n]));
    end
    wait_quiet(4000);
  endtask

  // Snoops of half the lines of a modified set in the cycles after a miss
  // is accepted, four at most to stay within the intervention slots. The
  // victim must be retried before its castout is requested, since a
  // modified answer would hand out a line that is being cast out.
  task automatic case_victim_window(int bank, int set, int rotation);
    core_req miss;
    core_req miss_pushed;
    fill_set(bank, set, 'h50);
    miss_pushed = core_start(0, COP_RFO, make_line(bank, set, 'h5F));
    while (miss_pushed.accept_edge < 0)
      @(stepped);
    for (int n = 0; n < 4; n++)
      void'(snoop_next(4 + 3 * n, FOP_READ, make_line(bank, set, 'h50 + (rotation + 2 * n) % 8), foreign_id(n), 0, RESP_NULL));
    core_finish(miss_pushed, miss);
    wait_quiet(4000);
  endtask


  // Every intervention slot of one bank taken at once: the array read path
  // is first loaded with interventions of the other banks, then the bank
  // gets five non-priority and seven priority modified answers in a row.
  task automatic case_intervention_full(int bank);
    foreign_req requests [$];
    for (int n = 0; n < 27; n++)
      void'(env.cores[n % 4].push(COP_RFO, make_line(n < 12 ? bank : (bank + 1 + (n - 12) % 3) % 4, 60 + n, 'hB8 + bank)));
    wait_quiet(4000);
    for (int n = 12; n < 27; n++)
      requests.push_back(snoop_next(n - 11, FOP_RFO, make_line((bank + 1 + (n - 12) % 3) % 4, 60 + n, 'hB8 + bank), foreign_id(n % 5), 0, RESP_NULL));
    for (int n = 0; n < 12; n++)
      requests.push_back(snoop_next(16 + n, FOP_READ, make_line(bank, 60 + n, 'hB8 + bank), foreign_id(n < 5 ? n : n - 5), n >= 5, RESP_NULL));
    foreach (requests[n])
      wait_snoop(requests[n]);
    wait_quiet(4000);
  endtask

  task automatic test_replacement();
    configure(1, 2, 3);
    case_victim_order(3, 90, 'h60);
    case_bank_sweep(1, 'h10);
    case_bank_sweep(2, 'h10);
    case_set_burst(0, 'h20);
    case_set_burst(255, 'h20);
    for (int b = 0; b < 4; b++) begin
      case_invalid_after_hits(b, 120 + b, 1);
      case_invalid_after_hits(b, 124 + b, 2);
    end
    for (int b = 0; b < 4; b++)
      case_invalid_two_sets(b, 110 + b, 114 + b);
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 8; r++)
        case_victim_window(b, 180 + 8 * b + r, r);
    case_intervention_full(0);
    case_intervention_full(3);
    case_victim(0, 130, 3, 0);
    case_victim(1, 131, 0, 60);
    case_victim(2, 132, 3, 60);
    case_victim(3, 133, 0, 0);
    for (int b = 0; b < 2; b++)
      for (int d = 0; d < 18; d += 2) begin
        case_victim_race(b, 140 + 20 * b + d, 0, d);
        case_victim_race(b, 141 + 20 * b + d, 3, d + 1);
      end

    // a core reset between bursts on one set, with a snoop of one of its
    // lines in every cycle of the first 200 of the tag clear
    case_set_burst(77, 'h30);
    clear_priority();
    env.clear_snoop_line = make_line(0, 77, 'h30);
    env.clear_snoop_agent = foreign_id(3);
    rst_n_next = 0;
    cycles(12);
    rst_n_next = 1;
    while (env.in_reset)
      @(stepped);
    env.clear_snoop_line = '1;
    case_victim_order(0, 77, 'h60);
    case_bank_sweep(1, 'h18);
    case_set_burst(77, 'h38);
    case_set_burst(0, 'h38);
    wait_quiet(4000);
    check_counters("after the replacement cases");
  endtask
