# Scan flop replacement

# Runs before the power grid, because OpenROAD's scan_replace crashes on IHP once the grid exists.
# Every sg13g2_dfrbp* and sg13g2_dfrbpq* becomes its sg13g2_s* twin with the same name and nets,
# with the scan enable (SCE) on scan_en. The scan data pins (SCD) are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "Port scan_en has no net."
}

# Collect the flops first, since the loop below replaces instances
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set replaced [dict create]
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set scan_master [$db findMaster "sg13g2_s[string range $master_name 7 end]"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 912 "No scan twin of $master_name."
    }

    # Record the connections, then swap the instance
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr replaced [$scan_master getName]
}

dict for {master count} $replaced {
    puts "scan_replace: $count instances of $master"
}
set remaining 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining} {
    utl::error FLW 913 "$remaining flops were not replaced."
}

# Read the constraints again from the source
# Deleting a flop strips its pins from the exceptions that named them, which can leave one with no -to
# and so cover a whole clock. Clearing the timer's constraints first drops those, and the new reading
# also picks up the scan pins.
sta::clear_sta
read_sdc $::env(BEARDFISH_SDC)
