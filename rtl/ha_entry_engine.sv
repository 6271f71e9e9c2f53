module ha_entry_engine
  import ha_pkg::*;
#(
  parameter int ENTRIES = ha_pkg::ENTRIES
) (
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic [DIE_W-1:0]        local_die,

  // entry granted in the previous cycle
  input  logic [ENTRIES-1:0]      write_entry,
  input  logic [1:0]              write_class,
  input  logic                    write_variant,
  input  logic [DIE_W-1:0]        write_die,
  input  logic                    write_port,
  input  logic [DIES-1:0]         write_snoop_mask,
  input  logic                    inherit_current,
  input  logic                    inherit_last,

  // ownership
  input  logic [ENTRIES-1:0]      owner,
  input  logic [ENTRIES-1:0]      handoff_entry,

  // grants that left the response queues
  input  logic [PORTS-1:0]        grant_left,
  input  logic [PORTS-1:0][ENTRY_W-1:0] grant_left_entry,

  // inbound responses and data
  input  logic                    mesh_response_valid,
  input  slice_rsp_in_t           mesh_response,
  input  logic                    d2d_response_valid,
  input  slice_rsp_in_t           d2d_response,
  input  logic                    beat_valid,
  input  slice_tag_in_t           beat_tag,
  output logic                    buffer_write,
  output logic [ENTRY_W:0]        buffer_write_address,

  // outbound messages
  input  logic [5:0]              queue_room,
  output logic [5:0]              issue_decide,
  output logic                    payload_read,
  output logic [ENTRY_W-1:0]      payload_read_address,
  output logic                    buffer_read,
  output logic [ENTRY_W:0]        buffer_read_address,
  output logic [5:0]              issue_queue,
  output logic [ENTRY_W-1:0]      issue_index,
  output logic                    issue_snoop,
  output logic                    issue_comp_data,
  output logic                    issue_beat,
  output logic                    issue_supplied,
  output logic [1:0]              issue_class,
  output logic                    issue_variant,
  output logic [DIE_W-1:0]        issue_die,

  // retirement
  output logic                    retire_valid,
  output logic [ENTRIES-1:0]      retire_entry,
  output logic [PAIR_W-1:0]       retire_pair
);

  // entry phases, taken in order; a phase that does not apply to the class is passed in one cycle
  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_WAIT = 4'd1;
  localparam logic [3:0] PHASE_SNOOP_MESH = 4'd2;
  localparam logic [3:0] PHASE_SNOOP_D2D = 4'd3;
  localparam logic [3:0] PHASE_COLLECT = 4'd4;
  localparam logic [3:0] PHASE_MEMORY_REQUEST = 4'd5;
  localparam logic [3:0] PHASE_MEMORY_DATA_0 = 4'd6;
  localparam logic [3:0] PHASE_MEMORY_DATA_1 = 4'd7;
  localparam logic [3:0] PHASE_READ_DATA = 4'd8;
  localparam logic [3:0] PHASE_COMP_DATA_0 = 4'd9;
  localparam logic [3:0] PHASE_COMP_DATA_1 = 4'd10;
  localparam logic [3:0] PHASE_FINISH = 4'd11;
  localparam logic [3:0] PHASE_COMP = 4'd12;
  localparam logic [3:0] PHASE_DONE = 4'd13;

  // transmit queues, index = channel * PORTS + port
  localparam logic [5:0] QUEUE_MESH_REQUEST = 6'd1 << PORT_MESH;
  localparam logic [5:0] QUEUE_D2D_REQUEST = 6'd1 << PORT_D2D;
  localparam logic [5:0] QUEUE_MESH_RESPONSE = 6'd1 << (PORTS + PORT_MESH);
  localparam logic [5:0] QUEUE_D2D_RESPONSE = 6'd1 << (PORTS + PORT_D2D);
  localparam logic [5:0] QUEUE_MESH_DATA = 6'd1 << (2 * PORTS + PORT_MESH);
  localparam logic [5:0] QUEUE_D2D_DATA = 6'd1 << (2 * PORTS + PORT_D2D);

  logic [ENTRIES-1:0]             eligible;
  logic [ENTRIES-1:0]             issue_grant;
  logic                           issue_any;
  logic [ENTRIES-1:0]             done;
  logic [ENTRIES-1:0]             retire_grant;
  logic                           retire_any;
  logic [ENTRIES-1:0]             read_class;
  logic [ENTRIES-1:0][5:0]        want_queue;
  logic [ENTRIES-1:0]             entry_dirty;
  logic [ENTRIES-1:0][3:0]        entry_phase;
  logic [ENTRIES-1:0][PAIR_W-1:0] entry_pair;
  logic [ENTRIES-1:0]             entry_variant;
  logic [ENTRIES-1:0]             entry_beat;
  logic [ENTRIES-1:0]             entry_data;
  logic [ENTRIES-1:0][DIES-1:0]   entry_dies;

  logic [ENTRIES-1:0]             mesh_entry;
  logic [ENTRIES-1:0]             d2d_entry;
  logic [ENTRIES-1:0]             beat_entry;
  logic                           mesh_snoop;
  logic                           d2d_snoop;
  logic [ENTRIES-1:0]             ack_hit;
  logic [ENTRIES-1:0]             complete_hit;
  logic                           data_beat;
  logic                           snoop_beat;

  logic [3:0]                     picked_phase;
  logic                           picked_dirty;
  logic [ENTRY_W-1:0]             picked_index;
  logic [PAIR_W-1:0]              picked_pair;
  logic                           picked_data;
  logic                           picked_beat;
  logic [PAIR_W-1:0]              retiring_pair;
  logic [DIES-1:0]                retiring_dies;
  logic [DIES-1:0]                retire_dies;
  logic [DIES-1:0]                retire_last_dies;
  logic [DIES-1:0]                new_dies;

  // inbound decode
  assign mesh_entry = ENTRIES'(1) << mesh_response.entry;
  assign d2d_entry = ENTRIES'(1) << d2d_response.entry;
  assign beat_entry = ENTRIES'(1) << beat_tag.entry;
  assign mesh_snoop = mesh_response_valid && mesh_response.opcode == RSP_SNP_RESP;
  assign d2d_snoop = d2d_response_valid && d2d_response.opcode == RSP_SNP_RESP;
  assign ack_hit = (mesh_response_valid && mesh_response.opcode == RSP_COMP_ACK ? mesh_entry : '0)
                   | (d2d_response_valid && d2d_response.opcode == RSP_COMP_ACK ? d2d_entry : '0);
  assign complete_hit = (mesh_response_valid && mesh_response.opcode == RSP_MEM_COMP ? mesh_entry : '0)
                        | (d2d_response_valid && d2d_response.opcode == RSP_MEM_COMP ? d2d_entry : '0);
  assign data_beat = beat_valid && (beat_tag.opcode == DAT_WR_DATA || beat_tag.opcode == DAT_MEM_DATA);
  assign snoop_beat = beat_valid && beat_tag.opcode == DAT_SNP_RESP_DATA;

  // answered dies pass to a successor that becomes owner at once
  assign new_dies = inherit_current ? retire_dies : inherit_last ? retire_last_dies : '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [3:0]        phase;
    logic [1:0]        entry_class;
    // the class's second opcode, IoWrite for I/O and ReadUnique for read
    logic              variant;
    logic [DIE_W-1:0]  die;
    logic              port;
    logic              need_mesh;
    logic              need_d2d;
    logic [1:0]        data_beats;
    logic              dirty;
    logic              dirty_both;
    logic [2:0]        snoop_beats;
    logic [DIES-1:0]   dies;
    logic              memory_complete;
    logic              comp_ack;
    logic              announced;

    logic              is_read;
    logic              is_write;
    logic              is_write_back;
    logic              is_io_read;
    logic              is_io_write;
    logic              is_unique;
    logic              mesh_dirty;
    logic              d2d_dirty;
    logic              reads_back;
    logic              stale;
    logic              memory_write;
    logic              memory_read;
    logic              message;
    logic [5:0]        target;
    logic              ready;
    logic              advance;

    assign is_read = entry_class == CLASS_READ;
    assign is_write = entry_class == CLASS_WRITE;
    assign is_write_back = entry_class == CLASS_WRITEBACK;
    assign is_io_read = entry_class == CLASS_IO && !variant;
    assign is_io_write = entry_class == CLASS_IO && variant;
    assign is_unique = is_read && variant;
    assign mesh_dirty = mesh_snoop && mesh_entry[e] && |mesh_response.snoop_dirty;
    assign d2d_dirty = d2d_snoop && d2d_entry[e] && |d2d_response.snoop_dirty;
    assign reads_back = is_read || is_io_read;
    assign stale = is_write_back && dies[die];
    assign memory_read = is_io_read || is_read && !dirty;
    assign memory_write = !memory_read && !stale;

    // what the phase sends or waits for
    always_comb begin
      message = 1'b0;
      target = '0;
      ready = 1'b1;
      case (phase)
        PHASE_IDLE: begin
          ready = 1'b0;
        end
        PHASE_WAIT: begin
          ready = owner[e] && (!is_write_back || &data_beats) && (!is_io_write || data_beats[0]);
        end
        PHASE_SNOOP_MESH: begin
          message = need_mesh;
          target = QUEUE_MESH_REQUEST;
        end
        PHASE_SNOOP_D2D: begin
          message = need_d2d;
          target = QUEUE_D2D_REQUEST;
        end
        PHASE_COLLECT: begin
          ready = !need_mesh && !need_d2d && snoop_beats == {dirty_both, dirty && !dirty_both, 1'b0}
                  && (!is_write || &data_beats);
        end
        PHASE_MEMORY_REQUEST: begin
          message = !stale;
          target = QUEUE_MESH_REQUEST;
        end
        PHASE_MEMORY_DATA_0: begin
          message = memory_write;
          target = QUEUE_MESH_DATA;
        end
        PHASE_MEMORY_DATA_1: begin
          message = memory_write && !is_io_write;
          target = QUEUE_MESH_DATA;
        end
        PHASE_READ_DATA: begin
          ready = !memory_read || data_beats[0] && (data_beats[1] || !is_read);
        end
        PHASE_COMP_DATA_0: begin
          message = reads_back && announced;
          target = port ? QUEUE_D2D_DATA : QUEUE_MESH_DATA;
          ready = !reads_back;
        end
        PHASE_COMP_DATA_1: begin
          message = is_read;
          target = port ? QUEUE_D2D_DATA : QUEUE_MESH_DATA;
        end
        PHASE_FINISH: begin
          ready = reads_back ? comp_ack && (memory_read || memory_complete) : stale || memory_complete;
        end
        PHASE_COMP: begin
          message = !reads_back;
          target = port ? QUEUE_D2D_RESPONSE : QUEUE_MESH_RESPONSE;
        end
        default: begin
          ready = 1'b0;
        end
      endcase
    end

    assign eligible[e] = message && |(target & queue_room);
    assign want_queue[e] = message ? target : '0;
    assign advance = message ? issue_grant[e] : ready;
    assign done[e] = phase == PHASE_DONE;
    assign read_class[e] = is_read;
    assign entry_dirty[e] = dirty;
    assign entry_phase[e] = phase;
    assign entry_pair[e] = {entry_class, die};
    assign entry_variant[e] = variant;
    assign entry_beat[e] = phase == PHASE_MEMORY_DATA_1 || phase == PHASE_COMP_DATA_1;
    assign entry_data[e] = entry_beat[e] || phase == PHASE_MEMORY_DATA_0 || phase == PHASE_COMP_DATA_0;
    // a ReadUnique's own die holds newer data than any answer it gave, so it is not passed down
    assign entry_dies[e] = is_unique ? dies & ~(DIES'(1) << die) : dies;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        phase <= PHASE_IDLE;
      end else if (write_entry[e]) begin
        phase <= PHASE_WAIT;
      end else if (retire_grant[e]) begin
        phase <= PHASE_IDLE;
      end else begin
        phase <= phase + 4'(advance);
      end
    end

    // flow state, cleared at allocation
    always_ff @(posedge clk_core) begin
      if (write_entry[e]) begin
        entry_class <= write_class;
        variant <= write_variant;
        die <= write_die;
        port <= write_port;
        need_mesh <= write_snoop_mask[local_die];
        need_d2d <= |(write_snoop_mask & ~(DIES'(1) << local_die));
        data_beats <= '0;
        dirty <= 1'b0;
        dirty_both <= 1'b0;
        snoop_beats <= '0;
        dies <= new_dies;
        memory_complete <= 1'b0;
        comp_ack <= 1'b0;
        announced <= 1'b0;
      end else begin
        // an answer clears its port's snoop need, it never comes before the snoop is sent
        if (mesh_snoop && mesh_entry[e]) begin
          need_mesh <= 1'b0;
        end
        if (d2d_snoop && d2d_entry[e]) begin
          need_d2d <= 1'b0;
        end
        // each port that names a dirty die owes two beats, four when both do
        if (mesh_dirty || d2d_dirty) begin
          dirty <= 1'b1;
        end
        if (mesh_dirty && d2d_dirty || dirty && (mesh_dirty || d2d_dirty)) begin
          dirty_both <= 1'b1;
        end
        dies <= dies | (mesh_snoop && mesh_entry[e] ? mesh_response.snoop_valid : '0)
                | (d2d_snoop && d2d_entry[e] ? d2d_response.snoop_valid : '0)
                | (handoff_entry[e] ? retire_dies : '0);
        if (ack_hit[e]) begin
          comp_ack <= 1'b1;
        end
        // CompData waits until the Grant has left the response queue, because the data channel can overtake it
        if (grant_left[PORT_MESH] && grant_left_entry[PORT_MESH] == ENTRY_W'(e)
            || grant_left[PORT_D2D] && grant_left_entry[PORT_D2D] == ENTRY_W'(e)) begin
          announced <= 1'b1;
        end
        if (complete_hit[e]) begin
          memory_complete <= 1'b1;
        end
        if (data_beat && beat_entry[e]) begin
          data_beats[beat_tag.beat] <= 1'b1;
        end
        if (snoop_beat && beat_entry[e]) begin
          snoop_beats <= snoop_beats + 3'd1;
        end
      end
    end
  end

  // buffer write, snooped data for a write-class owner only counts
  assign buffer_write = data_beat || snoop_beat && |(read_class & beat_entry);
  assign buffer_write_address = {beat_tag.entry, beat_tag.beat};

  // one outbound message a cycle
  ha_rr_arbiter #(
    .WIDTH (ENTRIES)
  ) u_issue_arbiter (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .request  (eligible),
    .grant    (issue_grant),
    .any      (issue_any)
  );

  always_comb begin
    picked_phase = '0;
    picked_index = '0;
    picked_pair = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      picked_phase = picked_phase | (issue_grant[e] ? entry_phase[e] : '0);
      picked_index = picked_index | (issue_grant[e] ? ENTRY_W'(e) : '0);
      picked_pair = picked_pair | (issue_grant[e] ? entry_pair[e] : '0);
    end
  end

  assign picked_dirty = |(issue_grant & entry_dirty);
  // buffer read address and enable go straight to the memory pins, so they are
  // decoded in each entry ahead of the arbiter
  assign picked_beat = |(issue_grant & entry_beat);
  assign picked_data = |(issue_grant & entry_data);

  // queue of the picked message, straight from the grant for the transmit counts
  always_comb begin
    issue_decide = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      issue_decide = issue_decide | (issue_grant[e] ? want_queue[e] : '0);
    end
  end

  assign payload_read = issue_any;
  assign payload_read_address = picked_index;
  assign buffer_read = issue_any && picked_data;
  assign buffer_read_address = {picked_index, picked_beat};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issue_queue <= '0;
    end else begin
      issue_queue <= issue_decide;
    end
  end

  always_ff @(posedge clk_core) begin
    issue_index <= picked_index;
    issue_snoop <= picked_phase == PHASE_SNOOP_MESH || picked_phase == PHASE_SNOOP_D2D;
    issue_comp_data <= picked_phase == PHASE_COMP_DATA_0 || picked_phase == PHASE_COMP_DATA_1;
    issue_beat <= picked_beat;
    issue_supplied <= picked_dirty;
    issue_class <= picked_pair[PAIR_W-1:DIE_W];
    issue_variant <= |(issue_grant & entry_variant);
    issue_die <= picked_pair[DIE_W-1:0];
  end

  // one retirement a cycle, registered for the allocator and the tracker
  ha_rr_arbiter #(
    .WIDTH (ENTRIES)
  ) u_retire_arbiter (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .request  (done),
    .grant    (retire_grant),
    .any      (retire_any)
  );

  always_comb begin
    retiring_pair = '0;
    retiring_dies = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      retiring_pair = retiring_pair | (retire_grant[e] ? entry_pair[e] : '0);
      retiring_dies = retiring_dies | (retire_grant[e] ? entry_dies[e] : '0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      retire_entry <= '0;
    end else begin
      retire_valid <= retire_any;
      retire_entry <= retire_grant;
    end
  end

  always_ff @(posedge clk_core) begin
    retire_pair <= retiring_pair;
    retire_dies <= retiring_dies;
    retire_last_dies <= retire_dies;
  end

endmodule
