# Antenna diodes at the pads

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode_master [$db findMaster sg13g2_antennanp]

# The pads' pins carry no antenna areas, so the router's repair cannot see
# the long wires between the core and the pads. Each pad input (a gate inside
# the pad) and each gate that a pad output drives gets a diode beside it.
set core [$block getCoreArea]
set inset [expr {round(5.0 * $dbu)}]
proc diode_at {name net x y} {
    upvar 1 block block diode_master diode_master core core inset inset
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [$diode_master getWidth])}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # Open a hand-built clock net to the diode for a moment
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    set_dont_touch [get_cells $name]
}

set pad_inputs 0
set driven_gates 0
foreach pad [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} continue
    foreach term [$pad getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]]} continue
        if {[$term isInputSignal]} {
            # Place the diode at the core edge nearest to the pad pin
            lassign [$term getAvgXY] found x y
            if {!$found} {
                set box [$pad getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            diode_at pad_diode_[$pad getName]_[[$term getMTerm] getName] $net $x $y
            incr pad_inputs
        } elseif {[$term isOutputSignal]} {
            # Place a diode beside every gate on the pad's output net
            set index 0
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isPad] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
                set box [$inst getBBox]
                diode_at pad_diode_[$pad getName]_load$index $net [$box xMin] [$box yMin]
                incr index
                incr driven_gates
            }
        }
    }
}
puts "Pad diodes: $pad_inputs beside pad inputs and $driven_gates beside gates driven by pads"
