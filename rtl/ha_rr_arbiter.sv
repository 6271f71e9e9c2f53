module ha_rr_arbiter #(
  parameter int WIDTH = 48
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  // inclusive prefix or, log depth
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_prefix;
  logic [WIDTH-1:0] request_prefix;
  logic [WIDTH-1:0] grant_prefix;

  assign masked = request & above_last;
  assign masked_prefix = prefix_or(masked);
  assign request_prefix = prefix_or(request);
  assign grant_prefix = masked_prefix[WIDTH-1] ? masked_prefix : request_prefix;
  assign grant = (masked_prefix[WIDTH-1] ? masked : request) & ~(grant_prefix << 1);
  assign any = request_prefix[WIDTH-1];

  // pointer moves past every grant. The prefix of a first set bit equals the
  // prefix of its whole vector, so the pointer does not wait for the grant.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (any) begin
      above_last <= grant_prefix << 1;
    end
  end

endmodule
