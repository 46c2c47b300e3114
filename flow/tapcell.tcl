# ------------------------------------------------------------------
# tapcell.tcl
# Well taps and end caps on every row
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_4_pdn.odb

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

write_db $build_dir/2_5_tapcell.odb
