# bicm clock tree: SRAM clock pins hung on the register tree
# Sourced by flow/clock_tree_post.tcl, whose procedures, tree and lead it uses, where the SRAM clocks are not gated.
# The macros' clock pins take 25 fF each, too much for a tree net, so each macro gets a buffer of its own beside the
# pins. Its input takes the nearest tree net that makes the macro lead its launching registers by SRAM_CLOCK_LEAD at
# the slow corner, which covers the 50 ps input hold of the macros.

set by_macro {}
foreach entry $::sram_clock_pins {
    dict lappend by_macro [lindex $entry 0] [lindex $entry 1]
}
set buffer_delay 45
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
dict for {name pins} $by_macro {
    set inst [$block findInst $name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target [expr {[launch_mean $name slow] - $lead}]

    # Join the pins to the nearest tree net, then put the buffer in front of them
    set trials [lrange [nets_near $tree $x $y [expr {$target - $buffer_delay - 35}] [expr {$target - $buffer_delay + 5}]] 0 7]
    if {![llength $trials]} { error "clock: no tree net for $name" }
    foreach pin $pins { [$inst findITerm $pin] connect [lindex $trials 0] }
    set side [expr {[$inst getOrient] in {MY R180} ? 1.0 : -1.0}]
    set location [list [expr {$x / double($dbu) + 2.0 * $side}] [expr {$y / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [lmap pin $pins { get_pins $name/$pin }] \
        -location $location -buffer_name sram_clkbuf_$index -net_name sram_clknet_$index]
    set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]

    # Try the nearest nets and keep the one that gives the lead best
    set best ""
    foreach net $trials {
        $buffer_input disconnect
        $buffer_input connect $net
        estimate_parasitics -placement
        set miss [expr {abs([clock_arrival [get_pins $name/[lindex $pins 0]] slow] - $target)}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss] }
        if {$miss < 4} break
    }
    set net [lindex $best 0]
    $buffer_input disconnect
    $buffer_input connect $net
    puts "clock: $name on [$net getName] through sram_clkbuf_$index"
    incr index
}

# Report the SRAM lead at both corners
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/sram_clock.rpt w]
puts $report [format "%-40s %8s %10s %10s" macro corner launch_ps lead_ps]
foreach corner {slow fast} {
    set leads {}
    dict for {name pins} $by_macro {
        set mean [launch_mean $name $corner]
        set this_lead [expr {$mean - [clock_arrival [get_pins $name/[lindex $pins 0]] $corner]}]
        lappend leads $this_lead
        puts $report [format "%-40s %8s %10.1f %10.1f" $name $corner $mean $this_lead]
    }
    puts [format "clock: %s corner, SRAMs lead their launching registers by %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
close $report

