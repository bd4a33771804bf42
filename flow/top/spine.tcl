# Spine regions

# Each spine stage and each best-cost copy is placed in a region of the
# spine beside the lane pins that it drives or takes. The cells are found by
# their module paths, and each region's place by the lane pins that share
# nets with its cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_ROWS_HALO_Y)
set margin $::env(TOP_SPINE_REGION_MARGIN)
set density $::env(TOP_SPINE_REGION_DENSITY)

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The spine lies between the two rows of lanes
set lanes {}
set spine_bottom {}
set spine_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "axinite_lane"} {
    continue
  }
  dict set lanes $inst 1
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    if {$spine_bottom eq "" || [microns [$box yMax]] > $spine_bottom} {
      set spine_bottom [microns [$box yMax]]
    }
  } elseif {$spine_top eq "" || [microns [$box yMin]] < $spine_top} {
    set spine_top [microns [$box yMin]]
  }
}
if {$spine_bottom eq "" || $spine_top eq "" || $spine_top <= $spine_bottom} {
  utl::error FLW 60 "No spine was found between the rows of lanes."
}
set low [expr {$spine_bottom + $halo}]
set high [expr {$spine_top - $halo}]
set middle [expr {$low + round(($high - $low) / 2.0 / $row_height) * $row_height}]

# Group the spine stages by pair and stage, and the copies by lane
set groups {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^g_spine\[(\d+)\]\.u_(\w+)_stage\.} $name -> pair stage]} {
    dict lappend groups "spine_${stage}_$pair" $inst
  } elseif {[regexp {^u_search_engine\.u_cost_select\.copy\[(\d+)\]\.best_copy} $name -> lane]} {
    dict lappend groups "best_cost_$lane" $inst
  }
}
if {[llength [lsearch -all [dict keys $groups] spine_*]] != 6 || [llength [lsearch -all [dict keys $groups] best_cost_*]] != 4} {
  utl::error FLW 61 "Expected three spine stages in each of two pairs and four best-cost copies, found [lsort [dict keys $groups]]."
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A copy's register takes the cell that computes its next value, when that
# cell serves it alone, and the inverters that give its output
proc attached_cells {inst} {
  set cells {}
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    set net [$data getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [llength [$net getITerms]] == 2 && ![[$driver getInst] isBlock]} {
      lappend cells [$driver getInst]
    }
  }
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [string match INV* [[$load getMaster] getName]]} {
        lappend cells $load
      }
    }
  }
  return $cells
}

# Add those cells to each copy's group
dict for {key members} $groups {
  if {[string match best_cost_* $key]} {
    set extended $members
    foreach inst $members {
      lappend extended {*}[attached_cells $inst]
    }
    dict set groups $key [lsort -unique $extended]
  }
}

# Lane pins that share a net with a group's cells, and the group's area.
# Nets of many pins, such as the clock, the reset and the scan enable,
# reach every lane and place nothing.
proc lane_pins {members lanes} {
  set pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 8} {
        continue
      }
      foreach other [$net getITerms] {
        if {[dict exists $lanes [$other getInst]]} {
          lappend pins $other
        }
      }
    }
  }
  return [lsort -unique $pins]
}

proc cell_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Work out each region: across the pins it serves, in the half of the
# spine beside their lanes or over the whole spine for a pair, and wide
# enough for its cells at the set density
set boxes {}
dict for {key members} $groups {
  set pins [lane_pins $members $lanes]
  if {$pins eq ""} {
    utl::error FLW 62 "The cells of $key reach no lane pin."
  }
  set left {}
  set right {}
  set sides {}
  foreach pin $pins {
    set box [$pin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$left eq "" || $x < $left} {
      set left $x
    }
    if {$right eq "" || $x > $right} {
      set right $x
    }
    dict set sides [expr {[[$pin getInst] getOrient] eq "MX" ? "south" : "north"}] 1
  }
  if {[dict size $sides] == 2} {
    set bottom $low
    set top $high
  } elseif {[dict exists $sides north]} {
    set bottom $middle
    set top $high
  } else {
    set bottom $low
    set top $middle
  }
  set needed [expr {[cell_area $members] / $density / ($top - $bottom)}]
  set center [expr {($left + $right) / 2.0}]
  set width [expr {max($right - $left + 2 * $margin, $needed)}]
  set left [expr {floor(($center - $width / 2.0) / $site_width) * $site_width}]
  set right [expr {ceil(($center + $width / 2.0) / $site_width) * $site_width}]
  dict set boxes $key [list $left $bottom $right $top]
}

# Regions that share rows may not overlap: split any overlap at its middle
set keys [lmap item [lsort -real -index 1 [lmap key [dict keys $boxes] {list $key [lindex [dict get $boxes $key] 0]}]] {
  lindex $item 0
}]
foreach a $keys {
  foreach b $keys {
    if {$a eq $b} {
      continue
    }
    lassign [dict get $boxes $a] a_left a_bottom a_right a_top
    lassign [dict get $boxes $b] b_left b_bottom b_right b_top
    if {$a_left >= $b_left || $a_right <= $b_left || $a_top <= $b_bottom || $b_top <= $a_bottom} {
      continue
    }
    set split [expr {round(($a_right + $b_left) / 2.0 / $site_width) * $site_width}]
    dict set boxes $a [list $a_left $a_bottom $split $a_top]
    dict set boxes $b [list $split $b_bottom $b_right $b_top]
  }
}

# Create the regions and put each group's cells in its region
foreach key [lsort [dict keys $boxes]] {
  lassign [dict get $boxes $key] left bottom right top
  set members [dict get $groups $key]
  set region [odb::dbRegion_create $block $key]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $key]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %-16s %4d cells in (%.3f %.3f) (%.3f %.3f)" $key [llength $members] $left $bottom $right $top]
}
