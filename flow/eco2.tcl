# bicm ECO 2: spare cells on a routed layout

# Reach of a cluster and the room kept for placing it
# No place in the core is further than one lattice step from a lattice point, in Manhattan distance. The step is the
# radius less some room for a cluster's centre to lie off its point. Clusters are added where that room is not enough.
set radius 20.0
set room 2.5

# Cells of one cluster, in the order they are placed
set mix {
    SDFHx1 1  ICGx1 1  AO22x1 1  OA22x2 1  XOR2xp5 1  XNOR2xp5 1  AND4x1 2  AND3x2 1  AND3x1 2  NAND3x2 1
    NAND3x1 1  NOR3x1 1  AND2x2 4  OR2x2 2  NAND2x1 1  NOR2x1 1  BUFx2 1  INVx1 2
}
set spares_per_tie 4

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
puts "eco2: start $::env(ECO_START_DB), [llength [$block getInsts]] instances"

# Open the edit session of the router before the netlist changes
global_route -start_incremental

# Find the core, the macros with their halos and the placed standard cells
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set macro_boxes {}
set cell_places {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macro_boxes [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
            [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        lappend cell_places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
puts "eco2: core [lmap value $core_box {expr {$value / double($dbu)}}] um, [llength $macro_boxes] macros,\
    [llength $cell_places] placed standard cells"

# Whether a point lies on a macro or its halo, with a margin for the cluster around it
set margin [expr {round(2.0 * $dbu)}]
proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x >= $left - $::margin && $x <= $right + $::margin && $y >= $bottom - $::margin && $y <= $top + $::margin} {
            return $box
        }
    }
    return ""
}

# Keep a point inside the core, a little off its edges
proc inside_core {x y} {
    lassign $::core_box left bottom right top
    set x [expr {min(max($x, $left + $::margin), $right - $::margin)}]
    set y [expr {min(max($y, $bottom + $::margin), $top - $::margin)}]
    return [list $x $y]
}

# Move a point off a macro to the nearest place just beside it
proc off_macro {x y} {
    set box [on_macro $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box left bottom right top
    set gap [expr {$::margin + 1}]
    set best ""
    foreach side [list [list [expr {$left - $gap}] $y] [list [expr {$right + $gap}] $y] \
            [list $x [expr {$bottom - $gap}]] [list $x [expr {$top + $gap}]]] {
        lassign [inside_core {*}$side] side_x side_y
        if {[on_macro $side_x $side_y] ne ""} continue
        set distance [expr {abs($side_x - $x) + abs($side_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $side_x $side_y]
        }
    }
    if {$best eq ""} {
        error "eco2: no place beside the macro at $x $y"
    }
    return [lrange $best 1 2]
}

# Nearest of some points to each placed cell, as the cell's index into the points and the distance
proc nearest_points {points} {
    set result {}
    foreach place $::cell_places {
        lassign $place x y
        set best ""
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $index $distance]
            }
            incr index
        }
        lappend result $best
    }
    return $result
}

# Lay out the lattice
# Rows of points one step apart fill the core from its bottom edge to its top edge, and every other row is shifted by
# a step, so that no place is further than one step from a point. A point on a macro moves beside it.
lassign $core_box core_left core_bottom core_right core_top
set step_limit [expr {($radius - $room) * $dbu}]
set rows [expr {int(ceil(($core_top - $core_bottom) / $step_limit))}]
set columns [expr {int(ceil(($core_right - $core_left) / $step_limit))}]
set step_y [expr {($core_top - $core_bottom) / double($rows)}]
set step_x [expr {($core_right - $core_left) / double($columns)}]
puts [format "eco2: lattice of %d by %d steps of %.3f by %.3f um" $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
set points {}
set moved 0
for {set row 0} {$row <= $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
        set point [inside_core [expr {round($core_left + $column * $step_x)}] [expr {round($core_bottom + $row * $step_y)}]]
        set off [off_macro {*}$point]
        if {$off ne $point} {
            incr moved
        }
        lappend points $off
    }
}
puts "eco2: [llength $points] lattice points, $moved of them moved off a macro"

# Drop the points that are nearest to no placed cell
set nearest [nearest_points $points]
foreach entry $nearest {
    set needed([lindex $entry 0]) 1
}
set index -1
set points [lmap point $points {
    incr index
    if {![info exists needed($index)]} continue
    set point
}]
puts "eco2: [llength $points] lattice points needed by placed cells"

