# bicm changed paths of an ECO at one corner

# Read one corner's libraries, the layout and its constraints
# One corner is loaded in a session, so the fast corner never takes the slow one's delays.
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Time the routed layout on extracted wires, and the placed one on its global routes
if {$::env(PATHS_STAGE) eq "routed"} {
    extract_parasitics -ext_model_file $::env(PATHS_RULES)
    write_spef [file rootname $::env(PATHS_REPORT)].spef
    read_spef [file rootname $::env(PATHS_REPORT)].spef
} else {
    estimate_parasitics -global_routing
}

# Arrival of the capturing clock at a flop's clock pin, read off the path to its data pin, one period back
proc clock_arrival {flop} {
    with_output_to_variable text {
        report_checks -to $flop/D -path_delay max -format full_clock_expanded
    }
    set arrival ""
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+(\S+)\s+\^\s+\S+/CLK\s} $line -> time]} {
            set arrival $time
        }
    }
    if {$arrival eq ""} {
        error "paths: no clock arrival at $flop/CLK"
    }
    return [expr {$arrival - [get_property [get_clocks clk_core] period]}]
}

# Report the worst setup and hold path through each new cell, and into each new flop
set cells [get_cells $::env(PATHS_CELLS)]
if {[llength $cells] == 0} {
    error "paths: no cell matches $::env(PATHS_CELLS)"
}
set out [open $::env(PATHS_REPORT) w]
puts $out "# $::env(PATHS_CORNER) corner, $::env(PATHS_STAGE), slack in ps"
puts $out [format "%-24s %9s %9s" cell setup hold]
set flops {}
foreach cell $cells {
    set name [get_full_name $cell]
    set through [expr {[llength [get_pins -quiet $name/Y]] ? "Y" : "QN"}]
    set line [format "%-24s" $name]
    foreach delay {max min} {
        set path [lindex [find_timing_paths -through [get_pins $name/$through] -path_delay $delay] 0]
        if {$path eq ""} {
            error "paths: no $delay path through $name"
        }
        append line [format " %9.1f" [get_property $path slack]]
    }
    puts $out $line
    if {$through eq "QN"} {
        lappend flops $name
        foreach pin {D SI} {
            set line [format "%-24s" $name/$pin]
            foreach delay {max min} {
                set path [lindex [find_timing_paths -to [get_pins $name/$pin] -path_delay $delay] 0]
                if {$path eq ""} {
                    error "paths: no $delay path into $name/$pin"
                }
                append line [format " %9.1f" [get_property $path slack]]
            }
            puts $out $line
        }
    }
}
close $out

# Clock arrival of each new flop against the registers named for comparison
if {[info exists ::env(PATHS_CLOCK_COMPARE)] && [llength $flops]} {
    set out [open [file rootname $::env(PATHS_REPORT)].clock w]
    puts $out "# $::env(PATHS_CORNER) corner, $::env(PATHS_STAGE), arrival of the clock edge at CLK in ps"
    foreach flop $flops {
        puts $out [format "%-40s %8.1f" $flop [clock_arrival $flop]]
    }
    set arrivals {}
    foreach cell [get_cells $::env(PATHS_CLOCK_COMPARE)] {
        lappend arrivals [clock_arrival [get_full_name $cell]]
    }
    if {[llength $arrivals] == 0} {
        error "paths: no register matches $::env(PATHS_CLOCK_COMPARE)"
    }
    puts $out [format "%-40s %8.1f %8.1f  (%d registers, earliest and latest)" $::env(PATHS_CLOCK_COMPARE) \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    close $out
}
puts "paths: $::env(PATHS_REPORT)"
