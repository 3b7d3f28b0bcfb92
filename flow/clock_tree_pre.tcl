# bicm before the clock tree

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire value is that of the thin lower layers, about 2.7 times the resistance of M5, where
# the tree's long wires run.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well before the registers. They are hung on the
# register tree after it is built, and the pins are kept here for that.
set ::sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
