# Revision B ECO

# Twelve at both levels, as the top's detailed route: a top route leaves no memory for another run beside it, and the
# top's revision B waits for the lane's views
RFE_ECO_THREADS ?= 12

# Run one OpenROAD session on a revision B level: level, script, log, more variables beside RFE_ECO_VARIABLES
define rfe_eco_stage
	@mkdir -p build/$(1)_revb/logs
	@echo "$(1): revision B, $(basename $(notdir $(3)))"
	@RFE_BUILD=build/$(1)_revb RFE_LAYERS=$($(1)_LAYERS) RFE_DONT_USE="$(RFE_DONT_USE)" $(RFE_ECO_VARIABLES) $(4) \
	 openroad -no_init -exit -threads $(RFE_ECO_THREADS) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
	@grep -h '^rfe:' $(3) || true
endef

# Layout and GDS from revision A's final layout: level, lane libraries at the slow and fast corners, lane GDS and LEF
# The first round repairs on revision A's extraction and times its new nets without wires. The second and third repair
# what routing left, each on the round before's own extraction, and route again only what they change (at a level
# with lanes, every signal net but the clock tree's). The lane's single round left 24 signal pins from 75.9 to 82.0 ps at SS,
# on nets that it had repaired to 67.5 ps before they had wires.
# Each round's layout goes through flow/reroute_markers.tcl before the next round reads it, as in the closing rounds
# (flow/backend.mk), so the third round writes its own folder and the reroute writes the final layout.
rfe_eco_next = build/$(1)_revb/eco$(2)/6_rerouted.odb
rfe_eco_third = build/$(1)_revb/eco3/6_eco.odb

define rfe_eco_level
build/$(1)_revb/eco1/6_eco.odb: RFE_ECO_VARIABLES = RFE_INPUT=build/$(1)/final/6_final.odb RFE_REVISION=B \
  RFE_OUTPUT=build/$(1)_revb/eco1/6_eco.odb RFE_SDC=eco/constraints/$(1)_func.sdc RFE_BUILD=build/$(1)_revb/eco1 \
  RFE_SPEF_DIR=build/signoff/$(1)/parasitics RFE_SLOW_LIBS="$$(RFE_SLOW_LIBS) $(2)" RFE_FAST_LIBS="$$(RFE_FAST_LIBS) $(3)"
build/$(1)_revb/eco1/6_eco.odb: build/$(1)/final/6_final.odb eco/eco.tcl flow/lift_crossings.tcl eco/constraints/$(1)_func.sdc $(2) $(3)
	@mkdir -p build/$(1)_revb/eco1
	$$(call rfe_eco_stage,$(1),eco/eco.tcl,build/$(1)_revb/logs/eco.log)

build/$(1)_revb/eco2/6_eco.odb: RFE_ECO_VARIABLES = RFE_INPUT=$(call rfe_eco_next,$(1),1) RFE_REVISION=B2 \
  RFE_OUTPUT=build/$(1)_revb/eco2/6_eco.odb RFE_SDC=eco/constraints/$(1)_func.sdc RFE_BUILD=build/$(1)_revb/eco2 \
  RFE_SPEF_DIR=build/$(1)_revb/eco1 RFE_SLOW_LIBS="$$(RFE_SLOW_LIBS) $(2)" RFE_FAST_LIBS="$$(RFE_FAST_LIBS) $(3)"
build/$(1)_revb/eco2/6_eco.odb: $(call rfe_eco_next,$(1),1)
	@mkdir -p build/$(1)_revb/eco2
	$$(call rfe_eco_stage,$(1),eco/eco.tcl,build/$(1)_revb/logs/eco2.log)

# A third round, as the second, on the second round's extraction
# On lane-13 the second round left three signal pins over 75 ps at SS, by 0.17 to 0.38 ps, on nets that it had
# repaired to 67.5 ps on the first round's extraction.
$(call rfe_eco_third,$(1)): RFE_ECO_VARIABLES = RFE_INPUT=$(call rfe_eco_next,$(1),2) RFE_REVISION=B3 \
  RFE_OUTPUT=$(call rfe_eco_third,$(1)) RFE_SDC=eco/constraints/$(1)_func.sdc RFE_BUILD=build/$(1)_revb/eco3 \
  RFE_SPEF_DIR=build/$(1)_revb/eco2 RFE_SLOW_LIBS="$$(RFE_SLOW_LIBS) $(2)" RFE_FAST_LIBS="$$(RFE_FAST_LIBS) $(3)"
$(call rfe_eco_third,$(1)): $(call rfe_eco_next,$(1),2)
	@mkdir -p build/$(1)_revb/eco3 build/$(1)_revb/final
	$$(call rfe_eco_stage,$(1),eco/eco.tcl,build/$(1)_revb/logs/eco3.log)

# Revision A's cells moved or turned over all three rounds, held to the 3% that an ECO may move at a level
build/$(1)_revb/moved.txt: build/$(1)_revb/final/6_final.odb eco/moved_cells.tcl
	@echo "$(1): revision B, cells moved since revision A"
	@RFE_START=build/$(1)/final/6_final.odb RFE_RESULT=$$< RFE_OUT=$$@.part \
	  openroad -no_init -exit eco/moved_cells.tcl > build/$(1)_revb/logs/moved.log 2>&1 \
	  || { tail -n 20 build/$(1)_revb/logs/moved.log; exit 1; }
	@grep -h '^rfe:' build/$(1)_revb/logs/moved.log
	@mv $$@.part $$@

