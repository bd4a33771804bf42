# Placed lane checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_DATABASE)
set block [ord::get_db_block]

set faults 0
proc fault {message} {
  puts "Fault: $message"
  incr ::faults
}

# Count each warning or error that a command prints as a fault
proc faults_of {kind script} {
  utl::teeStringBegin
  uplevel 1 $script
  foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^(\[(WARNING|ERROR) |(Warning|Error): )} $line]} {
      fault "$kind: $line"
    }
  }
}

# Read the constraints. A query that matches nothing is only a warning,
# and the constraint then binds nothing, so every warning is a fault.
puts "Checking the constraints of $::env(LANE_SDC)"
faults_of constraints {read_sdc $::env(LANE_SDC)}

# Time every port, register and endpoint
puts "Checking endpoints, ports and clocks"
faults_of timing {check_setup -verbose}

# Keep every macro placed, inside the core, on the grid and apart
set tech [[ord::get_db] getTech]
if {![$tech hasManufacturingGrid]} {
  fault "the technology has no manufacturing grid"
}
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "Checking [llength $macros] macros"
set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fault "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid != 0} {
      fault "macro $name is off the manufacturing grid"
      break
    }
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# Connect every supply pin to a supply net of its own kind
puts "Checking supply pins"
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fault "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fault "supply pin [$inst getName]/[[$pin getMTerm] getName] is on [$net getName], which is not $kind"
    }
  }
}

# Join every shape of each supply net
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    fault "supply net [$net getName]: $message"
  }
}

if {$faults > 0} {
  utl::error FLW 30 "Faults in the placed lane: $faults"
}
puts "The placed lane passed its checks"
