module ha_tracker
  import ha_pkg::*;
#(
  parameter int ENTRIES = ha_pkg::ENTRIES
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // allocation-grant stage
  input  logic [LINE_W-1:0]    compare_line,

  // live entries are those neither free nor granted in the previous cycle
  input  logic [ENTRIES-1:0]   free_entry,

  // entry granted in the previous cycle
  input  logic                 write_valid,
  input  logic [ENTRIES-1:0]   write_entry,
  input  logic [ENTRY_W-1:0]   write_index,
  input  logic [LINE_W-1:0]    write_line,

  // retirement, one-hot, zero when none
  input  logic [ENTRIES-1:0]   retire_entry,

  // high line bits of an outbound request, the payload word holds the rest
  input  logic [ENTRY_W-1:0]   read_index,
  output logic [LINE_W-1:PAYLOAD_LINE_W] read_line,

  // ownership
  output logic [ENTRIES-1:0]   owner,
  output logic [ENTRIES-1:0]   handoff_entry,
  output logic                 inherit_current,
  output logic                 inherit_last,
  output logic                 conflict
);

  logic [LINE_W-1:0]   line [ENTRIES];
  logic [ENTRY_W-1:0]  successor [ENTRIES];
  logic [ENTRIES-1:0]  live;
  logic [ENTRIES-1:0]  tail;
  logic [ENTRIES-1:0]  match;
  logic                match_previous;
  logic [ENTRIES-1:0]  previous_entry;
  logic [ENTRIES-1:0]  retired_last;
  logic [ENTRIES-1:0]  candidates;
  logic [ENTRIES-1:0]  predecessor;
  logic                found;
  logic                predecessor_retiring;
  logic                linked;
  logic                retiring_has_successor;
  logic [ENTRY_W-1:0]  retiring_successor;

  assign live = ~free_entry & ~write_entry;

  // line compare, registered for the next stage
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] <= live[e] && line[e] == compare_line;
    end
    match_previous <= write_valid && write_line == compare_line;
    previous_entry <= write_entry;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      retired_last <= '0;
    end else begin
      retired_last <= retire_entry;
    end
  end

  // link behind the youngest live entry of the line. The entry granted one cycle
  // earlier had no line register yet at compare time, so it is matched separately.
  assign candidates = match | (match_previous ? previous_entry : '0);
  assign predecessor = candidates & tail;
  assign found = |predecessor;
  assign predecessor_retiring = |(predecessor & retire_entry);
  assign linked = write_valid && found && !predecessor_retiring;
  assign conflict = write_valid && |candidates;

  // a request whose predecessor retires in its grant cycle or the cycle after
  // becomes owner at once and takes over the predecessor's answered dies
  assign inherit_current = write_valid && predecessor_retiring;
  assign inherit_last = write_valid && !found && |(match & retired_last);

  // owner handoff on retirement
  always_comb begin
    retiring_has_successor = |(retire_entry & ~tail);
    retiring_successor = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      retiring_successor = retiring_successor | (retire_entry[e] ? successor[e] : '0);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic gated_clock;

    assign handoff_entry[e] = retiring_has_successor && retiring_successor == ENTRY_W'(e);

    ha_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .clk_out     (gated_clock)
    );

    logic [LINE_W-1:0] value;

    always_ff @(posedge gated_clock) begin
      value <= write_line;
    end

    assign line[e] = value;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        tail[e] <= 1'b0;
        owner[e] <= 1'b0;
      end else if (write_entry[e]) begin
        tail[e] <= 1'b1;
        owner[e] <= !linked;
      end else if (retire_entry[e]) begin
        tail[e] <= 1'b0;
        owner[e] <= 1'b0;
      end else begin
        if (linked && predecessor[e]) begin
          tail[e] <= 1'b0;
        end
        if (handoff_entry[e]) begin
          owner[e] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (linked && predecessor[e]) begin
        successor[e] <= write_index;
      end
    end
  end

  always_comb begin
    read_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_line = read_line | (read_index == ENTRY_W'(e) ? line[e][LINE_W-1:PAYLOAD_LINE_W] : '0);
    end
  end

endmodule
