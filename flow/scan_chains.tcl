# Scan chain stitching

set chain_count 4
set band_height 40.0
set lockup_master sg13g2_dllrq_1
set tie_master sg13g2_tiehi
# Delay cells between each scan input pad and its chain's first flop. The
# chain heads on the rx_clk tree missed hold from the port by 0.14 to 0.30 ns
# in shift mode, and one cell gives only 0.24 ns at the fast corner and
# 0.55 ns at the slow one, so each chain takes two. A head on the core tree
# needs about 2 ns more, which hold repair adds after the two cells.
set head_delay_master sg13g2_dlygate4sd3_1
set head_delay_stages 2
set clock_pads {pad_core_clk pad_rx_clk pad_spi_sck}
# Each scan output passes through an AND gate with test_mode, so that the
# scan output pads hold low outside test mode instead of toggling with
# functional data
set hold_master sg13g2_and2_1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Follow a clock pin back through buffers, inverters and clock gates to its
# pad, and return the pad with the edge at which the pin's register takes data
proc clock_source {term} {
    set inverted 0
    set gated 0
    set net [$term getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [list [$inst getName] [expr {$inverted ? "fall" : "rise"}] $gated]
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
            set gated 1
        } else {
            return {}
        }
    }
    return {}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the scan flops with their clock domains
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq "" || [lindex $source 0] ni $clock_pads} {
        utl::error FLW 30 "Scan flop [$inst getName] has no clock from a clock pad."
    }
    lassign [center $inst] x y
    lappend flops [list $inst $x $y {*}$source]
    dict incr domains [join [lrange $source 0 1] /]
}
puts "Scan flops: [llength $flops] in domains [join [lmap {name count} $domains {string cat "$name $count"}] {, }]"

# Cut the die into strips west to east, with equal flop counts
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set strips {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend strips [lrange $flops $first $last]
}

# A synchronizer's first stage must never drive a scan output, or the
# crossing check sees an unsynchronized path out of it
proc is_first_stage {inst} {
    regexp {(sync|reset)[^.]*\.meta(\\?\[\d+\\?\])?(\$|$)} [$inst getName]
}

# A flop whose reset pin is tied has no known value after reset, so it does
# not end a chain, which keeps the scan output known in test mode after reset
proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    foreach term [[$reset getNet] getITerms] {
        if {[string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Order each strip by clock domain. Falling-edge flops open their chain, so
# that none takes data launched in the same cycle, and each domain is walked
# in bands from south to north, alternating east and west.
set band [expr {round($band_height * $dbu)}]
set chains {}
foreach strip $strips {
    set groups {}
    foreach flop $strip {
        dict lappend groups [lindex $flop 3]/[lindex $flop 4] $flop
    }
    # Roots with falling-edge flops come first and the core domain last
    set roots {}
    foreach key [dict keys $groups] {
        lassign [split $key /] root edge
        set rank [expr {$root eq "pad_core_clk" ? 2 : 1}]
        if {$edge eq "fall"} {
            set rank 0
        }
        if {![dict exists $roots $root] || [dict get $roots $root] > $rank} {
            dict set roots $root $rank
        }
    }
    set keys {}
    foreach root [lsort -command {apply {{a b} {
        upvar 1 roots roots
        expr {[dict get $roots $a] - [dict get $roots $b]}
    }}} [lsort [dict keys $roots]]] {
        foreach edge {fall rise} {
            if {[dict exists $groups $root/$edge]} {
                lappend keys $root/$edge
            }
        }
    }

    set order {}
    foreach key $keys {
        set walk {}
        foreach flop [dict get $groups $key] {
            set row [expr {[lindex $flop 2] / $band}]
            set x [lindex $flop 1]
            lappend walk [list [expr {$row % 2 ? -$x : $x}] $row $flop]
        }
        set walk [lsort -integer -index 0 $walk]
        set walk [lsort -integer -index 1 $walk]
        lappend order [list $key [lmap step $walk {lindex $step 2}]]
    }

    # End the chain on the ungated core flop nearest to its scan output pad,
    # to keep the wire to the pad short. Flops beside the macros are left
    # out, since their read paths have no time to give.
    lassign [center [$block findInst pad_scan_out[llength $chains]]] pad_x pad_y
    set last_group [lindex $order end 1]
    set best -1
    set best_distance 0
    set index 0
    foreach flop $last_group {
        lassign $flop inst x y pad edge gated
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {!$gated && ![is_first_stage $inst] && [has_reset $inst] && ![string match u_core.u_buffer* [$inst getName]]
                && ($best < 0 || $distance < $best_distance)} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 31 "No ungated flop with a reset can end scan chain [llength $chains]."
    }
    set tail [lindex $last_group $best]
    set last_group [linsert [lreplace $last_group $best $best] end $tail]
    lset order end 1 $last_group
    lappend chains $order
}

# Find a pad's core-side net, making one if the pad has none
proc pad_net {pad_name pin_name net_name} {
    set block [ord::get_db_block]
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} {
        utl::error FLW 32 "Scan pad $pad_name is missing."
    }
    set term [$pad findITerm $pin_name]
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $block $net_name]
    }
    return [$term getNet]
}

