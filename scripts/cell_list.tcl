#!/usr/bin/env tclsh
# Allowed cell list

proc fail {message} {
    puts stderr "cell_list: ERROR: $message"
    exit 1
}

proc read_text {path} {
    if {[catch {open $path r} channel]} { fail "cannot read $path" }
    set text [read $channel]
    close $channel
    return $text
}

proc line_of {text offset} {
    return [expr {[regexp -all {\n} [string range $text 0 $offset]] + 1}]
}

proc unquote {value} {
    return [string trim $value {"}]
}

# Reads the cells of a Liberty file: pins, functions, sequential groups.
proc read_liberty {path} {
    set text [read_text $path]

    # Keep offsets so that errors can name the line.
    regsub -all {\\(\r?\n)} $text { \1} text
    set pattern {/\*(?:[^*]|\*+[^*/])*\*+/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+}
    set spans [regexp -all -indices -inline $pattern $text]
    set tokens {}
    set previous 0
    foreach span $spans {
        lassign $span first last
        set gap [string range $text $previous [expr {$first - 1}]]
        if {![string is space $gap]} {
            fail "$path:[line_of $text $previous]: cannot parse '[string trim $gap]'"
        }
        set previous [expr {$last + 1}]
        set token [string range $text $first $last]
        if {[string match "/\\**" $token]} continue
        lappend tokens $token $first
    }
    if {![string is space [string range $text $previous end]]} {
        fail "$path:[line_of $text $previous]: cannot parse the end of the file"
    }

    set cells [dict create]
    set stack {}
    set count [llength $tokens]
    set index 0
    while {$index < $count} {
        set token [lindex $tokens $index]
        set offset [lindex $tokens [expr {$index + 1}]]
        set next [lindex $tokens [expr {$index + 2}]]

        # Close a group
        if {$token eq "\}"} {
            if {![llength $stack]} { fail "$path:[line_of $text $offset]: '\}' closes no group" }
            set stack [lrange $stack 0 end-1]
            incr index 2
            continue
        }
        if {![regexp {^[A-Za-z_][A-Za-z0-9_.]*$} $token]} {
            fail "$path:[line_of $text $offset]: expected a statement, found '$token'"
        }
        set cell ""
        if {[llength $stack] >= 2 && [lindex $stack 1 0] eq "cell"} { set cell [lindex $stack 1 1] }

        # Simple attribute
        if {$next eq ":"} {
            set value [lindex $tokens [expr {$index + 4}]]
            if {$value eq "" || [string match {[{}();:,]} $value]} {
                fail "$path:[line_of $text $offset]: attribute '$token' has no value"
            }
            set value [unquote $value]
            incr index 6
            if {[lindex $tokens $index] eq ";"} { incr index 2 }
            if {$cell eq ""} continue
            set depth [llength $stack]
            if {$depth == 2 && $token eq "clock_gating_integrated_cell"} {
                dict set cells $cell clock_gate 1
            } elseif {$depth == 3 && [lindex $stack 2 0] eq "pin"} {
                set pin [lindex $stack 2 1]
                if {$token eq "direction"} {
                    dict set cells $cell direction $pin $value
                } elseif {$token eq "function"} {
                    dict set cells $cell function $pin $value
                }
            }
            continue
        }
        if {$next ne "("} { fail "$path:[line_of $text $offset]: expected ':' or '(' after '$token'" }

        # Group or complex attribute
        incr index 4
        set arguments {}
        while {$index < $count && [lindex $tokens $index] ne ")"} {
            set argument [lindex $tokens $index]
            if {[string match {[{}();:]} $argument]} {
                fail "$path:[line_of $text [lindex $tokens [expr {$index + 1}]]]: unexpected '$argument' in the arguments of '$token'"
            }
            if {$argument ne ","} { lappend arguments [unquote $argument] }
            incr index 2
        }
        if {$index >= $count} { fail "$path:[line_of $text $offset]: '$token (' is never closed" }
        incr index 2
        set after [lindex $tokens $index]
        if {$after eq ";"} {
            incr index 2
            continue
        }
        if {$after ne "\{"} continue
        incr index 2
        lappend stack [list $token [lindex $arguments 0]]
        set depth [llength $stack]
        if {$depth == 2 && $token eq "cell"} {
            set name [lindex $arguments 0]
            if {[dict exists $cells $name]} { fail "$path:[line_of $text $offset]: cell $name is defined twice" }
            dict set cells $name [dict create direction {} function {} latch 0 flop 0 clock_gate 0]
        } elseif {$depth == 3 && $cell ne "" && $token in {latch ff}} {
            dict set cells $cell [expr {$token eq "ff" ? "flop" : "latch"}] 1
        }
    }
    if {[llength $stack]} { fail "$path: group '[lindex $stack end 0]' is never closed" }
    if {![dict size $cells]} { fail "$path: no cell found" }
    return $cells
}

# Reads the transistor netlists of a CDL file.
proc read_cdl {path} {
    set lines [split [read_text $path] "\n"]

    # Join continuation lines
    set joined {}
    set number 0
    foreach line $lines {
        incr number
        if {[string match "+*" $line]} {
            if {![llength $joined]} { fail "$path:$number: continuation line with nothing to continue" }
            lset joined end 1 "[lindex $joined end 1] [string range $line 1 end]"
        } else {
            lappend joined [list $number $line]
        }
    }

    set circuits [dict create]
    set current ""
    foreach entry $joined {
        lassign $entry number line
        set line [string trim $line]
        if {$line eq "" || [string match "\\**" $line]} continue
        set words [regexp -all -inline {\S+} $line]
        set keyword [string toupper [lindex $words 0]]
        if {$keyword eq ".SUBCKT"} {
            if {$current ne ""} { fail "$path:$number: .SUBCKT inside $current" }
            if {[llength $words] < 2} { fail "$path:$number: .SUBCKT without a name" }
            set current [lindex $words 1]
            if {[dict exists $circuits $current]} { fail "$path:$number: subcircuit $current is defined twice" }
            dict set circuits $current ports [lrange $words 2 end]
            dict set circuits $current devices {}
        } elseif {$keyword eq ".ENDS"} {
            if {$current eq ""} { fail "$path:$number: .ENDS without .SUBCKT" }
            set current ""
        } elseif {[string match {[Mm]*} $keyword]} {
            if {$current eq ""} { fail "$path:$number: device outside a subcircuit" }
            if {[llength $words] < 6} { fail "$path:$number: transistor needs four nets and a model" }
            lassign $words name drain gate source bulk model
            foreach parameter [lrange $words 6 end] {
                if {![regexp {^[A-Za-z_]+=\S+$} $parameter]} { fail "$path:$number: cannot parse parameter '$parameter'" }
            }
            if {[string match -nocase "*pmos*" $model]} {
                set type p
            } elseif {[string match -nocase "*nmos*" $model]} {
                set type n
            } else {
                fail "$path:$number: unknown transistor model '$model'"
            }
            dict with circuits $current { lappend devices [list $type $drain $gate $source] }
        } elseif {[string match {[Dd]*} $keyword]} {
            if {$current eq ""} { fail "$path:$number: device outside a subcircuit" }
            if {[llength $words] < 4} { fail "$path:$number: diode needs two nets and a model" }
        } else {
            fail "$path:$number: cannot parse '$line'"
        }
    }
    if {$current ne ""} { fail "$path: subcircuit $current has no .ENDS" }
    return $circuits
}

# Longest chain of channels between a rail and a stage node, through nodes that only join channels.
proc series_depth {circuit} {
    set ports [dict get $circuit ports]
    set devices [dict get $circuit devices]
    set gates {}
    set touched [dict create]
    foreach device $devices {
        lassign $device type drain gate source
        lappend gates $gate
        dict lappend touched $drain $type
        dict lappend touched $source $type
    }
    set internal {}
    dict for {net types} $touched {
        if {$net in $ports || $net in $gates || [llength [lsort -unique $types]] > 1} continue
        lappend internal $net
    }
    set rails [lsearch -all -inline -regexp $ports {^(VDD|VSS)$}]
    set deepest 0
    foreach type {n p} {
        set edges {}
        foreach device $devices {
            lassign $device kind drain gate source
            if {$kind eq $type && $drain ne $source} { lappend edges [list $drain $source] }
        }
        foreach rail $rails {
            set deepest [expr {max($deepest, [chain_depth $rail $edges $internal [list $rail]])}]
        }
    }
    return $deepest
}

proc chain_depth {node edges internal visited} {
    set best 0
    foreach edge $edges {
        lassign $edge one two
        if {$one eq $node} {
            set other $two
        } elseif {$two eq $node} {
            set other $one
        } else {
            continue
        }
        if {$other in $visited} continue
        set depth 1
        if {$other in $internal} {
            set depth [expr {1 + [chain_depth $other $edges $internal [concat $visited [list $other]]]}]
        }
        set best [expr {max($best, $depth)}]
    }
    return $best
}

proc input_pins {cell} {
    set found {}
    dict for {pin direction} [dict get $cell direction] {
        if {$direction eq "input"} { lappend found $pin }
    }
    return $found
}

proc output_function {cell} {
    set found {}
    dict for {pin direction} [dict get $cell direction] {
        if {$direction eq "output" && [dict exists $cell function $pin]} {
            lappend found [string map {" " ""} [dict get $cell function $pin]]
        }
    }
    return $found
}

proc drive_of {name} {
    if {[regexp {_(\d+)$} $name -> drive]} { return $drive }
    return 0
}

# Read arguments
set stdcell_root [file join [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}] ihp-sg13g2 libs.ref sg13g2_stdcell]
set liberty_path [file join $stdcell_root lib sg13g2_stdcell_slow_1p08V_125C.lib]
set cdl_path [file join $stdcell_root cdl sg13g2_stdcell.cdl]
set output_dir ""
foreach {option value} $argv {
    switch -- $option {
        -liberty { set liberty_path $value }
        -cdl { set cdl_path $value }
        -out { set output_dir $value }
        default { fail "unknown option '$option' (use -liberty FILE -cdl FILE -out DIR)" }
    }
}
if {$output_dir eq ""} { fail "no output folder given (-out DIR)" }

puts "cell_list: reading $liberty_path"
set cells [read_liberty $liberty_path]
puts "cell_list: [dict size $cells] cells in the Liberty"
puts "cell_list: reading $cdl_path"
set circuits [read_cdl $cdl_path]
puts "cell_list: [dict size $circuits] subcircuits in the CDL"

# Every Liberty cell needs its transistor netlist
set missing {}
foreach name [dict keys $cells] {
    if {![dict exists $circuits $name]} { lappend missing $name }
}
if {[llength $missing]} { fail "the CDL lacks [llength $missing] Liberty cells: [lrange $missing 0 9]" }

# Classify each cell
set allowed {}
set excluded {}
set clock_banned {}
set clock_buffers {}
foreach name [lsort -dictionary [dict keys $cells]] {
    set cell [dict get $cells $name]
    set inputs [input_pins $cell]
    set functions [output_function $cell]
    set function [lindex $functions 0]
    set operands [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
    set reason ""

    if {[llength $functions] == 1 && [llength $inputs] == 4 && [lsort $operands] eq [lsort $inputs]
            && [regexp {^!?\(?[A-Za-z0-9_]+(([*+])[A-Za-z0-9_]+)(\2[A-Za-z0-9_]+){2}\)?$} $function]} {
        set reason "four-input NAND, NOR, AND or OR ($function)"
    } elseif {[llength $functions] == 1 && [string match "!(*" $function]
            && [string first "*" $function] >= 0 && [string first "+" $function] >= 0} {
        set depth [series_depth [dict get $circuits $name]]
        if {$depth >= 3} {
            set reason "AOI or OAI with $depth devices in series ($function)"
        }
    }
    if {$reason eq "" && [string match "*dlygate*" $name]} {
        set reason "delay cell"
    }
    if {$reason eq "" && [dict get $cell latch] && ![dict get $cell clock_gate]} {
        set reason "latch that is not a clock gate"
    }

    if {$reason ne ""} {
        lappend excluded [list $name $reason]
        continue
    }
    lappend allowed $name

    # Buffers and inverters, by function
    if {[llength $inputs] == 1 && [llength $functions] == 1} {
        set pin [lindex $inputs 0]
        if {$function in [list $pin "($pin)" "!$pin" "!($pin)"]} {
            if {[drive_of $name] == 1} {
                lappend clock_banned $name
            } elseif {$function in [list $pin "($pin)"]} {
                lappend clock_buffers $name
            }
        }
    }
}
if {![llength $excluded]} { fail "no cell was excluded, so the Liberty is not the one expected" }
if {![llength $clock_buffers]} { fail "no buffer of drive 2 or more found for the clock tree" }

# Write the lists
file mkdir $output_dir
proc write_list {path lines} {
    set channel [open $path w]
    foreach line $lines { puts $channel $line }
    close $channel
    puts "cell_list: wrote [llength $lines] lines to $path"
}
write_list [file join $output_dir allowed_cells.txt] $allowed
write_list [file join $output_dir excluded_cells.txt] [lmap entry $excluded { format "%-24s %s" {*}$entry }]
write_list [file join $output_dir dont_use.txt] [lmap entry $excluded { lindex $entry 0 }]
write_list [file join $output_dir clock_banned.txt] $clock_banned
write_list [file join $output_dir clock_buffers.txt] $clock_buffers
foreach entry $excluded { puts [format "cell_list: excluded %-24s %s" {*}$entry] }
puts "cell_list: [llength $allowed] allowed, [llength $excluded] excluded"
