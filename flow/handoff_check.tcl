# ------------------------------------------------------------------
# handoff_check.tcl
# Each hand-off view read back by the tools, one kind a session
# ------------------------------------------------------------------
#
# HANDOFF_CHECK names the check:
#   lef_overlap  the abstract with the kit's technology and its OVERLAP
#                layer defined: no message at all
#   lef_kit      the abstract with the kit's technology as it is: only
#                the warning for the undefined OVERLAP layer
#   lib          every timing model
#   pg_netlist   the netlist with supply pins, linked
#   sdc          HANDOFF_MODE's standalone SDC on the netlist, which is
#                linked first; in func also the SPEF
# Each check prints CHECK PASS or CHECK FAIL lines, and the session
# exits with 1 on any failure.

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set check     $::env(HANDOFF_CHECK)
set handoff   $build_dir/handoff
set work      $handoff/work
set failures  0

proc result {passed name detail} {
  if {!$passed} {
    incr ::failures
  }
  puts "CHECK [expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

# The messages of a script, which reach the timer's redirection through
# OpenROAD's logger, the database's too
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "\nERROR $message"
  }
  return $text
}

proc warnings {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR|Error|Warning} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# Ports of the database, without the supplies
set port_names {}
set stream [open $work/ports.txt]
while {[gets $stream line] >= 0} {
  dict set port_names [lindex $line 0] 1
}
close $stream
set port_count [dict size $port_names]

proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# The netlist linked with the kit's SS libraries and LEFs; messages that
# match allowed are counted apart
proc link_netlist {file {allowed {}}} {
  global platform_dir slow_libs macro_libs
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  read_kit_lefs
  set text [captured {
    read_verilog $file
    link_design warp_engine
  }]
  set block [ord::get_db_block]
  set instances [expr {$block eq "NULL" ? 0 : [llength [$block getInsts]]}]
  set wanted [lindex [exec grep "^instances " $::work/netlist_counts.txt] 1]
  set found [warnings $text]
  set known {}
  if {$allowed ne ""} {
    set known [lsearch -all -inline -regexp $found $allowed]
    set found [lsearch -all -inline -not -regexp $found $allowed]
  }
  result [expr {[llength $found] == 0}] "[file tail $file] reads and links" \
    "[llength $found] messages [lrange $found 0 2][expr {[llength $known] ? ", and [llength $known] allowed" : ""}]"
  result [expr {$instances == $wanted}] "[file tail $file] instances" \
    "$instances, the final layout has $wanted without its physical-only cells"
  return $block
}

