module ha_tx_merge
  import ha_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                          clk_core,
  input  logic                          rst_n,

  // slices
  input  logic [SLICES-1:0][1:0]        slice_count,
  output logic [SLICES-1:0]             slice_grant,
  input  logic [SLICES-1:0][WIDTH-1:0]  slice_flit,

  // port
  input  logic                          credit_available,
  output logic                          consume,
  output logic                          merged_valid,
  output logic [WIDTH-1:0]              merged_flit
);

  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] preferred;
  logic [SLICES-1:0] candidates;
  logic [SLICES-1:0] pick;
  logic [SLICES-1:0] priority_mask;
  logic [SLICES-1:0] next_mask;
  logic               granted;
  logic [SLICE_W-1:0] granted_slice;
  logic [SLICE_W-1:0] pick_index;
  logic [SLICES-1:0]  grant;

  logic [3:0][WIDTH-1:0] pair_flit;
  logic [1:0][WIDTH-1:0] quad_flit;

  // a slice granted in this cycle pops now, and its registered count does not show that yet
  for (genvar s = 0; s < SLICES; s++) begin : g_eligible
    logic popping;

    assign popping = granted && granted_slice == SLICE_W'(s);
    assign eligible[s] = credit_available && (popping ? slice_count[s][1] : slice_count[s] != 2'd0);
  end

  // round-robin, starting after the last slice granted
  assign preferred = eligible & priority_mask;
  assign candidates = (preferred != '0) ? preferred : eligible;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      pick[s] = candidates[s] && !found;
      found = found || candidates[s];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      next_mask[s] = seen;
      seen = seen || pick[s];
    end
  end

  assign consume = pick != '0;

  always_comb begin
    pick_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (pick[s]) begin
        pick_index = SLICE_W'(s);
      end
    end
  end

  // arbiter state
  // the arbiter keeps the last grant as an index, and a separate one-hot register drives the slice grant pins, so
  // that the pin register can stand near the farthest slices while the index stays in the arbiter loop
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      granted <= 1'b0;
      granted_slice <= '0;
      priority_mask <= '0;
    end else begin
      granted <= consume;
      granted_slice <= pick_index;
      if (consume) begin
        priority_mask <= next_mask;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= pick;
    end
  end

  assign slice_grant = grant;

  // balanced or tree of the gated slice flits
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_flit[i] = slice_flit[2 * i] | slice_flit[2 * i + 1];
  end

  assign quad_flit[0] = pair_flit[0] | pair_flit[1];
  assign quad_flit[1] = pair_flit[2] | pair_flit[3];
  assign merged_flit = quad_flit[0] | quad_flit[1];
  assign merged_valid = granted;

endmodule
