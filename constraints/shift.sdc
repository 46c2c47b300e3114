# ------------------------------------------------------------------
# shift.sdc
# Scan shift mode, both clocks at 100 MHz
# ------------------------------------------------------------------

set clk_period  10000
set pclk_period 10000
set sdc_dir     [file dirname [info script]]

source $sdc_dir/clocks.sdc

# The scan enable is held high while shifting, which also opens every
# clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# pclk and clk come from one tester clock while shifting, so the paths
# between them are timed as synchronous ones and carry no exception.

source $sdc_dir/ports.sdc

# ------------------------------------------------------------------
# Scan ports on clk
# ------------------------------------------------------------------

# The tester drives scan_in and scan_en up to 4 ns after its clock edge
# and strobes scan_out 4 ns before the next, which leaves 6 ns of the
# 10 ns period for the wire between the west edge and any chain end.
set scan_outside [at_mean_arrival clk]
set_input_delay  {*}$scan_outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]
