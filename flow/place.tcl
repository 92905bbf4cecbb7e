set out $::env(OUT_DIR)
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
read_db $out/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan swap
# SDFH has the same QN = !D as DFFHQN while SE is low, so the swap keeps the function.
# In shift each cell inverts, so a chain of n cells passes scan_in inverted n times.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[123]_ASAP7_75t_(L|R|SL))$} [[$inst getMaster] getName] -> suffix]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFH$suffix] ${name}_swap]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan: $swapped flops swapped"

set plain {}
foreach cell [all_registers -cells] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        lappend plain "[get_full_name $cell] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}

# scan_en and test_mode stay free in the flow, so that shift paths are repaired too
set ::flow_test_pins_free 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*}

# global placement
remove_buffers

# the target density lies a fifth of the way from the uniform floor to full, as in the stock flow
set floor [gpl::get_global_placement_uniform_density]
set density [expr {$floor + (1.0 - $floor) * 0.2 + 0.01}]
puts "place: density $density over a floor of $floor"
global_placement -timing_driven -routability_driven -density $density

# macro clock gates beside their pins
# A gate on a macro clock pin is set just outside the macro's edge at that pin, so that
# its output wire stays short. Legalization later takes it to the nearest free site.
set macro_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set gate [$driver getInst]
        lassign [$term getAvgXY] found pin_x pin_y
        set width [[$gate getMaster] getWidth]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set gate_x [expr {[$box xMin] - $width}]
        } else {
            set gate_x [$box xMax]
        }
        $gate setLocation $gate_x $pin_y
        $gate setPlacementStatus PLACED
        incr macro_gates
    }
}
puts "place: $macro_gates macro clock gates set beside their pins"

# chain membership by clock
source flow/chains.tcl
set dbu [$block getDbUnitsPerMicron]
set domain_of [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $domain_of $inst]} {
            error "scan: [$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
        }
        dict set domain_of $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
        error "scan: [$inst getName] is clocked by none of $scan_chain_clocks"
    }
}

# a synchronizer's first stage travels with its last stage, so no chain ends on it
proc unit_of {members} {
    set box [[lindex $members 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}
set last_stage [dict create]
dict for {inst clock} $domain_of {
    set name [$inst getName]
    if {[string match *stage_last* $name]} {
        dict set last_stage [regsub {\$.*} $name {}] $inst
    }
}
set units [dict create]
dict for {inst clock} $domain_of {
    set name [$inst getName]
    if {[string match *stage_last* $name]} {
        continue
    }
    set members [list $inst]
    if {[string match *stage_first* $name]} {
        set key [string map {stage_first stage_last} [regsub {\$.*} $name {}]]
        if {![dict exists $last_stage $key]} {
            error "scan: synchronizer stage $name has no last stage"
        }
        lappend members [dict get $last_stage $key]
        dict unset last_stage $key
    }
    dict lappend units $clock [unit_of $members]
}
dict for {key inst} $last_stage {
    dict lappend units [dict get $domain_of $inst] [unit_of [list $inst]]
}

# chain order
# Each domain is cut into bands of equal flop count along the strip. Within a band the chain
# runs up and down columns 5 um wide from west to east, which keeps the shift wires short.
set column [expr {5 * $dbu}]
set chains {}
dict for {clock list} $units {
    set indices [lsearch -all $scan_chain_clocks $clock]
    set count 0
    foreach unit $list {
        incr count [llength [lindex $unit 2]]
    }
    set limit [expr {($count + [llength $indices] - 1) / [llength $indices]}]
    puts "scan: $clock has $count flops on [llength $indices] chains, at most $limit a chain"
    if {$limit > 1024} {
        error "scan: $clock needs more chains in flow/chains.tcl, $limit flops a chain is over 1,024"
    }
    set bands [lrepeat [llength $indices] {}]
    set taken 0
    foreach unit [lsort -integer -index 0 $list] {
        set band [expr {min($taken * [llength $indices] / $count, [llength $indices] - 1)}]
        lset bands $band [concat [lindex $bands $band] [list $unit]]
        incr taken [llength [lindex $unit 2]]
    }
    foreach index $indices band $bands {
        set x_start [lindex [lsort -integer -index 0 $band] 0 0]
        set keyed {}
        foreach unit $band {
            lassign $unit x y members
            set slot [expr {($x - $x_start) / $column}]
            set along [expr {$slot % 2 ? -$y : $y}]
            lappend keyed [list $slot $along $members]
        }
        set flops {}
        foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend flops {*}[lindex $unit 2]
        }
        dict set chains $index [list $clock $flops]
    }
}

# stitching
# the tie cell and buffers that held scan_out low go once nothing reads them
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            return
        }
        if {[$term isOutputSignal]} {
            lappend drivers $inst
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set input [$inst findITerm A]
        set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$source ne "NULL"} {
            remove_unread $source
        }
    }
}

