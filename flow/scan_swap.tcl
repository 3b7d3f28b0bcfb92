# bicm scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "scan: port scan_en has no net" }

# Replace each DFFHQN by the SDFH of the same drive and threshold
# SDFH has more pins than DFFHQN, so the instance is made again under its own name and its nets are joined to the new one.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan: no SDFHx$drive for $master_name" }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

# Stop on any flop that has no scan twin
set plain [lmap inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    list [$inst getName] $master_name
}]
if {[llength $plain]} { error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]" }
puts "scan: $swapped flops swapped to SDFH"

# Open every clock gate in shift mode
# Synthesis ties the test enable of the gates that it infers low, so the registers behind them would not shift. Each such
# SE pin is moved to scan_en, and a tie cell left without loads is removed.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_en} continue
    $test_pin disconnect
    $test_pin connect $scan_en
    incr opened
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    odb::dbNet_destroy $net
}
set closed [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] eq $scan_en} continue
    $inst getName
}]
if {[llength $closed]} { error "scan: [llength $closed] clock gates are not opened by scan_en, such as [lindex $closed 0]" }
puts "scan: $opened clock gates moved to scan_en"
