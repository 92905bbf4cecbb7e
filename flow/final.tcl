set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
}
read_db $out/6_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]

# views
# The database and DEF are written ahead of extraction, which drops the router's patches.
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/6_final.v

# parasitics
# the kit has one set of extraction rules, read into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef

set ::flow_test_pins_free 0
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# slack by clock and corner
# each endpoint counts once, with its worst path, under the clock that captures it
file mkdir $out/reports
set summary [open $out/reports/6_final_timing.txt w]
foreach {check delay} {setup max hold min} {
    foreach corner {ss ff} {
        foreach clock {core_clk link_clk ring_clk} {
            set worst ""
            set total 0.0
            set failing 0
            foreach end [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
                set slack [get_property $end slack]
                set total [expr {$total + $slack}]
                incr failing
            }
            set paths [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock -group_path_count 1]
            if {[llength $paths]} {
                set worst [get_property [lindex $paths 0] slack]
            }
            set line [format "%-5s %-2s %-9s wns %8s ps  tns %10.1f ps  failing endpoints %d" $check $corner $clock \
                [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $total $failing]
            puts "final: $line"
            puts $summary $line
        }
    }
}
close $summary

report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format summary
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format summary
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} > $out/reports/6_final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} > $out/reports/6_final_hold.txt
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final_checks.txt
report_design_area
