# Core clock trunk and regional taps

# Take the SRAM clock pins off the port net first
source [file join [file dirname [info script]] sram_clock.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

# Set repeater spacing and stage delay
# A sg13g2_buf_16 stage (about 307 ohm, 15.9 fF input) is fastest per um at about 540 um of Metal5 and
# 410 um of Metal4 at the slow corner's capacitance, so horizontal runs are cut every 500 um and vertical
# ones every 400 um. On Metal5 a routed stage cost 0.10 ns plus 0.19 ps per um at the slow corner.
set ::span_horizontal [ord::microns_to_dbu 500.0]
set ::span_vertical [ord::microns_to_dbu 400.0]
set ::stage_delay 0.10
set ::wire_delay 0.00019

# Route clock nets on Metal4 and Metal5 only
# With Metal3 allowed, the east ends of the two band trunks arrived together on global routes but 0.29 ns
# apart on the routed wires, because the router is free to move a run between Metal3 and Metal5.
set_routing_layers -clock Metal4-Metal5

# Estimate clock wires on Metal4 and Metal5 too
# With the platform's clock wire values (2.49 ohm/um, fitted on other designs) the trunk came out
# 0.6 ns slower at this stage than on its routed Metal5 wires (latest SRAM pin 2.20 against 1.54 ns).
set_wire_rc -clock -layers {Metal4 Metal5}

# Derive the regions from the SRAM matrix
# The west region ends at the west column's halo, the bands split at the middle row's centre, and
# each band is cut into three segments at the column channels.
set halo_x [ord::microns_to_dbu 20.0]
set srams [lmap name $::sram_clock_pins { $block findInst $name }]
set columns [lsort -integer -unique [lmap inst $srams { [$inst getBBox] xMin }]]
set rows [lsort -integer -unique [lmap inst $srams { [$inst getBBox] yMin }]]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
lassign $rows south_row middle_row north_row
set west_edge [expr {[lindex $columns 0] - $halo_x}]
set split_y [expr {$middle_row + $sram_height / 2}]
set band_y(lower) [expr {($south_row + $sram_height + $middle_row) / 2}]
set band_y(upper) [expr {($middle_row + $sram_height + $north_row) / 2}]
set channels [lmap column [lrange $columns 1 end] { expr {$column - $halo_x} }]

proc region_of {x y} {
    upvar 1 west_edge west_edge split_y split_y channels channels
    if {$x < $west_edge} { return west }
    set band [expr {$y < $split_y ? "lower" : "upper"}]
    set segment 0
    foreach channel $channels {
        if {$x >= $channel} { incr segment }
    }
    return "${band}_$segment"
}

# Place a clock buffer with its output net inside the core
proc clock_cell {name master x y input_net} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc stage {length} {
    return [expr {$::stage_delay + $::wire_delay * [ord::dbu_to_microns $length]}]
}

# Estimate a clock gate and its tree at the slow corner
# Fitted on the gated trees of the stock tree at the clock-tree stage (139 gates, 43 ps rms): the gate
# and its first buffer, a level for each factor of eight in flops, and the wire across the flops.
proc gated_delay {count box} {
    lassign $box x_min y_min x_max y_max
    set span [expr {[ord::dbu_to_microns [expr {$x_max - $x_min + $y_max - $y_min}]] / 1000.0}]
    return [expr {0.30 + 0.087 * log($count) / log(8) + 0.42 * $span}]
}

proc bounding_box {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Collect the sinks of the port net
set gates {}
set flops {}
foreach iterm [$::sram_clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq [$gate_master getName]} {
        lappend gates [$iterm getInst]
    } else {
        lappend flops $iterm
    }
}
puts "clock_trunk: [llength $gates] clock gates and [llength $flops] ungated flops on [$::sram_clock_net getName]"

# Copy each clock gate into every region that holds its flops
# A gate whose flops spread over several regions gets one copy in each region that holds at least
# clone_minimum of them, placed at their centre, so that no gated tree has to cross the die.
# Fewer flops join the copy nearest to them.
set clone_minimum 8
set clones 0
set gated_sinks {}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set by_region [dict create]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] -> x y
        dict lappend by_region [region_of $x $y] [list $x $y $iterm]
    }
    set ranked [lsort -integer -decreasing -index 0 [lmap {region members} $by_region { list [llength $members] $region }]]
    set regions {}
    foreach entry $ranked {
        if {[lindex $entry 0] >= $clone_minimum || ![llength $regions]} { lappend regions [lindex $entry 1] }
    }
    set large [dict filter $by_region key {*}$regions]
    set homes [dict create]
    foreach region $regions {
        dict set homes $region [centroid [dict get $large $region]]
    }

    # Move the few flops of small regions to the nearest copy
    dict for {region members} $by_region {
        if {[dict exists $large $region]} continue
        foreach member $members {
            lassign $member x y
            set best ""
            dict for {home point} $homes {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$best eq "" || $distance < $best_distance} { set best $home; set best_distance $distance }
            }
            dict lappend large $best $member
        }
    }

    # Keep the original for the largest group, copy it for the rest
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    foreach region $regions {
        set members [dict get $large $region]
        lassign [dict get $homes $region] x y
        if {$region eq [lindex $regions 0]} {
            set cell $gate
            set net $gated_net
        } else {
            set name "clock_gate_clone_$clones"
            set cell [odb::dbInst_create $block $gate_master $name]
            [$cell findITerm GATE] connect $enable
            [$cell findITerm SCE] connect $test_enable
            set net [odb::dbNet_create $block "${name}_clock"]
            $net setSigType CLOCK
            [$cell findITerm GCLK] connect $net
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        $cell setLocation {*}[lmap value [list $x $y] { expr {round($value)} }]
        $cell setPlacementStatus PLACED
        set delay [gated_delay [llength $members] [bounding_box $members]]
        lappend gated_sinks [list $x $y [$cell findITerm CLK] $delay $region $net]
    }
}
puts "clock_trunk: $clones clock gate copies"

