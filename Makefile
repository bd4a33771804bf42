# Axinite-ME implementation

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# Speed grade: 1188 (1,188 MHz, the default) or 1250 (1,250 MHz). The
# default grade builds in build/ as it always has; another grade builds in
# build/GRADE/ and signs off with its own configurations. The constraints
# read the grade from SPEED_GRADE.
GRADE ?= 1188
GRADES = 1188 1250
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
export SPEED_GRADE = $(GRADE)
ifeq ($(GRADE),1188)
BUILD = build
GRADE_SUFFIX =
else
BUILD = build/$(GRADE)
GRADE_SUFFIX = _$(GRADE)
endif

# Real path of the grade's build folder, for the tools that refuse a link
BUILD_REAL = $(shell readlink -m $(BUILD))

# Sign-off configurations of the grade
LANE_CONFIG = signoff/axinite_lane$(GRADE_SUFFIX).toml
TOP_CONFIG = signoff/axinite_top$(GRADE_SUFFIX).toml
LANE_ECO_CONFIG = signoff/axinite_lane$(GRADE_SUFFIX)_eco.toml
TOP_ECO_CONFIG = signoff/axinite_top$(GRADE_SUFFIX)_eco.toml

# Sources
PACKAGE_RTL = rtl/axinite_pkg.sv
COMMON_RTL = rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/sync_cell.sv rtl/common/window_ram.sv
LANE_RTL = $(PACKAGE_RTL) $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))

# Write a stage's input sum. The file changes, and with it its time, only
# when the content of an input or a setting changes, so that a stage is
# redone for a change of content and not for a new file time.
define input_sum
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $$(basename $$(@F)) changed"; fi
endef

# ---------------------------------------------------------------------------
# Lane partition
# ---------------------------------------------------------------------------

LANE = $(BUILD)/lane
LANE_SETTINGS = flow/lane
LANE_FLOW_HOME = $(LANE)/flow
LANE_RESULTS = $(LANE_FLOW_HOME)/results/asap7/axinite_lane/base
LANE_REPORTS = $(LANE_FLOW_HOME)/reports/asap7/axinite_lane/base
LANE_LOGS = $(LANE_FLOW_HOME)/logs/asap7/axinite_lane/base
LANE_SDC = flow/constraints/lane.sdc
LANE_COMMON_SETTINGS = $(LANE_SETTINGS)/config.mk tools/tools.mk tools/router_settings.tcl

# Run one or more steps of the open flow on the lane
LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(LANE_FLOW_HOME) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(LANE)/synth.v \
  $(PLACE_ROUTE_SETTINGS)

# Save a step's database with a DEF beside it
define save_lane_step
	cp $(LANE_RESULTS)/$(1).odb $(LANE)/$(2).odb
	cp $(LANE_RESULTS)/$(1).sdc $(LANE)/$(2).sdc
	DATABASE=$(LANE)/$(2).odb DEF=$(LANE)/$(2).def $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) $(LANE_SETTINGS)/write_def.tcl > $(LANE)/$(2).def.log
endef

# Put a saved database back where the open flow reads it, so that a stage
# starts from what build/lane/ holds
define restore_lane_step
	mkdir -p $(LANE_RESULTS)
	cp $(LANE)/$(1).odb $(LANE_RESULTS)/$(2).odb
	cp $(LANE)/$(1).sdc $(LANE_RESULTS)/$(2).sdc
endef

.PHONY: lane lane-synth lane-floorplan lane-place lane-timing lane-picture lane-check-floorplan
lane: lane-place lane-check-floorplan

# Synthesis
lane-synth: $(LANE)/synth.v

$(eval $(call input_sum,$(LANE)/sums/synth.sum,$(LANE_RTL) $(SYNTHESIS_SCRIPT) $(LANE_SDC) tools/tools.mk,$(THREADS) GRADE=$(GRADE)))

$(LANE)/synth.v: $(LANE)/sums/synth.sum
	@echo "Synthesizing the lane"
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) axinite_lane $(LANE_SDC) $(LANE)/synth.new.v $(LANE)/synth_reports $(THREADS) $(LANE_RTL) > $(LANE)/synth.log 2>&1
	mv $(LANE)/synth.new.v $@

# Floorplan, scan swap, memories, taps, power grid and pins
LANE_FLOORPLAN_INPUTS = $(LANE)/synth.v $(LANE_SDC) $(LANE_COMMON_SETTINGS) $(LANE_SETTINGS)/floorplan.mk \
  $(LANE_SETTINGS)/scan_swap.tcl $(LANE_SETTINGS)/macro_place.tcl $(LANE_SETTINGS)/pdn.tcl $(LANE_SETTINGS)/pins.tcl

lane-floorplan: $(LANE)/floorplan.odb

$(eval $(call input_sum,$(LANE)/sums/floorplan.sum,$(LANE_FLOORPLAN_INPUTS)))

$(LANE)/floorplan.odb: $(LANE)/sums/floorplan.sum | $(LANE)/synth.v
	@echo "Floorplanning the lane"
	rm -rf $(LANE_RESULTS) $(LANE_REPORTS) $(LANE_LOGS)
	mkdir -p $(LANE_RESULTS)
	cp $(LANE)/synth.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth do-floorplan > $(LANE)/floorplan.log 2>&1
	$(call save_lane_step,2_floorplan,floorplan)

# Global placement, scan stitching, repair and detailed placement
LANE_PLACE_INPUTS = $(LANE)/floorplan.odb $(LANE_COMMON_SETTINGS) $(LANE_SETTINGS)/place.mk $(LANE_SETTINGS)/scan_stitch.tcl \
  $(LANE_SETTINGS)/place_repair.tcl $(LANE_SETTINGS)/vt_budget.tcl

lane-place: $(LANE)/place.odb

$(eval $(call input_sum,$(LANE)/sums/place.sum,$(LANE_PLACE_INPUTS)))

$(LANE)/place.odb: $(LANE)/sums/place.sum | $(LANE)/floorplan.odb
	@echo "Placing the lane"
	$(call restore_lane_step,floorplan,2_floorplan)
	$(LANE_FLOW) do-place > $(LANE)/place.log 2>&1
	$(call save_lane_step,3_place,place)

# Timing at both corners and routing demand of the placement
lane-timing: $(LANE)/place_timing.txt $(LANE)/place_congestion.txt

$(LANE)/place_%.txt: $(LANE)/place.odb $(LANE_SETTINGS)/report_%.tcl
	$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/$(LANE_SETTINGS)/report_$*.tcl \
	  LANE_DATABASE=$(CURDIR)/$(LANE)/place.odb LANE_SDC=$(CURDIR)/$(LANE)/place.sdc \
	  LANE_REPORT=$(CURDIR)/$@ run > $(LANE)/place_$*.log 2>&1

# Picture of the placement
lane-picture: $(LANE)/place.png

$(LANE)/place.png: $(LANE)/place.odb $(LANE_SETTINGS)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(LANE)/place.def IMAGE=$@ \
	  $(VIEWER) -exit -no_splash -threads $(THREADS) $(LANE_SETTINGS)/picture.tcl > $(LANE)/place_picture.log 2>&1

# Floorplan and scan targets on the placed lane
lane-check-floorplan: $(LANE)/place.odb
	python3 flow/check_floorplan.py --def $(LANE)/place.def --settings $(LANE_SETTINGS)/config.mk

# Timing, clock tree and hold buffers of a saved stage. The third argument
# names its parasitics: placement or global_routing estimates, or a SPEF.
define report_lane_stage
	$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/$(LANE_SETTINGS)/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_timing \
	  LANE_DATABASE=$(CURDIR)/$(LANE)/$(1).odb LANE_SDC=$(CURDIR)/$(LANE)/$(1).sdc LANE_PARASITICS=$(2) \
	  LANE_REPORT=$(CURDIR)/$(LANE)/$(1)_timing.txt run > $(LANE)/$(1)_timing.log 2>&1
endef

# Picture of a saved stage's DEF, named by the fourth argument, with the
# layers and kinds of nets given
define picture_lane_stage
	QT_QPA_PLATFORM=offscreen DEF=$(LANE)/$(1).def IMAGE=$(LANE)/$(4).png PICTURE_LAYERS="$(2)" PICTURE_NETS="$(3)" \
	  $(VIEWER) -exit -no_splash -threads $(THREADS) $(LANE_SETTINGS)/picture_stage.tcl > $(LANE)/$(4)_picture.log 2>&1
endef

# The reserved band of a DEF holds no M6
LANE_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
define check_lane_band
	python3 $(LANE_SETTINGS)/check_band.py --def $(1) --tech-lef $(LANE_TECH_LEF) --layer M6 \
	  --band $$(sed -n 's/^export LANE_BAND_HEIGHT = //p' $(LANE_SETTINGS)/floorplan.mk)
endef

.PHONY: lane-cts lane-route lane-gds lane-views lane-clock-slew

# Clock tree, memory clock lead, and setup and hold repair at both corners
LANE_CTS_INPUTS = $(LANE)/place.odb $(LANE_SDC) $(LANE_COMMON_SETTINGS) $(LANE_SETTINGS)/cts.mk \
  $(LANE_SETTINGS)/cts_prepare.tcl $(LANE_SETTINGS)/cts_finish.tcl

lane-cts: $(LANE)/cts.odb $(LANE)/cts_timing.txt $(LANE)/cts.png

$(eval $(call input_sum,$(LANE)/sums/cts.sum,$(LANE_CTS_INPUTS)))

$(LANE)/cts.odb: $(LANE)/sums/cts.sum | $(LANE)/place.odb
	@echo "Building the lane's clock tree"
	$(call restore_lane_step,place,3_place)
	$(LANE_FLOW) do-cts > $(LANE)/cts.log 2>&1
	$(call save_lane_step,4_cts,cts)

$(LANE)/cts_timing.txt: $(LANE)/cts.odb $(LANE_SETTINGS)/report_stage.tcl
	$(call report_lane_stage,cts,placement)

$(LANE)/cts.png: $(LANE)/cts.odb $(LANE_SETTINGS)/picture_stage.tcl
	$(call picture_lane_stage,cts,,,cts)

# Global routing with repair, detailed routing on M2 to M6 with antenna
# repair, and filler cells
LANE_ROUTE_INPUTS = $(LANE)/cts.odb $(LANE_COMMON_SETTINGS) $(LANE_SETTINGS)/route.mk

lane-route: $(LANE)/route.odb $(LANE)/route_timing.txt $(LANE)/route.png $(LANE)/route_clock.png

$(eval $(call input_sum,$(LANE)/sums/route.sum,$(LANE_ROUTE_INPUTS)))

$(LANE)/route.odb: $(LANE)/sums/route.sum | $(LANE)/cts.odb
	@echo "Routing the lane"
	$(call restore_lane_step,cts,4_cts)
	$(LANE_FLOW) do-route > $(LANE)/route.log 2>&1
	$(call save_lane_step,5_route,route)
	$(call check_lane_band,$(LANE)/route.def) > $(LANE)/route_band.log 2>&1 || { cat $(LANE)/route_band.log >&2; rm $@; exit 1; }

$(LANE)/route_timing.txt: $(LANE)/route.odb $(LANE_SETTINGS)/report_stage.tcl
	$(call report_lane_stage,route,global_routing)

$(LANE)/route.png: $(LANE)/route.odb $(LANE_SETTINGS)/picture_stage.tcl
	$(call picture_lane_stage,route,M2 M3 M4 M5 M6 V2 V3 V4 V5,Signal Clock Reset Scan,route)

$(LANE)/route_clock.png: $(LANE)/route.odb $(LANE_SETTINGS)/picture_stage.tcl
	$(call picture_lane_stage,route,M2 M3 M4 M5 M6 V2 V3 V4 V5,Clock,route_clock)

# Final database, DEF, netlist and extracted parasitics, and the GDS with
# its pins on drawn metal
LANE_FINAL = $(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final.sdc $(LANE)/final.spef $(LANE)/final.gds
LANE_GDS_INPUTS = $(LANE)/route.odb $(LANE_COMMON_SETTINGS) $(LANE_SETTINGS)/gds_pins.py

lane-gds: $(LANE_FINAL) $(LANE)/final_timing.txt $(LANE)/final.png

$(eval $(call input_sum,$(LANE)/sums/gds.sum,$(LANE_GDS_INPUTS)))

$(LANE_FINAL) &: $(LANE)/sums/gds.sum | $(LANE)/route.odb
	@echo "Finishing the lane and writing its GDS"
	$(call restore_lane_step,route,5_route)
	$(LANE_FLOW) do-finish do-gds > $(LANE)/final.log 2>&1
	for kind in odb def v sdc spef; do cp $(LANE_RESULTS)/6_final.$$kind $(LANE)/final.$$kind; done
	python3 $(LANE_SETTINGS)/gds_pins.py --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --input $(LANE_RESULTS)/6_final.gds --output $(LANE)/final.gds > $(LANE)/final_pins.log 2>&1
	$(call check_lane_band,$(LANE)/final.def) > $(LANE)/final_band.log 2>&1 || { cat $(LANE)/final_band.log >&2; rm $(LANE)/final.gds; exit 1; }

$(LANE)/final_timing.txt: $(LANE)/final.odb $(LANE)/final.spef $(LANE_SETTINGS)/report_stage.tcl
	$(call report_lane_stage,final,$(CURDIR)/$(LANE)/final.spef)

$(LANE)/final.png: $(LANE)/final.def $(LANE_SETTINGS)/picture_stage.tcl
	$(call picture_lane_stage,final,M6 V5,Signal Clock Reset Scan Power Ground,final)

# Views for the top: the abstract, with the band's M6 tracks open, and a
# timing view of each corner, each written in a session with that corner
# alone, from the extracted lane and constraints without set_driving_cell,
# which would put a driver's delay into every arc of the view
LANE_VIEWS = $(LANE)/views
LANE_VIEW_CORNERS = slow fast typical
LANE_LEF = $(LANE_VIEWS)/axinite_lane.lef
LANE_LIBERTY = $(LANE_VIEWS)/axinite_lane_slow.lib
LANE_LIBERTY_VIEWS = $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS)/axinite_lane_$(corner).lib)
LANE_VIEW_INPUTS = $(LANE)/final.odb $(LANE)/final.spef $(LANE_SDC) $(LANE_COMMON_SETTINGS) \
  $(LANE_SETTINGS)/view_timing.tcl $(LANE_SETTINGS)/view_abstract.tcl

lane-views: $(LANE_LEF) $(LANE_LIBERTY_VIEWS)

$(eval $(call input_sum,$(LANE_VIEWS)/sums/lane_views.sum,$(LANE_VIEW_INPUTS)))

$(LANE_LEF) $(LANE_LIBERTY_VIEWS) &: $(LANE_VIEWS)/sums/lane_views.sum | $(LANE)/final.odb
	@echo "Writing the lane's views"
	grep -v '^ *set_driving_cell' $(LANE_SDC) > $(LANE_VIEWS)/lane_view.sdc
	for corner in $(LANE_VIEW_CORNERS); do \
	  $(LANE_FLOW) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/$(LANE_SETTINGS)/view_timing.tcl RUN_LOG_NAME_STEM=view_$$corner \
	    LANE_DATABASE=$(CURDIR)/$(LANE)/final.odb LANE_SPEF=$(CURDIR)/$(LANE)/final.spef \
	    VIEW_SDC=$(CURDIR)/$(LANE_VIEWS)/lane_view.sdc VIEW_LIBERTY=$(CURDIR)/$(LANE_VIEWS)/axinite_lane_$$corner.lib.new \
	    run > $(LANE_VIEWS)/view_$$corner.log 2>&1 || exit 1; \
	done
	$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/$(LANE_SETTINGS)/view_abstract.tcl RUN_LOG_NAME_STEM=view_abstract \
	  LANE_DATABASE=$(CURDIR)/$(LANE)/final.odb VIEW_LEF=$(CURDIR)/$(LANE_LEF).new run > $(LANE_VIEWS)/view_abstract.log 2>&1
	for corner in $(LANE_VIEW_CORNERS); do mv $(LANE_VIEWS)/axinite_lane_$$corner.lib.new $(LANE_VIEWS)/axinite_lane_$$corner.lib; done
	mv $(LANE_LEF).new $(LANE_LEF)

# Clock slew at every pin of the tree, on the final layout with its
# extracted parasitics, in each mode at each corner, against the
# specification's 80 ps. Every pair is run, and any that fails fails the
# target with the pins over the limit.
LANE_CLOCK_SLEW_LIMIT = 80
LANE_MODES = func shift
LANE_CLOCK_SLEW_CORNERS = slow fast typical

lane-clock-slew: $(LANE)/final.odb $(LANE)/final.spef
	@echo "Checking the clock slew of the lane against $(LANE_CLOCK_SLEW_LIMIT) ps"
	@mkdir -p $(LANE)/clock_slew
	@failed=0; \
	for mode in $(LANE_MODES); do for corner in $(LANE_CLOCK_SLEW_CORNERS); do \
	  log=$(LANE)/clock_slew/$${mode}_$$corner.log; \
	  $(LANE_FLOW) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/check_clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$${mode}_$$corner \
	    CLOCK_SLEW_DATABASE=$(CURDIR)/$(LANE)/final.odb CLOCK_SLEW_SPEF=$(CURDIR)/$(LANE)/final.spef \
	    CLOCK_SLEW_SDC=$(CURDIR)/flow/constraints/lane_$$mode.sdc CLOCK_SLEW_MODE=$$mode \
	    CLOCK_SLEW_LIMIT=$(LANE_CLOCK_SLEW_LIMIT) run > $$log 2>&1 || failed=1; \
	  grep -h -E '^(Checking|Clock slew|[0-9]+ clock tree pins)' $$log; \
	  grep -h '^Fault' $$log | head -20; \
	done; done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

# The top's synthesis, floorplan and placement, with the lane's views
include flow/top/top.mk

.PHONY: top
top: top-place

.PHONY: clean-lane
clean-lane:
	rm -rf $(LANE)

# ---------------------------------------------------------------------------
# Lane checks in CI
# ---------------------------------------------------------------------------

include tools/equivalence.mk

.PHONY: lane-check-placed lane-equivalence lane-early

# Constraints, endpoints, macros and supply pins of the placed lane. It
# runs whenever placement is asked for, so a fault fails every call.
LANE_CHECK_DATABASE = $(LANE)/place.odb
LANE_CHECK_SDC = $(LANE_SDC)
LANE_CHECK_LOG = $(LANE)/check_placed.log

lane-place: lane-check-placed

lane-check-placed: $(LANE_CHECK_DATABASE)
	@echo "Checking the placed lane"
	$(LANE_FLOW) RUN_SCRIPT=$(CURDIR)/$(LANE_SETTINGS)/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  LANE_DATABASE=$(abspath $(LANE_CHECK_DATABASE)) LANE_SDC=$(abspath $(LANE_CHECK_SDC)) run > $(LANE_CHECK_LOG) 2>&1 \
	  || { grep -h -E '^Fault|ERROR|^Error' $(LANE_CHECK_LOG) >&2; exit 1; }

# Equivalence of the placed lane, with its scan chains stitched, to the
# RTL. It runs where the build link points, since the checker refuses a
# path through a link.
lane-equivalence: $(LANE)/place.odb
	$(call equivalence_proof,axinite_lane,core_clk,$(LANE)/place.odb,$(BUILD_REAL)/lane/equivalence,$(LANE_RTL))

# Early sign-off of the lane's constraints and taps on its placement
lane-early: $(LANE)/place.odb
	signoff run $(LANE_CONFIG) --early $(LANE)/place.def --out $(LANE)/early

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Function checks of both levels, the lane's flow through placement with
# its checks and equivalence proof, and early sign-off of both levels
.PHONY: ci ci-function ci-lane ci-top
ci: ci-function ci-lane ci-top

