module ha_xbar_out
  import ha_pkg::*;
(
  input  logic                                          clk_core,
  input  logic                                          rst_n,

  // slice transmit queues
  input  logic [PORTS-1:0][SLICES-1:0][1:0]             slice_req_count,
  output logic [PORTS-1:0][SLICES-1:0]                  slice_req_grant,
  input  logic [PORTS-1:0][SLICES-1:0][SLICE_REQ_OUT_W-1:0] slice_req_flit,
  input  logic [PORTS-1:0][SLICES-1:0][1:0]             slice_rsp_count,
  output logic [PORTS-1:0][SLICES-1:0]                  slice_rsp_grant,
  input  logic [PORTS-1:0][SLICES-1:0][SLICE_RSP_OUT_W-1:0] slice_rsp_flit,
  input  logic [PORTS-1:0][SLICES-1:0][1:0]             slice_dat_count,
  output logic [PORTS-1:0][SLICES-1:0]                  slice_dat_grant,
  input  logic [PORTS-1:0][SLICES-1:0][DATA_W-1:0]      slice_dat_data,
  input  logic [PORTS-1:0][SLICES-1:0][SLICE_TAG_OUT_W-1:0] slice_dat_tag,

  // port transmit registers and credits
  input  logic [PORTS-1:0]                              req_credit_available,
  output logic [PORTS-1:0]                              req_consume,
  output logic [PORTS-1:0]                              req_merged_valid,
  output logic [PORTS-1:0][SLICE_REQ_OUT_W-1:0]         req_merged_flit,
  input  logic [PORTS-1:0]                              rsp_credit_available,
  output logic [PORTS-1:0]                              rsp_consume,
  output logic [PORTS-1:0]                              rsp_merged_valid,
  output logic [PORTS-1:0][SLICE_RSP_OUT_W-1:0]         rsp_merged_flit,
  input  logic [PORTS-1:0]                              dat_credit_available,
  output logic [PORTS-1:0]                              dat_consume,
  output logic [PORTS-1:0]                              dat_merged_valid,
  output logic [PORTS-1:0][DATA_W-1:0]                  dat_merged_data,
  output logic [PORTS-1:0][SLICE_TAG_OUT_W-1:0]         dat_merged_tag
);

  localparam int DAT_BEAT_W = SLICE_TAG_OUT_W + DATA_W;

  // flit bits that a slice may set: the entry bits below ENTRIES and the opcode bits of the outbound
  // opcodes. The others are tied here, because the top cannot see that the slices drive them constant.
  localparam logic [ENTRY_W-1:0] ENTRY_BITS = ENTRY_W'((1 << $clog2(ENTRIES)) - 1);
  localparam slice_req_out_t REQ_BITS = '{entry: ENTRY_BITS, default: '1};
  localparam slice_rsp_out_t RSP_BITS = '{opcode: RSP_RETRY | RSP_GRANT | RSP_COMP, entry: ENTRY_BITS, default: '1};
  localparam slice_tag_out_t TAG_BITS = '{opcode: DAT_COMP_DATA | DAT_MEM_WR_DATA, entry: ENTRY_BITS, default: '1};

  logic [PORTS-1:0][SLICES-1:0][DAT_BEAT_W-1:0] slice_dat_beat;
  logic [PORTS-1:0][DAT_BEAT_W-1:0]             dat_merged_beat;
  logic [PORTS-1:0][SLICE_REQ_OUT_W-1:0]        req_merged_any;
  logic [PORTS-1:0][SLICE_RSP_OUT_W-1:0]        rsp_merged_any;
  logic [PORTS-1:0][SLICE_TAG_OUT_W-1:0]        dat_merged_any;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign slice_dat_beat[p][s] = {slice_dat_tag[p][s], slice_dat_data[p][s]};
    end

    ha_tx_merge #(
      .WIDTH (SLICE_REQ_OUT_W)
    ) u_req_merge (
      .clk_core         (clk_core),
      .rst_n            (rst_n),
      .slice_count      (slice_req_count[p]),
      .slice_grant      (slice_req_grant[p]),
      .slice_flit       (slice_req_flit[p]),
      .credit_available (req_credit_available[p]),
      .consume          (req_consume[p]),
      .merged_valid     (req_merged_valid[p]),
      .merged_flit      (req_merged_any[p])
    );

    assign req_merged_flit[p] = req_merged_any[p] & REQ_BITS;

    ha_tx_merge #(
      .WIDTH (SLICE_RSP_OUT_W)
    ) u_rsp_merge (
      .clk_core         (clk_core),
      .rst_n            (rst_n),
      .slice_count      (slice_rsp_count[p]),
      .slice_grant      (slice_rsp_grant[p]),
      .slice_flit       (slice_rsp_flit[p]),
      .credit_available (rsp_credit_available[p]),
      .consume          (rsp_consume[p]),
      .merged_valid     (rsp_merged_valid[p]),
      .merged_flit      (rsp_merged_any[p])
    );

    assign rsp_merged_flit[p] = rsp_merged_any[p] & RSP_BITS;

    ha_tx_merge #(
      .WIDTH (DAT_BEAT_W)
    ) u_dat_merge (
      .clk_core         (clk_core),
      .rst_n            (rst_n),
      .slice_count      (slice_dat_count[p]),
      .slice_grant      (slice_dat_grant[p]),
      .slice_flit       (slice_dat_beat[p]),
      .credit_available (dat_credit_available[p]),
      .consume          (dat_consume[p]),
      .merged_valid     (dat_merged_valid[p]),
      .merged_flit      (dat_merged_beat[p])
    );

    assign {dat_merged_any[p], dat_merged_data[p]} = dat_merged_beat[p];
    assign dat_merged_tag[p] = dat_merged_any[p] & TAG_BITS;
  end

endmodule
