set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# slow and fast corners
define_corners ss ff
foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
}
read_db $out/4_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::flow_test_pins_free 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is an average over M1 to M3. The tree is
# routed on M4 to M7, so its wires are estimated with M5.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_R}

# flavours
# The few RVT cells that repair chose in placement are swapped to their LVT twins, so that
# the block holds LVT and SLVT only. The kit's fast RVT Liberty also lacks arcs that its
# slow one has (STA-1111).
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
        $inst swapMaster $master
        incr swapped
    }
}
puts "cts: $swapped RVT cells swapped to LVT"

# The delay cells are freed for hold repair, which otherwise strings BUFx2 cells. The
# platform bars them with every other xp cell. Slew and setup repair may not use them: on
# the first routed block of the gated RTL, a wire buffer of HB1xp67 (87 to 99 ps) sat on
# the worst setup path, so each repair stage bars them again until its hold repair.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# macro clock pins off the tree
# The tree builder would give the 22 macros a tree of their own, clocked well before the
# registers. Their clock pins are taken off here and joined to the register tree below.
# A pin behind its own clock gate stays on the gate, and the gate's clock pin is taken off
# in its place, so that the macro keeps its place in the tree.
set macro_clocks {}
set macro_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set term [$inst findITerm [get_property $pin lib_pin_name]]
        set driver [[$term getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set term [[$driver getInst] findITerm CLK]
            incr macro_gates
        }
        lappend macro_clocks [list $inst $term [$term getNet]]
        $term disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree, $macro_gates of them through their gates"

# clock tree
# LVT buffers only, so the tree sees one flavour at every corner
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# tree walk
# Every net from a clock port down through the tree's buffers and the clock gates, with a
# flag that says whether it drives registers, gates or macros directly.
proc walk_tree {net gated} {
    set found {}
    set sinks 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            # the tree builder's dummy loads drive nothing
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[walk_tree [$output getNet] $gated]
            }
        } else {
            incr sinks
            if {[string match ICG* $master] && [$term getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
                lappend found {*}[walk_tree [[$inst findITerm GCLK] getNet] 1]
            }
        }
    }
    lappend found [list $net $gated [expr {$sinks > 0}]]
    return $found
}

# wide leaves
# On the first routed block one leaf net spanned 71 um with six registers behind a BUFx8,
# took 114 um of wire and reached 71.5 ps of clock slew at TT, over the 60 ps limit. A leaf
# buffer's net whose sinks and driver span more than 60 um is split along its longer side:
# the half farther from the driver gets a buffer of the same master at its centre, driven
# from the same net as the first, and each half is checked again.
set leaf_limit [expr {60 * $dbu}]
set leaf_splits 0
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_leaf {net} {
    global block leaf_limit leaf_splits
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return
    }
    set source [$driver getInst]
    lassign [centre_of $source] source_x source_y
    set sinks {}
    set xs [list $source_x]
    set ys [list $source_y]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        lassign [centre_of [$term getInst]] x y
        lappend sinks [list $x $y $term]
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || $width + $height <= $leaf_limit} {
        return
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    # the half whose centre lies farther from the driver moves
    set centres {}
    foreach group [list $low $high] {
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 0]
            incr y [lindex $sink 1]
        }
        lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    }
    set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $source_x) + abs([lindex $centre 1] - $source_y)}}]
    set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
    set moved [lindex [list $low $high] $far]
    lassign [lindex $centres $far] x y
    set buffer [odb::dbInst_create $block [$source getMaster] clkbuf_split_$leaf_splits]
    set branch [odb::dbNet_create $block clknet_split_$leaf_splits]
    incr leaf_splits
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    foreach sink $moved {
        set term [lindex $sink 2]
        $term disconnect
        $term connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    split_leaf $net
    split_leaf $branch
}
# far leaves
# On the first routed block of the gated RTL, the tree builder left leaf buffers 47 to 127 um
# from the registers that they drive (link_clk leaves, and leaves of the egress queue gates
# 32 to 47 um), and those registers reached 60 to 84 ps of clock slew at TT. A leaf buffer
# whose registers' centre lies more than 25 um away is moved to that centre before the
# split, so that the wire runs on the buffer's input, where the level above drives it.
set leaf_offset [expr {25 * $dbu}]
set leaf_moves 0
proc centre_leaf {net} {
    global leaf_offset leaf_moves
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return
    }
    set source [$driver getInst]
    lassign [centre_of $source] source_x source_y
    set x 0
    set y 0
    set count 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        lassign [centre_of [$term getInst]] term_x term_y
        incr x $term_x
        incr y $term_y
        incr count
    }
    if {$count == 0} {
        return
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    if {abs($x - $source_x) + abs($y - $source_y) <= $leaf_offset} {
        return
    }
    set box [$source getBBox]
    $source setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $source setPlacementStatus PLACED
    incr leaf_moves
}
foreach port {core_clk link_clk ring_clk} {
    foreach node [walk_tree [[$block findBTerm $port] getNet] 0] {
        lassign $node net gated drives
        if {$drives} {
            centre_leaf $net
            split_leaf $net
        }
    }
}
puts "cts: $leaf_moves leaf buffers moved to their registers' centre, more than 25 um away"
puts "cts: $leaf_splits leaf buffers added to split leaves wider than 60 um"