switch $check {

  lef_overlap - lef_kit {
    set lef $handoff/lef/warp_engine.lef
    if {$check eq "lef_overlap"} {
      # The kit's technology with its commented OVERLAP layer restored
      set text [read [set stream [open $tech_lef]]]
      close $stream
      set restored [string map {"#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP" "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP"} $text]
      result [expr {$restored ne $text}] "OVERLAP layer restored in a copy of the technology" [file tail $tech_lef]
      set tech $work/tech_overlap.lef
      set stream [open $tech w]
      puts -nonewline $stream $restored
      close $stream
    } else {
      set tech $tech_lef
    }
    read_lef $tech
    set text [captured { read_lef $lef }]
    set found [warnings $text]
    if {$check eq "lef_overlap"} {
      result [expr {[llength $found] == 0}] "abstract reads with no message" "[llength $found] [lrange $found 0 2]"
    } else {
      set other [lsearch -all -inline -not -glob $found "*ODB-0176*OVERLAP*"]
      result [expr {[llength $found] == 1 && [llength $other] == 0}] \
        "abstract reads with only the undefined OVERLAP layer warned" "[llength $found] [lrange $found 0 2]"
    }
    set master [[ord::get_db] findMaster warp_engine]
    if {$master eq "NULL"} {
      result 0 "abstract" "no master warp_engine"
    } else {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      result [expr {[$master getType] eq "BLOCK"}] "class" [$master getType]
      result 1 "size" "[expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"
      set signals 0
      set supplies 0
      set missing {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          incr supplies
        } else {
          incr signals
          if {![dict exists $port_names [$mterm getName]]} {
            lappend missing [$mterm getName]
          }
        }
      }
      result [expr {$signals == $port_count && ![llength $missing]}] "signal pins" \
        "$signals read, $port_count in the database, [llength $missing] unknown"
      result [expr {$supplies == 2}] "supply pins" $supplies
      set layers {}
      foreach box [$master getObstructions] {
        dict incr layers [[$box getTechLayer] getName]
      }
      set wanted {M1 M2 M3 M4 M5 M6 M7 M8 M9}
      if {$check eq "lef_overlap"} {
        lappend wanted OVERLAP
      }
      set absent {}
      foreach layer $wanted {
        if {![dict exists $layers $layer]} {
          lappend absent $layer
        }
      }
      result [expr {![llength $absent]}] "obstructions read" "[dict size $layers] layers: $layers; absent: $absent"
    }
  }

  lib {
    foreach lib [lsort [glob $handoff/lib/*.lib]] {
      set name [file rootname [file tail $lib]]
      set text [captured { read_liberty $lib }]
      set found [warnings $text]
      result [expr {[llength $found] == 0}] "$name reads" "[llength $found] messages [lrange $found 0 2]"
      set cell [lindex [get_lib_cells -quiet $name/warp_engine] 0]
      if {$cell eq ""} {
        result 0 "$name cell" "no cell warp_engine in library $name"
        continue
      }
      # Bits only: a bus is listed besides its bits
      set ports 0
      foreach pin [get_lib_pins -quiet $name/warp_engine/*] {
        if {![$pin is_bus]} {
          incr ports
        }
      }
      set arcs 0
      foreach arc_set [$cell timing_arc_sets] {
        incr arcs
      }
      set stream [open $lib]
      set supplies [regexp -all {pg_pin\(} [read $stream]]
      close $stream
      result [expr {$ports == $port_count && $supplies == 2 && $arcs > 0}] "$name cell warp_engine" \
        "$ports ports ($port_count in the database), $supplies supply pins, $arcs timing arc sets"
    }
  }

  pg_netlist {
    # The SRAMs' Liberty has no supply pins, which the netlist connects
    set block [link_netlist $handoff/netlist/warp_engine.pg.v {STA-0201.* instance .*\.ram +port (VDD|VSS) not found}]
    set supplies {}
    if {$block ne "NULL"} {
      foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
          lappend supplies "$name [llength [[$bterm getNet] getITerms]] pins"
        }
      }
    }
    result [expr {[llength $supplies] == 2}] "supply ports connected" [join $supplies ", "]
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    set block [link_netlist $handoff/netlist/warp_engine.v]
    set sdc $handoff/sdc/warp_engine_$mode.sdc
    set text [captured { read_sdc $sdc }]
    set found [warnings $text]
    result [expr {[llength $found] == 0}] "[file tail $sdc] reads on the netlist" \
      "[llength $found] messages [lrange $found 0 2]"
    write_sdc -no_timestamp -digits 6 $work/standalone_$mode.sdc

    # The SPEF annotates every net of the netlist. The kit has one set of
    # extraction rules, so the corners' files are one extraction.
    if {$mode eq "func"} {
      set spef $handoff/spef/warp_engine_SS.spef.gz
      set text [captured { read_spef $spef }]
      set found [warnings $text]
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set annotation [sta::redirect_string_end]
      # A driver whose net reaches no other pin has no parasitics: the
      # tree's dummy loads (clkload*) and the two unread address bits.
      set unloaded {}
      set missing {}
      set partial -1
      set section ""
      foreach line [split $annotation "\n"] {
        if {[regexp {Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
          set section [expr {$part eq "" ? "none" : "partial"}]
          if {$section eq "partial"} {
            set partial $count
          }
          continue
        }
        set name [string trim $line]
        if {$name eq "" || $section ne "none"} continue
        set pin [lindex [get_pins -quiet $name] 0]
        if {$pin eq ""} {
          set pin [sta::get_port_pin_error port [get_ports $name]]
        }
        set net [get_nets -quiet -of_objects $pin]
        set others 0
        if {$net ne ""} {
          set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        }
        if {$others > 0} {
          lappend missing $name
        } else {
          lappend unloaded $name
        }
      }
      result [expr {[llength $found] == 0 && [llength $missing] == 0 && $partial == 0}] \
        "[file tail $spef] annotates the netlist" \
        "[llength $missing] loaded nets without parasitics [lrange $missing 0 2], $partial partially annotated,\
         [llength $unloaded] drivers of no load left out, [llength $found] messages [lrange $found 0 1]"
      foreach corner {TT FF} {
        set other $handoff/spef/warp_engine_$corner.spef.gz
        result [expr {![catch {exec cmp -s $spef $other}]}] "[file tail $other]" "the same extraction as SS"
      }
    }
  }

  default {
    error "unknown check $check"
  }
}

puts "CHECK done $check: $failures failures"
if {$failures} {
  exit 1
}
