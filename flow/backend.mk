# Clock tree, routing, fill and stream out

RFE_HOLD_MARGIN ?= 10
# Least setup and hold slack, in ps, that the port-skew trim may leave where there was more
RFE_TRIM_MARGIN ?= 3
rfe_lane_FAST_LIBS = $(RFE_FAST_LIBS)
rfe_top_FAST_LIBS = $(RFE_FAST_LIBS) build/rfe_lane/views/rfe_lane_fast.lib

# Run one stage at the slow and fast corners: level, script, input, output, 1 once the tree is built
define rfe_corner_stage
	@mkdir -p build/$(1)/logs $(dir $(4))
	@echo "$(1): $(notdir $(4)) from $(notdir $(3))"
	@RFE_LEVEL=$(1) RFE_INPUT=$(3) RFE_OUTPUT=$(4) RFE_LAYERS=$($(1)_LAYERS) RFE_TREE=$(5) \
	 RFE_SLOW_LIBS="$($(1)_LIBS)" RFE_FAST_LIBS="$($(1)_FAST_LIBS)" RFE_SDC=constraints/$(1)_func.sdc \
	 RFE_BUILD=build/$(1) RFE_DONT_USE="$(RFE_DONT_USE)" RFE_HOLD_MARGIN=$(RFE_HOLD_MARGIN) \
	 openroad -no_init -exit -threads $(or $($(1)_THREADS),$(RFE_THREADS)) $(2) > build/$(1)/logs/$(basename $(notdir $(4))).log 2>&1 \
	 || { tail -n 30 build/$(1)/logs/$(basename $(notdir $(4))).log; exit 1; }
	@grep -h '^rfe:' build/$(1)/logs/$(basename $(notdir $(4))).log || true
	@! grep -h 'STA-0[0-9]*\] .* not found' build/$(1)/logs/$(basename $(notdir $(4))).log
endef

define rfe_backend
build/$(1)/4_cts.odb: build/$(1)/3_place.odb flow/cts.tcl flow/corners.tcl flow/mirror.tcl flow/mirror_session.tcl
	$$(call rfe_corner_stage,$(1),flow/cts.tcl,$$<,$$@,0)

build/$(1)/5_1_grt.odb: build/$(1)/4_cts.odb flow/global_route.tcl flow/clock_balance.tcl flow/lift_crossings.tcl flow/corners.tcl
	$$(call rfe_corner_stage,$(1),flow/global_route.tcl,$$<,$$@,1)

build/$(1)/5_2_route.odb: build/$(1)/5_1_grt.odb flow/detail_route.tcl flow/corners.tcl
	$$(call rfe_corner_stage,$(1),flow/detail_route.tcl,$$<,$$@,1)

build/$(1)/6_1_finish.odb: build/$(1)/5_2_route.odb flow/finish.tcl flow/corners.tcl
	$$(call rfe_corner_stage,$(1),flow/finish.tcl,$$<,$$@,1)

# Last repairs of hold and slew on the routed layout, by the ECO stage with this revision's constraints
# The routed lane at depth 6 (run lane-10) missed hold at FF by 7.8 ps on three inputs and had four pins over 100 ps,
# all after the last repair at global route.
build/$(1)/closing/6_2_closing.odb: build/$(1)/6_1_finish.odb eco/eco.tcl flow/lift_crossings.tcl constraints/$(1)_func.sdc
	@mkdir -p build/$(1)/closing
	@echo "$(1): closing/6_2_closing.odb from 6_1_finish.odb, closing repairs"
	@RFE_REVISION=A RFE_BUILD=build/$(1)/closing RFE_LAYERS=$($(1)_LAYERS) RFE_DONT_USE="$(RFE_DONT_USE)" \
	 RFE_INPUT=build/$(1)/6_1_finish.odb RFE_OUTPUT=$$@ RFE_SDC=constraints/$(1)_func.sdc RFE_SPEF_DIR=build/$(1)/closing \
	 RFE_SLOW_LIBS="$($(1)_LIBS)" RFE_FAST_LIBS="$($(1)_FAST_LIBS)" \
	 openroad -no_init -exit -threads $$(or $$($(1)_THREADS),$$(RFE_THREADS)) eco/eco.tcl > build/$(1)/logs/6_2_closing.log 2>&1 \
	 || { tail -n 30 build/$(1)/logs/6_2_closing.log; exit 1; }
	@grep -h '^rfe:' build/$(1)/logs/6_2_closing.log || true

