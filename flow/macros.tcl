# Macro groups of the two bank lanes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# Size each pin-side channel so that its rows keep 14 um for taps after the halos
set site_width [[lindex [$block getRows] 0] getSpacing]
set min_row [expr {14.0 * $dbu}]
set channel [expr {int(ceil(($min_row + 2 * $halo_x) / double($site_width)) + 1) * $site_width}]
puts [format "macros: pin-side channel %.3f um (14 um of rows, halo %.3f um each side)" \
  [expr {double($channel) / $dbu}] [expr {double($halo_x) / $dbu}]]

proc find_macro {block path} {
  set inst [$block findInst $path]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "macro $path not found"
  }
  return $inst
}

# Place each group from the east edge westwards: two key memories, entry memory, meta memory
foreach bank {0 1} {
  set rams [list u_bank$bank.u_key_ram1.u_macro u_bank$bank.u_key_ram0.u_macro u_bank$bank.u_entry_ram.u_macro]
  set meta u_bank$bank.u_meta_ram.u_macro
  set east $core_ux

  foreach path $rams {
    set inst [find_macro $block $path]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {$east - $width}]
    if {$bank == 0} {
      set y [expr {$core_uy - $height}]
      set inner_y $y
    } else {
      set y $core_ly
      set inner_y [expr {$y + $height}]
    }
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at %.3f %.3f R0" $path [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set east [expr {$x - $channel}]
  }

  # Align the meta memory with the group's inner edge, next to the commit logic in the middle band
  set inst [find_macro $block $meta]
  set master [$inst getMaster]
  set x [expr {$east - [$master getWidth]}]
  if {$bank == 0} {
    set y $inner_y
  } else {
    set y [expr {$inner_y - [$master getHeight]}]
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at %.3f %.3f R0" $meta [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Block row pieces under 14 um that the halos leave beside a macro, as they would get no taps
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_ly [$box yMin]
  set row_uy [$box yMax]
  set cuts {}
  foreach macro $macros {
    lassign $macro lx ly ux uy
    if {$ly < $row_uy && $uy > $row_ly} {
      lappend cuts [list $lx $ux]
    }
  }
  if {$cuts eq {}} {
    continue
  }
  set cuts [lsort -integer -index 0 $cuts]
  set start [$box xMin]
  set pieces {}
  foreach cut $cuts {
    lassign $cut lx ux
    if {$lx > $start} {
      lappend pieces [list $start $lx]
    }
    set start [expr {max($start, $ux)}]
  }
  if {$start < [$box xMax]} {
    lappend pieces [list $start [$box xMax]]
  }
  foreach piece $pieces {
    lassign $piece lx ux
    if {$ux - $lx < $min_row} {
      odb::dbBlockage_create $block $lx $row_ly $ux $row_uy
      incr blocked
    }
  }
}
puts "macros: $blocked short row pieces blocked"
