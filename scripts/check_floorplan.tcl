# bicm floorplan and scan check

set failures 0
proc fail {message} {
    incr ::failures
    puts "check_floorplan: FAIL $message"
}
proc pass {message} { puts "check_floorplan: ok   $message" }

# Read the flow settings that the floorplan rests on
# A setting kept for one revision (NAME.rev) wins over the common one.
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^(?:export\s+)?([\w.-]+)\s*=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
proc setting {name} {
    set revision $name.$::env(FLOW_VARIANT)
    if {[dict exists $::settings $revision]} { return [dict get $::settings $revision] }
    dict get $::settings $name
}

# Read the views and the placed design
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/$macro.lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
puts "check_floorplan: $::env(FLOORPLAN_DEF)"

# Outline: 2:1 core, signals up to M7
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 2.0) > 0.02} { fail "core is $core_width x $core_height um, not 2:1" } else { pass "core $core_width x $core_height um" }
if {[setting MAX_ROUTING_LAYER] ne "M7"} { fail "signals are routed up to [setting MAX_ROUTING_LAYER], not M7" } else { pass "signals end on M7" }

# Utilization of the core by cells, taps and macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
if {$utilization > $::env(UTILIZATION_LIMIT)} {
    fail "utilization [format %.1f $utilization]% is over $::env(UTILIZATION_LIMIT)%"
} else {
    pass "utilization [format %.1f $utilization]%"
}

# Macros: 13, fixed, turned only so that their M4 pins stay horizontal, and each pair facing one channel
set before $failures
foreach inst $macros {
    set name [$inst getName]
    dict lappend by_master [[$inst getMaster] getName] $inst
    if {[$inst getOrient] ni {R0 MY MX R180}} { fail "$name is turned to [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
}
foreach {master count edge} {fakeregfile_64x64 6 north fakeregfile_128x64 6 south fakeram_256x64 1 south} {
    set found [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {}}]
    if {[llength $found] != $count} { fail "[llength $found] $master macros, not $count"; continue }
    foreach inst $found {
        set box [$inst getBBox]
        set gap [expr {$edge eq "north" ? [um [expr {[$core yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$core yMin]}]]}]
        if {$gap > 0.5} { fail "[$inst getName] stands [format %.2f $gap] um off the $edge edge" }
    }
    if {$count == 1} continue
    set ordered [lsort -integer -index 1 [lmap inst $found { list $inst [[$inst getBBox] xMin] }]]
    foreach {first second} [lmap entry $ordered { lindex $entry 0 }] {
        set channel [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
        if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0"} {
            fail "[$first getName] and [$second getName] do not face each other ([$first getOrient], [$second getOrient])"
        }
        if {$channel < 10.0} { fail "channel of [format %.1f $channel] um between [$first getName] and [$second getName]" }
    }
}
set state [lindex [dict get $by_master fakeram_256x64] 0]
if {[[$state getBBox] xMax] < [$core xMax] - 0.1 * [$core dx]} { fail "state macro is not in the south-east" }
if {$failures == $before} { pass "[llength $macros] macros in place" }

# Keep-outs: no cell within the halo of a macro
set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 3} { fail "[$inst getName] lies within the halo of [$macro getName]" }
        }
    }
}
if {!$intruders} { pass "no cell within [setting MACRO_ROWS_HALO_X] um of a macro" }

# Channel mouths under soft blockages, and the precoder region held near its density
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < 6} { fail "$soft soft blockages, fewer than the 6 channel mouths" } else { pass "$soft channel mouths blocked" }
set region [$block findRegion precoder]
if {$region eq "NULL"} {
    fail "no precoder region"
} else {
    set area [lindex [$region getBoundaries] 0]
    set region_area [expr {[um [$area getDX]] * [um [$area getDY]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], [$area xMax]) - max([$box xMin], [$area xMin])}]
        set dy [expr {min([$box yMax], [$area yMax]) - max([$box yMin], [$area yMin])}]
        if {$dx > 0 && $dy > 0} { set used [expr {$used + [um $dx] * [um $dy]}] }
    }
    set density [expr {100.0 * $used / $region_area}]
    if {$region_area < 2000} { fail "precoder region of [format %.0f $region_area] um2 is too small for the drop" }
    if {$density > [setting PRECODER_DENSITY] + 5} {
        fail "precoder region filled to [format %.1f $density]%, over [setting PRECODER_DENSITY]%"
    } else {
        pass "precoder region [format %.0f $region_area] um2 at [format %.1f $density]%"
    }
}

