# ------------------------------------------------------------------
# floorplan.tcl
# L-shaped die and rows sized from the netlist
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design warp_engine

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------

# Every flop is counted at the area of its scan twin, which replaces it
# before placement.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The core is the die less a margin m all round, so its area is
# (1.5 H - 2m)(H - 2m) - 0.4 W x 0.5 H = 1.2 H^2 - 5 m H + 4 m^2.
set planned_area [expr {($cell_area * (1.0 + $repair_growth) + $macro_area) / $target_utilization}]
set m $core_margin
set height [expr {(5.0 * $m + sqrt(25.0 * $m * $m - 4.8 * (4.0 * $m * $m - $planned_area))) / 2.4}]

set planned_height [expr {ceil($height / $die_grid) * $die_grid}]

# The outline was frozen with the RTL, and integration reserves it. The
# planned size is only reported beside it.
set height  $frozen_die_height
set width   [expr {ceil($aspect_ratio * $height / $die_grid) * $die_grid}]
set notch_x [expr {round((1.0 - $notch_width) * $width / $die_grid) * $die_grid}]
set notch_y [expr {round((1.0 - $notch_height) * $height / $die_grid) * $die_grid}]

set die_polygon [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y \
                      $notch_x $height  0 $height]
set core_polygon [list $m $m  [expr {$width - $m}] $m \
                       [expr {$width - $m}] [expr {$notch_y - $m}] \
                       [expr {$notch_x - $m}] [expr {$notch_y - $m}] \
                       [expr {$notch_x - $m}] [expr {$height - $m}] \
                       $m [expr {$height - $m}]]

initialize_floorplan -site $site -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------

# The global router and the grid generator work on the bounding box, so
# the notch is closed on every layer as well as left without rows.
set tech [$db getTech]
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
                    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}
odb::dbBlockage_create $block {*}$notch_box

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

set core_area [expr {($width - 2 * $m) * ($height - 2 * $m) - ($width - $notch_x) * ($height - $notch_y)}]
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "%-26s %12d" "flops"                  $flop_count]
puts $report [format "%-26s %12.1f um2" "cell area, scan netlist" $cell_area]
puts $report [format "%-26s %12.1f um2" "macro area"           $macro_area]
puts $report [format "%-26s %12.1f um2" "planned core area"    $planned_area]
puts $report [format "%-26s %12.2f um" "planned die height"    $planned_height]
puts $report [format "%-26s %12.2f um" "die width"             $width]
puts $report [format "%-26s %12.2f um" "die height"            $height]
puts $report [format "%-26s %12.2f um" "notch x"               $notch_x]
puts $report [format "%-26s %12.2f um" "notch y"               $notch_y]
puts $report [format "%-26s %12.1f um2" "core area"            $core_area]
puts $report [format "%-26s %12.3f" "utilization, synthesis"  [expr {($cell_area + $macro_area) / $core_area}]]
close $report

write_db $build_dir/2_1_floorplan.odb
