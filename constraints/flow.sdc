# Layout constraints

source [file join [file dirname [info script]] func.sdc]

# Scan paths
# Layout times the shift paths with the functional ones, so that hold repair covers every chain hop; sign-off holds these ports by case analysis in each mode.
unset_case_analysis [get_ports test_mode]
# Leave scan_en free for the same reason.
unset_case_analysis [get_ports scan_en]
# The scan inputs feed the chain heads once scan_en is free.
unset_case_analysis [get_ports {scan_in[*]}]

# SPI inputs
# Functional modes time them from the falling edge, but shift mode takes them from the rising edge of
# the shift clock with no minimum delay, so their hold is padded against the rising edge too.
set_input_delay -clock spi_sck -min -0.3 -add_delay [get_ports {spi_mosi spi_csn}]

# Read channel inputs
# Shift mode times these inputs with no minimum delay, so the layout pads their hold for that budget too. The layout's estimate of the pad nets left hold at the first registers 0.14 ns short of sign-off's extraction, so it pads for 0.3 ns more.
set_input_delay -clock rx_clk -min -0.3 [get_ports {rx_data[*] rx_valid rx_sync}]

# Memory test paths
# Layout also repairs the paths to and from the BIST ports, which sign-off times in mbist mode.
unset_case_analysis [get_pins u_core.u_regfile.mbist_mode*/Q]

# scan_en and test_mode are static in every mode and change only while the clocks are stopped, so their trees need no hold padding.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Scan inputs get a quarter of the core period, as they get a quarter of the shift period
# A chain that starts on a core_clk flop takes the whole core tree as hold from its scan input, which
# the two fixed delay cells do not cover, so repair pads the rest with 0.3 ns of margin as below.
set_input_delay -clock core_clk -max 2.8 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk -min -0.3 [get_ports {scan_in[*]}]
# Chains may start on rx_clk or spi_sck flops, whose paths from core_clk the crossings leave without hold, so the scan inputs are timed against those clocks too, with the same 0.3 ns of hold margin as the read channel inputs.
set_input_delay -clock rx_clk -max 2.8 -add_delay [get_ports {scan_in[*]}]
set_input_delay -clock rx_clk -min -0.3 -add_delay [get_ports {scan_in[*]}]
set_input_delay -clock spi_sck -max 2.8 -add_delay [get_ports {scan_in[*]}]
set_input_delay -clock spi_sck -min -0.3 -add_delay [get_ports {scan_in[*]}]
