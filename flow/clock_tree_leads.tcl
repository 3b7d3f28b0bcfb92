# bicm clock tree: a lead of its own for each gated SRAM clock pin
# Sourced at the end of flow/clock_tree_gates.tcl where SRAM_CLOCK_LEADS = 1, once every gate hangs for the common lead
# of SRAM_CLOCK_LEAD. Its procedures, tree and gate list are used here.
#
# The lead of a macro clock pin is how long before the mean clock of the flops that launch the pin's own inputs its
# edge arrives, at the slow corner (the routed SRAM clock report counts it the same way). A longer lead takes time from
# the paths into the pin's inputs and from its gate's enable, and gives it to the paths out of the pin's outputs (a read
# port's data) and to the macro's input hold.
#
# Choice. With the common lead in place the pin's paths are timed: the worst setup slack into its inputs and into its
# gate's enable, and out of its outputs, at the slow corner, and the worst hold slack into its inputs at the fast
# corner. The leads that keep every setup slack at SRAM_CLOCK_SETUP_GOAL ps or more and the hold slack at
# SRAM_CLOCK_HOLD_FLOOR ps or more form a window. A pin whose common lead lies in its window keeps it (kept), and takes
# the lead it has once the other gates are set, while that stays in the window. Any other pin is chosen the nearer
# bound of its window, or, where the window is empty, the lead that gives the setup slacks on both sides the same value,
# above the hold bound. A pin that no nearby tree net can bring early enough is chosen the longest lead that one gives
# (reach).
#
# Setting. A pin that moves has its gate hung on each nearby tree net in turn, and keeps the latest net that does not
# leave it late; delay buffers between the gate and its macro buffer, and the sizes of both, make up the rest to within
# SRAM_CLOCK_LEAD_TOLERANCE ps. Those buffers load no tree net, so trimming one pin moves no other. The passes at the
# end set again the pins that a later gate on a shared tree net has moved. The chosen leads go to
# sram_clock_leads.txt in the reports, against which the routed SRAM clock report measures the layout.

set hold_floor $::env(SRAM_CLOCK_HOLD_FLOOR)
set tolerance $::env(SRAM_CLOCK_LEAD_TOLERANCE)
set setup_goal $::env(SRAM_CLOCK_SETUP_GOAL)
set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R}

set ::lead_estimate -placement
source [file join [file dirname [info script]] sram_leads_common.tcl]

# Tree nets that a gate may hang on
# The root and first level of the tree feed every register, and a gate's wire on them would move the registers' mean
# arrival that the leads count from, so gates hang on nets that the clock reaches at least SRAM_CLOCK_TRUNK ps after the
# earliest tree net.
set earliest [tcl::mathfunc::min {*}[lmap entry $tree { lindex $entry 3 }]]
set allowed_from [expr {$earliest + $::env(SRAM_CLOCK_TRUNK)}]
set branches [lmap entry $tree { expr {[lindex $entry 3] >= $allowed_from ? $entry : [continue]} }]
puts [format "clock: gates hang on %d of %d tree nets, those reached %.1f ps or later" [llength $branches] \
    [llength $tree] $allowed_from]

