# Scan shift mode constraints

# Clocks
# The tester drives one shift clock into all three clock pads together.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk rx_clk spi_sck}]

set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Test mode forces the clock gates on and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the chip out of reset while shifting.
set_case_analysis 1 [get_ports rst_n]

# Board drivers and loads, in pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# Scan chains, a quarter of the shift period each way
set_input_delay -clock scan_clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their own budgets against the shift clock
set_input_delay -clock scan_clk -max 7.0 [get_ports {rx_data[*] rx_valid rx_sync}]
set_input_delay -clock scan_clk -min 1.0 [get_ports {rx_data[*] rx_valid rx_sync}]
set_output_delay -clock scan_clk -max 5.0 [get_ports {out_clk out_data[*] out_valid out_sof out_err}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {out_clk out_data[*] out_valid out_sof out_err}]
set_input_delay -clock scan_clk -max 20.0 [get_ports {spi_mosi spi_csn}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {spi_mosi spi_csn}]
set_output_delay -clock scan_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock scan_clk -min 0.0 [get_ports spi_miso]
set_output_delay -clock scan_clk -max 5.0 [get_ports {irq mbist_fail}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {irq mbist_fail}]
