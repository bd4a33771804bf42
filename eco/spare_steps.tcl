# Spare cell steps shared by both levels

# Cells of one cluster by role, in their order of placement. The kit has
# no 2:1 multiplexer, so a multiplexer is made of ao22 with inv_0 on the
# select. Every input is tied low by the cluster's own tie cell, and a
# fix that needs a 1 takes inv_1 on the tie net.
set spare_cluster {
  tie_lo TIELOx1 inv_0 INVx2 inv_1 INVx2 buf BUFx2 nand NAND2x1 nor NOR2x1
  ao21 AO21x1 oa21 OA21x2 ao22 AO22x1 xor XOR2x1
}

# Registers of the logic: every flip-flop and latch outside the clock gates
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Center of an instance in DBU
proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Logic cells: neither fill, taps, memories, blocks nor spare cells
proc spare_logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Setup slack of the register endpoints in the functional mode at the
# slow corner, in percentiles, for the record of how much wire a fix can
# afford
proc spare_report_endpoint_slack {registers} {
  set controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $controls
  set slacks {}
  foreach inst $registers {
    set pin [get_pins -quiet [$inst getName]/D]
    if {[llength $pin] == 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 1e6} {
      lappend slacks $slack
    }
  }
  unset_case_analysis $controls
  set slacks [lsort -real $slacks]
  set count [llength $slacks]
  if {$count == 0} {
    utl::error FLW 390 "No register endpoint has a setup slack."
  }
  set line "Register endpoint setup slack at the slow corner, $count endpoints:"
  foreach percent {1 10 50} {
    set value [lindex $slacks [expr {int($count * $percent / 100.0)}]]
    append line [format " %d%% %.1f ps," $percent $value]
  }
  puts [string trimright $line ,]
}

# Cluster places: a diamond lattice whose points lie the step apart in x
# plus y, so that every point of the core has one within the step. The
# step is a share of the reach, to leave room for the clusters' width and
# legalization. A point is used where registers have it as their nearest,
# and the cluster goes to the register nearest the point, which is in the
# logic and not on a memory. Where the logic around a point is denser
# than the factor times the mean, the point's registers are split by x
# into as many groups as that multiple, up to three, and each group gets
# a cluster. A register still beyond the step from every cluster gets one
# of its own.
proc spare_plan {reach_um step_share dense_factor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($reach_um * $step_share * $dbu)}]
  set core [$block getCoreArea]
  set registers [spare_registers]

  # Nearest lattice point of each register
  set points {}
  foreach inst $registers {
    lassign [spare_center $inst] x y
    set i [expr {int(round(double($x - [$core xMin]) / $reach))}]
    set j [expr {int(round(double($y - [$core yMin]) / $reach))}]
    set best {}
    set best_distance {}
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        set pi [expr {$i + $di}]
        set pj [expr {$j + $dj}]
        if {($pi + $pj) % 2 != 0} {
          continue
        }
        set px [expr {[$core xMin] + $pi * $reach}]
        set py [expr {[$core yMin] + $pj * $reach}]
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $pi $pj]
          set best_distance $distance
        }
      }
    }
    dict lappend points $best [list $x $y $best_distance]
  }

  # Logic area around each used point, within its diamond
  set area {}
  foreach inst [spare_logic_cells] {
    lassign [spare_center $inst] x y
    set i [expr {int(round(double($x - [$core xMin]) / $reach))}]
    set j [expr {int(round(double($y - [$core yMin]) / $reach))}]
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        set key [list [expr {$i + $di}] [expr {$j + $dj}]]
        if {![dict exists $points $key]} {
          continue
        }
        lassign $key pi pj
        set px [expr {[$core xMin] + $pi * $reach}]
        set py [expr {[$core yMin] + $pj * $reach}]
        if {abs($x - $px) + abs($y - $py) <= $reach} {
          set box [$inst getBBox]
          dict incr area $key [expr {[$box getDX] * [$box getDY]}]
        }
      }
    }
  }
  set total 0
  dict for {key value} $area {
    incr total $value
  }
  set mean [expr {double($total) / [dict size $area]}]

  # One cluster per point, two where the logic is dense
  set targets {}
  set dense 0
  dict for {key members} $points {
    lassign $key pi pj
    set px [expr {[$core xMin] + $pi * $reach}]
    set py [expr {[$core yMin] + $pj * $reach}]
    set groups [list $members]
    set parts 1
    if {[dict exists $area $key]} {
      set parts [expr {min(3, max(1, int(ceil([dict get $area $key] / ($dense_factor * $mean)))), [llength $members])}]
    }
    if {$parts > 1} {
      set sorted [lsort -integer -index 0 $members]
      set size [expr {int(ceil(double([llength $sorted]) / $parts))}]
      set groups {}
      for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
      }
      incr dense
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      if {[llength $groups] == 1} {
        set cx $px
        set cy $py
      }
      set nearest {}
      set nearest_distance {}
      foreach member $group {
        set distance [expr {abs([lindex $member 0] - $cx) + abs([lindex $member 1] - $cy)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $member
          set nearest_distance $distance
        }
      }
      lappend targets [lrange $nearest 0 1]
    }
  }

  # Registers left beyond the step
  set added 0
  foreach inst $registers {
    lassign [spare_center $inst] x y
    set covered 0
    foreach target $targets {
      if {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend targets [list $x $y]
      incr added
    }
  }
  puts [format "Spare plan: %d registers, reach %.1f um, lattice step %.1f um, %d points used, %d of them dense, %d clusters added for registers beyond the step, %d clusters" \
    [llength $registers] $reach_um [expr {double($reach) / $dbu}] [dict size $points] $dense $added [llength $targets]]
  return $targets
}

