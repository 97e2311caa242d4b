# Flat timing of the engine and its eight shards in one mode, at one corner
# This runs in sta, not OpenROAD. OpenROAD's hierarchical link left the nets
# across every shard's edge without parasitics (about 540 drivers a shard
# unannotated), where sta joins each shard's SPEF to the engine's nets.
set metrics_dir [file dirname [file normalize [info script]]]
source [file dirname $metrics_dir]/lib/platform.tcl
source $metrics_dir/table.tcl
sta::set_thread_count 2

# Limits
# Plan, Timing budgets: flat timing with both levels' parasitics judges the
# inter-shard paths, and no path may have negative slack at SS or FF.
set setup_slack_ps 0.0
set hold_slack_ps 0.0
tighten setup_slack_ps min
tighten hold_slack_ps min

set mode $::env(MODE)
set corner $::env(CORNER)
set title "flat timing $mode $corner"
set out_file $::env(OUT_FILE)
set paths_file [file rootname $out_file]_paths.rpt
set annotation_file [file rootname $out_file]_unannotated.txt
file mkdir [file dirname $out_file]

# Engine parasitics
# Without them the hops would be timed on ideal engine wires. A run that
# only tests the linking sets FLAT_WITHOUT_ENGINE_SPEF and still fails.
set engine_spef $::env(ENGINE_SPEF)
set linking_only [expr {[info exists ::env(FLAT_WITHOUT_ENGINE_SPEF)] && $::env(FLAT_WITHOUT_ENGINE_SPEF)}]
if {![file exists $engine_spef]} {
  result "engine parasitics" "none: [file tail $engine_spef]" "routed engine SPEF" 0
  if {!$linking_only} {
    finish $title $out_file
  }
}

# Both levels' netlists
# The engine netlist holds the shards as instances of adf_shard, which the
# shard's own final netlist defines. Linking keeps the hierarchy, so that
# each shard's SPEF goes in under its instance path. Taps and fill have no
# Liberty view and stay black boxes.
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(SHARD_NETLIST)
link_design adf_engine

