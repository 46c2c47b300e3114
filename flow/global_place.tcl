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
# ABC strings its fan-out buffers in series, up to seven BUFx2 ahead of
# one lane's weight product (R03). As in the stock flow, buffers on
# failing paths are removed and their drivers sized up before placement.
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap" \
  -max_passes $max_repair_passes

set placement_modes -routability_driven
if {$timing_driven_place} {
  lappend placement_modes -timing_driven
}
global_placement {*}$placement_modes -density $place_density

# Placement can add buffers, which need their supplies.
global_connect

write_db  $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def
