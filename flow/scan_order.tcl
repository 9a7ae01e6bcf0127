# Scan chain order from the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set scan_report [open $::env(REPORTS_DIR)/4_cts_scan.rpt w]

# A hop may climb this much in capture clock arrival when that saves wire
set arrival_tolerance 2.0

proc fast_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene fast -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((clk|axi_clk) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
    utl::error FLW 920 "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# First synchronizer stages: D comes from a reset port, directly or through buffers
proc synchronizer_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n axi_rst_n}} {
        return 1
      }
    }
    set driver [output_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Walk a chain back from its scan_out gate to the net that scan_in drives
proc chain_members {block chain} {
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    utl::error FLW 921 "no scan_out_gate_$chain"
  }
  set members {}
  set net [[$gate findITerm A] getNet]
  while {1} {
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 922 "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend members $inst
      set head [[$inst findITerm SI] getNet]
      set net $head
      if {[llength $members] > 20000} {
        utl::error FLW 923 "chain $chain does not end"
      }
      continue
    }
    # Repair may leave buffers or inverter pairs on a hop; the chain's polarity is free
    if {![string match BUF* $master] && ![string match INV* $master]} {
      utl::error FLW 924 "chain $chain: [$inst getName] ($master) stands between two scan flops"
    }
    set input [[$inst findITerm A] getNet]
    foreach bterm [$input getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        return [list $head [lreverse $members]]
      }
    }
    set net $input
  }
}

# Order items by falling clock arrival, taking the nearest among those within the tolerance of the latest left
# An item is a list of payload, place and arrival.
proc order_items {items start tolerance} {
  set sorted [lsort -real -decreasing -index 2 $items]
  set count [llength $sorted]
  set taken [lrepeat $count 0]
  set first 0
  set position $start
  set order {}
  while {[llength $order] < $count} {
    while {[lindex $taken $first]} {
      incr first
    }
    set latest [lindex $sorted $first 2]
    set best -1
    set best_distance {}
    for {set index $first} {$index < $count} {incr index} {
      set entry [lindex $sorted $index]
      if {[lindex $entry 2] < $latest - $tolerance} {
        break
      }
      if {[lindex $taken $index]} {
        continue
      }
      set gap [distance $position [lindex $entry 1]]
      if {$best < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    lset taken $best 1
    set entry [lindex $sorted $best]
    lappend order $entry
    set position [lindex $entry 1]
  }
  return $order
}

# Group flops by a key, each group placed at its centroid and timed by its latest flop
proc group_flops {flops key_index} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop $key_index] $flop
  }
  set items {}
  dict for {key members} $groups {
    set x 0.0
    set y 0.0
    set latest {}
    foreach flop $members {
      lassign [lindex $flop 1] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
      if {$latest eq {} || [lindex $flop 2] > $latest} {
        set latest [lindex $flop 2]
      }
    }
    set count [llength $members]
    lappend items [list $members [list [expr {$x / $count}] [expr {$y / $count}]] $latest]
  }
  return $items
}

# Order a chain leaf buffer by leaf buffer, then clock net by clock net, then flop by flop
# A hop inside one clock net shares the whole clock path, so only hops between nets carry skew and the derates
# of the paths that are not shared.
proc order_chain {flops start tolerance} {
  set order {}
  set position $start
  foreach leaf [order_items [group_flops $flops 4] $start $tolerance] {
    foreach net [order_items [group_flops [lindex $leaf 0] 3] $position $tolerance] {
      foreach flop [order_items [lindex $net 0] $position $tolerance] {
        lappend order $flop
        set position [lindex $flop 1]
      }
    }
  }
  return $order
}

# Clock net of a flop and the net ahead of its clock gate, if any
proc clock_nets {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf $net
  set driver [output_driver $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set leaf [[[$driver getInst] findITerm CLK] getNet]
  }
  list [$net getName] [$leaf getName]
}

# Sum a chain's hop lengths in um, count hops between clock nets and between leaves, and find the largest climb
proc hop_figures {order start dbu} {
  set length [distance $start [lindex $order 0 1]]
  set nets 0
  set leaves 0
  set worst 0.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set launch [lindex $order [expr {$index - 1}]]
    set capture [lindex $order $index]
    set length [expr {$length + [distance [lindex $launch 1] [lindex $capture 1]]}]
    if {[lindex $launch 3] ne [lindex $capture 3]} {
      incr nets
    }
    if {[lindex $launch 4] ne [lindex $capture 4]} {
      incr leaves
    }
    set worst [expr {max($worst, [lindex $capture 2] - [lindex $launch 2])}]
  }
  list [expr {double($length) / $dbu}] $nets $leaves $worst
}

estimate_parasitics -placement
puts $scan_report "Scan order from clock arrivals at the fast corner, tolerance $arrival_tolerance ps"
puts $scan_report "Hops between clock nets and between leaves, wire in um and largest climb in ps, before and after"
puts $scan_report [format "%-6s %6s %10s %10s %8s %8s %8s %8s %8s %8s" chain flops wire after nets after \
  leaves after climb after]
set totals [lrepeat 7 0]
set touched_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [chain_members $block $chain] head members
  set port [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set start [list [expr {([$port xMin] + [$port xMax]) / 2}] [expr {([$port yMin] + [$port yMax]) / 2}]]

  # Read each flop's place, clock arrival and clock nets
  set flops {}
  foreach inst $members {
    lappend flops [concat [list $inst [centre $inst] [fast_arrival [get_pins [$inst getName]/CLK]]] [clock_nets $inst]]
  }
  set before [hop_figures $flops $start $dbu]

  # Order by arrival, keeping first synchronizer stages off both ends
  set order [order_chain $flops $start $arrival_tolerance]
  foreach end {0 end} neighbour {1 end-1} {
    if {[synchronizer_stage [lindex $order $end 0]]} {
      set moved [lindex $order $end]
      lset order $end [lindex $order $neighbour]
      lset order $neighbour $moved
      puts $scan_report "chain $chain: synchronizer stage [[lindex $moved 0] getName] moved off the chain's end"
    }
  }
  set after [hop_figures $order $start $dbu]

  # Restitch from scan_in to the scan_out gate
  set previous $head
  foreach entry $order {
    set si [[lindex $entry 0] findITerm SI]
    lappend touched_nets [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }
  set gate [$block findInst scan_out_gate_$chain]
  set gate_input [$gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous

  # Move the scan_out gate and its port buffer beside the new last flop
  set box [[lindex $order end 0] getBBox]
  foreach name [list scan_out_gate_$chain scan_out_buffer_$chain] {
    set inst [$block findInst $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }

  set figures [list [llength $order]]
  foreach value_before $before value_after $after {
    lappend figures $value_before $value_after
  }
  puts $scan_report [format "%-6d %6d %10.1f %10.1f %8d %8d %8d %8d %8.1f %8.1f" $chain {*}$figures]
  set totals [lmap total $totals value [lrange $figures 0 end-2] {expr {$total + $value}}]
}
puts $scan_report [format "%-6s %6d %10.1f %10.1f %8d %8d %8d %8d" total {*}$totals]

# Remove buffers and inverters that drove only a scan input of the old order
set removed 0
set pending [lsort -unique $touched_nets]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver [output_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {!([string match BUF* $master] || [string match INV* $master]) || [$inst isDoNotTouch]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend pending $input
}
puts $scan_report "$removed buffers of the old order removed"
close $scan_report
detailed_placement
estimate_parasitics -placement
puts "scan: chains reordered, report in $::env(REPORTS_DIR)/4_cts_scan.rpt"
