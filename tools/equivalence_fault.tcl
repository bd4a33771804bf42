# Planted fault for the equivalence proof

# Arguments: the proof netlist, the copy to write, the gate, and its new
# cell. The gate is an instance name, or D:REGISTER for the gate that
# drives the D pin of that register. An empty cell takes the gate's dual:
# AND and OR, NAND and NOR, AO and OA, AOI and OAI swapped.
lassign $argv source target instance cell

set channel [open $source]
set text [read $channel]
close $channel
set lines [split $text "\n"]

# Instances with their first line and their pin connections
proc instances {lines} {
  set found {}
  set current ""
  set index 0
  foreach line $lines {
    if {[regexp {^ (\S+) (\S+) +\(} $line -> master name]} {
      set current $name
      dict set found $name [dict create master $master line $index pins {}]
    }
    if {$current ne ""} {
      foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
        dict set found $current pins $pin [string trim $net]
      }
      if {[string match {*);*} $line]} {
        set current ""
      }
    }
    incr index
  }
  return $found
}

set gates [instances $lines]
if {[string match D:* $instance]} {
  set register [string range $instance 2 end]
  if {![dict exists $gates $register] || ![dict exists $gates $register pins D]} {
    puts stderr "No register $register with a D pin in $source"
    exit 1
  }
  set net [dict get $gates $register pins D]
  set drivers [lmap {name gate} $gates {
    if {[dict exists $gate pins Y] && [dict get $gate pins Y] eq $net} {
      set name
    } else {
      continue
    }
  }]
  if {[llength $drivers] != 1} {
    puts stderr "The D pin of $register is driven by [llength $drivers] gates"
    exit 1
  }
  set instance [lindex $drivers 0]
}
if {![dict exists $gates $instance]} {
  puts stderr "Instance $instance not found in $source"
  exit 1
}
set master [dict get $gates $instance master]
if {$cell eq ""} {
  set cell $master
  foreach {from to} {^AOI OAI ^OAI AOI ^AO OA ^OA AO ^NAND NOR ^NOR NAND ^AND OR ^OR AND} {
    if {[regexp $from $master]} {
      regsub $from $master $to cell
      break
    }
  }
  if {$cell eq $master} {
    puts stderr "$instance is a $master, which has no dual here"
    exit 1
  }
}

# Swap the cell on the instance's first line
set index [dict get $gates $instance line]
set line [lindex $lines $index]
lset lines $index " $cell [string range $line [expr {[string length $master] + 2}] end]"
puts "Planted $instance: $master swapped for $cell"

set channel [open $target w]
puts -nonewline $channel [join $lines "\n"]
close $channel
