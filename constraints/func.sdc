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
