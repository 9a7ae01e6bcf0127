# Standard-cell power of one activity window

source [file join [file dirname [info script]] power_activity.tcl]

# Load the routed design at the power corner
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design tme
read_spef $::env(POWER_SPEF)
read_period_constraints $::env(POWER_SDC) $::env(POWER_PERIOD_PS) idle_power
report_parasitic_annotation

# Count the outputs that drive nothing, such as the spare cells', which have no wire to annotate
# The timer counts each open output as a driver without parasitics.
set open_outputs 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] <= 1 && \
      [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr open_outputs
  }
}
puts "idle_power: $open_outputs outputs drive nothing"

# Annotate the window's activity
read_power_activity $::env(POWER_ACTIVITY) idle_power
report_activity_annotation

# Report by group, then by instance
report_power -digits 6
report_power -instances [get_cells *] -digits 8 > $::env(POWER_INSTANCES)
puts "idle_power: instances written to $::env(POWER_INSTANCES)"
