# Reset assertion paths

# Sign-off's timing leaves the arcs through a flop's clear pin off, as OpenSTA does by default, so it
# times the release of a reset (recovery and removal) but not what the assertion does downstream. The
# core reset and the core copy of the link reset are asserted on clk_core edges so that their clears
# reach the registers that they do not clear within the cycle. This script turns the clear arcs on and
# times those paths at one corner in functional mode:
#   u_rst_sync_fifo  every register, clock-gate enable and SRAM pin that the copy's clears reach
#   u_rst_sync_core  the enables of the FIFO word and channel clock gates, whose contents must survive
#                    a core reset (the core reset clears every other register that it reaches)
# It also checks that neither synchronizer's flops are cleared from the pin, which would make the
# assertion asynchronous again.
# Inputs: RESET_ODB (final database without .odb), RESET_CORNER (slow or fast), PROJECT_DIR.

set project $::env(PROJECT_DIR)
set corner $::env(RESET_CORNER)
set database $::env(RESET_ODB)
set failures 0

proc fail {message} {
    global failures
    puts "reset_paths: FAIL $message"
    incr failures
}

# Load the corner's views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
define_corners $corner
switch $corner {
    slow {
        read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
    }
    fast {
        read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
    }
    default {
        puts "reset_paths: FAIL unknown corner '$corner'"
        exit 1
    }
}
read_db $database.odb

# Check that the synchronizers are not cleared from the pins
# A stage flop whose RESET_B traces back through buffers to a port would clear asynchronously.
set block [ord::get_db_block]
proc reset_origin {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return "port [$bterm getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            return "$master [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}
set stages 0
foreach inst [$block getInsts] {
    if {![regexp {^u_rst_sync_(core|fifo)\.u_rst_sync_stage[12]} [$inst getName]]} {
        continue
    }
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    incr stages
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName] has no net on RESET_B"
        continue
    }
    set origin [reset_origin $net]
    puts "reset_paths: [$inst getName] RESET_B from $origin"
    if {![string match "sg13g2_tiehi *" $origin]} {
        fail "[$inst getName] is cleared from $origin, so its reset asserts asynchronously"
    }
}
if {$stages != 4} {
    fail "found $stages synchronizer stage flops of u_rst_sync_core and u_rst_sync_fifo, expected 4"
}

# Time the assertion with the clear arcs on
set sta_preset_clear_arcs_enabled 1
read_sdc $project/constraints/beardfish_dec_func.sdc
source $project/flow/rc_corners.tcl
read_corner_spefs $database.spef [file join $::env(RESET_WORK) [file tail $database]]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Report the worst path of each endpoint group, leaving out the clear pins' own recovery and removal
proc time_assertion {name from to} {
    foreach {kind delay} {setup max hold min} {
        if {$to eq ""} {
            set paths [find_timing_paths -from $from -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
            set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        set count 0
        set worst ""
        set worst_pin ""
        foreach path $paths {
            set pin [get_full_name [$path pin]]
            if {[string match */RESET_B $pin]} {
                continue
            }
            incr count
            set slack [expr {[$path slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin $pin
            }
        }
        if {$count == 0} {
            fail "$name $kind: no path found through the clear arcs"
            continue
        }
        puts [format "reset_paths: %s %s worst %+.3f ns at %s, %d endpoints" $name $kind $worst $worst_pin $count]
        if {$worst < 0} {
            fail "$name $kind misses by [format %.3f [expr {-$worst}]] ns at $worst_pin"
        }
    }
}

set fifo_copy [get_pins u_rst_sync_fifo.u_rst_sync_stage2*/CLK]
set core_reset [get_pins u_rst_sync_core.u_rst_sync_stage2*/CLK]
set survivors [concat \
    [get_pins -hierarchical u_out.u_afifo.g_word*.u_icg_word.u_cell/GATE] \
    [get_pins -hierarchical u_out.u_afifo.g_entry*.u_icg_entry.u_cell/GATE]]
if {[llength $fifo_copy] != 1 || [llength $core_reset] != 1 || [llength $survivors] != 36} {
    fail "expected one last stage of each synchronizer and 36 FIFO clock-gate enables, found [llength $fifo_copy], [llength $core_reset] and [llength $survivors]"
} else {
    time_assertion "core copy of rst_link_n" $fifo_copy ""
    time_assertion "rst_core_n to the FIFO clock gates" $core_reset $survivors
}

if {$failures} {
    puts "reset_paths: $corner FAILED ($failures)"
    exit 1
}
puts "reset_paths: $corner passed"