# Fill cells by row, each as x, width and instance, sorted by x
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    lappend fill_rows($y) [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [array names fill_rows] {
    set fill_rows($y) [lsort -integer -index 0 $fill_rows($y)]
}

# Signal and clock wiring on M1 and M2 over each row, as spans in x, with the vias down to each layer
# A spare is kept clear of M1 wiring by two sites on each side, because its pins would meet it. It is also kept clear
# of M2 wiring where fill allows, so that the router reaches its pins without moving that wiring aside. In the
# pass-through band M2 wiring covers nearly every row, and spares there sit under it.
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_origin [lindex [$first_row getOrigin] 1]
set track_pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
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
            lappend wiring($layer,$y) [list [$shape xMin] [$shape xMax]]
            if {$layer eq "M2"} {
                set track [expr {(([$shape yMin] + [$shape yMax]) / 2 - $y) / $track_pitch}]
                if {$track >= 0 && $track < $row_height / $track_pitch} {
                    lappend wiring(track,$y,$track) [list [$shape xMin] [$shape xMax]]
                }
            }
        }
    }
}

# Merge the spans of each row into sorted, disjoint ones, for a quick look-up
foreach key [array names wiring] {
    set merged {}
    foreach span [lsort -integer -index 0 $wiring($key)] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    set wiring_low($key) [lmap span $merged {lindex $span 0}]
    set wiring_high($key) [lmap span $merged {lindex $span 1}]
}

# Whether a span of a row is clear of the wiring on a layer
proc clear_of_wiring {layer y x_low x_high} {
    set key [expr {[string match track,* $layer] ? $layer : "$layer,$y"}]
    if {![info exists ::wiring_low($key)]} {
        return 1
    }
    set index [lsearch -sorted -integer -bisect $::wiring_low($key) [expr {$x_high - 1}]]
    if {$index < 0} {
        return 1
    }
    return [expr {[lindex $::wiring_high($key) $index] <= $x_low}]
}

set clearance [expr {2 * [[$first_row getSite] getWidth]}]

# Read the places that an earlier attempt found too crowded for a spare
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
    set in [open $::env(ECO_AVOID)]
    foreach line [split [read $in] \n] {
        if {[llength $line] == 3} {
            lappend avoid([lindex $line 0]) [lrange $line 1 2]
        }
    }
    close $in
    puts "eco2: [array size avoid] rows with places kept free of spares"
}
proc avoided {y low high} {
    if {![info exists ::avoid($y)]} {
        return 0
    }
    foreach span $::avoid($y) {
        if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
            return 1
        }
    }
    return 0
}
set crowded [expr {round(6.0 * $dbu)}]
set crowded_tracks 3
set crowded_limit $crowded_tracks

# Take the run of adjacent fill cells nearest to a place that is at least a width long and clear of wiring
# A run under M2 wiring counts as a few microns further away, and serves only where most M2 tracks over it are free, so
# that the tie nets find a way to its pins.
# Rows are searched outwards from the place, and a row stops being searched once its distance alone is too far.
proc take_fill {width pins target_x target_y} {
    set best {}
    foreach y [lsort -command [list nearer $target_y] [array names ::fill_rows]] {
        if {$best ne "" && abs($y - $target_y) >= [lindex $best 0]} break
        set row $::fill_rows($y)
        for {set first 0} {$first < [llength $row]} {incr first} {
            lassign [lindex $row $first] x
            set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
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
            if {$end - $x < $width || $last >= [llength $row]} continue
            set low [expr {$x - $::clearance}]
            set high [expr {$x + $width + $::clearance}]
            if {![clear_of_wiring M1 $y $low $high] || [avoided $y $low $high]} continue
            if {![clear_of_wiring M2 $y $low $high]} {
                set cost [expr {$cost + $::crowded}]
                if {$best ne "" && $cost >= [lindex $best 0]} continue
                set used 0
                for {set track 0} {$track < $::row_height / $::track_pitch} {incr track} {
                    if {![clear_of_wiring track,$y,$track $y $low $high]} {
                        incr used
                    }
                }
                if {$used > $::crowded_limit} continue
                set orient [[lindex $row $first 2] getOrient]
                if {![pins_reachable $pins $orient $y $x]} continue
            }
            set best [list $cost $y $first $last]
        }
    }
    if {$best eq ""} {
        error "eco2: no fill run of width $width"
    }
    lassign $best cost y first last
    set row $::fill_rows($y)
    set orient [[lindex $row $first 2] getOrient]
    set x [lindex $row $first 0]
    foreach entry [lrange $row $first $last] {
        incr ::fill_taken
        odb::dbInst_destroy [lindex $entry 2]
    }
    set ::fill_rows($y) [lreplace $row $first $last]
    return [list $x $y $orient]
}
proc nearer {target a b} {
    return [expr {abs($a - $target) - abs($b - $target)}]
}

