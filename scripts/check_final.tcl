# Final database checks

set failures 0
set checked 0

proc result {ok item detail} {
    global failures checked
    incr checked
    if {$ok} {
        puts "check_final: PASS $item ($detail)"
    } else {
        puts "check_final: FAIL $item ($detail)"
        incr failures
    }
}

proc figure {name value} {
    puts "check_final: FIGURE $name $value"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc read_names {path} {
    set names {}
    foreach line [split [read_text $path] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        lappend names [lindex [split $line] 0]
    }
    if {![llength $names]} { error "$path lists no cell" }
    return $names
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Read the settings
set project_dir [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set results_dir [file join $project_dir build flow results ihp-sg13g2 beardfish_dec base]
set odb_path [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : [file join $results_dir 6_final.odb]}]
set sdc_path [expr {[info exists ::env(FINAL_SDC)] ? $::env(FINAL_SDC) : "[file rootname $odb_path].sdc"}]
set cell_list_dir [expr {[info exists ::env(CELL_LIST_DIR)] ? $::env(CELL_LIST_DIR) : [file join $project_dir build flow cells]}]
set gating_path [expr {[info exists ::env(GATING_LIST)] ? $::env(GATING_LIST) : [file join $project_dir scripts clock_gating.txt]}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set spare_list_path [expr {[info exists ::env(FINAL_SPARES_USED)] ? $::env(FINAL_SPARES_USED) : ""}]
set sections {cells hold outline gating clocks spares}
if {[info exists ::env(FINAL_SECTIONS)]} {
    set sections $::env(FINAL_SECTIONS)
    foreach section $sections {
        if {$section ni {cells hold outline gating clocks spares}} {
            puts "check_final: FAIL unknown section '$section' in FINAL_SECTIONS"
            exit 1
        }
    }
}

# Read the list of spares that the ECOs use
# The gating, clocks and spares sections need it, and fail when it cannot be read. An empty list is valid.
proc read_spare_list {path} {
    if {$path eq ""} { error "FINAL_SPARES_USED names no file" }
    set entries {}
    set number 0
    foreach line [split [read_text $path] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        lappend entries [list $number $line]
    }
    return $entries
}

set spare_list_error ""
if {[catch {read_spare_list $spare_list_path} spare_list]} {
    set spare_list_error $spare_list
    set spare_list {}
}
set listed_spares [dict create]
foreach entry $spare_list {
    dict set listed_spares [lindex $entry 1] [lindex $entry 0]
}

set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Read both corners, the database and its constraints
# The cells come from the flow platform's Liberty, which sign-off reads too, the SRAM from the kit's.
if {[catch {
    set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    define_corners slow fast
    read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $libs/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
    read_liberty -corner fast $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $libs/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib
    puts "check_final: reading $odb_path"
    if {![file exists $odb_path]} { error "$odb_path does not exist" }
    read_db $odb_path
    puts "check_final: reading $sdc_path"
    if {![file exists $sdc_path]} { error "$sdc_path does not exist" }
    read_sdc $sdc_path
    set block [ord::get_db_block]
} message]} {
    puts "check_final: FAIL cannot read the design: $message"
    exit 1
}
puts "check_final: sections $sections"

# Sum standard-cell and macro area
# Fill, decap and tap cells (LEF classes CORE SPACER, CORE WELLTAP, ENDCAP) are not counted as cell area.
set cell_area 0.0
set macro_area 0.0
set cells 0
set not_counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr not_counted
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# Trace each clock from its port
# The walk passes buffers, inverters and clock gates, and stops at every other pin. Each sink is
# kept with the clock, whether a clock gate lies on its way, and its pin.
set clock_nets {}
set clock_sinks {}
if {[catch {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [list [get_name $clock] [get_full_name $source]]
        }
    }
    if {![llength $clock_ports]} { error "the constraints create no clock on a port" }
    foreach entry $clock_ports {
        lassign $entry clock port
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $port has no net" }
        set queue [list [list [$bterm getNet] 0]]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue head]
            lassign $head net gated
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            lappend clock_nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set library_cell [sta::find_liberty_cell $master]
                set through ""
                if {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
                    set through $gated
                } elseif {$master in $clock_gates && [[$iterm getMTerm] getName] eq "CLK"} {
                    set through 1
                }
                if {$through ne ""} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [list [$output getNet] $through]
                        }
                    }
                } else {
                    lappend clock_sinks [list $clock $gated $iterm]
                }
            }
        }
    }
} message]} {
    puts "check_final: FAIL cannot trace the clocks: $message"
    incr failures
    set clock_ports {}
}

# 1. Excluded cells
if {"cells" in $sections} {
    if {[catch {
        set excluded [read_names [file join $cell_list_dir excluded_cells.txt]]
        set banned [read_names [file join $cell_list_dir clock_banned.txt]]

        # Find excluded cells anywhere
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $excluded} {
                lappend found "[plain [$inst getName]] ([[$inst getMaster] getName])"
            }
        }
        figure excluded_cells [llength $found]
        result [expr {![llength $found]}] "excluded cells" \
            "[llength $found] instances of the [llength $excluded] excluded cells[expr {[llength $found] ? {: } : {}}][join [lrange $found 0 9] {, }]"

        # Find drive-1 buffers and inverters on clock nets
        if {![llength $clock_ports]} { error "no clock network was traced" }
        set found {}
        foreach net $clock_nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] in $banned} {
                    lappend found "[plain [$inst getName]] ([[$inst getMaster] getName]) on [plain [$net getName]]"
                }
            }
        }
        set found [lsort -unique $found]
        figure clock_net_banned_cells [llength $found]
        result [expr {![llength $found]}] "drive-1 cells on clock nets" \
            "[llength $found] of [join $banned {, }] on [llength $clock_nets] clock nets[expr {[llength $found] ? {: } : {}}][join [lrange $found 0 9] {, }]"
    } message]} {
        result 0 "excluded cells" "cannot complete: $message"
    }
}

