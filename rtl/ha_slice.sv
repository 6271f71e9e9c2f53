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

  // captured slice number
  logic [SLICE_W-1:0]          slice_number;

  // configuration
  logic [PAIRS-1:0][5:0]       reserve_min;
  logic [PAIRS-1:0][7:0]       starve_threshold;
  logic [15:0]                 hold_timeout;
  logic                        enable;
  logic [DIE_W-1:0]            local_die;
  logic                        reserve_write;
  logic [PAIR_W-1:0]           reserve_pair;
  logic [5:0]                  reserve_value;

  // receive queue heads
  logic                        mesh_request_valid;
  slice_req_in_t               mesh_request;
  logic                        mesh_request_allocate;
  logic [1:0]                  mesh_request_class;
  logic                        mesh_request_pop;
  logic                        d2d_request_valid;
  slice_req_in_t               d2d_request;
  logic                        d2d_request_allocate;
  logic [1:0]                  d2d_request_class;
  logic                        d2d_request_pop;
  logic                        mesh_response_valid;
  slice_rsp_in_t               mesh_response;
  logic                        d2d_response_valid;
  slice_rsp_in_t               d2d_response;
  logic                        beat_valid;
  slice_tag_in_t               beat_tag;
  logic [DATA_W-1:0]           beat_data;
  logic                        input_empty;

  // allocation-grant stage
  logic                        mesh_answer_room;
  logic                        d2d_answer_room;
  logic                        decide;
  logic                        decide_d2d;
  logic                        grant;
  logic                        retry_counted;
  logic [ENTRIES-1:0]          grant_entry;
  logic                        hold_started;
  logic                        hold_active;
  logic [ENTRIES-1:0]          free_entry;
  logic                        all_free;
  slice_req_in_t               picked_request;
  logic [1:0]                  picked_class;

  // stage after the grant
  logic                        stage_valid;
  logic                        stage_grant;
  logic                        stage_counted;
  logic                        stage_d2d;
  logic [ENTRIES-1:0]          stage_entry;
  slice_req_in_t               stage_request;
  logic [1:0]                  stage_class;
  logic                        stage_clock;
  logic [ENTRY_W-1:0]          stage_index;
  logic [DIES-1:0]             stage_snoop_mask;

  // tracker and entry engine
  logic [ENTRIES-1:0]          owner;
  logic [ENTRIES-1:0]          handoff_entry;
  logic                        inherit_current;
  logic                        inherit_last;
  logic                        conflict;
  logic                        buffer_write;
  logic [ENTRY_W:0]            buffer_write_address;
  logic [5:0]                  queue_room;
  logic [5:0]                  issue_decide;
  logic                        payload_read;
  logic [ENTRY_W-1:0]          payload_read_address;
  logic                        buffer_read;
  logic [ENTRY_W:0]            buffer_read_address;
  logic [5:0]                  issue_queue;
  logic [ENTRY_W-1:0]          issue_index;
  logic                        issue_snoop;
  logic                        issue_comp_data;
  logic                        issue_beat;
  logic                        issue_supplied;
  logic                        retire_valid;
  logic [ENTRIES-1:0]          retire_entry;
  logic [PAIR_W-1:0]           retire_pair;
  logic [1:0]                  issue_class;
  logic                        issue_variant;
  logic [DIE_W-1:0]            issue_die;
  logic [LINE_W-1:PAYLOAD_LINE_W] issue_line_high;
  logic [PAYLOAD_LINE_W-1:0]   issue_line_low;
  logic [DATA_W-1:0]           issue_data;
  logic [TXN_W-1:0]            issue_txn;
  logic [ATTR_W-1:0]           issue_attr;
  logic [OFFSET_W-1:0]         issue_offset;
  logic                        output_empty;
  logic [PORTS-1:0]            grant_left;
  logic [PORTS-1:0][ENTRY_W-1:0] grant_left_entry;

  always_ff @(posedge clk_core) begin
    slice_number <= slice_id;
  end

  ha_slice_cfg u_cfg (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_address      (cfg_address),
    .cfg_data         (cfg_data),
    .reserve_min      (reserve_min),
    .starve_threshold (starve_threshold),
    .hold_timeout     (hold_timeout),
    .enable           (enable),
    .local_die        (local_die),
    .reserve_write    (reserve_write),
    .reserve_pair     (reserve_pair),
    .reserve_value    (reserve_value)
  );

  ha_slice_in u_in (
    .clk_core              (clk_core),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .mesh_rx_req_valid     (mesh_rx_req_valid),
    .mesh_rx_req_flit      (mesh_rx_req_flit),
    .mesh_rx_req_credit    (mesh_rx_req_credit),
    .mesh_rx_rsp_valid     (mesh_rx_rsp_valid),
    .mesh_rx_rsp_flit      (mesh_rx_rsp_flit),
    .mesh_rx_rsp_credit    (mesh_rx_rsp_credit),
    .mesh_rx_dat_valid     (mesh_rx_dat_valid),
    .mesh_rx_dat_data      (mesh_rx_dat_data),
    .mesh_rx_dat_tag       (mesh_rx_dat_tag),
    .mesh_rx_dat_credit    (mesh_rx_dat_credit),
    .d2d_rx_req_valid      (d2d_rx_req_valid),
    .d2d_rx_req_flit       (d2d_rx_req_flit),
    .d2d_rx_req_credit     (d2d_rx_req_credit),
    .d2d_rx_rsp_valid      (d2d_rx_rsp_valid),
    .d2d_rx_rsp_flit       (d2d_rx_rsp_flit),
    .d2d_rx_rsp_credit     (d2d_rx_rsp_credit),
    .d2d_rx_dat_valid      (d2d_rx_dat_valid),
    .d2d_rx_dat_data       (d2d_rx_dat_data),
    .d2d_rx_dat_tag        (d2d_rx_dat_tag),
    .d2d_rx_dat_credit     (d2d_rx_dat_credit),
    .mesh_request_valid    (mesh_request_valid),
    .mesh_request          (mesh_request),
    .mesh_request_allocate (mesh_request_allocate),
    .mesh_request_class    (mesh_request_class),
    .mesh_request_pop      (mesh_request_pop),
    .d2d_request_valid     (d2d_request_valid),
    .d2d_request           (d2d_request),
    .d2d_request_allocate  (d2d_request_allocate),
    .d2d_request_class     (d2d_request_class),
    .d2d_request_pop       (d2d_request_pop),
    .mesh_response_valid   (mesh_response_valid),
    .mesh_response         (mesh_response),
    .d2d_response_valid    (d2d_response_valid),
    .d2d_response          (d2d_response),
    .beat_valid            (beat_valid),
    .beat_tag              (beat_tag),
    .beat_data             (beat_data),
    .empty                 (input_empty)
  );

  ha_allocator #(
    .ENTRIES (ENTRIES)
  ) u_allocator (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .mesh_valid       (mesh_request_valid),
    .mesh_allocate    (mesh_request_allocate),
    .mesh_pair        ({mesh_request_class, mesh_request.die}),
    .mesh_room        (mesh_answer_room),
    .mesh_pop         (mesh_request_pop),
    .d2d_valid        (d2d_request_valid),
    .d2d_allocate     (d2d_request_allocate),
    .d2d_pair         ({d2d_request_class, d2d_request.die}),
    .d2d_room         (d2d_answer_room),
    .d2d_pop          (d2d_request_pop),
    .reserve_min      (reserve_min),
    .starve_threshold (starve_threshold),
    .hold_timeout     (hold_timeout),
    .enable           (enable),
    .reserve_write    (reserve_write),
    .reserve_pair     (reserve_pair),
    .reserve_value    (reserve_value),
    .retire_valid     (retire_valid),
    .retire_entry     (retire_entry),
    .retire_pair      (retire_pair),
    .decide           (decide),
    .decide_d2d       (decide_d2d),
    .grant            (grant),
    .retry_counted    (retry_counted),
    .grant_entry      (grant_entry),
    .hold_started     (hold_started),
    .hold_active      (hold_active),
    .free_entry       (free_entry),
    .all_free         (all_free)
  );

  assign picked_request = decide_d2d ? d2d_request : mesh_request;
  assign picked_class = decide_d2d ? d2d_request_class : mesh_request_class;

  // grant stage registers; the request fields load whenever a head is present
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_grant <= 1'b0;
      stage_counted <= 1'b0;
      stage_entry <= '0;
    end else begin
      stage_valid <= decide;
      stage_grant <= grant;
      stage_counted <= retry_counted;
      stage_entry <= grant_entry;
    end
  end

  ha_clock_gate u_stage_gate (
    .clk_in      (clk_core),
    .enable      (mesh_request_valid || d2d_request_valid),
    .test_enable (scan_en),
    .clk_out     (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_request <= picked_request;
    stage_class <= picked_class;
    stage_d2d <= decide_d2d;
  end

  always_comb begin
    stage_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      stage_index = stage_index | (stage_entry[e] ? ENTRY_W'(e) : '0);
    end
  end

  // dies to snoop: every die but the requester, for snooping line requests
  assign stage_snoop_mask = (stage_class == CLASS_READ || stage_class == CLASS_WRITE) && stage_request.attr[ATTR_SNOOP]
                            ? ~(DIES'(1) << stage_request.die) : '0;

  ha_tracker #(
    .ENTRIES (ENTRIES)
  ) u_tracker (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .compare_line    (picked_request.line),
    .free_entry      (free_entry),
    .write_valid     (stage_grant),
    .write_entry     (stage_entry),
    .write_index     (stage_index),
    .write_line      (stage_request.line),
    .retire_entry    (retire_entry),
    .read_index      (issue_index),
    .read_line       (issue_line_high),
    .owner           (owner),
    .handoff_entry   (handoff_entry),
    .inherit_current (inherit_current),
    .inherit_last    (inherit_last),
    .conflict        (conflict)
  );

  ha_payload u_payload (
    .clk_core      (clk_core),
    .write_enable  (stage_grant),
    .write_address (stage_index),
    .write_txn     (stage_request.txn),
    .write_attr    (stage_request.attr),
    .write_offset  (stage_request.offset),
    .write_line    (stage_request.line[PAYLOAD_LINE_W-1:0]),
    .read_enable   (payload_read),
    .read_address  (payload_read_address),
    .read_txn      (issue_txn),
    .read_attr     (issue_attr),
    .read_offset   (issue_offset),
    .read_line     (issue_line_low)
  );

  ha_entry_engine #(
    .ENTRIES (ENTRIES)
  ) u_engine (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .local_die            (local_die),
    .write_entry          (stage_entry),
    .write_class          (stage_class),
    .write_variant        (stage_request.opcode == REQ_IO_WRITE || stage_request.opcode == REQ_READ_UNIQUE),
    .write_die            (stage_request.die),
    .write_port           (stage_d2d),
    .write_snoop_mask     (stage_snoop_mask),
    .inherit_current      (inherit_current),
    .inherit_last         (inherit_last),
    .owner                (owner),
    .handoff_entry        (handoff_entry),
    .grant_left           (grant_left),
    .grant_left_entry     (grant_left_entry),
    .mesh_response_valid  (mesh_response_valid),
    .mesh_response        (mesh_response),
    .d2d_response_valid   (d2d_response_valid),
    .d2d_response         (d2d_response),
    .beat_valid           (beat_valid),
    .beat_tag             (beat_tag),
    .buffer_write         (buffer_write),
    .buffer_write_address (buffer_write_address),
    .queue_room           (queue_room),
    .issue_decide         (issue_decide),
    .payload_read         (payload_read),
    .payload_read_address (payload_read_address),
    .buffer_read          (buffer_read),
    .buffer_read_address  (buffer_read_address),
    .issue_queue          (issue_queue),
    .issue_index          (issue_index),
    .issue_snoop          (issue_snoop),
    .issue_comp_data      (issue_comp_data),
    .issue_beat           (issue_beat),
    .issue_supplied       (issue_supplied),
    .issue_class          (issue_class),
    .issue_variant        (issue_variant),
    .issue_die            (issue_die),
    .retire_valid         (retire_valid),
    .retire_entry         (retire_entry),
    .retire_pair          (retire_pair)
  );

  ha_data_buf u_data_buf (
    .clk_core      (clk_core),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (beat_data),
    .read_enable   (buffer_read),
    .read_address  (buffer_read_address),
    .read_data     (issue_data)
  );

  ha_rsp_sched u_sched (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .slice_id             (slice_number),
    .local_die            (local_die),
    .decide               (decide),
    .decide_d2d           (decide_d2d),
    .answer_valid         (stage_valid),
    .answer_d2d           (stage_d2d),
    .answer_grant         (stage_grant),
    .answer_index         (stage_index),
    .answer_txn           (stage_request.txn),
    .answer_die           (stage_request.die),
    .mesh_answer_room     (mesh_answer_room),
    .d2d_answer_room      (d2d_answer_room),
    .issue_decide         (issue_decide),
    .issue_queue          (issue_queue),
    .issue_index          (issue_index),
    .issue_snoop          (issue_snoop),
    .issue_comp_data      (issue_comp_data),
    .issue_beat           (issue_beat),
    .issue_supplied       (issue_supplied),
    .issue_class          (issue_class),
    .issue_variant        (issue_variant),
    .issue_die            (issue_die),
    .issue_txn            (issue_txn),
    .issue_attr           (issue_attr),
    .issue_offset         (issue_offset),
    .issue_line           ({issue_line_high, issue_line_low}),
    .issue_data           (issue_data),
    .queue_room           (queue_room),
    .empty                (output_empty),
    .grant_left           (grant_left),
    .grant_left_entry     (grant_left_entry),
    .mesh_tx_req_count    (mesh_tx_req_count),
    .mesh_tx_req_grant    (mesh_tx_req_grant),
    .mesh_tx_req_flit     (mesh_tx_req_flit),
    .mesh_tx_rsp_count    (mesh_tx_rsp_count),
    .mesh_tx_rsp_grant    (mesh_tx_rsp_grant),
    .mesh_tx_rsp_flit     (mesh_tx_rsp_flit),
    .mesh_tx_dat_count    (mesh_tx_dat_count),
    .mesh_tx_dat_grant    (mesh_tx_dat_grant),
    .mesh_tx_dat_data     (mesh_tx_dat_data),
    .mesh_tx_dat_tag      (mesh_tx_dat_tag),
    .d2d_tx_req_count     (d2d_tx_req_count),
    .d2d_tx_req_grant     (d2d_tx_req_grant),
    .d2d_tx_req_flit      (d2d_tx_req_flit),
    .d2d_tx_rsp_count     (d2d_tx_rsp_count),
    .d2d_tx_rsp_grant     (d2d_tx_rsp_grant),
    .d2d_tx_rsp_flit      (d2d_tx_rsp_flit),
    .d2d_tx_dat_count     (d2d_tx_dat_count),
    .d2d_tx_dat_grant     (d2d_tx_dat_grant),
    .d2d_tx_dat_data      (d2d_tx_dat_data),
    .d2d_tx_dat_tag       (d2d_tx_dat_tag)
  );

  // status and events
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      idle <= 1'b0;
      event_alloc <= 1'b0;
      event_retry <= 1'b0;
      event_conflict <= 1'b0;
      event_hold <= 1'b0;
    end else begin
      idle <= all_free && !hold_active && input_empty && output_empty && !stage_valid;
      event_alloc <= stage_grant;
      event_retry <= stage_counted;
      event_conflict <= conflict;
      event_hold <= hold_started;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
