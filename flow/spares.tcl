# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set halo_x [expr {round($::env(SPARE_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(SPARE_HALO_Y) * $dbu)}]
set spare_report [open $::env(REPORTS_DIR)/3_3_spares.rpt w]

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc overlaps {lx ux spans} {
  foreach span $spans {
    if {$lx < [lindex $span 1] && $ux > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# Read the mix, one role and master for each cell of a cluster
set mix {}
set cluster_width 0
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] role master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "spare master $master_name not found"
  }
  lappend mix $role $master
  incr cluster_width [$master getWidth]
}
foreach role {flop tie0} {
  if {![dict exists $mix $role]} {
    utl::error FLW 941 "SPARE_CELLS has no $role"
  }
}

# Collect macro keep-outs and the core
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

# Count the logic cells of the global placement in square bins
array unset ::spare_cells
array set ::spare_cells {}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  incr ::spare_cells($column,$row)
  incr logic
}

set columns [expr {[$core dx] / $bin + 1}]
set rows [expr {[$core dy] / $bin + 1}]
set free_bins 0

# Count every bin outside the macros and their halos once more
# The tree builder, clock repair and hold repair put cells where no logic stood at this placement (a leaf buffer
# 21 um from every cluster of a cover of the logic alone), so the cover takes in the whole free core.
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
    set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
    set free 1
    foreach box $keepouts {
      lassign $box lx ly ux uy
      if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
        set free 0
        break
      }
    }
    if {$free} {
      incr ::spare_cells($column,$row)
      incr free_bins
    }
  }
}

# List the candidate centres: bin centres clear of every macro and its halo by half a cluster
set reach [expr {$radius / $bin}]
set candidates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
    set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
    set clear 1
    foreach box $keepouts {
      lassign $box lx ly ux uy
      if {$x > $lx - $cluster_width && $x < $ux + $cluster_width && $y > $ly - $bin && $y < $uy + $bin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend candidates [list $column $row]
    }
  }
}

# Bins within the radius of a candidate, centre to centre
set ::spare_disk {}
for {set dx -$reach} {$dx <= $reach} {incr dx} {
  for {set dy -$reach} {$dy <= $reach} {incr dy} {
    if {($dx * $dx + $dy * $dy) * $bin * $bin <= $radius * $radius} {
      lappend ::spare_disk $dx $dy
    }
  }
}
proc cover {column row} {
  set count 0
  foreach {dx dy} $::spare_disk {
    set key [expr {$column + $dx}],[expr {$row + $dy}]
    if {[info exists ::spare_cells($key)]} {
      incr count $::spare_cells($key)
    }
  }
  return $count
}

# Choose centres greedily until every logic cell lies within the radius of one
# Only candidates near the last choice lose cover, so only those are counted again. The flow sources this file
# inside a procedure, so the tables that the procedures share are global.
array set gain {}
foreach candidate $candidates {
  set gain([join $candidate ,]) [cover {*}$candidate]
}
set centres {}
set covered 0
set total [expr {$logic + $free_bins}]
while {$covered < $total} {
  set best {}
  set best_gain 0
  foreach candidate $candidates {
    set key [join $candidate ,]
    if {$gain($key) > $best_gain} {
      set best $candidate
      set best_gain $gain($key)
    }
  }
  if {$best eq {}} {
    utl::error FLW 942 "[expr {$total - $covered}] cells or free bins lie beyond $::env(SPARE_RADIUS) um of every candidate centre"
  }
  lassign $best column row
  foreach {dx dy} $::spare_disk {
    set key [expr {$column + $dx}],[expr {$row + $dy}]
    if {[info exists ::spare_cells($key)]} {
      unset ::spare_cells($key)
    }
  }
  incr covered $best_gain
  lappend centres $best
  foreach candidate $candidates {
    lassign $candidate other_column other_row
    if {abs($other_column - $column) <= 2 * $reach && abs($other_row - $row) <= 2 * $reach} {
      set gain([join $candidate ,]) [cover $other_column $other_row]
    }
  }
}
puts $spare_report [format "spares: %d logic cells and %d free bins covered by %d clusters within %.1f um" $logic $free_bins \
  [llength $centres] $::env(SPARE_RADIUS)]

# Collect the free spans of each row: row extent less fixed cells, blockages and macro keep-outs
set fixed_boxes $keepouts
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach fixed $fixed_boxes {
    lassign $fixed lx ly ux uy
    if {$ly < [$box yMax] && $uy > [$box yMin]} {
      lappend taken [list $lx $ux]
    }
  }
  lappend ::spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $taken]
}

