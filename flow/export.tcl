# bicm export of a saved stage

read_db $::env(EXPORT_DB)

# Write the layout for the tools that cannot read the database
if {[info exists ::env(EXPORT_DEF)]} {
    write_def $::env(EXPORT_DEF)
    puts "export: $::env(EXPORT_DEF)"
}

# Write the netlist without taps, which have no function
if {[info exists ::env(EXPORT_VERILOG)]} {
    set taps {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match TAPCELL* [$master getName]]} { lappend taps [$master getName] }
        }
    }
    write_verilog -remove_cells $taps $::env(EXPORT_VERILOG)
    puts "export: $::env(EXPORT_VERILOG)"
}
