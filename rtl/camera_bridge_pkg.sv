package camera_bridge_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int STREAMS = 16;
  localparam int BUFFERS = 8;
  localparam int SA_COUNT = 64;
  localparam int HEADER_BYTES = 58;
  localparam int MIN_PAYLOAD = 88;
  localparam int MAX_PAYLOAD = 1440;
  localparam int RECORDS = 16;

  // CSI-2 data types
  localparam logic [5:0] DT_FRAME_START = 6'h00;
  localparam logic [5:0] DT_FRAME_END = 6'h01;
  localparam logic [5:0] DT_FIRST_LONG = 6'h10;

  // register-file commands
  localparam logic [2:0] CMD_INSTALL = 3'd1;
  localparam logic [2:0] CMD_SWITCH = 3'd2;
  localparam logic [2:0] CMD_INVALIDATE = 3'd3;
  localparam logic [2:0] CMD_DESC_WRITE = 3'd4;

  // u_sa_state word fields
  localparam int STATE_SCI_LSB = 0;
  localparam int STATE_PN_LSB = 64;
  localparam int STATE_VALID_BIT = 96;
  localparam int STATE_IN_USE_BIT = 97;

  typedef struct packed {
    logic [1:0] vc;
    logic [5:0] data_type;
    logic [63:0] capture_time;
    logic [15:0] line_number;
    logic [7:0] fragment_index;
    logic [15:0] frame_number;
  } fragment_meta_t;

  typedef struct packed {
    logic [2:0] buffer;
    logic [3:0] stream;
    logic [10:0] length;
    logic last_of_line;
    logic [7:0] sequence_number;
    fragment_meta_t meta;
  } frame_t;

  typedef struct packed {
    frame_t frame;
    logic [1:0] an;
    logic [63:0] sci;
    logic [31:0] pn;
    logic drop;
    logic [127:0] mask;
    logic [127:0] hash_key;
  } context_t;

  typedef struct packed {
    logic [2:0] buffer;
    logic [3:0] record;
    logic [10:0] length;
    logic [3:0] stream;
  } record_t;

endpackage
