# Top level

# The lane's abstract and timing views (LANE_LEF, LANE_LIBERTY_VIEWS) come
# from the lane-views target of the Makefile's lane section, and its layout
# from lane-gds. The top names them in flow/top/config.mk too.

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

TOP = $(BUILD)/top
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
  $(LANE_LEF) $(LANE_LIBERTY_VIEWS)

# The grade's lane views, which flow/top/config.mk names for the default
TOP_LANE_VIEW_SETTINGS = TOP_LANE_LEF=$(CURDIR)/$(LANE_LEF) \
  TOP_LANE_LIBERTY_SLOW=$(CURDIR)/$(LANE_VIEWS)/axinite_lane_slow.lib \
  TOP_LANE_LIBERTY_FAST=$(CURDIR)/$(LANE_VIEWS)/axinite_lane_fast.lib \
  TOP_LANE_LIBERTY_TYPICAL=$(CURDIR)/$(LANE_VIEWS)/axinite_lane_typical.lib

# Run one or more steps of the open flow on the top
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_SETTINGS)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_FLOW_HOME) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP)/synth.v \
  $(TOP_LANE_VIEW_SETTINGS) \
  $(PLACE_ROUTE_SETTINGS)

# Put a saved database back where the open flow reads it, so that a stage
# starts from what build/top/ holds
define restore_top_step
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/$(1).odb $(TOP_RESULTS)/$(2).odb
	cp $(TOP)/$(1).sdc $(TOP_RESULTS)/$(2).sdc
endef

# Save a step's database with a DEF beside it
define save_top_step
	cp $(TOP_RESULTS)/$(1).odb $(TOP)/$(2).odb
	cp $(TOP_RESULTS)/$(1).sdc $(TOP)/$(2).sdc
	DATABASE=$(TOP)/$(2).odb DEF=$(TOP)/$(2).def $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) $(LANE_SETTINGS)/write_def.tcl > $(TOP)/$(2).def.log
endef

.PHONY: top-synth top-floorplan top-place top-timing top-picture

# Synthesis, with the lanes as blocks known by their views
top-synth: $(TOP)/synth.v

$(eval $(call input_sum,$(TOP)/sums/synth.sum,$(TOP_RTL) $(TOP_SYNTHESIS_SCRIPT) $(TOP_SDC) $(LANE_LIBERTY) $(LANE_LEF) tools/tools.mk,$(THREADS) GRADE=$(GRADE)))

$(TOP)/synth.v: $(TOP)/sums/synth.sum
	@echo "Synthesizing the top"
	$(SYNTHESIS) $(TOP_SYNTHESIS_SCRIPT) axinite_top $(TOP_SDC) $(TOP)/synth.new.v $(TOP)/synth_reports $(THREADS) \
	  $(CURDIR)/$(LANE_LIBERTY) $(CURDIR)/$(LANE_LEF) $(TOP_RTL) > $(TOP)/synth.log 2>&1
	mv $(TOP)/synth.new.v $@

# Floorplan, scan swap, lanes and memories, taps, power grid, pins and
# spine regions
TOP_FLOORPLAN_INPUTS = $(TOP)/synth.v $(TOP_SDC) $(TOP_COMMON_SETTINGS) $(TOP_SETTINGS)/floorplan.mk \
  $(LANE_SETTINGS)/scan_swap.tcl $(TOP_SETTINGS)/macro_place.tcl $(TOP_SETTINGS)/pdn.tcl \
  $(TOP_SETTINGS)/floorplan_finish.tcl $(TOP_SETTINGS)/pins.tcl $(TOP_SETTINGS)/spine.tcl \
  $(TOP_SETTINGS)/result_region.tcl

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
  $(TOP_SETTINGS)/scan_stitch.tcl $(TOP_SETTINGS)/place_repair.tcl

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

