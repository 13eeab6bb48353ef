// Fill path from the fabric data input to the data-array write port.
module hca_bi_fill
  import hca_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [AGENT_W-1:0]       cfg_agent_id,

  // FABRIC DATA INPUT REGISTER
  input  logic                     din_valid,
  input  logic [TID_W-1:0]         din_tid,
  input  logic                     din_beat,
  input  logic [BEAT_W-1:0]        din_data,

  // READ ENTRIES
  input  logic [31:0][LINE_W-1:0]  read_addr,
  input  logic [31:0][WAY_W-1:0]   read_way,
  input  logic [31:0][ENTRY_W-1:0] read_entry,
  input  logic [31:0]              read_co_pending,
  output logic                     fill_complete_valid,
  output logic [4:0]               fill_complete_tag,
  input  logic                     fill_defer,

  // FILLS REPORTED WHEN THEIR CASTOUT LEAVES
  input  logic                     left_fill_valid,
  input  logic [1:0]               left_fill_bank,
  input  logic [ENTRY_W-1:0]       left_fill_entry,

  // UNREAD INTERVENTION CHECK
  output logic [1:0]               check_bank,
  output logic [SET_W-1:0]         check_set,
  output logic [WAY_W-1:0]         check_way,
  input  logic                     check_hit,

  // DATA-ARRAY WRITE
  output logic                     cmd_valid,
  output logic [1:0]               cmd_bank,
  output logic [SET_W-1:0]         cmd_set,
  output logic [WAY_W-1:0]         cmd_way,
  output logic                     block_read,
  output logic                     dw_valid,
  output logic                     dw_beat,
  output logic [BEAT_W-1:0]        dw_data,

  output logic [3:0]               fill_done_valid,
  output logic [3:0][ENTRY_W-1:0]  fill_done_entry
);

  localparam logic [1:0] ENGINE_IDLE  = 2'd0;
  localparam logic [1:0] ENGINE_CHECK = 2'd1;
  localparam logic [1:0] ENGINE_BEAT0 = 2'd2;
  localparam logic [1:0] ENGINE_BEAT1 = 2'd3;

  logic                din_own;
  logic [4:0]          din_tag;

  // Second stage, one beat behind the input register
  logic                hold_valid;
  logic [4:0]          hold_tag;
  logic                hold_beat;
  logic [BEAT_W-1:0]   hold_data;
  logic                hold_straight;  // beat 1 of a line written straight through
  logic [1:0]          hold_bank;
  logic [SET_W-1:0]    hold_set;
  logic [WAY_W-1:0]    hold_way;
  logic [ENTRY_W-1:0]  hold_entry;

  logic                straight;
  logic                hold_store;
  logic                last_cmd;

  // Fill lines with a beat in the fill SRAM
  logic [31:0]         stored0;
  logic [31:0]         stored1;

  // SRAM engine
  logic [1:0]          engine_state;
  logic [4:0]          engine_tag;
  logic [1:0]          engine_bank;
  logic [SET_W-1:0]    engine_set;
  logic [WAY_W-1:0]    engine_way;
  logic [ENTRY_W-1:0]  engine_entry;
  logic [31:0]         engine_candidates;
  logic                engine_pick_valid;
  logic [31:0]         engine_pick;
  logic [4:0]          engine_pick_index;

  // Entry lookup shared by arriving data and the engine
  logic [31:0]         lookup_select;
  logic [1:0]          lookup_bank;
  logic [SET_W-1:0]    lookup_set;
  logic [WAY_W-1:0]    lookup_way;
  logic [ENTRY_W-1:0]  lookup_entry;
  logic                engine_take;
  logic                engine_start;
  logic                engine_commit;

  logic                ram_ce;
  logic                ram_we;
  logic [5:0]          ram_addr;
  logic [BEAT_W-1:0]   ram_rdata;

  logic                done_from_hold;
  logic                done_now;
  logic [1:0]          done_bank;
  logic [ENTRY_W-1:0]  done_entry;
  logic                left_now;
  logic                left_late;       // held one cycle behind a fill of its bank
  logic [1:0]          left_late_bank;
  logic [ENTRY_W-1:0]  left_late_entry;

  assign din_own = din_valid && din_tid[8:6] == cfg_agent_id && !din_tid[5];
  assign din_tag = din_tid[4:0];

  // SHARED INTERVENTION CHECK
  // The engine starts only with the second stage empty, so one compare serves both.
  assign check_bank = hold_valid ? hold_bank : engine_bank;
  assign check_set = hold_valid ? hold_set : engine_set;
  assign check_way = hold_valid ? hold_way : engine_way;

  // STRAIGHT-THROUGH DECISION
  // Beat 0 goes straight only when beat 1 of the same line is right behind it.
  assign straight = hold_valid && !hold_straight && !hold_beat
                    && din_own && din_beat && din_tag == hold_tag
                    && !read_co_pending[hold_tag] && !check_hit && !last_cmd;
  assign hold_store = hold_valid && !hold_straight && !straight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_straight <= 1'b0;
    end else begin
      hold_valid <= din_own;
      hold_straight <= straight;
    end
  end

  // ENTRY LOOKUP
  // The engine takes a line only in a cycle without arriving data.
  always_comb begin
    lookup_select = '0;
    lookup_select[din_tag] = din_own;
    lookup_select = lookup_select | (engine_pick & {32{!din_own}});
    lookup_bank = '0;
    lookup_set = '0;
    lookup_way = '0;
    lookup_entry = '0;
    for (int r = 0; r < 32; r++) begin
      lookup_bank = lookup_bank | ({2{lookup_select[r]}} & read_addr[r][1:0]);
      lookup_set = lookup_set | ({SET_W{lookup_select[r]}} & read_addr[r][9:2]);
      lookup_way = lookup_way | ({WAY_W{lookup_select[r]}} & read_way[r]);
      lookup_entry = lookup_entry | ({ENTRY_W{lookup_select[r]}} & read_entry[r]);
    end
  end

  logic hold_clk;

  hca_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (din_own),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_tag <= din_tag;
    hold_beat <= din_beat;
    hold_data <= din_data;
    hold_bank <= lookup_bank;
    hold_set <= lookup_set;
    hold_way <= lookup_way;
    hold_entry <= lookup_entry;
  end

  // SRAM ENGINE
  assign engine_candidates = stored0 & stored1 & ~read_co_pending;
  assign engine_take = (engine_state == ENGINE_IDLE) && engine_pick_valid && !din_own;
  assign engine_start = (engine_state == ENGINE_CHECK) && !hold_valid && !din_own
                        && !check_hit && !read_co_pending[engine_tag];

  // The engine gives way to a line arriving behind it: its command would
  // keep that line from going straight through in the next cycle.
  assign engine_commit = (engine_state == ENGINE_BEAT0) && !(din_own && !din_beat);

  hca_bi_arbiter #(.WIDTH(32)) u_engine_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (engine_candidates),
    .advance     (engine_take),
    .grant_valid (engine_pick_valid),
    .grant       (engine_pick)
  );

  always_comb begin
    engine_pick_index = '0;
    for (int r = 0; r < 32; r++) begin
      if (engine_pick[r]) begin
        engine_pick_index = engine_pick_index | 5'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_take) begin
            engine_state <= ENGINE_CHECK;
          end
        end
        ENGINE_CHECK: begin
          if (engine_start) begin
            engine_state <= ENGINE_BEAT0;
          end else if (!hold_valid && check_hit) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_BEAT0: begin
          engine_state <= engine_commit ? ENGINE_BEAT1 : ENGINE_CHECK;
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  logic engine_clk;

  hca_clock_gate u_engine_gate (
    .clk     (clk),
    .en      (engine_take),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    engine_tag <= engine_pick_index;
    engine_bank <= lookup_bank;
    engine_set <= lookup_set;
    engine_way <= lookup_way;
    engine_entry <= lookup_entry;
  end

  // FILL SRAM
  always_comb begin
    ram_ce = hold_store || engine_start || engine_commit;
    ram_we = hold_store;
    if (hold_store) begin
      ram_addr = {hold_tag, hold_beat};
    end else if (engine_start) begin
      ram_addr = {engine_tag, 1'b0};
    end else begin
      ram_addr = {engine_tag, 1'b1};
    end
  end

  hca_sram_64x256 u_fill_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (hold_data),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored0 <= '0;
      stored1 <= '0;
    end else begin
      if (hold_store && !hold_beat) begin
        stored0[hold_tag] <= 1'b1;
      end
      if (hold_store && hold_beat) begin
        stored1[hold_tag] <= 1'b1;
      end
      if (engine_state == ENGINE_BEAT1) begin
        stored0[engine_tag] <= 1'b0;
        stored1[engine_tag] <= 1'b0;
      end
    end
  end

  // ARRAY COMMAND
  // Agent reads stand back whenever a fill could take the command register,
  // which keeps the full straight-through decision off their path.
  assign cmd_valid = straight || engine_commit;
  assign cmd_bank = straight ? hold_bank : engine_bank;
  assign cmd_set = straight ? hold_set : engine_set;
  assign cmd_way = straight ? hold_way : engine_way;
  assign block_read = (hold_valid && !hold_straight && !hold_beat && din_own && din_beat && din_tag == hold_tag)
                      || engine_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_cmd <= 1'b0;
    end else begin
      last_cmd <= cmd_valid;
    end
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dw_valid <= 1'b0;
      dw_beat <= 1'b0;
    end else begin
      dw_valid <= straight || (hold_valid && hold_straight) || engine_commit || engine_state == ENGINE_BEAT1;
      dw_beat <= (hold_valid && hold_straight) || engine_state == ENGINE_BEAT1;
    end
  end

  logic write_clk;

  hca_clock_gate u_write_gate (
    .clk     (clk),
    .en      (straight || (hold_valid && hold_straight) || engine_commit || engine_state == ENGINE_BEAT1),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    dw_data <= (straight || (hold_valid && hold_straight)) ? hold_data : ram_rdata;
  end

  // FILL DONE
  assign done_from_hold = hold_valid && hold_straight;
  assign fill_complete_valid = done_from_hold || engine_state == ENGINE_BEAT1;
  assign fill_complete_tag = done_from_hold ? hold_tag : engine_tag;
  assign done_bank = done_from_hold ? hold_bank : engine_bank;
  assign done_entry = done_from_hold ? hold_entry : engine_entry;

  // Both sources give at most one report every two cycles, so a report that
  // meets a fill of its bank goes out one cycle later without another clash.
  assign done_now = fill_complete_valid && !fill_defer;
  assign left_now = left_fill_valid && !(done_now && done_bank == left_fill_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_late <= 1'b0;
    end else begin
      left_late <= left_fill_valid && !left_now;
    end
  end

  always_ff @(posedge clk) begin
    left_late_bank <= left_fill_bank;
    left_late_entry <= left_fill_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_valid <= '0;
      fill_done_entry <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        fill_done_valid[b] <= (done_now && done_bank == 2'(b)) || (left_now && left_fill_bank == 2'(b))
                              || (left_late && left_late_bank == 2'(b));
        if (done_now && done_bank == 2'(b)) begin
          fill_done_entry[b] <= done_entry;
        end else if (left_now && left_fill_bank == 2'(b)) begin
          fill_done_entry[b] <= left_fill_entry;
        end else if (left_late && left_late_bank == 2'(b)) begin
          fill_done_entry[b] <= left_late_entry;
        end
      end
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
      assert (!(hold_store && (engine_start || engine_commit)));
      assert (!(straight && engine_commit));
      assert (!(left_late && done_now && done_bank == left_late_bank));
      assert (!(left_late && left_now && left_fill_bank == left_late_bank));
      assert (!(left_late && left_fill_valid && !left_now));
    end
  end

endmodule
