# Routed wiring check of an ECO

# Count opens, dead ends and rings in the routed wiring
set faults [check_wiring]
if {$faults != 0} {
    error "route check: $faults faults in the routed wiring"
}
puts "route check: no faults in the routed wiring"
