# ------------------------------------------------------------------
# detail_route.tcl
# Detailed route, antenna check and the routed record
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

read_db $build_dir/5_1_grt.odb

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set start [clock seconds]
set route_args [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# The kit's technology LEF carries no antenna rules. A violation is
# repaired and routed again, a few times at most.
set passes 0
while {[set antennas [check_antennas -report_file $reports/drt_antennas.rpt]] && $passes < $antenna_passes} {
  repair_antennas
  detailed_route {*}$route_args
  incr passes
}
set route_seconds [expr {[clock seconds] - $start}]

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

set report [open $reports/route.txt w]
puts $report [format "%-28s %8d" "router violations" $violations]
puts $report [format "%-28s %8d" "antenna violations" $antennas]
puts $report [format "%-28s %8d" "antenna repair passes" $passes]
puts $report [format "%-28s %8d s" "detailed route run time" $route_seconds]
close $report

# Violations left by the router are judged by sign-off on the final
# layout, so the stage goes on with them recorded.
write_db $build_dir/5_2_route.odb
if {$violations || $antennas} {
  puts "WARNING: $violations router violations and $antennas antenna violations remain"
}
