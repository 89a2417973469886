# Hand-off views

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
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
if {[info exists ::env(CORNER)]} {
    foreach name [dict get $corner_files $::env(CORNER)] {
        read_liberty $kit/lib/$name.lib
    }
}

# Read the layout or the hand-off netlist
if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
} else {
    read_verilog $::env(NETLIST)
    link_design sumo_topaz
}

# Extract one RC corner
if {[info exists ::env(RC)]} {
    set rc $::env(RC)

    # Set the via resistance of the technology LEF
    # The layout sourced the platform's wire values, which leave a tenth of
    # the kit's via resistance in the database (2 ohm on Via1 to Via4, where
    # the LEF gives 20), and extraction takes each via's resistance from the
    # database.
    set lef [open $kit/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    set vias 0
    while {[gets $lef line] >= 0} {
        set line [regsub {#.*} $line ""]
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            puts "Via resistance: $layer $ohms ohm"
            incr vias
        }
    }
    close $lef
    if {$vias == 0} {
        error "$kit/lef/sg13g2_tech.lef gives no via resistance"
    }

    # Drop the bond pads and antenna diodes
    # The netlist leaves these physical cells out, and a SPEF that names
    # their pins fails to load against it.
    set dropped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {COVER CORE_ANTENNACELL}} {
            # The pad diodes and their nets are kept from the router's
            # repair by dont_touch, which this session, writing no database,
            # may lift
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                }
            }
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    puts "Dropped $dropped bond pads and antenna diodes"

    # Scale the capacitance of the platform's rules
    # The maximum and minimum RC corners take 12% more and less capacitance
    # than nominal, at nominal resistance, as sign-off's corners do. A row of
    # the capacitance tables holds spacing, coupling, fringe and resistance.
    # The RESOVER tables hold two spacings before the resistance and are
    # copied as they are.
    set scale [dict get {max 1.12 nom 1.0 min 0.88} $rc]
    set source [open $kit/rcx_patterns.rules]
    set rules [open $::env(RULES) w]
    set table ""
    set rows 0
    while {[gets $source line] >= 0} {
        regexp {^Metal\s+\d+\s+([A-Z]+)} $line -> table
        set words [regexp -all -inline {\S+} $line]
        if {$table ne "RESOVER" && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
            lassign $words spacing coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $spacing [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
            incr rows
        }
        puts $rules $line
    }
    close $source
    close $rules
    if {$rows == 0} {
        error "$kit/rcx_patterns.rules holds no capacitance table"
    }
    puts "Extraction rules: $rows capacitance rows scaled by $scale for the $rc RC corner"

    define_process_corner -ext_model_index 0 $rc
    extract_parasitics -ext_model_file $::env(RULES)
    write_spef $::env(PARASITICS)
}

# Read the constraints
if {[info exists ::env(CONSTRAINTS)]} {
    read_sdc $::env(CONSTRAINTS)
    set_propagated_clock [all_clocks]
}

# Read the extracted wires
# The constraints come first, because a load set after read_spef is timed
# without its wires until the SPEF is read again.
if {[info exists ::env(SPEF)]} {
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
}

# Write the constraints
if {[info exists ::env(SDC)]} {
    write_sdc $::env(SDC)
}

# Write the abstract
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# Write the timing model
if {[info exists ::env(TIMING_MODEL)]} {
    write_timing_model -library_name sumo_topaz_$::env(CORNER) $::env(TIMING_MODEL)
}
