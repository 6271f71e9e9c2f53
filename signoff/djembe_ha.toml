include = ["signoff/djembe_ha.limits.toml", "signoff/djembe_ha.power.toml"]
design = "designs/djembe_ha.json"
patience = 4

[files]
synth = "build/djembe_ha/synth.v"
odb = "build/djembe_ha/final.odb"
gds = "build/djembe_ha/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/djembe_ha.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/djembe_ha.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the abstract that the top is built with: the slice's own, without its M6 obstruction, which the top's route stage
# puts back over each slice as an obstruction of the top's
[[macro]]
name = "ha_slice"
lef = "build/djembe_ha/ha_slice.lef"
gds = "build/ha_slice/final.gds"
lib = { slow = "build/ha_slice/views/ha_slice_ss.lib", typical = "build/ha_slice/views/ha_slice_tt.lib", fast = "build/ha_slice/views/ha_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement"

[[allow]]
what = "constant_output"
names = ["mesh_tx_dat_tag[1]", "mesh_tx_dat_tag[3]", "d2d_tx_dat_tag[1]", "d2d_tx_dat_tag[3]"]
reason = "opcode bits 1 and 3 of a transmit data tag, which is zero when idle and otherwise carries CompData (4) or MemWrData (5)"

[[allow]]
what = "constant_output"
names = ["mesh_tx_rsp_flit[3]", "d2d_tx_rsp_flit[3]"]
reason = "opcode bit 3 of a transmit response, which is zero when idle and otherwise carries Retry (2), Grant (3) or Comp (4)"

[[allow]]
what = "constant_output"
names = ["mesh_tx_req_flit[82]", "mesh_tx_rsp_flit[26]", "mesh_tx_dat_tag[27]", "d2d_tx_req_flit[82]",
  "d2d_tx_rsp_flit[26]", "d2d_tx_dat_tag[27]"]
reason = "bit 5 of the six-bit entry field, which stays 0 because a slice holds 32 entries"

[[allow]]
what = "constant_output"
names = ["mesh_tx_rsp_flit[27]", "mesh_tx_rsp_flit[28]", "mesh_tx_rsp_flit[29]", "mesh_tx_rsp_flit[30]",
  "mesh_tx_rsp_flit[31]", "mesh_tx_rsp_flit[32]", "mesh_tx_rsp_flit[33]", "mesh_tx_rsp_flit[34]",
  "d2d_tx_rsp_flit[27]", "d2d_tx_rsp_flit[28]", "d2d_tx_rsp_flit[29]", "d2d_tx_rsp_flit[30]", "d2d_tx_rsp_flit[31]",
  "d2d_tx_rsp_flit[32]", "d2d_tx_rsp_flit[33]", "d2d_tx_rsp_flit[34]"]
reason = "the snoop valid and dirty fields of a response, which only inbound snoop responses carry"

[[allow]]
what = "constant_output"
names = ["mesh_tx_req_flit[91]", "mesh_tx_req_flit[92]", "mesh_tx_req_flit[93]", "mesh_tx_req_flit[94]",
  "mesh_tx_req_flit[95]", "mesh_tx_req_flit[96]", "mesh_tx_req_flit[97]", "mesh_tx_req_flit[98]",
  "mesh_tx_req_flit[99]", "mesh_tx_req_flit[100]", "mesh_tx_req_flit[101]", "mesh_tx_req_flit[102]",
  "mesh_tx_req_flit[103]", "mesh_tx_req_flit[104]", "mesh_tx_req_flit[105]", "mesh_tx_req_flit[106]",
  "mesh_tx_req_flit[107]", "mesh_tx_req_flit[108]", "mesh_tx_req_flit[109]", "mesh_tx_req_flit[110]",
  "mesh_tx_req_flit[111]", "mesh_tx_req_flit[112]", "mesh_tx_req_flit[113]", "mesh_tx_req_flit[114]",
  "mesh_tx_req_flit[115]", "mesh_tx_req_flit[116]", "mesh_tx_req_flit[117]", "mesh_tx_req_flit[118]",
  "mesh_tx_req_flit[119]", "mesh_tx_req_flit[120]", "mesh_tx_req_flit[121]", "mesh_tx_req_flit[122]",
  "mesh_tx_req_flit[123]", "mesh_tx_req_flit[124]", "mesh_tx_req_flit[125]", "mesh_tx_req_flit[126]",
  "mesh_tx_req_flit[127]", "mesh_tx_rsp_flit[35]", "mesh_tx_rsp_flit[36]", "mesh_tx_rsp_flit[37]",
  "mesh_tx_rsp_flit[38]", "mesh_tx_rsp_flit[39]", "mesh_tx_rsp_flit[40]", "mesh_tx_rsp_flit[41]",
  "mesh_tx_rsp_flit[42]", "mesh_tx_rsp_flit[43]", "mesh_tx_rsp_flit[44]", "mesh_tx_rsp_flit[45]",
  "mesh_tx_rsp_flit[46]", "mesh_tx_rsp_flit[47]", "mesh_tx_rsp_flit[48]", "mesh_tx_rsp_flit[49]",
  "mesh_tx_rsp_flit[50]", "mesh_tx_rsp_flit[51]", "mesh_tx_rsp_flit[52]", "mesh_tx_rsp_flit[53]",
  "mesh_tx_rsp_flit[54]", "mesh_tx_rsp_flit[55]", "mesh_tx_rsp_flit[56]", "mesh_tx_rsp_flit[57]",
  "mesh_tx_rsp_flit[58]", "mesh_tx_rsp_flit[59]", "mesh_tx_rsp_flit[60]", "mesh_tx_rsp_flit[61]",
  "mesh_tx_rsp_flit[62]", "mesh_tx_rsp_flit[63]", "mesh_tx_dat_tag[28]", "mesh_tx_dat_tag[29]",
  "mesh_tx_dat_tag[30]", "mesh_tx_dat_tag[31]", "d2d_tx_req_flit[91]", "d2d_tx_req_flit[92]", "d2d_tx_req_flit[93]",
  "d2d_tx_req_flit[94]", "d2d_tx_req_flit[95]", "d2d_tx_req_flit[96]", "d2d_tx_req_flit[97]", "d2d_tx_req_flit[98]",
  "d2d_tx_req_flit[99]", "d2d_tx_req_flit[100]", "d2d_tx_req_flit[101]", "d2d_tx_req_flit[102]",
  "d2d_tx_req_flit[103]", "d2d_tx_req_flit[104]", "d2d_tx_req_flit[105]", "d2d_tx_req_flit[106]",
  "d2d_tx_req_flit[107]", "d2d_tx_req_flit[108]", "d2d_tx_req_flit[109]", "d2d_tx_req_flit[110]",
  "d2d_tx_req_flit[111]", "d2d_tx_req_flit[112]", "d2d_tx_req_flit[113]", "d2d_tx_req_flit[114]",
  "d2d_tx_req_flit[115]", "d2d_tx_req_flit[116]", "d2d_tx_req_flit[117]", "d2d_tx_req_flit[118]",
  "d2d_tx_req_flit[119]", "d2d_tx_req_flit[120]", "d2d_tx_req_flit[121]", "d2d_tx_req_flit[122]",
  "d2d_tx_req_flit[123]", "d2d_tx_req_flit[124]", "d2d_tx_req_flit[125]", "d2d_tx_req_flit[126]",
  "d2d_tx_req_flit[127]", "d2d_tx_rsp_flit[35]", "d2d_tx_rsp_flit[36]", "d2d_tx_rsp_flit[37]", "d2d_tx_rsp_flit[38]",
  "d2d_tx_rsp_flit[39]", "d2d_tx_rsp_flit[40]", "d2d_tx_rsp_flit[41]", "d2d_tx_rsp_flit[42]", "d2d_tx_rsp_flit[43]",
  "d2d_tx_rsp_flit[44]", "d2d_tx_rsp_flit[45]", "d2d_tx_rsp_flit[46]", "d2d_tx_rsp_flit[47]", "d2d_tx_rsp_flit[48]",
  "d2d_tx_rsp_flit[49]", "d2d_tx_rsp_flit[50]", "d2d_tx_rsp_flit[51]", "d2d_tx_rsp_flit[52]", "d2d_tx_rsp_flit[53]",
  "d2d_tx_rsp_flit[54]", "d2d_tx_rsp_flit[55]", "d2d_tx_rsp_flit[56]", "d2d_tx_rsp_flit[57]", "d2d_tx_rsp_flit[58]",
  "d2d_tx_rsp_flit[59]", "d2d_tx_rsp_flit[60]", "d2d_tx_rsp_flit[61]", "d2d_tx_rsp_flit[62]", "d2d_tx_rsp_flit[63]",
  "d2d_tx_dat_tag[28]", "d2d_tx_dat_tag[29]", "d2d_tx_dat_tag[30]", "d2d_tx_dat_tag[31]"]
reason = "reserved bits of the request flit, response flit and data tag, driven as 0"

[[allow]]
what = "unread_input"
names = ["mesh_rx_dat_tag[5]", "mesh_rx_dat_tag[6]", "mesh_rx_dat_tag[7]", "mesh_rx_dat_tag[8]",
  "mesh_rx_dat_tag[9]", "mesh_rx_dat_tag[10]", "mesh_rx_dat_tag[11]", "mesh_rx_dat_tag[12]", "mesh_rx_dat_tag[13]",
  "mesh_rx_dat_tag[14]", "mesh_rx_dat_tag[15]", "mesh_rx_dat_tag[16]", "mesh_rx_dat_tag[17]", "mesh_rx_dat_tag[18]",
  "d2d_rx_dat_tag[5]", "d2d_rx_dat_tag[6]", "d2d_rx_dat_tag[7]", "d2d_rx_dat_tag[8]", "d2d_rx_dat_tag[9]",
  "d2d_rx_dat_tag[10]", "d2d_rx_dat_tag[11]", "d2d_rx_dat_tag[12]", "d2d_rx_dat_tag[13]", "d2d_rx_dat_tag[14]",
  "d2d_rx_dat_tag[15]", "d2d_rx_dat_tag[16]", "d2d_rx_dat_tag[17]", "d2d_rx_dat_tag[18]"]
reason = "the die and transaction fields of an inbound data tag, which nothing reads, since a beat is steered by its slice field and finds its entry by its entry field"

[[allow]]
what = "unread_input"
names = ["mesh_rx_req_flit[70]", "mesh_rx_req_flit[71]", "mesh_rx_req_flit[72]", "mesh_rx_req_flit[73]",
  "mesh_rx_req_flit[74]", "mesh_rx_req_flit[75]", "mesh_rx_req_flit[76]", "mesh_rx_req_flit[77]",
  "mesh_rx_req_flit[78]", "mesh_rx_req_flit[79]", "mesh_rx_req_flit[80]", "mesh_rx_req_flit[81]",
  "mesh_rx_req_flit[82]", "d2d_rx_req_flit[70]", "d2d_rx_req_flit[71]", "d2d_rx_req_flit[72]", "d2d_rx_req_flit[73]",
  "d2d_rx_req_flit[74]", "d2d_rx_req_flit[75]", "d2d_rx_req_flit[76]", "d2d_rx_req_flit[77]", "d2d_rx_req_flit[78]",
  "d2d_rx_req_flit[79]", "d2d_rx_req_flit[80]", "d2d_rx_req_flit[81]", "d2d_rx_req_flit[82]"]
reason = "the die mask, slice and entry fields of an inbound request, which the home node sets itself, the slice from the line's hash"

[[allow]]
what = "unread_input"
names = ["mesh_rx_rsp_flit[6]", "mesh_rx_rsp_flit[7]", "mesh_rx_rsp_flit[8]", "mesh_rx_rsp_flit[9]",
  "mesh_rx_rsp_flit[10]", "mesh_rx_rsp_flit[11]", "mesh_rx_rsp_flit[12]", "mesh_rx_rsp_flit[13]",
  "mesh_rx_rsp_flit[14]", "mesh_rx_rsp_flit[15]", "mesh_rx_rsp_flit[16]", "mesh_rx_rsp_flit[17]",
  "d2d_rx_rsp_flit[6]", "d2d_rx_rsp_flit[7]", "d2d_rx_rsp_flit[8]", "d2d_rx_rsp_flit[9]", "d2d_rx_rsp_flit[10]",
  "d2d_rx_rsp_flit[11]", "d2d_rx_rsp_flit[12]", "d2d_rx_rsp_flit[13]", "d2d_rx_rsp_flit[14]", "d2d_rx_rsp_flit[15]",
  "d2d_rx_rsp_flit[16]", "d2d_rx_rsp_flit[17]"]
reason = "the transaction field of an inbound response, which the slice does not need because the response names its entry"

[[allow]]
what = "unread_input"
names = ["mesh_rx_req_flit[91]", "mesh_rx_req_flit[92]", "mesh_rx_req_flit[93]", "mesh_rx_req_flit[94]",
  "mesh_rx_req_flit[95]", "mesh_rx_req_flit[96]", "mesh_rx_req_flit[97]", "mesh_rx_req_flit[98]",
  "mesh_rx_req_flit[99]", "mesh_rx_req_flit[100]", "mesh_rx_req_flit[101]", "mesh_rx_req_flit[102]",
  "mesh_rx_req_flit[103]", "mesh_rx_req_flit[104]", "mesh_rx_req_flit[105]", "mesh_rx_req_flit[106]",
  "mesh_rx_req_flit[107]", "mesh_rx_req_flit[108]", "mesh_rx_req_flit[109]", "mesh_rx_req_flit[110]",
  "mesh_rx_req_flit[111]", "mesh_rx_req_flit[112]", "mesh_rx_req_flit[113]", "mesh_rx_req_flit[114]",
  "mesh_rx_req_flit[115]", "mesh_rx_req_flit[116]", "mesh_rx_req_flit[117]", "mesh_rx_req_flit[118]",
  "mesh_rx_req_flit[119]", "mesh_rx_req_flit[120]", "mesh_rx_req_flit[121]", "mesh_rx_req_flit[122]",
  "mesh_rx_req_flit[123]", "mesh_rx_req_flit[124]", "mesh_rx_req_flit[125]", "mesh_rx_req_flit[126]",
  "mesh_rx_req_flit[127]", "mesh_rx_rsp_flit[35]", "mesh_rx_rsp_flit[36]", "mesh_rx_rsp_flit[37]",
  "mesh_rx_rsp_flit[38]", "mesh_rx_rsp_flit[39]", "mesh_rx_rsp_flit[40]", "mesh_rx_rsp_flit[41]",
  "mesh_rx_rsp_flit[42]", "mesh_rx_rsp_flit[43]", "mesh_rx_rsp_flit[44]", "mesh_rx_rsp_flit[45]",
  "mesh_rx_rsp_flit[46]", "mesh_rx_rsp_flit[47]", "mesh_rx_rsp_flit[48]", "mesh_rx_rsp_flit[49]",
  "mesh_rx_rsp_flit[50]", "mesh_rx_rsp_flit[51]", "mesh_rx_rsp_flit[52]", "mesh_rx_rsp_flit[53]",
  "mesh_rx_rsp_flit[54]", "mesh_rx_rsp_flit[55]", "mesh_rx_rsp_flit[56]", "mesh_rx_rsp_flit[57]",
  "mesh_rx_rsp_flit[58]", "mesh_rx_rsp_flit[59]", "mesh_rx_rsp_flit[60]", "mesh_rx_rsp_flit[61]",
  "mesh_rx_rsp_flit[62]", "mesh_rx_rsp_flit[63]", "mesh_rx_dat_tag[28]", "mesh_rx_dat_tag[29]",
  "mesh_rx_dat_tag[30]", "mesh_rx_dat_tag[31]", "d2d_rx_req_flit[91]", "d2d_rx_req_flit[92]", "d2d_rx_req_flit[93]",
  "d2d_rx_req_flit[94]", "d2d_rx_req_flit[95]", "d2d_rx_req_flit[96]", "d2d_rx_req_flit[97]", "d2d_rx_req_flit[98]",
  "d2d_rx_req_flit[99]", "d2d_rx_req_flit[100]", "d2d_rx_req_flit[101]", "d2d_rx_req_flit[102]",
  "d2d_rx_req_flit[103]", "d2d_rx_req_flit[104]", "d2d_rx_req_flit[105]", "d2d_rx_req_flit[106]",
  "d2d_rx_req_flit[107]", "d2d_rx_req_flit[108]", "d2d_rx_req_flit[109]", "d2d_rx_req_flit[110]",
  "d2d_rx_req_flit[111]", "d2d_rx_req_flit[112]", "d2d_rx_req_flit[113]", "d2d_rx_req_flit[114]",
  "d2d_rx_req_flit[115]", "d2d_rx_req_flit[116]", "d2d_rx_req_flit[117]", "d2d_rx_req_flit[118]",
  "d2d_rx_req_flit[119]", "d2d_rx_req_flit[120]", "d2d_rx_req_flit[121]", "d2d_rx_req_flit[122]",
  "d2d_rx_req_flit[123]", "d2d_rx_req_flit[124]", "d2d_rx_req_flit[125]", "d2d_rx_req_flit[126]",
  "d2d_rx_req_flit[127]", "d2d_rx_rsp_flit[35]", "d2d_rx_rsp_flit[36]", "d2d_rx_rsp_flit[37]", "d2d_rx_rsp_flit[38]",
  "d2d_rx_rsp_flit[39]", "d2d_rx_rsp_flit[40]", "d2d_rx_rsp_flit[41]", "d2d_rx_rsp_flit[42]", "d2d_rx_rsp_flit[43]",
  "d2d_rx_rsp_flit[44]", "d2d_rx_rsp_flit[45]", "d2d_rx_rsp_flit[46]", "d2d_rx_rsp_flit[47]", "d2d_rx_rsp_flit[48]",
  "d2d_rx_rsp_flit[49]", "d2d_rx_rsp_flit[50]", "d2d_rx_rsp_flit[51]", "d2d_rx_rsp_flit[52]", "d2d_rx_rsp_flit[53]",
  "d2d_rx_rsp_flit[54]", "d2d_rx_rsp_flit[55]", "d2d_rx_rsp_flit[56]", "d2d_rx_rsp_flit[57]", "d2d_rx_rsp_flit[58]",
  "d2d_rx_rsp_flit[59]", "d2d_rx_rsp_flit[60]", "d2d_rx_rsp_flit[61]", "d2d_rx_rsp_flit[62]", "d2d_rx_rsp_flit[63]",
  "d2d_rx_dat_tag[28]", "d2d_rx_dat_tag[29]", "d2d_rx_dat_tag[30]", "d2d_rx_dat_tag[31]"]
reason = "reserved bits of the request flit, response flit and data tag, which are not read"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address whose bits 1:0 are not decoded (DJEMBE-HA ports and registers, section Ports)"

# crossings between pclk and clk_core
# the register block's transfer is a four-phase handshake of levels, each through a two-flop synchronizer, and its
# address, data and result are held stable while the levels that enable their capture are up
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.core_ready"]
reason = "the handshake's request, acknowledge and core-ready levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_address", "u_apb_regs.held_wdata", "u_apb_regs.held_write"]
to = ["u_apb_regs.address", "u_apb_regs.wdata", "u_apb_regs.write"]
reason = "held in the pclk domain while the request is up, and taken by clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata", "u_apb_regs.core_error"]
to = ["u_apb_regs.apb_prdata", "u_apb_regs.slverr"]
reason = "held in the clk_core domain while the acknowledge is up, and taken by pclk on the synchronized acknowledge"

# scan inputs into the slices
# the functional constraints make setup from scan_in a false path, so sign-off takes the pins as asynchronous. In
# that mode scan_en and scan_mode are held low, and inside a slice a scan input reaches only the unselected scan input
# of its chain's first flop; the slice's timing view does not carry that case analysis, so the crossing is found at
# the slice pin. The top's own flops are not reached at all.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the unselected scan input of a slice's first scan flop while scan_en is held low in the functional mode"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.stage1"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb_regs.request", "u_apb_regs.ready", "u_apb_regs.slverr", "u_apb_regs.apb_prdata", "u_apb_regs.quiet_count"]
modes = ["func"]
reason = "the pin also clears the slave's request, completion, read data and quiet count from its first low cycle, two cycles before the synchronized reset, so that no transfer completes after presetn falls. Its fall may be taken a cycle late, which clears the same registers a cycle later, and the release comes from the synchronized reset alone."
