# bicm SRAM clock leads trimmed on the routed layout
# The clock tree sets each gated SRAM clock pin to its chosen lead on placement estimates, and the routed wires move the
# pins by up to 14 ps. Each pin is measured here on extracted wires at the slow corner and trimmed back by the delay
# cells between its gate and its macro buffer and by the size and Vt of both. Gates and tree nets are left alone, since
# a change there moves every register and gate on the same net. A change is sized on estimates, by the difference
# that it makes there, and routed before the next measurement.

# Load the routed layout with both corners, as the flow's stages do
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LEADS_START).odb $::env(LEADS_START).sdc
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::tolerance $::env(SRAM_CLOCK_LEAD_TOLERANCE)
set rounds 4

# Trim pins more than 2 ps off, to within 1 ps on estimates
set ::touch 2.0
set ::fine 1.0
puts "leads: start from $::env(LEADS_START).odb, [llength [$::block getInsts]] instances"

# Midpoint of the early and late rise arrival of a clock at a pin, at one corner
proc clock_arrival {pin corner {clock {clk_\w+}}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}
set ::lead_estimate -placement
source [file join [file dirname [info script]] sram_leads_common.tcl]

# Delay cells and macro buffers in each Vt, for steps finer than one cell's delay
proc cells_in_vts {cells} {
    set found {}
    foreach vt {R L SL} {
        foreach cell $cells { lappend found ${cell}_ASAP7_75t_$vt }
    }
    return $found
}
set ::delay_cells [cells_in_vts {BUFx2 BUFx3 BUFx4 BUFx4f}]
set ::macro_buffer_cells [cells_in_vts {BUFx12f BUFx10 BUFx8 BUFx6f BUFx16f BUFx24}]

# Read the leads that the clock tree chose, with their windows and the slacks they were chosen from
# A pin that the tree chose by reach is aimed again at its window's lower bound, which the trim may come nearer to.
proc read_chosen {path} {
    set found {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || [string match "macro *" $line] || [string trim $line] eq ""} continue
        lassign $line name pin lead reason low high into enable out hold lead_now gate_name buffer_name
        if {[$::block findInst $gate_name] eq "NULL" || [$::block findInst $buffer_name] eq "NULL"} {
            error "leads: $gate_name or $buffer_name of $name/$pin is not in the layout"
        }
        if {$reason eq "reach"} { set lead $low }
        lappend found [list $name $pin $lead $gate_name $buffer_name $reason $low $high $into $enable $out $hold $lead_now]
    }
    close $file
    return $found
}

# Gated clock pins of the macros, each with the gate and the macro buffer that drive it
proc gated_pins {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ni {rclk wclk clk} || [$iterm getNet] eq "NULL"} continue
            set buffer [[[$iterm getNet] getFirstOutput] getInst]
            set driver [[[$buffer findITerm A] getNet] getFirstOutput]
            while {[string match sram_clkdly_* [[$driver getInst] getName]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "leads: [$inst getName]/$pin has no clock gate behind its macro buffer"
            }
            lappend found [list [$inst getName] $pin [[$driver getInst] getName] [$buffer getName]]
        }
    }
    lsort -index 0 [lsort -index 1 $found]
}

# Time the layout on its extracted wires
set ::spef $::env(RESULTS_DIR)/5_5_leads.spef
proc time_extracted {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::spef
    read_spef $::spef
}

