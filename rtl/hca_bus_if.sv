// Bus interface of the coherence agent.
module hca_bus_if
  import hca_pkg::*;
#(
  parameter int SCAN_CHAINS = 26
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out,

  input  logic [AGENT_W-1:0]       cfg_agent_id,
  input  logic [3:0]               cfg_backoff_base,

  input  logic                     snp_valid,
  input  logic [1:0]               snp_op,
  input  logic [LINE_W-1:0]        snp_addr,
  input  logic [TID_W-1:0]         snp_tid,
  input  logic                     snp_prio,
  input  logic                     snp_own,
  output logic                     presp_valid,
  output logic [1:0]               presp_resp,
  input  logic                     cresp_valid,
  input  logic [1:0]               cresp_resp,
  input  logic [TID_W-1:0]         cresp_tid,

  output logic                     req_valid,
  output logic [1:0]               req_op,
  output logic [LINE_W-1:0]        req_addr,
  output logic [TID_W-1:0]         req_tid,
  output logic                     req_prio,
  input  logic                     req_credit,

  input  logic                     din_valid,
  input  logic [TID_W-1:0]         din_tid,
  input  logic                     din_beat,
  input  logic [BEAT_W-1:0]        din_data,
  output logic                     dout_valid,
  output logic [TID_W-1:0]         dout_tid,
  output logic                     dout_beat,
  output logic [BEAT_W-1:0]        dout_data,

  output logic                     dac_valid,
  output logic [1:0]               dac_bank,
  output logic [1:0]               dac_op,
  output logic [SET_W-1:0]         dac_set,
  output logic [WAY_W-1:0]         dac_way,
  output logic                     dw_valid,
  output logic                     dw_beat,
  output logic [BEAT_W-1:0]        dw_data,
  input  logic                     dr_valid,
  input  logic                     dr_beat,
  input  logic [BEAT_W-1:0]        dr_data,

  input  logic [3:0]               bq_valid,
  input  logic [7:0]               bq_kind,
  input  logic [7:0]               bq_op,
  input  logic [143:0]             bq_addr,
  input  logic [11:0]              bq_way,
  input  logic [19:0]              bq_entry,
  input  logic [35:0]              bq_tid,
  output logic [3:0]               bq_credit,
  output logic [3:0]               fill_done_valid,
  output logic [19:0]              fill_done_entry,
  output logic [3:0]               co_left_valid,
  output logic [19:0]              co_left_entry,
  output logic [3:0]               iv_credit,

  output logic                     evt_req,
  output logic                     evt_req_retry,
  output logic                     evt_prio
);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic [AGENT_W-1:0]      cfg_agent_id_q;
  logic [3:0]              cfg_backoff_base_q;
  logic                    snp_valid_q;
  logic [1:0]              snp_op_q;
  logic [LINE_W-1:0]       snp_addr_q;
  logic [TID_W-1:0]        snp_tid_q;
  logic                    snp_prio_q;
  logic                    snp_own_q;
  logic                    cresp_valid_q;
  logic [1:0]              cresp_resp_q;
  logic [TID_W-1:0]        cresp_tid_q;
  logic                    req_credit_q;
  logic                    din_valid_q;
  logic [TID_W-1:0]        din_tid_q;
  logic                    din_beat_q;
  logic [BEAT_W-1:0]       din_data_q;
  logic                    dr_valid_q;
  logic                    dr_beat_q;
  logic [BEAT_W-1:0]       dr_data_q;
  logic [3:0]              bq_valid_q;
  logic [3:0][1:0]         bq_kind_q;
  logic [3:0][1:0]         bq_op_q;
  logic [3:0][BADDR_W-1:0] bq_addr_q;
  logic [3:0][WAY_W-1:0]   bq_way_q;
  logic [3:0][ENTRY_W-1:0] bq_entry_q;
  logic [3:0][TID_W-1:0]   bq_tid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snp_valid_q <= 1'b0;
      cresp_valid_q <= 1'b0;
      req_credit_q <= 1'b0;
      din_valid_q <= 1'b0;
      dr_valid_q <= 1'b0;
      bq_valid_q <= '0;
    end else begin
      snp_valid_q <= snp_valid;
      cresp_valid_q <= cresp_valid;
      req_credit_q <= req_credit;
      din_valid_q <= din_valid;
      dr_valid_q <= dr_valid;
      bq_valid_q <= bq_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_agent_id_q <= cfg_agent_id;
    cfg_backoff_base_q <= cfg_backoff_base;
    snp_op_q <= snp_op;
    snp_addr_q <= snp_addr;
    snp_tid_q <= snp_tid;
    snp_prio_q <= snp_prio;
    snp_own_q <= snp_own;
    cresp_resp_q <= cresp_resp;
    cresp_tid_q <= cresp_tid;
    din_tid_q <= din_tid;
    din_beat_q <= din_beat;
    din_data_q <= din_data;
    dr_beat_q <= dr_beat;
    dr_data_q <= dr_data;
    bq_kind_q <= bq_kind;
    bq_op_q <= bq_op;
    bq_addr_q <= bq_addr;
    bq_way_q <= bq_way;
    bq_entry_q <= bq_entry;
    bq_tid_q <= bq_tid;
  end

  // BANK QUEUES AND INTERVENTION SLOTS
  logic [3:0]               queue_push;
  logic [3:0]               intervention_push;
  logic [3:0]               reop_push;
  logic [3:0]               bypass_push;
  logic [3:0]               head_valid;
  logic [3:0][1:0]          head_kind;
  logic [3:0][1:0]          head_op;
  logic [3:0][BADDR_W-1:0]  head_addr;
  logic [3:0][WAY_W-1:0]    head_way;
  logic [3:0][ENTRY_W-1:0]  head_entry;
  logic [3:0]               head_link;
  logic [3:0]               head_pop;
  logic [3:0]               iv_head_valid;
  logic [3:0][SET_W-1:0]    iv_head_set;
  logic [3:0][WAY_W-1:0]    iv_head_way;
  logic [3:0][TID_W-1:0]    iv_head_tid;
  logic [3:0]               iv_pop;
  logic [3:0][11:0]         unread_valid;
  logic [3:0][11:0][SET_W+WAY_W-1:0] unread_line;
  logic                     check_hit;
  logic [1:0]               check_bank;
  logic [SET_W-1:0]         check_set;
  logic [WAY_W-1:0]         check_way;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    // Interventions and reops skip the queue. A reop must reach its entry
    // before the reissue, and a miss at the queue head can wait long for a
    // free entry.
    assign queue_push[b] = bq_valid_q[b] && (bq_kind_q[b] == BQ_MISS || bq_kind_q[b] == BQ_CASTOUT);
    assign intervention_push[b] = bq_valid_q[b] && bq_kind_q[b] == BQ_INTERVENTION;
    assign reop_push[b] = bq_valid_q[b] && bq_kind_q[b] == BQ_REOP;
    assign bypass_push[b] = intervention_push[b] || reop_push[b];

    // A miss sets bq_tid[0] when its castout follows in the next cycle.
    hca_bi_inq u_queue (
      .clk                (clk),
      .rst_n              (reset_n),
      .scan_en            (scan_en),
      .push               (queue_push[b]),
      .push_kind          (bq_kind_q[b]),
      .push_op            (bq_op_q[b]),
      .push_addr          (bq_addr_q[b]),
      .push_way           (bq_way_q[b]),
      .push_entry         (bq_entry_q[b]),
      .push_link          (bq_tid_q[b][0]),
      .bypass_taken       (bypass_push[b]),
      .pop                (head_pop[b]),
      .head_valid         (head_valid[b]),
      .head_kind          (head_kind[b]),
      .head_op            (head_op[b]),
      .head_addr          (head_addr[b]),
      .head_way           (head_way[b]),
      .head_entry         (head_entry[b]),
      .head_link          (head_link[b]),
      .bq_credit          (bq_credit[b])
    );

    hca_bi_ivq u_interventions (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .push         (intervention_push[b]),
      .push_set     (bq_addr_q[b][SET_W-1:0]),
      .push_way     (bq_way_q[b]),
      .push_tid     (bq_tid_q[b]),
      .pop          (iv_pop[b]),
      .head_valid   (iv_head_valid[b]),
      .head_set     (iv_head_set[b]),
      .head_way     (iv_head_way[b]),
      .head_tid     (iv_head_tid[b]),
      .unread_valid (unread_valid[b]),
      .unread_line  (unread_line[b]),
      .iv_credit    (iv_credit[b])
    );
  end

  // UNREAD INTERVENTION CHECK
  // The slots of the checked bank are selected first, so that one set of
  // compares serves all four banks.
  always_comb begin
    check_hit = 1'b0;
    for (int i = 0; i < 12; i++) begin
      check_hit = check_hit || (unread_valid[check_bank][i] && unread_line[check_bank][i] == {check_set, check_way});
    end
  end

  // TRANSACTION TABLE
  logic [7:0][LINE_W-1:0]   block_addr;
  logic [7:0]               block_hold;
  logic [31:0][LINE_W-1:0]  read_addr;
  logic [31:0][WAY_W-1:0]   read_way;
  logic [31:0][ENTRY_W-1:0] read_entry;
  logic [31:0]              read_co_pending;
  logic                     fill_complete_valid;
  logic [4:0]               fill_complete_tag;
  logic                     fill_defer;
  logic                     left_fill_valid;
  logic [1:0]               left_fill_bank;
  logic [ENTRY_W-1:0]       left_fill_entry;
  logic [31:0][LINE_W-1:0]  co_addr;
  logic [31:0][4:0]         co_link;
  logic [31:0]              co_valid;
  logic [31:0]              co_drain_ready;
  logic                     co_cleared_valid;
  logic [4:0]               co_cleared_tag;
  logic                     co_read_valid;
  logic [4:0]               co_read_tag;
  logic                     co_stored_valid;
  logic [4:0]               co_stored_tag;
  logic                     co_drain_valid;
  logic [4:0]               co_drain_tag;
  logic                     co_left_event;
  logic [4:0]               co_left_tag;

  hca_bi_table u_table (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .cfg_agent_id        (cfg_agent_id_q),
    .cfg_backoff_base    (cfg_backoff_base_q),
    .head_valid          (head_valid),
    .head_kind           (head_kind),
    .head_op             (head_op),
    .head_addr           (head_addr),
    .head_way            (head_way),
    .head_entry          (head_entry),
    .head_link           (head_link),
    .head_pop            (head_pop),
    .reop_valid          (reop_push),
    .reop_entry          (bq_entry_q),
    .block_addr          (block_addr),
    .block_hold          (block_hold),
    .cresp_valid         (cresp_valid_q),
    .cresp_resp          (cresp_resp_q),
    .cresp_tid           (cresp_tid_q),
    .req_credit          (req_credit_q),
    .req_valid           (req_valid),
    .req_op              (req_op),
    .req_addr            (req_addr),
    .req_tid             (req_tid),
    .req_prio            (req_prio),
    .evt_req             (evt_req),
    .evt_req_retry       (evt_req_retry),
    .evt_prio            (evt_prio),
    .read_addr           (read_addr),
    .read_way            (read_way),
    .read_entry          (read_entry),
    .read_co_pending     (read_co_pending),
    .fill_complete_valid (fill_complete_valid),
    .fill_complete_tag   (fill_complete_tag),
    .fill_defer          (fill_defer),
    .left_fill_valid     (left_fill_valid),
    .co_addr             (co_addr),
    .co_link             (co_link),
    .co_valid            (co_valid),
    .co_drain_ready      (co_drain_ready),
    .co_cleared_valid    (co_cleared_valid),
    .co_cleared_tag      (co_cleared_tag),
    .co_read_valid       (co_read_valid),
    .co_read_tag         (co_read_tag),
    .co_stored_valid     (co_stored_valid),
    .co_stored_tag       (co_stored_tag),
    .co_drain_valid      (co_drain_valid),
    .co_drain_tag        (co_drain_tag),
    .co_left_valid       (co_left_event),
    .co_left_tag         (co_left_tag),
    .co_left_entry       (left_fill_entry)
  );

  // SNOOP ANSWERS
  hca_bi_snoop u_snoop (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .cfg_agent_id (cfg_agent_id_q),
    .snp_valid    (snp_valid_q),
    .snp_op       (snp_op_q),
    .snp_addr     (snp_addr_q),
    .snp_tid      (snp_tid_q),
    .snp_prio     (snp_prio_q),
    .snp_own      (snp_own_q),
    .cresp_valid  (cresp_valid_q),
    .cresp_resp   (cresp_resp_q),
    .cresp_tid    (cresp_tid_q),
    .co_addr      (co_addr),
    .co_valid     (co_valid),
    .presp_valid  (presp_valid),
    .presp_resp   (presp_resp),
    .block_addr   (block_addr),
    .block_hold   (block_hold)
  );

  // FILL PATH
  logic                     fill_cmd_valid;
  logic [1:0]               fill_cmd_bank;
  logic [SET_W-1:0]         fill_cmd_set;
  logic [WAY_W-1:0]         fill_cmd_way;
  logic                     block_read;
  logic [3:0][ENTRY_W-1:0]  fill_done_entries;

  hca_bi_fill u_fill (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .cfg_agent_id        (cfg_agent_id_q),
    .din_valid           (din_valid_q),
    .din_tid             (din_tid_q),
    .din_beat            (din_beat_q),
    .din_data            (din_data_q),
    .read_addr           (read_addr),
    .read_way            (read_way),
    .read_entry          (read_entry),
    .read_co_pending     (read_co_pending),
    .fill_complete_valid (fill_complete_valid),
    .fill_complete_tag   (fill_complete_tag),
    .fill_defer          (fill_defer),
    .left_fill_valid     (left_fill_valid),
    .left_fill_bank      (left_fill_bank),
    .left_fill_entry     (left_fill_entry),
    .check_bank          (check_bank),
    .check_set           (check_set),
    .check_way           (check_way),
    .check_hit           (check_hit),
    .cmd_valid           (fill_cmd_valid),
    .cmd_bank            (fill_cmd_bank),
    .cmd_set             (fill_cmd_set),
    .cmd_way             (fill_cmd_way),
    .block_read          (block_read),
    .dw_valid            (dw_valid),
    .dw_beat             (dw_beat),
    .dw_data             (dw_data),
    .fill_done_valid     (fill_done_valid),
    .fill_done_entry     (fill_done_entries)
  );

  assign fill_done_entry = fill_done_entries;

  // CASTOUT AND INTERVENTION DATA
  logic                     read_cmd_valid;
  logic [1:0]               read_cmd_bank;
  logic [SET_W-1:0]         read_cmd_set;
  logic [WAY_W-1:0]         read_cmd_way;
  logic [3:0][ENTRY_W-1:0]  co_left_entries;

  hca_bi_dout u_dout (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_agent_id    (cfg_agent_id_q),
    .co_cleared_valid (co_cleared_valid),
    .co_cleared_tag  (co_cleared_tag),
    .co_drain_ready  (co_drain_ready),
    .co_addr         (co_addr),
    .co_link         (co_link),
    .read_way        (read_way),
    .co_read_valid   (co_read_valid),
    .co_read_tag     (co_read_tag),
    .co_stored_valid (co_stored_valid),
    .co_stored_tag   (co_stored_tag),
    .co_drain_valid  (co_drain_valid),
    .co_drain_tag    (co_drain_tag),
    .co_left_event   (co_left_event),
    .co_left_tag     (co_left_tag),
    .iv_head_valid   (iv_head_valid),
    .iv_head_set     (iv_head_set),
    .iv_head_way     (iv_head_way),
    .iv_head_tid     (iv_head_tid),
    .iv_pop          (iv_pop),
    .block_read      (block_read),
    .cmd_valid       (read_cmd_valid),
    .cmd_bank        (read_cmd_bank),
    .cmd_set         (read_cmd_set),
    .cmd_way         (read_cmd_way),
    .dr_valid        (dr_valid_q),
    .dr_beat         (dr_beat_q),
    .dr_data         (dr_data_q),
    .dout_valid      (dout_valid),
    .dout_tid        (dout_tid),
    .dout_beat       (dout_beat),
    .dout_data       (dout_data),
    .co_left_index   (left_fill_entry),
    .co_left_bank    (left_fill_bank),
    .co_left_valid   (co_left_valid),
    .co_left_entry   (co_left_entries)
  );

  assign co_left_entry = co_left_entries;

  // DATA-ARRAY COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dac_valid <= 1'b0;
      dac_bank <= '0;
      dac_op <= DA_FILL_WRITE;
      dac_set <= '0;
      dac_way <= '0;
    end else begin
      dac_valid <= fill_cmd_valid || read_cmd_valid;
      dac_op <= fill_cmd_valid ? DA_FILL_WRITE : DA_AGENT_READ;
      dac_bank <= fill_cmd_valid ? fill_cmd_bank : read_cmd_bank;
      dac_set <= fill_cmd_valid ? fill_cmd_set : read_cmd_set;
      dac_way <= fill_cmd_valid ? fill_cmd_way : read_cmd_way;
    end
  end

  logic checks_on;

  hca_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (reset_n),
    .enable (checks_on)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(fill_cmd_valid && read_cmd_valid));
    end
  end

endmodule
