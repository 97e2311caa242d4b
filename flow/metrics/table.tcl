# Result table and limit overrides shared by the metric scripts
set results {}
set misses {}

# An override from the environment (METRICS_name) can tighten a limit, never
# loosen it.
proc tighten {name direction} {
  upvar #0 $name limit
  if {[info exists ::env(METRICS_$name)]} {
    set limit [expr {$direction eq "max" ? min($limit, $::env(METRICS_$name)) : max($limit, $::env(METRICS_$name))}]
  }
}

# A row of the table; an empty limit marks a figure that is only reported
proc result {figure value {limit ""} {ok 1}} {
  if {$limit eq ""} {
    set limit -
    set verdict ""
  } else {
    set verdict [expr {$ok ? "pass" : "MISS"}]
  }
  lappend ::results [list $figure $value $limit $verdict]
  if {!$ok} {
    lappend ::misses "$figure is $value, limit $limit"
  }
}

# The table to the log and to a file, then the exit status
proc finish {title file} {
  set lines [list $title [format "%-44s %-30s %-20s %s" figure value limit result]]
  foreach row $::results {
    lappend lines [format "%-44s %-30s %-20s %s" {*}$row]
  }
  foreach miss $::misses {
    lappend lines "MISS: $miss"
  }
  lappend lines [expr {[llength $::misses] ? "$title: [llength $::misses] misses" : "$title: pass"}]
  file mkdir [file dirname $file]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  exit [expr {[llength $::misses] > 0}]
}
