# Metal-only ECO

# Reads the released database ECO_BASE (.odb, .sdc, .spef), applies the patch ECO_PATCH and writes
# ECO_OUTPUT. The patch only connects spare cells and moves pins between nets, so every cell keeps
# its master and place, and only the touched nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS_DIR)/rc_corners.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
set base $::env(ECO_BASE_PATH)
read_db $base.odb
read_sdc $base.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc report_slack {when} {
    foreach corner {slow fast} {
        puts [format "eco_metal: %s, %s setup %.3f ns, hold %.3f ns" $when $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
}

# Time the base
read_corner_spefs $base.spef $::env(RESULTS_DIR)/6_0_base
report_slack "base"

# Note every cell's master and place, and every net's pins
proc note_cells {} {
    set noted [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set noted [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $noted
}
proc note_pins {} {
    set noted [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set noted [$net getName] [lsort $pins]
    }
    return $noted
}
set cells_before [note_cells]
set pins_before [note_pins]

# Patch commands
# eco_net makes a new net, eco_pin_net gives the net on a pin, and eco_connect moves a pin onto a net.
# Moving a spare input off its tie net is the cut that frees it.
proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 970 "Net $name exists already."
    }
    odb::dbNet_create $block $name
    puts "eco_metal: new net $name"
    return $name
}

proc eco_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "No cell $inst_name."
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 972 "Cell $inst_name has no pin $pin."
    }
    return $iterm
}

proc eco_pin_net {inst_name pin} {
    set net [[eco_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 973 "$inst_name/$pin is not connected."
    }
    return [$net getName]
}

proc eco_connect {inst_name pin net_name} {
    set iterm [eco_iterm $inst_name $pin]
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 974 "No net $net_name."
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} return
        $iterm disconnect
        puts "eco_metal: cut [plain $inst_name]/$pin from [plain [$old getName]]"
    }
    $iterm connect $net
    puts "eco_metal: [plain $inst_name]/$pin on [plain $net_name]"
}

# Clock arrival of a pin at the slow corner, from the base's extraction
proc eco_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set arrival [[$paths next] arrival]
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
        $paths finish
    }
    return $latest
}

# Find a net with room in the buffer tree of a reference net
# The walk goes up from the reference net through buffers and inverters to the tree's root, then down
# through buffers and inverters again, so a clock gate ends it and a clock leaf found this way carries
# the reference's clock ungated. Liberty's fanout limit of 8 binds every net, so only nets with fewer
# than 8 loads qualify. A register's clock takes the leaf with room whose flops arrive closest to the
# reference register's at slow, among those driven within 100 um of the new register, because a leaf
# farther away would take a long new branch and move its other flops.
proc eco_tree_net {reference_net inst_name pin} {
    set block [ord::get_db_block]
    set target [eco_iterm $inst_name $pin]
    set box [[$target getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [expr {$pin eq "CLK"}]
    set net [$block findNet $reference_net]
    set reference ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
            set reference $iterm
            break
        }
    }
    if {$clock} {
        if {$reference eq ""} {
            utl::error FLW 975 "Clock net [plain $reference_net] clocks no flop to compare arrivals with."
        }
        set reference_arrival [eco_arrival $reference]
    }

    # Walk up to the root
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }

    # Walk down and keep the nets with room
    set candidates {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        set sink ""
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            incr loads
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [$inst findITerm [expr {[string match *inv_* $master] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            } elseif {[string match sg13g2_sdfrbp* $master] && $sink eq ""} {
                set sink $iterm
            }
        }
        if {$loads >= 8 || $driver eq "" || ($clock && $sink eq "")} continue
        set driver_box [$driver getBBox]
        set distance [ord::dbu_to_microns [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]]
        set offset [expr {$clock ? abs([eco_arrival $sink] - $reference_arrival) : 0.0}]
        lappend candidates [list [$net getName] $distance $offset $loads]
    }
    if {![llength $candidates]} {
        utl::error FLW 981 "No net with room in the tree of [plain $reference_net] for [plain $inst_name]/$pin."
    }
    set near {}
    foreach candidate $candidates {
        if {[lindex $candidate 1] <= 100.0} { lappend near $candidate }
    }
    if {$clock && [llength $near]} {
        set best [lindex [lsort -real -index 2 $near] 0]
    } else {
        set best [lindex [lsort -real -index 1 $candidates] 0]
    }
    lassign $best name distance offset loads
    puts [format "eco_metal: %s/%s on %s (%d loads), driver %.1f um away, arrival %.3f ns from the reference" \
        [plain $inst_name] $pin [plain $name] $loads $distance [expr {1e9 * $offset}]]
    return $name
}

# Free the spares for the patch
# The flow holds spare gates and tie nets dont_touch, which also blocks connecting them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} { $net setDoNotTouch 0 }
}

# Apply the patch
source $::env(FASTROUTE_TCL)
global_route -start_incremental
puts "eco_metal: patch $::env(ECO_PATCH)"
source $::env(ECO_PATCH)

