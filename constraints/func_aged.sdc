# ------------------------------------------------------------------
# func_aged.sdc
# Functional mode with the aging derate for setup
# ------------------------------------------------------------------

source [file dirname [info script]]/func.sdc

# ------------------------------------------------------------------
# Aging
# ------------------------------------------------------------------

# Aging adds 4% to every late cell delay, on top of the 5% of OCV (cells)
# and the 10% of the typical-only SRAM view.
set_timing_derate -late 1.092 -cell_delay
set_timing_derate -late 1.144 -cell_delay $sram_cells
