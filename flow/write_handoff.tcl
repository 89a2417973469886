# Hand-off views

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
          RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C
          RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
          RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
}

# Load one corner alone
# A session with several corners loaded gives the fast model the slow
# corner's clock-to-output times, so each model has a session of its own.
foreach name [dict get $corner_files $corner] {
    read_liberty $kit/lib/$name.lib
}
read_db $::env(DATABASE)
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# Write the constraints
if {[info exists ::env(SDC)]} {
    write_sdc $::env(SDC)
}

# Write the abstract
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# Write the timing model on the extracted wires
if {[info exists ::env(TIMING_MODEL)]} {
    read_spef $::env(SPEF)

    # Stop on a driven net without wires
    # Nets that the SPEF lacks are timed on their pin loads alone, without a
    # message, so a SPEF of another layout would give far too fast a model.
    # Only the spare cells and other cells with unread outputs may go without.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    set driven 0
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} {
            continue
        }
        incr unannotated
        set name [string map {\[ \\[ \] \\] * \\* ? \\?} [string trim $line]]
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports $name]
        }
        set net [get_nets -quiet -of_objects $driver]

        # Skip an unconnected output, whose net reads as NULL
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr driven
        }
    }
    puts "Parasitics: $unannotated drivers without wires, $driven of them with loads"
    if {$driven > 0} {
        error "$driven driven nets have no parasitics in $::env(SPEF)"
    }

    write_timing_model -library_name sumo_topaz_$corner $::env(TIMING_MODEL)
}
