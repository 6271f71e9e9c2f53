module ha_slice_in
  import ha_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // mesh receive channels
  input  logic                       mesh_rx_req_valid,
  input  logic [SLICE_REQ_IN_W-1:0]  mesh_rx_req_flit,
  output logic                       mesh_rx_req_credit,
  input  logic                       mesh_rx_rsp_valid,
  input  logic [SLICE_RSP_IN_W-1:0]  mesh_rx_rsp_flit,
  output logic                       mesh_rx_rsp_credit,
  input  logic                       mesh_rx_dat_valid,
  input  logic [DATA_W-1:0]          mesh_rx_dat_data,
  input  logic [SLICE_TAG_IN_W-1:0]  mesh_rx_dat_tag,
  output logic                       mesh_rx_dat_credit,

  // die-to-die receive channels
  input  logic                       d2d_rx_req_valid,
  input  logic [SLICE_REQ_IN_W-1:0]  d2d_rx_req_flit,
  output logic                       d2d_rx_req_credit,
  input  logic                       d2d_rx_rsp_valid,
  input  logic [SLICE_RSP_IN_W-1:0]  d2d_rx_rsp_flit,
  output logic                       d2d_rx_rsp_credit,
  input  logic                       d2d_rx_dat_valid,
  input  logic [DATA_W-1:0]          d2d_rx_dat_data,
  input  logic [SLICE_TAG_IN_W-1:0]  d2d_rx_dat_tag,
  output logic                       d2d_rx_dat_credit,

  // request heads
  output logic                       mesh_request_valid,
  output slice_req_in_t              mesh_request,
  output logic                       mesh_request_allocate,
  output logic [1:0]                 mesh_request_class,
  input  logic                       mesh_request_pop,
  output logic                       d2d_request_valid,
  output slice_req_in_t              d2d_request,
  output logic                       d2d_request_allocate,
  output logic [1:0]                 d2d_request_class,
  input  logic                       d2d_request_pop,

  // response heads, taken every cycle
  output logic                       mesh_response_valid,
  output slice_rsp_in_t              mesh_response,
  output logic                       d2d_response_valid,
  output slice_rsp_in_t              d2d_response,

  // one data beat a cycle for the buffer write port
  output logic                       beat_valid,
  output slice_tag_in_t              beat_tag,
  output logic [DATA_W-1:0]          beat_data,

  output logic                       empty
);

  localparam int REQUEST_ENTRY_W = SLICE_REQ_IN_W + 3;
  localparam int BEAT_W = DATA_W + SLICE_TAG_IN_W;
  localparam int REQUEST_COUNT_W = $clog2(SLICE_REQ_DEPTH + 1);
  localparam int RESPONSE_COUNT_W = $clog2(SLICE_RSP_DEPTH + 1);
  localparam int DATA_COUNT_W = $clog2(SLICE_DAT_DEPTH + 1);

  // allocate flag and class from the request opcode
  function automatic logic [2:0] request_kind(input slice_req_in_t request);
    case (request.opcode)
      REQ_READ_LINE: return {1'b1, CLASS_READ};
      REQ_WRITE_LINE: return {1'b1, CLASS_WRITE};
      REQ_WRITE_BACK: return {1'b1, CLASS_WRITEBACK};
      REQ_IO_READ: return {1'b1, CLASS_IO};
      REQ_IO_WRITE: return {1'b1, CLASS_IO};
      default: return 3'b000;
    endcase
  endfunction

  logic [REQUEST_ENTRY_W-1:0]    mesh_request_head;
  logic [REQUEST_ENTRY_W-1:0]    d2d_request_head;
  logic [REQUEST_COUNT_W-1:0]    mesh_request_count;
  logic [REQUEST_COUNT_W-1:0]    d2d_request_count;
  logic [SLICE_RSP_IN_W-1:0]     mesh_response_head;
  logic [SLICE_RSP_IN_W-1:0]     d2d_response_head;
  logic [RESPONSE_COUNT_W-1:0]   mesh_response_count;
  logic [RESPONSE_COUNT_W-1:0]   d2d_response_count;
  logic [BEAT_W-1:0]             mesh_beat_head;
  logic [BEAT_W-1:0]             d2d_beat_head;
  logic [DATA_COUNT_W-1:0]       mesh_beat_count;
  logic [DATA_COUNT_W-1:0]       d2d_beat_count;
  logic                          mesh_beat_valid;
  logic                          d2d_beat_valid;
  logic                          take_d2d_beat;
  logic                          prefer_d2d;
  logic                          mesh_beat_pop;
  logic                          d2d_beat_pop;

  // request queues
  ha_fifo #(
    .WIDTH (REQUEST_ENTRY_W),
    .DEPTH (SLICE_REQ_DEPTH)
  ) u_mesh_request (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (mesh_rx_req_valid),
    .push_data        ({request_kind(mesh_rx_req_flit), mesh_rx_req_flit}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (mesh_request_pop),
    .head             (mesh_request_head),
    .count            (mesh_request_count)
  );

  ha_fifo #(
    .WIDTH (REQUEST_ENTRY_W),
    .DEPTH (SLICE_REQ_DEPTH)
  ) u_d2d_request (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (d2d_rx_req_valid),
    .push_data        ({request_kind(d2d_rx_req_flit), d2d_rx_req_flit}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (d2d_request_pop),
    .head             (d2d_request_head),
    .count            (d2d_request_count)
  );

  assign mesh_request_valid = mesh_request_count != '0;
  assign mesh_request = slice_req_in_t'(mesh_request_head[SLICE_REQ_IN_W-1:0]);
  assign mesh_request_class = mesh_request_head[SLICE_REQ_IN_W+:2];
  assign mesh_request_allocate = mesh_request_head[SLICE_REQ_IN_W+2];
  assign d2d_request_valid = d2d_request_count != '0;
  assign d2d_request = slice_req_in_t'(d2d_request_head[SLICE_REQ_IN_W-1:0]);
  assign d2d_request_class = d2d_request_head[SLICE_REQ_IN_W+:2];
  assign d2d_request_allocate = d2d_request_head[SLICE_REQ_IN_W+2];

  // response queues
  ha_fifo #(
    .WIDTH (SLICE_RSP_IN_W),
    .DEPTH (SLICE_RSP_DEPTH)
  ) u_mesh_response (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (mesh_rx_rsp_valid),
    .push_data        (mesh_rx_rsp_flit),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (mesh_response_valid),
    .head             (mesh_response_head),
    .count            (mesh_response_count)
  );

  ha_fifo #(
    .WIDTH (SLICE_RSP_IN_W),
    .DEPTH (SLICE_RSP_DEPTH)
  ) u_d2d_response (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (d2d_rx_rsp_valid),
    .push_data        (d2d_rx_rsp_flit),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (d2d_response_valid),
    .head             (d2d_response_head),
    .count            (d2d_response_count)
  );

  assign mesh_response_valid = mesh_response_count != '0;
  assign mesh_response = slice_rsp_in_t'(mesh_response_head);
  assign d2d_response_valid = d2d_response_count != '0;
  assign d2d_response = slice_rsp_in_t'(d2d_response_head);

  // data queues
  ha_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (SLICE_DAT_DEPTH)
  ) u_mesh_data (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (mesh_rx_dat_valid),
    .push_data        ({mesh_rx_dat_tag, mesh_rx_dat_data}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (mesh_beat_pop),
    .head             (mesh_beat_head),
    .count            (mesh_beat_count)
  );

  ha_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (SLICE_DAT_DEPTH)
  ) u_d2d_data (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (d2d_rx_dat_valid),
    .push_data        ({d2d_rx_dat_tag, d2d_rx_dat_data}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (d2d_beat_pop),
    .head             (d2d_beat_head),
    .count            (d2d_beat_count)
  );

  // fuller queue first, ties alternate
  assign mesh_beat_valid = mesh_beat_count != '0;
  assign d2d_beat_valid = d2d_beat_count != '0;
  assign take_d2d_beat = d2d_beat_valid && (!mesh_beat_valid || d2d_beat_count > mesh_beat_count
                         || (d2d_beat_count == mesh_beat_count && prefer_d2d));
  assign mesh_beat_pop = mesh_beat_valid && !take_d2d_beat;
  assign d2d_beat_pop = take_d2d_beat;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prefer_d2d <= 1'b0;
    end else if (mesh_beat_valid && d2d_beat_valid && mesh_beat_count == d2d_beat_count) begin
      prefer_d2d <= !take_d2d_beat;
    end
  end

  assign beat_valid = mesh_beat_valid || d2d_beat_valid;
  assign beat_tag = slice_tag_in_t'(take_d2d_beat ? d2d_beat_head[DATA_W+:SLICE_TAG_IN_W]
                                                  : mesh_beat_head[DATA_W+:SLICE_TAG_IN_W]);
  assign beat_data = take_d2d_beat ? d2d_beat_head[DATA_W-1:0] : mesh_beat_head[DATA_W-1:0];

  // one credit for every flit taken
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mesh_rx_req_credit <= 1'b0;
      d2d_rx_req_credit <= 1'b0;
      mesh_rx_rsp_credit <= 1'b0;
      d2d_rx_rsp_credit <= 1'b0;
      mesh_rx_dat_credit <= 1'b0;
      d2d_rx_dat_credit <= 1'b0;
    end else begin
      mesh_rx_req_credit <= mesh_request_pop;
      d2d_rx_req_credit <= d2d_request_pop;
      mesh_rx_rsp_credit <= mesh_response_valid;
      d2d_rx_rsp_credit <= d2d_response_valid;
      mesh_rx_dat_credit <= mesh_beat_pop;
      d2d_rx_dat_credit <= d2d_beat_pop;
    end
  end

  assign empty = !mesh_request_valid && !d2d_request_valid && !mesh_response_valid
                 && !d2d_response_valid && !mesh_beat_valid && !d2d_beat_valid;

endmodule
