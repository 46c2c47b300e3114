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

# repair_design passes over nets that case analysis holds constant, so
# after placement the scan enable tree had no electrical repair, and 57
# of R16's 109 slew misses were on it. The case value is lifted for each
# repair.
proc repair_electrical {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}
