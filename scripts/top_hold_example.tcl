# hold from phy_rx_ready into a flop of the top level, timed through the hand-off models or flat
set handoff $::env(HANDOFF_DIR)
set work $::env(EXAMPLE_WORK)
set reading $::env(EXAMPLE_READING)
set corner $::env(EXAMPLE_CORNER)
set port $::env(EXAMPLE_PORT)
file mkdir $work

# top level: the block and one capture flop on the port
set netlist $work/top.v
set channel [open $netlist w]
puts $channel "module top (input link_clk, input test_mode, input scan_en, output captured);
  wire ready;
  sse_top u_block (.link_clk(link_clk), .test_mode(test_mode), .scan_en(scan_en), .$port\(ready));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(link_clk), .D(ready), .QN(captured));
endmodule"
close $channel

define_corners $corner
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
switch $reading {
    models {
        read_liberty -max $handoff/sse_top_func_${corner}.lib
        read_liberty -min $handoff/sse_top_func_${corner}_early.lib
    }
    late {
        read_liberty $handoff/sse_top_func_${corner}.lib
    }
    flat {
        read_verilog $handoff/sse_top.v
    }
    default {
        error "example: EXAMPLE_READING is '$reading', models, late or flat expected"
    }
}
read_verilog $netlist
link_design top
if {$reading eq "flat"} {
    read_spef -path u_block $handoff/sse_top.spef
}

# The clock is propagated, as at a chip's top level. With an ideal clock OpenSTA takes the model's
# clock tree latency back out of its clock-to-output, the early and the late latency on opposite
# sides. No derate is set.
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_propagated_clock [get_clocks link_clk]
set_case_analysis 0 [get_ports {test_mode scan_en}]

set ends [find_timing_paths -path_delay min -to [get_pins u_capture/D] -group_path_count 1]
if {[llength $ends] != 1} {
    error "example: no hold path to u_capture/D"
}
set end [lindex $ends 0]
set arrival [sta::time_sta_ui [$end data_arrival_time]]
set slack [sta::time_sta_ui [$end slack]]

# a path object lasts only until the next search
set late [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to [get_pins u_capture/D] -group_path_count 1] 0] data_arrival_time]]
report_checks -path_delay min -to [get_pins u_capture/D] -fields {capacitance slew} -digits 2
puts [format "example: %s %s, %s: earliest arrival at u_capture/D %.2f ps, latest %.2f ps, hold slack %.2f ps" \
    $reading $corner $port $arrival $late $slack]
