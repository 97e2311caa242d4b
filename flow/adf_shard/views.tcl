# Shard views for the engine and the hand-off: VIEW=lef, verilog, sdc (of the mode file in SDC) or the process tag of one corner (SS, TT, FF), from VIEW_STAGE 6_final, an ECO pass (6_eco*), 4_cts or 3_place
source [file dirname [file normalize [info script]]]/setup.tcl

set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
if {![regexp {^(6_final|6_eco[0-9]*|4_cts|3_place)$} $stage]} {
  utl::error FLW 503 "VIEW_STAGE is $stage, not 6_final, an ECO pass, 4_cts or 3_place"
}
read_db $build_dir/$stage.odb

if {$view eq "lef"} {
  # Abstract
  # Every layer that the shard uses is blocked whole, so the engine routes
  # over it on M6 and M7 only and joins its M5 supply straps from M6.
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
} elseif {$view eq "verilog"} {
  write_verilog $view_dir/$level.v
} elseif {$view eq "sdc"} {
  # Constraints of one mode, whole
  # The parasitics come first, since the port budgets refer to the register
  # nearest the mean clock arrival of the layout as built.
  read_libraries $corners
  set_layer_rc_from_kit
  if {[string match 6_* $stage]} {
    set ::clock_tree_built 1
    read_spef $build_dir/$stage.spef
  } else {
    set ::clock_tree_built [expr {$stage eq "4_cts"}]
    estimate_parasitics -placement
  }
  read_sdc $sdc
  write_sdc -no_timestamp $view_dir/[file tail $sdc]
} else {
  # Timing model
  # One corner a session: with several loaded, every view takes the slow
  # clock to output. The constraints are read without the port drivers,
  # which write_timing_model would otherwise count into every arc. The clock
  # is ideal in views of the placed shard.
  set corner ""
  dict for {name tag} $corner_process {
    if {$tag eq $view} {
      set corner $name
    }
  }
  if {$corner eq ""} {
    utl::error FLW 501 "no corner has the process tag $view"
  }
  read_libraries [list $corner]
  set sdc_for_views 1
  if {[string match 6_* $stage]} {
    # Routed: the tree's latency goes into every arc
    set ::clock_tree_built 1
    read_sdc $sdc
    set_layer_rc_from_kit
    read_spef $build_dir/$stage.spef
    set_propagated_clock [all_clocks]
  } elseif {$stage eq "4_cts"} {
    # Tree built, not routed: its latency from placement parasitics, and
    # the clock pin loads only the tree's first buffer
    set ::clock_tree_built 1
    read_sdc $sdc
    set_layer_rc_from_kit
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $sdc
    set_layer_rc_from_kit
    estimate_parasitics -placement
  }
  set model $view_dir/${level}_$view.lib
  write_timing_model -library_name ${level}_$view -cell_name $level $model

  # The model lists the supply ports as signal inputs, which the RTL and the
  # engine netlist do not have, so they are taken out
  set file [open $model]
  set text [read $file]
  close $file
  set supplies [regsub -all {\n *pin\("(VDD|VSS)"\) \{\n *direction : input;\n *capacitance : [0-9.]+;\n *\}} $text {} text]
  if {$supplies != 2} {
    utl::error FLW 502 "found $supplies of the two supply pins in $model"
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}
