// Shared sizes, lane formats and operation codes of the telemetry engine.
package tlm_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int LINKS = 64;
  localparam int CLASSES = 8;
  localparam int BANK_ENTRIES = 128;
  localparam int STATUS_TYPES = 6;
  localparam int GROUP_LINKS = 16;
  localparam int SCAN_CHAINS = 8;

  // LANE FORMATS
  typedef struct packed {
    logic        epoch;
    logic [13:0] bytes;
    logic        drop;
    logic [2:0]  cls;
    logic [5:0]  link;
  } lane_event_t;

  typedef struct packed {
    logic        epoch;
    logic [13:0] bytes;
    logic        drop;
    logic [6:0]  entry;   // {link[5:2], class}
  } bank_event_t;

  // UNIT OPERATIONS
  localparam logic [1:0] UNIT_READ = 2'd0;
  localparam logic [1:0] UNIT_READ_CLEAR = 2'd1;
  localparam logic [1:0] UNIT_CLEAR_ALL = 2'd2;

  // MANAGEMENT OPCODES
  localparam logic [3:0] OPC_REG_WRITE = 4'h1;
  localparam logic [3:0] OPC_REG_READ = 4'h2;
  localparam logic [3:0] OPC_COUNTER_READ = 4'h3;
  localparam logic [3:0] OPC_COUNTER_READ_CLEAR = 4'h4;
  localparam logic [3:0] OPC_HIST_READ = 4'h5;
  localparam logic [3:0] OPC_HIST_READ_CLEAR = 4'h6;
  localparam logic [3:0] OPC_LS_READ = 4'h7;
  localparam logic [3:0] OPC_LS_READ_CLEAR = 4'h8;
  localparam logic [3:0] OPC_CLEAR_ALL = 4'h9;
  localparam logic [3:0] OPC_TICK = 4'hA;

  // RESPONSE STATUS
  localparam logic [3:0] STATUS_OK = 4'h0;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'h1;
  localparam logic [3:0] STATUS_BAD_LENGTH = 4'h2;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'h3;

  // EGRESS BEAT KINDS
  localparam logic [3:0] KIND_RESPONSE = 4'h1;
  localparam logic [3:0] KIND_EXPORT_HEADER = 4'h2;
  localparam logic [3:0] KIND_EXPORT_ENTRY = 4'h3;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_EPOCH_COUNT = 16'h0003;
  localparam logic [15:0] REG_OVERRUN_COUNT = 16'h0004;
  localparam logic [15:0] REG_QUEUE_OVERFLOW = 16'h0010;
  localparam logic [15:0] REG_DROPPED_CELLS = 16'h0014;

  localparam logic [63:0] ID_VALUE = 64'h4D45_5349_5445_0001;

endpackage
