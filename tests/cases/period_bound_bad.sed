# A crossing bounded at 900 ps in place of the core period
/^set_max_delay 943 -ignore_clock_latency -from \[get_clocks clk_ring\]/s/943/900/