ci-function: check-rules
	@echo "Sign-off function checks of the lane"
	signoff run $(LANE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/axinite_lane
	@echo "Sign-off function checks of the top"
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/axinite_top

ci-lane: lane-place lane-check-floorplan lane-equivalence lane-early

ci-top: top-place top-early

# Early sign-off of the top's constraints and taps on its placement
.PHONY: top-early
top-early: $(TOP)/place.odb
	signoff run $(TOP_CONFIG) --early $(TOP)/place.def --out $(TOP)/early

# ---------------------------------------------------------------------------
# Rule checkers against hand-applied mutants
# ---------------------------------------------------------------------------

# The rule checkers in tb/axinite_rules.sv bind into the lanes and the
# spine stages of the RTL, beside the top's bench, whose abort, reset and
# workload runs must pass with them. The sign-off command's bench may not
# reach inside the design, and its mutant check simulates a flat netlist in
# which the probes have nothing to bind to, so these runs are the project's
# own. Each mutant in tests/cases/mutants is applied to a copy of the RTL
# and must fail its run with a rule error. The first three break a rule,
# and the last two leave a run unable to exercise one, which the checkers'
# end-of-run checks must report. The main bench's result on each copy is
# printed too.
RULES = $(BUILD)/rules
RULES_MUTANTS = abort_check_valid spine_reset vertical_sum_gate lane0_no_best_cost idle_subblock_fields
RULES_RUN_abort_check_valid = abort
RULES_RUN_spine_reset = reset_sweep
RULES_RUN_vertical_sum_gate = workload
RULES_RUN_lane0_no_best_cost = abort
RULES_RUN_idle_subblock_fields = reset_sweep
RULES_RUNS = abort reset_alone reset_sweep workload
RULES_PERIOD_1188 = 0.84175
RULES_PERIOD_1250 = 0.8
RULES_RTL = $(PACKAGE_RTL) $(filter-out $(PACKAGE_RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RULES_MODELS = tb/macros/ICGx1_ASAP7_75t_L.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv
RULES_BENCH = model/axinite_model.sv tb/axinite_stimulus.sv tb/axinite_model_check.sv tb/axinite_tb.sv
RULES_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(CHECK_THREADS) --top-module axinite_tb

# Build a bench from a copy of the RTL: root, folder, extra files
define rules_build
	@timeout $(CHECK_TIME_LIMIT) $(VERILATE) $(RULES_OPTIONS) -Mdir $(2) -o bench $(RULES_MODELS) \
	  $(addprefix $(1)/,$(RULES_RTL)) $(RULES_BENCH) $(3) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Run a bench: folder, test, log
define rules_run
	( ulimit -f $(CHECK_LOG_LIMIT); timeout $(CHECK_TIME_LIMIT) $(1)/bench +verilator+seed+1 +test=$(2) \
	  +period_ns=$(RULES_PERIOD_$(GRADE)) > $(3) 2>&1 )
endef

.PHONY: check-rules
check-rules:
	@rm -rf $(RULES)
	@mkdir -p $(RULES)/frozen
	@cp -r rtl $(RULES)/frozen/
	@echo "Building the bench with the rule checkers on the frozen RTL"
	$(call rules_build,$(RULES)/frozen,$(RULES)/frozen/bench,tb/axinite_rules.sv)
	@failed=0; for run in $(RULES_RUNS); do \
	  log=$(RULES)/frozen/$$run.log; $(call rules_run,$(RULES)/frozen/bench,$$run,$$log); status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "frozen RTL, run $$run: BENCH PASS"; \
	  else echo "frozen RTL, run $$run: failed (exit $$status, last line: $$last)"; grep -m 3 'ERROR' $$log; failed=1; fi; \
	done; exit $$failed
	@failed=0; for mutant in $(RULES_MUTANTS); do \
	  $(MAKE) --no-print-directory check-rules-$$mutant || failed=1; \
	done; exit $$failed

define rules_mutant
.PHONY: check-rules-$(1)
check-rules-$(1):
	@echo "Mutant $(1): $$$$(head -1 tests/cases/mutants/$(1).patch)"
	@rm -rf $(RULES)/$(1)
	@mkdir -p $(RULES)/$(1)
	@cp -r rtl $(RULES)/$(1)/
	@patch --quiet -p1 -d $(RULES)/$(1) < tests/cases/mutants/$(1).patch
	$$(call rules_build,$(RULES)/$(1),$(RULES)/$(1)/rules,tb/axinite_rules.sv)
	$$(call rules_build,$(RULES)/$(1),$(RULES)/$(1)/main,)
	@$$(call rules_run,$(RULES)/$(1)/main,$(RULES_RUN_$(1)),$(RULES)/$(1)/main.log); \
	  echo "  main bench, run $(RULES_RUN_$(1)): exit $$$$?, last line: $$$$(grep -v '^- ' $(RULES)/$(1)/main.log | tail -1)"
	@$$(call rules_run,$(RULES)/$(1)/rules,$(RULES_RUN_$(1)),$(RULES)/$(1)/rules.log); status=$$$$?; \
	  grep -q 'mutant applied' $(RULES)/$(1)/rules.log || { echo "  the mutant was not applied"; exit 1; }; \
	  line=$$$$(grep -m 1 '^RULE ERROR' $(RULES)/$(1)/rules.log); \
	  last=$$$$(grep -v '^- ' $(RULES)/$(1)/rules.log | tail -1); \
	  if [ -n "$$$$line" ] && { [ $$$$status -ne 0 ] || [ "$$$$last" != "BENCH PASS" ]; }; then \
	    echo "  with rule checkers, run $(RULES_RUN_$(1)): caught: $$$$line"; \
	  else echo "  with rule checkers, run $(RULES_RUN_$(1)): not caught (exit $$$$status, last line: $$$$last)"; exit 1; fi
endef
$(foreach mutant,$(RULES_MUTANTS),$(eval $(call rules_mutant,$(mutant))))

# ---------------------------------------------------------------------------
# Pictures for the documents
# ---------------------------------------------------------------------------

# Scale the layout pictures of the last runs into doc/images
.PHONY: doc-images
doc-images: $(TOP)/place.png $(LANE)/place.png $(TOP)/final.png $(LANE)/final.png
	convert $(TOP)/place.png -resize 1000x doc/images/top_place$(GRADE_SUFFIX).png
	convert $(LANE)/place.png -resize 1000x doc/images/lane_place$(GRADE_SUFFIX).png
	convert $(TOP)/final.png -resize 1000x doc/images/top_route$(GRADE_SUFFIX).png
	convert $(LANE)/final.png -resize 1000x doc/images/lane_route$(GRADE_SUFFIX).png

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Targets that the sign-off command does not measure, on the final layouts
# of both levels. Each file is a variable, so that a check can be run on
# another database or netlist of the level, and a missing file fails the
# check. Each check runs every level and fails if any level fails.
CHECKS = $(BUILD)/checks
CHECK_THREADS = 4
CHECK_TIME_LIMIT = 1800
# Largest file that a simulation may write, in KiB: a run that writes more
# is stopped by the shell and fails
CHECK_LOG_LIMIT = 2000000
CHECK_SESSION = $(OPENROAD_EXE) -exit -no_splash -threads $(CHECK_THREADS)

# Files of each level
CHECK_LANE_DATABASE ?= $(LANE)/final.odb
CHECK_LANE_NETLIST ?= $(LANE)/final.v
CHECK_LANE_SPEF ?= $(LANE)/final.spef
CHECK_TOP_DATABASE ?= $(TOP)/final.odb
CHECK_TOP_NETLIST ?= $(TOP)/final.v
CHECK_TOP_SPEF ?= $(TOP)/final.spef
CHECK_LANE_VIEW_DIRECTORY ?= $(LANE_VIEWS)
CHECK_LANE_SDC_func = flow/constraints/lane_func.sdc
CHECK_LANE_SDC_shift = flow/constraints/lane_shift.sdc
CHECK_TOP_SDC_func = flow/constraints/top_func.sdc
CHECK_TOP_SDC_shift = flow/constraints/top_shift.sdc

# Kit views of each corner, in the thresholds that both levels use. The
# memories have a typical view only, which serves every corner.
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_CORNERS = slow fast typical
CHECK_CORNER_slow = SS
CHECK_CORNER_fast = FF
CHECK_CORNER_typical = TT
CHECK_VT = LVT SLVT
CHECK_LANE_MEMORY_LIBERTY = $(CHECK_PLATFORM)/lib/NLDM/fakeram_256x128.lib
CHECK_TOP_MEMORY_LIBERTY = $(CHECK_LANE_MEMORY_LIBERTY) $(CHECK_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
check_liberty = $(foreach vt,$(CHECK_VT),$(sort $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(CHECK_CORNER_$(1))_nldm_2*.lib*))) \
  $(CHECK_$(2)_MEMORY_LIBERTY)
CHECK_LEF_TAG_LVT = L
CHECK_LEF_TAG_SLVT = SL
CHECK_LEF_TAG_RVT = R
check_lef = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(1),$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(CHECK_LEF_TAG_$(vt))_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeram_256x128.lef $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef
CHECK_LEF = $(call check_lef,$(CHECK_VT))
CHECK_RC = $(CHECK_PLATFORM)/setRC.tcl

# Print a check's own lines from its log and keep its status
define check_log
  status=$$?; grep -v -E '^(read |generated-by|\[INFO|\[WARNING|wrote |  [^ ]+$$)' $(1); exit $$status
endef

# Run each level's part of a check, and fail if any part failed, naming
# the parts that failed
define check_levels
	@failed=; for part in $(2); do $(MAKE) --no-print-directory $(1)-$$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "$(1) failed in:$$failed"; exit 1; fi
endef

.PHONY: checks check-scan-shift check-four-state check-slvt check-utilization check-clock-tree check-hold-buffers \
  check-band-drop check-flat-timing
checks:
	$(call check_levels,check,scan-shift four-state slvt utilization clock-tree hold-buffers band-drop flat-timing)

# Scan shift through every chain of a level's final netlist. The chains are
# traced in the netlist for their length and polarity, and a bench shifts a
# pattern through all of them at once with scan_en and test_mode held at 1.
check-scan-shift:
	$(call check_levels,check-scan-shift,lane top)

CHECK_SCAN_LIBERTY = $(call check_liberty,slow,TOP)
CHECK_SCAN_MODELS = tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv
CHECK_SCAN_lane = $(CHECK_LANE_NETLIST) --top axinite_lane --chains 4 --clocks core_clk \
  --hold scan_en=1 test_mode=1 core_rst_n=1
CHECK_SCAN_top = $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) --top axinite_top --chains 20 --through u_lane:4 \
  --clocks core_clk ref_clk --chain-clock 19=ref_clk --hold scan_en=1 test_mode=1 core_rst_n=1 ref_rst_n=1
CHECK_SCAN_NETLISTS_lane = $(CHECK_LANE_NETLIST)
CHECK_SCAN_NETLISTS_top = $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

define scan_shift_level
.PHONY: check-scan-shift-$(1)
check-scan-shift-$(1):
	@echo "Checking the scan chains of the $(1)"
	@rm -rf $(CHECKS)/scan_shift/$(1)
	@mkdir -p $(CHECKS)/scan_shift/$(1)
	@python3 -B flow/checks/cell_models.py --liberty $$(CHECK_SCAN_LIBERTY) --netlist $$(CHECK_SCAN_NETLISTS_$(1)) \
	  --skip fakeram_256x128 fakeram7_64x256 --output $(CHECKS)/scan_shift/$(1)/cells.v
	@python3 -B flow/checks/check_scan_shift.py --liberty $$(CHECK_SCAN_LIBERTY) --netlist $$(CHECK_SCAN_$(1)) \
	  --report $(CHECKS)/scan_shift/$(1)/chains.txt --bench $(CHECKS)/scan_shift/$(1)/scan_shift_bench.sv
	@echo "Building the bench"
	@timeout $$(CHECK_TIME_LIMIT) $$(VERILATE) --binary --timing -j $$(CHECK_THREADS) --top-module scan_shift_bench \
	  -Mdir $(CHECKS)/scan_shift/$(1)/build -Wno-fatal -Wno-lint -Wno-style \
	  $(CHECKS)/scan_shift/$(1)/cells.v $$(CHECK_SCAN_MODELS) $$(CHECK_SCAN_NETLISTS_$(1)) \
	  $(CHECKS)/scan_shift/$(1)/scan_shift_bench.sv > $(CHECKS)/scan_shift/$(1)/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/scan_shift/$(1)/build.log; exit 1; }
	@timeout $$(CHECK_TIME_LIMIT) $(CHECKS)/scan_shift/$(1)/build/Vscan_shift_bench > $(CHECKS)/scan_shift/$(1)/shift.log 2>&1; \
	  $$(call check_log,$(CHECKS)/scan_shift/$(1)/shift.log)
endef
$(eval $(call scan_shift_level,lane))
$(eval $(call scan_shift_level,top))

# Four-state simulation of the top's RTL, and of its final netlist with the
# lanes' and cell models written from Liberty: no valid or ready output of
# the top or of a lane is unknown at a clock edge from two cycles after the
# resets end, idle and with the traffic of one CU. From power-up, core_rst_n
# alone and both resets together are held for exactly the specification's
# minimum, one run each. CHECK_RTL_ROOT points the RTL run at a copy of
# rtl/.
check-four-state:
	$(call check_levels,check-four-state,rtl netlist)

CHECK_RTL_ROOT ?= .
CHECK_FOUR_STATE_RTL = $(addprefix $(CHECK_RTL_ROOT)/,$(PACKAGE_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(TOP_RTL) $(LANE_RTL))))
CHECK_FOUR_STATE_MODELS = tb/macros/ICGx1_ASAP7_75t_L.sv $(CHECK_SCAN_MODELS)
CHECK_FOUR_STATE_SEED = 1
CHECK_FOUR_STATE_RESETS = core both

# Run the bench once for each choice of resets, and fail if any run failed
define four_state_run
	@printf '%s\n' $(2) flow/checks/four_state_bench.sv > $(CHECKS)/four_state/$(1).f
	@failed=0; for resets in $(CHECK_FOUR_STATE_RESETS); do \
	  log=$(CHECKS)/four_state/$(1)_$$resets.log; \
	  ( ulimit -f $(CHECK_LOG_LIMIT); timeout $(CHECK_TIME_LIMIT) $(SIMULATE) -f $(CHECKS)/four_state/$(1).f \
	    --top four_state_bench --threads $(CHECK_THREADS) --seed $(CHECK_FOUR_STATE_SEED) +resets=$$resets \
	    > $$log 2>&1 ) || failed=1; \
	  grep -E '^(Four-state|Fault)' $$log | head -40; \
	  echo "$$(grep -c -E '^(ERROR|Error|error)' $$log) error lines in $$log"; \
	  grep -E '^(ERROR|Error|error)' $$log | head -5; \
	done; exit $$failed
endef

.PHONY: check-four-state-rtl check-four-state-netlist
check-four-state-rtl:
	@echo "Four-state simulation of the RTL"
	@mkdir -p $(CHECKS)/four_state
	$(call four_state_run,rtl,$(CHECK_FOUR_STATE_MODELS) $(CHECK_FOUR_STATE_RTL))

check-four-state-netlist:
	@echo "Four-state simulation of the final netlists"
	@mkdir -p $(CHECKS)/four_state
	@python3 -B flow/checks/cell_models.py --liberty $(CHECK_SCAN_LIBERTY) --netlist $(CHECK_SCAN_NETLISTS_top) \
	  --skip fakeram_256x128 fakeram7_64x256 --output $(CHECKS)/four_state/cells.v
	$(call four_state_run,netlist,$(CHECKS)/four_state/cells.v $(CHECK_SCAN_MODELS) $(CHECK_SCAN_NETLISTS_top))

# SLVT share of the cells of each level
CHECK_SLVT_LIMIT = 32

check-slvt:
	$(call check_levels,check-slvt,lane top)

define slvt_level
.PHONY: check-slvt-$(1)
check-slvt-$(1):
	@mkdir -p $(CHECKS)/slvt
	@CHECK_LEVEL=$(1) CHECK_DATABASE=$$(CHECK_$(2)_DATABASE) CHECK_SLVT_LIMIT=$$(CHECK_SLVT_LIMIT) \
	  $$(CHECK_SESSION) flow/checks/check_slvt.tcl > $(CHECKS)/slvt/$(1).log 2>&1; \
	  $$(call check_log,$(CHECKS)/slvt/$(1).log)
endef
$(eval $(call slvt_level,lane,LANE))
$(eval $(call slvt_level,top,TOP))

# Utilization of the routed lane, cells with taps and macros over the core,
# and the plain channels between the top's lanes, from their placed boxes
CHECK_UTILIZATION = 52
CHECK_UTILIZATION_TOLERANCE = 3
CHECK_CHANNEL_LIMIT = 12

check-utilization:
	$(call check_levels,check-utilization,lane top)

.PHONY: check-utilization-lane check-utilization-top
check-utilization-lane:
	@mkdir -p $(CHECKS)/utilization
	@CHECK_DATABASE=$(CHECK_LANE_DATABASE) CHECK_UTILIZATION=$(CHECK_UTILIZATION) \
	  CHECK_UTILIZATION_TOLERANCE=$(CHECK_UTILIZATION_TOLERANCE) \
	  $(CHECK_SESSION) flow/checks/check_utilization.tcl > $(CHECKS)/utilization/lane.log 2>&1; \
	  $(call check_log,$(CHECKS)/utilization/lane.log)

check-utilization-top:
	@mkdir -p $(CHECKS)/utilization
	@CHECK_DATABASE=$(CHECK_TOP_DATABASE) CHECK_CHANNEL_LIMIT=$(CHECK_CHANNEL_LIMIT) CHECK_LANE_PATTERN='u_lane*' \
	  $(CHECK_SESSION) flow/checks/check_channels.tcl > $(CHECKS)/utilization/top.log 2>&1; \
	  $(call check_log,$(CHECKS)/utilization/top.log)

# Skew and insertion delay of each level's tree at each corner, in the
# functional mode. At the top, each lane's registers are timed as its clock
# pin's arrival plus the tree inside it from its timing view. A clock with
# no buffer, or with a net of more loads than a built tree leaves, fails:
# the lane's tree leaves at most 53 loads on a net.
CHECK_TREE_FANOUT = 100

check-clock-tree:
	$(call check_levels,check-clock-tree,lane top)

define clock_tree_level
.PHONY: check-clock-tree-$(1)
check-clock-tree-$(1):
	@mkdir -p $(CHECKS)/clock_tree
	@failed=0; \
	$$(foreach corner,$$(CHECK_CORNERS),\
	  CHECK_LEVEL=$(1) CHECK_CORNER=$$(corner) CHECK_DATABASE=$$(CHECK_$(2)_DATABASE) CHECK_SPEF=$$(CHECK_$(2)_SPEF) \
	    CHECK_SDC=$$(CHECK_$(2)_SDC_func) CHECK_RC=$$(CHECK_RC) CHECK_TREE_FANOUT=$$(CHECK_TREE_FANOUT) \
	    CHECK_MEMORY_PATTERN='fakeram*' CHECK_BLOCK_VIEW=$$(CHECK_LANE_VIEW_DIRECTORY)/axinite_lane_$$(corner).lib \
	    CHECK_LIBERTY="$$(call check_liberty,$$(corner),$(2)) $(3)" \
	    $$(CHECK_SESSION) flow/checks/check_clock_tree.tcl > $(CHECKS)/clock_tree/$(1)_$$(corner).log 2>&1 || failed=1; \
	  grep -v -E '^(read |generated-by|\[INFO|\[WARNING|wrote |  [^ ]+$$$$)' $(CHECKS)/clock_tree/$(1)_$$(corner).log;) \
	exit $$$$failed
endef
$(eval $(call clock_tree_level,lane,LANE,))
$(eval $(call clock_tree_level,top,TOP,$$(CHECK_LANE_VIEW_DIRECTORY)/axinite_lane_$$(corner).lib))

# Area of the buffers that hold repair added, by the names it gives them,
# against each level's cell area without taps, fill and macros
CHECK_HOLD_LIMIT = 5
CHECK_HOLD_PATTERN = hold*

check-hold-buffers:
	$(call check_levels,check-hold-buffers,lane top)