# Free stretches of every row once the fill is out: the sites that no
# cell, memory or block with its halo, nor a placement blockage, covers.
# Each row is a list of {x0 x1} in DBU, site-aligned.
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set taken {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set index 0
    foreach row $rows {
      lassign $row row_y0 row_y1
      if {$y0 < $row_y1 && $y1 > $row_y0} {
        dict lappend taken $index [list $x0 $x1]
      }
      incr index
    }
  }
  set free {}
  set index 0
  foreach row $rows {
    lassign $row row_y0 row_y1 row_x0 row_x1 site orient
    set stretches {}
    set x $row_x0
    set spans {}
    if {[dict exists $taken $index]} {
      set spans [lsort -integer -index 0 [dict get $taken $index]]
    }
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 <= $row_x0 || $x0 >= $row_x1} {
        continue
      }
      set end [expr {$row_x0 + (($x0 - $row_x0) / $site) * $site}]
      if {$end > $x} {
        lappend stretches [list $x $end]
      }
      set next [expr {$row_x0 + (($x1 - $row_x0 + $site - 1) / $site) * $site}]
      set x [expr {max($x, $next)}]
    }
    set stretches [lmap stretch $stretches {
      lassign $stretch x0 x1
      list [expr {max($x0, $row_x0)}] [expr {min($x1, $row_x1)}]
    }]
    if {$row_x1 > $x} {
      lappend stretches [list $x $row_x1]
    }
    lappend free [list $row_y0 $orient $stretches]
    incr index
  }
  return $free
}

