# Layout stream of a level: tclsh flow/gds.tcl, with DESIGN, BUILD_DIR, KLAYOUT and optionally BLOCK_LEF and BLOCK_GDS set
source [file dirname [file normalize [info script]]]/lib/platform.tcl

set design $::env(DESIGN)
set build_dir [file normalize $::env(BUILD_DIR)]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set def $build_dir/$stage.def
set gds $build_dir/$stage.gds
set flow_home $::env(FLOW_HOME)

# Technology file
# A run-time copy of the kit's, with the layer map kept and the LEF paths
# written relative to the DEF's folder, where KLayout looks for them. From
# any other folder the stream loses its vias with only a warning.
set technology $build_dir/klayout.lyt
set lefs [lef_files]
if {[info exists ::env(BLOCK_LEF)]} {
  foreach file $::env(BLOCK_LEF) {
    lappend lefs [file normalize $file]
  }
}
exec python3 $flow_home/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $technology --lef-files {*}$lefs --reference-dir $build_dir

# Cell layouts
# The kit ships no layout for the fakeram macros. As in the platform's own
# stream, they stay empty cells, placed as instances, and the merge accepts
# only those empty. A hardened block brings its own stream.
set cell_layouts {}
foreach vt $vt_list {
  lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
if {[info exists ::env(BLOCK_GDS)]} {
  foreach file $::env(BLOCK_GDS) {
    lappend cell_layouts [file normalize $file]
  }
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}

# Merge
file delete $gds
set status [catch {
  exec $::env(KLAYOUT) -zz -rd design_name=$design -rd in_def=$def -rd in_files=[join $cell_layouts] \
    -rd seal_file= -rd out_file=$gds -rd tech_file=$technology -rd layer_map= \
    -r $flow_home/util/def2stream.py 2>@1
} log]
puts $log
if {$status != 0 || ![file exists $gds]} {
  puts stderr "gds: the merge failed"
  exit 1
}
set empty [regexp -all {ignored. Matches GDS_ALLOW_EMPTY} $log]
puts "gds: $gds, [file size $gds] bytes, $empty empty macro cells"
