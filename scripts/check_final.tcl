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
set sections {cells hold outline gating clocks}
if {[info exists ::env(FINAL_SECTIONS)]} {
    set sections $::env(FINAL_SECTIONS)
    foreach section $sections {
        if {$section ni {cells hold outline gating clocks}} {
            puts "check_final: FAIL unknown section '$section' in FINAL_SECTIONS"
            exit 1
        }
    }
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
        foreach cell [all_registers -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} { error "register [get_full_name $cell] is not in the database" }
            if {[[$inst getMaster] isBlock]} continue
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
        result [expr {![llength $unclocked]}] "flops on a clock" \
            "[llength $unclocked] of $flops flops not reached from a clock port[expr {[llength $unclocked] ? {: } : {}}][join [lrange $unclocked 0 9] {, }]"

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
        set arrivals [dict create]
        set flop_pins 0
        foreach pin [sta::all_registers -clock_pins] {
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

        foreach corner {slow fast} {
            set timed 0
            dict for {key entries} $arrivals {
                if {[lindex $key 1] eq $corner && [lindex $key 2] eq "flop"} { incr timed [llength $entries] }
            }
            result [expr {$timed == $flop_pins}] "clock arrivals $corner" "$timed of $flop_pins flop clock pins have a propagated arrival"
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

puts "check_final: [file tail $odb_path], $checked items checked, $failures failed"
exit [expr {$failures ? 1 : 0}]
