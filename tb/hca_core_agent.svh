// CORE REQUEST
class core_req;
  int          core;
  int          id;
  logic [1:0]  op;
  logic [37:0] addr;
  int          accept_edge;
  bit          response_seen;
  logic [1:0]  status;
  logic [1:0]  state;
  int          response_edge;
  bit          array_seen;
  int          array_location;
  int          array_edge;
  bit          done;

  function new(int core_index, logic [1:0] request_op, logic [37:0] line_addr);
    core = core_index;
    id = -1;
    op = request_op;
    addr = line_addr;
    accept_edge = -1;
    response_seen = 0;
    status = CST_HIT;
    state = MESI_I;
    response_edge = -1;
    array_seen = 0;
    array_location = -1;
    array_edge = -1;
    done = 0;
  endfunction
endclass

// ONE CORE PORT
class hca_core_agent;
  int      index;
  core_req queue [$];
  core_req busy [16];
  core_req presenting;
  int      max_outstanding;
  int      outstanding;
  int      next_id;
  longint  completed;
  longint  hits;

  function new(int core_index);
    index = core_index;
    presenting = null;
    max_outstanding = 16;
    outstanding = 0;
    next_id = 0;
    completed = 0;
    hits = 0;
    for (int i = 0; i < 16; i++)
      busy[i] = null;
  endfunction

  function void reset();
    queue.delete();
    presenting = null;
    outstanding = 0;
    for (int i = 0; i < 16; i++)
      busy[i] = null;
  endfunction

  function core_req push(logic [1:0] op, logic [37:0] addr);
    core_req request;
    request = new(index, op, addr);
    queue.push_back(request);
    return request;
  endfunction

  function bit idle();
    return queue.size() == 0 && presenting == null && outstanding == 0;
  endfunction

  // Pick the request for this cycle; it stays on the port until accepted.
  function void drive(output logic valid, output logic [1:0] op, output logic [37:0] addr, output logic [3:0] id);
    if (presenting == null && queue.size() > 0 && outstanding < max_outstanding) begin
      for (int i = 0; i < 16; i++) begin
        int candidate;
        candidate = (next_id + i) % 16;
        if (busy[candidate] == null) begin
          presenting = queue.pop_front();
          presenting.id = candidate;
          next_id = (candidate + 1) % 16;
          break;
        end
      end
    end
    valid = presenting != null;
    op = presenting != null ? presenting.op : 2'd0;
    addr = presenting != null ? presenting.addr : 38'd0;
    id = presenting != null ? presenting.id[3:0] : 4'd0;
  endfunction

  // the live record of a line, after a CST_RETRY made a new one
  function core_req find(logic [37:0] addr);
    for (int id = 0; id < 16; id++)
      if (busy[id] != null && busy[id].addr == addr && !busy[id].done)
        return busy[id];
    if (presenting != null && presenting.addr == addr)
      return presenting;
    foreach (queue[n])
      if (queue[n].addr == addr)
        return queue[n];
    return null;
  endfunction

  function core_req accept(int stamp);
    core_req request;
    request = presenting;
    request.accept_edge = stamp;
    busy[request.id] = request;
    outstanding++;
    presenting = null;
    return request;
  endfunction

  function void release_id(core_req request);
    busy[request.id] = null;
    outstanding--;
    request.done = 1;
    completed++;
  endfunction
endclass
