# Clock repair after the tree

set db [ord::get_db]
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

# Mean late arrival and count of a lane's registers
proc lane_mean {lane} {
  set registers [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ SDF*" u_bank$lane.*] -filter "name == CLK"]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  list [expr {$sum / [llength $registers]}] [llength $registers]
}

# Connect an input to each of the twenty best ranked nets, time the pin behind it and keep the net closest to the target
proc closest_net {iterm pin ranked target} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 19] {
    set net [lindex $candidate 1]
    $iterm connect $net
    estimate_parasitics -placement
    set arrival [late_arrival $pin]
    set error [expr {abs($arrival - $target)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error $net $arrival]
    }
    $iterm disconnect
    if {$error < 8.0} {
      break
    }
  }
  $iterm connect [lindex $best 1]
  return $best
}

# Hang each memory clock pin on its lane's tree, about 60 ps ahead of the lane's registers
# The early edge gives the read path time and covers the 50 ps hold at the memory inputs. The pin's own
# load and wire are estimated at 10 ps and 0.2 ps/um, then each pin is timed and other buffers tried.
set lead 60.0
set window 20.0
set leads_before {}
estimate_parasitics -placement
foreach lane {0 1} {
  lassign [lane_mean $lane] mean count
  set target [expr {$mean - $lead}]
  set gate [$block findInst u_clock_reset.u_gate_lane$lane.u_cell]
  set buffers [branch_buffers $block [$gate getName]]
  puts $report [format "lane %d: %d registers, mean late arrival %.1f ps, memory target %.1f ps, %d tree buffers" \
    $lane $count $mean $target [llength $buffers]]

  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    if {![string match u_bank$lane.* $inst_name]} {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin [get_pins $inst_name/$pin_name]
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

    lassign [closest_net $iterm $pin $ranked $target] error net arrival
    puts $report [format "  %s/%s on %s: %.1f ps, %.1f ps ahead of the lane" $inst_name $pin_name [$net getName] \
      $arrival [expr {$mean - $arrival}]]
  }

  # Time the lane again with its memories hung, because each memory clock pin loads its leaf like dozens of registers
  lassign [lane_mean $lane] mean count
  set branches {}
  set misses 0
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    if {![string match u_bank$lane.* $inst_name]} {
      continue
    }
    set before [expr {$mean - [late_arrival [get_pins $inst_name/$pin_name]]}]
    lappend leads_before [list $lane $inst_name/$pin_name $before]
    lappend branches [list $inst_name $pin_name]
    if {abs($before - $lead) > $window} {
      incr misses
    }
  }
  if {$misses == 0} {
    continue
  }

  # Put a buffer of its own beside every memory pin of a lane that misses, outside the macro's halo
  # A memory left on a leaf came out up to 40 ps further ahead after routing than estimated here, so none is left.
  # A memory clock pin is about 25 fF, so the branch takes a BUFx8 or larger. A BUFx4 there added 85 ps and a 105 ps slew.
  set inputs {}
  foreach branch $branches {
    lassign $branch inst_name pin_name
    set memory [$block findInst $inst_name]
    set iterm [$memory findITerm $pin_name]
    lassign [pin_location $iterm] pin_x pin_y
    set box [$memory getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {double([$box xMin]) / $dbu - 3.0}]
    } else {
      set x [expr {double([$box xMax]) / $dbu + 3.0}]
    }
    set y [expr {double($pin_y) / $dbu}]
    set name [string map {. _} $inst_name]_$pin_name
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins $inst_name/$pin_name] -location [list $x $y] \
      -buffer_name clkmem_$name -net_name clkmem_net_$name
    set input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    $input disconnect
    lappend inputs $input
  }
  detailed_placement
  estimate_parasitics -placement

  # Feed each branch from the root gate's output or the lane's buffer closest to the target
  # No net near these pins has the right edge, so the feeder may be far up the tree. The buffer is estimated at 45 ps.
  # Each branch loads its feeder and slows the registers below it, so the target is set again and every feeder
  # chosen again in three passes.
  set feeders [concat [list [list [[$gate findITerm GCLK] getNet] [pin_location [$gate findITerm GCLK]] \
    [late_arrival [get_pins [$gate getName]/GCLK]]]] $buffers]
  foreach pass {1 2 3} {
    lassign [lane_mean $lane] mean count
    set target [expr {$mean - $lead}]
    if {$pass == 3} {
      puts $report [format "lane %d with branches: mean late arrival %.1f ps, memory target %.1f ps" $lane $mean $target]
    }
    foreach branch $branches input $inputs {
      lassign $branch inst_name pin_name
      set pin [get_pins $inst_name/$pin_name]
      set buffer [$input getInst]
      $buffer swapMaster [$db findMaster BUFx8_ASAP7_75t_R]
      lassign [pin_location [$buffer findITerm Y]] branch_x branch_y
      set ranked {}
      foreach feeder $feeders {
        lassign $feeder net location arrival
        lassign $location x y
        set distance [expr {double(abs($x - $branch_x) + abs($y - $branch_y)) / $dbu}]
        set estimate [expr {$arrival + 45.0 + 0.2 * $distance}]
        lappend ranked [list [expr {abs($estimate - $target)}] $net]
      }
      lassign [closest_net $input $pin $ranked $target] error net arrival

      # Size the buffer down where the edge is early and up where it is late
      set size BUFx8_ASAP7_75t_R
      if {$arrival < $target - 8.0} {
        set other BUFx6f_ASAP7_75t_R
      } elseif {$arrival > $target + 8.0} {
        set other BUFx12_ASAP7_75t_R
      } else {
        set other {}
      }
      if {$other ne {}} {
        $buffer swapMaster [$db findMaster $other]
        estimate_parasitics -placement
        set resized [late_arrival $pin]
        if {abs($resized - $target) < $error} {
          set size $other
          set arrival $resized
        } else {
          $buffer swapMaster [$db findMaster $size]
        }
      }
      if {$pass == 3} {
        puts $report [format "  %s/%s through %s (%s) from %s: %.1f ps, %.1f ps ahead of the lane" $inst_name $pin_name \
          [$buffer getName] $size [$net getName] $arrival [expr {$mean - $arrival}]]
      }
    }
  }
}
estimate_parasitics -placement

# Report the lead of every memory clock pin before and after the branches
set lane_means [list [lindex [lane_mean 0] 0] [lindex [lane_mean 1] 0]]
foreach entry $leads_before {
  lassign $entry lane pin before
  set after [expr {[lindex $lane_means $lane] - [late_arrival [get_pins $pin]]}]
  set line [format "lead %s: %.1f ps before, %.1f ps after" $pin $before $after]
  puts $report $line
  puts "clock: $line"
}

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
