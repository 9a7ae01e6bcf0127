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

# Mean late arrival over a fixed sample of a lane's registers
proc sample_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# Hang each memory clock pin on a buffer of its own, ahead of its lane's registers at SS by the lane's lead
# Setup into and out of the memories would balance only with the memories clocked 60 to 160 ps after their lanes,
# which hold at the memory inputs cannot take. Each lane's lead is the smallest at which no memory input of the
# lane falls below the 15 ps hold margin at FF without hold buffers, as make memory-lead measures it on the routed
# layout. On release 2.0's trial layouts, which differ only from the tree on, lane 0's derivation stayed near 58 ps
# where its pins landed. Lane 1's fell as its lead rose (69 to 71 ps at a lead of 52 ps, 57 to 60 ps at 67 to 74 ps),
# and meets its lead near 62 ps (run record r25_release_2_0).
set leads {0 56.0 1 62.0}
set sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
estimate_parasitics -placement
foreach lane {0 1} {
  lassign [lane_mean $lane] mean count
  set gate [$block findInst u_clock_reset.u_gate_lane$lane.u_cell]
  set root [[$gate findITerm GCLK] getNet]
  set buffers [branch_buffers $block [$gate getName]]
  puts $report [format "lane %d: %d registers, mean late arrival %.1f ps, %d tree buffers" \
    $lane $count $mean [llength $buffers]]

  # Put the buffer 3 um outside the macro beside its pin, clear of the halo
  set branches {}
  set inputs {}
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    if {![string match u_bank$lane.* $inst_name]} {
      continue
    }
    set memory [$block findInst $inst_name]
    set iterm [$memory findITerm $pin_name]
    $iterm connect $root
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
    set memory_buffer [[[$iterm getNet] getFirstOutput] getInst]
    set input [$memory_buffer findITerm A]
    $input disconnect
    lappend branches [list $inst_name $pin_name $memory_buffer]
    lappend inputs $input
  }
  detailed_placement
  estimate_parasitics -placement

  # Choose feeder and buffer size together for each branch
  # Each branch loads its feeder and slows the registers below it, so the target is set again and every branch
  # chosen again in three passes. The feeders are the root gate's output and the lane's tree buffers. The estimate
  # of 45 ps for the buffer and 0.2 ps/um of wire ran 20 to 30 ps early on long branches, so each pass corrects
  # it by the mean error of the branches timed in the pass before.
  set feeders [concat [list [list $root [pin_location [$gate findITerm GCLK]] \
    [late_arrival [get_pins [$gate getName]/GCLK]]]] $buffers]
  set bias 0.0
  # A branch on an early tree net also delays the registers below that net, so each candidate is judged against the
  # lane's mean as it stands with the candidate in place, read on every 16th register and corrected to the whole lane.
  set registers [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" u_bank$lane.*] -filter "name == CLK"]]
  set sample {}
  for {set index 0} {$index < [llength $registers]} {incr index 16} {
    lappend sample [lindex $registers $index]
  }
  foreach pass {1 2 3} {
    lassign [lane_mean $lane] mean count
    set target [expr {$mean - [dict get $leads $lane]}]
    set offset [expr {$mean - [sample_mean $sample] - [dict get $leads $lane]}]
    set errors {}
    foreach branch $branches input $inputs {
      lassign $branch inst_name pin_name buffer
      set pin [get_pins $inst_name/$pin_name]
      lassign [pin_location [$buffer findITerm Y]] branch_x branch_y

      # Rank the feeders by their estimated arrival
      set ranked {}
      foreach feeder $feeders {
        lassign $feeder net location arrival
        lassign $location x y
        set distance [expr {double(abs($x - $branch_x) + abs($y - $branch_y)) / $dbu}]
        set estimate [expr {$arrival + 45.0 + 0.2 * $distance + $bias}]
        lappend ranked [list [expr {abs($estimate - $target)}] $net $estimate]
      }
      set ranked [lrange [lsort -real -index 0 $ranked] 0 15]

      # Time the sixteen best feeders with a middle size, then every size on the three nearest that arrive early
      # and the two nearest that arrive late
      # The weak sizes add delay on an early feeder, to fill the gaps between tree levels that left release 1.1's
      # lane 0 up to 40 ps from its derived lead. Taking the nearest feeders alone, early or late, left memory
      # pins of release 2.0's trial layouts 10 to 26 ps late, with an early tree level a weak size from the aim.
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      set coarse {}
      $buffer swapMaster [$db findMaster BUFx6f_ASAP7_75t_R]
      foreach candidate $ranked {
        lassign $candidate rank net estimate
        $input connect $net
        estimate_parasitics -placement
        set aim [expr {[sample_mean $sample] + $offset}]
        lappend coarse [list [expr {[late_arrival $pin] - $aim}] $net $estimate]
        $input disconnect
      }
      set early {}
      set late {}
      foreach candidate $coarse {
        if {[lindex $candidate 0] < 0} {
          lappend early [lreplace $candidate 0 0 [expr {-[lindex $candidate 0]}]]
        } else {
          lappend late $candidate
        }
      }
      set nearest [concat [lrange [lsort -real -index 0 $early] 0 2] [lrange [lsort -real -index 0 $late] 0 1]]
      set best {}
      foreach candidate $nearest {
        lassign $candidate rank net estimate
        foreach size $sizes {
          $buffer swapMaster [$db findMaster $size]
          $input connect $net
          estimate_parasitics -placement
          set arrival [late_arrival $pin]
          set aim [expr {[sample_mean $sample] + $offset}]
          set error [expr {abs($arrival - $aim)}]
          if {$best eq {} || $error < [lindex $best 0]} {
            set best [list $error $size $net $arrival $estimate $aim]
          }
          $input disconnect
        }
      }
      lassign $best error size net arrival estimate aim
      $buffer swapMaster [$db findMaster $size]
      $input connect $net
      estimate_parasitics -placement
      lappend errors [expr {$arrival - $estimate + $bias}]
      if {$pass == 3} {
        puts $report [format "  %s/%s through %s (%s) from %s: %.1f ps, aim %.1f ps" $inst_name $pin_name \
          [$buffer getName] $size [$net getName] $arrival $aim]
      }
    }
    set bias [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    puts $report [format "lane %d pass %d: estimate error %.1f ps on average" $lane $pass $bias]
  }
}
estimate_parasitics -placement

# Report the lead of every memory clock pin
set lane_means [list [lindex [lane_mean 0] 0] [lindex [lane_mean 1] 0]]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  set lane [string index [lindex [split $inst_name .] 0] end]
  set line [format "lead %s/%s: %.1f ps" $inst_name $pin_name \
    [expr {[lindex $lane_means $lane] - [late_arrival [get_pins $inst_name/$pin_name]]}]]
  puts $report $line
  puts "clock: $line"
}

