# ------------------------------------------------------------------
# func.sdc
# Functional mode, clk at 1.06 GHz
# ------------------------------------------------------------------

set clk_period  943
set pclk_period 10000
set sdc_dir     [file dirname [info script]]

source $sdc_dir/clocks.sdc

# The scan enable is held low in functional operation, which also keeps
# the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc

# ------------------------------------------------------------------
# Scan ports on clk
# ------------------------------------------------------------------

# The scan ports are idle while scan_en is low, but the SI pins at the
# chain heads are still timed. A token budget of 100 ps leaves most of
# the period to the wire between the west edge and the farthest chain end.
set scan_outside [at_mean_arrival clk]
set_input_delay  {*}$scan_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Crossings between pclk and clk
# ------------------------------------------------------------------

# The clocks are asynchronous. Every crossing goes through sync_2ff or is
# a bus held stable by its handshake, so its delay is bounded to one core
# period instead of being cut.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]

# No hold check between asynchronous clocks, as the bounds above stand in.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
