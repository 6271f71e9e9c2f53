module ha_slice_cfg
  import ha_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       cfg_valid,
  input  logic [5:0]                 cfg_address,
  input  logic [15:0]                cfg_data,
  output logic [PAIRS-1:0][5:0]      reserve_min,
  output logic [PAIRS-1:0][7:0]      starve_threshold,
  output logic [15:0]                hold_timeout,
  output logic                       enable,
  output logic [DIE_W-1:0]           local_die,
  output logic                       reserve_write,
  output logic [PAIR_W-1:0]          reserve_pair,
  output logic [5:0]                 reserve_value
);

  logic        bus_valid;
  logic [5:0]  bus_address;
  logic [15:0] bus_data;
  logic        threshold_write;
  logic        timeout_write;
  logic        control_write;

  // bus capture
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    bus_address <= cfg_address;
    bus_data <= cfg_data;
  end

  // address decode
  assign reserve_write = bus_valid && (bus_address & 6'h30) == CFG_RESERVE_MIN;
  assign threshold_write = bus_valid && (bus_address & 6'h30) == CFG_STARVE_THRESHOLD;
  assign timeout_write = bus_valid && bus_address == CFG_HOLD_TIMEOUT;
  assign control_write = bus_valid && bus_address == CFG_CONTROL;
  assign reserve_pair = bus_address[PAIR_W-1:0];
  assign reserve_value = bus_data[5:0];

  // allocation registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reserve_min <= '0;
      starve_threshold <= {PAIRS{8'd15}};
      hold_timeout <= 16'd256;
      enable <= 1'b0;
      local_die <= '0;
    end else begin
      if (reserve_write) begin
        reserve_min[reserve_pair] <= reserve_value;
      end
      if (threshold_write) begin
        starve_threshold[reserve_pair] <= bus_data[7:0];
      end
      if (timeout_write) begin
        hold_timeout <= bus_data;
      end
      if (control_write) begin
        enable <= bus_data[0];
        local_die <= bus_data[2:1];
      end
    end
  end

endmodule