# Find the legal start nearest a centre for a cluster's width, on the site grid
proc legal_spot {x y width} {
  set best {}
  foreach entry $::spare_rows {
    lassign $entry row lx ly ux uy taken
    set distance_y [expr {abs(($ly + $uy) / 2 - $y)}]
    if {$best ne {} && $distance_y >= [lindex $best 0]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {$lx + (($x - $width / 2 - $lx) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set left [expr {$start + $shift}]
      if {$left < $lx || $left + $width > $ux || [overlaps $left [expr {$left + $width}] $taken]} {
        continue
      }
      set distance [expr {hypot($distance_y, abs($left + $width / 2 - $x))}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $row $left $ly]
      }
      break
    }
  }
  return $best
}

# Collect the scan chains, walked back from their scan-out gates
proc chain_members {block chain} {
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    utl::error FLW 943 "no scan_out_gate_$chain"
  }
  set members {}
  set net [[$gate findITerm A] getNet]
  while {1} {
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 944 "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
      continue
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      utl::error FLW 945 "chain $chain: [$inst getName] ($master) stands between two scan flops"
    }
    set input [[$inst findITerm A] getNet]
    foreach bterm [$input getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        return $members
      }
    }
    set net $input
  }
}
set chain_count 8
set chains {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [chain_members $block $chain]
  lappend chains $members
  incr total [llength $members]
}

# Give each chain a quota so that the lengths stay within one flop of each other
set final_total [expr {$total + [llength $centres]}]
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend order [list $chain [llength [lindex $chains $chain]]]
}
set order [lsort -integer -decreasing -index 1 $order]
set quotas [lrepeat $chain_count 0]
set index 0
foreach entry $order {
  lassign $entry chain length
  set target [expr {$final_total / $chain_count + ($index < $final_total % $chain_count ? 1 : 0)}]
  if {$target < $length} {
    utl::error FLW 946 "chain $chain already holds $length flops, more than its share of $target"
  }
  lset quotas $chain [expr {$target - $length}]
  incr index
}

# Place each cluster and build it
set clusters {}
set cluster 0
foreach centre $centres {
  lassign $centre column row
  set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
  set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
  set spot [legal_spot $x $y $cluster_width]
  if {$spot eq {}} {
    utl::error FLW 947 "no free row span near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
  lassign $spot moved site_row left bottom
  set prefix [format "spare_c%02d" $cluster]
  set insts {}
  foreach {role master} $mix {
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [$site_row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus LOCKED
    incr left [$master getWidth]
    dict set insts $role $inst
  }

  # Mark the span taken in its row
  set index 0
  foreach entry $::spare_rows {
    if {[lindex $entry 0] eq $site_row} {
      set taken [lindex $entry 5]
      lappend taken [list [expr {$left - $cluster_width}] $left]
      lset ::spare_rows $index 5 $taken
      break
    }
    incr index
  }

  # Tie every input to the cluster's tie cells, the first half of the inputs to the first and the rest to the second
  set ties {}
  foreach {role inst} $insts {
    if {[string match tie* $role]} {
      set net [odb::dbNet_create $block ${prefix}_${role}_out]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ties $net
    }
  }
  set inputs {}
  foreach {role inst} $insts {
    if {[string match tie* $role]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$role eq "flop" && [$mterm getName] ne "D"} {
        continue
      }
      lappend inputs $iterm
    }
  }
  set half [expr {([llength $inputs] + 1) / 2}]
  set position 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {[llength $ties] > 1 && $position >= $half ? 1 : 0}]]
    incr position
  }
  lappend clusters [list $prefix $insts [expr {double($moved) / $dbu}]]
  incr cluster
}

# Find the region clock above a register, past local clock gates up to a root gate or the port
proc region_clock {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[string match {u_clock_reset.u_*gate*} [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm CLK] getNet]
  }
  return $net
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pair flops and chains nearest first, within each chain's quota
set pairs {}
set cluster 0
foreach entry $clusters {
  set flop [dict get [lindex $entry 1] flop]
  lassign [centre $flop] x y
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set nearest {}
    foreach member [lindex $chains $chain] {
      lassign [centre $member] member_x member_y
      set distance [expr {hypot($member_x - $x, $member_y - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $member]
      }
    }
    lappend pairs [list [lindex $nearest 0] $cluster $chain [lindex $nearest 1]]
  }
  incr cluster
}
set placed {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance cluster chain member
  if {[dict exists $placed $cluster] || [lindex $quotas $chain] == 0} {
    continue
  }
  lset quotas $chain [expr {[lindex $quotas $chain] - 1}]
  dict set placed $cluster [list $chain $member $distance]
}

# Stitch each spare flop into its chain ahead of its nearest member, on that member's scan enable and region clock
foreach entry $clusters {
  lassign $entry prefix insts moved
  set cluster [scan [string range $prefix 7 end] %d]
  lassign [dict get $placed $cluster] chain member distance
  set flop [dict get $insts flop]
  set scan_in [$member findITerm SI]
  set link [$scan_in getNet]
  set output [odb::dbNet_create $block ${prefix}_scan]
  [$flop findITerm QN] connect $output
  $scan_in disconnect
  $scan_in connect $output
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect [[$member findITerm SE] getNet]
  set clock [region_clock [[$member findITerm CLK] getNet]]
  [$flop findITerm CLK] connect $clock
  puts $spare_report [format "%s: moved %.1f um from its centre, chain %d ahead of %s (%.1f um), clock %s" $prefix \
    $moved $chain [$member getName] [expr {$distance / $dbu}] [$clock getName]]
}

# Keep the spares and their ties out of repair
foreach entry $clusters {
  foreach {role inst} [lindex $entry 1] {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_c*_tie* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect
close $spare_report
puts "spares: [llength $clusters] clusters of [expr {[llength $mix] / 2}] cells, report in\
  $::env(REPORTS_DIR)/3_3_spares.rpt"
