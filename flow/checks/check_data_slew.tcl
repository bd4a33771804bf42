# Data net slew

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DATABASE)
set spef $::env(CHECK_SPEF)
set limit $::env(CHECK_SLEW_LIMIT)
foreach file $::env(CHECK_LIBERTY) {
  read_liberty $file
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
set_propagated_clock [all_clocks]
if {![file exists $spef]} {
  utl::error FLW 371 "No parasitics: $spef does not exist."
}
read_spef $spef
set block [ord::get_db_block]
puts "Checking the data net slew of $level in mode $mode at corner $corner against $limit ps"

# Collect the clock nets: from each clock's source through buffers,
# inverters, clock gates and other plain gates, up to registers, memories
# and blocks
proc passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
    return 1
  }
  return [expr {![get_property $cell is_sequential]}]
}

set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set clock_nets {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![passes_clock $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
if {[dict size $clock_nets] < 2} {
  utl::error FLW 372 "No clock tree was found in $database."
}

# Every pin and port on a signal net that is not a clock net, judged by
# its worse edge. A pin with no slew is judged only where its net has a
# driver and a load, since a constant or unused pin has none to give.
set pins 0
set nets 0
set over {}
set missing {}
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  set names {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  foreach bterm [$net getBTerms] {
    lappend names [list port [$bterm getName]]
  }
  if {[llength $names] < 2} {
    continue
  }
  incr nets
  foreach entry $names {
    lassign $entry kind name
    if {$kind eq "pin"} {
      set object [get_pins $name]
    } else {
      set object [get_ports $name]
    }
    set slew [get_property $object slew_max]
    incr pins
    if {![string is double -strict $slew]} {
      lappend missing $name
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      lappend over [list $name $slew]
    }
  }
}

puts [format "%d pins on %d data nets, worst slew %.1f ps at %s" $pins $nets $worst $worst_pin]
foreach name [lrange $missing 0 19] {
  puts "Fault: no slew at $name in mode $mode at corner $corner"
}
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  lassign $item name slew
  puts [format "Fault: slew %.1f ps at %s in mode %s at corner %s, over %s ps" $slew $name $mode $corner $limit]
}
if {$pins == 0 || [llength $missing] > 0 || [llength $over] > 0} {
  utl::error FLW 373 "Data net slew fails at $level in mode $mode at corner $corner: [llength $over] pins over $limit ps, [llength $missing] without a slew."
}
puts "Data net slew passes at $level in mode $mode at corner $corner: every pin at most $limit ps"
