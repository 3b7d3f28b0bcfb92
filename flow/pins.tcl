# bicm pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Ports of one bus or group, lowest bit first
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $found]} { error "pins: no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

# Spread ports evenly over a stretch of one edge, alternating between two layers
proc spread {names edge from to layers} {
    upvar die_width die_width die_height die_height
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "pins: [llength $names] on the $edge edge from $from to $to um"
}

# North edge, west half: baseband stream
set width $die_width
spread [ports_of {bb_tdata* bb_tvalid bb_tlast bb_tuser* bb_tready}] north [expr {0.04 * $width}] [expr {0.28 * $width}] {M5 M7}

# North edge, centre: core clock and reset
spread [ports_of {clk_core rst_core_n}] north [expr {0.49 * $width}] [expr {0.51 * $width}] {M7 M5}

# North edge, east half: ring clock and reset, then the ring
spread [ports_of {clk_ring rst_ring_n}] north [expr {0.72 * $width}] [expr {0.74 * $width}] {M7 M5}
spread [ports_of {ring_rx_* ring_tx_*}] north [expr {0.75 * $width}] [expr {0.84 * $width}] {M5 M7}

# North edge, east end: scan
spread [ports_of {scan_en scan_in* scan_out*}] north [expr {0.86 * $width}] [expr {0.98 * $width}] {M5 M7}

# West and east edges: pass-through, bit for bit across the band
set low [expr {$::env(PASS_BAND_LOW) * $die_height}]
set high [expr {$::env(PASS_BAND_HIGH) * $die_height}]
spread [ports_of {pt_in_data* pt_in_valid}] west $low $high {M4 M6}
spread [ports_of {pt_out_data* pt_out_valid}] east $low $high {M4 M6}

# South edge, east half: cell link
spread [ports_of {cl_valid cl_data* cl_addr* cl_chan* cl_up cl_credit}] south [expr {0.62 * $width}] [expr {0.86 * $width}] {M5 M7}

# Check that every port has a place
set unplaced [lmap bterm [$block getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin ne "" && [$bpin getPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "pins: no place for [join $unplaced]" }
