# ------------------------------------------------------------------
# handoff_report.tcl
# Reports of the final run at one corner and mode
# ------------------------------------------------------------------
#
# Slack by path group, the worst paths (setup at SS, hold at FF),
# transition and capacitance, clock latency and skew, and the registers'
# arrivals that handoff_sdc.py picks the budgets' registers from.

source [file dirname [info script]]/handoff_load.tcl

# The SEQ libraries are read as sign-off reads them, with the open
# gate's condition dropped from the ICG cells' CLK to GCLK arc. OpenSTA
# passes no edge through an ICG whose SE is held at 1, which would leave
# every register behind a clock gate untimed in shift.
set seq [lsearch -all -inline -glob $libs */asap7sc7p5t_SEQ_*]
set free $work/free_gates_$corner
file delete -force $free
exec python3 scripts/handoff_liberty.py --free-clock-gates --out $free {*}$seq
foreach lib $seq {
  set at [lsearch -exact $libs $lib]
  set libs [lreplace $libs $at $at $free/[file tail $lib]]
}
foreach lib $libs {
  read_liberty $lib
}

load_layout

# ------------------------------------------------------------------
# Constraints as signed off
# ------------------------------------------------------------------

read_sdc constraints/$mode.sdc
lap "constraints read"
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The constraints as the timer holds them, for the check of the
# standalone SDC, before this session's own changes below.
write_sdc -no_timestamp -digits 6 $work/effective_$session.sdc

# The ports in groups of their own, by clock. The groups only sort the
# paths; no path changes its slack.
set inputs [all_inputs -no_clocks]
foreach clock {clk pclk} {
  group_path -name in_$clock  -from $inputs -to [get_clocks $clock]
  group_path -name out_$clock -from [get_clocks $clock] -to [all_outputs]
}

set figures [open $work/figures_$session.txt w]
puts $figures [list session $corner $mode]
sta::worst_slack_cmd max

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# ------------------------------------------------------------------
# Setup and hold by path group
# ------------------------------------------------------------------

set table [open $reports/slack_$session.rpt w]
puts $table "Setup and hold of the final layout at $corner in $mode, by path group (ps)"
puts $table "Parasitics: 6_final.spef; clocks propagated; one corner loaded"
puts $table ""
puts $table [format "%-6s %-16s %10s %12s %9s  %s" check group WNS TNS failing "worst endpoint"]
foreach {side check} {max setup min hold} {
  set failing {}
  foreach group [lsort [sta::path_group_names]] {
    # A search frees the path ends of the one before it.
    set worst [sta::find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} continue
    set wns      [[lindex $worst 0] slack]
    set endpoint [get_full_name [[lindex $worst 0] pin]]
    set ends [sta::find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
      set tns [expr {$tns + [$end slack]}]
      dict set failing [get_full_name [$end pin]] 1
    }
    puts $table [format "%-6s %-16s %10s %12s %9d  %s" $check $group [ps $wns] [ps $tns] \
                   [llength $ends] $endpoint]
    puts $figures [list $check [string map {" " _} $group] [ps $wns] [ps $tns] [llength $ends] $endpoint]
  }
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  puts $table [format "%-6s %-16s %10s %12s %9d" $check "(all)" [ps $wns] [ps $tns] [dict size $failing]]
  puts $figures [list ${check}_all all [ps $wns] [ps $tns] [dict size $failing]]
}
close $table
lap "slack by path group"

# The worst paths in full: setup at SS, hold at FF
set fields {slew cap input_pins fanout}
if {$corner eq "SS"} {
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields $fields \
    -format full_clock_expanded -digits 2 > $reports/setup_paths_$session.rpt
  report_checks -path_delay max -group_path_count 1000 -slack_max 0 -format end -digits 2 \
    >> $reports/setup_paths_$session.rpt
}
if {$corner eq "FF"} {
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields $fields \
    -format full_clock_expanded -digits 2 > $reports/hold_paths_$session.rpt
  report_checks -path_delay min -group_path_count 1000 -slack_max 0 -format end -digits 2 \
    >> $reports/hold_paths_$session.rpt
}

lap "worst paths"

