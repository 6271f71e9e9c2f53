package ha_pkg;

  // sizes
  localparam int ENTRIES = 32;
  localparam int ENTRY_W = 6;
  localparam int SLICES = 8;
  localparam int SLICE_W = 3;
  localparam int DIES = 4;
  localparam int DIE_W = 2;
  localparam int CLASSES = 4;
  localparam int PAIRS = 16;
  localparam int PAIR_W = 4;
  localparam int TXN_W = 12;
  localparam int LINE_W = 46;
  localparam int OFFSET_W = 6;
  localparam int ATTR_W = 8;
  localparam int REQ_W = 128;
  localparam int RSP_W = 64;
  localparam int DATA_W = 256;
  localparam int TAG_W = 32;

  // slice receive queue depths, as credits held by the top
  localparam int SLICE_REQ_DEPTH = 3;
  localparam int SLICE_RSP_DEPTH = 3;
  localparam int SLICE_DAT_DEPTH = 4;

  // low line bits kept in the payload word beside the transaction fields
  localparam int PAYLOAD_LINE_W = 64 - TXN_W - ATTR_W - OFFSET_W;

  // ports
  localparam int PORT_MESH = 0;
  localparam int PORT_D2D = 1;
  localparam int PORTS = 2;

  // request classes
  localparam logic [1:0] CLASS_READ = 2'd0;
  localparam logic [1:0] CLASS_WRITE = 2'd1;
  localparam logic [1:0] CLASS_WRITEBACK = 2'd2;
  localparam logic [1:0] CLASS_IO = 2'd3;

  // request channel opcodes
  localparam logic [3:0] REQ_READ_LINE = 4'd1;
  localparam logic [3:0] REQ_WRITE_LINE = 4'd2;
  localparam logic [3:0] REQ_WRITE_BACK = 4'd3;
  localparam logic [3:0] REQ_IO_READ = 4'd4;
  localparam logic [3:0] REQ_IO_WRITE = 4'd5;
  localparam logic [3:0] REQ_READ_UNIQUE = 4'd6;
  localparam logic [3:0] REQ_MEM_READ = 4'd8;
  localparam logic [3:0] REQ_MEM_WRITE = 4'd9;
  localparam logic [3:0] REQ_SNP_SHARED = 4'd10;
  localparam logic [3:0] REQ_SNP_INVALID = 4'd11;

  // response channel opcodes
  localparam logic [3:0] RSP_COMP_ACK = 4'd1;
  localparam logic [3:0] RSP_RETRY = 4'd2;
  localparam logic [3:0] RSP_GRANT = 4'd3;
  localparam logic [3:0] RSP_COMP = 4'd4;
  localparam logic [3:0] RSP_MEM_COMP = 4'd5;
  localparam logic [3:0] RSP_SNP_RESP = 4'd6;

  // data channel opcodes
  localparam logic [3:0] DAT_WR_DATA = 4'd1;
  localparam logic [3:0] DAT_MEM_DATA = 4'd2;
  localparam logic [3:0] DAT_SNP_RESP_DATA = 4'd3;
  localparam logic [3:0] DAT_COMP_DATA = 4'd4;
  localparam logic [3:0] DAT_MEM_WR_DATA = 4'd5;

  // attribute bits
  localparam int ATTR_SNOOP = 0;

  // request flit, 128 bits
  typedef struct packed {
    logic [36:0] reserved;
    logic [ATTR_W-1:0] attr;
    logic [ENTRY_W-1:0] entry;
    logic [SLICE_W-1:0] slice;
    logic [DIES-1:0] die_mask;
    logic [OFFSET_W-1:0] offset;
    logic [LINE_W-1:0] line;
    logic [TXN_W-1:0] txn;
    logic [DIE_W-1:0] die;
    logic [3:0] opcode;
  } req_flit_t;

  // response flit, 64 bits
  typedef struct packed {
    logic [28:0] reserved;
    logic [DIES-1:0] snoop_dirty;
    logic [DIES-1:0] snoop_valid;
    logic [ENTRY_W-1:0] entry;
    logic [SLICE_W-1:0] slice;
    logic [TXN_W-1:0] txn;
    logic [DIE_W-1:0] die;
    logic [3:0] opcode;
  } rsp_flit_t;

  // data beat tag, 32 bits
  typedef struct packed {
    logic [3:0] reserved;
    logic [ENTRY_W-1:0] entry;
    logic [SLICE_W-1:0] slice;
    logic [TXN_W-1:0] txn;
    logic [DIE_W-1:0] die;
    logic beat;
    logic [3:0] opcode;
  } dat_tag_t;

  // slice-facing subsets of the flits
  typedef struct packed {
    logic [ATTR_W-1:0] attr;
    logic [OFFSET_W-1:0] offset;
    logic [LINE_W-1:0] line;
    logic [TXN_W-1:0] txn;
    logic [DIE_W-1:0] die;
    logic [3:0] opcode;
  } slice_req_in_t;

  typedef struct packed {
    logic [DIES-1:0] snoop_dirty;
    logic [DIES-1:0] snoop_valid;
    logic [ENTRY_W-1:0] entry;
    logic [DIE_W-1:0] die;
    logic [3:0] opcode;
  } slice_rsp_in_t;

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic beat;
    logic [3:0] opcode;
  } slice_tag_in_t;

  typedef struct packed {
    logic [ATTR_W-1:0] attr;
    logic [ENTRY_W-1:0] entry;
    logic [SLICE_W-1:0] slice;
    logic [DIES-1:0] die_mask;
    logic [OFFSET_W-1:0] offset;
    logic [LINE_W-1:0] line;
    logic [TXN_W-1:0] txn;
    logic [DIE_W-1:0] die;
    logic [3:0] opcode;
  } slice_req_out_t;

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [SLICE_W-1:0] slice;
    logic [TXN_W-1:0] txn;
    logic [DIE_W-1:0] die;
    logic [3:0] opcode;
  } slice_rsp_out_t;

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [SLICE_W-1:0] slice;
    logic [TXN_W-1:0] txn;
    logic [DIE_W-1:0] die;
    logic beat;
    logic [3:0] opcode;
  } slice_tag_out_t;

  localparam int SLICE_REQ_IN_W = $bits(slice_req_in_t);
  localparam int SLICE_RSP_IN_W = $bits(slice_rsp_in_t);
  localparam int SLICE_TAG_IN_W = $bits(slice_tag_in_t);
  localparam int SLICE_REQ_OUT_W = $bits(slice_req_out_t);
  localparam int SLICE_RSP_OUT_W = $bits(slice_rsp_out_t);
  localparam int SLICE_TAG_OUT_W = $bits(slice_tag_out_t);

  // configuration bus addresses
  localparam logic [5:0] CFG_RESERVE_MIN = 6'h00;
  localparam logic [5:0] CFG_STARVE_THRESHOLD = 6'h10;
  localparam logic [5:0] CFG_HOLD_TIMEOUT = 6'h20;
  localparam logic [5:0] CFG_CONTROL = 6'h21;

endpackage
