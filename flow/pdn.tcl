# ------------------------------------------------------------------
# pdn.tcl
# Rails, M5 ties, M8 and M9 mesh, macro grids
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_3_pins.odb

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------

# M6 and M7 carry no straps, only the stacked vias from M5 to M8, and
# the M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
# The stacked vias from M5 to M8 take the M8 strap's width on M6 and M7,
# where a shape may be at most 640 nm across (M6.W.2). The M8 straps are
# therefore 0.544 um wide and three times as dense as those on M9.
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]

# ------------------------------------------------------------------
# Straps beside the macros
# ------------------------------------------------------------------

# A core strap that falls in a macro's halo is cut out, so a row that
# ends at the halo can lie almost a strap pitch from the nearest strap,
# and the static drop peaked at such a row end beside the west output
# buffer. A strap pair is placed just outside each west and east halo
# edge whose nearest core strap is farther than edge_strap_reach.
#
# The edge that holds the macro's pins gets no pair. There the pair's via
# stacks took the M3 and M4 tracks that the pin wires need, and detailed
# routing of the packer channel did not converge (run R15).
set block      [ord::get_db_block]
set core_x0    [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first_x    [expr {$core_x0 + $m5_strap_pitch / 2}]
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set edge_offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set pin_edge none
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box  [$iterm getBBox]
      set pin_edge [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax] ? "west" : "east"}]
      break
    }
  }

  set west [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
  set east [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
  set core_west [expr {$first_x + floor(($west - $pair_width - $first_x) / $m5_strap_pitch) * $m5_strap_pitch}]
  set core_east [expr {$first_x + ceil(($east - $first_x) / $m5_strap_pitch) * $m5_strap_pitch}]
  set west_strap [expr {$west - $edge_strap_gap - $pair_width}]
  if {$pin_edge ne "west" && $west - $core_west - $pair_width > $edge_strap_reach && $west_strap > $core_x0} {
    lappend edge_offsets [expr {$west_strap - $core_x0}]
  }
  if {$pin_edge ne "east" && $core_east - $east > $edge_strap_reach} {
    lappend edge_offsets [expr {$east + $edge_strap_gap - $core_x0}]
  }
}
foreach offset [lsort -real -unique $edge_offsets] {
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $offset -number_of_straps 1 -snap_to_grid
}

# Vias above M5 take a wider cut pitch than pdngen's default, which
# breaks the V6 spacing rule and the GDS check of V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

define_pdn_grid -macro -name macros -cells [list $bank_master $obuf_master] \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen

# ------------------------------------------------------------------
# Parasitics of the mesh
# ------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops the power-grid
# analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

write_db $build_dir/2_4_pdn.odb
