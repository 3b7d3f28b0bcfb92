# Clock arrival at the port registers

proc fail {message} {
    puts "port_clock: FAIL $message"
    exit 1
}

# Read both corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${pvt}_nldm_*.lib*]]
            if {![llength $files]} { fail "no $pvt library for $family $vt in $lib_dir" }
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Read the layout, its constraints and its parasitics
if {![file readable $::env(CLOCK_DB)]} { fail "cannot read $::env(CLOCK_DB)" }
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_SPEF)]} { fail "cannot read $::env(CLOCK_SPEF)" }
    read_spef $::env(CLOCK_SPEF)
    puts "port_clock: parasitics from $::env(CLOCK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "port_clock: parasitics estimated from the placement"
}
puts "port_clock: $::env(CLOCK_DB)"

# Stop on a layout without a clock tree
# A built tree leaves only its root buffer on the clock port, whereas an untimed clock net reaches every register.
set root_fanout 8
foreach clock {clk_core clk_ring} {
    set sinks [llength [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]]]
    if {$sinks > $root_fanout} { fail "$clock drives $sinks pins straight from its port, so the layout has no clock tree" }
}

# Find the registers on the paths of each interface
set interfaces {
    baseband     clk_core {bb_tdata[*] bb_tvalid bb_tlast bb_tuser[*]}             {bb_tready}
    pass-through clk_core {pt_in_data[*] pt_in_valid}                             {pt_out_data[*] pt_out_valid}
    cell-link    clk_core {cl_credit}                                             {cl_valid cl_data[*] cl_addr[*] cl_chan[*] cl_up}
    ring         clk_ring {ring_rx_data[*] ring_rx_valid ring_rx_start rst_ring_n} {ring_tx_data[*] ring_tx_valid ring_tx_start}
}
foreach inst [all_registers -cells -edge_triggered] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { set is_flop([get_full_name $inst]) 1 }
}
proc flop_clock_pin {pin} {
    set inst [$pin instance]
    if {![info exists ::is_flop([get_full_name $inst])]} { return "" }
    return [get_pins -of_objects $inst -filter "is_clock==1"]
}
set count 100000
foreach {interface clock inputs outputs} $interfaces {
    set pins {}
    foreach path_end [find_timing_paths -from [get_ports $inputs] -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [flop_clock_pin [get_property $path_end endpoint]]
        if {$pin ne ""} { dict set pins [get_full_name $pin] $pin }
    }
    foreach path_end [find_timing_paths -to [get_ports $outputs] -group_path_count $count -endpoint_path_count 4 -unique_paths_to_endpoint] {
        set pin [flop_clock_pin [get_property $path_end startpoint]]
        if {$pin ne ""} { dict set pins [get_full_name $pin] $pin }
    }
    if {![dict size $pins]} { fail "no register found on the $interface ports" }
    dict set port_pins $clock $interface $pins
    puts "port_clock: $interface on $clock, [dict size $pins] registers"
}

# Arrival of the rising clock edge, midway between early and late
proc arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "no rising $clock arrival at [get_full_name $pin] at the $corner corner"
    }
    return [expr {($early + $late) / 2.0}]
}
proc spread {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
}

# Report each clock at each corner: the whole tree, then the port registers against their mean
# Sign-off's window around that mean is 5% of the clock's period.
puts [format "port_clock: %-6s %-9s %-14s %6s %8s %8s %8s %9s" corner clock group flops mean min max "off mean"]
foreach corner {slow fast} {
    foreach clock {clk_core clk_ring} {
        set window [format %.2f [expr {0.05 * [get_property [get_clocks $clock] period]}]]
        set tree {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered] {
            if {[info exists is_flop([get_full_name [$pin instance]])]} { lappend tree [arrival $pin $corner $clock] }
        }
        lassign [spread $tree] mean low high off
        puts [format "port_clock: %-6s %-9s %-14s %6d %8.1f %8.1f %8.1f %9.1f" $corner $clock "all flops" [llength $tree] $mean $low $high $off]

        set all {}
        set worst ""
        dict for {interface pins} [dict get $port_pins $clock] {
            set times {}
            dict for {name pin} $pins {
                set time [arrival $pin $corner $clock]
                lappend times $time
                lappend all [list $time $name]
            }
            lassign [spread $times] mean low high off
            puts [format "port_clock: %-6s %-9s %-14s %6d %8.1f %8.1f %8.1f %9.1f" $corner $clock $interface [llength $times] $mean $low $high $off]
        }
        lassign [spread [lmap entry $all { lindex $entry 0 }]] mean low high off
        puts [format "port_clock: %-6s %-9s %-14s %6d %8.1f %8.1f %8.1f %9.1f" $corner $clock "port flops" [llength $all] $mean $low $high $off]
        set farthest [lindex [lsort -real -decreasing -index 0 [lmap entry $all { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0]
        puts "port_clock: $corner $clock farthest from the mean: [lindex $farthest 1], [format %.1f [lindex $farthest 0]] ps (sign-off window $window ps)"
    }
}
puts "port_clock: done"
