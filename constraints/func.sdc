# times in ps, capacitance in fF
source flow/chains.tcl
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name link_clk -period 1000 [get_ports link_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only and take twice the derate
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# test pins
# scan and test mode are held off here, and shift is timed as a mode of its own. The flow
# sets flow_test_pins_free to leave both free, so that one run also repairs the shift paths.
if {![info exists ::flow_test_pins_free] || !$::flow_test_pins_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The flow repairs only the hold paths of both pins. The shift mode bounds the delay of
    # scan_en to every register, and test_mode is set before a test and held, so no mode
    # times its setup.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# drivers and loads
set phy_inputs [get_ports {phy_rx_valid phy_rx_sop phy_rx_data[*] phy_tx_ready}]
set phy_outputs [get_ports {phy_rx_ready phy_tx_valid phy_tx_data[*] phy_tx_beat[*] phy_tx_seq[*]}]
set fabric_inputs [get_ports {fab_tx_accept[*] fab_rx_send fab_rx_flit[*] fab_rx_tag[*] fab_rx_beat[*] fab_rx_src[*]
    fab_cr_valid fab_cr_vc fab_cr_tile[*]}]
set fabric_outputs [get_ports {fab_tx_send[*] fab_tx_flit[*] fab_rx_accept}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 $phy_outputs
set_load 10 [concat $fabric_outputs $ring_outputs [get_ports {scan_out[*]}]]

# phy interface, link_clk
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 350 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 350 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# fabric port, core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 450 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# ring node, ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# scan chains, each on its own clock
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set clock [lindex $scan_chain_clocks $chain]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan enable and test mode
# both count from the core clock, so their paths into the link and ring domains are
# bounded as crossings
set test_inputs [get_ports {scan_en test_mode}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.4 * 909}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# resets
# the reset ports are asynchronous and meet a synchronizer in their own domain, so they
# are bounded like a crossing instead of being timed against a clock
set reset_ports [get_ports {core_rst_n link_rst_n ring_rst_n}]
set_max_delay 909 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# With test_mode left free in the flow, each reset port reaches its domain's gated ready
# output through the test-mode reset bypass. That path exists only in test mode, which the
# shift mode times, so the flow does not repair it against the functional output budget.
if {[info exists ::flow_test_pins_free] && $::flow_test_pins_free} {
    set_false_path -from $reset_ports -to [get_ports {phy_rx_ready ring_in_ready}]
}

# clock domain crossings
# the three clocks are asynchronous and cross only through synchronizers and
# qualified holding registers, so every crossing is bounded to one core period
foreach launch {core_clk link_clk ring_clk} {
    foreach capture {core_clk link_clk ring_clk} {
        if {$launch eq $capture} {
            continue
        }
        set_max_delay 909 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