# Choose each pin's lead on the routed layout, where the clock tree gave every pin the common lead
# The rule is the clock tree's (flow/clock_tree_leads.tcl), on extracted wires: the leads that keep every setup slack of
# the pin's paths at SS at SRAM_CLOCK_SETUP_GOAL ps or more and its macro's input hold at FF at SRAM_CLOCK_HOLD_FLOOR ps
# or more form its window. A pin inside keeps its lead, any other is chosen the nearer bound, or the lead that balances
# its setup slacks where the window is empty. A pin that the trim cannot bring early enough is chosen by reach below.
proc choose_leads {} {
    time_extracted
    set found {}
    foreach entry [gated_pins] {
        lassign $entry name pin gate_name buffer_name
        set inputs [clock_side $name $pin input]
        set outputs [clock_side $name $pin output]
        set lead_now [pin_lead $name $pin slow]
        set into [worst_slack -to $inputs -path_delay max -scenes slow]
        set enable [worst_slack -to [get_pins $gate_name/ENA] -path_delay max -scenes slow]
        set out [expr {[llength $outputs] ? [worst_slack -through $outputs -path_delay max -scenes slow] : ""}]
        set hold [worst_slack -to $inputs -path_delay min -scenes fast]
        if {$into eq "" || $enable eq "" || $hold eq "" || ([llength $outputs] && $out eq "")} {
            error "leads: no timed path into $name/$pin, out of it or into its gate $gate_name"
        }
        set before [expr {min($into, $enable)}]
        set hold_bound [expr {$lead_now + ($::env(SRAM_CLOCK_HOLD_FLOOR) - $hold) / 0.6}]
        set out_bound [expr {$out eq "" ? -1e9 : $lead_now + $::env(SRAM_CLOCK_SETUP_GOAL) - $out}]
        set low [expr {max($hold_bound, $out_bound)}]
        set high [expr {$lead_now + $before - $::env(SRAM_CLOCK_SETUP_GOAL)}]
        if {$low > $high} {
            set low [expr {$out eq "" ? $low : max($lead_now + ($before - $out) / 2.0, $hold_bound)}]
            set high $low
        }
        set reason kept
        set lead $lead_now
        if {$lead_now < $low} {
            set lead $low
            set reason [expr {$low == $high ? "balance" : ($low == $hold_bound ? "hold" : "out")}]
        } elseif {$lead_now > $high} {
            set lead $high
            set reason [expr {$low == $high ? "balance" : "in"}]
        }
        puts [format "leads: window of %s/%s %.1f to %.1f ps at a lead of %.1f ps, setup in %.1f enable %.1f out %s hold %.1f ps, %s %.1f ps" \
            $name $pin $low $high $lead_now $into $enable [expr {$out eq "" ? "-" : [format %.1f $out]}] $hold $reason $lead]
        lappend found [list $name $pin $lead $gate_name $buffer_name $reason $low $high $into $enable $out $hold $lead_now]
    }
    return $found
}

# A revision whose tree gave the common lead has its leads chosen here, any other reads the tree's choice
set ::choosing [expr {$::env(SRAM_CLOCK_CHOSEN) eq ""}]
if {$::choosing} {
    set ::chosen [choose_leads]
} else {
    set ::chosen [read_chosen $::env(SRAM_CLOCK_CHOSEN)]
}
if {[llength $::chosen] != 25} { error "leads: [llength $::chosen] gated pins, expected 25" }

# Each pin's lead less its chosen lead, on extracted wires
proc lead_offsets {round} {
    time_extracted
    set offsets {}
    foreach entry $::chosen {
        lassign $entry name pin lead
        set off [expr {[pin_lead $name $pin slow] - $lead}]
        dict set offsets $name/$pin $off
        puts [format "leads: round %d %s/%s lead %.1f ps, chosen %.1f ps, off %+.1f ps" $round $name $pin \
            [expr {$lead + $off}] $lead $off]
    }
    return $offsets
}

