# Beardfish-DEC timing constraints

source /opt/signoff/sdc.tcl

# The flow reads this file alone (mode flow): functional clocks, with scan_en and test_mode free so that
# shift paths get hold repair. beardfish_dec_func.sdc and beardfish_dec_shift.sdc set their mode and case analysis, then source this file.
if {![info exists ::constraint_mode]} {
    set ::constraint_mode flow
}
set mode $::constraint_mode
if {$mode ni {flow func shift}} {
    error "constraint_mode must be flow, func or shift, not '$mode'"
}

# Budgets by mode
# In shift mode both clock ports carry the 40 ns tester clock. The stream ports keep their share of the
# period (65% and 45%), and the scan ports get half of it each way.
if {$mode eq "shift"} {
    set core_period 40.0
    set link_period 40.0
    set stream_budget 26.0
    set output_budget 18.0
} else {
    set core_period 9.708
    set link_period 16.0
    set stream_budget 6.3
    set output_budget 7.2
}
set scan_core_budget [expr {0.5 * $core_period}]
set scan_link_budget [expr {0.5 * $link_period}]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]

# Setup uncertainty is 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {ceil(30.0 * $link_period) / 1000.0}] [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_link}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
# Liberty's fanout limit of 8 is tighter than the 20 of the specification, so it is the one set here.
set_max_transition 1.5 [current_design]
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Demodulator stream and status, on clk_core
set core_edge [at_mean_arrival clk_core]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tdest s_axis_tlast}]
set stream_outputs [get_ports {s_axis_tready stat_shot_done stat_error[*]}]
set_input_delay {*}$core_edge -max $stream_budget $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max $stream_budget $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# Output stream, on clk_link
set link_edge [at_mean_arrival clk_link]
set_input_delay {*}$link_edge -max $output_budget [get_ports m_axis_tready]
set_input_delay {*}$link_edge -min 0.0 [get_ports m_axis_tready]
set link_outputs [get_ports {m_axis_tdata[*] m_axis_tdest[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$link_edge -max $output_budget $link_outputs
set_output_delay {*}$link_edge -min 0.0 $link_outputs

# Scan chains
# Chains 0 to 6 end on clk_core flops. Chain 7 carries the clk_link flops at its tail, so scan_out[7] is on clk_link.
set_input_delay {*}$core_edge -max $scan_core_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max $scan_core_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_output_delay {*}$link_edge -max $scan_link_budget [get_ports {scan_out[7]}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {scan_out[7]}]

# Scan enable in shift mode
if {$mode eq "shift"} {
    set_input_delay {*}$core_edge -max $scan_core_budget [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
}

# Test ports in the flow
if {$mode eq "flow"} {
    set_input_delay {*}$core_edge 0.0 [get_ports {scan_en test_mode}]
    # The flow leaves scan_en and test_mode free and bounds them like asynchronous inputs, because they reach
    # flops of both clocks. One core period keeps their trees buffered.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_en test_mode}]
    # No hold check applies from these static test ports in the flow.
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Resets
# rst_core_n, and the core copy of rst_link_n, are asserted and released through two-flop synchronizers
# in clk_core; rst_link_n is asserted directly in the link domain and released through its synchronizer
# (all bypassed in test_mode). Each port is referred to its own clock, and one period of the faster clock
# bounds the spread of the assertion.
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$link_edge 0.0 [get_ports rst_link_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_link_n}]
# The reset ports have no clock, so their hold check is not timed.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# Clock-domain crossings
# Synchronizer flops carry u_sync or u_rst_sync in their instance names.
proc domain_registers {clock want_synchronizers} {
    set found {}
    foreach register [all_registers -cells -clock [get_clocks $clock]] {
        set synchronizer [regexp {u_(rst_)?sync} [get_full_name $register]]
        if {$synchronizer == $want_synchronizers} {
            lappend found $register
        }
    }
    if {![llength $found]} {
        error "no [expr {$want_synchronizers ? {synchronizer} : {data}}] register found on $clock"
    }
    return [get_pins -of_objects $found -filter "direction == input && name == D"]
}
set core_synchronizers [domain_registers clk_core 1]
set link_synchronizers [domain_registers clk_link 1]
set link_data [domain_registers clk_link 0]

# Gray pointers, reset copies and status flags reach the other clock only through a synchronizer.
# Half a period of the faster clock (clk_core) bounds each path. Since every path also takes more
# than zero, the Gray bits of one count arrive within half a source period of each other, so at most
# one bit is in flight when the other side samples.
set synchronizer_bound [expr {$core_period / 2.0}]
set_max_delay -ignore_clock_latency $synchronizer_bound -from [get_clocks clk_core] -to $link_synchronizers
# The first synchronizer stage resolves the crossing, so no hold check applies to it.
set_false_path -hold -from [get_clocks clk_core] -to $link_synchronizers
# Same bound for the link-to-core pointers and flags, by the reasoning above.
set_max_delay -ignore_clock_latency $synchronizer_bound -from [get_clocks clk_link] -to $core_synchronizers
# The first synchronizer stage resolves the crossing, so no hold check applies to it.
set_false_path -hold -from [get_clocks clk_link] -to $core_synchronizers

# FIFO words are written on clk_core and read on clk_link once the synchronized write pointer covers them,
# so they are stable for at least one core period when read. The bound keeps that margin.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $link_data
# The write pointer qualifies each word, so no hold check applies across the FIFO.
set_false_path -hold -from [get_clocks clk_core] -to $link_data

# Scan hop between the trees
if {$mode in {flow func}} {
    set link_scan_inputs [get_pins -quiet -of_objects [all_registers -cells -clock [get_clocks clk_link]] -filter "name == SCD"]
    if {[llength $link_scan_inputs]} {
        # Chain 7 passes from a clk_core flop into the clk_link flops. That hop only shifts, with both clocks
        # at 40 ns, and case analysis on scan_en does not remove the SCD check, so with the functional clocks
        # its setup gets the crossing bound. Its hold check stays, for repair.
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $link_scan_inputs
    }
}
