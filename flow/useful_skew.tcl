# ------------------------------------------------------------------
# useful_skew.tcl
# Later clocks for registers that miss setup
# ------------------------------------------------------------------

# A register that misses setup, or meets it by less than skew_margin,
# while its outputs have slack to spare gets its clock later: a buffer
# between its leaf net and its clock pin, and another in series in a later
# round. skew_step is about one buffer's delay at SS. The delayed pin stays within
# skew_budget of the clock's earliest sink, so the tree's skew stays under
# its limit. Sign-off holds the registers on port paths within 30 ps of the
# mean arrival, so those may move up to port_budget past the mean only.
# A later clock takes the same time off the hold slack of the register's
# data inputs, and a hold buffer there would delay the very paths that the
# clock delay was to help. The delay therefore stays within the worst hold
# slack of those inputs, less the hold margin, at either corner. R17 had no
# such bound: its delays took hold at SS from -29.6 to -51.5 ps. The scan
# input is left out, since its hold is repaired on the shift path alone.
set skew_buffer     BUFx2_ASAP7_75t_R
set skew_margin     10
set skew_step       15
set skew_out_guard  20
set skew_budget     65
set port_budget     20
set skew_rounds     3
set skew_paths      2000

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  return ""
}

# The scan enable is a constant in every mode, so its port does not count.
proc on_port_path {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK SE}} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        return 1
      }
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[get_property $end is_port]} {
        return 1
      }
    }
  }
  return 0
}

proc data_hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK SE SI}} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc add_clock_delay {iterm name} {
  global block skew_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $skew_buffer] $name]
  set net  [$iterm getNet]
  set out  [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $iterm disconnect
  $iterm connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Latencies are those of the slow corner. The failing endpoints are read
# in full before any change, since a netlist edit frees the path ends.
proc useful_skew {report congestion} {
  global skew_margin skew_step skew_out_guard skew_budget port_budget skew_rounds skew_paths hold_margin
  set handle  [open $report w]
  set held    0
  set delayed {}
  set at_port {}
  set index   0
  for {set round 1} {$round <= $skew_rounds} {incr round} {
    estimate_parasitics -global_routing
    lassign [::clock_arrival::measure clk] name latencies means
    set mean     [expr {[dict get $means slow] * 1e12}]
    set earliest 1e9
    dict for {pin corners} $latencies {
      set earliest [expr {min($earliest, [dict get $corners slow] * 1e12)}]
    }

    set ends {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $skew_margin \
                        -group_path_count $skew_paths -endpoint_path_count 1] {
      lappend ends [get_property $path_end endpoint] [get_property $path_end slack]
    }

    set chosen {}
    foreach {pin slack} $ends {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set clock_pin [register_clock_pin $cell]
      if {$clock_pin eq "" || ![dict exists $latencies $clock_pin] ||
          [dict exists $chosen $name]} continue

      set latency [expr {[dict get $latencies $clock_pin slow] * 1e12}]
      set ceiling [expr {$earliest + $skew_budget}]
      if {![dict exists $at_port $name]} {
        dict set at_port $name [on_port_path $cell]
      }
      if {[dict get $at_port $name]} {
        set ceiling [expr {min($ceiling, $mean + $port_budget)}]
      }
      set room [expr {min([output_slack $cell] - $skew_out_guard, $ceiling - $latency)}]
      set hold_room [expr {[data_hold_slack $cell] - $hold_margin}]
      puts $handle [format "round %d  %-48s slack %7.1f  latency %6.1f  room %6.1f  hold room %6.1f" \
                      $round $name $slack $latency $room $hold_room]
      if {$room >= $skew_step && $hold_room < $skew_step} {
        incr held
      }
      set room [expr {min($room, $hold_room)}]
      if {$room >= $skew_step} {
        dict set chosen $name [list [sta::sta_to_db_pin $clock_pin] $slack]
      }
    }

    # Every leaf net of the tree keeps one register on its own clock, so
    # that it stays a leaf net and none becomes a trunk net below M6. Where
    # all of a net's registers were chosen, the one with the most slack
    # stays. A second delay goes in series behind the first, beside it.
    set by_net {}
    dict for {name choice} $chosen {
      dict lappend by_net [[lindex $choice 0] getNet] $name
    }
    dict for {net names} $by_net {
      if {[string match clkbuf_skew_* [[[$net getFirstOutput] getInst] getName]]} continue
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_sink $iterm]} {
          incr sinks
        }
      }
      if {[llength $names] < $sinks} continue
      set kept [lindex $names 0]
      foreach name $names {
        if {[lindex [dict get $chosen $name] 1] > [lindex [dict get $chosen $kept] 1]} {
          set kept $name
        }
      }
      dict unset chosen $kept
    }

    # Timing is read for every register before the first edit, since
    # each edit makes the next query time the design again. The edits
    # fall inside an incremental global route, so that the router routes
    # the new nets and the leaf nets that lost a pin. Made before it, they
    # left those nets without routes (EST-0026), and a later legalization
    # crashed in the router's callback.
    global_route -start_incremental
    dict for {name choice} $chosen {
      add_clock_delay [lindex $choice 0] clkbuf_skew_$index
      dict incr delayed $name
      incr index
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    estimate_parasitics -global_routing
    global_connect
    set moves [dict size $chosen]
    puts $handle "round $round: $moves clock delays"
    if {!$moves} break
  }
  puts $handle "registers held back by their hold room: $held"
  close $handle
  return $index
}
