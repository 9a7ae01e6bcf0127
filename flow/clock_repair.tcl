# Clock repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]

proc late_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 912 "no rising arrival of clk at [get_full_name $pin]"
  }
  return $late
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# List the buffers of one gated branch with their output net, place and late arrival
proc branch_buffers {block gate} {
  set found {}
  set pending [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set arrival [late_arrival [get_pins [$inst getName]/Y]]
      lappend found [list [$output getNet] [pin_location $output] $arrival]
      lappend pending [$output getNet]
    }
  }
  return $found
}

# Hang each memory clock pin on its lane's tree, about 60 ps ahead of the lane's registers
# The early edge gives the read path time and covers the 50 ps hold at the memory inputs. The pin's own
# load and wire are estimated at 10 ps and 0.2 ps/um, then each pin is timed and other buffers tried.
set lead 60.0
estimate_parasitics -placement
foreach lane {0 1} {
  set registers [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ SDF*" u_bank$lane.*] -filter "name == CLK"]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set target [expr {$mean - $lead}]
  set buffers [branch_buffers $block u_clock_reset.u_gate_lane$lane.u_cell]
  puts $report [format "lane %d: %d registers, mean late arrival %.1f ps, memory target %.1f ps, %d tree buffers" \
    $lane [llength $registers] $mean $target [llength $buffers]]

  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    if {![string match u_bank$lane.* $inst_name]} {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [pin_location $iterm] pin_x pin_y

    # Rank the buffers by their estimated arrival at the pin
    set ranked {}
    foreach buffer $buffers {
      lassign $buffer net location arrival
      lassign $location x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance > 150.0} {
        continue
      }
      set estimate [expr {$arrival + 10.0 + 0.2 * $distance}]
      lappend ranked [list [expr {abs($estimate - $target)}] $net]
    }
    if {[llength $ranked] == 0} {
      utl::error FLW 911 "no buffer of lane $lane within 150 um of $inst_name/$pin_name"
    }

    # Try the twenty best and keep the closest in time
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 19] {
      set net [lindex $candidate 1]
      $iterm connect $net
      estimate_parasitics -placement
      set arrival [late_arrival [get_pins $inst_name/$pin_name]]
      set error [expr {abs($arrival - $target)}]
      if {$best eq {} || $error < [lindex $best 0]} {
        set best [list $error $net $arrival]
      }
      $iterm disconnect
      if {$error < 8.0} {
        break
      }
    }
    lassign $best error net arrival
    $iterm connect $net
    puts $report [format "  %s/%s on %s: %.1f ps, %.1f ps ahead of the lane" $inst_name $pin_name [$net getName] \
      $arrival [expr {$mean - $arrival}]]
  }
}
estimate_parasitics -placement

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Give the trunk double width and spacing, from the clock entry to the root gates and their outputs
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk {}
foreach inst [$block getInsts] {
  if {![string match {u_clock_reset.u_*gate*.u_cell} [$inst getName]]} {
    continue
  }
  lappend trunk [[$inst findITerm GCLK] getNet]
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend trunk $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set trunk [lsort -unique $trunk]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts $report "trunk: [llength $trunk] nets with double width and spacing"

# Report slack by corner
foreach scene {slow fast} {
  puts $report [format "%s: worst setup %.1f ps, worst hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $report [format "total negative setup %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts "clock: report in $::env(REPORTS_DIR)/4_cts_clock.rpt"
