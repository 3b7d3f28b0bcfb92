# bicm ECO 1 on a routed layout

# Read the slow corner, the routed start layout and its constraints
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco1: start $::env(ECO_START_DB), [llength [$block getInsts]] instances"

# Find a register of the RTL by its name
# Synthesis keeps register names and appends the kind of flop after a dollar sign.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$_" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Net on a pin of a register
proc register_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: $name/$pin is not connected"
    }
    return $net
}

# Add a gate of the change
# Its inputs are given as pin and net pairs. It drives a new net, which is returned.
set new_cells {}
proc gate {name cell inputs} {
    set master [$::db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "eco1: no cell $cell"
    }
    set inst [odb::dbInst_create $::block $master eco1_$name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $::block eco1_${name}_out]
    [$inst findITerm Y] connect $output
    lappend ::new_cells $inst
    return $output
}

# Move a pin onto a new net, and return the net that it leaves
set moved_pins {}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] [$net getName]"
    return $old
}

# Clock gate in front of a register, through clock buffers, or nothing on a free clock
proc clock_gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Open the edit session of the router before the netlist changes
global_route -start_incremental

# Registers that the change reads
# The scan flops have only an inverted output, so the decode below is built on QN.
for {set bit 0} {$bit < 16} {incr bit} {
    set addr_n($bit) [register_net "u_cfg.access_addr\[$bit\]" QN]
}
set busy_n [register_net u_cfg.access_busy QN]
set write_n [register_net u_cfg.access_we QN]
set abandoned_n [register_net u_cfg.access_abandoned QN]
set core_reset_n [register_net u_cfg.reset QN]
set ring_reset_sync_n [register_net "u_ring_reset_sync.sync_stage\[1\].flop" QN]
set drop_n [register_net u_intake.drop QN]

# Decode the register address
# addr_zero holds when every address bit but bit 1 is 0. DROPPED is address 2 and ID address 0.
set zero_low [gate addr_zero_low AND4x1 [list A $addr_n(0) B $addr_n(2) C $addr_n(3) D $addr_n(4)]]
set zero_mid [gate addr_zero_mid AND4x1 [list A $addr_n(5) B $addr_n(6) C $addr_n(7) D $addr_n(8)]]
set zero_high [gate addr_zero_high AND4x1 [list A $addr_n(9) B $addr_n(10) C $addr_n(11) D $addr_n(12)]]
set zero_top [gate addr_zero_top AND3x1 [list A $addr_n(13) B $addr_n(14) C $addr_n(15)]]
set addr_zero [gate addr_zero AND4x1 [list A $zero_low B $zero_mid C $zero_high D $zero_top]]

# Build the fetch strobe of DROPPED
# A register read of address 2 that is acknowledged: busy, not a write, not abandoned, neither domain in reset.
set fetch_quiet [gate fetch_quiet AND4x1 [list A $write_n B $abandoned_n C $ring_reset_sync_n D $core_reset_n]]
set fetch_busy [gate fetch_busy NOR2x1 [list A $busy_n B $addr_n(1)]]
set fetch [gate fetch AND3x2 [list A $fetch_quiet B $addr_zero C $fetch_busy]]
set fetch_n [gate fetch_n NAND3x2 [list A $fetch_quiet B $addr_zero C $fetch_busy]]

# Restart the count on a fetch
# The counter sits behind its own clock gate, whose enable gains the fetch. Bit 0 takes the rejection of the fetch
# cycle, every other bit is cleared.
set drop [gate drop INVx1 [list A $drop_n]]
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register "u_cfg.dropped_count\[$bit\]"]
    set d [$flop findITerm D]
    set clock [[$flop findITerm CLK] getNet]
    if {$bit == 0} {
        set next [gate count_next_$bit AO22x1 [list A1 $fetch A2 $drop B1 $fetch_n B2 [$d getNet]]]
    } else {
        set next [gate count_next_$bit AND2x2 [list A [$d getNet] B $fetch_n]]
    }
    move_pin $d $next
    lappend count_clocks [$clock getName]
}
if {[llength [lsort -unique $count_clocks]] != 1} {
    error "eco1: the count bits sit on [llength [lsort -unique $count_clocks]] clock nets"
}