# The 16 branch nets nearest a point, as tree entries
proc near_entries {branches x y} {
    set found {}
    foreach entry $branches {
        lassign $entry net net_x net_y net_time
        lappend found [list $entry [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    }
    lmap item [lrange [lsort -integer -index 1 $found] 0 15] { lindex $item 0 }
}

# Set a pin to a target arrival: its gate is hung on each nearby tree net in turn and the pin's arrival measured; the
# latest net that leaves the pin no more than the tolerance late is kept, and delay makes up the rest. Where every net
# leaves the pin late, the earliest is kept. Returns how far the pin then arrives after its target.
proc set_pin {block near gate name pin buffer_name target tolerance cells tag} {
    strip_delays $buffer_name
    [$block findInst $buffer_name] swapMaster [[ord::get_db] findMaster [lindex $::macro_buffer_cells 0]]
    set gate_clock [$gate findITerm CLK]
    set trials {}
    foreach entry $near {
        $gate_clock disconnect
        $gate_clock connect [lindex $entry 0]
        estimate_parasitics -placement
        lappend trials [list [lindex $entry 0] [expr {[clock_arrival [get_pins $name/$pin] slow] - $target}]]
        puts [format "clock: trial %s/%s on %s (reached at %.1f ps), %.1f ps after the target" $name $pin \
            [[lindex $entry 0] getName] [lindex $entry 3] [lindex $trials end 1]]
    }
    set trials [lsort -real -index 1 $trials]
    set pick [lindex $trials 0]
    foreach trial $trials {
        if {[lindex $trial 1] <= $tolerance} { set pick $trial }
    }
    $gate_clock disconnect
    $gate_clock connect [lindex $pick 0]
    pad_delays $block $name $pin $buffer_name $target $tolerance $cells $tag
}

# Tree nets to try for a gate: the 16 branch nets nearest it, the one it hangs on now, and the 8 nearest of those that
# the clock reaches at least 20 ps before that one, which may lie further off
proc gate_nets {block tree branches gate_name x y} {
    set near [near_entries $branches $x $y]
    set now_net [[[$block findInst $gate_name] findITerm CLK] getNet]
    set now_time ""
    foreach entry $tree {
        if {[lindex $entry 0] eq $now_net} {
            set now_time [lindex $entry 3]
            if {$entry ni $near} { lappend near $entry }
        }
    }
    if {$now_time ne ""} {
        set earlier [lmap entry $branches { expr {[lindex $entry 3] <= $now_time - 20 ? $entry : [continue]} }]
        foreach entry [lrange [near_entries $earlier $x $y] 0 7] {
            if {$entry ni $near} { lappend near $entry }
        }
    }
    return $near
}

# Choose the window of each gated pin from its paths with the common lead in place
estimate_parasitics -placement
set ::lead_chosen {}
foreach entry $gated {
    lassign $entry name pin gate_name buffer_name x y
    set inputs [clock_side $name $pin input]
    set outputs [clock_side $name $pin output]
    set lead_now [pin_lead $name $pin slow]
    set into [worst_slack -to $inputs -path_delay max -scenes slow]
    set enable [worst_slack -to [get_pins $gate_name/ENA] -path_delay max -scenes slow]
    set out [expr {[llength $outputs] ? [worst_slack -through $outputs -path_delay max -scenes slow] : ""}]
    set hold [worst_slack -to $inputs -path_delay min -scenes fast]
    if {$into eq "" || $enable eq "" || $hold eq "" || ([llength $outputs] && $out eq "")} {
        error "clock: no timed path into $name/$pin, out of it or into its gate $gate_name"
    }
    # A change of lead by d moves the setup slacks into the inputs and the enable by -d and out of the outputs by +d.
    # At the fast corner the tree, the gate and its buffer are about 0.6 times as slow, so hold moves by about 0.6 d.
    set before [expr {min($into, $enable)}]
    set hold_bound [expr {$lead_now + ($hold_floor - $hold) / 0.6}]
    set out_bound [expr {$out eq "" ? -1e9 : $lead_now + $setup_goal - $out}]
    set low [expr {max($hold_bound, $out_bound)}]
    set high [expr {$lead_now + $before - $setup_goal}]
    if {$low > $high} {
        # No lead gives every slack its goal: the setup slacks on both sides are balanced, above the hold bound
        set balanced [expr {$out eq "" ? $low : max($lead_now + ($before - $out) / 2.0, $hold_bound)}]
        set low $balanced
        set high $balanced
    }
    if {$lead_now < $low} {
        set lead_target $low
        set reason [expr {$low == $hold_bound ? "hold" : ($low == $high ? "balance" : "out")}]
    } elseif {$lead_now > $high} {
        set lead_target $high
        set reason [expr {$low == $high ? "balance" : "in"}]
    } else {
        set lead_target $lead_now
        set reason kept
    }
    puts [format "clock: lead %s/%s, setup in %.1f enable %.1f out %s hold %.1f ps at %.1f ps lead: window %.1f to %.1f ps, %s" \
        $name $pin $into $enable [expr {$out eq "" ? "-" : [format %.1f $out]}] $hold $lead_now $low $high \
        [expr {$reason eq "kept" ? "kept" : [format "to %.1f ps (%s)" $lead_target $reason]}]]
    dict set ::lead_chosen $name/$pin [list $lead_target $into $enable $out $hold $lead_now $reason $low $high]
}

# Set each pin that must move: one that must lead more is hung on an earlier net; where no nearby net gives its lead,
# the chosen lead is the longest that a net gives (reach)
proc move_pin {name pin gate_name buffer_name x y tag} {
    set block $::lead_context(block)
    set tolerance $::lead_context(tolerance)
    set delay_cells $::lead_context(delay_cells)
    set tree $::lead_context(tree)
    set branches $::lead_context(branches)
    lassign [dict get $::lead_chosen $name/$pin] lead_target into enable out hold lead_now reason low high
    set near [gate_nets $block $tree $branches $gate_name $x $y]
    set target [expr {[pin_launch_mean $name $pin slow] - $lead_target}]
    set late [set_pin $block $near [$block findInst $gate_name] $name $pin $buffer_name $target $tolerance $delay_cells $tag]
    if {$late > $tolerance} {
        set reached [pin_lead $name $pin slow]
        dict set ::lead_chosen $name/$pin [list $reached $into $enable $out $hold $lead_now reach $low $high]
        puts [format "clock: %s/%s reaches a lead of %.1f ps at most, chosen" $name $pin $reached]
    }
}
array set ::lead_context [list block $block tolerance $tolerance delay_cells $delay_cells tree $tree branches $branches]
set index 0
foreach entry $gated {
    lassign $entry name pin gate_name buffer_name x y
    if {[lindex [dict get $::lead_chosen $name/$pin] 6] ne "kept"} { move_pin $name $pin $gate_name $buffer_name $x $y $index }
    incr index
}

# Later gates on the same tree nets move the earlier pins. The moved pins out of the tolerance are set again. A kept
# pin keeps the lead it now has while that stays in its window, and is set to the nearer bound where it does not.
for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set again 0
    set index 0
    foreach entry $gated {
        lassign $entry name pin gate_name buffer_name x y
        lassign [dict get $::lead_chosen $name/$pin] lead_target into enable out hold lead_now reason low high
        set lead [pin_lead $name $pin slow]
        if {$reason eq "kept"} {
            if {$lead >= $low - $tolerance && $lead <= $high + $tolerance} {
                dict set ::lead_chosen $name/$pin [list $lead $into $enable $out $hold $lead_now kept $low $high]
                incr index
                continue
            }
            set lead_target [expr {$lead < $low ? $low : $high}]
            set reason [expr {$lead < $low ? "low" : "high"}]
            dict set ::lead_chosen $name/$pin [list $lead_target $into $enable $out $hold $lead_now $reason $low $high]
        } elseif {abs($lead - $lead_target) <= $tolerance} {
            incr index
            continue
        }
        move_pin $name $pin $gate_name $buffer_name $x $y p${pass}_$index
        incr again
        puts [format "clock: pass %d set %s/%s again, lead %.1f ps, chosen %.1f ps" $pass $name $pin \
            [pin_lead $name $pin slow] [lindex [dict get $::lead_chosen $name/$pin] 0]]
        incr index
    }
    puts "clock: lead pass $pass set $again pins again"
    if {!$again} break
}

# Report each pin's chosen lead beside the lead reached at both corners, and write the chosen leads
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/sram_clock.rpt w]
set leads [open $::env(REPORTS_DIR)/sram_clock_leads.txt w]
puts $leads "# chosen lead of each gated SRAM clock pin at the slow corner, ps, with its window and the slacks it was chosen"
puts $leads "# from (written by flow/clock_tree_leads.tcl at the clock tree stage)"
puts $leads [format "%-40s %-5s %8s %-8s %8s %8s %8s %8s %8s %8s %8s %s %s" macro pin chosen reason low high setup_in \
    enable out hold_ff common gate buffer]
