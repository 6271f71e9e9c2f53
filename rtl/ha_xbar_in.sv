module ha_xbar_in
  import ha_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_n,

  // queue heads of both ports
  input  logic [PORTS-1:0]                       req_head_valid,
  input  logic [PORTS-1:0][SLICE_W-1:0]          req_head_slice,
  input  logic [PORTS-1:0][SLICE_REQ_IN_W-1:0]   req_head_flit,
  output logic [PORTS-1:0]                       req_send,
  input  logic [PORTS-1:0]                       rsp_head_valid,
  input  logic [PORTS-1:0][SLICE_W-1:0]          rsp_head_slice,
  input  logic [PORTS-1:0][SLICE_RSP_IN_W-1:0]   rsp_head_flit,
  output logic [PORTS-1:0]                       rsp_send,
  input  logic [PORTS-1:0]                       dat_head_valid,
  input  logic [PORTS-1:0][SLICE_W-1:0]          dat_head_slice,
  input  logic [PORTS-1:0][DATA_W-1:0]           dat_head_data,
  input  logic [PORTS-1:0][SLICE_TAG_IN_W-1:0]   dat_head_tag,
  output logic [PORTS-1:0]                       dat_send,

  // broadcast to the slices
  output logic [PORTS-1:0][SLICES-1:0]           slice_req_valid,
  output logic [PORTS-1:0][SLICE_REQ_IN_W-1:0]   slice_req_flit,
  input  logic [PORTS-1:0][SLICES-1:0]           slice_req_credit,
  output logic [PORTS-1:0][SLICES-1:0]           slice_rsp_valid,
  output logic [PORTS-1:0][SLICE_RSP_IN_W-1:0]   slice_rsp_flit,
  input  logic [PORTS-1:0][SLICES-1:0]           slice_rsp_credit,
  output logic [PORTS-1:0][SLICES-1:0]           slice_dat_valid,
  output logic [PORTS-1:0][DATA_W-1:0]           slice_dat_data,
  output logic [PORTS-1:0][SLICE_TAG_IN_W-1:0]   slice_dat_tag,
  input  logic [PORTS-1:0][SLICES-1:0]           slice_dat_credit
);

  // every slice sees the same flit bus of a port and channel, and only its own valid
  assign slice_req_flit = req_head_flit;
  assign slice_rsp_flit = rsp_head_flit;
  assign slice_dat_data = dat_head_data;
  assign slice_dat_tag = dat_head_tag;

  // credits of the slice input queues
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    ha_slice_credits #(
      .DEPTH (SLICE_REQ_DEPTH)
    ) u_req_credits (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .head_valid   (req_head_valid[p]),
      .head_slice   (req_head_slice[p]),
      .send         (req_send[p]),
      .slice_valid  (slice_req_valid[p]),
      .slice_credit (slice_req_credit[p])
    );

    ha_slice_credits #(
      .DEPTH (SLICE_RSP_DEPTH)
    ) u_rsp_credits (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .head_valid   (rsp_head_valid[p]),
      .head_slice   (rsp_head_slice[p]),
      .send         (rsp_send[p]),
      .slice_valid  (slice_rsp_valid[p]),
      .slice_credit (slice_rsp_credit[p])
    );

    ha_slice_credits #(
      .DEPTH (SLICE_DAT_DEPTH)
    ) u_dat_credits (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .head_valid   (dat_head_valid[p]),
      .head_slice   (dat_head_slice[p]),
      .send         (dat_send[p]),
      .slice_valid  (slice_dat_valid[p]),
      .slice_credit (slice_dat_credit[p])
    );
  end

endmodule
