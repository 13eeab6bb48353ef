// Fabric transaction table with allocation, backoff and the reissue scheduler.
module hca_bi_table
  import hca_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [AGENT_W-1:0]            cfg_agent_id,
  input  logic [3:0]                    cfg_backoff_base,

  // BANK QUEUE HEADS
  input  logic [3:0]                    head_valid,
  input  logic [3:0][1:0]               head_kind,
  input  logic [3:0][1:0]               head_op,
  input  logic [3:0][BADDR_W-1:0]       head_addr,
  input  logic [3:0][WAY_W-1:0]         head_way,
  input  logic [3:0][ENTRY_W-1:0]       head_entry,
  input  logic [3:0]                    head_link,
  output logic [3:0]                    head_pop,
  input  logic [3:0]                    reop_valid,
  input  logic [3:0][ENTRY_W-1:0]       reop_entry,

  // PRIORITY-BLOCK TABLE
  input  logic [7:0][LINE_W-1:0]        block_addr,
  input  logic [7:0]                    block_hold,

  // COMBINED RESPONSE INPUT REGISTER
  input  logic                          cresp_valid,
  input  logic [1:0]                    cresp_resp,
  input  logic [TID_W-1:0]              cresp_tid,

  // REQUEST PORT
  input  logic                          req_credit,
  output logic                          req_valid,
  output logic [1:0]                    req_op,
  output logic [LINE_W-1:0]             req_addr,
  output logic [TID_W-1:0]              req_tid,
  output logic                          req_prio,
  output logic                          evt_req,
  output logic                          evt_req_retry,
  output logic                          evt_prio,

  // READ ENTRIES
  output logic [31:0][LINE_W-1:0]       read_addr,
  output logic [31:0][WAY_W-1:0]        read_way,
  output logic [31:0][ENTRY_W-1:0]      read_entry,
  output logic [31:0]                   read_co_pending,
  input  logic                          fill_complete_valid,
  input  logic [4:0]                    fill_complete_tag,
  output logic                          fill_defer,
  output logic                          left_fill_valid,

  // CASTOUT ENTRIES
  output logic [31:0][LINE_W-1:0]       co_addr,
  output logic [31:0][4:0]              co_link,     // read tag of the castout's miss
  output logic [31:0]                   co_valid,
  output logic [31:0]                   co_drain_ready,
  output logic                          co_cleared_valid,
  output logic [4:0]                    co_cleared_tag,
  input  logic                          co_read_valid,
  input  logic [4:0]                    co_read_tag,
  input  logic                          co_stored_valid,
  input  logic [4:0]                    co_stored_tag,
  input  logic                          co_drain_valid,
  input  logic [4:0]                    co_drain_tag,
  input  logic                          co_left_valid,
  input  logic [4:0]                    co_left_tag,
  output logic [ENTRY_W-1:0]            co_left_entry
);

  // ENTRY STATES
  localparam logic [2:0] ST_FREE         = 3'd0;
  localparam logic [2:0] ST_DRAIN        = 3'd1;  // castout: leaving from the castout SRAM
  localparam logic [2:0] ST_READY        = 3'd2;
  localparam logic [2:0] ST_ISSUED       = 3'd3;
  localparam logic [2:0] ST_BACKOFF      = 3'd4;
  localparam logic [2:0] ST_WAIT_FILL    = 3'd5;  // read: cresp done, data not yet written
  localparam logic [2:0] ST_WAIT_READ    = 3'd5;  // castout: cresp done, array not yet read
  localparam logic [2:0] ST_SENT         = 3'd6;  // castout: array read issued
  localparam logic [2:0] ST_WAIT_LEFT    = 3'd6;  // read: filled, its castout not yet left
  localparam logic [2:0] ST_STORED       = 3'd7;  // castout: line in the castout SRAM

  // A read follows its castout onto the fabric this many cycles later at the
  // earliest, so that the victim is read before the fill data can arrive.
  localparam int CASTOUT_LEAD = 4;

  // Slots of the request port register in the top
  localparam logic [2:0] REQ_CREDITS = 3'd4;

  function automatic logic [4:0] encode32(input logic [31:0] onehot);
    encode32 = '0;
    for (int i = 0; i < 32; i++) begin
      if (onehot[i]) begin
        encode32 = encode32 | 5'(i);
      end
    end
  endfunction

  function automatic logic [31:0] decode32(input logic [4:0] index);
    decode32 = '0;
    decode32[index] = 1'b1;
  endfunction

  // ENTRY FIELDS (0..31 reads, 32..63 castouts)
  logic [63:0][2:0]                 state;
  logic [63:0][3:0]                 retry_count;
  logic [63:0][9:0]                 wake;        // end of backoff on the cycle counter
  logic [31:0][1:0]                 read_op;
  logic [31:0]                      read_co_active;      // linked castout not yet left
  logic [31:0]                      read_co_wait_issue;  // linked castout not yet requested
  logic [31:0][4:0]                 co_link_tag;
  logic [9:0]                       cycle_count;

  // ALLOCATION STAGE A
  logic [5:0]                       read_free_count;
  logic [5:0]                       co_free_count;
  logic [3:0]                       acceptable;
  logic                             bank_grant_valid;
  logic [3:0]                       bank_grant;
  logic [1:0]                       bank_grant_index;
  logic                             pop_miss;
  logic                             pop_castout;

  // ALLOCATION STAGE B
  logic                             alloc_valid;
  logic [1:0]                       alloc_bank;
  logic [1:0]                       alloc_kind;
  logic [1:0]                       alloc_op;
  logic [BADDR_W-1:0]               alloc_addr;
  logic [WAY_W-1:0]                 alloc_way;
  logic [ENTRY_W-1:0]               alloc_entry;
  logic                             alloc_link;
  logic [LINE_W-1:0]                alloc_line;
  logic                             alloc_read;
  logic                             alloc_co;
  logic [31:0]                      read_free;
  logic [31:0]                      co_free;
  logic [31:0]                      new_read_slot;
  logic [31:0]                      new_co_slot;
  logic [4:0]                       new_read_tag;
  logic [63:0]                      alloc_select;

  // REOP QUEUES (two per bank)
  logic [3:0][1:0][ENTRY_W-1:0]     reop_slot;
  logic [3:0][1:0]                  reop_count;
  logic [3:0][1:0]                  reop_waiting;  // with this cycle's arrival
  logic [3:0][ENTRY_W-1:0]          reop_head;
  logic [3:0]                       reop_pending;
  logic [3:0]                       reop_urgent;
  logic [3:0]                       reop_request;
  logic                             reop_serve_valid;
  logic [3:0]                       reop_serve;
  logic [1:0]                       reop_bank;
  logic [ENTRY_W-1:0]               reop_index;
  logic [31:0]                      reop_hit;
  logic [31:0]                      co_left_onehot;
  logic [31:0]                      co_read_onehot;
  logic [31:0]                      co_stored_onehot;
  logic [31:0]                      co_drain_onehot;
  logic [31:0]                      fill_onehot;

  // MISS TO CASTOUT LINKS
  logic [3:0][4:0]                  link_tag;    // latest linked miss of each bank
  logic [4:0]                       read_link_tag;
  logic [4:0]                       issue_link_tag;
  logic [CASTOUT_LEAD-2:0]          lead_valid;
  logic [CASTOUT_LEAD-2:0][4:0]     lead_tag;
  logic [31:0]                      co_pending_clear;
  logic [31:0]                      co_active_clear;
  logic                             left_freed;
  logic [31:0]                      wait_issue_clear;

  // COMBINED RESPONSES
  logic                             own_cresp;
  logic [5:0]                       cresp_tag;
  logic                             cresp_retry;
  logic [63:0]                      cresp_select;
  logic [3:0]                       selected_count;
  logic [3:0]                       retry_next;
  logic [4:0]                       exponent_sum;
  logic [3:0]                       exponent;
  logic [9:0]                       window_mask;
  logic [9:0]                       random;
  logic [9:0]                       wake_next;
  logic [63:0]                      cresp_hit;
  logic                             retry_applied;
  logic [31:0]                      read_upgrade;
  logic                             upgrade_done;
  logic                             fill_freed;

  // SCHEDULER
  logic [2:0]                       credit_count;
  logic                             token_valid;
  logic [5:0]                       token_tag;
  logic [63:0]                      token_onehot;
  logic [63:0]                      prio_bit;
  logic [63:0]                      prio_ok;
  logic [31:0]                      read_ready;
  logic [31:0]                      co_ready;
  logic                             read_grant_valid;
  logic [31:0]                      read_grant;
  logic                             co_grant_valid;
  logic [31:0]                      co_grant;
  logic                             pick;
  logic                             pick_castout;
  logic [63:0]                      grant;
  logic [5:0]                       grant_tag;
  logic [LINE_W-1:0]                grant_addr;
  logic [1:0]                       grant_op;
  logic                             grant_prio;

  // ISSUE STAGE
  logic                             stage_valid;
  logic [5:0]                       stage_tag;
  logic [LINE_W-1:0]                stage_addr;
  logic [1:0]                       stage_op;
  logic                             stage_prio;
  logic [7:0]                       stage_match;
  logic                             stage_held;
  logic                             stage_issue;
  logic                             stage_cancel;
  logic                             stage_free;
  logic                             stage_reop;
  logic                             pick_reop;
  logic [1:0]                       issue_op;
  logic [63:0]                      cancel_onehot;

  // ENTRY VIEWS
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      read_free[i] = (state[i] == ST_FREE);
      co_free[i] = (state[32 + i] == ST_FREE);
      co_valid[i] = (state[32 + i] != ST_FREE);
      co_drain_ready[i] = (state[32 + i] == ST_STORED);
      read_upgrade[i] = (read_op[i] == FOP_UPGRADE);
    end
    for (int i = 0; i < 64; i++) begin
      prio_bit[i] = retry_count[i][3];
    end
  end

  // STAGE A: ONE MESSAGE A CYCLE FROM THE BANK QUEUES
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      case (head_kind[b])
        BQ_MISS:    acceptable[b] = head_valid[b] && read_free_count != 6'd0;
        BQ_CASTOUT: acceptable[b] = head_valid[b] && co_free_count != 6'd0;
        default:    acceptable[b] = head_valid[b];
      endcase
    end
  end

  hca_bi_arbiter #(.WIDTH(4)) u_bank_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (acceptable),
    .advance     (1'b1),
    .grant_valid (bank_grant_valid),
    .grant       (bank_grant)
  );

  assign head_pop = bank_grant;
  assign bank_grant_index = {bank_grant[3] || bank_grant[2], bank_grant[3] || bank_grant[1]};
  assign pop_miss = bank_grant_valid && head_kind[bank_grant_index] == BQ_MISS;
  assign pop_castout = bank_grant_valid && head_kind[bank_grant_index] == BQ_CASTOUT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= bank_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_bank <= bank_grant_index;
    alloc_kind <= head_kind[bank_grant_index];
    alloc_op <= head_op[bank_grant_index];
    alloc_addr <= head_addr[bank_grant_index];
    alloc_way <= head_way[bank_grant_index];
    alloc_entry <= head_entry[bank_grant_index];
    alloc_link <= head_link[bank_grant_index];
  end

  // STAGE B: ENTRY ALLOCATION
  assign alloc_line = {alloc_addr, alloc_bank};
  assign alloc_read = alloc_valid && alloc_kind == BQ_MISS;
  assign alloc_co = alloc_valid && alloc_kind == BQ_CASTOUT;
  assign new_read_slot = read_free & (~read_free + 32'd1);
  assign new_co_slot = co_free & (~co_free + 32'd1);
  assign new_read_tag = encode32(new_read_slot);
  assign alloc_select = {new_co_slot & {32{alloc_co}}, new_read_slot & {32{alloc_read}}};

  assign co_left_onehot = decode32(co_left_tag) & {32{co_left_valid}};
  assign co_read_onehot = decode32(co_read_tag) & {32{co_read_valid}};
  assign co_stored_onehot = decode32(co_stored_tag) & {32{co_stored_valid}};
  assign co_drain_onehot = decode32(co_drain_tag) & {32{co_drain_valid}};
  assign fill_onehot = decode32(fill_complete_tag) & {32{fill_complete_valid}};

  // REOPS
  // Reops are applied one a cycle, an arriving one at once when its bank has
  // none waiting. Each comes from an own snoop, at most one a cycle, and a
  // bank makes its next one only after the last has left, so at most four
  // wait here in a cycle, arrivals included. A bank with two goes first and
  // so never needs a third slot.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reop_waiting[b] = reop_count[b] + 2'(reop_valid[b]);
      reop_pending[b] = reop_waiting[b] != 2'd0;
      reop_urgent[b] = reop_waiting[b] == 2'd2;
      reop_head[b] = (reop_count[b] == 2'd0) ? reop_entry[b] : reop_slot[b][0];
    end
  end

  assign reop_request = (|reop_urgent) ? reop_urgent : reop_pending;

  hca_bi_arbiter #(.WIDTH(4)) u_reop_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (reop_request),
    .advance     (1'b1),
    .grant_valid (reop_serve_valid),
    .grant       (reop_serve)
  );

  assign reop_bank = {reop_serve[3] || reop_serve[2], reop_serve[3] || reop_serve[1]};
  assign reop_index = reop_head[reop_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reop_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        reop_count[b] <= reop_count[b] + 2'(reop_valid[b]) - 2'(reop_serve[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (reop_serve[b] && reop_count[b] == 2'd2) begin
        reop_slot[b][0] <= reop_slot[b][1];
      end else if (reop_valid[b] && reop_count[b] == 2'(reop_serve[b])) begin
        reop_slot[b][0] <= reop_entry[b];
      end
      if (reop_valid[b]) begin
        reop_slot[b][1] <= reop_entry[b];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      reop_hit[r] = reop_serve_valid && read_addr[r][1:0] == reop_bank && read_entry[r] == reop_index
                    && !read_free[r];
    end
  end

  // MISS TO CASTOUT LINKS
  // A linked miss is followed by its castout as the next message of its bank.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (alloc_read && alloc_link && alloc_bank == 2'(b)) begin
        link_tag[b] <= new_read_tag;
      end
    end
  end

  assign read_link_tag = link_tag[alloc_bank];

  always_comb begin
    issue_link_tag = '0;
    for (int c = 0; c < 32; c++) begin
      issue_link_tag = issue_link_tag | ({5{co_grant[c]}} & co_link_tag[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= '0;
    end else begin
      lead_valid <= {lead_valid[CASTOUT_LEAD-3:0], pick_castout};
    end
  end

  always_ff @(posedge clk) begin
    lead_tag <= {lead_tag[CASTOUT_LEAD-3:0], issue_link_tag};
  end

  // The victim has been read once the castout's array read is issued.
  always_comb begin
    logic [4:0] read_tag;
    logic [4:0] left_tag;
    read_tag = '0;
    left_tag = '0;
    for (int c = 0; c < 32; c++) begin
      read_tag = read_tag | ({5{co_read_onehot[c]}} & co_link_tag[c]);
      left_tag = left_tag | ({5{co_left_onehot[c]}} & co_link_tag[c]);
    end
    co_pending_clear = decode32(read_tag) & {32{co_read_valid}};
    co_active_clear = decode32(left_tag) & {32{co_left_valid}};
    co_left_entry = '0;
    for (int r = 0; r < 32; r++) begin
      co_left_entry = co_left_entry | ({ENTRY_W{co_active_clear[r]}} & read_entry[r]);
    end
    wait_issue_clear = decode32(lead_tag[CASTOUT_LEAD-2]) & {32{lead_valid[CASTOUT_LEAD-2]}};
  end

  // FILL DONE AFTER THE CASTOUT
  // A fill is reported to the bank only once the victim's castout data has
  // left too. The bank installs at fill_done and then lets lookups of the
  // victim miss, so no new miss to a line can meet its own castout here.
  assign fill_defer = |(fill_onehot & read_co_active & ~co_active_clear);

  always_comb begin
    left_freed = 1'b0;
    for (int r = 0; r < 32; r++) begin
      left_freed = left_freed || (co_active_clear[r] && state[r] == ST_WAIT_LEFT);
    end
  end

  assign left_fill_valid = left_freed;

  // COMBINED RESPONSES OF OWN REQUESTS
  assign own_cresp = cresp_valid && cresp_tid[8:6] == cfg_agent_id;
  assign cresp_tag = cresp_tid[5:0];
  assign cresp_retry = (cresp_resp == RESP_RETRY);

  always_comb begin
    cresp_select = '0;
    cresp_select[cresp_tag] = own_cresp;
    selected_count = '0;
    for (int i = 0; i < 64; i++) begin
      cresp_hit[i] = cresp_select[i] && state[i] == ST_ISSUED;
      selected_count = selected_count | ({4{cresp_select[i]}} & retry_count[i]);
    end
  end

  assign retry_next = (selected_count == 4'd15) ? 4'd15 : selected_count + 4'd1;
  assign exponent_sum = 5'(cfg_backoff_base) + 5'(retry_next);
  assign exponent = (exponent_sum > 5'd10) ? 4'd10 : exponent_sum[3:0];

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      window_mask[j] = (4'(j) < exponent);
    end
  end

  // The entry leaves backoff when the cycle counter reaches its wake time.
  assign wake_next = cycle_count + 10'd1 + (random & window_mask);

  assign retry_applied = cresp_retry && (|cresp_hit);
  assign upgrade_done = !cresp_retry && (|(cresp_hit[31:0] & read_upgrade));
  always_comb begin
    fill_freed = 1'b0;
    for (int r = 0; r < 32; r++) begin
      fill_freed = fill_freed || (fill_onehot[r] && state[r] == ST_WAIT_FILL);
    end
  end

  hca_bi_lfsr u_lfsr (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_agent_id (cfg_agent_id),
    .advance      (retry_applied),
    .draw_bits    (random)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 10'd1;
    end
  end

  // FREE ENTRY COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_free_count <= 6'd32;
      co_free_count <= 6'd32;
    end else begin
      read_free_count <= read_free_count - 6'(pop_miss) + 6'(upgrade_done)
                         + 6'(fill_freed && !fill_defer) + 6'(left_freed);
      co_free_count <= co_free_count - 6'(pop_castout) + 6'(co_left_valid);
    end
  end

  // SCHEDULER
  always_comb begin
    token_onehot = '0;
    token_onehot[token_tag] = token_valid;
    for (int i = 0; i < 64; i++) begin
      prio_ok[i] = !prio_bit[i] || !token_valid || token_onehot[i];
    end
    for (int i = 0; i < 32; i++) begin
      read_ready[i] = state[i] == ST_READY && prio_ok[i] && !read_co_wait_issue[i];
      co_ready[i] = state[32 + i] == ST_READY && prio_ok[32 + i];
    end
  end

  hca_bi_arbiter #(.WIDTH(32)) u_read_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (read_ready),
    .advance     (pick && !co_grant_valid),
    .grant_valid (read_grant_valid),
    .grant       (read_grant)
  );

  hca_bi_arbiter #(.WIDTH(32)) u_castout_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (co_ready),
    .advance     (pick_castout),
    .grant_valid (co_grant_valid),
    .grant       (co_grant)
  );

  // PICK
  // Castouts go first, so that the victim is read before its fill arrives.
  assign pick = stage_free && (read_grant_valid || co_grant_valid);
  assign pick_castout = pick && co_grant_valid;
  assign grant = co_grant_valid ? {co_grant & {32{pick}}, 32'd0} : {32'd0, read_grant & {32{pick}}};
  assign grant_tag = {co_grant_valid, co_grant_valid ? encode32(co_grant) : encode32(read_grant)};

  // Address, op and priority of the picked entry, from the ungated grants
  always_comb begin
    grant_addr = '0;
    grant_op = co_grant_valid ? FOP_CASTOUT : FOP_READ;
    grant_prio = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (co_grant_valid) begin
        grant_addr = grant_addr | ({LINE_W{co_grant[i]}} & co_addr[i]);
        grant_prio = grant_prio | (co_grant[i] && prio_bit[32 + i]);
      end else begin
        grant_addr = grant_addr | ({LINE_W{read_grant[i]}} & read_addr[i]);
        grant_op = grant_op | ({2{read_grant[i]}} & read_op[i]);
        grant_prio = grant_prio | (read_grant[i] && prio_bit[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_tag <= '0;
    end else begin
      // One priority request at a time, kept through its retries
      if (pick && grant_prio) begin
        token_valid <= 1'b1;
        token_tag <= grant_tag;
      end else if (own_cresp && !cresp_retry && token_valid && token_tag == cresp_tag) begin
        token_valid <= 1'b0;
      end
    end
  end

  // ISSUE STAGE
  // The picked request is checked against the priority-block table here. A
  // non-priority read to a held line goes back to ST_READY without a retry
  // and is picked again later. Castouts and priority requests are not held.
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      stage_match[a] = block_addr[a] == stage_addr;
    end
  end

  assign stage_held = !stage_tag[5] && !stage_prio && |(stage_match & block_hold);

  // A credit returned this cycle is spent at once, to keep the credit loop
  // at four cycles.
  assign stage_issue = stage_valid && !stage_held && (credit_count != 3'd0 || req_credit);
  assign stage_cancel = stage_valid && stage_held;
  assign stage_free = !stage_valid || stage_issue || stage_cancel;

  always_comb begin
    cancel_onehot = '0;
    cancel_onehot[stage_tag] = stage_cancel;
  end

  // A reop that reaches the entry as it is picked or while it waits here
  // still turns it into an RFO.
  assign pick_reop = !co_grant_valid && |(read_grant & reop_hit) && grant_op == FOP_UPGRADE;
  assign stage_reop = !stage_tag[5] && reop_hit[stage_tag[4:0]] && stage_op == FOP_UPGRADE;
  assign issue_op = stage_reop ? FOP_RFO : stage_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      credit_count <= REQ_CREDITS;
    end else begin
      stage_valid <= pick || !stage_free;
      credit_count <= credit_count - 3'(stage_issue) + 3'(req_credit);
    end
  end

  logic stage_clk;

  hca_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (pick),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tag <= grant_tag;
    stage_addr <= grant_addr;
    stage_prio <= grant_prio;
  end

  always_ff @(posedge clk) begin
    stage_op <= pick ? (pick_reop ? FOP_RFO : grant_op) : issue_op;
  end

  // REQUEST OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      evt_req <= 1'b0;
      evt_prio <= 1'b0;
      evt_req_retry <= 1'b0;
    end else begin
      req_valid <= stage_issue;
      evt_req <= stage_issue;
      evt_prio <= stage_issue && stage_prio;
      evt_req_retry <= own_cresp && cresp_retry;
    end
  end

  logic request_clk;

  hca_clock_gate u_request_gate (
    .clk     (clk),
    .en      (stage_issue || !rst_n),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      req_op <= FOP_READ;
      req_addr <= '0;
      req_tid <= '0;
      req_prio <= 1'b0;
    end else begin
      req_op <= issue_op;
      req_addr <= stage_addr;
      req_tid <= {cfg_agent_id, stage_tag};
      req_prio <= stage_prio;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      read_co_pending <= '0;
      read_co_active <= '0;
      read_co_wait_issue <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        case (state[i])
          ST_FREE: begin
            if (alloc_select[i]) begin
              state[i] <= ST_READY;
            end
          end
          ST_DRAIN: begin
            if (i >= 32 && co_left_onehot[i % 32]) begin
              state[i] <= ST_FREE;
            end
          end
          ST_READY: begin
            if (grant[i]) begin
              state[i] <= ST_ISSUED;
            end
          end
          ST_ISSUED: begin
            if (cancel_onehot[i]) begin
              state[i] <= ST_READY;
            end else if (cresp_hit[i]) begin
              if (cresp_retry) begin
                state[i] <= ST_BACKOFF;
              end else if (i >= 32) begin
                state[i] <= ST_WAIT_READ;
              end else if (read_upgrade[i % 32]) begin
                state[i] <= ST_FREE;
              end else begin
                state[i] <= ST_WAIT_FILL;
              end
            end
          end
          ST_BACKOFF: begin
            if (cycle_count == wake[i]) begin
              state[i] <= ST_READY;
            end
          end
          3'd5: begin
            // ST_WAIT_FILL for reads, ST_WAIT_READ for castouts
            if (i < 32 && fill_onehot[i % 32]) begin
              state[i] <= fill_defer ? ST_WAIT_LEFT : ST_FREE;
            end
            if (i >= 32 && co_read_onehot[i % 32]) begin
              state[i] <= ST_SENT;
            end
          end
          ST_SENT: begin
            // ST_WAIT_LEFT for reads, ST_SENT for castouts
            if (i < 32) begin
              if (co_active_clear[i % 32]) begin
                state[i] <= ST_FREE;
              end
            end else if (co_left_onehot[i % 32]) begin
              state[i] <= ST_FREE;
            end else if (co_stored_onehot[i % 32]) begin
              state[i] <= ST_STORED;
            end
          end
          default: begin
            // ST_STORED
            if (co_drain_onehot[i % 32]) begin
              state[i] <= ST_DRAIN;
            end
          end
        endcase
      end

      for (int r = 0; r < 32; r++) begin
        if (alloc_select[r]) begin
          read_co_pending[r] <= alloc_link;
          read_co_active[r] <= alloc_link;
          read_co_wait_issue[r] <= alloc_link;
        end else begin
          if (co_pending_clear[r]) begin
            read_co_pending[r] <= 1'b0;
          end
          if (co_active_clear[r]) begin
            read_co_active[r] <= 1'b0;
          end
          if (wait_issue_clear[r]) begin
            read_co_wait_issue[r] <= 1'b0;
          end
        end
      end
    end
  end

  // Castouts freed by a non-retry cresp queue for their array read in cresp order.
  assign co_cleared_valid = !cresp_retry && (|cresp_hit[63:32]);
  assign co_cleared_tag = cresp_tag[4:0];

  // RETRY COUNT AND WAKE TIME
  for (genvar i = 0; i < 64; i++) begin : g_backoff
    logic backoff_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (alloc_select[i] || (cresp_hit[i] && cresp_retry)),
      .test_en (scan_en),
      .gclk    (backoff_clk)
    );

    logic [3:0] entry_count;
    logic [9:0] entry_wake;

    always_ff @(posedge backoff_clk) begin
      entry_count <= alloc_select[i] ? 4'd0 : retry_next;
      entry_wake <= wake_next;
    end

    assign retry_count[i] = entry_count;
    assign wake[i] = entry_wake;
  end

  // ENTRY FIELDS
  for (genvar r = 0; r < 32; r++) begin : g_read
    logic entry_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (alloc_select[r]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [LINE_W-1:0]  entry_addr;
    logic [WAY_W-1:0]   entry_way;
    logic [ENTRY_W-1:0] entry_index;

    always_ff @(posedge entry_clk) begin
      entry_addr <= alloc_line;
      entry_way <= alloc_way;
      entry_index <= alloc_entry;
    end

    assign read_addr[r] = entry_addr;
    assign read_way[r] = entry_way;
    assign read_entry[r] = entry_index;
  end

  // A castout shares its miss's entry, and its victim way is the install
  // way, so both are read from the linked read entry, which stays allocated
  // until the castout has left.
  for (genvar c = 0; c < 32; c++) begin : g_castout
    logic entry_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (alloc_select[32 + c]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [LINE_W-1:0]  entry_addr;
    logic [4:0]         entry_link_tag;

    always_ff @(posedge entry_clk) begin
      entry_addr <= alloc_line;
      entry_link_tag <= read_link_tag;
    end

    assign co_addr[c] = entry_addr;
    assign co_link_tag[c] = entry_link_tag;
  end

  // The op is written at allocation and turned into RFO by a reop.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 32; r++) begin
      if (alloc_select[r]) begin
        read_op[r] <= alloc_op;
      end else if (reop_hit[r] && read_upgrade[r]) begin
        read_op[r] <= FOP_RFO;
      end
    end
  end

  assign co_link = co_link_tag;

  logic checks_on;

  hca_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(alloc_read && read_free == 32'd0));
      assert (!(alloc_co && co_free == 32'd0));
      assert (read_free_count <= 6'd32);
      assert (co_free_count <= 6'd32);
      assert (!(fill_complete_valid && !fill_freed));
      for (int b = 0; b < 4; b++) begin
        assert (!(reop_valid[b] && reop_count[b] == 2'd2));
      end
    end
  end

  // The bank never misses on a line whose castout is still here.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && alloc_read) begin
      for (int c = 0; c < 32; c++) begin
        assert (!(co_valid[c] && co_addr[c] == alloc_line));
      end
    end
  end

endmodule
