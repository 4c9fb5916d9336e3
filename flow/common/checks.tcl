# Checks that stop a stage

# Constraints are read with their messages kept, and a pattern that matches nothing stops the stage,
# because the timer only warns of it. Other warnings, such as those of a timing update that the
# constraints set off, pass.
proc read_constraints {sdc {mode ""}} {
  utl::teeStringBegin
  set failed [catch {read_sdc {*}[expr {$mode eq "" ? {} : [list -mode $mode]}] $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} { error "reading $sdc failed: $message" }
  set unmatched [regexp -all -inline -line {^.*WARNING.*(?:not found|match(?:es)? no|no .* match).*$} $text]
  if {[llength $unmatched]} {
    error "$sdc: [llength $unmatched] constraints match nothing:\n[join $unmatched \n]"
  }
}

proc check_unconstrained {{mode ""}} {
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
  set text [utl::teeStringEnd]
  set label [expr {$mode eq "" ? "" : " in $mode"}]

  # An input port that drives nothing is listed as an endpoint once parasitics are read, and is
  # passed over here by name. Every other warning stops the stage.
  set unloaded {}
  foreach {line count names} [regexp -all -inline {Warning: There (?:is|are) (\d+) unconstrained endpoints?\.\n((?:  \S+\n?)+)} $text] {
    set rest {}
    foreach name $names {
      set port [get_ports -quiet $name]
      if {[llength $port] && [get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        lappend unloaded $name
      } else {
        lappend rest $name
      }
    }
    if {![llength $rest]} { set text [string map [list $line ""] $text] }
  }

  # Spare flops have their clock pins tied off on purpose, so a clock pin is passed over when a tie
  # cell drives it. Any other unclocked register stops the stage.
  set tied {}
  foreach {line count names} [regexp -all -inline {Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.\n((?:  \S+\n?)+)} $text] {
    set rest {}
    foreach name $names {
      set inst [[ord::get_db_block] findInst [file dirname $name]]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $name]] getNet]}]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend tied $name
      } else {
        lappend rest $name
      }
    }
    if {![llength $rest]} { set text [string map [list $line ""] $text] }
  }

  if {[regexp -line {^Warning: There (is|are) .*$} $text]} { error "timing setup$label is not clean:\n$text" }
  if {[llength $unloaded]} { puts "constraints: inputs that drive nothing$label: [join $unloaded {, }]" }
  if {[llength $tied]} { puts "constraints: [llength $tied] spare flops with their clocks tied off$label" }
  puts "constraints: every endpoint constrained, every register clocked$label"
}

proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first: [lrange $unconnected 0 9]"
  }
  foreach net {VDD VSS} { check_power_grid -net $net }
  puts "supplies: every supply pin on its net, grid connected"
}

# Macros placed, inside the core, on the manufacturing grid, in an allowed orientation, apart
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} { lappend faults "$name unplaced"; continue }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name off the manufacturing grid" }
    if {[$macro getOrient] ni $orientations} { lappend faults "$name in [$macro getOrient]" }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} { error "macros: [join $faults {; }]" }
  puts "macros: [llength $macros] placed legally"
}
