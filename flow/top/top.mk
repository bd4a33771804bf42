# Top level and lane views

# ---------------------------------------------------------------------------
# Lane views
# ---------------------------------------------------------------------------

# The top places the lane by its abstract and times it by its slow-corner
# view, both written from the lane's placed database. The view's
# constraints are the lane's without set_driving_cell, which would put the
# delay of a driver into every arc of the view.
LANE_VIEWS = $(LANE)/views
LANE_LEF = $(LANE_VIEWS)/axinite_lane.lef
LANE_LIBERTY = $(LANE_VIEWS)/axinite_lane_slow.lib

# Run a script in the lane's flow settings with the slow corner alone
LANE_VIEW_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(LANE_VIEWS)/flow \
  CORNERS=slow \
  $(PLACE_ROUTE_SETTINGS)

.PHONY: lane-views
lane-views: $(LANE_LIBERTY)
	@echo "Lane views: $(LANE_LEF) $(LANE_LIBERTY)"

$(eval $(call input_sum,$(LANE_VIEWS)/sums/views.sum,$(LANE)/place.odb $(LANE_SDC) $(LANE_SETTINGS)/config.mk flow/top/lane_views.tcl tools/tools.mk))

$(LANE_LIBERTY) $(LANE_LEF) &: $(LANE_VIEWS)/sums/views.sum | $(LANE)/place.odb
	@echo "Writing the lane's views"
	grep -v '^ *set_driving_cell' $(LANE_SDC) > $(LANE_VIEWS)/lane_view.sdc
	$(LANE_VIEW_FLOW) RUN_SCRIPT=$(CURDIR)/flow/top/lane_views.tcl \
	  LANE_DATABASE=$(CURDIR)/$(LANE)/place.odb VIEW_SDC=$(CURDIR)/$(LANE_VIEWS)/lane_view.sdc \
	  VIEW_LIBERTY=$(CURDIR)/$(LANE_LIBERTY).new VIEW_LEF=$(CURDIR)/$(LANE_LEF).new run > $(LANE_VIEWS)/views.log 2>&1
	mv $(LANE_LEF).new $(LANE_LEF)
	mv $(LANE_LIBERTY).new $(LANE_LIBERTY)

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

