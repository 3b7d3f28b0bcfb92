# bicm placement regions

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_height [[$block getDieArea] dy]

# Flops behind a pass-through port, found through the timer
proc flops_at {pins} {
    set flops {}
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return [lsort -unique $flops]
}
set first_stage [flops_at [get_fanout -from [get_ports {pt_in_data[*] pt_in_valid}] -endpoints_only -flat]]
set second_stage [flops_at [get_fanin -to [get_ports {pt_out_data[*] pt_out_valid}] -startpoints_only -flat]]

# Keep each pass-through stage in a strip beside its pins, across the band
# Global placement finds no pull on the stages, since a bus between two rows of pins is as long wherever they stand.
# Placement keeps every other cell out of a region, the port buffers too, which therefore stand beside the strips.
proc stage_region {name flops left right} {
    set block [ord::get_db_block]
    set die_height [[$block getDieArea] dy]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $left [expr {round($::env(PASS_BAND_LOW) * $die_height)}] \
        $right [expr {round($::env(PASS_BAND_HIGH) * $die_height)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $flops { $group addInst $inst }
    puts "regions: $name holds [llength $flops] flops"
}
set strip [expr {round($::env(PASS_STAGE_WIDTH) * $dbu)}]
stage_region pass_stage1 $first_stage [$core xMin] [expr {[$core xMin] + $strip}]
stage_region pass_stage2 $second_stage [expr {[$core xMax] - $strip}] [$core xMax]

# Keep the precoder in the region held for it: its registers and the logic in front of them
# The logic has to join the group, since placement keeps every other cell out of a region. The partial blockage over the
# region spreads the precoder to the planned density, and the rest of the region stays free for the phase-hopping drop.
set precoder_area ""
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { set precoder_area [$blockage getBBox] }
}
if {$precoder_area eq ""} { error "regions: no precoder blockage" }
set precoder_flops [lmap inst [$block getInsts] {
    if {![string match u_precoder.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
set data_pins [lmap inst $precoder_flops { [sta::db_to_sta_inst $inst] find_pin D }]
set precoder_cells $precoder_flops
foreach cell [get_fanin -to $data_pins -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match SDFH* [[$inst getMaster] getName]]} continue
    lappend precoder_cells $inst
}
set region [odb::dbRegion_create $block precoder]
odb::dbBox_create $region [$precoder_area xMin] [$precoder_area yMin] [$precoder_area xMax] [$precoder_area yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region precoder]
foreach inst [lsort -unique $precoder_cells] { $group addInst $inst }
puts "regions: precoder holds [llength $precoder_flops] flops and [expr {[llength [lsort -unique $precoder_cells]] - [llength $precoder_flops]}] other cells"