# Timing at both corners, clock tree, lanes against the top's registers,
# memory clock lead and hold buffers of a saved stage. The second argument
# names its parasitics: placement or global_routing estimates, or a SPEF.
define report_top_stage
	$(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/$(TOP_SETTINGS)/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_timing \
	  TOP_DATABASE=$(CURDIR)/$(TOP)/$(1).odb TOP_SDC=$(CURDIR)/$(TOP_SDC) TOP_PARASITICS=$(2) \
	  TOP_REPORT=$(CURDIR)/$(TOP)/$(1)_timing.txt run > $(TOP)/$(1)_timing.log 2>&1
endef

# Picture of a saved stage's DEF, named by the fourth argument, with the
# layers and kinds of nets given
define picture_top_stage
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/$(1).def IMAGE=$(TOP)/$(4).png LANE_LEF=$(LANE_LEF) \
	  PICTURE_LAYERS="$(2)" PICTURE_NETS="$(3)" \
	  $(VIEWER) -exit -no_splash -threads $(THREADS) $(TOP_SETTINGS)/picture_stage.tcl > $(TOP)/$(4)_picture.log 2>&1
endef

# Top M6 wires over each lane's reserved band, from a routed DEF
define check_top_crossing
	python3 $(TOP_SETTINGS)/check_crossing.py --def $(1) --lane-lef $(LANE_LEF) --layer M6
endef

.PHONY: top-cts top-route top-gds top-clock-slew

# Clock trees, memory clock lead, and setup and hold repair at both corners
TOP_CTS_INPUTS = $(TOP)/place.odb $(TOP_SDC) $(TOP_COMMON_SETTINGS) $(TOP_SETTINGS)/cts.mk \
  $(TOP_SETTINGS)/cts_prepare.tcl $(TOP_SETTINGS)/cts_finish.tcl $(TOP_SETTINGS)/tree_constraints.tcl

top-cts: $(TOP)/cts.odb $(TOP)/cts_timing.txt $(TOP)/cts.png

$(eval $(call input_sum,$(TOP)/sums/cts.sum,$(TOP_CTS_INPUTS)))

$(TOP)/cts.odb: $(TOP)/sums/cts.sum | $(TOP)/place.odb
	@echo "Building the top's clock trees"
	$(call restore_top_step,place,3_place)
	$(TOP_FLOW) do-cts > $(TOP)/cts.log 2>&1
	$(call save_top_step,4_cts,cts)

$(TOP)/cts_timing.txt: $(TOP)/cts.odb $(TOP_SETTINGS)/report_stage.tcl
	$(call report_top_stage,cts,placement)

$(TOP)/cts.png: $(TOP)/cts.odb $(TOP_SETTINGS)/picture_stage.tcl
	$(call picture_top_stage,cts,,,cts)

# Global routing with repair, detailed routing on M2 to M7 with antenna
# repair, and filler cells
TOP_ROUTE_INPUTS = $(TOP)/cts.odb $(TOP_COMMON_SETTINGS) $(TOP_SETTINGS)/route.mk $(TOP_SETTINGS)/route_prepare.tcl \
  $(TOP_SETTINGS)/route_timing.tcl $(TOP_SETTINGS)/tree_constraints.tcl tools/route_layers_top.tcl tools/route_repair_top.tcl

top-route: $(TOP)/route.odb $(TOP)/route_timing.txt $(TOP)/route.png $(TOP)/route_m6.png $(TOP)/route_clock.png

$(eval $(call input_sum,$(TOP)/sums/route.sum,$(TOP_ROUTE_INPUTS)))

$(TOP)/route.odb: $(TOP)/sums/route.sum | $(TOP)/cts.odb
	@echo "Routing the top"
	$(call restore_top_step,cts,4_cts)
	$(TOP_FLOW) do-route > $(TOP)/route.log 2>&1
	$(call save_top_step,5_route,route)
	$(call check_top_crossing,$(TOP)/route.def) > $(TOP)/route_crossing.log 2>&1 || { cat $(TOP)/route_crossing.log >&2; rm $@; exit 1; }

$(TOP)/route_timing.txt: $(TOP)/route.odb $(TOP_SETTINGS)/report_stage.tcl
	$(call report_top_stage,route,extraction)

$(TOP)/route.png: $(TOP)/route.odb $(TOP_SETTINGS)/picture_stage.tcl
	$(call picture_top_stage,route,M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6,Signal Clock Reset Scan,route)

$(TOP)/route_m6.png: $(TOP)/route.odb $(TOP_SETTINGS)/picture_stage.tcl
	$(call picture_top_stage,route,M6,Signal Clock Reset Scan,route_m6)

$(TOP)/route_clock.png: $(TOP)/route.odb $(TOP_SETTINGS)/picture_stage.tcl
	$(call picture_top_stage,route,M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6,Clock,route_clock)

# Final database, DEF, netlist and extracted parasitics, and the GDS with
# the lane's own layout read into its lane cells and its pins on drawn metal
TOP_FINAL = $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.sdc $(TOP)/final.spef $(TOP)/final.gds
TOP_GDS_INPUTS = $(TOP)/route.odb $(TOP_COMMON_SETTINGS) $(TOP_SETTINGS)/final_prepare.tcl \
  $(LANE)/final.gds $(TOP_SETTINGS)/gds_merge.py $(LANE_SETTINGS)/gds_pins.py

top-gds: $(TOP_FINAL) $(TOP)/final_timing.txt $(TOP)/final.png $(TOP)/final_crossing.log

$(eval $(call input_sum,$(TOP)/sums/gds.sum,$(TOP_GDS_INPUTS)))

$(TOP_FINAL) &: $(TOP)/sums/gds.sum | $(TOP)/route.odb
	@echo "Finishing the top and writing its GDS"
	$(call restore_top_step,route,5_route)
	$(TOP_FLOW) do-finish do-gds > $(TOP)/final.log 2>&1
	for kind in odb def v sdc spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP)/final.$$kind; done
	python3 $(TOP_SETTINGS)/gds_merge.py --input $(TOP_RESULTS)/6_final.gds --block $(CURDIR)/$(LANE)/final.gds \
	  --cell axinite_lane --output $(TOP_RESULTS)/6_final_merged.gds > $(TOP)/final_merge.log 2>&1
	python3 $(LANE_SETTINGS)/gds_pins.py --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --input $(TOP_RESULTS)/6_final_merged.gds --output $(TOP)/final.gds > $(TOP)/final_pins.log 2>&1

