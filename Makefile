# Axinite-ME implementation

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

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

LANE = build/lane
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

$(eval $(call input_sum,$(LANE)/sums/synth.sum,$(LANE_RTL) $(SYNTHESIS_SCRIPT) $(LANE_SDC) tools/tools.mk,$(THREADS)))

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
	$(call equivalence_proof,axinite_lane,core_clk,$(LANE)/place.odb,$(realpath build)/lane/equivalence,$(LANE_RTL))

# Early sign-off of the lane's constraints and taps on its placement
lane-early: $(LANE)/place.odb
	signoff run signoff/axinite_lane.toml --early $(LANE)/place.def --out $(LANE)/early

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Function checks of both levels, the lane's flow through placement with
# its checks and equivalence proof, and early sign-off of both levels
.PHONY: ci ci-function ci-lane ci-top
ci: ci-function ci-lane ci-top

ci-function:
	@echo "Sign-off function checks of the lane"
	signoff run signoff/axinite_lane.toml --only lock,design,bench,mutants --out build/ci/axinite_lane
	@echo "Sign-off function checks of the top"
	signoff run signoff/axinite_top.toml --only lock,design,bench,mutants --out build/ci/axinite_top

ci-lane: lane-place lane-check-floorplan lane-equivalence lane-early

ci-top: top-place top-early

# Early sign-off of the top's constraints and taps on its placement
.PHONY: top-early
top-early: $(TOP)/place.odb
	signoff run signoff/axinite_top.toml --early $(TOP)/place.def --out $(TOP)/early

# ---------------------------------------------------------------------------
# Pictures for the documents
# ---------------------------------------------------------------------------

# Scale the layout pictures of the last runs into doc/images
.PHONY: doc-images
doc-images: $(TOP)/place.png $(LANE)/place.png
	convert $(TOP)/place.png -resize 1000x doc/images/top_place.png
	convert $(LANE)/place.png -resize 1000x doc/images/lane_place.png
