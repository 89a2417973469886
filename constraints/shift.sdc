# Scan shift mode constraints

# Clocks
# The tester drives one shift clock into all three clock pads together. Each
# pad's clock is named on its own, with the same waveform and no clock group,
# so that paths between them stay timed as one clock with its real tree
# arrivals: scan_clk on core_clk, scan_clk_rx on rx_clk and scan_clk_spi on
# spi_sck. Port budgets then count from the mean arrival of the pad's own
# tree, since the rx and SPI trees reach their registers about 2.3 ns before
# the core tree (slow corner).
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
create_clock -name scan_clk_rx -period 40.0 [get_ports rx_clk]
create_clock -name scan_clk_spi -period 40.0 [get_ports spi_sck]

# The core_clk pad forwards the shift clock to out_clk as in functional operation
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]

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
set_load 8.0 [get_ports {out_clk out_data[*] out_valid out_sof out_err}]
# No board load is given for the 4 mA outputs, so they are held to the pad's own limit.
set_load 0.66 [get_ports {spi_miso irq mbist_fail scan_out[*]}]

# Ports, a quarter of the shift period each way
# The tester strobes every port against the shift clock, so all share the scan
# budget; each port counts from the clock pad of its own interface.
set rx_inputs [get_ports {rx_data[*] rx_valid rx_sync}]
set spi_inputs [get_ports {spi_mosi spi_csn}]
set core_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay -clock scan_clk_rx -max 10.0 $rx_inputs
set_input_delay -clock scan_clk_rx -min 0.0 $rx_inputs
set_input_delay -clock scan_clk_spi -max 10.0 $spi_inputs
set_input_delay -clock scan_clk_spi -min 0.0 $spi_inputs
set_input_delay -clock scan_clk -max 10.0 $core_inputs
set_input_delay -clock scan_clk -min 0.0 $core_inputs
set shift_outputs [get_ports {out_data[*] out_valid out_sof out_err irq mbist_fail scan_out[*]}]
set_output_delay -clock scan_clk -max 10.0 $shift_outputs
set_output_delay -clock scan_clk -min 0.0 $shift_outputs
set_output_delay -clock scan_clk_spi -max 10.0 [get_ports spi_miso]
set_output_delay -clock scan_clk_spi -min 0.0 [get_ports spi_miso]

# Functional inputs
# scan_en holds every scan flop on its scan input while shifting, so the functional D inputs carry no data between registers and their hold checks are left out; hold stays timed from the ports, on the scan inputs and on the lockup latches.
# Proof: scripts/check_floorplan.py (make check-layout) follows scan_en through its buffers and inverters and fails unless it reaches the SCE pin of every scan flop with even polarity, so SCE is 1 on every flop while scan_en is held at 1 (9,803 of 9,803 on the routed layout).
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == D"]
