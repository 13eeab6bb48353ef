// Event counters and parity error status, kept in the core domain.
module hca_top_counters
  import hca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // CONTROL FROM THE AXI DOMAIN
  input  logic                  axi_edge,        // clk_axi rose at the start of this cycle
  input  logic                  count_enable,
  input  logic [7:0]            counter_clear,
  input  logic [3:0]            parity_clear,

  // EVENTS
  input  logic [3:0]            bank_evt_snoop,
  input  logic [3:0]            bank_evt_miss,
  input  logic                  presp_retry,
  input  logic                  bus_evt_req_retry,
  input  logic [3:0]            core_evt_lookup, // per core port
  input  logic [3:0]            core_evt_hit,    // per core port
  input  logic                  fab_evt_req,
  input  logic                  fab_evt_prio,

  // PARITY ERRORS
  input  logic [3:0]            par_err_valid,
  input  logic [3:0][SET_W-1:0] par_err_set,
  input  logic [3:0][WAY_W-1:0] par_err_way,

  output logic [7:0][31:0]      counter,
  output logic [3:0]            parity_sticky,
  output logic [SET_W-1:0]      parity_set,
  output logic [WAY_W-1:0]      parity_way,
  output logic [1:0]            parity_bank
);

  // EVENT CAPTURE
  // Each event is taken with CTRL[1] as it stands in the cycle of the event.
  logic [3:0] snoop_q;
  logic [3:0] lookup_q;
  logic [3:0] hit_q;
  logic [3:0] miss_q;
  logic       retry_q;
  logic       req_q;
  logic       req_retry_q;
  logic       prio_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_q <= '0;
      lookup_q <= '0;
      hit_q <= '0;
      miss_q <= '0;
      retry_q <= 1'b0;
      req_q <= 1'b0;
      req_retry_q <= 1'b0;
      prio_q <= 1'b0;
    end else begin
      snoop_q <= bank_evt_snoop & {4{count_enable}};
      lookup_q <= core_evt_lookup & {4{count_enable}};
      hit_q <= core_evt_hit & {4{count_enable}};
      miss_q <= bank_evt_miss & {4{count_enable}};
      retry_q <= presp_retry && count_enable;
      req_q <= fab_evt_req && count_enable;
      req_retry_q <= bus_evt_req_retry && count_enable;
      prio_q <= fab_evt_prio && count_enable;
    end
  end

  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  logic [7:0][2:0] increment;

  assign increment[0] = ones(snoop_q);
  assign increment[1] = 3'(retry_q);
  assign increment[2] = ones(lookup_q);
  assign increment[3] = ones(hit_q);
  assign increment[4] = ones(miss_q);
  assign increment[5] = 3'(req_q);
  assign increment[6] = 3'(req_retry_q);
  assign increment[7] = 3'(prio_q);

  // COUNTERS
  // A clear stays high for a whole clk_axi period, so it is taken only in
  // the first clk cycle of that period to clear exactly once.
  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (counter_clear[i] && axi_edge) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // PARITY ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_sticky <= '0;
    end else begin
      parity_sticky <= (parity_sticky & ~(parity_clear & {4{axi_edge}})) | par_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_set <= '0;
      parity_way <= '0;
      parity_bank <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (par_err_valid[b]) begin
          parity_set <= par_err_set[b];
          parity_way <= par_err_way[b];
          parity_bank <= 2'(b);
        end
      end
    end
  end

endmodule
