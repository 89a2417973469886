# Macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Spacing, in um
set bank_gap 40.0
set least_side_margin 60.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set small_west_offset 320.0
set small_channel 200.0

# Find each macro by its master and by the buffer and bank in its name, as
# u_bank2 or as a generate block g_bank[2] holding u_bank
proc find_macro {master buffer unit} {
    if {[regexp {^bank(\d)$} $unit -> index]} {
        set pattern "u_buffer${buffer}\\W+(u_bank${index}|g_bank\\\\?\\\[${index}\\\\?\\\]\\W+u_bank)\\W"
    } else {
        set pattern "u_buffer${buffer}\\W+u_${unit}\\W"
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 20 "Expected one $master for buffer $buffer $unit, found [llength $found]."
    }
    return [lindex $found 0]
}

set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set small_master RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / double($dbu)}]
set small_width [expr {[[[ord::get_db] findMaster $small_master] getWidth] / double($dbu)}]
set small_height [expr {[[[ord::get_db] findMaster $small_master] getHeight] / double($dbu)}]

# Center each row of banks and check its side margins
set row_width [expr {5 * $bank_width + 4 * $bank_gap}]
set row_left [expr {($core_left + $core_right - $row_width) / 2.0}]
set side_margin [expr {$row_left - $core_left}]
if {$side_margin < $least_side_margin} {
    utl::error FLW 21 "Bank rows leave [format %.1f $side_margin] um to the core sides, under $least_side_margin um."
}
puts "Bank rows: [format %.2f $row_width] um long, [format %.2f $side_margin] um from each core side"

# Place buffer 0 along the north edge with pins facing south, and buffer 1
# along the south edge mirrored so that its pins face north
set macros {}
for {set bank 0} {$bank < 5} {incr bank} {
    set x [expr {$row_left + $bank * ($bank_width + $bank_gap)}]
    set north [find_macro $bank_master 0 bank$bank]
    set south [find_macro $bank_master 1 bank$bank]
    place_macro -macro_name [$north getName] -location [list $x [expr {$core_top - $bank_height}]] -orientation R0
    place_macro -macro_name [$south getName] -location [list $x $core_bottom] -orientation MX
    lappend macros $north $south
}

# Place the small macros west in the spine, pins facing a shared channel
set spine_middle [expr {($core_top + $core_bottom) / 2.0}]
set small_x [expr {$core_left + $small_west_offset}]
set upper [find_macro $small_master 0 small]
set lower [find_macro $small_master 1 small]
place_macro -macro_name [$upper getName] -location [list $small_x [expr {$spine_middle + $small_channel / 2.0}]] -orientation R0
place_macro -macro_name [$lower getName] -location [list $small_x [expr {$spine_middle - $small_channel / 2.0 - $small_height}]] -orientation MX
lappend macros $upper $lower

# Give every macro a keep-out halo and fix it
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    $inst setPlacementStatus FIRM
}

proc add_blockage {x1 y1 x2 y2 soft} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
}

# Keep cells out of the strips beside the bank rows, which carry the pad wiring
set row_right [expr {$row_left + $row_width}]
foreach {bottom top} [list [expr {$core_top - $bank_height - $halo}] $core_top \
                           $core_bottom [expr {$core_bottom + $bank_height + $halo}]] {
    add_blockage $core_left $bottom [expr {$row_left - $halo}] $top 0
    add_blockage [expr {$row_right + $halo}] $bottom $core_right $top 0
}

# Leave the channels between banks to buffers
for {set bank 0} {$bank < 4} {incr bank} {
    set x1 [expr {$row_left + ($bank + 1) * $bank_width + $bank * $bank_gap + $halo}]
    set x2 [expr {$x1 + $bank_gap - 2 * $halo}]
    add_blockage $x1 [expr {$core_top - $bank_height}] $x2 $core_top 1
    add_blockage $x1 $core_bottom $x2 [expr {$core_bottom + $bank_height}] 1
}
