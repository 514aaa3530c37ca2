# Scan chain trace

set chain_count 8
set netlist $::env(NETLIST)
set out_dir $::env(CHAINS_OUT)
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set errors {}

proc error_line {text} {
    global errors
    puts "scan_chains: ERROR $text"
    lappend errors $text
}

# Read the netlist against the kit's abstracts
# The trace needs connectivity only, so the cells' missing timing views are expected.
suppress_message ORD 2011
foreach lef [list \
        $views/sg13g2_stdcell/lef/sg13g2_tech.lef \
        $views/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
        $views/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef] {
    if {![file readable $lef]} {
        puts "scan_chains: ERROR cannot read $lef"
        exit 1
    }
    read_lef $lef
}
if {![file readable $netlist]} {
    puts "scan_chains: ERROR cannot read $netlist"
    exit 1
}
read_verilog $netlist
link_design beardfish_dec
set block [ord::get_db_block]

# Sort the cells that a chain may contain
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdfrbpq?_[0-9]+$} $master]} { return flop }
    if {[regexp {^sg13g2_buf_[0-9]+$} $master]} { return buffer }
    if {[regexp {^sg13g2_inv_[0-9]+$} $master]} { return inverter }
    return other
}

# Find the scan loads of a net through buffers and inverters
# Returns a list of {kind object inversions}, kind being flop (SCD pin) or port (scan_out bit).
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [cell_kind $inst] {
            flop {
                if {$pin eq "SCD"} {
                    lappend found [list flop $inst $inversions]
                }
            }
            buffer -
            inverter {
                set output [$inst findITerm [expr {[cell_kind $inst] eq "buffer" ? "X" : "Y"}]]
                set next [$output getNet]
                if {$next ne "NULL"} {
                    set step [expr {[cell_kind $inst] eq "inverter"}]
                    lappend found {*}[scan_loads $next [expr {$inversions + $step}]]
                }
            }
        }
    }
    return $found
}

# Name a flop by its instance, or by its output net where synthesis gave the instance a number
proc flop_name {inst} {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[regexp {^_[0-9]+_$} $name]} {
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL"} {
            append name " (Q [$net getName])"
        }
    }
    return $name
}

# Tell an unused spare flop by its scan enable on a tie-low cell
proc unused_spare {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} { return 1 }
    }
    return 0
}

# Count the scan flops
# Unused spare flops stay outside the chains by design, so they are counted apart.
set all_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "flop"} continue
    if {[unused_spare $inst]} {
        incr spare_flops
        continue
    }
    dict set all_flops [$inst getName] 0
}
puts "scan_chains: [dict size $all_flops] scan flops in $netlist, $spare_flops unused spare flops left out"

# Walk every chain from its scan_in port
set lengths {}
set plusargs {}
set member_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error_line "chain $chain: port scan_in\[$chain\] is missing or unconnected"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set members {}
    set inversions 0
    set where "scan_in\[$chain\]"
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] == 0} {
            error_line "chain $chain: broken after $where (no scan data pin or scan_out beyond it)"
            break
        }
        if {[llength $loads] > 1} {
            set names [lmap load $loads {
                expr {[lindex $load 0] eq "flop" ? [flop_name [lindex $load 1]] : [lindex $load 1]}
            }]
            error_line "chain $chain: forks after $where into [join $names {, }]"
            break
        }
        lassign [lindex $loads 0] kind object steps
        incr inversions $steps
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error_line "chain $chain: ends on port $object"
            }
            break
        }
        set name [$object getName]
        if {[dict get $all_flops $name]} {
            error_line "chain $chain: loops back to [flop_name $object]"
            break
        }
        dict set all_flops $name 1
        lappend member_lines "$chain [llength $members] $name"
        lappend members $object
        set net [[$object findITerm Q] getNet]
        set where [flop_name $object]
        if {$net eq "NULL"} {
            error_line "chain $chain: broken at $where (Q unconnected)"
            break
        }
    }

    set length [llength $members]
    lappend lengths $length
    lappend plusargs "+chain_length$chain=$length"
    if {$length == 0} continue
    set first [flop_name [lindex $members 0]]
    set last [flop_name [lindex $members end]]
    puts [format "scan_chains: chain %d has %d flops and %d inverters, %s to %s" \
        $chain $length $inversions $first $last]

    # Check the chain's end
    if {[regexp {u_(rst_)?sync_stage1} $last]} {
        error_line "chain $chain: ends on synchronizer first stage $last"
    }
}

# Every scan flop on exactly one chain
set stray [dict keys [dict filter $all_flops value 0]]
if {[llength $stray]} {
    error_line "[llength $stray] scan flops are on no chain, for example [flop_name [$block findInst [lindex $stray 0]]]"
}

# Chain balance within 10%
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_chains: chain lengths [join $lengths { }], shortest $shortest, longest $longest"
if {$longest > 1.1 * $shortest} {
    error_line "chains out of balance: longest $longest is more than 10% above shortest $shortest"
}

# Hand the lengths to the testbench, and list the members as chain, position and instance
file mkdir $out_dir
set file [open [file join $out_dir chain_lengths.args] w]
puts $file [join $plusargs "\n"]
close $file
set file [open [file join $out_dir chain_members.txt] w]
puts $file [join $member_lines "\n"]
close $file

if {[llength $errors]} {
    puts "scan_chains: FAIL, [llength $errors] errors"
    exit 1
}
puts "scan_chains: PASS"