define hold_buffers_level
.PHONY: check-hold-buffers-$(1)
check-hold-buffers-$(1):
	@mkdir -p $(CHECKS)/hold_buffers
	@CHECK_LEVEL=$(1) CHECK_DATABASE=$$(CHECK_$(2)_DATABASE) CHECK_HOLD_LIMIT=$$(CHECK_HOLD_LIMIT) \
	  CHECK_HOLD_PATTERN='$$(CHECK_HOLD_PATTERN)' \
	  $$(CHECK_SESSION) flow/checks/check_hold_buffers.tcl > $(CHECKS)/hold_buffers/$(1).log 2>&1; \
	  $$(call check_log,$(CHECKS)/hold_buffers/$(1).log)
endef
$(eval $(call hold_buffers_level,lane,LANE))
$(eval $(call hold_buffers_level,top,TOP))

# Static drop in the lane's band without M6, with each window memory at its
# Liberty power plus the specification's 5 mW, the cells at the workload's
# power (each instance's from the lane's last sign-off run when its table
# is given, else scaled to the workload's total), and the supply at the
# lane's M6 pins, against the lane's 2.0% share
CHECK_POWER_TABLE ?=
CHECK_DROP_LIMIT = 2.0
CHECK_DROP_CORNER = typical
CHECK_MEMORY_POWER = 5
CHECK_BAND_HEIGHT ?= $(shell sed -n 's/^export LANE_BAND_HEIGHT = //p' $(LANE_SETTINGS)/floorplan.mk)

check-band-drop:
	@mkdir -p $(CHECKS)/band_drop
	@CHECK_DATABASE=$(CHECK_LANE_DATABASE) CHECK_SPEF=$(CHECK_LANE_SPEF) CHECK_SDC=$(CHECK_LANE_SDC_func) \
	  CHECK_RC=$(CHECK_RC) CHECK_LIBERTY="$(call check_liberty,$(CHECK_DROP_CORNER),LANE)" \
	  CHECK_DROP_LIMIT=$(CHECK_DROP_LIMIT) CHECK_BAND_HEIGHT=$(CHECK_BAND_HEIGHT) CHECK_SUPPLY_LAYER=M6 \
	  CHECK_SUPPLY_NETS="VDD VSS" CHECK_MEMORY_PATTERN='fakeram_256x128' CHECK_MEMORY_POWER=$(CHECK_MEMORY_POWER) \
	  CHECK_POWER_TABLE=$(CHECK_POWER_TABLE) CHECK_OUTPUT=$(CHECKS)/band_drop $(CHECK_SESSION) flow/checks/check_band_drop.tcl > $(CHECKS)/band_drop/lane.log 2>&1; \
	  $(call check_log,$(CHECKS)/band_drop/lane.log)

# Flat timing of the top with every lane instance's netlist and parasitics,
# in both modes at the slow and fast corners, worst paths in the reports.
# CHECK_FLAT_LEVELS = lane times the lane alone the same way. Setup must
# keep CHECK_SETUP_FLOOR ps, hold 0.
CHECK_FLAT_LEVELS = top
CHECK_FLAT_MODES = func shift
CHECK_FLAT_CORNERS = slow fast
CHECK_FLAT_PATHS = 20
CHECK_SETUP_FLOOR = 0
CHECK_FLAT_lane = CHECK_TOP=axinite_lane CHECK_NETLISTS="$(CHECK_LANE_NETLIST)" CHECK_SPEF=$(CHECK_LANE_SPEF) CHECK_BLOCK_SPEF=""
CHECK_FLAT_top = CHECK_TOP=axinite_top CHECK_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)" CHECK_SPEF=$(CHECK_TOP_SPEF) \
  CHECK_BLOCK_SPEF="$(foreach lane,u_lane0 u_lane1 u_lane2 u_lane3,$(lane) $(CHECK_LANE_SPEF))"

check-flat-timing:
	$(call check_levels,check-flat-timing,$(CHECK_FLAT_LEVELS))

define flat_timing_level
.PHONY: check-flat-timing-$(1)
check-flat-timing-$(1):
	@mkdir -p $(CHECKS)/flat_timing
	@failed=0; \
	$$(foreach mode,$$(CHECK_FLAT_MODES),$$(foreach corner,$$(CHECK_FLAT_CORNERS),\
	  $$(CHECK_FLAT_$(1)) CHECK_MODE=$$(mode) CHECK_CORNER=$$(corner) CHECK_SDC=$$(CHECK_$(2)_SDC_$$(mode)) \
	    CHECK_LIBERTY="$$(call check_liberty,$$(corner),$(2))" CHECK_LEF="$$(CHECK_LEF)" CHECK_RC=$$(CHECK_RC) \
	    CHECK_PATHS=$$(CHECK_FLAT_PATHS) CHECK_SETUP_FLOOR=$$(CHECK_SETUP_FLOOR) \
	    CHECK_REPORT=$(CHECKS)/flat_timing/$(1)_$$(mode)_$$(corner).txt \
	    $$(CHECK_SESSION) flow/checks/check_flat_timing.tcl > $(CHECKS)/flat_timing/$(1)_$$(mode)_$$(corner).log 2>&1 \
	    || failed=1; \
	  grep -v -E '^(read |generated-by|\[INFO|\[WARNING|wrote |  [^ ]+$$$$)' $(CHECKS)/flat_timing/$(1)_$$(mode)_$$(corner).log;)) \
	exit $$$$failed
endef
$(eval $(call flat_timing_level,lane,LANE))
$(eval $(call flat_timing_level,top,TOP))

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every level of the grade from the sources to GDS, the sign-off command on
# each, lane first since the top's levels check reads the lane's verdict,
# then the project's own checks and the equivalence proofs of the final
# netlists. Within a grade they run one after the other. make release runs
# every grade with the command's release bars, which allow nothing open.
.PHONY: signoff signoff-lane signoff-top release
signoff: signoff-lane signoff-top checks equivalence check-rules

# The release signs off both grades side by side, each in its own make,
# each with its base and ECO revisions. Each make keeps going past a failed
# target, so that one run shows every failure and runs every check that
# does not depend on it; the release still ends with an error if any
# target fails.
SIGNOFF_FLAGS =
SIGNOFF_THREADS = 6
RELEASE_GRADES = $(addprefix release-,$(GRADES))
.PHONY: $(RELEASE_GRADES)
release:
	$(MAKE) --no-print-directory --keep-going -j $(words $(GRADES)) $(RELEASE_GRADES)

$(RELEASE_GRADES): release-%:
	$(MAKE) --no-print-directory --keep-going -j 1 signoff SIGNOFF_FLAGS=--release GRADE=$*

signoff-lane: lane-gds lane-views lane-clock-slew
	signoff run $(LANE_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/axinite_lane$(GRADE_SUFFIX)

signoff-top: top-gds top-clock-slew signoff-lane
	signoff run $(TOP_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/axinite_top$(GRADE_SUFFIX)

# Equivalence of each level's final netlist to the RTL, the top with its
# lanes and memories as blocks known by their views
.PHONY: equivalence equivalence-lane equivalence-top
equivalence: equivalence-lane equivalence-top

equivalence-lane: $(LANE)/final.odb
	$(call equivalence_proof,axinite_lane,core_clk,$(LANE)/final.odb,$(BUILD_REAL)/lane/final_equivalence,$(LANE_RTL))

equivalence-top: EQUIVALENCE_LIBRARIES += $(realpath $(LANE_LIBERTY) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib)
equivalence-top: $(TOP)/final.odb
	$(call equivalence_proof,axinite_top,core_clk ref_clk,$(TOP)/final.odb,$(BUILD_REAL)/top/final_equivalence,$(TOP_RTL))

# Faults planted in copies of the top's proof, each of which must end in a
# counterexample
.PHONY: equivalence-top-faults
equivalence: equivalence-top-faults
equivalence-top-faults: equivalence-top
	$(call equivalence_faults,$(BUILD_REAL)/top/final_equivalence)

# The top in two steps as well: its synthesized netlist against the RTL,
# from the resets, and its final netlist against the synthesized one,
# register by register, which decides a fault however late it shows; the
# planted faults of the second step include such late ones
.PHONY: equivalence-top-synthesis equivalence-top-netlists equivalence-top-netlists-faults
equivalence: equivalence-top-synthesis equivalence-top-netlists equivalence-top-netlists-faults

equivalence-top-synthesis equivalence-top-netlists: EQUIVALENCE_LIBRARIES += $(realpath $(LANE_LIBERTY) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib)
equivalence-top-synthesis: $(TOP)/synth.v
	$(call equivalence_synthesis,axinite_top,core_clk ref_clk,$(TOP)/synth.v,$(BUILD_REAL)/top/synth_equivalence,$(TOP_RTL))

equivalence-top-netlists: $(TOP)/synth.v $(TOP)/final.odb
	$(call equivalence_netlists,axinite_top,core_clk ref_clk,$(TOP)/synth.v,$(TOP)/final.odb,$(BUILD_REAL)/top/final_netlists)

equivalence-top-netlists-faults: equivalence-top-netlists
	$(call equivalence_faults,$(BUILD_REAL)/top/final_netlists,$(EQUIVALENCE_NETLIST_FAULTS))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Views of the top for chip integration, written from its final database
# like the lane's: the abstract, with every layer that the top uses
# reserved, and a timing view of each corner, each written in a session
# with that corner alone, from the extracted top and its constraints
# without set_driving_cell
TOP_VIEWS = $(TOP)/views
VIEW_CORNERS = slow fast typical
TOP_LEF = $(TOP_VIEWS)/axinite_top.lef
TOP_LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/axinite_top_$(corner).lib)
TOP_VIEW_INPUTS = $(TOP)/final.odb $(TOP)/final.spef $(TOP_SDC) $(TOP_COMMON_SETTINGS) \
  $(TOP_SETTINGS)/view_timing.tcl $(TOP_SETTINGS)/view_abstract.tcl

.PHONY: top-views views
top-views: $(TOP_LEF) $(TOP_LIBERTY_VIEWS)

$(eval $(call input_sum,$(TOP_VIEWS)/sums/top_views.sum,$(TOP_VIEW_INPUTS)))

$(TOP_LEF) $(TOP_LIBERTY_VIEWS) &: $(TOP_VIEWS)/sums/top_views.sum | $(TOP)/final.odb
	@echo "Writing the top's views"
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $(TOP_VIEWS)/top_view.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(TOP_FLOW) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/$(TOP_SETTINGS)/view_timing.tcl RUN_LOG_NAME_STEM=view_$$corner \
	    TOP_DATABASE=$(CURDIR)/$(TOP)/final.odb TOP_SPEF=$(CURDIR)/$(TOP)/final.spef \
	    VIEW_SDC=$(CURDIR)/$(TOP_VIEWS)/top_view.sdc VIEW_LIBERTY=$(CURDIR)/$(TOP_VIEWS)/axinite_top_$$corner.lib.new \
	    run > $(TOP_VIEWS)/view_$$corner.log 2>&1 || exit 1; \
	done
	$(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/$(TOP_SETTINGS)/view_abstract.tcl RUN_LOG_NAME_STEM=view_abstract \
	  TOP_DATABASE=$(CURDIR)/$(TOP)/final.odb VIEW_LEF=$(CURDIR)/$(TOP_LEF).new run > $(TOP_VIEWS)/view_abstract.log 2>&1
	for corner in $(VIEW_CORNERS); do mv $(TOP_VIEWS)/axinite_top_$$corner.lib.new $(TOP_VIEWS)/axinite_top_$$corner.lib; done
	mv $(TOP_LEF).new $(TOP_LEF)

# Hand-off views of the base revision, each level in build/views/LEVEL/:
# GDS, abstract LEF, Liberty of each corner, netlist, SPEF and the
# constraints written with the final database. The ECO revision's views
# are added to the same target after the ECO stages.
VIEWS = $(BUILD)/views
VIEW_LEVELS = lane top
VIEW_SOURCE_lane = $(LANE)
VIEW_SOURCE_top = $(TOP)
VIEW_MODELS_lane = $(LANE_VIEWS)
VIEW_MODELS_top = $(TOP_VIEWS)
VIEW_FILES =

# Copy one view under its hand-off name
define handoff_view
VIEW_FILES += $(1)
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Every view of a revision of both levels, the revision named by the
# suffix of its folders: empty for the base, _eco or _power
handoff_revision = $(foreach level,$(VIEW_LEVELS),\
  $(foreach kind,gds v spef sdc,\
    $(eval $(call handoff_view,$(VIEWS)/$(level)$(1)/axinite_$(level).$(kind),$(VIEW_SOURCE_$(level)$(1))/final.$(kind))))\
  $(foreach view,axinite_$(level).lef $(foreach corner,$(VIEW_CORNERS),axinite_$(level)_$(corner).lib),\
    $(eval $(call handoff_view,$(VIEWS)/$(level)$(1)/$(view),$(VIEW_MODELS_$(level)$(1))/$(view)))))

$(call handoff_revision,)

views: $(VIEW_FILES)

# ===========================================================================
# Hold and transition ECO
# ===========================================================================

# The ECO revision is built at every grade, in the grade's build folder,
# from that grade's routed base
# The ECO revision starts from each level's final database and extracted
# wires as the base flow leaves them, so the base is built first and its
# sources stay as they are. The scripts in eco/ repair hold against 10 ps
# of uncertainty and data-net transition against 120 ps on those
# databases, with the clock trees, memories and pins frozen, and route the
# change. The flow's own finishing steps then write the DEF, netlist,
# extracted parasitics and GDS of the revision under lane_eco and top_eco
# in the grade's build folder. ECO_RTL_ROOT names the folder of the RTL that the base
# was built from, for the equivalence proofs.
ECO_RTL_ROOT ?= .
ECO_THREADS = 4

# Repair aims. Transition keeps 10% of each limit in hand, since the
# routed wires of a repaired net come out slower than its estimate. Hold
# is aimed past the uncertainty by a margin: 10 ps in the lane, as in the
# base flow, since hold inside a lane reads 4 to 6 ps worse in flat timing
# with the top; 8 ps at the top, whose input ports read about 4 ps worse
# in flat timing, and where each further ps costs about 300 buffers of
# the 3% that the ECO may add. A round that leaves a miss on the
# extracted wires is followed by another: up to 5 in the lane, and up to
# 8 at the top, where the buffers that a round puts on the fill and
# original-block buses drive 90 to 110 um of M6 and M7 beside the other
# bits, come out up to half again slower than estimated, and need a few
# more rounds. Keeping a wider slew margin at every round instead took
# 832 buffers in the first round, more than the 3% allows.
ECO_SLEW_MARGIN = 10
ECO_HOLD_MARGIN_lane = 10
ECO_HOLD_MARGIN_top = 8
ECO_ROUNDS_lane = 5
ECO_ROUNDS_top = 8
eco_aims = ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_ROUNDS=$(ECO_ROUNDS_$(1))

# The top's functional outputs are repaired against 10 ps more delay
# outside the block than their budgets. Flat timing takes the reference
# register of the output budgets among the lanes' registers, which the
# ECO sees only through their timing views, and it read the base's result
# ports 7.3 ps worse than the ECO's own timing did.
ECO_OUTPUT_MARGIN_top = 10

# Data nets whose routed wire is too slow for any size of their driver.
# At 1,250 MHz such nets of the top (the spine's fill and original-block
# buses into the lanes, whose pins allow 78 to 85 ps, and buffer chains
# across 200 um of the spine) gained a few ps from the largest driver,
# and repair's own buffers on them, placed by the wire estimate, came out
# slow again when routed: the rounds kept rerouting the buses and setup at
# the lanes' fill inputs fell from +11.7 ps to -64.5 ps by the sixth. The
# top's ECO then splits each such wire with a buffer at the slow load, or
# halfway when the driver stands more than ECO_SPLIT_REACH um away. The
# 1,188 MHz revision was signed off with sizing alone, and keeps release
# 1.0's layout.
ECO_SLEW_SPLIT_1188 = 0
ECO_SLEW_SPLIT_1250 = 1
ECO_SPLIT_REACH = 60
ECO_TOP_AIMS = ECO_OUTPUT_MARGIN=$(ECO_OUTPUT_MARGIN_top) ECO_SLEW_SPLIT=$(ECO_SLEW_SPLIT_$(GRADE)) \
  ECO_SPLIT_REACH=$(ECO_SPLIT_REACH)
ECO_SCRIPTS = eco/eco_steps.tcl

# Finish a revision of the lane, after its stage has written its routed
# database: the flow's final report and GDS, the files in FOLDER, the GDS
# with its pins on drawn metal, and the reserved band's check
#   $(call finish_lane_revision,FLOW,RESULTS,FOLDER)
define finish_lane_revision
	$($(1)) do-finish do-gds > $(3)/final.log 2>&1
	for kind in odb def v sdc spef; do cp $(2)/6_final.$$kind $(3)/final.$$kind; done
	python3 $(LANE_SETTINGS)/gds_pins.py --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --input $(2)/6_final.gds --output $(3)/final.gds > $(3)/final_pins.log 2>&1
	$(call check_lane_band,$(3)/final.def) > $(3)/final_band.log 2>&1 || { cat $(3)/final_band.log >&2; rm $(3)/final.gds; exit 1; }
endef

# Finish a revision of the top in the same way, with the layout of the
# lane's revision in LANE_FOLDER read into its lane cells
#   $(call finish_top_revision,FLOW,RESULTS,FOLDER,LANE_FOLDER)
define finish_top_revision
	$($(1)) do-finish do-gds > $(3)/final.log 2>&1
	for kind in odb def v sdc spef; do cp $(2)/6_final.$$kind $(3)/final.$$kind; done
	python3 $(TOP_SETTINGS)/gds_merge.py --input $(2)/6_final.gds --block $(CURDIR)/$(4)/final.gds \
	  --cell axinite_lane --output $(2)/6_final_merged.gds > $(3)/final_merge.log 2>&1
	python3 $(LANE_SETTINGS)/gds_pins.py --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --input $(2)/6_final_merged.gds --output $(3)/final.gds > $(3)/final_pins.log 2>&1
endef

# ---------------------------------------------------------------------------
# Lane ECO
# ---------------------------------------------------------------------------

LANE_ECO = $(BUILD)/lane_eco
LANE_ECO_SDC = flow/constraints/lane_eco.sdc
LANE_ECO_FLOW_HOME = $(LANE_ECO)/flow
LANE_ECO_RESULTS = $(LANE_ECO_FLOW_HOME)/results/asap7/axinite_lane/eco

# Run one or more steps of the open flow on the lane's ECO revision
LANE_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(LANE_ECO_FLOW_HOME) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(LANE)/synth.v \
  $(PLACE_ROUTE_SETTINGS)

.PHONY: lane-eco lane-eco-views
LANE_ECO_FINAL = $(LANE_ECO)/final.odb $(LANE_ECO)/final.def $(LANE_ECO)/final.v $(LANE_ECO)/final.sdc \
  $(LANE_ECO)/final.spef $(LANE_ECO)/final.gds
LANE_ECO_INPUTS = $(LANE)/final.odb $(LANE)/final.spef $(LANE_SDC) $(LANE_ECO_SDC) $(LANE_COMMON_SETTINGS) \
  eco/lane_eco.tcl $(ECO_SCRIPTS) $(LANE_SETTINGS)/gds_pins.py

lane-eco: $(LANE_ECO_FINAL)

$(eval $(call input_sum,$(LANE_ECO)/sums/eco.sum,$(LANE_ECO_INPUTS),$(call eco_aims,lane)))

# Repair and route on the base, then fill, the final report's extraction
# and the GDS as the base's final stage has them
$(LANE_ECO_FINAL) &: $(LANE_ECO)/sums/eco.sum | $(LANE)/final.odb
	@echo "Running the lane's ECO"
	rm -rf $(LANE_ECO_FLOW_HOME)
	mkdir -p $(LANE_ECO_RESULTS)
	$(LANE_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/eco/lane_eco.tcl RUN_LOG_NAME_STEM=eco $(call eco_aims,lane) \
	  ECO_BASE_DATABASE=$(CURDIR)/$(LANE)/final.odb ECO_BASE_SPEF=$(CURDIR)/$(LANE)/final.spef \
	  ECO_SDC=$(CURDIR)/$(LANE_ECO_SDC) ECO_DATABASE=$(CURDIR)/$(LANE_ECO_RESULTS)/5_route.odb run > $(LANE_ECO)/eco.log 2>&1
	$(call finish_lane_revision,LANE_ECO_FLOW,$(LANE_ECO_RESULTS),$(LANE_ECO))
	grep -E '^(==|ECO round|slow:|fast:|Against|Froze|Legalized)' $(LANE_ECO)/eco.log

# Views of the lane's ECO revision for the top: the abstract, and a timing
# view of each corner, each written in a session with that corner alone,
# from the ECO constraints on a copy of the lane's without set_driving_cell
LANE_ECO_VIEWS = $(LANE_ECO)/views
LANE_ECO_LEF = $(LANE_ECO_VIEWS)/axinite_lane.lef
LANE_ECO_LIBERTY_VIEWS = $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_ECO_VIEWS)/axinite_lane_$(corner).lib)
LANE_ECO_VIEW_INPUTS = $(LANE_ECO)/final.odb $(LANE_ECO)/final.spef $(LANE_SDC) $(LANE_ECO_SDC) $(LANE_COMMON_SETTINGS) \
  $(LANE_SETTINGS)/view_timing.tcl $(LANE_SETTINGS)/view_abstract.tcl

lane-eco-views: $(LANE_ECO_LEF) $(LANE_ECO_LIBERTY_VIEWS)

$(eval $(call input_sum,$(LANE_ECO_VIEWS)/sums/lane_views.sum,$(LANE_ECO_VIEW_INPUTS)))

# Views of a revision of the lane, written from the revision's constraints
# on a copy of the lane's without set_driving_cell, each corner in a
# session of its own:
#   $(call lane_revision_views,REVISION,FLOW,FOLDER,VIEWS,LEF,LIBERTY_VIEWS)
define lane_revision_views
$(5) $(6) &: $(4)/sums/lane_views.sum | $(3)/final.odb
	@echo "Writing the views of the lane's $(1)"
	grep -v '^ *set_driving_cell' $$(LANE_SDC) > $(4)/lane.sdc
	cp $$(LANE_ECO_SDC) $(4)/lane_eco.sdc
	for corner in $$(LANE_VIEW_CORNERS); do \
	  $$($(2)) CORNERS=$$$$corner RUN_SCRIPT=$$(CURDIR)/$$(LANE_SETTINGS)/view_timing.tcl RUN_LOG_NAME_STEM=view_$$$$corner \
	    LANE_DATABASE=$$(CURDIR)/$(3)/final.odb LANE_SPEF=$$(CURDIR)/$(3)/final.spef \
	    VIEW_SDC=$$(CURDIR)/$(4)/lane_eco.sdc VIEW_LIBERTY=$$(CURDIR)/$(4)/axinite_lane_$$$$corner.lib.new \
	    run > $(4)/view_$$$$corner.log 2>&1 || exit 1; \
	done
	$$($(2)) RUN_SCRIPT=$$(CURDIR)/$$(LANE_SETTINGS)/view_abstract.tcl RUN_LOG_NAME_STEM=view_abstract \
	  LANE_DATABASE=$$(CURDIR)/$(3)/final.odb VIEW_LEF=$$(CURDIR)/$(5).new run > $(4)/view_abstract.log 2>&1
	for corner in $$(LANE_VIEW_CORNERS); do mv $(4)/axinite_lane_$$$$corner.lib.new $(4)/axinite_lane_$$$$corner.lib; done
	mv $(5).new $(5)
endef
$(eval $(call lane_revision_views,ECO revision,LANE_ECO_FLOW,$(LANE_ECO),$(LANE_ECO_VIEWS),$(LANE_ECO_LEF),$(LANE_ECO_LIBERTY_VIEWS)))

# ---------------------------------------------------------------------------
# Top ECO
# ---------------------------------------------------------------------------

TOP_ECO = $(BUILD)/top_eco
TOP_ECO_SDC = flow/constraints/top_eco.sdc
TOP_ECO_FLOW_HOME = $(TOP_ECO)/flow
TOP_ECO_RESULTS = $(TOP_ECO_FLOW_HOME)/results/asap7/axinite_top/eco

# Run one or more steps of the open flow on the top's ECO revision, with
# the views of the lane's ECO revision in place of the base lane's
TOP_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_ECO_FLOW_HOME) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP)/synth.v \
  TOP_LANE_LEF=$(CURDIR)/$(LANE_ECO_LEF) \
  TOP_LANE_LIBERTY_SLOW=$(CURDIR)/$(LANE_ECO_VIEWS)/axinite_lane_slow.lib \
  TOP_LANE_LIBERTY_FAST=$(CURDIR)/$(LANE_ECO_VIEWS)/axinite_lane_fast.lib \
  TOP_LANE_LIBERTY_TYPICAL=$(CURDIR)/$(LANE_ECO_VIEWS)/axinite_lane_typical.lib \
  TOP_FLOW_SDC=$(CURDIR)/$(TOP_ECO_SDC) \
  $(PLACE_ROUTE_SETTINGS)

