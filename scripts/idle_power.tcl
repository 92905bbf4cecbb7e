set work $::env(IDLE_WORK)
set step $::env(IDLE_STEP)
set netlist $::env(IDLE_NETLIST)

foreach lib $::env(IDLE_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design sse_top

# constraints session
# The functional constraints are read as for the hand-off, with the test pins held and
# clocks propagated. Only their port drivers and loads go on to the power session, and the
# cell groups are taken here, where the clocks are defined.
if {$step eq "constraints"} {
    set ::flow_test_pins_free 0
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    write_sdc -digits 9 $work/mode.sdc

    set groups [open $work/groups.txt w]
    foreach inst [all_registers -cells] {
        puts $groups "sequential [string map {\\ {}} [get_full_name $inst]]"
    }
    foreach pin [get_pins -hierarchical * -filter {direction == output}] {
        if {[llength [get_property $pin clocks]]} {
            puts $groups "clock [string map {\\ {}} [get_full_name [$pin instance]]]"
        }
    }
    close $groups
    foreach clock [all_clocks] {
        puts "idle_power: clock [get_full_name $clock] period [get_property $clock period] ns,\
            [llength [all_registers -clock $clock]] registers"
    }
    exit
}

# power session
# The parasitics are read with the divider that the file names, as sign-off reads them.
set spef $::env(IDLE_SPEF)
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $work/ports.sdc

# activity of every net from the window of the dump
source $work/activity.tcl
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [info exists idle_activity($name)]} {
        sta::set_power_input_port_activity $port {*}$idle_activity($name)
    }
}
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists idle_activity($name)]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin {*}$idle_activity($name)
    }
}

# per instance, in mW
set table [open $work/instances.tsv w]
set left [open $work/unannotated.txt w]
puts $table "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set count 0
set missing 0
set physical 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    # tap and other physical cells have neither Liberty nor signal pins
    if {[$inst liberty_cell] eq "NULL"} {
        if {[llength [get_pins -quiet -of_objects $inst]]} {
            puts "idle_power: no Liberty for $cell"
            incr missing
        } else {
            incr physical
        }
        continue
    }
    set figures [lmap watts [sta::instance_power $inst [sta::cmd_scene]] {format %.6e [expr {$watts * 1e3}]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$figures] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr count
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            puts $left [get_full_name $pin]
        }
    }
}
close $table
close $left
puts "idle_power: pins $count"
puts "idle_power: cells without Liberty $missing"
puts "idle_power: physical cells $physical"

report_power -digits 6 > $work/report_power.txt
