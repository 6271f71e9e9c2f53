module ha_rx_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             scan_en,

  // link state
  input  logic             link_open,
  input  logic             link_up,
  input  logic             accept,

  // pins
  input  logic             pin_valid,
  input  logic [WIDTH-1:0] pin_data,
  output logic             pin_credit,

  // queue head
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             send,

  // head sources, the receive register first and then the entries, with the one that is the head
  output logic [DEPTH:0][WIDTH-1:0] source_data,
  output logic [DEPTH:0]            source_select
);

  localparam int COUNT_W = $clog2(DEPTH + 2);
  localparam logic [COUNT_W-1:0] CREDITS = COUNT_W'(DEPTH + 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(DEPTH);

  logic             rx_valid;
  logic [WIDTH-1:0] rx_data;
  logic             rx_hold;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic             full;
  logic             head_from_rx;
  logic             pop;
  logic             push;
  logic [WIDTH-1:0] queue_head;
  logic [COUNT_W-1:0] credits_owed;
  logic             credit_due;

  // head selection
  assign full = count == FULL;
  assign head_from_rx = count == '0;
  assign head_valid = link_up && (head_from_rx ? rx_valid : 1'b1);

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_head = queue_head | (entry[i] & {WIDTH{read_pointer[i]}});
    end
  end

  assign head_data = head_from_rx ? rx_data : queue_head;

  assign source_data[0] = rx_data;
  assign source_select[0] = head_from_rx;

  for (genvar i = 0; i < DEPTH; i++) begin : g_source
    assign source_data[i + 1] = entry[i];
    assign source_select[i + 1] = !head_from_rx && read_pointer[i];
  end

  assign pop = send && !head_from_rx;
  assign push = rx_valid && !(send && head_from_rx) && !full;

  // receive register at the pins
  // a flit stays in the register only while the queue is full, when every credit is out and the peer
  // cannot send
  assign rx_hold = rx_valid && full;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !accept) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= pin_valid || rx_hold;
    end
  end

  // the select comes from flops, so the pins see one mux ahead of the register
  always_ff @(posedge clk_core) begin
    if (!rx_hold) begin
      rx_data <= pin_data;
    end
  end

  // queue entries
  // the receive register is copied into the free entry whenever it holds a flit, sent or not, so that the
  // entry clock enables do not wait for the crossbar's send decision
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    ha_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (rx_valid && !full && write_pointer[i]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= rx_data;
    end

    assign entry[i] = entry_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || !link_up) begin
      count <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
    end
  end

  // credit return
  // no credit leaves in the cycle the peer is seen down, since the peer has already dropped the link
  assign credit_due = accept && credits_owed != '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credits_owed <= '0;
      pin_credit <= 1'b0;
    end else if (link_open) begin
      credits_owed <= CREDITS;
      pin_credit <= 1'b0;
    end else if (!link_up) begin
      credits_owed <= '0;
      pin_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + COUNT_W'(send) - COUNT_W'(credit_due);
      pin_credit <= credit_due;
    end
  end

endmodule
