# Equivalence proof

# Slow-corner cells of both threshold voltages and the memory views, by
# their real paths, since the checker refuses a symbolic link
EQUIVALENCE_LIBRARY_FOLDER = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBRARIES = $(realpath \
  $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(EQUIVALENCE_LIBRARY_FOLDER)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
  $(EQUIVALENCE_LIBRARY_FOLDER)/fakeram_256x128.lib)

# Wall time of one proof, in seconds
EQUIVALENCE_BUDGET = 1800

# Job of each level. The top has two clocks and two resets, and is proved
# from its resets in the functional mode.
EQUIVALENCE_JOB_axinite_lane = tools/equivalence_job.yaml
EQUIVALENCE_JOB_axinite_top = tools/equivalence_job_top.yaml
EQUIVALENCE_NETLIST = tools/equivalence_netlist.tcl
EQUIVALENCE_SCAN_OUTPUTS = scan_out

# Quoted lists for the job
equivalence_comma := ,
equivalence_space := $(subst ,, )
equivalence_list = $(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(patsubst %,'%',$(1)))

# Prove a placed database equal to its RTL:
#   $(call equivalence_proof,TOP,CLOCKS,DATABASE,FOLDER,SOURCES)
# FOLDER must be a real path, and the inputs go one folder below it, since
# the checker refuses a symbolic link and inputs in its working folder.
# The job is the one of TOP. scan_en is held at 0 and the scan outputs are
# taken off both sides. Only exit 0 is a proof; the budget ends an
# undecided search with exit 2.
define equivalence_proof
	@echo "Proving $(3) equal to the RTL of $(1)"
	rm -rf $(4)
	mkdir -p $(4)/inputs
	DATABASE=$(3) NETLIST=$(4)/inputs/netlist.v PROOF_NETLIST=$(4)/inputs/proof_netlist.v SCAN_OUTPUTS=$(EQUIVALENCE_SCAN_OUTPUTS) \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(THREADS) $(EQUIVALENCE_NETLIST) > $(4)/netlist.log 2>&1
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) --remove-port $(EQUIVALENCE_SCAN_OUTPUTS) \
	  --findings $(4)/inputs/reference.findings --threads $(THREADS) -o $(4)/inputs/reference.v $(5) > $(4)/reference.log 2>&1
	sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(call equivalence_list,$(2))|" -e "s|@LIBRARIES@|$(call equivalence_list,$(EQUIVALENCE_LIBRARIES))|" \
	  -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" $(or $(EQUIVALENCE_JOB_$(1)),$(error No equivalence job for $(1))) > $(4)/job.yaml
	cd $(4) || exit 1; start=$$(date +%s); $(EQUIVALENCE) --config job.yaml > proof.log 2>&1; status=$$?; \
	  grep -h -o 'Verdict: .*' proof.log; echo "Equivalence check of $(1): exit $$status after $$(($$(date +%s) - start)) s"; exit $$status
endef
