# Netlists for the equivalence proof

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Write the netlist as placed
write_verilog $::env(NETLIST)

# Take off the scan outputs, which the reference lacks, and the taps, which
# have no function and no timing view
foreach port [$block getBTerms] {
  if {[string match $::env(SCAN_OUTPUTS)* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(PROOF_NETLIST)