# 2. Hold-buffer share of cell area
# Hold repair names its buffers hold<N>. Each is put under the first source that applies: its chain
# ends at an SRAM input, at an output port or starts at an input port, ends on a scan path (a flop's
# SCD, or a chain that starts at scan_in), or other. Where a chain ends in logic, the logic is
# followed to the registers, macros and ports behind it, at most eight cells deep.
proc hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc chain_head {inst} {
    for {set step 0} {$step < 1000} {incr step} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![hold_buffer $driver]} { return "" }
        set inst $driver
    }
    return ""
}

proc chain_ends {inst} {
    global sram_master clock_gates
    set ends {}
    set nets [list [[$inst findITerm X] getNet] 0]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net depth]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set library_cell [sta::find_liberty_cell $master]
            if {$master eq $sram_master} {
                lappend ends sram
            } elseif {$pin eq "SCD"} {
                lappend ends scan
            } elseif {$master in $clock_gates || $library_cell eq "NULL" || [dict exists $::registers [$load getId]]} {
                lappend ends other
            } elseif {[hold_buffer $load] || $depth < 8} {
                set next [expr {[hold_buffer $load] ? $depth : $depth + 1}]
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] $next }
                }
            } else {
                lappend ends other
            }
        }
    }
    return [lsort -unique $ends]
}

if {"hold" in $sections} {
    if {[catch {
        set ::registers [dict create]
        foreach cell [all_registers -cells] {
            dict set ::registers [[sta::sta_to_db_inst $cell] getId] 1
        }
        set share_limit 8.0
        set hold_area 0.0
        set hold_count 0
        foreach source {sram port scan other} {
            set source_count($source) 0
            set source_area($source) 0.0
        }
        foreach inst [$block getInsts] {
            if {![hold_buffer $inst]} continue
            set master [$inst getMaster]
            set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
            set head [chain_head $inst]
            set ends [chain_ends $inst]
            if {"sram" in $ends} {
                set source sram
            } elseif {"port" in $ends || ($head ne "" && ![string match "port scan_in*" $head])} {
                set source port
            } elseif {"scan" in $ends || [string match "port scan_in*" $head]} {
                set source scan
            } else {
                set source other
            }
            incr source_count($source)
            set source_area($source) [expr {$source_area($source) + $area}]
        }
        if {$cell_area <= 0.0} { error "the database has no standard cell" }
        set share [expr {100.0 * $hold_area / $cell_area}]
        puts [format "check_final: cell area %.0f um2 in %d standard cells, without %d fill, decap and tap cells and without macros" \
            $cell_area $cells $not_counted]
        foreach {source label} {sram "SRAM inputs" port "ports" scan "scan paths" other "other"} {
            figure hold_buffers_$source $source_count($source)
            figure hold_share_${source}_pct [format %.2f [expr {100.0 * $source_area($source) / $cell_area}]]
            puts [format "check_final: hold buffers at %-11s %5d, %8.1f um2, %5.2f%% of cell area" \
                $label $source_count($source) $source_area($source) [expr {100.0 * $source_area($source) / $cell_area}]]
        }
        figure hold_buffers $hold_count
        figure hold_share_pct [format %.2f $share]
        result [expr {$share < $share_limit}] "hold-buffer share" \
            [format "%d buffers, %.0f um2, %.2f%% of cell area, limit %.0f%%" $hold_count $hold_area $share $share_limit]
    } message]} {
        result 0 "hold-buffer share" "cannot complete: $message"
    }
}

# 3. Utilization and outline
if {"outline" in $sections} {
    if {[catch {
        set config [read_text [file join $project_dir flow config.mk]]
        foreach name {CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y} {
            if {![regexp -line "^export $name\\s*=\\s*(\[0-9.\]+)\\s*\$" $config -> planned($name)]} {
                error "flow/config.mk sets no $name"
            }
        }
        set core [$block getCoreArea]
        set core_width [microns [$core dx]]
        set core_height [microns [$core dy]]
        set grid [microns 1]

        # Compare the core with flow/config.mk
        figure core_width_um [format %.2f $core_width]
        figure core_height_um [format %.2f $core_height]
        result [expr {abs($core_width - $planned(CORE_WIDTH)) < $grid}] "core width" \
            [format "%.2f um, CORE_WIDTH %.2f um" $core_width $planned(CORE_WIDTH)]
        result [expr {abs($core_height - $planned(CORE_HEIGHT)) < $grid}] "core height" \
            [format "%.2f um, CORE_HEIGHT %.2f um" $core_height $planned(CORE_HEIGHT)]
        set core_left [microns [$core xMin]]
        set core_bottom [microns [$core yMin]]
        result [expr {abs($core_left - $planned(CORE_MARGIN_X)) < $grid && abs($core_bottom - $planned(CORE_MARGIN_Y)) < $grid}] \
            "core origin" [format "(%.2f, %.2f) um, CORE_MARGIN_X and CORE_MARGIN_Y (%.2f, %.2f) um" \
                $core_left $core_bottom $planned(CORE_MARGIN_X) $planned(CORE_MARGIN_Y)]

        # Check the aspect, long side east-west
        set ratio [expr {$core_width / $core_height}]
        figure core_aspect [format %.4f $ratio]
        result [expr {abs($ratio - 1.5) <= 0.015}] "aspect" [format "%.4f to 1, east-west over north-south, target 1.5 +/- 1%%" $ratio]

        # Count cells and macros over the core
        set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
        figure cell_area_um2 [format %.0f $cell_area]
        figure macro_area_um2 [format %.0f $macro_area]
        figure utilization_pct [format %.2f $utilization]
        result [expr {abs($utilization - 53.0) <= 1.0}] "utilization" \
            [format "%.2f%%, cells %.0f um2 and macros %.0f um2 over the core, target 53 +/- 1" $utilization $cell_area $macro_area]
    } message]} {
        result 0 "outline" "cannot complete: $message"
    }
}

