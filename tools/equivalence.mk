# Equivalence proof

# Slow-corner cells of the threshold voltages in use and the memory views,
# by their real paths, since the checker refuses a symbolic link. The power
# revision adds RVT.
EQUIVALENCE_LIBRARY_FOLDER = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_VT = LVT SLVT
EQUIVALENCE_LIBRARIES = $(realpath \
  $(foreach vt,$(EQUIVALENCE_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(EQUIVALENCE_LIBRARY_FOLDER)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
  $(EQUIVALENCE_LIBRARY_FOLDER)/fakeram_256x128.lib)

# Wall time of one proof, in seconds
EQUIVALENCE_BUDGET = 1800

# Job of each level. The top has two clocks and two resets, and is proved
# from its resets in the functional mode.
EQUIVALENCE_JOB_axinite_lane = tools/equivalence_job.yaml
EQUIVALENCE_JOB_axinite_top = tools/equivalence_job_top.yaml
EQUIVALENCE_NETLIST = tools/equivalence_netlist.tcl
EQUIVALENCE_SCAN_OUTPUTS = scan_out

# Job of a layout against its synthesized netlist, at any level
EQUIVALENCE_JOB_NETLIST = tools/equivalence_job_netlist.yaml
EQUIVALENCE_PORTS = tools/equivalence_ports.tcl

# Quoted lists for the job
equivalence_comma := ,
equivalence_space := $(subst ,, )
equivalence_list = $(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(patsubst %,'%',$(1)))

# Write the job into FOLDER, run it there and report its verdict:
#   $(call equivalence_run,TOP,CLOCKS,JOB,FOLDER,NAME)
# Only exit 0 is a proof; the budget ends an undecided search with exit 2.
define equivalence_run
	sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(call equivalence_list,$(2))|" -e "s|@LIBRARIES@|$(call equivalence_list,$(EQUIVALENCE_LIBRARIES))|" \
	  -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" $(3) > $(4)/job.yaml
	cd $(4) || exit 1; start=$$(date +%s); $(EQUIVALENCE) --config job.yaml > proof.log 2>&1; status=$$?; \
	  grep -h -o 'Verdict: .*' proof.log; echo "Equivalence check of $(5): exit $$status after $$(($$(date +%s) - start)) s"; exit $$status
endef

# Reference of TOP from its RTL, without the scan outputs:
#   $(call equivalence_reference,TOP,FOLDER,SOURCES)
define equivalence_reference
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) --remove-port $(EQUIVALENCE_SCAN_OUTPUTS) \
	  --findings $(2)/inputs/reference.findings --threads $(THREADS) -o $(2)/inputs/reference.v $(3) > $(2)/reference.log 2>&1
endef

# A fresh FOLDER with the proof netlist of DATABASE in its inputs:
#   $(call equivalence_layout,DATABASE,FOLDER)
define equivalence_layout
	rm -rf $(2)
	mkdir -p $(2)/inputs
	DATABASE=$(1) NETLIST=$(2)/inputs/netlist.v PROOF_NETLIST=$(2)/inputs/proof_netlist.v SCAN_OUTPUTS=$(EQUIVALENCE_SCAN_OUTPUTS) \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(THREADS) $(EQUIVALENCE_NETLIST) > $(2)/netlist.log 2>&1
endef

# Prove a placed database equal to its RTL:
#   $(call equivalence_proof,TOP,CLOCKS,DATABASE,FOLDER,SOURCES)
# FOLDER must be a real path, and the inputs go one folder below it, since
# the checker refuses a symbolic link and inputs in its working folder.
# The job is the one of TOP. scan_en is held at 0 and the scan outputs are
# taken off both sides.
define equivalence_proof
	@echo "Proving $(3) equal to the RTL of $(1)"
	$(call equivalence_layout,$(3),$(4))
	$(call equivalence_reference,$(1),$(4),$(5))
	$(call equivalence_run,$(1),$(2),$(or $(EQUIVALENCE_JOB_$(1)),$(error No equivalence job for $(1))),$(4),$(1))
endef

# Prove a synthesized netlist equal to its RTL, with the job of TOP:
#   $(call equivalence_synthesis,TOP,CLOCKS,NETLIST,FOLDER,SOURCES)
# Together with equivalence_netlists, which proves the layout equal to this
# netlist, it proves the layout equal to the RTL.
define equivalence_synthesis
	@echo "Proving $(3) equal to the RTL of $(1)"
	rm -rf $(4)
	mkdir -p $(4)/inputs
	tclsh $(EQUIVALENCE_PORTS) $(3) $(4)/inputs/proof_netlist.v $(EQUIVALENCE_SCAN_OUTPUTS) > $(4)/netlist.log 2>&1
	$(call equivalence_reference,$(1),$(4),$(5))
	$(call equivalence_run,$(1),$(2),$(or $(EQUIVALENCE_JOB_$(1)),$(error No equivalence job for $(1))),$(4),$(1))
endef

# Prove a placed database equal to the synthesized netlist it was built from:
#   $(call equivalence_netlists,TOP,CLOCKS,REFERENCE_NETLIST,DATABASE,FOLDER)
# Registers are paired by name, so a fault that first shows many cycles
# after the resets is still found in one frame. scan_en is held at 0 and the
# scan outputs are taken off both netlists.
define equivalence_netlists
	@echo "Proving $(4) equal to $(3)"
	$(call equivalence_layout,$(4),$(5))
	tclsh $(EQUIVALENCE_PORTS) $(3) $(5)/inputs/reference_netlist.v $(EQUIVALENCE_SCAN_OUTPUTS) > $(5)/reference.log 2>&1
	$(call equivalence_run,$(1),$(2),$(EQUIVALENCE_JOB_NETLIST),$(5),$(4))
endef

# Planted faults of the top, each the gate that drives a register's D pin
# swapped for its dual: a subblock control bit of the spine into lane 0,
# the write window of the reference FIFO (ref_clk), a CU-closed flag of the
# candidate intake and the first entry's valid flag of the result buffer.
# Each shows at a port or a block's pin within 20 ticks of the resets.
EQUIVALENCE_FAULTS = \
  'D:\g_spine[0].u_subblock_stage.control_out[0]$$_SDFF_PP0_' \
  'D:\u_reference_fifo.write_open$$_DFF_P_' \
  'D:\u_candidate_intake.cu_closed[1]$$_DFF_P_' \
  'D:\u_result_output.entry_valid[0]$$_DFFE_PP_'
EQUIVALENCE_FAULT = tools/equivalence_fault.tcl

# Faults for the proof against the synthesized netlist: the four above, and
# the gates before the D pins of the cost selection's done_valid and first
# close_count bit, which count down after a CU's last issue. At the default
# grade the gate of release 1.0's planted fault is added too, the AND5 that
# decodes close_count == 1 (remap11601): it first shows a whole CU after the
# resets, and the proof from the RTL ends it with no answer.
EQUIVALENCE_NETLIST_FAULTS = $(EQUIVALENCE_FAULTS) \
  'D:\u_search_engine.u_cost_select.done_valid$$_SDFF_PP0_' \
  'D:\u_search_engine.u_cost_select.close_count[0]$$_SDFFE_PP0P_'
ifeq ($(GRADE),1188)
EQUIVALENCE_NETLIST_FAULTS += 'remap11601'
endif

# A fault may name its gate's new cell after an equals sign.

# Plant each fault in a copy of a finished proof of FOLDER and prove it again:
#   $(call equivalence_faults,FOLDER[,FAULTS])
# FAULTS is EQUIVALENCE_FAULTS unless given.
# A fault counts as caught only where the proof ends with a counterexample
# (exit 1). A proof that passes, or ends with no answer, fails the check.
define equivalence_faults
	@failed=0; count=0; \
	for fault in $(or $(2),$(EQUIVALENCE_FAULTS)); do \
	  count=$$((count + 1)); folder=$(1)_faults/fault_$$count; \
	  rm -rf $$folder; mkdir -p $$folder/inputs; \
	  cp $(1)/inputs/reference* $$folder/inputs/ || exit 1; \
	  cp $(1)/job.yaml $$folder/job.yaml || exit 1; \
	  case $$fault in *=*) gate=$${fault%%=*}; cell=$${fault#*=};; *) gate=$$fault; cell=;; esac; \
	  tclsh $(EQUIVALENCE_FAULT) $(1)/inputs/proof_netlist.v $$folder/inputs/proof_netlist.v "$$gate" "$$cell" || exit 1; \
	  start=$$(date +%s); (cd $$folder && $(EQUIVALENCE) --config job.yaml > proof.log 2>&1); status=$$?; \
	  grep -h -o 'Verdict: .*' $$folder/proof.log | cut -c1-120; \
	  echo "Planted fault $$count ($$fault): exit $$status after $$(($$(date +%s) - start)) s"; \
	  if [ $$status -ne 1 ]; then echo "Planted fault $$count was not caught"; failed=1; fi; \
	done; \
	exit $$failed
endef
