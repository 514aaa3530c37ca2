# Clock power by tree part

proc fail {message} {
    puts "clock_power: FAIL $message"
    exit 1
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Read the settings
foreach name {POWER_ODB POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set odb_path $::env(POWER_ODB)
set activity_path $::env(POWER_ACTIVITY)
set spef_path [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}
foreach path [list $odb_path $activity_path] {
    if {![file exists $path]} { fail "$path does not exist" }
}

# Read the typical corner and the database
# The power figure of sign-off is taken at the typical corner, with 20 fF on every output and
# sg13g2_buf_4 driving every input, as the limits state for the ports.
if {[catch {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
    puts "clock_power: reading $odb_path"
    read_db $odb_path
    set block [ord::get_db_block]
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    set_load 0.020 [all_outputs]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
} message]} {
    fail "cannot read the design: $message"
}

# Take extracted parasitics where given, else estimate them from placement
if {$spef_path ne ""} {
    if {![file exists $spef_path]} { fail "$spef_path does not exist" }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_path] 1]
    read_spef $spef_path
    sta::set_path_divider /
    set parasitics "extracted ([file tail $spef_path])"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock nets on Metal4 and Metal5"
}
puts "clock_power: parasitics $parasitics"

# Annotate the workload activity by pin name
puts "clock_power: reading activity $activity_path"
namespace eval ::so {}
if {[catch { source $activity_path } message]} { fail "cannot read the activity: $message" }

# Map database instances to timing instances
set sta_instances [dict create]
foreach sta_inst [sta::network_leaf_instances] {
    dict set sta_instances [[sta::sta_to_db_inst $sta_inst] getId] $sta_inst
}

proc sta_pin {inst name} {
    return [[dict get $::sta_instances [$inst getId]] find_pin $name]
}

proc annotated {pin} {
    return [expr {[lindex [get_property $pin activity] 2] eq "user"}]
}

proc pin_activity {pin} {
    return [lrange [get_property $pin activity] 0 1]
}

# Give the clock tree's own cells the activity of their root
# The tree differs between runs, so its buffers are mostly not named in the activity. Every buffer
# carries the activity of its clock port or of the clock gate above it, and a copied gate that the
# activity does not name takes the gate that it copies, found by its enable net.
set gate_activity [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gates} continue
    set output [sta_pin $inst GCLK]
    if {[annotated $output]} {
        dict set gate_activity [[[$inst findITerm GATE] getNet] getName] [pin_activity $output]
    }
}

set derived 0
set clock_nets {}
set clock_buffers {}
set missing {}
foreach port {clk_core clk_link} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "no port $port" }
    set port_pin [get_ports $port]
    if {![annotated $port_pin]} { fail "the activity does not name the port $port" }
    set queue [list [list [$bterm getNet] [pin_activity $port_pin]]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net activity
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        lappend clock_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set input [sta_pin $inst [[$iterm getMTerm] getName]]
            if {![annotated $input]} {
                sta::set_power_pin_activity $input {*}$activity
                incr derived
            }
            set library_cell [sta::find_liberty_cell $master]
            if {$library_cell ne "NULL" && [$library_cell is_buffer]} {
                lappend clock_buffers $inst
                set next $activity
            } elseif {$master in $clock_gates && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [sta_pin $inst GCLK]
                set enable [[[$inst findITerm GATE] getNet] getName]
                if {[annotated $output]} {
                    set next [pin_activity $output]
                } elseif {[dict exists $gate_activity $enable]} {
                    set next [dict get $gate_activity $enable]
                } else {
                    lappend missing [plain [$inst getName]]
                    set next $activity
                }
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set pin [sta_pin $inst [[$output getMTerm] getName]]
                if {![annotated $pin]} {
                    sta::set_power_pin_activity $pin {*}$next
                    incr derived
                }
                lappend queue [list [$output getNet] $next]
            }
        }
    }
}
puts "clock_power: [llength $clock_nets] clock nets, [llength $clock_buffers] clock buffers, $derived clock pins given their root's activity"
if {[llength $missing]} { fail "no activity for the clock gates [join $missing {, }]" }

