# Routed-database repair

# Repairs slew, capacitance, fanout and hold on a routed database with extracted wires, then routes
# only the nets that changed and extracts them. Round ECO_ROUND reads ECO_INPUT (.odb, .sdc and the
# nominal .spef) and writes ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS_DIR)/rc_corners.tcl

# Read the platform's cell Liberty and the kit's own as corners of their own
# Sign-off reads the flow platform's cell Liberty (revision 0.1.3). The kit ships revision 0.1.4, whose
# tables differ for 81 cells and which an integrator may read: on the database of run final-54344b0 it
# gave -0.011 ns of setup at slow and -0.029 ns of hold at fast. The repair therefore meets both.
set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
define_corners slow fast slow_kit fast_kit
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
        if {[string match sg13g2_stdcell_* [file tail $library]]} {
            set library $kit_cells/[file tail $library]
        }
        read_liberty -corner ${corner}_kit $library
    }
}
set eco_round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
read_db $input.odb
read_sdc $input.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the scan enable for hold as in shift mode
# The flow's constraints leave scan_en free and without hold checks, so shift-mode hold at the scan
# enable pins was never repaired. In shift mode scan_en arrives at the clock's mean arrival.
unset_path_exceptions -hold -from [get_ports scan_en]

# Report what the routed database misses
proc report_misses {when} {
    puts "eco: $when"
    foreach corner {slow fast slow_kit fast_kit} {
        puts [format "eco: %s setup %.3f ns, hold %.3f ns" $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
read_corner_spefs $input.spef $::env(RESULTS_DIR)/6_0_round${eco_round}_input
report_misses "before round $eco_round"

# Note every instance with its place, master and nets, to find what a repair adds, moves, resizes or removes
proc note_instances {} {
    set noted [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
        dict set noted [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
    }
    return $noted
}

# Size the added buffers for the nets that they drive
# Nets that the repair makes carry no extracted wire, so it sees none and picks drive-1 buffers even
# for nets that run along an SRAM edge. Each added buffer gets the drive that its net's length needs.
proc size_added_buffers {before} {
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock_balance_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set box [$net getTermBBox]
        set length [expr {[ord::dbu_to_microns [$box dx]] + [ord::dbu_to_microns [$box dy]]}]
        set master [expr {$length > 250.0 ? "sg13g2_buf_8" : $length > 80.0 ? "sg13g2_buf_4" : ""}]
        if {$master eq "" || [[$inst getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr resized
    }
    puts "eco: $resized added buffers sized for their nets"
}

# Route the nets of every added, moved or resized instance again, then repair antennas
# One round of antenna repair left a Metal3 antenna at ratio 407 after the second detailed route, so
# rounds repeat.
# A buffer that the setup repair removes joins its two nets, whose old wires then no longer meet the
# pins, so the nets of removed instances are routed again too.
proc route_changes {before round} {
    set block [ord::get_db_block]
    set touched [dict create]
    set present [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    # Nets that lost a load to a new driver keep wires to that load, so they are routed again too
    if {[info exists ::eco_moved_nets]} {
        foreach net $::eco_moved_nets {
            dict set touched [$net getName] $net
        }
    }
    set removed 0
    dict for {name noted} $before {
        if {[dict exists $present $name] || ![llength [lindex $noted 2]]} continue
        incr removed
        foreach net_name [lindex $noted 2] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set touched $net_name $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round, $removed connected instances removed, [dict size $touched] nets to route again"

    global_connect
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    set antenna_round 0
    while {[check_antennas] && $antenna_round < 4} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
        incr antenna_round
    }
    if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
        utl::warn FLW 951 "Antenna violations remain after $antenna_round repair rounds."
    }
}

# Repair the round's misses
# The first round balances the clock branches, and both repair the design rules, hold and setup. The second
# reads the first round's result in a session of its own, because after an incremental routing the
# resizer takes its wires from the global routes and then sees the extraction's hold misses as met
# (a trial in one session found 36 endpoints under the margin, reported 0.050 ns without a change, and
# the extraction read 0.036 ns after it). In a new session the extraction stays on every net that the
# repair leaves alone, as in the first round.
set before [note_instances]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# The first round's new wires can take an SRAM output over its load limit, so both rounds check it
source $::env(ECO_SCRIPTS_DIR)/eco_limits.tcl
if {$eco_round == 1} {
    source $::env(ECO_SCRIPTS_DIR)/clock_balance.tcl
}
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
size_added_buffers $before
detailed_placement
check_placement -verbose
route_changes $before $eco_round

# Fill and write the result
set output $::env(ECO_OUTPUT)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area
write_db $output.odb
write_sdc -no_timestamp $output.sdc

# Extract the new wires and report the round
# The database is written first, because extraction orders the wires in a form that the router then
# rejects (DRT-1010, non-orthogonal wire) when the next round reads it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
read_corner_spefs $output.spef $output
report_misses "after round $eco_round"