# Parasitics
# The engine's SPEF goes first, since a top-level SPEF replaces what an
# earlier read gave its nets, and each shard's SPEF then adds its part to the
# nets that cross the shard's edge.
set shard_master adf_shard
set shards [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $shard_master"] {get_full_name $cell}]]
result "shard instances" [llength $shards] 8 [expr {[llength $shards] == 8}]
if {[file exists $engine_spef]} {
  read_spef $engine_spef
}
foreach shard $shards {
  read_spef -path $shard $::env(SHARD_SPEF)
}
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [exec cat $annotation_file]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# A driver without a load has no net to annotate: an engine input, or a
# shard cell output that synthesis left unread (the SRAM ways' spare
# enables). Every other driver needs its parasitics.
set unloaded 0
set listed 0
foreach line [split $annotation \n] {
  if {[string match "Found * partially *" $line]} {
    break
  } elseif {[string match "Found *" $line]} {
    set listed 1
  } elseif {$listed} {
    set name [string trim $line]
    set net [get_nets -quiet $name]
    if {[llength [get_ports -quiet $name]] && ([llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0)} {
      incr unloaded
    } elseif {[llength [set pin [get_pins -quiet $name]]] == 1 && [get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
          && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
        incr unloaded
      }
    }
  }
}
result "unannotated drivers without a load" $unloaded
result "unannotated drivers, others" [expr {$unannotated - $unloaded}] 0 [expr {$unannotated == $unloaded}]
result "partially annotated drivers" $partial 0 [expr {$partial == 0}]

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Whole design
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
result "setup WNS" [format "%.1f ps" $setup_wns] [format "at least %.1f ps" $setup_slack_ps] [expr {$setup_wns >= $setup_slack_ps}]
result "setup TNS" [format "%.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
result "hold WNS" [format "%.1f ps" $hold_wns] [format "at least %.1f ps" $hold_slack_ps] [expr {$hold_wns >= $hold_slack_ps}]
result "hold TNS" [format "%.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Hops
# Every path through a shard's bus inputs, named by the shards (or the hub)
# where it starts and ends, and the paths out of B0's bus outputs into the
# hub. A hop may run straight from pin to pin or through engine repeaters.
# Shards 0 to 4 are A0 to A4 and shards 5 to 7 are B2 to B0, the chain's
# order. A4 to B2 runs round the notch; the hops between neighbours in a row
# cross a 12 um gap and are the closest to a hold miss.
set positions {A0 A1 A2 A3 A4 B2 B1 B0}
set chain {hub A0 A1 A2 A3 A4 B2 B1 B0 hub}
foreach shard $shards position $positions {
  dict set position_of $shard $position
}
proc owner {pin} {
  set name [get_full_name $pin]
  foreach shard $::shards {
    if {[string match $shard/* $name]} {
      return [dict get $::position_of $shard]
    }
  }
  return hub
}
proc bus_pins {shard direction} {
  return [get_pins "$shard/req_${direction}_lane* $shard/rsp_${direction}_lane*"]
}
set hops {}
foreach shard $shards {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -through [bus_pins $shard in] \
        -group_path_count 1000000 -endpoint_path_count 1] {
      dict lappend hops "[owner [get_property $path startpoint]] to [owner [get_property $path endpoint]]" \
        $side [get_property $path slack]
    }
  }
}
set tail [lindex $shards end]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -through [bus_pins $tail out] \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[owner [get_property $path endpoint]] eq "hub"} {
      dict lappend hops "[owner [get_property $path startpoint]] to hub" $side [get_property $path slack]
    }
  }
}

# Port wires
# The descriptor pins to the intake and desc_ready back, and each port's
# output register in the hub to its station. Synthesis names the station's
# flops and gates after the instance and its output registers after the
# port, and the punt side's send registers lose the store's prefix.
set port_wires [list \
  "descriptor wire" [list -from [get_ports -quiet {desc_valid desc_data*}]] \
  "descriptor wire" [list -to [get_ports -quiet desc_ready]]]
foreach port {verdict punt} {
  lappend port_wires "$port wire" [list \
    -from [get_cells -quiet "*${port}_send_valid_reg *${port}_send_word*_reg"] \
    -to [get_cells -quiet "u_${port}_station.* ${port}_valid_reg ${port}_data*_reg"]]
}
# A pattern that matches nothing must leave its wire without a path, not
# widen the search to every path.
foreach {wire ends} $port_wires {
  set matched 1
  foreach {option objects} $ends {
    if {[llength $objects] == 0} {
      set matched 0
    }
  }
  if {!$matched} continue
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side {*}$ends -group_path_count 1000000 -endpoint_path_count 1] {
      dict lappend hops $wire $side [get_property $path slack]
    }
  }
}

# Hop table, chain hops and port wires first
set ordered {}
foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
  lappend ordered "$from to $to"
}
lappend ordered "descriptor wire" "verdict wire" "punt wire"
foreach hop [lsort [dict keys $hops]] {
  if {$hop ni $ordered} {
    lappend ordered $hop
  }
}
foreach hop $ordered {
  foreach side {max min} word {setup hold} limit [list $setup_slack_ps $hold_slack_ps] {
    set slacks {}
    if {[dict exists $hops $hop]} {
      foreach {path_side slack} [dict get $hops $hop] {
        if {$path_side eq $side} {
          lappend slacks $slack
        }
      }
    }
    if {[llength $slacks] == 0} {
      result "$hop $word" "no timed path" "at least $limit ps" 0
      continue
    }
    set failing 0
    foreach slack $slacks {
      if {$slack < $limit} {
        incr failing
      }
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    result "$hop $word" [format "%.1f ps, %d/%d ends below" $worst $failing [llength $slacks]] \
      "at least $limit ps" [expr {$worst >= $limit}]
  }
}

# Worst paths of the long hop and of the row neighbours
proc heading {text} {
  set file [open $::paths_file a]
  puts $file "\n== $text\n"
  close $file
}
close [open $paths_file w]
foreach side {max min} word {setup hold} {
  heading "A4 to B2, worst $word path"
  report_checks -path_delay $side -through [bus_pins [lindex $shards 4] out] -through [bus_pins [lindex $shards 5] in] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}
heading "hub to A0, worst setup path"
report_checks -path_delay max -through [bus_pins [lindex $shards 0] in] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
heading "B0 to hub, worst hold path"
report_checks -path_delay min -through [bus_pins $tail out] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
foreach index {0 1 2 3 5 6} {
  set from [lindex $shards $index]
  set to [lindex $shards $index+1]
  heading "[dict get $position_of $from] to [dict get $position_of $to], worst hold path"
  report_checks -path_delay min -through [bus_pins $from out] -through [bus_pins $to in] \
    -format full_clock_expanded -digits 1 >> $paths_file
}
foreach side {max min} word {setup hold} {
  heading "worst $word endpoints"
  report_checks -path_delay $side -group_path_count 20 -format end >> $paths_file
}

finish $title $out_file
