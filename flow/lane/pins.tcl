# Lane pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set layer $::env(LANE_PIN_LAYER)
lassign $::env(LANE_PIN_SPAN) span_start span_end

# Order the buses as the data flows: test and reset, window fill, subblock
# issue, the clock, original block, best cost and cost return
set groups {
  {scan_in[*] scan_en test_mode core_rst_n}
  {fill_valid fill_buffer fill_word[*] fill_data[*]}
  {subblock_valid subblock_first subblock_last subblock_buffer subblock_x[*] subblock_y[*]
    subblock_phase_x[*] subblock_phase_y[*] subblock_id[*]}
  {core_clk}
  {original_block[*]}
  {best_cost[*]}
  {cost_valid cost_abort cost_satd[*] cost_id[*] scan_out[*]}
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

set ordered {}
set placed {}
foreach group $groups {
  set members {}
  foreach pattern $group {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} \
      [lsearch -all -inline -glob $ports $glob]]
    if {$matched eq ""} {
      utl::error FLW 10 "No port matches $pattern."
    }
    lappend members {*}$matched
  }
  lappend ordered $members
  lappend placed {*}$members
}
if {[llength $placed] != [llength $ports]} {
  utl::error FLW 11 "[expr {[llength $ports] - [llength $placed]}] ports are in no pin group."
}

# Free M5 tracks in the span, clear of the supply straps
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend blocked [list [expr {[$box xMin] / double($dbu) - 0.1}] [expr {[$box xMax] / double($dbu) + 0.1}]]
    }
  }
}

set track_layer [[ord::get_db_tech] findLayer $layer]
set grid [$block findTrackGrid $track_layer]
set tracks {}
foreach x [$grid getGridX] {
  set x [expr {$x / double($dbu)}]
  if {$x < $span_start * $die_width || $x > $span_end * $die_width} {
    continue
  }
  set free 1
  foreach range $blocked {
    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# Spread the pins evenly over the free tracks, with two slots between groups
set gap 2
set slots [expr {[llength $placed] + $gap * ([llength $ordered] - 1)}]
set stride [expr {[llength $tracks] / $slots}]
if {$stride < 2} {
  utl::error FLW 12 "The south edge has [llength $tracks] free tracks for $slots pin slots."
}
puts "Placing [llength $placed] pins on $layer, every $stride free tracks"

set slot 0
foreach members $ordered {
  foreach port $members {
    set x [lindex $tracks [expr {$slot * $stride}]]
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
    incr slot
  }
  incr slot $gap
}