.PHONY: top-eco
TOP_ECO_FINAL = $(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.sdc \
  $(TOP_ECO)/final.spef $(TOP_ECO)/final.gds
TOP_ECO_INPUTS = $(TOP)/final.odb $(TOP)/final.spef $(TOP_SDC) $(TOP_ECO_SDC) $(TOP_COMMON_SETTINGS) \
  $(LANE_ECO_LEF) $(LANE_ECO_LIBERTY_VIEWS) $(LANE_ECO)/final.gds $(TOP_SETTINGS)/route.mk \
  $(TOP_SETTINGS)/route_prepare.tcl $(TOP_SETTINGS)/tree_constraints.tcl $(TOP_SETTINGS)/final_prepare.tcl \
  tools/route_layers_top.tcl eco/top_eco.tcl $(ECO_SCRIPTS) $(TOP_SETTINGS)/gds_merge.py $(LANE_SETTINGS)/gds_pins.py

top-eco: $(TOP_ECO_FINAL) $(TOP_ECO)/final_crossing.log

$(eval $(call input_sum,$(TOP_ECO)/sums/eco.sum,$(TOP_ECO_INPUTS),$(call eco_aims,top) $(ECO_TOP_AIMS)))

# Repair and route on the base, then fill, the final report's extraction,
# and the GDS with the lane's ECO layout read into its lane cells
$(TOP_ECO_FINAL) &: $(TOP_ECO)/sums/eco.sum | $(TOP)/final.odb $(LANE_ECO_LEF)
	@echo "Running the top's ECO"
	rm -rf $(TOP_ECO_FLOW_HOME)
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/eco/top_eco.tcl RUN_LOG_NAME_STEM=eco $(call eco_aims,top) $(ECO_TOP_AIMS) \
	  ECO_BASE_DATABASE=$(CURDIR)/$(TOP)/final.odb ECO_BASE_SPEF=$(CURDIR)/$(TOP)/final.spef \
	  ECO_DATABASE=$(CURDIR)/$(TOP_ECO_RESULTS)/5_route.odb run > $(TOP_ECO)/eco.log 2>&1
	$(call finish_top_revision,TOP_ECO_FLOW,$(TOP_ECO_RESULTS),$(TOP_ECO),$(LANE_ECO))
	grep -E '^(==|ECO round|slow:|fast:|Against|Froze|Legalized)' $(TOP_ECO)/eco.log

$(TOP_ECO)/final_crossing.log: $(TOP_ECO)/final.def $(TOP_SETTINGS)/check_crossing.py
	python3 $(TOP_SETTINGS)/check_crossing.py --def $< --lane-lef $(LANE_ECO_LEF) --layer M6 > $@.new 2>&1 || { cat $@.new >&2; exit 1; }
	mv $@.new $@

# Views of the top's ECO revision for chip integration, as the base's:
# the abstract, and a timing view of each corner, each written in a
# session with that corner alone, from the ECO constraints on a copy of
# the top's without set_driving_cell, with the lanes' ECO views
TOP_ECO_VIEWS = $(TOP_ECO)/views
TOP_ECO_LEF = $(TOP_ECO_VIEWS)/axinite_top.lef
TOP_ECO_LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(TOP_ECO_VIEWS)/axinite_top_$(corner).lib)
TOP_ECO_VIEW_INPUTS = $(TOP_ECO)/final.odb $(TOP_ECO)/final.spef $(TOP_SDC) $(TOP_ECO_SDC) $(TOP_COMMON_SETTINGS) \
  $(LANE_ECO_LEF) $(LANE_ECO_LIBERTY_VIEWS) $(TOP_SETTINGS)/view_timing.tcl $(TOP_SETTINGS)/view_abstract.tcl

.PHONY: top-eco-views
top-eco-views: $(TOP_ECO_LEF) $(TOP_ECO_LIBERTY_VIEWS)

$(eval $(call input_sum,$(TOP_ECO_VIEWS)/sums/top_views.sum,$(TOP_ECO_VIEW_INPUTS)))

# Views of a revision of the top, as the lane's:
#   $(call top_revision_views,REVISION,FLOW,FOLDER,VIEWS,LEF,LIBERTY_VIEWS)
define top_revision_views
$(5) $(6) &: $(4)/sums/top_views.sum | $(3)/final.odb
	@echo "Writing the views of the top's $(1)"
	grep -v '^ *set_driving_cell' $$(TOP_SDC) > $(4)/top.sdc
	cp $$(TOP_ECO_SDC) $(4)/top_eco.sdc
	for corner in $$(VIEW_CORNERS); do \
	  $$($(2)) CORNERS=$$$$corner RUN_SCRIPT=$$(CURDIR)/$$(TOP_SETTINGS)/view_timing.tcl RUN_LOG_NAME_STEM=view_$$$$corner \
	    TOP_DATABASE=$$(CURDIR)/$(3)/final.odb TOP_SPEF=$$(CURDIR)/$(3)/final.spef \
	    VIEW_SDC=$$(CURDIR)/$(4)/top_eco.sdc VIEW_LIBERTY=$$(CURDIR)/$(4)/axinite_top_$$$$corner.lib.new \
	    run > $(4)/view_$$$$corner.log 2>&1 || exit 1; \
	done
	$$($(2)) RUN_SCRIPT=$$(CURDIR)/$$(TOP_SETTINGS)/view_abstract.tcl RUN_LOG_NAME_STEM=view_abstract \
	  TOP_DATABASE=$$(CURDIR)/$(3)/final.odb VIEW_LEF=$$(CURDIR)/$(5).new run > $(4)/view_abstract.log 2>&1
	for corner in $$(VIEW_CORNERS); do mv $(4)/axinite_top_$$$$corner.lib.new $(4)/axinite_top_$$$$corner.lib; done
	mv $(5).new $(5)
endef
$(eval $(call top_revision_views,ECO revision,TOP_ECO_FLOW,$(TOP_ECO),$(TOP_ECO_VIEWS),$(TOP_ECO_LEF),$(TOP_ECO_LIBERTY_VIEWS)))

# Hand-off views of the ECO revision, each level in build/views/LEVEL_eco/,
# under the same names as the base's
VIEW_SOURCE_lane_eco = $(LANE_ECO)
VIEW_SOURCE_top_eco = $(TOP_ECO)
VIEW_MODELS_lane_eco = $(LANE_ECO_VIEWS)
VIEW_MODELS_top_eco = $(TOP_ECO_VIEWS)

$(call handoff_revision,_eco)

views: $(VIEW_FILES)

# ---------------------------------------------------------------------------
# ECO checks
# ---------------------------------------------------------------------------

# Targets of the ECO that the sign-off command does not measure, on the
# ECO revision of each level: instances added or moved against the base,
# hold buffers of base and ECO together, SLVT share, data-net slew at every
# mode and corner, clock slew, flat timing, and equivalence to the RTL.
# Each check runs every level and fails if any level fails. The checks
# that the base has too are its own targets, run on the ECO's files.
ECO_CHECKS = $(BUILD)/eco_checks
ECO_CHANGE_LIMIT = 3
ECO_HOLD_LIMIT = 8
ECO_SLEW_LIMIT = 120
ECO_CLOCK_SLEW_LIMIT = 80
ECO_CORNERS = slow fast typical
ECO_MODES = func shift
ECO_LEVELS = lane top

# The own checks' settings for the ECO revision
ECO_CHECK_FILES = CHECKS=$(ECO_CHECKS) \
  CHECK_LANE_DATABASE=$(LANE_ECO)/final.odb CHECK_LANE_NETLIST=$(LANE_ECO)/final.v CHECK_LANE_SPEF=$(LANE_ECO)/final.spef \
  CHECK_TOP_DATABASE=$(TOP_ECO)/final.odb CHECK_TOP_NETLIST=$(TOP_ECO)/final.v CHECK_TOP_SPEF=$(TOP_ECO)/final.spef \
  CHECK_LANE_VIEW_DIRECTORY=$(LANE_ECO_VIEWS) \
  CHECK_LANE_SDC_func=$(LANE_ECO_SDC:.sdc=_func.sdc) CHECK_LANE_SDC_shift=$(LANE_ECO_SDC:.sdc=_shift.sdc) \
  CHECK_TOP_SDC_func=$(TOP_ECO_SDC:.sdc=_func.sdc) CHECK_TOP_SDC_shift=$(TOP_ECO_SDC:.sdc=_shift.sdc)

.PHONY: eco-checks eco-check-changes eco-check-hold-buffers eco-check-slvt eco-check-data-slew eco-check-clock-slew \
  eco-check-flat-timing eco-equivalence
eco-checks:
	$(call check_levels,eco-check,changes hold-buffers slvt data-slew clock-slew flat-timing equivalence)

# The proofs run as the last part, so that they run whatever a check
# before them gave
.PHONY: eco-check-equivalence
eco-check-equivalence:
	$(MAKE) --no-print-directory eco-equivalence

# Instances added or moved against the base, at most 3% of each level's
eco-check-changes:
	$(call check_levels,eco-check-changes,$(ECO_LEVELS))

define eco_changes_level
.PHONY: eco-check-changes-$(1)
eco-check-changes-$(1):
	@mkdir -p $(ECO_CHECKS)/changes
	@python3 -B flow/checks/check_eco_changes.py --level $(1) --base $(2)/final.def --eco $(3)/final.def \
	  --limit $(ECO_CHANGE_LIMIT) > $(ECO_CHECKS)/changes/$(1).log 2>&1; status=$$$$?; cat $(ECO_CHECKS)/changes/$(1).log; exit $$$$status
endef
$(eval $(call eco_changes_level,lane,$(LANE),$(LANE_ECO)))
$(eval $(call eco_changes_level,top,$(TOP),$(TOP_ECO)))

# Hold buffers of the base and the ECO together, which hold repair names
# alike, under 8% of each level's cell area
eco-check-hold-buffers:
	$(MAKE) --no-print-directory check-hold-buffers $(ECO_CHECK_FILES) CHECK_HOLD_LIMIT=$(ECO_HOLD_LIMIT)

# SLVT share of the cells of each level
eco-check-slvt:
	$(MAKE) --no-print-directory check-slvt $(ECO_CHECK_FILES)

# Slew of every data net at every corner in both modes, against 120 ps
eco-check-data-slew:
	$(call check_levels,eco-check-data-slew,$(ECO_LEVELS))

# One level's check in each mode at each corner:
#   $(call data_slew_level,TARGET,LEVEL,SETTINGS,FOLDER,VIEWS,CONSTRAINTS,LIMIT,LOGS)
define data_slew_level
.PHONY: $(1)
$(1):
	@mkdir -p $(8)
	@failed=0; \
	$$(foreach mode,$$(ECO_MODES),$$(foreach corner,$$(ECO_CORNERS),\
	  CHECK_LEVEL=$(2) CHECK_MODE=$$(mode) CHECK_CORNER=$$(corner) CHECK_DATABASE=$(4)/final.odb CHECK_SPEF=$(4)/final.spef \
	    CHECK_SDC=$(6)_$$(mode).sdc CHECK_RC=$$(CHECK_RC) CHECK_SLEW_LIMIT=$(7) \
	    CHECK_LIBERTY="$$(call check_liberty,$$(corner),$(3)) $(5)" \
	    $$(CHECK_SESSION) flow/checks/check_data_slew.tcl > $(8)/$(2)_$$(mode)_$$(corner).log 2>&1 || failed=1; \
	  grep -v -E '^(read |generated-by|\[INFO|\[WARNING|wrote |  [^ ]+$$$$)' $(8)/$(2)_$$(mode)_$$(corner).log;)) \
	exit $$$$failed
endef
$(eval $(call data_slew_level,eco-check-data-slew-lane,lane,LANE,$(LANE_ECO),,$(LANE_ECO_SDC:.sdc=),$(ECO_SLEW_LIMIT),$(ECO_CHECKS)/data_slew))
$(eval $(call data_slew_level,eco-check-data-slew-top,top,TOP,$(TOP_ECO),$$(LANE_ECO_VIEWS)/axinite_lane_$$(corner).lib,$(TOP_ECO_SDC:.sdc=),$(ECO_SLEW_LIMIT),$(ECO_CHECKS)/data_slew))

# Clock slew at every pin of the trees, in each mode at each corner,
# against the 80 ps that the ECO's constraints keep on clock paths
eco-check-clock-slew:
	$(call check_levels,eco-check-clock-slew,$(ECO_LEVELS))

# One level's check of a revision:
#   $(call revision_clock_slew_level,TARGET,LEVEL,FLOW,FOLDER,CONSTRAINTS,CHECKS)
define revision_clock_slew_level
.PHONY: $(1)
$(1):
	@mkdir -p $(6)/clock_slew
	@failed=0; \
	for mode in $$(ECO_MODES); do for corner in $$(ECO_CORNERS); do \
	  log=$(6)/clock_slew/$(2)_$$$${mode}_$$$$corner.log; \
	  $$($(3)) CORNERS=$$$$corner RUN_SCRIPT=$$(CURDIR)/flow/check_clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$$$${mode}_$$$$corner \
	    CLOCK_SLEW_DATABASE=$$(CURDIR)/$(4)/final.odb CLOCK_SLEW_SPEF=$$(CURDIR)/$(4)/final.spef \
	    CLOCK_SLEW_SDC=$$(CURDIR)/$(5)_$$$$mode.sdc CLOCK_SLEW_MODE=$$$$mode \
	    CLOCK_SLEW_LIMIT=$$(ECO_CLOCK_SLEW_LIMIT) run > $$$$log 2>&1 || failed=1; \
	  grep -h -E '^(Checking|Clock slew|[0-9]+ clock tree pins)' $$$$log; \
	  grep -h '^Fault' $$$$log | head -20; \
	done; done; \
	exit $$$$failed
endef
$(eval $(call revision_clock_slew_level,eco-check-clock-slew-lane,lane,LANE_ECO_FLOW,$(LANE_ECO),$(LANE_ECO_SDC:.sdc=),$(ECO_CHECKS)))
$(eval $(call revision_clock_slew_level,eco-check-clock-slew-top,top,TOP_ECO_FLOW,$(TOP_ECO),$(TOP_ECO_SDC:.sdc=),$(ECO_CHECKS)))

# Flat timing of the top with every lane's ECO netlist and parasitics,
# and of the lane alone, in both modes at the slow and fast corners
eco-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing $(ECO_CHECK_FILES) CHECK_FLAT_LEVELS="lane top"

# Equivalence of each level's ECO netlist to the RTL that the base was
# built from. The top is proved with its lanes and memories as blocks, by
# their views, as each lane is proved at its own level.
eco-equivalence: eco-equivalence-lane eco-equivalence-top

.PHONY: eco-equivalence-lane eco-equivalence-top
eco-equivalence-lane: $(LANE_ECO)/final.odb
	$(call equivalence_proof,axinite_lane,core_clk,$(LANE_ECO)/final.odb,$(BUILD_REAL)/lane_eco/equivalence,$(addprefix $(ECO_RTL_ROOT)/,$(LANE_RTL)))

