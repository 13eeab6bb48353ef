// Backoff random source, a 16-bit Fibonacci LFSR.
module hca_bi_lfsr
  import hca_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [AGENT_W-1:0] cfg_agent_id,
  input  logic               advance,
  output logic [9:0]         draw_bits
);

  logic [15:0] value;
  logic        feedback;

  assign draw_bits = value[9:0];

  // x^16 + x^14 + x^13 + x^11 + 1
  assign feedback = value[0] ^ value[2] ^ value[3] ^ value[5];

  // The agent id in the seed keeps agents reset together out of step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 16'hACE1 ^ 16'(cfg_agent_id);
    end else if (advance) begin
      value <= {feedback, value[15:1]};
    end
  end

endmodule
