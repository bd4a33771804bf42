# Top synthesis with hardened blocks

# Take the top, constraints, netlist, report folder, threads, the blocks'
# timing views and abstracts, and the sources
lassign $argv top sdc netlist reports threads block_libraries block_lefs
set sources [lrange $argv 7 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
file mkdir $reports

set_thread_count $threads

# Read the slow corner, LVT first for the units and flops, then SLVT, as
# the lane's synthesis does
foreach vt {LVT SLVT} {
  read_liberty [glob $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
  }
}

# Read the memory view, then the blocks' views, which stand for their
# modules: no source of a block is read
read_liberty $libraries/fakeram7_64x256.lib
foreach library $block_libraries {
  read_liberty $library
}

# Read the wires and cell sizes of the kit, the memory and the blocks
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram7_64x256.lef
foreach lef $block_lefs {
  read_lef -library $lef
}
flow_source $platform/setRC.tcl

# Bar the cells that the kit's flow bars, scan flops (they are swapped in
# after the floorplan) and DFFHQx4, the only flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*}

# Keep every register of the source under its own name and polarity, so
# that the sign-off register check and the equivalence proof pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price SLVT twins as the lane's synthesis does
set_layout_estimate -figures {leak_price 0.5}

# Keep the spine stages and cost select as modules, so that every cell of a
# spine stage and of the best-cost copies carries its module's path in the
# flat netlist and the floorplan can find it by name
set_keep_hierarchy spine_stage cost_select

# Read the design
read_rtl -top $top {*}$sources
link_design $top

# Keep the instantiated clock gates, the enabled ones included
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high

# Write the flat netlist, with the path of a kept module on all its cells
write_netlist -flat -paths $netlist
report_design_area
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/paths.txt
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
