set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
}
read_db $out/5_cts.odb
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The constraints come first, since the router takes its clock nets and their layers from
# the clocks. The test pins stay free for hold repair.
estimate_parasitics -placement
set ::flow_test_pins_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set test_pins [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_R}
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
file mkdir $out/reports

# global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Over the macros only M5 to M7 are free, so every horizontal wire that crosses an expect and
# mask column takes M6 beside its straps. With the platform's 0.25 on every layer, 189 edges
# overflowed (128 on M6, 56 on M4), and with 0.15 on M4 to M7 the placement of RTL 00aad90
# still left 22 (14 on M6, 7 on M4) in two bands along the top edge of the lower macro
# row. The horizontal layers above the pins therefore keep 0.05.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

# The router stops on overflow after its congestion table and map are written, and the
# database is kept for a look at the map. Passing means an overflow of 0.
if {[catch {global_route -verbose -congestion_report_file $out/reports/5_route_congestion.rpt} message]} {
    write_db $out/5_route_congested.odb
    error "route: global route failed, map in $out/reports/5_route_congestion.rpt: $message"
}
puts "route: global route overflow 0"

# timing with global route parasitics
estimate_parasitics -global_routing
set_case_analysis 0 $test_pins
report_worst_slack -max
report_tns
unset_case_analysis $test_pins
report_worst_slack -min

# repair on global route parasitics
# Setup is repaired in the functional mode and hold with the shift paths, as in the tree
# stage. Rerouting the repaired nets moves the slack again (-36 ps after one round), so a
# second round follows. Detailed routing then cost 21 ps of setup and 7.6 ps of hold on
# the first routed block, and 20 ps of setup (+25.4 to +5.3 ps in the core clock) on the
# first routed block of the gated RTL, so the setup margin is 35 ps. Slews on the first
# block rose past the limit on 4 pins (0.333 ns against 0.32 at SS) once routed, and on 5
# nets of the gated block with a margin of 10%, whose repair in the ECO stage put a wire
# buffer on a 37-load net of the worst path (-14.5 ps); slew and capacitance are therefore
# repaired with a margin of 20%. The delay cells serve hold repair alone.
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    set_case_analysis 0 $test_pins
    set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 35 -max_passes 50
    unset_case_analysis $test_pins
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin 10
    detailed_placement
    if {[catch {global_route -end_incremental -congestion_report_file $out/reports/5_route_congestion_repair.rpt} message]} {
        write_db $out/5_route_congested.odb
        error "route: global route after repair failed: $message"
    }
    puts "route: global route overflow after repair round $round 0"

    estimate_parasitics -global_routing
    set_case_analysis 0 $test_pins
    report_worst_slack -max
    report_tns
    unset_case_analysis $test_pins
    report_worst_slack -min
}
check_placement -verbose

# antennas
# The ASAP7 technology LEF carries no antenna rules, so check_antennas is expected to find
# nothing. Any violation it does find is repaired by layer jumpers, because the kit has no diode.
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -jumper_only
    set antennas [check_antennas]
    if {$antennas > 0} {
        error "route: $antennas antenna violations left"
    }
}
puts "route: antenna violations $antennas"

# fill
# Rows are filled before detailed routing, so that the router sees the decap cells' metal.
# Each flavour needs fillers of its own implant.
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose

# The database of this stage holds the guides, the fillers and the repaired netlist, so that
# detailed routing restarts from it.
write_db $out/5_grt.odb
