# bicm gated SRAM clock pins: procedures shared by the clock tree stage (flow/clock_tree_leads.tcl) and the trim on
# the routed layout (flow/sram_leads_trim.tcl). Each caller defines clock_arrival {pin corner} and the scenes slow and
# fast, and ::lead_estimate, the option of estimate_parasitics for the stage.

# Worst slack of the paths that a find_timing_paths call gives, or "" where there is none
proc worst_slack {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 10000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Input and output pins of a macro that belong to one of its clock pins
proc clock_side {name pin direction} {
    set found {}
    foreach macro_pin [get_pins -of_objects [get_cells $name] -filter "direction == $direction"] {
        set port [get_property $macro_pin lib_pin_name]
        if {$port in {rclk wclk clk}} continue
        set side [expr {[string match r* $port] ? "rclk" : ([string match w* $port] ? "wclk" : "clk")}]
        if {$pin eq "clk" || $side eq $pin} { lappend found $macro_pin }
    }
    return $found
}

# Mean clock arrival at the flops that launch the inputs of one macro clock pin
proc pin_launch_mean {name pin corner} {
    set total 0.0
    set count 0
    set seen {}
    foreach start [get_fanin -to [clock_side $name $pin input] -startpoints_only -flat] {
        if {[sta::object_type $start] ne "Pin"} continue
        set inst [sta::sta_to_db_inst [$start instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
        if {![llength $clock_pin]} continue
        set time [clock_arrival $clock_pin $corner]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    if {!$count} { error "clock: no flop launches the inputs of $name/$pin" }
    expr {$total / $count}
}

proc pin_lead {name pin corner} {
    expr {[pin_launch_mean $name $pin $corner] - [clock_arrival [get_pins $name/$pin] $corner]}
}

# Delay buffers between a gate and its macro buffer, nearest the buffer first
proc post_delays {buffer_name} {
    set found {}
    set net [[[[ord::get_db_block] findInst $buffer_name] findITerm A] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sram_clkdly_* [[$driver getInst] getName]]} {
        lappend found [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $found
}

# Take out the delay buffers between a gate and its macro buffer
proc strip_delays {buffer_name} {
    set buffer_input [[[ord::get_db_block] findInst $buffer_name] findITerm A]
    foreach inst [post_delays $buffer_name] {
        set output_net [$buffer_input getNet]
        set input_net [[$inst findITerm A] getNet]
        $buffer_input disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        $buffer_input connect $input_net
    }
}

# Delay between a gate and its macro buffer, one buffer at a time, taking at each step the cell that brings the pin
# nearest its target, while that helps; then the macro buffer's size that brings it nearest, for the last few ps.
# Returns how far the pin then arrives after its target.
proc pad_delays {block name pin buffer_name target tolerance cells tag} {
    estimate_parasitics $::lead_estimate
    set late [expr {[clock_arrival [get_pins $name/$pin] slow] - $target}]
    for {set stage 0} {$stage < 8 && $late < -$tolerance} {incr stage} {
        set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $buffer_name/A] \
            -buffer_name sram_clkdly_${tag}_$stage -net_name sram_clkdly_net_${tag}_$stage]
        set inst [$block findInst [get_full_name $buffer]]
        set best ""
        foreach cell $cells {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics $::lead_estimate
            set trial [expr {[clock_arrival [get_pins $name/$pin] slow] - $target}]
            if {$best eq "" || abs($trial) < abs([lindex $best 1])} { set best [list $cell $trial] }
        }
        if {abs([lindex $best 1]) >= abs($late)} {
            # No cell brings the pin nearer: take this buffer out again
            set buffer_input [[$block findInst $buffer_name] findITerm A]
            set output_net [$buffer_input getNet]
            set input_net [[$inst findITerm A] getNet]
            $buffer_input disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            $buffer_input connect $input_net
            break
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        set late [lindex $best 1]
    }
    if {abs($late) > $tolerance} {
        # Sizes of the macro buffer, with each size of the delay cell nearest it where there is one
        set macro_buffer [$block findInst $buffer_name]
        set last [lindex [post_delays $buffer_name] 0]
        set last_cells [expr {$last eq "" ? [list ""] : $cells}]
        set best [list [[$macro_buffer getMaster] getName] [expr {$last eq "" ? "" : [[$last getMaster] getName]}] $late]
        foreach cell $::macro_buffer_cells {
            $macro_buffer swapMaster [[ord::get_db] findMaster $cell]
            foreach last_cell $last_cells {
                if {$last_cell ne ""} { $last swapMaster [[ord::get_db] findMaster $last_cell] }
                estimate_parasitics $::lead_estimate
                set trial [expr {[clock_arrival [get_pins $name/$pin] slow] - $target}]
                if {abs($trial) < abs([lindex $best 2])} { set best [list $cell $last_cell $trial] }
            }
        }
        $macro_buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        if {$last ne ""} { $last swapMaster [[ord::get_db] findMaster [lindex $best 1]] }
    }
    estimate_parasitics $::lead_estimate
    return [expr {[clock_arrival [get_pins $name/$pin] slow] - $target}]
}
set ::macro_buffer_cells {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx16f_ASAP7_75t_R \
    BUFx24_ASAP7_75t_R}

