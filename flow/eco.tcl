set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
}
# The first round repairs the routed block. A repair judges its new and rerouted nets without
# their routed wires, so a clock pin or a path can come out of the repair's own route worse
# than the repair took it. When the end gate fails, the next round repairs the failed
# database on its own extraction (ECO_ROUND, up to three rounds, run by the Makefile).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
    set start_odb $out/6_route.odb
    set start_spef $out/6_eco_start.spef
} else {
    set start_odb $out/6_eco_round[expr {$round - 1}].odb
    set start_spef $out/6_eco_round[expr {$round - 1}].spef
}
puts "eco: round $round from [file tail $start_odb] and [file tail $start_spef]"
read_db $start_odb
set block [ord::get_db_block]
file mkdir $out/reports

# parasitics of the routed block, extracted by flow/eco_extract.tcl or by the end gate of
# the round before, read into each corner
read_spef -corner ss $start_spef
read_spef -corner ff $start_spef
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Setup is judged in the functional mode and hold with the shift paths, as in the earlier
# repair stages, so the test pins stay free here (eco_constraints in flow/eco_gate.tcl).
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set test_pins [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_R}
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

source [file join [file dirname [info script]] eco_gate.tcl]
eco_constraints

# Hold is repaired to 5 ps at every corner, because hold at FF is the thinnest figure of
# the signed-off block. Setup is repaired to 2 ps here, against 10 ps at the clock tree and
# 35 ps at global route, because routing has already taken its share of those margins.
set setup_margin 2
set hold_margin 5

set_case_analysis 0 $test_pins
set setup_start [worst max ss]
unset_case_analysis $test_pins
set hold_start [expr {min([worst min ff], [worst min ss])}]
set slews_start [sta::max_slew_violation_count]
set caps_start [sta::max_capacitance_violation_count]
set clock_slew_repair 55.0
set clock_slews_start [clock_sink_slews $clock_slew_repair]
puts [format "eco: start %d clock pins over %.0f ps of clock slew at SS" [llength $clock_slews_start] $clock_slew_repair]
puts [format "eco: start setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS, %d slew and %d capacitance violations" \
    $setup_start [worst min ff] [worst min ss] $slews_start $caps_start]
set scan_en_start [scan_en_slack]
set late_start [late_worst]
puts [format "eco: start scan_en %.1f ps within the repair bound at SS, fabric accept registers %.1f ps from the mean at SS" $scan_en_start $late_start]
set long_start [long_port_wires [port_wire_resistance $start_spef] $block $port_wire_limit]
puts [format "eco: start %d output port wires over %.0f ohm" [dict size $long_start] $port_wire_limit]
dict for {name ohms} $long_start {
    puts [format "eco:   %s %.0f ohm" $name $ohms]
}

