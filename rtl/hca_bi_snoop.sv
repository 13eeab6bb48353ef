// Partial responses from the castout buffer and the priority-block table.
module hca_bi_snoop
  import hca_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [AGENT_W-1:0]       cfg_agent_id,

  // SNOOP INPUT REGISTER (CYCLE 1)
  input  logic                     snp_valid,
  input  logic [1:0]               snp_op,
  input  logic [LINE_W-1:0]        snp_addr,
  input  logic [TID_W-1:0]         snp_tid,
  input  logic                     snp_prio,
  input  logic                     snp_own,

  input  logic                     cresp_valid,
  input  logic [1:0]               cresp_resp,
  input  logic [TID_W-1:0]         cresp_tid,

  input  logic [31:0][LINE_W-1:0]  co_addr,
  input  logic [31:0]              co_valid,

  output logic                     presp_valid,
  output logic [1:0]               presp_resp,

  // PRIORITY-BLOCK TABLE FOR THE REQUEST HOLD
  output logic [7:0][LINE_W-1:0]   block_addr,
  output logic [7:0]               block_hold      // retried, not yet completed, after this cycle's cresp
);

  localparam int AGENTS = 8;

  // A block entry of another agent expires after EXPIRY_TICKS ticks of
  // TICK_CYCLES without a priority snoop of that agent, between 4,097 and
  // 4,608 cycles. A live priority requester is snooped again within the
  // largest backoff window (1,024 cycles) plus its reissue and fabric delay,
  // so only the entry of an agent that went offline runs out.
  localparam int TICK_CYCLES = 512;
  localparam logic [3:0] EXPIRY_TICKS = 4'd9;

  // Priority-block table, one entry per agent id, own included
  logic [AGENTS-1:0][FTAG_W-1:0]   block_tag;
  logic [AGENTS-1:0]               block_pending;  // priority snoop awaiting its cresp
  logic [AGENTS-1:0]               block_active;
  logic [AGENTS-1:0]               block_now;      // after this cycle's cresp
  logic [AGENTS-1:0][3:0]          block_age;      // ticks since the last priority snoop
  logic [AGENTS-1:0]               block_expired;
  logic [$clog2(TICK_CYCLES)-1:0]  tick_count;
  logic                            tick;

  logic [AGENTS-1:0]               record;
  logic [AGENTS-1:0]               resolve;

  // Cycle 2 registers
  logic                            stage_valid;
  logic                            stage_foreign;
  logic                            stage_prio;
  logic                            stage_castout;
  logic [31:0]                     stage_co_match;
  logic [AGENTS-1:0]               stage_block_match;

  logic                            co_hit;
  logic                            block_hit;
  logic                            retry;

  // PRIORITY SNOOP RECORD AND ITS CRESP
  // Own priority requests are recorded too, so that a retried one holds off
  // the non-priority requests of other agents to its line as theirs do.
  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      record[a] = snp_valid && snp_prio && snp_op != FOP_CASTOUT && snp_tid[8:6] == 3'(a);
      resolve[a] = cresp_valid && cresp_tid[8:6] == 3'(a) && block_pending[a]
                   && block_tag[a] == cresp_tid[5:0];
      block_expired[a] = block_age[a] == EXPIRY_TICKS && cfg_agent_id != 3'(a);
      block_now[a] = resolve[a] ? (cresp_resp == RESP_RETRY) : (block_active[a] && !block_expired[a]);
    end
  end

  assign block_hold = block_now;

  for (genvar a = 0; a < AGENTS; a++) begin : g_block
    logic entry_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (record[a]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [LINE_W-1:0] entry_addr;
    logic [FTAG_W-1:0] entry_tag;

    always_ff @(posedge entry_clk) begin
      entry_addr <= snp_addr;
      entry_tag <= snp_tid[5:0];
    end

    assign block_addr[a] = entry_addr;
    assign block_tag[a] = entry_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_pending <= '0;
      block_active <= '0;
    end else begin
      block_active <= block_now;
      block_pending <= (block_pending & ~resolve) | record;
    end
  end

  // OFFLINE EXPIRY
  // The fabric drops the requests of an agent that goes offline, so its
  // entry would never see the cresp that clears it. Own entries clear at
  // completion and at reset only.
  assign tick = (tick_count == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      block_age <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
      for (int a = 0; a < AGENTS; a++) begin
        if (record[a]) begin
          block_age[a] <= '0;
        end else if (tick && block_age[a] != EXPIRY_TICKS) begin
          block_age[a] <= block_age[a] + 4'd1;
        end
      end
    end
  end

  // CYCLE 1 COMPARES
  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      stage_co_match[c] <= co_valid[c] && co_addr[c] == snp_addr;
    end
    // An entry does not retry its own agent's snoops
    for (int a = 0; a < AGENTS; a++) begin
      stage_block_match[a] <= block_addr[a] == snp_addr && snp_tid[8:6] != 3'(a);
    end
    stage_foreign <= !snp_own;
    stage_prio <= snp_prio;
    stage_castout <= (snp_op == FOP_CASTOUT);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= snp_valid;
    end
  end

  // CYCLE 2 DECISION
  // Castouts freed at the end of cycle 1 drop out through co_valid, and a
  // block set or cleared by this cycle's cresp already counts.
  assign co_hit = |(stage_co_match & co_valid);
  assign block_hit = |(stage_block_match & block_now);
  assign retry = stage_foreign && (co_hit || (block_hit && !stage_prio && !stage_castout));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presp_valid <= 1'b0;
      presp_resp <= RESP_NULL;
    end else begin
      presp_valid <= stage_valid;
      presp_resp <= (stage_valid && retry) ? RESP_RETRY : RESP_NULL;
    end
  end

endmodule
