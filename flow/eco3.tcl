# bicm ECO 3 in metal on a routed layout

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
set dbu [$block getDbUnitsPerMicron]
puts "eco3: start $::env(ECO_START_DB), [llength [$block getInsts]] instances"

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
        error "eco3: register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Net on a pin of an instance
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco3: [$inst getName]/$pin is not connected"
    }
    return $net
}
proc register_net {name pin} {
    return [pin_net [register $name] $pin]
}
proc cell_net {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco3: no cell $name"
    }
    return [pin_net $inst $pin]
}

# Centre of an instance
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares by kind
# A spare is free when every input is on its group's tie net and its output is open.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || ![string match spare_c*_tie_* [$net getName]]} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_c*_* $name] || [string match spare_c*_tielo_* $name]} continue
    if {![is_free $inst]} {
        error "eco3: spare $name is not free in the start layout"
    }
    lappend free([[$inst getMaster] getName]) $inst
}
puts "eco3: [tcl::mathop::+ {*}[lmap kind [array names free] {llength $free($kind)}]] free spares of\
    [llength [array names free]] kinds"

# Open the edit session of the router before the netlist changes
global_route -start_incremental

# Nets of the start layout that the change reads
# The scan flops have only an inverted output. The count's clock gate opens on reset, on a rejected frame below the
# limit and, since ECO 1, on a fetch of DROPPED. Its enable as synthesis wrote it is the first input of ECO 1's OR.
set drop_n [register_net u_intake.drop QN]
set core_reset_n [register_net u_cfg.reset QN]
set write_n [register_net u_cfg.access_we QN]
set count_enable [cell_net eco1_count_enable A]
set fetch_n [cell_net eco1_fetch_n Y]
set addr_zero [cell_net eco1_addr_zero Y]
set fetch_busy [cell_net eco1_fetch_busy Y]
set no_setup [cell_net eco1_no_setup Y]
set id_load [cell_net eco1_id_load Y]
set rdata16 [[register "u_cfg.cfg_rdata\[16\]"] findITerm D]
set rdata5 [[register "u_cfg.cfg_rdata\[5\]"] findITerm D]

# Gates of the change, each with its cell and its inputs as pin and net pairs
# The flag's flop is on the list with its data input alone; its clock, scan pins and output are joined below.
# Bit 16 of the read data is an OR built from AND2, NOR2 and INV, because the nearest AO22 spare lies 28 um from the
# driver of the old data.
# Nets of gates that are not yet built are named by the gate, and joined once it has a spare.
set gates {
    saturated_n OR2x2    {A drop_n B count_enable}
    flag_keep   NAND2x1  {A flag_n B saturated_n}
    flag_next   AND3x1   {A core_reset_n B fetch_n C flag_keep}
    flag        SDFHx1   {D flag_next}
    flag_out    INVx1    {A flag_n}
    flag_read   AND4x1   {A addr_zero B fetch_busy C write_n D no_setup}
    flag_data   AND2x2   {A flag_read B flag_out}
    rdata_16_n  NOR2x1   {A rdata16_old B flag_data}
    rdata_16    INVx1    {A rdata_16_n}
    rdata_5     OR2x2    {A rdata5_old B id_load}
}
proc gate_of {source} {
    return [expr {$source eq "flag_n" ? "flag" : $source}]
}
set drives(rdata_16) [$rdata16 getInst]
set drives(rdata_5) [$rdata5 getInst]
set rdata16_old [$rdata16 getNet]
set rdata5_old [$rdata5 getNet]
set net_of(drop_n) $drop_n
set net_of(count_enable) $count_enable
set net_of(core_reset_n) $core_reset_n
set net_of(fetch_n) $fetch_n
set net_of(addr_zero) $addr_zero
set net_of(fetch_busy) $fetch_busy
set net_of(write_n) $write_n
set net_of(no_setup) $no_setup
set net_of(id_load) $id_load
set net_of(rdata16_old) $rdata16_old
set net_of(rdata5_old) $rdata5_old

