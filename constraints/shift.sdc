# times in ps, capacitance in fF
source flow/chains.tcl
source /opt/signoff/sdc.tcl

# clocks, all at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only and take twice the derate
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# test mode
# shift mode loads the chains with test mode on, which also hands the resets to their ports
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set phy_inputs [get_ports {phy_rx_valid phy_rx_sop phy_rx_data[*] phy_tx_ready}]
set phy_outputs [get_ports {phy_rx_ready phy_tx_valid phy_tx_data[*] phy_tx_beat[*] phy_tx_seq[*]}]
set fabric_inputs [get_ports {fab_tx_accept[*] fab_rx_send fab_rx_flit[*] fab_rx_tag[*] fab_rx_beat[*] fab_rx_src[*]
    fab_cr_valid fab_cr_vc fab_cr_tile[*]}]
set fabric_outputs [get_ports {fab_tx_send[*] fab_tx_flit[*] fab_rx_accept}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# phy interface, link_clk
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 4000 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 4000 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# fabric port, core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 4000 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# ring node, ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# scan chains, each on its own clock
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set outside [at_mean_arrival [lindex $scan_chain_clocks $chain]]
    set_input_delay {*}$outside -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# test mode
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]

# scan enable
# scan_en is left free, so the registers behind every clock gate are clocked. It reaches the
# registers and gates of all three clocks, which shift asynchronously, so like the resets it
# is bounded from the port by one core period instead of counting from one clock. It has no
# hold check, because the tester changes it only away from the edges of the shift clocks.
set_max_delay 909 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# resets
# the reset ports are asynchronous and meet a synchronizer in their own domain, so they
# are bounded like a crossing instead of being timed against a clock
set reset_ports [get_ports {core_rst_n link_rst_n ring_rst_n}]
set_max_delay 909 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# In test mode each reset port reaches its domain's gated ready output through the reset
# bypass. The reset ports are held inactive while the chains shift, so that path never
# toggles in this mode.
set_false_path -from $reset_ports -to [get_ports {phy_rx_ready ring_in_ready}]

# clock domain crossings
# the three clocks stay asynchronous while shifting, and the chains never mix
# them, so the functional bound on every crossing is kept
foreach launch {core_clk link_clk ring_clk} {
    foreach capture {core_clk link_clk ring_clk} {
        if {$launch eq $capture} {
            continue
        }
        set_max_delay 909 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
