package ha_tb_pkg;

  import ha_pkg::*;

  // transaction states
  localparam int TS_NEW = 0;
  localparam int TS_SENT = 1;
  localparam int TS_RETRIED = 2;
  localparam int TS_GRANTED = 3;
  localparam int TS_DONE = 4;
  localparam int TS_DROPPED = 5;

  // channels
  localparam int CH_REQ = 0;
  localparam int CH_RSP = 1;
  localparam int CH_DAT = 2;

  // what a queued receive item is
  localparam int IK_JUNK = 0;
  localparam int IK_WRDATA = 1;
  localparam int IK_COMPACK = 2;
  localparam int IK_MEMDATA = 3;
  localparam int IK_MEMCOMP = 4;
  localparam int IK_SNPRESP = 5;
  localparam int IK_SNPDATA = 6;
  localparam int IK_REQUEST = 7;

  class ha_txn;
    int id;
    int port;
    int die;
    int txn;
    logic [3:0] op;
    logic [LINE_W-1:0] line;
    logic [OFFSET_W-1:0] offset;
    logic [ATTR_W-1:0] attr;
    int wver;
    int state;
    int ready;
    int created;
    int send_cycle;
    int first_send;
    int grant_cycle;
    int slice;
    int entry;
    int retries;
    int expect_grant = -1;
    int expect_entry = -1;
    int max_latency;
    int expect_slice = -1;

    // owner phase
    bit acting;
    int act_cycle;
    int act_seq;
    bit snp_mesh_exp;
    bit snp_d2d_exp;
    logic [3:0] d2d_mask;
    bit snp_mesh_seen;
    bit snp_d2d_seen;
    int answers_due;
    bit dirty_data;
    int snoop_ver;
    int forced_ver[2];
    int forced_delay[2];
    bit hold_snoop;
    int held_snoops[$];
    bit mem_read_seen;
    bit read_served;
    bit store;
    bit mem_write_seen;
    bit io_seen;
    int mem_beats;
    bit mem_beat_seen[2];
    int memdata_sent;
    bit memdata_beat_sent[2];
    bit memcomp_sent;
    bit hold_memcomp;
    bit memcomp_deferred;
    int read_ver;
    int compdata_beats;
    bit compack_sent;
    bit hold_compack;
    bit compack_deferred;
    bit comp_seen;
    int wrdata_sent;
    bit hold_wrdata;
    bit wrdata_deferred;
    bit answered;
    int answered_owner;
    bit stale;
    int retire_ready_cycle;
    int done_cycle;
    int last_progress;
    bit conflict_certain;
    bit conflict_possible;
    bit retry_counted;
    bit retry_ambiguous;
    bit give_up;
    bit early_reported;
  endclass

  typedef struct {
    int chan;
    int ready;
    int kind;
    int id;
    logic [127:0] flit;
    logic [255:0] data;
  } item_t;

  function automatic logic [255:0] beat_value(logic [LINE_W-1:0] line, int ver, int beat);
    logic [63:0] x;
    logic [255:0] v;
    x = {18'h0, line} ^ (64'(ver) << 17) ^ (64'(beat) << 63) ^ 64'h9E3779B97F4A7C15;
    for (int i = 0; i < 4; i++) begin
      x = x * 64'hBF58476D1CE4E5B9 + 64'h94D049BB133111EB;
      x = x ^ (x >> 29);
      v[i*64 +: 64] = x;
    end
    v[31:0] = ver;
    v[63:32] = {beat[0], line[30:0]};
    return v;
  endfunction

  function automatic logic [127:0] make_req(logic [3:0] op, int die, int txn, logic [LINE_W-1:0] line,
                                            logic [OFFSET_W-1:0] offset, logic [ATTR_W-1:0] attr);
    req_flit_t f;
    f = '0;
    f.opcode = op;
    f.die = die[DIE_W-1:0];
    f.txn = txn[TXN_W-1:0];
    f.line = line;
    f.offset = offset;
    f.attr = attr;
    return f;
  endfunction

  function automatic logic [63:0] make_rsp(logic [3:0] op, int die, int txn, int slice, int entry,
                                           logic [3:0] snoop_valid, logic [3:0] snoop_dirty);
    rsp_flit_t f;
    f = '0;
    f.opcode = op;
    f.die = die[DIE_W-1:0];
    f.txn = txn[TXN_W-1:0];
    f.slice = slice[SLICE_W-1:0];
    f.entry = entry[ENTRY_W-1:0];
    f.snoop_valid = snoop_valid;
    f.snoop_dirty = snoop_dirty;
    return f;
  endfunction

  function automatic logic [31:0] make_tag(logic [3:0] op, int beat, int die, int txn, int slice, int entry);
    dat_tag_t f;
    f = '0;
    f.opcode = op;
    f.beat = beat[0];
    f.die = die[DIE_W-1:0];
    f.txn = txn[TXN_W-1:0];
    f.slice = slice[SLICE_W-1:0];
    f.entry = entry[ENTRY_W-1:0];
    return f;
  endfunction

  function automatic string op_name(logic [3:0] op);
    case (op)
      REQ_READ_LINE: return "ReadLine";
      REQ_READ_UNIQUE: return "ReadUnique";
      REQ_WRITE_LINE: return "WriteLine";
      REQ_WRITE_BACK: return "WriteBack";
      REQ_IO_READ: return "IoRead";
      REQ_IO_WRITE: return "IoWrite";
      default: return $sformatf("op%0d", op);
    endcase
  endfunction

  typedef struct {
    int chan;
    int ready;
  } credit_t;

endpackage
