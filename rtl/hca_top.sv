// Top level of the coherence agent with its port registers, routing and register file.
module hca_top
  import hca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clk_axi_en,
  input  logic                  axi_aresetn,
  input  logic                  scan_en,
  input  logic [83:0]           scan_in,
  output logic [83:0]           scan_out,

  // CORE PORTS
  input  logic                  core0_req_valid,
  output logic                  core0_req_ready,
  input  logic [1:0]            core0_req_op,
  input  logic [LINE_W-1:0]     core0_req_addr,
  input  logic [CID_W-1:0]      core0_req_id,
  output logic                  core0_rsp_valid,
  output logic [CID_W-1:0]      core0_rsp_id,
  output logic [1:0]            core0_rsp_state,
  output logic [1:0]            core0_rsp_status,

  input  logic                  core1_req_valid,
  output logic                  core1_req_ready,
  input  logic [1:0]            core1_req_op,
  input  logic [LINE_W-1:0]     core1_req_addr,
  input  logic [CID_W-1:0]      core1_req_id,
  output logic                  core1_rsp_valid,
  output logic [CID_W-1:0]      core1_rsp_id,
  output logic [1:0]            core1_rsp_state,
  output logic [1:0]            core1_rsp_status,

  input  logic                  core2_req_valid,
  output logic                  core2_req_ready,
  input  logic [1:0]            core2_req_op,
  input  logic [LINE_W-1:0]     core2_req_addr,
  input  logic [CID_W-1:0]      core2_req_id,
  output logic                  core2_rsp_valid,
  output logic [CID_W-1:0]      core2_rsp_id,
  output logic [1:0]            core2_rsp_state,
  output logic [1:0]            core2_rsp_status,

  input  logic                  core3_req_valid,
  output logic                  core3_req_ready,
  input  logic [1:0]            core3_req_op,
  input  logic [LINE_W-1:0]     core3_req_addr,
  input  logic [CID_W-1:0]      core3_req_id,
  output logic                  core3_rsp_valid,
  output logic [CID_W-1:0]      core3_rsp_id,
  output logic [1:0]            core3_rsp_state,
  output logic [1:0]            core3_rsp_status,

  // FABRIC
  output logic                  fab_online,
  input  logic                  fab_snp_valid,
  input  logic [1:0]            fab_snp_op,
  input  logic [LINE_W-1:0]     fab_snp_addr,
  input  logic [TID_W-1:0]      fab_snp_tid,
  input  logic                  fab_snp_prio,
  output logic                  fab_presp_valid,
  output logic [1:0]            fab_presp_resp,
  input  logic                  fab_cresp_valid,
  input  logic [1:0]            fab_cresp_resp,
  input  logic [TID_W-1:0]      fab_cresp_tid,
  output logic                  fab_req_valid,
  input  logic                  fab_req_ready,
  output logic [1:0]            fab_req_op,
  output logic [LINE_W-1:0]     fab_req_addr,
  output logic [TID_W-1:0]      fab_req_tid,
  output logic                  fab_req_prio,
  input  logic                  fab_din_valid,
  input  logic [TID_W-1:0]      fab_din_tid,
  input  logic                  fab_din_beat,
  input  logic [BEAT_W-1:0]     fab_din_data,
  output logic                  fab_dout_valid,
  output logic [TID_W-1:0]      fab_dout_tid,
  output logic                  fab_dout_beat,
  output logic [BEAT_W-1:0]     fab_dout_data,

  // DATA ARRAY
  output logic                  da_b0_valid,
  output logic [1:0]            da_b0_op,
  output logic [SET_W-1:0]      da_b0_set,
  output logic [WAY_W-1:0]      da_b0_way,
  output logic [1:0]            da_b0_core,
  output logic [CID_W-1:0]      da_b0_id,

  output logic                  da_b1_valid,
  output logic [1:0]            da_b1_op,
  output logic [SET_W-1:0]      da_b1_set,
  output logic [WAY_W-1:0]      da_b1_way,
  output logic [1:0]            da_b1_core,
  output logic [CID_W-1:0]      da_b1_id,

  output logic                  da_b2_valid,
  output logic [1:0]            da_b2_op,
  output logic [SET_W-1:0]      da_b2_set,
  output logic [WAY_W-1:0]      da_b2_way,
  output logic [1:0]            da_b2_core,
  output logic [CID_W-1:0]      da_b2_id,

  output logic                  da_b3_valid,
  output logic [1:0]            da_b3_op,
  output logic [SET_W-1:0]      da_b3_set,
  output logic [WAY_W-1:0]      da_b3_way,
  output logic [1:0]            da_b3_core,
  output logic [CID_W-1:0]      da_b3_id,
  output logic                  da_wvalid,
  output logic                  da_wbeat,
  output logic [BEAT_W-1:0]     da_wdata,
  input  logic                  da_rvalid,
  input  logic                  da_rbeat,
  input  logic [BEAT_W-1:0]     da_rdata,

  // AXI4-LITE
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp
);

  // CLOCK AND RESET
  logic rst_first_q;
  logic core_reset_n;
  logic clk_axi_en_q;
  logic axi_edge_q;
  logic clk_axi;

  always_ff @(posedge clk) begin
    rst_first_q <= rst_n;
    core_reset_n <= rst_first_q;
  end

  // No reset clears the strobe register, so a core reset cannot move the
  // clk_axi edges away from those of the AXI master.
  always_ff @(posedge clk) begin
    clk_axi_en_q <= clk_axi_en;
    axi_edge_q <= clk_axi_en_q;
  end

  hca_clock_gate u_axi_clock_gate (
    .clk     (clk),
    .en      (clk_axi_en_q),
    .test_en (scan_en),
    .gclk    (clk_axi)
  );

  // PARTITION SIGNALS
  logic [3:0]                  bank_online;
  logic [3:0]                  bank_snp_valid;
  logic [3:0]                  bank_presp_valid;
  logic [3:0][1:0]             bank_presp_resp;
  logic [3:0]                  bank_cresp_valid;
  logic [3:0]                  lkp_valid;
  logic [3:0][1:0]             lkp_op;
  logic [3:0][BADDR_W-1:0]     lkp_addr;
  logic [3:0][1:0]             lkp_core;
  logic [3:0][CID_W-1:0]       lkp_id;
  logic [3:0]                  lkp_credit;
  logic [3:0]                  rsp_valid;
  logic [3:0][1:0]             rsp_core;
  logic [3:0][CID_W-1:0]       rsp_id;
  logic [3:0][1:0]             rsp_state;
  logic [3:0][1:0]             rsp_status;
  logic [3:0][3:0]             rsp_credit;
  logic [3:0]                  bank_da_valid;
  logic [3:0][SET_W-1:0]       bank_da_set;
  logic [3:0][WAY_W-1:0]       bank_da_way;
  logic [3:0][1:0]             bank_da_core;
  logic [3:0][CID_W-1:0]       bank_da_id;
  logic [3:0]                  bank_da_credit;
  logic [3:0]                  bq_valid;
  logic [3:0][1:0]             bq_kind;
  logic [3:0][1:0]             bq_op;
  logic [3:0][BADDR_W-1:0]     bq_addr;
  logic [3:0][WAY_W-1:0]       bq_way;
  logic [3:0][ENTRY_W-1:0]     bq_entry;
  logic [3:0][TID_W-1:0]       bq_tid;
  logic [3:0]                  bq_credit;
  logic [3:0]                  fill_done_valid;
  logic [3:0][ENTRY_W-1:0]     fill_done_entry;
  logic [3:0]                  co_left_valid;
  logic [3:0][ENTRY_W-1:0]     co_left_entry;
  logic [3:0]                  iv_credit;
  logic [3:0]                  par_err_valid;
  logic [3:0][SET_W-1:0]       par_err_set;
  logic [3:0][WAY_W-1:0]       par_err_way;
  logic [3:0]                  evt_snoop;
  logic [3:0]                  evt_snoop_retry;
  logic [3:0]                  evt_miss;

  logic                        bus_snp_valid;
  logic [1:0]                  snp_op;
  logic [LINE_W-1:0]           snp_addr;
  logic [TID_W-1:0]            snp_tid;
  logic                        snp_prio;
  logic                        snp_own;
  logic                        bus_presp_valid;
  logic [1:0]                  bus_presp_resp;
  logic                        bus_cresp_valid;
  logic [1:0]                  cresp_resp;
  logic [TID_W-1:0]            cresp_tid;
  logic                        bus_req_valid;
  logic [1:0]                  bus_req_op;
  logic [LINE_W-1:0]           bus_req_addr;
  logic [TID_W-1:0]            bus_req_tid;
  logic                        bus_req_prio;
  logic                        bus_req_credit;
  logic                        bus_din_valid;
  logic [TID_W-1:0]            bus_din_tid;
  logic                        bus_din_beat;
  logic [BEAT_W-1:0]           bus_din_data;
  logic                        bus_dout_valid;
  logic [TID_W-1:0]            bus_dout_tid;
  logic                        bus_dout_beat;
  logic [BEAT_W-1:0]           bus_dout_data;
  logic                        dac_valid;
  logic [1:0]                  dac_bank;
  logic [1:0]                  dac_op;
  logic [SET_W-1:0]            dac_set;
  logic [WAY_W-1:0]            dac_way;
  logic                        dw_valid;
  logic                        dw_beat;
  logic [BEAT_W-1:0]           dw_data;
  logic                        dr_valid;
  logic                        dr_beat;
  logic [BEAT_W-1:0]           dr_data;
  logic                        evt_req_retry;

  logic [AGENT_W-1:0]          agent_id;
  logic                        parity_enable;
  logic                        count_enable;
  logic [3:0]                  backoff_base;

  // TAG BANKS
  hca_tag_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[10:0]),
    .scan_out        (scan_out[10:0]),
    .cfg_parity_en   (parity_enable),
    .online          (bank_online[0]),
    .snp_valid       (bank_snp_valid[0]),
    .snp_op          (snp_op),
    .snp_addr        (snp_addr[LINE_W-1:BANK_W]),
    .snp_tid         (snp_tid),
    .snp_prio        (snp_prio),
    .snp_own         (snp_own),
    .presp_valid     (bank_presp_valid[0]),
    .presp_resp      (bank_presp_resp[0]),
    .cresp_valid     (bank_cresp_valid[0]),
    .cresp_resp      (cresp_resp),
    .lkp_valid       (lkp_valid[0]),
    .lkp_op          (lkp_op[0]),
    .lkp_addr        (lkp_addr[0]),
    .lkp_core        (lkp_core[0]),
    .lkp_id          (lkp_id[0]),
    .lkp_credit      (lkp_credit[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_core        (rsp_core[0]),
    .rsp_id          (rsp_id[0]),
    .rsp_state       (rsp_state[0]),
    .rsp_status      (rsp_status[0]),
    .rsp_credit      (rsp_credit[0]),
    .da_valid        (bank_da_valid[0]),
    .da_set          (bank_da_set[0]),
    .da_way          (bank_da_way[0]),
    .da_core         (bank_da_core[0]),
    .da_id           (bank_da_id[0]),
    .da_credit       (bank_da_credit[0]),
    .bq_valid        (bq_valid[0]),
    .bq_kind         (bq_kind[0]),
    .bq_op           (bq_op[0]),
    .bq_addr         (bq_addr[0]),
    .bq_way          (bq_way[0]),
    .bq_entry        (bq_entry[0]),
    .bq_tid          (bq_tid[0]),
    .bq_credit       (bq_credit[0]),
    .fill_done_valid (fill_done_valid[0]),
    .fill_done_entry (fill_done_entry[0]),
    .co_left_valid   (co_left_valid[0]),
    .co_left_entry   (co_left_entry[0]),
    .iv_credit       (iv_credit[0]),
    .par_err_valid   (par_err_valid[0]),
    .par_err_set     (par_err_set[0]),
    .par_err_way     (par_err_way[0]),
    .evt_snoop       (evt_snoop[0]),
    .evt_snoop_retry (evt_snoop_retry[0]),
    .evt_miss        (evt_miss[0])
  );

  hca_tag_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[21:11]),
    .scan_out        (scan_out[21:11]),
    .cfg_parity_en   (parity_enable),
    .online          (bank_online[1]),
    .snp_valid       (bank_snp_valid[1]),
    .snp_op          (snp_op),
    .snp_addr        (snp_addr[LINE_W-1:BANK_W]),
    .snp_tid         (snp_tid),
    .snp_prio        (snp_prio),
    .snp_own         (snp_own),
    .presp_valid     (bank_presp_valid[1]),
    .presp_resp      (bank_presp_resp[1]),
    .cresp_valid     (bank_cresp_valid[1]),
    .cresp_resp      (cresp_resp),
    .lkp_valid       (lkp_valid[1]),
    .lkp_op          (lkp_op[1]),
    .lkp_addr        (lkp_addr[1]),
    .lkp_core        (lkp_core[1]),
    .lkp_id          (lkp_id[1]),
    .lkp_credit      (lkp_credit[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_core        (rsp_core[1]),
    .rsp_id          (rsp_id[1]),
    .rsp_state       (rsp_state[1]),
    .rsp_status      (rsp_status[1]),
    .rsp_credit      (rsp_credit[1]),
    .da_valid        (bank_da_valid[1]),
    .da_set          (bank_da_set[1]),
    .da_way          (bank_da_way[1]),
    .da_core         (bank_da_core[1]),
    .da_id           (bank_da_id[1]),
    .da_credit       (bank_da_credit[1]),
    .bq_valid        (bq_valid[1]),
    .bq_kind         (bq_kind[1]),
    .bq_op           (bq_op[1]),
    .bq_addr         (bq_addr[1]),
    .bq_way          (bq_way[1]),
    .bq_entry        (bq_entry[1]),
    .bq_tid          (bq_tid[1]),
    .bq_credit       (bq_credit[1]),
    .fill_done_valid (fill_done_valid[1]),
    .fill_done_entry (fill_done_entry[1]),
    .co_left_valid   (co_left_valid[1]),
    .co_left_entry   (co_left_entry[1]),
    .iv_credit       (iv_credit[1]),
    .par_err_valid   (par_err_valid[1]),
    .par_err_set     (par_err_set[1]),
    .par_err_way     (par_err_way[1]),
    .evt_snoop       (evt_snoop[1]),
    .evt_snoop_retry (evt_snoop_retry[1]),
    .evt_miss        (evt_miss[1])
  );

  hca_tag_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[32:22]),
    .scan_out        (scan_out[32:22]),
    .cfg_parity_en   (parity_enable),
    .online          (bank_online[2]),
    .snp_valid       (bank_snp_valid[2]),
    .snp_op          (snp_op),
    .snp_addr        (snp_addr[LINE_W-1:BANK_W]),
    .snp_tid         (snp_tid),
    .snp_prio        (snp_prio),
    .snp_own         (snp_own),
    .presp_valid     (bank_presp_valid[2]),
    .presp_resp      (bank_presp_resp[2]),
    .cresp_valid     (bank_cresp_valid[2]),
    .cresp_resp      (cresp_resp),
    .lkp_valid       (lkp_valid[2]),
    .lkp_op          (lkp_op[2]),
    .lkp_addr        (lkp_addr[2]),
    .lkp_core        (lkp_core[2]),
    .lkp_id          (lkp_id[2]),
    .lkp_credit      (lkp_credit[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_core        (rsp_core[2]),
    .rsp_id          (rsp_id[2]),
    .rsp_state       (rsp_state[2]),
    .rsp_status      (rsp_status[2]),
    .rsp_credit      (rsp_credit[2]),
    .da_valid        (bank_da_valid[2]),
    .da_set          (bank_da_set[2]),
    .da_way          (bank_da_way[2]),
    .da_core         (bank_da_core[2]),
    .da_id           (bank_da_id[2]),
    .da_credit       (bank_da_credit[2]),
    .bq_valid        (bq_valid[2]),
    .bq_kind         (bq_kind[2]),
    .bq_op           (bq_op[2]),
    .bq_addr         (bq_addr[2]),
    .bq_way          (bq_way[2]),
    .bq_entry        (bq_entry[2]),
    .bq_tid          (bq_tid[2]),
    .bq_credit       (bq_credit[2]),
    .fill_done_valid (fill_done_valid[2]),
    .fill_done_entry (fill_done_entry[2]),
    .co_left_valid   (co_left_valid[2]),
    .co_left_entry   (co_left_entry[2]),
    .iv_credit       (iv_credit[2]),
    .par_err_valid   (par_err_valid[2]),
    .par_err_set     (par_err_set[2]),
    .par_err_way     (par_err_way[2]),
    .evt_snoop       (evt_snoop[2]),
    .evt_snoop_retry (evt_snoop_retry[2]),
    .evt_miss        (evt_miss[2])
  );

  hca_tag_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[43:33]),
    .scan_out        (scan_out[43:33]),
    .cfg_parity_en   (parity_enable),
    .online          (bank_online[3]),
    .snp_valid       (bank_snp_valid[3]),
    .snp_op          (snp_op),
    .snp_addr        (snp_addr[LINE_W-1:BANK_W]),
    .snp_tid         (snp_tid),
    .snp_prio        (snp_prio),
    .snp_own         (snp_own),
    .presp_valid     (bank_presp_valid[3]),
    .presp_resp      (bank_presp_resp[3]),
    .cresp_valid     (bank_cresp_valid[3]),
    .cresp_resp      (cresp_resp),
    .lkp_valid       (lkp_valid[3]),
    .lkp_op          (lkp_op[3]),
    .lkp_addr        (lkp_addr[3]),
    .lkp_core        (lkp_core[3]),
    .lkp_id          (lkp_id[3]),
    .lkp_credit      (lkp_credit[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_core        (rsp_core[3]),
    .rsp_id          (rsp_id[3]),
    .rsp_state       (rsp_state[3]),
    .rsp_status      (rsp_status[3]),
    .rsp_credit      (rsp_credit[3]),
    .da_valid        (bank_da_valid[3]),
    .da_set          (bank_da_set[3]),
    .da_way          (bank_da_way[3]),
    .da_core         (bank_da_core[3]),
    .da_id           (bank_da_id[3]),
    .da_credit       (bank_da_credit[3]),
    .bq_valid        (bq_valid[3]),
    .bq_kind         (bq_kind[3]),
    .bq_op           (bq_op[3]),
    .bq_addr         (bq_addr[3]),
    .bq_way          (bq_way[3]),
    .bq_entry        (bq_entry[3]),
    .bq_tid          (bq_tid[3]),
    .bq_credit       (bq_credit[3]),
    .fill_done_valid (fill_done_valid[3]),
    .fill_done_entry (fill_done_entry[3]),
    .co_left_valid   (co_left_valid[3]),
    .co_left_entry   (co_left_entry[3]),
    .iv_credit       (iv_credit[3]),
    .par_err_valid   (par_err_valid[3]),
    .par_err_set     (par_err_set[3]),
    .par_err_way     (par_err_way[3]),
    .evt_snoop       (evt_snoop[3]),
    .evt_snoop_retry (evt_snoop_retry[3]),
    .evt_miss        (evt_miss[3])
  );

  // BUS INTERFACE
  hca_bus_if u_bus_if (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[69:44]),
    .scan_out         (scan_out[69:44]),
    .cfg_agent_id     (agent_id),
    .cfg_backoff_base (backoff_base),
    .snp_valid        (bus_snp_valid),
    .snp_op           (snp_op),
    .snp_addr         (snp_addr),
    .snp_tid          (snp_tid),
    .snp_prio         (snp_prio),
    .snp_own          (snp_own),
    .presp_valid      (bus_presp_valid),
    .presp_resp       (bus_presp_resp),
    .cresp_valid      (bus_cresp_valid),
    .cresp_resp       (cresp_resp),
    .cresp_tid        (cresp_tid),
    .req_valid        (bus_req_valid),
    .req_op           (bus_req_op),
    .req_addr         (bus_req_addr),
    .req_tid          (bus_req_tid),
    .req_prio         (bus_req_prio),
    .req_credit       (bus_req_credit),
    .din_valid        (bus_din_valid),
    .din_tid          (bus_din_tid),
    .din_beat         (bus_din_beat),
    .din_data         (bus_din_data),
    .dout_valid       (bus_dout_valid),
    .dout_tid         (bus_dout_tid),
    .dout_beat        (bus_dout_beat),
    .dout_data        (bus_dout_data),
    .dac_valid        (dac_valid),
    .dac_bank         (dac_bank),
    .dac_op           (dac_op),
    .dac_set          (dac_set),
    .dac_way          (dac_way),
    .dw_valid         (dw_valid),
    .dw_beat          (dw_beat),
    .dw_data          (dw_data),
    .dr_valid         (dr_valid),
    .dr_beat          (dr_beat),
    .dr_data          (dr_data),
    .bq_valid         (bq_valid),
    .bq_kind          (bq_kind),
    .bq_op            (bq_op),
    .bq_addr          (bq_addr),
    .bq_way           (bq_way),
    .bq_entry         (bq_entry),
    .bq_tid           (bq_tid),
    .bq_credit        (bq_credit),
    .fill_done_valid  (fill_done_valid),
    .fill_done_entry  (fill_done_entry),
    .co_left_valid    (co_left_valid),
    .co_left_entry    (co_left_entry),
    .iv_credit        (iv_credit),
    .evt_req          (),
    .evt_req_retry    (evt_req_retry),
    .evt_prio         ()
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[83:70] = '0;

  // ONLINE AND STATUS
  logic all_online;
  logic status_clearing_q;

  assign all_online = &bank_online;

  always_ff @(posedge clk) begin
    fab_online <= rst_first_q && core_reset_n && all_online;
    status_clearing_q <= core_reset_n && !all_online;
  end

  // SNOOPS AND RESPONSES
  hca_top_snoop u_snoop (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .agent_id         (agent_id),
    .fab_snp_valid    (fab_snp_valid),
    .fab_snp_op       (fab_snp_op),
    .fab_snp_addr     (fab_snp_addr),
    .fab_snp_tid      (fab_snp_tid),
    .fab_snp_prio     (fab_snp_prio),
    .fab_presp_valid  (fab_presp_valid),
    .fab_presp_resp   (fab_presp_resp),
    .fab_cresp_valid  (fab_cresp_valid),
    .fab_cresp_resp   (fab_cresp_resp),
    .fab_cresp_tid    (fab_cresp_tid),
    .bank_snp_valid   (bank_snp_valid),
    .bus_snp_valid    (bus_snp_valid),
    .snp_op           (snp_op),
    .snp_addr         (snp_addr),
    .snp_tid          (snp_tid),
    .snp_prio         (snp_prio),
    .snp_own          (snp_own),
    .bank_presp_valid (bank_presp_valid),
    .bank_presp_resp  (bank_presp_resp),
    .bus_presp_valid  (bus_presp_valid),
    .bus_presp_resp   (bus_presp_resp),
    .bank_cresp_valid (bank_cresp_valid),
    .bus_cresp_valid  (bus_cresp_valid),
    .cresp_resp       (cresp_resp),
    .cresp_tid        (cresp_tid)
  );

  // CORE ROUTER
  logic [3:0]                    core_req_valid;
  logic [3:0][1:0]               core_req_op;
  logic [3:0][LINE_W-1:0]        core_req_addr;
  logic [3:0][CID_W-1:0]         core_req_id;
  logic [3:0]                    core_req_ready;
  logic [3:0]                    core_rsp_valid;
  logic [3:0][CID_W-1:0]         core_rsp_id;
  logic [3:0][1:0]               core_rsp_state;
  logic [3:0][1:0]               core_rsp_status;
  logic [3:0]                    core_evt_lookup;
  logic [3:0]                    core_evt_hit;

  assign core_req_valid[0] = core0_req_valid;
  assign core_req_op[0] = core0_req_op;
  assign core_req_addr[0] = core0_req_addr;
  assign core_req_id[0] = core0_req_id;
  assign core0_req_ready = core_req_ready[0];
  assign core0_rsp_valid = core_rsp_valid[0];
  assign core0_rsp_id = core_rsp_id[0];
  assign core0_rsp_state = core_rsp_state[0];
  assign core0_rsp_status = core_rsp_status[0];

  assign core_req_valid[1] = core1_req_valid;
  assign core_req_op[1] = core1_req_op;
  assign core_req_addr[1] = core1_req_addr;
  assign core_req_id[1] = core1_req_id;
  assign core1_req_ready = core_req_ready[1];
  assign core1_rsp_valid = core_rsp_valid[1];
  assign core1_rsp_id = core_rsp_id[1];
  assign core1_rsp_state = core_rsp_state[1];
  assign core1_rsp_status = core_rsp_status[1];

  assign core_req_valid[2] = core2_req_valid;
  assign core_req_op[2] = core2_req_op;
  assign core_req_addr[2] = core2_req_addr;
  assign core_req_id[2] = core2_req_id;
  assign core2_req_ready = core_req_ready[2];
  assign core2_rsp_valid = core_rsp_valid[2];
  assign core2_rsp_id = core_rsp_id[2];
  assign core2_rsp_state = core_rsp_state[2];
  assign core2_rsp_status = core_rsp_status[2];

  assign core_req_valid[3] = core3_req_valid;
  assign core_req_op[3] = core3_req_op;
  assign core_req_addr[3] = core3_req_addr;
  assign core_req_id[3] = core3_req_id;
  assign core3_req_ready = core_req_ready[3];
  assign core3_rsp_valid = core_rsp_valid[3];
  assign core3_rsp_id = core_rsp_id[3];
  assign core3_rsp_state = core_rsp_state[3];
  assign core3_rsp_status = core_rsp_status[3];

  // Queue signals indexed [core][bank].
  logic [3:0][3:0]               queue_valid;
  logic [3:0][3:0]               queue_rfo;
  logic [3:0][3:0][BADDR_W-1:0]  queue_addr;
  logic [3:0][3:0][CID_W-1:0]    queue_id;
  logic [3:0][3:0]               queue_pop;
  logic [3:0][3:0]               response_push;
  logic [3:0][3:0]               response_credit;

  for (genvar n = 0; n < 4; n++) begin : g_core
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign response_push[n][b] = rsp_valid[b] && (rsp_core[b] == 2'(n));
      assign rsp_credit[b][n] = response_credit[n][b];
    end

    hca_top_core_port u_port (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .online          (rst_first_q && fab_online),
      .req_valid       (core_req_valid[n]),
      .req_ready       (core_req_ready[n]),
      .req_op          (core_req_op[n]),
      .req_addr        (core_req_addr[n]),
      .req_id          (core_req_id[n]),
      .evt_lookup      (core_evt_lookup[n]),
      .queue_valid     (queue_valid[n]),
      .queue_rfo       (queue_rfo[n]),
      .queue_addr      (queue_addr[n]),
      .queue_id        (queue_id[n]),
      .queue_pop       (queue_pop[n]),
      .bank_rsp_push   (response_push[n]),
      .bank_rsp_id     (rsp_id),
      .bank_rsp_state  (rsp_state),
      .bank_rsp_status (rsp_status),
      .bank_rsp_credit (response_credit[n]),
      .rsp_valid       (core_rsp_valid[n]),
      .rsp_id          (core_rsp_id[n]),
      .rsp_state       (core_rsp_state[n]),
      .rsp_status      (core_rsp_status[n]),
      .evt_hit         (core_evt_hit[n])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_lookup
    logic [3:0]                    head_valid;
    logic [3:0]                    head_rfo;
    logic [3:0][BADDR_W-1:0]       head_addr;
    logic [3:0][CID_W-1:0]         head_id;
    logic [3:0]                    head_pop;

    for (genvar n = 0; n < 4; n++) begin : g_core
      assign head_valid[n] = queue_valid[n][b];
      assign head_rfo[n] = queue_rfo[n][b];
      assign head_addr[n] = queue_addr[n][b];
      assign head_id[n] = queue_id[n][b];
      assign queue_pop[n][b] = head_pop[n];
    end

    hca_top_lookup_issue u_issue (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .queue_valid (head_valid),
      .queue_rfo   (head_rfo),
      .queue_addr  (head_addr),
      .queue_id    (head_id),
      .queue_pop   (head_pop),
      .lkp_valid   (lkp_valid[b]),
      .lkp_op      (lkp_op[b]),
      .lkp_addr    (lkp_addr[b]),
      .lkp_core    (lkp_core[b]),
      .lkp_id      (lkp_id[b]),
      .lkp_credit  (lkp_credit[b])
    );
  end

  // DATA-ARRAY COMMANDS
  logic [3:0]                  da_valid;
  logic [3:0][1:0]             da_op;
  logic [3:0][SET_W-1:0]       da_set;
  logic [3:0][WAY_W-1:0]       da_way;
  logic [3:0][1:0]             da_core;
  logic [3:0][CID_W-1:0]       da_id;

  for (genvar b = 0; b < 4; b++) begin : g_array
    hca_top_array_command u_command (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .bank_valid  (bank_da_valid[b]),
      .bank_set    (bank_da_set[b]),
      .bank_way    (bank_da_way[b]),
      .bank_core   (bank_da_core[b]),
      .bank_id     (bank_da_id[b]),
      .bank_credit (bank_da_credit[b]),
      .bus_valid   (dac_valid && (dac_bank == 2'(b))),
      .bus_op      (dac_op),
      .bus_set     (dac_set),
      .bus_way     (dac_way),
      .da_valid    (da_valid[b]),
      .da_op       (da_op[b]),
      .da_set      (da_set[b]),
      .da_way      (da_way[b]),
      .da_core     (da_core[b]),
      .da_id       (da_id[b])
    );
  end

  assign da_b0_valid = da_valid[0];
  assign da_b0_op = da_op[0];
  assign da_b0_set = da_set[0];
  assign da_b0_way = da_way[0];
  assign da_b0_core = da_core[0];
  assign da_b0_id = da_id[0];

  assign da_b1_valid = da_valid[1];
  assign da_b1_op = da_op[1];
  assign da_b1_set = da_set[1];
  assign da_b1_way = da_way[1];
  assign da_b1_core = da_core[1];
  assign da_b1_id = da_id[1];

  assign da_b2_valid = da_valid[2];
  assign da_b2_op = da_op[2];
  assign da_b2_set = da_set[2];
  assign da_b2_way = da_way[2];
  assign da_b2_core = da_core[2];
  assign da_b2_id = da_id[2];

  assign da_b3_valid = da_valid[3];
  assign da_b3_op = da_op[3];
  assign da_b3_set = da_set[3];
  assign da_b3_way = da_way[3];
  assign da_b3_core = da_core[3];
  assign da_b3_id = da_id[3];

  hca_top_array_data u_array_data (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .bus_dw_valid (dw_valid),
    .bus_dw_beat  (dw_beat),
    .bus_dw_data  (dw_data),
    .da_wvalid    (da_wvalid),
    .da_wbeat     (da_wbeat),
    .da_wdata     (da_wdata),
    .da_rvalid    (da_rvalid),
    .da_rbeat     (da_rbeat),
    .da_rdata     (da_rdata),
    .bus_dr_valid (dr_valid),
    .bus_dr_beat  (dr_beat),
    .bus_dr_data  (dr_data)
  );

  // FABRIC REQUESTS AND DATA
  logic                        fab_evt_req;
  logic                        fab_evt_prio;

  hca_top_fabric_port u_fabric_port (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .bus_req_valid  (bus_req_valid),
    .bus_req_op     (bus_req_op),
    .bus_req_addr   (bus_req_addr),
    .bus_req_tid    (bus_req_tid),
    .bus_req_prio   (bus_req_prio),
    .bus_req_credit (bus_req_credit),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_op     (fab_req_op),
    .fab_req_addr   (fab_req_addr),
    .fab_req_tid    (fab_req_tid),
    .fab_req_prio   (fab_req_prio),
    .evt_req        (fab_evt_req),
    .evt_prio       (fab_evt_prio),
    .fab_din_valid  (fab_din_valid),
    .fab_din_tid    (fab_din_tid),
    .fab_din_beat   (fab_din_beat),
    .fab_din_data   (fab_din_data),
    .bus_din_valid  (bus_din_valid),
    .bus_din_tid    (bus_din_tid),
    .bus_din_beat   (bus_din_beat),
    .bus_din_data   (bus_din_data),
    .bus_dout_valid (bus_dout_valid),
    .bus_dout_tid   (bus_dout_tid),
    .bus_dout_beat  (bus_dout_beat),
    .bus_dout_data  (bus_dout_data),
    .fab_dout_valid (fab_dout_valid),
    .fab_dout_tid   (fab_dout_tid),
    .fab_dout_beat  (fab_dout_beat),
    .fab_dout_data  (fab_dout_data)
  );

  // EVENT COUNTERS AND PARITY STATUS
  logic [7:0][31:0]            counter;
  logic [7:0]                  counter_clear;
  logic [3:0]                  parity_clear;
  logic [3:0]                  parity_sticky;
  logic [SET_W-1:0]            parity_set;
  logic [WAY_W-1:0]            parity_way;
  logic [1:0]                  parity_bank;

  hca_top_counters u_counters (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .axi_edge          (axi_edge_q),
    .count_enable      (count_enable),
    .counter_clear     (counter_clear),
    .parity_clear      (parity_clear),
    .bank_evt_snoop    (evt_snoop),
    .bank_evt_miss     (evt_miss),
    .presp_retry       (fab_presp_valid && (fab_presp_resp == RESP_RETRY)),
    .bus_evt_req_retry (evt_req_retry),
    .core_evt_lookup   (core_evt_lookup),
    .core_evt_hit      (core_evt_hit),
    .fab_evt_req       (fab_evt_req),
    .fab_evt_prio      (fab_evt_prio),
    .par_err_valid     (par_err_valid),
    .par_err_set       (par_err_set),
    .par_err_way       (par_err_way),
    .counter           (counter),
    .parity_sticky     (parity_sticky),
    .parity_set        (parity_set),
    .parity_way        (parity_way),
    .parity_bank       (parity_bank)
  );

  // AXI4-LITE REGISTERS
  hca_top_axi u_axi (
    .clk_axi         (clk_axi),
    .axi_aresetn     (axi_aresetn),
    .rst_n           (rst_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .counter         (counter),
    .parity_sticky   (parity_sticky),
    .parity_set      (parity_set),
    .parity_way      (parity_way),
    .parity_bank     (parity_bank),
    .status_online   (fab_online),
    .status_clearing (status_clearing_q),
    .agent_id        (agent_id),
    .parity_enable   (parity_enable),
    .count_enable    (count_enable),
    .backoff_base    (backoff_base),
    .counter_clear   (counter_clear),
    .parity_clear    (parity_clear)
  );

endmodule