# Port-skew trim: tree buffers above late or early port registers change threshold flavour in place, and the
# closing stage's extraction is kept. Lane-10 had 46 port registers up to 47.95 ps after the mean at SS, against
# 45.45 ps; two split buffers at SLVT brought the worst to 40.1 ps (lane-11), slacks unchanged in this stage's timing.
build/$(1)/final/6_final.odb: $(or $($(1)_CLOSED),build/$(1)/closing/6_2_closing.odb) flow/port_skew.tcl constraints/$(1)_func.sdc
	@mkdir -p build/$(1)/final
	@echo "$(1): final/6_final.odb from $$(patsubst build/$(1)/%,%,$$<), port-skew trim"
	@RFE_INPUT=$$< RFE_SPEF=$$(basename $$<).spef RFE_OUTPUT=$$@ RFE_SDC=constraints/$(1)_func.sdc \
	 RFE_SLOW_LIBS="$($(1)_LIBS)" RFE_FAST_LIBS="$($(1)_FAST_LIBS)" RFE_TRIM_MARGIN=$(RFE_TRIM_MARGIN) \
	 openroad -no_init -exit -threads $$(RFE_THREADS) flow/port_skew.tcl > build/$(1)/logs/6_3_skew.log 2>&1 \
	 || { tail -n 30 build/$(1)/logs/6_3_skew.log; exit 1; }
	@grep -h '^rfe:' build/$(1)/logs/6_3_skew.log

build/$(1)/final/6_final.gds: build/$(1)/final/6_final.odb flow/gds.py $(2)
	@echo "$(1): $$(notdir $$@) from 6_final.def"
	@$$(PYTHON_EXE) flow/gds.py $(1) build/$(1)/final/6_final.def $$@ $(3) > build/$(1)/logs/6_gds.log 2>&1 \
	 || { tail -n 30 build/$(1)/logs/6_gds.log; exit 1; }
	@grep -h '^rfe:' build/$(1)/logs/6_gds.log || true

# Picture of the final layout's cells, coloured by unit
build/$(1)/final.png: build/$(1)/final/6_final.odb flow/image.py
	$$(PYTHON_EXE) flow/image.py build/$(1)/final/6_final.def $$@ $(filter %.lef,$(3)) $$($(1)_IMAGE_BLOCKS)

doc/images/$(1)_final.png: build/$(1)/final.png
	@mkdir -p doc/images
	cp $$< $$@

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-signoff $(1)-final-image
$(1)-final-image: doc/images/$(1)_final.png
$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_1_grt.odb
$(1)-route: build/$(1)/5_2_route.odb
$(1)-final: build/$(1)/final/6_final.odb
$(1)-gds: build/$(1)/final/6_final.gds
$(1)-signoff: build/$(1)/final/6_final.gds
	$$(SIGNOFF) run signoff/$(1).toml --out build/signoff/$(1) -j $$(RFE_THREADS) $$(SIGNOFF_FLAGS)
endef

# The top's detailed routes take twelve threads, since nothing else runs beside them; its closing stage routes
# every signal net again, and the finish stage between them takes twelve too
# The settings are private: a target-specific setting passes to the prerequisites that make builds for that target,
# so 'make rfe_top-gds' from an empty folder had run every earlier stage on twelve threads, where building up to
# global route first ran them on six. The tree stage's database differs between the two (a clean clone and top-25,
# from byte-identical placed databases and lane views), so each stage now takes the same count however make is
# called.
build/rfe_top/5_2_route.odb: private rfe_top_THREADS = 12
build/rfe_top/6_1_finish.odb: private rfe_top_THREADS = 12
build/rfe_top/closing/6_2_closing.odb: private rfe_top_THREADS = 12

