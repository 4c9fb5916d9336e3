# Sign-off modes timed together
# The first mode takes over the session's own slow and fast scenes, and every later mode gets a
# scene of its own at each corner, so that repair and reports see all modes at once.

proc read_modes {directory modes} {
  global library_files
  set scenes {}
  foreach mode $modes {
    read_constraints $directory/$mode.sdc $mode
    foreach corner {slow fast} {
      if {$mode eq [lindex $modes 0]} {
        dict set scenes $mode $corner $corner
        continue
      }
      define_scene ${mode}_$corner -mode $mode -liberty $library_files($corner)
      dict set scenes $mode $corner ${mode}_$corner
    }
  }
  return $scenes
}

# Setup at the slow corner and hold at the fast one for each mode, with its worst paths
proc report_modes {scenes out} {
  dict for {mode corners} $scenes {
    set slow [dict get $corners slow]
    set fast [dict get $corners fast]
    puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast" $mode \
      [worst_slack -max -scene $slow] [total_negative_slack -max -scene $slow] [worst_slack -min -scene $fast]]
    report_checks -path_delay max -scenes $slow -group_path_count 5 -format full_clock_expanded -digits 1 \
      > $out/setup_slow_$mode.rpt
    report_checks -path_delay min -scenes $fast -group_path_count 5 -digits 1 > $out/hold_fast_$mode.rpt
  }
}

# Stage checks of every mode
proc check_modes {scenes} {
  foreach mode [dict keys $scenes] {
    set_mode $mode
    check_unconstrained $mode
  }
  set_mode [lindex [dict keys $scenes] 0]
}
