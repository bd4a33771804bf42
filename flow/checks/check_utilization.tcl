# Lane utilization

set database $::env(CHECK_DATABASE)
set target $::env(CHECK_UTILIZATION)
set tolerance $::env(CHECK_UTILIZATION_TOLERANCE)
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "Checking the utilization of $database against $target% +- $tolerance points"

# Cells with taps, and macros, over the core; fill and decap are left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    CORE_SPACER {
    }
    CORE* {
      if {![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
}
if {$core_area == 0.0 || $cell_area == 0.0} {
  utl::error FLW 321 "$database has no core or no cells."
}

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "Core %.1f um2: cells %.1f, taps %.1f, macros %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $tap_area $macro_area $utilization]
if {abs($utilization - $target) > $tolerance} {
  utl::error FLW 322 [format "Fault: utilization %.1f%% lies outside %s%% +- %s points" $utilization $target $tolerance]
}
puts [format "Utilization passes: %.1f%% within %s%% +- %s points" $utilization $target $tolerance]