# The top's closing routes end with their first stubborn-tiles round, the seventh (eco/eco.tcl, route_changed)
# That round took the router to 42.8 GB on top-34, of the machine's 47 GB, so nothing else may run beside a top route.
build/rfe_top/closing/6_2_closing.odb build/rfe_top/closing2/6_2_closing.odb: private export RFE_ROUTE_ITERATIONS = 6

# The top's closing rounds repair hold to 15 ps, where a level without lanes repairs to 5 (eco/eco.tcl)
# A top round times its repairs on the start layout's extraction with the new nets unwired, and then routes every
# signal net again. Top-35's rounds each repaired hold to +5 ps and extracted -21.4 ps at FF (the first) and +3.2 ps
# (the second), and its sign-off run read -0.9 ps at SS (runs/top_sixteenth_route.rst).
build/rfe_top/closing/6_2_closing.odb build/rfe_top/closing2/6_2_closing.odb: private export RFE_HOLD_MARGIN_ECO = 15
# The last closing round repairs hold again after its setup repair (eco/eco.tcl)
build/rfe_top/closing2/6_2_closing.odb: private export RFE_HOLD_AFTER_SETUP = 1

# Route again the nets that a route's markers name: level, round folder, input layout, output layout, constraints,
# the libraries at the slow and fast corners, and the thread count
# A closing or revision B round's route can end with shorts: the top's routes end after the router's seventh round,
# and top-35's first closing round left 24 markers on one net routed on M6 across lane 0's straps and obstruction; a
# lane build's closing route ended its twelve rounds with a short between two signal nets on M2
# (runs/reproducibility.rst). The stage stops where a short is left after three tries, and its layout carries its own
# extraction for the next stage.
define rfe_reroute
$(4): $(3) flow/reroute_markers.tcl flow/corners.tcl $(5)
	@mkdir -p $(2)/reroute
	@echo "$(1): $$(patsubst build/%,%,$$@) from $$(patsubst build/%,%,$$<), markers rerouted"
	@RFE_MARKERS=$(2)/route_drc.rpt RFE_INPUT=$$< RFE_OUTPUT=$$@ RFE_BUILD=$(2)/reroute RFE_LAYERS=$$($(1)_LAYERS) \
	 RFE_SLOW_LIBS="$(6)" RFE_FAST_LIBS="$(7)" RFE_SDC=$(5) RFE_DONT_USE="$$(RFE_DONT_USE)" \
	 openroad -no_init -exit -threads $(8) flow/reroute_markers.tcl > $(2)/reroute.log 2>&1 \
	 || { tail -n 30 $(2)/reroute.log; exit 1; }
	@grep -h '^rfe:' $(2)/reroute.log
endef
rfe_lane_CLOSED = build/rfe_lane/closing/6_2_rerouted.odb
$(eval $(call rfe_reroute,rfe_lane,build/rfe_lane/closing,build/rfe_lane/closing/6_2_closing.odb,\
  build/rfe_lane/closing/6_2_rerouted.odb,constraints/rfe_lane_func.sdc,$(rfe_lane_LIBS),$(rfe_lane_FAST_LIBS),$(RFE_THREADS)))
$(eval $(call rfe_reroute,rfe_top,build/rfe_top/closing,build/rfe_top/closing/6_2_closing.odb,\
  build/rfe_top/closing/6_2_rerouted.odb,constraints/rfe_top_func.sdc,$(rfe_top_LIBS),$(rfe_top_FAST_LIBS),12))
$(eval $(call rfe_reroute,rfe_top,build/rfe_top/closing2,build/rfe_top/closing2/6_2_closing.odb,\
  build/rfe_top/closing2/6_2_rerouted.odb,constraints/rfe_top_func.sdc,$(rfe_top_LIBS),$(rfe_top_FAST_LIBS),12))

