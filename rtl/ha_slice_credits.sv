module ha_slice_credits
  import ha_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               head_valid,
  input  logic [SLICE_W-1:0] head_slice,
  output logic               send,
  output logic [SLICES-1:0]  slice_valid,
  input  logic [SLICES-1:0]  slice_credit
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] credits [SLICES];
  logic [SLICES-1:0]  has_credit;
  logic [SLICES-1:0]  target;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign target[s] = head_slice == SLICE_W'(s);
    assign has_credit[s] = credits[s] != '0;
    assign slice_valid[s] = head_valid && target[s] && has_credit[s];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        credits[s] <= COUNT_W'(DEPTH);
      end else begin
        credits[s] <= credits[s] + COUNT_W'(slice_credit[s]) - COUNT_W'(slice_valid[s]);
      end
    end
  end

  assign send = |slice_valid;

endmodule
