# bicm after the clock tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Midpoint of the early and late rise arrival of a clock at a pin, at one corner
proc clock_arrival {pin corner {clock {clk_\w+}}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Mean arrival of a clock at its registers, macros and clock gates aside
proc register_mean {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set time [clock_arrival $pin $corner $clock]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    expr {$total / max($count, 1)}
}

# Nets of a buffer tree below a net, not through clock gates
proc tree_nets {root} {
    set found [list $root]
    set next [list $root]
    while {[llength $next]} {
        set net [lindex $next 0]
        set next [lrange $next 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend found [$output getNet]
                lappend next [$output getNet]
            }
        }
    }
    return $found
}

# Mean arrival at the registers that launch into a macro
proc launch_mean {name corner} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set total 0.0
    set count 0
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin direction] ne "output" && ![string match */CLK [get_full_name $pin]]} continue
        set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {![llength $clock_pin]} continue
        set time [clock_arrival $clock_pin $corner]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    if {!$count} { return [register_mean clk_core $corner] }
    expr {$total / $count}
}

# Hang each SRAM, or each of its clock gates, on the register tree, ahead of the registers that feed it
# Each macro pin leads the registers that launch its inputs by SRAM_CLOCK_LEAD at the slow corner, which covers the
# 50 ps input hold of the macros.
set lead $::env(SRAM_CLOCK_LEAD)
set tree {}
foreach net [tree_nets [$block findNet clk_core]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set time [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    if {$time eq ""} continue
    lappend tree [list $net {*}[[$driver getInst] getLocation] $time]
}
puts "clock: [llength $tree] nets in the register tree of clk_core"

# Tree nets whose drivers arrive within a window, nearest to a place first
proc nets_near {tree x y earliest latest} {
    set found {}
    foreach entry $tree {
        lassign $entry net net_x net_y net_time
        if {$net_time < $earliest || $net_time > $latest} continue
        lappend found [list $net [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    }
    lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }
}

if {[llength $::sram_clock_gates]} {
    source [file join [file dirname [info script]] clock_tree_gates.tcl]
} else {
    source [file join [file dirname [info script]] clock_tree_sram.tcl]
}

# Read the constraints again on the built tree
# Scan enable stays free from here on, so that repair also buffers its net and mends hold on the shift paths.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
unset_case_analysis [get_ports scan_en]

# Give the scan inputs 15 ps of extra hold margin for repair
# Their first flops are chain heads anywhere in the block, not port registers, so their clocks share little of their
# path with the register that the port budget counts from. After routing, their hold at the fast corner came out up to
# 11 ps below the estimate that repair saw here, against 3 ps on the other paths. The margin stays in the stage constraints
# through the global-route repair; sign-off and the views read the project's constraints.
set_input_delay {*}$core -min -15 $core_scan_inputs
set_input_delay {*}$ring -min -15 [get_ports {scan_in[15]}]
estimate_parasitics -placement

# Repair slew and load, then setup and hold at both corners
repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report the port registers against the mean arrival at both corners
set port_registers {}
set data_inputs [get_ports {bb_t* pt_in_* cl_credit ring_rx_*}]
set data_outputs [get_ports {bb_tready pt_out_* cl_valid cl_data* cl_addr* cl_chan* ring_tx_*}]
foreach pin [concat \
        [get_fanout -from $data_inputs -endpoints_only -flat] \
        [get_fanin -to $data_outputs -startpoints_only -flat]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [get_pins [$inst getName]/CLK]
    dict set port_registers [get_full_name $clock_pin] $clock_pin
}
set report [open $::env(REPORTS_DIR)/port_clock.rpt w]
foreach clock {clk_core clk_ring} {
    foreach corner {slow fast} {
        set mean [register_mean $clock $corner]
        set worst 0.0
        dict for {name pin} $port_registers {
            set time [clock_arrival $pin $corner $clock]
            if {$time eq ""} continue
            set off [expr {$time - $mean}]
            if {abs($off) > abs($worst)} { set worst $off }
            puts $report [format "%-8s %-5s %-60s %8.1f" $clock $corner $name $off]
        }
        puts [format "clock: %s %s corner, port registers at most %.1f ps from the mean of %.1f ps" $clock $corner $worst $mean]
    }
}
close $report
