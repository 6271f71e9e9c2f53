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
  input  logic [1:0]                 issue_class,
  input  logic                       issue_variant,
  input  logic [DIE_W-1:0]           issue_die,
  input  logic [TXN_W-1:0]           issue_txn,
  input  logic [ATTR_W-1:0]          issue_attr,
  input  logic [OFFSET_W-1:0]        issue_offset,
  input  logic [LINE_W-1:0]          issue_line,
  input  logic [DATA_W-1:0]          issue_data,
  output logic [5:0]                 queue_room,
  output logic                       empty,

  // grants leaving the response queues
  output logic [PORTS-1:0]           grant_left,
  output logic [PORTS-1:0][ENTRY_W-1:0] grant_left_entry,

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

  // an answer is counted from its decision, so a flit at the head, one landing
  // and one decided keep a grant every cycle; a response queue has one more
  // slot for a completion decided in the same cycle. An engine message is
  // counted one cycle later, which keeps the issue arbiter off the count path.
  // The engine sends one message a cycle, so both ports' request queues share
  // three flits, and so do both data queues.
  localparam int RESPONSE_DEPTH = 4;
  localparam int POOL_FLITS = 3;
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

  logic [5:0]              answer_landing;
  logic [5:0]              pop;
  logic [5:0][2:0]         placed;
  logic [5:0][2:0]         placed_next;
  logic [2:0]              request_placed;
  logic [2:0]              data_placed;
  logic                    mesh_response_room;
  logic                    d2d_response_room;
  logic                    request_room;
  logic                    data_room;
  logic [5:0][1:0]         count;

  logic [PORTS-1:0][SLICE_REQ_OUT_W-1:0] request_head;
  logic [SLICE_RSP_OUT_W-1:0] mesh_response_head;
  logic [SLICE_RSP_OUT_W-1:0] d2d_response_head;
  // only the opcode and entry of a leaving flit are looked at
  /* verilator lint_off UNUSEDSIGNAL */
  slice_rsp_out_t          mesh_leaving;
  slice_rsp_out_t          d2d_leaving;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PORTS-1:0][BEAT_W-1:0] data_head;

  // outbound request
  assign local_mask = DIES'(1) << local_die;

  always_comb begin
    case (issue_class)
      CLASS_READ: memory_opcode = issue_supplied ? REQ_MEM_WRITE : REQ_MEM_READ;
      CLASS_IO: memory_opcode = issue_variant ? REQ_IO_WRITE : REQ_IO_READ;
      default: memory_opcode = REQ_MEM_WRITE;
    endcase
  end

  // snoops go to every die but the requester, the local one on mesh and the others on die-to-die
  always_comb begin
    request.opcode = memory_opcode;
    request.die_mask = '0;
    if (issue_snoop) begin
      request.opcode = issue_class == CLASS_READ && !issue_variant ? REQ_SNP_SHARED : REQ_SNP_INVALID;
      request.die_mask = issue_queue[MESH_REQUEST] ? local_mask : ~local_mask & ~(DIES'(1) << issue_die);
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

  // request and data queues, each pair in one pool of slots
  ha_tx_pool #(
    .WIDTH (SLICE_REQ_OUT_W),
    .SLOTS (POOL_FLITS - 1)
  ) u_request_pool (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      ({issue_queue[D2D_REQUEST], issue_queue[MESH_REQUEST]}),
    .push_data (request),
    .pop       ({d2d_tx_req_grant, mesh_tx_req_grant}),
    .head      (request_head)
  );

  ha_tx_pool #(
    .WIDTH (BEAT_W),
    .SLOTS (POOL_FLITS - 1)
  ) u_data_pool (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      ({issue_queue[D2D_DATA], issue_queue[MESH_DATA]}),
    .push_data ({tag, issue_data}),
    .pop       ({d2d_tx_dat_grant, mesh_tx_dat_grant}),
    .head      (data_head)
  );

  // response queues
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

  // flit outputs, the head gated by the registered grant
  assign mesh_tx_req_flit = request_head[PORT_MESH] & {SLICE_REQ_OUT_W{mesh_tx_req_grant}};
  assign d2d_tx_req_flit = request_head[PORT_D2D] & {SLICE_REQ_OUT_W{d2d_tx_req_grant}};
  assign mesh_tx_rsp_flit = mesh_response_head & {SLICE_RSP_OUT_W{mesh_tx_rsp_grant}};
  assign d2d_tx_rsp_flit = d2d_response_head & {SLICE_RSP_OUT_W{d2d_tx_rsp_grant}};
  assign mesh_tx_dat_data = data_head[PORT_MESH][DATA_W-1:0] & {DATA_W{mesh_tx_dat_grant}};
  assign mesh_tx_dat_tag = data_head[PORT_MESH][DATA_W+:SLICE_TAG_OUT_W] & {SLICE_TAG_OUT_W{mesh_tx_dat_grant}};
  assign d2d_tx_dat_data = data_head[PORT_D2D][DATA_W-1:0] & {DATA_W{d2d_tx_dat_grant}};
  assign d2d_tx_dat_tag = data_head[PORT_D2D][DATA_W+:SLICE_TAG_OUT_W] & {SLICE_TAG_OUT_W{d2d_tx_dat_grant}};

  // a grant leaves when its queue head is popped
  assign mesh_leaving = slice_rsp_out_t'(mesh_response_head);
  assign d2d_leaving = slice_rsp_out_t'(d2d_response_head);
  assign grant_left[PORT_MESH] = mesh_tx_rsp_grant && mesh_leaving.opcode == RSP_GRANT;
  assign grant_left[PORT_D2D] = d2d_tx_rsp_grant && d2d_leaving.opcode == RSP_GRANT;
  assign grant_left_entry[PORT_MESH] = mesh_leaving.entry;
  assign grant_left_entry[PORT_D2D] = d2d_leaving.entry;

  // flits decided this cycle, landing at the end of the next
  assign answer_landing[MESH_REQUEST] = 1'b0;
  assign answer_landing[D2D_REQUEST] = 1'b0;
  assign answer_landing[MESH_RESPONSE] = decide && !decide_d2d;
  assign answer_landing[D2D_RESPONSE] = decide && decide_d2d;
  assign answer_landing[MESH_DATA] = 1'b0;
  assign answer_landing[D2D_DATA] = 1'b0;

  assign pop[MESH_REQUEST] = mesh_tx_req_grant;
  assign pop[D2D_REQUEST] = d2d_tx_req_grant;
  assign pop[MESH_RESPONSE] = mesh_tx_rsp_grant;
  assign pop[D2D_RESPONSE] = d2d_tx_rsp_grant;
  assign pop[MESH_DATA] = mesh_tx_dat_grant;
  assign pop[D2D_DATA] = d2d_tx_dat_grant;

  // placed flits: held, landing, and answers decided. Messages decided by the
  // engine in this cycle are in issue_decide, those of the previous one in
  // issue_queue, so the reserved count is placed + issue_queue.
  for (genvar q = 0; q < 6; q++) begin : g_queue
    assign placed_next[q] = placed[q] + 3'(issue_queue[q]) + 3'(answer_landing[q]) - 3'(pop[q]);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        placed[q] <= '0;
        count[q] <= '0;
      end else begin
        placed[q] <= placed_next[q];
        count[q] <= placed_next[q] > 3'd2 ? 2'd2 : placed_next[q][1:0];
      end
    end
  end

  // room registered for the next decision, the late issue decision only selects
  assign request_placed = placed_next[MESH_REQUEST] + placed_next[D2D_REQUEST];
  assign data_placed = placed_next[MESH_DATA] + placed_next[D2D_DATA];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mesh_response_room <= 1'b1;
      d2d_response_room <= 1'b1;
      request_room <= 1'b1;
      data_room <= 1'b1;
    end else begin
      mesh_response_room <= issue_decide[MESH_RESPONSE] ? placed_next[MESH_RESPONSE] < 3'(RESPONSE_DEPTH - 2)
                                                        : placed_next[MESH_RESPONSE] < 3'(RESPONSE_DEPTH - 1);
      d2d_response_room <= issue_decide[D2D_RESPONSE] ? placed_next[D2D_RESPONSE] < 3'(RESPONSE_DEPTH - 2)
                                                      : placed_next[D2D_RESPONSE] < 3'(RESPONSE_DEPTH - 1);
      request_room <= issue_decide[MESH_REQUEST] || issue_decide[D2D_REQUEST] ? request_placed < 3'(POOL_FLITS - 1)
                                                                              : request_placed < 3'(POOL_FLITS);
      data_room <= issue_decide[MESH_DATA] || issue_decide[D2D_DATA] ? data_placed < 3'(POOL_FLITS - 1)
                                                                     : data_placed < 3'(POOL_FLITS);
    end
  end

  assign queue_room[MESH_REQUEST] = request_room;
  assign queue_room[D2D_REQUEST] = request_room;
  assign queue_room[MESH_RESPONSE] = mesh_response_room;
  assign queue_room[D2D_RESPONSE] = d2d_response_room;
  assign queue_room[MESH_DATA] = data_room;
  assign queue_room[D2D_DATA] = data_room;
  assign mesh_answer_room = queue_room[MESH_RESPONSE];
  assign d2d_answer_room = queue_room[D2D_RESPONSE];

  assign mesh_tx_req_count = count[MESH_REQUEST];
  assign d2d_tx_req_count = count[D2D_REQUEST];
  assign mesh_tx_rsp_count = count[MESH_RESPONSE];
  assign d2d_tx_rsp_count = count[D2D_RESPONSE];
  assign mesh_tx_dat_count = count[MESH_DATA];
  assign d2d_tx_dat_count = count[D2D_DATA];

  assign empty = placed == '0 && issue_queue == '0;

endmodule
