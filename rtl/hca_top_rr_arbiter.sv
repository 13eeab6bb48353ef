// Round-robin arbiter with a registered last-grant pointer.
module hca_top_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,   // the grant is taken this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] last_q;           // one-hot, last granted

  // Requests above the last grant win first, then the lowest index.
  logic [N-1:0] above_mask;
  logic [N-1:0] high_request;

  always_comb begin
    above_mask = '0;
    for (int i = 1; i < N; i++) begin
      above_mask[i] = above_mask[i-1] | last_q[i-1];
    end
  end

  assign high_request = request & above_mask;
  assign grant = (high_request != '0) ? (high_request & (~high_request + 1'b1)) : (request & (~request + 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= N'(1) << (N - 1);
    end else if (advance && (request != '0)) begin
      last_q <= grant;
    end
  end

endmodule
