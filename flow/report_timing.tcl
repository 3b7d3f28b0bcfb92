# bicm timing of a saved stage at the slow corner

# Read the slow corner, the stage and its constraints
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
puts "timing: $::env(TIMING_DB) against $::env(TIMING_SDC)"

# Summary, then the worst paths of each clock and of the ports
set out $::env(TIMING_REPORT)
report_wns > $out
report_tns >> $out
report_worst_slack -min >> $out
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out
report_checks -path_delay max -format end -group_path_count 40 -digits 1 >> $out

# Count the endpoints that miss setup
set failing [llength [lmap path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] { set path_end }]]
puts "timing: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps worst setup slack, [format %.0f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps total, $failing failing endpoints"
puts "timing: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps worst hold slack before the clock tree"

# Count the threshold flavours of the standard cells, taps aside
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
puts "timing: $cells cells, [dict get $counts R] RVT, [dict get $counts L] LVT, [dict get $counts SL] SLVT ([format %.1f $slvt]%)"
puts "timing: report in $out"
