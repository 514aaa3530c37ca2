# Slow-corner SDF of a routed database

set odb $::env(TIMED_ODB)
set sdc $::env(TIMED_SDC)
set work $::env(TIMED_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

# Read the slow Liberty views as the flow does
define_corners slow
read_liberty -corner slow $platform/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_db $odb
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the slow extraction corner, scaling the nominal SPEF as the final report does
if {$::env(TIMED_SPEF) eq ""} {
    puts "timed-sdf: no SPEF, pin loads only"
} elseif {[string match *_slow.spef $::env(TIMED_SPEF)]} {
    read_spef -corner slow $::env(TIMED_SPEF)
    puts "timed-sdf: read [file tail $::env(TIMED_SPEF)]"
} else {
    source $::env(PROJECT_DIR)/flow/rc_corners.tcl
    read_corner_spefs $::env(TIMED_SPEF) $work/parasitics
    file delete $work/parasitics_fast.spef
}

puts [format "timed-sdf: slow setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Time the preset and clear arcs too
# OpenSTA leaves them out by default, so the SDF would give every flop a zero delay from RESET_B to Q.
set sta_preset_clear_arcs_enabled 1

write_sdf -divider . -digits 4 -no_timestamp $work/design.sdf
puts "timed-sdf: wrote $work/design.sdf"

# List where each instance sits, for grouping the netlist into tiles
set locations [open $work/locations.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $locations "[$inst getName] [join [$inst getLocation]]"
}
close $locations
