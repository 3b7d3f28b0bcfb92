# Clock tree taken off a built layout

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Hang every core scan flop straight on the clock port, as before the tree was built
set port_net [[$block findBTerm clk_core] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || ![string match *clk_core* [$net getName]]} continue
    $clock_pin disconnect
    $clock_pin connect $port_net
    incr moved
}
if {!$moved} { error "port_clock_bad: no flop on a clk_core tree net" }
puts "port_clock_bad: $moved flops moved onto the clk_core port"
write_db $::env(BAD_DB)
