# Routed-database repair

# Repairs slew, capacitance, fanout and hold on the routed database with the flow's extracted wires,
# then routes only the nets that changed. The flow's final report times the result. Reads 6_final of
# ECO_SOURCE_DIR and writes 6_1_fill of this variant,
# from which the flow's final report and GDS steps go on.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the scan enable for hold as in shift mode
# The flow's constraints leave scan_en free and without hold checks, so shift-mode hold at the scan
# enable pins was never repaired. In shift mode scan_en arrives at the clock's mean arrival.
unset_path_exceptions -hold -from [get_ports scan_en]

# Report what the routed database misses
# The flow's final report extracted the wires. Each corner reads that extraction, because with both
# corners loaded a single read leaves the fast corner's hold off.
proc report_misses {when} {
    puts "eco: $when"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
foreach corner {slow fast} {
    read_spef -corner $corner $source_dir/6_final.spef
}
report_misses "before repair"

# Note every instance and its place, to find what the repair adds or moves
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair without the filler cells, with global routing following the edits
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(ECO_SCRIPTS_DIR)/clock_balance.tcl
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Size the added buffers for the nets that they drive
# Nets that the repair makes carry no extracted wire, so it sees none and picks drive-1 buffers even
# for nets that run along an SRAM edge. Each added buffer gets the drive that its net's length needs.
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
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
detailed_placement
check_placement -verbose

# Unroute the nets of every added, moved or resized instance
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# Route the changed nets, repair antennas and fill
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Repair antennas until the router leaves none
# One round left a Metal3 antenna at ratio 407 after the second detailed route, so rounds repeat.
set antenna_round 0
while {[check_antennas] && $antenna_round < 4} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    incr antenna_round
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
    utl::warn FLW 951 "Antenna violations remain after $antenna_round repair rounds."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_design_area
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
