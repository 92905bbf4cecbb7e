# Detailed routing of the globally routed database: its guides, routing layers (M2 to M7,
# clocks from M4), repaired netlist and fillers come from the global route stage.
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_db $out/5_grt.odb
file mkdir $out/reports

# The router stops at zero markers or after its last iteration. The cap bounds the run time
# of the stage; markers that remain after it are counted here and left to the sign-off
# design rule check, not waived.
detailed_route -output_drc $out/reports/6_route_drc.rpt -output_maze $out/reports/6_route_maze.log \
    -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1

# The router writes its marker report only when markers remain.
set violations 0
if {[file exists $out/reports/6_route_drc.rpt]} {
    set channel [open $out/reports/6_route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "route: detailed route violations $violations"

# supplies of the added cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/6_route.odb
