module ha_payload
  import ha_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 write_enable,
  input  logic [ENTRY_W-1:0]   write_address,
  input  logic [TXN_W-1:0]     write_txn,
  input  logic [3:0]           write_opcode,
  input  logic [DIE_W-1:0]     write_die,
  input  logic                 write_port,
  input  logic [ATTR_W-1:0]    write_attr,
  input  logic [OFFSET_W-1:0]  write_offset,
  input  logic [DIES-1:0]      write_snoop_mask,
  input  logic                 read_enable,
  input  logic [ENTRY_W-1:0]   read_address,
  output logic [TXN_W-1:0]     read_txn,
  output logic [3:0]           read_opcode,
  output logic [DIE_W-1:0]     read_die,
  output logic [ATTR_W-1:0]    read_attr,
  output logic [OFFSET_W-1:0]  read_offset,
  output logic [DIES-1:0]      read_snoop_mask
);

  localparam int USED_W = TXN_W + 4 + DIE_W + 1 + ATTR_W + OFFSET_W + DIES;

  logic [63:0] write_word;
  logic [63:0] read_word;

  assign write_word = {(64 - USED_W)'(0), write_snoop_mask, write_offset, write_attr, write_port, write_die,
                       write_opcode, write_txn};

  ha_rf_64x64 u_ram (
    .clk_core      (clk_core),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // the arrival port is kept for visibility only, the entry engine holds its own copy
  assign {read_snoop_mask, read_offset, read_attr} = read_word[USED_W-1-:DIES+OFFSET_W+ATTR_W];
  assign {read_die, read_opcode, read_txn} = read_word[TXN_W+4+DIE_W-1:0];

endmodule
