# ------------------------------------------------------------------
# settings.tcl
# Floorplan, grid and placement settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site         asap7sc7p5t
set row_height   0.270

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                       $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs   [list $platform_dir/lef/fakeram7_256x32.lef \
                       $platform_dir/lef/fakeram7_64x256.lef]
set macro_libs   [list $platform_dir/lib/NLDM/fakeram7_256x32.lib \
                       $platform_dir/lib/NLDM/fakeram7_64x256.lib]

set bank_master  fakeram7_256x32
set obuf_master  fakeram7_64x256
set tap_master   TAPCELL_ASAP7_75t_R

# Drive strengths below x1, DFFHQx4 (no scan twin) and other clock gates
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# R16's final layout held 22% more cell area than its scan netlist, most
# of it hold buffers on the scan paths and slew repair buffers
set target_utilization   0.54
set repair_growth        0.22

# Outline frozen with the RTL: 406.08 x 270.54 um (109,860 um2), which the
# specification's limits hold between 104,000 and 110,000 um2. The
# carry-select add of commit 45acb3c alone would have grown the planned
# die to 407.16 x 271.08 um.
set frozen_die_height    270.54
set aspect_ratio         1.5
set notch_width          0.4
set notch_height         0.5
set core_margin          2.16
set die_grid             0.54

# ------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------

set macro_halo           2.16
set bank_channel         8.64
set bank_pair_gap        4.32
set lane0_bank_x         0.30
set lane1_bank_y         0.25
set obuf_channel         20.0
set obuf_south_gap       10.8
set obuf_center_x        0.75
set mouth_depth          4.32

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_south_layer      M5
set pin_west_layer       M4
set pin_depth            0.192
set pin_track_pitch      0.048
set pin_track_offset     0.012

# Spans as fractions of the bounding box from the south-west corner
set axi_read_span        {0.20 0.50}
set axi_write_span       {0.52 0.98}
set clock_root_x         0.43
set apb_span             {0.60 0.90}
set scan_span            {0.52 0.58}

# ------------------------------------------------------------------
# Scan replacement
# ------------------------------------------------------------------

set scan_enable_buffer   BUFx4_ASAP7_75t_R
set scan_enable_group    32
set scan_enable_region   16

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width           0.018
set rail_pitch           0.54
set m5_strap_width       0.12
set m5_strap_spacing     0.072
set m5_strap_pitch       10.8
set macro_strap_pitch    2.16
set edge_strap_gap       0.5
set edge_strap_reach     2.0
set m8_width             0.544
set m8_spacing           1.456
set m8_pitch             4.0
set m9_width             1.6
set m9_spacing           1.6
set m9_pitch             12.0
set stack_cut_pitch      0.078
set mesh_cut_pitch       0.114
set m8_resistance        8.4e-3
set m9_resistance        8.9e-3

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set signal_layers        M2-M7
set clock_layers         M2-M7
set power_layers         {M1 M2 M5 M8 M9}

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------

set tap_distance         25
set port_buffer          BUFx4_ASAP7_75t_R
set tie_ports            {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}
# At 0.65 the placer spread the footprint unit's last stages into the
# empty foot (R17: stage 33 at x = 384 um, its consumers at 200 to 250 um).
# Global placements of the same netlist at 0.65, 0.75 and 0.85 took that
# stage to x = 384, 358 and 329 um and cut the wire length by 7% and 12%.
# At 0.85 the repair after placement ended at -25.1 ps with one failing
# endpoint, where R17's had ended at -81.3 ps with five. But R20's cells
# then filled 10 um bins to 82.7% at the 90th percentile after detailed
# placement and 92.8% after hold repair, and its detailed route was left
# with 177,223 violations after the second pass (R16 at 0.65: 26,684).
# The tree and the repairs add about ten points, so 0.70 leaves the
# densest bins near 80% at routing.
set place_density        0.70
# R18's hold buffers on the AXI inputs stood up to 217 um from their pins,
# because the sites near the pins were taken. Global placement keeps half
# of a strip along the AXI pins free for them.
set port_room_depth      8
set port_room_density    50
set timing_driven_place  0
set setup_margin         0
set max_repair_passes    10
set slvt_share_cap       0.27
set slvt_rounds          6
set slvt_path_count      20000

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

set clock_root_y           0.44
set clock_port_offset      1.08
set clock_port_buffer      BUFx16f_ASAP7_75t_SL
set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_gate_buffer      BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer      BUFx8_ASAP7_75t_SL
set sram_clock_buffer      BUFx8_ASAP7_75t_SL
set sram_buffer_offset     3.5
set clock_cluster_size     10
set clock_cluster_diameter 30
set clock_branching        10
set clock_buffer_distance  40
set clock_wire_layers      {M6 M7}
set clock_leaf_target      45
# On R16's final layout the routed slew at the H-tree's seventh level was
# 54.5 ps at SS and 57.3 ps at FF where the tree stage estimated 48.1 ps,
# so routing adds up to 19%. The limit of 50 ps then allows 50 / 1.19 =
# 42 ps at the tree stage, and R17's repair ended 1.5 ps above its target,
# so the target is 40 ps.
set clock_trunk_target     40
set clock_group_span       30
set clock_repair_passes    4
set clock_slew_limit       50
set clock_trim_buffer      BUFx4_ASAP7_75t_SL
set clock_trim_step        15
set clock_trim_rounds      4
set pclk_balance_tolerance 8
set clock_skew_limit       80

# ------------------------------------------------------------------
# Repair on the clock trees
# ------------------------------------------------------------------

set hold_margin            15
set tree_repair_passes     5
set slew_margin            20
set cap_margin             20

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set clock_trunk_layers     M6-M7
set clock_leaf_layers      M2-M5
set clock_ndr              clock_trunk
set clock_ndr_spacing      {M6:M7 *2}
set layer_adjustments      {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set antenna_passes         3

# Rings of cells around the ECO's changes whose nets are routed again
# when the router stops on a pin without access, one for each restart
set eco_route_reach        {2 10}

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

set slow_libs {}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt FF]
  }
}

# Setup and repair follow func_aged, which adds the aging derate to func.
if {![info exists sdc_file]} {
  set sdc_file constraints/func_aged.sdc
}

# ------------------------------------------------------------------
# Fill, parasitics and views
# ------------------------------------------------------------------

set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set extraction_rules $platform_dir/rcx_patterns.rules
set gds_files        [list $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
                           $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                           $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# Corner names of the sign-off, the Liberty corner of each
set view_corners     {SS SS TT TT FF FF}
