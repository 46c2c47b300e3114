# ------------------------------------------------------------------
# global_place.tcl
# Global placement of cells around the fixed macros
# ------------------------------------------------------------------

set stage_input 2_6_scan.odb
source [file dirname [info script]]/load.tcl

# Timing-driven placement runs the resizer's repair and rebuffering of the
# whole netlist at each timing iteration. On the full netlist the first
# iteration had not ended after 40 minutes, kept or virtual, so placement
# is routability-driven and repair.tcl repairs timing on the result.
set placement_modes -routability_driven
if {$timing_driven_place} {
  lappend placement_modes -timing_driven
}
global_placement {*}$placement_modes -density $place_density

# Placement can add buffers, which need their supplies.
global_connect

write_db  $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def
