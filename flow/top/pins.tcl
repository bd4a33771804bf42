# Top pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set vertical_layer $::env(TOP_PIN_LAYER_VERTICAL)
set horizontal_layer $::env(TOP_PIN_LAYER_HORIZONTAL)

# Pin groups by edge, each edge's groups in order from its start: the
# north and south edges run west to east, the west edge north to south
set north_groups {
  {ref_clk}
  {reference_valid reference_ready reference_data[*]}
}
set south_groups {
  {original_valid original_ready original_data[*]}
}
set west_groups {
  {candidate_valid candidate_ready candidate_data[*]}
  {core_clk core_rst_n ref_rst_n}
  {result_valid result_ready result_data[*]}
  {scan_en test_mode scan_in[*] scan_out[*]}
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}

# Expand each group into its ports, buses from bit 0 up
set placed {}
proc expand_groups {groups} {
  upvar ports ports placed placed
  set ordered {}
  foreach group $groups {
    set members {}
    foreach pattern $group {
      set glob [string map {[ \\[ ] \\]} $pattern]
      set matched [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} \
        [lsearch -all -inline -glob $ports $glob]]
      if {$matched eq ""} {
        utl::error FLW 50 "No port matches $pattern."
      }
      lappend members {*}$matched
    }
    lappend ordered $members
    lappend placed {*}$members
  }
  return $ordered
}
set north [expand_groups $north_groups]
set south [expand_groups $south_groups]
set west [expand_groups $west_groups]
if {[llength $placed] != [llength $ports] || [llength [lsort -unique $placed]] != [llength $ports]} {
  utl::error FLW 51 "[llength $ports] ports and [llength $placed] pin places do not match."
}

# Spans of the front end: from the west edge to the west lanes, and the
# parts of the west edge that no memory covers
set front_end_right {}
set memory_spans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "axinite_lane"} {
    set left [expr {[$box xMin] / double($dbu)}]
    if {$front_end_right eq "" || $left < $front_end_right} {
      set front_end_right $left
    }
  } else {
    lappend memory_spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Supply wires on a layer, as ranges across an edge that they come near
proc supply_ranges {block layer axis} {
  set dbu [$block getDbUnitsPerMicron]
  set ranges {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$axis eq "x"} {
          lappend ranges [list [expr {[$box xMin] / double($dbu) - 0.1}] [expr {[$box xMax] / double($dbu) + 0.1}]]
        } else {
          lappend ranges [list [expr {[$box yMin] / double($dbu) - 0.1}] [expr {[$box yMax] / double($dbu) + 0.1}]]
        }
      }
    }
  }
  return $ranges
}

# Tracks of a layer across an edge, inside the given spans and clear of
# the blocked ranges
proc free_tracks {block layer axis spans blocked} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set tracks {}
  foreach value $coordinates {
    set value [expr {$value / double($dbu)}]
    set inside 0
    foreach span $spans {
      if {$value >= [lindex $span 0] && $value <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    foreach range $blocked {
      if {$value >= [lindex $range 0] && $value <= [lindex $range 1]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      lappend tracks $value
    }
  }
  return $tracks
}

# Spread the groups of an edge evenly over its free tracks, with two slots
# between groups
proc spread_pins {edge ordered tracks layer fixed} {
  set gap 2
  set count 0
  foreach members $ordered {
    incr count [llength $members]
  }
  set slots [expr {$count + $gap * ([llength $ordered] - 1)}]
  set stride [expr {[llength $tracks] / $slots}]
  if {$stride < 2} {
    utl::error FLW 52 "The $edge edge has [llength $tracks] free tracks for $slots pin slots."
  }
  puts "Placing $count pins on the $edge edge on $layer, every $stride free tracks"
  set slot 0
  foreach members $ordered {
    foreach port $members {
      set along [lindex $tracks [expr {$slot * $stride}]]
      if {$edge eq "west"} {
        set location [list $fixed $along]
      } else {
        set location [list $along $fixed]
      }
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      incr slot
    }
    incr slot $gap
  }
}

# North and south edges over the front end, clear of the M5 straps
set span [list [list [expr {$die_left + 1.0}] [expr {$front_end_right - 1.0}]]]
set blocked [supply_ranges $block $vertical_layer x]
set tracks [free_tracks $block $vertical_layer x $span $blocked]
spread_pins north $north $tracks $vertical_layer $die_top
spread_pins south $south $tracks $vertical_layer $die_bottom

# West edge, north to south, beside the memories but not along them, so
# that each pin has room to leave the edge
set blocked [supply_ranges $block $horizontal_layer y]
foreach memory $memory_spans {
  lappend blocked [list [expr {[lindex $memory 0] - 2.0}] [expr {[lindex $memory 1] + 2.0}]]
}
set span [list [list [expr {$die_bottom + 1.0}] [expr {$die_top - 1.0}]]]
set tracks [lreverse [free_tracks $block $horizontal_layer y $span $blocked]]
spread_pins west $west $tracks $horizontal_layer $die_left
