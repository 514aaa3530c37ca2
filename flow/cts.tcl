# Early SRAM clock branch and repair

set block [ord::get_db_block]
set sram_lead_target 0.8

# Early branch for the SRAM clock pins
# The branch leaves the clk_core port ahead of the flops' tree and so clocks the SRAMs before the flops
# that drive and capture them. That covers the SRAM inputs' hold time without hold buffers and gives
# the read path its margin. It is built by hand because a second clock_tree_synthesis on this one net
# stops with CTS-0065. A root at the pin feeds a trunk at the east side of the west region, which feeds
# one repeater per column in each logic band, and each SRAM has a leaf buffer in front of its clock pin.
proc clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Rows, columns and bands from the SRAMs' places
set leaf_offset [ord::microns_to_dbu 12.0]
set srams [lmap name $::sram_clock_pins { $block findInst $name }]
set row_bottoms [lsort -integer -unique [lmap inst $srams { [$inst getBBox] yMin }]]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
lassign $row_bottoms south_row middle_row north_row
set band_y(lower) [expr {($south_row + $sram_height + $middle_row) / 2}]
set band_y(upper) [expr {($middle_row + $sram_height + $north_row) / 2}]
set columns [lsort -integer -unique [lmap inst $srams { [$inst getBBox] xMin }]]

# Root and trunk
set port_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_net [clock_buffer sram_clock_root sg13g2_buf_16 [$core xMin] [$port_pin yMin] $::sram_clock_net]
set trunk_x [expr {[lindex $columns 0] - [ord::microns_to_dbu 60.0]}]
set trunk_net [clock_buffer sram_clock_trunk sg13g2_buf_16 $trunk_x [$port_pin yMin] $root_net]

# Repeaters along each band, a leaf at each SRAM clock pin
foreach band {upper lower} {
    set feed $trunk_net
    foreach column $columns {
        set pins {}
        foreach inst $srams {
            if {[[$inst getBBox] xMin] != $column} continue
            set box [[$inst findITerm A_CLK] getBBox]
            set macro [$inst getBBox]
            set faces_south [expr {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]}]
            set leaf_y [expr {$faces_south ? [$macro yMin] - $leaf_offset - [ord::microns_to_dbu 3.78] : [$macro yMax] + $leaf_offset}]
            set in_band [expr {$leaf_y > $middle_row ? "upper" : "lower"}]
            if {$in_band eq $band} { lappend pins [list $inst [$box xMin] $leaf_y] }
        }
        if {![llength $pins]} continue
        set x [lindex $pins 0 1]
        set feed [clock_buffer "sram_clock_${band}_[lsearch $columns $column]" sg13g2_buf_16 $x $band_y($band) $feed]
        foreach pin $pins {
            lassign $pin inst pin_x leaf_y
            regexp {([^./]+)[./]u_macro$} [$inst getName] -> wrapper
            set leaf [clock_buffer "sram_clock_leaf_$wrapper" sg13g2_buf_8 $pin_x $leaf_y $feed]
            [$inst findITerm A_CLK] connect $leaf
        }
    }
}
foreach inst $srams {
    if {[[$inst findITerm A_CLK] getNet] eq "NULL"} {
        utl::error FLW 943 "[$inst getName]/A_CLK was left off the SRAM branch."
    }
}

detailed_placement

# Read the constraints again with the tree built, so that port budgets count from the flops' mean arrival
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(BEARDFISH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Give far clock sinks a buffer of their own
# Some tree nets reach flops and clock gates several hundred um from their driver, and those clock pins
# then see up to 229 ps of slew at the typical corner, where the limit is 150 ps. On every net of the
# tree, the flops and gates beyond 150 um of the driver are gathered into groups of at most eight
# within 80 um of the group's farthest member, and each group gets a buffer at its centre. One buffer
# for all far sinks of a net, as first tried, sat between groups and left a 745 um net. The tree's own
# buffers stay where the tree builder put them.
set far_limit [ord::microns_to_dbu 150.0]
set group_radius [ord::microns_to_dbu 80.0]
set split_count 0
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match sram_clock* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    lassign [$driver getAvgXY] -> driver_x driver_y

    # Collect the far flops and gates with their distance from the driver
    set far {}
    foreach iterm $loads {
        if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] -> x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $far_limit} {
            lappend far [list $iterm $x $y $distance]
        }
    }
    if {![llength $far]} continue
    incr split_nets

    # Group from the farthest sink inward
    set far [lsort -integer -decreasing -index 3 $far]
    while {[llength $far]} {
        lassign [lindex $far 0] -> seed_x seed_y
        set near_seed {}
        foreach entry $far {
            lassign $entry -> x y
            lappend near_seed [list {*}$entry [expr {abs($x - $seed_x) + abs($y - $seed_y)}]]
        }
        set near_seed [lsort -integer -index 4 $near_seed]
        set group {}
        set rest {}
        foreach entry $near_seed {
            if {[llength $group] < 8 && [lindex $entry 4] <= $group_radius} {
                lappend group $entry
            } else {
                lappend rest [lrange $entry 0 3]
            }
        }
        set far [lsort -integer -decreasing -index 3 $rest]

        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set master [expr {[llength $group] > 3 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        set output [clock_buffer clock_split_$split_count $master [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $net]
        foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $output
        }
        incr split_count
    }
}
puts "cts: $split_count buffers for the far sinks of $split_nets clock nets"
estimate_parasitics -placement

# Report the SRAM clock lead at the slow corner
# The flops' mean arrival comes from mean_clock_arrival of the sign-off SDC procedures, the SRAM pin's from its launch path.
proc launch_latency {pin} {
    sta::redirect_string_begin
    report_checks -from $pin -path_delay max -corner slow -format full
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text -> latency]} {
        utl::error FLW 942 "No propagated clock latency found at [get_full_name $pin]."
    }
    return $latency
}
set flop_arrival [mean_clock_arrival clk_core slow]
set worst_lead 1e9
foreach name $::sram_clock_pins {
    set pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "name == A_CLK"]
    set arrival [launch_latency $pin]
    set lead [expr {$flop_arrival - $arrival}]
    set worst_lead [expr {min($worst_lead, $lead)}]
    puts [format "cts: %s clock at %.3f ns, %.3f ns ahead of the flops' mean %.3f ns" $name $arrival $lead $flop_arrival]
}
if {$worst_lead < $sram_lead_target} {
    utl::warn FLW 941 [format "SRAM clock lead %.3f ns is under the planned %.1f ns." $worst_lead $sram_lead_target]
}

# Repair slew, setup and hold on the built tree
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Check the clock nets for the cells that the cell list bars there
set banned 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $::env(CLOCK_BANNED_CELLS)} {
            puts "cts: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) on clock net [$net getName]"
            incr banned
        }
    }
}
if {$banned} {
    utl::error FLW 944 "$banned cells barred from clock nets sit on them."
}
