# Scan flop swap

# Swap every flop for its scan twin before the power grid, so that placed
# timing sees the scan mux. The chains are stitched after global placement
# and each scan input waits on its own flop's output until then.
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable behind its pad
set enable_pad [$block findInst pad_scan_en]
if {$enable_pad eq "NULL"} {
    utl::error FLW 10 "The scan enable pad pad_scan_en is missing."
}
set enable_pin [$enable_pad findITerm p2c]
set scan_enable [$enable_pin getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_enable]
    $enable_pin connect $scan_enable
}

# Swap the flops
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]

    set connections {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$term getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable

    set output [$scan_flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set own_net [odb::dbNet_create $block ${name}_scan]
        $output connect $own_net
    }
    [$scan_flop findITerm SCD] connect [$output getNet]
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
}

# Report what is left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![$master isBlock]} {
        incr plain
    }
}
puts "Scan flops: $swapped flops swapped to scan twins, $plain other sequential cells left as they are"
global_connect
