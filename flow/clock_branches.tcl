# Clock branches and repair after the tree

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc term_location {term} {
    set box [[$term getInst] getBBox]
    set found [$term getAvgXY]
    if {[lindex $found 0]} {
        return [lrange $found 1 2]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {master name x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    return $buffer
}

# Lay a line of repeaters from one point to another, first along x, then y,
# and return the net at its end
proc add_repeaters {net x0 y0 x1 y1 name} {
    set span [expr {round(600.0 * [[ord::get_db_block] getDefUnits])}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {$length / $span}]
    for {set index 1} {$index <= $count} {incr index} {
        set walked [expr {$length * $index / ($count + 1)}]
        if {$walked <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? $walked : -$walked)}]
            set y $y0
        } else {
            set x $x1
            set rest [expr {$walked - abs($x1 - $x0)}]
            set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        }
        set buffer [add_buffer sg13g2_buf_16 ${name}_repeater_$index $x $y $net]
        set net [[$buffer findITerm X] getNet]
    }
    return $net
}

# Find the core clock's root, the net behind its pad
set root_net [[[$block findInst pad_core_clk] findITerm p2c] getNet]
lassign [term_location [[$block findInst pad_core_clk] findITerm p2c]] pad_x pad_y

# Delay the register tree against the macro branch
# Each cell here moves every register of core_clk later, so the macro
# branch, which stays on the pad's net, leads by that much more.
set tree_loads [lmap term [$root_net getITerms] {
    expr {[$term isInputSignal] ? $term : [continue]}
}]
set tree_net $root_net
set index 0
foreach master $::env(CORE_TREE_DELAY_CELLS) {
    set buffer [add_buffer $master core_tree_delay_$index $pad_x [expr {$pad_y - 40 * $dbu}] $tree_net]
    set tree_net [[$buffer findITerm X] getNet]
    incr index
}
foreach term $tree_loads {
    $term disconnect
    $term connect $tree_net
}
puts "Clock branches: $index cells ahead of the core register tree"

# Group the SRAM clock pins by macro
set macro_groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach pin {A_CLK A_BIST_CLK} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] eq "NULL"} {
            lappend pins $term
        }
    }
    if {[llength $pins]} {
        lappend macro_groups [list $inst $pins]
    }
}

# Build the macro branch: a buffer at each macro's clock pins, a middle
# buffer for each row of macros and a root beside the pad, with repeaters
# on the long wires between them
set root_x $pad_x
set root_y [expr {$pad_y - 20 * $dbu}]
set branch_root [add_buffer sg13g2_buf_16 macro_clock_root $root_x $root_y $root_net]
set root_out [[$branch_root findITerm X] getNet]
set leaves {}
set index 0
foreach group $macro_groups {
    lassign $group inst pins
    lassign [term_location [lindex $pins 0]] x y
    set box [$inst getBBox]
    # Step off the macro on its pin side, into the rows
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - 15 * $dbu}]
    } else {
        set y [expr {[$box yMax] + 15 * $dbu}]
    }
    lappend leaves [list $index $x $y $pins]
    incr index
}
# Feed the macros of each row, north, south and the small pair, from a
# middle buffer on that row's pin edge
set rows {}
foreach leaf $leaves {
    dict lappend rows [expr {[lindex $leaf 2] / (100 * $dbu)}] $leaf
}
set middles 0
foreach {line members} $rows {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set feed [add_repeaters $root_out $root_x $root_y $x $y macro_clock_middle_$middles]
    set middle [add_buffer sg13g2_buf_16 macro_clock_middle_$middles $x $y $feed]
    set middle_out [[$middle findITerm X] getNet]
    foreach member $members {
        lassign $member leaf_index leaf_x leaf_y pins
        set feed [add_repeaters $middle_out $x $y $leaf_x $leaf_y macro_clock_leaf_$leaf_index]
        set leaf [add_buffer sg13g2_buf_8 macro_clock_leaf_$leaf_index $leaf_x $leaf_y $feed]
        foreach term $pins {
            $term connect [[$leaf findITerm X] getNet]
        }
    }
    incr middles
}
puts "Clock branches: [llength $macro_groups] macros on their own branch through $middles middle buffers"