puts $report [format "%-40s %-5s %8s %10s %10s %10s %9s %6s %9s" macro pin corner launch_ps chosen_ps lead_ps gate_ps \
    delays buffer_ps]
foreach corner {slow fast} {
    set misses {}
    foreach entry $gated {
        lassign $entry name pin gate_name buffer_name
        lassign [dict get $::lead_chosen $name/$pin] lead_target into enable out hold lead_now reason low high
        set mean [pin_launch_mean $name $pin $corner]
        set at_pin [clock_arrival [get_pins $name/$pin] $corner]
        set at_gate [clock_arrival [get_pins $gate_name/CLK] $corner]
        set at_buffer [clock_arrival [get_pins $buffer_name/A] $corner]
        set this_lead [expr {$mean - $at_pin}]
        if {$corner eq "slow"} {
            lappend misses [expr {$this_lead - $lead_target}]
            puts $leads [format "%-40s %-5s %8.1f %-8s %8.1f %8.1f %8.1f %8.1f %8s %8.1f %8.1f %s %s" $name $pin $lead_target \
                $reason $low $high $into $enable [expr {$out eq "" ? "-" : [format %.1f $out]}] $hold $lead_now $gate_name \
                $buffer_name]
        }
        puts $report [format "%-40s %-5s %8s %10.1f %10.1f %10.1f %9.1f %6d %9.1f" $name $pin $corner $mean $lead_target \
            $this_lead [expr {$at_buffer - $at_gate}] [llength [post_delays $buffer_name]] [expr {$at_pin - $at_buffer}]]
    }
    if {$corner eq "slow"} {
        puts [format "clock: gated SRAM clocks within %.1f to %.1f ps of their chosen leads at the slow corner" \
            [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
    }
}
close $leads
close $report
