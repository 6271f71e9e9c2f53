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

  function automatic logic [WIDTH-1:0] first_set(input logic [WIDTH-1:0] value);
    return value & ~(prefix_or(value) << 1);
  endfunction

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;

  assign masked = request & above_last;
  assign grant = |masked ? first_set(masked) : first_set(request);
  assign any = |request;

  // pointer moves past every grant
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (any) begin
      above_last <= prefix_or(grant) << 1;
    end
  end

endmodule