# Follow a clock net back through buffers and inverters, and tell whether a
# clock gate drives it
proc behind_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Forward the core clock to out_clk from the register tree's level
# The pad takes its clock beside the register nearest to it that no clock
# gate stops, so that out_clk leaves at the registers' latency and runs
# whether the output port is busy or not.
set out_pad_term [[$block findInst pad_out_clk] findITerm c2p]
lassign [term_location $out_pad_term] out_x out_y
set best {}
set best_distance {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    if {[behind_gate $clock_net]} continue
    lassign [term_location [$inst findITerm CLK]] x y
    set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
    }
}
if {$best eq ""} {
    utl::error FLW 40 "No register tree buffer found for out_clk."
}
set sibling_input [[[$best getInst] findITerm A] getNet]
lassign [term_location $best] tap_x tap_y
set forward [add_buffer sg13g2_buf_8 out_clk_forward $tap_x $tap_y $sibling_input]
$out_pad_term connect [add_repeaters [[$forward findITerm X] getNet] $tap_x $tap_y $out_x $out_y out_clk_forward]
puts "Clock branches: out_clk taken beside [[$best getInst] getName], [format %.0f [expr {$best_distance / double($dbu)}]] um from its pad"

# Delay the output data against out_clk
# The data pads fall faster than the clock pad rises, so each data path
# carries fixed delay cells ahead of its pad for hold at the fast corner.
set output_delay_cells $::env(OUTPUT_DELAY_CELLS)
set delayed 0
foreach inst [$block getInsts] {
    if {![regexp {^pad_out_(data\d+|valid|sof|err)$} [$inst getName]]} continue
    set pad_input [$inst findITerm c2p]
    set stage 0
    foreach master $output_delay_cells {
        set net [$pad_input getNet]
        set driver [$net getFirstOutput]
        lassign [term_location $driver] x y
        set cell [odb::dbInst_create $block [$db findMaster $master] [$inst getName]_delay_$stage]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block [$inst getName]_delay_${stage}_out]
        $pad_input disconnect
        $pad_input connect $new_net
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $new_net
        set_dont_touch [get_cells [$cell getName]]
        incr stage
    }
    incr delayed
}
puts "Clock branches: [llength $output_delay_cells] delay cells ahead of each of $delayed output data pads"

# Clock the registers of the 4 mA status outputs early
# These pads take 2.6 ns into 0.66 pF at the slow corner, which with the
# core tree's latency exceeds their output budgets. Each register moves
# beside its pad and takes its clock from the clock pad's net through
# repeaters of its own, ahead of the tree. The scan outputs are held low
# outside test mode and are timed only at the 25 MHz shift clock, so their
# chain ends stay on the tree.
proc clock_root {term} {
    set inverted 0
    set net [$term getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [list $net $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
set early 0
foreach pad_name {pad_irq pad_mbist_fail pad_spi_miso} {
    set pad_term [[$block findInst $pad_name] findITerm c2p]
    set net [$pad_term getNet]
    set flop {}
    while {$net ne "NULL" && $flop eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            set flop $inst
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {$flop eq ""} {
        puts "Clock branches: no register found behind $pad_name"
        continue
    }
    set source [clock_root [$flop findITerm CLK]]
    if {$source eq ""} {
        puts "Clock branches: [$flop getName] behind $pad_name is gated and keeps its clock"
        continue
    }
    lassign $source source_net inverted
    lassign [term_location [$source_net getFirstOutput]] from_x from_y
    lassign [term_location $pad_term] to_x to_y
    set core [$block getCoreArea]
    # An output pad close to its clock pad (spi_miso beside spi_sck) gets its
    # register beside the clock pad, which leaves the wire to the data side,
    # where the register's drive is stronger than the clock pad's
    if {abs($to_x - $from_x) + abs($to_y - $from_y) < 600 * $dbu} {
        set to_x $from_x
        set to_y $from_y
    }
    set to_x [expr {min(max($to_x, [$core xMin] + 30 * $dbu), [$core xMax] - 30 * $dbu)}]
    set to_y [expr {min(max($to_y, [$core yMin] + 30 * $dbu), [$core yMax] - 30 * $dbu)}]
    $flop setLocation $to_x $to_y
    set name port_clock_[string range $pad_name 4 end]
    # Buffer the clock pad's net at once with a small cell, since the pad
    # drives neither a long wire nor a large input well
    set start [add_buffer sg13g2_buf_4 ${name}_start $from_x $from_y $source_net]
    set clock_net [add_repeaters [[$start findITerm X] getNet] $from_x $from_y $to_x $to_y $name]
    set master [expr {$inverted ? "sg13g2_inv_4" : "sg13g2_buf_4"}]
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    $cell setLocation $to_x $to_y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $clock_net
    set leaf [odb::dbNet_create $block ${name}_out]
    $leaf setSigType CLOCK
    [$cell findITerm [expr {$inverted ? "Y" : "X"}]] connect $leaf
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf
    incr early
}
puts "Clock branches: $early output registers clocked early beside their pads"

# Keep the hand-built clock cells as they are
foreach inst [$block getInsts] {
    if {[regexp {^(macro_clock_|core_tree_delay_|out_clk_forward|port_clock_)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                set_dont_touch [get_nets [[$term getNet] getName]]
            }
        }
    }
}
global_connect

# Legalize the new cells, then repair setup and hold against the tree
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
