# Project checks

# Every check reads what the flow left in build/ and builds nothing else.
# CHECKS_STAGE names the database under build/LEVEL, 3_place for placed layouts before routing, and
# CHECKS_STAGE_rfe_top or CHECKS_STAGE_rfe_lane sets one level apart.
CHECKS_STAGE ?= final/6_final
checks_stage = $(if $(filter %_revb,$(1)),final/6_final,$(or $(CHECKS_STAGE_$(1)),$(CHECKS_STAGE)))
checks_database = build/$(1)/$(call checks_stage,$(1)).odb
checks_final = $(findstring final,$(call checks_stage,$(1)))
CHECKS_CLOCKS ?= $(if $(and $(call checks_final,rfe_top),$(call checks_final,rfe_lane)),propagated,ideal)
CHECKS_REVB_SDCS ?= $(wildcard eco/constraints/*.sdc)
CHECKS_LEVELS = rfe_lane rfe_top
# Revision B is held to the same hold-buffer, SLVT and scan targets, on its final layouts
CHECKS_REVB_LEVELS = rfe_lane_revb rfe_top_revb
checks_base = $(patsubst %_revb,%,$(1))
CHECKS_OPENROAD = openroad -no_init -exit -threads 4
CHECKS_BANNER = '^(OpenROAD |Features |This program|Components )'

# Liberty of a level at a corner, the lane's own view at the top
checks_upper = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))
checks_libs = $(RFE_$(call checks_upper,$(1))_LIBS) $(if $(filter rfe_top,$(2)),build/rfe_lane/views/rfe_lane_$(1).lib)
checks_level = $(or $(filter $(CHECKS_LEVELS) $(CHECKS_REVB_LEVELS),$(1)),$(error no level $(1)))
checks_sdc_level = $(call checks_level,$(word 1,$(subst _, ,$(notdir $(1))))_$(word 2,$(subst _, ,$(notdir $(1)))))

# Run an OpenROAD or OpenSTA session with its log in build/checks, show its verdict lines, and the log's end on failure
checks_tool = mkdir -p $(dir $(2)) && { $(1) > $(2) 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|  |[a-z_]+:)' $(2); \
  [ $$code -eq 0 ] || { grep -q '^FAIL' $(2) || tail -n 4 $(2); echo "see $(2)"; status=1; }; }

# Write a level's netlist from its database: level, netlist
checks_netlist = $(call checks_tool,CHECK_DATABASE=$(call checks_database,$(1)) CHECK_NETLIST=$(2) \
  $(CHECKS_OPENROAD) checks/write_netlist.tcl,$(2).log)

# Sign-off's name for a corner's SPEF
checks_spef_corner = $(subst slow,SS,$(subst typical,TT,$(subst fast,FF,$(1))))

# Set spef to a level's parasitics at a corner: signoff's SPEF of the final layout, else one extracted or estimated here
# level, corner, SPEF to write when signoff has none
checks_parasitics = spef=$(or $(if $(call checks_final,$(1)),$(wildcard build/signoff/$(1)/parasitics/$(call checks_spef_corner,$(2)).spef)),$(3)); \
  if [ "$$spef" = "$(3)" ] && [ ! -f "$(3).done" ]; then \
    $(call checks_tool,CHECK_DATABASE=$(call checks_database,$(1)) CHECK_LIBS="$(call checks_libs,slow,$(1))" \
      CHECK_SPEF=$(3) $(CHECKS_OPENROAD) checks/parasitics.tcl,$(3).log) && touch $(3).done; \
  fi

# Scan shift through every chain
# Revision B keeps revision A's chains, and its top holds revision B's lanes.
check-scan-%:
	@echo "check: scan shift of $(call checks_level,$*) at $(call checks_stage,$*)"
	@status=0; $(call checks_netlist,$*,build/checks/$*/scan/netlist.v); \
	 $(if $(filter rfe_top%,$*),$(call checks_netlist,$(subst top,lane,$*),build/checks/$*/scan/rfe_lane.v);) \
	 [ $$status -eq 0 ] || exit 1; \
	 $(PYTHON) checks/scan_shift.py $(call checks_base,$*) build/checks/$*/scan/netlist.v build/$(call checks_base,$*)/scan_chains.txt \
	   $(if $(filter rfe_top%,$*),--lane-netlist build/checks/$*/scan/rfe_lane.v --lane-chains build/rfe_lane/scan_chains.txt)