eco-equivalence-top: EQUIVALENCE_LIBRARIES += $(realpath $(LANE_ECO_VIEWS)/axinite_lane_slow.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib)
eco-equivalence-top: $(TOP_ECO)/final.odb
	$(call equivalence_proof,axinite_top,core_clk ref_clk,$(TOP_ECO)/final.odb,$(BUILD_REAL)/top_eco/equivalence,$(addprefix $(ECO_RTL_ROOT)/,$(TOP_RTL)))

# The same planted faults in copies of the ECO top's proof
.PHONY: eco-equivalence-top-faults
eco-equivalence: eco-equivalence-top-faults
eco-equivalence-top-faults: eco-equivalence-top
	$(call equivalence_faults,$(BUILD_REAL)/top_eco/equivalence)

# The ECO top in two steps, against the synthesized netlist that the base
# and the ECO were built from
.PHONY: eco-equivalence-top-synthesis eco-equivalence-top-netlists eco-equivalence-top-netlists-faults
eco-equivalence: eco-equivalence-top-synthesis eco-equivalence-top-netlists eco-equivalence-top-netlists-faults

eco-equivalence-top-synthesis eco-equivalence-top-netlists: EQUIVALENCE_LIBRARIES += $(realpath $(LANE_ECO_VIEWS)/axinite_lane_slow.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib)
eco-equivalence-top-synthesis: $(TOP)/synth.v
	$(call equivalence_synthesis,axinite_top,core_clk ref_clk,$(TOP)/synth.v,$(BUILD_REAL)/top_eco/synth_equivalence,$(addprefix $(ECO_RTL_ROOT)/,$(TOP_RTL)))

eco-equivalence-top-netlists: $(TOP)/synth.v $(TOP_ECO)/final.odb
	$(call equivalence_netlists,axinite_top,core_clk ref_clk,$(TOP)/synth.v,$(TOP_ECO)/final.odb,$(BUILD_REAL)/top_eco/final_netlists)

eco-equivalence-top-netlists-faults: eco-equivalence-top-netlists
	$(call equivalence_faults,$(BUILD_REAL)/top_eco/final_netlists,$(EQUIVALENCE_NETLIST_FAULTS))

# ---------------------------------------------------------------------------
# ECO sign-off
# ---------------------------------------------------------------------------

# The ECO revision of each level, signed off with its own configuration,
# lane first since the top's levels check reads the lane's verdict, and
# then the ECO checks. The whole sign-off takes the ECO revision too.
.PHONY: signoff-eco signoff-lane-eco signoff-top-eco
signoff-eco: signoff-lane-eco signoff-top-eco eco-checks