# 4. Clock-gating coverage
# A flop is gated when a clock gate lies between its clock pin and the clock port. Ungated flops are
# grouped by register name (bit index and the synthesis suffix removed), and every group must match a
# pattern of the committed list. A pattern that matches no ungated flop fails as well.
proc register_name {inst} {
    set name [plain [$inst getName]]
    if {[regexp {^_[0-9]+_$} $name]} {
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
            set net [plain [[$q getNet] getName]]
            if {![regexp {^(_[0-9]+_|net[0-9]+)$} $net]} { set name $net }
        }
    }
    regsub {\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

proc read_gating_list {path} {
    set entries {}
    set key ""
    set number 0
    foreach line [split [read_text $path] "\n"] {
        incr number
        if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
        if {[regexp {^(\S+):\s+(\S.*)$} $line -> key reason]} {
            dict set entries $key reason $reason
            dict set entries $key patterns {}
        } elseif {[regexp {^\s+(\S+)(?:\s+at most ([0-9]+))?\s*$} $line -> pattern most]} {
            if {$key eq ""} { error "$path:$number: pattern before any reason" }
            dict set entries $key patterns [concat [dict get $entries $key patterns] [list $pattern]]
            if {$most ne ""} { dict set entries $key most $pattern $most }
        } else {
            error "$path:$number: cannot parse '$line'"
        }
    }
    if {![dict size $entries]} { error "$path gives no reason" }
    return $entries
}

proc pattern_regexp {pattern} {
    set parts {}
    foreach part [split $pattern *] {
        lappend parts [regsub -all {[][{}()\\.+?^$|]} $part {\\&}]
    }
    return "^[join $parts .*]\$"
}

if {"gating" in $sections} {
    if {[catch {
        if {![llength $clock_ports]} { error "no clock network was traced" }
        set entries [read_gating_list $gating_path]
        puts "check_final: reasons from $gating_path"

        # Find how the clock reaches each flop
        set reached [dict create]
        foreach sink $clock_sinks {
            lassign $sink clock gated iterm
            dict set reached [[$iterm getInst] getId] $gated
        }
        set flops 0
        set gated_flops 0
        set unclocked {}
        set groups [dict create]
        set spare_flops 0
        set listed_flops 0
        foreach cell [all_registers -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} { error "register [get_full_name $cell] is not in the database" }
            if {[[$inst getMaster] isBlock]} continue

            # Leave out the unused spare flops
            # A spare flop on the list of used spares is a design flop and must be clocked like one.
            set inst_name [plain [$inst getName]]
            if {[string match spare_* $inst_name]} {
                if {[dict exists $listed_spares $inst_name]} {
                    incr listed_flops
                } elseif {![dict exists $reached [$inst getId]]} {
                    incr spare_flops
                    continue
                }
            }
            incr flops
            if {![dict exists $reached [$inst getId]]} {
                lappend unclocked [plain [$inst getName]]
            } elseif {[dict get $reached [$inst getId]]} {
                incr gated_flops
            } else {
                dict lappend groups [register_name $inst] [plain [$inst getName]]
            }
        }
        if {!$flops} { error "the database has no flop" }
        puts "check_final: $spare_flops unused spare flops left out, because their clock pins are tied low (the spares section checks them)"
        puts "check_final: $listed_flops spare flops on the list of used spares counted as design flops"
        if {$spare_list_error ne ""} {
            result 0 "flops on a clock" "cannot tell the used spare flops: $spare_list_error"
        } else {
            result [expr {![llength $unclocked]}] "flops on a clock" \
                "[llength $unclocked] of $flops flops not reached from a clock port, $listed_flops listed spare flops among them, $spare_flops unused spare flops left out[expr {[llength $unclocked] ? {: } : {}}][join [lrange $unclocked 0 9] {, }]"
        }

        # Match each ungated group with a reason
        set used [dict create]
        set unmatched {}
        set ungated 0
        foreach group [lsort -dictionary [dict keys $groups]] {
            set count [llength [dict get $groups $group]]
            incr ungated $count
            set match ""
            dict for {key entry} $entries {
                foreach pattern [dict get $entry patterns] {
                    if {[regexp [pattern_regexp $pattern] $group]} {
                        set match $key
                        dict incr used [list $key $pattern] $count
                        break
                    }
                }
                if {$match ne ""} break
            }
            if {$match eq ""} {
                lappend unmatched $group
                puts [format "check_final: ungated %-48s %4d  NO REASON" $group $count]
            } else {
                puts [format "check_final: ungated %-48s %4d  %s" $group $count $match]
            }
        }
        set stale {}
        set over {}
        dict for {key entry} $entries {
            foreach pattern [dict get $entry patterns] {
                if {![dict exists $used [list $key $pattern]]} {
                    lappend stale "$key $pattern"
                } elseif {[dict exists $entry most $pattern] && [dict get $used [list $key $pattern]] > [dict get $entry most $pattern]} {
                    lappend over "$key $pattern ([dict get $used [list $key $pattern]] flops, at most [dict get $entry most $pattern])"
                }
            }
        }
        set coverage [expr {100.0 * $gated_flops / $flops}]
        figure flops $flops
        figure gated_flops $gated_flops
        figure ungated_flops $ungated
        figure gating_coverage_pct [format %.2f $coverage]
        puts [format "check_final: %d of %d flops behind a clock gate (%.2f%%), %d ungated in %d groups" \
            $gated_flops $flops $coverage $ungated [dict size $groups]]
        dict for {key entry} $entries {
            puts "check_final: reason $key: [dict get $entry reason]"
        }
        result [expr {![llength $unmatched]}] "ungated flops with a reason" \
            "[llength $unmatched] of [dict size $groups] groups without a reason[expr {[llength $unmatched] ? {: } : {}}][join [lrange $unmatched 0 9] {, }]"
        result [expr {![llength $stale] && ![llength $over]}] "gating list current" \
            "[llength $stale] patterns match no ungated flop, [llength $over] match more flops than they allow[expr {[llength $stale] || [llength $over] ? {: } : {}}][join [lrange [concat $stale $over] 0 9] {, }]"
    } message]} {
        result 0 "clock gating" "cannot complete: $message"
    }
}