# Group the sinks by the time their tap must deliver
# Ungated flops need no gate delay. Gates are grouped in steps of one stage delay, so that every tier
# is one tap whose sinks want the clock at about the same time.
set sinks [lmap entry $gated_sinks { lrange $entry 0 4 }]
foreach iterm $flops {
    lassign [$iterm getAvgXY] -> x y
    lappend sinks [list $x $y $iterm 0.0 [region_of $x $y]]
}
set tiers [dict create]
foreach sink $sinks {
    lassign $sink x y iterm delay region
    dict lappend tiers [list $region [expr {round($delay / $::stage_delay)}]] $sink
}

# Run the trunk from the port to the west spine, up and down to the band centres and east
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set spine_x [expr {$west_edge - [ord::microns_to_dbu 64.0]}]
set root_net [clock_cell clock_trunk_root sg13g2_buf_16 [$core xMin] $port_y $::sram_clock_net]
set trunk_count 0
proc trunk_run {from_net from_arrival x0 y0 x1 y1 span} {
    upvar 1 trunk_count trunk_count
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil(double($length) / $span)))}]
    set net $from_net
    set arrival $from_arrival
    set nodes {}
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
        set arrival [expr {$arrival + [stage [expr {$length / $steps}]]}]
        set net [clock_cell "clock_trunk_$trunk_count" sg13g2_buf_16 $x $y $net]
        incr trunk_count
        lappend nodes [list $x $y $net $arrival]
    }
    return $nodes
}
set root_arrival [stage [$core xMin]]
set west_nodes [trunk_run $root_net $root_arrival [$core xMin] $port_y $spine_x $port_y $::span_horizontal]
lassign [lindex $west_nodes end] -> -> west_net west_arrival
set trunk_nodes(west) [list [lindex $west_nodes end]]

