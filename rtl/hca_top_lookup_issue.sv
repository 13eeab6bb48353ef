// Lookup issue to one bank: round robin over the cores under lookup credits.
module hca_top_lookup_issue
  import hca_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // CORE QUEUE HEADS FOR THIS BANK
  input  logic [3:0]              queue_valid,
  input  logic [3:0]              queue_rfo,
  input  logic [3:0][BADDR_W-1:0] queue_addr,
  input  logic [3:0][CID_W-1:0]   queue_id,
  output logic [3:0]              queue_pop,

  // BANK LOOKUP PORT
  output logic                    lkp_valid,
  output logic [1:0]              lkp_op,
  output logic [BADDR_W-1:0]      lkp_addr,
  output logic [1:0]              lkp_core,
  output logic [CID_W-1:0]        lkp_id,
  input  logic                    lkp_credit
);

  localparam int LKP_CREDITS = 6;

  // CREDITS
  logic [2:0] credits_q;
  logic       issue;

  assign issue = (|queue_valid) && (credits_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'(LKP_CREDITS);
    end else begin
      credits_q <= credits_q - 3'(issue) + 3'(lkp_credit);
    end
  end

  // CORE SELECT
  logic [3:0] grant;

  hca_top_rr_arbiter #(
    .N (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_valid),
    .advance (issue),
    .grant   (grant)
  );

  assign queue_pop = grant & {4{issue}};

  logic                 selected_rfo;
  logic [BADDR_W-1:0]   selected_addr;
  logic [CID_W-1:0]     selected_id;
  logic [1:0]           selected_core;

  always_comb begin
    selected_rfo = 1'b0;
    selected_addr = '0;
    selected_id = '0;
    for (int n = 0; n < 4; n++) begin
      selected_rfo = selected_rfo | (queue_rfo[n] & grant[n]);
      selected_addr = selected_addr | (queue_addr[n] & {BADDR_W{grant[n]}});
      selected_id = selected_id | (queue_id[n] & {CID_W{grant[n]}});
    end
  end

  assign selected_core = {grant[3] | grant[2], grant[3] | grant[1]};

  // LOOKUP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid <= 1'b0;
      lkp_op <= COP_READ;
      lkp_core <= '0;
      lkp_id <= '0;
    end else begin
      lkp_valid <= issue;
      lkp_op <= selected_rfo ? COP_RFO : COP_READ;
      lkp_core <= selected_core;
      lkp_id <= selected_id;
    end
  end

  always_ff @(posedge clk) begin
    lkp_addr <= selected_addr;
  end

  logic checks_on;

  hca_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // The bank returns no more credits than it was given.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(lkp_credit && !issue && credits_q == 3'(LKP_CREDITS)));
    end
  end

endmodule
