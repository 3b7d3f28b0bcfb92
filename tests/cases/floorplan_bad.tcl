# Damaged floorplan for the floorplan check
# Turns one SRAM on its side, moves a baseband pin to the south edge and cuts a scan chain. The check must fail
# on each of the three.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/$macro.lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Turn the first frame store macro by 90 degrees
set frame [lindex [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    $inst getName
}]] 0]
set inst [$block findInst $frame]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation {*}$location
$inst setPlacementStatus LOCKED
puts "bad case: $frame turned to R90"

# Move bb_tvalid onto the south edge
set bpin [lindex [[$block findBTerm bb_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {[[$block getDieArea] xMin] + [[$block getDieArea] dx] / 2}]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
puts "bad case: bb_tvalid moved to the south edge"

# Cut a scan chain at one flop
set flop [lindex [lsort [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    $inst getName
}]] 0]
[[$block findInst $flop] findITerm SI] disconnect
puts "bad case: scan chain cut at $flop"

write_def $::env(BAD_DEF)
