# Patched database for the final checks

# Reads PATCH_IN, applies the netlist edits of PATCH_FILE and writes PATCH_OUT and the spares that the
# patch connects (PATCH_SPARES). The patch commands stand in for those of the metal-only ECO stage. They
# change connectivity alone and neither time nor route. Pins named in PATCH_LEAVE_TIED (instance/pin)
# keep their net, which leaves a step of the patch out.
read_db $::env(PATCH_IN)
set block [ord::get_db_block]
set leave_tied [expr {[info exists ::env(PATCH_LEAVE_TIED)] ? $::env(PATCH_LEAVE_TIED) : ""}]
set patched_spares {}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    odb::dbNet_create $block $name
    puts "patched_database: new net $name"
    return $name
}

proc eco_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "cell $inst_name has no pin $pin" }
    return $iterm
}

proc eco_pin_net {inst_name pin} {
    set net [[eco_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} { error "$inst_name/$pin is not connected" }
    return [$net getName]
}

proc eco_connect {inst_name pin net_name} {
    set iterm [eco_iterm $inst_name $pin]
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    if {[string match spare_* [plain $inst_name]] && [plain $inst_name] ni $::patched_spares} {
        lappend ::patched_spares [plain $inst_name]
    }
    if {"[plain $inst_name]/$pin" in $::leave_tied} {
        puts "patched_database: [plain $inst_name]/$pin left on [plain [[$iterm getNet] getName]]"
        return
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    puts "patched_database: [plain $inst_name]/$pin on [plain $net_name]"
}

# Find a net with room in the buffer tree of a reference net
# Walks up through buffers and inverters to the root and down again, and takes the net with fewer than
# 8 loads whose driver is nearest the pin. A clock pin takes only a net that clocks a flop. The ECO
# stage also weighs clock arrivals, which do not matter to the checks that read this database.
proc eco_tree_net {reference_net inst_name pin} {
    set block [ord::get_db_block]
    lassign [centre_of [[eco_iterm $inst_name $pin] getInst]] x y
    set net [$block findNet $reference_net]

    # Walk up to the root
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }

    # Walk down and take the nearest net with room
    set best ""
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        set flops 0
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            incr loads
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [$inst findITerm [expr {[string match *inv_* $master] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            } elseif {[string match sg13g2_sdfrbp* $master]} {
                incr flops
            }
        }
        if {$loads >= 8 || $driver eq "" || ($pin eq "CLK" && !$flops)} continue
        lassign [centre_of $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list [$net getName] $distance $loads] }
    }
    if {$best eq ""} { error "no net with room in the tree of [plain $reference_net]" }
    lassign $best name distance loads
    puts [format "patched_database: %s/%s on %s (%d loads), driver %.1f um away" \
        [plain $inst_name] $pin [plain $name] $loads [ord::dbu_to_microns $distance]]
    return $name
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free the spares and their tie nets
# The flow holds them dont_touch, which also blocks connecting them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} { $net setDoNotTouch 0 }
}

# Apply the patch
puts "patched_database: patch $::env(PATCH_FILE)"
source $::env(PATCH_FILE)
if {![llength $patched_spares]} { error "the patch connects no spare" }

# Write the database and the spares that the patch connects
write_db $::env(PATCH_OUT)
set channel [open $::env(PATCH_SPARES) w]
puts $channel [join $patched_spares "\n"]
close $channel
puts "patched_database: [llength $patched_spares] spares connected: [join $patched_spares {, }]"
puts "patched_database: wrote $::env(PATCH_OUT)"
