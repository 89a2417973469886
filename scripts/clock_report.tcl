# Clock insertion delay and skew

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
          RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
          RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
}
set least_lead [expr {[info exists ::env(LEAST_LEAD)] ? $::env(LEAST_LEAD) : 1.1}]

# Load one corner alone, as sign-off does
foreach name [dict get $corner_files $corner] {
    read_liberty $kit/lib/$name.lib
}
read_db $::env(DATABASE)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Read the rising-edge arrival at a pin, midway between early and late
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    expr {($early + $late) / 2.0}
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Measure the registers of each clock from its pad
# Registers that the clock step moved to early branches beside the 4 mA
# output pads are listed on their own.
set failures 0
set core_mean {}
set early {}
puts [format "%-9s %-6s %6s %8s %9s %9s %9s %9s" clock corner pins pad min mean max skew]
foreach {clock pad} {core_clk pad_core_clk rx_clk pad_rx_clk spi_sck pad_spi_sck} {
    set source [rise_arrival $pad/p2c $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $master] || [string match *slgcp* $master]} continue
        set arrival [rise_arrival [get_full_name $pin] $clock]
        if {$arrival eq ""} continue
        if {[string match port_clock_* [get_full_name [get_nets -of_objects $pin]]]} {
            lappend early [list [get_full_name $pin] [expr {$arrival - $source}]]
            continue
        }
        lappend arrivals [expr {$arrival - $source}]
    }
    if {$source eq "" || ![llength $arrivals]} {
        puts "FAIL $clock: no register arrival found"
        incr failures
        continue
    }
    lassign [summary $arrivals] least mean most
    puts [format "%-9s %-6s %6d %8.3f %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $arrivals] $source $least $mean $most [expr {$most - $least}]]
    if {$clock eq "core_clk"} {
        set core_source $source
        set core_mean $mean
        set core_least $least
    }
}
foreach item $early {
    puts [format "  early port register %-44s %6.3f" {*}$item]
}

# Measure the macro branch and its lead on the core registers
set macro_arrivals {}
foreach pin [get_pins -hierarchical */A_CLK] {
    set arrival [rise_arrival [get_full_name $pin] core_clk]
    if {$arrival eq ""} {
        puts "FAIL [get_full_name $pin] has no core_clk arrival"
        incr failures
        continue
    }
    set arrival [expr {$arrival - $core_source}]
    puts [format "  %-48s %6.3f" [get_full_name $pin] $arrival]
    lappend macro_arrivals $arrival
}
foreach pin [get_pins -hierarchical */A_BIST_CLK] {
    set arrival [rise_arrival [get_full_name $pin] core_clk]
    if {$arrival ne ""} {
        lappend macro_arrivals [expr {$arrival - $core_source}]
    }
}
if {[llength $macro_arrivals] != 24} {
    puts "FAIL [llength $macro_arrivals] of 24 macro clock pins have an arrival"
    incr failures
}
if {[llength $macro_arrivals] && $core_mean ne ""} {
    lassign [summary $macro_arrivals] least mean most
    puts [format "%-9s %-6s %6d %8s %9.3f %9.3f %9.3f %9.3f" macros $corner [llength $macro_arrivals] "" $least $mean $most [expr {$most - $least}]]
    set lead [expr {$core_mean - $most}]
    set lead_least [expr {$core_least - $most}]
    puts [format "Macro branch lead at %s: %.3f ns on the mean register, %.3f ns on the earliest" $corner $lead $lead_least]
    if {$corner eq "slow" && $lead < $least_lead} {
        puts [format "FAIL the macro branch leads the registers by %.3f ns, under %.2f ns" $lead $least_lead]
        incr failures
    }
}

# Measure the forwarded clock at its pad
set out_arrival [rise_arrival pad_out_clk/c2p core_clk]
if {$out_arrival ne "" && $core_mean ne ""} {
    set out_arrival [expr {$out_arrival - $core_source}]
    puts [format "out_clk pad input at %s: %.3f ns, %.3f ns after the mean register" $corner $out_arrival [expr {$out_arrival - $core_mean}]]
}

# Report the output port timing against out_clk
report_checks -path_delay min -to [get_ports {out_data[*] out_valid out_sof out_err}] -format end -group_path_count 3
report_checks -path_delay max -to [get_ports {out_data[*] out_valid out_sof out_err}] -format end -group_path_count 3

if {$failures} {
    puts "Clock check: $failures failed"
    exit 1
}
puts "Clock check: passed"
