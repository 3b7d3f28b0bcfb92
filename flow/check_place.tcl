# bicm placement checks

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check: FAIL $message"
}

# Read the slow corner and the placed design
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "check: [llength [$block getInsts]] instances in $::env(CHECK_DB)"

# Make every query in the constraints fail where it matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query unchecked_$query
    proc $query {args} [format {
        set found [unchecked_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            fail "%1$s [lindex $args end] matches nothing"
        }
        return $found
    } $query]
}

# Read each mode's constraints; the first mode must leave no endpoint untimed
set first 1
foreach sdc $::env(CHECK_SDC) {
    puts "check: reading $sdc"
    read_sdc $sdc
    if {$first} {
        check_setup -verbose > $::env(CHECK_REPORTS)/check_setup.rpt
        set report [open $::env(CHECK_REPORTS)/check_setup.rpt]
        set warnings [regexp -all -line {^Warning} [read $report]]
        close $report
        if {$warnings} { fail "$sdc: check_setup gives $warnings warnings, see check_setup.rpt" }
        puts "check: check_setup done with $warnings warnings"
        set first 0
    }
}

# Macros: fixed, on the grid, inside the core, in an orientation that keeps their M4 pins horizontal, and apart
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { fail "$name is turned to [$inst getOrient]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
puts "check: [llength $macros] macros looked at"

# Supplies: every supply pin on its net, and each net's grid joined to its pins and macros
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -floorplanning -error_file $::env(CHECK_REPORTS)/power_grid_$net.rpt } message]} {
        fail "$net grid: $message"
    }
}
puts "check: supplies looked at, $loose loose supply pins"

if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: placement checks pass"
