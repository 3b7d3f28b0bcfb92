# bicm picture of an ECO's cells

# Read the views and the routed layout, which comes as DEF
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Frame the new cells with a margin, and count them
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells {}
# Cells are chosen by instance name (PICTURE_CELLS) or by cell type (PICTURE_MASTERS)
set name_patterns [expr {[info exists ::env(PICTURE_CELLS)] ? $::env(PICTURE_CELLS) : ""}]
set master_patterns [expr {[info exists ::env(PICTURE_MASTERS)] ? $::env(PICTURE_MASTERS) : ""}]
foreach inst [$block getInsts] {
    set chosen 0
    foreach pattern $name_patterns {
        if {[string match $pattern [$inst getName]]} { set chosen 1; break }
    }
    set master [[$inst getMaster] getName]
    foreach pattern $master_patterns {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} break
        if {[string match $pattern $master]} { set chosen 1; break }
    }
    if {$chosen} { lappend cells $inst }
}
set nets {}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    foreach net [$block getNets] {
        if {[string match $::env(PICTURE_NETS) [$net getName]]} {
            lappend nets [$net getName]
        }
    }
    if {[llength $nets] == 0} {
        error "picture: no net matches $::env(PICTURE_NETS)"
    }
}
if {[llength $cells] == 0} {
    error "picture: no cell matches $name_patterns $master_patterns"
}
set xs {}
set ys {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {8 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { expr {$value / double($dbu)} }]
puts "picture: [llength $cells] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Draw the cells and signal wires of that area, with the new cells highlighted
# The drawing commands need the window, which the offscreen platform provides, so they run inside it.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach inst $cells {
        gui::highlight_inst [$inst getName] 0
    }
    foreach net $nets {
        gui::highlight_net $net 1
    }
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $view false
puts "picture: $::env(PICTURE_PNG)"