# Open the count's clock gate on a fetch
set driver [clock_gate_of $flop]
if {$driver eq ""} {
    error "eco1: the count has no clock gate"
}
set enable [$driver findITerm ENA]
set enable_next [gate count_enable OR2x2 [list A [$enable getNet] B $fetch]]
move_pin $enable $enable_next
puts "eco1: count clock gate [$driver getName]"

# Set bit 4 of ID
# cfg_rdata takes the register value on a read that is not a setup access finishing in that cycle, whose state
# memory data would win. Bit 4 is set on such a read of address 0.
set setup_request_n [register_net u_cfg.st_req QN]
set setup_ack_n [register_net u_ti_addr.st_ack QN]
set busy [gate busy INVx1 [list A $busy_n]]
set id_read [gate id_read AND3x1 [list A $addr_zero B $addr_n(1) C $write_n]]
set no_setup [gate no_setup OR2x2 [list A $setup_request_n B $setup_ack_n]]
set id_load [gate id_load AND3x1 [list A $id_read B $busy C $no_setup]]
set rdata_d [[register "u_cfg.cfg_rdata\[4\]"] findITerm D]
move_pin $rdata_d [gate rdata_4 OR2x2 [list A [$rdata_d getNet] B $id_load]]

# Registers of the ring node that the change reads
set ring_reset_n [register_net u_ring.ring_rst QN]
set rx_valid_n [register_net u_ring.rx_valid QN]
set rx_start_n [register_net u_ring.rx_start QN]
set in_packet_n [register_net u_ring.in_packet QN]
set request_write_n [register_net u_ring.request_write QN]
for {set bit 0} {$bit < 4} {incr bit} {
    set index_n($bit) [register_net "u_ring.next_index\[$bit\]" QN]
}

# Give up a waiting read at its byte 4
# Byte 4 is a taken packet byte that is not a start byte, with next_index at 4. A waiting write is left alone.
set byte4_quiet [gate byte4_quiet AND3x1 [list A $ring_reset_n B $rx_start_n C $request_write_n]]
set byte4_index [gate byte4_index AND3x1 [list A $index_n(0) B $index_n(1) C $index_n(3)]]
set byte4_taken [gate byte4_taken NOR3x1 [list A $rx_valid_n B $in_packet_n C $index_n(2)]]
set wait_keep [gate wait_keep NAND3x1 [list A $byte4_quiet B $byte4_index C $byte4_taken]]
set wait_flop [register u_ring.request_wait]
if {[clock_gate_of $wait_flop] ne ""} {
    error "eco1: u_ring.request_wait sits behind a clock gate, which the change does not open"
}
set wait_d [$wait_flop findITerm D]
move_pin $wait_d [gate wait_next AND2x2 [list A [$wait_d getNet] B $wait_keep]]
puts "eco1: [llength $new_cells] cells added to the netlist"

# Place the new cells
# Each new cell takes the run of fill cells nearest to the mean place of the cells that it joins, start cells first,
# then its new neighbours, where no signal wire runs on M1 or M2. The fill of that run is removed. No start cell moves.
proc neighbours {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[lsearch -exact $::new_cells $cell] >= 0 && ![info exists ::placed($cell)]} continue
            lappend places [$cell getLocation]
        }
    }
    return $places
}

# Fill cells by row, each as x, width and instance, sorted by x
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend fill_rows($y) [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [array names fill_rows] {
    set fill_rows($y) [lsort -integer -index 0 $fill_rows($y)]
}

# Signal wiring on M1 and M2 over each row, as spans in x
# A new cell is kept clear of it, because its pins would meet that wiring and the router would move it aside.
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_origin [lindex [$first_row getOrigin] 1]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    $shape_iterator begin [$net getWire]
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        set low [expr {($row_origin + (([$shape yMin] - $row_origin) / $row_height) * $row_height)}]
        for {set y $low} {$y < [$shape yMax]} {incr y $row_height} {
            lappend wiring($y) [list [$shape xMin] [$shape xMax]]
        }
    }
}

