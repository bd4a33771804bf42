# Static drop in the lane's reserved band

set database $::env(CHECK_DATABASE)
set spef $::env(CHECK_SPEF)
set limit $::env(CHECK_DROP_LIMIT)
set band_height $::env(CHECK_BAND_HEIGHT)
set pin_layer $::env(CHECK_SUPPLY_LAYER)
set memory_power $::env(CHECK_MEMORY_POWER)
set output $::env(CHECK_OUTPUT)
foreach file $::env(CHECK_LIBERTY) {
  read_liberty $file
}
read_db $database
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
if {![file exists $spef]} {
  utl::error FLW 351 "No parasitics: $spef does not exist."
}
read_spef $spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file mkdir $output

# Supply of the corner, as the first cell library states it
proc nominal_voltage {path} {
  set handle [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $handle
  }
  set head [read $handle 200000]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> volts]} {
    utl::error FLW 352 "$path states no nom_voltage."
  }
  return $volts
}
set supply [nominal_voltage [lindex $::env(CHECK_LIBERTY) 0]]
set band_top [expr {[[$block getDieArea] yMin] / double($micron) + $band_height}]
puts "Checking the static drop below y = $band_top um in $database against $limit% of $supply V"

# Memories at the specification's analysis power; cells at the timer's
# power with its default activity
set memories 0
foreach inst [$block getInsts] {
  if {[string match $::env(CHECK_MEMORY_PATTERN) [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$memory_power / 1000.0}]
    incr memories
  }
}
if {$memories == 0} {
  utl::error FLW 353 "No memory matches $::env(CHECK_MEMORY_PATTERN)."
}
puts "$memories memories at $memory_power mW each"
report_power -digits 4

# Feed each net at its block pins on the supply layer, a source every 2 um
# along each pin
set worst_band 0.0
foreach net_name $::env(CHECK_SUPPLY_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 354 "$database has no net $net_name."
  }
  set ground [expr {[$net getSigType] eq "GROUND"}]
  set source_volts [expr {$ground ? 0.0 : $supply}]
  set sources "$output/$net_name.vsrc"
  set out [open $sources w]
  set count 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer} {
          continue
        }
        set horizontal [expr {[$box dx] >= [$box dy]}]
        set width [expr {($horizontal ? [$box dy] : [$box dx]) / double($micron)}]
        set start [expr {($horizontal ? [$box xMin] : [$box yMin]) / double($micron)}]
        set end [expr {($horizontal ? [$box xMax] : [$box yMax]) / double($micron)}]
        set middle [expr {($horizontal ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]) / (2.0 * $micron)}]
        for {set along [expr {$start + $width / 2}]} {$along <= $end} {set along [expr {$along + 2.0}]} {
          if {$horizontal} {
            puts $out [format "%.3f, %.3f, %.3f, %s" $along $middle $width $source_volts]
          } else {
            puts $out [format "%.3f, %.3f, %.3f, %s" $middle $along $width $source_volts]
          }
          incr count
        }
      }
    }
  }
  close $out
  if {$count == 0} {
    utl::error FLW 355 "$net_name has no block pin on $pin_layer."
  }
  puts "$net_name fed at $count points of its $pin_layer pins"

  set voltages "$output/$net_name.voltage.csv"
  file delete $voltages
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # Worst drop among the pins in the band, and anywhere
  set handle [open $voltages]
  gets $handle
  set in_band 0
  set band_drop -1.0
  set any_drop -1.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      utl::error FLW 356 "Cannot read $voltages: $line"
    }
    set drop [expr {$ground ? $volts : $supply - $volts}]
    if {$drop > $any_drop} {
      set any_drop $drop
      set any_at [list $inst $x $y]
    }
    if {$y < $band_top} {
      incr in_band
      if {$drop > $band_drop} {
        set band_drop $drop
        set band_at [list $inst $x $y]
      }
    }
  }
  close $handle
  if {$in_band == 0} {
    utl::error FLW 357 "$voltages has no pin in the band."
  }
  set band_pct [expr {100.0 * $band_drop / $supply}]
  puts [format "%s: worst in the band %.2f mV (%.2f%%) at %s (%s, %s um), over %d pins; worst anywhere %.2f mV (%.2f%%) at %s (%s, %s um)" \
    $net_name [expr {1000 * $band_drop}] $band_pct {*}$band_at $in_band \
    [expr {1000 * $any_drop}] [expr {100.0 * $any_drop / $supply}] {*}$any_at]
  set worst_band [expr {max($worst_band, $band_pct)}]
}

if {$worst_band > $limit} {
  utl::error FLW 358 [format "Fault: the drop in the band reaches %.2f%%, over the lane's %s%%" $worst_band $limit]
}
puts [format "Band drop passes: %.2f%% of at most %s%%" $worst_band $limit]
