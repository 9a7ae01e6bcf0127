# Core outline from utilization

# Load the hooks of the tool in use
source $::env(FLOW_DIR_TME)tool_hooks.tcl

# Bar the excluded cells ahead of the floorplan step's timing repair, which sets no don't-use list of its own
set_dont_use $::env(DONT_USE_CELLS)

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

# Grow the synthesized cell area to the placed one
# Scan flops, repair buffers, the scan-out gates and taps add 23% to the synthesized cell area at detailed
# placement (5,827 um2 placed with taps from 4,736 um2 synthesized), so the outline is sized on that.
set growth 1.23
set placed_area [expr {$growth * $cell_area}]

# Size a 3:2 core, long side vertical, at 54% utilization of the placed area
set utilization 0.54
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / 1.5)}]
set height [expr {1.5 * $width}]

# Snap the width to the placement site and the height to steps of eight rows
# Eight rows (2.16 um) are a whole number of M4 track pitches (0.048 um), so the pins of memories
# flush with the core's north and south edges lie on M4 tracks and the router can reach them.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set step [expr {8 * $row_height}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {round($height / $step) * $step}]

# Leave a margin of the same step for pins between core and die
set margin $step
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "floorplan: synthesized cells %.1f um2, placed estimate %.1f um2 (x%.2f)" $cell_area $placed_area $growth]
puts [format "floorplan: placed cells %.1f um2 + macros %.1f um2 = %.1f um2" $placed_area $macro_area [expr {$placed_area + $macro_area}]]
puts [format "floorplan: core area %.1f um2 at %.0f%% utilization" $core_area [expr {100 * $utilization}]]
puts [format "floorplan: core %.3f x %.3f um (3:2, vertical), die %.3f x %.3f um" $width $height $die_width $die_height]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
