// Intervention slots of one bank, served oldest first.
module hca_bi_ivq
  import hca_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [SET_W-1:0] push_set,
  input  logic [WAY_W-1:0] push_way,
  input  logic [TID_W-1:0] push_tid,

  input  logic             pop,
  output logic             head_valid,
  output logic [SET_W-1:0] head_set,
  output logic [WAY_W-1:0] head_way,
  output logic [TID_W-1:0] head_tid,

  // UNREAD SLOTS FOR THE FILL CHECK
  output logic [11:0]                     unread_valid,
  output logic [11:0][SET_W+WAY_W-1:0]    unread_line,

  output logic             iv_credit
);

  localparam int SLOTS = 12;
  localparam int WORD_W = SET_W + WAY_W + TID_W;

  logic [SLOTS-1:0]             slot_valid;
  logic [SLOTS-1:0][WORD_W-1:0] slot_word;
  logic [SLOTS-1:0]             write_slot;  // one-hot
  logic [SLOTS-1:0]             read_slot;   // one-hot
  logic [WORD_W-1:0]            head_word;

  // HEAD SELECT
  always_comb begin
    head_word = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_word = head_word | ({WORD_W{read_slot[i]}} & slot_word[i]);
    end
  end

  assign head_valid = |(slot_valid & read_slot);
  assign {head_set, head_way, head_tid} = head_word;

  // UNREAD SLOTS
  assign unread_valid = slot_valid;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      unread_line[i] = slot_word[i][WORD_W-1:TID_W];
    end
  end

  // SLOT CONTENTS
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (push && write_slot[i]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [WORD_W-1:0] word;

    always_ff @(posedge slot_clk) begin
      word <= {push_set, push_way, push_tid};
    end

    assign slot_word[i] = word;
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      iv_credit <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      slot_valid <= (slot_valid & ~(read_slot & {SLOTS{pop}})) | (write_slot & {SLOTS{push}});
      iv_credit <= pop;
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
      assert (!(push && |(slot_valid & write_slot)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
