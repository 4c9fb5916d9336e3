# Synthesis of one level: gatesyn tools/synth.tcl key=value .. -- sources ..
foreach word $argv {
  if {$word eq "--"} {
    set sources [lrange $argv [expr {[lsearch -exact $argv --] + 1}] end]
    break
  }
  set cut [string first = $word]
  set option([string range $word 0 $cut-1]) [string range $word $cut+1 end]
}
set top $option(top)
set out $option(out)
file mkdir $out

# Slow corner, all three thresholds
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $libs/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib [split [expr {[info exists option(macro_libs)] ? $option(macro_libs) : ""}] ,] {
  if {$lib ne ""} { read_liberty $lib }
}
set lefs $::env(PLATFORM_DIR)/lef
read_lef -tech $lefs/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# Cells the flow cannot use
# DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL*}

# Registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach param [split [expr {[info exists option(params)] ? $option(params) : ""}] ,] {
  if {$param ne ""} { lappend rtl_options -parameter $param }
}
foreach box [split [expr {[info exists option(blackboxes)] ? $option(blackboxes) : ""}] ,] {
  if {$box ne ""} { lappend rtl_options -blackbox $box }
}
read_rtl -top $top {*}$rtl_options {*}$sources

# A grade's constraints read the released grade's from the folder beside their own
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $option(sdc)

set_thread_count $option(threads)

# Workload activity at the ports and a weight on power, where a grade asks for them
if {[info exists option(activity)]} { read_activity -scope $option(scope) $option(activity) }

# A weight on power also gates the clocks of registers with enables. Such gates would have their test
# enable tied off, which stops scan shift behind them, so the clock gates stay those of the RTL.
if {[info exists option(power)]} { set_clock_gating -off }
set synth_options {}
foreach {key flag} {power -power effort -effort tries -tries seed -seed} {
  if {[info exists option($key)]} { lappend synth_options $flag $option($key) }
}
synthesize -stages $out/stages {*}$synth_options
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
