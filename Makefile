# Daventry-RFE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test xprop model model-test bench bench-mutants lane-ci top-ci early-ci signoff clean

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

# Bench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run signoff/rfe_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-mutants:
	$(SIGNOFF) run signoff/rfe_top.toml --only lock,design,bench,mutants --out build/signoff/mutants_top

# Lane through global placement and chain stitching, held to its floorplan and scan targets
lane-ci: build/rfe_lane/3_2_scan.odb
	RFE_LAYERS=$(rfe_lane_LAYERS) RFE_CHAINS="$(rfe_lane_CHAINS)" openroad -no_init -exit -python flow/check_floorplan.py \
	  rfe_lane build/rfe_lane/3_2_scan.odb build/rfe_lane/scan_chains.txt
	$(SIGNOFF) run signoff/rfe_lane.toml --early build/rfe_lane/3_2_scan.odb --out build/signoff/early_lane

# Top constraints on its synthesized netlist
top-ci: build/rfe_top/synth/1_synth.v
	$(SIGNOFF) run signoff/rfe_top.toml --early build/rfe_top/synth/1_synth.v --out build/signoff/early_top

# Everything that CI runs
test: model-test xprop bench-mutants lane-ci top-ci

clean:
	rm -rf build/rfe_lane build/rfe_top build/signoff build/model
