# Root clock gates and memory clock pins

# Load the hooks of the tool in use
source $::env(FLOW_DIR_TME)tool_hooks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock entry on the south edge
set entry [lindex [[$block findBTerm clk] getBPins] 0]
set entry_box [$entry getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2}]

# Line the root gates up in the second row above the clock entry
# The trunk from the entry then ends at the gates, so that everything below a closed gate stops at idle.
set gates {}
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset.u_*gate*.u_cell} [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 910 "no root clock gates found in u_clock_reset"
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set width 0
foreach inst $gates {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {$entry_x - $width / 2}]
set y [expr {[[$block getCoreArea] yMin] + $row_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "clock: %s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr x [[$inst getMaster] getWidth]
}
detailed_placement

# Keep the gates where they stand, since the tree builder moves cells that it did not place
foreach inst $gates {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# Take the memory clock pins off the tree, to be hung on it ahead of their lane after the tree is built
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeregfile_128x64}} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::memory_clock_pins] memory clock pins taken off the tree"

# Free the spare flops for the tree builder, which stops on a dont_touch sink
foreach inst [$block getInsts] {
  if {[string match spare_c*_flop [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
