# Output ports taken off a netlist

# Arguments: the netlist, the copy to write, and the starts of the names of
# the output ports to take off. Each such port of the first module becomes a
# wire, so the cells that drive it stay and drive nothing outside.
lassign $argv source target prefixes

set channel [open $source]
set text [read $channel]
close $channel

# Find the port list of the first module
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text all list]} {
  puts stderr "No module header in $source"
  exit 1
}
lassign $list first last
set ports [lmap port [split [string range $text $first $last] ","] {string trim $port}]

# Keep every port whose name starts with none of the prefixes
set kept {}
set removed {}
foreach port $ports {
  set match 0
  foreach prefix $prefixes {
    if {[string match $prefix* $port]} {
      set match 1
    }
  }
  if {$match} {
    lappend removed $port
  } else {
    lappend kept $port
  }
}
if {[llength $removed] == 0} {
  puts stderr "No port of $source starts with [join $prefixes {, }]"
  exit 1
}
set text [string replace $text $first $last "\n    [join $kept ",\n    "]"]

# Declare each removed port as a wire
foreach port $removed {
  set pattern "(\\n\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?)[string map {[ \\[ ] \\] . \\. \\ \\\\} $port](\\s*;)"
  if {![regsub $pattern $text "\\1wire\\2$port\\3" text]} {
    puts stderr "No output declaration of $port in $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "Took [join $removed {, }] off $source"