# Map the fill that is clear of M1 wiring, as its width in bins of a micron by a row
# Only stretches wide enough for the smallest spare count.
set bin [expr {round(1.0 * $dbu)}]
set smallest [expr {3 * [[$first_row getSite] getWidth]}]
foreach y [array names fill_rows] {
    set runs {}
    foreach entry $fill_rows($y) {
        lassign $entry x width
        if {[llength $runs] && [lindex $runs end 1] == $x} {
            lset runs end 1 [expr {$x + $width}]
        } else {
            lappend runs [list $x [expr {$x + $width}]]
        }
    }
    foreach run $runs {
        lassign $run low high
        set cuts {}
        if {[info exists wiring_low(M1,$y)]} {
            foreach span_low $wiring_low(M1,$y) span_high $wiring_high(M1,$y) {
                if {$span_high + $clearance > $low && $span_low - $clearance < $high} {
                    lappend cuts [list [expr {$span_low - $clearance}] [expr {$span_high + $clearance}]]
                }
            }
        }
        set start $low
        foreach cut [concat $cuts [list [list $high $high]]] {
            set end [expr {min([lindex $cut 0], $high)}]
            if {$end - $start >= $smallest} {
                set key "$y,[expr {(($start + $end) / 2 - $core_left) / $bin}]"
                set capacity($key) [expr {([info exists capacity($key)] ? $capacity($key) : 0) + $end - $start}]
            }
            set start [expr {max($start, [lindex $cut 1])}]
        }
    }
}

# Clear fill within a few microns of a place
proc capacity_near {x y} {
    set reach [expr {round(2.5 * $::dbu)}]
    set total 0
    set first [expr {($x - $reach - $::core_left) / $::bin}]
    set last [expr {($x + $reach - $::core_left) / $::bin}]
    foreach row [array names ::fill_rows] {
        if {abs($row - $y) > $reach} continue
        for {set column $first} {$column <= $last} {incr column} {
            if {[info exists ::capacity($row,$column)]} {
                incr total $::capacity($row,$column)
            }
        }
    }
    return $total
}

# Move a cluster's point to the nearest place with room for it
# Where wiring leaves little clear fill, a cluster would spread far, so its point moves up to a few microns towards
# clear fill that holds one and a half times its width.
proc roomy_place {x y need} {
    set step [expr {round(1.0 * $::dbu)}]
    set best ""
    for {set dx -6} {$dx <= 6} {incr dx} {
        for {set dy -6} {$dy <= 6} {incr dy} {
            set place_x [expr {$x + $dx * $step}]
            set place_y [expr {$y + $dy * $step}]
            set room [capacity_near $place_x $place_y]
            set key [list [expr {$room >= $need ? 0 : 1}] [expr {$room >= $need ? abs($dx) + abs($dy) : -$room}] $place_x $place_y]
            if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
                    ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
                set best $key
            }
        }
    }
    return [lrange $best 2 3]
}

# Pins of a group that the tie net reaches, as x and y spans on M1 from the group's lower left corner
# The group's cells are given as name and master pairs, and the tie cell's output is among the pins.
proc group_pins {masters} {
    set pins {}
    set offset 0
    foreach {name master} $masters {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] ne "INPUT" && ![string match TIELO* [$master getName]]} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M1"} continue
                    lappend pins [list [expr {$offset + [$box xMin]}] [expr {$offset + [$box xMax]}] [$box yMin] [$box yMax]]
                }
            }
        }
        incr offset [$master getWidth]
    }
    return $pins
}

# Whether every pin of a group placed at x in a row has an M2 track over it that no wiring takes there
# A row turned FS has its cells flipped, so the pins' heights are mirrored.
proc pins_reachable {pins orient y x} {
    foreach pin $pins {
        lassign $pin low high bottom top
        if {$orient eq "MX"} {
            lassign [list [expr {$::row_height - $top}] [expr {$::row_height - $bottom}]] bottom top
        }
        set free 0
        for {set track [expr {$bottom / $::track_pitch}]} {$track <= $top / $::track_pitch} {incr track} {
            if {[clear_of_wiring track,$y,$track $y [expr {$x + $low - $::clearance}] [expr {$x + $high + $::clearance}]]} {
                set free 1
                break
            }
        }
        if {!$free} {
            return 0
        }
    }
    return 1
}

