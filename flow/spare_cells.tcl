# Spare cell groups

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A square lattice of pitch p leaves points p away from every group by
# Manhattan distance, so the lattice is set below 250 um and each point that
# no group covers within the reach below gets a group of its own.
set pitch [expr {round(200.0 * $dbu)}]
set reach [expr {round(220.0 * $dbu)}]
set step [expr {round(20.0 * $dbu)}]
# The eight inputs of a group stay within the fanout limit of its tie cell
set group_masters {sg13g2_inv_4 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_1}
set tie_master sg13g2_tielo

# Collect the hard placement blockages
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Sample every place where a cell can stand: the rows, less the hard blockages
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        set free 1
        foreach area $blocked {
            lassign $area x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend samples [list $x $y]
        }
    }
}

# Put a group at the free place nearest to each lattice point
set core [$block getCoreArea]
set nearest {}
foreach sample $samples {
    lassign $sample x y
    set column [expr {int(round(double($x - [$core xMin]) / $pitch))}]
    set line [expr {int(round(double($y - [$core yMin]) / $pitch))}]
    set distance [expr {abs($x - [$core xMin] - $column * $pitch) + abs($y - [$core yMin] - $line * $pitch)}]
    if {![dict exists $nearest $column,$line] || $distance < [lindex [dict get $nearest $column,$line] 0]} {
        dict set nearest $column,$line [list $distance $x $y]
    }
}
set sites [lmap {key value} $nearest {lrange $value 1 2}]

# Add a group wherever a sample is still out of reach
proc bucket_of {x y} {
    upvar 1 core core pitch pitch
    list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]
}
set buckets {}
foreach site $sites {
    dict lappend buckets [bucket_of {*}$site] $site
}
set added 0
foreach sample $samples {
    lassign $sample x y
    lassign [bucket_of $x $y] column line
    set covered 0
    foreach dx {-2 -1 0 1 2} {
        foreach dy {-2 -1 0 1 2} {
            set key [list [expr {$column + $dx}] [expr {$line + $dy}]]
            if {![dict exists $buckets $key]} continue
            foreach site [dict get $buckets $key] {
                if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $reach} {
                    set covered 1
                    break
                }
            }
            if {$covered} break
        }
        if {$covered} break
    }
    if {!$covered} {
        lappend sites $sample
        dict lappend buckets [list $column $line] $sample
        incr added
    }
}

# Make the groups, inputs tied low and kept from repair
set index 0
foreach site $sites {
    lassign $site x y
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${index}_tie]
    set tie_net [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L_LO] connect $tie_net
    set members [list $tie]
    foreach master $group_masters {
        set cell [odb::dbInst_create $block [$db findMaster $master] spare_${index}_[string map {sg13g2_ ""} $master]]
        foreach term [$cell getITerms] {
            if {[$term isInputSignal]} {
                $term connect $tie_net
            }
        }
        lappend members $cell
    }
    set left $x
    foreach cell $members {
        $cell setLocation $left [expr {$y - [[$cell getMaster] getHeight] / 2}]
        $cell setPlacementStatus PLACED
        incr left [[$cell getMaster] getWidth]
        set_dont_touch [get_cells [$cell getName]]
    }
    set_dont_touch [get_nets spare_${index}_low]
    incr index
}
puts "Spare cells: $index groups of [llength $group_masters] cells, [expr {$index - $added}] on the lattice and $added filling gaps, from [llength $samples] free places"

