typedef class own_txn;

// LINE AS SEEN FROM OUTSIDE
class line_rec;
  logic [37:0]  addr;
  logic [1:0]   state;
  logic [1:0]   ext;
  logic [255:0] mem [2];
  bit           resident;
  int           way;
  own_txn       own;
  int           castout_tid;
  int           castout_left;
  int           castout_request;
  int           reads_owed;
  int           core_pending;
  int           core_unresolved;
  int           last_foreign;
  int           last_invalidation;
  int           core_accept;
  int           invalid_since;
  int           foreign_until;
  logic [8:0]   foreign_tid;
  bit           watch;
  logic [1:0]   alt_state;
  bit           relaxed;
  logic [1:0]   core_op;
  bit           castout_read_early;
  int           forced_retries;
  logic [255:0] read_data [2];
  bit           read_valid;

  function new(logic [37:0] line_addr);
    addr = line_addr;
    state = MESI_I;
    ext = MESI_I;
    mem[0] = line_data(line_addr, 0, 0);
    mem[1] = line_data(line_addr, 0, 1);
    resident = 0;
    way = -1;
    own = null;
    castout_tid = -1;
    castout_left = -1;
    castout_request = -1;
    reads_owed = 0;
    core_pending = 0;
    core_unresolved = 0;
    last_foreign = -1000;
    last_invalidation = -1000;
    core_accept = -1000;
    invalid_since = -1000;
    foreign_until = -1000;
    foreign_tid = '1;
    watch = 0;
    alt_state = MESI_I;
    relaxed = 0;
    core_op = COP_READ;
    castout_read_early = 0;
    forced_retries = 0;
    read_data[0] = 0;
    read_data[1] = 0;
    read_valid = 0;
  endfunction
endclass

// OWN FABRIC TRANSACTION
class own_txn;
  int           tid;
  logic [1:0]   op;
  logic [37:0]  addr;
  tx_phase_e    phase;
  int           retries;
  bit           prio;
  int           retry_edge;
  int           valid_edge;
  int           snoop_edge;
  int           cresp_edge;
  int           issues;
  logic [1:0]   install_state;
  bit           installed_early;
  int           fill_beats;
  logic [255:0] fill_data [2];
  int           forced_retries;
  int           fill_delay;
  bit           upgrade_lost;
  int           copy_lost;
  bit           answer_known;
  int           hold_until;
  int           retry_window;

  function new(int transaction_id, logic [1:0] request_op, logic [37:0] line_addr);
    tid = transaction_id;
    op = request_op;
    addr = line_addr;
    phase = TX_ISSUED;
    retries = 0;
    prio = 0;
    retry_edge = -1;
    valid_edge = -1;
    snoop_edge = -1;
    cresp_edge = -1;
    issues = 0;
    install_state = MESI_I;
    installed_early = 0;
    fill_beats = 0;
    fill_data[0] = 0;
    fill_data[1] = 0;
    forced_retries = 0;
    fill_delay = 1;
    upgrade_lost = 0;
    copy_lost = 0;
    answer_known = 0;
    hold_until = -1000;
    retry_window = 0;
  endfunction
endclass

// SNOOP ON THE FABRIC
class snoop_rec;
  int          stamp;
  logic [1:0]  op;
  logic [37:0] addr;
  logic [8:0]  tid;
  bit          prio;
  bit          own;
  logic [1:0]  other;
  bit          checked;
  bit [3:0]    allowed;
  logic [1:0]  answer;
  logic [1:0]  new_state;
  logic [1:0]  old_state;
  bit          changed;
  bit          from_install;
  bit          observed;
  logic [1:0]  presp;
  bit          cresp_done;
  logic [1:0]  cresp;
  int          cresp_edge;
  bit          retry_known;
  bit          castout_check;
  bit          alt_valid;
  logic [1:0]  alt_answer;
  logic [1:0]  alt_new_state;
  bit          iv_slot;
  own_txn      upgrade;
  string       reason;

  function new();
    stamp = 0;
    op = FOP_READ;
    addr = 0;
    tid = 0;
    prio = 0;
    own = 0;
    other = RESP_NULL;
    checked = 0;
    allowed = 0;
    answer = RESP_NULL;
    new_state = MESI_I;
    old_state = MESI_I;
    changed = 0;
    from_install = 0;
    observed = 0;
    presp = RESP_NULL;
    cresp_done = 0;
    cresp = RESP_NULL;
    cresp_edge = -1;
    retry_known = 0;
    castout_check = 0;
    alt_valid = 0;
    alt_answer = RESP_NULL;
    alt_new_state = MESI_I;
    iv_slot = 0;
    upgrade = null;
    reason = "";
  endfunction
