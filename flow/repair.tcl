# ------------------------------------------------------------------
# repair.tcl
# Port buffers, electrical and setup repair at both corners
# ------------------------------------------------------------------

set stage_input 3_2_scan_stitch.odb
source [file dirname [info script]]/load.tcl

# ------------------------------------------------------------------
# Tie cells and port buffers
# ------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block.
foreach port $tie_ports {
  repair_tie_fanout -separation 1 $port
}

# buffer_ports passes over inputs under case analysis, so scan_en gets
# its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port_buffer

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement

# repair_design leaves nets alone that case analysis holds constant, so
# the scan enable tree is built with its case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin -max_passes $max_repair_passes

# Sizing for setup can leave a few slew misses behind.
repair_design
global_connect

write_db $build_dir/3_3_repair.odb
