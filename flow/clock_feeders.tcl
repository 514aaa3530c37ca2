# Clock buffer sizing and tap feeders

set block [ord::get_db_block]

# Take each clock buffer from sg13g2_buf_2 up, the smallest that keeps its loads' slew in bound
# The bound at the slow corner on estimated wires is about 85 ps at typical, which leaves over a third
# of the 150 ps clock pin limit for the routed wires.
set ::clock_slew_bound 0.130
set ::clock_masters $::env(CTS_BUF_LIST)
set ::clock_cells [lmap master $::clock_masters { lindex [get_lib_cells */$master] 0 }]

# Hold a tap back by sg13g2_buf_2 stages until its latest flop meets the target
# The target starts at the latest tap, or at the latest SRAM pin plus sram_lead if that is later, and
# rises until the flops' mean leads the latest SRAM pin by sram_lead at the slow corner. The mean must
# lead by 0.8 ns at the slow corner and 0.45 ns at the fast one. Trunk paths shrink less from slow to
# fast (0.47) than flop paths (0.445), so 1.15 ns at slow is needed to keep 0.45 ns at fast. A feeder
# stage adds about 0.10 ns at slow.
set sram_lead 1.15
set ::feeder_step 0.10
set ::feeder_spacing 8.0
set feeder_rounds 12

# Map database instances to timing instances
set ::sta_instances [dict create]
foreach sta_inst [sta::network_leaf_instances] {
    dict set ::sta_instances [[sta::sta_to_db_inst $sta_inst] getId] $sta_inst
}

proc sta_instance {inst} {
    if {![dict exists $::sta_instances [$inst getId]]} {
        dict set ::sta_instances [$inst getId] [get_cells [$inst getName]]
    }
    return [dict get $::sta_instances [$inst getId]]
}

