# Synthesis script

# Take the top, constraints, netlist, report folder, threads and sources
lassign $argv top sdc netlist reports threads
set sources [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
file mkdir $reports

set_thread_count $threads

# Read the slow corner, LVT first for the units and flops, then SLVT. RVT
# is left out, since the one cell that the RTL names, ICGx1_ASAP7_75t_L, is
# an LVT cell.
foreach vt {LVT SLVT} {
  read_liberty [glob $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
  }
}

# Read the memory views last
foreach macro {fakeram_256x128 fakeram7_64x256} {
  if {[file exists $libraries/$macro.lib]} {
    read_liberty $libraries/$macro.lib
  }
}

# Read the wires and cell sizes of the kit
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Bar the cells that the kit's flow bars, scan flops (they are swapped in
# after the floorplan) and DFFHQx4, the only flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*}

# Keep every register of the source under its own name and polarity, so
# that the sign-off register check and the equivalence proof pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price SLVT twins high enough to stay under the specification's share
set_layout_estimate -figures {leak_price 0.5}

# Read the design
read_rtl -top $top {*}$sources
link_design $top

# Keep the instantiated clock gates, the enabled ones included
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high

# Write the netlist and reports
write_netlist $netlist
report_design_area
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/paths.txt
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
