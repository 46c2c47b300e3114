# ------------------------------------------------------------------
# pins.tcl
# Port pins on the south and west edges
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_2_macro_place.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# place_pins stops on the L-shaped die with a vector range error, so the
# pins are placed here. Each group is spread evenly and in order between
# low and high on one edge, leaving out the window {from to} if given.
proc spread {names edge low high {window {}}} {
  global pin_south_layer pin_west_layer pin_depth pin_track_pitch pin_track_offset
  set usable [expr {$high - $low}]
  if {[llength $window] == 2} {
    lassign $window from to
    set usable [expr {$usable - ($to - $from)}]
  }
  set step [expr {$usable / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    if {[llength $window] == 2 && $position >= $from} {
      set position [expr {$position + $to - $from}]
      set window {}
    }
    if {$edge eq "south"} {
      set x [expr {round($position / $pin_track_pitch) * $pin_track_pitch + $pin_track_offset}]
      place_pin -pin_name $name -layer $pin_south_layer -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    } else {
      set y [expr {round($position / $pin_track_pitch) * $pin_track_pitch + $pin_track_offset}]
      place_pin -pin_name $name -layer $pin_west_layer -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# ------------------------------------------------------------------
# Core clock and reset at the clock root column
# ------------------------------------------------------------------

set root_x [expr {$clock_root_x * $width}]
spread {clk rst_n} south [expr {$root_x - 0.48}] [expr {$root_x + 0.48}]

# ------------------------------------------------------------------
# AXI4 read and write, south edge
# ------------------------------------------------------------------

lassign $axi_read_span low high
spread [concat [ports axi_rd_ar*] [ports axi_rd_r*]] south \
  [expr {$low * $width}] [expr {$high * $width}] \
  [list [expr {$root_x - 1.44}] [expr {$root_x + 1.44}]]

lassign $axi_write_span low high
spread [concat [ports axi_wr_aw*] [ports axi_wr_w*] [ports axi_wr_b*]] south \
  [expr {$low * $width}] [expr {$high * $width}]

# ------------------------------------------------------------------
# APB4, interrupt and scan, west edge
# ------------------------------------------------------------------

lassign $apb_span low high
spread [concat pclk presetn [ports apb_*] irq] west \
  [expr {$low * $height}] [expr {$high * $height}]

lassign $scan_span low high
spread [concat scan_en [ports scan_in*] [ports scan_out*]] west \
  [expr {$low * $height}] [expr {$high * $height}]

# ------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $build_dir/2_3_pins.odb
