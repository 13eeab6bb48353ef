// Snoop fan-out, combined-response routing and partial-response merge.
module hca_top_snoop
  import hca_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [AGENT_W-1:0]  agent_id,

  // FABRIC PORTS
  input  logic                fab_snp_valid,
  input  logic [1:0]          fab_snp_op,
  input  logic [LINE_W-1:0]   fab_snp_addr,
  input  logic [TID_W-1:0]    fab_snp_tid,
  input  logic                fab_snp_prio,
  output logic                fab_presp_valid,
  output logic [1:0]          fab_presp_resp,
  input  logic                fab_cresp_valid,
  input  logic [1:0]          fab_cresp_resp,
  input  logic [TID_W-1:0]    fab_cresp_tid,

  // SNOOP TO BANKS AND BUS INTERFACE
  output logic [3:0]          bank_snp_valid,
  output logic                bus_snp_valid,
  output logic [1:0]          snp_op,
  output logic [LINE_W-1:0]   snp_addr,
  output logic [TID_W-1:0]    snp_tid,
  output logic                snp_prio,
  output logic                snp_own,

  // PARTIAL RESPONSES
  input  logic [3:0]          bank_presp_valid,
  input  logic [3:0][1:0]     bank_presp_resp,
  input  logic                bus_presp_valid,
  input  logic [1:0]          bus_presp_resp,

  // COMBINED RESPONSES
  output logic [3:0]          bank_cresp_valid,
  output logic                bus_cresp_valid,
  output logic [1:0]          cresp_resp,
  output logic [TID_W-1:0]    cresp_tid
);

  localparam int CRESP_DELAY = 12;
  localparam int PRESP_STAGE = 3;

  // SNOOP PORT REGISTER (CYCLE 0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_snp_valid <= 1'b0;
    end else begin
      bus_snp_valid <= fab_snp_valid;
    end
  end

  always_ff @(posedge clk) begin
    snp_op <= fab_snp_op;
    snp_addr <= fab_snp_addr;
    snp_tid <= fab_snp_tid;
    snp_prio <= fab_snp_prio;
  end

  // OWN DETECT AND BANK DECODE
  logic [1:0] snp_bank;

  assign snp_own = (snp_tid[TID_W-1 -: AGENT_W] == agent_id);
  assign snp_bank = snp_addr[BANK_W-1:0];

  for (genvar b = 0; b < 4; b++) begin : g_fanout
    assign bank_snp_valid[b] = bus_snp_valid && (snp_bank == 2'(b));
  end

  // SNOOP RECORD
  // Stage k holds the snoop of cycle 0 in cycle k. Stage 3 lines up with
  // the banks' partial responses, stage 12 with the combined response.
  logic [CRESP_DELAY:1] record_valid;
  logic [1:0]           record_bank [CRESP_DELAY:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= {record_valid[CRESP_DELAY-1:1], bus_snp_valid};
    end
  end

  always_ff @(posedge clk) begin
    record_bank[1] <= snp_bank;
    for (int k = 2; k <= CRESP_DELAY; k++) begin
      record_bank[k] <= record_bank[k-1];
    end
  end

  // COMBINED RESPONSE PORT REGISTER (CYCLE 12)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_cresp_valid <= 1'b0;
    end else begin
      bus_cresp_valid <= fab_cresp_valid;
    end
  end

  always_ff @(posedge clk) begin
    cresp_resp <= fab_cresp_resp;
    cresp_tid <= fab_cresp_tid;
  end

  for (genvar b = 0; b < 4; b++) begin : g_cresp
    assign bank_cresp_valid[b] = bus_cresp_valid && record_valid[CRESP_DELAY] && (record_bank[CRESP_DELAY] == 2'(b));
  end

  // PARTIAL-RESPONSE MERGE (CYCLE 4)
  // The encodings order retry > modified > shared > null, so the merge is
  // a maximum. Only the addressed bank answers, so the banks can be ORed.
  logic [1:0] bank_resp;
  logic [1:0] bus_resp;
  logic [1:0] merged;
  logic       merge_valid_q;
  logic [1:0] merge_resp_q;

  always_comb begin
    bank_resp = RESP_NULL;
    for (int b = 0; b < 4; b++) begin
      bank_resp = bank_resp | (bank_presp_resp[b] & {2{bank_presp_valid[b]}});
    end
  end

  assign bus_resp = bus_presp_valid ? bus_presp_resp : RESP_NULL;
  assign merged = (bus_resp > bank_resp) ? bus_resp : bank_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      merge_resp_q <= RESP_NULL;
    end else begin
      merge_valid_q <= record_valid[PRESP_STAGE];
      merge_resp_q <= record_valid[PRESP_STAGE] ? merged : RESP_NULL;
    end
  end

  // PARTIAL-RESPONSE PORT REGISTER (CYCLE 5)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_presp_valid <= 1'b0;
      fab_presp_resp <= RESP_NULL;
    end else begin
      fab_presp_valid <= merge_valid_q;
      fab_presp_resp <= merge_resp_q;
    end
  end

  logic checks_on;

  hca_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // Each snoop gets exactly one bank answer, from the bank it was sent to.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int b = 0; b < 4; b++) begin
        assert (bank_presp_valid[b] == (record_valid[PRESP_STAGE] && (record_bank[PRESP_STAGE] == 2'(b))));
      end
    end
  end

endmodule