signoff-lane-eco: lane-eco lane-eco-views eco-check-clock-slew-lane
	signoff run $(LANE_ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(ECO_THREADS) --out build/signoff/axinite_lane$(GRADE_SUFFIX)_eco

signoff-top-eco: top-eco eco-check-clock-slew-top signoff-lane-eco
	signoff run $(TOP_ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(ECO_THREADS) --out build/signoff/axinite_top$(GRADE_SUFFIX)_eco

signoff: signoff-eco eco-summary

# ---------------------------------------------------------------------------
# ECO summary
# ---------------------------------------------------------------------------

# Hold, transition and setup of both revisions at every mode and corner,
# for integration: slack from the sign-off reports, and the worst data-net
# slew, the base's against its own 160 ps. It reads the sign-off results,
# so it runs after make signoff.
ECO_SUMMARY = $(BUILD)/eco_summary
ECO_SUMMARY_GRADE_1188 =
ECO_SUMMARY_GRADE_1250 = 1,250 MHz grade
BASE_SLEW_LIMIT = 160

.PHONY: eco-summary
eco-summary: eco-summary-slew-lane eco-summary-slew-top
	python3 -B flow/checks/eco_summary.py \
	  --level lane=build/signoff/axinite_lane$(GRADE_SUFFIX)/report.json,build/signoff/axinite_lane$(GRADE_SUFFIX)_eco/report.json \
	  --level top=build/signoff/axinite_top$(GRADE_SUFFIX)/report.json,build/signoff/axinite_top$(GRADE_SUFFIX)_eco/report.json \
	  --base-slew $(ECO_SUMMARY)/base_slew --eco-slew $(ECO_CHECKS)/data_slew \
	  --commit $$(git rev-parse --short HEAD) --grade "$(ECO_SUMMARY_GRADE_$(GRADE))" --output $(ECO_SUMMARY)/eco_summary.rst

$(eval $(call data_slew_level,eco-summary-slew-lane,lane,LANE,$(LANE),,$(LANE_SDC:.sdc=),$(BASE_SLEW_LIMIT),$(ECO_SUMMARY)/base_slew))
$(eval $(call data_slew_level,eco-summary-slew-top,top,TOP,$(TOP),$$(LANE_VIEWS)/axinite_lane_$$(corner).lib,$(TOP_SDC:.sdc=),$(BASE_SLEW_LIMIT),$(ECO_SUMMARY)/base_slew))

# ===========================================================================
# Power revision
# ===========================================================================

# The power revision of the 1,188 MHz grade starts from each level's ECO
# revision as its stage leaves it, so the base and the ECO are built first
# and their sources stay as they are. The scripts in eco/ swap cells to the
# twin of the next higher threshold voltage (SLVT to LVT, LVT to RVT),
# which has the same outline and pin shapes, where the paths allow it, with
# the clock trees, their registers, the memories and the pins frozen. No
# cell moves and no wire changes. The flow's finishing steps then write the
# DEF, netlist, extracted parasitics and GDS of the revision under
# lane_power and top_power. The flow loads the RVT libraries at every
# corner for it.
POWER_THREADS = 4
POWER_VT = LVT SLVT RVT

# Recovery aims. Setup keeps 15 ps on the level's own timing, 5 ps over
# the target's 10, for the difference between the stage's timing and
# sign-off's (the ECO read the lane 3.5 ps worse than sign-off). A pin
# also keeps 13 ps in flat timing, which is read for every pin of both
# levels before each level's stage: its fall on the level's own timing
# is taken to lower the flat slack by as much. A batch takes the cells
# with at least 2 ps over their floors, 2,000 at a time, largest leakage
# saving first, and sets back those on paths that fall below a floor, one
# at a time, least saving first; a cell set back may be tried again in
# later batches, up to three times. A pin that falls with no cell of the
# batch on or beside its path sets back a cell that an earlier batch kept.
# The lane is timed with its test controls free, as its timing views are
# written, and the top with them held at 0, as its functional mode holds
# them. At the top, the cells that drive the lanes' inputs, and their
# drivers, keep their threshold, since the lanes' views limit the slew at
# those pins to 78 to 110 ps. Data nets keep 5% of their 120 ps limit, since a wire's slew is known
# exactly here; hold may not fall below the ECO revision's or 8 ps.
POWER_SETUP_MARGIN = 15
POWER_FLAT_MARGIN = 13
POWER_HEADROOM = 2
POWER_BATCH = 2000
POWER_BATCHES = 60
POWER_TRIES = 3
POWER_SLEW_LIMIT = 120
POWER_SLEW_MARGIN = 5
POWER_HOLD_FLOOR = 8
POWER_OUTPUT_MARGIN = 10
power_aims = POWER_SETUP_MARGIN=$(POWER_SETUP_MARGIN) POWER_FLAT_MARGIN=$(POWER_FLAT_MARGIN) \
  POWER_HEADROOM=$(POWER_HEADROOM) POWER_BATCH=$(POWER_BATCH) POWER_BATCHES=$(POWER_BATCHES) POWER_TRIES=$(POWER_TRIES) \
  POWER_SLEW_LIMIT=$(POWER_SLEW_LIMIT) POWER_SLEW_MARGIN=$(POWER_SLEW_MARGIN) POWER_HOLD_FLOOR=$(POWER_HOLD_FLOOR) \
  POWER_OUTPUT_MARGIN=$(POWER_OUTPUT_MARGIN)
POWER_SCRIPTS = eco/eco_steps.tcl eco/power_steps.tcl

# Mean leakage of every cell of the three thresholds at the typical
# corner, at which sign-off reads power, to rank the swaps by
POWER = $(BUILD)/power
POWER_LEAKAGE_TABLE = $(POWER)/leakage_typical.tsv
POWER_TYPICAL_LIBERTY = $(foreach vt,$(POWER_VT),$(sort $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))

$(eval $(call input_sum,$(POWER)/sums/leakage.sum,$(POWER_TYPICAL_LIBERTY) eco/leakage_table.py))

$(POWER_LEAKAGE_TABLE): $(POWER)/sums/leakage.sum
	python3 -B eco/leakage_table.py --output $@ $(POWER_TYPICAL_LIBERTY) > $(POWER)/leakage_table.log 2>&1 || { cat $(POWER)/leakage_table.log >&2; exit 1; }

# Flat setup slack of every pin at the slow corner in the functional mode,
# from the top's ECO netlist and the given lane netlist:
#   $(call power_flat_slack,LANE_FOLDER,OUTPUT_FOLDER)
POWER_FLAT_LIBERTY = $(foreach vt,$(POWER_VT),$(sort $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(CHECK_TOP_MEMORY_LIBERTY)
define power_flat_slack
	@mkdir -p $(2)
	FLAT_TOP=axinite_top FLAT_LEF="$(call check_lef,$(POWER_VT))" FLAT_LIBERTY="$(POWER_FLAT_LIBERTY)" \
	  FLAT_NETLISTS="$(TOP_ECO)/final.v $(1)/final.v" FLAT_SPEF=$(TOP_ECO)/final.spef \
	  FLAT_BLOCK_SPEF="$(foreach lane,u_lane0 u_lane1 u_lane2 u_lane3,$(lane) $(1)/final.spef)" \
	  FLAT_SDC=$(TOP_ECO_SDC:.sdc=_func.sdc) FLAT_RC=$(CHECK_RC) FLAT_LANE_PATTERN='u_lane[0-3]' \
	  FLAT_OUTPUT_LANE=$(2)/lane.tsv FLAT_OUTPUT_TOP=$(2)/top.tsv \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(POWER_THREADS) eco/flat_slack.tcl > $(2)/flat_slack.log 2>&1 \
	  || { tail -20 $(2)/flat_slack.log >&2; exit 1; }
	grep -E '^(Flat setup|Wrote)' $(2)/flat_slack.log
endef

# ---------------------------------------------------------------------------
# Lane power revision
# ---------------------------------------------------------------------------

LANE_POWER = $(BUILD)/lane_power
LANE_POWER_FLOW_HOME = $(LANE_POWER)/flow
LANE_POWER_RESULTS = $(LANE_POWER_FLOW_HOME)/results/asap7/axinite_lane/power

# Run one or more steps of the open flow on the lane's power revision
LANE_POWER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(LANE_POWER_FLOW_HOME) FLOW_VARIANT=power NUM_CORES=$(POWER_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(LANE)/synth.v ASAP7_USE_VT="$(POWER_VT)" \
  $(PLACE_ROUTE_SETTINGS)

# Flat slack of the ECO revision, for the lane's floors
LANE_POWER_FLAT = $(LANE_POWER)/flat_slack
$(eval $(call input_sum,$(LANE_POWER_FLAT)/sums/flat.sum,$(TOP_ECO)/final.v $(TOP_ECO)/final.spef $(LANE_ECO)/final.v \
  $(LANE_ECO)/final.spef $(TOP_ECO_SDC) $(TOP_SDC) eco/flat_slack.tcl))

$(LANE_POWER_FLAT)/lane.tsv: $(LANE_POWER_FLAT)/sums/flat.sum
	$(call power_flat_slack,$(LANE_ECO),$(LANE_POWER_FLAT))

# Slack at the lanes' pins in the top's own timing of the ECO revision,
# which sees the lanes through their views, for the floors of the lane's
# port paths
LANE_POWER_PORTS = $(LANE_POWER)/port_slack
$(eval $(call input_sum,$(LANE_POWER_PORTS)/sums/ports.sum,$(TOP_ECO)/final.odb $(TOP_ECO)/final.spef $(LANE_ECO_VIEWS)/axinite_lane_slow.lib \
  $(TOP_ECO_SDC) $(TOP_SDC) $(TOP_SETTINGS)/tree_constraints.tcl eco/port_slack.tcl))

$(LANE_POWER_PORTS)/ports.tsv: $(LANE_POWER_PORTS)/sums/ports.sum
	PORT_LIBERTY="$(POWER_FLAT_LIBERTY) $(LANE_ECO_VIEWS)/axinite_lane_slow.lib" PORT_DATABASE=$(TOP_ECO)/final.odb \
	  PORT_RC=$(CHECK_RC) PORT_SPEF=$(TOP_ECO)/final.spef TOP_SETTINGS=$(TOP_SETTINGS) TOP_FLOW_SDC=$(TOP_ECO_SDC) \
	  PORT_LANES='u_lane*' PORT_OUTPUT=$@ $(OPENROAD_EXE) -exit -no_splash -threads $(POWER_THREADS) eco/port_slack.tcl \
	  > $(LANE_POWER_PORTS)/port_slack.log 2>&1 || { tail -20 $(LANE_POWER_PORTS)/port_slack.log >&2; exit 1; }
	grep -E '^(Top setup|Wrote)' $(LANE_POWER_PORTS)/port_slack.log

.PHONY: lane-power lane-power-views
LANE_POWER_FINAL = $(LANE_POWER)/final.odb $(LANE_POWER)/final.def $(LANE_POWER)/final.v $(LANE_POWER)/final.sdc \
  $(LANE_POWER)/final.spef $(LANE_POWER)/final.gds
LANE_POWER_INPUTS = $(LANE_ECO)/final.odb $(LANE_ECO)/final.spef $(LANE_SDC) $(LANE_ECO_SDC) $(LANE_COMMON_SETTINGS) \
  $(LANE_POWER_FLAT)/lane.tsv $(LANE_POWER_PORTS)/ports.tsv $(POWER_LEAKAGE_TABLE) eco/lane_power.tcl $(POWER_SCRIPTS) $(LANE_SETTINGS)/gds_pins.py

lane-power: $(LANE_POWER_FINAL)

$(eval $(call input_sum,$(LANE_POWER)/sums/power.sum,$(LANE_POWER_INPUTS),$(power_aims) $(POWER_VT)))

# Swap on the ECO revision, then the final report's extraction and the
# GDS as the ECO's final stage has them
$(LANE_POWER_FINAL) &: $(LANE_POWER)/sums/power.sum | $(LANE_ECO)/final.odb
	@echo "Recovering the lane's power"
	rm -rf $(LANE_POWER_FLOW_HOME)
	mkdir -p $(LANE_POWER_RESULTS)
	$(LANE_POWER_FLOW) RUN_SCRIPT=$(CURDIR)/eco/lane_power.tcl RUN_LOG_NAME_STEM=power $(power_aims) \
	  POWER_BASE_DATABASE=$(CURDIR)/$(LANE_ECO)/final.odb POWER_BASE_SPEF=$(CURDIR)/$(LANE_ECO)/final.spef \
	  POWER_SDC=$(CURDIR)/$(LANE_ECO_SDC) POWER_FLAT_SLACK=$(CURDIR)/$(LANE_POWER_FLAT)/lane.tsv \
	  POWER_PORT_SLACK=$(CURDIR)/$(LANE_POWER_PORTS)/ports.tsv POWER_HOLD_CONTROLS=0 POWER_KEPT_BLOCKS= \
	  POWER_LEAKAGE_TABLE=$(CURDIR)/$(POWER_LEAKAGE_TABLE) POWER_DATABASE=$(CURDIR)/$(LANE_POWER_RESULTS)/5_route.odb \
	  run > $(LANE_POWER)/power.log 2>&1
	$(call finish_lane_revision,LANE_POWER_FLOW,$(LANE_POWER_RESULTS),$(LANE_POWER))
	grep -E '^(==|slow:|fast:|Froze|Recovering|Before|After|Power batch|Swapped|Left)' $(LANE_POWER)/power.log

# Views of the lane's power revision for the top, as the ECO's
LANE_POWER_VIEWS = $(LANE_POWER)/views
LANE_POWER_LEF = $(LANE_POWER_VIEWS)/axinite_lane.lef
LANE_POWER_LIBERTY_VIEWS = $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_POWER_VIEWS)/axinite_lane_$(corner).lib)
LANE_POWER_VIEW_INPUTS = $(LANE_POWER)/final.odb $(LANE_POWER)/final.spef $(LANE_SDC) $(LANE_ECO_SDC) $(LANE_COMMON_SETTINGS) \
  $(LANE_SETTINGS)/view_timing.tcl $(LANE_SETTINGS)/view_abstract.tcl

lane-power-views: $(LANE_POWER_LEF) $(LANE_POWER_LIBERTY_VIEWS)

$(eval $(call input_sum,$(LANE_POWER_VIEWS)/sums/lane_views.sum,$(LANE_POWER_VIEW_INPUTS),$(POWER_VT)))

$(eval $(call lane_revision_views,power revision,LANE_POWER_FLOW,$(LANE_POWER),$(LANE_POWER_VIEWS),$(LANE_POWER_LEF),$(LANE_POWER_LIBERTY_VIEWS)))

# ---------------------------------------------------------------------------
# Top power revision
# ---------------------------------------------------------------------------

TOP_POWER = $(BUILD)/top_power
TOP_POWER_FLOW_HOME = $(TOP_POWER)/flow
TOP_POWER_RESULTS = $(TOP_POWER_FLOW_HOME)/results/asap7/axinite_top/power

# Run one or more steps of the open flow on the top's power revision, with
# the views of the lane's power revision
TOP_POWER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_POWER_FLOW_HOME) FLOW_VARIANT=power NUM_CORES=$(POWER_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP)/synth.v ASAP7_USE_VT="$(POWER_VT)" \
  TOP_LANE_LEF=$(CURDIR)/$(LANE_POWER_LEF) \
  TOP_LANE_LIBERTY_SLOW=$(CURDIR)/$(LANE_POWER_VIEWS)/axinite_lane_slow.lib \
  TOP_LANE_LIBERTY_FAST=$(CURDIR)/$(LANE_POWER_VIEWS)/axinite_lane_fast.lib \
  TOP_LANE_LIBERTY_TYPICAL=$(CURDIR)/$(LANE_POWER_VIEWS)/axinite_lane_typical.lib \
  TOP_FLOW_SDC=$(CURDIR)/$(TOP_ECO_SDC) \
  $(PLACE_ROUTE_SETTINGS)

# Flat slack with the lane's power revision in every lane, for the top's
# floors
TOP_POWER_FLAT = $(TOP_POWER)/flat_slack
$(eval $(call input_sum,$(TOP_POWER_FLAT)/sums/flat.sum,$(TOP_ECO)/final.v $(TOP_ECO)/final.spef $(LANE_POWER)/final.v \
  $(LANE_POWER)/final.spef $(TOP_ECO_SDC) $(TOP_SDC) eco/flat_slack.tcl))

$(TOP_POWER_FLAT)/top.tsv: $(TOP_POWER_FLAT)/sums/flat.sum
	$(call power_flat_slack,$(LANE_POWER),$(TOP_POWER_FLAT))

.PHONY: top-power top-power-views
TOP_POWER_FINAL = $(TOP_POWER)/final.odb $(TOP_POWER)/final.def $(TOP_POWER)/final.v $(TOP_POWER)/final.sdc \
  $(TOP_POWER)/final.spef $(TOP_POWER)/final.gds
TOP_POWER_INPUTS = $(TOP_ECO)/final.odb $(TOP_ECO)/final.spef $(TOP_SDC) $(TOP_ECO_SDC) $(TOP_COMMON_SETTINGS) \
  $(LANE_POWER_LEF) $(LANE_POWER_LIBERTY_VIEWS) $(LANE_POWER)/final.gds $(TOP_SETTINGS)/route.mk \
  $(TOP_SETTINGS)/tree_constraints.tcl $(TOP_SETTINGS)/final_prepare.tcl tools/route_layers_top.tcl \
  $(TOP_POWER_FLAT)/top.tsv $(POWER_LEAKAGE_TABLE) eco/top_power.tcl $(POWER_SCRIPTS) \
  $(TOP_SETTINGS)/gds_merge.py $(LANE_SETTINGS)/gds_pins.py

top-power: $(TOP_POWER_FINAL) $(TOP_POWER)/final_crossing.log

$(eval $(call input_sum,$(TOP_POWER)/sums/power.sum,$(TOP_POWER_INPUTS),$(power_aims) $(POWER_VT)))

# Swap on the ECO revision, then the final report's extraction, and the
# GDS with the lane's power layout read into its lane cells
$(TOP_POWER_FINAL) &: $(TOP_POWER)/sums/power.sum | $(TOP_ECO)/final.odb $(LANE_POWER_LEF)
	@echo "Recovering the top's power"
	rm -rf $(TOP_POWER_FLOW_HOME)
	mkdir -p $(TOP_POWER_RESULTS)
	$(TOP_POWER_FLOW) RUN_SCRIPT=$(CURDIR)/eco/top_power.tcl RUN_LOG_NAME_STEM=power $(power_aims) \
	  POWER_BASE_DATABASE=$(CURDIR)/$(TOP_ECO)/final.odb POWER_BASE_SPEF=$(CURDIR)/$(TOP_ECO)/final.spef \
	  POWER_FLAT_SLACK=$(CURDIR)/$(TOP_POWER_FLAT)/top.tsv POWER_PORT_SLACK= POWER_HOLD_CONTROLS=1 POWER_KEPT_BLOCKS=axinite_lane POWER_LEAKAGE_TABLE=$(CURDIR)/$(POWER_LEAKAGE_TABLE) \
	  POWER_DATABASE=$(CURDIR)/$(TOP_POWER_RESULTS)/5_route.odb run > $(TOP_POWER)/power.log 2>&1
	$(call finish_top_revision,TOP_POWER_FLOW,$(TOP_POWER_RESULTS),$(TOP_POWER),$(LANE_POWER))
	grep -E '^(==|slow:|fast:|Froze|Recovering|Before|After|Power batch|Swapped|Left)' $(TOP_POWER)/power.log

$(TOP_POWER)/final_crossing.log: $(TOP_POWER)/final.def $(TOP_SETTINGS)/check_crossing.py
	python3 $(TOP_SETTINGS)/check_crossing.py --def $< --lane-lef $(LANE_POWER_LEF) --layer M6 > $@.new 2>&1 || { cat $@.new >&2; exit 1; }
	mv $@.new $@

# Views of the top's power revision for chip integration, as the ECO's,
# with the lanes' power views
TOP_POWER_VIEWS = $(TOP_POWER)/views
TOP_POWER_LEF = $(TOP_POWER_VIEWS)/axinite_top.lef
TOP_POWER_LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(TOP_POWER_VIEWS)/axinite_top_$(corner).lib)
TOP_POWER_VIEW_INPUTS = $(TOP_POWER)/final.odb $(TOP_POWER)/final.spef $(TOP_SDC) $(TOP_ECO_SDC) $(TOP_COMMON_SETTINGS) \
  $(LANE_POWER_LEF) $(LANE_POWER_LIBERTY_VIEWS) $(TOP_SETTINGS)/view_timing.tcl $(TOP_SETTINGS)/view_abstract.tcl

top-power-views: $(TOP_POWER_LEF) $(TOP_POWER_LIBERTY_VIEWS)

$(eval $(call input_sum,$(TOP_POWER_VIEWS)/sums/top_views.sum,$(TOP_POWER_VIEW_INPUTS),$(POWER_VT)))

$(eval $(call top_revision_views,power revision,TOP_POWER_FLOW,$(TOP_POWER),$(TOP_POWER_VIEWS),$(TOP_POWER_LEF),$(TOP_POWER_LIBERTY_VIEWS)))

# Hand-off views of the power revision, each level in build/views/LEVEL_power/
VIEW_SOURCE_lane_power = $(LANE_POWER)
VIEW_SOURCE_top_power = $(TOP_POWER)
VIEW_MODELS_lane_power = $(LANE_POWER_VIEWS)
VIEW_MODELS_top_power = $(TOP_POWER_VIEWS)

ifeq ($(GRADE),1188)
$(call handoff_revision,_power)
views: $(VIEW_FILES)
endif

# ---------------------------------------------------------------------------
# Power revision checks
# ---------------------------------------------------------------------------

# The ECO revision's targets on the power revision of each level: hold
# buffers of base and ECO together, SLVT share, data-net slew at every mode
# and corner, clock slew, flat timing with every lane's power netlist, the
# lane's band drop and equivalence to the RTL; and that every change
# against the ECO revision is a swap in place to a higher threshold, with
# no more SLVT cells than before
POWER_CHECKS = $(BUILD)/power_checks
POWER_CHECK_VT = CHECK_VT="$(POWER_VT)"
POWER_CHECK_FILES = CHECKS=$(POWER_CHECKS) $(POWER_CHECK_VT) \
  CHECK_LANE_DATABASE=$(LANE_POWER)/final.odb CHECK_LANE_NETLIST=$(LANE_POWER)/final.v CHECK_LANE_SPEF=$(LANE_POWER)/final.spef \
  CHECK_TOP_DATABASE=$(TOP_POWER)/final.odb CHECK_TOP_NETLIST=$(TOP_POWER)/final.v CHECK_TOP_SPEF=$(TOP_POWER)/final.spef \
  CHECK_LANE_VIEW_DIRECTORY=$(LANE_POWER_VIEWS) \
  CHECK_LANE_SDC_func=$(LANE_ECO_SDC:.sdc=_func.sdc) CHECK_LANE_SDC_shift=$(LANE_ECO_SDC:.sdc=_shift.sdc) \
  CHECK_TOP_SDC_func=$(TOP_ECO_SDC:.sdc=_func.sdc) CHECK_TOP_SDC_shift=$(TOP_ECO_SDC:.sdc=_shift.sdc)

.PHONY: power-checks power-check-changes power-check-hold-buffers power-check-slvt power-check-data-slew \
  power-check-clock-slew power-check-flat-timing power-check-band-drop power-equivalence
power-checks:
	$(call check_levels,power-check,changes hold-buffers slvt data-slew clock-slew flat-timing band-drop equivalence)

# The proofs run as the last part, so that they run whatever a check
# before them gave
.PHONY: power-check-equivalence
power-check-equivalence:
	$(MAKE) --no-print-directory power-equivalence

# Every change a swap in place to a higher threshold, and no wire moved
power-check-changes:
	$(call check_levels,power-check-changes,$(ECO_LEVELS))

define power_changes_level
.PHONY: power-check-changes-$(1)
power-check-changes-$(1):
	@mkdir -p $(POWER_CHECKS)/changes
	@python3 -B flow/checks/check_power_changes.py --level $(1) --start $(2)/final.def --power $(3)/final.def \
	  > $(POWER_CHECKS)/changes/$(1).log 2>&1; status=$$$$?; cat $(POWER_CHECKS)/changes/$(1).log; exit $$$$status
endef
$(eval $(call power_changes_level,lane,$(LANE_ECO),$(LANE_POWER)))
$(eval $(call power_changes_level,top,$(TOP_ECO),$(TOP_POWER)))

power-check-hold-buffers:
	$(MAKE) --no-print-directory check-hold-buffers $(POWER_CHECK_FILES) CHECK_HOLD_LIMIT=$(ECO_HOLD_LIMIT)

power-check-slvt:
	$(MAKE) --no-print-directory check-slvt $(POWER_CHECK_FILES)

power-check-band-drop:
	$(MAKE) --no-print-directory check-band-drop $(POWER_CHECK_FILES)

power-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing $(POWER_CHECK_FILES) CHECK_FLAT_LEVELS="lane top"

power-check-data-slew:
	$(call check_levels,power-check-data-slew,$(ECO_LEVELS))

power-check-data-slew-lane power-check-data-slew-top: CHECK_VT = $(POWER_VT)
$(eval $(call data_slew_level,power-check-data-slew-lane,lane,LANE,$(LANE_POWER),,$(LANE_ECO_SDC:.sdc=),$(ECO_SLEW_LIMIT),$(POWER_CHECKS)/data_slew))
$(eval $(call data_slew_level,power-check-data-slew-top,top,TOP,$(TOP_POWER),$$(LANE_POWER_VIEWS)/axinite_lane_$$(corner).lib,$(TOP_ECO_SDC:.sdc=),$(ECO_SLEW_LIMIT),$(POWER_CHECKS)/data_slew))

# Clock slew at every pin of the trees, in each mode at each corner
power-check-clock-slew:
	$(call check_levels,power-check-clock-slew,$(ECO_LEVELS))

$(eval $(call revision_clock_slew_level,power-check-clock-slew-lane,lane,LANE_POWER_FLOW,$(LANE_POWER),$(LANE_ECO_SDC:.sdc=),$(POWER_CHECKS)))
$(eval $(call revision_clock_slew_level,power-check-clock-slew-top,top,TOP_POWER_FLOW,$(TOP_POWER),$(TOP_ECO_SDC:.sdc=),$(POWER_CHECKS)))

# Equivalence of each level's netlist of a revision to the RTL, as the
# ECO's: the lane directly, the top directly and in two steps against the
# synthesized netlist, each top proof with the planted faults caught.
#   $(call revision_equivalence,REVISION,LANE_FOLDER,TOP_FOLDER,LANE_VIEWS)
# The proofs read the RVT libraries too.
define revision_equivalence
.PHONY: $(1)-equivalence $(1)-equivalence-lane $(1)-equivalence-top $(1)-equivalence-top-faults \
  $(1)-equivalence-top-synthesis $(1)-equivalence-top-netlists $(1)-equivalence-top-netlists-faults
$(1)-equivalence: $(1)-equivalence-lane $(1)-equivalence-top $(1)-equivalence-top-faults \
  $(1)-equivalence-top-synthesis $(1)-equivalence-top-netlists $(1)-equivalence-top-netlists-faults

$(1)-equivalence-lane $(1)-equivalence-top $(1)-equivalence-top-faults $(1)-equivalence-top-synthesis \
  $(1)-equivalence-top-netlists $(1)-equivalence-top-netlists-faults: EQUIVALENCE_VT = $$(POWER_VT)
$(1)-equivalence-top $(1)-equivalence-top-synthesis $(1)-equivalence-top-netlists: \
  EQUIVALENCE_LIBRARIES += $$(realpath $(4)/axinite_lane_slow.lib $$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib)

$(1)-equivalence-lane: $(2)/final.odb
	$$(call equivalence_proof,axinite_lane,core_clk,$(2)/final.odb,$$(BUILD_REAL)/$$(notdir $(2))/equivalence,$$(addprefix $$(ECO_RTL_ROOT)/,$$(LANE_RTL)))

$(1)-equivalence-top: $(3)/final.odb
	$$(call equivalence_proof,axinite_top,core_clk ref_clk,$(3)/final.odb,$$(BUILD_REAL)/$$(notdir $(3))/equivalence,$$(addprefix $$(ECO_RTL_ROOT)/,$$(TOP_RTL)))

$(1)-equivalence-top-faults: $(1)-equivalence-top
	$$(call equivalence_faults,$$(BUILD_REAL)/$$(notdir $(3))/equivalence)

$(1)-equivalence-top-synthesis: $$(TOP)/synth.v
	$$(call equivalence_synthesis,axinite_top,core_clk ref_clk,$$(TOP)/synth.v,$$(BUILD_REAL)/$$(notdir $(3))/synth_equivalence,$$(addprefix $$(ECO_RTL_ROOT)/,$$(TOP_RTL)))

$(1)-equivalence-top-netlists: $$(TOP)/synth.v $(3)/final.odb
	$$(call equivalence_netlists,axinite_top,core_clk ref_clk,$$(TOP)/synth.v,$(3)/final.odb,$$(BUILD_REAL)/$$(notdir $(3))/final_netlists)

$(1)-equivalence-top-netlists-faults: $(1)-equivalence-top-netlists
	$$(call equivalence_faults,$$(BUILD_REAL)/$$(notdir $(3))/final_netlists,$$(EQUIVALENCE_NETLIST_FAULTS))
endef

$(eval $(call revision_equivalence,power,$(LANE_POWER),$(TOP_POWER),$(LANE_POWER_VIEWS)))

# ---------------------------------------------------------------------------
# Power revision sign-off
# ---------------------------------------------------------------------------

# Each level's power revision with its own configuration, lane first, after
# the ECO revision, then the power checks. The 1,188 MHz grade's whole
# sign-off takes the power revision too; the 1,250 MHz grade has none.
LANE_POWER_CONFIG = signoff/axinite_lane_power.toml
TOP_POWER_CONFIG = signoff/axinite_top_power.toml

.PHONY: signoff-power signoff-lane-power signoff-top-power
signoff-power: signoff-lane-power signoff-top-power power-checks

signoff-lane-power: lane-power lane-power-views power-check-clock-slew-lane signoff-lane-eco
	signoff run $(LANE_POWER_CONFIG) $(SIGNOFF_FLAGS) -j $(POWER_THREADS) --out build/signoff/axinite_lane_power

signoff-top-power: top-power power-check-clock-slew-top signoff-lane-power signoff-top-eco
	signoff run $(TOP_POWER_CONFIG) $(SIGNOFF_FLAGS) -j $(POWER_THREADS) --out build/signoff/axinite_top_power

ifeq ($(GRADE),1188)
signoff: signoff-power
endif

# ===========================================================================
# Spare revision
# ===========================================================================

# The spare revision of the 1,188 MHz grade places clusters of spare cells
# on each level's routed power revision, in the fill's space, and routes
# their tie nets alone, so that a later logic fix can be made in metal. No
# other cell moves and no other net is laid on purpose; at the top, cells
# on paths under the flat setup margin take their lower-threshold twins in
# place (SPARE_FLAT_MARGIN, below). The reach is the
# distance in x plus y from any register to a cluster that a fix can
# afford at the slow corner; where the logic around a lattice point is
# denser than the factor times the mean, the point gets two clusters.
SPARE_THREADS = 4
SPARE_REACH = 13.5
SPARE_STEP_SHARE = 0.8
SPARE_DENSE_FACTOR_lane = 0.6
SPARE_DENSE_FACTOR_top = 3.0
SPARE_VT = R
SPARE_PADDING = 1
SPARE_MOVES = 200
# The top's flat setup, with the lanes' spare netlists and wires, is kept
# at SPARE_FLAT_MARGIN ps by swapping cells on its worst paths to their
# lower-threshold twins, in at most SPARE_FLAT_ROUNDS rounds, each timed
# flat again. The margin is the power revision's flat margin, 3 ps over the
# 10 ps floor of the spare checks, for the metal revision, which moves the
# budgets' reference register again. Hold keeps the power revision's floor.
SPARE_FLAT_MARGIN = $(POWER_FLAT_MARGIN)
SPARE_FLAT_ROUNDS = 3
SPARE_HOLD_FLOOR = $(POWER_HOLD_FLOOR)
spare_aims = SPARE_REACH=$(SPARE_REACH) SPARE_STEP_SHARE=$(SPARE_STEP_SHARE) SPARE_DENSE_FACTOR=$(SPARE_DENSE_FACTOR_$(1)) \
  SPARE_VT=$(SPARE_VT) SPARE_PADDING=$(SPARE_PADDING) SPARE_MOVES=$(SPARE_MOVES)
spare_flat_aims = SPARE_FLAT_MARGIN=$(SPARE_FLAT_MARGIN) SPARE_FLAT_FLOOR=$(SPARE_SETUP_FLOOR) SPARE_FLAT_ROUNDS=$(SPARE_FLAT_ROUNDS) \
  SPARE_HOLD_FLOOR=$(SPARE_HOLD_FLOOR)
SPARE_SCRIPTS = eco/eco_steps.tcl eco/power_steps.tcl eco/spare_steps.tcl eco/flat_slack.tcl

# ---------------------------------------------------------------------------
# Lane spare revision
# ---------------------------------------------------------------------------

LANE_SPARE = $(BUILD)/lane_spare
LANE_SPARE_FLOW_HOME = $(LANE_SPARE)/flow
LANE_SPARE_RESULTS = $(LANE_SPARE_FLOW_HOME)/results/asap7/axinite_lane/spare

# Run one or more steps of the open flow on the lane's spare revision
LANE_SPARE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(LANE_SPARE_FLOW_HOME) FLOW_VARIANT=spare NUM_CORES=$(SPARE_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(LANE)/synth.v ASAP7_USE_VT="$(POWER_VT)" \
  $(PLACE_ROUTE_SETTINGS)

.PHONY: lane-spare lane-spare-views
LANE_SPARE_FINAL = $(LANE_SPARE)/final.odb $(LANE_SPARE)/final.def $(LANE_SPARE)/final.v $(LANE_SPARE)/final.sdc \
  $(LANE_SPARE)/final.spef $(LANE_SPARE)/final.gds
LANE_SPARE_INPUTS = $(LANE_POWER)/final.odb $(LANE_POWER)/final.spef $(LANE_SDC) $(LANE_ECO_SDC) $(LANE_COMMON_SETTINGS) \
  eco/lane_spare.tcl $(SPARE_SCRIPTS) $(LANE_SETTINGS)/gds_pins.py

lane-spare: $(LANE_SPARE_FINAL)

$(eval $(call input_sum,$(LANE_SPARE)/sums/spare.sum,$(LANE_SPARE_INPUTS),$(call spare_aims,lane) $(POWER_VT)))

# Clusters and tie nets on the power revision, then fill, the final
# report's extraction and the GDS as the other revisions have them
$(LANE_SPARE_FINAL) &: $(LANE_SPARE)/sums/spare.sum | $(LANE_POWER)/final.odb
	@echo "Placing the lane's spare cells"
	rm -rf $(LANE_SPARE_FLOW_HOME)
	mkdir -p $(LANE_SPARE_RESULTS)
	$(LANE_SPARE_FLOW) RUN_SCRIPT=$(CURDIR)/eco/lane_spare.tcl RUN_LOG_NAME_STEM=spare $(call spare_aims,lane) \
	  SPARE_BASE_DATABASE=$(CURDIR)/$(LANE_POWER)/final.odb SPARE_BASE_SPEF=$(CURDIR)/$(LANE_POWER)/final.spef \
	  SPARE_SDC=$(CURDIR)/$(LANE_ECO_SDC) SPARE_DATABASE=$(CURDIR)/$(LANE_SPARE_RESULTS)/5_route.odb \
	  run > $(LANE_SPARE)/spare.log 2>&1
	$(call finish_lane_revision,LANE_SPARE_FLOW,$(LANE_SPARE_RESULTS),$(LANE_SPARE))
	grep -E '^(==|slow:|fast:|Froze|Register|Spare|Placed|Round|Routed|Against)' $(LANE_SPARE)/spare.log

# Views of the lane's spare revision for the top, as the power revision's
LANE_SPARE_VIEWS = $(LANE_SPARE)/views
LANE_SPARE_LEF = $(LANE_SPARE_VIEWS)/axinite_lane.lef
LANE_SPARE_LIBERTY_VIEWS = $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_SPARE_VIEWS)/axinite_lane_$(corner).lib)
LANE_SPARE_VIEW_INPUTS = $(LANE_SPARE)/final.odb $(LANE_SPARE)/final.spef $(LANE_SDC) $(LANE_ECO_SDC) $(LANE_COMMON_SETTINGS) \
  $(LANE_SETTINGS)/view_timing.tcl $(LANE_SETTINGS)/view_abstract.tcl

lane-spare-views: $(LANE_SPARE_LEF) $(LANE_SPARE_LIBERTY_VIEWS)

$(eval $(call input_sum,$(LANE_SPARE_VIEWS)/sums/lane_views.sum,$(LANE_SPARE_VIEW_INPUTS),$(POWER_VT)))

$(eval $(call lane_revision_views,spare revision,LANE_SPARE_FLOW,$(LANE_SPARE),$(LANE_SPARE_VIEWS),$(LANE_SPARE_LEF),$(LANE_SPARE_LIBERTY_VIEWS)))

# ---------------------------------------------------------------------------
# Top spare revision
# ---------------------------------------------------------------------------

TOP_SPARE = $(BUILD)/top_spare
TOP_SPARE_FLOW_HOME = $(TOP_SPARE)/flow
TOP_SPARE_RESULTS = $(TOP_SPARE_FLOW_HOME)/results/asap7/axinite_top/spare