# SLVT share of the cells
check-slvt-%:
	@echo "check: SLVT share of $(call checks_level,$*) at $(call checks_stage,$*)"
	@$(PYTHON) checks/slvt_share.py $(call checks_database,$*) 2>&1 | grep -v -E $(CHECKS_BANNER); exit $${PIPESTATUS[0]}

# Hold buffer area
check-hold-%:
	@echo "check: hold buffer area of $(call checks_level,$*) at $(call checks_stage,$*)"
	@$(PYTHON) checks/hold_buffers.py $(call checks_base,$*) $(call checks_database,$*) 2>&1 | grep -v -E $(CHECKS_BANNER); exit $${PIPESTATUS[0]}

# Clock slew at every corner in both modes
check-clock-slew-%:
	@echo "check: clock slew of $(call checks_level,$*) at $(call checks_stage,$*)"
	@rm -f build/checks/$*/clock_slew/parasitics.spef.done
	@status=0; \
	 $(foreach corner,slow typical fast,$(call checks_parasitics,$*,$(corner),build/checks/$*/clock_slew/parasitics.spef); \
	   $(foreach mode,func shift,$(call checks_tool,CHECK_LEVEL=$* CHECK_DATABASE=$(call checks_database,$*) \
	     CHECK_CORNER=$(corner) CHECK_LIBS="$(call checks_libs,$(corner),$*)" CHECK_SDC=constraints/$*_$(mode).sdc \
	     CHECK_SPEF=$$spef $(CHECKS_OPENROAD) checks/clock_slew.tcl,build/checks/$*/clock_slew/$(corner)_$(mode).log);)) \
	 exit $$status

# Revision B constraints, each read on its level's database
.PHONY: check-revb-sdc check-flat-timing project-checks
check-revb-sdc:
	@echo "check: revision B constraints $(or $(CHECKS_REVB_SDCS),(none found))"
	@[ -n "$(CHECKS_REVB_SDCS)" ] || { echo "FAIL revb_sdc: no revision B SDC in eco/constraints"; exit 1; }
	@status=0; \
	 $(foreach sdc,$(CHECKS_REVB_SDCS),$(call checks_tool,CHECK_SDC=$(sdc) \
	   CHECK_DATABASE=$(call checks_database,$(call checks_sdc_level,$(sdc))) \
	   CHECK_LIBS="$(call checks_libs,slow,$(call checks_sdc_level,$(sdc)))" \
	   $(CHECKS_OPENROAD) checks/revb_sdc.tcl,build/checks/revb_sdc/$(basename $(notdir $(sdc))).log);) \
	 exit $$status

# Flat timing of the top with the lanes' own netlists and parasitics
check-flat-timing:
	@echo "check: flat timing of rfe_top at $(call checks_stage,rfe_top) and rfe_lane at $(call checks_stage,rfe_lane), clocks $(CHECKS_CLOCKS)"
	@rm -f build/checks/flat/rfe_top.spef.done build/checks/flat/rfe_lane.spef.done
	@status=0; \
	 $(call checks_netlist,rfe_top,build/checks/flat/rfe_top.v); \
	 $(call checks_netlist,rfe_lane,build/checks/flat/rfe_lane.v); \
	 [ $$status -eq 0 ] || exit 1; \
	 $(foreach corner,slow fast,$(call checks_parasitics,rfe_top,$(corner),build/checks/flat/rfe_top.spef); top_spef=$$spef; \
	   $(call checks_parasitics,rfe_lane,$(corner),build/checks/flat/rfe_lane.spef); lane_spef=$$spef; \
	   $(call checks_tool,CHECK_CORNER=$(corner) CHECK_LIBS="$(call checks_libs,$(corner),rfe_lane)" \
	     CHECK_TOP_NETLIST=build/checks/flat/rfe_top.v CHECK_LANE_NETLIST=build/checks/flat/rfe_lane.v \
	     CHECK_TOP_SPEF=$$top_spef CHECK_LANE_SPEF=$$lane_spef CHECK_SDC=constraints/rfe_top_func.sdc CHECK_CLOCKS=$(CHECKS_CLOCKS) \
	     sta -no_init -no_splash -threads 4 -exit checks/flat_timing.tcl,build/checks/flat/$(corner).log);) \
	 exit $$status

