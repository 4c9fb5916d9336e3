# Revision 1.1 netlist edit on the routed top of 1.0, in spare cells alone
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/eco1/settings.tcl
source tools/layout_hooks.tcl

set out build/eco1/edit
file mkdir $out

read_db build/top/final/dtf_top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins of every net before the change
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]

# Nets of 1.0 with wire above the change's layers, read from the DEF
# A new load on such a net would add wire up there, so a signal with other carriers avoids it.
set upper_layers {M6 6 VIA56 6 M7 7 VIA67 7}
set upper_nets [dict create]
set def [open build/top/final/dtf_top.def]
set in_nets 0
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} continue
  foreach word $line {
    if {[dict exists $upper_layers $word]} {
      set level [dict get $upper_layers $word]
      if {![dict exists $upper_nets $name] || [dict get $upper_nets $name] < $level} {
        dict set upper_nets $name $level
      }
    }
  }
}
close $def
puts "eco: [dict size $upper_nets] nets of 1.0 have wire on M6 or M7"
global_route -start_incremental

# Spare cells by kind
# The gates and their tie nets are dont_touch, which the database enforces on every connection, so
# each edit lifts it and sets it again.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} continue
  dict lappend spares $kind $inst
}
set used [dict create]

proc unlocked {inst body} {
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $body
  $inst setDoNotTouch $touch
  foreach net $held {
    $net setDoNotTouch 1
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {length} {
  return [format %.1f [expr {double($length) / $::dbu}]]
}

proc nearest_spare {kind point} {
  set best ""
  foreach inst [dict get $::spares $kind] {
    if {[dict exists $::used [$inst getName]]} continue
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "eco: no free spare $kind" }
  dict set ::used [$best getName] 1
  return $best
}

# Carriers of a signal
# A signal is a register's value or a named net. Its carriers are that net and every net behind
# buffers and inverters of it, each with its polarity (1 carries the signal, 0 its complement).
proc carriers {signal} {
  lassign $signal kind name
  set block $::block
  if {$kind eq "reg"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name" }
    set start [list [[$inst findITerm QN] getNet] 0]
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    set start [list $net [expr {$kind eq "inv" ? 0 : 1}]]
  }
  set found [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net polarity
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] [list $net $polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[string match {BUFx*} [$master getName]]} {
        lappend queue [list [$output getNet] $polarity]
      } elseif {[string match {INVx*} [$master getName]]} {
        lappend queue [list [$output getNet] [expr {1 - $polarity}]]
      }
    }
  }
  return [dict values $found]
}

# Place of a net: its driver, or for a port its first load
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  foreach iterm [$net getITerms] { return [centre [$iterm getInst]] }
  error "eco: net [$net getName] has no cell"
}

# Nearest carrier of a signal in the asked polarity
proc pick {signal polarity point} {
  set best ""
  foreach carrier [carriers $signal] {
    lassign $carrier net carried
    if {$carried != $polarity} continue
    set gap [distance [net_place $net] $point]
    if {[dict exists $::upper_nets [$net getName]]} { set gap [expr {$gap + 1000000 * $::dbu}] }
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "eco: no carrier of $signal in polarity $polarity" }
  return $best
}

# New signals of the change, by name: the net and the spare that drives it
set made [dict create]

proc signal_net {input point} {
  lassign $input polarity signal
  if {[lindex $signal 0] eq "new"} {
    lassign [dict get $::made [lindex $signal 1]] net driver
    return $net
  }
  return [pick $signal [expr {$polarity eq "+" ? 1 : 0}] $point]
}

proc signal_place {input} {
  lassign $input polarity signal
  if {[lindex $signal 0] eq "new"} {
    lassign [dict get $::made [lindex $signal 1]] net driver
    return [centre $driver]
  }
  # A signal with carriers all over the centre, such as the reset, does not pull the gate.
  set carried [carriers $signal]
  if {[llength $carried] > 8} { return "" }
  return [net_place [lindex [lindex $carried 0] 0]]
}

