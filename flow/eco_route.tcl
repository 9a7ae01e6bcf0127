# ECO round on the routed layout

proc eco_signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc eco_inst_place {inst} {
  list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]
}

# Record the pins of every signal net and the master and place of every instance
proc eco_snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[eco_signal_net $net]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [eco_inst_place $inst]
  }
  list $nets $insts
}

# Tell a round that keeps every cell in place from one that may place cells
# A metal-only change passes keep_placement, and any other word stops the round so that a misspelt mode never
# removes the fillers of a frozen layout.
proc eco_keeps_placement {mode} {
  if {$mode ni {{} keep_placement}} {
    utl::error FLW 968 "unknown ECO round mode '$mode', expected keep_placement or none"
  }
  expr {$mode eq "keep_placement"}
}

# Open a round ahead of the edit
# The global router follows only the edits made after -start_incremental, so the round opens before any change.
# The fillers go first to leave room for new cells, except in a round that keeps the placement.
proc eco_begin {block {mode {}}} {
  if {![eco_keeps_placement $mode]} {
    remove_fillers
  }
  set snapshot [eco_snapshot $block]
  global_route -start_incremental
  return $snapshot
}

# List the signal nets that are new, changed their pins, or reach a cell that moved or changed its master
proc eco_touched_nets {block snapshot} {
  lassign $snapshot nets insts
  set touched {}
  foreach net [$block getNets] {
    if {![eco_signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts $name] && [dict get $insts $name] eq [eco_inst_place $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [eco_signal_net $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict values $touched
}

# Count the violations in the router's report and fail on any
# The router leaves the report empty after a clean route, so a missing report or a line of another form fails too.
proc eco_drc_check {path report} {
  if {![file readable $path]} {
    utl::error FLW 960 "the router wrote no DRC report at $path"
  }
  set count 0
  set number 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^violation type: } $line]} {
      incr count
    } elseif {![regexp {^\s*$|^\s+(srcs:|bbox = )} $line]} {
      close $handle
      utl::error FLW 961 "cannot read line $number of $path: $line"
    }
  }
  close $handle
  puts $report "router DRC violations: $count"
  flush $report
  if {$count > 0} {
    utl::error FLW 962 "the ECO route left $count DRC violations, listed in $path"
  }
}

# Count the antenna violations of the route and fail on any
# The ASAP7 LEFs carry no antenna rule, so on this platform the count is zero for any route. The report gives the
# number of layers with a rule to show it.
proc eco_antenna_check {path report} {
  set layers 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      incr layers
    }
  }
  set count [check_antennas -report_file $path]
  puts $report "layers with an antenna rule: $layers"
  puts $report "antenna violations: $count"
  flush $report
  if {$count > 0} {
    utl::error FLW 963 "the ECO route left $count antenna violations, listed in $path"
  }
}

# Fail where a net with two pins or more has no wire
proc eco_routed_check {report} {
  set routed [design_is_routed -verbose]
  puts $report "nets left unrouted: [expr {$routed ? "none" : "some, named in the log"}]"
  flush $report
  if {!$routed} {
    utl::error FLW 964 "the ECO route left nets unrouted"
  }
}

# Fail where an instance was added, removed, moved or changed its master since the snapshot
proc eco_placement_check {block snapshot report} {
  set insts [lindex $snapshot 1]
  set changes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [eco_inst_place $inst]
    if {![dict exists $insts $name]} {
      lappend changes "$name added as $place"
    } elseif {[dict get $insts $name] ne $place} {
      lappend changes "$name from [dict get $insts $name] to $place"
    }
  }
  foreach name [dict keys $insts] {
    if {[$block findInst $name] eq "NULL"} {
      lappend changes "$name removed"
    }
  }
  puts $report "instances changed since the snapshot: [llength $changes]"
  foreach change $changes {
    puts $report "  $change"
  }
  flush $report
  if {[llength $changes] > 0} {
    utl::error FLW 967 "the round keeps the placement, but [llength $changes] instances were added, removed,\
      moved or changed master, first [lindex $changes 0]"
  }
}

# Close a round: reroute the touched nets, check the route, then fill and connect the supplies
# Detailed routing keeps the wires that stand, so the wires of every touched net are destroyed first. A round that
# keeps the placement checks it before routing and places no fillers.
proc eco_finish {block snapshot drc_path report {mode {}}} {
  set keep [eco_keeps_placement $mode]
  if {$keep} {
    eco_placement_check $block $snapshot $report
  }

  set nets [eco_touched_nets $block $snapshot]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "nets rerouted: [llength $nets]"
  global_route -end_incremental
  detailed_route -output_drc $drc_path -verbose 1
  eco_drc_check $drc_path $report
  eco_antenna_check [file rootname $drc_path]_antennas.rpt $report
  eco_routed_check $report

  if {!$keep} {
    filler_placement $::env(ECO_FILL_CELLS)
  }
  check_placement
  global_connect
}

# Extract the routed layout and time every corner on it
# Sign-off extracts once with the platform's rules and times all three corners on that one file. The via values
# that the wire estimates load from the platform are the cut resistances that sign-off sets.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# List the hold ends below a target at one scene, worst first, as pairs of pin and slack
proc eco_hold_ends {scene target} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $target -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    if {![dict exists $ends $pin]} {
      dict set ends $pin [sta::time_sta_ui [$path_end slack]]
    }
  }
  lsort -real -index 1 [lmap {pin slack} $ends {list $pin $slack}]
}

proc eco_report_ends {report ends} {
  puts $report "ends below the target: [llength $ends]"
  foreach end $ends {
    puts $report [format "  %-60s %7.2f ps" {*}$end]
  }
  flush $report
}

# Fail where hold ends stay below the target
proc eco_hold_check {scene target report} {
  set ends [eco_hold_ends $scene $target]
  eco_report_ends $report $ends
  if {[llength $ends] > 0} {
    utl::error FLW 965 [format "%d ends stay below the hold target of %.1f ps at %s" [llength $ends] $target $scene]
  }
}

# Worst setup at one scene over every path
proc eco_worst_setup {scene} {
  return [worst_slack -max -scene $scene]
}

# Fail where setup falls below zero and below where it stood before the edit
proc eco_setup_check {scene before report} {
  set after [eco_worst_setup $scene]
  puts $report [format "worst setup at %s: %.2f ps before, %.2f ps after" $scene $before $after]
  flush $report
  if {$after < 0 && $after < $before} {
    utl::error FLW 966 [format "worst setup at %s fell from %.2f to %.2f ps" $scene $before $after]
  }
}
