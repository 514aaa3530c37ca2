# Clock branch balance on the routed database

# Whole clock-gate branches of clk_core can arrive well ahead of the other flops once the wires are
# extracted, because the tree builder balanced them on estimated wires. Each branch whose flops arrive
# more than balance_early ns ahead of the flops' median at the slow corner gets drive-2 buffers in
# front of its root, one a round, until it is within that margin. Branches are first whole clock gates
# with everything behind them, then the leaf nets, since a large gate's leaves can still arrive apart.
# The new buffers' nets carry no extracted wire, so each round times them as pin loads only. Late
# branches are left alone.
set balance_early 0.20
set balance_rounds 6
set balance_master [[ord::get_db] findMaster sg13g2_buf_2]
set balance_count 0

# Find the root of a flop's branch: its clock gate, else the buffer that drives its clock pin
proc branch_root {iterm level} {
    set net [$iterm getNet]
    set root ""
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp_* $master]} {
            return [$inst findITerm CLK]
        }
        if {$level eq "leaf"} {
            return [$inst findITerm A]
        }
        if {$root eq ""} {
            set root [$inst findITerm A]
        }
        if {![string match sg13g2_buf_* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return $root
}

foreach level {gate leaf} {
for {set round 0} {$round < $balance_rounds} {incr round} {
    # Collect the slow-corner arrival of each clk_core flop by branch
    set arrivals {}
    set branches [dict create]
    foreach pin [all_registers -clock_pins -clock clk_core] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        set root [branch_root [$inst findITerm [get_property $pin lib_pin_name]] $level]
        if {$root ne ""} {
            dict lappend branches $root $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    # Put one buffer in front of each branch that is still early
    set added 0
    dict for {root times} $branches {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$mean >= $median - $balance_early} continue
        set inst [$root getInst]
        set input_net [$root getNet]
        set buffer [odb::dbInst_create $block $balance_master clock_balance_$balance_count]
        set output_net [odb::dbNet_create $block clock_balance_${balance_count}_clock]
        $output_net setSigType CLOCK
        $root disconnect
        $root connect $output_net
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm X] connect $output_net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr balance_count
        incr added
    }
    puts [format "eco: balance by %s, round %d, flops' median arrival %.3f ns, %d branches delayed" $level $round $median $added]
    if {!$added} break
}
}
puts "eco: $balance_count balance buffers"
