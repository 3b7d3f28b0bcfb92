# bicm setup slack of every failing endpoint of a saved stage at one corner
#
# Writes one line for each endpoint whose setup slack lies under ENDPOINTS_SLACK_MAX (ps): endpoint pin, startpoint pin,
# slack and the cells of both, tab-separated; the layout tool's split of each such path into clock skew, setup, launch,
# logic and wire; and the full worst paths of the ENDPOINTS_PATHS worst endpoints. The routed layout is timed
# on wires extracted at the corner, an earlier stage on its global routes or placement.

proc fail {message} {
    puts "endpoints: FAIL $message"
    exit 1
}

# One corner's libraries in the session, so no other corner's delays enter
foreach lib $::env(ENDPOINTS_LIBS) {
    read_liberty $lib
}
if {![file readable $::env(ENDPOINTS_DB)]} { fail "cannot read $::env(ENDPOINTS_DB)" }
read_db $::env(ENDPOINTS_DB)
set ::clock_tree_built [expr {$::env(ENDPOINTS_STAGE) ne "placed"}]
read_sdc $::env(ENDPOINTS_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
switch -- $::env(ENDPOINTS_STAGE) {
    routed {
        extract_parasitics -ext_model_file $::env(ENDPOINTS_RULES)
        set spef [file rootname $::env(ENDPOINTS_REPORT)].spef
        write_spef $spef
        read_spef $spef
    }
    globalroute { estimate_parasitics -global_routing }
    default { estimate_parasitics -placement }
}
puts "endpoints: $::env(ENDPOINTS_DB), $::env(ENDPOINTS_STAGE), against $::env(ENDPOINTS_SDC)"

# Library cell of the instance of a pin, or "port"
proc master_of {pin} {
    if {[sta::object_type $pin] ne "Pin"} { return port }
    return [get_property [$pin instance] ref_name]
}

# Every endpoint under the bound, worst first
set bound $::env(ENDPOINTS_SLACK_MAX)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
set out [open $::env(ENDPOINTS_REPORT) w]
puts $out "# setup slack in ps under $bound ps, $::env(ENDPOINTS_STAGE), corner of $::env(ENDPOINTS_CORNER)"
puts $out "endpoint\tstartpoint\tslack\tendpoint_cell\tstartpoint_cell"
foreach end $ends {
    set to [get_property $end endpoint]
    set from [get_property $end startpoint]
    puts $out [format "%s\t%s\t%.1f\t%s\t%s" [get_full_name $to] [get_full_name $from] [get_property $end slack] \
        [master_of $to] [master_of $from]]
}
close $out
puts "endpoints: [llength $ends] endpoints under $bound ps in $::env(ENDPOINTS_REPORT)"

# Where each failing end's time goes: clock skew, setup, launch, logic and wire, by the layout tool's own report
set parts [file rootname $::env(ENDPOINTS_REPORT)].parts.tsv
source $::env(ENDPOINTS_PARTS_TCL)
puts "endpoints: skew, logic and wire of each end in $parts"

# Full paths of the worst endpoints, and of any listed ones
set paths [file rootname $::env(ENDPOINTS_REPORT)].paths
set text ""
foreach end [lrange $ends 0 [expr {$::env(ENDPOINTS_PATHS) - 1}]] {
    set to [get_full_name [get_property $end endpoint]]
    with_output_to_variable one { report_checks -to $to -path_delay max -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 }
    append text $one
}
if {[info exists ::env(ENDPOINTS_THROUGH)]} {
    foreach to $::env(ENDPOINTS_THROUGH) {
        with_output_to_variable one { report_checks -to $to -path_delay max -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 }
        append text $one
    }
}
set file [open $paths w]
puts $file $text
close $file
puts "endpoints: paths in $paths"