# Run one or more steps of the open flow on the top's spare revision, with
# the views of the lane's spare revision
TOP_SPARE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_SPARE_FLOW_HOME) FLOW_VARIANT=spare NUM_CORES=$(SPARE_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP)/synth.v ASAP7_USE_VT="$(POWER_VT)" \
  TOP_LANE_LEF=$(CURDIR)/$(LANE_SPARE_LEF) \
  TOP_LANE_LIBERTY_SLOW=$(CURDIR)/$(LANE_SPARE_VIEWS)/axinite_lane_slow.lib \
  TOP_LANE_LIBERTY_FAST=$(CURDIR)/$(LANE_SPARE_VIEWS)/axinite_lane_fast.lib \
  TOP_LANE_LIBERTY_TYPICAL=$(CURDIR)/$(LANE_SPARE_VIEWS)/axinite_lane_typical.lib \
  TOP_FLOW_SDC=$(CURDIR)/$(TOP_ECO_SDC) \
  $(PLACE_ROUTE_SETTINGS)

.PHONY: top-spare top-spare-views
TOP_SPARE_FINAL = $(TOP_SPARE)/final.odb $(TOP_SPARE)/final.def $(TOP_SPARE)/final.v $(TOP_SPARE)/final.sdc \
  $(TOP_SPARE)/final.spef $(TOP_SPARE)/final.gds
TOP_SPARE_INPUTS = $(TOP_POWER)/final.odb $(TOP_POWER)/final.spef $(TOP_SDC) $(TOP_ECO_SDC) $(TOP_COMMON_SETTINGS) \
  $(LANE_SPARE_LEF) $(LANE_SPARE_LIBERTY_VIEWS) $(LANE_SPARE)/final.gds $(TOP_SETTINGS)/route.mk \
  $(TOP_SETTINGS)/tree_constraints.tcl $(TOP_SETTINGS)/route_prepare.tcl $(TOP_SETTINGS)/final_prepare.tcl \
  tools/route_layers_top.tcl eco/top_spare.tcl $(SPARE_SCRIPTS) $(TOP_SETTINGS)/gds_merge.py $(LANE_SETTINGS)/gds_pins.py \
  $(LANE_SPARE)/final.v $(LANE_SPARE)/final.spef $(TOP_ECO_SDC:.sdc=_func.sdc)

top-spare: $(TOP_SPARE_FINAL) $(TOP_SPARE)/final_crossing.log

$(eval $(call input_sum,$(TOP_SPARE)/sums/spare.sum,$(TOP_SPARE_INPUTS),$(call spare_aims,top) $(spare_flat_aims) $(POWER_VT)))

# Clusters and tie nets on the power revision, then the final report's
# extraction, and the GDS with the lane's spare layout read into its lane
# cells
$(TOP_SPARE_FINAL) &: $(TOP_SPARE)/sums/spare.sum | $(TOP_POWER)/final.odb $(LANE_SPARE_LEF)
	@echo "Placing the top's spare cells"
	rm -rf $(TOP_SPARE_FLOW_HOME) $(TOP_SPARE)/flat_slack
	mkdir -p $(TOP_SPARE_RESULTS)
	$(TOP_SPARE_FLOW) RUN_SCRIPT=$(CURDIR)/eco/top_spare.tcl RUN_LOG_NAME_STEM=spare $(call spare_aims,top) $(spare_flat_aims) \
	  SPARE_BASE_DATABASE=$(CURDIR)/$(TOP_POWER)/final.odb SPARE_BASE_SPEF=$(CURDIR)/$(TOP_POWER)/final.spef \
	  SPARE_FLAT_SDC=$(CURDIR)/$(TOP_ECO_SDC:.sdc=_func.sdc) SPARE_FLAT_LEF="$(call check_lef,$(POWER_VT))" \
	  SPARE_FLAT_LIBERTY="$(POWER_FLAT_LIBERTY)" SPARE_FLAT_RC=$(CHECK_RC) \
	  SPARE_FLAT_BLOCK_MASTER=axinite_lane SPARE_FLAT_BLOCK_NETLIST=$(CURDIR)/$(LANE_SPARE)/final.v SPARE_FLAT_BLOCK_SPEF=$(CURDIR)/$(LANE_SPARE)/final.spef \
	  SPARE_FLAT_FOLDER=$(CURDIR)/$(TOP_SPARE)/flat_slack SPARE_TIMER=$(OPENROAD_EXE) \
	  SPARE_DATABASE=$(CURDIR)/$(TOP_SPARE_RESULTS)/5_route.odb run > $(TOP_SPARE)/spare.log 2>&1
	$(call finish_top_revision,TOP_SPARE_FLOW,$(TOP_SPARE_RESULTS),$(TOP_SPARE),$(LANE_SPARE))
	grep -E '^(==|slow:|fast:|Froze|Register|Spare|Placed|Round|Routed|Against|Flat|Swapped|No cell|No path|After)' $(TOP_SPARE)/spare.log

$(TOP_SPARE)/final_crossing.log: $(TOP_SPARE)/final.def $(TOP_SETTINGS)/check_crossing.py
	python3 $(TOP_SETTINGS)/check_crossing.py --def $< --lane-lef $(LANE_SPARE_LEF) --layer M6 > $@.new 2>&1 || { cat $@.new >&2; exit 1; }
	mv $@.new $@

# Views of the top's spare revision for chip integration, with the lanes'
# spare views
TOP_SPARE_VIEWS = $(TOP_SPARE)/views
TOP_SPARE_LEF = $(TOP_SPARE_VIEWS)/axinite_top.lef
TOP_SPARE_LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(TOP_SPARE_VIEWS)/axinite_top_$(corner).lib)
TOP_SPARE_VIEW_INPUTS = $(TOP_SPARE)/final.odb $(TOP_SPARE)/final.spef $(TOP_SDC) $(TOP_ECO_SDC) $(TOP_COMMON_SETTINGS) \
  $(LANE_SPARE_LEF) $(LANE_SPARE_LIBERTY_VIEWS) $(TOP_SETTINGS)/view_timing.tcl $(TOP_SETTINGS)/view_abstract.tcl

top-spare-views: $(TOP_SPARE_LEF) $(TOP_SPARE_LIBERTY_VIEWS)

$(eval $(call input_sum,$(TOP_SPARE_VIEWS)/sums/top_views.sum,$(TOP_SPARE_VIEW_INPUTS),$(POWER_VT)))

$(eval $(call top_revision_views,spare revision,TOP_SPARE_FLOW,$(TOP_SPARE),$(TOP_SPARE_VIEWS),$(TOP_SPARE_LEF),$(TOP_SPARE_LIBERTY_VIEWS)))

# Hand-off views of the spare revision, each level in build/views/LEVEL_spare/
VIEW_SOURCE_lane_spare = $(LANE_SPARE)
VIEW_SOURCE_top_spare = $(TOP_SPARE)
VIEW_MODELS_lane_spare = $(LANE_SPARE_VIEWS)
VIEW_MODELS_top_spare = $(TOP_SPARE_VIEWS)

ifeq ($(GRADE),1188)
$(call handoff_revision,_spare)
views: $(VIEW_FILES)
endif

# Spare maps of both levels for the integration notes, tables and
# pictures written from the spare revisions' DEFs and GDS
.PHONY: doc-spare-map
doc-spare-map: $(LANE_SPARE)/final.def $(TOP_SPARE)/final.def $(LANE_SPARE)/final.gds $(TOP_SPARE)/final.gds
	python3 -B eco/spare_map.py --def $(LANE_SPARE)/final.def --level lane --output doc/spare_map_lane.rst
	python3 -B eco/spare_map.py --def $(TOP_SPARE)/final.def --level top --output doc/spare_map_top.rst
	$(PYTHON_EXE) -B eco/spare_picture.py --gds $(LANE_SPARE)/final.gds --def $(LANE_SPARE)/final.def \
	  --output doc/images/spare_lane.png --width 1000
	$(PYTHON_EXE) -B eco/spare_picture.py --gds $(TOP_SPARE)/final.gds --def $(TOP_SPARE)/final.def \
	  --output doc/images/spare_top.png --width 1200

# ---------------------------------------------------------------------------
# Spare revision checks
# ---------------------------------------------------------------------------

# The power revision's targets on the spare revision of each level, with
# setup kept at 10 ps or more in flat timing, the lane's utilization
# within one point of its 52%, the scan chains and the four-state check
# on the spare netlists, and equivalence to the RTL with the spare cells
# in the netlists
SPARE_CHECKS = $(BUILD)/spare_checks
SPARE_SETUP_FLOOR = 10
SPARE_UTILIZATION_TOLERANCE = 1
SPARE_CHECK_FILES = CHECKS=$(SPARE_CHECKS) $(POWER_CHECK_VT) \
  CHECK_LANE_DATABASE=$(LANE_SPARE)/final.odb CHECK_LANE_NETLIST=$(LANE_SPARE)/final.v CHECK_LANE_SPEF=$(LANE_SPARE)/final.spef \
  CHECK_TOP_DATABASE=$(TOP_SPARE)/final.odb CHECK_TOP_NETLIST=$(TOP_SPARE)/final.v CHECK_TOP_SPEF=$(TOP_SPARE)/final.spef \
  CHECK_LANE_VIEW_DIRECTORY=$(LANE_SPARE_VIEWS) \
  CHECK_LANE_SDC_func=$(LANE_ECO_SDC:.sdc=_func.sdc) CHECK_LANE_SDC_shift=$(LANE_ECO_SDC:.sdc=_shift.sdc) \
  CHECK_TOP_SDC_func=$(TOP_ECO_SDC:.sdc=_func.sdc) CHECK_TOP_SDC_shift=$(TOP_ECO_SDC:.sdc=_shift.sdc)

.PHONY: spare-checks spare-check-hold-buffers spare-check-slvt spare-check-data-slew spare-check-clock-slew \
  spare-check-flat-timing spare-check-band-drop spare-check-scan-shift spare-check-four-state \
  spare-check-utilization spare-equivalence
spare-checks:
	$(call check_levels,spare-check,hold-buffers slvt data-slew clock-slew flat-timing band-drop scan-shift four-state utilization equivalence)

# The proofs run as the last part, so that they run whatever a check
# before them gave
.PHONY: spare-check-equivalence
spare-check-equivalence:
	$(MAKE) --no-print-directory spare-equivalence

spare-check-hold-buffers:
	$(MAKE) --no-print-directory check-hold-buffers $(SPARE_CHECK_FILES) CHECK_HOLD_LIMIT=$(ECO_HOLD_LIMIT)

spare-check-slvt:
	$(MAKE) --no-print-directory check-slvt $(SPARE_CHECK_FILES)

spare-check-band-drop:
	$(MAKE) --no-print-directory check-band-drop $(SPARE_CHECK_FILES)

spare-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing $(SPARE_CHECK_FILES) CHECK_FLAT_LEVELS="lane top" \
	  CHECK_SETUP_FLOOR=$(SPARE_SETUP_FLOOR)

spare-check-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift $(SPARE_CHECK_FILES)

spare-check-four-state:
	$(MAKE) --no-print-directory check-four-state-netlist $(SPARE_CHECK_FILES)

spare-check-utilization:
	$(MAKE) --no-print-directory check-utilization $(SPARE_CHECK_FILES) CHECK_UTILIZATION_TOLERANCE=$(SPARE_UTILIZATION_TOLERANCE)

spare-check-data-slew:
	$(call check_levels,spare-check-data-slew,$(ECO_LEVELS))

spare-check-data-slew-lane spare-check-data-slew-top: CHECK_VT = $(POWER_VT)
$(eval $(call data_slew_level,spare-check-data-slew-lane,lane,LANE,$(LANE_SPARE),,$(LANE_ECO_SDC:.sdc=),$(ECO_SLEW_LIMIT),$(SPARE_CHECKS)/data_slew))
$(eval $(call data_slew_level,spare-check-data-slew-top,top,TOP,$(TOP_SPARE),$$(LANE_SPARE_VIEWS)/axinite_lane_$$(corner).lib,$(TOP_ECO_SDC:.sdc=),$(ECO_SLEW_LIMIT),$(SPARE_CHECKS)/data_slew))

# Clock slew at every pin of the trees, in each mode at each corner
spare-check-clock-slew:
	$(call check_levels,spare-check-clock-slew,$(ECO_LEVELS))

$(eval $(call revision_clock_slew_level,spare-check-clock-slew-lane,lane,LANE_SPARE_FLOW,$(LANE_SPARE),$(LANE_ECO_SDC:.sdc=),$(SPARE_CHECKS)))
$(eval $(call revision_clock_slew_level,spare-check-clock-slew-top,top,TOP_SPARE_FLOW,$(TOP_SPARE),$(TOP_ECO_SDC:.sdc=),$(SPARE_CHECKS)))

# Equivalence of each level's spare netlist to the RTL, as the power
# revision's. The spare cells stay in the netlists that are proved.
$(eval $(call revision_equivalence,spare,$(LANE_SPARE),$(TOP_SPARE),$(LANE_SPARE_VIEWS)))

# ---------------------------------------------------------------------------
# Spare revision sign-off
# ---------------------------------------------------------------------------

# Each level's spare revision with its own configuration, lane first, after
# the power revision, then the spare checks
LANE_SPARE_CONFIG = signoff/axinite_lane_spare.toml
TOP_SPARE_CONFIG = signoff/axinite_top_spare.toml

.PHONY: signoff-spare signoff-lane-spare signoff-top-spare
signoff-spare: signoff-lane-spare signoff-top-spare spare-checks

signoff-lane-spare: lane-spare lane-spare-views spare-check-clock-slew-lane signoff-lane-power
	signoff run $(LANE_SPARE_CONFIG) $(SIGNOFF_FLAGS) -j $(SPARE_THREADS) --out build/signoff/axinite_lane_spare

signoff-top-spare: top-spare spare-check-clock-slew-top signoff-lane-spare signoff-top-power
	signoff run $(TOP_SPARE_CONFIG) $(SIGNOFF_FLAGS) -j $(SPARE_THREADS) --out build/signoff/axinite_top_spare

# ===========================================================================
# Metal revision
# ===========================================================================

# A functional change made on the top's routed spare revision in metal
# alone. The patches in eco/metal change copies of the RTL, the model and
# the bench in build/top_metal/source; the frozen sources stay as they
# are. The stage derives the change's logic from the references of the
# frozen and the patched RTL, maps it onto spare cells near the changed
# registers, reconnects their pins and routes the changed nets alone. The
# lanes keep their spare revision.
TOP_METAL = $(BUILD)/top_metal
TOP_METAL_FLOW_HOME = $(TOP_METAL)/flow
TOP_METAL_RESULTS = $(TOP_METAL_FLOW_HOME)/results/asap7/axinite_top/metal
METAL_SOURCE = $(TOP_METAL)/source
METAL_RTL_PATCH = eco/metal/distance_rtl.patch
METAL_MODEL_PATCH = eco/metal/distance_model.patch
METAL_TEST_PATCH = eco/metal/distance_test.patch
METAL_BENCH_FILES = model/axinite_model.sv tb/axinite_stimulus.sv tb/axinite_model_check.sv tb/axinite_tb.sv
METAL_SOURCE_FILES = $(sort $(TOP_RTL) $(LANE_RTL)) $(METAL_BENCH_FILES)

# Patched copies: the RTL, model and bench with every patch, and the
# frozen model and bench with the test alone
$(eval $(call input_sum,$(TOP_METAL)/sums/source.sum,$(METAL_SOURCE_FILES) $(METAL_RTL_PATCH) $(METAL_MODEL_PATCH) $(METAL_TEST_PATCH)))

$(METAL_SOURCE)/patched: $(TOP_METAL)/sums/source.sum
	rm -rf $(METAL_SOURCE) $(TOP_METAL)/frozen_bench
	mkdir -p $(METAL_SOURCE) $(TOP_METAL)/frozen_bench
	cp -r rtl model tb $(METAL_SOURCE)/
	cp -r model tb $(TOP_METAL)/frozen_bench/
	for patch in $(METAL_RTL_PATCH) $(METAL_MODEL_PATCH) $(METAL_TEST_PATCH); do \
	  patch --quiet -p1 -d $(METAL_SOURCE) < $$patch || exit 1; done
	patch --quiet -p1 -d $(TOP_METAL)/frozen_bench < $(METAL_TEST_PATCH)
	touch $@

# Synthesis of the patched top, as the base's, for the sign-off's
# comparison with the resynthesized RTL and the proof in two steps
.PHONY: top-metal-synth
top-metal-synth: $(TOP_METAL)/synth.v

$(eval $(call input_sum,$(TOP_METAL)/sums/synth.sum,$(TOP)/sums/synth.sum $(TOP_METAL)/sums/source.sum,$(THREADS)))

$(TOP_METAL)/synth.v: $(TOP_METAL)/sums/synth.sum | $(METAL_SOURCE)/patched
	@echo "Synthesizing the patched top"
	cd $(METAL_SOURCE) && $(SYNTHESIS) $(CURDIR)/$(TOP_SYNTHESIS_SCRIPT) axinite_top $(CURDIR)/$(TOP_SDC) $(CURDIR)/$(TOP_METAL)/synth.new.v \
	  $(CURDIR)/$(TOP_METAL)/synth_reports $(THREADS) $(CURDIR)/$(LANE_LIBERTY) $(CURDIR)/$(LANE_LEF) $(TOP_RTL) > $(CURDIR)/$(TOP_METAL)/synth.log 2>&1
	mv $(TOP_METAL)/synth.new.v $@

# Logic difference: the references of the frozen and the patched RTL, and
# the nets of the spare revision that carry the reset that the change
# hangs on
METAL_REFERENCE_LIBRARIES = $(realpath $(LANE_SPARE_VIEWS)/axinite_lane_slow.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib)
$(eval $(call input_sum,$(TOP_METAL)/sums/plan.sum,$(TOP_METAL)/sums/source.sum $(TOP_SPARE)/final.v \
  $(LANE_SPARE_VIEWS)/axinite_lane_slow.lib eco/metal_difference.py flow/checks/cell_models.py flow/checks/verilog_netlist.py))

$(TOP_METAL)/plan.tsv: EQUIVALENCE_LIBRARIES += $(METAL_REFERENCE_LIBRARIES)
$(TOP_METAL)/plan.tsv: $(TOP_METAL)/sums/plan.sum | $(METAL_SOURCE)/patched
	rm -rf $(TOP_METAL)/reference_frozen $(TOP_METAL)/reference_patched
	mkdir -p $(TOP_METAL)/reference_frozen/inputs $(TOP_METAL)/reference_patched/inputs
	$(call equivalence_reference,axinite_top,$(TOP_METAL)/reference_frozen,$(TOP_RTL))
	cd $(METAL_SOURCE) && $(call equivalence_reference,axinite_top,$(CURDIR)/$(TOP_METAL)/reference_patched,$(TOP_RTL))
	python3 -B eco/metal_difference.py --before $(TOP_METAL)/reference_frozen/inputs/reference.v \
	  --after $(TOP_METAL)/reference_patched/inputs/reference.v --layout $(TOP_SPARE)/final.v --top axinite_top \
	  --liberty $(POWER_FLAT_LIBERTY) --output $@.new > $(TOP_METAL)/plan.log 2>&1 || { cat $(TOP_METAL)/plan.log >&2; exit 1; }
	cat $(TOP_METAL)/plan.log
	mv $@.new $@

# Run one or more steps of the open flow on the top's metal revision, with
# the views of the lane's spare revision
TOP_METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_METAL_FLOW_HOME) FLOW_VARIANT=metal NUM_CORES=$(SPARE_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP)/synth.v ASAP7_USE_VT="$(POWER_VT)" \
  TOP_LANE_LEF=$(CURDIR)/$(LANE_SPARE_LEF) \
  TOP_LANE_LIBERTY_SLOW=$(CURDIR)/$(LANE_SPARE_VIEWS)/axinite_lane_slow.lib \
  TOP_LANE_LIBERTY_FAST=$(CURDIR)/$(LANE_SPARE_VIEWS)/axinite_lane_fast.lib \
  TOP_LANE_LIBERTY_TYPICAL=$(CURDIR)/$(LANE_SPARE_VIEWS)/axinite_lane_typical.lib \
  TOP_FLOW_SDC=$(CURDIR)/$(TOP_ECO_SDC) \
  $(PLACE_ROUTE_SETTINGS)

