# Core outline from utilization

# Load the hooks of the tool in use
source $::env(FLOW_DIR_TME)tool_hooks.tcl

# Bar the excluded cells ahead of the floorplan step's timing repair, which sets no don't-use list of its own
set_dont_use $::env(DONT_USE_CELLS)

# Keep the memory collars' observe flip-flops through the floorplan's removal of dead logic
# Nothing reads them until the scan chains are stitched, and without the mark the step removed them with their
# XOR trees. The scan flop swap lifts the mark again.
set observe [get_cells -quiet {u_bank*.u_*.observe*}]
if {[llength $observe] != 20} {
  utl::error FLW 932 "found [llength $observe] observe flip-flops of the memory collars, expected 20"
}
set_dont_touch $observe

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard-cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the outline of release 1.2, which the NIC places twice and routes to
# The core was sized at 54% utilization of the placed area on the first netlist: 137.916 x 207.360 um, a 3:2
# core with its long side vertical, its height a whole number of steps of eight rows (2.16 um, a whole number
# of M4 track pitches, so the pins of memories flush with the north and south edges lie on M4 tracks), and a
# margin of one such step for the pins between core and die.
set width 137.916
set height 207.360
set margin 2.160
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

# Estimate the utilization of the kept core
# Scan flops, repair buffers, the scan-out gates and taps added 23% to the synthesized cell area at detailed
# placement of the first netlist (5,827 um2 placed with taps from 4,736 um2 synthesized).
set growth 1.23
set placed_area [expr {$growth * $cell_area}]
set core_area [expr {$width * $height}]

puts [format "floorplan: synthesized cells %.1f um2, placed estimate %.1f um2 (x%.2f)" $cell_area $placed_area $growth]
puts [format "floorplan: placed cells %.1f um2 + macros %.1f um2 = %.1f um2" $placed_area $macro_area [expr {$placed_area + $macro_area}]]
puts [format "floorplan: core %.3f x %.3f um, %.1f um2, estimated utilization %.1f%%" $width $height $core_area \
  [expr {100 * ($placed_area + $macro_area) / $core_area}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
