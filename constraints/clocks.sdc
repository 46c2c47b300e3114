# ------------------------------------------------------------------
# clocks.sdc
# Clocks, derates and electrical limits of every mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks pclk]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------
# Transition limits
# ------------------------------------------------------------------

set_max_transition 100 [current_design]
set_max_transition 50  -clock_path [all_clocks]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

# A BUFx4 at every input, clocks included. An output sees about 4 fF,
# one receiver and some 20 um of wire to the interconnect.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
