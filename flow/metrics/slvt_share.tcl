# SLVT share of one level's standard cells
source [file dirname [file normalize [info script]]]/common.tcl

# Limits
# Specification, targets: SLVT at most 35% of cells, held at each level
set slvt_percent 35.0
tighten slvt_percent max

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

# Cells by threshold flavour
# Taps, fill and decap carry no logic and are left out, as are the SRAMs and
# the shard instances of the engine.
set counts {}
set total 0
set untagged {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    lappend untagged [$master getName]
    continue
  }
  dict incr counts $flavour
  incr total
}

# Table
foreach {vt tag} $vt_tags {
  dict set flavour_names $tag $vt
}
foreach tag [lsort [dict keys $counts]] {
  set name [expr {[dict exists $flavour_names $tag] ? [dict get $flavour_names $tag] : $tag}]
  result "$name cells" [format "%d (%.1f%%)" [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $total}]]
}
result "cells of no known flavour" [llength $untagged] 0 [expr {[llength $untagged] == 0}]
set slvt [expr {[dict exists $counts [vt_tag SLVT]] ? [dict get $counts [vt_tag SLVT]] : 0}]
set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
result "SLVT share of $total cells" [format "%.2f%%" $share] [format "at most %.0f%%" $slvt_percent] [expr {$total > 0 && $share <= $slvt_percent}]

finish "SLVT share [$block getName] ([file tail $database])" $::env(OUT_FILE)
