// AXI4-Lite register slave on the divided clock.
module hca_top_axi
  import hca_pkg::*;
(
  input  logic                  clk_axi,
  input  logic                  axi_aresetn,
  input  logic                  rst_n,           // core reset pin, sampled here on clk_axi

  // AXI4-LITE SLAVE
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  // CORE-DOMAIN STATE
  input  logic [7:0][31:0]      counter,
  input  logic [3:0]            parity_sticky,
  input  logic [SET_W-1:0]      parity_set,
  input  logic [WAY_W-1:0]      parity_way,
  input  logic [1:0]            parity_bank,
  input  logic                  status_online,
  input  logic                  status_clearing,

  // CONFIGURATION
  output logic [AGENT_W-1:0]    agent_id,
  output logic                  parity_enable,
  output logic                  count_enable,
  output logic [3:0]            backoff_base,
  output logic [7:0]            counter_clear,
  output logic [3:0]            parity_clear
);

  localparam logic [31:0] ID_VALUE = 32'h4843_4101;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_AGENT = 10'h001;
  localparam logic [9:0] REG_CTRL = 10'h002;
  localparam logic [9:0] REG_BACKOFF = 10'h003;
  localparam logic [9:0] REG_PARITY = 10'h004;
  localparam logic [9:0] REG_STATUS = 10'h005;
  localparam logic [9:0] REG_COUNTER = 10'h008;

  function automatic logic mapped(input logic [9:0] word);
    mapped = (word <= REG_STATUS) || (word[9:3] == REG_COUNTER[9:3]);
  endfunction

  // WRITE CHANNELS
  logic        aw_held_q;
  logic        w_held_q;
  logic [9:0]  aw_word_q;
  logic [3:0]  w_data_q;        // every writable field lies in [3:0]
  logic        w_byte0_q;
  logic        aw_take;
  logic        w_take;
  logic        write_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign write_go = aw_held_q && w_held_q;
  assign aw_held_next = (aw_held_q || aw_take) && !write_go;
  assign w_held_next = (w_held_q || w_take) && !write_go;
  assign bvalid_next = write_go || (axi_bvalid && !axi_bready);

  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      axi_awready <= !aw_held_next && !bvalid_next;
      axi_wready <= !w_held_next && !bvalid_next;
      axi_bvalid <= bvalid_next;
      if (write_go) begin
        axi_bresp <= mapped(aw_word_q) ? OKAY : SLVERR;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (aw_take) begin
      aw_word_q <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= axi_wdata[3:0];
      w_byte0_q <= axi_wstrb[0];
    end
  end

  // CONFIGURATION RESET
  // Both pins are registered at the same clk_axi edge, so the configuration
  // resets one edge after they were sampled low together and never on a low
  // of either pin alone.
  logic core_reset_sample_q;
  logic axi_reset_sample_q;
  logic config_reset;

  always_ff @(posedge clk_axi) begin
    core_reset_sample_q <= rst_n;
    axi_reset_sample_q <= axi_aresetn;
  end

  assign config_reset = !core_reset_sample_q && !axi_reset_sample_q;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk_axi) begin
    if (config_reset) begin
      agent_id <= '0;
      parity_enable <= 1'b1;
      count_enable <= 1'b1;
      backoff_base <= 4'd4;
    end else if (write_go && w_byte0_q) begin
      if (aw_word_q == REG_AGENT) begin
        agent_id <= w_data_q[AGENT_W-1:0];
      end
      if (aw_word_q == REG_CTRL) begin
        parity_enable <= w_data_q[0];
        count_enable <= w_data_q[1];
      end
      if (aw_word_q == REG_BACKOFF) begin
        backoff_base <= w_data_q[3:0];
      end
    end
  end

  // CLEAR PULSES
  // A write to a counter clears it whatever the strobes.
  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      counter_clear <= '0;
      parity_clear <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        counter_clear[i] <= write_go && (aw_word_q == REG_COUNTER + 10'(i));
      end
      parity_clear <= (write_go && w_byte0_q && (aw_word_q == REG_PARITY)) ? w_data_q[3:0] : 4'b0;
    end
  end

  // READ CHANNELS
  logic       ar_pending_q;
  logic [9:0] ar_word_q;
  logic       ar_take;
  logic       rvalid_next;
  logic [31:0] read_value;

  assign ar_take = axi_arvalid && axi_arready;
  assign rvalid_next = ar_pending_q || (axi_rvalid && !axi_rready);

  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      ar_pending_q <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      ar_pending_q <= ar_take;
      axi_arready <= !ar_take && !rvalid_next;
      axi_rvalid <= rvalid_next;
      if (ar_pending_q) begin
        axi_rresp <= mapped(ar_word_q) ? OKAY : SLVERR;
        axi_rdata <= read_value;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (ar_take) begin
      ar_word_q <= axi_araddr[11:2];
    end
  end

  always_comb begin
    read_value = '0;
    case (ar_word_q)
      REG_ID:      read_value = ID_VALUE;
      REG_AGENT:   read_value[AGENT_W-1:0] = agent_id;
      REG_CTRL:    read_value[1:0] = {count_enable, parity_enable};
      REG_BACKOFF: read_value[3:0] = backoff_base;
      REG_PARITY:  read_value[21:0] = {parity_bank, 1'b0, parity_way, parity_set, 4'b0, parity_sticky};
      REG_STATUS:  read_value[1:0] = {status_clearing, status_online};
      default: begin
        if (ar_word_q[9:3] == REG_COUNTER[9:3]) begin
          read_value = counter[ar_word_q[2:0]];
        end
      end
    endcase
  end

endmodule
