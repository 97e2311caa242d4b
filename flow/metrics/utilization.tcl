# Shard utilization: placed cells, taps and SRAMs over the core
source [file dirname [file normalize [info script]]]/common.tcl

# Limits
# Plan, Floorplan, Sizes: the shard core is (SRAM area + cell area) / 0.52.
# The plan gives no tolerance, so the figure is held within 2 points of the
# target either way.
set target_percent 52.0
set tolerance_points 2.0
set sram_count 6
tighten tolerance_points max

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {area} {
  return [expr {$area / double($::dbu) / $::dbu}]
}

# Areas by kind
# Fill and decap cells (class CORE SPACER) only close the gaps that the others
# leave, so they are not counted.
set areas {cells 0.0 taps 0.0 srams 0.0}
set counts {cells 0 taps 0 srams 0}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  if {[$master isBlock]} {
    set kind srams
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [um2 [expr {[$master getWidth] * [$master getHeight]}]]}]
  dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [um2 [expr {[$core dx] * [$core dy]}]]
set used [tcl::mathop::+ {*}[dict values $areas]]
set percent [expr {100.0 * $used / $core_area}]

# Table
result "standard cells ([dict get $counts cells])" [format "%.1f um2" [dict get $areas cells]]
result "taps ([dict get $counts taps])" [format "%.1f um2" [dict get $areas taps]]
result "SRAMs" [dict get $counts srams] $sram_count [expr {[dict get $counts srams] == $sram_count}]
result "SRAM area" [format "%.1f um2" [dict get $areas srams]]
result "core area" [format "%.1f um2" $core_area]
result "unplaced instances" [llength $unplaced] 0 [expr {[llength $unplaced] == 0}]
result "utilization" [format "%.2f%%" $percent] [format "%.0f%% +- %.1f points" $target_percent $tolerance_points] \
  [expr {abs($percent - $target_percent) <= $tolerance_points}]

finish "utilization [$block getName] ([file tail $database])" $::env(OUT_FILE)