# Take the free place nearest a point for a cell of the width, from the
# free rows, and return {x y orient}, or an empty list if none is left
proc spare_take_site {free_name x y width} {
  upvar $free_name free
  set best {}
  set best_distance {}
  set order {}
  set row_index 0
  foreach row $free {
    lappend order [list [expr {abs([lindex $row 0] - $y)}] $row_index]
    incr row_index
  }
  foreach item [lsort -integer -index 0 $order] {
    lassign $item dy row_index
    if {$best ne "" && $dy >= $best_distance} {
      break
    }
    lassign [lindex $free $row_index] row_y orient stretches
    set stretch_index 0
    foreach stretch $stretches {
      lassign $stretch x0 x1
      if {$x1 - $x0 >= $width} {
        # Nearest end of the stretch to the point, so that what is left
        # stays in one piece
        if {abs($x0 - $x) <= abs($x1 - $width - $x)} {
          set cell_x $x0
        } else {
          set cell_x [expr {$x1 - $width}]
        }
        set distance [expr {$dy + abs($cell_x - $x)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $row_index $stretch_index $cell_x $row_y $orient]
          set best_distance $distance
        }
      }
      incr stretch_index
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best row_index stretch_index cell_x row_y orient
  lassign [lindex $free $row_index] row_y orient stretches
  lassign [lindex $stretches $stretch_index] x0 x1
  set rest {}
  if {$cell_x > $x0} {
    lappend rest [list $x0 $cell_x]
  }
  if {$cell_x + $width < $x1} {
    lappend rest [list [expr {$cell_x + $width}] $x1]
  }
  set stretches [lreplace $stretches $stretch_index $stretch_index {*}$rest]
  lset free $row_index [list $row_y $orient $stretches]
  return [list $cell_x $row_y $orient]
}

# Place every cluster: fill out, each cluster's cells one after the other
# at the free sites nearest its target, so that the cluster stays
# together, then fill back. No other cell moves. Each cell keeps the
# padding free on both sides, as detailed placement does, for the router
# to reach its pins.
proc spare_place {targets vt} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  remove_fillers
  set ::spare_free [spare_free_rows]
  set ::spare_pad [expr {$::env(SPARE_PADDING) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set pad $::spare_pad
  set spares {}
  set index 0
  foreach target $targets {
    lassign $target x y
    set ::spare_target($index) $target
    set tie [odb::dbNet_create $block "spare_${index}_tie"]
    foreach {role cell} $::spare_cluster {
      set master [$db findMaster ${cell}_ASAP7_75t_$vt]
      if {$master eq "NULL"} {
        utl::error FLW 391 "Spare cell ${cell}_ASAP7_75t_$vt is not in the libraries."
      }
      set site [spare_take_site ::spare_free $x $y [expr {[$master getWidth] + 2 * $pad}]]
      if {$site eq ""} {
        utl::error FLW 394 "No free site is left for spare cluster $index."
      }
      lassign $site cell_x cell_y orient
      set cell_x [expr {$cell_x + $pad}]
      set inst [odb::dbInst_create $block $master "spare_${index}_$role"]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {($role eq "tie_lo" && [$mterm getIoType] eq "OUTPUT") || [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie
        }
      }
    }
    incr index
  }
  puts "Placed [llength $spares] spare cells in $index clusters at free sites"
  return $spares
}

# Move a spare cell to the free site nearest its cluster's place that it
# has not stood on
proc spare_move {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> index
  lassign $::spare_target($index) x y
  set site [spare_take_site ::spare_free $x $y [expr {[[$inst getMaster] getWidth] + 2 * $::spare_pad}]]
  if {$site eq ""} {
    utl::error FLW 395 "No free site is left for [$inst getName]."
  }
  lassign $site cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation [expr {$cell_x + $::spare_pad}] $cell_y
}

# Distance of every register to its nearest cluster, each cluster at the
# center of its cells' box; stops where one is beyond the reach
proc spare_check_reach {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $index]} {
      lassign [dict get $boxes $index] x0 y0 x1 y1
      dict set boxes $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centers {}
  set spread 0
  dict for {index box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend centers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set spread [expr {max($spread, ($x1 - $x0) + ($y1 - $y0))}]
  }
  set worst 0
  set worst_name ""
  set sum 0
  set beyond 0
  set registers [spare_registers]
  foreach inst $registers {
    lassign [spare_center $inst] x y
    set nearest {}
    foreach center $centers {
      set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set sum [expr {$sum + $nearest}]
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
    if {$nearest > $reach_um * $dbu} {
      incr beyond
    }
  }
  puts [format "Spare reach: %d clusters, widest %.1f um across, registers to the nearest cluster mean %.1f um, worst %.1f um (%s), %d beyond %.1f um" \
    [dict size $boxes] [expr {double($spread) / $dbu}] [expr {double($sum) / [llength $registers] / $dbu}] \
    [expr {double($worst) / $dbu}] $worst_name $beyond $reach_um]
  if {$beyond > 0} {
    utl::error FLW 392 "$beyond registers have no spare cluster within $reach_um um."
  }
}

# Spare count and area against the level's own standard cells
proc spare_report_area {} {
  set spare_area 0
  set spare_count 0
  set cell_area 0
  foreach inst [spare_logic_cells] {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY]}]
      incr spare_count
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set scale [expr {double($dbu) * $dbu}]
  puts [format "Spare area: %d cells, %.2f um2, %.2f%% of the other standard cells' %.2f um2" \
    $spare_count [expr {$spare_area / $scale}] [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / $scale}]]
}

