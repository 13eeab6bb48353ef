package hca_tb_pkg;
  import hca_pkg::*;

  // PORT SNAPSHOTS
  typedef struct {
    logic [3:0]   req_ready;
    logic [3:0]   rsp_valid;
    logic [3:0]   rsp_id [4];
    logic [1:0]   rsp_state [4];
    logic [1:0]   rsp_status [4];
    logic         online;
    logic         presp_valid;
    logic [1:0]   presp_resp;
    logic         req_valid;
    logic [1:0]   req_op;
    logic [37:0]  req_addr;
    logic [8:0]   req_tid;
    logic         req_prio;
    logic         dout_valid;
    logic [8:0]   dout_tid;
    logic         dout_beat;
    logic [255:0] dout_data;
    logic [3:0]   da_valid;
    logic [1:0]   da_op [4];
    logic [7:0]   da_set [4];
    logic [2:0]   da_way [4];
    logic [1:0]   da_core [4];
    logic [3:0]   da_id [4];
    logic         da_wvalid;
    logic         da_wbeat;
    logic [255:0] da_wdata;
  } dut_out_t;

  typedef struct {
    logic [3:0]   req_valid;
    logic [1:0]   req_op [4];
    logic [37:0]  req_addr [4];
    logic [3:0]   req_id [4];
    logic         snp_valid;
    logic [1:0]   snp_op;
    logic [37:0]  snp_addr;
    logic [8:0]   snp_tid;
    logic         snp_prio;
    logic         cresp_valid;
    logic [1:0]   cresp_resp;
    logic [8:0]   cresp_tid;
    logic         req_ready;
    logic         din_valid;
    logic [8:0]   din_tid;
    logic         din_beat;
    logic [255:0] din_data;
    logic         da_rvalid;
    logic         da_rbeat;
    logic [255:0] da_rdata;
  } dut_in_t;

  // OWN TRANSACTION PHASES
  typedef enum int {
    TX_ISSUED,
    TX_INFLIGHT,
    TX_BACKOFF,
    TX_DATA,
    TX_INSTALL,
    TX_DONE
  } tx_phase_e;

  // ADDRESS FIELDS
  function automatic int line_bank(logic [37:0] addr);
    return int'(addr[1:0]);
  endfunction

  function automatic int line_set(logic [37:0] addr);
    return int'(addr[9:2]);
  endfunction

  function automatic logic [37:0] make_line(int bank, int set, int tag);
    logic [37:0] addr;
    addr[1:0] = bank[1:0];
    addr[9:2] = set[7:0];
    addr[37:10] = tag[27:0];
    return addr;
  endfunction

  // LINE DATA PATTERN
  // Every beat carries its line address, beat and version, so a beat that
  // lands in the wrong place names the line it came from.
  function automatic logic [255:0] line_data(logic [37:0] addr, int unsigned version, bit beat);
    logic [255:0] data;
    logic [31:0] hash;
    hash = {addr[31:0]} ^ (version * 32'h9E3779B1) ^ (beat ? 32'h5BD1E995 : 32'h1B873593);
    data[37:0] = addr;
    data[38] = beat;
    data[63:39] = 25'h15A5A5A;
    data[95:64] = version;
    for (int i = 3; i < 8; i++) begin
      hash = hash ^ (hash << 13);
      hash = hash ^ (hash >> 17);
      hash = hash ^ (hash << 5);
      data[i*32 +: 32] = hash;
    end
    return data;
  endfunction

  function automatic bit data_is_line(logic [255:0] data, output logic [37:0] addr, output int unsigned version);
    addr = data[37:0];
    version = data[95:64];
    return data == line_data(addr, version, data[38]);
  endfunction

  // RESPONSE RULES
  function automatic logic [1:0] combine_resp(logic [1:0] first, logic [1:0] second);
    if (first == RESP_RETRY || second == RESP_RETRY)
      return RESP_RETRY;
    if (first == RESP_MODIFIED || second == RESP_MODIFIED)
      return RESP_MODIFIED;
    if (first == RESP_SHARED || second == RESP_SHARED)
      return RESP_SHARED;
    return RESP_NULL;
  endfunction

  function automatic logic [1:0] snoop_answer(logic [1:0] state, logic [1:0] op);
    if (op == FOP_CASTOUT || state == MESI_I)
      return RESP_NULL;
    if (state == MESI_M)
      return RESP_MODIFIED;
    return RESP_SHARED;
  endfunction

  function automatic logic [1:0] snoop_new_state(logic [1:0] state, logic [1:0] op);
    if (op == FOP_CASTOUT || state == MESI_I)
      return state;
    if (op == FOP_READ)
      return MESI_S;
    return MESI_I;
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      RESP_NULL: return "null";
      RESP_SHARED: return "shared";
      RESP_MODIFIED: return "modified";
      default: return "retry";
    endcase
  endfunction

  function automatic string state_name(logic [1:0] state);
    case (state)
      MESI_I: return "I";
      MESI_S: return "S";
      MESI_E: return "E";
      default: return "M";
    endcase
  endfunction

  function automatic string fop_name(logic [1:0] op);
    case (op)
      FOP_READ: return "READ";
      FOP_RFO: return "RFO";
      FOP_UPGRADE: return "UPGRADE";
      default: return "CASTOUT";
    endcase
  endfunction

  // REGISTER ACCESS
  class reg_access;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [1:0]  resp;
    bit          aborted;
    bit          done;

    function new(bit is_write, logic [11:0] address, logic [31:0] value, logic [3:0] strobes);
      write = is_write;
      addr = address;
      data = value;
      strb = strobes;
      resp = 2'b11;
      aborted = 0;
      done = 0;
    endfunction
  endclass

  `include "hca_ref_model.svh"
  `include "hca_da_model.svh"
  `include "hca_core_agent.svh"
  `include "hca_fabric_agent.svh"
  `include "hca_env.svh"

endpackage