# Find test_mode behind its pad
set test_mode_net [[[$block findInst pad_test_mode] findITerm p2c] getNet]
if {$test_mode_net eq "NULL"} {
    utl::error FLW 33 "The test_mode pad drives no net."
}

# Stitch the chains, with a lockup latch where the clock domain changes
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance kind clock edge"
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous_net [pad_net pad_scan_in$chain p2c scan_in_core_$chain]
    set head_delays {}
    lassign [lindex $chains $chain 0 1 0] first_inst first_x first_y
    for {set stage 0} {$stage < $head_delay_stages} {incr stage} {
        set head [odb::dbInst_create $block [$db findMaster $head_delay_master] scan_in_delay_${chain}_$stage]
        $head setLocation $first_x $first_y
        $head setPlacementStatus PLACED
        [$head findITerm A] connect $previous_net
        lappend head_delays $head
        set previous_net [odb::dbNet_create $block scan_in_delayed_${chain}_$stage]
        [$head findITerm X] connect $previous_net
    }
    set previous {}
    set position 0
    set length 0
    foreach group [lindex $chains $chain] {
        lassign $group key members
        set root [lindex [split $key /] 0]
        if {$previous ne "" && $root ne $previous_root} {
            # Hold the data through the launching clock's high phase
            lassign $previous previous_inst previous_x previous_y
            set name scan_lockup_${chain}_$position
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
            set location [list [expr {$previous_x - [[$latch getMaster] getWidth]}] $previous_y]
            foreach cell [list $latch $tie] {
                $cell setLocation {*}$location
                $cell setPlacementStatus PLACED
            }
            set tie_net [odb::dbNet_create $block ${name}_reset]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $latch_net
            set previous_net $latch_net
            puts $chain_file "$chain $position $name lockup $previous_root low"
            incr position
            incr lockups
        }
        foreach flop $members {
            lassign $flop inst x y pad edge gated
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $previous_net
            set previous_net [[$inst findITerm Q] getNet]
            set previous [list $inst $x $y]
            puts $chain_file "$chain $position [$inst getName] flop $pad $edge"
            incr position
            incr length
        }
        set previous_root $root
    }

    # Drive the scan output pad from the chain's end through the test_mode
    # gate, in place of its tie
    lassign $previous end_inst end_x end_y
    set gate [odb::dbInst_create $block [$db findMaster $hold_master] scan_out_hold_$chain]
    $gate setLocation $end_x $end_y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $test_mode_net
    set gated_net [odb::dbNet_create $block scan_out_core_$chain]
    [$gate findITerm X] connect $gated_net
    set output [[$block findInst pad_scan_out$chain] findITerm c2p]
    set old_net [$output getNet]
    $output disconnect
    $output connect $gated_net
    if {$old_net ne "NULL"} {
        set loads 0
        foreach term [$old_net getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach term [$old_net getITerms] {
                set inst [$term getInst]
                if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    lappend lengths $length

    # Keep repair from removing the delay cells
    # Their nets stay free, so that repair can buffer the long wire from the pad and pad the hold
    # of a head on the core tree.
    foreach head $head_delays {
        $head setDoNotTouch 1
    }
}
close $chain_file
puts "Scan chains: [llength $lengths] chains of [join $lengths {, }] flops, $lockups lockup latches"
puts "Scan chain order written to $::env(RESULTS_DIR)/scan_chains.txt"
global_connect
