# bicm power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the M9 straps, which are the block's supply pins
# Via stacks run from the M2 rails straight up to M9. M8 runs parallel to the rails, so it is kept to the SRAMs, where it
# crosses their M5 straps. M9 repeats every 5.4 um, so that each 8.4 um wide SRAM lies under a whole strap of each net.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core_grid -layers {M1 M2}

# Via arrays above M6 take a wider cut pitch than pdngen gives by default, to keep the V6 and V8 spacing rules.
# Each stack is held to four columns, because its landing pads on M5 to M7 take the width of its array. A full 1.2 um
# array breaks the 640 nm limit on M7, and five columns make an M5 pad of 480 nm, an even multiple of the 24 nm minimum.
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4

# SRAM straps
# M5 straps reach the M4 power pins of each SRAM, and M8 straps over the SRAM join them to M9. The M5 straps start 1 um
# in from the pin edge.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {1 1 1 1}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 1.0
# The M8 straps are 0.6 um wide, because an M5 to M8 stack takes the width of the strap above it for its M6 pad. Five
# rows fit under 0.6 um and leave a 510 nm pad, inside the 640 nm limit of M6. The straps repeat every 3.6 um, because
# at 10.8 um the five-row stacks nearly doubled the drop at the SRAM pins.
add_pdn_stripe -grid sram_grid -layer M8 -width 0.6 -spacing 1.2 -pitch 3.6 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid sram_grid -layers {M8 M9} -cut_pitch {0.114 0.114}