# The flag's clock: a leaf of the core clock that no clock gate follows
# The count's own leaf stops in a cycle that rejects a frame at the limit, so the flag takes a free-running leaf of the
# same root. Every leaf net driven by a clock buffer whose path back to the root passes no clock gate is a candidate.
set count_flop [register "u_cfg.dropped_count\[0\]"]
proc clock_root {net} {
    set gated 0
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $gated]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} {
            return [list "" $gated]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [list "" $gated]
        }
    }
}
lassign [clock_root [[$count_flop findITerm CLK] getNet]] count_root count_gated
if {$count_root eq "" || !$count_gated} {
    error "eco3: the count's clock does not come through a clock gate from a clock port"
}
set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$clock getNet]
    if {$net eq "NULL" || [info exists seen($net)]} continue
    set seen($net) 1
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [clock_root $net] root gated
    if {$root ne $count_root || $gated} continue
    lappend leaves [list $net $driver]
}
puts "eco3: [llength $leaves] free-running leaves of $count_root"

# Scan links of the core's chains
# A link is a scan flop's scan input and the net that feeds it. The flag joins a chain in front of the flop of the
# nearest link on the core clock, whose scan enable it shares.
set links {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] || [string match spare_* [$inst getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    lassign [clock_root [[$inst findITerm CLK] getNet]] root
    if {$root ne $count_root} continue
    lappend links $inst
}
puts "eco3: [llength $links] scan links on $count_root"

# Distance from a place to the nearest cell on a net, spares and their ties aside
proc nearest_on {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]]} continue
        lassign [centre $inst] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Take the gates from one cluster
# The cluster is the one with a free spare of every kind that the change needs whose centre lies nearest to the
# start nets that the gates join, counted as the distance to the nearest cell of each net. Within it each gate takes
# the free spare of its kind nearest to those nets.
foreach inst [concat {*}[lmap kind [array names free] {set free($kind)}]] {
    set cluster [lindex [split [$inst getName] _] 1]
    lappend cluster_spares($cluster) $inst
}
set needed {}
foreach {name cell inputs} $gates {
    dict incr needed ${cell}_ASAP7_75t_R
}
set best ""
foreach cluster [lsort [array names cluster_spares]] {
    set enough 1
    dict for {master count} $needed {
        set have [llength [lmap inst $cluster_spares($cluster) {
            if {[[$inst getMaster] getName] ne $master} continue
            set inst
        }]]
        if {$have < $count} {
            set enough 0
        }
    }
    if {!$enough} continue
    set places [lmap inst $cluster_spares($cluster) {centre $inst}]
    set x [expr {round([tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / double([llength $places]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / double([llength $places]))}]
    set cost 0
    foreach {name cell inputs} $gates {
        foreach {pin source} $inputs {
            if {[info exists net_of($source)]} {
                incr cost [nearest_on $net_of($source) $x $y]
            }
        }
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $cluster]
    }
}
if {$best eq ""} {
    error "eco3: no cluster holds a free spare of every kind that the change needs"
}
set cluster_used [lindex $best 1]

# Cost of a spare for a gate: the distance to the nearest cell of each start net that it joins, to the start cell
# that it drives and to the spares already taken for the gates next to it
proc gate_cost {name inputs inst} {
    lassign [centre $inst] x y
    set cost 0
    foreach {pin source} $inputs {
        if {[info exists ::net_of($source)]} {
            incr cost [nearest_on $::net_of($source) $x $y]
        } elseif {[info exists ::spare_of([gate_of $source])]} {
            lassign [centre $::spare_of([gate_of $source])] other_x other_y
            incr cost [expr {abs($other_x - $x) + abs($other_y - $y)}]
        }
    }
    if {[info exists ::drives($name)]} {
        lassign [centre $::drives($name)] other_x other_y
        incr cost [expr {abs($other_x - $x) + abs($other_y - $y)}]
    }
    foreach {other other_cell other_inputs} $::gates {
        if {![info exists ::spare_of($other)]} continue
        if {[lsearch -exact [lmap source [dict values $other_inputs] {gate_of $source}] $name] < 0} continue
        lassign [centre $::spare_of($other)] other_x other_y
        incr cost [expr {abs($other_x - $x) + abs($other_y - $y)}]
    }
    return $cost
}

# Gates that join start cells take their spares first
set order {}
foreach {name cell inputs} $gates {
    set joins_start [info exists drives($name)]
    foreach {pin source} $inputs {
        if {[info exists net_of($source)]} {
            set joins_start 1
        }
    }
    lappend order [list [expr {!$joins_start}] $name $cell $inputs]
}
set used {}
foreach entry [lsort -integer -index 0 $order] {
    lassign $entry later name cell inputs
    set best ""
    foreach inst $cluster_spares($cluster_used) {
        if {[[$inst getMaster] getName] ne "${cell}_ASAP7_75t_R" || [info exists taken($inst)]} continue
        set cost [gate_cost $name $inputs $inst]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $inst]
        }
    }
    set spare_of($name) [lindex $best 1]
    set taken($spare_of($name)) 1
}
foreach {name cell inputs} $gates {
    lappend used $name
}
puts "eco3: [llength $used] gates from cluster $cluster_used"

