# Worst setup paths of one level by class, in one mode at the slow corner
# CLASS_LEVEL tile|top, CLASS_DB a database or a netlist (.v, with CLASS_SPEF), CLASS_SPEF its
# parasitics (placement estimate when empty), CLASS_SDC the mode's constraints, CLASS_TILE_VIEWS the
# tile's views at the top.
set level $::env(CLASS_LEVEL)
set library_corners {slow SS}
source flow/common/libraries.tcl

if {$level eq "top"} {
  foreach sram {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$sram.lef
    read_liberty -corner slow $platform/lib/NLDM/$sram.lib
  }
  read_lef $::env(CLASS_TILE_VIEWS)/dtf_tile.lef
  read_liberty -corner slow $::env(CLASS_TILE_VIEWS)/dtf_tile_slow.lib
}

# Sign-off's own layout database has an older schema, so its netlist is read instead.
if {[file extension $::env(CLASS_DB)] eq ".v"} {
  read_verilog $::env(CLASS_DB)
  link_design [expr {$level eq "tile" ? "dtf_tile" : "dtf_top"}]
} else {
  read_db $::env(CLASS_DB)
}
set ::clock_tree_built [expr {$::env(CLASS_SPEF) ne ""}]
read_sdc $::env(CLASS_SDC)
if {$::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Classes
# A path takes the first class whose start and end patterns match its startpoint and endpoint. PORT,
# SRAM and TILE stand for a pin of that kind, and PORT:pattern for a port of that name.
if {$level eq "tile"} {
  set classes {
    multiplier     *                 *u_multiplier.partial*
    product        *                 *u_multiplier.*
    seed_in        PORT:seed_*       *
    cfg_in         PORT:cfg_*        *
    reset_in       PORT:rst_n        *
    scan_in        PORT:scan_in*     *
    port_in        PORT              *
    credit_out     *                 PORT:seed_credit
    result_out     *                 PORT:res_*
    scan_out       *                 PORT:scan_out*
    port_out       *                 PORT
    engine         *                 *u_engine.*
    other          *                 *
  }
} else {
  set classes {
    control        *u_bank_state.*  *u_cand_out.*
    sram_read      SRAM         *
    sram_write     *            SRAM
    tile_in        *            TILE
    tile_out       TILE         *
    linker         *            *u_ca_linker.*
    bist           *u_mbist.*   *
    bist_end       *            *u_mbist.*
    port_in        PORT         *
    port_out       *            PORT
    config         *u_regs.*    *
    builder        *            *g_builder*
    sweep          *            *u_phi_sweep.*
    dispatch       *            *u_seed_dispatch.*
    strip_check    *            *u_strip_check.*
    isolation      *            *u_isolation.*
    cand_out       *            *u_cand_out.*
    other          *            *
  }
}

proc kind {pin} {
  if {[get_property $pin is_port]} { return PORT }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell]} { return SRAM }
  if {[string match dtf_tile* $cell]} { return TILE }
  return CELL
}

proc matches {pattern kind name} {
  if {$pattern in {PORT SRAM TILE}} { return [expr {$kind eq $pattern}] }
  if {[string match PORT:* $pattern]} { return [expr {$kind eq "PORT" && [string match [string range $pattern 5 end] $name]}] }
  string match $pattern $name
}

proc class_of {start end} {
  global classes
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_kind [kind $start]
  set end_kind [kind $end]
  foreach {name from to} $classes {
    if {[matches $from $start_kind $start_name] && [matches $to $end_kind $end_name]} { return $name }
  }
  return other
}

# Endpoints within the margin (ps, as the kit's libraries), one path each
set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 50}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
foreach {name from to} $classes {
  set worst($name) ""
  set count($name) 0
  set failing($name) 0
  set total($name) 0.0
}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set name [class_of $start $end]
  incr count($name)
  if {$slack < 0} {
    incr failing($name)
    set total($name) [expr {$total($name) + $slack}]
  }
  if {$worst($name) eq ""} {
    set worst($name) [list $slack [get_full_name $start] [get_full_name $end]]
  }
}

puts [format "classes: %s, %s, %d endpoints within %.0f ps" $::env(CLASS_DB) [file tail $::env(CLASS_SDC)] \
  [llength $paths] $margin]
foreach {name from to} $classes {
  if {$worst($name) eq ""} {
    puts [format "class %-12s none within the margin" $name]
    continue
  }
  lassign $worst($name) slack start end
  puts [format "class %-12s worst %7.1f ps, %5d failing, TNS %9.1f ps, %5d within margin; %s to %s" $name \
    $slack $failing($name) $total($name) $count($name) $start $end]
}
