# Bad databases for the final checks

# Reads BAD_IN, makes the defect that BAD_CASE names and writes BAD_OUT.
set case $::env(BAD_CASE)
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc first_instance {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [plain [$inst getName]]] == 0} { return $inst }
    }
    error "no instance named $prefix..."
}

proc new_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc set_core {x_min y_min x_max y_max} {
    set box [odb::Rect]
    $box init $x_min $y_min $x_max $y_max
    [ord::get_db_block] setCoreArea $box
}

switch -- $case {
    excluded_cell {
        # Place one four-input NAND
        new_cell bad_nand4 sg13g2_nand4_1 [$core xMin] [$core yMin]
    }
    clock_drive1 {
        # Swap one clock-tree buffer for a drive-1 buffer
        set inst [first_instance clkbuf_]
        puts "bad_database: [plain [$inst getName]] [[$inst getMaster] getName] -> sg13g2_buf_1"
        $inst swapMaster [$db findMaster sg13g2_buf_1]
    }
    hold_share {
        # Repair hold with sixteen-drive buffers
        set count 0
        set last 0
        foreach inst [$block getInsts] {
            if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
                $inst swapMaster [$db findMaster sg13g2_buf_16]
                incr count
                set last [expr {max($last, $number)}]
            }
        }
        if {!$count} { error "no hold buffer to swap" }
        puts "bad_database: $count hold buffers -> sg13g2_buf_16"

        # Add more of them until they take 8.5% of the cell area, whatever the count of the database
        # A database with few hold buffers stays under the limit after the swap alone.
        set master [$db findMaster sg13g2_buf_16]
        set size [expr {double([$master getWidth]) * [$master getHeight]}]
        set cells 0.0
        set holds 0.0
        foreach inst [$block getInsts] {
            set cell [$inst getMaster]
            if {[$cell isBlock] || [$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
            set area [expr {double([$cell getWidth]) * [$cell getHeight]}]
            set cells [expr {$cells + $area}]
            if {[regexp {^hold[0-9]+$} [$inst getName]]} { set holds [expr {$holds + $area}] }
        }
        set added [expr {max(0, int(ceil((0.085 * $cells - $holds) / ($size * (1 - 0.085)))))}]
        for {set index 1} {$index <= $added} {incr index} {
            new_cell hold[expr {$last + $index}] sg13g2_buf_16 [$core xMin] [$core yMin]
        }
        puts "bad_database: $added unconnected hold buffers added"
    }
    utilization {
        # Add unconnected buffers until the cells and macros fill 55% of the core
        set area 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        set master [$db findMaster sg13g2_buf_16]
        set added [expr {int(ceil((0.55 * [$core dx] * [$core dy] - $area) / ([$master getWidth] * [$master getHeight])))}]
        for {set index 0} {$index < $added} {incr index} {
            new_cell bad_area_$index sg13g2_buf_16 [$core xMin] [$core yMin]
        }
        puts "bad_database: $added sg13g2_buf_16 added"
    }
    core_size {
        # Narrow the core by 1%
        set_core [$core xMin] [$core yMin] [expr {[$core xMax] - [$core dx] / 100}] [$core yMax]
    }
    core_origin {
        # Move the core up by one row
        set row [[lindex [$block getRows] 0] getSite]
        set step [$row getHeight]
        set_core [$core xMin] [expr {[$core yMin] + $step}] [$core xMax] [expr {[$core yMax] + $step}]
    }
    core_turned {
        # Turn the core so that its long side runs north-south
        set_core [$core xMin] [$core yMin] [expr {[$core xMin] + [$core dy]}] [expr {[$core yMin] + [$core dx]}]
    }
    gate_bypass {
        # Clock one coefficient-ring flop straight from the port
        set inst [first_instance {u_ingress.ring[}]
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect [[$block findBTerm clk_core] getNet]
        puts "bad_database: [plain [$inst getName]] clocked from clk_core"
    }
    sram_lead {
        # Clock u_cmp_ram2 from the leaf net of a late flop
        set flop [first_instance u_comp.job_valid]
        set sram [first_instance u_comp.u_cmp_ram2]
        set clock [$sram findITerm A_CLK]
        $clock disconnect
        $clock connect [[$flop findITerm CLK] getNet]
        puts "bad_database: [plain [$sram getName]] clocked beside [plain [$flop getName]]"
    }
    link_skew {
        # Delay one link flop's clock through 24 drive-2 buffers
        set flop [first_instance {u_out.u_afifo.m_axis_tdata[0]}]
        set clock [$flop findITerm CLK]
        set net [$clock getNet]
        $clock disconnect
        set location [$flop getLocation]
        for {set index 0} {$index < 24} {incr index} {
            set buffer [new_cell bad_delay_$index sg13g2_buf_2 [lindex $location 0] [lindex $location 1]]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block bad_delay_net_$index]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
        }
        $clock connect $net
        puts "bad_database: [plain [$flop getName]] clocked through 24 sg13g2_buf_2"
    }
    default {
        error "unknown case '$case'"
    }
}

write_db $::env(BAD_OUT)
puts "bad_database: wrote $case to $::env(BAD_OUT)"
