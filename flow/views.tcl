# ------------------------------------------------------------------
# views.tcl
# Hand-off views of the final layout at one corner
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set corner    $::env(VIEW_CORNER)

# Each corner is written in a session of its own. With several loaded,
# the fast view took the slow clock-to-output and hid hold at the top.
source $platform_dir/liberty_suppressions.tcl
set lib_corner [dict get $view_corners $corner]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty [string map [list _SS_ _${lib_corner}_] $lib]
}

read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# The timing model counts the clock port's driving cell into every arc,
# so the constraints are read with set_driving_cell left out.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set views $build_dir/views/$corner
file mkdir $views
write_verilog      $views/warp_engine.v
file copy -force   $build_dir/6_final.spef $views/warp_engine.spef
write_sdc          $views/warp_engine_func.sdc
write_abstract_lef $views/warp_engine.lef
write_timing_model -library_name warp_engine_$corner -cell_name warp_engine $views/warp_engine_$corner.lib
