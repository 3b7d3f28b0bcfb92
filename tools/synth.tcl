# bicm synthesis (gatesyn)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)
puts "synth: $top into $out"

# Read the slow corner cells, RVT first for the time unit
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}

# Read the SRAM views last, as their units differ
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells that scan or the platform cannot take
# DFFHQx4 has no scan twin, and the layout swaps every DFFHQN for an SDFH.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
}

# Read the wires of the process
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Keep every register of the source, with its polarity
# Registers that are constant or equal from reset stay, so the sign-off comparison with the RTL pairs them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate the clocks of wide enabled registers
# Sets under 16 bits keep their multiplexers, which holds the tree to about 300 gated nets.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Read the design
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build it
# The reference of a change in metal builds its operators as the synthesis of the layout that it changes did, so
# that the proof against that layout is not left open on differently built products.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
    puts "synth: operators built like $::env(SYNTH_LIKE)"
}
# Build several draws where the revision asks for them, and keep the best by the estimate
set tries {}
if {[info exists ::env(SYNTH_TRIES)] && $::env(SYNTH_TRIES) > 1} {
    set tries [list -tries $::env(SYNTH_TRIES)]
    puts "synth: $::env(SYNTH_TRIES) draws"
}
synthesize -stages $out/stages {*}$like {*}$tries
report_results
report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt

# Write the netlist
write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
report_choices > $out/choices.txt

# Count registers, macros and area by unit
# Registers and macros keep the instance path of their unit, while logic cells of the flat netlist count as one.
set count {}
set area {}
set slvt 0
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match DFF* $master] || [get_property $cell is_macro]} {
        set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top registers"}]
    } else {
        set unit "logic"
    }
    dict incr count $unit
    set before [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
    dict set area $unit [expr {$before + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    incr total
}
set report [open $out/units.rpt w]
puts $report [format "%-24s %8s %12s" group cells area_um2]
foreach unit [lsort [dict keys $count]] {
    puts $report [format "%-24s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
puts $report [format "%-24s %8d" total $total]
puts $report [format "%-24s %8d %11.1f%%" SLVT $slvt [expr {100.0 * $slvt / max($total, 1)}]]
close $report
puts "synth: $total cells, $slvt SLVT"