# macros hung on the register tree
# A macro clock pin loads 25 fF, so a leaf buffer with its registers and two such pins
# reached 106 ps of slew. Each macro gets a BUFx12f of its own instead, driven from the
# net one level above the nearest leaf buffer. The macro is then clocked about 20 ps
# ahead of its registers, which covers part of its 50 ps input hold time.
set leaves_of [dict create]
set pins_of [dict create]
foreach entry $macro_clocks {
    lassign $entry inst term net
    dict lappend pins_of [list [$inst getName] [$net getName]] $term
}
set macro_buffers 0
dict for {key terms} $pins_of {
    lassign $key inst_name root
    set net [$block findNet $root]
    if {![dict exists $leaves_of $root]} {
        set leaves {}
        foreach node [walk_tree $net 0] {
            lassign $node leaf gated drives
            if {!$gated && $drives && $leaf ne $net} {
                lappend leaves $leaf
            }
        }
        dict set leaves_of $root $leaves
    }
    lassign [[lindex $terms 0] getAvgXY] found term_x term_y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_of $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $term_x) + abs(([$box yMin] + [$box yMax]) / 2 - $term_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $root for $inst_name"
    }
    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set upper [$feed getFirstOutput]
    if {$upper ne "NULL" && [regexp {^BUF} [[[$upper getInst] getMaster] getName]]} {
        set feed [[[$upper getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_macro_$macro_buffers]
    set branch [odb::dbNet_create $block clknet_macro_$macro_buffers]
    incr macro_buffers
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    foreach term $terms {
        $term connect $branch
    }
    $buffer setLocation $term_x $term_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s beside %s, %.1f um away" $inst_name [$buffer getName] [$leaf_buffer getName] \
        [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# fabric accept registers a buffer later
# The two UNLOAD candidates (u_egress.front_* and back_*) load from fab_tx_accept in the
# same cycle, at the end of the block's longest input path, and the gated subtrees put the
# mean arrival that port budgets count from behind their leaves. Their clock pins are taken
# a buffer below their leaves, which moves them towards that mean.
set late_terms [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_egress\.(front|back)_} [$inst getName]]} {
        continue
    }
    set term [$inst findITerm CLK]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        dict lappend late_terms [[$term getNet] getName] $term
    }
}
set late_buffers 0
dict for {name terms} $late_terms {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkbuf_late_$late_buffers]
    set branch [odb::dbNet_create $block clknet_late_$late_buffers]
    incr late_buffers
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $branch
    set x 0
    set y 0
    foreach term $terms {
        $term disconnect
        $term connect $branch
        lassign [centre_of [$term getInst]] term_x term_y
        incr x $term_x
        incr y $term_y
    }
    $buffer setLocation [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
    $buffer setPlacementStatus PLACED
}
puts "cts: [dict size $late_terms] leaves of the fabric accept registers behind $late_buffers buffers"
detailed_placement

# trunk rule
# Double width is not in the width tables of M4 to M7 (0.024 then 0.12 um, 0.032 then 0.16 um),
# so the trunk takes double spacing at the minimum width.
set tech [ord::get_db_tech]
set width {}
set spacing {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend width $name [expr {double([$layer getWidth]) / $dbu}]
    lappend spacing $name [expr {($name in {M4 M5 M6 M7} ? 2.0 : 1.0) * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $width -spacing $spacing
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk 0
foreach port {core_clk link_clk ring_clk} {
    foreach node [walk_tree [[$block findBTerm $port] getNet] 0] {
        lassign $node net gated drives
        if {!$drives} {
            $net setNonDefaultRule $trunk_rule
            incr trunk
        }
    }
}
puts "cts: $trunk trunk nets take the double spacing rule"

# constraints again, with port delays counted from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/func.sdc
report_clock_skew

# setup repair at ss
# Setup is repaired in the functional mode, with scan enable and test mode held low as
# sign-off holds them. Left free, scan enable reaches every register as a core_clk input
# at 909 ps, a bound that no mode has.
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
estimate_parasitics -placement
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_design
repair_timing -setup -setup_margin 10 -max_passes 50 -verbose

# hold repair at ff, with the shift paths
unset_case_analysis $test_pins
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

write_db $out/5_cts.odb
