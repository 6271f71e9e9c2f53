module ha_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_n
);

  logic sync_reset_n;

  ha_sync u_sync (
    .clk      (clk),
    .async_in (reset_in_n),
    .sync_out (sync_reset_n)
  );

  // the reset pin drives the flops directly in scan mode, so reset stays controllable from the tester
  assign reset_n = scan_mode ? reset_in_n : sync_reset_n;

endmodule
