# SLVT share of cells

set database $::env(CHECK_DATABASE)
set limit $::env(CHECK_SLVT_LIMIT)
set level $::env(CHECK_LEVEL)
read_db $database
set block [ord::get_db_block]
puts "Checking the SLVT share of $level in $database against $limit%"

# Count logic cells by threshold; taps, fill, decap and macros are left out
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> flavor]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavor
}
set total 0
dict for {flavor count} $counts {
  incr total $count
}
if {[llength $unknown] > 0} {
  utl::error FLW 301 "Cells of no known threshold: [lsort -unique $unknown]"
}
if {$total == 0} {
  utl::error FLW 302 "$database has no logic cells."
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "%s: %d cells, SLVT %d (%.1f%%), LVT %d, RVT %d" $level $total \
  [dict get $counts SL] $share [dict get $counts L] [dict get $counts R]]
if {$share > $limit} {
  utl::error FLW 303 [format "Fault: %s has %.1f%% SLVT cells, over %s%%" $level $share $limit]
}
puts [format "SLVT share passes at %s: %.1f%% of at most %s%%" $level $share $limit]
