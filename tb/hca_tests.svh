  // RANDOM TRAFFIC
  logic [37:0] pool [$];
  foreign_req  prio_open [8];
  int          prio_wait [8];

  function automatic int foreign_id(int n);
    int agent;
    agent = n % 7;
    if (agent >= env.model.agent)
      agent++;
    return agent;
  endfunction

  function automatic int other_agent();
    int agent;
    agent = int'(env.rnd() % 7);
    if (agent >= env.model.agent)
      agent++;
    return agent;
  endfunction

  function automatic logic [1:0] pick_op(line_rec entry);
    int roll;
    roll = int'(env.rnd() % 10);
    if (entry.own != null)
      return roll < 5 ? FOP_READ : FOP_RFO;
    case (entry.state)
      MESI_S: return roll < 4 ? FOP_READ : (roll < 7 ? FOP_RFO : FOP_UPGRADE);
      MESI_I: begin
        if (entry.ext == MESI_M && roll < 2)
          return FOP_CASTOUT;
        if (entry.ext == MESI_S && roll < 3)
          return FOP_UPGRADE;
        return roll < 6 ? FOP_READ : FOP_RFO;
      end
      default: return roll < 5 ? FOP_READ : FOP_RFO;
    endcase
  endfunction

  function automatic void make_pool(int sets, int base_set, int tags = 8);
    pool.delete();
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < sets; s++)
        for (int t = 0; t < tags; t++)
          pool.push_back(make_line(b, base_set + s, 'h40 + t));
  endfunction

  // A set with a miss in progress may lose any valid line as its victim, and
  // the victim shows only at the castout or the fill write. Lines still
  // valid in such a set get no new snoop or core request until then.
  int      replacing [int];
  core_req misses [$];

  function automatic int set_key(logic [37:0] addr);
    return int'(addr[9:0]);
  endfunction

  function automatic bit victim_risk(logic [37:0] addr);
    return replacing.exists(set_key(addr)) && replacing[set_key(addr)] > 0 && env.model.line(addr).state != MESI_I;
  endfunction

  function automatic void track_misses();
    for (int n = misses.size() - 1; n >= 0; n--)
      if (misses[n].done) begin
        core_req again;
        again = null;
        // a CST_RETRY comes back as a new record of the same core
        if (misses[n].status == CST_RETRY)
          again = env.cores[misses[n].core].find(misses[n].addr);
        if (again != null)
          misses[n] = again;
        else begin
          replacing[set_key(misses[n].addr)]--;
          misses.delete(n);
        end
      end
  endfunction

  task automatic follow_priority();
    for (int a = 0; a < 8; a++)
      if (prio_open[a] != null && prio_open[a].rec != null && prio_open[a].rec.cresp_done) begin
        // A retried requester comes back after a while, but not to a line
        // that may just have become a victim here.
        if (prio_open[a].rec.cresp != RESP_RETRY)
          prio_open[a] = null;
        else if (prio_wait[a] < 0)
          prio_wait[a] = cycle + 4 + int'(env.rnd() % 24);
        else if (cycle >= prio_wait[a] && !victim_risk(prio_open[a].addr)) begin
          prio_open[a] = env.reissue(prio_open[a], cycle + 1, -1);
          prio_wait[a] = -1;
        end
      end
  endtask

  task automatic random_traffic(int duration, int core_percent, int snoop_percent, int prio_percent, int retry_percent);
    for (int n = 0; n < duration; n++) begin
      if (!env.in_reset) begin
        for (int c = 0; c < 4; c++)
          if (env.cores[c].queue.size() == 0 && env.cores[c].outstanding < 4 && int'(env.rnd() % 100) < core_percent) begin
            logic [37:0] addr;
            line_rec entry;
            addr = pool[env.rnd() % pool.size()];
            entry = env.model.line(addr);
            if (entry.core_pending == 0 && entry.core_unresolved == 0 && cycle - entry.last_foreign > 20 && entry.castout_tid < 0 && !env.core_has(addr) && !env.snoop_queued(addr) && !victim_risk(addr)) begin
              core_req request;
              if (env.rnd() % 8 == 0)
                entry.forced_retries = 1 + int'(env.rnd() % 3);
              request = env.cores[c].push(env.rnd() % 3 == 0 ? COP_RFO : COP_READ, addr);
              if (entry.state == MESI_I) begin
                if (!replacing.exists(set_key(addr)))
                  replacing[set_key(addr)] = 0;
                replacing[set_key(addr)]++;
                misses.push_back(request);
              end
            end
          end
        if (int'(env.rnd() % 100) < snoop_percent && env.fabric.foreign_queue.size() < 2) begin
          logic [37:0] addr;
          line_rec entry;
          int agent;
          bit prio;
          addr = pool[env.rnd() % pool.size()];
          // lean towards lines with an own transaction
          if (env.rnd() % 2 == 0)
            foreach (env.model.txns[t])
              if (env.model.txns[t].op != FOP_CASTOUT && env.rnd() % 3 == 0) begin
                addr = env.model.txns[t].addr;
                break;
              end
          entry = env.model.line(addr);
          agent = other_agent();
          prio = int'(env.rnd() % 100) < prio_percent && prio_open[agent] == null;
          if (entry.core_unresolved == 0 && !env.core_has(addr) && !victim_risk(addr)) begin
            foreign_req request;
            logic [1:0] op;
            op = pick_op(entry);
            if (prio && op inside {FOP_CASTOUT, FOP_UPGRADE})
              op = FOP_RFO;
            request = snoop_next(1, op, addr, agent, prio, int'(env.rnd() % 100) < retry_percent ? int'(RESP_RETRY) : -1);
            if (prio)
              prio_open[agent] = request;
          end
        end
        follow_priority();
      end
      track_misses();
      @(stepped);
    end
    for (int n = 0; n < 4000; n++) begin
      bit open;
      open = 0;
      follow_priority();
      for (int a = 0; a < 8; a++)
        if (prio_open[a] != null)
          open = 1;
      if (!open)
        break;
      @(stepped);
    end
  endtask

  function automatic void clear_priority();
    for (int a = 0; a < 8; a++) begin
      prio_open[a] = null;
      prio_wait[a] = -1;
    end
  endfunction

  // RESET VALUES
  task automatic check_reset_values();
    reg_expect(12'h000, 32'h4843_4101, "ID");
    reg_expect(12'h004, 0, "AGENT after power-on");
    reg_expect(12'h008, 3, "CTRL after power-on");
    reg_expect(12'h00C, 4, "BACKOFF after power-on");
    reg_expect(12'h010, 0, "PARITY after power-on");
    reg_expect(12'h014, 1, "STATUS after power-on");
    for (int a = 12'h020; a <= 12'h03C; a += 4)
      reg_expect(a[11:0], 0, "counter after power-on");
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    int issued;
    int start;
    int window;
    logic [37:0] by_bank [4][$];
    logic [37:0] hit_lines [$];

    configure(3, 4, 3);

    // fill phase: core RFO misses into 32 sets, so castouts start once
    // every way holds a modified line
    env.fabric.own_delay_min = 2;
    env.fabric.own_delay_max = 2;
    issued = 0;
    start = cycle;
    window = 1500;
    while (cycle - start < 2600) begin
      for (int c = 0; c < 4; c++)
        while (env.cores[c].queue.size() < 2) begin
          void'(env.cores[c].push(COP_RFO, make_line(issued % 4, (issued / 4) % 8, 'h100 + issued / 32)));
          issued++;
        end
      if (cycle - start == 1000) begin
        env.clear_measure();
        env.measure_kind = 2;
        env.measure_start = cycle + 1;
        env.measure_stop = cycle + 1 + window;
      end
      @(stepped);
    end
    wait_quiet(4000);
    $display("fill phase: %0d lines requested, window %0d cycles", issued, window);
    $display("FIGURE lines_fab_in_per_kcycle %0d", env.m_fab_in * 1000 / window);
    $display("FIGURE lines_fab_out_per_kcycle %0d", env.m_fab_out * 1000 / window);
    $display("FIGURE lines_da_in_per_kcycle %0d", env.m_da_in * 1000 / window);
    $display("FIGURE lines_da_out_per_kcycle %0d", env.m_da_out * 1000 / window);
    check_counters("after fill phase");

    // hit phase: reads of resident lines, one absent-line snoop per cycle
    foreach (env.model.occupant[l]) begin
      line_rec entry;
      entry = env.model.line(env.model.occupant[l]);
      if (entry.resident && entry.state != MESI_I)
        by_bank[line_bank(entry.addr)].push_back(entry.addr);
    end
    for (int n = 0; n < 256; n++)
      for (int b = 0; b < 4; b++)
        if (n < by_bank[b].size())
          hit_lines.push_back(by_bank[b][n]);
    if (hit_lines.size() < 128) begin
      bench_error($sformatf("only %0d resident lines for the hit phase", hit_lines.size()));
      return;
    end
    begin
      int next [4];
      int per_core;
      per_core = hit_lines.size() / 16 * 4;
      for (int c = 0; c < 4; c++)
        next[c] = 0;
      start = cycle;
      window = 1000;
      env.clear_measure();
      env.measure_kind = 1;
      env.measure_start = start + 300;
      env.measure_stop = start + 300 + window;
      while (cycle - start < 1400) begin
        void'(snoop_next(1, FOP_READ, make_line(cycle % 4, int'(env.rnd() % 256), 'h300000 + cycle), other_agent(), 0, RESP_NULL));
        for (int c = 0; c < 4; c++)
          while (env.cores[c].queue.size() < 3) begin
            int index;
            index = (next[c] / 4) * 16 + c * 4 + (next[c] + c) % 4;
            void'(env.cores[c].push(COP_READ, hit_lines[index % hit_lines.size()]));
            next[c] = (next[c] + 1) % per_core;
          end
        @(stepped);
      end
    end
    wait_quiet(4000);
    $display("FIGURE snoops_per_kcycle %0d", env.m_snoops * 1000 / window);
    $display("FIGURE lookups_per_kcycle %0d", env.m_hits * 1000 / window);
    $display("hit phase: core requests waited for ready in %0d of %0d offered cycles", env.core_blocked, env.core_offered);
    $display("FIGURE snoop_latency_max %0d", env.latency_max);
    env.measure_kind = 0;
    check_counters("after hit phase");
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic test_reset_core();
    logic [37:0] modified_line;
    foreign_req request;
    core_req waiting;
    logic [31:0] data;

    configure(2, 2, 3);
    make_pool(4, 16);
    modified_line = make_line(1, 200, 'h77);
    preload(0, modified_line, MESI_M);
    random_traffic(400, 60, 40, 5, 10);

    // an intervention is owed when the reset comes
    request = snoop_next(1, FOP_RFO, modified_line, 4, 0, RESP_NULL);
    while (request.rec == null || !request.rec.observed)
      @(stepped);
    if (request.rec.presp != RESP_MODIFIED)
      bench_error("modified line not answered modified before the reset");
    cycles(1);
    clear_priority();
    rst_n_next = 0;
    cycles(2);
    waiting = env.cores[0].push(COP_READ, make_line(2, 17, 'h55));
    reg_expect(12'h014, 0, "STATUS during the core reset");
    cycles(10);
    rst_n_next = 1;
    reg_expect(12'h014, 2, "STATUS during the tag clear");
    reg_expect(12'h004, 2, "AGENT across a core reset");
    reg_expect(12'h00C, 2, "BACKOFF across a core reset");
    reg_expect(12'h020, 0, "CNT_SNOOP during the tag clear");
    while (env.in_reset)
      @(stepped);

    // first cycle after the reset
    request = snoop_next(1, FOP_READ, modified_line, 5, 1, RESP_NULL);
    while (waiting.accept_edge < 0 && cycle < env.online_edge + 4)
      @(stepped);
    if (waiting.accept_edge < 0 || waiting.accept_edge > env.online_edge + 2)
      bench_error($sformatf("waiting core request accepted at %0d, fab_online rose at %0d", waiting.accept_edge, env.online_edge));
    expect_presp(request, RESP_NULL, "first snoop after the core reset");
    while (!waiting.done)
      @(stepped);
    if (waiting.status != CST_FILL)
      bench_error("first core request after the reset did not miss");
    reg_expect(12'h014, 1, "STATUS after the tag clear");

    random_traffic(500, 60, 40, 5, 10);
    wait_quiet(20000);
    check_counters("after the core reset");
  endtask

  // Returns at the falling edge just after a clk_axi edge.
  task automatic after_axi_edge();
    do
      @(stepped);
    while (!master_rose);
  endtask

  // The configuration resets only at a clk_axi edge that samples both resets
  // low. Each order runs with the change of rst_n sampled at a clk_axi edge
  // (phase 0) and between two of them (phase 1).
  task automatic case_reset_pair();
    for (int phase = 0; phase < 2; phase++) begin
      // AXI reset from the first edge that samples rst_n high
      configure(5, 9, 1);
      rst_n_next = 0;
      cycles(20);
      after_axi_edge();
      cycles(phase);
      rst_n_next = 1;
      cycles(1);
      axi_aresetn = 0;
      for (int edges = 0; edges < 6; edges++)
        after_axi_edge();
      axi_aresetn = 1;
      while (env.in_reset)
        @(stepped);
      reg_expect(12'h004, 5, $sformatf("AGENT after an AXI reset just after a core reset (phase %0d)", phase));
      reg_expect(12'h008, 1, $sformatf("CTRL after an AXI reset just after a core reset (phase %0d)", phase));
      reg_expect(12'h00C, 9, $sformatf("BACKOFF after an AXI reset just after a core reset (phase %0d)", phase));

      // AXI reset whose last low clk_axi edge is the first one of a core reset
      configure(5, 9, 1);
      after_axi_edge();
      axi_aresetn = 0;
      cycles(4 - phase);
      rst_n_next = 0;
      cycles(2 + phase);
      if (!master_rose)
        bench_error("clk_axi edges not every second cycle in the configuration reset case");
      axi_aresetn = 1;
      cycles(20);
      rst_n_next = 1;
      while (env.in_reset)
        @(stepped);
      reg_expect(12'h004, 0, $sformatf("AGENT after both resets met at one clk_axi edge (phase %0d)", phase));
      reg_expect(12'h008, 3, $sformatf("CTRL after both resets met at one clk_axi edge (phase %0d)", phase));
      reg_expect(12'h00C, 4, $sformatf("BACKOFF after both resets met at one clk_axi edge (phase %0d)", phase));
    end
    configure(5, 3, 3);
  endtask

  // AXI RESET IN MID-TRAFFIC
  task automatic test_reset_axi();
    logic [31:0] data;
    logic [31:0] agent_read;
    logic [1:0]  resp;
    logic [1:0]  write_resp;
    bit          aborted;
    bit          write_aborted;
    bit          traffic_done;

    configure(5, 3, 3);
    make_pool(4, 32);
    traffic_done = 0;
    fork
      begin
        random_traffic(1500, 60, 40, 5, 10);
        traffic_done = 1;
      end
    join_none

    cycles(200);
    // a write whose data never comes is cut by the reset
    axi.hold_data = 1;
    fork
      axi.write(12'h00C, 32'h9, 4'hF, write_resp, write_aborted);
    join_none
    cycles(12);
    @(negedge clk);
    while (!master_rose)
      @(negedge clk);
    axi_aresetn = 0;
    cycles(16);
    axi.hold_data = 0;
    @(negedge clk);
    while (!master_rose)
      @(negedge clk);
    axi_aresetn = 1;

    // first clk_axi cycle after the reset: a read and a write together
    axi.start_now = 1;
    fork
      axi.read(12'h004, agent_read, resp, aborted);
      begin
        logic [1:0] second_resp;
        bit second_aborted;
        axi.write(12'h008, 32'h3, 4'hF, second_resp, second_aborted);
        if (second_aborted || second_resp != 2'b00)
          bench_error("write in the first cycle after the AXI reset failed");
      end
    join
    axi.start_now = 0;
    if (!write_aborted)
      bench_error("write in progress was not ended by the AXI reset");
    if (aborted || resp != 2'b00 || agent_read != 5)
      bench_error($sformatf("read in the first cycle after the AXI reset gave %h (%b)", agent_read, resp));
    reg_expect(12'h00C, 3, "BACKOFF across the AXI reset");
    reg_expect(12'h008, 3, "CTRL across the AXI reset");
    while (!traffic_done)
      @(stepped);
    wait_quiet(20000);
    check_counters("after the AXI reset");

    case_reset_pair();
  endtask

  // RANDOM COLLISIONS AND RETRIES
  task automatic test_collide();
    configure(seed % 8, 2, 3);
    // the second seed has more lines than ways, so victims and castouts
    // meet the random snoops
    make_pool(3, 8 * seed, seed % 2 == 0 ? 12 : 8);
    env.fabric.ready_mode = 1;
    env.fabric.own_delay_min = 2;
    env.fabric.own_delay_max = 7;
    env.fabric.fill_delay_max = 12;
    env.fabric.fill_gap_percent = 30;
    random_traffic(5000, 50, 60, 8, 15);
    wait_quiet(20000);
    check_counters("after random traffic");
  endtask

  // A retried castout is reissued while another agent's priority request,
  // which the castout itself retries, holds the line.
  task automatic case_castout_not_held();
    logic [37:0] addr;
    foreign_req  prio_request;
    core_req     miss;
    for (int w = 0; w < 8; w++)
      void'(env.cores[w % 4].push(COP_RFO, make_line(2, 12, 'h180 + w)));
    wait_quiet(4000);
    for (int w = 0; w < 8; w++)
      env.model.line(make_line(2, 12, 'h180 + w)).forced_retries = 2;
    prio_request = env.snoop_after(AT_CASTOUT_REQUEST, '1, 3, FOP_RFO, '1, 4, 1, RESP_NULL);
    core_do(0, COP_READ, make_line(2, 12, 'h18F), miss);
    while (prio_request.rec == null || !prio_request.rec.cresp_done)
      @(stepped);
    if (prio_request.rec.presp != RESP_RETRY)
      bench_error("priority RFO of a line with a castout in flight not retried");
    while (prio_request.rec.cresp == RESP_RETRY) begin
      prio_request = env.reissue(prio_request, cycle + 20, -1);
      wait_snoop(prio_request);
    end
    for (int w = 0; w < 8; w++)
      env.model.line(make_line(2, 12, 'h180 + w)).forced_retries = 0;
    wait_quiet(4000);
  endtask

  // Entries of a requester that has gone offline time out 4,097 to 4,608
  // cycles after its last priority snoop, for snoops and own requests alike.
  task automatic case_offline_requester();
    logic [37:0] shared_line;
    logic [37:0] absent_line;
    foreign_req  request;
    foreign_req  absent_request;
    foreign_req  probes [$];
    core_req     miss_pushed;
    core_req     miss;
    int          last;
    int          issued;
    shared_line = make_line(3, 14, 'h190);
    absent_line = make_line(0, 14, 'h191);
    preload(1, shared_line, MESI_S);
    request = snoop_next(1, FOP_RFO, shared_line, 3, 1, RESP_RETRY);
    absent_request = snoop_next(2, FOP_READ, absent_line, 5, 1, RESP_RETRY);
    wait_snoop(absent_request);
    last = request.rec.stamp;
    miss_pushed = core_start(2, COP_READ, absent_line);
    probes.push_back(snoop_next(2000, FOP_READ, shared_line, 4, 0, RESP_NULL));
    probes.push_back(snoop_next(last + 4096 - 8 - cycle, FOP_READ, shared_line, 6, 0, RESP_NULL));
    probes.push_back(snoop_next(last + 4608 + 12 - cycle, FOP_READ, shared_line, 7, 0, RESP_NULL));
    while (env.model.line(absent_line).own == null)
      @(stepped);
    issued = cycle - absent_request.rec.stamp;
    if (issued < 4096 - 8 || issued > 4608 + 40)
      bench_error($sformatf("READ held by a timed-out entry issued %0d cycles after the last priority snoop", issued));
    core_finish(miss_pushed, miss);
    expect_presp(probes[0], RESP_RETRY, "READ 2,000 cycles after the last priority snoop");
    expect_presp(probes[1], RESP_RETRY, "READ 4,088 cycles after the last priority snoop");
    expect_presp(probes[2], RESP_SHARED, "READ after the priority entry timed out");
  endtask

  // PRIORITY AFTER EIGHT RETRIES
  task automatic test_priority();
    logic [37:0] first;
    logic [37:0] second;
    logic [37:0] blocked;
    foreign_req  prio_request;
    foreign_req  request;
    foreign_req  second_request;
    int          sum_delay;
    int          sum_window;

    configure(1, 0, 3);
    first = make_line(0, 3, 'h10);
    env.model.line(first).forced_retries = 8;
    expect_core(0, COP_READ, first, CST_FILL, MESI_E);
    wait_quiet(5000);
    check_counters("after eight retries");
    if (env.model.cnt_prio != 1 || env.model.cnt_req_retry != 8)
      bench_error("priority request not seen after eight retries");

    // two requests past eight retries take turns with the priority bit
    first = make_line(1, 4, 'h11);
    second = make_line(2, 4, 'h12);
    env.model.line(first).forced_retries = 10;
    env.model.line(second).forced_retries = 9;
    fork
      expect_core(1, COP_RFO, first, CST_FILL, MESI_M);
      expect_core(2, COP_READ, second, CST_FILL, MESI_E);
    join
    wait_quiet(8000);

    // the window follows BACKOFF
    configure(1, 4, 3);
    env.backoff_delay.delete();
    env.backoff_window.delete();
    first = make_line(3, 5, 'h13);
    env.model.line(first).forced_retries = 8;
    expect_core(3, COP_READ, first, CST_FILL, MESI_E);
    wait_quiet(8000);
    sum_delay = 0;
    sum_window = 0;
    foreach (env.backoff_delay[n]) begin
      sum_delay += env.backoff_delay[n];
      sum_window += env.backoff_window[n];
    end
    $display("backoff: %0d retries, %0d cycles waited of %0d in the windows", env.backoff_delay.size(), sum_delay, sum_window);
    if (sum_delay * 16 < sum_window)
      bench_error("backoff delays do not spread over their windows");
    if (sum_delay * 5 > sum_window * 4)
      bench_error("backoff delays crowd the top of their windows");

    // another agent's retried priority request blocks non-priority ones
    // A priority READ of a shared line changes no state, so it sets no write
    // hold and the block's last cycle shows at the port.
    configure(1, 2, 3);
    blocked = make_line(1, 9, 'h20);
    preload(0, blocked, MESI_S);
    prio_request = snoop_next(1, FOP_READ, blocked, 3, 1, RESP_RETRY);
    expect_presp(prio_request, RESP_SHARED, "priority READ of a shared line");
    request = snoop_next(1, FOP_READ, blocked, 4, 0, RESP_NULL);
    expect_presp(request, RESP_RETRY, "READ behind a retried priority request");
    request = snoop_next(1, FOP_RFO, blocked, 5, 0, RESP_NULL);
    expect_presp(request, RESP_RETRY, "RFO behind a retried priority request");
    request = snoop_next(1, FOP_UPGRADE, blocked, 6, 0, RESP_NULL);
    expect_presp(request, RESP_RETRY, "UPGRADE behind a retried priority request");
    request = snoop_next(1, FOP_CASTOUT, blocked, 7, 0, RESP_NULL);
    expect_presp(request, RESP_NULL, "CASTOUT behind a retried priority request");
    request = snoop_next(1, FOP_READ, blocked, 2, 1, RESP_RETRY);
    expect_presp(request, RESP_SHARED, "another priority READ");
    wait_snoop(request);
    request = env.reissue(request, cycle + 1, RESP_NULL);
    expect_presp(request, RESP_SHARED, "another priority READ reissued");
    // the block lifts with the first non-retry combined response
    prio_request = env.reissue(prio_request, cycle + 1, RESP_NULL);
    request = snoop_next(11, FOP_READ, blocked, 4, 0, RESP_NULL);
    second_request = snoop_next(12, FOP_READ, blocked, 5, 0, RESP_NULL);
    expect_presp(prio_request, RESP_SHARED, "priority READ reissued");
    expect_presp(request, RESP_RETRY, "READ whose decision comes before the priority combined response");
    expect_presp(second_request, RESP_SHARED, "READ whose decision meets the priority combined response");
    request = snoop_next(1, FOP_READ, blocked, 4, 0, RESP_NULL);
    expect_presp(request, RESP_SHARED, "READ after the priority request completed");
    wait_quiet(5000);
    check_counters("after the priority cases");

    case_castout_not_held();
    case_offline_requester();
    wait_quiet(5000);
    check_counters("after the priority-block timeout");
  endtask

  // SNOOP STREAM TO ONE BANK
  task automatic test_stride();
    int total;
    foreign_req open [$];
    logic [37:0] lines [$];
    int agent_busy [8];
    int stream_retries;

    configure(6, 3, 3);
    for (int s = 0; s < 256; s++)
      lines.push_back(make_line(0, s, 'h500));
    for (int s = 0; s < 256; s++)
      env.model.line(lines[s]).ext = MESI_S;
    for (int s = 0; s < 256; s++)
      void'(env.cores[s % 4].push(COP_READ, lines[s]));
    wait_quiet(8000);
    for (int a = 0; a < 8; a++)
      agent_busy[a] = 0;

    // remote RFOs at a 256-byte stride, one every cycle, all in bank 0
    foreach (lines[n]) begin
      int agent;
      bit prio;
      agent = other_agent();
      prio = n % 8 == 0 && cycle + 1 + n > agent_busy[agent];
      if (prio)
        agent_busy[agent] = cycle + 1 + n + 14;
      open.push_back(snoop_next(1 + n, FOP_RFO, lines[n], agent, prio, RESP_NULL));
    end
    total = 0;
    stream_retries = 0;
    while (open.size() > 0 && total < 20000) begin
      foreign_req request;
      request = open[0];
      if (request.rec != null && request.rec.cresp_done) begin
        void'(open.pop_front());
        if (request.rec.presp == RESP_RETRY)
          stream_retries++;
        if (request.rec.cresp == RESP_RETRY)
          open.push_back(env.reissue(request, cycle + 1 + open.size() / 8, -1));
      end
      else
        @(stepped);
      total++;
    end
    wait_quiet(5000);
    $display("stride: %0d snoops retried by the agent in the stream", stream_retries);

    // no invalidation may be lost
    foreach (lines[n])
      if (env.model.line(lines[n]).state != MESI_I)
        bench_error($sformatf("line %h still %s after its RFO completed", lines[n], state_name(env.model.line(lines[n]).state)));
    for (int n = 0; n < 256; n += 16) begin
      foreign_req request;
      request = snoop_next(1, FOP_READ, lines[n], 1 + n / 16 % 5, 1, RESP_NULL);
      expect_presp(request, RESP_NULL, "invalidated line");
      expect_core(n / 16 % 4, COP_READ, lines[n + 1], CST_FILL, MESI_S);
    end
    wait_quiet(5000);
    check_counters("after the stride stream");
  endtask

  `include "hca_tests_directed.svh"
  `include "hca_tests_resources.svh"

  // COUNTING POINTS
  // Counters are cleared only when the agent is quiet.
  task automatic clear_all_counters();
    for (int a = 12'h020; a <= 12'h03C; a += 4)
      reg_write(a[11:0], 32'h0);
    env.model.clear_counters();
  endtask

  // CNT_REQ and CNT_PRIO count at the edge that fab_req is accepted.
  task automatic case_request_counts();
    logic [37:0] line;
    core_req     pushed;
    core_req     request;

    clear_all_counters();
    env.fabric.ready_mode = 2;
    for (int n = 0; n < 8; n++)
      void'(core_start(n % 4, COP_READ, make_line(n % 4, 60 + n / 4, 'h600)));
    cycles(80);
    reg_expect(12'h034, 0, "CNT_REQ with fab_req_ready held low");
    env.fabric.ready_mode = 0;
    wait_quiet(5000);
    check_counters("after requests held by fab_req_ready");

    // the first priority issue waits for fab_req_ready
    line = make_line(2, 62, 'h601);
    env.model.line(line).forced_retries = 8;
    pushed = core_start(1, COP_READ, line);
    while (env.model.cnt_req_retry < 8)
      @(stepped);
    env.fabric.ready_mode = 2;
    while (!(freq_valid && freq_prio))
      @(stepped);
    cycles(40);
    reg_expect(12'h03C, 0, "CNT_PRIO with the priority request held by fab_req_ready");
    reg_expect(12'h034, env.model.cnt_req, "CNT_REQ with the priority request held by fab_req_ready");
    env.fabric.ready_mode = 0;
    core_finish(pushed, request);
    wait_quiet(5000);
    check_counters("after a priority request held by fab_req_ready");
  endtask

  // CNT_LOOKUP counts at the core port, while a snoop in every cycle on
  // bank 0 holds that bank's lookups off, and CTRL[1] at acceptance decides.
  task automatic case_lookup_counts();
    logic [37:0] lines [4];

    for (int c = 0; c < 4; c++)
      lines[c] = make_line(0, 64 + c, 'h610);
    for (int c = 0; c < 4; c++)
      preload(c, lines[c], MESI_E);
    wait_quiet(2000);
    for (int enabled = 1; enabled >= 0; enabled--) begin
      core_req reads [4];
      clear_all_counters();
      if (!enabled)
        configure(2, 2, 1);
      for (int n = 0; n < 300; n++)
        void'(snoop_next(1 + n, FOP_READ, make_line(0, 96 + n % 128, 'h620 + n / 128), foreign_id(n), 0, RESP_NULL));
      cycles(20);
      for (int c = 0; c < 4; c++)
        reads[c] = core_start(c, COP_READ, lines[c]);
      for (int c = 0; c < 4; c++)
        while (reads[c].accept_edge < 0)
          @(stepped);
      cycles(40);
      if (enabled)
        reg_expect(12'h028, 4, "CNT_LOOKUP 40 cycles after four lookups accepted behind a snoop stream");
      else
        configure(2, 2, 3);
      for (int c = 0; c < 4; c++)
        while (!reads[c].done)
          @(stepped);
      wait_quiet(2000);
      for (int c = 0; c < 4; c++)
        if (reads[c].status != CST_HIT)
          bench_error($sformatf("core %0d READ of line %h behind the snoop stream not answered CST_HIT", c, lines[c]));
      if (enabled)
        check_counters("after lookups held off by a snoop stream");
      else
        reg_expect(12'h028, 0, "CNT_LOOKUP of lookups accepted while counting was off");
    end
    clear_all_counters();
  endtask

  // CNT_HIT counts at the core response port. Counting stops at the edge of
  // the CTRL write, which bvalid shows, while every core streams hits.
  task automatic case_hit_counts();
    logic [37:0] lines [16];
    longint      seen [int];
    int          write_edge;
    int          start;
    logic [31:0] count;

    for (int n = 0; n < 16; n++) begin
      lines[n] = make_line(n % 4, 80 + n / 4, 'h630);
      void'(core_start(n % 4, COP_READ, lines[n]));
    end
    wait_quiet(2000);
    clear_all_counters();
    write_edge = -1;
    start = cycle;
    fork
      begin
        cycles(60);
        reg_write(12'h008, 32'h1);
      end
      while (cycle - start < 160) begin
        longint hits;
        for (int c = 0; c < 4; c++)
          while (env.cores[c].queue.size() < 3)
            void'(env.cores[c].push(COP_READ, lines[env.rnd() % 16]));
        hits = 0;
        for (int c = 0; c < 4; c++)
          hits += env.cores[c].hits;
        seen[cycle] = hits;
        if (bvalid && write_edge < 0)
          write_edge = cycle - 1;
        @(stepped);
      end
    join
    wait_quiet(2000);
    reg_read(12'h02C, count);
    if (write_edge < 0 || !seen.exists(write_edge + 1))
      bench_error("CTRL write of the hit case not seen");
    else begin
      $display("hit counts: CNT_HIT %0d, CST_HIT responses up to edges %0d to %0d: %0d %0d %0d", count, write_edge - 1, write_edge + 1, seen[write_edge - 1] - seen[start], seen[write_edge] - seen[start], seen[write_edge + 1] - seen[start]);
      if (count < seen[write_edge - 1] - seen[start] || count > seen[write_edge + 1] - seen[start])
        bench_error($sformatf("CNT_HIT reads %0d, %0d CST_HIT responses up to the CTRL write at %0d", count, seen[write_edge] - seen[start], write_edge));
    end
    configure(2, 2, 3);
    clear_all_counters();
  endtask

  // REGISTERS, PARITY STATUS AND CLOCK PHASE
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;

    // read-write fields and strobes
    reg_write(12'h004, 32'hFFFF_FFFF);
    reg_expect(12'h004, 7, "AGENT unused bits");
    reg_write(12'h004, 32'h0000_0002, 4'h2);
    reg_expect(12'h004, 7, "AGENT byte 0 without its strobe");
    reg_write(12'h004, 32'h0000_0002, 4'h1);
    reg_expect(12'h004, 2, "AGENT byte 0 with its strobe");
    reg_write(12'h00C, 32'hFFFF_FFF9);
    reg_expect(12'h00C, 9, "BACKOFF");
    reg_write(12'h008, 32'hFFFF_FFFE);
    reg_expect(12'h008, 2, "CTRL parity enable cleared");
    reg_write(12'h008, 32'h0000_0001);
    reg_expect(12'h008, 1, "CTRL counters disabled");
    reg_write(12'h000, 32'h0);
    reg_expect(12'h000, 32'h4843_4101, "ID after a write");
    reg_write(12'h010, 32'hFFFF_FFFF);
    reg_expect(12'h010, 0, "PARITY after write-one-to-clear");
    reg_write(12'h014, 32'hFFFF_FFFF);
    reg_expect(12'h014, 1, "STATUS after a write");
    reg_expect(12'h00B, 1, "CTRL byte address ignored");

    // unmapped
    reg_write(12'h040, 32'h1, 4'hF, 2'b10);
    axi.read(12'hFFC, data, resp, aborted);
    if (resp != 2'b10 || data != 0)
      bench_error("unmapped read not answered SLVERR with 0");
    axi.read(12'h018, data, resp, aborted);
    if (resp != 2'b10)
      bench_error("hole at 0x018 not answered SLVERR");

    // counters stop while disabled and clear on a write
    configure(2, 2, 1);
    make_pool(2, 40);
    random_traffic(300, 50, 40, 0, 10);
    wait_quiet(5000);
    for (int a = 12'h020; a <= 12'h03C; a += 4)
      reg_expect(a[11:0], 0, "counter while disabled");
    // More lines than ways, so castouts and victims meet the snoops, and
    // priority requests, so that the retries on fab_presp come from every
    // unit that gives them. CNT_SNOOP_RETRY must match them exactly.
    configure(2, 2, 3);
    make_pool(2, 44, 12);
    random_traffic(1500, 50, 50, 10, 15);
    wait_quiet(5000);
    $display("registers: %0d retry partial responses, %0d to foreign snoops, %0d on castout or priority-block lines", env.model.cnt_retry_all, env.model.cnt_retry_foreign, env.model.cnt_retry_table);
    if (env.model.cnt_retry_foreign < 20 || env.model.cnt_retry_table < 5)
      bench_error("traffic gave too few retries of each kind to judge CNT_SNOOP_RETRY");
    check_counters("counters enabled");
    for (int a = 12'h020; a <= 12'h03C; a += 4)
      reg_write(a[11:0], 32'h0);
    env.model.clear_counters();
    reg_expect(12'h020, 0, "CNT_SNOOP after a clear");

    // counting points of CNT_REQ, CNT_PRIO, CNT_LOOKUP and CNT_HIT
    case_request_counts();
    case_lookup_counts();
    case_hit_counts();

    // reads and writes at the same time, on every strobe pattern
    for (int mode = 0; mode < 3; mode++) begin
      strobe_mode = mode;
      fork
        for (int n = 0; n < 24; n++) begin
          logic [31:0] value;
          logic [1:0]  read_resp;
          bit          read_aborted;
          axi.read(n % 3 == 0 ? 12'h004 : 12'h00C, value, read_resp, read_aborted);
          if (read_aborted || read_resp != 2'b00 || (n % 3 == 0 && value != 2))
            bench_error($sformatf("read %0d beside writes gave %h (%b)", n, value, read_resp));
        end
        for (int n = 0; n < 24; n++) begin
          logic [1:0] write_resp;
          bit         write_aborted;
          axi.write(12'h00C, 2 + n % 2, 4'hF, write_resp, write_aborted);
          if (write_aborted || write_resp != 2'b00)
            bench_error($sformatf("write %0d beside reads answered %b", n, write_resp));
        end
      join
    end
    strobe_mode = 0;
    reg_write(12'h00C, 2);

    // irregular divider strobe with traffic and register reads together
    strobe_mode = 1 + seed % 2;
    env.model.backoff_base = 3;
    fork
      random_traffic(1200, 50, 40, 5, 10);
      begin
        for (int n = 0; n < 40; n++) begin
          logic [31:0] count;
          reg_expect(12'h004, 2, "AGENT with an irregular strobe");
          reg_read(12'h020 + 12'(4 * (n % 8)), count);
          reg_write(12'h00C, 2 + n % 2);
          reg_expect(12'h00C, 2 + n % 2, "BACKOFF with an irregular strobe");
        end
        reg_write(12'h00C, 2);
        env.model.backoff_base = 2;
      end
    join
    wait_quiet(10000);
    strobe_mode = 0;
    cycles(10);
    check_counters("after the irregular strobe");
  endtask

  task automatic run_test(string name);
    clear_priority();
    power_on();
    check_reset_values();
    case (name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "collide": test_collide();
      "priority": test_priority();
      "stride": test_stride();
      "directed": test_directed();
      "replacement": test_replacement();
      "resources": test_resources();
      "registers": test_registers();
      default: bench_error({"unknown test ", name});
    endcase
  endtask
