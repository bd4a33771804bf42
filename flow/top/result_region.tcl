# Result buffer region

# The result ports leave the west edge with the smallest budget of the
# streams at the faster grade. The two-entry result buffer (its registers,
# and the read mux that drives each port) goes into a strip along the west
# edge beside the result pins, so that the port paths cross no more than
# the strip; the buffer's writes come from the search engine and have most
# of a cycle for the longer wire. TOP_RESULT_REGION_WIDTH = 0 leaves the
# buffer to the placer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_width $::env(TOP_RESULT_REGION_WIDTH)
set strip_margin $::env(TOP_RESULT_REGION_MARGIN)

if {$strip_width > 0} {
  # The buffer's cells by module path
  set members {}
  foreach inst [$block getInsts] {
    if {[string match {u_result_output.*} [string map {\\ {}} [$inst getName]]]} {
      dict set members $inst 1
    }
  }
  if {[dict size $members] == 0} {
    utl::error FLW 80 "No cell of the result buffer was found."
  }

  # The cell that drives each result port, and the cells before it that
  # serve that port alone, back to the buffer's registers
  set pin_bottom {}
  set pin_top {}
  set drivers 0
  foreach bterm [$block getBTerms] {
    if {![string match {result_*} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$pin_bottom eq "" || $y < $pin_bottom} {
        set pin_bottom $y
      }
      if {$pin_top eq "" || $y > $pin_top} {
        set pin_top $y
      }
    }
    set front [list [$bterm getNet]]
    while {[llength $front] > 0} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $members $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set members $inst 1
        incr drivers
        foreach input [$inst getITerms] {
          set input_net [$input getNet]
          if {[$input isInputSignal] && $input_net ne "NULL" && [llength [$input_net getITerms]] == 2} {
            lappend front $input_net
          }
        }
      }
    }
  }
  if {$pin_bottom eq ""} {
    utl::error FLW 81 "No result output pin was found."
  }

  # The strip: from the core's west edge, across the result pins and a
  # margin on each side, inside the core
  set core [$block getCoreArea]
  set left [$core xMin]
  set right [expr {$left + round($strip_width * $dbu)}]
  set bottom [expr {max([$core yMin], round(($pin_bottom - $strip_margin) * $dbu))}]
  set top [expr {min([$core yMax], round(($pin_top + $strip_margin) * $dbu))}]
  set region [odb::dbRegion_create $block result_buffer]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region result_buffer]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  puts [format "Region result_buffer    %4d cells, %d of them port drivers, in (%.3f %.3f) (%.3f %.3f)" \
    [dict size $members] $drivers [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
}
