module ha_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic                           clk_core,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           push,
  input  logic [WIDTH-1:0]               push_data,
  input  logic                           push_second,
  input  logic [WIDTH-1:0]               push_second_data,
  input  logic                           pop,
  output logic [WIDTH-1:0]               head,
  output logic [$clog2(DEPTH + 1)-1:0]   count
);

  // the head is a register of its own, the other flits wait in a ring of slots;
  // DEPTH must be at least 3
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int SLOTS = DEPTH - 1;

  logic [COUNT_W-1:0] base;
  logic               empty_after_pop;
  logic               head_from_input;
  logic               head_from_slot;
  logic               head_load;
  logic [WIDTH-1:0]   head_next;
  logic               head_clock;
  logic [SLOTS-1:0]   write_slot;
  logic [SLOTS-1:0]   second_slot;
  logic [SLOTS-1:0]   read_slot;
  logic               first_write;
  logic               second_write;
  logic [WIDTH-1:0]   first_data;
  logic [WIDTH-1:0]   slot_value [SLOTS];
  logic [WIDTH-1:0]   slot_read;

  assign base = count - COUNT_W'(pop);
  assign empty_after_pop = base == '0;

  // head refill, from the ring or straight from the input
  assign head_from_input = empty_after_pop && (push || push_second);
  assign head_from_slot = pop && count > COUNT_W'(1);
  assign head_load = head_from_input || head_from_slot;

  always_comb begin
    slot_read = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_read = slot_read | (read_slot[s] ? slot_value[s] : '0);
    end
  end

  assign head_next = head_from_slot ? slot_read : push ? push_data : push_second_data;

  ha_clock_gate u_head_gate (
    .clk_in      (clk_core),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_out     (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= head_next;
  end

  // ring writes in arrival order, the first flit behind the head takes write_slot
  assign first_write = empty_after_pop ? push && push_second : push || push_second;
  assign second_write = !empty_after_pop && push && push_second;
  assign first_data = push && !empty_after_pop ? push_data : push_second_data;
  assign second_slot = {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic             first_here;
    logic             second_here;
    logic             slot_clock;
    logic [WIDTH-1:0] value;

    assign first_here = first_write && write_slot[s];
    assign second_here = second_write && second_slot[s];

    ha_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .clk_out     (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= second_here ? push_second_data : first_data;
    end

    assign slot_value[s] = value;
  end

  // pointers and count
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count <= '0;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
    end else begin
      count <= base + COUNT_W'(push) + COUNT_W'(push_second);
      if (second_write) begin
        write_slot <= {second_slot[SLOTS-2:0], second_slot[SLOTS-1]};
      end else if (first_write) begin
        write_slot <= second_slot;
      end
      if (head_from_slot) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
    end
  end

endmodule
