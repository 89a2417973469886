# Decoupling cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the standard-cell area, less pads, macros and fill
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [string match sg13g2_IO* [$master getName]]} continue
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Give each decap cell its area in place of a capacitance, so that the
# target below is an area
set decap_cells {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
    set master [[ord::get_db] findMaster $name]
    lappend decap_cells $name [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
puts "Decap: [format %.0f $cell_area] um2 of standard cells in [format %.0f $row_area] um2 of rows"

# Decap goes where the supply drops most first, and then into every free gap
# that takes a decap_4: the target is beyond the free area. The 3% of the
# standard-cell area that the specification asks for is reached in the
# first place; the rest is for the kit's density rules. Fill cells alone
# give the standard-cell area about 22% Activ and 12% Metal1 (their dummy
# poly keeps Activ fill out, and their Metal1 is the rails), below 25% for
# any 800 um window (AFil.g2, MFil.h) and 35% for the die (AFil.g, M1.j);
# sg13g2_decap_8 and sg13g2_decap_4 carry about half their area in each.
# Gaps narrower than a decap_4 stay free for antenna diodes after routing,
# and get fill cells after that.
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap [expr {2.0 * $row_area}] -cells $decap_cells -net VDD
global_connect

# Report the share reached
set decap_area 0.0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
        set master [$inst getMaster]
        set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
puts "Decap: [format %.0f $decap_area] um2, [format %.2f [expr {100.0 * $decap_area / $cell_area}]]% of the standard-cell area, [format %.1f [expr {100.0 * $decap_area / $row_area}]]% of the rows"
