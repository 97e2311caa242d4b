# Engine views for the hand-off: VIEW=lef, verilog, sdc (of the mode file in SDC) or the process tag of one corner (SS, TT, FF) with that corner's shard model in SHARD_LIB
source [file dirname [file normalize [info script]]]/setup.tcl

set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
if {$stage ni {6_final 4_cts 3_place 2_floorplan}} {
  utl::error FLW 721 "VIEW_STAGE is $stage, not 6_final, 4_cts, 3_place or 2_floorplan"
}
read_db $build_dir/$stage.odb

if {$view eq "lef"} {
  # Abstract
  # Every layer that the engine uses is blocked over its whole rectangle,
  # the notch included, which the floorplan obstructs on every layer.
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  exit
}
if {$view eq "verilog"} {
  write_verilog $view_dir/$level.v
  exit
}

# Corner
# The constraints of a mode are written at the slow corner, where the port
# budgets find their reference register. A timing model takes one corner a
# session, as the shard's.
set corner slow
if {$view ne "sdc"} {
  set corner ""
  dict for {name tag} $corner_process {
    if {$tag eq $view} {
      set corner $name
    }
  }
  if {$corner eq ""} {
    utl::error FLW 722 "no corner has the process tag $view"
  }
}

# Libraries
# The SRAM models stay out. The engine holds no SRAM of its own, and the
# written constraints would otherwise carry their derates into a session
# that has only the shard's models.
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  if {[file rootname [file tail $file]] ni $macro_names} {
    read_liberty $file
  }
}
read_liberty $shard_lib
set_layer_rc_from_kit

# Parasitics
# They come before the constraints, since the port budgets refer to the
# register nearest the mean clock arrival of the layout as built.
set ::clock_tree_built [expr {$stage in {6_final 4_cts}}]
if {$stage eq "6_final"} {
  read_spef $build_dir/$stage.spef
} elseif {$stage ne "2_floorplan"} {
  estimate_parasitics -placement
}

if {$view eq "sdc"} {
  read_sdc $sdc
  write_sdc -no_timestamp $view_dir/[file tail $sdc]
  exit
}

# Timing model
# The constraints put a driver on every input, the clock ports among them,
# and write_timing_model would count it into every arc. The engine's file
# has no switch for views as the shard's has, so set_driving_cell is made a
# no-op while it is read.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set model $view_dir/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $model

# Supply ports out, as in the shard's model
set file [open $model]
set text [read $file]
close $file
set supplies [regsub -all {\n *pin\("(VDD|VSS)"\) \{\n *direction : input;\n *capacitance : [0-9.]+;\n *\}} $text {} text]
if {$supplies != 2} {
  utl::error FLW 723 "found $supplies of the two supply pins in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file
