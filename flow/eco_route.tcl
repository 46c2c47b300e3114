# ------------------------------------------------------------------
# eco_route.tcl
# Detailed route of the nets that the repair changed
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

read_db $build_dir/5_4_eco_repair.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets without wires are the ones the repair took up. All others keep
# their routes, since a full route again from the repair's global routes
# cost R13 419 ps of setup.
proc unrouted_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Takes up the wires of every net on a cell within reach of a changed one
proc take_up_around {changed reach} {
  global block dbu
  set distance [expr {round($reach * $dbu)}]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
                        [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
  }
  set taken 0
  foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
  }
  return $taken
}

set changed {}
set handle [open $reports/eco_changed.txt]
foreach name [split [string trim [read $handle]] \n] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed cell $name is not in the repaired database"
  }
  lappend changed $inst
}
close $handle

# Violations that the main detailed route left (its last report) are
# routed again here: the signal nets that a violation names, and those of
# every cell within violation_reach um of its box, are taken up. The
# router then routes them with the repaired nets, so that it is free to
# choose other access points and tracks there.
set violation_reach 1.0

proc take_up_at_violations {file reach} {
  global block dbu
  set taken 0
  set boxes {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
          puts "eco_route: net $name of a routed violation is no longer in the database"
          continue
        }
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr taken
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
                          [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
    }
  }
  if {[regexp -all -line {^violation type} $text] != [llength $boxes]} {
    error "$file: [regexp -all -line {^violation type} $text] violations but [llength $boxes] boxes read"
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr taken
          }
        }
        break
      }
    }
  }
  return $taken
}

set at_violations 0
if {[file exists $reports/route_drc.rpt]} {
  set at_violations [take_up_at_violations $reports/route_drc.rpt $violation_reach]
}
puts "eco_route: $at_violations nets taken up at the main route's violations"

set to_route [llength [unrouted_nets]]
set attempts 0
set taken    0
set start    [clock seconds]

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# With nothing changed there is nothing to route, and the stage passes
# the database on as it is.
if {$to_route} {
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  set route_args [list -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]

  # The router can still stop on a pin without an access point near the
  # changes (DRT-1231), on a net that the repair did not touch. The nets
  # of the cell that it names, and those around the changed cells in a
  # wider ring each time, are then taken up and routed again.
  while {[catch {tee -variable route_log "detailed_route $route_args"} message]} {
    incr attempts
    if {$attempts > [llength $eco_route_reach]} {
      error "detailed route of the repaired nets stopped $attempts times: $message"
    }
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst ne "NULL"} {
        lappend changed $inst
      }
    }
    set reach [lindex $eco_route_reach $attempts-1]
    puts "eco_route: router stopped ($message), nets within $reach um of the changes taken up"
    incr taken [take_up_around $changed $reach]
  }
}
set route_seconds [expr {[clock seconds] - $start}]

set antennas [check_antennas -report_file $reports/eco_route_antennas.rpt]

set violations 0
if {$to_route && [file exists $reports/eco_route_drc.rpt]} {
  set handle [open $reports/eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set left [llength [unrouted_nets]]

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

set report [open $reports/eco_route.txt w]
puts $report [format "%-28s %8d" "nets to route" $to_route]
puts $report [format "%-28s %8d" "nets taken up at violations" $at_violations]
puts $report [format "%-28s %8d" "router restarts" $attempts]
puts $report [format "%-28s %8d" "nets taken up on restart" $taken]
puts $report [format "%-28s %8d" "nets left unrouted" $left]
puts $report [format "%-28s %8d" "router violations" $violations]
puts $report [format "%-28s %8d" "antenna violations" $antennas]
puts $report [format "%-28s %8d s" "detailed route run time" $route_seconds]
close $report

if {$left} {
  error "$left nets are still without wires"
}

write_db $build_dir/5_5_eco_route.odb
if {$violations || $antennas} {
  puts "WARNING: $violations router violations and $antennas antenna violations remain"
}
