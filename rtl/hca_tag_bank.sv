// Tag bank: tag SRAMs, snoop and lookup pipelines, miss buffer and tag writes.
module hca_tag_bank
  import hca_pkg::*;
#(
  parameter int MISS_DEPTH  = 16,
  parameter int SCAN_CHAINS = 11
) (
  input  logic                   clk,
  input  logic                   rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   cfg_parity_en,
  output logic                   online,

  input  logic                   snp_valid,
  input  logic [1:0]             snp_op,
  input  logic [BADDR_W-1:0]     snp_addr,
  input  logic [TID_W-1:0]       snp_tid,
  input  logic                   snp_prio,
  input  logic                   snp_own,
  output logic                   presp_valid,
  output logic [1:0]             presp_resp,
  input  logic                   cresp_valid,
  input  logic [1:0]             cresp_resp,

  input  logic                   lkp_valid,
  input  logic [1:0]             lkp_op,
  input  logic [BADDR_W-1:0]     lkp_addr,
  input  logic [1:0]             lkp_core,
  input  logic [CID_W-1:0]       lkp_id,
  output logic                   lkp_credit,
  output logic                   rsp_valid,
  output logic [1:0]             rsp_core,
  output logic [CID_W-1:0]       rsp_id,
  output logic [1:0]             rsp_state,
  output logic [1:0]             rsp_status,
  input  logic [3:0]             rsp_credit,
  output logic                   da_valid,
  output logic [SET_W-1:0]       da_set,
  output logic [WAY_W-1:0]       da_way,
  output logic [1:0]             da_core,
  output logic [CID_W-1:0]       da_id,
  input  logic                   da_credit,

  output logic                   bq_valid,
  output logic [1:0]             bq_kind,
  output logic [1:0]             bq_op,
  output logic [BADDR_W-1:0]     bq_addr,
  output logic [WAY_W-1:0]       bq_way,
  output logic [ENTRY_W-1:0]     bq_entry,
  output logic [TID_W-1:0]       bq_tid,
  input  logic                   bq_credit,
  input  logic                   fill_done_valid,
  input  logic [ENTRY_W-1:0]     fill_done_entry,
  input  logic                   co_left_valid,
  input  logic [ENTRY_W-1:0]     co_left_entry,
  input  logic                   iv_credit,

  output logic                   par_err_valid,
  output logic [SET_W-1:0]       par_err_set,
  output logic [WAY_W-1:0]       par_err_way,
  output logic                   evt_snoop,
  output logic                   evt_snoop_retry,
  output logic                   evt_miss
);

  // Way entry in the SRAM row: {tag[27:0], mesi[1:0], repl, parity} at bits
  // [31:4], [3:2], [1], [0]. The parity bit makes the XOR of all 32 bits zero.
  // SRAM A holds ways 0 to 3 and SRAM B ways 4 to 7, way w at row bits 32w.

  // SIZES
  localparam int WAYS         = 8;
  localparam int INDEX_W      = $clog2(MISS_DEPTH);  // miss entry index inside the bank
  localparam int LKP_DEPTH    = 6;
  localparam int SNOOP_DEPTH  = 16;
  localparam int WRITE_DEPTH  = 16;
  localparam int WRITE_HIGH   = 6;
  localparam int WRITE_WAIT_LIMIT = 4;  // cycles a ready tag write waits for a slot
  localparam int IV_SLOTS     = 12;
  localparam int IV_KEEP      = 7;
  localparam int REPLAY_DEPTH = 4;
  localparam int MSG_DEPTH    = 4;
  localparam logic [3:0] REPLAY_WAIT = 4'd15;
  localparam logic [2:0] OUT_CREDITS = 3'd4;
  // The array command credit loop is about six cycles long and hits need
  // three in four cycles, so four credits held lookups to two a cycle.
  localparam logic [3:0] DA_CREDITS  = 4'd8;
  localparam logic [2:0] BQ_RESERVE  = 3'd1;  // kept for interventions

  // MISS ENTRY STATES
  localparam logic [2:0] MS_FREE    = 3'd0;
  localparam logic [2:0] MS_WAIT    = 3'd1;  // not on the bus
  localparam logic [2:0] MS_FLIGHT  = 3'd2;  // own snoop seen
  localparam logic [2:0] MS_FILL    = 3'd3;  // waiting for fill_done
  localparam logic [2:0] MS_READY   = 3'd4;  // install can start
  localparam logic [2:0] MS_WRITE   = 3'd5;  // install in the write engine
  localparam logic [2:0] MS_CASTOUT = 3'd6;  // installed, victim data not yet left

  // WRITE ENGINE
  localparam logic [1:0] EK_STATE   = 2'd0;
  localparam logic [1:0] EK_SCRUB   = 2'd1;
  localparam logic [1:0] EK_INSTALL = 2'd2;
  localparam logic [1:0] EK_HINT    = 2'd3;
  localparam logic [1:0] ES_IDLE    = 2'd0;
  localparam logic [1:0] ES_READ    = 2'd1;
  localparam logic [1:0] ES_HOLD    = 2'd2;

  // READ SLOT OWNERS
  localparam logic [1:0] RK_NONE   = 2'd0;
  localparam logic [1:0] RK_SNOOP  = 2'd1;
  localparam logic [1:0] RK_LOOKUP = 2'd2;
  localparam logic [1:0] RK_ENGINE = 2'd3;

  // LOOKUP PIPELINE STAGE KINDS
  localparam logic [1:0] PK_NONE    = 2'd0;
  localparam logic [1:0] PK_LOOKUP  = 2'd1;
  localparam logic [1:0] PK_INSTALL = 2'd2;

  assign scan_out = '0;

  // ---------------------------------------------------------------------
  // RESET AND INPUT REGISTERS
  // ---------------------------------------------------------------------
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  logic                parity_en_q;
  logic                cr_valid_q;
  logic [1:0]          cr_resp_q;
  logic [3:0]          rsp_credit_q;
  logic                da_credit_q;
  logic                bq_credit_q;
  logic                iv_credit_q;
  logic                fill_valid_q;
  logic [ENTRY_W-1:0]  fill_entry_q;
  logic                co_valid_q;
  logic [ENTRY_W-1:0]  co_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      parity_en_q  <= 1'b0;
      cr_valid_q   <= 1'b0;
      cr_resp_q    <= RESP_NULL;
      rsp_credit_q <= '0;
      da_credit_q  <= 1'b0;
      bq_credit_q  <= 1'b0;
      iv_credit_q  <= 1'b0;
      fill_valid_q <= 1'b0;
      fill_entry_q <= '0;
      co_valid_q   <= 1'b0;
      co_entry_q   <= '0;
    end else begin
      parity_en_q  <= cfg_parity_en;
      cr_valid_q   <= cresp_valid;
      cr_resp_q    <= cresp_resp;
      rsp_credit_q <= rsp_credit;
      da_credit_q  <= da_credit;
      bq_credit_q  <= bq_credit;
      iv_credit_q  <= iv_credit;
      fill_valid_q <= fill_done_valid;
      fill_entry_q <= fill_done_entry;
      co_valid_q   <= co_left_valid;
      co_entry_q   <= co_left_entry;
    end
  end

  logic cr_retry;

  assign cr_retry = cr_resp_q == RESP_RETRY;

  // ---------------------------------------------------------------------
  // TAG CLEAR
  // ---------------------------------------------------------------------
  logic [SET_W-1:0] clear_set;
  logic             online_q;
  logic             clearing;

  assign clearing = !online_q;
  assign online   = online_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      clear_set <= '0;
      online_q  <= 1'b0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == '1) begin
        online_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // DECLARATIONS SHARED BY THE SECTIONS BELOW
  // ---------------------------------------------------------------------
  // miss buffer
  logic [2:0]          me_state     [MISS_DEPTH];
  logic [BADDR_W-1:0]  me_line      [MISS_DEPTH];
  logic [WAY_W-1:0]    me_way       [MISS_DEPTH];
  logic [1:0]          me_op        [MISS_DEPTH];
  logic [1:0]          me_mesi      [MISS_DEPTH];
  logic [1:0]          me_core      [MISS_DEPTH];
  logic [CID_W-1:0]    me_id        [MISS_DEPTH];
  logic [MISS_DEPTH-1:0] me_vvalid;
  logic [MISS_DEPTH-1:0] me_vdirty;
  logic [MISS_DEPTH-1:0] me_coleft;
  logic [MISS_DEPTH-1:0] me_lost;
  logic [MISS_DEPTH-1:0] me_reop;    // BQ_REOP owed
  logic [MISS_DEPTH-1:0] me_filled;
  logic [MISS_DEPTH-1:0] me_active;
  logic [MISS_DEPTH-1:0] me_flight;
  logic [MISS_DEPTH-1:0] me_free;

  always_comb begin
    for (int e = 0; e < MISS_DEPTH; e++) begin
      me_free[e]   = me_state[e] == MS_FREE;
      me_active[e] = me_state[e] != MS_FREE && me_state[e] != MS_CASTOUT;
      me_flight[e] = me_active[e] && me_state[e] != MS_WAIT;
    end
  end

  // pending-snoop FIFO, one entry per snoop in combined-response order
  logic [SNOOP_DEPTH-1:0] sf_valid;
  logic [SNOOP_DEPTH-1:0] sf_own;    // own snoop with a miss entry
  logic [SNOOP_DEPTH-1:0] sf_write;  // tag state change at a non-retry response
  logic [SNOOP_DEPTH-1:0] sf_iv;     // intervention slot held
  logic [ENTRY_W-1:0]     sf_index [SNOOP_DEPTH];  // miss entry or intervention slot
  logic [SET_W-1:0]       sf_set   [SNOOP_DEPTH];
  logic [WAY_W-1:0]       sf_way   [SNOOP_DEPTH];
  logic [1:0]             sf_state [SNOOP_DEPTH];
  logic [3:0]             sf_head;
  logic [3:0]             sf_tail;
  logic [4:0]             sf_writes;

  // tag write queue, state changes only, one entry per set and way
  logic [WRITE_DEPTH-1:0] wq_valid;
  logic [WRITE_DEPTH-1:0] wq_scrub;
  logic [SET_W-1:0]       wq_set   [WRITE_DEPTH];
  logic [WAY_W-1:0]       wq_way   [WRITE_DEPTH];
  logic [1:0]             wq_state [WRITE_DEPTH];
  logic [3:0]             wq_head;
  logic [3:0]             wq_tail;
  logic [4:0]             wq_count;
  logic                   wq_high_q;
  logic                   write_late;  // a ready write has waited WRITE_WAIT_LIMIT cycles

  // priority holds, one per agent
  logic [7:0]             hold_write;  // its priority snoop queued a state change
  logic [7:0]             hold_iv;     // its priority snoop took an intervention slot

  // write engine
  logic [1:0]          eng_st;
  logic [1:0]          eng_kind;
  logic [SET_W-1:0]    eng_set;
  logic [WAY_W-1:0]    eng_way;
  logic [1:0]          eng_state;
  logic [INDEX_W-1:0]  eng_entry;
  logic [TAG_W-1:0]    eng_tag;
  logic [1:0]          eng_core;
  logic [CID_W-1:0]    eng_id;
  logic                eng_turn;
  logic [127:0]        hold_row;    // merged row of the SRAM that holds eng_way
  logic                eng_target;  // engine holds a state change for eng_way

  assign eng_target = eng_st != ES_IDLE && (eng_kind == EK_STATE || eng_kind == EK_SCRUB);

  // SRAM read data
  logic [127:0]        rdata_a;
  logic [127:0]        rdata_b;
  logic [31:0]         rd_way   [WAYS];
  logic [1:0]          rd_kind;
  logic [TAG_W-1:0]    rd_tag;
  logic [SET_W-1:0]    rd_set;

  // ---------------------------------------------------------------------
  // SNOOP STAGE 1: INPUT REGISTER, MISS-BUFFER COMPARE, OVERLAYS
  // ---------------------------------------------------------------------
  // A snoop captured at edge 1 reads the SRAMs at edge 2, and its partial
  // response is registered at edge 3. Everything that does not need the
  // row is compared here and registered for stage 2.
  logic                s1_valid;
  logic [1:0]          s1_op;
  logic [BADDR_W-1:0]  s1_addr;
  logic [TID_W-1:0]    s1_tid;
  logic                s1_prio;
  logic                s1_own;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= snp_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op   <= snp_op;
    s1_addr <= snp_addr;
    s1_tid  <= snp_tid;
    s1_prio <= snp_prio;
    s1_own  <= snp_own;
  end

  logic [SET_W-1:0]       s1_set;
  logic                   s1_foreign;
  logic [AGENT_W-1:0]     s1_agent;
  logic                   s1_held;
  logic                   s1_high;   // retried without a read
  logic                   s1_read;
  logic [MISS_DEPTH-1:0]  s1_set_eq;
  logic [MISS_DEPTH-1:0]  s1_line_eq;
  logic [WAYS-1:0]        s1_victim;
  logic [WAYS-1:0]        s1_victim_dirty;
  logic [WAYS-1:0]        s1_over_valid;
  logic [1:0]             s1_over_state [WAYS];
  logic [WAYS-1:0]        s1_queue_hit;
  logic [1:0]             s1_queue_state [WAYS];
  logic [3:0]             s1_next_head;
  logic                   cr_push;       // resolved state change enters the write queue
  logic [3:0]             sf_head_next;

  assign s1_set     = s1_addr[SET_W-1:0];
  assign s1_foreign = s1_valid && !s1_own && online_q;
  assign s1_agent   = s1_tid[TID_W-1 -: AGENT_W];
  assign s1_held    = hold_write[s1_agent] || hold_iv[s1_agent];
  assign s1_high    = s1_foreign && (s1_prio ? s1_held : wq_high_q || write_late);
  assign s1_read    = s1_foreign && !s1_high;
  assign cr_push    = cr_valid_q && !cr_retry && sf_write[sf_head];
  assign s1_next_head = sf_head + {3'd0, cr_valid_q};

  always_comb begin
    for (int e = 0; e < MISS_DEPTH; e++) begin
      s1_set_eq[e]  = me_line[e][SET_W-1:0] == s1_set;
      s1_line_eq[e] = me_active[e] && s1_set_eq[e] &&
                      me_line[e][BADDR_W-1:SET_W] == s1_addr[BADDR_W-1:SET_W];
    end
  end

  // victims of own misses in this set
  always_comb begin
    s1_victim       = '0;
    s1_victim_dirty = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int e = 0; e < MISS_DEPTH; e++) begin
        if (me_active[e] && me_vvalid[e] && s1_set_eq[e] && me_way[e] == WAY_W'(w)) begin
          s1_victim[w] = 1'b1;
          if (me_vdirty[e] && !me_coleft[e]) begin
            s1_victim_dirty[w] = 1'b1;
          end
        end
      end
    end
  end

  // queued and in-flight state changes of this set, newest last
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      s1_queue_hit[w]   = 1'b0;
      s1_queue_state[w] = MESI_I;
      for (int q = 0; q < WRITE_DEPTH; q++) begin
        if (wq_valid[q] && wq_set[q] == s1_set && wq_way[q] == WAY_W'(w)) begin
          s1_queue_hit[w]   = 1'b1;
          s1_queue_state[w] = s1_queue_state[w] | (wq_scrub[q] ? MESI_I : wq_state[q]);
        end
      end
      s1_over_valid[w] = 1'b0;
      s1_over_state[w] = MESI_I;
      if (eng_target && eng_set == s1_set && eng_way == WAY_W'(w)) begin
        s1_over_valid[w] = 1'b1;
        s1_over_state[w] = eng_kind == EK_SCRUB ? MESI_I : eng_state;
      end
      if (s1_queue_hit[w]) begin
        s1_over_valid[w] = 1'b1;
        s1_over_state[w] = s1_queue_state[w];
      end
      if (cr_push && sf_set[sf_head] == s1_set && sf_way[sf_head] == WAY_W'(w)) begin
        s1_over_valid[w] = 1'b1;
        s1_over_state[w] = sf_state[sf_head];
      end
    end
  end

  // ---------------------------------------------------------------------
  // SNOOP STAGE 2 REGISTERS
  // ---------------------------------------------------------------------
  logic                   s2_valid;
  logic [1:0]             s2_op;
  logic [SET_W-1:0]       s2_set;
  logic [TID_W-1:0]       s2_tid;
  logic                   s2_prio;
  logic                   s2_own;
  logic                   s2_online;
  logic                   s2_high;
  logic                   s2_read;
  logic [MISS_DEPTH-1:0]  s2_line_eq;
  logic [WAYS-1:0]        s2_victim;
  logic [WAYS-1:0]        s2_victim_dirty;
  logic [WAYS-1:0]        s2_over_valid;
  logic [1:0]             s2_over_state [WAYS];
  logic                   s2_crn_write;   // head entry at the next combined response
  logic                   s2_crn_set_eq;
  logic [WAY_W-1:0]       s2_crn_way;
  logic [1:0]             s2_crn_state;
  logic                   s2_crn_own;
  logic [ENTRY_W-1:0]     s2_crn_entry;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s2_valid  <= 1'b0;
      s2_online <= 1'b0;
      s2_high   <= 1'b0;
      s2_read   <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s2_online <= online_q;
      s2_high   <= s1_high;
      s2_read   <= s1_read;
    end
  end

  always_ff @(posedge clk) begin
    s2_op           <= s1_op;
    s2_set          <= s1_set;
    s2_tid          <= s1_tid;
    s2_prio         <= s1_prio;
    s2_own          <= s1_own;
    s2_line_eq      <= s1_line_eq;
    s2_victim       <= s1_victim;
    s2_victim_dirty <= s1_victim_dirty;
    s2_over_valid   <= s1_over_valid;
    s2_crn_write    <= sf_write[s1_next_head];
    s2_crn_set_eq   <= sf_set[s1_next_head] == s1_set;
    s2_crn_way      <= sf_way[s1_next_head];
    s2_crn_state    <= sf_state[s1_next_head];
    s2_crn_own      <= sf_own[s1_next_head];
    s2_crn_entry    <= sf_index[s1_next_head];
    for (int w = 0; w < WAYS; w++) begin
      s2_over_state[w] <= s1_over_state[w];
    end
  end

  // ---------------------------------------------------------------------
  // READ STAGE: WAY FIELDS, TAG COMPARE, PARITY
  // ---------------------------------------------------------------------
  logic [WAYS-1:0] rd_tag_eq;
  logic [WAYS-1:0] rd_err;
  logic [1:0]      rd_mesi [WAYS];
  logic [WAYS-1:0] rd_repl;
  logic            rd_err_any;
  logic [WAY_W-1:0] rd_err_way;

  always_comb begin
    rd_err_any = 1'b0;
    rd_err_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      rd_way[w]    = w < 4 ? rdata_a[32*(w%4) +: 32] : rdata_b[32*(w%4) +: 32];
      rd_tag_eq[w] = rd_way[w][31:4] == rd_tag;
      rd_err[w]    = parity_en_q && ^rd_way[w];
      rd_mesi[w]   = rd_way[w][3:2];
      rd_repl[w]   = rd_way[w][1];
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (rd_err[w]) begin
        rd_err_any = 1'b1;
        rd_err_way = WAY_W'(w);
      end
    end
  end

  // ---------------------------------------------------------------------
  // SNOOP STAGE 2: DECISION
  // ---------------------------------------------------------------------
  logic [1:0]             s2_state_eff [WAYS];
  logic [WAYS-1:0]        s2_hit;
  logic                   s2_hit_any;
  logic [1:0]             s2_hit_state;
  logic [WAY_W-1:0]       s2_hit_way;
  logic [MISS_DEPTH-1:0]  s2_flight;
  logic                   s2_miss_retry;
  logic                   s2_iv_ok;
  logic [1:0]             s2_resp;
  logic [1:0]             s2_new_state;
  logic                   s2_write;
  logic                   s2_iv;
  logic                   s2_own_match;
  logic [INDEX_W-1:0]     s2_own_entry;
  logic                   s2_own_retry;
  logic                   s2_reop;
  logic [3:0]             iv_free;
  logic [3:0]             iv_alloc_index;
  logic                   s2_crn_now;

  assign s2_crn_now = cr_valid_q && !cr_retry && s2_crn_write && s2_crn_set_eq;

  always_comb begin
    s2_hit_any   = 1'b0;
    s2_hit_state = MESI_I;
    s2_hit_way   = '0;
    for (int w = 0; w < WAYS; w++) begin
      s2_state_eff[w] = s2_over_valid[w] ? s2_over_state[w] : rd_mesi[w];
      if (s2_crn_now && s2_crn_way == WAY_W'(w)) begin
        s2_state_eff[w] = s2_crn_state;
      end
      s2_hit[w]    = rd_tag_eq[w] && s2_state_eff[w] != MESI_I && !rd_err[w];
      s2_hit_any   = s2_hit_any | s2_hit[w];
      s2_hit_state = s2_hit_state | (s2_hit[w] ? s2_state_eff[w] : MESI_I);
      s2_hit_way   = s2_hit_way | (s2_hit[w] ? WAY_W'(w) : '0);
    end
  end

  // in-flight entries after a combined response of this cycle
  always_comb begin
    for (int e = 0; e < MISS_DEPTH; e++) begin
      s2_flight[e] = me_flight[e] &&
                     !(cr_valid_q && cr_retry && s2_crn_own && s2_crn_entry == ENTRY_W'(e));
    end
  end

  assign s2_miss_retry = |(s2_line_eq & s2_flight) && !(s2_prio && s2_op == FOP_CASTOUT);
  assign s2_iv_ok      = s2_prio ? iv_free != 0 : iv_free > 4'(IV_KEEP) && hold_iv == '0;

  always_comb begin
    s2_resp      = RESP_NULL;
    s2_new_state = s2_hit_state;
    s2_iv        = 1'b0;
    if (!s2_read) begin
      s2_resp = s2_high ? RESP_RETRY : RESP_NULL;
    end else if (s2_miss_retry || |(s2_hit & s2_victim_dirty)) begin
      s2_resp = RESP_RETRY;
    end else if (|(s2_hit & s2_victim)) begin
      s2_resp = RESP_NULL;
    end else if (s2_hit_any && s2_op != FOP_CASTOUT) begin
      s2_new_state = s2_op == FOP_READ ? MESI_S : MESI_I;
      if (s2_hit_state != MESI_M) begin
        s2_resp = RESP_SHARED;
      end else if (s2_iv_ok) begin
        s2_resp = RESP_MODIFIED;
        s2_iv   = 1'b1;
      end else begin
        s2_resp = RESP_RETRY;
      end
    end
    s2_write = (s2_resp == RESP_SHARED || s2_resp == RESP_MODIFIED) && s2_new_state != s2_hit_state;
  end

  // own snoop, answered from its miss entry
  always_comb begin
    s2_own_entry = '0;
    for (int e = MISS_DEPTH - 1; e >= 0; e--) begin
      if (s2_line_eq[e]) begin
        s2_own_entry = INDEX_W'(e);
      end
    end
  end

  assign s2_own_match = s2_valid && s2_own && s2_online && s2_op != FOP_CASTOUT && |s2_line_eq;
  assign s2_own_retry = s2_own_match && s2_op == FOP_UPGRADE &&
                        (me_lost[s2_own_entry] || me_op[s2_own_entry] == FOP_RFO);
  assign s2_reop      = s2_own_retry && me_op[s2_own_entry] == FOP_UPGRADE;

  // partial response and event registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      presp_valid     <= 1'b0;
      presp_resp      <= RESP_NULL;
      evt_snoop       <= 1'b0;
      evt_snoop_retry <= 1'b0;
    end else begin
      presp_valid     <= s2_valid;
      presp_resp      <= s2_own ? (s2_own_retry ? RESP_RETRY : RESP_NULL) : s2_resp;
      evt_snoop       <= s2_valid && !s2_own;
      evt_snoop_retry <= s2_valid && (s2_own ? s2_own_retry : s2_resp == RESP_RETRY);
    end
  end

  // ---------------------------------------------------------------------
  // PENDING-SNOOP FIFO AND COMBINED RESPONSES
  // ---------------------------------------------------------------------
  // Every snoop takes an entry, so the head always belongs to the next
  // combined response. Responses come 12 cycles after their snoops, so at
  // most 12 entries are in use and the FIFO never fills.
  logic                s2_push_write;
  logic                s2_push_iv;
  logic [ENTRY_W-1:0]  s2_push_index;

  assign s2_push_write = s2_valid && !s2_own && s2_write;
  assign s2_push_iv    = s2_valid && !s2_own && s2_iv;
  assign s2_push_index = s2_own ? ENTRY_W'(s2_own_entry) : ENTRY_W'(iv_alloc_index);
  assign sf_head_next  = sf_head + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sf_valid  <= '0;
      sf_own    <= '0;
      sf_write  <= '0;
      sf_iv     <= '0;
      sf_head   <= '0;
      sf_tail   <= '0;
      sf_writes <= '0;
    end else begin
      if (cr_valid_q) begin
        sf_valid[sf_head] <= 1'b0;
        sf_head           <= sf_head_next;
      end
      if (s2_valid) begin
        sf_valid[sf_tail] <= 1'b1;
        sf_own[sf_tail]   <= s2_own_match;
        sf_write[sf_tail] <= s2_push_write;
        sf_iv[sf_tail]    <= s2_push_iv;
        sf_tail           <= sf_tail + 4'd1;
      end
      sf_writes <= sf_writes + {4'd0, s2_push_write} - {4'd0, cr_valid_q && sf_write[sf_head]};
    end
  end

  for (genvar i = 0; i < SNOOP_DEPTH; i++) begin : g_snoop_slot
    logic slot_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (s2_valid && sf_tail == 4'(i)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [ENTRY_W-1:0] slot_index;
    logic [SET_W-1:0]   slot_set;
    logic [WAY_W-1:0]   slot_way;
    logic [1:0]         slot_state;

    always_ff @(posedge slot_clk) begin
      slot_index <= s2_push_index;
      slot_set   <= s2_set;
      slot_way   <= s2_hit_way;
      slot_state <= s2_new_state;
    end

    assign sf_index[i] = slot_index;
    assign sf_set[i]   = slot_set;
    assign sf_way[i]   = slot_way;
    assign sf_state[i] = slot_state;
  end

  // ---------------------------------------------------------------------
  // INTERVENTION SLOTS
  // ---------------------------------------------------------------------
  logic [IV_SLOTS-1:0] iv_valid;
  logic [IV_SLOTS-1:0] iv_ready;
  logic [SET_W-1:0]    iv_set  [IV_SLOTS];
  logic [WAY_W-1:0]    iv_way  [IV_SLOTS];
  logic [TID_W-1:0]    iv_tid  [IV_SLOTS];
  logic                iv_send_any;
  logic [3:0]          iv_send_index;
  logic                bq_send_iv;
  logic                cr_iv;
  logic [3:0]          cr_iv_index;

  assign cr_iv       = cr_valid_q && sf_iv[sf_head];
  assign cr_iv_index = sf_index[sf_head][3:0];

  always_comb begin
    iv_alloc_index = '0;
    iv_send_any    = 1'b0;
    iv_send_index  = '0;
    for (int i = IV_SLOTS - 1; i >= 0; i--) begin
      if (!iv_valid[i]) begin
        iv_alloc_index = 4'(i);
      end
      if (iv_valid[i] && iv_ready[i]) begin
        iv_send_any   = 1'b1;
        iv_send_index = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      iv_valid <= '0;
      iv_ready <= '0;
      iv_free  <= 4'(IV_SLOTS);
    end else begin
      if (bq_send_iv) begin
        iv_valid[iv_send_index] <= 1'b0;
        iv_ready[iv_send_index] <= 1'b0;
      end
      if (cr_iv) begin
        if (cr_retry) begin
          iv_valid[cr_iv_index] <= 1'b0;
        end else begin
          iv_ready[cr_iv_index] <= 1'b1;
        end
      end
      if (s2_push_iv) begin
        iv_valid[iv_alloc_index] <= 1'b1;
        iv_ready[iv_alloc_index] <= 1'b0;
      end
      iv_free <= iv_free + {3'd0, iv_credit_q} + {3'd0, cr_iv && cr_retry} - {3'd0, s2_push_iv};
    end
  end

  // Every snoop writes its set into the first free slot, and the slot is
  // taken only when the snoop is answered modified. This keeps the late
  // decision off the clock-gate enable. Interventions are sent by set, way
  // and tid, so the tag is not kept.
  for (genvar i = 0; i < IV_SLOTS; i++) begin : g_iv_slot
    logic slot_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (s2_read && !iv_valid[i] && iv_alloc_index == 4'(i)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [SET_W-1:0]   slot_set;
    logic [WAY_W-1:0]   slot_way;
    logic [TID_W-1:0]   slot_tid;

    always_ff @(posedge slot_clk) begin
      slot_set <= s2_set;
      slot_way <= s2_hit_way;
      slot_tid <= s2_tid;
    end

    assign iv_set[i]  = slot_set;
    assign iv_way[i]  = slot_way;
    assign iv_tid[i]  = slot_tid;
  end

  // ---------------------------------------------------------------------
  // TAG WRITE QUEUE
  // ---------------------------------------------------------------------
  // Port A takes resolved snoop state changes, port B stores and scrubs
  // from the lookup pipeline. A push to a set and way already queued updates
  // that entry, so the queue holds at most one change per way besides the
  // one in the write engine. Non-priority snoops are retried once WRITE_HIGH
  // changes are queued or pending, or while a priority write is held; the
  // entries above it are kept for one priority snoop of each other agent and
  // for the one-cycle lag of the count.
  logic                wq_pop;
  logic                pb_valid;
  logic                pb_scrub;
  logic [SET_W-1:0]    pb_set;
  logic [WAY_W-1:0]    pb_way;
  logic [1:0]          pb_state;
  logic [WRITE_DEPTH-1:0] pa_match;
  logic [WRITE_DEPTH-1:0] pb_match;
  logic                pa_append;
  logic                pb_append;
  logic [3:0]          pb_slot;

  always_comb begin
    for (int q = 0; q < WRITE_DEPTH; q++) begin
      pa_match[q] = wq_valid[q] && !(wq_pop && wq_head == 4'(q)) &&
                    wq_set[q] == sf_set[sf_head] && wq_way[q] == sf_way[sf_head];
      pb_match[q] = wq_valid[q] && !(wq_pop && wq_head == 4'(q)) &&
                    wq_set[q] == pb_set && wq_way[q] == pb_way;
    end
  end

  assign pa_append = cr_push && !(|pa_match);
  assign pb_append = pb_valid && !(|pb_match);
  assign pb_slot   = wq_tail + {3'd0, pa_append};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wq_valid  <= '0;
      wq_head   <= '0;
      wq_tail   <= '0;
      wq_count  <= '0;
      wq_high_q <= 1'b0;
    end else begin
      if (wq_pop) begin
        wq_valid[wq_head] <= 1'b0;
        wq_head           <= wq_head + 4'd1;
      end
      if (pa_append) begin
        wq_valid[wq_tail] <= 1'b1;
      end
      if (pb_append) begin
        wq_valid[pb_slot] <= 1'b1;
      end
      wq_tail   <= wq_tail + {3'd0, pa_append} + {3'd0, pb_append};
      wq_count  <= wq_count + {4'd0, pa_append} + {4'd0, pb_append} - {4'd0, wq_pop};
      wq_high_q <= wq_count + sf_writes >= 5'(WRITE_HIGH) || hold_write != '0;
    end
  end

  // entry fields, read only under wq_valid
  always_ff @(posedge clk) begin
    for (int q = 0; q < WRITE_DEPTH; q++) begin
      if (cr_push && pa_match[q]) begin
        wq_state[q] <= sf_state[sf_head];
      end
      if (pb_valid && pb_match[q]) begin
        wq_state[q] <= pb_state;
        wq_scrub[q] <= pb_scrub;
      end
    end
    if (pa_append) begin
      wq_scrub[wq_tail] <= 1'b0;
      wq_set[wq_tail]   <= sf_set[sf_head];
      wq_way[wq_tail]   <= sf_way[sf_head];
      wq_state[wq_tail] <= sf_state[sf_head];
    end
    if (pb_append) begin
      wq_scrub[pb_slot] <= pb_scrub;
      wq_set[pb_slot]   <= pb_set;
      wq_way[pb_slot]   <= pb_way;
      wq_state[pb_slot] <= pb_state;
    end
  end

  // ---------------------------------------------------------------------
  // PRIORITY HOLDS
  // ---------------------------------------------------------------------
  // The room above WRITE_HIGH and IV_KEEP is one tag write and one
  // intervention for each other agent. An agent may send its next priority
  // request right after the last one's combined response, long before the
  // bank has written that tag or the array has been read, so a priority
  // snoop that takes either sets a hold for its agent, and the agent's next
  // priority snoop is retried without a read while it is set. Any hold
  // closes the queue or the slots to non-priority snoops and stores, so they
  // drain, and the holds clear together once they are empty.
  logic [7:0] s2_agent_bit;
  logic       writes_empty;
  logic       slots_empty;

  assign s2_agent_bit = 8'(1) << s2_tid[TID_W-1 -: AGENT_W];
  assign writes_empty = wq_count == '0 && sf_writes == '0;
  assign slots_empty  = iv_free == 4'(IV_SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hold_write <= '0;
      hold_iv    <= '0;
    end else begin
      hold_write <= (writes_empty ? 8'd0 : hold_write) | (s2_push_write && s2_prio ? s2_agent_bit : 8'd0);
      hold_iv    <= (slots_empty ? 8'd0 : hold_iv) | (s2_push_iv && s2_prio ? s2_agent_bit : 8'd0);
    end
  end

  // ---------------------------------------------------------------------
  // LOOKUP INPUT FIFO AND REPLAY QUEUE
  // ---------------------------------------------------------------------
  logic [1:0]          lf_op   [LKP_DEPTH];
  logic [BADDR_W-1:0]  lf_addr [LKP_DEPTH];
  logic [1:0]          lf_core [LKP_DEPTH];
  logic [CID_W-1:0]    lf_id   [LKP_DEPTH];
  logic [2:0]          lf_head;
  logic [2:0]          lf_tail;
  logic [2:0]          lf_count;
  logic                lf_pop;

  // The lookup is registered at the port before it reaches the slot gates,
  // because a gate's enable must settle ahead of its early clock.
  logic                lkp_valid_q;
  logic [1:0]          lkp_op_q;
  logic [BADDR_W-1:0]  lkp_addr_q;
  logic [1:0]          lkp_core_q;
  logic [CID_W-1:0]    lkp_id_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lkp_valid_q <= 1'b0;
    end else begin
      lkp_valid_q <= lkp_valid;
    end
  end

  always_ff @(posedge clk) begin
    lkp_op_q   <= lkp_op;
    lkp_addr_q <= lkp_addr;
    lkp_core_q <= lkp_core;
    lkp_id_q   <= lkp_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lf_head    <= '0;
      lf_tail    <= '0;
      lf_count   <= '0;
      lkp_credit <= 1'b0;
    end else begin
      if (lkp_valid_q) begin
        lf_tail <= lf_tail == 3'(LKP_DEPTH - 1) ? '0 : lf_tail + 3'd1;
      end
      if (lf_pop) begin
        lf_head <= lf_head == 3'(LKP_DEPTH - 1) ? '0 : lf_head + 3'd1;
      end
      lf_count   <= lf_count + {2'd0, lkp_valid_q} - {2'd0, lf_pop};
      lkp_credit <= lf_pop;
    end
  end

  for (genvar i = 0; i < LKP_DEPTH; i++) begin : g_lookup_slot
    logic slot_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (lkp_valid_q && lf_tail == 3'(i)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [1:0]         slot_op;
    logic [BADDR_W-1:0] slot_addr;
    logic [1:0]         slot_core;
    logic [CID_W-1:0]   slot_id;

    always_ff @(posedge slot_clk) begin
      slot_op   <= lkp_op_q;
      slot_addr <= lkp_addr_q;
      slot_core <= lkp_core_q;
      slot_id   <= lkp_id_q;
    end

    assign lf_op[i]   = slot_op;
    assign lf_addr[i] = slot_addr;
    assign lf_core[i] = slot_core;
    assign lf_id[i]   = slot_id;
  end

  logic [REPLAY_DEPTH-1:0] rq_valid;
  logic [REPLAY_DEPTH-1:0] rq_wait_entry;  // waits for a miss entry to install
  logic [INDEX_W-1:0]      rq_entry [REPLAY_DEPTH];
  logic [3:0]              rq_timer [REPLAY_DEPTH];
  logic [1:0]              rq_op    [REPLAY_DEPTH];
  logic [BADDR_W-1:0]      rq_addr  [REPLAY_DEPTH];
  logic [1:0]              rq_core  [REPLAY_DEPTH];
  logic [CID_W-1:0]        rq_id    [REPLAY_DEPTH];
  logic                    rq_ready_any;
  logic [1:0]              rq_ready_index;
  logic                    rq_free_any;
  logic [1:0]              rq_free_index;
  logic                    rq_pop;
  logic                    rq_push;
  logic                    rq_push_wait_entry;
  logic [INDEX_W-1:0]      rq_push_entry;

  always_comb begin
    rq_ready_any   = 1'b0;
    rq_ready_index = '0;
    rq_free_any    = 1'b0;
    rq_free_index  = '0;
    for (int i = REPLAY_DEPTH - 1; i >= 0; i--) begin
      if (rq_valid[i] && !rq_wait_entry[i] && rq_timer[i] == 4'd0) begin
        rq_ready_any   = 1'b1;
        rq_ready_index = 2'(i);
      end
      if (!rq_valid[i]) begin
        rq_free_any   = 1'b1;
        rq_free_index = 2'(i);
      end
    end
  end

  // ---------------------------------------------------------------------
  // RESPONSE AND ARRAY CREDITS
  // ---------------------------------------------------------------------
  logic [2:0] rsp_count [4];
  logic [3:0] da_count;
  logic       l1_load;
  logic [1:0] l1_load_core;
  logic       inst_take;
  logic [1:0] inst_take_core;
  logic       l3_release_rsp;
  logic       l3_release_da;
  logic [1:0] p3_core;
  logic [3:0] rsp_avail;
  logic       da_avail;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rsp_avail[c] = rsp_count[c] > {2'd0, inst_take && inst_take_core == 2'(c)};
    end
    da_avail = da_count > {3'd0, inst_take};
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int c = 0; c < 4; c++) begin
        rsp_count[c] <= OUT_CREDITS;
      end
      da_count <= DA_CREDITS;
    end else begin
      for (int c = 0; c < 4; c++) begin
        rsp_count[c] <= rsp_count[c]
                        + {2'd0, rsp_credit_q[c]}
                        + {2'd0, l3_release_rsp && p3_core == 2'(c)}
                        - {2'd0, l1_load && l1_load_core == 2'(c)}
                        - {2'd0, inst_take && inst_take_core == 2'(c)};
      end
      da_count <= da_count + {3'd0, da_credit_q} + {3'd0, l3_release_da}
                  - {3'd0, l1_load} - {3'd0, inst_take};
    end
  end

  // ---------------------------------------------------------------------
  // LOOKUP STAGE 1: WAITING FOR A SLOT
  // ---------------------------------------------------------------------
  logic                l1_valid;
  logic [1:0]          l1_op;
  logic [BADDR_W-1:0]  l1_addr;
  logic [1:0]          l1_core;
  logic [CID_W-1:0]    l1_id;
  logic                slot_lookup;
  logic                l1_open;
  logic                l1_from_replay;
  logic                l1_from_fifo;

  assign l1_open        = online_q && (!l1_valid || slot_lookup);
  assign l1_from_replay = l1_open && rq_ready_any && rsp_avail[rq_core[rq_ready_index]] && da_avail;
  assign l1_from_fifo   = l1_open && !l1_from_replay && lf_count != 0 &&
                          rsp_avail[lf_core[lf_head]] && da_avail;
  assign l1_load        = l1_from_replay || l1_from_fifo;
  assign l1_load_core   = l1_from_replay ? rq_core[rq_ready_index] : lf_core[lf_head];
  assign lf_pop         = l1_from_fifo;
  assign rq_pop         = l1_from_replay;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      l1_valid <= 1'b0;
    end else if (l1_load) begin
      l1_valid <= 1'b1;
    end else if (slot_lookup) begin
      l1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (l1_from_replay) begin
      l1_op    <= rq_op[rq_ready_index];
      l1_addr  <= rq_addr[rq_ready_index];
      l1_core  <= rq_core[rq_ready_index];
      l1_id    <= rq_id[rq_ready_index];
    end else if (l1_from_fifo) begin
      l1_op    <= lf_op[lf_head];
      l1_addr  <= lf_addr[lf_head];
      l1_core  <= lf_core[lf_head];
      l1_id    <= lf_id[lf_head];
    end
  end

  // ---------------------------------------------------------------------
  // WRITE ENGINE CANDIDATES
  // ---------------------------------------------------------------------
  logic                inst_valid;
  logic [INDEX_W-1:0]  inst_entry;
  logic [SET_W-1:0]    inst_set;
  logic [WAY_W-1:0]    inst_way;
  logic [TAG_W-1:0]    inst_tag;
  logic [1:0]          inst_core;
  logic [CID_W-1:0]    inst_id;
  logic [1:0]          inst_mesi;
  logic                pick_any;
  logic [INDEX_W-1:0]  pick_entry;
  logic                reop_any;
  logic [INDEX_W-1:0]  reop_entry;
  logic                reop_loaded;  // the inst registers hold an owed reop
  logic [INDEX_W-1:0]  read_entry;
  logic                bq_send_reop;
  logic                hint_valid;
  logic [SET_W-1:0]    hint_set;
  logic [WAYS-1:0]     hint_mask;
  logic                cand_queue;
  logic                cand_install;
  logic                cand_hint;
  logic                eng_want;
  logic                take_queue;
  logic                take_install;
  logic                take_hint;
  logic                slot_snoop;
  logic                slot_engine;
  logic                eng_take;
  logic                eng_write;

  always_comb begin
    pick_any   = 1'b0;
    pick_entry = '0;
    for (int e = MISS_DEPTH - 1; e >= 0; e--) begin
      if (me_state[e] == MS_READY) begin
        pick_any   = 1'b1;
        pick_entry = INDEX_W'(e);
      end
    end
  end

  always_comb begin
    reop_any   = 1'b0;
    reop_entry = '0;
    for (int e = MISS_DEPTH - 1; e >= 0; e--) begin
      if (me_reop[e]) begin
        reop_any   = 1'b1;
        reop_entry = INDEX_W'(e);
      end
    end
  end

  // An owed reop borrows the install registers to read out its line, so
  // installs wait for the few cycles that reops are owed.
  assign read_entry = reop_any ? reop_entry : pick_entry;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      inst_valid  <= 1'b0;
      reop_loaded <= 1'b0;
    end else begin
      inst_valid  <= pick_any && !take_install && !reop_any;
      reop_loaded <= reop_any && !bq_send_reop;
    end
  end

  always_ff @(posedge clk) begin
    inst_entry <= read_entry;
    inst_set   <= me_line[read_entry][SET_W-1:0];
    inst_way   <= me_way[read_entry];
    inst_tag   <= me_line[read_entry][BADDR_W-1:SET_W];
    inst_core  <= me_core[read_entry];
    inst_id    <= me_id[read_entry];
    inst_mesi  <= me_mesi[read_entry];
  end

  // An upgrade that lost its copy installs into the way whose invalidation
  // may still be queued, so an install waits until no change for its way is
  // queued. The invalidation leaves the pending-snoop FIFO long before the
  // reissued request can complete.
  logic inst_queued;

  always_comb begin
    inst_queued = 1'b0;
    for (int q = 0; q < WRITE_DEPTH; q++) begin
      if (wq_valid[q] && wq_set[q] == inst_set && wq_way[q] == inst_way) begin
        inst_queued = 1'b1;
      end
    end
  end

  assign cand_queue   = wq_count != 0;
  assign cand_install = inst_valid && !inst_queued && rsp_count[inst_core] != 0 && da_count != 0;
  assign cand_hint    = hint_valid && !l1_valid;
  assign eng_want     = online_q && (eng_st == ES_HOLD ||
                                     (eng_st == ES_IDLE && (cand_queue || cand_install || cand_hint)));

  // SLOT ARBITER: snoop, then tag write, then core lookup
  assign slot_snoop  = s1_read;
  assign slot_engine = !s1_read && eng_want;
  assign slot_lookup = !s1_read && !eng_want && l1_valid;
  assign eng_take    = slot_engine && eng_st == ES_IDLE;
  assign eng_write   = slot_engine && eng_st == ES_HOLD;

  assign take_queue     = eng_take && cand_queue && (!cand_install || !eng_turn);
  assign take_install   = eng_take && cand_install && !take_queue;
  assign take_hint      = eng_take && !cand_queue && !cand_install;
  assign wq_pop         = take_queue;
  assign inst_take      = take_install;
  assign inst_take_core = inst_core;

  // WRITE AGE LIMIT
  // Below the high-water mark a snoop every cycle would hold a single write
  // back for good. Once a ready write has waited WRITE_WAIT_LIMIT cycles the
  // next non-priority snoop is retried without a read and the slot goes to
  // the write. A write needs two slots with a cycle between them, so 4 keeps
  // it within 11 cycles, under the 15-cycle replay wait of the lookups it
  // holds back, and retries at most one snoop in five.
  logic                                  write_ready;
  logic [$clog2(WRITE_WAIT_LIMIT+1)-1:0] write_wait;

  assign write_ready = eng_st == ES_HOLD || (eng_st == ES_IDLE && (cand_queue || cand_install));
  assign write_late  = write_wait == $bits(write_wait)'(WRITE_WAIT_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_wait <= '0;
    end else if (!write_ready || slot_engine) begin
      write_wait <= '0;
    end else if (!write_late) begin
      write_wait <= write_wait + 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // TAG SRAMS
  // ---------------------------------------------------------------------
  logic               sram_read;
  logic               sram_ce_a;
  logic               sram_ce_b;
  logic               sram_we_a;
  logic               sram_we_b;
  logic [SET_W-1:0]   sram_addr;
  logic [127:0]       sram_wdata;

  // Reads take both SRAMs, and an engine write only the one holding its way.
  always_comb begin
    sram_read  = slot_snoop || eng_take || slot_lookup;
    sram_we_a  = clearing || (eng_write && !eng_way[2]);
    sram_we_b  = clearing || (eng_write && eng_way[2]);
    sram_ce_a  = sram_read || sram_we_a;
    sram_ce_b  = sram_read || sram_we_b;
    sram_wdata = clearing ? '0 : hold_row;
    if (clearing) begin
      sram_addr = clear_set;
    end else if (slot_snoop) begin
      sram_addr = s1_set;
    end else if (eng_write) begin
      sram_addr = eng_set;
    end else if (take_queue) begin
      sram_addr = wq_set[wq_head];
    end else if (take_install) begin
      sram_addr = inst_set;
    end else if (take_hint) begin
      sram_addr = hint_set;
    end else begin
      sram_addr = l1_addr[SET_W-1:0];
    end
  end

  hca_sram_256x128 u_sram_a (
    .clk   (clk),
    .ce    (sram_ce_a),
    .we    (sram_we_a),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (rdata_a)
  );

  hca_sram_256x128 u_sram_b (
    .clk   (clk),
    .ce    (sram_ce_b),
    .we    (sram_we_b),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (rdata_b)
  );

  // owner of the read data in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rd_kind <= RK_NONE;
    end else if (slot_snoop) begin
      rd_kind <= RK_SNOOP;
    end else if (eng_take) begin
      rd_kind <= RK_ENGINE;
    end else if (slot_lookup) begin
      rd_kind <= RK_LOOKUP;
    end else begin
      rd_kind <= RK_NONE;
    end
  end

  always_ff @(posedge clk) begin
    rd_tag <= slot_snoop ? s1_addr[BADDR_W-1:SET_W] : l1_addr[BADDR_W-1:SET_W];
    rd_set <= sram_addr;
  end

  // ---------------------------------------------------------------------
  // WRITE ENGINE
  // ---------------------------------------------------------------------
  logic [127:0]       merge_row;
  logic [31:0]        half_way [4];
  logic [3:0]         half_hint;
  logic [3:0]         merge_mask;
  logic [3:0]         merge_repl_or;
  logic [3:0]         merge_repl;
  logic               merge_hint;

  assign merge_hint = hint_valid && hint_set == eng_set;
  assign half_hint  = eng_way[2] ? hint_mask[7:4] : hint_mask[3:0];

  // Replacement bits are not-recently-used marks, kept per SRAM because a
  // write covers only the half of its way. The merge sets the marks of
  // hinted and installed ways and, when that would mark all four, keeps
  // only those. Hints for the other half are dropped.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      half_way[h]      = eng_way[2] ? rd_way[4+h] : rd_way[h];
      merge_mask[h]    = (merge_hint && half_hint[h]) ||
                         (eng_kind == EK_INSTALL && eng_way[1:0] == 2'(h));
      merge_repl_or[h] = merge_mask[h] ||
                         (half_way[h][1] && !(eng_kind == EK_SCRUB && eng_way[1:0] == 2'(h)));
    end
    merge_repl = &merge_repl_or ? merge_mask : merge_repl_or;
    for (int h = 0; h < 4; h++) begin
      merge_row[32*h +: 32] = {half_way[h][31:2], merge_repl[h],
                               half_way[h][0] ^ half_way[h][1] ^ merge_repl[h]};
      if (eng_way[1:0] == 2'(h)) begin
        case (eng_kind)
          EK_STATE: begin
            merge_row[32*h +: 32] = {half_way[h][31:4], eng_state, merge_repl[h],
                                     half_way[h][0] ^ half_way[h][1] ^ merge_repl[h] ^
                                     (^half_way[h][3:2]) ^ (^eng_state)};
          end
          EK_SCRUB: begin
            merge_row[32*h +: 32] = '0;
          end
          EK_INSTALL: begin
            merge_row[32*h +: 32] = {eng_tag, eng_state, merge_repl[h],
                                     (^eng_tag) ^ (^eng_state) ^ merge_repl[h]};
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      eng_st   <= ES_IDLE;
      eng_kind <= EK_STATE;
      eng_turn <= 1'b0;
    end else if (take_queue) begin
      eng_st   <= ES_READ;
      eng_kind <= wq_scrub[wq_head] ? EK_SCRUB : EK_STATE;
      eng_turn <= 1'b1;
    end else if (take_install) begin
      eng_st   <= ES_READ;
      eng_kind <= EK_INSTALL;
      eng_turn <= 1'b0;
    end else if (take_hint) begin
      eng_st   <= ES_READ;
      eng_kind <= EK_HINT;
    end else if (eng_st == ES_READ) begin
      eng_st <= ES_HOLD;
    end else if (eng_write) begin
      eng_st <= ES_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue) begin
      eng_set   <= wq_set[wq_head];
      eng_way   <= wq_way[wq_head];
      eng_state <= wq_state[wq_head];
    end else if (take_install) begin
      eng_set   <= inst_set;
      eng_way   <= inst_way;
      eng_state <= inst_mesi;
      eng_entry <= inst_entry;
      eng_tag   <= inst_tag;
      eng_core  <= inst_core;
      eng_id    <= inst_id;
    end else if (take_hint) begin
      eng_set <= hint_set;
      eng_way <= {hint_mask[3:0] == '0, 2'd0};  // selects the half only
    end
  end

  logic hold_clk;

  hca_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (eng_st == ES_READ),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_row <= merge_row;
  end

  // ---------------------------------------------------------------------
  // LOOKUP STAGE 2: TAG COMPARE, BUFFER COMPARES, VICTIM CHOICE
  // ---------------------------------------------------------------------
  logic [1:0]          p2_kind;
  logic [1:0]          p2_op;
  logic [BADDR_W-1:0]  p2_addr;
  logic [1:0]          p2_core;
  logic [CID_W-1:0]    p2_id;
  logic [WAY_W-1:0]    p2_way;
  logic [1:0]          p2_mesi;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      p2_kind <= PK_NONE;
    end else if (slot_lookup) begin
      p2_kind <= PK_LOOKUP;
    end else if (eng_write && eng_kind == EK_INSTALL) begin
      p2_kind <= PK_INSTALL;
    end else begin
      p2_kind <= PK_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_lookup) begin
      p2_op    <= l1_op;
      p2_addr  <= l1_addr;
      p2_core  <= l1_core;
      p2_id    <= l1_id;
    end else begin
      p2_op    <= COP_READ;
      p2_addr  <= {eng_tag, eng_set};
      p2_core  <= eng_core;
      p2_id    <= eng_id;
    end
    p2_way  <= eng_way;
    p2_mesi <= eng_state;
  end

  logic [SET_W-1:0]       p2_set;
  logic [MISS_DEPTH-1:0]  l2_set_eq;
  logic [MISS_DEPTH-1:0]  l2_line_eq;
  logic [WAYS-1:0]        l2_reserved;
  logic [WAYS-1:0]        l2_pending;
  logic [WAYS-1:0]        l2_hit;
  logic                   l2_hit_any;
  logic [1:0]             l2_hit_state;
  logic [WAY_W-1:0]       l2_hit_way;
  logic                   l2_line_any;
  logic [INDEX_W-1:0]     l2_line_entry;
  logic                   l2_res_any;
  logic [INDEX_W-1:0]     l2_res_entry;
  logic [WAYS-1:0]        l2_eligible;
  logic                   l2_victim_found;
  logic [WAY_W-1:0]       l2_victim_way;
  logic                   l2_found_invalid;
  logic [WAY_W-1:0]       l2_way_invalid;
  logic                   l2_found_old;
  logic [WAY_W-1:0]       l2_way_old;
  logic [WAY_W-1:0]       l2_way_any;

  assign p2_set = p2_addr[SET_W-1:0];

  always_comb begin
    for (int e = 0; e < MISS_DEPTH; e++) begin
      l2_set_eq[e]  = me_line[e][SET_W-1:0] == p2_set;
      l2_line_eq[e] = me_active[e] && l2_set_eq[e] &&
                      me_line[e][BADDR_W-1:SET_W] == p2_addr[BADDR_W-1:SET_W];
    end
    // ways held by misses and by state changes not yet written
    l2_reserved = '0;
    l2_pending  = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int e = 0; e < MISS_DEPTH; e++) begin
        if (me_active[e] && l2_set_eq[e] && me_way[e] == WAY_W'(w)) begin
          l2_reserved[w] = 1'b1;
        end
      end
      for (int i = 0; i < SNOOP_DEPTH; i++) begin
        if (sf_valid[i] && sf_write[i] && sf_set[i] == p2_set && sf_way[i] == WAY_W'(w)) begin
          l2_pending[w] = 1'b1;
        end
      end
      for (int q = 0; q < WRITE_DEPTH; q++) begin
        if (wq_valid[q] && wq_set[q] == p2_set && wq_way[q] == WAY_W'(w)) begin
          l2_pending[w] = 1'b1;
        end
      end
      if (eng_target && eng_set == p2_set && eng_way == WAY_W'(w)) begin
        l2_pending[w] = 1'b1;
      end
    end
  end

  always_comb begin
    l2_hit_any   = 1'b0;
    l2_hit_state = MESI_I;
    l2_hit_way   = '0;
    for (int w = 0; w < WAYS; w++) begin
      l2_hit[w]    = rd_tag_eq[w] && rd_mesi[w] != MESI_I && !rd_err[w];
      l2_hit_any   = l2_hit_any | l2_hit[w];
      l2_hit_state = l2_hit_state | (l2_hit[w] ? rd_mesi[w] : MESI_I);
      l2_hit_way   = l2_hit_way | (l2_hit[w] ? WAY_W'(w) : '0);
    end
  end

  always_comb begin
    l2_line_any   = |l2_line_eq;
    l2_line_entry = '0;
    l2_res_any    = 1'b0;
    l2_res_entry  = '0;
    for (int e = MISS_DEPTH - 1; e >= 0; e--) begin
      if (l2_line_eq[e]) begin
        l2_line_entry = INDEX_W'(e);
      end
      if (me_active[e] && l2_set_eq[e] && l2_hit[me_way[e]]) begin
        l2_res_any   = 1'b1;
        l2_res_entry = INDEX_W'(e);
      end
    end
  end

  // victim: invalid way first, then a way without its replacement mark
  // A way with a miss entry or with a state change not yet written is never
  // taken, because the change would land on the new line. A hit on such a
  // way is replayed for the same reason.
  always_comb begin
    l2_found_invalid = 1'b0;
    l2_way_invalid   = '0;
    l2_found_old     = 1'b0;
    l2_way_old       = '0;
    l2_way_any       = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      l2_eligible[w] = !l2_reserved[w] && !l2_pending[w];
      if (l2_eligible[w] && (rd_mesi[w] == MESI_I || rd_err[w])) begin
        l2_found_invalid = 1'b1;
        l2_way_invalid   = WAY_W'(w);
      end
      if (l2_eligible[w] && !rd_repl[w]) begin
        l2_found_old = 1'b1;
        l2_way_old   = WAY_W'(w);
      end
      if (l2_eligible[w]) begin
        l2_way_any = WAY_W'(w);
      end
    end
    l2_victim_found = |l2_eligible;
    if (l2_found_invalid) begin
      l2_victim_way = l2_way_invalid;
    end else if (l2_found_old) begin
      l2_victim_way = l2_way_old;
    end else begin
      l2_victim_way = l2_way_any;
    end
  end

  // ---------------------------------------------------------------------
  // LOOKUP STAGE 3 REGISTERS
  // ---------------------------------------------------------------------
  logic [1:0]          p3_kind;
  logic [1:0]          p3_op;
  logic [BADDR_W-1:0]  p3_addr;
  logic [CID_W-1:0]    p3_id;
  logic [WAY_W-1:0]    p3_way;
  logic [1:0]          p3_mesi;
  logic                p3_hit_any;
  logic [1:0]          p3_hit_state;
  logic [WAY_W-1:0]    p3_hit_way;
  logic                p3_pend_hit;
  logic                p3_line_any;
  logic [INDEX_W-1:0]  p3_line_entry;
  logic                p3_res_any;
  logic [INDEX_W-1:0]  p3_res_entry;
  logic                p3_err_any;
  logic [WAY_W-1:0]    p3_err_way;
  logic                p3_scrub_ok;
  logic                p3_victim_found;
  logic [WAY_W-1:0]    p3_victim_way;
  logic [TAG_W-1:0]    p3_victim_tag;
  logic                p3_victim_valid;
  logic                p3_victim_dirty;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      p3_kind <= PK_NONE;
    end else begin
      p3_kind <= p2_kind;
    end
  end

  always_ff @(posedge clk) begin
    p3_op           <= p2_op;
    p3_addr         <= p2_addr;
    p3_core         <= p2_core;
    p3_id           <= p2_id;
    p3_way          <= p2_way;
    p3_mesi         <= p2_mesi;
    p3_hit_any      <= l2_hit_any;
    p3_hit_state    <= l2_hit_state;
    p3_hit_way      <= l2_hit_way;
    p3_pend_hit     <= |(l2_hit & l2_pending);
    p3_line_any     <= l2_line_any;
    p3_line_entry   <= l2_line_entry;
    p3_res_any      <= l2_res_any;
    p3_res_entry    <= l2_res_entry;
    p3_err_any      <= rd_err_any;
    p3_err_way      <= rd_err_way;
    p3_scrub_ok     <= !l2_reserved[rd_err_way] && !l2_pending[rd_err_way];
    p3_victim_found <= l2_victim_found;
    p3_victim_way   <= l2_victim_way;
    p3_victim_tag   <= rd_way[l2_victim_way][31:4];
    p3_victim_valid <= rd_mesi[l2_victim_way] != MESI_I && !rd_err[l2_victim_way];
    p3_victim_dirty <= rd_mesi[l2_victim_way] == MESI_M && !rd_err[l2_victim_way];
  end

  // ---------------------------------------------------------------------
  // LOOKUP STAGE 3: OUTCOME
  // ---------------------------------------------------------------------
  // Parity rule: with checking enabled a way that fails parity is invalid
  // for the compare. When no good way holds the line and a way of the set
  // failed, the line may have been in that way, so the core gets CST_ERROR
  // and the first failed way is cleared by a tag write (unless a miss or a
  // state change holds it). A hit in a good way is answered normally.
  logic                p3_lookup;
  logic [SET_W-1:0]    p3_set;
  logic                l3_block;    // no tag change may start from this lookup
  logic                l3_rsp;
  logic [1:0]          l3_status;
  logic [1:0]          l3_state;
  logic                l3_da;
  logic                l3_hint;
  logic                l3_store;
  logic                l3_scrub;
  logic                l3_alloc;
  logic                l3_replay;
  logic                l3_wait_entry;
  logic [INDEX_W-1:0]  l3_wait_index;
  logic                l3_free_any;
  logic [INDEX_W-1:0]  l3_free_entry;
  logic                last_change;
  logic [SET_W-1:0]    last_change_set;
  logic                mq_room;

  // A tag change started here could be missed by the snoops in stages 1
  // and 2 and by the next lookup, so a lookup that needs one while a snoop
  // or the previous change is on its set is replayed instead.
  assign p3_lookup = p3_kind == PK_LOOKUP;
  assign p3_set    = p3_addr[SET_W-1:0];
  assign l3_block  = (s1_valid && !s1_own && s1_set == p3_set) ||
                     (s2_read && s2_set == p3_set) ||
                     (last_change && last_change_set == p3_set);

  always_comb begin
    l3_free_any   = 1'b0;
    l3_free_entry = '0;
    for (int e = MISS_DEPTH - 1; e >= 0; e--) begin
      if (me_free[e]) begin
        l3_free_any   = 1'b1;
        l3_free_entry = INDEX_W'(e);
      end
    end
  end

  always_comb begin
    l3_rsp        = 1'b0;
    l3_status     = CST_HIT;
    l3_state      = MESI_I;
    l3_da         = 1'b0;
    l3_hint       = 1'b0;
    l3_store      = 1'b0;
    l3_scrub      = 1'b0;
    l3_alloc      = 1'b0;
    l3_replay     = 1'b0;
    l3_wait_entry = 1'b0;
    l3_wait_index = '0;
    if (p3_op[1]) begin
      l3_rsp    = 1'b1;
      l3_status = CST_ERROR;
    end else if (p3_line_any) begin
      l3_replay     = 1'b1;
      l3_wait_entry = 1'b1;
      l3_wait_index = p3_line_entry;
    end else if (p3_hit_any) begin
      if (p3_res_any) begin
        l3_replay     = 1'b1;
        l3_wait_entry = 1'b1;
        l3_wait_index = p3_res_entry;
      end else if (p3_pend_hit) begin
        l3_replay = 1'b1;
      end else if (p3_op == COP_READ) begin
        l3_rsp   = 1'b1;
        l3_state = p3_hit_state == MESI_S ? MESI_S : MESI_E;
        l3_da    = 1'b1;
        l3_hint  = 1'b1;
      end else if (p3_hit_state == MESI_M) begin
        l3_rsp   = 1'b1;
        l3_state = MESI_M;
        l3_da    = 1'b1;
        l3_hint  = 1'b1;
      end else if (l3_block || !mq_room || (p3_hit_state == MESI_E && wq_high_q)) begin
        l3_replay = 1'b1;
      end else if (p3_hit_state == MESI_E) begin
        l3_rsp   = 1'b1;
        l3_state = MESI_M;
        l3_da    = 1'b1;
        l3_hint  = 1'b1;
        l3_store = 1'b1;
      end else if (l3_free_any) begin
        l3_alloc = 1'b1;
      end else begin
        l3_rsp    = 1'b1;
        l3_status = CST_RETRY;
      end
    end else if (p3_err_any) begin
      l3_rsp    = 1'b1;
      l3_status = CST_ERROR;
      l3_scrub  = p3_scrub_ok && !l3_block && !wq_high_q;
    end else if (!p3_victim_found || l3_block || !mq_room) begin
      l3_replay = 1'b1;
    end else if (l3_free_any) begin
      l3_alloc = 1'b1;
    end else begin
      l3_rsp    = 1'b1;
      l3_status = CST_RETRY;
    end
    if (l3_replay && !rq_free_any) begin
      l3_replay = 1'b0;
      l3_rsp    = 1'b1;
      l3_status = CST_RETRY;
    end
  end

  assign l3_release_rsp = p3_lookup && !l3_rsp;
  assign l3_release_da  = p3_lookup && !l3_da;
  assign pb_valid       = p3_lookup && (l3_store || l3_scrub);
  assign pb_scrub       = l3_scrub;
  assign pb_set         = p3_set;
  assign pb_way         = l3_scrub ? p3_err_way : p3_hit_way;
  assign pb_state       = l3_scrub ? MESI_I : MESI_M;
  assign rq_push        = p3_lookup && l3_replay;
  assign rq_push_wait_entry = l3_wait_entry;
  assign rq_push_entry  = l3_wait_index;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      last_change <= 1'b0;
    end else begin
      last_change <= p3_lookup && (l3_alloc || l3_store || l3_scrub);
    end
  end

  always_ff @(posedge clk) begin
    last_change_set <= p3_set;
  end

  // replay queue
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rq_valid      <= '0;
      rq_wait_entry <= '0;
      for (int i = 0; i < REPLAY_DEPTH; i++) begin
        rq_entry[i] <= '0;
        rq_timer[i] <= '0;
      end
    end else begin
      for (int i = 0; i < REPLAY_DEPTH; i++) begin
        if (rq_timer[i] != 4'd0) begin
          rq_timer[i] <= rq_timer[i] - 4'd1;
        end
        if (rq_wait_entry[i] && !me_active[rq_entry[i]]) begin
          rq_wait_entry[i] <= 1'b0;
        end
      end
      if (rq_pop) begin
        rq_valid[rq_ready_index] <= 1'b0;
      end
      if (rq_push) begin
        rq_valid[rq_free_index]      <= 1'b1;
        rq_wait_entry[rq_free_index] <= rq_push_wait_entry;
        rq_entry[rq_free_index]      <= rq_push_entry;
        rq_timer[rq_free_index]      <= rq_push_wait_entry ? 4'd0 : REPLAY_WAIT;
      end
    end
  end

  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_replay_slot
    logic slot_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (p3_lookup && !rq_valid[i] && rq_free_index == 2'(i)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [1:0]         slot_op;
    logic [BADDR_W-1:0] slot_addr;
    logic [1:0]         slot_core;
    logic [CID_W-1:0]   slot_id;

    always_ff @(posedge slot_clk) begin
      slot_op   <= p3_op;
      slot_addr <= p3_addr;
      slot_core <= p3_core;
      slot_id   <= p3_id;
    end

    assign rq_op[i]   = slot_op;
    assign rq_addr[i] = slot_addr;
    assign rq_core[i] = slot_core;
    assign rq_id[i]   = slot_id;
  end

  // replacement hint
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hint_valid <= 1'b0;
      hint_set   <= '0;
      hint_mask  <= '0;
    end else begin
      if (eng_st == ES_READ && merge_hint) begin
        hint_valid <= 1'b0;
      end
      if (p3_lookup && l3_hint) begin
        hint_valid <= 1'b1;
        hint_set   <= p3_set;
        if (hint_valid && hint_set == p3_set && !(eng_st == ES_READ && merge_hint)) begin
          hint_mask <= hint_mask | (WAYS'(1) << p3_hit_way);
        end else begin
          hint_mask <= WAYS'(1) << p3_hit_way;
        end
      end
    end
  end

  // core response, array command and event registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rsp_valid  <= 1'b0;
      rsp_core   <= '0;
      rsp_id     <= '0;
      rsp_state  <= MESI_I;
      rsp_status <= CST_HIT;
      da_valid   <= 1'b0;
      da_set     <= '0;
      da_way     <= '0;
      da_core    <= '0;
      da_id      <= '0;
      evt_miss   <= 1'b0;
    end else begin
      rsp_valid  <= (p3_lookup && l3_rsp) || p3_kind == PK_INSTALL;
      rsp_core   <= p3_core;
      rsp_id     <= p3_id;
      rsp_state  <= p3_lookup ? l3_state : p3_mesi;
      rsp_status <= p3_lookup ? l3_status : CST_FILL;
      da_valid   <= (p3_lookup && l3_da) || p3_kind == PK_INSTALL;
      da_set     <= p3_set;
      da_way     <= p3_lookup ? p3_hit_way : p3_way;
      da_core    <= p3_core;
      da_id      <= p3_id;
      evt_miss   <= p3_lookup && l3_alloc;
    end
  end

  // parity error report, one per read of a snoop or lookup
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      par_err_valid <= 1'b0;
      par_err_set   <= '0;
      par_err_way   <= '0;
    end else begin
      par_err_valid <= (rd_kind == RK_SNOOP || rd_kind == RK_LOOKUP) && rd_err_any;
      par_err_set   <= rd_set;
      par_err_way   <= rd_err_way;
    end
  end

  // ---------------------------------------------------------------------
  // MESSAGES TO THE BUS INTERFACE
  // ---------------------------------------------------------------------
  // An allocation queues its miss message and, for a dirty victim, the
  // castout right behind it. The miss leaves only with credits for both
  // and a queued castout goes ahead of everything else, so the castout
  // always follows its miss in the next cycle.
  //
  // One credit is kept for interventions. Misses can sit in the bus
  // interface's input queue until a transaction-table entry frees, and
  // without the reserve two agents could each wait on the other's
  // intervention. The bus interface takes a reop straight into its table,
  // like an intervention, so a reop may use the reserve too.
  //
  // Every lost upgrade owes one BQ_REOP, flagged in its entry. Reops go
  // ahead of interventions so that they reach the bus interface before the
  // retried request is reissued. A reop is read out through the install
  // registers, which also spaces them at least two cycles apart, as the
  // bus interface keeps only two waiting reops per bank.
  logic [MSG_DEPTH-1:0] mq_valid;
  logic [MSG_DEPTH-1:0] mq_castout;
  logic [1:0]           mq_op    [MSG_DEPTH];
  logic [BADDR_W-1:0]   mq_addr  [MSG_DEPTH];
  logic [WAY_W-1:0]     mq_way   [MSG_DEPTH];
  logic [ENTRY_W-1:0]   mq_entry [MSG_DEPTH];
  logic [1:0]           mq_head;
  logic [1:0]           mq_tail;
  logic [2:0]           mq_count;
  logic                 mq_push_miss;
  logic                 mq_push_co;
  logic [1:0]           mq_co_slot;
  logic [2:0]           bq_count;
  logic                 bq_free;
  logic                 bq_send;
  logic                 bq_send_co;
  logic                 bq_send_miss;
  logic                 head_pair;

  assign mq_room      = mq_count <= 3'(MSG_DEPTH - 2);
  assign mq_push_miss = p3_lookup && l3_alloc;
  assign mq_push_co   = mq_push_miss && !p3_hit_any && p3_victim_dirty;
  assign mq_co_slot   = mq_tail + 2'd1;
  assign head_pair    = mq_valid[mq_head + 2'd1] && mq_castout[mq_head + 2'd1];

  assign bq_free      = bq_count != 0;
  assign bq_send_co   = bq_free && mq_valid[mq_head] && mq_castout[mq_head];
  assign bq_send_reop = bq_free && !bq_send_co && reop_loaded;
  assign bq_send_iv   = bq_free && !bq_send_co && !bq_send_reop && iv_send_any;
  assign bq_send_miss = !bq_send_co && !bq_send_reop && !iv_send_any && mq_valid[mq_head] &&
                        !mq_castout[mq_head] &&
                        bq_count > BQ_RESERVE + (head_pair ? 3'd1 : 3'd0);
  assign bq_send      = bq_send_co || bq_send_iv || bq_send_reop || bq_send_miss;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mq_valid   <= '0;
      mq_castout <= '0;
      mq_head    <= '0;
      mq_tail    <= '0;
      mq_count   <= '0;
    end else begin
      if (bq_send_co || bq_send_miss) begin
        mq_valid[mq_head] <= 1'b0;
        mq_head           <= mq_head + 2'd1;
      end
      if (mq_push_miss) begin
        mq_valid[mq_tail]   <= 1'b1;
        mq_castout[mq_tail] <= 1'b0;
      end
      if (mq_push_co) begin
        mq_valid[mq_co_slot]   <= 1'b1;
        mq_castout[mq_co_slot] <= 1'b1;
      end
      mq_tail  <= mq_tail + {1'b0, mq_push_miss} + {1'b0, mq_push_co};
      mq_count <= mq_count + {2'd0, mq_push_miss} + {2'd0, mq_push_co}
                  - {2'd0, bq_send_co || bq_send_miss};
    end
  end

  always_ff @(posedge clk) begin
    if (mq_push_miss) begin
      mq_op[mq_tail]    <= p3_hit_any ? FOP_UPGRADE : (p3_op == COP_RFO ? FOP_RFO : FOP_READ);
      mq_addr[mq_tail]  <= p3_addr;
      mq_way[mq_tail]   <= p3_hit_any ? p3_hit_way : p3_victim_way;
      mq_entry[mq_tail] <= ENTRY_W'(l3_free_entry);
    end
    if (mq_push_co) begin
      mq_op[mq_co_slot]    <= FOP_CASTOUT;
      mq_addr[mq_co_slot]  <= {p3_victim_tag, p3_set};
      mq_way[mq_co_slot]   <= p3_victim_way;
      mq_entry[mq_co_slot] <= ENTRY_W'(l3_free_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bq_count <= OUT_CREDITS;
      bq_valid <= 1'b0;
    end else begin
      bq_count <= bq_count + {2'd0, bq_credit_q} - {2'd0, bq_send};
      bq_valid <= bq_send;
    end
  end

  always_ff @(posedge clk) begin
    if (bq_send_reop) begin
      bq_kind  <= BQ_REOP;
      bq_op    <= FOP_RFO;
      bq_addr  <= {inst_tag, inst_set};
      bq_way   <= inst_way;
      bq_entry <= ENTRY_W'(inst_entry);
      bq_tid   <= '0;
    end else if (bq_send_iv) begin
      bq_kind  <= BQ_INTERVENTION;
      bq_op    <= FOP_READ;
      bq_addr  <= {TAG_W'(0), iv_set[iv_send_index]};
      bq_way   <= iv_way[iv_send_index];
      bq_entry <= '0;
      bq_tid   <= iv_tid[iv_send_index];
    end else begin
      bq_kind  <= mq_castout[mq_head] ? BQ_CASTOUT : BQ_MISS;
      bq_op    <= mq_op[mq_head];
      bq_addr  <= mq_addr[mq_head];
      bq_way   <= mq_way[mq_head];
      bq_entry <= mq_entry[mq_head];
      bq_tid   <= TID_W'(!mq_castout[mq_head] && head_pair);  // castout follows
    end
  end

  // ---------------------------------------------------------------------
  // MISS BUFFER
  // ---------------------------------------------------------------------
  logic                cr_own;
  logic [INDEX_W-1:0]  cr_entry;
  logic                s2_foreign_change;

  assign cr_own            = cr_valid_q && sf_own[sf_head];
  assign cr_entry          = sf_index[sf_head][INDEX_W-1:0];
  assign s2_foreign_change = s2_valid && !s2_own && s2_write && s2_new_state == MESI_I;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      me_coleft    <= '0;
      me_lost      <= '0;
      me_reop      <= '0;
      me_filled    <= '0;
      for (int e = 0; e < MISS_DEPTH; e++) begin
        me_state[e] <= MS_FREE;
        me_op[e]    <= FOP_READ;
        me_mesi[e]  <= MESI_I;
      end
    end else begin
      for (int e = 0; e < MISS_DEPTH; e++) begin
        // A foreign invalidation of a line whose upgrade is not on the bus
        // marks the copy lost when it is answered, not at its combined
        // response. The own upgrade snoop can be decided before that response
        // arrives, and retrying it into an RFO is correct whichever response
        // comes, while a null answer would be wrong if the line is lost.
        if (s2_foreign_change && s2_line_eq[e] && !s2_flight[e]) begin
          me_lost[e] <= 1'b1;
        end
        if (fill_valid_q && fill_entry_q == ENTRY_W'(e)) begin
          if (me_state[e] == MS_FILL) begin
            me_state[e] <= MS_READY;
          end else if (me_state[e] == MS_FLIGHT) begin
            me_filled[e] <= 1'b1;
          end
        end
        if (co_valid_q && co_entry_q == ENTRY_W'(e)) begin
          me_coleft[e] <= 1'b1;
          if (me_state[e] == MS_CASTOUT) begin
            me_state[e] <= MS_FREE;
          end
        end
      end

      // own snoop puts the entry on the bus
      // A lost upgrade answered retry stays waiting, so it retries no snoop
      // of its line, priority or not.
      if (s2_own_match && !s2_own_retry) begin
        me_state[s2_own_entry] <= MS_FLIGHT;
      end
      if (s2_reop) begin
        me_op[s2_own_entry]   <= FOP_RFO;
        me_reop[s2_own_entry] <= 1'b1;
      end
      if (bq_send_reop) begin
        me_reop[inst_entry] <= 1'b0;
      end

      // combined response of an own request
      if (cr_own) begin
        if (cr_retry) begin
          me_state[cr_entry] <= MS_WAIT;
        end else begin
          if (me_op[cr_entry] == FOP_UPGRADE ||
              me_filled[cr_entry] || (fill_valid_q && fill_entry_q == ENTRY_W'(cr_entry))) begin
            me_state[cr_entry] <= MS_READY;
          end else begin
            me_state[cr_entry] <= MS_FILL;
          end
          if (me_op[cr_entry] == FOP_READ) begin
            me_mesi[cr_entry] <= cr_resp_q == RESP_NULL ? MESI_E : MESI_S;
          end
        end
      end

      // install
      if (take_install) begin
        me_state[inst_entry] <= MS_WRITE;
      end
      if (eng_write && eng_kind == EK_INSTALL) begin
        if (me_vdirty[eng_entry] && !me_coleft[eng_entry] &&
            !(co_valid_q && co_entry_q == ENTRY_W'(eng_entry))) begin
          me_state[eng_entry] <= MS_CASTOUT;
        end else begin
          me_state[eng_entry] <= MS_FREE;
        end
      end

      // allocation
      if (p3_lookup && l3_alloc) begin
        me_state[l3_free_entry]     <= MS_WAIT;
        me_coleft[l3_free_entry]    <= 1'b0;
        me_lost[l3_free_entry]      <= 1'b0;
        me_filled[l3_free_entry]    <= 1'b0;
        if (p3_hit_any) begin
          me_op[l3_free_entry]   <= FOP_UPGRADE;
          me_mesi[l3_free_entry] <= MESI_M;
        end else begin
          me_op[l3_free_entry]   <= p3_op == COP_RFO ? FOP_RFO : FOP_READ;
          me_mesi[l3_free_entry] <= p3_op == COP_RFO ? MESI_M : MESI_E;
        end
      end
    end
  end

  // Every lookup writes its line into the first free entry, which becomes
  // valid only when the lookup allocates. An RFO that hits S is an upgrade
  // of its own way without a victim.
  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_entry
    logic entry_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (p3_lookup && me_free[e] && l3_free_entry == INDEX_W'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [BADDR_W-1:0] entry_line;
    logic [1:0]         entry_core;
    logic [CID_W-1:0]   entry_id;
    logic [WAY_W-1:0]   entry_way;
    logic               entry_vvalid;
    logic               entry_vdirty;

    always_ff @(posedge entry_clk) begin
      entry_line   <= p3_addr;
      entry_core   <= p3_core;
      entry_id     <= p3_id;
      entry_way    <= p3_hit_any ? p3_hit_way : p3_victim_way;
      entry_vvalid <= !p3_hit_any && p3_victim_valid;
      entry_vdirty <= !p3_hit_any && p3_victim_dirty;
    end

    assign me_line[e]   = entry_line;
    assign me_core[e]   = entry_core;
    assign me_id[e]     = entry_id;
    assign me_way[e]    = entry_way;
    assign me_vvalid[e] = entry_vvalid;
    assign me_vdirty[e] = entry_vdirty;
  end

  // ---------------------------------------------------------------------
  // ASSERTIONS
  // ---------------------------------------------------------------------
  logic [SET_W-1:0] head_set;
  logic [WAY_W-1:0] head_way;

  assign head_set = sf_set[sf_head];
  assign head_way = sf_way[sf_head];

  logic checks_on;

  hca_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_q),
    .enable (checks_on)
  );

  always_ff @(posedge clk) begin
    if (rst_q && checks_on) begin
      // every combined response has its snoop, and its delay bounds the FIFO
      assert (!cr_valid_q || sf_valid[sf_head]);
      assert (!s2_valid || !sf_valid[sf_tail] || (cr_valid_q && sf_tail == sf_head));
      // the write queue has room for the high-water mark and priority snoops
      assert (!pa_append || !wq_valid[wq_tail]);
      assert (!pb_append || !wq_valid[pb_slot]);
      assert (!(cr_push && pb_valid && head_set == pb_set && head_way == pb_way));
      // intervention slots follow their credits
      assert (!s2_push_iv || !iv_valid[iv_alloc_index]);
      assert (iv_free <= 4'(IV_SLOTS));
      // an agent holds one priority write and one intervention at most
      assert (!(s2_push_write && s2_prio && (s2_agent_bit & hold_write) != '0));
      assert (!(s2_push_iv && s2_prio && (s2_agent_bit & hold_iv) != '0));
      // credits
      assert (!lkp_valid_q || lf_count < 3'(LKP_DEPTH));
      assert (bq_count <= OUT_CREDITS && da_count <= DA_CREDITS);
      // allocation from a free entry, install from a ready one
      assert (!(p3_lookup && l3_alloc) || me_free[l3_free_entry]);
      assert (!take_install || me_state[inst_entry] == MS_READY);
      // a reop leaves once, for an owed entry
      assert (!bq_send_reop || me_reop[inst_entry]);
      // no state change of an installing way is still waiting for its response
      for (int i = 0; i < SNOOP_DEPTH; i++) begin
        assert (!(take_install && sf_valid[i] && sf_write[i] && sf_set[i] == inst_set && sf_way[i] == inst_way));
      end
    end
  end

endmodule
