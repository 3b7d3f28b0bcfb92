# bicm before the clock tree

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire value is that of the thin lower layers, about 2.7 times the resistance of M5, where
# the tree's long wires run.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well before the registers. They are hung on the
# register tree after it is built, and the pins are kept here for that. Where each macro port's clock passes a clock
# gate (SRAM_CLOCK_GATES = 1), the gate's clock input is taken off instead, so that the gate stays between the tree and
# its macro and is hung on the tree with it.
set ::sram_clock_pins {}
set ::sram_clock_gates {}
if {[info exists ::env(SRAM_CLOCK_GATES)] && $::env(SRAM_CLOCK_GATES)} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
            set gate [$driver getInst]
            set gate_clock [$gate findITerm CLK]
            lappend ::sram_clock_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] \
                [[$gate_clock getNet] getName]]
            $gate_clock disconnect
        }
    }
    if {![llength $::sram_clock_gates]} { error "clock: SRAM_CLOCK_GATES is set, but no macro pin is driven by a clock gate" }
    puts "clock: [llength $::sram_clock_gates] SRAM clock gates taken off the tree"
    return
}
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
