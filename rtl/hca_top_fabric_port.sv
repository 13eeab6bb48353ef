// Fabric request buffer and the fabric data port registers.
module hca_top_fabric_port
  import hca_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // OWN REQUESTS FROM THE BUS INTERFACE
  input  logic                bus_req_valid,
  input  logic [1:0]          bus_req_op,
  input  logic [LINE_W-1:0]   bus_req_addr,
  input  logic [TID_W-1:0]    bus_req_tid,
  input  logic                bus_req_prio,
  output logic                bus_req_credit,

  // FABRIC REQUEST PORT
  output logic                fab_req_valid,
  input  logic                fab_req_ready,
  output logic [1:0]          fab_req_op,
  output logic [LINE_W-1:0]   fab_req_addr,
  output logic [TID_W-1:0]    fab_req_tid,
  output logic                fab_req_prio,
  output logic                evt_req,          // request accepted by the fabric
  output logic                evt_prio,         // the same, with the priority bit

  // FILL DATA IN
  input  logic                fab_din_valid,
  input  logic [TID_W-1:0]    fab_din_tid,
  input  logic                fab_din_beat,
  input  logic [BEAT_W-1:0]   fab_din_data,
  output logic                bus_din_valid,
  output logic [TID_W-1:0]    bus_din_tid,
  output logic                bus_din_beat,
  output logic [BEAT_W-1:0]   bus_din_data,

  // CASTOUT AND INTERVENTION DATA OUT
  input  logic                bus_dout_valid,
  input  logic [TID_W-1:0]    bus_dout_tid,
  input  logic                bus_dout_beat,
  input  logic [BEAT_W-1:0]   bus_dout_data,
  output logic                fab_dout_valid,
  output logic [TID_W-1:0]    fab_dout_tid,
  output logic                fab_dout_beat,
  output logic [BEAT_W-1:0]   fab_dout_data
);

  // The bus interface starts with one credit per buffer entry.
  localparam int REQ_SLOTS = 4;
  localparam int REQ_W = 2 + LINE_W + TID_W + 1;

  // REQUEST BUFFER
  logic             buffer_valid;
  logic [REQ_W-1:0] buffer_head;
  logic             load;

  hca_top_fifo #(
    .WIDTH (REQ_W),
    .DEPTH (REQ_SLOTS)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (bus_req_valid),
    .push_data  ({bus_req_op, bus_req_addr, bus_req_tid, bus_req_prio}),
    .pop        (load),
    .head_valid (buffer_valid),
    .head_data  (buffer_head),
    .count      ()
  );

  // REQUEST PORT REGISTER
  // The register reloads in the cycle that the fabric takes its request.
  assign load = buffer_valid && (!fab_req_valid || fab_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
      fab_req_op <= FOP_READ;
      fab_req_tid <= '0;
      fab_req_prio <= 1'b0;
      bus_req_credit <= 1'b0;
    end else begin
      bus_req_credit <= load;
      if (load) begin
        fab_req_valid <= 1'b1;
        fab_req_op <= buffer_head[REQ_W-1 -: 2];
        fab_req_tid <= buffer_head[TID_W:1];
        fab_req_prio <= buffer_head[0];
      end else if (fab_req_ready) begin
        fab_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fab_req_addr <= buffer_head[TID_W+1 +: LINE_W];
    end
  end

  assign evt_req = fab_req_valid && fab_req_ready;
  assign evt_prio = evt_req && fab_req_prio;

  // FILL DATA PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_din_valid <= 1'b0;
    end else begin
      bus_din_valid <= fab_din_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_din_tid <= fab_din_tid;
    bus_din_beat <= fab_din_beat;
    bus_din_data <= fab_din_data;
  end

  // DATA OUT PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_dout_valid <= 1'b0;
      fab_dout_tid <= '0;
      fab_dout_beat <= 1'b0;
    end else begin
      fab_dout_valid <= bus_dout_valid;
      fab_dout_tid <= bus_dout_tid;
      fab_dout_beat <= bus_dout_beat;
    end
  end

  always_ff @(posedge clk) begin
    fab_dout_data <= bus_dout_data;
  end

endmodule