# Run each band as far east as its taps and SRAM pins reach
foreach band {upper lower} {
    set east_x $spine_x
    dict for {key members} $tiers {
        if {![string match ${band}_* [lindex $key 0]]} continue
        foreach member $members { set east_x [expr {max($east_x, [lindex $member 0])}] }
    }
    foreach inst $srams {
        lassign [[$inst findITerm A_CLK] getAvgXY] -> x y
        if {[string match ${band}_* [region_of $x $y]]} { set east_x [expr {max($east_x, $x)}] }
    }
    set rise [trunk_run $west_net $west_arrival $spine_x $port_y $spine_x $band_y($band) $::span_vertical]
    lassign [lindex $rise end] -> -> band_net band_arrival
    set trunk_nodes($band) [concat $rise [trunk_run $band_net $band_arrival $spine_x $band_y($band) $east_x $band_y($band) $::span_horizontal]]
}

proc nearest_node {band x y} {
    upvar 1 trunk_nodes trunk_nodes
    set best ""
    foreach node $trunk_nodes($band) {
        set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $node; set best_distance $distance }
    }
    return $best
}

# SRAM leaves beside the trunk node nearest each clock pin
# Each leaf is driven from the net that feeds that node, so the SRAM pin sees about the node's arrival.
set leaf_offset [ord::microns_to_dbu 12.0]
foreach inst $srams {
    set pin [[$inst findITerm A_CLK] getBBox]
    set macro [$inst getBBox]
    set faces_south [expr {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]}]
    set leaf_y [expr {$faces_south ? [$macro yMin] - $leaf_offset - [$leaf_master getHeight] : [$macro yMax] + $leaf_offset}]
    set band [expr {$leaf_y < $split_y ? "lower" : "upper"}]
    set node [nearest_node $band [$pin xMin] $leaf_y]
    set node_index [lsearch -exact $trunk_nodes($band) $node]
    set feed [expr {$node_index > 0 ? [lindex $trunk_nodes($band) $node_index-1 2] : $west_net}]
    regexp {([^./]+)[./]u_macro$} [$inst getName] -> wrapper
    set leaf [clock_cell "sram_clock_leaf_$wrapper" sg13g2_buf_8 [$pin xMin] $leaf_y $feed]
    [$inst findITerm A_CLK] connect $leaf
    puts [format "clock_trunk: %s leaf at the %s band, expected %.2f ns at slow" [$inst getName] $band [lindex $node 3]]
}

# Put a tap at the centre of each tier, fed straight from the nearest trunk node
# The tap starts as the smallest clock buffer. After the tree is built, flow/clock_feeders.tcl sizes it
# by its load and puts the feeder stages that hold it back between the node and the tap.
set tap_nets {}
set ::clock_taps {}
dict for {key members} $tiers {
    lassign $key region
    set band [expr {$region eq "west" ? "west" : [lindex [split $region _] 0]}]
    lassign [centroid $members] tap_x tap_y
    lassign [nearest_node $band $tap_x $tap_y] node_x node_y feed
    set name "clock_tap_[llength $tap_nets]"
    set net [clock_cell $name sg13g2_buf_2 $tap_x $tap_y $feed]
    foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    lappend ::clock_taps [list $name $node_x $node_y]
    puts [format "clock_trunk: tap %s tier %d, %d sinks at (%.0f, %.0f) um, node at (%.0f, %.0f) um" {*}$key [llength $members] \
        [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y] [ord::dbu_to_microns $node_x] [ord::dbu_to_microns $node_y]]
}
puts "clock_trunk: $trunk_count trunk buffers, [llength $tap_nets] taps"

# Hand the taps, the gated nets and the other clocks' nets to the tree builder
# The tree builder builds only the nets in this list, so the link clock and its gated nets must be in
# it too. Net names go in as the database spells them, with their escapes.
set gated_nets [lsort -unique [lmap entry $gated_sinks { [lindex $entry 5] getName }]]
set other_nets {}
foreach clock [all_clocks] {
    if {[get_name $clock] eq "clk_core"} continue
    foreach source [get_property $clock sources] {
        set queue [list [[$block findBTerm [get_full_name $source]] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            lappend other_nets [$net getName]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq [$gate_master getName]} {
                    lappend queue [[[$iterm getInst] findITerm GCLK] getNet]
                }
            }
        }
    }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat $tap_nets $gated_nets $other_nets] { }]}"
puts "clock_trunk: tree builder gets [llength $tap_nets] tap nets, [llength $gated_nets] gated nets and [llength $other_nets] nets of other clocks"
