# ------------------------------------------------------------------
# load.tcl
# Database, both corners and constraints for timed stages
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

source $platform_dir/liberty_suppressions.tcl

# The SRAM macros have a typical view only, which serves both corners.
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

read_db $build_dir/$stage_input
if {$sdc_file ne ""} {
  read_sdc $sdc_file
}

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use $dont_use