# Count the other pins that the activity does not name
set unnamed 0
set pins 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {![annotated $pin]} { incr unnamed }
    }
}
puts "clock_power: $unnamed of $pins pins keep the propagated default activity"

# Sort every instance into its part
proc part_of {inst} {
    global clock_gates sram_master buffer_ids
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $buffer_ids [$inst getId]]} {
        foreach {pattern part} {clock_trunk* trunk clock_tap_* tap clock_feed_* feeder sram_clock_leaf_* sram_leaf clock_balance_* balance} {
            if {[string match $pattern $name]} { return $part }
        }
        return tree
    }
    if {$master in $clock_gates} { return gate }
    if {$master eq $sram_master} { return sram }
    if {[dict exists $::registers [$inst getId]]} { return flop }
    return other
}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getId] 1
}
set buffer_ids [dict create]
foreach inst $clock_buffers { dict set buffer_ids [$inst getId] 1 }
set parts {trunk tap feeder tree sram_leaf balance gate flop sram other}
foreach part $parts {
    set count($part) 0
    foreach kind {internal switching leakage} { set power($part,$kind) 0.0 }
}
set drives [dict create]
set scene [sta::cmd_scene]
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tpart\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [$block getInsts] {
    if {![dict exists $sta_instances [$inst getId]]} continue
    set sta_inst [dict get $sta_instances [$inst getId]]
    if {[$sta_inst liberty_cell] eq "NULL"} continue
    set part [part_of $inst]
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
    incr count($part)
    set power($part,internal) [expr {$power($part,internal) + $internal}]
    set power($part,switching) [expr {$power($part,switching) + $switching}]
    set power($part,leakage) [expr {$power($part,leakage) + $leakage}]
    if {$part in {trunk tap feeder tree sram_leaf balance}} {
        dict incr drives [list $part [[$inst getMaster] getName]]
    }
    puts $table [join [list [plain [$inst getName]] [[$inst getMaster] getName] $part $internal $switching $leakage $total] \t]
}
close $table

# Report by part
set total 0.0
set clock_total 0.0
puts [format "clock_power: %-10s %6s %10s %10s %10s %10s" part cells "int mW" "sw mW" "leak mW" "total mW"]
foreach part $parts {
    set sum [expr {$power($part,internal) + $power($part,switching) + $power($part,leakage)}]
    set total [expr {$total + $sum}]
    if {$part in {trunk tap feeder tree sram_leaf balance gate}} { set clock_total [expr {$clock_total + $sum}] }
    puts [format "clock_power: %-10s %6d %10.3f %10.3f %10.3f %10.3f" $part $count($part) \
        [expr {1e3 * $power($part,internal)}] [expr {1e3 * $power($part,switching)}] [expr {1e3 * $power($part,leakage)}] [expr {1e3 * $sum}]]
    puts [format "clock_power: FIGURE power_%s_mw %.3f" $part [expr {1e3 * $sum}]]
}
puts [format "clock_power: FIGURE power_clock_mw %.3f" [expr {1e3 * $clock_total}]]
puts [format "clock_power: FIGURE power_total_mw %.3f" [expr {1e3 * $total}]]
foreach key [lsort [dict keys $drives]] {
    puts [format "clock_power: buffers %-10s %-14s %5d" {*}$key [dict get $drives $key]]
}

# Report the clock pin slew at this corner
set worst 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
    foreach side {rise fall} {
        set slew [[lindex [$pin vertices] 0] slew $side max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts [format "clock_power: FIGURE clock_pin_slew_typ_ps %.1f" [expr {1e12 * $worst}]]
puts "clock_power: worst clock pin slew at $worst_pin"
