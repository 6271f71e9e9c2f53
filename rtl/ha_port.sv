module ha_port
  import ha_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // link
  input  logic                              peer_up,
  output logic                              link_up,
  output logic                              peer_lost,

  // receive pins
  input  logic                              rx_req_valid,
  input  logic [REQ_W-1:0]                  rx_req_flit,
  output logic                              rx_req_credit,
  input  logic                              rx_rsp_valid,
  input  logic [RSP_W-1:0]                  rx_rsp_flit,
  output logic                              rx_rsp_credit,
  input  logic                              rx_dat_valid,
  input  logic [DATA_W-1:0]                 rx_dat_data,
  input  logic [TAG_W-1:0]                  rx_dat_tag,
  output logic                              rx_dat_credit,

  // transmit pins
  output logic                              tx_req_valid,
  output logic [REQ_W-1:0]                  tx_req_flit,
  input  logic                              tx_req_credit,
  output logic                              tx_rsp_valid,
  output logic [RSP_W-1:0]                  tx_rsp_flit,
  input  logic                              tx_rsp_credit,
  output logic                              tx_dat_valid,
  output logic [DATA_W-1:0]                 tx_dat_data,
  output logic [TAG_W-1:0]                  tx_dat_tag,
  input  logic                              tx_dat_credit,

  // interleave hash masks from the register block
  input  logic [2:0][LINE_W-1:0]            hash_mask,

  // receive queue heads to the request crossbar
  output logic                              req_head_valid,
  output logic [SLICE_W-1:0]                req_head_slice,
  output logic [SLICE_REQ_IN_W-1:0]         req_head_flit,
  input  logic                              req_send,
  output logic                              rsp_head_valid,
  output logic [SLICE_W-1:0]                rsp_head_slice,
  output logic [SLICE_RSP_IN_W-1:0]         rsp_head_flit,
  input  logic                              rsp_send,
  output logic                              dat_head_valid,
  output logic [SLICE_W-1:0]                dat_head_slice,
  output logic [DATA_W-1:0]                 dat_head_data,
  output logic [SLICE_TAG_IN_W-1:0]         dat_head_tag,
  input  logic                              dat_send,

  // merged slice flits from the response crossbar
  input  logic                              req_merged_valid,
  input  logic [SLICE_REQ_OUT_W-1:0]        req_merged_flit,
  output logic                              req_credit_available,
  input  logic                              req_consume,
  input  logic                              rsp_merged_valid,
  input  logic [SLICE_RSP_OUT_W-1:0]        rsp_merged_flit,
  output logic                              rsp_credit_available,
  input  logic                              rsp_consume,
  input  logic                              dat_merged_valid,
  input  logic [DATA_W-1:0]                 dat_merged_data,
  input  logic [SLICE_TAG_OUT_W-1:0]        dat_merged_tag,
  output logic                              dat_credit_available,
  input  logic                              dat_consume
);

  localparam int RSP_QUEUE_W = SLICE_W + SLICE_RSP_IN_W;
  localparam int DAT_QUEUE_W = SLICE_W + SLICE_TAG_IN_W + DATA_W;

  // reserved fields and fields the slices do not take
  /* verilator lint_off UNUSEDSIGNAL */
  req_flit_t rx_req;
  rsp_flit_t rx_rsp;
  dat_tag_t  rx_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  logic seen_peer_down;
  logic link_down;
  logic link_open;
  logic accept;

  slice_req_in_t            req_pin_fields;
  slice_req_in_t            req_head;
  logic [RSP_QUEUE_W-1:0]   rsp_pin_fields;
  logic [RSP_QUEUE_W-1:0]   rsp_head;
  logic [DAT_QUEUE_W-1:0]   dat_pin_fields;
  logic [DAT_QUEUE_W-1:0]   dat_head;
  logic [3:0][SLICE_REQ_IN_W-1:0] req_sources;
  logic [3:0]                     req_source_select;
  logic [3:0][SLICE_W-1:0]        req_source_slice;
  logic [2:0][LINE_W-1:0]         mask;

  logic                       tx_req_valid_q;
  logic [SLICE_REQ_OUT_W-1:0] tx_req_q;
  logic                       tx_rsp_valid_q;
  logic [SLICE_RSP_OUT_W-1:0] tx_rsp_q;
  logic                       tx_dat_valid_q;
  logic [DATA_W-1:0]          tx_dat_data_q;
  logic [SLICE_TAG_OUT_W-1:0] tx_dat_tag_q;

  logic       req_credit_in;
  logic       rsp_credit_in;
  logic       dat_credit_in;
  logic [3:0] req_credits;
  logic [3:0] rsp_credits;
  logic [3:0] dat_credits;

  // link-up state
  // the port comes up only after it has seen the peer down since reset, so the peer has dropped every
  // transaction from before the reset
  assign link_open = seen_peer_down && peer_up && !link_up && !link_down;
  assign accept = link_up && peer_up;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      seen_peer_down <= 1'b0;
      link_up <= 1'b0;
      link_down <= 1'b0;
      peer_lost <= 1'b0;
    end else begin
      if (!peer_up) begin
        seen_peer_down <= 1'b1;
      end
      if (link_open) begin
        link_up <= 1'b1;
      end else if (!peer_up) begin
        link_up <= 1'b0;
      end
      if (link_up && !peer_up) begin
        link_down <= 1'b1;
      end
      peer_lost <= link_up && !peer_up;
    end
  end

  // receive fields kept for the slices
  assign rx_req = req_flit_t'(rx_req_flit);
  assign rx_rsp = rsp_flit_t'(rx_rsp_flit);
  assign rx_tag = dat_tag_t'(rx_dat_tag);

  assign req_pin_fields.attr = rx_req.attr;
  assign req_pin_fields.offset = rx_req.offset;
  assign req_pin_fields.line = rx_req.line;
  assign req_pin_fields.txn = rx_req.txn;
  assign req_pin_fields.die = rx_req.die;
  assign req_pin_fields.opcode = rx_req.opcode;

  assign rsp_pin_fields = {rx_rsp.slice, rx_rsp.snoop_dirty, rx_rsp.snoop_valid, rx_rsp.entry, rx_rsp.die, rx_rsp.opcode};
  assign dat_pin_fields = {rx_tag.slice, rx_tag.entry, rx_tag.beat, rx_tag.opcode, rx_dat_data};

  // receive registers and queues
  ha_rx_queue #(
    .WIDTH (SLICE_REQ_IN_W),
    .DEPTH (3)
  ) u_rx_req (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_open  (link_open),
    .link_up    (link_up),
    .accept     (accept),
    .pin_valid  (rx_req_valid),
    .pin_data   (req_pin_fields),
    .pin_credit (rx_req_credit),
    .head_valid    (req_head_valid),
    .head_data     (req_head),
    .send          (req_send),
    .source_data   (req_sources),
    .source_select (req_source_select)
  );

  ha_rx_queue #(
    .WIDTH (RSP_QUEUE_W),
    .DEPTH (3)
  ) u_rx_rsp (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_open  (link_open),
    .link_up    (link_up),
    .accept     (accept),
    .pin_valid  (rx_rsp_valid),
    .pin_data   (rsp_pin_fields),
    .pin_credit (rx_rsp_credit),
    .head_valid    (rsp_head_valid),
    .head_data     (rsp_head),
    .send          (rsp_send),
    .source_data   (),
    .source_select ()
  );

  ha_rx_queue #(
    .WIDTH (DAT_QUEUE_W),
    .DEPTH (3)
  ) u_rx_dat (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_open  (link_open),
    .link_up    (link_up),
    .accept     (accept),
    .pin_valid  (rx_dat_valid),
    .pin_data   (dat_pin_fields),
    .pin_credit (rx_dat_credit),
    .head_valid    (dat_head_valid),
    .head_data     (dat_head),
    .send          (dat_send),
    .source_data   (),
    .source_select ()
  );

  // interleave hash
  // the masks are copied next to the port because the hash sits on the one-cycle hop to the farthest slice. The
  // receive register and every queue entry get a hash of their own and the head's slice is picked after it, so that
  // the head multiplexer is not on that hop as well.
  always_ff @(posedge clk_core) begin
    mask <= hash_mask;
  end

  for (genvar i = 0; i < 4; i++) begin : g_hash
    slice_req_in_t source;

    assign source = req_sources[i];
    assign req_source_slice[i] = {^(source.line & mask[2]), ^(source.line & mask[1]), ^(source.line & mask[0])};
  end

  always_comb begin
    req_head_slice = '0;
    for (int i = 0; i < 4; i++) begin
      req_head_slice = req_head_slice | (req_source_slice[i] & {SLICE_W{req_source_select[i]}});
    end
  end

  assign req_head_flit = req_head;

  // slice routing of responses and data
  assign {rsp_head_slice, rsp_head_flit} = rsp_head;
  assign {dat_head_slice, dat_head_tag, dat_head_data} = dat_head;

  // transmit registers at the pins
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tx_req_valid_q <= 1'b0;
      tx_rsp_valid_q <= 1'b0;
      tx_dat_valid_q <= 1'b0;
    end else begin
      tx_req_valid_q <= req_merged_valid && accept;
      tx_rsp_valid_q <= rsp_merged_valid && accept;
      tx_dat_valid_q <= dat_merged_valid && accept;
    end
  end

  // a flit granted just before the peer went down is dropped, and the bus stays zero with its valid
  always_ff @(posedge clk_core) begin
    if (!rst_n || !accept) begin
      tx_req_q <= '0;
      tx_rsp_q <= '0;
      tx_dat_data_q <= '0;
      tx_dat_tag_q <= '0;
    end else begin
      tx_req_q <= req_merged_flit;
      tx_rsp_q <= rsp_merged_flit;
      tx_dat_data_q <= dat_merged_data;
      tx_dat_tag_q <= dat_merged_tag;
    end
  end

  assign tx_req_valid = tx_req_valid_q;
  assign tx_req_flit = REQ_W'(tx_req_q);
  assign tx_rsp_valid = tx_rsp_valid_q;
  assign tx_rsp_flit = RSP_W'(tx_rsp_q);
  assign tx_dat_valid = tx_dat_valid_q;
  assign tx_dat_data = tx_dat_data_q;
  assign tx_dat_tag = TAG_W'(tx_dat_tag_q);

  // transmit credits, held at zero while the link is down
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_credit_in <= 1'b0;
      rsp_credit_in <= 1'b0;
      dat_credit_in <= 1'b0;
    end else begin
      req_credit_in <= tx_req_credit;
      rsp_credit_in <= tx_rsp_credit;
      dat_credit_in <= tx_dat_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !link_up) begin
      req_credits <= '0;
      rsp_credits <= '0;
      dat_credits <= '0;
    end else begin
      req_credits <= req_credits + 4'(req_credit_in) - 4'(req_consume);
      rsp_credits <= rsp_credits + 4'(rsp_credit_in) - 4'(rsp_consume);
      dat_credits <= dat_credits + 4'(dat_credit_in) - 4'(dat_consume);
    end
  end

  assign req_credit_available = link_up && req_credits != '0;
  assign rsp_credit_available = link_up && rsp_credits != '0;
  assign dat_credit_available = link_up && dat_credits != '0;

endmodule