# The flag's clock leaf and scan link, nearest to its spare
lassign [centre $spare_of(flag)] flag_x flag_y
set best ""
foreach leaf $leaves {
    lassign [centre [lindex $leaf 1]] x y
    set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$leaf]
    }
}
lassign $best leaf_distance leaf_net leaf_driver
set best ""
foreach inst $links {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
    }
}
lassign $best link_distance link_flop

# Lift a spare's input off its tie net onto a net
set lifted {}
set tie_nets {}
proc lift {inst pin net} {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_c*_tie_* [$tie getName]]} {
        error "eco3: [$inst getName]/$pin is not on a tie net"
    }
    $iterm disconnect
    $iterm connect $net
    lappend ::lifted "[$inst getName]/$pin [$tie getName] [$net getName]"
    lappend ::tie_nets [$tie getName]
}

# Move a start pin onto a new net
set moved_pins {}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] [$net getName]"
}

# Give each gate its output net
# The spares are held against repair, and are freed for the edit alone.
foreach name $used {
    set spare $spare_of($name)
    $spare setDoNotTouch 0
    set pin [expr {[string match SDF* [[$spare getMaster] getName]] ? "QN" : "Y"}]
    set net [odb::dbNet_create $block eco3_$name]
    [$spare findITerm $pin] connect $net
    set net_of([expr {$name eq "flag" ? "flag_n" : $name}]) $net
}

# Join the inputs
foreach {name cell inputs} $gates {
    foreach {pin source} $inputs {
        lift $spare_of($name) $pin $net_of($source)
    }
}

# Clock, scan and enable of the flag
# The flag is put in front of the link's flop: it takes that flop's scan input, and its output feeds that flop's scan
# input. Its scan enable joins the flop's branch of scan_en.
set flag_spare $spare_of(flag)
lift $flag_spare CLK $leaf_net
set link_si [$link_flop findITerm SI]
set chain_net [$link_si getNet]
lift $flag_spare SI $chain_net
lift $flag_spare SE [pin_net $link_flop SE]
move_pin $link_si $net_of(flag_n)

# Results into the read data
move_pin $rdata16 $net_of(rdata_16)
move_pin $rdata5 $net_of(rdata_5)

