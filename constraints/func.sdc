# Functional mode constraints

# Clocks
create_clock -name core_clk -period 11.11 [get_ports core_clk]
create_clock -name rx_clk -period 15.15 [get_ports rx_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# core_clk leaves through an output pad of the same type as the data it strobes
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]

set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Test mode and scan shift are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Only the scan muxes read the scan inputs, and scan_en holds those on their functional input.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The memory test mode bit is clear in functional operation, so the BIST ports are idle.
set_case_analysis 0 [get_pins u_core.u_regfile.mbist_mode*/Q]

# Board drivers and loads, in pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [get_ports {out_clk out_data[*] out_valid out_sof out_err}]
# No board load is given for the 4 mA outputs, so they are held to the pad's own limit.
set_load 0.66 [get_ports {spi_miso irq mbist_fail scan_out[*]}]

# Read channel input, against the rx_clk pin
set rx_inputs [get_ports {rx_data[*] rx_valid rx_sync}]
set_input_delay -clock rx_clk -max 7.0 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# Drive controller output, against the forwarded out_clk
set out_outputs [get_ports {out_data[*] out_valid out_sof out_err}]
set_output_delay -clock out_clk -max 5.0 $out_outputs
set_output_delay -clock out_clk -min 0.0 $out_outputs

# SPI, against the spi_sck pin
# A mode 0 master changes spi_mosi and spi_csn after the falling edge of spi_sck, half a period
# before the rising edge that samples them, so the inputs count from the falling edge.
set spi_inputs [get_ports {spi_mosi spi_csn}]
set_input_delay -clock spi_sck -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Status outputs, against core_clk
# The scan outputs are held low by test_mode here and get no budget.
set status_outputs [get_ports {irq mbist_fail}]
set_output_delay -clock core_clk -max 5.0 $status_outputs
set_output_delay -clock core_clk -min 0.0 $status_outputs

# Reset
# rst_n is asserted asynchronously and released through the reset synchronizers, so its path is only bounded.
set_max_delay 11.11 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers take the release on a later edge, so there is no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Read channel and core crossings
# The input FIFO passes Gray pointers and held data, so the rx_clk to core_clk paths are bounded to one core period.
set_max_delay 11.11 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The core side synchronizes the pointers, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The read pointer and the soft reset return to the rx side through synchronizers, bounded alike.
set_max_delay 11.11 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# The rx side synchronizes these signals, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# SPI and core crossings
# The SPI side hands over toggles and holds its data until the core has taken it, bounded to one core period.
set_max_delay 11.11 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# The core synchronizes the toggles, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
# Read data and the acknowledge toggle are held by the core while the SPI side takes them, bounded alike.
set_max_delay 11.11 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# The SPI side samples held data, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
