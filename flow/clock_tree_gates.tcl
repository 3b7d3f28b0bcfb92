# bicm clock tree: gated SRAM clocks hung on the register tree
# Sourced by flow/clock_tree_post.tcl, whose procedures, tree and lead it uses, where each macro port's clock passes a
# clock gate of the RTL. The gate stays between the tree and its macro: a buffer of its own drives the macro pin, since
# a lone ICGx1 on a 25 fF pin is slow at the slow corner and clock gates are not sized by repair, and the gate stands
# beside that buffer. The gate's clock input takes the nearest tree net that makes the macro pin lead its launching
# registers by SRAM_CLOCK_LEAD at the slow corner. The gate's enable is then timed against that earlier clock.

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Gate and buffer delay assumed for the first choice of tree nets, as measured at the slow corner
set chain_delay 85

# Hang a gate on the tree net that gives its macro pin the lead best
# The tree's levels are some 40 ps apart, so a net that leaves the pin late is taken only where no net gives the lead.
# Returns how far the pin then arrives after its target, in ps.
proc hang_gate {tree gate name pin target chain_delay x y} {
    set gate_clock [$gate findITerm CLK]
    set trials [lrange [nets_near $tree $x $y [expr {$target - $chain_delay - 50}] [expr {$target - $chain_delay + 15}]] 0 15]
    if {![llength $trials]} { error "clock: no tree net for [$gate getName]" }
    set best ""
    foreach net $trials {
        if {[$gate_clock getNet] ne "NULL"} { $gate_clock disconnect }
        $gate_clock connect $net
        estimate_parasitics -placement
        set late [expr {[clock_arrival [get_pins $name/$pin] slow] - $target}]
        set miss [expr {$late > 2 ? 1000 + $late : abs($late)}]
        puts [format "clock: trial %s/%s on %s, %.1f ps from the lead" $name $pin [$net getName] $late]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss $late] }
        if {$miss < 4} break
    }
    $gate_clock disconnect
    $gate_clock connect [lindex $best 0]
    return [lindex $best 2]
}

# Buffer each gated clock beside its pin, put the gate beside the buffer, away from the macro, and hang the gate
set index 0
set gated {}
foreach entry $::sram_clock_gates {
    lassign $entry gate_name name pin
    set inst [$block findInst $name]
    set gate [$block findInst $gate_name]
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {[$inst getOrient] in {MY R180} ? 1.0 : -1.0}]
    set location [list [expr {$x / double($dbu) + 2.0 * $side}] [expr {$y / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $name/$pin] \
        -location $location -buffer_name sram_clkbuf_$index -net_name sram_clknet_$index]
    $gate setLocation [expr {round($x + 4.5 * $side * $dbu)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    hang_gate $tree $gate $name $pin [expr {[launch_mean $name slow] - $lead}] $chain_delay $x $y
    lappend gated [list $name $pin $gate_name [get_full_name $buffer] $x $y]
    incr index
}

# Hang again the gates that later gates on the same tree nets have made late
# Each gate's clock wire loads its tree net, so the arrivals move as the other gates join.
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set again 0
    foreach entry $gated {
        lassign $entry name pin gate_name buffer_name x y
        set target [expr {[launch_mean $name slow] - $lead}]
        set late [expr {[clock_arrival [get_pins $name/$pin] slow] - $target}]
        if {$late <= 3 && $late >= -15} continue
        hang_gate $tree [$block findInst $gate_name] $name $pin $target $chain_delay $x $y
        incr again
    }
    puts "clock: pass $pass hung $again gates again"
    if {!$again} break
}
foreach entry $gated {
    lassign $entry name pin gate_name buffer_name
    puts "clock: $name/$pin on [[[[$block findInst $gate_name] findITerm CLK] getNet] getName] through $gate_name and $buffer_name"
}

# Report the lead of each gated macro clock at both corners, with the delay of its gate and its buffer
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/sram_clock.rpt w]
puts $report [format "%-40s %-5s %8s %10s %10s %9s %9s" macro pin corner launch_ps lead_ps gate_ps buffer_ps]
foreach corner {slow fast} {
    set leads {}
    foreach entry $gated {
        lassign $entry name pin gate_name buffer_name
        set mean [launch_mean $name $corner]
        set at_pin [clock_arrival [get_pins $name/$pin] $corner]
        set at_gate [clock_arrival [get_pins $gate_name/CLK] $corner]
        set at_buffer [clock_arrival [get_pins $buffer_name/A] $corner]
        set this_lead [expr {$mean - $at_pin}]
        lappend leads $this_lead
        puts $report [format "%-40s %-5s %8s %10.1f %10.1f %9.1f %9.1f" $name $pin $corner $mean $this_lead \
            [expr {$at_buffer - $at_gate}] [expr {$at_pin - $at_buffer}]]
    }
    puts [format "clock: %s corner, gated SRAM clocks lead their launching registers by %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
close $report

# A revision may give each pin a lead of its own, chosen from its paths (SRAM_CLOCK_LEADS = 1)
if {[info exists ::env(SRAM_CLOCK_LEADS)] && $::env(SRAM_CLOCK_LEADS)} {
    source [file join [file dirname [info script]] clock_tree_leads.tcl]
}