# The first round passes the database through unchanged when the routed block meets every
# check with its margins.
if {$round == 1 && $setup_start >= $setup_margin && $hold_start >= $hold_margin && $slews_start == 0 && $caps_start == 0
    && [dict size $long_start] == 0 && [llength $clock_slews_start] == 0 && $scan_en_start >= $setup_margin
    && $late_start <= $late_repair} {
    puts "eco: margins met, database unchanged"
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

# clock leaves
# On the first closure pass of the gated RTL, ten registers on one leaf of the egress load
# gate, 21 to 35 um from their BUFx12f, reached 66.5 ps of clock slew at TT once routed,
# where the tree stage's estimate had read 34 ps. Each leaf with a register or gate clock
# pin over 55 ps at SS is first given a stronger buffer: the first of BUFx12f, BUFx16f and
# BUFx24 (of the driver's flavour) that brings every clock pin of the leaf under 55 ps. The
# net keeps its pins, so the choice and the timing repair below read the leaf's routed
# parasitics. A leaf that no buffer brings under the threshold is split once: the half of
# its pins farther from its buffer moves to a new buffer of the same master, driven from the
# same net as the first and set at their centre. The new and changed nets of a split have
# no parasitics in this session (the repair reports EST-0027 and takes them without wire),
# so the repair below misjudges the clock arrival behind a split leaf: on the first layout
# of the mended RTL, a split made the new branch 19 ps slower once routed than the repair
# had taken it, and four scan links behind it missed hold at FF by up to 2.8 ps. The end
# gate judges the result on the block's own extraction.
set leaves [dict create]
foreach entry $clock_slews_start {
    set net [[lindex $entry 1] getNet]
    dict set leaves [$net getName] $net
}
# worst clock slew over the register and gate clock pins of one leaf, the pins that
# clock_sink_slews judges
proc leaf_worst_slew {net} {
    set worst 0.0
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
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew eq "INF"} {
            error "eco: no clock slew at [$inst getName]/[[$term getMTerm] getName]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}
set clock_upsized 0
set to_split [dict create]
dict for {name net} $leaves {
    set driver [[$net getFirstOutput] getInst]
    set first [[$driver getMaster] getName]
    if {![regexp {^BUF[^_]*(_ASAP7_75t_[A-Z]+)$} $first -> flavour]} {
        error "eco: clock net $name over the slew threshold is driven by [$driver getName] ($first), no buffer"
    }
    set before [leaf_worst_slew $net]
    set chosen ""
    foreach size {BUFx12f BUFx16f BUFx24} {
        set master $size$flavour
        if {$master eq $first} {
            continue
        }
        if {[llength [get_lib_cells $master]] == 0} {
            error "eco: no library cell $master for the clock leaf $name"
        }
        replace_cell [$driver getName] $master
        set slew [leaf_worst_slew $net]
        if {$slew <= $clock_slew_repair} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        replace_cell [$driver getName] $first
        dict set to_split $name $net
        puts [format "eco: clock leaf %s stays over %.0f ps with BUFx24 (%.1f ps), to be split" $name $clock_slew_repair $slew]
    } else {
        incr clock_upsized
        puts [format "eco: clock leaf %s: %s %s to %s, worst clock pin %.1f to %.1f ps at SS" $name [$driver getName] $first $chosen $before $slew]
    }
}
puts "eco: $clock_upsized clock leaf buffers upsized"
set clock_splits 0
set split_index 0
dict for {name net} $to_split {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "eco: clock net $name over the slew threshold is driven by [$driver getName], no buffer"
    }
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $term]
    }
    if {[llength $sinks] < 2} {
        error "eco: clock net $name over the slew threshold has [llength $sinks] pins, too few to split"
    }
    set sinks [lsort -integer -decreasing -index 0 $sinks]
    set far [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
    set x 0
    set y 0
    foreach sink $far {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    while {[$block findInst clkbuf_eco_$split_index] ne "NULL" || [$block findNet clknet_eco_$split_index] ne "NULL"} {
        incr split_index
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_$split_index]
    set branch [odb::dbNet_create $block clknet_eco_$split_index]
    incr clock_splits
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    foreach sink $far {
        set term [lindex $sink 3]
        $term disconnect
        $term connect $branch
    }
    $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts [format "eco: clock leaf %s split, %d of %d pins to %s" $name [llength $far] [llength $sinks] [$buffer getName]]
}
puts "eco: $clock_splits clock leaves split"

# Each late buffer with a register over 40 ps from the mean takes the first of BUFx6f,
# BUFx8 and BUFx12f that brings all its registers within 40 ps.
set late_upsized 0
foreach inst [late_buffers] {
    set before [late_deviation $inst]
    if {$before <= $late_repair} {
        continue
    }
    set first [[[$block findInst $inst] getMaster] getName]
    set chosen ""
    foreach size {BUFx6f BUFx8 BUFx12f} {
        replace_cell $inst ${size}_ASAP7_75t_L
        set after [late_deviation $inst]
        if {$after <= $late_repair} {
            set chosen ${size}_ASAP7_75t_L
            break
        }
    }
    if {$chosen eq ""} {
        error [format "eco: late buffer %s stays %.1f ps from the mean with BUFx12f" $inst $after]
    }
    incr late_upsized
    puts [format "eco: late buffer %s %s to %s, %.1f to %.1f ps from the mean at SS" $inst $first $chosen $before $after]
}
puts "eco: $late_upsized late buffers upsized"

# scan_en repaired by sizing alone, so that its nets keep their routed parasitics: while
# the worst path from scan_en misses the repair bound, the buffer on it with the largest
# delay takes the next size of BUFx2, BUFx3, BUFx4, BUFx6f, BUFx8, BUFx12f, BUFx16f.
# (repair_timing -sequence sizeup met the bound too, but the repair_design that followed it
# stopped with RSZ-0074 on a net of the global route.)
set scan_en_ladder {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set scan_en_sized 0
for {set step 0} {$step < 100 && [scan_en_slack] < $setup_margin} {incr step} {
    set end [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -corner ss -group_path_count 1] 0]
    set points [get_property $end points]
    set best ""
    set best_delay 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set pin [get_property [lindex $points $i] pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set name [get_full_name $pin]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for $name on the path from scan_en"
        }
        if {![regexp {^(BUF[^_]*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} {
            continue
        }
        set rung [lsearch -exact $scan_en_ladder $size]
        if {$rung < 0 || $rung == [llength $scan_en_ladder] - 1} {
            continue
        }
        set delay [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
        if {$delay > $best_delay} {
            set best $inst
            set best_delay $delay
            set best_next [lindex $scan_en_ladder [expr {$rung + 1}]]_ASAP7_75t_L
        }
    }
    if {$best eq ""} {
        puts "eco: no buffer left to size on the worst path from scan_en"
        break
    }
    puts [format "eco: scan_en buffer %s %s to %s (%.1f ps)" [$best getName] [[$best getMaster] getName] $best_next $best_delay]
    replace_cell [$best getName] $best_next
    incr scan_en_sized
}
puts [format "eco: scan_en %.1f ps within the repair bound at SS after %d resizes" [scan_en_slack] $scan_en_sized]

set_case_analysis 0 $test_pins
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $setup_margin -max_passes 50
unset_case_analysis $test_pins
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin

# The driver of each long output wire is put at its pin, inside the core, and legalized there.
set core [$block getCoreArea]
set moved [dict create]
dict for {name ohms} $long_start {
    set bterm [$block findBTerm $name]
    set drivers {}
    foreach term [[$bterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        }
    }
    if {[llength $drivers] != 1} {
        error "eco: output $name has [llength $drivers] drivers, one expected"
    }
    set inst [lindex $drivers 0]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "eco: driver [$inst getName] of $name is [$inst getPlacementStatus], PLACED expected"
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    puts [format "eco: %s of %s moved from %.3f %.3f toward its pin, to %.3f %.3f before legalization" [$inst getName] $name \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $inst setLocation $x $y
    dict set moved [$inst getName] 1
}

# Unchanged cells are locked, so that legalization moves only new, resized and moved cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_places $name] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved $name]
        && [lindex [dict get $before_places $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_places $name]} {
        incr added
    } elseif {[lindex [dict get $before_places $name] 1] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized, [dict size $moved] moved to their pins"
dict for {name flag} $moved {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "eco:   %s legalized at %.3f %.3f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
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

# A wire that the first route cut at a tile edge keeps the cut as a square wire end. Where
# that end lies on a pin of its own net, the first iteration of the incremental route takes
# the pin into the tile beyond the edge even when every access point of the pin lies on the
# near side, and stops with DRT-1231. Tile edges are gcell lines, so such nets lose their
# wires and are routed again on their stored guides.
set grid_lines [dict create]
foreach x [[$block getGCellGrid] getGridX] {
    dict set grid_lines x$x 1
}
foreach y [[$block getGCellGrid] getGridY] {
    dict set grid_lines y$y 1
}
set dirty_names [dict create]
foreach net $dirty {
    dict set dirty_names [$net getName] 1
}
set decoder [odb::dbWireDecoder]
set cut_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $dirty_names [$net getName]]} {
        continue
    }
    set cuts {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y extension
            if {$extension == 0 && ([dict exists $grid_lines x$x] || [dict exists $grid_lines y$y])} {
                lappend cuts [list $x $y $layer]
            }
        }
    }
    if {[llength $cuts] == 0} {
        continue
    }
    set on_pin 0
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "eco: [$inst getName] has orientation $orient, which the wire check does not handle"
        }
        foreach cut $cuts {
            lassign $cut x y layer
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                continue
            }
            set dx [expr {$x - [$box xMin]}]
            set dy [expr {$y - [$box yMin]}]
            foreach pin [[$term getMTerm] getMPins] {
                foreach shape [$pin getGeometry] {
                    if {[$shape getTechLayer] ne $layer} {
                        continue
                    }
                    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                    if {$orient in {MY R180}} {
                        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    }
                    if {$orient in {MX R180}} {
                        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                    }
                    if {$dx >= $x0 && $dx <= $x1 && $dy >= $y0 && $dy <= $y1} {
                        set on_pin 1
                    }
                }
            }
        }
    }
    if {$on_pin} {
        lappend dirty $net
        incr cut_nets
    }
}
puts "eco: $cut_nets nets with a wire cut on a pin of their own at a tile edge"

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
file delete -force $out/reports/6_eco_drc.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/reports/6_eco_drc.rpt -droute_end_iter 30 -verbose 1

puts "eco: detailed route violations [router_markers $out/reports/6_eco_drc.rpt]"

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/6_eco.odb

eco_end_gate $out/6_eco.odb $out/reports/6_eco_drc.rpt $out/6_eco_end.spef $long_start
