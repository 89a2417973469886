# Pad ring

# Pad order on each side, west to east on the north and south rows and
# south to north on the east and west rows. spi_miso stands beside spi_sck,
# because its register is clocked from that pad and its budget leaves no
# room for a long clock wire.
set pad_order {
    IO_NORTH {
        pad_rst_n pad_irq pad_vdd_n pad_core_clk pad_vss_n
        pad_spi_mosi pad_spi_csn pad_spi_sck pad_spi_miso
    }
    IO_WEST {
        pad_vss_w pad_iovdd_w pad_rx_sync pad_rx_valid
        pad_rx_data0 pad_rx_data1 pad_rx_data2 pad_rx_data3 pad_rx_clk
        pad_rx_data4 pad_rx_data5 pad_rx_data6 pad_rx_data7
        pad_iovss_w pad_vdd_w
    }
    IO_EAST {
        pad_vss_e pad_iovdd_e0
        pad_out_data0 pad_out_data1 pad_out_data2 pad_out_data3
        pad_out_data4 pad_out_data5 pad_out_data6 pad_out_data7
        pad_iovss_e0 pad_out_clk pad_out_valid pad_out_sof pad_out_err pad_iovdd_e1
        pad_out_data8 pad_out_data9 pad_out_data10 pad_out_data11
        pad_out_data12 pad_out_data13 pad_out_data14 pad_out_data15
        pad_iovss_e1 pad_vdd_e
    }
    IO_SOUTH {
        pad_vdd_s0 pad_test_mode pad_scan_en
        pad_scan_in0 pad_scan_in1 pad_scan_in2 pad_scan_in3 pad_vss_s0
        pad_vdd_s1 pad_scan_out0 pad_scan_out1 pad_scan_out2 pad_scan_out3
        pad_mbist_fail pad_vss_s1
    }
}

# Pad cell sizes, in um
set bondpad_size $::env(IO_BONDPAD_SIZE)
set sealring_offset $::env(IO_SEALRING_OFFSET)
set pad_depth $::env(IO_LENGTH)
set pad_width $::env(IO_WIDTH)

# Connect the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows inside the seal ring and bond pads
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$bondpad_size + $sealring_offset}]

# Spread the pads evenly along each row, so that no two pads abut and
# every supply pad gets an I/O filler on both sides
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set row_start [expr {($bondpad_size + $sealring_offset + $pad_depth) * $dbu}]
foreach {row pads} $pad_order {
    if {$row in {IO_NORTH IO_SOUTH}} {
        set side_length [$die dx]
    } else {
        set side_length [$die dy]
    }
    set usable [expr {$side_length - 2 * $row_start}]
    set count [llength $pads]
    set pitch [expr {$usable / $count}]
    set index 0
    foreach pad $pads {
        if {[$block findInst $pad] eq "NULL"} {
            utl::error FLW 1 "Pad $pad is missing from the netlist."
        }
        set location [expr {($row_start + ($index + 0.5) * $pitch) / $dbu - $pad_width / 2.0}]
        place_pad -row $row -location [expr {round($location)}] $pad
        incr index
    }
}

# Check that every pad cell has a place
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
        utl::error FLW 2 "Pad [$inst getName] has no place in the pad order."
    }
}

# Fill the rest of the ring
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Place the bond pads and the chip terminals on them
place_bondpad -bond $::env(IO_BONDPAD_NAME) pad_* -offset [list 5.0 [expr {-1.0 * $bondpad_size}]]
remove_io_rows
