# SLVT budget

# Timing-driven placement takes SLVT freely, while the specification allows
# 32% of the cells. Swap SLVT cells back to LVT, those with the most setup
# slack first, and keep each swap only while the cell's paths keep the
# margin; stop once SLVT is down to its share.
set block [ord::get_db_block]
set db [ord::get_db]
set share $::env(LANE_SLVT_SHARE)
set margin $::env(LANE_SLVT_MARGIN)

proc counted_cells {block} {
  set count 0
  set slvt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  return [list $count $slvt]
}

proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

estimate_parasitics -placement
lassign [counted_cells $block] count slvt
set limit [expr {int($count * $share / 100.0)}]
set start_slack [worst_slack -max]
puts "SLVT: [llength $slvt] of $count cells, limit $limit, worst slack $start_slack"

# Swap first where the margin stays, then, while SLVT is still over its
# share, wherever the worst slack of the lane stays as it was
proc swap_to_lvt {db cells left limit floor} {
  set ranked [lsort -real -decreasing -index 1 [lmap inst $cells {list $inst [cell_slack $inst]}]]
  set remaining {}
  foreach item $ranked {
    lassign $item inst slack
    if {$left <= $limit || $slack < $floor} {
      lappend remaining $inst
      continue
    }
    set master [$inst getMaster]
    $inst swapMaster [$db findMaster [regsub {_SL$} [$master getName] {_L}]]
    if {[cell_slack $inst] < $floor} {
      $inst swapMaster $master
      lappend remaining $inst
    } else {
      incr left -1
    }
  }
  return $remaining
}

set slvt [swap_to_lvt $db $slvt [llength $slvt] $limit $margin]
puts "SLVT: [llength $slvt] cells after the swaps that keep $margin ps, worst slack [worst_slack -max]"
set slvt [swap_to_lvt $db $slvt [llength $slvt] $limit [expr {min($margin, $start_slack)}]]
puts "SLVT: [llength $slvt] of $count cells ([format %.1f [expr {100.0 * [llength $slvt] / $count}]]%), worst slack [worst_slack -max]"
