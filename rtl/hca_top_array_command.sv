// Data-array command port of one bank: bus-interface commands first, then queued core reads.
module hca_top_array_command
  import hca_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // CORE READS FROM THE BANK
  input  logic               bank_valid,
  input  logic [SET_W-1:0]   bank_set,
  input  logic [WAY_W-1:0]   bank_way,
  input  logic [1:0]         bank_core,
  input  logic [CID_W-1:0]   bank_id,
  output logic               bank_credit,

  // BUS-INTERFACE COMMAND FOR THIS BANK
  input  logic               bus_valid,
  input  logic [1:0]         bus_op,
  input  logic [SET_W-1:0]   bus_set,
  input  logic [WAY_W-1:0]   bus_way,

  // ARRAY PORT
  output logic               da_valid,
  output logic [1:0]         da_op,
  output logic [SET_W-1:0]   da_set,
  output logic [WAY_W-1:0]   da_way,
  output logic [1:0]         da_core,
  output logic [CID_W-1:0]   da_id
);

  localparam int READ_W = SET_W + WAY_W + 2 + CID_W;

  // CORE READ QUEUE
  logic              read_valid;
  logic [READ_W-1:0] read_head;
  logic              read_pop;

  hca_top_fifo #(
    .WIDTH (READ_W),
    .DEPTH (8)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (bank_valid),
    .push_data  ({bank_set, bank_way, bank_core, bank_id}),
    .pop        (read_pop),
    .head_valid (read_valid),
    .head_data  (read_head),
    .count      ()
  );

  assign read_pop = read_valid && !bus_valid;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      da_valid <= 1'b0;
      da_op <= DA_CORE_READ;
      da_set <= '0;
      da_way <= '0;
      da_core <= '0;
      da_id <= '0;
      bank_credit <= 1'b0;
    end else begin
      da_valid <= bus_valid || read_valid;
      bank_credit <= read_pop;
      if (bus_valid) begin
        da_op <= bus_op;
        da_set <= bus_set;
        da_way <= bus_way;
        da_core <= '0;
        da_id <= '0;
      end else if (read_valid) begin
        da_op <= DA_CORE_READ;
        {da_set, da_way, da_core, da_id} <= read_head;
      end else begin
        da_op <= DA_CORE_READ;
        da_set <= '0;
        da_way <= '0;
        da_core <= '0;
        da_id <= '0;
      end
    end
  end

endmodule