# Nearest leaf net of the clk tree to a point
proc clock_leaf {point} {
  set best ""
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set gap [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  return $best
}

# One gate of the change
# The spare goes where its inputs and its loads are; its unused inputs stay on their ties.
set output_pin {nand2 Y nor2 Y inv Y buf Y aoi22 Y flop QN}
set input_pins {nand2 {A B} nor2 {A B} inv A buf A aoi22 {A1 A2 B1 B2} flop D}

proc gate {name kind inputs {loads {}} {near {}}} {
  set points {}
  foreach input $inputs {
    if {$input eq ""} continue
    set place [signal_place $input]
    if {$place ne ""} { lappend points $place }
  }
  foreach other $near {
    if {[dict exists $::made $other]} {
      lappend points [centre [lindex [dict get $::made $other] 1]]
    } else {
      lappend points [centre [$::block findInst $other]]
    }
  }
  foreach load $loads {
    lappend points [centre [$::block findInst [lindex $load 0]]]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set spare [nearest_spare $kind $point]
  set net [odb::dbNet_create $::block eco1_$name]
  unlocked $spare {
    foreach pin [dict get $::input_pins $kind] input $inputs {
      if {$input eq ""} continue
      set iterm [$spare findITerm $pin]
      $iterm disconnect
      $iterm connect [signal_net $input [centre $spare]]
    }
    if {$kind eq "flop"} {
      set iterm [$spare findITerm CLK]
      $iterm disconnect
      $iterm connect [clock_leaf [centre $spare]]
    }
    [$spare findITerm [dict get $::output_pin $kind]] connect $net
  }
  foreach load $loads {
    lassign $load inst_name pin
    set inst [$::block findInst $inst_name]
    unlocked $inst {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict set ::made $name [list $net $spare]
  lassign [centre $spare] spare_x spare_y
  puts "eco: $name [$spare getName] at ([um $spare_x], [um $spare_y]) um, [um [distance [centre $spare] $point]] um from its pins"
}

# An input that waits for a later gate, as in a loop through a flop
proc hookup {name pin input} {
  lassign [dict get $::made $name] net spare
  unlocked $spare {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect [signal_net $input [centre $spare]]
  }
}

source flow/eco1/change.tcl

# Repeaters
# A net of the change that spans more than an x1 spare can drive gets a BUFx2 spare next to its
# driver, which then drives every load.
set repeated 0
dict for {name item} $made {
  lassign $item net driver
  set span 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    set span [expr {max($span, [distance [centre $driver] [centre [$iterm getInst]]])}]
  }
  if {$span <= $repeater_span * $dbu} continue
  set buffer [nearest_spare buf [centre $driver]]
  set repeated_net [odb::dbNet_create $block eco1_${name}_repeated]
  foreach iterm $loads {
    unlocked [$iterm getInst] {
      $iterm disconnect
      $iterm connect $repeated_net
    }
  }
  unlocked $buffer {
    set iterm [$buffer findITerm A]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $repeated_net
  }
  incr repeated
  puts "eco: repeater [$buffer getName] on $name, [um $span] um from its driver"
}

# Spare use and nets whose pins changed
set counts {}
foreach kind [lsort [dict keys $spares]] {
  set total [llength [dict get $spares $kind]]
  set taken [llength [lsearch -all -inline -glob [dict keys $used] spare_*_${kind}_*]]
  lappend counts "$kind $taken of $total"
}
puts "eco: [dict size $made] gates and flops, $repeated repeaters; spares used: [join $counts {, }]"

# Nets whose pins changed
# A net that lost a pin loses its wire, which still touches that pin, and is routed anew. A net that
# only gained pins keeps its wire, and the router adds the branches. The new wire goes on the lower
# signal layers, but for a net that has wire above them already, which that limit would reroute:
# such a net keeps to the highest layer that it has.
set pins_after [net_pins]
set counts [dict create new 0 lost 0 gained 0]
set changed [open $out/changed_nets.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  set after [dict get $pins_after $name]
  if {![dict exists $pins_before $name]} {
    set class new
  } else {
    set before [dict get $pins_before $name]
    if {$before eq $after} continue
    set class gained
    foreach pin $before {
      if {[lsearch -exact $after $pin] < 0} { set class lost }
    }
  }
  if {$class ne "gained"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  if {$class ne "gained" || ![dict exists $upper_nets $name]} {
    keep_net_layers [get_nets $name] $eco_routing_layers
  } elseif {[dict get $upper_nets $name] == 6} {
    keep_net_layers [get_nets $name] [lindex [split $eco_routing_layers -] 0]-M6
    puts "eco: $name keeps its M6 wire and may take more there"
  } else {
    puts "eco: $name keeps its M7 wire and may take more on any layer"
  }
  dict incr counts $class
  puts $changed "$class $name"
}
close $changed
puts "eco: nets [dict get $counts new] new, [dict get $counts lost] that lost a pin, [dict get $counts gained] that gained pins"
write_db $out/dtf_top.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $out/dtf_top.v

# Routes of the changed nets
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
set report [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations} { error "detailed route left $violations violations, listed in $out/drc.rpt" }
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} { error "$antennas antenna violations, listed in $out/antenna.rpt" }
puts "route: no router violations, no antenna violations"

write_db $out/dtf_top_routed.odb
write_def $out/dtf_top.def
