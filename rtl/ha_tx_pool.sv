module ha_tx_pool #(
  parameter int WIDTH = 8,
  parameter int SLOTS = 2
) (
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    push,
  input  logic [WIDTH-1:0]              push_data,
  input  logic [1:0]                    pop,
  output logic [1:0][WIDTH-1:0]         head
);

  // two queues, one for each port. Each head is a register of its own, so the
  // grant reaches the flit through one gate; the flits behind both heads share
  // SLOTS slots. At most one push a cycle, and the pusher reserves room two
  // cycles ahead, so a slot free at the start of the push cycle always exists.
  logic [1:0]                   head_valid;
  logic [1:0]                   head_from_push;
  logic [1:0]                   head_from_slot;
  logic [1:0]                   has_behind;
  logic [1:0][SLOTS-1:0]        oldest;
  logic [1:0][WIDTH-1:0]        slot_read;
  logic [SLOTS-1:0]             slot_valid;
  logic [SLOTS-1:0]             slot_port;
  logic [SLOTS-1:0][SLOTS-1:0]  older;
  logic                         slot_push;
  logic [SLOTS-1:0]             write_slot;
  logic [WIDTH-1:0]             slot_value [SLOTS];

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [SLOTS-1:0] member;
    logic             head_clock;
    logic [WIDTH-1:0] head_value;

    // oldest slot behind the head
    assign member = slot_valid & (q == 0 ? ~slot_port : slot_port);
    assign has_behind[q] = |member;

    for (genvar s = 0; s < SLOTS; s++) begin : g_oldest
      assign oldest[q][s] = member[s] && !(|(member & older[s]));
    end

    always_comb begin
      slot_read[q] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_read[q] = slot_read[q] | (oldest[q][s] ? slot_value[s] : '0);
      end
    end

    // head refill
    assign head_from_slot[q] = pop[q] && has_behind[q];
    assign head_from_push[q] = push[q] && (!head_valid[q] || pop[q]) && !has_behind[q];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        head_valid[q] <= 1'b0;
      end else if (head_from_push[q] || head_from_slot[q]) begin
        head_valid[q] <= 1'b1;
      end else if (pop[q]) begin
        head_valid[q] <= 1'b0;
      end
    end

    ha_clock_gate u_head_gate (
      .clk_in      (clk_core),
      .enable      (head_from_push[q] || head_from_slot[q]),
      .test_enable (scan_en),
      .clk_out     (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_value <= head_from_slot[q] ? slot_read[q] : push_data;
    end

    assign head[q] = head_value;
  end

  // first free slot for a flit that waits behind its head
  assign slot_push = |(push & ~head_from_push);

  always_comb begin
    logic found;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      write_slot[s] = slot_push && !slot_valid[s] && !found;
      found = found || !slot_valid[s];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic             slot_clock;
    logic [WIDTH-1:0] value;

    ha_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (write_slot[s]),
      .test_enable (scan_en),
      .clk_out     (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= push_data;
    end

    assign slot_value[s] = value;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else if (write_slot[s]) begin
        slot_valid[s] <= 1'b1;
      end else if (head_from_slot[0] && oldest[0][s] || head_from_slot[1] && oldest[1][s]) begin
        slot_valid[s] <= 1'b0;
      end
    end

    // older[s][j]: slot j was written before slot s
    always_ff @(posedge clk_core) begin
      if (write_slot[s]) begin
        slot_port[s] <= push[1];
        older[s] <= ~(SLOTS'(1) << s);
      end else if (slot_push) begin
        older[s] <= older[s] & ~write_slot;
      end
    end
  end

endmodule