# Reorder the scan chains by clock arrival before hold repair
source $::env(FLOW_DIR_TME)scan_order.tcl

# Keep the spare flops out of repair again, now that they hang on the tree
foreach inst [$block getInsts] {
  if {[string match spare_c*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)

# Move the logic of paths under the margin to LVT ahead of repair, which then sizes and buffers what remains
# Repair keeps off SLVT, which the step after global routing gives only to the paths that LVT leaves short.
source $::env(FLOW_DIR_TME)vt_assign.tcl
file delete $::env(REPORTS_DIR)/vt_swaps.tsv
vt_assign lvt $::env(VT_LVT_MARGIN) cts $::env(REPORTS_DIR)/vt_swaps.tsv

# Repair setup, and hold to the uncertainty only, then legalize
# Placement estimates read hold 6 to 14 ps worse than sign-off on average where hold buffers go, so the hold
# margin is kept for the repair after global routing, whose estimates correlate (run record r19_hold_buffers).
set hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) 0
repair_timing_helper
set ::env(HOLD_SLACK_MARGIN) $hold_margin
detailed_placement
estimate_parasitics -placement

# Report slack by corner
foreach scene {slow fast} {
  puts $report [format "%s: worst setup %.1f ps, worst hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $report [format "total negative setup %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts "clock: report in $::env(REPORTS_DIR)/4_cts_clock.rpt"