# Spare cells that the router's violations touch: for each violation on a
# tie net, the cell of that cluster nearest the violation
proc spare_violating_cells {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file]
  set text [read $report]
  close $report
  set cells {}
  foreach {match index x0 y0 x1 y1} [regexp -all -inline \
      {net:spare_([0-9]+)_tie[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set x [expr {($x0 + $x1) / 2.0 * $dbu}]
    set y [expr {($y0 + $y1) / 2.0 * $dbu}]
    set nearest {}
    set nearest_distance {}
    foreach inst [$block getInsts] {
      if {![string match "spare_${index}_*" [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      dict set cells [$nearest getName] $nearest
    }
  }
  return [dict values $cells]
}

# Route the tie nets alone, after the incremental global routing that
# started before the clusters were placed. Every other routed net is held
# as fixed while the router runs, so that no wire of the base moves. Where
# the fixed wires leave a spare pin no way in, the router stops and names
# the pin, and where a tie net's wire is left with a violation, the spare
# cell nearest it is taken; such a cell moves to the next free site, its
# tie net is routed again, and so on until no violation is left.
proc spare_route_ties {} {
  set block [ord::get_db_block]
  set nets {}
  set held {}
  foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
      lappend nets $net
    } elseif {[$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
      $net setWireType FIXED
      lappend held $net
    }
  }
  global_route -end_incremental
  set report_file $::env(REPORTS_DIR)/spare_route_drc.rpt
  set moved 0
  set rounds 0
  while 1 {
    incr rounds
    utl::teeStringBegin
    set failed [catch {detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $report_file -verbose 0} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      set names [lsort -unique [lmap {match name} [regexp -all -inline {No access point for (\S+)/} $output] {set name}]]
      if {[llength $names] == 0} {
        utl::error FLW 396 "The tie nets could not be routed: $message"
      }
      set cells [lmap name $names {$block findInst $name}]
    } else {
      set cells [spare_violating_cells $report_file]
      if {[llength $cells] == 0} {
        break
      }
    }
    if {$moved + [llength $cells] > $::env(SPARE_MOVES)} {
      utl::error FLW 397 "The tie nets still have violations after $moved spare cells moved."
    }
    puts "Round $rounds: moving [llength $cells] spare cells whose pins or tie wires the fixed wires block"
    global_route -start_incremental
    set again {}
    foreach inst $cells {
      spare_move $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_tie [$net getName]]} {
          dict set again [$net getName] $net
        }
      }
    }
    eco_unroute [dict values $again]
    global_route -end_incremental
    incr moved [llength $cells]
  }
  foreach net $held {
    $net setWireType ROUTED
  }

  # Every tie net wired, and no violation left
  set unrouted 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set report [open $report_file]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  puts "Routed [llength $nets] tie nets with [llength $held] other nets held in $rounds rounds, $moved spare cells moved,\
    $unrouted without a wire, $violations violations"
  if {$unrouted > 0 || $violations > 0} {
    utl::error FLW 393 "$unrouted tie nets have no wire and $violations violations are left."
  }
}