proc sta_pin {iterm} {
    return [[sta_instance [$iterm getInst]] find_pin [[$iterm getMTerm] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc load_slew {inst} {
    set worst 0.0
    set net [output_net $inst]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set vertex [lindex [[sta_pin $iterm] vertices] 0]
        foreach side {rise fall} {
            set worst [expr {max($worst, 1e9 * [$vertex slew $side max])}]
        }
    }
    return $worst
}

proc size_by_load {inst} {
    set sta_inst [sta_instance $inst]
    foreach cell $::clock_cells {
        replace_cell $sta_inst $cell
        if {[load_slew $inst] <= $::clock_slew_bound} break
    }
}

# Walk each clock from its port
# Buffers are sized from the flops up, so that each sees the final input pins of its loads. The trunk
# and the SRAM leaves keep the cells that flow/clock_trunk.tcl gave them.
proc clock_walk {} {
    set order {}
    set queue {}
    foreach port {clk_core clk_link} {
        lappend queue [list [[[ord::get_db_block] findBTerm $port] getNet] 0]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net depth
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::clock_masters} {
                lappend order [list $depth $inst]
            } elseif {![string match *gcp_* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend queue [list $next [expr {$depth + 1}]] }
        }
    }
    return [lmap entry [lsort -integer -decreasing -index 0 $order] { lindex $entry 1 }]
}

set sized [dict create]
foreach inst [clock_walk] {
    if {[string match clock_trunk* [$inst getName]] || [string match sram_clock_leaf_* [$inst getName]]} continue
    size_by_load $inst
    dict incr sized [[$inst getMaster] getName]
}
dict for {master count} $sized {
    puts "clock_feeders: $count clock buffers sized to $master"
}

# Legalize the tree before timing the taps, and size again what legalization moved out of bound
# Timed before legalization, one tap came out 0.28 ns later once its tree's buffers were legalized.
proc size_failing {} {
    set count 0
    foreach inst [clock_walk] {
        if {[string match clock_trunk* [$inst getName]] || [string match sram_clock_leaf_* [$inst getName]]} continue
        if {[load_slew $inst] <= $::clock_slew_bound} continue
        size_by_load $inst
        incr count
    }
    return $count
}

detailed_placement
estimate_parasitics -placement
puts "clock_feeders: [size_failing] clock buffers sized again after legalization"

# Find the clock pins of the flops below each tap
proc tap_pins {tap} {
    set pins {}
    set queue [list [output_net $tap]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::clock_masters || ([string match *gcp_* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend queue [output_net $inst]
            } else {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    return $pins
}

proc latest_arrival {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}

# Rebuild a tap's feeder chain with count stages, set feeder_spacing apart from its trunk node on
# the way to the tap
# Kept together at the node, every stage but the last drives a short net and adds the same delay, so
# the count follows the delay wanted. The last stage drives the wire to the tap and is sized for it.
proc build_feeders {tap count} {
    set block [ord::get_db_block]
    lassign [dict get $::tap_nodes [$tap getName]] node_net node_x node_y
    foreach feeder [dict get $::tap_feeders [$tap getName]] {
        set net [output_net $feeder]
        dict unset ::sta_instances [$feeder getId]
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $net
    }
    set input [$tap findITerm A]
    $input disconnect
    $input connect $node_net
    lassign [$tap getLocation] tap_x tap_y
    set length [expr {abs($tap_x - $node_x) + abs($tap_y - $node_y)}]
    set spacing [ord::microns_to_dbu $::feeder_spacing]
    set feeders {}
    set net $node_net
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {$length ? min(double($step * $spacing) / $length, double($step) / ($count + 1)) : 0.0}]
        set x [expr {round($node_x + ($tap_x - $node_x) * $fraction)}]
        set y [expr {round($node_y + ($tap_y - $node_y) * $fraction)}]
        set name "clock_feed_[string range [$tap getName] [string length clock_tap_] end]_$step"
        set net [clock_cell $name [lindex $::clock_masters 0] $x $y $net]
        lappend feeders [$block findInst $name]
    }
    $input disconnect
    $input connect $net
    dict set ::tap_feeders [$tap getName] $feeders
}

# Measure the SRAM clock lead as the specification states it: the flops' mean against the latest pin
proc sram_clock_arrival {name corner} {
    set pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "name == A_CLK"]
    sta::redirect_string_begin
    report_checks -from $pin -path_delay max -corner $corner -format full
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text -> arrival]} {
        utl::error FLW 963 "No propagated clock latency found at [get_full_name $pin]."
    }
    return $arrival
}

proc sram_lead {corner} {
    set latest [tcl::mathfunc::max {*}[lmap name $::sram_clock_pins { sram_clock_arrival $name $corner }]]
    return [expr {[mean_clock_arrival clk_core $corner] - $latest}]
}

# Time every tap and report how far each lies from the target
proc time_taps {label} {
    set arrivals [dict create]
    foreach tap $::clock_tap_insts {
        dict set arrivals [$tap getName] [latest_arrival [dict get $::tap_pin_lists [$tap getName]]]
    }
    set off [lmap arrival [dict values $arrivals] { expr {$arrival - $::feeder_target} }]
    set outside [llength [lsearch -all -inline -not [lmap value $off { expr {abs($value) <= $::feeder_step / 2} }] 1]]
    puts [format "clock_feeders: %s, latest flop per tap %.3f to %.3f ns from the target %.3f ns, %d taps more than half a stage off" \
        $label [tcl::mathfunc::min {*}$off] [tcl::mathfunc::max {*}$off] $::feeder_target $outside]
    return $arrivals
}

# Start every tap on one feeder
# The first stage takes the wire to the tap off the trunk node, which speeds the node up. Timed from
# there, every later change of a count moves only its own tap.
set ::clock_tap_insts {}
set ::tap_nodes [dict create]
set ::tap_feeders [dict create]
foreach entry $::clock_taps {
    lassign $entry name node_x node_y
    set tap [$block findInst $name]
    lappend ::clock_tap_insts $tap
    dict set ::tap_nodes $name [list [[$tap findITerm A] getNet] $node_x $node_y]
    dict set ::tap_feeders $name {}
}
set counts [dict create]
foreach tap $::clock_tap_insts {
    build_feeders $tap 1
    dict set counts [$tap getName] 1
}
estimate_parasitics -placement
foreach tap $::clock_tap_insts {
    size_by_load [lindex [dict get $::tap_feeders [$tap getName]] 0]
}

