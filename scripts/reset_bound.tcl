# Reset inputs against their bound, with the clock latency left out at both ends
# Usage: PERIOD_RUN=build/signoff-full/timing/func/SS PERIOD_PS=1000 PERIOD_ROOT=. RESET_BUDGET_PS=600 \
#   openroad -no_splash -no_init -exit scripts/reset_bound.tcl

# Read the libraries, database and parasitics of one corner of a sign-off run
set run $::env(PERIOD_RUN)/sta.tcl
if {![file exists $run]} {
  puts "reset_bound: FAIL no sign-off run at $run"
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

# Apply the functional constraints at the chosen period
foreach {name value} $::so::vars {
  set ::env($name) $value
}
set ::clk_period $::env(PERIOD_PS)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PERIOD_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Time each reset from the port's own arrival: the bound less the outside budget must cover the path inside
# The port budget counts from the mean clock arrival at the registers, and the bound drops the capturing clock's
# latency, so sign-off's slack carries the launch side's latency alone. Taking the time inside the block from the
# port's arrival leaves the latency out at both ends.
set budget [expr {$::env(RESET_BUDGET_PS) + 0.0}]
set status 0
foreach port {rst_n axi_rst_n} {
  set paths [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "reset_bound: FAIL no timed path from $port"
    exit 2
  }
  foreach path_end $paths {
    set points [get_property $path_end points]
    set at_port [get_property [lindex $points 0] arrival]
    set inside [expr {[get_property [lindex $points end] arrival] - $at_port}]
    set slack [get_property $path_end slack]
    set own [expr {$slack + $at_port - $budget}]
    puts [format "reset_bound: %-9s to %-58s inside %6.1f ps, sign-off slack %7.1f ps, slack from the port %7.1f ps" \
      $port [get_full_name [get_property $path_end endpoint]] $inside $slack $own]
    if {$own < 0} {
      set status 1
    }
  }
}
puts "reset_bound: [expr {$status ? {FAIL} : {PASS}}]"
exit $status