# The spare stage on a routed database with its parasitics and
# constraints read: freeze the clock trees, memories and blocks, plan and
# place the clusters in the fill's space, route their tie nets, time the
# revision on its own extracted wires, keep the flat setup margin where the
# level has blocks, fill, and save it
proc spare_stage {} {
  eco_freeze
  set base [eco_snapshot]
  set targets [spare_plan $::env(SPARE_REACH) $::env(SPARE_STEP_SHARE) $::env(SPARE_DENSE_FACTOR)]

  global_route -start_incremental
  spare_place $targets $::env(SPARE_VT)
  spare_route_ties
  spare_check_reach $::env(SPARE_REACH)
  spare_report_area
  eco_report_changes $base

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/spare.spef
  write_spef $spef
  eco_read_parasitics $spef
  eco_report_timing "Spare revision on extracted wires"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # A level with blocks keeps its flat setup margin by threshold swaps,
  # timed on wires extracted with the fill in, as the final report extracts
  # them, since the fill and decap cells change the clock nets' extracted
  # capacitance enough to move the budgets' reference register
  if {[info exists ::env(SPARE_FLAT_SDC)] && $::env(SPARE_FLAT_SDC) ne ""} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/spare_filled.spef
    write_spef $spef
    eco_read_parasitics $spef
    spare_recover_flat_setup $spef
    eco_report_changes $base
    eco_report_timing "Spare revision after the swaps for flat setup"
  }

  eco_thaw
  write_db $::env(SPARE_DATABASE)
  write_sdc [file rootname $::env(SPARE_DATABASE)].sdc
}

# ---------------------------------------------------------------------------
# Flat setup on the spare revision
# ---------------------------------------------------------------------------

# The flat timing check times the top with every lane's netlist and wires
# and counts the result ports' budgets from the register nearest the mean
# clock arrival, which may lie in a lane. The spare cells and tie wires
# change the clock nets' capacitance by a small fraction of a femtofarad,
# and that is enough to move this register and with it the clock
# pessimism removed on the ports' paths. This session sees the lanes only
# through their timing views and cannot time that; a second session of
# the timer, run from here, times the session's netlist and extracted
# wires flat, as the check does.

