# Clock fanout and SRAM output load

set block [ord::get_db_block]
set ::eco_moved_nets {}

# Copy clock drivers that are over the fanout limit
# A trunk node of the designed tree can carry the first stages of eight taps, SRAM leaves and the next
# trunk stage, over Liberty's limit of 8, which the resizer does not repair on clock nets. A copy of
# the driver on the same input net takes the loads beyond eight, farthest first, so their arrival
# moves by a few ps only. The copy loads the driver's input net, which can then be over the limit in
# turn, so the pass repeats until no clock net is.
set copies 0
for {set pass 0} {$pass < 4} {incr pass} {
set copied 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        utl::error FLW 971 "Clock net [$net getName] has [llength $loads] loads and is driven by [$master getName], which cannot be copied."
    }
    lassign [$driver getAvgXY] -> driver_x driver_y
    set by_distance {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] -> x y
        lappend by_distance [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set moved [lrange [lsort -integer -decreasing -index 1 $by_distance] 0 end-8]
    set copy [odb::dbInst_create $block $master [$inst getName]_copy_$copies]
    set copy_net [odb::dbNet_create $block [$inst getName]_copy_${copies}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    foreach entry $moved {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    lappend ::eco_moved_nets $net [[$inst findITerm A] getNet]
    incr copies
    incr copied
    puts "eco_limits: [$inst getName] copied for [llength $moved] of its [llength $loads] loads"
}
if {!$copied} break
}
puts "eco_limits: $copies clock drivers copied"

# Buffer SRAM outputs that are near their load limit
# The SRAM's outputs allow 64 fF, and a read flop placed away from the pin edge can load one with more
# at the slow corner. The resizer does not buffer a macro's output, so a buffer goes next to the pin and
# takes every load. The load is read from the extraction at slow, because the timer's own check did not
# report such an output at 64.26 fF, and the limit keeps 5% for the wires that a later round moves
# (run main-a82ea3d: 64.26 fF at sign-off on an output that no round had buffered).
set sram_output_limit 60.8e-15
set slow_scene [sta::find_scene slow]
set buffered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {A_DOUT*} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set load [[get_nets -of_objects [get_pins [$inst getName]/$pin]] capacitance $slow_scene max]
        if {$load <= $sram_output_limit} continue
        puts [format "eco_limits: %s/%s loads %.2f fF" [$inst getName] $pin [expr {$load * 1e15}]]
        set box [$iterm getBBox]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] [$net getName]_sram_buffer]
        set buffer_net [odb::dbNet_create $block [$net getName]_sram_buffered]
        foreach sink [$net getITerms] {
            if {$sink ne $iterm} {
                $sink disconnect
                $sink connect $buffer_net
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        set macro [$inst getBBox]
        set y [expr {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ? [$macro yMin] - [ord::microns_to_dbu 8.0] : [$macro yMax] + [ord::microns_to_dbu 4.0]}]
        $buffer setLocation [$box xMin] $y
        $buffer setPlacementStatus PLACED
        lappend ::eco_moved_nets $net
        incr buffered
        puts "eco_limits: [$inst getName]/$pin buffered"
    }
}
puts "eco_limits: $buffered SRAM outputs buffered"