# No input of a used spare may be left on a tie net
foreach name $used {
    foreach iterm [$spare_of($name) getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_c*_tie_* [$net getName]]} {
            error "eco3: [$spare_of($name) getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}
foreach name $used {
    $spare_of($name) setDoNotTouch 1
}
puts "eco3: [llength $used] spares taken, [llength $lifted] inputs lifted off [llength [lsort -unique $tie_nets]] tie nets"

# Count the nets that the change touches
# They are the new nets, the tie nets that lose pins, the nets that lose a start pin to a new net, and the start nets
# that gain a spare's input (the scan net that feeds the flag among them).
set new_nets [lmap name $used {set net_of([expr {$name eq "flag" ? "flag_n" : $name}])}]
set touched [lmap net $new_nets {$net getName}]
foreach line $lifted {
    lappend touched [lindex $line 1] [lindex $line 2]
}
foreach line $moved_pins {
    lappend touched [lindex $line 1]
}
set touched [lsort -unique $touched]
puts "eco3: [llength $touched] nets touched: [llength $new_nets] new, [llength [lsort -unique $tie_nets]] tie nets,\
    [llength [lsort -unique [lmap line $lifted {lindex $line 2}]]] nets with a new load, [llength $moved_pins] pins moved"

# Route the touched nets again
# Their old wiring no longer matches their pins, so it is taken out and each is routed afresh.
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(ROUTE_CHECK_TCL)

# Routed length of a net
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_length {net} {
    set length 0
    if {[$net getWire] eq "NULL"} {
        return 0
    }
    $::shape_iterator begin [$net getWire]
    while {[$::shape_iterator next $::shape]} {
        if {[$::shape isVia]} continue
        incr length [expr {max([$::shape getDX], [$::shape getDY]) - min([$::shape getDX], [$::shape getDY])}]
    }
    return $length
}

# List what the change did
set out [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
puts $out "gates of the change: [llength $used]"
puts $out [format "  %-12s %-28s %-22s %10s %10s  %s" gate spare cell "reach (um)" "wire (um)" "pin:distance to the nearest cell on its net (um)"]
foreach name $used {
    set spare $spare_of($name)
    lassign [centre $spare] x y
    set reach 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match eco3_* [$net getName]]} continue
        set reach [expr {max($reach, [nearest_on $net $x $y])}]
    }
    if {[info exists drives($name)]} {
        lassign [centre $drives($name)] other_x other_y
        set reach [expr {max($reach, abs($other_x - $x) + abs($other_y - $y))}]
    }
    set wires {}
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set nearest ""
        foreach other [$net getITerms] {
            if {[$other getInst] eq $spare} continue
            lassign [centre [$other getInst]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        lappend wires [format "%s:%.1f" [[$iterm getMTerm] getName] [expr {$nearest / double($dbu)}]]
    }
    set output [$spare findITerm [expr {$name eq "flag" ? "QN" : "Y"}]]
    puts $out [format "  %-12s %-28s %-22s %10.2f %10.2f  %s" $name [$spare getName] [[$spare getMaster] getName] \
        [expr {$reach / double($dbu)}] [expr {[wire_length [$output getNet]] / double($dbu)}] [join [lsort -unique $wires] " "]]
}
puts $out "flag clock: leaf [$leaf_net getName] of $count_root, driver [$leaf_driver getName], [format %.2f [expr {$leaf_distance / double($dbu)}]] um from the flag"
puts $out "scan: the flag joins the chain in front of [$link_flop getName], [format %.2f [expr {$link_distance / double($dbu)}]] um away"
puts $out "inputs lifted off tie nets: [llength $lifted]"
foreach line $lifted {
    puts $out "  $line"
}
puts $out "start pins moved to new nets: [llength $moved_pins]"
foreach line $moved_pins {
    puts $out "  $line"
}
puts $out "nets touched: [llength $touched]"
foreach name $touched {
    puts $out "  $name"
}
close $out
set out [open $::env(RESULTS_DIR)/6_0_eco_cells.txt w]
puts $out [join [lmap name $used {$spare_of($name) getName}] \n]
close $out
puts "eco3: flag clock [$leaf_net getName], scan link [$link_flop getName]"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco3: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