# Flat setup slack of every pin of the level in the functional mode at the
# slow corner, written to files named by the label. Returns the top's table
# and prints the flat worst slack of both levels.
proc spare_flat_slack {spef label} {
  set folder $::env(SPARE_FLAT_FOLDER)
  file mkdir $folder
  set netlist [file join $folder $label.v]
  write_verilog $netlist -remove_cells [find_physical_only_masters]
  set blocks {}
  set block_spef {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SPARE_FLAT_BLOCK_MASTER)} {
      lappend blocks [$inst getName]
      lappend block_spef [$inst getName] $::env(SPARE_FLAT_BLOCK_SPEF)
    }
  }
  if {[llength $blocks] == 0} {
    utl::error FLW 410 "Fault: the level has no instance of $::env(SPARE_FLAT_BLOCK_MASTER) to time flat."
  }
  set ::env(FLAT_TOP) [[ord::get_db_block] getName]
  set ::env(FLAT_LEF) $::env(SPARE_FLAT_LEF)
  set ::env(FLAT_LIBERTY) $::env(SPARE_FLAT_LIBERTY)
  set ::env(FLAT_NETLISTS) [list $netlist {*}$::env(SPARE_FLAT_BLOCK_NETLIST)]
  set ::env(FLAT_SPEF) $spef
  set ::env(FLAT_BLOCK_SPEF) $block_spef
  set ::env(FLAT_SDC) $::env(SPARE_FLAT_SDC)
  set ::env(FLAT_RC) $::env(SPARE_FLAT_RC)
  set ::env(FLAT_LANE_PATTERN) "([join [lsort $blocks] |])"
  set ::env(FLAT_OUTPUT_LANE) [file join $folder ${label}_block.tsv]
  set ::env(FLAT_OUTPUT_TOP) [file join $folder ${label}_top.tsv]
  set log [file join $folder $label.log]
  set script [file join [file dirname [info script]] flat_slack.tcl]
  if {[catch {exec $::env(SPARE_TIMER) -exit -no_splash -threads $::env(NUM_CORES) $script > $log 2>@1} message]} {
    utl::error FLW 411 "Fault: flat timing ($label) failed: $message; see $log."
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp {Flat setup WNS (-?[0-9.]+) ps} $text -> wns]} {
    utl::error FLW 412 "Fault: no flat setup line in $log."
  }
  set top [power_read_table $::env(FLAT_OUTPUT_TOP)]
  set block [power_read_table $::env(FLAT_OUTPUT_LANE)]
  set top_worst [tcl::mathfunc::min {*}[dict values $top]]
  set block_worst [tcl::mathfunc::min {*}[dict values $block]]
  puts [format "Flat setup (%s): WNS %.1f ps, worst pin of the level %.1f ps, of the blocks %.1f ps" \
    $label $wns $top_worst $block_worst]
  return $top
}

# Names of the level's cells that the timer sees, memories and blocks
# included: neither fill nor taps
proc spare_timed_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# The same cell at the next lower threshold voltage (RVT to LVT, LVT to
# SLVT), if it has a timing view and the power revision would take this
# cell as its twin, with the same outline and pin shapes, so that it takes
# the cell's place with no wire moving; else an empty string
proc spare_faster_twin {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master_name -> stem flavour]} {
    return ""
  }
  set name $stem[dict get {R L L SL} $flavour]
  if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  if {[power_twin $name] ne $master_name} {
    return ""
  }
  return $name
}

# The cell on a path whose stage takes longest and that may take a faster
# twin: not held by the freeze, not fill, not a spare cell. Returns the
# cell's name, or an empty string if the path has none.
proc spare_slowest_stage {path} {
  set best ""
  set best_delay -1e9
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && $previous ne "" && [get_property $pin direction] eq "output"} {
      set name [get_full_name $inst]
      set odb_inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
      if {$odb_inst ne "NULL" && ![$odb_inst isDoNotTouch] && ![[$odb_inst getMaster] isFiller]
          && ![string match spare_* [$odb_inst getName]]
          && [spare_faster_twin [[$odb_inst getMaster] getName]] ne ""} {
        set delay [expr {$arrival - $previous}]
        if {$delay > $best_delay} {
          set best $name
          set best_delay $delay
        }
      }
    }
    set previous $arrival
  }
  return $best
}

