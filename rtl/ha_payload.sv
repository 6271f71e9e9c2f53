module ha_payload
  import ha_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      write_enable,
  input  logic [ENTRY_W-1:0]        write_address,
  input  logic [TXN_W-1:0]          write_txn,
  input  logic [ATTR_W-1:0]         write_attr,
  input  logic [OFFSET_W-1:0]       write_offset,
  input  logic [PAYLOAD_LINE_W-1:0] write_line,
  input  logic                      read_enable,
  input  logic [ENTRY_W-1:0]        read_address,
  output logic [TXN_W-1:0]          read_txn,
  output logic [ATTR_W-1:0]         read_attr,
  output logic [OFFSET_W-1:0]       read_offset,
  output logic [PAYLOAD_LINE_W-1:0] read_line
);

  logic [63:0] read_word;

  // opcode, die and port live in the entry engine's flops, so the word
  // carries the low line bits instead and the tracker's read mux stays narrow
  ha_rf_64x64 u_ram (
    .clk_core      (clk_core),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({write_line, write_offset, write_attr, write_txn}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  assign {read_line, read_offset, read_attr, read_txn} = read_word;

endmodule
