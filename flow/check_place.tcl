# stops the flow on an unconstrained endpoint, a constraint that matches nothing,
# an illegal placement or macro, or an unconnected supply pin
foreach lib [split $::env(LIBS_SS)] {
    read_liberty $lib
}
set global [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"}]
set placed $::env(OUT_DIR)/[expr {$global ? "4_gpl.odb" : "4_place.odb"}]
if {[catch {read_db $placed} read_error]} {
    puts "check: $placed cannot be read: $read_error"
    exit 2
}
set block [ord::get_db_block]
set misses 0

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# bad inputs, each on the first macro by name in the database in memory
proc move_macro {inst x y orient} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

set names [lsort [lmap inst $macros {$inst getName}]]
if {[llength $names]} {
    set first [$block findInst [lindex $names 0]]
    lassign [$first getLocation] first_x first_y
    set first_orient [$first getOrient]
    set first_box [$first getBBox]
    set core_box [$block getCoreArea]
    set micron [$block getDbUnitsPerMicron]
    set inward [expr {([$first_box yMin] + [$first_box yMax]) < ([$core_box yMin] + [$core_box yMax]) ? 1 : -1}]
}
if {[info exists ::env(CHECK_MOVE_MACRO)] && [llength $names] > 1} {
    move_macro $first {*}[[$block findInst [lindex $names 1]] getLocation] $first_orient
    puts "check: [lindex $names 0] moved onto [lindex $names 1]"
}

# one micron past the core edge nearest to it
if {[info exists ::env(CHECK_MACRO_OUTSIDE)] && [llength $names]} {
    if {$inward > 0} {
        move_macro $first $first_x [expr {[$core_box yMin] - $micron}] $first_orient
    } else {
        move_macro $first $first_x [expr {[$core_box yMax] - [$first_box getDY] + $micron}] $first_orient
    }
    puts "check: [lindex $names 0] moved one micron past the core edge"
}

if {[info exists ::env(CHECK_MACRO_TURNED)] && [llength $names]} {
    move_macro $first $first_x $first_y R90
    puts "check: [lindex $names 0] turned R90"
}

# rows are cut around each macro with a halo of 1.08 um, so two microns reach the rows
if {[info exists ::env(CHECK_MACRO_ON_ROWS)] && [llength $names]} {
    move_macro $first $first_x [expr {$first_y + $inward * 2 * $micron}] $first_orient
    puts "check: [lindex $names 0] moved two microns towards the rows"
}

# constraints that match nothing
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
sta::redirect_string_begin
read_sdc $sdc
set read_messages [sta::redirect_string_end]
puts -nonewline $read_messages
foreach line [split $read_messages "\n"] {
    if {[regexp {not found|no match} $line]} {
        puts "check: unmatched constraint: $line"
        incr misses
    }
}

# unconstrained endpoints
# the first stage of each reset synchronizer is bounded only by the reset ports' maximum
# delay, which check_setup does not count, so exactly those three are allowed
set allowed {u_core_reset.stage_first u_link_reset.stage_first u_ring_reset.stage_first}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
foreach line [split $setup_messages "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
        continue
    }
    regsub {(\$_\S*)?/[^/]+$} $endpoint {} register
    if {$register ni $allowed} {
        puts "check: unconstrained endpoint $line"
        incr misses
    }
}

# placement
# Cells are not yet on rows after global placement, so only the macros are judged there.
if {!$global} {
    sta::redirect_string_begin
    set placement_status [catch {check_placement -verbose} placement_error]
    set placement_messages [sta::redirect_string_end]
    if {$placement_status} {
        puts "check: illegal placement: $placement_error"
        incr misses
    }
}

# macros
set core [$block getCoreArea]
if {![llength $macros]} {
    puts "check: illegal macro: the block holds no macro"
    incr misses
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check: illegal macro: $name is [$inst getPlacementStatus], not fixed"
        incr misses
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        puts "check: illegal macro: $name is turned [$inst getOrient]"
        incr misses
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "check: illegal macro: $name is off the manufacturing grid"
        incr misses
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: illegal macro: $name leaves the core"
        incr misses
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[string compare [$other getName] $name] > 0 && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check: illegal macro: $name overlaps [$other getName]"
            incr misses
        }
    }
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
            [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            puts "check: illegal macro: [$inst getName] stands on row [$row getName]"
            incr misses
        }
    }
}

# every cell placed
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        puts "check: [$inst getName] is not placed"
        incr misses
    }
}

# supplies
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 10} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
if {$floating > 0} {
    puts "check: $floating supply pins unconnected"
    incr misses
}

puts "check: $misses misses"
if {$misses > 0} {
    exit 1
}
