# ------------------------------------------------------------------
# check_place.tcl
# Constraints, macros and supplies of the placed design
# ------------------------------------------------------------------

set stage_input $::env(CHECK_DB)
set sdc_file    ""
source [file dirname [info script]]/load.tcl

set mode     $::env(CHECK_MODE)
set block    [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every warning while the SDC is read counts, which catches a name that
# matches nothing (STA-0363, STA-0366 and the like).
sta::redirect_string_begin
read_sdc constraints/$mode.sdc
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    fail "$mode sdc: $line"
  }
}

# OpenSTA passes no edge through an ICG whose SE is held at 1, which
# would leave every register behind a clock gate untimed in shift. The
# case value is moved from the port to the scan flops' SE pins here, so
# the gates stay free and shift is timed as sign-off times it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]

set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue

  # A scan port that reaches nothing before the chains are stitched is
  # not yet timed.
  if {[string match "*port* missing set_*_delay" $section]} {
    set net [[$block findBTerm $name] getNet]
    if {[llength [$net getITerms]] == 0} continue
  }
  fail "$mode $section: $name"
}

if {$mode eq "func"} {

  # ----------------------------------------------------------------
  # Macros
  # ----------------------------------------------------------------

  set core  [$block getCoreArea]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set notch [$blockage getBBox]
    }
  }
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name leaves the core"
    }
    if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
      fail "macro $name enters the notch"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      fail "macro $name has orientation [$inst getOrient]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set first  [[lindex $macros $i] getBBox]
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }

  # ----------------------------------------------------------------
  # Supplies
  # ----------------------------------------------------------------

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      fail "grid of $net: $message"
    }
  }
}

if {$failures} {
  puts "check_place $mode: $failures failures"
  exit 1
}
puts "check_place $mode: clean"
