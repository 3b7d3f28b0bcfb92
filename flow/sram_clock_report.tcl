# bicm SRAM clocks of a routed layout at one corner

proc fail {message} {
    puts "sram_clock: FAIL $message"
    exit 1
}

# Read one corner's libraries, the layout and its constraints
# One corner is loaded in a session, so the fast corner never takes the slow one's delays.
foreach lib $::env(SRAM_CLOCK_LIBS) {
    read_liberty $lib
}
if {![file readable $::env(SRAM_CLOCK_DB)]} { fail "cannot read $::env(SRAM_CLOCK_DB)" }
read_db $::env(SRAM_CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SRAM_CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set corner $::env(SRAM_CLOCK_CORNER)
puts "sram_clock: $::env(SRAM_CLOCK_DB), $corner corner"

# Time the layout on its extracted wires
extract_parasitics -ext_model_file $::env(SRAM_CLOCK_RULES)
set spef [file rootname $::env(SRAM_CLOCK_REPORT)].spef
write_spef $spef
read_spef $spef

# Midpoint of the early and late rise arrival of the core clock at a pin
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising clk_core arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Flops of the design, macros and clock gates aside
foreach inst [all_registers -cells -edge_triggered] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set is_flop([get_full_name $inst]) 1
}

# Mean clock arrival at the flops among the instances of some pins, and their count
proc flop_mean {pins} {
    set clock_pins {}
    foreach pin $pins {
        if {[sta::object_type $pin] ne "Pin"} continue
        set inst [get_full_name [$pin instance]]
        if {![info exists ::is_flop($inst)]} continue
        dict set clock_pins $inst [get_pins $inst/CLK]
    }
    if {![dict size $clock_pins]} { return {} }
    set total 0.0
    dict for {inst clock_pin} $clock_pins {
        set total [expr {$total + [arrival $clock_pin]}]
    }
    list [expr {$total / [dict size $clock_pins]}] [dict size $clock_pins]
}

# Worst slack of the paths that the options select
proc worst_slack {label args} {
    set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
    if {$path eq ""} { fail "no path $label" }
    get_property $path slack
}

# Clock gate and buffers between a macro pin and the tree, found through buffers alone
proc gate_chain {inst_name pin_name} {
    set buffers {}
    set net [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
            return [list [$inst getName] $buffers]
        }
        if {![string match BUF* $master]} break
        lappend buffers [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    return [list "" {}]
}

# Find every macro clock pin and the data pins of its port, from the library's checks and output arcs
set rows {}
set macros {}
foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { lappend macros [get_full_name $inst] }
}
set macros [lsort $macros]
if {![llength $macros]} { fail "the layout holds no macro" }
foreach name $macros {
    set ports {}
    foreach arc_set [[get_lib_cells -of_objects [get_cells $name]] timing_arc_sets] {
        set from [get_name [$arc_set from]]
        set to [get_name [$arc_set to]]
        switch -- [$arc_set role] {
            setup - hold { dict set ports $from inputs $to 1 }
            "Reg Clk to Q" { dict set ports $from outputs $to 1 }
        }
    }
    if {![dict size $ports]} { fail "$name has no clock pin with checks in its library" }

    foreach pin_name [lsort [dict keys $ports]] {
        set pin [get_pins $name/$pin_name]
        set label $name/$pin_name
        set at_pin [arrival $pin]
        if {![dict exists $ports $pin_name inputs]} { fail "no input of $name is checked against $pin_name" }
        set inputs [get_pins [lmap input [dict keys [dict get $ports $pin_name inputs]] { string cat $name/$input }]]
        set outputs {}
        if {[dict exists $ports $pin_name outputs]} {
            set outputs [get_pins [lmap output [dict keys [dict get $ports $pin_name outputs]] { string cat $name/$output }]]
        }

        # Registers that launch the inputs and capture the outputs
        set launch [flop_mean [get_fanin -to $inputs -startpoints_only -flat]]
        if {![llength $launch]} { fail "no flop launches the inputs of $label" }
        set capture {- -}
        if {[llength $outputs]} {
            set capture [flop_mean [get_fanout -from $outputs -endpoints_only -flat]]
            if {![llength $capture]} { fail "no flop captures the outputs of $label" }
            set capture [list [format %.1f [lindex $capture 0]] [lindex $capture 1]]
        }

        # Gate and buffer delays of a gated pin
        lassign [gate_chain $name $pin_name] gate buffers
        set gate_delay -
        set buffer_delay -
        if {$gate ne ""} {
            set gate_delay [format %.1f [expr {[arrival [get_pins $gate/GCLK]] - [arrival [get_pins $gate/CLK]]}]]
            if {[llength $buffers]} {
                set buffer_delay [format %.1f [expr {[arrival [get_pins [lindex $buffers 0]/Y]] \
                    - [arrival [get_pins [lindex $buffers end]/A]]}]]
            }
        }
        set slew [get_property $pin slew_max_rise]
        if {$slew eq ""} { fail "no transition at $label" }

        # Worst slack into the inputs and out of the outputs
        set slacks [list [worst_slack "into the inputs of $label" -to $inputs -path_delay max] \
            [worst_slack "into the inputs of $label" -to $inputs -path_delay min]]
        if {[llength $outputs]} {
            lappend slacks [worst_slack "out of the outputs of $label" -through $outputs -path_delay max] \
                [worst_slack "out of the outputs of $label" -through $outputs -path_delay min]
        } else {
            lappend slacks - -
        }

        # Worst slack of the gate's enable, a clock gating check against the gate's own clock
        set enable_slacks {- -}
        if {$gate ne ""} {
            set enable [get_pins $gate/ENA]
            set enable_slacks [list [format %.1f [worst_slack "into $gate/ENA" -to $enable -path_delay max]] \
                [format %.1f [worst_slack "into $gate/ENA" -to $enable -path_delay min]]]
        }

        set gate_name [expr {$gate eq "" ? "-" : [string map {\\ ""} $gate]}]
        lappend rows [list $label $at_pin {*}$launch {*}$capture [expr {[lindex $launch 0] - $at_pin}] \
            $gate_delay $buffer_delay $slew {*}$slacks {*}$enable_slacks $gate_name]
        puts "sram_clock: $label at [format %.1f $at_pin] ps, gate $gate_name"
    }
}

