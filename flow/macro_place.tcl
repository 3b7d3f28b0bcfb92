# bicm macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the core from the rows, which end on whole sites and rows
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set core_left [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes { $box xMin }]] / double($dbu)}]
set core_right [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes { $box xMax }]] / double($dbu)}]
set core_bottom [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]] / double($dbu)}]
set core_top [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]] / double($dbu)}]

# Instances of one SRAM, in name order, which is slice order
proc macros_of {master_name} {
    set found [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        $inst getName
    }]]
    return [lmap name $found { [ord::get_db_block] findInst $name }]
}

proc microns {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }
proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

# Place a macro with its lower left corner on the site grid in x and on the M4 track pitch in y, so that its M4 pins
# sit on tracks. Positions are rounded down, then moved right by whole sites until no M5 track crosses the pin column.
# A via dropped onto a pin there lands beside the macro's own M4 supply bars and breaks their spacing, while pins
# without an M5 track over them are reached by an M4 wire from outside.
proc place_at {inst x y orient} {
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set origin [lindex [$tracks getGridPatternX 0] 0]
    set pitch [lindex [$tracks getGridPatternX 0] 2]
    set width [[$inst getMaster] getWidth]
    for {set step 0} {$step < 8} {incr step} {
        set left [expr {round($x * $dbu)}]
        set pins [expr {$orient in {MY R180} ? $left + $width - round(0.024 * $dbu) : $left}]
        set offset [expr {($pins - $origin) % $pitch}]
        if {$offset != 0 && $offset < $pitch - round(0.024 * $dbu)} break
        set x [expr {$x + 0.054}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Soft blockage, which keeps global placement out but lets repair and legalization in
proc soft_blockage {left bottom right top} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
    return $blockage
}

# Place pairs in a row from the left, the first of each pair mirrored so that both pin edges face the channel between them
proc place_pairs {macros left bottom channel mouth_bottom mouth_top} {
    set x $left
    foreach {first second} $macros {
        set width [width_of $first]
        place_at $first $x $bottom MY
        set channel_left [expr {$x + $width}]
        set x [expr {$channel_left + $channel}]
        place_at $second $x $bottom R0
        soft_blockage $channel_left $mouth_bottom $x $mouth_top
        set x [expr {$x + [width_of $second] + $::env(PAIR_GAP)}]
    }
    return [expr {$x - $::env(PAIR_GAP)}]
}

set parity [macros_of fakeregfile_64x64]
set frame [macros_of fakeregfile_128x64]
set state [macros_of fakeram_256x64]
if {[llength $parity] != 6 || [llength $frame] != 6 || [llength $state] != 1} {
    error "macros: expected 6 parity, 6 frame store and 1 state macro, found [llength $parity], [llength $frame] and [llength $state]"
}

# Place the parity store along the north edge, centred
set parity_width [expr {3 * (2 * [width_of [lindex $parity 0]] + $::env(PARITY_CHANNEL)) + 2 * $::env(PAIR_GAP)}]
set parity_height [height_of [lindex $parity 0]]
set parity_left [expr {($core_left + $core_right - $parity_width) / 2}]
set parity_bottom [expr {$core_top - $parity_height}]
place_pairs $parity $parity_left $parity_bottom $::env(PARITY_CHANNEL) \
    [expr {$parity_bottom - $::env(MOUTH_DEPTH)}] $parity_bottom
puts "macros: parity store at x $parity_left y $parity_bottom, [format %.1f $parity_width] um wide"

# Place the frame store along the south edge
set frame_left [expr {$core_left + $::env(FRAME_STORE_X)}]
set frame_height [height_of [lindex $frame 0]]
set frame_top [expr {$core_bottom + $frame_height}]
set frame_right [place_pairs $frame $frame_left $core_bottom $::env(FRAME_CHANNEL) \
    $frame_top [expr {$frame_top + $::env(MOUTH_DEPTH)}]]
puts "macros: frame store from x $frame_left to [format %.1f $frame_right]"

# Place the state macro in the south-east corner, pins facing west
# Leave 8 sites at the core edge for the shift off the M5 tracks.
set state_left [expr {$core_right - [width_of $state] - 8 * 0.054}]
place_at $state $state_left $core_bottom R0
puts "macros: state macro at x $state_left"

# Hold the precoder region west of the state channel at the density of the base precoder
# The region is sized for the phase-hopping drop, so that the drop fits the same outline. The placement regions put the
# precoder into it.
set precoder_right [expr {$state_left - $::env(STATE_CHANNEL)}]
set precoder_left [expr {$precoder_right - $::env(PRECODER_WIDTH)}]
set precoder_top [expr {$core_bottom + $::env(PRECODER_HEIGHT)}]
if {$precoder_left < $frame_right} {
    error "macros: the precoder region overlaps the frame store by [expr {$frame_right - $precoder_left}] um"
}
set blockage [odb::dbBlockage_create $block \
    [expr {round($precoder_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($precoder_right * $dbu)}] [expr {round($precoder_top * $dbu)}]]
$blockage setMaxDensity $::env(PRECODER_DENSITY)
puts "macros: precoder region x $precoder_left to $precoder_right, y $core_bottom to $precoder_top at $::env(PRECODER_DENSITY)%"

# Fix the macros
foreach inst [concat $parity $frame $state] {
    $inst setPlacementStatus LOCKED
}