$(TOP)/final_timing.txt: $(TOP)/final.odb $(TOP)/final.spef $(TOP_SETTINGS)/report_stage.tcl
	$(call report_top_stage,final,$(CURDIR)/$(TOP)/final.spef)

$(TOP)/final.png: $(TOP)/final.def $(TOP_SETTINGS)/picture_stage.tcl
	$(call picture_top_stage,final,M2 M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8,Signal Clock Reset Scan Power Ground,final)

$(TOP)/final_crossing.log: $(TOP)/final.def $(TOP_SETTINGS)/check_crossing.py
	$(call check_top_crossing,$(TOP)/final.def) > $@.new 2>&1 || { cat $@.new >&2; exit 1; }
	mv $@.new $@

# Clock slew at every pin of the top's trees, on the final layout with its
# extracted parasitics, in each mode at each corner, against the
# specification's 80 ps. Every pair is run, and any that fails fails the
# target with the pins over the limit.
TOP_CLOCK_SLEW_LIMIT = 80
TOP_MODES = func shift
TOP_CLOCK_SLEW_CORNERS = slow fast typical

top-clock-slew: $(TOP)/final.odb $(TOP)/final.spef
	@echo "Checking the clock slew of the top against $(TOP_CLOCK_SLEW_LIMIT) ps"
	@mkdir -p $(TOP)/clock_slew
	@failed=0; \
	for mode in $(TOP_MODES); do for corner in $(TOP_CLOCK_SLEW_CORNERS); do \
	  log=$(TOP)/clock_slew/$${mode}_$$corner.log; \
	  $(TOP_FLOW) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/check_clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$${mode}_$$corner \
	    CLOCK_SLEW_DATABASE=$(CURDIR)/$(TOP)/final.odb CLOCK_SLEW_SPEF=$(CURDIR)/$(TOP)/final.spef \
	    CLOCK_SLEW_SDC=$(CURDIR)/flow/constraints/top_$$mode.sdc CLOCK_SLEW_MODE=$$mode \
	    CLOCK_SLEW_LIMIT=$(TOP_CLOCK_SLEW_LIMIT) run > $$log 2>&1 || failed=1; \
	  grep -h -E '^(Checking|Clock slew|[0-9]+ clock tree pins)' $$log; \
	  grep -h '^Fault' $$log | head -20; \
	done; done; \
	exit $$failed