# Every check in turn, failing at the end if any failed
CHECKS_TARGETS = $(foreach level,$(CHECKS_LEVELS),check-scan-$(level) check-slvt-$(level) check-hold-$(level) \
  check-clock-slew-$(level)) $(foreach level,$(CHECKS_REVB_LEVELS),check-scan-$(level) check-slvt-$(level) \
  check-hold-$(level)) check-revb-sdc check-flat-timing check-lane-abstract
project-checks:
	@failed=""; \
	 for target in $(CHECKS_TARGETS); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	 if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; echo "project checks passed"

# Lane pin table in the integration notes, from the routed lane
LANE_PINS_DATABASE ?= $(call checks_database,rfe_lane)
.PHONY: lane-pin-table
lane-pin-table:
	@echo "lane pins: table of $(LANE_PINS_DATABASE)"
	@$(PYTHON) checks/lane_pins.py $(LANE_PINS_DATABASE) build/checks/lane_pins/pin_table.rst doc/integration.rst \
	  2>&1 | grep -v -E $(CHECKS_BANNER); exit $${PIPESTATUS[0]}

# Lane timing views against the lane's own timing at each corner, for both revisions, whose views are the ones handed off
# Each corner is timed in a session of its own on the views' constraint copy and sign-off's parasitics, and again
# only when an input is newer than its last timing. The inputs are tested in the recipe rather than named as
# prerequisites, since make would otherwise rebuild the lane from a work tree newer than build/.
# CHECKS_LANE_VIEWS points revision A's comparison at other views without timing the lane again.
CHECKS_LANE_LEVELS = rfe_lane rfe_lane_revb
CHECKS_LANE_VIEWS ?= build/rfe_lane/views
checks_lane_views = $(if $(filter rfe_lane,$(1)),$(CHECKS_LANE_VIEWS),build/$(1)/views)
lane_abstract_inputs = checks/lane_abstract.tcl build/$(1)/final/6_final.odb build/$(1)/views/views.sdc

# Time a lane at one corner: lane level, corner
lane_abstract_timing = output=build/checks/lane_abstract/$(1)/$(2).txt; \
  spef=build/signoff/$(1)/parasitics/$(call checks_spef_corner,$(2)).spef; stale=0; \
  for input in $(call lane_abstract_inputs,$(1)) $$spef; do [ -f $$input ] && [ -f $$output ] && [ ! $$input -nt $$output ] || stale=1; done; \
  if [ $$stale -eq 0 ]; then echo "lane_abstract: $(1) $(2) timing in $$output is current"; else \
    mkdir -p build/checks/lane_abstract/$(1); rm -f $$output; \
    CHECK_CORNER=$(2) CHECK_LIBS="$(call checks_libs,$(2),rfe_lane)" CHECK_DATABASE=build/$(1)/final/6_final.odb \
    CHECK_SDC=build/$(1)/views/views.sdc CHECK_SPEF=$$spef CHECK_OUTPUT=$$output.part \
    openroad -no_init -exit -threads 3 checks/lane_abstract.tcl 2>&1 | tee build/checks/lane_abstract/$(1)/$(2).log \
    | grep --line-buffered -E '^(PASS|FAIL|lane_abstract)'; \
    if [ $${PIPESTATUS[0]} -eq 0 ]; then mv $$output.part $$output; \
    else echo "see build/checks/lane_abstract/$(1)/$(2).log"; status=1; fi; \
  fi

# Compare one lane level's views: lane level
lane_abstract_compare = echo "check: lane timing views in $(call checks_lane_views,$(1)) against $(1)'s own timing"; \
  $(foreach corner,slow typical fast,$(call lane_abstract_timing,$(1),$(corner));) \
  [ $$status -ne 0 ] || $(PYTHON) checks/lane_abstract.py --views $(call checks_lane_views,$(1)) \
    --measured build/checks/lane_abstract/$(1) --table build/checks/lane_abstract/$(1)/table.rst || status=1;

.PHONY: check-lane-abstract lane-abstract-table
check-lane-abstract:
	@status=0; $(foreach level,$(CHECKS_LANE_LEVELS),$(call lane_abstract_compare,$(level))) exit $$status

lane-abstract-table:
	@echo "lane timing views: tables of build/rfe_lane/views"
	@status=0; $(foreach corner,slow typical fast,$(call lane_abstract_timing,rfe_lane,$(corner));) \
	 [ $$status -eq 0 ] || exit 1; \
	 $(PYTHON) checks/lane_abstract.py --measured build/checks/lane_abstract/rfe_lane --doc doc/integration.rst