# Pins: each interface on its edge, stretch and layers
set die [$block getDieArea]
set pin_rules {
    bb_*       north 0.00 0.50 {M5 M7}
    clk_core   north 0.40 0.60 {M5 M7}
    rst_core_n north 0.40 0.60 {M5 M7}
    clk_ring   north 0.50 1.00 {M5 M7}
    rst_ring_n north 0.50 1.00 {M5 M7}
    ring_*     north 0.50 1.00 {M5 M7}
    scan_*     north 0.75 1.00 {M5 M7}
    pt_in_*    west  0.25 0.75 {M4 M6}
    pt_out_*   east  0.25 0.75 {M4 M6}
    cl_*       south 0.50 1.00 {M5 M7}
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule {}
    foreach {pattern edge from to layers} $pin_rules {
        if {[string match $pattern $name]} { set rule [list $edge $from $to $layers]; break }
    }
    if {![llength $rule]} { fail "$name has no rule"; incr misplaced; continue }
    lassign $rule edge from to layers
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set at [switch $edge {
        north { expr {[$box yMax] == [$die yMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
        west  { expr {[$box xMin] == [$die xMin]} }
        east  { expr {[$box xMax] == [$die xMax]} }
    }]
    set share [expr {$edge in {north south} ? ($x - [$die xMin]) / [$die dx] : ($y - [$die yMin]) / [$die dy]}]
    set layer [[$box getTechLayer] getName]
    if {!$at || $share < $from || $share > $to || $layer ni $layers} {
        incr misplaced
        if {$misplaced <= 5} { fail "$name is not on the $edge edge between $from and $to on $layers" }
    }
}
if {!$misplaced} { pass "[llength [$block getBTerms]] pins on their edges" }

# Scan chains: follow each from scan_in through the SI pins to scan_out
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$source findITerm $input]
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}
# Driver of a net behind buffers and inverters: a port name or a flop
proc driver_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Follow a chain back from its scan_out port through the SI pins to its scan_in port
proc follow_chain {index} {
    set block [ord::get_db_block]
    set flops {}
    set source [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
    while {$source ne "" && [string match *Inst $source] && [string match SDFH* [[$source getMaster] getName]]} {
        set flops [linsert $flops 0 $source]
        if {[llength $flops] > 100000} { break }
        set source [driver_of [[$source findITerm SI] getNet]]
    }
    return [list $flops [expr {$source eq "scan_in\[$index\]"}]]
}
set chains [setting SCAN_CHAINS]
set stitched 0
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
    lassign [follow_chain $index] flops reaches
    if {!$reaches} { fail "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"; continue }
    set clocks [lsort -unique [lmap inst $flops { clock_port_of $inst }]]
    set expected [expr {$index == $chains - 1 ? "clk_ring" : "clk_core"}]
    if {$clocks ne $expected} { fail "chain $index runs on [join $clocks {, }], not $expected alone" }
    incr stitched [llength $flops]
    if {$index < $chains - 1} { lappend lengths [llength $flops] }
}
set flops [llength [lmap inst [$block getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]]
set plain [llength [lmap inst [$block getInsts] { if {![string match DFF* [[$inst getMaster] getName]]} continue; set inst }]]
if {$stitched != $flops || $plain} { fail "$stitched of $flops scan flops on chains, $plain flops without scan" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 4} {
    fail "core chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
if {$stitched == $flops} { pass "$chains chains hold all $flops flops, core chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" }

# Supply straps only on the rails, the SRAM straps and the mesh; short pieces belong to via stacks
set layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || max([$box getDX], [$box getDY]) < 2 * $dbu} continue
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
}
set stray [lmap layer [dict keys $layers] { if {$layer in {M1 M2 M5 M8 M9}} continue; set layer }]
if {[llength $stray]} { fail "supply wires on [join $stray {, }]" } else { pass "supply wires on [join [lsort [dict keys $layers]] {, }]" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks pass"
