# Clock insertion and skew at the port registers of one level, at one corner
source [file dirname [file normalize [info script]]]/common.tcl

# Limits
# Sign-off help, timing, clocks: at every corner, the registers on port paths
# stay within 5% of the period or 30 ps of the mean arrival (ASAP7). Either
# bound is enough, so the larger one binds, 42 ps at 840 ps.
set skew_share 0.05
set skew_floor_ps 30.0
tighten skew_share max
tighten skew_floor_ps max

set level $::env(LEVEL)
set corner $::env(CORNER)
read_db $::env(DATABASE)
read_libraries [list $corner]
if {[info exists ::env(SHARD_LIB)]} {
  read_liberty $::env(SHARD_LIB)
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_parasitic_annotation

# Port registers
# The registers where a timed path from an input ends, or where one to an
# output starts. Inputs under case analysis start no path, and a path from
# port to port has no register.
proc path_registers {paths side} {
  set found {}
  foreach path $paths {
    set pin [get_property $path $side]
    if {[string first / [get_full_name $pin]] >= 0} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $found
}
set port_registers [dict merge \
  [path_registers [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 1000000 -endpoint_path_count 1] endpoint] \
  [path_registers [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] startpoint]]

# Arrivals by clock
# A register's arrival is midway between its early and late rising edge, as
# the mean that the port budgets count from. SRAMs, shard instances and clock
# gates are no sinks of the tree.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set bar [expr {max($skew_share * $period, $skew_floor_ps)}]
  set mean [mean_clock_arrival $name]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[dict exists $port_registers [get_full_name $cell]]} {
      lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
  }
  result "$name mean arrival, every register" [format "%.1f ps" $mean]
  result "$name port registers" [llength $arrivals] "at least 1" [expr {[llength $arrivals] > 0}]
  if {[llength $arrivals] == 0} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offset [expr {max($latest - $mean, $mean - $earliest)}]
  result "$name port registers, mean arrival" [format "%.1f ps" $port_mean]
  result "$name port registers, earliest and latest" [format "%.1f, %.1f ps" $earliest $latest]
  result "$name port registers, spread" [format "%.1f ps" [expr {$latest - $earliest}]]
  result "$name port skew, farthest from the mean" [format "%.1f ps" $offset] [format "at most %.1f ps" $bar] [expr {$offset <= $bar}]
}

finish "clock skew $level $corner" $::env(OUT_FILE)
