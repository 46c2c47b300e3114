# ------------------------------------------------------------------
# macro_place.tcl
# Texel banks and output buffers placed by region
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set core   [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc snap_row {y} {
  global row_height core_bottom
  return [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
}

# ------------------------------------------------------------------
# Macros by lane
# ------------------------------------------------------------------

# Banks are grouped by the lane index in their instance name, in name
# order within a lane, and the two output buffers in name order.
set lanes {}
set obufs {}
foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    if {![regexp {lane\D*?(\d+)} [$inst getName] -> lane]} {
      error "bank [$inst getName] has no lane index in its name"
    }
    dict lappend lanes $lane $inst
  } elseif {$master eq $obuf_master} {
    lappend obufs $inst
  }
}
if {[dict size $lanes] != 2 || [llength $obufs] != 2} {
  error "expected two lanes of banks and two output buffers, found [dict size $lanes] lanes and [llength $obufs] buffers"
}
dict for {lane banks} $lanes {
  if {[llength $banks] != 4} {
    error "lane $lane has [llength $banks] banks"
  }
}

# ------------------------------------------------------------------
# Texel banks
# ------------------------------------------------------------------

# A row of four banks is two facing pairs: MY puts the pins of the first
# bank of a pair on its east edge, opposite the pins of the second.
set bank_master_db [$db findMaster $bank_master]
set bank_width  [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_db getHeight]) / $dbu}]
set row_width   [expr {4 * $bank_width + 2 * $bank_channel + $bank_pair_gap}]
set bank_offsets [list 0.0 \
                       [expr {$bank_width + $bank_channel}] \
                       [expr {2 * $bank_width + $bank_channel + $bank_pair_gap}] \
                       [expr {3 * $bank_width + 2 * $bank_channel + $bank_pair_gap}]]
set bank_orients {MY R0 MY R0}

# Lane 0 along the north edge of the west leg
set lane0_x [expr {$lane0_bank_x * $width - $row_width / 2}]
set lane0_y [snap_row [expr {$core_top - $macro_halo - $bank_height - $row_height / 2}]]

# Lane 1 along the west edge, in the south half
set lane1_x [expr {$core_left + $macro_halo}]
set lane1_y [snap_row [expr {$lane1_bank_y * $height - $bank_height / 2}]]

set row_origins [list [list $lane0_x $lane0_y] [list $lane1_x $lane1_y]]
set mouths {}
foreach lane [lsort -integer [dict keys $lanes]] origin $row_origins {
  lassign $origin row_x row_y
  foreach inst [dict get $lanes $lane] offset $bank_offsets orient $bank_orients {
    place_macro -macro_name [$inst getName] -location [list [expr {$row_x + $offset}] $row_y] \
      -orientation $orient
  }
  foreach pair {0 2} {
    set channel_x [expr {$row_x + [lindex $bank_offsets $pair] + $bank_width}]
    lappend mouths [list $channel_x [expr {$row_y - $mouth_depth}] \
                         [expr {$channel_x + $bank_channel}] $row_y]
    lappend mouths [list $channel_x [expr {$row_y + $bank_height}] \
                         [expr {$channel_x + $bank_channel}] [expr {$row_y + $bank_height + $mouth_depth}]]
  }
}

# ------------------------------------------------------------------
# Output buffers
# ------------------------------------------------------------------

# Both buffers stand in the foot with their pins facing the packer
# channel between them, above a strip kept for the write manager.
set obuf_master_db [$db findMaster $obuf_master]
set obuf_width  [expr {double([$obuf_master_db getWidth]) / $dbu}]
set obuf_height [expr {double([$obuf_master_db getHeight]) / $dbu}]
set channel_x   [expr {$obuf_center_x * $width - $obuf_channel / 2}]
set obuf_y      [snap_row [expr {$core_bottom + $obuf_south_gap}]]

place_macro -macro_name [[lindex $obufs 0] getName] \
  -location [list [expr {$channel_x - $obuf_width}] $obuf_y] -orientation MY
place_macro -macro_name [[lindex $obufs 1] getName] \
  -location [list [expr {$channel_x + $obuf_channel}] $obuf_y] -orientation R0

lappend mouths [list $channel_x [expr {$obuf_y - $mouth_depth}] \
                     [expr {$channel_x + $obuf_channel}] $obuf_y]
lappend mouths [list $channel_x [expr {$obuf_y + $obuf_height}] \
                     [expr {$channel_x + $obuf_channel}] [expr {$obuf_y + $obuf_height + $mouth_depth}]]

# ------------------------------------------------------------------
# Halos, rows and channel mouths
# ------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach mouth $mouths {
  create_blockage -region $mouth -soft
}

write_db $build_dir/2_2_macro_place.odb