# Where a pin of the level has less flat setup slack than SPARE_FLAT_MARGIN,
# the longest stage on its worst path that can takes its faster twin, and
# so on until the pin keeps the margin. A pin's flat slack is taken to rise
# by as much as its slack in this session, since a swap changes the data
# path alone, which both time alike; flat timing is then run again, after
# each of at most SPARE_FLAT_ROUNDS rounds of swaps. A pin may stay under
# the margin where its path has no cell left to swap, but none under
# SPARE_FLAT_FLOOR. No cell moves and no wire changes, so the extracted
# wires stay valid. Hold must keep its floor at every corner, and no slew
# may pass its limit.
proc spare_recover_flat_setup {spef} {
  set ::power_twins {}
  set margin $::env(SPARE_FLAT_MARGIN)
  set controls [get_ports {scan_en test_mode}]
  set_case_analysis 0 $controls
  set hold_floor [expr {min([worst_slack -min], $::env(SPARE_HOLD_FLOOR))}]
  with_output_to_variable slew_before {report_check_types -max_slew -violators}
  set swapped {}
  set round_swaps 0
  for {set round 1} {1} {incr round} {
    set flat [spare_flat_slack $spef flat_$round]
    if {$round == 1} {
      set session_pins {}
      foreach pin [get_pins -quiet -of_objects [get_cells [spare_timed_cells]]] {
        dict set session_pins [string map {\\ {}} [get_full_name $pin]] $pin
      }
    }
    set offsets {}
    dict for {name slack} $flat {
      if {$slack < $margin} {
        if {![dict exists $session_pins $name]} {
          utl::error FLW 413 "Fault: flat timing names $name, which this session does not have."
        }
        # Pins of the clock trees and their registers, which the freeze
        # holds, lie on the same paths as the data pins after them
        set pin [dict get $session_pins $name]
        set odb_inst [[ord::get_db_block] findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
        if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch]} {
          continue
        }
        dict set offsets $name [list $pin [expr {$slack - [get_property $pin slack_max]}]]
      }
    }
    puts [format "Flat round %d: %d pins of the level under %.1f ps" $round [dict size $offsets] $margin]
    if {[dict size $offsets] == 0 || $round > $::env(SPARE_FLAT_ROUNDS) || ($round > 1 && $round_swaps == 0)} {
      break
    }
    set round_swaps 0
    set stuck {}
    for {set step 1} {$step <= 10000} {incr step} {
      set worst ""
      set worst_slack 1e9
      dict for {name entry} $offsets {
        lassign $entry pin offset
        set estimate [expr {[get_property $pin slack_max] + $offset}]
        if {$estimate < $worst_slack && ![dict exists $stuck $name]} {
          set worst $name
          set worst_slack $estimate
        }
      }
      if {$worst eq "" || $worst_slack >= $margin} {
        break
      }
      if {[catch {power_worst_path [lindex [dict get $offsets $worst] 0]} path]} {
        puts [format "No path through %s (estimate %.1f ps)" $worst $worst_slack]
        dict set stuck $worst 1
        continue
      }
      set name [spare_slowest_stage $path]
      if {$name eq ""} {
        puts [format "No cell left to speed up on the worst path to %s (estimate %.1f ps)" $worst $worst_slack]
        dict set stuck $worst 1
        continue
      }
      set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
      set twin [spare_faster_twin $master]
      replace_cell $name $twin
      incr round_swaps
      if {![dict exists $swapped $name]} {
        dict set swapped $name $master
      }
      puts [format "Swapped %s from %s to %s for %s at %.1f ps" $name $master $twin $worst $worst_slack]
    }
  }
  set hold [worst_slack -min]
  with_output_to_variable slew_after {report_check_types -max_slew -violators}
  unset_case_analysis $controls
  puts [format "Swapped %d cells to a lower threshold for flat setup; hold WNS %.1f ps (floor %.1f)" \
    [dict size $swapped] $hold $hold_floor]
  if {$hold < $hold_floor} {
    utl::error FLW 414 [format "Fault: hold fell to %.1f ps, under its floor of %.1f ps." $hold $hold_floor]
  }
  if {[regexp -all VIOLATED $slew_after] > [regexp -all VIOLATED $slew_before]} {
    utl::error FLW 415 "Fault: the swaps put a slew over its limit."
  }
  set floor $::env(SPARE_FLAT_FLOOR)
  set under 0
  dict for {name slack} $flat {
    if {$slack < $floor} {
      incr under
    }
  }
  puts [format "After %d flat timings: %d pins of the level under the margin of %.1f ps, %d under the floor of %.1f ps" \
    $round [dict size $offsets] $margin $under $floor]
  if {$under > 0} {
    utl::error FLW 416 [format "Fault: %d pins stay under the flat floor of %.1f ps." $under $floor]
  }
}
