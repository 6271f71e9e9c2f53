include = "signoff/ha_slice.limits.toml"
design = "designs/ha_slice.json"
patience = 2

[files]
synth = "build/ha_slice/synth.v"
odb = "build/ha_slice/final.odb"
gds = "build/ha_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ha_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ha_slice.shift.sdc"]

# port budgets of the slice, derived from the top's crossbar hops (DJEMBE-HA specification, section Timing budgets)
[[timing.port]]
name = "*_tx_*_grant"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*_tx_*_flit*"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*_tx_dat_data*"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*_tx_dat_tag*"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement"
