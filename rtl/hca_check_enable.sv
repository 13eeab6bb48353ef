// Enables a module's assertions once its reset has been held for four cycles.
module hca_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  // The reset registers power up unknown and can pulse low before the port's reset arrives, so a
  // shorter low run is not taken as a reset. Synthesis drops the assertions and with them this logic.
  logic [1:0] low_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 2'd3) begin
      low_cycles <= low_cycles + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  assign enable = reset_seen;

endmodule
