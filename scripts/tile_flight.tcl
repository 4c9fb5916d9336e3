# Flight between the top's registers and the tile pins, in the flat engine at the slow corner
# The tile's port budgets count from the mean clock arrival at the tile's registers. For an input the
# outside share is the latest arrival at the tile pin after that mean arrival; for an output it is
# the time from the pin's latest required arrival to the end of the cycle, less the uncertainty that
# the tile's own check takes.
set mode $::env(FLIGHT_MODE)
set constraints $::env(FLIGHT_CONSTRAINTS)
set library_corners {slow SS}
source flow/common/libraries.tcl
source flow/common/checks.tcl
foreach sram {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
  read_liberty -corner slow $platform/lib/NLDM/$sram.lib
}

read_verilog $::env(FLIGHT_TILE_NETLIST)
read_verilog $::env(FLIGHT_TOP_NETLIST)
link_design -hier dtf_top

set tiles {}
for {set index 0} {$index < 8} {incr index} { lappend tiles u_tile$index }
read_spef $::env(FLIGHT_TOP_SPEF)
foreach tile $tiles { read_spef -path $tile $::env(FLIGHT_TILE_SPEF) }

set ::clock_tree_built 1
read_constraints $constraints/$mode.sdc
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]
set uncertainty 35.0

# Mean clock arrival at each tile's registers
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![regexp {^(u_tile\d+)/} [get_full_name $pin] -> tile]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late]} {
    dict lappend clock_arrivals $tile [expr {($early + $late) / 2}]
  }
}
proc mean_arrival {tile} {
  global clock_arrivals
  set times [dict get $clock_arrivals $tile]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc latest {pin what} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${what}_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
  }
  if {![llength $values]} { return "" }
  expr {$what eq "arrival" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}
}

# Pin groups
set groups {
  in  seed    {seed_valid seed_data*}
  in  cfg     {cfg_valid cfg_addr* cfg_data*}
  in  reset   {rst_n}
  in  tile_id {tile_id*}
  in  scan    {scan_in*}
  out result  {res_valid res_data*}
  out credit  {seed_credit}
  out scan    {scan_out*}
}

puts [format "flight: %s mode, clk period %.0f ps" $mode $period]
foreach tile $tiles {
  set mean [mean_arrival $tile]
  puts [format "clock %s: mean arrival at its registers %.1f ps" $tile $mean]
  foreach {direction name patterns} $groups {
    set worst ""
    set worst_pin ""
    foreach pin [get_pins [lmap pattern $patterns { string cat $tile/ $pattern }]] {
      if {$direction eq "in"} {
        set arrival [latest $pin arrival]
        if {$arrival eq ""} continue
        set outside [expr {$arrival - $mean}]
      } else {
        set arrival [latest $pin arrival]
        set slack [latest $pin slack]
        if {$arrival eq "" || $slack eq ""} continue
        set outside [expr {$period + $mean - $uncertainty - ($arrival + $slack)}]
      }
      if {$worst eq "" || $outside > $worst} {
        set worst $outside
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst eq ""} {
      puts [format "flight %-3s %-8s %s: not timed" $direction $name $tile]
    } else {
      puts [format "flight %-3s %-8s %s: %.1f ps outside, at %s" $direction $name $tile $worst $worst_pin]
    }
  }
}