# 5. Skew and insertion delay
# Arrivals are taken per register clock pin, midway between the early and the late arrival of the
# rising edge, as the constraints take the mean arrival. report_clock_skew is not used: it reads far
# more than the spread of these arrivals. Both corners are timed in one session, which gives the same
# arrivals as one session a corner here because no clock is generated.
if {"clocks" in $sections} {
    if {[catch {
        # The requirements give no skew figure. The spread is held to 5% of the period, below the 0.71 ns
        # (7%) of gated-against-free skew that broke setup in compensator lane 0 after the first tree.
        set skew_share 0.05
        set lead_target 0.8

        # Read the flow's SPEF, else extract a routed database, else estimate from placement
        set spef_path [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : "[file rootname $odb_path].spef"}]
        set routed 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                set routed 1
                break
            }
        }
        source $flow_home/platforms/ihp-sg13g2/setRC.tcl
        set_propagated_clock [all_clocks]
        # Read the extraction corners that the final report wrote beside the nominal SPEF, else scale a copy
        set corner_prefix [file rootname $spef_path]
        if {[file exists ${corner_prefix}_slow.spef] && [file exists ${corner_prefix}_fast.spef]} {
            read_spef -corner slow ${corner_prefix}_slow.spef
            read_spef -corner fast ${corner_prefix}_fast.spef
            set parasitics "SPEF [file tail $corner_prefix]_slow and _fast, the slow and fast extraction corners"
        } elseif {[file exists $spef_path]} {
            source $::env(PROJECT_DIR)/flow/rc_corners.tcl
            file mkdir $::env(PROJECT_DIR)/build/finalcheck
            read_corner_spefs $spef_path $::env(PROJECT_DIR)/build/finalcheck/corner
            set parasitics "SPEF [file tail $spef_path], scaled to the slow and fast extraction corners"
        } elseif {[info exists ::env(FINAL_SPEF)]} {
            error "$spef_path does not exist"
        } elseif {$routed} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $flow_home/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
            source $::env(PROJECT_DIR)/flow/rc_corners.tcl
            file mkdir $::env(PROJECT_DIR)/build/finalcheck
            write_spef $::env(PROJECT_DIR)/build/finalcheck/extracted.spef
            read_corner_spefs $::env(PROJECT_DIR)/build/finalcheck/extracted.spef $::env(PROJECT_DIR)/build/finalcheck/extracted
            set parasitics "extracted from the routed wires, scaled to the slow and fast extraction corners"
        } else {
            set_wire_rc -clock -layers {Metal4 Metal5}
            estimate_parasitics -placement
            set parasitics "estimated from placement, clock nets on Metal4 and Metal5 as routed"
        }
        puts "check_final: parasitics $parasitics"
        sta::worst_slack_cmd max

        # Collect each register clock pin's arrival by clock and corner
        set clocked [dict create]
        foreach sink $clock_sinks {
            dict set clocked [[[lindex $sink 2] getInst] getId] 1
        }
        set arrivals [dict create]
        set flop_pins 0
        set spare_pins 0
        foreach pin [sta::all_registers -clock_pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set inst_name [plain [$inst getName]]
            if {[string match spare_* $inst_name] && ![dict exists $listed_spares $inst_name] && ![dict exists $clocked [$inst getId]]} {
                incr spare_pins
                continue
            }
            set vertex [lindex [$pin vertices] 0]
            set kind [expr {[[[$pin instance] cell] name] eq $sram_master ? "sram" : "flop"}]
            if {$kind eq "flop"} { incr flop_pins }
            set times [dict create]
            foreach side {min max} {
                set paths [$vertex path_iterator rise $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
                    dict lappend times [list $clock $corner] \
                        [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
                }
                $paths finish
            }
            dict for {key values} $times {
                lassign $key clock corner
                set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
                dict lappend arrivals [list $clock $corner $kind] [list $middle [get_full_name $pin]]
            }
        }

        puts "check_final: $spare_pins clock pins of unused spare flops left out, because they are tied low (the spares section checks them)"
        foreach corner {slow fast} {
            set timed 0
            dict for {key entries} $arrivals {
                if {[lindex $key 1] eq $corner && [lindex $key 2] eq "flop"} { incr timed [llength $entries] }
            }
            if {$spare_list_error ne ""} {
                result 0 "clock arrivals $corner" "cannot tell the used spare flops: $spare_list_error"
                continue
            }
            result [expr {$timed == $flop_pins}] "clock arrivals $corner" \
                "$timed of $flop_pins flop clock pins have a propagated arrival, $spare_pins clock pins of unused spare flops left out"
        }

        foreach clock [lsort [lmap entry $clock_ports { lindex $entry 0 }]] {
            set period [get_property [get_clocks $clock] period]
            foreach corner {slow fast} {
                if {![dict exists $arrivals [list $clock $corner flop]]} {
                    result 0 "skew $clock $corner" "no register clock pin has a propagated arrival"
                    continue
                }
                set pins [lsort -real -index 0 [dict get $arrivals [list $clock $corner flop]]]
                set times [lmap entry $pins { lindex $entry 0 }]
                set earliest [lindex $times 0]
                set latest [lindex $times end]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                set spread [expr {$latest - $earliest}]
                set bound [expr {$skew_share * $period}]
                set label ${clock}_$corner
                figure insertion_min_${label}_ns [format %.3f $earliest]
                figure insertion_max_${label}_ns [format %.3f $latest]
                figure insertion_mean_${label}_ns [format %.3f $mean]
                figure skew_${label}_ns [format %.3f $spread]
                puts "check_final: $clock $corner earliest [lindex $pins 0 1], latest [lindex $pins end 1]"
                result [expr {$spread <= $bound}] "skew $clock $corner" \
                    [format "%d flops, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns, limit %.3f ns (%.0f%% of %.3f ns)" \
                        [llength $times] $earliest $latest $mean $spread $bound [expr {100 * $skew_share}] $period]

                # Measure the SRAM clock pins' lead on the flops' mean
                if {![dict exists $arrivals [list $clock $corner sram]]} continue
                set worst ""
                foreach entry [dict get $arrivals [list $clock $corner sram]] {
                    lassign $entry time name
                    set lead [expr {$mean - $time}]
                    puts [format "check_final: %s %s at %.3f ns, %.3f ns ahead of the flops' mean" $name $corner $time $lead]
                    if {$worst eq "" || $lead < $worst} { set worst $lead }
                }
                figure sram_lead_${label}_ns [format %.3f $worst]
                if {$corner eq "slow"} {
                    result [expr {$worst >= $lead_target}] "SRAM clock lead $clock" \
                        [format "%d SRAM clock pins at least %.3f ns ahead of the flops' mean at the slow corner, target %.1f ns" \
                            [llength [dict get $arrivals [list $clock $corner sram]]] $worst $lead_target]
                }
            }
        }
        if {![dict exists $arrivals {clk_core slow sram}]} {
            result 0 "SRAM clock lead clk_core" "no SRAM clock pin has a propagated clk_core arrival"
        }
    } message]} {
        result 0 "skew" "cannot complete: $message"
    }
}

