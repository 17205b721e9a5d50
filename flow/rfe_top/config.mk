# rfe_top synthesis

export DESIGN_NAME = rfe_top
export PLATFORM = asap7
export RFE_ROOT ?= $(CURDIR)

# Sources, with the lane read as a hardened block from its Liberty view
# The file that defines rfe_lane is left out, because slang gives a blackbox the parameters of its source.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(RFE_ROOT)/,$(shell python3 -c 'import json, re, sys; print(" ".join(name for name in json.load(open(sys.argv[1]))["files"] if not re.search(r"^\s*module\s+rfe_lane\b", open(name).read(), re.M)))' $(RFE_ROOT)/design.json))
export SDC_FILE = $(RFE_ROOT)/constraints/rfe_top_func.sdc

# SRAMs and lanes
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(RFE_ROOT)/$(RFE_LANE_VIEWS)/rfe_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(RFE_ROOT)/$(RFE_LANE_VIEWS)/rfe_lane_slow.lib

# Slow corner, RVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Mapping without the stock adder cells, which were slow at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
