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

# Power of each instance in watts. The timer's default activity is no guide
# here: propagated through the adder trees it reached 40 toggles a cycle and
# gave the cells five times their workload power. The workload's power comes
# from sign-off's table of instance powers for the same netlist
# (CHECK_POWER_TABLE). Without one, the cells are scaled to the workload's
# total (CHECK_WORKLOAD_POWER, 38.5 mW at the typical corner on the first
# routed lane). Each memory gets the specification's analysis power on top
# of its Liberty power, as sign-off counts it.
set power_table [expr {[info exists ::env(CHECK_POWER_TABLE)] ? $::env(CHECK_POWER_TABLE) : ""}]
set workload_power [expr {[info exists ::env(CHECK_WORKLOAD_POWER)] ? $::env(CHECK_WORKLOAD_POWER) : 38.5}]
set watts [dict create]
if {$power_table ne ""} {
  if {![file exists $power_table]} {
    utl::error FLW 359 "No power table: $power_table does not exist."
  }
  set handle [open $power_table]
  gets $handle header
  if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    utl::error FLW 360 "$power_table is not a table of instance powers: $header"
  }
  set table [dict create]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set table [lindex $fields 0] [list [lindex $fields 1] [lindex $fields end]]
  }
  close $handle
}

# Read or compute each instance's own power
set missing 0
set found 0
set cells_power 0.0
set memories_power 0.0
set memories 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set plain [string map {\\ {}} [$inst getName]]
  if {$power_table ne ""} {
    if {![dict exists $table $plain] || [lindex [dict get $table $plain] 0] ne $master} {
      incr missing
      continue
    }
    set power [lindex [dict get $table $plain] 1]
    incr found
  } else {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
      dict set watts [$inst getName] 0.0
      continue
    }
    set power [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] end]
  }
  if {[string match $::env(CHECK_MEMORY_PATTERN) $master]} {
    set power [expr {$power + $memory_power / 1000.0}]
    set memories_power [expr {$memories_power + $power}]
    incr memories
  } else {
    set cells_power [expr {$cells_power + $power}]
  }
  dict set watts [$inst getName] $power
}
if {$memories == 0} {
  utl::error FLW 353 "No memory matches $::env(CHECK_MEMORY_PATTERN)."
}
if {$power_table ne "" && ($missing > 0 || $found != [dict size $table])} {
  utl::error FLW 361 [format "%d instances of %s are not in %s, and %d of its rows are not in the database: it belongs to another netlist." \
    $missing $database $power_table [expr {[dict size $table] - $found}]]
}

# Scale the cells without a table
if {$power_table eq ""} {
  set target [expr {$workload_power / 1000.0 - $memories_power}]
  if {$target <= 0.0 || $cells_power <= 0.0} {
    utl::error FLW 362 [format "The memories alone take %.2f mW of the %s mW workload." [expr {1000 * $memories_power}] $workload_power]
  }
  set scale [expr {$target / $cells_power}]
  dict for {name power} $watts {
    if {![string match $::env(CHECK_MEMORY_PATTERN) [[[$block findInst $name] getMaster] getName]]} {
      dict set watts $name [expr {$power * $scale}]
    }
  }
  puts [format "No power table: cells at the default activity's %.2f mW, scaled by %.3f to the workload's %s mW" \
    [expr {1000 * $cells_power}] $scale $workload_power]
  set cells_power $target
} else {
  puts "Workload power from $power_table"
}
dict for {name power} $watts {
  set_pdnsim_inst_power -inst $name -power $power
}
puts [format "Power: cells %.2f mW, %d memories %.2f mW, total %.2f mW" [expr {1000 * $cells_power}] $memories \
  [expr {1000 * $memories_power}] [expr {1000 * ($cells_power + $memories_power)}]]

# Lowest edge of each instance. A memory stands across the band, and the
# solver reports it once, at its centre, with the worst of its rails, which
# are the lowest ones in the band.
set bottom [dict create]
foreach inst [$block getInsts] {
  dict set bottom [$inst getName] [expr {[[$inst getBBox] yMin] / double($micron)}]
}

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

  # Worst drop among the instances that reach into the band, and anywhere
  set handle [open $voltages]
  gets $handle
  set in_band 0
  set band_drop -1.0
  set any_drop -1.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts] || ![dict exists $bottom $inst]} {
      utl::error FLW 356 "Cannot read $voltages: $line"
    }
    set drop [expr {$ground ? $volts : $supply - $volts}]
    if {$drop > $any_drop} {
      set any_drop $drop
      set any_at [list $inst $x $y]
    }
    if {[dict get $bottom $inst] < $band_top} {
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
  puts [format "%s: worst in the band %.2f mV (%.2f%%) at %s (%s, %s um, lowest edge at y = %.2f um), over %d pins; worst anywhere %.2f mV (%.2f%%) at %s (%s, %s um)" \
    $net_name [expr {1000 * $band_drop}] $band_pct {*}$band_at [dict get $bottom [lindex $band_at 0]] $in_band \
    [expr {1000 * $any_drop}] [expr {100.0 * $any_drop / $supply}] {*}$any_at]
  set worst_band [expr {max($worst_band, $band_pct)}]
}

if {$worst_band > $limit} {
  utl::error FLW 358 [format "Fault: the drop in the band reaches %.2f%%, over the lane's %s%%" $worst_band $limit]
}
puts [format "Band drop passes: %.2f%% of at most %s%%" $worst_band $limit]
