# Rows, halos and channel blockages

set block [ord::get_db_block]
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist

# Halo round each SRAM
# 20 um on the east and west sides fills the 40 um channels, which are kept for routing. 10 um on the
# north and south sides leaves the pin edge clear for pin access.
set halo_x 20.0
set halo_y 10.0

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Hard placement blockages on the halos
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lappend srams $inst
    set box [$inst getBBox]
    set left [expr {max([$core xMin], [$box xMin] - [ord::microns_to_dbu $halo_x])}]
    set bottom [expr {max([$core yMin], [$box yMin] - [ord::microns_to_dbu $halo_y])}]
    set right [expr {min([$core xMax], [$box xMax] + [ord::microns_to_dbu $halo_x])}]
    set top [expr {min([$core yMax], [$box yMax] + [ord::microns_to_dbu $halo_y])}]
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    puts "keepout: hard halo round [$inst getName]"
}

# Soft blockages at the channel mouths
# Where a 40 um channel between two SRAMs of a row opens into a logic band, a soft blockage 80 um wide
# and 30 um deep keeps repair buffers out of the channel's mouth, where the routes crowd.
set mouth_depth [ord::microns_to_dbu 30.0]
set mouth_side [ord::microns_to_dbu $halo_x]
set mouths 0
foreach west_sram $srams {
    set west_box [$west_sram getBBox]
    foreach east_sram $srams {
        set east_box [$east_sram getBBox]
        if {[$east_box yMin] != [$west_box yMin] || [$east_box xMin] <= [$west_box xMax]} continue
        if {[$east_box xMin] - [$west_box xMax] > [ord::microns_to_dbu 100.0]} continue
        set left [expr {[$west_box xMax] - $mouth_side}]
        set right [expr {[$east_box xMin] + $mouth_side}]
        if {[$west_box yMin] > [$core yMin]} {
            set blockage [odb::dbBlockage_create $block $left [expr {[$west_box yMin] - $mouth_depth}] $right [$west_box yMin]]
            $blockage setSoft
            incr mouths
        }
        if {[$west_box yMax] < [$core yMax]} {
            set blockage [odb::dbBlockage_create $block $left [$west_box yMax] $right [expr {[$west_box yMax] + $mouth_depth}]]
            $blockage setSoft
            incr mouths
        }
    }
}
puts "keepout: [llength $srams] hard halos, $mouths soft blockages at channel mouths"