# Stream the GDS
build/$(1)_revb/final/6_final.gds: build/$(1)_revb/final/6_final.odb build/$(1)_revb/moved.txt flow/gds.py $(4)
	@echo "$(1): revision B, GDS"
	@$$(PYTHON_EXE) flow/gds.py $(1) build/$(1)_revb/final/6_final.def $$@ $(4) > build/$(1)_revb/logs/gds.log 2>&1 \
	 || { tail -n 30 build/$(1)_revb/logs/gds.log; exit 1; }
	@grep -h '^rfe:' build/$(1)_revb/logs/gds.log || true

.PHONY: $(1)-revb $(1)-revb-signoff
$(1)-revb: build/$(1)_revb/final/6_final.gds
$(1)-revb-signoff: build/$(1)_revb/final/6_final.gds
	$$(SIGNOFF) run signoff/$(1)_revb.toml --out build/signoff/$(1)_revb -j $$(RFE_ECO_THREADS) $$(SIGNOFF_FLAGS)
endef

$(eval $(call rfe_eco_level,rfe_lane))
$(eval $(call rfe_eco_level,rfe_top,build/rfe_lane_revb/views/rfe_lane_slow.lib,build/rfe_lane_revb/views/rfe_lane_fast.lib,\
  build/rfe_lane_revb/final/6_final.gds build/rfe_lane_revb/views/rfe_lane.lef))

# Lane views for the top, one session for each corner
# As in revision A, the views read the constraints without a driving cell on clk, with revision B's margins added.
RFE_REVB_VIEWS = build/rfe_lane_revb/views/rfe_lane.lef $(foreach corner,slow typical fast,build/rfe_lane_revb/views/rfe_lane_$(corner).lib)
$(RFE_REVB_VIEWS): RFE_ECO_VARIABLES = RFE_INPUT=build/rfe_lane_revb/final/6_final.odb \
  RFE_SPEF=build/rfe_lane_revb/final/6_final.spef RFE_SDC=build/rfe_lane_revb/views/views.sdc
$(RFE_REVB_VIEWS) &: build/rfe_lane_revb/final/6_final.odb flow/lane_views.tcl flow/scan_checks.tcl constraints/rfe_lane_func.sdc eco/constraints/rfe_lane_func.sdc
	@mkdir -p build/rfe_lane_revb/views
	sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' constraints/rfe_lane_func.sdc > build/rfe_lane_revb/views/views.sdc
	grep -q 'all_inputs -no_clocks' build/rfe_lane_revb/views/views.sdc
	grep -v '^source ' eco/constraints/rfe_lane_func.sdc >> build/rfe_lane_revb/views/views.sdc
	$(call rfe_eco_stage,rfe_lane,flow/lane_views.tcl,build/rfe_lane_revb/logs/views_slow.log,RFE_CORNER=slow RFE_LIBS="$(RFE_SLOW_LIBS)")
	$(call rfe_eco_stage,rfe_lane,flow/lane_views.tcl,build/rfe_lane_revb/logs/views_typical.log,RFE_CORNER=typical RFE_LIBS="$(RFE_TYPICAL_LIBS)")
	$(call rfe_eco_stage,rfe_lane,flow/lane_views.tcl,build/rfe_lane_revb/logs/views_fast.log,RFE_CORNER=fast RFE_LIBS="$(RFE_FAST_LIBS)")

# The top's rounds route every signal net again, as its closing rounds do, and end as those do with the first
# stubborn-tiles round (eco/eco.tcl, route_changed)
build/rfe_top_revb/eco1/6_eco.odb build/rfe_top_revb/eco2/6_eco.odb build/rfe_top_revb/eco3/6_eco.odb: \
  private export RFE_ROUTE_ITERATIONS = 6

# The nets that each round's markers name are routed again
RFE_TOP_REVB_SLOW = $(RFE_SLOW_LIBS) build/rfe_lane_revb/views/rfe_lane_slow.lib
RFE_TOP_REVB_FAST = $(RFE_FAST_LIBS) build/rfe_lane_revb/views/rfe_lane_fast.lib
define rfe_eco_reroutes
$$(eval $$(call rfe_reroute,$(1),build/$(1)_revb/eco1,build/$(1)_revb/eco1/6_eco.odb,\
  build/$(1)_revb/eco1/6_rerouted.odb,eco/constraints/$(1)_func.sdc,$(2),$(3),$$(RFE_ECO_THREADS)))
$$(eval $$(call rfe_reroute,$(1),build/$(1)_revb/eco2,build/$(1)_revb/eco2/6_eco.odb,\
  build/$(1)_revb/eco2/6_rerouted.odb,eco/constraints/$(1)_func.sdc,$(2),$(3),$$(RFE_ECO_THREADS)))
$$(eval $$(call rfe_reroute,$(1),build/$(1)_revb/eco3,build/$(1)_revb/eco3/6_eco.odb,\
  build/$(1)_revb/final/6_final.odb,eco/constraints/$(1)_func.sdc,$(2),$(3),$$(RFE_ECO_THREADS)))
endef
$(eval $(call rfe_eco_reroutes,rfe_lane,$(RFE_SLOW_LIBS),$(RFE_FAST_LIBS)))
$(eval $(call rfe_eco_reroutes,rfe_top,$(RFE_TOP_REVB_SLOW),$(RFE_TOP_REVB_FAST)))

# The top's sign-off run reads the lane's
rfe_top-revb-signoff: rfe_lane-revb-signoff

.PHONY: revb revb-signoff
revb: rfe_lane-revb rfe_top-revb
revb-signoff: rfe_top-revb-signoff
