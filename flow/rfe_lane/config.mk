# rfe_lane synthesis

export DESIGN_NAME = rfe_lane
export PLATFORM = asap7
export RFE_ROOT ?= $(CURDIR)

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(RFE_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RFE_ROOT)/designs/rfe_lane.json))
export SDC_FILE = $(RFE_ROOT)/constraints/rfe_lane_func.sdc

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Slow corner, RVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Mapping without the stock adder cells, which were slow at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
