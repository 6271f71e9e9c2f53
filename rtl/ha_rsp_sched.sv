module ha_rsp_sched
  import ha_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [SLICE_W-1:0]         slice_id,
  input  logic [DIE_W-1:0]           local_die,

  // allocation decision and its grant or retry one cycle later
  input  logic                       decide,
  input  logic                       decide_d2d,
  input  logic                       answer_valid,
  input  logic                       answer_d2d,
  input  logic                       answer_grant,
  input  logic [ENTRY_W-1:0]         answer_index,
  input  logic [TXN_W-1:0]           answer_txn,
  input  logic [DIE_W-1:0]           answer_die,
  output logic                       mesh_answer_room,
  output logic                       d2d_answer_room,

  // entry engine messages, queue index = channel * 2 + port
  input  logic [5:0]                 issue_decide,
  input  logic [5:0]                 issue_queue,
  input  logic [ENTRY_W-1:0]         issue_index,
  input  logic                       issue_snoop,
  input  logic                       issue_comp_data,
  input  logic                       issue_beat,
  input  logic                       issue_supplied,
  input  logic [TXN_W-1:0]           issue_txn,
  input  logic [3:0]                 issue_opcode,
  input  logic [DIE_W-1:0]           issue_die,
  input  logic [ATTR_W-1:0]          issue_attr,
  input  logic [OFFSET_W-1:0]        issue_offset,
  input  logic [DIES-1:0]            issue_snoop_mask,
  input  logic [LINE_W-1:0]          issue_line,
  input  logic [DATA_W-1:0]          issue_data,
  output logic [5:0]                 queue_room,
  output logic                       empty,

  // mesh transmit queues
  output logic [1:0]                 mesh_tx_req_count,
  input  logic                       mesh_tx_req_grant,
  output logic [SLICE_REQ_OUT_W-1:0] mesh_tx_req_flit,
  output logic [1:0]                 mesh_tx_rsp_count,
  input  logic                       mesh_tx_rsp_grant,
  output logic [SLICE_RSP_OUT_W-1:0] mesh_tx_rsp_flit,
  output logic [1:0]                 mesh_tx_dat_count,
  input  logic                       mesh_tx_dat_grant,
  output logic [DATA_W-1:0]          mesh_tx_dat_data,
  output logic [SLICE_TAG_OUT_W-1:0] mesh_tx_dat_tag,

  // die-to-die transmit queues
  output logic [1:0]                 d2d_tx_req_count,
  input  logic                       d2d_tx_req_grant,
  output logic [SLICE_REQ_OUT_W-1:0] d2d_tx_req_flit,
  output logic [1:0]                 d2d_tx_rsp_count,
  input  logic                       d2d_tx_rsp_grant,
  output logic [SLICE_RSP_OUT_W-1:0] d2d_tx_rsp_flit,
  output logic [1:0]                 d2d_tx_dat_count,
  input  logic                       d2d_tx_dat_grant,
  output logic [DATA_W-1:0]          d2d_tx_dat_data,
  output logic [SLICE_TAG_OUT_W-1:0] d2d_tx_dat_tag
);

  // a flit at the head, one landing and one decided keep a grant every cycle;
  // a response queue has one more slot for a completion decided with an answer
  localparam int REQUEST_DEPTH = 3;
  localparam int RESPONSE_DEPTH = 4;
  localparam int DATA_DEPTH = 3;
  localparam int BEAT_W = DATA_W + SLICE_TAG_OUT_W;

  localparam int MESH_REQUEST = PORT_MESH;
  localparam int D2D_REQUEST = PORT_D2D;
  localparam int MESH_RESPONSE = PORTS + PORT_MESH;
  localparam int D2D_RESPONSE = PORTS + PORT_D2D;
  localparam int MESH_DATA = 2 * PORTS + PORT_MESH;
  localparam int D2D_DATA = 2 * PORTS + PORT_D2D;

  slice_req_out_t          request;
  slice_rsp_out_t          completion;
  slice_rsp_out_t          answer;
  slice_tag_out_t          tag;
  logic [3:0]              memory_opcode;
  logic [DIES-1:0]         local_mask;

  logic [5:0][1:0]         next_landing;
  logic [5:0]              pop;
  logic [5:0][2:0]         reserved;
  logic [5:0][1:0]         count;

  logic [SLICE_REQ_OUT_W-1:0] mesh_request_head;
  logic [SLICE_REQ_OUT_W-1:0] d2d_request_head;
  logic [SLICE_RSP_OUT_W-1:0] mesh_response_head;
  logic [SLICE_RSP_OUT_W-1:0] d2d_response_head;
  logic [BEAT_W-1:0]          mesh_data_head;
  logic [BEAT_W-1:0]          d2d_data_head;

  // outbound request
  assign local_mask = DIES'(1) << local_die;

  always_comb begin
    case (issue_opcode)
      REQ_READ_LINE: memory_opcode = issue_supplied ? REQ_MEM_WRITE : REQ_MEM_READ;
      REQ_IO_READ: memory_opcode = REQ_IO_READ;
      REQ_IO_WRITE: memory_opcode = REQ_IO_WRITE;
      default: memory_opcode = REQ_MEM_WRITE;
    endcase
  end

  always_comb begin
    request.opcode = memory_opcode;
    request.die_mask = '0;
    if (issue_snoop) begin
      request.opcode = issue_opcode == REQ_READ_LINE ? REQ_SNP_SHARED : REQ_SNP_INVALID;
      request.die_mask = issue_queue[MESH_REQUEST] ? issue_snoop_mask & local_mask : issue_snoop_mask & ~local_mask;
    end
    request.attr = issue_attr;
    request.entry = issue_index;
    request.slice = slice_id;
    request.offset = issue_offset;
    request.line = issue_line;
    request.txn = issue_txn;
    request.die = issue_die;
  end

  // completion, grant and retry
  assign completion.entry = issue_index;
  assign completion.slice = slice_id;
  assign completion.txn = issue_txn;
  assign completion.die = issue_die;
  assign completion.opcode = RSP_COMP;

  assign answer.entry = answer_grant ? answer_index : '0;
  assign answer.slice = slice_id;
  assign answer.txn = answer_txn;
  assign answer.die = answer_die;
  assign answer.opcode = answer_grant ? RSP_GRANT : RSP_RETRY;

  // data beat tag
  assign tag.entry = issue_index;
  assign tag.slice = slice_id;
  assign tag.txn = issue_txn;
  assign tag.die = issue_die;
  assign tag.beat = issue_beat;
  assign tag.opcode = issue_comp_data ? DAT_COMP_DATA : DAT_MEM_WR_DATA;

  // queues
  ha_fifo #(
    .WIDTH (SLICE_REQ_OUT_W),
    .DEPTH (REQUEST_DEPTH)
  ) u_mesh_request (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (issue_queue[MESH_REQUEST]),
    .push_data        (request),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (mesh_tx_req_grant),
    .head             (mesh_request_head),
    .count            ()
  );

  ha_fifo #(
    .WIDTH (SLICE_REQ_OUT_W),
    .DEPTH (REQUEST_DEPTH)
  ) u_d2d_request (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (issue_queue[D2D_REQUEST]),
    .push_data        (request),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (d2d_tx_req_grant),
    .head             (d2d_request_head),
    .count            ()
  );

  ha_fifo #(
    .WIDTH (SLICE_RSP_OUT_W),
    .DEPTH (RESPONSE_DEPTH)
  ) u_mesh_response (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (answer_valid && !answer_d2d),
    .push_data        (answer),
    .push_second      (issue_queue[MESH_RESPONSE]),
    .push_second_data (completion),
    .pop              (mesh_tx_rsp_grant),
    .head             (mesh_response_head),
    .count            ()
  );

  ha_fifo #(
    .WIDTH (SLICE_RSP_OUT_W),
    .DEPTH (RESPONSE_DEPTH)
  ) u_d2d_response (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (answer_valid && answer_d2d),
    .push_data        (answer),
    .push_second      (issue_queue[D2D_RESPONSE]),
    .push_second_data (completion),
    .pop              (d2d_tx_rsp_grant),
    .head             (d2d_response_head),
    .count            ()
  );

  ha_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (DATA_DEPTH)
  ) u_mesh_data (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (issue_queue[MESH_DATA]),
    .push_data        ({tag, issue_data}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (mesh_tx_dat_grant),
    .head             (mesh_data_head),
    .count            ()
  );

  ha_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (DATA_DEPTH)
  ) u_d2d_data (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (issue_queue[D2D_DATA]),
    .push_data        ({tag, issue_data}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (d2d_tx_dat_grant),
    .head             (d2d_data_head),
    .count            ()
  );

  // flit outputs, the head gated by the registered grant
  assign mesh_tx_req_flit = mesh_request_head & {SLICE_REQ_OUT_W{mesh_tx_req_grant}};
  assign d2d_tx_req_flit = d2d_request_head & {SLICE_REQ_OUT_W{d2d_tx_req_grant}};
  assign mesh_tx_rsp_flit = mesh_response_head & {SLICE_RSP_OUT_W{mesh_tx_rsp_grant}};
  assign d2d_tx_rsp_flit = d2d_response_head & {SLICE_RSP_OUT_W{d2d_tx_rsp_grant}};
  assign mesh_tx_dat_data = mesh_data_head[DATA_W-1:0] & {DATA_W{mesh_tx_dat_grant}};
  assign mesh_tx_dat_tag = mesh_data_head[DATA_W+:SLICE_TAG_OUT_W] & {SLICE_TAG_OUT_W{mesh_tx_dat_grant}};
  assign d2d_tx_dat_data = d2d_data_head[DATA_W-1:0] & {DATA_W{d2d_tx_dat_grant}};
  assign d2d_tx_dat_tag = d2d_data_head[DATA_W+:SLICE_TAG_OUT_W] & {SLICE_TAG_OUT_W{d2d_tx_dat_grant}};

  // flits decided this cycle, landing at the end of the next
  assign next_landing[MESH_REQUEST] = 2'(issue_decide[MESH_REQUEST]);
  assign next_landing[D2D_REQUEST] = 2'(issue_decide[D2D_REQUEST]);
  assign next_landing[MESH_RESPONSE] = 2'(decide && !decide_d2d) + 2'(issue_decide[MESH_RESPONSE]);
  assign next_landing[D2D_RESPONSE] = 2'(decide && decide_d2d) + 2'(issue_decide[D2D_RESPONSE]);
  assign next_landing[MESH_DATA] = 2'(issue_decide[MESH_DATA]);
  assign next_landing[D2D_DATA] = 2'(issue_decide[D2D_DATA]);

  assign pop[MESH_REQUEST] = mesh_tx_req_grant;
  assign pop[D2D_REQUEST] = d2d_tx_req_grant;
  assign pop[MESH_RESPONSE] = mesh_tx_rsp_grant;
  assign pop[D2D_RESPONSE] = d2d_tx_rsp_grant;
  assign pop[MESH_DATA] = mesh_tx_dat_grant;
  assign pop[D2D_DATA] = d2d_tx_dat_grant;

  // reserved slots, flits held plus flits decided and not yet landed. The count
  // output includes a flit that lands at the end of the cycle, which is safe
  // because a grant given on it pops one cycle later.
  for (genvar q = 0; q < 6; q++) begin : g_queue
    logic [2:0] kept;
    logic [2:0] reserved_next;

    assign kept = reserved[q] - 3'(pop[q]);
    assign reserved_next = kept + 3'(next_landing[q]);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        reserved[q] <= '0;
        count[q] <= '0;
      end else begin
        reserved[q] <= reserved_next;
        count[q] <= reserved_next > 3'd2 ? 2'd2 : reserved_next[1:0];
      end
    end
  end

  assign queue_room[MESH_REQUEST] = reserved[MESH_REQUEST] < 3'(REQUEST_DEPTH);
  assign queue_room[D2D_REQUEST] = reserved[D2D_REQUEST] < 3'(REQUEST_DEPTH);
  assign queue_room[MESH_RESPONSE] = reserved[MESH_RESPONSE] < 3'(RESPONSE_DEPTH - 1);
  assign queue_room[D2D_RESPONSE] = reserved[D2D_RESPONSE] < 3'(RESPONSE_DEPTH - 1);
  assign queue_room[MESH_DATA] = reserved[MESH_DATA] < 3'(DATA_DEPTH);
  assign queue_room[D2D_DATA] = reserved[D2D_DATA] < 3'(DATA_DEPTH);
  assign mesh_answer_room = queue_room[MESH_RESPONSE];
  assign d2d_answer_room = queue_room[D2D_RESPONSE];

  assign mesh_tx_req_count = count[MESH_REQUEST];
  assign d2d_tx_req_count = count[D2D_REQUEST];
  assign mesh_tx_rsp_count = count[MESH_RESPONSE];
  assign d2d_tx_rsp_count = count[D2D_RESPONSE];
  assign mesh_tx_dat_count = count[MESH_DATA];
  assign d2d_tx_dat_count = count[D2D_DATA];

  assign empty = reserved == '0;

endmodule
