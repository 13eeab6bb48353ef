// Round-robin arbiter that starts its search after the last grant.
module hca_bi_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic             grant_valid,
  output logic [WIDTH-1:0] grant
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]           above_q;  // positions after the last grant
  logic [WIDTH-1:0]           masked;
  logic [WIDTH-1:0]           candidates;
  logic [LEVELS:0][WIDTH-1:0] prefix;
  logic [WIDTH-1:0]           below;    // some candidate at a lower position

  assign masked = request & above_q;
  assign candidates = (|masked) ? masked : request;
  assign grant_valid = |request;

  // PREFIX OR
  // A log-depth OR of the lower candidates replaces two carry chains: it
  // isolates the lowest candidate and gives the next search mask at once.
  assign prefix[0] = {candidates[WIDTH-2:0], 1'b0};

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    assign prefix[l + 1] = prefix[l] | (prefix[l] << (1 << l));
  end

  assign below = prefix[LEVELS];
  assign grant = candidates & ~below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '1;
    end else if (advance && grant_valid) begin
      above_q <= below;
    end
  end

endmodule
