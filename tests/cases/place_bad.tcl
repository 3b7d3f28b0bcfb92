# Damaged placement for the placement check
# Pushes one parity macro onto its neighbour and takes the ground pin of the state macro off its net. The check must
# fail on both.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Push the first parity macro onto the second
set parity [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    $inst getName
}]]
set first [$block findInst [lindex $parity 0]]
set second [$block findInst [lindex $parity 1]]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus LOCKED
puts "bad case: [$first getName] moved onto [$second getName]"

# Take the state macro off ground
set state [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set inst
}] 0]
[$state findITerm VSS] disconnect
puts "bad case: [$state getName]/VSS disconnected"

write_db $::env(BAD_DB)
