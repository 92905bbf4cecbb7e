# power of a placed or clock tree database before routing, for judging a change early:
#   LIBS="typical Liberty" ODB=build/sse/5_cts.odb PLATFORM_DIR=build/platform \
#   ACTIVITY=.../activity/activity.tcl OUT=folder openroad -exit -no_init scripts/power_estimate.tcl
# ACTIVITY is the workload activity that a power run of the sign-off command writes for the
# same netlist. Wires are estimated from the placement, so the figures are estimates and no
# check.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

namespace eval ::so {}
source $::env(ACTIVITY)
report_power -corner default

set table [open $::env(OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]] "\t"]
}
close $table
