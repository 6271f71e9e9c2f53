module djembe_ha (clk_core, data_out);
  input clk_core;
  output data_out;
  wire launched;
  wire returned;

  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clk_core), .D(returned), .QN(launched));
  ha_slice u_slice0 (.clk_core(clk_core), .data_in(launched), .data_out(returned));
  BUFx2_ASAP7_75t_L output0 (.A(returned), .Y(data_out));
endmodule
