# Channels between the lanes

set database $::env(CHECK_DATABASE)
set limit $::env(CHECK_CHANNEL_LIMIT)
set pattern $::env(CHECK_LANE_PATTERN)
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "Checking the channels between the lanes of $database against $limit um"

# Placed boxes of the lane instances
set lanes {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      utl::error FLW 331 "[$inst getName] is not placed."
    }
    set box [$inst getBBox]
    lappend lanes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $lanes] < 2} {
  utl::error FLW 332 "$database has [llength $lanes] lanes matching $pattern, so no channel to measure."
}

# A channel lies between two lanes that face each other across a gap with
# no lane in it: side by side in a row, or one above the other
proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}
set worst 0.0
set faults 0
set channels 0
foreach a $lanes {
  foreach b $lanes {
    lassign $a name_a ax0 ay0 ax1 ay1
    lassign $b name_b bx0 by0 bx1 by1
    if {$name_a eq $name_b} {
      continue
    }
    set gap ""
    if {$bx0 >= $ax1 && [overlap $ay0 $ay1 $by0 $by1] > 0} {
      set gap [expr {double($bx0 - $ax1) / $micron}]
      set direction "east"
      set span [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    } elseif {$by0 >= $ay1 && [overlap $ax0 $ax1 $bx0 $bx1] > 0} {
      set gap [expr {double($by0 - $ay1) / $micron}]
      set direction "north"
      set span [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
    if {$gap eq ""} {
      continue
    }

    # Skip a pair with another lane between them
    set between 0
    foreach c $lanes {
      lassign $c name_c cx0 cy0 cx1 cy1
      if {$name_c ne $name_a && $name_c ne $name_b && [overlap $cx0 $cx1 [lindex $span 0] [lindex $span 2]] > 0 \
          && [overlap $cy0 $cy1 [lindex $span 1] [lindex $span 3]] > 0} {
        set between 1
      }
    }
    if {$between} {
      continue
    }

    # Standard cells placed in the channel
    set inside 0
    lassign $span sx0 sy0 sx1 sy1
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] >= $sx0 && [$box xMax] <= $sx1 && [$box yMin] >= $sy0 && [$box yMax] <= $sy1} {
        incr inside
      }
    }
    incr channels
    set kind [expr {$direction eq "east" ? "channel" : "spine"}]
    puts [format "%s from %s to %s: %.2f um, %d cells in it" [string totitle $kind] $name_a $name_b $gap $inside]
    if {$kind eq "channel"} {
      set worst [expr {max($worst, $gap)}]
      if {$gap > $limit} {
        puts [format "Fault: the channel between %s and %s is %.2f um, over %s um" $name_a $name_b $gap $limit]
        incr faults
      }
    }
  }
}
if {$channels == 0} {
  utl::error FLW 333 "No two lanes face each other."
}
if {$faults > 0} {
  utl::error FLW 334 "$faults channels between lanes are wider than $limit um."
}
puts [format "Channels pass: widest %.2f um of at most %s um" $worst $limit]
