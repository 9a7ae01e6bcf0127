# Standard-cell power of one activity window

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
read_sdc $::env(POWER_SDC)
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

# Annotate each input port and each net's driver with the window's activity
# Activity is set on pins, because read_vcd matches only the ports of a flat netlist.
set activity_file [open $::env(POWER_ACTIVITY)]
set annotated 0
set missing 0
while {[gets $activity_file line] >= 0} {
  lassign $line name kind density duty
  if {$kind eq "port"} {
    set pins [get_ports -quiet $name]
    set option -input_ports
  } else {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
    set option -pins
  }
  if {[llength $pins] == 0} {
    if {[incr missing] <= 5} {
      puts "idle_power: no driver for net $name"
    }
    continue
  }
  set_power_activity $option $pins -density $density -duty $duty
  incr annotated
}
close $activity_file
puts "idle_power: activity set on $annotated nets, $missing nets without a driver"
report_activity_annotation

# Report by group, then by instance
report_power -digits 6
report_power -instances [get_cells *] -digits 8 > $::env(POWER_INSTANCES)
puts "idle_power: instances written to $::env(POWER_INSTANCES)"
