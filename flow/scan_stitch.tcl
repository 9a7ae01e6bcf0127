# Scan chain stitch by location

set block [ord::get_db_block]
set chain_count 8

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 903 "only $total scan flops"
}

# Order them in a serpentine over sixteen horizontal bands, so that each chain covers about two
set core [$block getCoreArea]
set band_count [expr {2 * $chain_count}]
set band_height [expr {double([$core dy]) / $band_count}]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set band [expr {min($band_count - 1, int(($y - [$core yMin]) / $band_height))}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  lappend keyed [list $band $along $inst]
}
set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

# Find first synchronizer stages: their D comes from a reset port, directly or through buffers
proc driven_by_reset {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n axi_rst_n}} {
        return 1
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Find the scan-out gate and buffer cells and the test mode
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if {$and_master eq "NULL" || $buffer_master eq "NULL"} {
  utl::error FLW 906 "no AND2x2_ASAP7_75t_R or BUFx4_ASAP7_75t_R in the libraries"
}
set scan_mode [[$block findBTerm scan_mode] getNet]

# Cut the order into chains of equal length and stitch each from scan_in to scan_out
set port_buffers {}
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  foreach entry [lrange $ordered $start [expr {$start + $length - 1}]] {
    lappend members [lindex $entry 2]
  }
  set start [expr {$start + $length}]

  # Keep a first synchronizer stage off the end of the chain
  set last [lindex $members end]
  if {[driven_by_reset [[$last findITerm D] getNet]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
    puts "scan: chain $chain ends one flop earlier than its order, past a synchronizer's first stage"
  }

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Gate scan_out with scan_mode, so that it reads 0 in functional operation
  # A chain may end on a flop without a reset, whose output stays unknown after reset.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  set box [[lindex $members end] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated

  # Drive the port through a buffer of its own
  # The port is constant under the flow's case analysis, so the flow's port buffering passes it by; dont_touch keeps this one.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $buffered

  # Move scan_out off its tie onto the buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $buffered
  lappend port_buffers $buffer
  if {[llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $chain has $length flops, scan_in\[$chain\] to scan_out\[$chain\] through [$gate getName]"
}

# Tie the new cells to the supplies, then keep the port buffers
global_connect
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
