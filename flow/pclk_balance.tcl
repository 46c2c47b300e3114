# ------------------------------------------------------------------
# pclk_balance.tcl
# pclk root delay against the clk tree's mean latency
# ------------------------------------------------------------------

# clk's mean latency less pclk's at SS, in ps
proc latency_gap {} {
  estimate_parasitics -placement
  set clk_mean  [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  set pclk_mean [dict get [lindex [::clock_arrival::measure pclk] 2] slow]
  return [expr {($clk_mean - $pclk_mean) * 1e12}]
}

# The stage's own delay_pclk adds one buffer, and then as many more as
# that buffer's step covers. Returns the gap before and after.
proc balance_pclk {tolerance} {
  set before [latency_gap]
  if {$before > $tolerance} {
    delay_pclk 1
    set step [expr {$before - [latency_gap]}]
    if {$step <= 0} {
      error [format "a pclk root buffer moved the latency gap by %.1f ps" $step]
    }
    delay_pclk [expr {max(0, round(($before - $step) / $step))}]
  }
  return [list $before [latency_gap]]
}