# ------------------------------------------------------------------
# Transition and capacitance
# ------------------------------------------------------------------

# Every violating pin, sorted into clock and data pins by the clock
# network that the timer traces.
report_check_types -max_slew -max_capacitance -violators -max_count 10000000 -no_line_splits \
  -digits 2 > $reports/electrical_$session.rpt
set section ""
array set count {slew,data 0 slew,clock 0 cap,data 0 cap,clock 0}
array set worst_pin {}
set stream [open $reports/electrical_$session.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^max slew} $line]} { set section slew; continue }
  if {[regexp {^max capacitance} $line]} { set section cap; continue }
  if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)} $line -> name limit value slack]} continue
  set pin [lindex [get_pins -quiet $name] 0]
  if {$pin eq ""} {
    set pin [sta::get_port_pin_error port [get_ports $name]]
  }
  set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
  incr count($section,$kind)
  if {![info exists worst_pin($section,$kind)] || $value - $limit > [lindex $worst_pin($section,$kind) 2] - [lindex $worst_pin($section,$kind) 1]} {
    set worst_pin($section,$kind) [list $name $limit $value]
  }
}
close $stream
foreach key [lsort [array names count]] {
  lassign [split $key ,] section kind
  lassign [expr {[info exists worst_pin($key)] ? $worst_pin($key) : {- 0 0}}] name limit value
  puts $figures [list electrical $section $kind $count($key) $value $limit $name]
}

lap "transition and capacitance"

# ------------------------------------------------------------------
# Clock latency and skew
# ------------------------------------------------------------------

# The registers' latency is the mean of each register's earliest and
# latest arrival, and the clock's insertion delay the mean over its
# registers, as sign-off's port budgets take them (sdc.tcl, which also
# leaves out macros and clock gates). Skew is the spread of these
# latencies.
set clocks_report [open $reports/clocks_$session.rpt w]
puts $clocks_report "Clock insertion delay and skew at $corner in $mode (ps)"
puts $clocks_report "Latency of a register: mean of its earliest and latest arrival (derates in)"
puts $clocks_report ""
set arrivals [open $work/arrivals_$session.txt w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach name {clk pclk} {
  set times {}
  set low  ""
  set high ""
  dict for {pin corners} [dict get $latencies $name] {
    set time [lindex $corners 1]
    lappend times $time
    if {$low eq "" || $time < [lindex $low 1]} { set low [list [get_full_name $pin] $time] }
    if {$high eq "" || $time > [lindex $high 1]} { set high [list [get_full_name $pin] $time] }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name]} {
      puts $arrivals [list pin $name [get_full_name $pin] [lindex [dict get $rising $name] 1]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $arrivals [list mean $name $mean]
  puts $clocks_report [format "%-5s %6d registers  min %8s  mean %8s  max %8s  skew %7s" $name [llength $times] \
                         [ps [lindex $low 1]] [ps $mean] [ps [lindex $high 1]] [ps [expr {[lindex $high 1] - [lindex $low 1]}]]]
  puts $clocks_report "      earliest [lindex $low 0], latest [lindex $high 0]"
  puts $figures [list clock $name [llength $times] [ps [lindex $low 1]] [ps $mean] [ps [lindex $high 1]] \
                   [ps [expr {[lindex $high 1] - [lindex $low 1]}]]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $arrivals [list chosen $clock $pin]
  puts $figures [list reference $clock $pin]
}
close $arrivals
puts $clocks_report ""
puts $clocks_report "report_clock_latency (early and late arrivals over the clock pins of the registers):"
close $clocks_report
report_clock_latency -clocks [get_clocks {clk pclk}] -digits 2 >> $reports/clocks_$session.rpt
set clocks_report [open $reports/clocks_$session.rpt a]
puts $clocks_report ""
puts $clocks_report "report_clock_skew (counts the clock gates' own pins as targets, so it reads more than the spread above):"
close $clocks_report
report_clock_skew -setup -digits 2 >> $reports/clocks_$session.rpt
report_clock_skew -hold -digits 2 >> $reports/clocks_$session.rpt
lap "clock latency and skew"

close $figures
puts "HANDOFF report $session done"
