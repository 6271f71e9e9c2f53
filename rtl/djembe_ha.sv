module djembe_ha (
  // clocks and resets
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // die-to-die port
  output logic         d2d_link_up,
  input  logic         d2d_peer_up,
  input  logic         d2d_rx_req_valid,
  input  logic [127:0] d2d_rx_req_flit,
  output logic         d2d_rx_req_credit,
  input  logic         d2d_rx_rsp_valid,
  input  logic [63:0]  d2d_rx_rsp_flit,
  output logic         d2d_rx_rsp_credit,
  input  logic         d2d_rx_dat_valid,
  input  logic [255:0] d2d_rx_dat_data,
  input  logic [31:0]  d2d_rx_dat_tag,
  output logic         d2d_rx_dat_credit,
  output logic         d2d_tx_req_valid,
  output logic [127:0] d2d_tx_req_flit,
  input  logic         d2d_tx_req_credit,
  output logic         d2d_tx_rsp_valid,
  output logic [63:0]  d2d_tx_rsp_flit,
  input  logic         d2d_tx_rsp_credit,
  output logic         d2d_tx_dat_valid,
  output logic [255:0] d2d_tx_dat_data,
  output logic [31:0]  d2d_tx_dat_tag,
  input  logic         d2d_tx_dat_credit,

  // mesh port
  output logic         mesh_link_up,
  input  logic         mesh_peer_up,
  input  logic         mesh_rx_req_valid,
  input  logic [127:0] mesh_rx_req_flit,
  output logic         mesh_rx_req_credit,
  input  logic         mesh_rx_rsp_valid,
  input  logic [63:0]  mesh_rx_rsp_flit,
  output logic         mesh_rx_rsp_credit,
  input  logic         mesh_rx_dat_valid,
  input  logic [255:0] mesh_rx_dat_data,
  input  logic [31:0]  mesh_rx_dat_tag,
  output logic         mesh_rx_dat_credit,
  output logic         mesh_tx_req_valid,
  output logic [127:0] mesh_tx_req_flit,
  input  logic         mesh_tx_req_credit,
  output logic         mesh_tx_rsp_valid,
  output logic [63:0]  mesh_tx_rsp_flit,
  input  logic         mesh_tx_rsp_credit,
  output logic         mesh_tx_dat_valid,
  output logic [255:0] mesh_tx_dat_data,
  output logic [31:0]  mesh_tx_dat_tag,
  input  logic         mesh_tx_dat_credit,

  // apb
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

endmodule
