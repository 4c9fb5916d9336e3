# Scan hops between clk and hclk outside shift
# A chain passes between clk and hclk flops through a negative-level lockup latch, and that hop
# carries data only while scan_en is high. Only the shift mode allows that, and it times the hop with
# both clocks in phase at 100 MHz. At 1,111 and 2,500 ps the two clocks have no common period, so
# the timer would pair edges 28 ps apart on a path that no mission cycle uses.
# The latches come with the chains at placement, and an empty -through would take every path
# between the clocks, so nothing is set before them.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set lockup_outputs [get_pins -of_objects $lockups -filter "direction == output"]
    set_false_path -from [get_clocks hclk] -through $lockup_outputs -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -through $lockup_outputs -to [get_clocks hclk]
}
