set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
}
read_db $out/6_route.odb
set block [ord::get_db_block]
file mkdir $out/reports

# parasitics of the routed block, extracted by flow/eco_extract.tcl, read into each corner
read_spef -corner ss $out/6_eco_start.spef
read_spef -corner ff $out/6_eco_start.spef
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Setup is judged in the functional mode and hold with the shift paths, as in the earlier
# repair stages, so the test pins stay free here.
set ::flow_test_pins_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set test_pins [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_R}
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

proc worst {delay} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return 0.0
    }
    return [get_property [lindex $paths 0] slack]
}

set_case_analysis 0 $test_pins
set setup_start [worst max]
unset_case_analysis $test_pins
set hold_start [worst min]
set slews_start [sta::max_slew_violation_count]
set caps_start [sta::max_capacitance_violation_count]
puts [format "eco: start setup %.1f ps hold %.1f ps, %d slew and %d capacitance violations" \
    $setup_start $hold_start $slews_start $caps_start]

# The stage passes the database through unchanged when the routed block meets every check.
if {$setup_start >= 0.0 && $hold_start >= 0.0 && $slews_start == 0 && $caps_start == 0} {
    puts "eco: no violations, database unchanged"
    write_db $out/6_eco.odb
    exit
}

# connections and places before the edit
set before_pins [dict create]
set before_places [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set before_pins [$net getName] [lsort $pins]
}
foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# repair
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
global_route -start_incremental
set_case_analysis 0 $test_pins
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 2 -max_passes 50
unset_case_analysis $test_pins
repair_timing -hold -hold_margin 2

# Unchanged cells are locked, so that legalization moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_places $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before_places $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or whose cells moved lose their wires and are routed again.
set dirty {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    set moved 0
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins "[$inst getName]/[[$term getMTerm] getName]"
        set name [$inst getName]
        if {![dict exists $before_places $name] || [lindex [dict get $before_places $name] 0] ne [$inst getLocation]
            || [lindex [dict get $before_places $name] 1] ne [[$inst getMaster] getName]} {
            set moved 1
        }
    }
    set name [$net getName]
    if {$moved || ![dict exists $before_pins $name] || [dict get $before_pins $name] ne [lsort $pins]} {
        lappend dirty $net
    }
}
foreach net $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $dirty] nets to route again"
global_route -end_incremental -congestion_report_file $out/reports/6_eco_congestion.rpt

# fill and route
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose
# The new buffers and fillers take their supplies before the router reads them: their
# supply pins would otherwise stand as unconnected shapes on the rails.
global_connect
detailed_route -output_drc $out/reports/6_eco_drc.rpt -droute_end_iter 30 -verbose 1
set violations 0
if {[file exists $out/reports/6_eco_drc.rpt]} {
    set channel [open $out/reports/6_eco_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "eco: detailed route violations $violations"

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/6_eco.odb

# timing of the repaired block, on its own extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_eco_end.spef
read_spef -corner ss $out/6_eco_end.spef
read_spef -corner ff $out/6_eco_end.spef
set_case_analysis 0 $test_pins
set setup_end [worst max]
unset_case_analysis $test_pins
set hold_end [worst min]
puts [format "eco: end setup %.1f ps hold %.1f ps, %d slew and %d capacitance violations, %d router markers" \
    $setup_end $hold_end [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $violations]
