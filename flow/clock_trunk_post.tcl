# Repair on the designed clock tree

set block [ord::get_db_block]

# Read the constraints again with the tree built, so that port budgets count from the flops' mean arrival
# The port delays of the placed design are removed first, because sta::clear_sta leaves a stale pin
# behind after the tree builder has run on the tap nets (ORD-2018, or a crash in repair_design).
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_sdc $::env(BEARDFISH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

# Size the clock buffers and add the tap feeders, then read the constraints once more for the new mean
source [file join [file dirname [info script]] clock_feeders.tcl]
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_sdc $::env(BEARDFISH_SDC)
estimate_parasitics -placement

# Report the SRAM clock lead at each corner
foreach corner {slow fast} {
    set flop_arrival [mean_clock_arrival clk_core $corner]
    foreach name $::sram_clock_pins {
        set arrival [sram_clock_arrival $name $corner]
        puts [format "clock_trunk: %s %s clock at %.3f ns, %.3f ns ahead of the flops' mean %.3f ns" $name $corner $arrival [expr {$flop_arrival - $arrival}] $flop_arrival]
    }
}

# Repair slew, setup and hold on the built tree
repair_design_helper
repair_timing_helper
detailed_placement

# Size up any clock buffer whose loads lost their slew in legalization
estimate_parasitics -placement
set upsized [size_failing]
puts "clock_trunk: $upsized clock buffers sized again after legalization"
if {$upsized} {
    detailed_placement
    estimate_parasitics -placement
}
time_taps "after legalization"
puts [format "clock_trunk: SRAM lead %.3f ns at slow and %.3f ns at fast on the flops' mean" [sram_lead slow] [sram_lead fast]]
check_placement -verbose

# Check the clock nets for the cells that the cell list bars there
set banned 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $::env(CLOCK_BANNED_CELLS)} {
            puts "clock_trunk: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) on clock net [$net getName]"
            incr banned
        }
    }
}
if {$banned} {
    utl::error FLW 964 "$banned cells barred from clock nets sit on them."
}
