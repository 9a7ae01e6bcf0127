# Setup of the arrival and post ready registers at SS, on sign-off's database and parasitics
# Usage: SIGNOFF_DIR=build/signoff-full openroad -no_splash -no_init -exit scripts/ready_timing.tcl

# Read the libraries, the database and the parasitics of sign-off's functional run at SS
set run $::env(SIGNOFF_DIR)/timing/func/SS/sta.tcl
if {![file exists $run]} {
  puts "ready_timing: FAIL no sign-off run at $run"
  exit 2
}
namespace eval ::so {}
foreach line [split [exec grep -E {^set ::so::(libs|odb|spef|root) } $run] \n] {
  eval $line
}
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

# Apply the functional constraints as sign-off does
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::so::root/constraints/func.sdc
set_propagated_clock [all_clocks]

# Report each ready register, worst and from the self-test's state
set status 0
foreach register {u_arrival_buffer.in_ready u_post_buffer.in_ready} {
  set pin [get_pins -quiet "${register}*/D"]
  set state [get_pins -quiet u_memory_bist.state*/CLK]
  if {[llength $pin] != 1 || [llength $state] == 0} {
    puts "ready_timing: FAIL $register or the self-test's state registers not found"
    exit 2
  }
  foreach {title from} [list "worst" {} "from the self-test state" $state] {
    if {$from eq {}} {
      set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    } else {
      set path [lindex [find_timing_paths -from $from -to $pin -path_delay max] 0]
    }
    set slack [get_property $path slack]
    puts [format "ready_timing: %-26s %-26s setup %7.1f ps from %s" $register $title $slack \
      [get_full_name [get_property $path startpoint]]]
    if {$slack < 0} {
      set status 1
    }
  }
}
puts "ready_timing: [expr {$status ? {FAIL} : {PASS}}]"
exit $status
