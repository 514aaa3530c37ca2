# SRAM clock pins off the core tree

# Detach the nine SRAM clock pins before the tree is built, so that the tree balances the flops only.
# The clock tree hook then hangs them on an early branch of their own.
set block [ord::get_db_block]
set ::sram_clock_net [[$block findBTerm clk_core] getNet]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
    set iterm [$inst findITerm A_CLK]
    if {[$iterm getNet] ne $::sram_clock_net} {
        utl::error FLW 931 "[$inst getName]/A_CLK is not on the clk_core port net."
    }
    $iterm disconnect
    lappend ::sram_clock_pins [$inst getName]
}
if {[llength $::sram_clock_pins] != 9} {
    utl::error FLW 932 "Found [llength $::sram_clock_pins] SRAM clock pins, not 9."
}
puts "sram_clock: detached [llength $::sram_clock_pins] SRAM clock pins from [$::sram_clock_net getName]"