# Trim rounds: measure on extracted wires, change the pins that are off, route the changes
for {set round 1} {1} {incr round} {
    set offsets [lead_offsets $round]

    # A pin that must lead more than it did and still leads too little after its first trim is chosen by reach, the
    # longest lead that the trim gives it without a change to its gate or tree net
    if {$round == 2} {
        set ::chosen [lmap entry $::chosen {
            lassign $entry name pin lead
            set off [dict get $offsets $name/$pin]
            set earlier [expr {[lindex $entry 5] eq "reach" || ($::choosing && $lead > [lindex $entry end])}]
            if {$off < -$::tolerance && $earlier} {
                lset entry 2 [expr {$lead + $off}]
                lset entry 5 reach
                dict set offsets $name/$pin 0.0
                puts [format "leads: %s/%s reaches a lead of %.1f ps at most, chosen" $name $pin [expr {$lead + $off}]]
            } elseif {[lindex $entry 5] eq "reach"} {
                # The tree's reach choice now reaches its window
                lset entry 5 low
            }
            set entry
        }]
    }
    set off_pins [lmap entry $::chosen {
        expr {abs([dict get $offsets [lindex $entry 0]/[lindex $entry 1]]) > $::touch ? $entry : [continue]}
    }]
    puts "leads: round $round, [llength $off_pins] pins to trim"
    if {![llength $off_pins] || $round > $rounds} break

    # Arrivals on estimates, against which each change is judged
    estimate_parasitics -placement
    set before_masters {}
    foreach inst [$::block getInsts] { dict set before_masters [$inst getName] [[$inst getMaster] getName] }

    # Open the edit session of the router, with the fill taken out so that new cells find room
    global_route -start_incremental
    remove_fillers
    set ::touched_nets {}
    set index 0
    foreach entry $off_pins {
        lassign $entry name pin lead gate_name buffer_name
        set off [dict get $offsets $name/$pin]
        set target [expr {[clock_arrival [get_pins $name/$pin] slow] + $off}]
        strip_delays $buffer_name
        set late [pad_delays $::block $name $pin $buffer_name $target $::fine $::delay_cells r${round}_[incr index]]
        puts [format "leads: %s/%s was %+.1f ps off, %+.1f ps on estimates after the change" $name $pin $off [expr {-$late}]]
    }

    # Place new and resized cells, with every other cell held where it is
    set changed {}
    set held {}
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        if {![dict exists $before_masters $inst_name] || [dict get $before_masters $inst_name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
    puts "leads: round $round placed [llength $changed] new or resized cells"

    # Route again every net of a changed cell
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend ::touched_nets [$iterm getNet] }
        }
    }
    set ::touched_nets [lsort -unique $::touched_nets]
    foreach net $::touched_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    filler_placement -prefix LEADS_FILL_${round}_ $::env(ROW_FILL_CELLS)
    global_connect
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1
    source $::env(ROUTE_CHECK_TCL)
    puts "leads: round $round routed [llength $::touched_nets] nets again"
}

# Write the chosen leads in the clock tree's form, for the routed SRAM clock report
set leads_file [open $::env(REPORTS_DIR)/sram_clock_leads_routed.txt w]
puts $leads_file "# chosen lead of each gated SRAM clock pin at the slow corner, ps, with its window and the slacks it was chosen"
puts $leads_file "# from [expr {$::choosing ? "on the routed layout" : "at the clock tree"}], reach choices made on the routed layout (written by flow/sram_leads_trim.tcl)"
puts $leads_file [format "%-40s %-5s %8s %-8s %8s %8s %8s %8s %8s %8s %8s %s %s" macro pin chosen reason low high setup_in \
    enable out hold_ff common gate buffer]
foreach entry $::chosen {
    lassign $entry name pin lead gate_name buffer_name reason low high into enable out hold lead_now
    puts $leads_file [format "%-40s %-5s %8.1f %-8s %8.1f %8.1f %8.1f %8.1f %8s %8.1f %8.1f %s %s" $name $pin $lead $reason \
        $low $high $into $enable [expr {$out in {"" -} ? "-" : [format %.1f $out]}] $hold $lead_now $gate_name $buffer_name]
}
close $leads_file

# Write each pin's lead after the trim with its cells, and the layout
set out [open $::env(REPORTS_DIR)/sram_clock_leads_trim.txt w]
puts $out "# lead of each gated SRAM clock pin on extracted wires at the slow corner after the trim, against its chosen"
puts $out "# lead, ps, with the cells from its gate to its macro (written by flow/sram_leads_trim.tcl)"
puts $out [format "%-40s %-5s %8s %8s %8s %s" macro pin chosen lead off chain]
set misses 0
foreach entry $::chosen {
    lassign $entry name pin lead gate_name buffer_name
    set off [dict get $offsets $name/$pin]
    if {abs($off) > $::tolerance} { incr misses }
    set chain [concat [[$::block findInst $gate_name] getMaster] [lmap inst [post_delays $buffer_name] { $inst getMaster }] \
        [[$::block findInst $buffer_name] getMaster]]
    puts $out [format "%-40s %-5s %8.1f %8.1f %+8.1f %s" $name $pin $lead [expr {$lead + $off}] $off \
        [join [lmap master $chain { string map {_ASAP7_75t_ _} [$master getName] }] ","]]
}
close $out
set offs [dict values $offsets]
puts [format "leads: %d pins more than %s ps off their chosen leads after the trim, offsets %+.1f to %+.1f ps" $misses \
    $::tolerance [tcl::mathfunc::min {*}$offs] [tcl::mathfunc::max {*}$offs]]
write_db $::env(RESULTS_DIR)/5_5_leads.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_leads.sdc
puts "leads: wrote $::env(RESULTS_DIR)/5_5_leads.odb"
