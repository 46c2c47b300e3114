# ------------------------------------------------------------------
# handoff_load.tcl
# Settings, folders and libraries of a hand-off session at one corner
# ------------------------------------------------------------------
#
# Sourced by handoff_model.tcl and handoff_report.tcl. One corner is
# loaded in each session, as sign-off loads it: HANDOFF_CORNER is SS, TT
# or FF, HANDOFF_MODE the mode of constraints/.

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set corner    $::env(HANDOFF_CORNER)
set mode      $::env(HANDOFF_MODE)
set handoff   $build_dir/handoff
set work      $handoff/work
set reports   $handoff/reports
set session   ${corner}_${mode}
file mkdir $work $reports $handoff/lib

# Elapsed time of each part, for the log
set started [clock milliseconds]
proc lap {what} {
  puts [format "HANDOFF %-40s %7.1f s" $what [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# The kit's libraries of the corner; the SRAMs' typical view serves all
source $platform_dir/liberty_suppressions.tcl
set lib_corner [dict get $view_corners $corner]
set libs {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend libs [string map [list _SS_ _${lib_corner}_] $lib]
}

# The final layout and its parasitics
proc load_layout {} {
  global build_dir
  read_db $build_dir/6_final.odb
  lap "libraries and database read"
  read_spef $build_dir/6_final.spef
  lap "parasitics read"
  set ::clock_tree_built 1
}
