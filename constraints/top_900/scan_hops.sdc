# Scan hops between clk and hclk outside shift
# A chain passes between clk and hclk flops through a negative-level lockup latch, and that hop
# carries data only while scan_en is high. Only the shift mode allows that, and it times the hop with
# both clocks in phase at 100 MHz. At 1,111 and 2,500 ps the two clocks line up only every 2.78 us, so
# the timer would pair edges 28 ps apart on a path that no mission cycle uses. The hop is bounded
# like the other crossings instead, by one core period from the latch, with no hold check.
# The latches come with the chains at placement, so nothing is set before them.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set_max_delay $core_period -ignore_clock_latency -from $lockups -to [get_clocks {clk hclk}]
    set_false_path -hold -from $lockups -to [get_clocks {clk hclk}]
}
