# Clock slew check

# Reads the final layout with its extracted parasitics in one corner and
# one mode, walks the clock tree from each clock's source, and fails if the
# slew at any pin of it (buffers, gates, muxes, register and memory clock
# pins) is over the limit, or if a pin of it has no slew.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_SLEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLOCK_SLEW_SPEF)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set mode $::env(CLOCK_SLEW_MODE)
set limit $::env(CLOCK_SLEW_LIMIT)
set block [ord::get_db_block]
puts "Checking clock slew in mode $mode at corner $corner against $limit ps"

# Walk the tree net by net. A buffer, inverter, clock gate or other plain
# gate passes the clock on; registers and memories end it.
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
set pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    lappend pins [get_full_name $source]
    lappend queue [$port getNet]
  }
}
set seen {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins $name
    if {![$iterm isInputSignal] || ![passes_clock $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend queue [$output getNet]
      }
    }
  }
}
set pins [lsort -unique $pins]

# Judge each pin by its worse edge
set over {}
set missing {}
set worst_pin ""
set worst 0.0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports $name]
  }
  set slew [get_property $pin slew_max]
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

puts [format "%d clock tree pins on %d nets, worst slew %.1f ps at %s" [llength $pins] [dict size $seen] $worst $worst_pin]
foreach name $missing {
  puts "Fault: no slew at $name in mode $mode at corner $corner"
}
foreach item [lsort -real -decreasing -index 1 $over] {
  lassign $item name slew
  puts [format "Fault: slew %.1f ps at %s in mode %s at corner %s, over %s ps" $slew $name $mode $corner $limit]
}
if {[llength $pins] < 2 || [llength $missing] > 0 || [llength $over] > 0} {
  utl::error FLW 70 "Clock slew fails in mode $mode at corner $corner: [llength $over] pins over $limit ps, [llength $missing] without a slew."
}
puts "Clock slew passes in mode $mode at corner $corner: every pin at most $limit ps"
