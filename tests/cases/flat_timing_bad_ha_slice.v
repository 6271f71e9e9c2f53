module ha_slice (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;
  wire delayed0;
  wire delayed1;

  HB4xp67_ASAP7_75t_L delay0 (.A(data_in), .Y(delayed0));
  HB4xp67_ASAP7_75t_L delay1 (.A(delayed0), .Y(delayed1));
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clk_core), .D(delayed1), .QN(data_out));
endmodule