# PLACE_STOP=global ends the run here with its own database and chain list, for CI.
# The full flow runs on unchanged, so its placement is the same as without the switch.
set stop_global [expr {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"}]
set chain_list [expr {$stop_global ? "4_gpl_chains.txt" : "scan_chains.txt"}]

set enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set core [$block getCoreArea]
set list_file [open $out/$chain_list w]
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock flops
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $enable
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # The RTL ties scan_out low. In the functional mode it stays low here too: the chain's
    # end reaches its port through an AND2 with test_mode, which shift and capture hold high.
    # A port that toggled with the last flop, and was unknown until that flop was loaded,
    # would cost power and show unknowns at the level above.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie [$port getNet]
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $gated
    $port connect $gated
    set pin_box [$port getBBox]
    set gate_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
    set gate_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    remove_unread $tie

    puts $list_file "chain $index $clock [llength $flops]"
    foreach inst $flops {
        puts $list_file [regsub -all {\\([][])} [$inst getName] {\1}]
    }
}
close $list_file

# fanout trees
# The resizer strings the loads of a wide net on one chain (scan_en got 30 buffers and 2.8 ns).
# Such nets get a tree instead: loads are split in halves along the longer side until a group
# is small, each group gets a buffer at its centre, and so on up to the driver.
# Nets of more than twice the group size get a tree. With four times (64 loads) as the
# bound, repair left one BUFx6f driving 49 loads spread over about 40 um, and the routed
# wire took their slew to 0.347 ns at SS against the limit of 0.32 ns
# (runs/09_make_signoff.rst).
proc split_groups {members size} {
    if {[llength $members] <= $size} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]]
}

set tree_fanout 16
set tree_master [$db findMaster BUFx4_ASAP7_75t_L]
set tree_count 0
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 2 * $tree_fanout} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set clocked 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK"} {
            set clocked 1
            break
        }
    }
    if {!$clocked} {
        lappend wide_nets $net
    }
}
foreach net $wide_nets {
    set level {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set box [[$term getInst] getBBox]
            lappend level [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
        }
    }
    set loads [llength $level]
    set depth 0
    while {[llength $level] > $tree_fanout} {
        set next {}
        foreach group [split_groups $level $tree_fanout] {
            set buffer [odb::dbInst_create $block $tree_master tree_buffer_$tree_count]
            set branch [odb::dbNet_create $block tree_net_$tree_count]
            incr tree_count
            [$buffer findITerm Y] connect $branch
            set x 0
            set y 0
            foreach member $group {
                lassign $member member_x member_y term
                $term disconnect
                $term connect $branch
                incr x $member_x
                incr y $member_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
        }
        set level $next
        incr depth
    }
    foreach member $level {
        [lindex $member 2] connect $net
    }
    puts "place: [$net getName] drives $loads loads through a tree $depth buffers deep"
}

# stop after global placement
if {$stop_global} {
    # supplies of the swapped flops, scan gates and tree buffers
    global_connect
    write_db $out/4_gpl.odb
    exit
}

# repair and legalization
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# setup repair on legal places, so that the tree starts from a placement near timing
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement

# legalization lengthens a few nets past the slew limit, so repair runs once more on legal places
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells that scan, repair and legalization added
global_connect
estimate_parasitics -placement

# timing at ss
# each endpoint counts once, with its worst path, under the clock that captures it
set worst [dict create]
set total [dict create]
set failing [dict create]
foreach end [find_timing_paths -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $end slack]
    if {![dict exists $worst $name]} {
        dict set worst $name $slack
        dict set total $name 0.0
        dict set failing $name 0
    }
    if {$slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
    if {$slack < 0} {
        dict incr failing $name
        dict set total $name [expr {[dict get $total $name] + $slack}]
    }
}
file mkdir $out/reports
set summary [open $out/reports/4_place_timing.txt w]
foreach name [lsort [dict keys $worst]] {
    set line [format "%-9s wns %8.1f ps  tns %11.1f ps  failing endpoints %d" $name [dict get $worst $name] \
        [dict get $total $name] [dict get $failing $name]]
    puts $line
    puts $summary $line
}
close $summary
report_worst_slack -max
report_tns
report_checks -path_group core_clk -group_path_count 20 -endpoint_path_count 1 -format summary
report_checks -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} > $out/reports/4_place_core_clk.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out/reports/4_place_checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/4_place_checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/4_place.odb
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/4_place.v
