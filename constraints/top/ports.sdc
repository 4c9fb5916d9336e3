# Port drivers, loads and delays of dtf_top

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set tap [at_mean_arrival tck]

# Port groups
set core_inputs [get_ports {hit?_valid hit?_data[*] hit?_last strip_valid strip_data[*] strip_last cand_ready rst_n}]
set core_outputs [get_ports {hit?_ready strip_ready cand_valid cand_data[*]}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set tap_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set tap_outputs [get_ports {jtag_tdo jtag_tdo_en}]

# Scan ports
# Top chains 0 to 2 end on core flops and chain 3 on the AHB front end, so scan_out[3] is a fabric output.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set names {}
for {set bit 0} {$bit < 36} {incr bit} {
    if {$bit != 3} {
        lappend names "scan_out\[$bit\]"
    }
}
set scan_core_outputs [get_ports $names]
set scan_fabric_outputs [get_ports {scan_out[3]}]

# Core and fabric ports
# In shift every port gets 40% of the 10 ns period, and the stream and AHB budgets apply only in the other modes.
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 4000 [concat $core_inputs $scan_inputs]
    set_input_delay {*}$core -min 0 [concat $core_inputs $scan_inputs]
    set_output_delay {*}$core -max 4000 [concat $core_outputs $scan_core_outputs]
    set_output_delay {*}$core -min 0 [concat $core_outputs $scan_core_outputs]
    set_input_delay {*}$fabric -max 4000 $fabric_inputs
    set_input_delay {*}$fabric -min 0 $fabric_inputs
    set_output_delay {*}$fabric -max 4000 [concat $fabric_outputs $scan_fabric_outputs]
    set_output_delay {*}$fabric -min 0 [concat $fabric_outputs $scan_fabric_outputs]
} else {
    set_input_delay {*}$core -max 560 $core_inputs
    set_input_delay {*}$core -min 0 $core_inputs
    set_output_delay {*}$core -max 500 $core_outputs
    set_output_delay {*}$core -min 0 $core_outputs
    set_input_delay {*}$fabric -max 1100 $fabric_inputs
    set_input_delay {*}$fabric -min 0 $fabric_inputs
    set_output_delay {*}$fabric -max 1000 $fabric_outputs
    set_output_delay {*}$fabric -min 0 $fabric_outputs

    # Scan ports outside shift
    set_input_delay {*}$core -max 500 $scan_inputs
    set_input_delay {*}$core -min 0 $scan_inputs
    set_output_delay {*}$core -max 500 $scan_core_outputs
    set_output_delay {*}$core -min 0 $scan_core_outputs
    set_output_delay {*}$fabric -max 1000 $scan_fabric_outputs
    set_output_delay {*}$fabric -min 0 $scan_fabric_outputs
}

# TAP
# TDO and its enable leave on the falling edge of TCK and are taken on the next rising one.
set_input_delay {*}$tap -max 8000 $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -max 8000 $tap_outputs
set_output_delay {*}$tap -min 0 $tap_outputs
