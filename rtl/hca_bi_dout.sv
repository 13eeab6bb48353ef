// Agent reads of the data array and the fabric data output.
module hca_bi_dout
  import hca_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [AGENT_W-1:0]       cfg_agent_id,

  // CASTOUT ENTRIES
  input  logic                     co_cleared_valid,
  input  logic [4:0]               co_cleared_tag,
  input  logic [31:0]              co_drain_ready,
  input  logic [31:0][LINE_W-1:0]  co_addr,
  input  logic [31:0][4:0]         co_link,
  input  logic [31:0][WAY_W-1:0]   read_way,
  output logic                     co_read_valid,
  output logic [4:0]               co_read_tag,
  output logic                     co_stored_valid,
  output logic [4:0]               co_stored_tag,
  output logic                     co_drain_valid,
  output logic [4:0]               co_drain_tag,
  output logic                     co_left_event,
  output logic [4:0]               co_left_tag,

  // INTERVENTION QUEUE HEADS
  input  logic [3:0]               iv_head_valid,
  input  logic [3:0][SET_W-1:0]    iv_head_set,
  input  logic [3:0][WAY_W-1:0]    iv_head_way,
  input  logic [3:0][TID_W-1:0]    iv_head_tid,
  output logic [3:0]               iv_pop,

  // DATA-ARRAY READ
  input  logic                     block_read,
  output logic                     cmd_valid,
  output logic [1:0]               cmd_bank,
  output logic [SET_W-1:0]         cmd_set,
  output logic [WAY_W-1:0]         cmd_way,
  input  logic                     dr_valid,
  input  logic                     dr_beat,
  input  logic [BEAT_W-1:0]        dr_data,

  output logic                     dout_valid,
  output logic [TID_W-1:0]         dout_tid,
  output logic                     dout_beat,
  output logic [BEAT_W-1:0]        dout_data,

  input  logic [ENTRY_W-1:0]       co_left_index,   // entry of the leaving castout's miss
  output logic [1:0]               co_left_bank,
  output logic [3:0]               co_left_valid,
  output logic [3:0][ENTRY_W-1:0]  co_left_entry
);

  // Read beat 0 reaches the input register 8 cycles after the pick: one to
  // the command register, six from the command port, one to this register.
  localparam int FLIGHT = 8;
  localparam int RESERVE = 11;

  // Reservations by cycle from now: output register and castout SRAM port
  logic [RESERVE-1:2]             dout_busy;
  logic [RESERVE-1:3]             dout_reserve;
  logic [RESERVE-2:0]             ram_busy;
  logic [RESERVE-2:1]             ram_reserve;

  // Castouts waiting for their array read, in cresp order
  logic [31:0][4:0]               wait_tag;
  logic [4:0]                     wait_head;
  logic [4:0]                     wait_tail;
  logic [5:0]                     wait_count;

  // PICK
  logic                           pick_allowed;
  logic [3:0]                     iv_eligible;
  logic                           co_pick_valid;
  logic [4:0]                     co_pick_index;
  logic [31:0]                    co_pick_onehot;
  logic                           iv_pick_valid;
  logic [3:0]                     iv_pick;
  logic [1:0]                     iv_pick_index;
  logic [9:0]                     co_pick_addr;
  logic [4:0]                     co_pick_link;
  logic [31:0]                    co_pick_read;
  logic [WAY_W-1:0]               co_pick_way;
  logic                           take_iv;
  logic                           take_co;
  logic                           straight_free;
  logic                           prefer_iv;

  logic                           last_pick;
  logic                           pick_castout;
  logic                           pick_to_ram;
  logic [TID_W-1:0]               pick_tid;

  // Reads in flight to the input register
  logic [FLIGHT-1:0]              flight_valid;
  logic [FLIGHT-1:0]              flight_castout;
  logic [FLIGHT-1:0]              flight_to_ram;
  logic [FLIGHT-1:0][TID_W-1:0]   flight_tid;
  logic                           second_valid;
  logic                           second_castout;
  logic                           second_to_ram;
  logic [TID_W-1:0]               second_tid;
  logic                           arrive_valid;
  logic                           arrive_castout;
  logic                           arrive_to_ram;
  logic [TID_W-1:0]               arrive_tid;

  // Castout SRAM drain
  logic                           drain_allowed;
  logic                           drain_pick_valid;
  logic [31:0]                    drain_pick;
  logic [4:0]                     drain_pick_index;
  logic                           drain_start;
  logic                           drain1_valid;
  logic [4:0]                     drain1_tag;
  logic                           drain2_valid;
  logic [4:0]                     drain2_tag;

  logic                           ram_ce;
  logic                           ram_we;
  logic [5:0]                     ram_addr;
  logic [BEAT_W-1:0]              ram_rdata;

  logic                           arrive_out;
  logic                           second_out;
  logic                           drain_out;
  logic                           left_straight;
  logic [31:0]                    left_onehot;
  logic [1:0]                     left_bank;

  function automatic logic [4:0] encode32(input logic [31:0] onehot);
    encode32 = '0;
    for (int i = 0; i < 32; i++) begin
      if (onehot[i]) begin
        encode32 = encode32 | 5'(i);
      end
    end
  endfunction

  // PICK ONE READ EVERY OTHER CYCLE AT MOST
  assign pick_allowed = !last_pick && !block_read;
  assign straight_free = !dout_busy[9] && !dout_busy[10];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      iv_eligible[b] = iv_head_valid[b] && straight_free;
    end
  end

  // CASTOUT READ QUEUE
  // Victims are read in the order their castouts cleared, which is the order
  // in which their fills can arrive.
  assign co_pick_valid = (wait_count != 6'd0);
  always_comb begin
    co_pick_index = '0;
    for (int i = 0; i < 32; i++) begin
      co_pick_index = co_pick_index | ({5{wait_head == 5'(i)}} & wait_tag[i]);
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_wait
    logic slot_clk;

    hca_clock_gate u_gate (
      .clk     (clk),
      .en      (co_cleared_valid && wait_tail == 5'(i)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [4:0] slot_tag;

    always_ff @(posedge slot_clk) begin
      slot_tag <= co_cleared_tag;
    end

    assign wait_tag[i] = slot_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_head <= '0;
      wait_tail <= '0;
      wait_count <= '0;
    end else begin
      if (co_cleared_valid) begin
        wait_tail <= wait_tail + 5'd1;
      end
      if (take_co) begin
        wait_head <= wait_head + 5'd1;
      end
      wait_count <= wait_count + 6'(co_cleared_valid) - 6'(take_co);
    end
  end

  hca_bi_arbiter #(.WIDTH(4)) u_intervention_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (iv_eligible),
    .advance     (take_iv),
    .grant_valid (iv_pick_valid),
    .grant       (iv_pick)
  );

  assign iv_pick_index = {iv_pick[3] || iv_pick[2], iv_pick[3] || iv_pick[1]};

  // Castouts and interventions take turns when both wait.
  assign take_iv = pick_allowed && iv_pick_valid && (prefer_iv || !co_pick_valid);
  assign take_co = pick_allowed && co_pick_valid && !take_iv;

  assign co_read_valid = take_co;
  assign co_read_tag = co_pick_index;
  assign iv_pop = iv_pick & {4{take_iv}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= 1'b0;
      prefer_iv <= 1'b0;
    end else begin
      last_pick <= take_iv || take_co;
      if (take_iv) begin
        prefer_iv <= 1'b0;
      end else if (take_co) begin
        prefer_iv <= 1'b1;
      end
    end
  end

  assign pick_castout = take_co;
  assign pick_to_ram = take_co && !straight_free;
  assign pick_tid = take_co ? {cfg_agent_id, 1'b1, co_pick_index} : iv_head_tid[iv_pick_index];

  // ARRAY COMMAND
  always_comb begin
    co_pick_onehot = '0;
    co_pick_onehot[co_pick_index] = 1'b1;
    co_pick_addr = '0;
    co_pick_link = '0;
    for (int i = 0; i < 32; i++) begin
      co_pick_addr = co_pick_addr | ({10{co_pick_onehot[i]}} & co_addr[i][9:0]);
      co_pick_link = co_pick_link | ({5{co_pick_onehot[i]}} & co_link[i]);
    end
    co_pick_read = '0;
    co_pick_read[co_pick_link] = 1'b1;
    co_pick_way = '0;
    for (int r = 0; r < 32; r++) begin
      co_pick_way = co_pick_way | ({WAY_W{co_pick_read[r]}} & read_way[r]);
    end
  end

  assign cmd_valid = take_iv || take_co;
  assign cmd_bank = take_co ? co_pick_addr[1:0] : iv_pick_index;
  assign cmd_set = take_co ? co_pick_addr[9:2] : iv_head_set[iv_pick_index];
  assign cmd_way = take_co ? co_pick_way : iv_head_way[iv_pick_index];

  // READS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      second_valid <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT-2:0], cmd_valid};
      second_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight_castout <= {flight_castout[FLIGHT-2:0], pick_castout};
    flight_to_ram <= {flight_to_ram[FLIGHT-2:0], pick_to_ram};
    flight_tid <= {flight_tid[FLIGHT-2:0], pick_tid};
    second_castout <= arrive_castout;
    second_to_ram <= arrive_to_ram;
    second_tid <= arrive_tid;
  end

  assign arrive_valid = flight_valid[FLIGHT-1];
  assign arrive_castout = flight_castout[FLIGHT-1];
  assign arrive_to_ram = flight_to_ram[FLIGHT-1];
  assign arrive_tid = flight_tid[FLIGHT-1];

  // CASTOUT SRAM DRAIN
  assign drain_allowed = !dout_busy[2] && !dout_busy[3] && !ram_busy[0] && !ram_busy[1];
  assign drain_start = drain_allowed && drain_pick_valid;
  assign co_drain_valid = drain_start;
  assign co_drain_tag = drain_pick_index;

  hca_bi_arbiter #(.WIDTH(32)) u_drain_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (co_drain_ready),
    .advance     (drain_start),
    .grant_valid (drain_pick_valid),
    .grant       (drain_pick)
  );

  assign drain_pick_index = encode32(drain_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain1_valid <= 1'b0;
      drain2_valid <= 1'b0;
    end else begin
      drain1_valid <= drain_start;
      drain2_valid <= drain1_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain1_tag <= drain_pick_index;
    drain2_tag <= drain1_tag;
  end

  // RESERVATIONS
  always_comb begin
    dout_reserve = '0;
    ram_reserve = '0;
    if (take_iv || (take_co && straight_free)) begin
      dout_reserve[9] = 1'b1;
      dout_reserve[10] = 1'b1;
    end
    if (take_co && !straight_free) begin
      ram_reserve[8] = 1'b1;
      ram_reserve[9] = 1'b1;
    end
    if (drain_start) begin
      dout_reserve[3] = 1'b1;
      ram_reserve[1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_busy <= '0;
      ram_busy <= '0;
    end else begin
      dout_busy <= {1'b0, dout_busy[RESERVE-1:3] | dout_reserve[RESERVE-1:3]};
      ram_busy <= {1'b0, ram_busy[RESERVE-2:1] | ram_reserve[RESERVE-2:1]};
    end
  end

  // CASTOUT SRAM
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = {drain_pick_index, 1'b0};
    if (arrive_valid && arrive_to_ram) begin
      ram_ce = dr_valid;
      ram_we = 1'b1;
      ram_addr = {arrive_tid[4:0], dr_beat};
    end else if (second_valid && second_to_ram) begin
      ram_ce = dr_valid;
      ram_we = 1'b1;
      ram_addr = {second_tid[4:0], dr_beat};
    end else if (drain_start) begin
      ram_ce = 1'b1;
    end else if (drain1_valid) begin
      ram_ce = 1'b1;
      ram_addr = {drain1_tag, 1'b1};
    end
  end

  hca_sram_64x256 u_castout_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (dr_data),
    .rdata (ram_rdata)
  );

  assign co_stored_valid = second_valid && second_to_ram;
  assign co_stored_tag = second_tid[4:0];

  // FABRIC DATA OUTPUT
  assign arrive_out = arrive_valid && !arrive_to_ram;
  assign second_out = second_valid && !second_to_ram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_tid <= '0;
      dout_beat <= 1'b0;
    end else begin
      if (arrive_out || second_out) begin
        dout_valid <= dr_valid;
        dout_tid <= arrive_out ? arrive_tid : second_tid;
        dout_beat <= dr_beat;
      end else if (drain1_valid || drain2_valid) begin
        dout_valid <= 1'b1;
        dout_tid <= {cfg_agent_id, 1'b1, drain1_valid ? drain1_tag : drain2_tag};
        dout_beat <= drain2_valid;
      end else begin
        dout_valid <= 1'b0;
      end
    end
  end

  assign drain_out = drain1_valid || drain2_valid;

  logic dout_clk;

  hca_clock_gate u_dout_gate (
    .clk     (clk),
    .en      (arrive_out || second_out || drain_out),
    .test_en (scan_en),
    .gclk    (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_data <= (arrive_out || second_out) ? dr_data : ram_rdata;
  end

  // CASTOUT LEFT
  // The entry frees, and the bank hears of it, as beat 1 enters the output register.
  assign left_straight = second_out && second_castout;
  assign co_left_event = left_straight || drain2_valid;
  assign co_left_tag = left_straight ? second_tid[4:0] : drain2_tag;

  always_comb begin
    left_onehot = '0;
    left_onehot[co_left_tag] = 1'b1;
    left_bank = '0;
    for (int i = 0; i < 32; i++) begin
      left_bank = left_bank | ({2{left_onehot[i]}} & co_addr[i][1:0]);
    end
  end

  assign co_left_bank = left_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      co_left_valid <= '0;
      co_left_entry <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        co_left_valid[b] <= co_left_event && left_bank == 2'(b);
        if (co_left_event && left_bank == 2'(b)) begin
          co_left_entry[b] <= co_left_index;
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
      assert (!((arrive_out || second_out) && (drain1_valid || drain2_valid)));
      assert (!(arrive_valid && !(dr_valid && !dr_beat)));
      assert (!(second_valid && !(dr_valid && dr_beat)));
      assert (!((arrive_valid && arrive_to_ram || second_valid && second_to_ram)
                && (drain_start || drain1_valid)));
      assert (!(co_cleared_valid && wait_count == 6'd32));
    end
  end

endmodule