# Write the table
set out [open $::env(SRAM_CLOCK_REPORT) w]
puts $out "# SRAM clock pins of $::env(SRAM_CLOCK_DB), $corner corner, extracted parasitics"
puts $out "# Times in ps. Lead is the launch mean less the pin arrival. Gate is CLK to GCLK and buffer is A to Y along"
puts $out "# the buffers to the pin, where the pin is gated. Slew is the rise transition at the pin. The enable slacks are"
puts $out "# the gate's clock gating checks."
set format "%-40s %8s %8s %5s %8s %5s %7s %6s %7s %6s %9s %8s %9s %8s %9s %8s  %s"
puts $out [format $format pin arrival launch flops capture flops lead gate buffer slew in_setup in_hold \
    out_setup out_hold en_setup en_hold gate_cell]
foreach row $rows {
    lassign $row label at_pin launch launch_count capture capture_count lead gate_delay buffer_delay slew \
        in_setup in_hold out_setup out_hold en_setup en_hold gate
    set numbers [lmap value [list $at_pin $launch $lead $slew $in_setup $in_hold] { format %.1f $value }]
    lassign $numbers at_pin launch lead slew in_setup in_hold
    if {$out_setup ne "-"} {
        set out_setup [format %.1f $out_setup]
        set out_hold [format %.1f $out_hold]
    }
    puts $out [format $format $label $at_pin $launch $launch_count $capture $capture_count $lead $gate_delay \
        $buffer_delay $slew $in_setup $in_hold $out_setup $out_hold $en_setup $en_hold $gate]
}
close $out

# Summarize the leads
set leads [lmap row $rows { lindex $row 6 }]
puts [format "sram_clock: %d clock pins of %d macros, %s corner, leads %.1f to %.1f ps" [llength $rows] [llength $macros] \
    $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
puts "sram_clock: wrote $::env(SRAM_CLOCK_REPORT)"

# Where the clock tree chose a lead for each gated pin (SRAM_CLOCK_CHOSEN names its list), the layout holds each pin
# within SRAM_CLOCK_LEAD_LIMIT ps of it at the slow corner. Every gated pin must be on the list, and every pin on the
# list in the layout.
if {[info exists ::env(SRAM_CLOCK_CHOSEN)] && $::env(SRAM_CLOCK_CHOSEN) ne "" && $corner eq "ss"} {
    set limit $::env(SRAM_CLOCK_LEAD_LIMIT)
    if {![file readable $::env(SRAM_CLOCK_CHOSEN)]} { fail "cannot read the chosen leads $::env(SRAM_CLOCK_CHOSEN)" }
    set listed {}
    set file [open $::env(SRAM_CLOCK_CHOSEN)]
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || [string match "macro *" $line] || [string trim $line] eq ""} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(-?[0-9.]+)\s} $line -> macro pin value]} { fail "unread line of the chosen leads: $line" }
        dict set listed [string map {\\ ""} $macro]/$pin $value
    }
    close $file
    set misses 0
    set offs {}
    foreach row $rows {
        set label [string map {\\ ""} [lindex $row 0]]
        set gate [lindex $row end]
        if {$gate eq "-"} continue
        if {![dict exists $listed $label]} { fail "$label is gated but has no chosen lead" }
        set off [expr {[lindex $row 6] - [dict get $listed $label]}]
        lappend offs $off
        set verdict [expr {abs($off) <= $limit ? "within" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr misses }
        puts [format "sram_clock: lead %s %.1f ps, chosen %.1f ps, off %+.1f ps (%s %s ps)" $label [lindex $row 6] \
            [dict get $listed $label] $off [expr {$verdict eq "FAIL" ? "over" : "within"}] $limit]
        dict unset listed $label
    }
    if {[dict size $listed]} { fail "chosen leads for pins that the layout does not gate: [dict keys $listed]" }
    if {$misses} { fail "$misses gated pins more than $limit ps from their chosen leads" }
    puts [format "sram_clock: %d gated pins within %.1f to %+.1f ps of their chosen leads, limit %s ps" [llength $offs] \
        [tcl::mathfunc::min {*}$offs] [tcl::mathfunc::max {*}$offs] $limit]
}
