# Daventry-RFE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: handoff all test xprop assertions model model-test bench bench-mutants coverage coverage-top coverage-lane lane-ci top-ci early-ci signoff clean

all: flow-lane flow-top

include flow/flow.mk
include flow/backend.mk
include checks/checks.mk
include eco/eco.mk

# Reference model tests
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Murphi models and the throughput model, outside CI
model:
	$(MAKE) -C model/murphi all
	$(PYTHON) model/traffic.py --output build/model/throughput_tables.rst

# Four-state reset simulation in Icarus
xprop:
	tests/xprop/run.sh

# The bench's runs with the RTL's assertions on, which the sign-off command's bench does not evaluate
assertions:
	tests/assert/run.sh

# Bench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run signoff/rfe_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-mutants:
	$(SIGNOFF) run signoff/rfe_top.toml --only lock,design,bench,mutants --out build/signoff/mutants_top

# Line and branch coverage of each level's RTL under the bench, held to the specification's 90%
coverage: coverage-top coverage-lane
coverage-top:
	$(SIGNOFF) run signoff/rfe_top.toml --only lock,design,bench,coverage --out build/signoff/coverage_top
coverage-lane:
	$(SIGNOFF) run signoff/rfe_lane.toml --only lock,design,bench,coverage --out build/signoff/coverage_lane

# Lane through global placement and chain stitching, held to its floorplan and scan targets
lane-ci: build/rfe_lane/3_2_scan.odb
	RFE_LAYERS=$(rfe_lane_LAYERS) RFE_CHAINS="$(rfe_lane_CHAINS)" openroad -no_init -exit -python flow/check_floorplan.py \
	  rfe_lane build/rfe_lane/3_2_scan.odb build/rfe_lane/scan_chains.txt
	$(SIGNOFF) run signoff/rfe_lane.toml --early build/rfe_lane/3_2_scan.odb --out build/signoff/early_lane

# Top constraints on its synthesized netlist
# The top is synthesized against the placed lane's views here, so that CI need not route the lane.
top-ci: build/rfe_lane/early/rfe_lane_slow.lib
	$(MAKE) build/rfe_top/synth/1_synth.v RFE_LANE_VIEWS=build/rfe_lane/early
	$(SIGNOFF) run signoff/rfe_top.toml --early build/rfe_top/synth/1_synth.v --out build/signoff/early_top

# Everything that CI runs
test: model-test xprop assertions bench-mutants coverage lane-ci top-ci

clean:
	rm -rf build/rfe_lane build/rfe_top build/signoff build/model

# Hand-off views of both levels and both revisions
# A lane's abstract and timing models are copies of its checked views (check-lane-abstract), which the top was built
# and timed with. A top's are written in the same way: with its revision's own constraints, without a driving cell on
# the clock ports, which write_timing_model counts into every arc, and without the scan inputs' checks.
HANDOFF_LEVELS = rfe_lane rfe_top rfe_lane_revb rfe_top_revb

handoff: $(foreach level,$(HANDOFF_LEVELS),build/$(level)/final/6_final.gds) $(RFE_VIEWS) $(RFE_REVB_VIEWS) flow/handoff.tcl flow/scan_checks.tcl
	@mkdir -p build/handoff
	@for level in $(HANDOFF_LEVELS); do \
	  base=$${level%_revb}; mode_dir=constraints; [ "$$level" != "$$base" ] && mode_dir=eco/constraints; \
	  cp build/$$level/final/6_final.gds build/handoff/$$level.gds; \
	  cp build/$$level/final/6_final.spef build/handoff/$$level.spef; \
	  cp $$mode_dir/$${base}_func.sdc build/handoff/$${level}_func.sdc; \
	  cp $$mode_dir/$${base}_shift.sdc build/handoff/$${level}_shift.sdc; \
	  sdc=build/handoff/$${level}_views.sdc; \
	  sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' constraints/$${base}_func.sdc > $$sdc; \
	  grep -q 'all_inputs -no_clocks' $$sdc || { echo "no driving cell line in constraints/$${base}_func.sdc"; exit 1; }; \
	  [ "$$level" = "$$base" ] || grep -v '^source ' eco/constraints/$${base}_func.sdc >> $$sdc; \
	  model=1; \
	  if [ "$$base" = rfe_lane ]; then \
	    model=0; cp build/$$level/views/rfe_lane.lef build/handoff/$$level.lef; \
	    for corner in slow typical fast; do cp build/$$level/views/rfe_lane_$$corner.lib build/handoff/$${level}_$$corner.lib; done; \
	  fi; \
	  for corner in slow typical fast; do \
	    [ $$model -eq 1 ] || [ $$corner = slow ] || continue; \
	    case $$corner in slow) libs="$(RFE_SLOW_LIBS)";; typical) libs="$(RFE_TYPICAL_LIBS)";; fast) libs="$(RFE_FAST_LIBS)";; esac; \
	    [ "$$base" = rfe_top ] && libs="$$libs build/$${level/rfe_top/rfe_lane}/views/rfe_lane_$$corner.lib"; \
	    RFE_LIBS="$$libs" RFE_CORNER=$$corner RFE_LEVEL=$$base RFE_NAME=$$level RFE_OUT=build/handoff RFE_MODEL=$$model \
	    RFE_INPUT=build/$$level/final/6_final.odb RFE_SPEF=build/$$level/final/6_final.spef RFE_SDC=$$sdc \
	    openroad -no_init -exit -threads $(RFE_THREADS) flow/handoff.tcl > build/handoff/$${level}_$$corner.log 2>&1 \
	    || { tail -n 20 build/handoff/$${level}_$$corner.log; exit 1; }; \
	    grep -h '^rfe:' build/handoff/$${level}_$$corner.log; \
	  done; \
	done

# Every level to GDS, both revisions, the sign-off command and the project's own checks
signoff: rfe_lane-signoff rfe_top-signoff revb-signoff
	$(MAKE) project-checks
