// Data-array write and read data port registers.
module hca_top_array_data
  import hca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // FILL WRITE DATA
  input  logic              bus_dw_valid,
  input  logic              bus_dw_beat,
  input  logic [BEAT_W-1:0] bus_dw_data,
  output logic              da_wvalid,
  output logic              da_wbeat,
  output logic [BEAT_W-1:0] da_wdata,

  // AGENT READ DATA
  input  logic              da_rvalid,
  input  logic              da_rbeat,
  input  logic [BEAT_W-1:0] da_rdata,
  output logic              bus_dr_valid,
  output logic              bus_dr_beat,
  output logic [BEAT_W-1:0] bus_dr_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      da_wvalid <= 1'b0;
      da_wbeat <= 1'b0;
      bus_dr_valid <= 1'b0;
    end else begin
      da_wvalid <= bus_dw_valid;
      da_wbeat <= bus_dw_beat;
      bus_dr_valid <= da_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    da_wdata <= bus_dw_data;
    bus_dr_beat <= da_rbeat;
    bus_dr_data <= da_rdata;
  end

endmodule
