# SRAM and pin placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# SRAM matrix
# Three columns against the east edge with 40 um channels between them. The north row is flush with the
# north edge, the south row with the south edge and the middle row is centred. Each macro faces the band
# whose logic uses it: R0 puts the pins south, MX puts them north.
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set master [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set channel 40.0

set column_x(east) [expr {$core_right - $sram_width}]
set column_x(centre) [expr {$column_x(east) - $channel - $sram_width}]
set column_x(west) [expr {$column_x(centre) - $channel - $sram_width}]
set row_y(north) [expr {$core_top - $sram_height}]
set row_y(south) $core_bottom
set row_y(middle) [expr {$core_bottom + round(($core_top - $core_bottom - $sram_height) / 2.0 / 0.005) * 0.005}]

set matrix {
    u_cic_ram0 west north R0
    u_cmp_ram0 centre north R0
    u_cmp_ram2 east north R0
    u_cic_ram1 west middle MX
    u_cmp_ram1 centre middle MX
    u_ct_ram0 east middle R0
    u_ct_ram1 west south MX
    u_ct_ram2 centre south MX
    u_ct_ram3 east south MX
}

# Find each SRAM by its wrapper's name and its master
set placed 0
foreach {wrapper column row orientation} $matrix {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master
                && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one $sram_master in $wrapper, found [llength $found]."
    }
    set inst [lindex $found 0]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $column_x($column)] [ord::microns_to_dbu $row_y($row)]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) %s, %s column, %s row" [$inst getName] $column_x($column) $row_y($row) $orientation $column $row]
    incr placed
}
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { incr sram_count }
}
if {$sram_count != $placed} {
    utl::error FLW 902 "Placed $placed SRAMs but the design has $sram_count."
}

# Pins by side
# Inputs and outputs of a group sit at a 4 um pitch around a centre on their edge.
proc place_pin_group {side centre names} {
    upvar 1 die_right die_right die_top die_top
    set pitch 4.0
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        set offset [expr {$first + $pitch * [lsearch -exact $names $name]}]
        switch $side {
            west { place_pin -pin_name $name -layer Metal3 -location [list 0 $offset] -pin_size {1.0 0.3} -force_to_die_boundary }
            east { place_pin -pin_name $name -layer Metal3 -location [list $die_right $offset] -pin_size {1.0 0.3} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer Metal2 -location [list $offset $die_top] -pin_size {0.3 1.0} -force_to_die_boundary }
        }
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Demodulator stream at the centre of the west edge, the core clock below it, status above it
set west_centre [expr {($core_bottom + $core_top) / 2.0}]
set stream_pins [concat [bus s_axis_tdata 16] s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tdest s_axis_tlast]
place_pin_group west $west_centre $stream_pins
place_pin_group west [expr {$west_centre - 60.0}] clk_core
place_pin_group west [expr {$west_centre + 70.0}] [concat stat_shot_done [bus stat_error 4]]

# Output stream and link clock on the east edge, in the lower band
set lower_band_centre [expr {($row_y(south) + $sram_height + $row_y(middle)) / 2.0}]
set output_pins [concat [bus m_axis_tdata 16] [bus m_axis_tdest 10] m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready]
place_pin_group east $lower_band_centre [linsert $output_pins 15 clk_link]

# Resets and scan on the north edge above the west region
set west_region_centre [expr {($core_left + $column_x(west) - $channel) / 2.0}]
set north_pins [concat rst_core_n rst_link_n scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
place_pin_group north $west_region_centre $north_pins

# Fix the pins, so that later pin placement leaves them, and check that none was left out
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "floorplan: pin [$bterm getName] has no place"
        incr unplaced
    }
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
if {$unplaced} {
    utl::error FLW 903 "$unplaced pins have no planned side."
}
