# Workload activity on the timer's nets

# Annotate each input port and each net's driver from an activity file, then report the counts under a tag
# Activity is set on pins, because read_vcd matches only the ports of a flat netlist.
proc read_power_activity {path tag} {
  set activity_file [open $path]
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
        puts "$tag: no driver for net $name"
      }
      continue
    }
    set_power_activity $option $pins -density $density -duty $duty
    incr annotated
  }
  close $activity_file
  puts "$tag: activity set on $annotated nets, $missing nets without a driver"
}

# Read the functional constraints at a period in ps and check that the timer took it
proc read_period_constraints {sdc period tag} {
  set ::clk_period $period
  read_sdc $sdc
  set timed [get_property [get_clocks clk] period]
  puts "$tag: clk period $timed ps"
}