# Hold the base layers
# Every cell must keep its master, place and orientation, and no cell may come or go.
set cells_after [note_cells]
if {[dict size $cells_after] != [dict size $cells_before]} {
    utl::error FLW 976 "The patch added or removed cells ([dict size $cells_before] before, [dict size $cells_after] after)."
}
dict for {name noted} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $noted} {
        utl::error FLW 977 "The patch changed cell [plain $name]."
    }
}

# Find the touched nets and the spares used
set pins_after [note_pins]
set touched {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
    }
}
dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name]} {
        utl::error FLW 978 "The patch removed net [plain $name]."
    }
}
set used {}
foreach name $touched {
    if {[string match spare_*_tie_* $name]} continue
    foreach pin [dict get $pins_after $name] {
        set cell [lindex $pin 0]
        if {[string match spare_* $cell] && ![string match *_tie* $cell] && $cell ni $used} { lappend used $cell }
    }
}
puts "eco_metal: [llength $touched] nets touched: [join [lmap name $touched { plain $name }] {, }]"
puts "eco_metal: [llength $used] spare cells used: [join [lsort $used] {, }]"

# Hold the spares used to the patch's own list
set listed {}
set list_file [open $::env(ECO_SPARES)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend listed $line
}
close $list_file
if {[lsort $listed] ne [lsort [lmap name $used { plain $name }]]} {
    utl::error FLW 984 "The patch uses the spares [join [lsort [lmap name $used { plain $name }]] {, }], but its list names [join [lsort $listed] {, }]."
}

# Hold every touched net to the fanout limit
foreach name $touched {
    set loads [llength [lsearch -all -not [lmap iterm [[$block findNet $name] getITerms] { $iterm isOutputSignal }] 1]]
    if {$loads > 8} {
        utl::error FLW 982 "Net [plain $name] has $loads loads after the patch, over Liberty's fanout limit of 8."
    }
}

# Hold the unused spares again
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst getName] in $used || [[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} { $net setDoNotTouch 1 }
}

# Note the wire of every untouched net
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set signature {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
    return $signature
}
set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    dict set wires_before [$net getName] [wire_signature $net]
}

# Route the touched nets again
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# Keep the patch on Metal2 to Metal4, so that Via4 and every mask above stay as released
set_routing_layers -signal Metal2-Metal4
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_metal_congestion.rpt

# Take the non-default rules off the untouched nets while routing
# Read back from the routed database, the clock nets' wider-spacing rule shows the detailed router about
# a hundred spacing markers, and it rips up and reroutes those clock nets and their neighbours all over
# the core (a patch of no change moved 30 nets). Without the rules their wires stay as routed, and the
# rules are put back once routing is done. Sign-off holds every net to the LEF's spacing.
# The router writes those nets' wires back with every segment on the default rule (TAPER in DEF), so
# a copy of each wire is kept here and put back in place of the router's.
set cleared_rules {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getName] in $touched} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend cleared_rules [list $net [$net getNonDefaultRule] $copy]
    $net setNonDefaultRule NULL
}
puts "eco_metal: non-default rules taken off [llength $cleared_rules] untouched nets"

# Give the detailed router the whole range again
# Its layer range binds every net's guides, and the nets that the patch leaves alone keep theirs on
# Metal5 (DRT-0155).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -verbose 1

# Repair antennas with jumpers only
# A diode would change the base layers, so a violation is mended by a jump to a higher layer, and any
# that remains stops the stage.
if {[check_antennas]} {
    repair_antennas -jumper_only
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_metal_antennas.log]} {
    utl::error FLW 979 "Antenna violations remain on the ECO's wires, and a metal-only change cannot add a diode."
}

# Put the non-default rules and the base wires back
foreach entry $cleared_rules {
    lassign $entry net rule copy
    $net setNonDefaultRule $rule
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
}
puts "eco_metal: non-default rules and base wires put back on [llength $cleared_rules] nets"

# Fill the gaps
# The spares already hold their sites, so no filler is added and the count proves it.
filler_placement $::env(FILL_CELLS)
set fillers_after 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers_after }
}
puts "eco_metal: $fillers_after filler cells after fill ([dict size $cells_before] cells in the base)"
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    utl::error FLW 980 "Fill added [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells, which would change the base layers."
}
global_connect

# Stop if any untouched net's wire differs from the base
set moved {}
dict for {name signature} $wires_before {
    if {[wire_signature [$block findNet $name]] ne $signature} {
        lappend moved [plain $name]
    }
}
if {[llength $moved]} {
    utl::error FLW 985 "[llength $moved] untouched nets changed their wires: [join [lrange $moved 0 9] {, }]."
}
puts "eco_metal: [dict size $wires_before] untouched nets keep their base wires"

# Write the result
set output $::env(ECO_OUTPUT)
write_db $output.odb
write_sdc -no_timestamp $output.sdc

# Time the result on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
read_corner_spefs $output.spef $output
report_slack "patched"

# Stop on a timing miss
foreach corner {slow fast} {
    foreach side {max min} {
        if {[sta::worst_slack -corner $corner -$side] < 0.0} {
            file delete $output.odb
            utl::error FLW 983 "The patched database misses [expr {$side eq "max" ? "setup" : "hold"}] at the $corner corner."
        }
    }
}
