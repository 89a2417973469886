# Placed design checks

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(MODE)
set failures {}

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Note every object query of the constraints that matches nothing
set ::empty_matches {}
foreach command {get_ports get_pins get_cells get_clocks get_nets} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [original_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::empty_matches "COMMAND $args"
        }
        return $found
    }]
}
read_sdc constraints/$mode.sdc
foreach query $::empty_matches {
    lappend failures "constraints/$mode.sdc: $query matches nothing"
}

# Check for unconstrained endpoints, leaving out the ports that carry a clock
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set report [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}]
set unconstrained {}
set listing 0
foreach line [split $text "\n"] {
    if {[string match "Warning:*unconstrained endpoint*" $line]} {
        set listing 1
    } elseif {$listing && [string match "  *" $line]} {
        set endpoint [string trim $line]
        if {$endpoint ni $clock_ports} {
            lappend unconstrained $endpoint
        }
    } else {
        set listing 0
    }
}
if {[llength $unconstrained]} {
    lappend failures "$mode: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# Check that every supply pin is on a net
set open_supplies {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    lappend failures "[llength $open_supplies] supply pins on no net, such as [lrange $open_supplies 0 4]"
}

# Check that every macro is placed, inside the core, on the grid and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend failures "$name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
puts "Checked $mode constraints, [llength $macros] macros and the supply pins of [llength [$block getInsts]] instances"

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "Design check: [llength $failures] failed"
    exit 1
}
puts "Design check: passed"
