// Shared widths and encodings of the coherence agent.
package hca_pkg;

  // ADDRESS FIELDS
  localparam int LINE_W  = 38;  // addr[43:6]
  localparam int TAG_W   = 28;  // addr[43:16]
  localparam int SET_W   = 8;   // addr[15:8]
  localparam int BANK_W  = 2;   // addr[7:6]
  localparam int BADDR_W = 36;  // {tag, set} inside one bank
  localparam int WAY_W   = 3;
  localparam int TID_W   = 9;   // {agent, tag}
  localparam int AGENT_W = 3;
  localparam int FTAG_W  = 6;
  localparam int CID_W   = 4;   // core request id
  localparam int ENTRY_W = 5;   // miss entry index
  localparam int BEAT_W  = 256;

  // FABRIC OPERATIONS
  localparam logic [1:0] FOP_READ    = 2'd0;
  localparam logic [1:0] FOP_RFO     = 2'd1;
  localparam logic [1:0] FOP_UPGRADE = 2'd2;
  localparam logic [1:0] FOP_CASTOUT = 2'd3;

  // PARTIAL AND COMBINED RESPONSES
  localparam logic [1:0] RESP_NULL     = 2'd0;
  localparam logic [1:0] RESP_SHARED   = 2'd1;
  localparam logic [1:0] RESP_MODIFIED = 2'd2;
  localparam logic [1:0] RESP_RETRY    = 2'd3;

  // MESI STATES
  localparam logic [1:0] MESI_I = 2'd0;
  localparam logic [1:0] MESI_S = 2'd1;
  localparam logic [1:0] MESI_E = 2'd2;
  localparam logic [1:0] MESI_M = 2'd3;

  // CORE REQUESTS AND RESPONSES
  localparam logic [1:0] COP_READ = 2'd0;
  localparam logic [1:0] COP_RFO  = 2'd1;

  localparam logic [1:0] CST_HIT   = 2'd0;
  localparam logic [1:0] CST_FILL  = 2'd1;
  localparam logic [1:0] CST_RETRY = 2'd2;
  localparam logic [1:0] CST_ERROR = 2'd3;

  // DATA-ARRAY COMMANDS
  localparam logic [1:0] DA_CORE_READ  = 2'd0;
  localparam logic [1:0] DA_FILL_WRITE = 2'd1;
  localparam logic [1:0] DA_AGENT_READ = 2'd2;
  localparam int         DA_READ_LATENCY = 4;

  // BANK TO BUS-INTERFACE MESSAGES
  localparam logic [1:0] BQ_MISS         = 2'd0;
  localparam logic [1:0] BQ_CASTOUT      = 2'd1;
  localparam logic [1:0] BQ_INTERVENTION = 2'd2;
  localparam logic [1:0] BQ_REOP         = 2'd3;

endpackage
