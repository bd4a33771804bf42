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

# Later lane stages (clock tree, routing, GDS and hand-off views) follow
# here, each restoring its input from build/lane/ and saving its database
# and DEF there. Until they are written, asking for one fails.
.PHONY: lane-cts lane-route lane-gds
lane-cts lane-route lane-gds:
	@echo "$@ is not written yet" >&2
	@exit 1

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
