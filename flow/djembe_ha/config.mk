export PLATFORM = asap7
export DESIGN_NAME = djembe_ha
export DESIGN_NICKNAME = djembe_ha

# sources
# the eight slices are one hardened block, kept as a black box. slang still reads the slice sources to elaborate
# its ports.
export VERILOG_FILES = $(shell python3 scripts/rtl_files.py djembe_ha)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ha_slice
export SYNTH_CANONICALIZE_TCL = flow/djembe_ha/canonicalize.tcl
export SDC_FILE = constraints/djembe_ha.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# register files inside the slices, named by the slice sources and by the derates
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# the crossbar hops to the farthest slices set the clock, so the top is mapped as the slice is
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 5
