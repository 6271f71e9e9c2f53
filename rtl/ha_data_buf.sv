module ha_data_buf
  import ha_pkg::*;
(
  input  logic              clk_core,
  input  logic              write_enable,
  input  logic [6:0]        write_address,
  input  logic [DATA_W-1:0] write_data,
  input  logic              read_enable,
  input  logic [6:0]        read_address,
  output logic [DATA_W-1:0] read_data
);

  // one 64-bit quarter of every word in each bank
  for (genvar b = 0; b < DATA_W / 64; b++) begin : g_bank
    ha_rf_128x64 u_bank (
      .clk_core      (clk_core),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*b+:64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*b+:64])
    );
  end

endmodule
