// One core's request queues, error answers and response merge.
module hca_top_core_port
  import hca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  online,         // out of reset and every bank online

  // CORE REQUEST PORT
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [1:0]            req_op,
  input  logic [LINE_W-1:0]     req_addr,
  input  logic [CID_W-1:0]      req_id,
  output logic                  evt_lookup,     // request with a legal op accepted

  // QUEUE HEADS, ONE PER BANK
  output logic [3:0]            queue_valid,
  output logic [3:0]            queue_rfo,
  output logic [3:0][BADDR_W-1:0] queue_addr,
  output logic [3:0][CID_W-1:0] queue_id,
  input  logic [3:0]            queue_pop,

  // BANK RESPONSES FOR THIS CORE
  input  logic [3:0]            bank_rsp_push,
  input  logic [3:0][CID_W-1:0] bank_rsp_id,
  input  logic [3:0][1:0]       bank_rsp_state,
  input  logic [3:0][1:0]       bank_rsp_status,
  output logic [3:0]            bank_rsp_credit,

  // CORE RESPONSE PORT
  output logic                  rsp_valid,
  output logic [CID_W-1:0]      rsp_id,
  output logic [1:0]            rsp_state,
  output logic [1:0]            rsp_status,
  output logic                  evt_hit         // CST_HIT response on the port
);

  localparam int INPUT_DEPTH = 2;
  localparam int QUEUE_DEPTH = 2;
  localparam int ERROR_DEPTH = 2;
  localparam int INPUT_W = 2 + LINE_W + CID_W;
  localparam int QUEUE_W = 1 + BADDR_W + CID_W;
  localparam int RESPONSE_W = CID_W + 4;

  // PORT REGISTERS
  // Two entries, so that ready can be a register: one for the request that
  // may arrive while ready is still high, one that waits for its queue.
  logic               input_valid;
  logic [INPUT_W-1:0] input_head;
  logic [1:0]         input_count;
  logic               move;
  logic [1:0]         head_op;
  logic [LINE_W-1:0]  head_addr;
  logic [CID_W-1:0]   head_id;
  logic               head_legal;
  logic [1:0]         head_bank;

  hca_top_fifo #(
    .WIDTH (INPUT_W),
    .DEPTH (INPUT_DEPTH)
  ) u_input_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (req_valid && req_ready),
    .push_data  ({req_op, req_addr, req_id}),
    .pop        (move),
    .head_valid (input_valid),
    .head_data  (input_head),
    .count      (input_count)
  );

  assign evt_lookup = req_valid && req_ready && ((req_op == COP_READ) || (req_op == COP_RFO));

  assign {head_op, head_addr, head_id} = input_head;
  assign head_legal = (head_op == COP_READ) || (head_op == COP_RFO);
  assign head_bank = head_addr[BANK_W-1:0];

  // BANK QUEUES
  logic [3:0] queue_push;
  logic [3:0] queue_room;

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic [QUEUE_W-1:0] head;
    logic [1:0]         count;

    assign queue_push[b] = input_valid && head_legal && (head_bank == 2'(b)) && queue_room[b];

    hca_top_fifo #(
      .WIDTH (QUEUE_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (queue_push[b]),
      .push_data  ({head_op[0], head_addr[LINE_W-1:BANK_W], head_id}),
      .pop        (queue_pop[b]),
      .head_valid (queue_valid[b]),
      .head_data  (head),
      .count      (count)
    );

    assign queue_room[b] = (count != 2'(QUEUE_DEPTH));
    assign queue_rfo[b] = head[QUEUE_W-1];
    assign queue_addr[b] = head[CID_W +: BADDR_W];
    assign queue_id[b] = head[CID_W-1:0];
  end

  // ILLEGAL OPERATIONS
  logic             error_push;
  logic             error_valid;
  logic [CID_W-1:0] error_id;
  logic [1:0]       error_count;
  logic             error_pop;

  assign error_push = input_valid && !head_legal && (error_count != 2'(ERROR_DEPTH));

  hca_top_fifo #(
    .WIDTH (CID_W),
    .DEPTH (ERROR_DEPTH)
  ) u_error_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (error_push),
    .push_data  (head_id),
    .pop        (error_pop),
    .head_valid (error_valid),
    .head_data  (error_id),
    .count      (error_count)
  );

  assign move = (|queue_push) || error_push;

  // READY
  // Ready stays high while one entry is free after a request that may be
  // taken at this edge.
  logic [2:0] input_claimed;

  assign input_claimed = 3'(input_count) + 3'(req_ready) - 3'(move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= online && (input_claimed <= 3'(INPUT_DEPTH - 1));
    end
  end

  // RESPONSE FIFOS, ONE PER BANK
  logic [3:0]                 response_valid;
  logic [3:0][RESPONSE_W-1:0] response_head;
  logic [3:0]                 response_pop;

  for (genvar b = 0; b < 4; b++) begin : g_response
    hca_top_fifo #(
      .WIDTH (RESPONSE_W),
      .DEPTH (4)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (bank_rsp_push[b]),
      .push_data  ({bank_rsp_id[b], bank_rsp_state[b], bank_rsp_status[b]}),
      .pop        (response_pop[b]),
      .head_valid (response_valid[b]),
      .head_data  (response_head[b]),
      .count      ()
    );
  end

  // RESPONSE MERGE
  logic [4:0]            source_valid;
  logic [4:0]            grant;
  logic [RESPONSE_W-1:0] selected;

  assign source_valid = {error_valid, response_valid};

  hca_top_rr_arbiter #(
    .N (5)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (source_valid),
    .advance (1'b1),
    .grant   (grant)
  );

  assign response_pop = grant[3:0];
  assign error_pop = grant[4];

  always_comb begin
    selected = {error_id, MESI_I, CST_ERROR} & {RESPONSE_W{grant[4]}};
    for (int b = 0; b < 4; b++) begin
      selected = selected | (response_head[b] & {RESPONSE_W{grant[b]}});
    end
  end

  // RESPONSE PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_state <= MESI_I;
      rsp_status <= CST_HIT;
      bank_rsp_credit <= '0;
    end else begin
      rsp_valid <= |source_valid;
      rsp_id <= selected[RESPONSE_W-1:4];
      rsp_state <= selected[3:2];
      rsp_status <= selected[1:0];
      bank_rsp_credit <= response_pop;
    end
  end

  assign evt_hit = rsp_valid && (rsp_status == CST_HIT);

endmodule
