module ha_slice
  import ha_pkg::*;
#(
  parameter int ENTRIES = ha_pkg::ENTRIES
) (
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic [SLICE_W-1:0]         slice_id,

  // configuration bus and status
  input  logic                       cfg_valid,
  input  logic [5:0]                 cfg_address,
  input  logic [15:0]                cfg_data,
  output logic                       idle,
  output logic                       event_alloc,
  output logic                       event_retry,
  output logic                       event_conflict,
  output logic                       event_hold,

  // mesh receive queues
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

  // die-to-die receive queues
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
  output logic [SLICE_TAG_OUT_W-1:0] d2d_tx_dat_tag,

  // scan
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out
);

endmodule