# Add a group of cells side by side where fill was, nearest to a point
# The group's cells are given as name and cell pairs.
proc place_group {cells x y} {
    set masters {}
    set width 0
    foreach {name cell} $cells {
        set master [$::db findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            error "eco2: no cell $cell"
        }
        lappend masters $name $master
        incr width [$master getWidth]
    }
    lassign [take_fill $width [group_pins $masters] $x $y] place_x place_y orient
    set group {}
    foreach {name master} $masters {
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $orient
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        incr place_x [$master getWidth]
        lappend ::spares $inst
        lappend group $inst
    }
    return $group
}

# Spares of a cluster in groups of a few, each with a tie cell in its middle
set groups {}
set group {}
foreach {cell count} $mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend group [string tolower $cell]_$index $cell
        if {[llength $group] == 2 * $spares_per_tie} {
            lappend groups $group
            set group {}
        }
    }
}
if {[llength $group]} {
    lappend groups $group
}

# Width that a cluster takes in a row
set cluster_width 0
foreach group $groups {
    foreach {name cell} [concat $group tielo TIELOx1] {
        incr cluster_width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
    }
}

# Build a cluster near a point, and return its centre
# Each group takes the run of fill nearest to the point. Every spare input, clock pins included, is tied low by the
# tie cell of its group, and every output is left open.
proc build_cluster {point} {
    set prefix [format "spare_c%02d" [incr ::cluster]]
    lassign [roomy_place {*}$point [expr {3 * $::cluster_width / 2}]] x y
    set first [llength $::spares]
    set inputs 0
    set tie_index 0
    foreach group $::groups {
        set half [expr {[llength $group] / 4 * 2}]
        set cells [concat [lrange $group 0 [expr {$half - 1}]] tielo_$tie_index TIELOx1 [lrange $group $half end]]
        set cells [lmap {name cell} $cells {list ${prefix}_$name $cell}]
        set placed [place_group [concat {*}$cells] $x $y]
        set tie [lindex $placed [expr {$half / 2}]]
        set net [odb::dbNet_create $::block ${prefix}_tie_$tie_index]
        [$tie findITerm L] connect $net
        lappend ::tie_nets $net
        incr tie_index

        # Tie every input of the group
        foreach inst $placed {
            if {$inst eq $tie} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                $iterm connect $net
                incr inputs
            }
        }
    }
    set cells [lrange $::spares $first end]

    # Measure the centre and the spread of the cluster
    set centres {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set centre_x [expr {round([tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / double([llength $cells]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / double([llength $cells]))}]
    set spread [tcl::mathfunc::max {*}[lmap centre $centres {
        expr {abs([lindex $centre 0] - $centre_x) + abs([lindex $centre 1] - $centre_y)}
    }]]
    puts $::report [format "%-10s %8.3f %8.3f %8.3f %8.3f %7.3f  %d cells, %d inputs tied" $prefix \
        {*}[lmap value [concat $point $centre_x $centre_y $spread] {expr {$value / double($::dbu)}}] [llength $cells] $inputs]
    return [list $centre_x $centre_y]
}

# Build a cluster at each lattice point
set spares {}
set tie_nets {}
set fill_taken 0
set cluster 0
set report [open $::env(REPORTS_DIR)/6_0_spares.rpt w]
puts $report "cluster       point x, y (um)     centre x, y (um)  spread  cells"
set centres [lmap point $points {build_cluster $point}]

# Add a cluster at the placed cell furthest from any cluster's centre until every cell is within the radius
# An added cluster may take runs under more used M2 tracks (SPARE_ADDED_CROWDED_TRACKS), as long as each of its pins
# still reaches a free track, because near some cells of the pass-through band no run under fewer lies within reach.
set crowded_limit $::env(SPARE_ADDED_CROWDED_TRACKS)
while {1} {
    set worst {-1 0}
    set index 0
    foreach entry [nearest_points $centres] {
        if {[lindex $entry 1] > [lindex $worst 1]} {
            set worst [list $index [lindex $entry 1]]
        }
        incr index
    }
    if {[lindex $worst 1] <= $radius * $dbu} break
    if {$cluster > 2 * [llength $points]} {
        error "eco2: clusters keep being added"
    }
    puts [format "eco2: a cell lies %.2f um from the nearest cluster, so a cluster is added there" \
        [expr {[lindex $worst 1] / double($dbu)}]]
    lappend centres [build_cluster [off_macro {*}[lindex $cell_places [lindex $worst 0]]]]
}
close $report
puts [format "eco2: %d clusters, every placed cell within %.2f um of a cluster's centre" $cluster \
    [expr {[lindex $worst 1] / double($dbu)}]]

# Keep the spares from repair and resizing in later changes
foreach inst $spares {
    $inst setDoNotTouch 1
}
global_connect
check_placement
puts "eco2: [llength $spares] spare cells in $cluster clusters, placed in the sites of $fill_taken fill cells"

# Fill what is left of the runs, before the router, as the flow does
filler_placement -prefix ECO2_FILL_ $::env(ROW_FILL_CELLS)
global_connect
check_placement
set refill [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO2_FILL_*]]
puts "eco2: $refill fill cells put in the sites left over"

# Route the tie nets globally, then in detail
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Record the wiring of every net near a cluster
set margin_check [expr {round(3.0 * $dbu)}]
foreach inst $spares {
    set box [$inst getBBox]
    set cluster_name [lindex [split [$inst getName] _] 1]
    if {![info exists cluster_box($cluster_name)]} {
        set cluster_box($cluster_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $cluster_box($cluster_name) left bottom right top
        set cluster_box($cluster_name) [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
}
proc near_a_cluster {box} {
    foreach name [array names ::cluster_box] {
        lassign $::cluster_box($name) left bottom right top
        if {[$box xMax] >= $left - $::margin_check && [$box xMin] <= $right + $::margin_check &&
                [$box yMax] >= $bottom - $::margin_check && [$box yMin] <= $top + $::margin_check} {
            return 1
        }
    }
    return 0
}
proc wiring_of {wire} {
    set shapes {}
    $::shape_iterator begin $wire
    while {[$::shape_iterator next $::shape]} {
        lappend shapes [list [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] \
            [expr {[$::shape isVia] ? "via" : [[$::shape getTechLayer] getName]}]]
    }
    return $shapes
}
set watched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || ![near_a_cluster [$wire getBBox]]} continue
    lappend watched $net
    set before($net) [wiring_of $wire]
}

# Route the tie nets in detail
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Find the nets of the start layout that the router moved
# A group of spares within a micron of a moved wire took that wire's room. The next attempt keeps the groups out of
# those rows, so the stage is run again with the list of such places until the router moves no wire of the start.
set crowding {}
set moved_nets 0
foreach net $watched {
    set after [wiring_of [$net getWire]]
    if {$after eq $before($net)} continue
    incr moved_nets
    foreach box [concat [lmap piece $after {if {$piece in $before($net)} continue; set piece}] \
            [lmap piece $before($net) {if {$piece in $after} continue; set piece}]] {
        lassign $box left bottom right top
        foreach inst $spares {
            set cell [$inst getBBox]
            if {[$cell xMax] + $dbu < $left || [$cell xMin] - $dbu > $right ||
                    [$cell yMax] + $dbu < $bottom || [$cell yMin] - $dbu > $top} continue
            lassign [$inst getLocation] x y
            lappend crowding [list $y [expr {$x - $dbu}] [expr {$x + [[$inst getMaster] getWidth] + $dbu}]]
        }
    }
}

# A fresh layout that only gains its spares holds no start wiring (SPARE_KEEP_WIRING = 0), so moved wires are counted
# there and the stage goes on.
set keep_wiring [expr {![info exists ::env(SPARE_KEEP_WIRING)] || $::env(SPARE_KEEP_WIRING)}]
if {$moved_nets > 0 && !$keep_wiring} {
    puts "eco2: the router moved the wiring of $moved_nets nets of the routed layout, which holds no start wiring"
} elseif {$moved_nets > 0} {
    set out [open $::env(ECO_AVOID_OUT) a]
    foreach place [lsort -unique $crowding] {
        puts $out $place
    }
    close $out
    puts "eco2: retry, the router moved the wiring of $moved_nets nets of the start layout"
    exit 1
} else {
    puts "eco2: the router moved no wiring of the start layout"
}
source $::env(ROUTE_CHECK_TCL)

# List what the change did
set out [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
puts $out "cells added by the change: [llength $spares]"
foreach inst $spares {
    puts $out [format "  %-28s %-22s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
puts $out "tie nets: [llength $tie_nets]"
puts $out "fill cells taken out: $fill_taken"
puts $out "fill cells put in: $refill"
close $out

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco2: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
