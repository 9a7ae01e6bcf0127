# Pins of release 1.2

# Place every signal pin on the layer and rectangle of release 1.2's abstract
# The NIC routes to both placed macros, so a pin that moved would break its wiring.
source $::env(FLOW_DIR_TME)pins_release_1_2.tcl
foreach entry $release_1_2_pins {
  lassign $entry name layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Fail on a signal pin of the netlist that the table leaves out
set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 930 "pin [$bterm getName] is not in release 1.2's pin table"
  }
}
puts "pins: [llength $release_1_2_pins] pins placed from release 1.2's table, $signal_pins signal pins in the netlist"
if {[llength $release_1_2_pins] != $signal_pins} {
  utl::error FLW 931 "release 1.2's pin table holds [llength $release_1_2_pins] pins and the netlist $signal_pins"
}
