# Implementation flow

RFE_THREADS ?= 8
RFE_PYTHON ?= python3

# Helper that gives port delays against the mean clock arrival
export RFE_SDC_HELPER := $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# Every flop must have a scan twin, so DFFHQx4 is barred with the platform's own list.
RFE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RFE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RFE_SRAM_LIBS = $(RFE_LIB_DIR)/fakeram_256x128.lib $(RFE_LIB_DIR)/fakeram7_64x28.lib
RFE_SLOW_LIBS = $(sort $(wildcard $(RFE_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2[12]*)) $(RFE_SRAM_LIBS)
RFE_TYPICAL_LIBS = $(sort $(wildcard $(RFE_LIB_DIR)/asap7sc7p5t_*VT_TT_nldm_2[12]*)) $(RFE_SRAM_LIBS)
RFE_FAST_LIBS = $(sort $(wildcard $(RFE_LIB_DIR)/asap7sc7p5t_*VT_FF_nldm_2[12]*)) $(RFE_SRAM_LIBS)

RFE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(RFE_THREADS) DONT_USE_CELLS="$(RFE_DONT_USE)"

# Level settings
rfe_lane_LAYERS = M2-M6
rfe_lane_PLACE = -routability_driven
rfe_lane_CHAINS = clk clk clk clk
rfe_lane_LIBS = $(RFE_SLOW_LIBS)
rfe_lane_RTL = $(shell $(RFE_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rfe_lane.json"))["files"]))' 2>/dev/null)

rfe_top_LAYERS = M2-M7
# The top runs beside the lane's sign-off, so it takes six threads at every stage.
rfe_top_THREADS = 6
# The top diverged in routability mode (GPL-0305) with its own cells packed into the west column, so it is placed for timing alone.
rfe_top_PLACE =
rfe_top_CHAINS = clk clk clk lite_clk
rfe_top_LIBS = $(RFE_SLOW_LIBS) build/rfe_lane/views/rfe_lane_slow.lib
rfe_top_RTL = $(shell $(RFE_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Run one OpenROAD stage: level, script, input, output, extra options, and the libraries and corner name if not the slow ones
define rfe_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(notdir $(4)) from $(notdir $(3))"
	@RFE_LEVEL=$(1) RFE_INPUT=$(3) RFE_OUTPUT=$(4) RFE_LAYERS=$($(1)_LAYERS) RFE_CHAINS="$($(1)_CHAINS)" RFE_PLACE="$($(1)_PLACE)" \
	 RFE_LIBS="$(or $(6),$($(1)_LIBS))" RFE_SDC=constraints/$(1)_func.sdc RFE_BUILD=build/$(1) RFE_DONT_USE="$(RFE_DONT_USE)" RFE_CORNER=$(or $(7),slow) \
	 openroad -no_init -exit -threads $(or $($(1)_THREADS),$(RFE_THREADS)) $(5) $(2) > build/$(1)/logs/$(basename $(notdir $(4))).log 2>&1 \
	 || { tail -n 30 build/$(1)/logs/$(basename $(notdir $(4))).log; exit 1; }
	@grep -h '^rfe:' build/$(1)/logs/$(basename $(notdir $(4))).log || true
	@! grep -h 'STA-0[0-9]*\] .* not found' build/$(1)/logs/$(basename $(notdir $(4))).log
endef

define rfe_level
# Synthesis through ORFS
# The lane's abstract is a real prerequisite: the synthesized database carries the lane's master from it into the
# floorplan. Synthesized against the placed lane's abstract, whose clk pin still stands across the lane's edge, the
# top's global route stopped with DRT-0073 on lanes 0 and 1's clk pins (top-34's first build).
build/$(1)/synth/1_synth.v: $$($(1)_RTL) flow/$(1)/config.mk constraints/$(1)_func.sdc $(filter %.lef,$(2)) | $(filter-out %.lef,$(2))
	@mkdir -p build/$(1)/synth
	$$(RFE_ORFS) DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(CURDIR)/build/$(1)/orfs synth
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_synth.odb build/$(1)/synth/1_synth.odb
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth/synth_stat.txt

# Own stages
build/$(1)/2_floorplan.odb: build/$(1)/synth/1_synth.v flow/$(1)/floorplan.tcl flow/open.tcl flow/scan_replace.tcl
	$$(call rfe_stage,$(1),flow/$(1)/floorplan.tcl,build/$(1)/synth/1_synth.odb,$$@)

build/$(1)/3_1_global.odb: build/$(1)/2_floorplan.odb flow/global_place.tcl
	$$(call rfe_stage,$(1),flow/global_place.tcl,$$<,$$@)

build/$(1)/3_2_scan.odb: build/$(1)/3_1_global.odb flow/scan_stitch.tcl
	$$(call rfe_stage,$(1),flow/scan_stitch.tcl,$$<,$$@)

build/$(1)/3_place.odb: build/$(1)/3_2_scan.odb flow/detail_place.tcl flow/mirror.tcl flow/mirror_session.tcl
	$$(call rfe_stage,$(1),flow/detail_place.tcl,$$<,$$@)

build/$(1)/placed.png: build/$(1)/3_place.odb flow/image.tcl flow/image.py
	$$(call rfe_stage,$(1),flow/image.tcl,$$<,$$@)
	$$(PYTHON_EXE) flow/image.py build/$(1)/placed.def $$@ $(3)
	rm -f build/$(1)/placed.def

doc/images/$(1)_placed.png: build/$(1)/placed.png
	@mkdir -p doc/images
	cp $$< $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-global $(1)-scan $(1)-place $(1)-image $(1)-check $(1)-early
$(1)-synth: build/$(1)/synth/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-global: build/$(1)/3_1_global.odb
$(1)-scan: build/$(1)/3_2_scan.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-image: doc/images/$(1)_placed.png

# Floorplan and scan targets on the placed database
$(1)-check: build/$(1)/3_place.odb
	RFE_LAYERS=$($(1)_LAYERS) RFE_CHAINS="$($(1)_CHAINS)" openroad -no_init -exit -python flow/check_floorplan.py \
	  $(1) build/$(1)/3_place.odb build/$(1)/scan_chains.txt

# Constraints and taps before routing
$(1)-early: build/$(1)/3_place.odb
	signoff run signoff/$(1).toml --early build/$(1)/3_place.odb --out build/signoff_early_$(1)
endef

# Lane views for the top, written from the lane's final layout (flow/backend.mk)
RFE_VIEWS = build/rfe_lane/views/rfe_lane.lef $(foreach corner,slow typical fast,build/rfe_lane/views/rfe_lane_$(corner).lib build/rfe_lane/views/rfe_lane_$(corner)_latency.txt)

# The views that the top's synthesis reads: the final ones, or in CI the placed lane's (build/rfe_lane/early),
# since the synthesized netlist does not depend on the lane's timing
export RFE_LANE_VIEWS ?= build/rfe_lane/views
RFE_EARLY_VIEWS = build/rfe_lane/early/rfe_lane.lef build/rfe_lane/early/rfe_lane_slow.lib
$(RFE_EARLY_VIEWS) &: build/rfe_lane/3_place.odb flow/early_views.tcl
	@mkdir -p build/rfe_lane/early
	$(call rfe_stage,rfe_lane,flow/early_views.tcl,$<,build/rfe_lane/early/rfe_lane_slow.lib)

$(eval $(call rfe_level,rfe_lane,,))
$(eval $(call rfe_level,rfe_top,$(RFE_LANE_VIEWS)/rfe_lane.lef $(RFE_LANE_VIEWS)/rfe_lane_slow.lib,build/rfe_lane/views/rfe_lane.lef))

# The top's floorplan reads the lane's abstract, and its tree the lane's clock insertion
build/rfe_top/2_floorplan.odb: build/rfe_lane/views/rfe_lane.lef

.PHONY: flow-lane flow-top flow-images flow-check
flow-lane: rfe_lane-place rfe_lane-check
flow-top: rfe_top-place rfe_top-check
flow-images: rfe_lane-image rfe_top-image
flow-check: rfe_lane-check rfe_top-check
