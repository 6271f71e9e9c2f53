export PLATFORM = asap7
export DESIGN_NAME = ha_slice
export DESIGN_NICKNAME = ha_slice

# sources
export VERILOG_FILES = $(shell python3 scripts/rtl_files.py ha_slice)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/ha_slice.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# the allocation-grant loop and the 48-way line compare set the clock, so gates are mapped by ABC's delay script at
# the slow corner, with no adder map and LVT first (flops and clock buffers). That leaves SLVT far under its 28%
# share. The slice is flattened because the loop crosses the tracker, allocator and input stage, and register names
# keep their hierarchy.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# floorplan
export CORE_UTILIZATION = 54
export CORE_HEIGHT = 170.1
export CORE_MARGIN = 1.08
export MACRO_HALO_X = 2.16
export MACRO_HALO_Y = 1.08

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan
export SCAN_CHAINS = 4

# corners
# the stages after placement time and repair every path at the slow and the fast corner together
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
