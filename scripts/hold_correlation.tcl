# Hold slack of every endpoint

set view $::env(HOLD_VIEW)
set out_path $::env(HOLD_OUT)
if {$view ni {flow signoff}} {
  error "HOLD_VIEW is '$view', expected flow or signoff"
}
foreach name {HOLD_DB HOLD_SDC} {
  if {![file readable $::env($name)]} {
    error "$name names no readable file: $::env($name)"
  }
}

# Load the flow's way: both corners in one session, the flow's wire values and estimates
if {$view eq "flow"} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(HOLD_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(HOLD_DB)
  source $::env(HOLD_RC)
  set estimate $::env(HOLD_ESTIMATE)
  if {$estimate ni {placement global_routing}} {
    error "HOLD_ESTIMATE is '$estimate', expected placement or global_routing"
  }

  # Take the global routes from the guides that the database keeps; a guide file given beside replaces them.
  if {$estimate eq "global_routing"} {
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]] > 0} {
        incr guided
      }
    }
    puts "hold: $guided nets carry guides in the database"
    if {[info exists ::env(HOLD_GUIDES)] && $::env(HOLD_GUIDES) ne ""} {
      read_guides $::env(HOLD_GUIDES)
      puts "hold: guides read from $::env(HOLD_GUIDES)"
    } elseif {$guided == 0} {
      error "no net of $::env(HOLD_DB) carries a global route guide"
    }
  }

  # Estimate ahead of the constraints, because their port budgets measure the tree
  estimate_parasitics -$estimate
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -$estimate
  set scene_args [list -scene fast]
}

# Load sign-off's way: one corner, extracted parasitics before and after the constraints
# Sign-off also enables recovery, removal and inferred gating checks, which this tool cannot select, so compare
# the endpoint count with sign-off's own (--reference of hold_correlation.py).
if {$view eq "signoff"} {
  foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HOLD_DB)
  set spef $::env(HOLD_SPEF)
  read_spef $spef
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_CORNER FF SIGNOFF_ROLE fast SIGNOFF_MODE $::env(HOLD_MODE)] {
    set ::$name $value
    set ::env($name) $value
  }
  source $::env(HOLD_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $spef
  set scene_args {}
}
puts "hold: $view view of $::env(HOLD_DB) loaded"

# Find the worst hold path of every endpoint
set ends [find_timing_paths -path_delay min {*}$scene_args -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "no hold path found"
}
puts "hold: [llength $ends] hold paths"

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return none
  }
  get_full_name $clock
}

# Write one line an endpoint: pin, slack, hold buffer on the path, cell, macro, clocks, start
set worst {}
foreach path_end $ends {
  set pin [$path_end pin]
  set name [get_full_name $pin]
  set slack [expr {[$path_end slack] * 1e12}]
  if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
    continue
  }
  set buffered 0
  foreach point [$path_end points] {
    if {[regexp {^hold[0-9]+/} [get_full_name [$point pin]]]} {
      set buffered 1
      break
    }
  }
  if {[$pin is_top_level_port]} {
    set cell port
    set macro 0
  } else {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set cell [$master getName]
    set macro [$master isBlock]
  }
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [$path_end target_clk]]
  set start [get_full_name [get_property $path_end startpoint]]
  dict set worst $name [list $slack $buffered $cell $macro $launch $capture $start]
}

set out [open $out_path w]
puts $out "# view $view db $::env(HOLD_DB) sdc $::env(HOLD_SDC)"
dict for {name fields} $worst {
  lassign $fields slack buffered cell macro launch capture start
  puts $out [join [list end $name [format %.2f $slack] $buffered $cell $macro $launch $capture $start] \t]
}

# Time the reset ports on their own, since their worst paths hide behind others at the synchronizers
foreach port [get_ports -quiet {rst_n axi_rst_n}] {
  set paths [find_timing_paths -path_delay min {*}$scene_args -from $port]
  if {[llength $paths] == 0} {
    puts $out "reset\t[get_full_name $port]\tnone\tnone"
  } else {
    set path_end [lindex $paths 0]
    puts $out [format "reset\t%s\t%s\t%.2f" [get_full_name $port] [get_full_name [$path_end pin]] \
      [expr {[$path_end slack] * 1e12}]]
  }
}
puts $out "count [dict size $worst]"
close $out
puts [format "hold: %d endpoints, worst %.2f ps, written to %s" [dict size $worst] \
  [tcl::mathfunc::min {*}[lmap fields [dict values $worst] {lindex $fields 0}]] $out_path]