# 6. Spare cells
# A cluster is complete when it holds exactly the mix below, named <cluster>_<kind>_<index>, and its
# tie cells. A spare is in use when an input sits off the tie nets of its cluster or its output has a
# load. The spares in use must be those on the list of used spares (FINAL_SPARES_USED). Every other
# spare keeps its inputs on a tie net of its own cluster and its output open, so that no spare takes
# part in the logic until an ECO wires it in and lists it.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc listed {found} {
    return "[expr {[llength $found] ? {: } : {}}][join [lrange $found 0 9] {, }]"
}

proc faults_found {faults} {
    switch [llength $faults] {
        0 { return "no fault" }
        1 { return "1 fault[listed $faults]" }
        default { return "[llength $faults] faults[listed $faults]" }
    }
}

if {"spares" in $sections} {
    if {[catch {
        # Required mix: kind, master and count
        set cluster_mix {
            dff   sg13g2_sdfrbpq_1 2
            icg   sg13g2_slgcp_1   1
            nand2 sg13g2_nand2_1   4
            nor2  sg13g2_nor2_1    4
            inv   sg13g2_inv_2     2
            buf   sg13g2_buf_2     2
            bufx4 sg13g2_buf_4     1
            mux2  sg13g2_mux2_1    2
            xor2  sg13g2_xor2_1    1
            xnor2 sg13g2_xnor2_1   1
            aoi21 sg13g2_a21oi_1   2
            oai21 sg13g2_o21ai_1   2
            tiehi sg13g2_tiehi     1
        }
        set tie_master sg13g2_tielo
        set kinds [concat [lmap {kind master count} $cluster_mix { set kind }] tielo]

        # Group the spares by cluster
        set clusters [dict create]
        set misnamed {}
        foreach inst [$block getInsts] {
            set name [plain [$inst getName]]
            if {![string match spare_* $name]} continue
            set kind ""
            if {[regexp {^(spare_c[0-9]+r[0-9]+[a-z])_([a-z0-9_]+)$} $name -> cluster suffix]} {
                foreach candidate $kinds {
                    if {[regexp "^${candidate}_\(\[0-9\]+\)\$" $suffix -> index]} { set kind $candidate }
                }
            }
            if {$kind eq ""} {
                lappend misnamed $name
            } else {
                dict lappend clusters $cluster [list $inst $kind $index]
            }
        }
        if {![dict size $clusters] && ![llength $misnamed]} { error "the database holds no spare cell" }
        set spares {}
        dict for {cluster members} $clusters {
            foreach member $members { lappend spares [list $cluster {*}$member] }
        }

        # Find the spares in use
        # Tie cells are not spares, so a list that names one fails.
        set in_use [dict create]
        set spare_kinds [dict create]
        foreach spare $spares {
            lassign $spare cluster inst kind
            if {$kind eq "tielo"} continue
            set inst_name [plain [$inst getName]]
            dict set spare_kinds $inst_name $kind
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[$iterm isInputSignal] && ![regexp "^${cluster}_tie_\[0-9\]+\$" [plain [$net getName]]]} {
                    dict set in_use $inst_name 1
                } elseif {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    dict set in_use $inst_name 1
                }
            }
        }
        set unread [expr {$spare_list_error eq "" ? "" : "cannot read the list of used spares ($spare_list_error), so every spare counts as unlisted, "}]

        # Compare each cluster with the mix
        set complete {}
        set faults {}
        foreach cluster [lsort -dictionary [dict keys $clusters]] {
            set found {}
            set ties 0
            foreach member [dict get $clusters $cluster] {
                lassign $member inst kind index
                lappend found [list $kind $index [[$inst getMaster] getName]]
                if {$kind eq "tielo"} { incr ties }
            }
            set expected {}
            foreach {kind master count} $cluster_mix {
                for {set index 0} {$index < $count} {incr index} { lappend expected [list $kind $index $master] }
            }
            for {set index 0} {$index < $ties} {incr index} { lappend expected [list tielo $index $tie_master] }
            set missing {}
            foreach entry $expected {
                if {$entry ni $found} { lappend missing "[lindex $entry 0]_[lindex $entry 1] ([lindex $entry 2])" }
            }
            set extra {}
            foreach entry $found {
                if {$entry ni $expected} { lappend extra "[lindex $entry 0]_[lindex $entry 1] ([lindex $entry 2])" }
            }
            if {[llength $missing]} { lappend faults "$cluster lacks [join $missing {, }]" }
            if {[llength $extra]} { lappend faults "$cluster also holds [join $extra {, }]" }
            if {!$ties} { lappend faults "$cluster has no $tie_master" }
            if {$ties && ![llength $missing] && ![llength $extra]} { lappend complete $cluster }
        }
        foreach name $misnamed { lappend faults "$name follows no spare name" }
        set mix_cells [tcl::mathop::+ {*}[lmap {kind master count} $cluster_mix { set count }]]
        result [expr {![llength $faults]}] "spare clusters" \
            "[llength $complete] of [dict size $clusters] clusters hold the mix of $mix_cells cells and their ties, [llength $misnamed] spares misnamed[listed $faults]"

        # Check that the list names spares of this database
        set listed_count 0
        if {$spare_list_error ne ""} {
            result 0 "spare list" "cannot complete: $spare_list_error"
        } else {
            set faults {}
            set seen [dict create]
            foreach entry $spare_list {
                lassign $entry number inst_name
                if {![dict exists $spare_kinds $inst_name]} {
                    lappend faults "line $number names $inst_name, which is not a spare cell of the database"
                } elseif {[dict exists $seen $inst_name]} {
                    lappend faults "line $number names $inst_name again"
                } else {
                    incr listed_count
                }
                dict set seen $inst_name 1
            }
            result [expr {![llength $faults]}] "spare list" \
                "$listed_count spares listed in $spare_list_path, [faults_found $faults]"
        }

        # Check that every listed spare is in use
        set idle {}
        dict for {inst_name number} $listed_spares {
            if {[dict exists $spare_kinds $inst_name] && ![dict exists $in_use $inst_name]} { lappend idle $inst_name }
        }
        figure spares_listed $listed_count
        figure spares_in_use [dict size $in_use]
        puts "check_final: spares in use: [expr {[dict size $in_use] ? [join [lsort [dict keys $in_use]] {, }] : {none}}]"
        if {$spare_list_error ne ""} {
            result 0 "listed spares used" "cannot complete: $spare_list_error"
        } else {
            result [expr {![llength $idle]}] "listed spares used" \
                "$listed_count spares listed, [expr {$listed_count - [llength $idle]}] of them in use, [dict size $in_use] spares in use in the database, [llength $idle] listed spares unused[listed $idle]"
        }

        # Check that every spare input sits on a tie net of its own cluster
        set tie_fanout 8
        set faults {}
        set inputs 0
        set unlisted 0
        set tie_nets [dict create]
        foreach spare $spares {
            lassign $spare cluster inst kind
            if {[dict exists $listed_spares [plain [$inst getName]]]} continue
            if {$kind ne "tielo"} { incr unlisted }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                incr inputs
                set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend faults "$pin is open"
                    continue
                }
                set net_name [plain [$net getName]]
                if {![regexp "^${cluster}_tie_\[0-9\]+\$" $net_name]} { lappend faults "$pin is on $net_name, not on a tie net of $cluster" }
                if {[dict exists $tie_nets $net_name]} continue
                dict set tie_nets $net_name 1
                set drivers {}
                set loads 0
                foreach other [$net getITerms] {
                    set owner [plain [[$other getInst] getName]]
                    if {[$other isOutputSignal]} {
                        lappend drivers "$owner ([[[$other getInst] getMaster] getName])"
                    } elseif {[string match ${cluster}_* $owner]} {
                        incr loads
                    } else {
                        lappend faults "$net_name also loads $owner/[[$other getMTerm] getName]"
                    }
                }
                if {[llength [$net getBTerms]]} { lappend faults "$net_name reaches a port" }
                if {[llength $drivers] != 1 || ![string match "${cluster}_tielo_* ($tie_master)" [lindex $drivers 0]]} {
                    lappend faults "$net_name is driven by [expr {[llength $drivers] ? [join $drivers { and }] : {nothing}}]"
                }
                if {$loads > $tie_fanout} { lappend faults "$net_name has $loads loads, more than $tie_fanout" }
            }
        }
        result [expr {$spare_list_error eq "" && ![llength $faults]}] "spare inputs on ties" \
            "$unread$inputs inputs of $unlisted unlisted spares on [dict size $tie_nets] nets, [faults_found $faults]"

        # Check that every unlisted spare output is left open
        set faults {}
        set outputs 0
        foreach spare $spares {
            lassign $spare cluster inst kind
            if {$kind eq "tielo" || [dict exists $listed_spares [plain [$inst getName]]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set others [expr {[llength [$net getITerms]] - 1}]
                set ports [llength [$net getBTerms]]
                if {$others || $ports} {
                    lappend faults "[plain [$inst getName]]/[[$iterm getMTerm] getName] on [plain [$net getName]] with $others more pins and $ports ports"
                }
            }
        }
        result [expr {$spare_list_error eq "" && ![llength $faults]}] "spare outputs open" \
            "$unread[expr {$outputs - [llength $faults]}] of $outputs outputs of unlisted spares unconnected or without a load[listed $faults]"

        # Find each cluster's centroid and spread
        set spread_limit 60.0
        set centroids [dict create]
        set worst_spread 0.0
        set worst_member ""
        set faults {}
        dict for {cluster members} $clusters {
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign [centre_of [lindex $member 0]] x y
                incr sum_x $x
                incr sum_y $y
            }
            set centroid [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
            dict set centroids $cluster $centroid
            foreach member $members {
                set name [plain [[lindex $member 0] getName]]
                set spread [distance [centre_of [lindex $member 0]] $centroid]
                if {$spread > $worst_spread} {
                    set worst_spread $spread
                    set worst_member $name
                }
                if {$spread > $spread_limit} { lappend faults [format "%s %.1f um" $name $spread] }
            }
        }
        result [expr {![llength $faults]}] "spare cluster spread" \
            [format "%d of %d spares farther than %.0f um from their cluster's centroid, worst %.1f um (%s)%s" \
                [llength $faults] [llength $spares] $spread_limit $worst_spread $worst_member [listed $faults]]

        # Count a complete cluster as available while every kind of the mix has a member not in use
        # A cluster that an ECO has drawn on still serves a new fix, but only with the cells it has left.
        set mix_kinds [lmap {kind master count} $cluster_mix { set kind }]
        set available {}
        set drawn_on 0
        foreach cluster $complete {
            set free [dict create]
            set taken 0
            foreach member [dict get $clusters $cluster] {
                lassign $member inst kind
                set inst_name [plain [$inst getName]]
                if {$kind eq "tielo"} continue
                if {[dict exists $in_use $inst_name] || [dict exists $listed_spares $inst_name]} {
                    incr taken
                } else {
                    dict set free $kind 1
                }
            }
            if {$taken} { incr drawn_on }
            if {[dict size $free] == [llength $mix_kinds]} { lappend available $cluster }
        }
        puts "check_final: [llength $available] of [llength $complete] complete clusters available, $drawn_on drawn on by an ECO"

        # Measure each flop's distance to the available clusters
        set reach_limit 500.0
        set flops 0
        set total 0.0
        set worst 0.0
        set worst_flop ""
        array set served {0 0 1 0 2 0 3 0}
        set beyond {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$master isSequential] || [$master getName] in $clock_gates} continue
            if {[string match spare_* [plain [$inst getName]]]} continue
            incr flops
            set centre [centre_of $inst]
            set nearest ""
            set near 0
            foreach cluster $available {
                set reach [distance $centre [dict get $centroids $cluster]]
                if {$nearest eq "" || $reach < $nearest} { set nearest $reach }
                if {$reach <= $reach_limit} { incr near }
            }
            incr served([expr {min($near, 3)}])
            if {$nearest eq ""} continue
            set total [expr {$total + $nearest}]
            if {$nearest > $worst} {
                set worst $nearest
                set worst_flop [plain [$inst getName]]
            }
            if {$nearest > $reach_limit} { lappend beyond [format "%s %.1f um" [plain [$inst getName]] $nearest] }
        }
        if {!$flops} { error "the database has no flop" }
        if {![llength $available]} {
            result 0 "spare reach" "no available cluster serves the $flops flops"
        } else {
            figure spare_reach_worst_um [format %.1f $worst]
            puts [format "check_final: nearest available cluster %.1f um from a flop on average, %.1f um at worst (%s)" \
                [expr {$total / $flops}] $worst $worst_flop]
            puts [format "check_final: flops with 0, 1, 2 and 3 or more available clusters within %.0f um: %d, %d, %d, %d" \
                $reach_limit $served(0) $served(1) $served(2) $served(3)]
            result [expr {![llength $beyond]}] "spare reach" \
                [format "%d of %d flops farther than %.0f um from an available cluster (complete, with an unused cell of every kind, %d of %d clusters), worst %.1f um (%s)%s" \
                    [llength $beyond] $flops $reach_limit [llength $available] [dict size $clusters] $worst $worst_flop [listed $beyond]]
        }

        # Derive the regions from the SRAM matrix and its halos
        # The west region ends at the hard halo of the west SRAM column, and the bands split at the
        # middle SRAM row's centre.
        set srams {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
        }
        if {[llength $srams] != 9} { error "found [llength $srams] SRAMs, not 9" }
        set halos {}
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} { lappend halos [$blockage getBBox] }
        }
        set west_column [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
        set rows [lsort -integer -unique [lmap inst $srams { [$inst getBBox] yMin }]]
        if {[llength $rows] != 3} { error "the SRAMs stand in [llength $rows] rows, not 3" }
        set west_edge ""
        foreach inst $srams {
            if {[[$inst getBBox] xMin] != $west_column} continue
            foreach halo $halos {
                if {[overlaps $halo [$inst getBBox]] && ($west_edge eq "" || [$halo xMin] < $west_edge)} { set west_edge [$halo xMin] }
            }
        }
        if {$west_edge eq ""} { error "no hard halo covers the west SRAM column" }
        set split_y [expr {[lindex $rows 1] + [[[lindex $srams 0] getMaster] getHeight] / 2}]
        puts [format "check_final: west region below x = %.2f um, bands split at y = %.2f um" [microns $west_edge] [microns $split_y]]

        # Check placement against the core, the SRAMs and their halos
        set core [$block getCoreArea]
        set faults {}
        set area 0.0
        set count [dict create]
        foreach spare $spares {
            lassign $spare cluster inst kind
            set name [plain [$inst getName]]
            set box [$inst getBBox]
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is [$inst getPlacementStatus]" }
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                lappend faults "$name is outside the core"
            }
            foreach sram $srams {
                if {[overlaps $box [$sram getBBox]]} { lappend faults "$name overlaps [plain [$sram getName]]" }
            }
            foreach halo $halos {
                if {[overlaps $box $halo]} { lappend faults "$name overlaps a hard halo" }
            }
            lassign [centre_of $inst] x y
            set region [expr {$x < $west_edge ? "west" : ($y >= $split_y ? "upper" : "lower")}]
            dict incr count [list $kind $region]
            dict incr count [list all $region]
        }
        puts [format "check_final: %-6s %6s %6s %6s" spares west upper lower]
        foreach kind [concat $kinds all] {
            set counts {}
            foreach region {west upper lower} {
                lappend counts [expr {[dict exists $count [list $kind $region]] ? [dict get $count [list $kind $region]] : 0}]
            }
            puts [format "check_final: %-6s %6d %6d %6d" $kind {*}$counts]
        }
        result [expr {![llength $faults]}] "spare placement" \
            "[llength $spares] spares checked for FIRM status, the core, [llength $srams] SRAMs and [llength $halos] hard halos, [faults_found $faults]"

        # Check the spare masters against the cell list
        set excluded [read_names [file join $cell_list_dir excluded_cells.txt]]
        set banned [read_names [file join $cell_list_dir clock_banned.txt]]
        set faults {}
        foreach spare $spares {
            set inst [lindex $spare 1]
            set master [[$inst getMaster] getName]
            if {$master in $excluded} { lappend faults "[plain [$inst getName]] ($master) is excluded" }
            if {$master in $banned} { lappend faults "[plain [$inst getName]] ($master) is banned on clock nets" }
        }
        result [expr {![llength $faults]}] "spare masters" \
            "[llength $faults] of [llength $spares] spares on an excluded cell or on [join $banned {, }][listed $faults]"

        # Report the spare share of cell area
        if {$cell_area <= 0.0} { error "the database has no standard cell" }
        figure spare_clusters [dict size $clusters]
        figure spare_cells [llength $spares]
        figure spare_area_um2 [format %.0f $area]
        figure spare_share_pct [format %.2f [expr {100.0 * $area / $cell_area}]]
        puts [format "check_final: %d spare clusters, %d spares, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
            [dict size $clusters] [llength $spares] $area [expr {100.0 * $area / $cell_area}] $cell_area]
    } message]} {
        result 0 "spares" "cannot complete: $message"
    }
}

puts "check_final: [file tail $odb_path], $checked items checked, $failures failed"
exit [expr {$failures ? 1 : 0}]
