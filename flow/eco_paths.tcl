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

# Report the worst setup and hold path through each new cell
set cells [get_cells $::env(PATHS_CELLS)]
if {[llength $cells] == 0} {
    error "paths: no cell matches $::env(PATHS_CELLS)"
}
set out [open $::env(PATHS_REPORT) w]
puts $out "# $::env(PATHS_CORNER) corner, $::env(PATHS_STAGE), slack in ps"
puts $out [format "%-24s %9s %9s" cell setup hold]
foreach cell $cells {
    set name [get_full_name $cell]
    set line [format "%-24s" $name]
    foreach delay {max min} {
        set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay $delay] 0]
        if {$path eq ""} {
            error "paths: no $delay path through $name"
        }
        append line [format " %9.1f" [get_property $path slack]]
    }
    puts $out $line
}
close $out
puts "paths: $::env(PATHS_REPORT)"
