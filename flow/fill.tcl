# ------------------------------------------------------------------
# fill.tcl
# Filler and decap cells in every gap of the rows
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/5_5_eco_route.odb

# A gap takes the implant of the cells beside it, so the fillers and
# decaps of the settings are given in all three threshold voltages.
set fillers {}
foreach vt {R L SL} {
  foreach cell $fill_cells {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}

filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/5_6_fill.odb