# Set the target from the latest tap and the latest SRAM pin
set ::tap_pin_lists [dict create]
set latest_tap 0.0
foreach tap $::clock_tap_insts {
    dict set ::tap_pin_lists [$tap getName] [tap_pins $tap]
    set latest_tap [expr {max($latest_tap, [latest_arrival [dict get $::tap_pin_lists [$tap getName]]])}]
}
set sram_latest [tcl::mathfunc::max {*}[lmap name $::sram_clock_pins { sram_clock_arrival $name slow }]]
set ::feeder_target [expr {max($latest_tap, $sram_latest + $sram_lead)}]
puts [format "clock_feeders: target %.3f ns at slow, latest tap %.3f ns, latest SRAM pin %.3f ns" $::feeder_target $latest_tap $sram_latest]

# Correct each count from its tap's own stage delay, measured over its last change
# When the counts settle, the lead is measured on the flops' mean, and a short lead raises the target.
set previous [dict create]
for {set round 0} {$round < $feeder_rounds} {incr round} {
    # Follow a tap on one feeder that has become later than the target
    set arrivals [dict create]
    foreach tap $::clock_tap_insts {
        set name [$tap getName]
        set arrival [latest_arrival [dict get $::tap_pin_lists $name]]
        dict set arrivals $name $arrival
        if {[dict get $counts $name] == 1} { set ::feeder_target [expr {max($::feeder_target, $arrival)}] }
    }
    time_taps "round $round"
    set rebuilt {}
    foreach tap $::clock_tap_insts {
        set name [$tap getName]
        set count [dict get $counts $name]
        set arrival [dict get $arrivals $name]
        set step $::feeder_step
        if {[dict exists $previous $name]} {
            lassign [dict get $previous $name] last_count last_arrival
            if {$count != $last_count} {
                set measured [expr {($arrival - $last_arrival) / ($count - $last_count)}]
                set step [expr {min(max($measured, 0.6 * $::feeder_step), 1.6 * $::feeder_step)}]
            }
        }
        set wanted [expr {max(1, $count + int(round(($::feeder_target - $arrival) / $step)))}]
        if {$wanted == $count} continue
        dict set previous $name [list $count $arrival]
        build_feeders $tap $wanted
        dict set counts $name $wanted
        lappend rebuilt $tap
    }
    if {![llength $rebuilt]} {
        set lead [sram_lead slow]
        puts [format "clock_feeders: SRAM lead %.3f ns at slow on the flops' mean" $lead]
        if {$lead >= $sram_lead - $::feeder_step / 2} break
        set ::feeder_target [expr {$::feeder_target + $sram_lead - $lead}]
        puts [format "clock_feeders: target raised to %.3f ns" $::feeder_target]
        continue
    }
    estimate_parasitics -placement
    foreach tap $rebuilt {
        foreach feeder [lreverse [dict get $::tap_feeders [$tap getName]]] {
            size_by_load $feeder
        }
    }
}
set feeders [dict create]
foreach tap $::clock_tap_insts {
    foreach feeder [dict get $::tap_feeders [$tap getName]] {
        dict incr feeders [[$feeder getMaster] getName]
    }
}
puts "clock_feeders: [tcl::mathop::+ {*}[dict values $counts]] feeders ([join [lmap {master count} $feeders { list $count $master }] {, }])"
time_taps "after $round rounds"
detailed_placement
estimate_parasitics -placement
set arrivals [time_taps "with the feeders legalized"]
foreach tap $::clock_tap_insts {
    set name [$tap getName]
    puts [format "clock_feeders: %s %s, %d feeders, latest flop %.3f ns" $name [[$tap getMaster] getName] [dict get $counts $name] [dict get $arrivals $name]]
}