# Whether a span of a row is clear of that wiring
proc clear_of_wiring {y x_low x_high} {
    if {![info exists ::wiring($y)]} {
        return 1
    }
    foreach span $::wiring($y) {
        if {[lindex $span 1] > $x_low && [lindex $span 0] < $x_high} {
            return 0
        }
    }
    return 1
}

# Take the run of adjacent fill cells nearest to a place that is at least a width long and clear of wiring
proc take_fill {width target_x target_y} {
    set best {}
    foreach y [array names ::fill_rows] {
        set row $::fill_rows($y)
        for {set first 0} {$first < [llength $row]} {incr first} {
            lassign [lindex $row $first] x
            set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$best ne "" && $cost >= [lindex $best 0]} continue
            set end $x
            set last $first
            while {$last < [llength $row]} {
                lassign [lindex $row $last] fill_x fill_width
                if {$fill_x != $end} break
                set end [expr {$fill_x + $fill_width}]
                if {$end - $x >= $width} break
                incr last
            }
            if {$end - $x >= $width && $last < [llength $row] && [clear_of_wiring $y $x [expr {$x + $width}]]} {
                set best [list $cost $y $first $last]
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no fill run of width $width"
    }
    lassign $best cost y first last
    set row $::fill_rows($y)
    set orient [[lindex $row $first 2] getOrient]
    set x [lindex $row $first 0]
    foreach entry [lrange $row $first $last] {
        lappend ::fill_taken [[lindex $entry 2] getName]
        odb::dbInst_destroy [lindex $entry 2]
    }
    set ::fill_rows($y) [lreplace $row $first $last]
    return [list $x $y $orient]
}

set fill_taken {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set places [neighbours $inst]
        if {[info exists placed($inst)] || [llength $places] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / double([llength $places]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / double([llength $places]))}]
        lassign [take_fill [[$inst getMaster] getWidth] $x $y] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set placed($inst) 1
    }
}
foreach inst $new_cells {
    if {![info exists placed($inst)]} {
        error "eco1: no place for [$inst getName]"
    }
}
global_connect
check_placement
puts "eco1: [llength $new_cells] cells placed in the sites of [llength $fill_taken] fill cells"

# Fill what is left of the runs, before the router, as the flow does
filler_placement -prefix ECO1_FILL_ $::env(ROW_FILL_CELLS)
global_connect
check_placement
set refill [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO1_FILL_*]]
puts "eco1: $refill fill cells put in the sites left over"

# Route the changed nets globally, and keep this state for the path reports before routing
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Repair only where the change breaks a limit
# The start layout meets every slew, capacitance and fanout limit, so a violation here lies on a touched net. Every
# other cell is held while the repair runs.
estimate_parasitics -global_routing
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco1: $violations slew, capacitance and fanout violations before repair"
if {$violations > 0} {
    set held [lmap inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0} continue
        set inst
    }]
    foreach inst $held { $inst setDoNotTouch 1 }
    repair_design
    foreach inst $held { $inst setDoNotTouch 0 }
    estimate_parasitics -global_routing
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    puts "eco1: $violations violations after repair"
}

# Count the nets that the change touches
# They are the new ones, the register outputs that gain a load and the nets that lose a pin to a new cell. The router
# should reroute these alone.
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched [$net getName]
        }
    }
}
foreach line $moved_pins {
    lappend touched [lindex $line 1]
}
set touched [lsort -unique $touched]
puts "eco1: [llength $touched] nets touched"

# Route the changed nets in detail
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(ROUTE_CHECK_TCL)

# List what the change did
set out [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
puts $out "cells added by the change: [llength $new_cells]"
foreach inst $new_cells {
    puts $out [format "  %-22s %-20s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
puts $out "pins moved to new nets: [llength $moved_pins]"
foreach line $moved_pins {
    puts $out "  $line"
}
puts $out "nets touched (new, with a new load, or with a pin moved off): [llength $touched]"
foreach name $touched {
    puts $out "  $name"
}
puts $out "fill cells taken out: [llength $fill_taken]"
puts $out "fill cells put in: $refill"
close $out

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco1: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