# The top's closing stage runs twice, the second round on the first round's extraction
# A round's repairs time their new nets without wires, since the start layout's extraction cannot be mixed with
# estimates, and the round then routes every signal net again. Top-20's one round estimated +7.5 ps at SS and
# extracted -190.3 ps, through a repeater that it had added on a 33.5 fF net.
rfe_top_CLOSED = build/rfe_top/closing2/6_2_rerouted.odb
build/rfe_top/closing2/6_2_closing.odb: build/rfe_top/closing/6_2_rerouted.odb eco/eco.tcl flow/lift_crossings.tcl constraints/rfe_top_func.sdc
	@mkdir -p build/rfe_top/closing2
	@echo "rfe_top: closing2/6_2_closing.odb from closing/6_2_rerouted.odb, second closing round"
	@RFE_REVISION=A2 RFE_BUILD=build/rfe_top/closing2 RFE_LAYERS=$(rfe_top_LAYERS) RFE_DONT_USE="$(RFE_DONT_USE)" \
	 RFE_INPUT=$< RFE_OUTPUT=$@ RFE_SDC=constraints/rfe_top_func.sdc RFE_SPEF_DIR=build/rfe_top/closing2 \
	 RFE_SLOW_LIBS="$(rfe_top_LIBS)" RFE_FAST_LIBS="$(rfe_top_FAST_LIBS)" \
	 openroad -no_init -exit -threads 12 eco/eco.tcl > build/rfe_top/logs/6_2_closing2.log 2>&1 \
	 || { tail -n 30 build/rfe_top/logs/6_2_closing2.log; exit 1; }
	@grep -h '^rfe:' build/rfe_top/logs/6_2_closing2.log || true

# The top's picture draws the cells of every lane from the lane's final layout
rfe_top_IMAGE_BLOCKS = --block rfe_lane=build/rfe_lane/final/6_final.def
build/rfe_top/final.png: build/rfe_lane/final/6_final.odb

$(eval $(call rfe_backend,rfe_lane,,))
$(eval $(call rfe_backend,rfe_top,build/rfe_lane/final/6_final.gds,build/rfe_lane/final/6_final.gds build/rfe_lane/views/rfe_lane.lef))

# Lane views from the final layout, one session for each corner
# With several corners loaded, the fast view would get the slow corner's clock-to-output and hide hold misses at the top.
# write_timing_model counts the clock port's driving cell into every arc, so the views read a copy of the
# constraints without one on clk.
$(RFE_VIEWS) &: build/rfe_lane/final/6_final.odb flow/lane_views.tcl flow/scan_checks.tcl constraints/rfe_lane_func.sdc
	@mkdir -p build/rfe_lane/views
	sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' constraints/rfe_lane_func.sdc > build/rfe_lane/views/views.sdc
	grep -q 'all_inputs -no_clocks' build/rfe_lane/views/views.sdc
	@for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(RFE_SLOW_LIBS)";; typical) libs="$(RFE_TYPICAL_LIBS)";; fast) libs="$(RFE_FAST_LIBS)";; esac; \
	  RFE_LIBS="$$libs" RFE_CORNER=$$corner RFE_INPUT=build/rfe_lane/final/6_final.odb RFE_SPEF=build/rfe_lane/final/6_final.spef \
	  RFE_SDC=build/rfe_lane/views/views.sdc RFE_BUILD=build/rfe_lane \
	  openroad -no_init -exit -threads $(RFE_THREADS) flow/lane_views.tcl > build/rfe_lane/logs/views_$$corner.log 2>&1 \
	  || { tail -n 30 build/rfe_lane/logs/views_$$corner.log; exit 1; }; \
	  grep -h '^rfe:' build/rfe_lane/logs/views_$$corner.log; \
	done

build/rfe_top/4_cts.odb: $(RFE_VIEWS)

.PHONY: rfe_lane-views
rfe_lane-views: $(RFE_VIEWS)
