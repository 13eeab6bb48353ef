module hca_tb;
  import hca_pkg::*;
  import hca_tb_pkg::*;

  // CLOCK AND CONTROL
  real         period_ns = 1.25;
  logic        clk = 0;
  logic        rst_n = 0;
  logic        rst_n_next = 0;
  logic        clk_axi_en = 0;
  logic        axi_aresetn = 0;
  logic        axi_rise_next = 0;
  logic        axi_rose = 0;
  logic        axi_rose_late = 0;
  int          strobe_mode = 0;
  int          strobe_count = 0;
  logic [31:0] strobe_random = 32'h2545_F491;
  int          cycle = 0;
  int          max_cycles = 200000;
  string       test_name;
  int          seed = 1;
  event        stepped;
  hca_env      env;

  // DUT PORTS
  logic [83:0]  scan_out;
  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [1:0]   req_op [4];
  logic [37:0]  req_addr [4];
  logic [3:0]   req_id [4];
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_id [4];
  logic [1:0]   rsp_state [4];
  logic [1:0]   rsp_status [4];
  logic         fab_online;
  logic         snp_valid;
  logic [1:0]   snp_op;
  logic [37:0]  snp_addr;
  logic [8:0]   snp_tid;
  logic         snp_prio;
  logic         presp_valid;
  logic [1:0]   presp_resp;
  logic         cresp_valid;
  logic [1:0]   cresp_resp;
  logic [8:0]   cresp_tid;
  logic         freq_valid;
  logic         freq_ready;
  logic [1:0]   freq_op;
  logic [37:0]  freq_addr;
  logic [8:0]   freq_tid;
  logic         freq_prio;
  logic         din_valid;
  logic [8:0]   din_tid;
  logic         din_beat;
  logic [255:0] din_data;
  logic         dout_valid;
  logic [8:0]   dout_tid;
  logic         dout_beat;
  logic [255:0] dout_data;
  logic [3:0]   da_valid;
  logic [1:0]   da_op [4];
  logic [7:0]   da_set [4];
  logic [2:0]   da_way [4];
  logic [1:0]   da_core [4];
  logic [3:0]   da_id [4];
  logic         da_wvalid;
  logic         da_wbeat;
  logic [255:0] da_wdata;
  logic         da_rvalid;
  logic         da_rbeat;
  logic [255:0] da_rdata;
  logic         awvalid;
  logic         awready;
  logic [11:0]  awaddr;
  logic         wvalid;
  logic         wready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         bvalid;
  logic         bready;
  logic [1:0]   bresp;
  logic         arvalid;
  logic         arready;
  logic [11:0]  araddr;
  logic         rvalid;
  logic         rready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  hca_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_axi_en       (clk_axi_en),
    .axi_aresetn      (axi_aresetn),
    .scan_en          (1'b0),
    .scan_in          (84'd0),
    .scan_out         (scan_out),
    .core0_req_valid  (req_valid[0]),
    .core0_req_ready  (req_ready[0]),
    .core0_req_op     (req_op[0]),
    .core0_req_addr   (req_addr[0]),
    .core0_req_id     (req_id[0]),
    .core0_rsp_valid  (rsp_valid[0]),
    .core0_rsp_id     (rsp_id[0]),
    .core0_rsp_state  (rsp_state[0]),
    .core0_rsp_status (rsp_status[0]),
    .core1_req_valid  (req_valid[1]),
    .core1_req_ready  (req_ready[1]),
    .core1_req_op     (req_op[1]),
    .core1_req_addr   (req_addr[1]),
    .core1_req_id     (req_id[1]),
    .core1_rsp_valid  (rsp_valid[1]),
    .core1_rsp_id     (rsp_id[1]),
    .core1_rsp_state  (rsp_state[1]),
    .core1_rsp_status (rsp_status[1]),
    .core2_req_valid  (req_valid[2]),
    .core2_req_ready  (req_ready[2]),
    .core2_req_op     (req_op[2]),
    .core2_req_addr   (req_addr[2]),
    .core2_req_id     (req_id[2]),
    .core2_rsp_valid  (rsp_valid[2]),
    .core2_rsp_id     (rsp_id[2]),
    .core2_rsp_state  (rsp_state[2]),
    .core2_rsp_status (rsp_status[2]),
    .core3_req_valid  (req_valid[3]),
    .core3_req_ready  (req_ready[3]),
    .core3_req_op     (req_op[3]),
    .core3_req_addr   (req_addr[3]),
    .core3_req_id     (req_id[3]),
    .core3_rsp_valid  (rsp_valid[3]),
    .core3_rsp_id     (rsp_id[3]),
    .core3_rsp_state  (rsp_state[3]),
    .core3_rsp_status (rsp_status[3]),
    .fab_online       (fab_online),
    .fab_snp_valid    (snp_valid),
    .fab_snp_op       (snp_op),
    .fab_snp_addr     (snp_addr),
    .fab_snp_tid      (snp_tid),
    .fab_snp_prio     (snp_prio),
    .fab_presp_valid  (presp_valid),
    .fab_presp_resp   (presp_resp),
    .fab_cresp_valid  (cresp_valid),
    .fab_cresp_resp   (cresp_resp),
    .fab_cresp_tid    (cresp_tid),
    .fab_req_valid    (freq_valid),
    .fab_req_ready    (freq_ready),
    .fab_req_op       (freq_op),
    .fab_req_addr     (freq_addr),
    .fab_req_tid      (freq_tid),
    .fab_req_prio     (freq_prio),
    .fab_din_valid    (din_valid),
    .fab_din_tid      (din_tid),
    .fab_din_beat     (din_beat),
    .fab_din_data     (din_data),
    .fab_dout_valid   (dout_valid),
    .fab_dout_tid     (dout_tid),
    .fab_dout_beat    (dout_beat),
    .fab_dout_data    (dout_data),
    .da_b0_valid      (da_valid[0]),
    .da_b0_op         (da_op[0]),
    .da_b0_set        (da_set[0]),
    .da_b0_way        (da_way[0]),
    .da_b0_core       (da_core[0]),
    .da_b0_id         (da_id[0]),
    .da_b1_valid      (da_valid[1]),
    .da_b1_op         (da_op[1]),
    .da_b1_set        (da_set[1]),
    .da_b1_way        (da_way[1]),
    .da_b1_core       (da_core[1]),
    .da_b1_id         (da_id[1]),
    .da_b2_valid      (da_valid[2]),
    .da_b2_op         (da_op[2]),
    .da_b2_set        (da_set[2]),
    .da_b2_way        (da_way[2]),
    .da_b2_core       (da_core[2]),
    .da_b2_id         (da_id[2]),
    .da_b3_valid      (da_valid[3]),
    .da_b3_op         (da_op[3]),
    .da_b3_set        (da_set[3]),
    .da_b3_way        (da_way[3]),
    .da_b3_core       (da_core[3]),
    .da_b3_id         (da_id[3]),
    .da_wvalid        (da_wvalid),
    .da_wbeat         (da_wbeat),
    .da_wdata         (da_wdata),
    .da_rvalid        (da_rvalid),
    .da_rbeat         (da_rbeat),
    .da_rdata         (da_rdata),
    .axi_awvalid      (awvalid),
    .axi_awready      (awready),
    .axi_awaddr       (awaddr),
    .axi_wvalid       (wvalid),
    .axi_wready       (wready),
    .axi_wdata        (wdata),
    .axi_wstrb        (wstrb),
    .axi_bvalid       (bvalid),
    .axi_bready       (bready),
    .axi_bresp        (bresp),
    .axi_arvalid      (arvalid),
    .axi_arready      (arready),
    .axi_araddr       (araddr),
    .axi_rvalid       (rvalid),
    .axi_rready       (rready),
    .axi_rdata        (rdata),
    .axi_rresp        (rresp)
  );

  // +axi_phase_late builds the master one clk cycle late, which the phase
  // check must reject
  logic axi_late = 0;
  logic master_rise_next;
  logic master_rose;

  assign master_rise_next = axi_late ? axi_rose : axi_rise_next;
  assign master_rose = axi_late ? axi_rose_late : axi_rose;

  hca_axi_master axi (
    .clk       (clk),
    .rise_next (master_rise_next),
    .rose      (master_rose),
    .aresetn   (axi_aresetn),
    .awvalid   (awvalid),
    .awready   (awready),
    .awaddr    (awaddr),
    .wvalid    (wvalid),
    .wready    (wready),
    .wdata     (wdata),
    .wstrb     (wstrb),
    .bvalid    (bvalid),
    .bready    (bready),
    .bresp     (bresp),
    .arvalid   (arvalid),
    .arready   (arready),
    .araddr    (araddr),
    .rvalid    (rvalid),
    .rready    (rready),
    .rdata     (rdata),
    .rresp     (rresp)
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // AXI master clock. The strobe is registered at every clk edge, as in the
  // agent's gate, and clk_axi rises at the next edge when it was high. The
  // master acts on these edges: it samples just before and launches just
  // after each one.
  always @(posedge clk) begin
    axi_rise_next <= clk_axi_en;
    axi_rose <= axi_rise_next;
    axi_rose_late <= axi_rose;
  end

  // PHASE CHECK
  // AXI outputs may change only after a clk_axi edge. The same check run
  // against a clock one cycle late must see violations, or it is blind.
  logic [38:0] axi_outputs_prev = 0;
  logic [4:0]  axi_signals_prev = 0;
  int          phase_violations = 0;
  int          phase_violations_late = 0;
  int          axi_output_changes = 0;

  always @(negedge clk) begin
    logic [38:0] axi_outputs;
    axi_outputs = {awready, wready, bvalid, bresp, arready, rvalid, rdata};
    if (cycle > 8 && axi_outputs !== axi_outputs_prev) begin
      axi_output_changes++;
      if (!master_rose)
        phase_violations++;
      if (master_rose == axi_rose ? !axi_rose_late : !axi_rose)
        phase_violations_late++;
    end
    if (env != null && env.verbose && ({awvalid, wvalid, arvalid, bready, rready} !== axi_signals_prev || axi_outputs !== axi_outputs_prev))
      $display("  %0d axi awvalid %b awready %b wvalid %b wready %b bvalid %b bready %b arvalid %b arready %b rvalid %b rready %b rise_next %b rose %b", cycle, awvalid, awready, wvalid, wready, bvalid, bready, arvalid, arready, rvalid, rready, master_rise_next, master_rose);
    axi_signals_prev = {awvalid, wvalid, arvalid, bready, rready};
    axi_outputs_prev = axi_outputs;
  end

  // AXI RESET CHECK
  int axi_reset_edges = 0;

  always @(negedge clk)
    if (axi_rise_next) begin
      if (!axi_aresetn) begin
        axi_reset_edges++;
        if (axi_reset_edges >= 2 && (awready || wready || arready || bvalid || rvalid)) begin
          $display("ERROR cycle %0d: AXI output active during AXI reset", cycle);
          env.errors++;
        end
      end
      else
        axi_reset_edges = 0;
    end

  // MAIN LOOP
  always @(negedge clk) begin
    dut_out_t o;
    dut_in_t  i;
    cycle++;
    o.req_ready = req_ready;
    o.rsp_valid = rsp_valid;
    for (int c = 0; c < 4; c++) begin
      o.rsp_id[c] = rsp_id[c];
      o.rsp_state[c] = rsp_state[c];
      o.rsp_status[c] = rsp_status[c];
      o.da_op[c] = da_op[c];
      o.da_set[c] = da_set[c];
      o.da_way[c] = da_way[c];
      o.da_core[c] = da_core[c];
      o.da_id[c] = da_id[c];
    end
    o.online = fab_online;
    o.presp_valid = presp_valid;
    o.presp_resp = presp_resp;
    o.req_valid = freq_valid;
    o.req_op = freq_op;
    o.req_addr = freq_addr;
    o.req_tid = freq_tid;
    o.req_prio = freq_prio;
    o.dout_valid = dout_valid;
    o.dout_tid = dout_tid;
    o.dout_beat = dout_beat;
    o.dout_data = dout_data;
    o.da_valid = da_valid;
    o.da_wvalid = da_wvalid;
    o.da_wbeat = da_wbeat;
    o.da_wdata = da_wdata;

    rst_n = rst_n_next;
    env.step(cycle, rst_n, o, i);

    req_valid = i.req_valid;
    for (int c = 0; c < 4; c++) begin
      req_op[c] = i.req_op[c];
      req_addr[c] = i.req_addr[c];
      req_id[c] = i.req_id[c];
    end
    snp_valid = i.snp_valid;
    snp_op = i.snp_op;
    snp_addr = i.snp_addr;
    snp_tid = i.snp_tid;
    snp_prio = i.snp_prio;
    cresp_valid = i.cresp_valid;
    cresp_resp = i.cresp_resp;
    cresp_tid = i.cresp_tid;
    freq_ready = i.req_ready;
    din_valid = i.din_valid;
    din_tid = i.din_tid;
    din_beat = i.din_beat;
    din_data = i.din_data;
    da_rvalid = i.da_rvalid;
    da_rbeat = i.da_rbeat;
    da_rdata = i.da_rdata;

    // divider strobe
    strobe_count++;
    // the divider never gives two strobes in a row, not even when the
    // pattern changes
    case (strobe_mode)
      0: clk_axi_en = strobe_count % 2 == 0 && !clk_axi_en;
      1: clk_axi_en = ((strobe_count % 7 == 0) || (strobe_count % 7 == 3)) && !clk_axi_en;
      default: begin
        strobe_random = strobe_random ^ (strobe_random << 13);
        strobe_random = strobe_random ^ (strobe_random >> 17);
        strobe_random = strobe_random ^ (strobe_random << 5);
        clk_axi_en = strobe_random % 3 != 0 && !clk_axi_en;
      end
    endcase

    if (cycle >= max_cycles) begin
      $display("BENCH FAIL watchdog: %s still running at cycle %0d", test_name, cycle);
      $finish;
    end
    if (env.errors > 30) begin
      $display("BENCH FAIL %0d errors in %s", env.errors, test_name);
      $finish;
    end
    -> stepped;
  end

  // TEST HELPERS
  task automatic cycles(int count);
    repeat (count)
      @(stepped);
  endtask

  task automatic bench_error(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    env.errors++;
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!env.quiet()) begin
      @(stepped);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("not quiet after %0d cycles", limit));
        env.show_pending();
        return;
      end
    end
    cycles(8);
  endtask

  function automatic core_req core_start(int core, logic [1:0] op, logic [37:0] addr);
    return env.cores[core].push(op, addr);
  endfunction

  // A retried request comes back as a new record, so follow the line.
  task automatic core_finish(core_req pushed, output core_req request);
    while (!pushed.done)
      @(stepped);
    request = pushed;
    while (request.status == CST_RETRY) begin
      request = env.cores[pushed.core].find(pushed.addr);
      if (request == null) begin
        bench_error($sformatf("lost track of the retried request for line %h", pushed.addr));
        request = pushed;
        break;
      end
      while (!request.done)
        @(stepped);
    end
  endtask

  task automatic core_do(int core, logic [1:0] op, logic [37:0] addr, output core_req request);
    core_finish(core_start(core, op, addr), request);
  endtask

  task automatic expect_core(int core, logic [1:0] op, logic [37:0] addr, logic [1:0] status, logic [1:0] state);
    core_req request;
    core_do(core, op, addr, request);
    if (request.status != status || request.state != state)
      bench_error($sformatf("core %0d op %0d line %h got status %0d state %s, expected %0d %s", core, op, addr, request.status, state_name(request.state), status, state_name(state)));
  endtask

  // Bring a line into a given state through the ports.
  task automatic preload(int core, logic [37:0] addr, logic [1:0] state);
    line_rec entry;
    entry = env.model.line(addr);
    case (state)
      MESI_S: begin
        entry.ext = MESI_S;
        expect_core(core, COP_READ, addr, CST_FILL, MESI_S);
      end
      MESI_E: begin
        entry.ext = MESI_I;
        expect_core(core, COP_READ, addr, CST_FILL, MESI_E);
      end
      default: begin
        entry.ext = MESI_I;
        expect_core(core, COP_RFO, addr, CST_FILL, MESI_M);
      end
    endcase
  endtask

  function automatic foreign_req snoop_next(int delay, logic [1:0] op, logic [37:0] addr, int agent, bit prio, int other);
    return env.snoop_at(cycle + delay, op, addr, agent, prio, other);
  endfunction

  task automatic wait_snoop(foreign_req request);
    int waited;
    waited = 0;
    while (request.rec == null || !request.rec.cresp_done) begin
      @(stepped);
      waited++;
      if (waited > 3000) begin
        bench_error($sformatf("snoop of line %h never completed", request.addr));
        return;
      end
    end
  endtask

  task automatic expect_presp(foreign_req request, logic [1:0] resp, string what);
    wait_snoop(request);
    if (request.rec != null && request.rec.presp != resp)
      bench_error($sformatf("%s: line %h answered %s, expected %s", what, request.addr, resp_name(request.rec.presp), resp_name(resp)));
  endtask

  // REGISTER ACCESS
  // One process drives the AXI master for every register access, so the
  // many call sites stay small.
  reg_access access_queue [$];

  initial begin
    reg_access access;
    forever begin
      while (access_queue.size() == 0)
        @(stepped);
      access = access_queue.pop_front();
      if (access.write)
        axi.write(access.addr, access.data, access.strb, access.resp, access.aborted);
      else
        axi.read(access.addr, access.data, access.resp, access.aborted);
      access.done = 1;
    end
  end

  task automatic reg_access_wait(reg_access access);
    access_queue.push_back(access);
    while (!access.done)
      @(stepped);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    reg_access access;
    access = new(0, addr, 0, 4'h0);
    reg_access_wait(access);
    data = access.data;
    if (access.aborted || access.resp != 2'b00)
      bench_error($sformatf("read of %h answered %b", addr, access.resp));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, logic [1:0] expected = 2'b00);
    reg_access access;
    access = new(1, addr, data, strb);
    reg_access_wait(access);
    if (access.aborted || access.resp != expected)
      bench_error($sformatf("write of %h answered %b", addr, access.resp));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      bench_error($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic configure(int agent, int backoff, int ctrl);
    reg_write(12'h004, agent);
    reg_write(12'h00C, backoff);
    reg_write(12'h008, ctrl);
    env.model.agent = agent;
    env.model.backoff_base = backoff;
    env.model.counters_on = ctrl[1];
  endtask

  // Counters are read only when the agent is quiet.
  task automatic check_counters(string when);
    logic [31:0] data;
    reg_expect(12'h020, env.model.cnt_snoop, {when, " CNT_SNOOP"});
    reg_expect(12'h028, env.model.cnt_lookup, {when, " CNT_LOOKUP"});
    reg_expect(12'h02C, env.model.cnt_hit, {when, " CNT_HIT"});
    reg_expect(12'h030, env.model.cnt_miss, {when, " CNT_MISS"});
    reg_expect(12'h034, env.model.cnt_req, {when, " CNT_REQ"});
    reg_expect(12'h038, env.model.cnt_req_retry, {when, " CNT_REQ_RETRY"});
    reg_expect(12'h03C, env.model.cnt_prio, {when, " CNT_PRIO"});
    reg_read(12'h024, data);
    if (data != env.model.cnt_retry_all)
      bench_error($sformatf("%s CNT_SNOOP_RETRY reads %0d, %0d retry partial responses were given (%0d to foreign snoops)", when, data, env.model.cnt_retry_all, env.model.cnt_retry_foreign));
    reg_expect(12'h010, 0, {when, " PARITY"});
  endtask

  task automatic power_on();
    rst_n_next = 0;
    axi_aresetn = 0;
    cycles(24);
    @(negedge clk);
    while (!master_rose)
      @(negedge clk);
    axi_aresetn = 1;
    cycles(2);
    rst_n_next = 1;
    while (env.in_reset)
      @(stepped);
    cycles(2);
  endtask

  `include "hca_tests.svh"

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    env = new(seed);
    if ($test$plusargs("verbose"))
      env.verbose = 1;
    if ($test$plusargs("axi_phase_late"))
      axi_late = 1;
    run_test(test_name);
    wait_quiet(20000);
    if (phase_violations != 0)
      bench_error($sformatf("%0d AXI output changes away from clk_axi edges", phase_violations));
    if (axi_output_changes > 0 && phase_violations_late == 0)
      bench_error("AXI phase check cannot tell a clock one cycle late");
    if (axi.errors != 0)
      env.errors += axi.errors;
    $display("%s: %0d cycles, %0d core retries, %0d AXI transfers, latency max %0d", test_name, cycle, env.core_retries, axi.transfers, env.latency_max);
    if (env.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", env.errors, test_name);
    $finish;
  end

endmodule
