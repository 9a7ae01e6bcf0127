# Setup and hold by endpoint at a chosen period
# Usage: PERIOD_RUN=build/signoff-full/timing/func/SS PERIOD_PS=1000 PERIOD_ROOT=. PERIOD_SETUP_BOUND_PS=300 PERIOD_HOLD_BOUND_PS=25 \
#   openroad -no_splash -no_init -exit scripts/period_timing.tcl

# Read the libraries, database and parasitics of one corner of a sign-off run
set run $::env(PERIOD_RUN)/sta.tcl
if {![file exists $run]} {
  puts "period_timing: FAIL no sign-off run at $run"
  exit 2
}
namespace eval ::so {}
foreach line [split [exec grep -E {^set ::so::(libs|odb|spef|vars) } $run] \n] {
  eval $line
}
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

# Apply the functional constraints at the chosen period, as sign-off reads them
foreach {name value} $::so::vars {
  set ::env($name) $value
}
set ::clk_period $::env(PERIOD_PS)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PERIOD_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
if {abs($period - $::clk_period) > 0.01} {
  puts "period_timing: FAIL clk has period $period, not $::clk_period"
  exit 2
}
puts "period_timing: corner $::env(SIGNOFF_CORNER) clk $period ps axi_clk [get_property [get_clocks axi_clk] period] ps"

# Name a pin's cell master, or the port
proc master_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Name a path's clock at one end, or none for an unclocked port
proc clock_name {path_end property} {
  if {[catch {get_full_name [get_property $path_end $property]} name]} {
    return none
  }
  return $name
}

# Report the worst and total negative slack, then every endpoint under its side's bound, worst path each
foreach {side label} {max setup min hold} {
  puts [format "period_timing: %s worst %.1f ps TNS %.1f ps" $label [worst_slack -$side] [total_negative_slack -$side]]
  set bound [expr {$::env(PERIOD_[string toupper $label]_BOUND_PS) + 0.0}]
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $bound] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set launch [clock_name $path_end startpoint_clock]
    set capture [clock_name $path_end endpoint_clock]
    puts [join [list endpoint $label [format %.1f [get_property $path_end slack]] \
      [get_full_name $start] [master_of $start] [get_full_name $end] [master_of $end] \
      $launch $capture] \t]
    incr count
  }
  puts "period_timing: $label endpoints under $bound ps: $count"
}
puts "period_timing: DONE"
