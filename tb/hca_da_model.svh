// DATA ARRAY NEIGHBOUR
class hca_da_model;
  logic [255:0] cells [int];
  logic [511:0] read_data [int];
  int unsigned  store_version;

  function new();
    store_version = 1000;
  endfunction

  function int key(int location, int beat);
    return location * 2 + beat;
  endfunction

  // Never-written cells read as a pattern that names no line.
  function logic [255:0] peek(int location, int beat);
    if (cells.exists(key(location, beat)))
      return cells[key(location, beat)];
    return {8{32'hDEAD_0000 | location}};
  endfunction

  function void write(int location, int beat, logic [255:0] data);
    cells[key(location, beat)] = data;
  endfunction

  // A core store: the line gets a new version in place.
  function void store(int location, logic [37:0] addr);
    store_version++;
    write(location, 0, line_data(addr, store_version, 0));
    write(location, 1, line_data(addr, store_version, 1));
  endfunction

  // Agent read: the array takes both beats when it samples the command, so a
  // fill written to the way afterwards does not change them.
  function void start_read(int stamp, int location);
    read_data[stamp] = {peek(location, 1), peek(location, 0)};
  endfunction

  function bit read_beat(int stamp, output logic beat, output logic [255:0] data);
    if (read_data.exists(stamp - 4)) begin
      beat = 0;
      data = read_data[stamp - 4][255:0];
      return 1;
    end
    if (read_data.exists(stamp - 5)) begin
      beat = 1;
      data = read_data[stamp - 5][511:256];
      read_data.delete(stamp - 5);
      return 1;
    end
    beat = 0;
    data = 0;
    return 0;
  endfunction
endclass
