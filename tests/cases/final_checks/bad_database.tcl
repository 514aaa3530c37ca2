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

proc first_spare {kind} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^spare_c\[0-9\]+r\[0-9\]+\[a-z\]_${kind}_\[0-9\]+\$" [plain [$inst getName]]]} { return $inst }
    }
    error "no spare $kind"
}

# Clear the spare's dont_touch and that of its nets, as an ECO must before it edits a spare
proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    return $inst
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
    spare_removed {
        # Delete one spare NAND of one cluster
        set spare [release [first_spare nand2]]
        puts "bad_database: [plain [$spare getName]] deleted"
        odb::dbInst_destroy $spare
    }
    spare_input_live {
        # Move one spare input from its tie onto a live register output
        set spare [release [first_spare nand2]]
        set flop [first_instance {u_ingress.ring[}]
        set input [$spare findITerm A]
        set net [[$flop findITerm Q] getNet]
        $input disconnect
        $input connect $net
        puts "bad_database: [plain [$spare getName]]/A moved onto [plain [$net getName]]"
    }
    spare_output_live {
        # Drive one register input from a spare NAND, as a metal ECO would
        set spare [release [first_spare nand2]]
        set flop [first_instance {u_ingress.ring[}]
        set input [$flop findITerm D]
        $input disconnect
        set net [odb::dbNet_create $block bad_spare_eco]
        [$spare findITerm Y] connect $net
        $input connect $net
        puts "bad_database: [plain [$flop getName]]/D driven by [plain [$spare getName]]/Y"
    }
    spare_strayed {
        # Move one spare 100 um east of its cluster
        set spare [first_spare inv]
        lassign [$spare getLocation] x y
        set x [expr {min($x + [ord::microns_to_dbu 100.0], [$core xMax] - [[$spare getMaster] getWidth])}]
        $spare setPlacementStatus PLACED
        $spare setLocation $x $y
        $spare setPlacementStatus FIRM
        puts "bad_database: [plain [$spare getName]] moved to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
    }
    spare_reach {
        # Break every cluster within 500 um of one register by deleting a NAND from each
        set flop ""
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && [$master isSequential] && ![string match *gcp_* [$master getName]]
                && ![string match spare_* [$inst getName]]} {
                set flop $inst
                break
            }
        }
        if {$flop eq ""} { error "no register" }
        set members [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^(spare_c[0-9]+r[0-9]+[a-z])_} [plain [$inst getName]] -> cluster]} {
                dict lappend members $cluster $inst
            }
        }
        lassign [centre_of $flop] flop_x flop_y
        set broken 0
        dict for {cluster insts} $members {
            set sum_x 0
            set sum_y 0
            foreach inst $insts {
                lassign [centre_of $inst] x y
                incr sum_x $x
                incr sum_y $y
            }
            set reach [expr {abs($sum_x / [llength $insts] - $flop_x) + abs($sum_y / [llength $insts] - $flop_y)}]
            if {$reach > [ord::microns_to_dbu 500.0]} continue
            odb::dbInst_destroy [release [$block findInst ${cluster}_nand2_0]]
            incr broken
        }
        puts "bad_database: $broken clusters within 500 um of [plain [$flop getName]] lost a NAND"
    }
    spare_unfixed {
        # Release one spare to the legalizer
        set spare [first_spare buf]
        $spare setPlacementStatus PLACED
        puts "bad_database: [plain [$spare getName]] PLACED"
    }
    spare_drive1 {
        # Swap one spare inverter for a drive-1 inverter
        set spare [release [first_spare inv]]
        puts "bad_database: [plain [$spare getName]] [[$spare getMaster] getName] -> sg13g2_inv_1"
        $spare swapMaster [$db findMaster sg13g2_inv_1]
    }
    no_spares {
        # Delete every spare and its tie nets
        set deleted 0
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} {
                odb::dbInst_destroy [release $inst]
                incr deleted
            }
        }
        foreach net [$block getNets] {
            if {[string match spare_* [$net getName]]} { odb::dbNet_destroy $net }
        }
        puts "bad_database: $deleted spares deleted"
    }
    default {
        error "unknown case '$case'"
    }
}

write_db $::env(BAD_OUT)
puts "bad_database: wrote $case to $::env(BAD_OUT)"
