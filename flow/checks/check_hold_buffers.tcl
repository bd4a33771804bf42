# Hold buffer area

set database $::env(CHECK_DATABASE)
set limit $::env(CHECK_HOLD_LIMIT)
set pattern $::env(CHECK_HOLD_PATTERN)
set level $::env(CHECK_LEVEL)
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "Checking the hold buffers of $level in $database against $limit% of the cell area"

# Cell area without macros, taps, fill and decap. Hold repair names each
# buffer it adds after the pattern, and adds only buffers and delay cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $pattern [$inst getName]]} {
    if {![regexp {^(BUF|HB|DLY)} [$master getName]]} {
      utl::error FLW 311 "[$inst getName] matches the hold buffer names but is a [$master getName]."
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$cell_area == 0.0} {
  utl::error FLW 312 "$database has no cells."
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold buffers, %.1f um2 of %.1f um2 of cells (%.2f%%)" $level $hold_count $hold_area $cell_area $share]
dict for {name count} $masters {
  puts "  $name: $count"
}
if {$share > $limit} {
  utl::error FLW 313 [format "Fault: hold buffers take %.2f%% of the cell area of %s, over %s%%" $share $level $limit]
}
puts [format "Hold buffer area passes at %s: %.2f%% of at most %s%%" $level $share $limit]