endclass

// INTERVENTION OWED
class iv_rec;
  logic [8:0]  tid;
  logic [37:0] addr;
  bit          slot;
  bit          read_done;
  int          beats_left;

  function new(logic [8:0] requester, logic [37:0] line_addr);
    tid = requester;
    addr = line_addr;
    slot = 0;
    read_done = 0;
    beats_left = 2;
  endfunction
endclass

// REFERENCE MODEL
class hca_ref_model;
  line_rec     lines [logic [37:0]];
  own_txn      txns [int];
  iv_rec       ivs [logic [8:0]];
  logic [37:0] occupant [int];
  int          iv_slots [4];
  int          agent;
  int          backoff_base;
  bit          counters_on;
  int          prio_release;

  // priority-block table, one entry per agent
  bit          block_valid [8];
  bit          block_unsure [8];
  logic [37:0] block_addr [8];
  logic [8:0]  block_tid [8];
  int          block_set [8];
  int          prio_seen [8];

  // last priority snoop of each agent that each bank answered other than retry
  snoop_rec    prio_last [8][4];

  // expected event counters
  longint      cnt_snoop;
  longint      cnt_lookup;
  longint      cnt_hit;
  longint      cnt_miss;
  longint      cnt_req;
  longint      cnt_req_retry;
  longint      cnt_prio;
  longint      cnt_retry_all;
  longint      cnt_retry_foreign;
  longint      cnt_retry_table;

  function new();
    agent = 0;
    backoff_base = 4;
    counters_on = 1;
    prio_release = -1000;
    for (int b = 0; b < 4; b++)
      iv_slots[b] = 0;
    clear_blocks();
    clear_counters();
  endfunction

  function void clear_blocks();
    for (int a = 0; a < 8; a++) begin
      block_valid[a] = 0;
      block_unsure[a] = 0;
      block_addr[a] = 0;
      block_tid[a] = 0;
      block_set[a] = -1000;
      prio_seen[a] = -100000;
      for (int b = 0; b < 4; b++)
        prio_last[a][b] = null;
    end
  endfunction

  function void clear_counters();
    cnt_snoop = 0;
    cnt_lookup = 0;
    cnt_hit = 0;
    cnt_miss = 0;
    cnt_req = 0;
    cnt_req_retry = 0;
    cnt_prio = 0;
    cnt_retry_all = 0;
    cnt_retry_foreign = 0;
    cnt_retry_table = 0;
  endfunction

  // Core reset: the agent forgets every line, the outside keeps its copies.
  function void core_reset();
    foreach (lines[a]) begin
      lines[a].state = MESI_I;
      lines[a].resident = 0;
      lines[a].way = -1;
      lines[a].own = null;
      lines[a].castout_tid = -1;
      lines[a].castout_left = -1;
      lines[a].reads_owed = 0;
      lines[a].core_pending = 0;
      lines[a].core_unresolved = 0;
      lines[a].foreign_until = -1000;
      lines[a].read_valid = 0;
      lines[a].castout_read_early = 0;
    end
    txns.delete();
    ivs.delete();
    occupant.delete();
    for (int b = 0; b < 4; b++)
      iv_slots[b] = 0;
    clear_blocks();
    clear_counters();
  endfunction

  function line_rec line(logic [37:0] addr);
    if (!lines.exists(addr))
      lines[addr] = new(addr);
    return lines[addr];
  endfunction

  function int location(int bank, int set, int way);
    return bank * 2048 + set * 8 + way;
  endfunction

  function int window(int retries);
    int exponent;
    exponent = backoff_base + retries;
    if (exponent > 10)
      exponent = 10;
    return 1 << exponent;
  endfunction

  // PRIORITY-BLOCK STATE
  // 2: the entry surely holds the line at edge k, 1: it may (just set, or
  // in its timeout window), 0: it does not. Another agent's entry clears
  // 4,097 to 4,608 cycles after that agent's last priority snoop, and the
  // margin covers the agent's pipeline on both sides.
  function int block_state(int a, logic [37:0] addr, int k);
    int age;
    if (!block_valid[a] || block_addr[a] != addr)
      return 0;
    if (k < block_set[a] + 4)
      return 1;
    if (a == agent)
      return 2;
    age = k - prio_seen[a];
    if (age > 4608 + 8)
      return 0;
    if (age > 4097 - 8 || block_unsure[a])
      return 1;
    return 2;
  endfunction

  function int line_held(logic [37:0] addr, int except_agent, int k);
    int held;
    held = 0;
    for (int a = 0; a < 8; a++)
      if (a != except_agent && block_state(a, addr, k) > held)
        held = block_state(a, addr, k);
    return held;
  endfunction

  // entries past their timeout are gone
  function void expire_blocks(int k);
    for (int a = 0; a < 8; a++)
      if (block_valid[a] && a != agent && k - prio_seen[a] > 4608 + 8)
        block_valid[a] = 0;
  endfunction

  function bit own_prio_busy(int except_tid);
    foreach (txns[t])
      if (t != except_tid && txns[t].prio && txns[t].phase inside {TX_ISSUED, TX_INFLIGHT, TX_BACKOFF})
        return 1;
    return 0;
  endfunction

  // PRIORITY HOLDS
  // A priority snoop may be retried while its bank holds a write or an
  // intervention hold for its agent, set by the agent's last priority snoop
  // there that changed the state or was answered modified. The holds clear
  // when the bank's queue or slots have drained, which the ports do not show,
  // so such a retry is accepted without a time bound. The priority runs
  // check that every request completes.
  function bit prio_held(snoop_rec sn);
    snoop_rec last;
    last = prio_last[int'(sn.tid[8:6])][line_bank(sn.addr)];
    if (last == null)
      return 0;
    return last.changed;
  endfunction

  function void prio_answered(snoop_rec sn);
    if (sn.prio && !sn.own && sn.presp != RESP_RETRY)
      prio_last[int'(sn.tid[8:6])][line_bank(sn.addr)] = sn;
  endfunction

  // EXPECTED PARTIAL RESPONSE
  // Called once every combined response sampled at the snoop's stamp + 1 has
  // been applied, which is the view the retry decision has.
  function void expect_snoop(snoop_rec sn);
    line_rec    entry;
    own_txn     own;
    bit         must_retry;
    bit         may_retry;
    logic [1:0] state;
    int         requester;

    entry = line(sn.addr);
    sn.checked = 1;
    if (sn.own) begin
      own = txns.exists(int'(sn.tid[5:0])) ? txns[int'(sn.tid[5:0])] : null;
      sn.allowed = 4'b0001;
      sn.answer = RESP_NULL;
      sn.reason = "own snoop";
      if (own != null && own.op == FOP_UPGRADE && (entry.state == MESI_I || own.copy_lost == 2)) begin
        sn.allowed = 4'b1000;
        sn.reason = "own upgrade lost its copy";
      end
      else if (own != null && own.op == FOP_UPGRADE && own.copy_lost == 1) begin
        sn.allowed = 4'b1001;
        sn.reason = "own upgrade may have lost its copy";
      end
      if (own != null) begin
        own.answer_known = sn.allowed != 4'b1001;
        own.upgrade_lost = sn.allowed == 4'b1000;
        own.copy_lost = 0;
      end
      return;
    end

    requester = int'(sn.tid[8:6]);
    must_retry = 0;
    may_retry = !sn.prio;
    state = entry.state;
    sn.reason = "tags";
    if (entry.own != null) begin
      own = entry.own;
      if (!(sn.op == FOP_CASTOUT && sn.prio)) begin
        // A lost upgrade answered retry at its own snoop is not in flight.
        if (own.phase == TX_INFLIGHT && own.snoop_edge < sn.stamp && own.upgrade_lost) begin
          sn.reason = "own upgrade lost, not in flight";
        end
        else if (own.phase == TX_INFLIGHT && own.snoop_edge < sn.stamp && !own.answer_known) begin
          may_retry = 1;
          sn.reason = "own upgrade in flight unless lost";
        end
        else if (own.phase inside {TX_INFLIGHT, TX_DATA} && own.snoop_edge < sn.stamp) begin
          must_retry = 1;
          sn.reason = "own miss in flight";
          sn.retry_known = 1;
        end
        else if (own.phase == TX_INSTALL) begin
          may_retry = 1;
          state = own.install_state;
          sn.from_install = 1;
          sn.reason = "own miss installing";
        end
      end
    end
    if (entry.castout_tid >= 0) begin
      sn.castout_check = 1;
      if (entry.castout_left < 0 || sn.stamp <= entry.castout_left - 4) begin
        must_retry = 1;
        sn.reason = "castout in flight";
      end
      else if (sn.stamp < entry.castout_left + 6) begin
        may_retry = 1;
        sn.reason = "castout leaving";
      end
      state = MESI_I;
    end
    if (!sn.prio && sn.op != FOP_CASTOUT) begin
      case (line_held(sn.addr, requester, sn.stamp + 1))
        2: begin
          must_retry = 1;
          sn.reason = "priority request pending";
        end
        1: sn.reason = "priority entry setting or timing out";
        default: ;
      endcase
    end
    sn.answer = snoop_answer(state, sn.op);
    sn.old_state = state;
    sn.new_state = snoop_new_state(state, sn.op);
    if (must_retry)
      sn.allowed = 4'b1000;
    else
      sn.allowed = (4'b1 << sn.answer) | (may_retry ? 4'b1000 : 4'b0000);
    // A watched line may also be answered as if a nearby core lookup had
    // gone first; the test then checks that the two outcomes agree.
    if (entry.watch && !must_retry) begin
      sn.alt_valid = 1;
      sn.alt_answer = snoop_answer(entry.alt_state, sn.op);
      sn.alt_new_state = snoop_new_state(entry.alt_state, sn.op);
      sn.allowed = sn.allowed | (4'b1 << sn.alt_answer) | 4'b1000;
    end
    // An own upgrade that is not in flight loses its copy to an invalidating
    // snoop that this agent does not answer retry, and may lose it to one
    // that it does. Where the answer may be either, it is settled at the
    // partial response.
    sn.upgrade = null;
    if (sn.op inside {FOP_RFO, FOP_UPGRADE} && entry.own != null && entry.own.op == FOP_UPGRADE) begin
      own = entry.own;
      if (own.phase == TX_INFLIGHT && own.snoop_edge < sn.stamp && !own.answer_known) begin
        if (own.copy_lost == 0)
          own.copy_lost = 1;
      end
      else if (!(own.phase == TX_INFLIGHT && own.snoop_edge < sn.stamp && !own.upgrade_lost)) begin
        if (!sn.allowed[RESP_RETRY])
          own.copy_lost = 2;
        else begin
          if (own.copy_lost == 0)
            own.copy_lost = 1;
          sn.upgrade = own;
        end
      end
    end
  endfunction
endclass
