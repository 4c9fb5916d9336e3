# Clock-domain crossings and asynchronous inputs of dtf_top
# Every bound below is a set_max_delay that ignores clock latency, with the hold check taken off the
# same paths, because the two ends have no fixed phase.

# Synchronizer first stages of each domain
# Only their D pins are named, so that scan paths into them keep their hold check.
foreach clock {clk hclk tck} {
    set first_stage($clock) {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D" && [string match {*.stage1*} [get_full_name $pin]]} {
            lappend first_stage($clock) $pin
        }
    }
}

# Handshakes and reset state
# Requests, acknowledges and the core's reset state reach the other domain through two-flop
# synchronizers. The front end reads the AHB acknowledge and the core's in-reset flag as one
# two-bit code, and on a core reset the flag rises two core cycles before the acknowledge falls.
# One period of the faster clock keeps the skew between the two bits below that spacing, so the
# code is never read as idle on its way from acknowledged to in reset.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {hclk tck}] -to $first_stage(clk)
set_false_path -hold -from [get_clocks {hclk tck}] -to $first_stage(clk)
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk tck}] -to $first_stage(hclk)
set_false_path -hold -from [get_clocks {clk tck}] -to $first_stage(hclk)
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk hclk}] -to $first_stage(tck)
set_false_path -hold -from [get_clocks {clk hclk}] -to $first_stage(tck)

# Qualified data
# Address, direction and write data from the AHB front end are held from before a request rises
# until after it falls. Read data is written a core cycle before the acknowledge rises and not
# again until the core takes its next request, and the core reset leaves it alone. The BIST status
# word for the TAP is loaded as its acknowledge rises and held until the next request, and the core
# reset touches neither. Each receiver takes the data at least two of its own cycles after the
# synchronizer caught the acknowledge, so one period of the receiving clock bounds them.
set ahb_held [get_cells {u_ahb.core_addr* u_ahb.core_write* u_ahb.core_wdata*}]
set_max_delay $core_period -ignore_clock_latency -from $ahb_held -to [get_clocks clk]
set_false_path -hold -from $ahb_held -to [get_clocks clk]
set_max_delay 2500 -ignore_clock_latency -from [get_cells {u_regs.ahb_rdata*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_regs.ahb_rdata*}] -to [get_clocks hclk]
set_max_delay 20000 -ignore_clock_latency -from [get_cells {u_regs.tap_status[*}] -to [get_clocks tck]
set_false_path -hold -from [get_cells {u_regs.tap_status[*}] -to [get_clocks tck]

# test_mode needs no bound of its own: it reaches the core only through scan_en & test_mode, and
# every mode holds scan_en or test_mode by case analysis.

# Asynchronous resets
# Each reset asserts asynchronously into its two-flop synchronizer, which also takes care of the
# release, so the path only needs a bound: the port's input delay plus one period of its clock.
if {$mode eq "shift"} {
    set core_reset_bound 14000
    set fabric_reset_bound 14000
} else {
    set core_reset_bound [expr {560 + $core_period}]
    set fabric_reset_bound 3600
}
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $fabric_reset_bound -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
set_max_delay 28000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]
