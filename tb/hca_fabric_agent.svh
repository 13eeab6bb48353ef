// SCRIPTED REQUEST OF ANOTHER AGENT
class foreign_req;
  logic [1:0] op;
  logic [37:0] addr;
  int         agent;
  int         tag;
  bit         prio;
  int         at_edge;
  int         other;
  snoop_rec   rec;

  function new(logic [1:0] request_op, logic [37:0] line_addr, int source, int source_tag, bit priority_bit);
    op = request_op;
    addr = line_addr;
    agent = source;
    tag = source_tag;
    prio = priority_bit;
    at_edge = 0;
    other = -1;
    rec = null;
  endfunction
endclass

// FILL DATA TO SEND
class fill_job;
  int           tid;
  logic [255:0] data [2];
  int           earliest;
  int           beat;

  function new(int transaction_id, logic [255:0] beat0, logic [255:0] beat1, int first_edge);
    tid = transaction_id;
    data[0] = beat0;
    data[1] = beat1;
    earliest = first_edge;
    beat = 0;
  endfunction
endclass

// SNOOP PLACED RELATIVE TO AN OWN TRANSACTION
typedef enum int {
  AT_OWN_SNOOP,
  AT_OWN_CRESP,
  AT_CASTOUT_REQUEST,
  AT_CASTOUT_LEFT
} trigger_e;

class trigger_rec;
  trigger_e    kind;
  logic [37:0] addr;
  int          delta;
  foreign_req  request;
  bit          fired;

  function new(trigger_e trigger_kind, logic [37:0] line_addr, int offset, foreign_req scripted);
    kind = trigger_kind;
    addr = line_addr;
    delta = offset;
    request = scripted;
    fired = 0;
  endfunction
endclass

// FABRIC
class hca_fabric_agent;
  own_txn      own_queue [$];
  int          own_ready [$];
  foreign_req  foreign_queue [$];
  snoop_rec    pipe [$];
  fill_job     fills [$];
  fill_job     current_fill;
  trigger_rec  triggers [$];
  int          ready_mode;
  bit          hold_own;
  int          own_delay_min;
  int          own_delay_max;
  int          fill_delay_min;
  int          fill_delay_max;
  int          fill_gap_percent;
  int          foreign_tag [8];

  function new();
    current_fill = null;
    ready_mode = 0;
    hold_own = 0;
    own_delay_min = 2;
    own_delay_max = 2;
    fill_delay_min = 0;
    fill_delay_max = 0;
    fill_gap_percent = 0;
    for (int a = 0; a < 8; a++)
      foreign_tag[a] = 0;
  endfunction

  function void reset();
    own_queue.delete();
    own_ready.delete();
    foreign_queue.delete();
    pipe.delete();
    fills.delete();
    current_fill = null;
    triggers.delete();
  endfunction

  function bit idle();
    return own_queue.size() == 0 && foreign_queue.size() == 0 && pipe.size() == 0 && fills.size() == 0 && current_fill == null;
  endfunction

  // A tag still held by a transaction of that agent is skipped, because
  // the agent's priority-block entry and owed interventions are found by
  // tid.
  function int new_tag(int agent, bit [63:0] busy);
    for (int n = 0; n < 64; n++) begin
      foreign_tag[agent] = (foreign_tag[agent] + 1) % 64;
      if (!busy[foreign_tag[agent]])
        return foreign_tag[agent];
    end
    return -1;
  endfunction
endclass
