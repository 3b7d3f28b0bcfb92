# bicm scan stitch

set block [ord::get_db_block]

# Place once without timing, so that flops have locations to order by
global_placement -density $::env(PLACE_DENSITY)

# Sort the scan flops by clock
proc scan_flops_of {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}
set core_flops [scan_flops_of clk_core]
set ring_flops [scan_flops_of clk_ring]
set all_flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
if {[llength $core_flops] + [llength $ring_flops] != [llength $all_flops]} {
    error "scan: [llength $all_flops] scan flops, but [llength $core_flops] on clk_core and [llength $ring_flops] on clk_ring"
}
foreach inst $core_flops { set domain([$inst getName]) core }
foreach inst $ring_flops { set domain([$inst getName]) ring }

# Find the first stage of each synchronizer and the stage that it feeds
# A first stage takes a crossing or the asynchronous reset and feeds one flop of its own clock and nothing else. A chain must
# never end on it, so each first stage is followed in its chain by its own second stage.
proc crossing_flops {from to} {
    set flops {}
    foreach path_end [find_timing_paths -from $from -to $to -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set inst [sta::sta_to_db_inst [[$path_end pin] instance]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return [lsort -unique $flops]
}
set first_stages [concat \
    [crossing_flops [get_clocks clk_ring] [get_clocks clk_core]] \
    [crossing_flops [get_clocks clk_core] [get_clocks clk_ring]] \
    [crossing_flops [get_ports rst_core_n] [all_clocks]]]
set next_stage {}
foreach inst $first_stages {
    set ends [get_fanout -from [get_pins [$inst getName]/QN] -endpoints_only -flat]
    if {[llength $ends] != 1} continue
    set follower [sta::sta_to_db_inst [[lindex $ends 0] instance]]
    if {[[lindex $ends 0] port_name] ne "D" || ![string match SDFH* [[$follower getMaster] getName]]} continue
    if {$domain([$follower getName]) ne $domain([$inst getName])} continue
    set sources [get_fanin -to [lindex $ends 0] -startpoints_only -flat]
    if {[llength $sources] != 1} continue
    dict set next_stage [$inst getName] $follower
}

# Keep one first stage for each second stage, and cut any loop of stages
# A register that takes its own value back through a loop of crossings would otherwise lead no chain and be left out.
set claimed {}
dict for {first second} $next_stage {
    if {[dict exists $claimed [$second getName]]} {
        dict unset next_stage $first
    } else {
        dict set claimed [$second getName] $first
    }
}
set reached {}
dict for {first second} $next_stage {
    if {[dict exists $claimed $first]} continue
    set name $first
    while {[dict exists $next_stage $name]} {
        dict set reached $name 1
        set name [[dict get $next_stage $name] getName]
    }
}
dict for {first second} $next_stage {
    if {[dict exists $reached $first]} continue
    set name $first
    while {![dict exists $reached $name]} {
        dict set reached $name 1
        set last $name
        set name [[dict get $next_stage $name] getName]
    }
    dict unset next_stage $last
    puts "scan: loop of crossing flops cut after $last"
}
set second_stages [lmap {first second} $next_stage { $second getName }]
puts "scan: [dict size $next_stage] synchronizer first stages kept ahead of their second stage"

# Order flops along a strip, down its west half and back up its east half, so that both chain ends lie on the north side
proc strip_order {flops} {
    set by_x [lsort -real -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $by_x 0 $half-1]]
    set up [lsort -real -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $down $up] { lindex $entry 0 }]
}

# Cut the flops into strips of equal length, west to east
proc chains_of {flops count next_stage second_stages} {
    set leaders [lmap inst $flops {
        if {[$inst getName] in $second_stages} continue
        list $inst [lindex [$inst getLocation] 0]
    }]
    set leaders [lmap entry [lsort -real -index 1 $leaders] { lindex $entry 0 }]
    set total [llength $flops]
    set chains {}
    set strip {}
    set done 0
    foreach inst $leaders {
        lappend strip $inst
        incr done
        set stage $inst
        while {[dict exists $next_stage [$stage getName]]} {
            set stage [dict get $next_stage [$stage getName]]
            incr done
        }
        if {$done >= round(($total * ([llength $chains] + 1)) / double($count))} {
            lappend chains $strip
            set strip {}
        }
    }
    if {[llength $strip]} { lappend chains $strip }
    return [lmap strip $chains {
        set order {}
        foreach inst [strip_order $strip] {
            lappend order $inst
            while {[dict exists $next_stage [$inst getName]]} {
                set inst [dict get $next_stage [$inst getName]]
                lappend order $inst
            }
        }
        set order
    }]
}
set chains [chains_of $core_flops [expr {$::env(SCAN_CHAINS) - 1}] $next_stage $second_stages]
lappend chains [lindex [chains_of $ring_flops 1 $next_stage $second_stages] 0]
if {[llength $chains] != $::env(SCAN_CHAINS)} { error "scan: made [llength $chains] chains, not $::env(SCAN_CHAINS)" }
set chained [lsort -unique [lmap inst [concat {*}$chains] { $inst getName }]]
if {[llength $chained] != [llength $all_flops] || [llength [concat {*}$chains]] != [llength $all_flops]} {
    error "scan: the chains hold [llength [concat {*}$chains]] places for [llength $chained] of [llength $all_flops] flops"
}

# Net on a flop output, made if the flop drives nothing yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in port to its scan_out port
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # Hand the scan_out port from its tie cell to the last flop
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
        }
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} { odb::dbNet_destroy $old_net }
    }

    puts $report "chain $index [llength $chain] [join [lmap inst $chain { $inst getName }]]"
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}
close $report
