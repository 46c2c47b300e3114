# ------------------------------------------------------------------
# ports.sdc
# Port budgets and asynchronous inputs of every mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Texture read and output write, AXI4 on clk
# ------------------------------------------------------------------

set axi_inputs  [get_ports {axi_rd_arready axi_rd_rvalid axi_rd_rdata[*] axi_rd_rresp[*]
                            axi_rd_rlast axi_wr_awready axi_wr_wready axi_wr_bvalid
                            axi_wr_bresp[*]}]
set axi_outputs [get_ports {axi_rd_arvalid axi_rd_araddr[*] axi_rd_arlen[*] axi_rd_rready
                            axi_wr_awvalid axi_wr_awaddr[*] axi_wr_awlen[*] axi_wr_wvalid
                            axi_wr_wdata[*] axi_wr_wstrb[*] axi_wr_wlast axi_wr_bready}]

set core_outside [at_mean_arrival clk]
set_input_delay  {*}$core_outside -max 380 $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 380 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

# ------------------------------------------------------------------
# Configuration, APB4 and interrupt on pclk
# ------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
                            apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set config_outside [at_mean_arrival pclk]
set_input_delay  {*}$config_outside -max 5500 $apb_inputs
set_input_delay  {*}$config_outside -min 0    $apb_inputs
set_output_delay {*}$config_outside -max 5500 $apb_outputs
set_output_delay {*}$config_outside -min 0    $apb_outputs

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

set_input_delay 0 {*}$core_outside   [get_ports rst_n]
set_input_delay 0 {*}$config_outside [get_ports presetn]

# Both resets enter reset synchronizers in each clock domain. Their paths
# are bounded to one core period rather than cut, and carry no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
