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
# target below is an area: 3.5% of the cells, above the 3% required
set target [expr {0.035 * $cell_area}]
set decap_cells {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
    set master [[ord::get_db] findMaster $name]
    lappend decap_cells $name [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts "Decap: [format %.0f $cell_area] um2 of standard cells, aiming at [format %.0f $target] um2 of decap"

# Place decap where the supply drops most
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap $target -cells $decap_cells -net VDD
global_connect

# Report the share reached
set decap_area 0.0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
        set master [$inst getMaster]
        set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
puts "Decap: [format %.0f $decap_area] um2, [format %.2f [expr {100.0 * $decap_area / $cell_area}]]% of the standard-cell area"
