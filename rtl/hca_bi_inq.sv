// Input queue for one bank's miss and castout messages.
module hca_bi_inq
  import hca_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [1:0]         push_kind,
  input  logic [1:0]         push_op,
  input  logic [BADDR_W-1:0] push_addr,
  input  logic [WAY_W-1:0]   push_way,
  input  logic [ENTRY_W-1:0] push_entry,
  input  logic               push_link,
  input  logic               bypass_taken,      // intervention or reop, not queued

  input  logic               pop,
  output logic               head_valid,
  output logic [1:0]         head_kind,
  output logic [1:0]         head_op,
  output logic [BADDR_W-1:0] head_addr,
  output logic [WAY_W-1:0]   head_way,
  output logic [ENTRY_W-1:0] head_entry,
  output logic               head_link,

  output logic               bq_credit
);

  // The bank sends a miss only while it keeps one of its four credits back
  // for interventions and reops, which bypass this queue, so no more than
  // three misses and castouts are ever outstanding.
  localparam int DEPTH = 3;
  localparam int WORD_W = 2 + 2 + BADDR_W + WAY_W + ENTRY_W + 1;

  logic [DEPTH-1:0][WORD_W-1:0] store;
  logic [DEPTH-1:0]             slot_valid;
  logic [DEPTH-1:0]             write_slot;  // one-hot
  logic [DEPTH-1:0]             read_slot;   // one-hot
  logic [WORD_W-1:0]            head_word;
  logic [2:0]                   credits_owed;  // freed slots not yet returned
  logic [2:0]                   credits_total;

  // HEAD SELECT
  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | ({WORD_W{read_slot[i]}} & store[i]);
    end
  end

  assign head_valid = |(slot_valid & read_slot);
  assign {head_kind, head_op, head_addr, head_way, head_entry, head_link} = head_word;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (push && write_slot[i]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [WORD_W-1:0] slot_word;

    always_ff @(posedge slot_clk) begin
      slot_word <= {push_kind, push_op, push_addr, push_way, push_entry, push_link};
    end

    assign store[i] = slot_word;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      slot_valid <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      slot_valid <= (slot_valid & ~(read_slot & {DEPTH{pop}})) | (write_slot & {DEPTH{push}});
    end
  end

  // CREDIT RETURN
  // A pop and a bypassed message can free two slots in one cycle, but the port
  // carries one pulse a cycle, so the second is returned a cycle later.
  assign credits_total = credits_owed + 3'(pop) + 3'(bypass_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      bq_credit <= 1'b0;
    end else begin
      bq_credit <= (credits_total != 3'd0);
      credits_owed <= credits_total - 3'(credits_total != 3'd0);
    end
  end

  logic checks_on;

  hca_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(push && |(slot_valid & write_slot) && !pop));
      assert (!(pop && !head_valid));
    end
  end

endmodule
