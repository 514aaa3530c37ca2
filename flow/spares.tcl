# Spare cell clusters

# The clusters follow the flops: the core is cut into 9 x 6 fields of about 334 x 334 um, and a field
# with at least 20 flops gets one cluster for every 400 flops that it started, each at the centroid of
# its share of the field's flops. Every other cell is held in place.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set grid_columns 9
set grid_rows 6
set min_flops 20
set flops_per_cluster 400

# Cluster contents: master and count
# Every input is tied low, so a spare flop sits in reset with its clock held, and drives 0.
set cluster_cells {
    sg13g2_sdfrbpq_1 2
    sg13g2_slgcp_1 1
    sg13g2_nand2_1 4
    sg13g2_nor2_1 4
    sg13g2_inv_2 2
    sg13g2_buf_2 2
    sg13g2_buf_4 1
    sg13g2_mux2_1 2
    sg13g2_xor2_1 1
    sg13g2_xnor2_1 1
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_tiehi 1
}
set kind_names {
    sg13g2_sdfrbpq_1 dff sg13g2_slgcp_1 icg sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_inv_2 inv
    sg13g2_buf_2 buf sg13g2_buf_4 bufx4 sg13g2_mux2_1 mux2 sg13g2_xor2_1 xor2 sg13g2_xnor2_1 xnor2
    sg13g2_a21oi_1 aoi21 sg13g2_o21ai_1 oai21 sg13g2_tiehi tiehi
}

# Liberty's fanout limit of 8 binds each tie net
set tie_fanout 8

# Collect the flops by field
set core [$block getCoreArea]
set field_width [expr {double([$core dx]) / $grid_columns}]
set field_height [expr {double([$core dy]) / $grid_rows}]
set fields [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *gcp_* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        utl::error FLW 960 "The placed database already holds spare cells ([$inst getName])."
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($grid_columns - 1, int(($x - [$core xMin]) / $field_width))}]
    set row [expr {min($grid_rows - 1, int(($y - [$core yMin]) / $field_height))}]
    dict lappend fields [list $column $row] [list $x $y]
    incr flop_count
}
puts "spares: $flop_count flops in [dict size $fields] of [expr {$grid_columns * $grid_rows}] fields"

# Choose the cluster centres
# A field's flops are split into equal shares along x, and each share's centroid is a centre.
set centres {}
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $fields]]] {
    set points [lsort -integer -index 0 [dict get $fields $key]]
    set count [llength $points]
    if {$count < $min_flops} {
        puts "spares: field [join $key ,] has $count flops, no cluster"
        continue
    }
    set parts [expr {($count + $flops_per_cluster - 1) / $flops_per_cluster}]
    for {set part 0} {$part < $parts} {incr part} {
        set share [lrange $points [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        set sum_x 0
        set sum_y 0
        foreach point $share {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set name [format "spare_c%dr%d%s" {*}$key [string index abcdefgh $part]]
        lappend centres [list $name [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}] [llength $share]]
    }
}

# Hold every placed cell where it is
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Create each cluster at its centre
set tie_master [$db findMaster sg13g2_tielo]
set spare_area 0.0
set spare_count 0
foreach centre $centres {
    lassign $centre cluster x y share
    set inputs {}
    set members {}
    dict for {master_name count} $cluster_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 961 "Spare master $master_name is not in the libraries."
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${cluster}_[dict get $kind_names $master_name]_$index]
            lappend members $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
        }
    }

    # Tie every input low, eight to a tie cell
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${cluster}_tielo_$tie]
        lappend members $inst
        set net [odb::dbNet_create $block ${cluster}_tie_$tie]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }

    # Place the members at the centre, for the legalizer to spread
    foreach inst $members {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr spare_count
    }
    puts [format "spares: %s at (%.1f, %.1f) um for %d flops, %d cells, %d ties" $cluster \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $share [llength $members] $ties]
}
global_connect

# Legalize the spares only
# They then stay FIRM, so that no later legalization moves them, and the resizer leaves their
# gates alone. The flops stay free of dont_touch, which stops the tree builder (ODB-0370).
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
check_placement -verbose

# Report the clusters
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "spares: %d clusters, %d cells, %.0f um2, %.2f%% of the %.0f um2 of standard cells" \
    [llength $centres] $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

orfs_write_db $::env(RESULTS_DIR)/3_6_place_spares.odb