TOP = build/top
TOP_SETTINGS = flow/top
TOP_FLOW_HOME = $(TOP)/flow
TOP_RESULTS = $(TOP_FLOW_HOME)/results/asap7/axinite_top/base
TOP_REPORTS = $(TOP_FLOW_HOME)/reports/asap7/axinite_top/base
TOP_LOGS = $(TOP_FLOW_HOME)/logs/asap7/axinite_top/base
TOP_SDC = flow/constraints/top.sdc
TOP_SYNTHESIS_SCRIPT = tools/synthesis_top.tcl
TOP_RTL = $(PACKAGE_RTL) rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/sync_cell.sv \
  rtl/common/model_ram.sv $(sort $(wildcard rtl/top/*.sv))
TOP_COMMON_SETTINGS = $(TOP_SETTINGS)/config.mk $(TOP_SETTINGS)/outline.py tools/tools.mk tools/router_settings.tcl \
  tools/router_settings_top.tcl \
  $(LANE_LEF) $(LANE_LIBERTY)

# Run one or more steps of the open flow on the top
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_FLOW_HOME) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP)/synth.v \
  $(PLACE_ROUTE_SETTINGS)

# Save a step's database with a DEF beside it
define save_top_step
	cp $(TOP_RESULTS)/$(1).odb $(TOP)/$(2).odb
	cp $(TOP_RESULTS)/$(1).sdc $(TOP)/$(2).sdc
	DATABASE=$(TOP)/$(2).odb DEF=$(TOP)/$(2).def $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) $(LANE_SETTINGS)/write_def.tcl > $(TOP)/$(2).def.log
endef

.PHONY: top-synth top-floorplan top-place top-timing top-picture

# Synthesis, with the lanes as blocks known by their views
top-synth: $(TOP)/synth.v

$(eval $(call input_sum,$(TOP)/sums/synth.sum,$(TOP_RTL) $(TOP_SYNTHESIS_SCRIPT) $(TOP_SDC) $(LANE_LIBERTY) $(LANE_LEF) tools/tools.mk,$(THREADS)))

$(TOP)/synth.v: $(TOP)/sums/synth.sum
	@echo "Synthesizing the top"
	$(SYNTHESIS) $(TOP_SYNTHESIS_SCRIPT) axinite_top $(TOP_SDC) $(TOP)/synth.new.v $(TOP)/synth_reports $(THREADS) \
	  $(CURDIR)/$(LANE_LIBERTY) $(CURDIR)/$(LANE_LEF) $(TOP_RTL) > $(TOP)/synth.log 2>&1
	mv $(TOP)/synth.new.v $@

# Floorplan, scan swap, lanes and memories, taps, power grid, pins and
# spine regions
TOP_FLOORPLAN_INPUTS = $(TOP)/synth.v $(TOP_SDC) $(TOP_COMMON_SETTINGS) $(TOP_SETTINGS)/floorplan.mk \
  $(LANE_SETTINGS)/scan_swap.tcl $(TOP_SETTINGS)/macro_place.tcl $(TOP_SETTINGS)/pdn.tcl \
  $(TOP_SETTINGS)/floorplan_finish.tcl $(TOP_SETTINGS)/pins.tcl $(TOP_SETTINGS)/spine.tcl

top-floorplan: $(TOP)/floorplan.odb

$(eval $(call input_sum,$(TOP)/sums/floorplan.sum,$(TOP_FLOORPLAN_INPUTS)))

$(TOP)/floorplan.odb: $(TOP)/sums/floorplan.sum | $(TOP)/synth.v
	@echo "Floorplanning the top"
	rm -rf $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan > $(TOP)/floorplan.log 2>&1
	$(call save_top_step,2_floorplan,floorplan)

# Global placement, scan stitching, repair and detailed placement
TOP_PLACE_INPUTS = $(TOP)/floorplan.odb $(TOP_COMMON_SETTINGS) $(TOP_SETTINGS)/place.mk \
  $(TOP_SETTINGS)/functional_timing.tcl $(TOP_SETTINGS)/scan_stitch.tcl $(TOP_SETTINGS)/place_repair.tcl

top-place: $(TOP)/place.odb

$(eval $(call input_sum,$(TOP)/sums/place.sum,$(TOP_PLACE_INPUTS)))

$(TOP)/place.odb: $(TOP)/sums/place.sum | $(TOP)/floorplan.odb
	@echo "Placing the top"
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP)/floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_FLOW) do-place > $(TOP)/place.log 2>&1
	$(call save_top_step,3_place,place)

# Timing and routing demand of the placement
top-timing: $(TOP)/place_timing.txt $(TOP)/place_congestion.txt

$(TOP)/place_%.txt: $(TOP)/place.odb $(TOP_SETTINGS)/report_%.tcl
	$(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/$(TOP_SETTINGS)/report_$*.tcl \
	  TOP_DATABASE=$(CURDIR)/$(TOP)/place.odb TOP_SDC=$(CURDIR)/$(TOP)/place.sdc \
	  TOP_REPORT=$(CURDIR)/$@ run > $(TOP)/place_$*.log 2>&1

# Picture of the placement
top-picture: $(TOP)/place.png

$(TOP)/place.png: $(TOP)/place.odb $(TOP_SETTINGS)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/place.def IMAGE=$@ LANE_LEF=$(LANE_LEF) \
	  $(VIEWER) -exit -no_splash -threads $(THREADS) $(TOP_SETTINGS)/picture.tcl > $(TOP)/place_picture.log 2>&1
