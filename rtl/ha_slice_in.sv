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
  localparam int DATA_COUNT_W = $clog2(SLICE_DAT_DEPTH + 1);

  // allocate flag and class from the request opcode
  function automatic logic [2:0] request_kind(input slice_req_in_t request);
    case (request.opcode)
      REQ_READ_LINE: return {1'b1, CLASS_READ};
      REQ_READ_UNIQUE: return {1'b1, CLASS_READ};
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
  logic                          mesh_response_clock;
  logic                          d2d_response_clock;
  logic [PORTS-1:0]              beat_push;
  logic [PORTS-1:0][BEAT_W-1:0]  beat_input;
  logic [PORTS-1:0]              beat_pop;
  logic [PORTS-1:0][DATA_COUNT_W-1:0] beat_count;
  logic [PORTS-1:0][SLICE_DAT_DEPTH-1:0] beat_write_slot;
  logic [PORTS-1:0][SLICE_DAT_DEPTH-1:0] beat_read_slot;
  logic [PORTS*SLICE_DAT_DEPTH-1:0] beat_select;
  logic [BEAT_W-1:0]             beat_value [PORTS*SLICE_DAT_DEPTH];
  logic [BEAT_W-1:0]             beat_head;
  logic                          mesh_beat_valid;
  logic                          d2d_beat_valid;
  logic                          take_d2d_beat;
  logic                          prefer_d2d;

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

  // response registers. The engine takes every response in the cycle after it
  // arrives, and the three credits only cover the return loop.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mesh_response_valid <= 1'b0;
      d2d_response_valid <= 1'b0;
    end else begin
      mesh_response_valid <= mesh_rx_rsp_valid;
      d2d_response_valid <= d2d_rx_rsp_valid;
    end
  end

  ha_clock_gate u_mesh_response_gate (
    .clk_in      (clk_core),
    .enable      (mesh_rx_rsp_valid),
    .test_enable (scan_en),
    .clk_out     (mesh_response_clock)
  );

  ha_clock_gate u_d2d_response_gate (
    .clk_in      (clk_core),
    .enable      (d2d_rx_rsp_valid),
    .test_enable (scan_en),
    .clk_out     (d2d_response_clock)
  );

  always_ff @(posedge mesh_response_clock) begin
    mesh_response <= slice_rsp_in_t'(mesh_rx_rsp_flit);
  end

  always_ff @(posedge d2d_response_clock) begin
    d2d_response <= slice_rsp_in_t'(d2d_rx_rsp_flit);
  end

  // data rings, one for each port
  assign beat_push[PORT_MESH] = mesh_rx_dat_valid;
  assign beat_push[PORT_D2D] = d2d_rx_dat_valid;
  assign beat_input[PORT_MESH] = {mesh_rx_dat_tag, mesh_rx_dat_data};
  assign beat_input[PORT_D2D] = {d2d_rx_dat_tag, d2d_rx_dat_data};

  for (genvar p = 0; p < PORTS; p++) begin : g_ring
    for (genvar s = 0; s < SLICE_DAT_DEPTH; s++) begin : g_slot
      logic              slot_clock;
      logic [BEAT_W-1:0] value;

      ha_clock_gate u_gate (
        .clk_in      (clk_core),
        .enable      (beat_push[p] && beat_write_slot[p][s]),
        .test_enable (scan_en),
        .clk_out     (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        value <= beat_input[p];
      end

      assign beat_value[p * SLICE_DAT_DEPTH + s] = value;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        beat_count[p] <= '0;
        beat_write_slot[p] <= SLICE_DAT_DEPTH'(1);
        beat_read_slot[p] <= SLICE_DAT_DEPTH'(1);
      end else begin
        beat_count[p] <= beat_count[p] + DATA_COUNT_W'(beat_push[p]) - DATA_COUNT_W'(beat_pop[p]);
        if (beat_push[p]) begin
          beat_write_slot[p] <= {beat_write_slot[p][SLICE_DAT_DEPTH-2:0], beat_write_slot[p][SLICE_DAT_DEPTH-1]};
        end
        if (beat_pop[p]) begin
          beat_read_slot[p] <= {beat_read_slot[p][SLICE_DAT_DEPTH-2:0], beat_read_slot[p][SLICE_DAT_DEPTH-1]};
        end
      end
    end

    assign beat_select[p*SLICE_DAT_DEPTH+:SLICE_DAT_DEPTH] = beat_pop[p] ? beat_read_slot[p] : '0;
  end

  // fuller ring first, ties alternate
  assign mesh_beat_valid = beat_count[PORT_MESH] != '0;
  assign d2d_beat_valid = beat_count[PORT_D2D] != '0;
  assign take_d2d_beat = d2d_beat_valid && (!mesh_beat_valid || beat_count[PORT_D2D] > beat_count[PORT_MESH]
                         || (beat_count[PORT_D2D] == beat_count[PORT_MESH] && prefer_d2d));
  assign beat_pop[PORT_MESH] = mesh_beat_valid && !take_d2d_beat;
  assign beat_pop[PORT_D2D] = take_d2d_beat;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prefer_d2d <= 1'b0;
    end else if (mesh_beat_valid && d2d_beat_valid && beat_count[PORT_MESH] == beat_count[PORT_D2D]) begin
      prefer_d2d <= !take_d2d_beat;
    end
  end

  // one select over both rings
  always_comb begin
    beat_head = '0;
    for (int i = 0; i < PORTS * SLICE_DAT_DEPTH; i++) begin
      beat_head = beat_head | (beat_select[i] ? beat_value[i] : '0);
    end
  end

  assign beat_valid = mesh_beat_valid || d2d_beat_valid;
  assign beat_tag = slice_tag_in_t'(beat_head[DATA_W+:SLICE_TAG_IN_W]);
  assign beat_data = beat_head[DATA_W-1:0];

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
      mesh_rx_dat_credit <= beat_pop[PORT_MESH];
      d2d_rx_dat_credit <= beat_pop[PORT_D2D];
    end
  end

  assign empty = !mesh_request_valid && !d2d_request_valid && !mesh_response_valid
                 && !d2d_response_valid && !mesh_beat_valid && !d2d_beat_valid;

endmodule
