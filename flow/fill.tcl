# ------------------------------------------------------------------
# fill.tcl
# Filler and decap cells in every gap of the rows
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_2_route.odb

filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/5_3_fill.odb
