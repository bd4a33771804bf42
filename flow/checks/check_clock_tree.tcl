# Clock tree skew and insertion delay

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DATABASE)
set spef $::env(CHECK_SPEF)
set fanout_limit $::env(CHECK_TREE_FANOUT)
foreach file $::env(CHECK_LIBERTY) {
  read_liberty $file
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
set_propagated_clock [all_clocks]

# Extracted parasitics, or placement estimates where none are given on
# purpose for a database that is not routed
if {$spef eq ""} {
  puts "Note: no parasitics given, so wires are estimated from the placement"
  estimate_parasitics -placement
} elseif {![file exists $spef]} {
  utl::error FLW 341 "No parasitics: $spef does not exist."
} else {
  read_spef $spef
}
set block [ord::get_db_block]
puts "Checking the clock tree of $level at corner $corner"

# Clock tree delay inside a block from its timing view, at the slew at its
# clock pin
proc view_insertion {path pin kind slew} {
  if {![file exists $path]} {
    utl::error FLW 343 "No timing view: $path does not exist."
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -indices [format {pin\("?%s"?\)\s*\x7b} $pin] $text span]} {
    utl::error FLW 344 "$path has no pin $pin."
  }
  set body [string range $text [lindex $span 1] end]
  set next [string first "pin(" $body]
  if {$next > 0} {
    set body [string range $body 0 $next]
  }
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)} $kind]
  if {![regexp $pattern $body -> template values]} {
    utl::error FLW 345 "$path gives no ${kind}_clock_tree_path at $pin."
  }
  set pattern [format {lu_table_template\(%s\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    utl::error FLW 346 "$path has no index for $template."
  }
  set slews [split $index ,]
  set delays [split $values ,]
  if {$slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$slew <= $high || $i == [llength $slews] - 1} {
      set fraction [expr {($slew - $low) / ($high - $low)}]
      set first [lindex $delays [expr {$i - 1}]]
      return [expr {$first + $fraction * ([lindex $delays $i] - $first)}]
    }
  }
}

# Walk each clock's network from its port. Buffers, inverters and clock
# gates carry it; registers, memories and blocks end it.
proc carries_clock {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
    return 1
  }
  return 0
}

set faults 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend queue [$port getNet]
    }
  }
  set seen {}
  set tree_cells 0
  set widest 0
  set widest_net ""
  set sinks {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[carries_clock $inst]} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }

  # Sinks by kind, each with its early and late arrival of the rising edge
  set kinds [dict create register {} memory {} block {}]
  foreach name $sinks {
    set pin [get_pins $name]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [expr {[string match $::env(CHECK_MEMORY_PATTERN) [$master getName]] ? "memory" : "block"}]
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    } else {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      puts "Fault: no clock arrives at $name"
      incr faults
      continue
    }
    dict lappend kinds $kind [list $name $early $late [get_property $pin slew_max]]
  }

  puts [format "Clock %s: %d tree cells, %d registers, %d memories, %d blocks, widest net %s with %d loads" \
    $clock_name $tree_cells [llength [dict get $kinds register]] [llength [dict get $kinds memory]] \
    [llength [dict get $kinds block]] $widest_net $widest]
  if {$tree_cells == 0 || $widest > $fanout_limit} {
    puts "Fault: clock $clock_name has no built tree at $level: $tree_cells tree cells, $widest loads on $widest_net"
    incr faults
    continue
  }

  # Insertion delay and skew at the registers
  set registers [dict get $kinds register]
  if {[llength $registers] == 0} {
    continue
  }
  set lates [lmap item $registers {lindex $item 2}]
  set earlies [lmap item $registers {lindex $item 1}]
  set sum 0.0
  foreach value $lates {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $lates]}]
  set first [lindex [lsort -real -index 2 $registers] 0]
  set last [lindex [lsort -real -index 2 $registers] end]
  puts [format "  registers: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (%s to %s); early %.1f to %.1f ps" \
    [lindex $first 2] [lindex $last 2] $mean [expr {[lindex $last 2] - [lindex $first 2]}] \
    [lindex $first 0] [lindex $last 0] [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies]]
  set skew_text [with_output_to_variable output {report_clock_skew -setup -clocks $clock -digits 1}]
  if {[regexp {([-0-9.]+) setup skew} $output -> path_skew]} {
    puts "  timer's skew between registers joined by a path, clock gates included, with uncertainty and CRPR: $path_skew ps"
  }
  foreach item [dict get $kinds memory] {
    lassign $item name early late
    puts [format "  memory %s: %.1f ps, %.1f ps before the register mean" $name $late [expr {$mean - $late}]]
  }

  # Blocks: the pin's arrival plus the block's own insertion delay from its
  # timing view, against the top's registers
  foreach item [dict get $kinds block] {
    lassign $item name early late slew
    set view $::env(CHECK_BLOCK_VIEW)
    set inner_late [view_insertion $view [lindex [split $name /] end] max $slew]
    set inner_early [view_insertion $view [lindex [split $name /] end] min $slew]
    puts [format "  block %s: pin at %.1f ps, inside %.1f to %.1f ps, registers at %.1f ps, %+.1f ps from the top's register mean" \
      $name $late $inner_early $inner_late [expr {$late + $inner_late}] [expr {$late + $inner_late - $mean}]]
  }
}

if {$faults > 0} {
  utl::error FLW 342 "The clock tree check fails at $level, corner $corner: $faults faults."
}
puts "Clock tree reported at $level, corner $corner"
