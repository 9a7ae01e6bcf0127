# Hold ECO on the routed layout

source $::env(FLOW_DIR_TME)tool_hooks.tcl
source $::env(FLOW_DIR_TME)eco_route.tcl

set block [ord::get_db_block]
set target [expr {$::env(ECO_HOLD_TARGET) + $::env(ECO_HOLD_GUARD)}]
set prefix $::env(ECO_HOLD_PREFIX)
set spef $::env(RESULTS_DIR)/6_eco_hold.spef
set report [open $::env(REPORTS_DIR)/6_eco_hold.rpt w]
puts $report [format "target: hold slack of %.1f ps at the fast corner, %.1f ps with a guard of %.1f ps" \
  $target $::env(ECO_HOLD_TARGET) $::env(ECO_HOLD_GUARD)]

# Put a buffer ahead of each end that an input port reaches below the port target
# The stage's extraction reads the ingress registers' deep clock branches a few ps early against sign-off's, which
# only paths from a port, with a fixed launch, feel. On release 3.0's first layout the post data inputs kept 13.1 ps
# on the stage's parasitics and 5.1 ps in sign-off, 1 ps beyond the guard.
proc eco_port_hold {scene target report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $target \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {$start eq {} || ![get_property $start is_port]} {
      continue
    }
    set pin [get_property $path_end endpoint]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$report eq {}} {
      incr count
      continue
    }
    # A spare flop on a chain keeps its place and kind, so it is freed for the insertion alone
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location [list $x $y]
    $inst setDoNotTouch $kept
    incr count
  }
  if {$report ne {}} {
    puts $report [format "port ends below %.1f ps: %d, a buffer each" $target $count]
  }
  return $count
}

# Time the routed layout on extracted wires
eco_extract $spef

# Give LVT, then SLVT, to the logic of paths that miss setup on extracted wires, ahead of hold repair
source $::env(FLOW_DIR_TME)vt_assign.tcl
vt_assign lvt $::env(ECO_VT_MARGIN) eco $::env(REPORTS_DIR)/vt_swaps.tsv
vt_assign slvt $::env(ECO_VT_MARGIN) eco $::env(REPORTS_DIR)/vt_swaps.tsv
set setup_before [eco_worst_setup slow]
puts $report [format "before: worst hold %.2f ps at the fast corner, worst setup %.2f ps at the slow corner" \
  [worst_slack -min -scene fast] $setup_before]
set ends [eco_hold_ends fast $target]
eco_report_ends $report $ends

if {[llength $ends] == 0 && [eco_port_hold fast [expr {$target + $::env(ECO_HOLD_PORT_GUARD)}] {}] == 0} {
  puts $report "no repair, so the database stays as the stage wrote it"
  close $report
  puts "eco_hold: no end below [format %.1f $target] ps"
  return
}

# Repair, legalize and reroute in rounds until no end stays below the target
# Routing moves a few ends by a fraction of a picosecond, so an end that the estimate put just over the target
# can fall under it once extracted, and a further round takes it.
set_dont_use $::env(DONT_USE_CELLS)

set number 0
for {set round 1} {1} {incr round} {
  puts $report "round $round"

  # Repair hold at the ends below the target, keeping setup at or above zero
  set snapshot [eco_begin $block]
  repair_timing -hold -setup_margin 0 -hold_margin $target -verbose
  eco_port_hold fast [expr {$target + $::env(ECO_HOLD_PORT_GUARD)}] $report

  # Name the new buffers and list them with the cells they drive
  set known [lindex $snapshot 1]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend added $inst
    }
  }
  set free {}
  puts $report "buffers added: [llength $added]"
  foreach inst $added {
    $inst rename ${prefix}_$number
    set net [[$inst findITerm Y] getNet]
    $net rename ${prefix}_net_$number
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
    }
    puts $report "  [$inst getName] [[$inst getMaster] getName] drives [join $loads {, }]"
    dict set free [$inst getName] 1
    incr number
  }

  # List the resized cells
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name] && [lindex [dict get $known $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  puts $report "cells resized: [llength $resized]"
  foreach inst $resized {
    dict set free [$inst getName] 1
    puts $report "  [string map {\\ {}} [$inst getName]] [lindex [dict get $known [$inst getName]] 0] to [[$inst getMaster] getName]"
  }

  # Legalize the new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts $report [format "after repair, estimated: worst hold %.2f ps, worst setup %.2f ps" \
    [worst_slack -min -scene fast] [worst_slack -max -scene slow]]
  flush $report

  # Reroute, then time the result on extracted wires
  eco_finish $block $snapshot $::env(REPORTS_DIR)/6_eco_hold_drc.rpt $report
  eco_extract $spef
  puts $report [format "after: worst hold %.2f ps at the fast corner, worst setup %.2f ps at the slow corner" \
    [worst_slack -min -scene fast] [worst_slack -max -scene slow]]
  eco_setup_check slow $setup_before $report
  set ends [eco_hold_ends fast $target]
  if {[llength $ends] == 0 || $round == $::env(ECO_HOLD_ROUNDS)} {
    break
  }
  eco_report_ends $report $ends
}
eco_hold_check fast $target $report
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
