# Revision 1.1 final database, netlist, parasitics, timing in every mode and slack of the change
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl
source tools/layout_hooks.tcl

set out build/eco1/final
file mkdir $out

read_db build/eco1/edit/dtf_top_routed.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# The fill of 1.0 stays, and the change added no cell
check_placement -verbose
check_supplies
puts "route: [wiring_faults] wiring faults"

write_db $out/dtf_top.odb
write_def $out/dtf_top.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $out/dtf_top.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/dtf_top.spef

# Timing in every mode
set ::clock_tree_built 1
set scenes [read_modes constraints/top $modes]
read_spef $out/dtf_top.spef
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
report_modes $scenes $out
check_modes $scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Slack of the change by stage, in the leading mode
# Local OR: into the five group flops. Flag: from them into the flag flop. Clear: from the write's
# registers into the flag flop. Read: through the read data edits into the AHB read data register.
# TAP: into the two IDCODE bits.
set flag_flop [[lindex [[$block findNet eco1_dropped] getITerms] 0] getInst]
foreach iterm [[$block findNet eco1_dropped] getITerms] {
  if {[$iterm isOutputSignal]} { set flag_flop [$iterm getInst] }
}
set group_pins {}
foreach name {hit_seen strip_seen builder_seen quad_seen cand_seen} {
  foreach iterm [[$block findNet eco1_$name] getITerms] {
    if {[$iterm isOutputSignal]} { lappend group_pins [get_pins [[$iterm getInst] getName]/D] }
  }
}
set through_read [get_nets {eco1_status_dropped eco1_read0 eco1_read8_inverted}]
set through_idcode [get_nets {eco1_idcode_bit28 eco1_idcode_bit29}]
foreach {stage selection} [list \
  local [list -to $group_pins] \
  flag [list -through [get_nets eco1_seen_any] -to [get_pins [$flag_flop getName]/D]] \
  clear [list -through [get_nets eco1_clear] -to [get_pins [$flag_flop getName]/D]] \
  read [list -through $through_read] \
  idcode [list -through $through_idcode]] {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow {*}$selection] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast {*}$selection] 0] slack]
  puts [format "change %s: setup %.1f ps at slow, hold %.1f ps at fast" $stage $setup $hold]
  report_checks -path_delay max -scenes slow {*}$selection -format full_clock_expanded -fields {slew cap} -digits 1 \
    > $out/change_${stage}_setup.rpt
  report_checks -path_delay min -scenes fast {*}$selection -digits 1 > $out/change_${stage}_hold.rpt
}