.PHONY: top-metal top-metal-views
TOP_METAL_FINAL = $(TOP_METAL)/final.odb $(TOP_METAL)/final.def $(TOP_METAL)/final.v $(TOP_METAL)/final.sdc \
  $(TOP_METAL)/final.spef $(TOP_METAL)/final.gds
TOP_METAL_INPUTS = $(TOP_SPARE)/final.odb $(TOP_SPARE)/final.spef $(TOP_METAL)/plan.tsv $(TOP_SDC) $(TOP_ECO_SDC) \
  $(TOP_COMMON_SETTINGS) $(LANE_SPARE_LEF) $(LANE_SPARE_LIBERTY_VIEWS) $(LANE_SPARE)/final.gds $(TOP_SETTINGS)/route.mk \
  $(TOP_SETTINGS)/tree_constraints.tcl $(TOP_SETTINGS)/route_prepare.tcl $(TOP_SETTINGS)/final_prepare.tcl \
  tools/route_layers_top.tcl eco/top_metal.tcl eco/eco_steps.tcl eco/power_steps.tcl $(TOP_SETTINGS)/gds_merge.py \
  $(LANE_SETTINGS)/gds_pins.py

top-metal: $(TOP_METAL_FINAL) $(TOP_METAL)/final_crossing.log

# Setup slack in ps that a reset net must have at the slow corner to take
# a load of the change: the spare gate's pin and up to 20 um of wire cost
# about 30 ps, and 10 ps must stay
METAL_RESET_MARGIN = 60

$(eval $(call input_sum,$(TOP_METAL)/sums/metal.sum,$(TOP_METAL_INPUTS),$(POWER_VT) $(METAL_RESET_MARGIN)))

# Reconnect and route on the spare revision, then the final report's
# extraction, and the GDS with the lane's spare layout in its lane cells
$(TOP_METAL_FINAL) &: $(TOP_METAL)/sums/metal.sum | $(TOP_SPARE)/final.odb $(LANE_SPARE_LEF)
	@echo "Making the top's metal-only change"
	rm -rf $(TOP_METAL_FLOW_HOME)
	mkdir -p $(TOP_METAL_RESULTS)
	$(TOP_METAL_FLOW) RUN_SCRIPT=$(CURDIR)/eco/top_metal.tcl RUN_LOG_NAME_STEM=metal \
	  METAL_BASE_DATABASE=$(CURDIR)/$(TOP_SPARE)/final.odb METAL_BASE_SPEF=$(CURDIR)/$(TOP_SPARE)/final.spef \
	  METAL_PLAN=$(CURDIR)/$(TOP_METAL)/plan.tsv METAL_RESET_MARGIN=$(METAL_RESET_MARGIN) \
	  METAL_DATABASE=$(CURDIR)/$(TOP_METAL_RESULTS)/5_route.odb \
	  run > $(TOP_METAL)/metal.log 2>&1
	$(call finish_top_revision,TOP_METAL_FLOW,$(TOP_METAL_RESULTS),$(TOP_METAL),$(LANE_SPARE))
	grep -E '^(==|slow:|fast:|Plan|Change|Reconnected|Changed nets|Routed|Slack of|Every one)' $(TOP_METAL)/metal.log

$(TOP_METAL)/final_crossing.log: $(TOP_METAL)/final.def $(TOP_SETTINGS)/check_crossing.py
	python3 $(TOP_SETTINGS)/check_crossing.py --def $< --lane-lef $(LANE_SPARE_LEF) --layer M6 > $@.new 2>&1 || { cat $@.new >&2; exit 1; }
	mv $@.new $@

# Views of the top's metal revision for chip integration, with the lanes'
# spare views
TOP_METAL_VIEWS = $(TOP_METAL)/views
TOP_METAL_LEF = $(TOP_METAL_VIEWS)/axinite_top.lef
TOP_METAL_LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(TOP_METAL_VIEWS)/axinite_top_$(corner).lib)
TOP_METAL_VIEW_INPUTS = $(TOP_METAL)/final.odb $(TOP_METAL)/final.spef $(TOP_SDC) $(TOP_ECO_SDC) $(TOP_COMMON_SETTINGS) \
  $(LANE_SPARE_LEF) $(LANE_SPARE_LIBERTY_VIEWS) $(TOP_SETTINGS)/view_timing.tcl $(TOP_SETTINGS)/view_abstract.tcl

top-metal-views: $(TOP_METAL_LEF) $(TOP_METAL_LIBERTY_VIEWS)

$(eval $(call input_sum,$(TOP_METAL_VIEWS)/sums/top_views.sum,$(TOP_METAL_VIEW_INPUTS),$(POWER_VT)))

$(eval $(call top_revision_views,metal revision,TOP_METAL_FLOW,$(TOP_METAL),$(TOP_METAL_VIEWS),$(TOP_METAL_LEF),$(TOP_METAL_LIBERTY_VIEWS)))

# Hand-off views of the metal revision in build/views/top_metal/, beside
# the lane's spare revision
VIEW_SOURCE_top_metal = $(TOP_METAL)
VIEW_MODELS_top_metal = $(TOP_METAL_VIEWS)

ifeq ($(GRADE),1188)
$(foreach kind,gds v spef sdc,$(eval $(call handoff_view,$(VIEWS)/top_metal/axinite_top.$(kind),$(TOP_METAL)/final.$(kind))))
$(foreach view,axinite_top.lef $(foreach corner,$(VIEW_CORNERS),axinite_top_$(corner).lib),\
  $(eval $(call handoff_view,$(VIEWS)/top_metal/$(view),$(TOP_METAL_VIEWS)/$(view))))
views: $(VIEW_FILES)
endif

# ---------------------------------------------------------------------------
# Metal revision checks
# ---------------------------------------------------------------------------

# The spare revision's targets on the top's metal revision, with the
# lanes' spare netlists; the metal-only comparison with the spare
# revision, seen to fail on the power revision against the spare one; the
# new test on the netlists, where each bench must tell the two revisions
# apart; and the proofs against the patched RTL, and against the frozen
# RTL, which must fail
METAL_CHECKS = $(BUILD)/metal_checks
METAL_CHECK_FILES = CHECKS=$(METAL_CHECKS) $(POWER_CHECK_VT) \
  CHECK_LANE_DATABASE=$(LANE_SPARE)/final.odb CHECK_LANE_NETLIST=$(LANE_SPARE)/final.v CHECK_LANE_SPEF=$(LANE_SPARE)/final.spef \
  CHECK_TOP_DATABASE=$(TOP_METAL)/final.odb CHECK_TOP_NETLIST=$(TOP_METAL)/final.v CHECK_TOP_SPEF=$(TOP_METAL)/final.spef \
  CHECK_LANE_VIEW_DIRECTORY=$(LANE_SPARE_VIEWS) \
  CHECK_LANE_SDC_func=$(LANE_ECO_SDC:.sdc=_func.sdc) CHECK_LANE_SDC_shift=$(LANE_ECO_SDC:.sdc=_shift.sdc) \
  CHECK_TOP_SDC_func=$(TOP_ECO_SDC:.sdc=_func.sdc) CHECK_TOP_SDC_shift=$(TOP_ECO_SDC:.sdc=_shift.sdc)

.PHONY: metal-checks metal-check-metal-only metal-check-metal-only-fault metal-check-hold-buffers metal-check-slvt \
  metal-check-data-slew metal-check-clock-slew metal-check-flat-timing metal-check-scan-shift metal-check-four-state \
  metal-check-utilization metal-check-bench metal-equivalence
metal-checks:
	$(call check_levels,metal-check,metal-only metal-only-fault hold-buffers slvt data-slew clock-slew flat-timing \
	  scan-shift four-state utilization bench equivalence)

# The proofs run as the last part, so that they run whatever a check
# before them gave
.PHONY: metal-check-equivalence
metal-check-equivalence:
	$(MAKE) --no-print-directory metal-equivalence

# Same instances and the same layers below M1 as the spare revision
metal-check-metal-only: $(TOP_METAL)/final.def $(TOP_METAL)/final.gds
	@mkdir -p $(METAL_CHECKS)/metal_only
	@$(PYTHON_EXE) -B flow/checks/check_metal_only.py --before-def $(TOP_SPARE)/final.def --after-def $(TOP_METAL)/final.def \
	  --before-gds $(TOP_SPARE)/final.gds --after-gds $(TOP_METAL)/final.gds --threads $(CHECK_THREADS) \
	  --output $(METAL_CHECKS)/metal_only/top.txt > $(METAL_CHECKS)/metal_only/top.log 2>&1; status=$$?; \
	  grep -E '^(Instances|Nets|METAL-ONLY)' $(METAL_CHECKS)/metal_only/top.log; exit $$status

# The same comparison of the spare revision against the power revision,
# which adds cells, must fail
metal-check-metal-only-fault: $(TOP_SPARE)/final.def $(TOP_SPARE)/final.gds
	@mkdir -p $(METAL_CHECKS)/metal_only
	@$(PYTHON_EXE) -B flow/checks/check_metal_only.py --before-def $(TOP_POWER)/final.def --after-def $(TOP_SPARE)/final.def \
	  --before-gds $(TOP_POWER)/final.gds --after-gds $(TOP_SPARE)/final.gds --threads $(CHECK_THREADS) \
	  --output $(METAL_CHECKS)/metal_only/power_spare.txt > $(METAL_CHECKS)/metal_only/power_spare.log 2>&1; status=$$?; \
	  grep -E '^METAL-ONLY' $(METAL_CHECKS)/metal_only/power_spare.log; \
	  if [ $$status -eq 1 ] && grep -q '^METAL-ONLY FAIL' $(METAL_CHECKS)/metal_only/power_spare.log; then \
	    echo "The power revision against the spare revision fails the metal-only check, as it must"; \
	  else echo "The metal-only check did not fail on the power revision against the spare revision (exit $$status)"; exit 1; fi

metal-check-hold-buffers:
	$(MAKE) --no-print-directory check-hold-buffers-top $(METAL_CHECK_FILES) CHECK_HOLD_LIMIT=$(ECO_HOLD_LIMIT)

metal-check-slvt:
	$(MAKE) --no-print-directory check-slvt-top $(METAL_CHECK_FILES)

metal-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing $(METAL_CHECK_FILES) CHECK_FLAT_LEVELS=top CHECK_SETUP_FLOOR=$(SPARE_SETUP_FLOOR)

metal-check-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift-top $(METAL_CHECK_FILES)

metal-check-four-state:
	$(MAKE) --no-print-directory check-four-state-netlist $(METAL_CHECK_FILES)

metal-check-utilization:
	$(MAKE) --no-print-directory check-utilization-top $(METAL_CHECK_FILES)

metal-check-data-slew: CHECK_VT = $(POWER_VT)
$(eval $(call data_slew_level,metal-check-data-slew,top,TOP,$(TOP_METAL),$$(LANE_SPARE_VIEWS)/axinite_lane_$$(corner).lib,$(TOP_ECO_SDC:.sdc=),$(ECO_SLEW_LIMIT),$(METAL_CHECKS)/data_slew))

$(eval $(call revision_clock_slew_level,metal-check-clock-slew,top,TOP_METAL_FLOW,$(TOP_METAL),$(TOP_ECO_SDC:.sdc=),$(METAL_CHECKS)))

# The new test on the netlists: the bench with the test and the frozen
# model passes on the spare revision and fails on the metal revision; the
# patched bench passes on the metal revision and fails on the spare one
METAL_BENCH_TEST = reset_defaults
METAL_BENCH_LIBERTY = $(foreach vt,$(POWER_VT),$(sort $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(CHECK_TOP_MEMORY_LIBERTY)
METAL_BENCH_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(CHECK_THREADS) --top-module axinite_tb
METAL_BENCH_CASES = frozen_spare:pass frozen_metal:fail patched_metal:pass patched_spare:fail
METAL_BENCH_ROOT_frozen = $(TOP_METAL)/frozen_bench
METAL_BENCH_ROOT_patched = $(METAL_SOURCE)
METAL_BENCH_NETLIST_spare = $(TOP_SPARE)/final.v
METAL_BENCH_NETLIST_metal = $(TOP_METAL)/final.v

metal-check-bench: $(TOP_METAL)/final.v $(METAL_SOURCE)/patched
	@rm -rf $(METAL_CHECKS)/bench
	@mkdir -p $(METAL_CHECKS)/bench
	@python3 -B flow/checks/cell_models.py --liberty $(METAL_BENCH_LIBERTY) --netlist $(TOP_SPARE)/final.v $(TOP_METAL)/final.v \
	  $(LANE_SPARE)/final.v --skip fakeram_256x128 fakeram7_64x256 --output $(METAL_CHECKS)/bench/cells.v
	@failed=0; for item in $(METAL_BENCH_CASES); do \
	  case=$${item%%:*}; expected=$${item#*:}; bench=$${case%%_*}; netlist=$${case#*_}; \
	  case $$bench in frozen) root=$(METAL_BENCH_ROOT_frozen);; *) root=$(METAL_BENCH_ROOT_patched);; esac; \
	  case $$netlist in spare) top=$(METAL_BENCH_NETLIST_spare);; *) top=$(METAL_BENCH_NETLIST_metal);; esac; \
	  echo "Building the $$bench bench on the $$netlist netlist"; \
	  timeout $(CHECK_TIME_LIMIT) $(VERILATE) $(METAL_BENCH_OPTIONS) -Mdir $(METAL_CHECKS)/bench/$$case -o bench \
	    $(METAL_CHECKS)/bench/cells.v tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv $$top $(LANE_SPARE)/final.v \
	    $(addprefix $$root/,$(METAL_BENCH_FILES)) > $(METAL_CHECKS)/bench/$$case.build.log 2>&1 \
	    || { tail -5 $(METAL_CHECKS)/bench/$$case.build.log; failed=1; continue; }; \
	  log=$(METAL_CHECKS)/bench/$$case.log; \
	  ( ulimit -f $(CHECK_LOG_LIMIT); timeout $(CHECK_TIME_LIMIT) $(METAL_CHECKS)/bench/$$case/bench +verilator+seed+1 \
	    +verilator+rand+reset+2 +test=$(METAL_BENCH_TEST) +period_ns=$(RULES_PERIOD_$(GRADE)) > $$log 2>&1 ); status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; \
	  elif [ $$status -le 1 ] && [ "$$last" = "BENCH FAIL" ]; then result=fail; else result="broken (exit $$status, last line: $$last)"; fi; \
	  echo "$$bench bench, $$netlist netlist, test $(METAL_BENCH_TEST): $$result, expected $$expected"; \
	  grep -m 2 '^ERROR' $$log; \
	  [ "$$result" = "$$expected" ] || failed=1; \
	done; exit $$failed

# Equivalence of the metal netlist to the patched RTL, directly and in two
# steps through the patched synthesis, with the planted faults caught; and
# a proof against the frozen RTL's synthesized netlist, which must end
# with a counterexample on the distance table
.PHONY: metal-equivalence-top metal-equivalence-top-faults metal-equivalence-top-synthesis \
  metal-equivalence-top-netlists metal-equivalence-top-netlists-faults metal-equivalence-frozen
metal-equivalence: metal-equivalence-top metal-equivalence-top-faults metal-equivalence-top-synthesis \
  metal-equivalence-top-netlists metal-equivalence-top-netlists-faults metal-equivalence-frozen

metal-equivalence-top metal-equivalence-top-faults metal-equivalence-top-synthesis metal-equivalence-top-netlists \
  metal-equivalence-top-netlists-faults metal-equivalence-frozen: EQUIVALENCE_VT = $(POWER_VT)
metal-equivalence-top metal-equivalence-top-synthesis metal-equivalence-top-netlists metal-equivalence-frozen: \
  EQUIVALENCE_LIBRARIES += $(METAL_REFERENCE_LIBRARIES)

metal-equivalence-top: $(TOP_METAL)/final.odb $(METAL_SOURCE)/patched
	$(call equivalence_proof,axinite_top,core_clk ref_clk,$(TOP_METAL)/final.odb,$(BUILD_REAL)/top_metal/equivalence,$(addprefix $(BUILD_REAL)/top_metal/source/,$(TOP_RTL)))

metal-equivalence-top-faults: metal-equivalence-top
	$(call equivalence_faults,$(BUILD_REAL)/top_metal/equivalence)

metal-equivalence-top-synthesis: $(TOP_METAL)/synth.v
	$(call equivalence_synthesis,axinite_top,core_clk ref_clk,$(TOP_METAL)/synth.v,$(BUILD_REAL)/top_metal/synth_equivalence,$(addprefix $(BUILD_REAL)/top_metal/source/,$(TOP_RTL)))

metal-equivalence-top-netlists: $(TOP_METAL)/synth.v $(TOP_METAL)/final.odb
	$(call equivalence_netlists,axinite_top,core_clk ref_clk,$(TOP_METAL)/synth.v,$(TOP_METAL)/final.odb,$(BUILD_REAL)/top_metal/final_netlists)

metal-equivalence-top-netlists-faults: metal-equivalence-top-netlists
	$(call equivalence_faults,$(BUILD_REAL)/top_metal/final_netlists,$(EQUIVALENCE_NETLIST_FAULTS))

metal-equivalence-frozen: $(TOP_METAL)/final.odb $(TOP)/synth.v
	@mkdir -p $(BUILD_REAL)/top_metal
	@$(MAKE) --no-print-directory metal-equivalence-frozen-proof > $(BUILD_REAL)/top_metal/frozen_verdict.log 2>&1; \
	  grep -E '^(Proving|Verdict|Equivalence check)' $(BUILD_REAL)/top_metal/frozen_verdict.log | cut -c1-200; \
	  if grep -q 'Equivalence check of $(TOP_METAL)/final.odb: exit 1 after' $(BUILD_REAL)/top_metal/frozen_verdict.log \
	    && grep -q 'slot_distance' $(BUILD_REAL)/top_metal/frozen_netlists/proof.log; then \
	    echo "The metal netlist differs from the frozen RTL's synthesized netlist, with a counterexample on the distance table:"; \
	    grep -m 3 'slot_distance' $(BUILD_REAL)/top_metal/frozen_netlists/proof.log | cut -c1-200; \
	  else echo "The proof against the frozen RTL did not end with a counterexample on the distance table"; exit 1; fi

# The second step of the frozen top's proof in two steps: the metal
# netlist against the frozen RTL's synthesized netlist, which the base
# proves equal to the frozen RTL. Registers pair by name, so the changed
# reset values show in one frame.
.PHONY: metal-equivalence-frozen-proof
metal-equivalence-frozen-proof: EQUIVALENCE_VT = $(POWER_VT)
metal-equivalence-frozen-proof: EQUIVALENCE_LIBRARIES += $(METAL_REFERENCE_LIBRARIES)
metal-equivalence-frozen-proof:
	$(call equivalence_netlists,axinite_top,core_clk ref_clk,$(TOP)/synth.v,$(TOP_METAL)/final.odb,$(BUILD_REAL)/top_metal/frozen_netlists)

# ---------------------------------------------------------------------------
# Metal revision sign-off
# ---------------------------------------------------------------------------

# The top's metal revision with its own configuration, which reads the
# patched RTL and bench, after the spare revision, then the metal checks
TOP_METAL_CONFIG = signoff/axinite_top_metal.toml

.PHONY: signoff-metal signoff-top-metal
signoff-metal: signoff-top-metal metal-checks

signoff-top-metal: top-metal top-metal-synth metal-check-clock-slew signoff-top-spare
	signoff run $(TOP_METAL_CONFIG) $(SIGNOFF_FLAGS) -j $(SPARE_THREADS) --out build/signoff/axinite_top_metal

# The 1,188 MHz grade's whole sign-off takes the spare and metal revisions
# too; the 1,250 MHz grade has neither
ifeq ($(GRADE),1188)
signoff: signoff-spare signoff-metal
endif
