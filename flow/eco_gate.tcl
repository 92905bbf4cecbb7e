# Output port wires
# A timing view tabulates each output's clock-to-output against the total capacitance of the
# port's net, lumped at its driver, so the resistance of the wire from the driver to the pin
# adds delay that the view leaves out: about R times the external load, of which a part is
# made up by the wire's shielding of the driver. On the closing run's routed block the output
# buffer of fab_tx_flit[253] drove 2.0 kOhm of wire, routed 83 um round to a pin 23 um away,
# and the views read its clock-to-output 6.7 to 9.3 ps early at 10.3 fF of external load,
# about 0.4 of R times that load. At 1 kOhm and the 6.5 fF that the views check adds to such
# a net, 0.4 of R times the load is 2.6 ps, inside the check's 3 ps. The driver of each output
# whose net has more than this resistance is moved to the pin, and the net is routed again.
set port_wire_limit 1000.0

# Resistance of each output port's net in a SPEF: the sum of its resistors, which is the
# resistance from the driver to the pin where the net has no other load, and more where it has.
proc port_wire_resistance {path} {
    set channel [open $path r]
    set found [dict create]
    set section ""
    set ports {}
    set ohms 0.0
    set nets 0
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set section net
            set ports {}
            set ohms 0.0
            incr nets
        } elseif {$section eq ""} {
            continue
        } elseif {[string match {\*CONN*} $line]} {
            set section conn
        } elseif {[string match {\*CAP*} $line]} {
            set section cap
        } elseif {[string match {\*RES*} $line]} {
            set section res
        } elseif {[string match {\*END*} $line]} {
            foreach port $ports {
                dict set found $port $ohms
            }
            set section ""
        } elseif {$section eq "conn" && [string match {\*P *} $line]} {
            if {[llength $line] < 3} {
                error "eco: unread connection '$line' in $path"
            }
            if {[lindex $line 2] eq "O"} {
                lappend ports [lindex $line 1]
            }
        } elseif {$section eq "res" && [string trim $line] ne ""} {
            if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
                error "eco: unread resistor '$line' in $path"
            }
            set ohms [expr {$ohms + [lindex $line 3]}]
        }
    }
    close $channel
    if {$nets == 0} {
        error "eco: no net in $path"
    }
    return $found
}

proc long_port_wires {resistances block limit} {
    set long [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $resistances $name]} {
            error "eco: output $name has no net in the parasitics"
        }
        if {[dict get $resistances $name] > $limit} {
            dict set long $name [dict get $resistances $name]
        }
    }
    return $long
}

proc worst {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        error "eco: no $delay path at $corner to judge"
    }
    return [get_property [lindex $paths 0] slack]
}

# Clock slew on the clock pins of registers and clock gates, macros aside (their pins have
# limits of their own). Sign-off holds these pins to 60 ps at TT. Clock wires dominate these
# slews, so SS reads a little above TT (70.6 against 66.5 ps on the worst pin of the first
# closure pass), and the stage judges them at SS, on the safe side. Returns a list of
# {slew_ps iterm} of every such pin over the threshold, worst first.
proc clock_sink_slews {threshold} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(BUF|INV)} [$master getName]]} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
            if {[llength $pin] != 1} {
                error "eco: no timing pin for [$inst getName]/[[$term getMTerm] getName]"
            }
            set slew [get_property $pin slew_max_rise]
            if {$slew eq "" || $slew eq "INF"} {
                error "eco: no clock slew at [$inst getName]/[[$term getMTerm] getName]"
            }
            if {$slew > $threshold} {
                lappend found [list $slew $term]
            }
        }
    }
    return [lsort -real -decreasing -index 0 $found]
}
set clock_slew_limit 60.0

# The router writes its marker report only when markers remain.
proc router_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $violations
}

# End gate of the stage, on the database in memory, which has been written to the file odb.
# The block is extracted to the file spef and timed on it; markers are read from the router's
# report. A failing database is renamed to 6_eco_failed.odb beside odb and the session exits 1.
# long_start holds the port wires that were over the limit before the repair.
proc eco_end_gate {odb report spef long_start} {
    global port_wire_limit
    set block [ord::get_db_block]
    set test_pins [get_ports {scan_en test_mode}]
    set violations [router_markers $report]

    # timing of the repaired block, on its own extraction
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    set_case_analysis 0 $test_pins
    set setup_end [worst max ss]
    unset_case_analysis $test_pins
    set hold_end [expr {min([worst min ff], [worst min ss])}]
    set slews_end [sta::max_slew_violation_count]
    set caps_end [sta::max_capacitance_violation_count]
    puts [format "eco: end setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS, %d slew and %d capacitance violations, %d router markers" \
        $setup_end [worst min ff] [worst min ss] $slews_end $caps_end $violations]
    global clock_slew_limit
    set clock_slews_end [clock_sink_slews $clock_slew_limit]
    puts [format "eco: end %d clock pins over %.0f ps of clock slew at SS" [llength $clock_slews_end] $clock_slew_limit]
    set resistances_end [port_wire_resistance $spef]
    set long_end [long_port_wires $resistances_end $block $port_wire_limit]
    puts [format "eco: end %d output port wires over %.0f ohm" [dict size $long_end] $port_wire_limit]
    dict for {name ohms} $long_end {
        puts [format "eco:   %s %.0f ohm" $name $ohms]
    }
    dict for {name ohms} $long_start {
        puts [format "eco:   %s %.0f ohm before, %.0f ohm after" $name $ohms [dict get $resistances_end $name]]
    }

    # A database with markers or violations is kept aside for inspection and fails the stage.
    set reasons {}
    if {$violations > 0} {
        lappend reasons "$violations router markers in [file tail $report]"
    }
    if {$setup_end < 0.0} {
        lappend reasons [format "setup %.1f ps at SS" $setup_end]
    }
    if {$hold_end < 0.0} {
        lappend reasons [format "hold %.1f ps" $hold_end]
    }
    if {$slews_end > 0} {
        lappend reasons "$slews_end slew violations"
    }
    if {$caps_end > 0} {
        lappend reasons "$caps_end capacitance violations"
    }
    foreach entry [lrange $clock_slews_end 0 9] {
        lassign $entry slew term
        lappend reasons [format "clock slew %.1f ps at SS on %s/%s" $slew [[$term getInst] getName] [[$term getMTerm] getName]]
    }
    dict for {name ohms} $long_end {
        lappend reasons [format "output port wire %s %.0f ohm, over %.0f ohm" $name $ohms $port_wire_limit]
    }
    if {[llength $reasons] > 0} {
        foreach reason $reasons {
            puts "eco: fails on $reason"
        }
        set failed [file join [file dirname $odb] 6_eco_failed.odb]
        file rename -force $odb $failed
        puts "eco: FAIL, database kept as [file tail $failed]"
        exit 1
    }
    puts "eco: PASS"
}
