# Functional change in metal only

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
source $::env(FLOW_DIR_TME)tool_hooks.tcl
source $::env(FLOW_DIR_TME)eco_route.tcl
source $::env(FLOW_DIR_TME)eco_function_patch.tcl

set block [ord::get_db_block]
set target [expr {$::env(ECO_HOLD_TARGET) + $::env(ECO_HOLD_GUARD)}]
set report [open $::env(REPORTS_DIR)/6_eco_function.rpt w]

# Find an instance by the name that the patch gives, brackets unescaped
proc eco_find_inst {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "the patch names $name, which is not in the layout"
  }
  return $inst
}

# List an instance's pins with their nets
proc eco_pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  return $pins
}

# Time the base layout on extracted wires
eco_extract $::env(RESULTS_DIR)/6_eco_function.spef
set setup_before [worst_slack -max -scene slow]
set hold_before [worst_slack -min -scene fast]
puts $report [format "before: worst setup %.2f ps at the slow corner, worst hold %.2f ps at the fast corner" \
  $setup_before $hold_before]

# Check the patch against the spares as they stand
# A spare must still be free: each input that the patch moves sits on its own cluster's tie, and each output
# that the patch drives is open, or feeds scan inputs alone for a flop.
set snapshot [eco_begin $block keep_placement]
foreach entry $eco_patch {
  lassign $entry name function pins
  set inst [eco_find_inst $block $name]
  if {![regexp {^spare_(c[0-9]+)_} $name -> cluster]} {
    continue
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_${cluster}_tie?_out [$net getName]]} {
        utl::error FLW 971 "$name/$pin is not on a tie of its cluster, so the spare is not free"
      }
    } elseif {$net ne "NULL" && ![string match spare_*_scan [$net getName]]} {
      utl::error FLW 972 "$name/$pin already drives [$net getName]"
    }
  }
}

# Move the pins that the patch names
# Spares and their ties are dont_touch, which also bars changes to their pins, so the mark comes off for the edit
# and goes back on.
puts $report "patch: [llength $eco_patch] instances"
foreach entry $eco_patch {
  lassign $entry name function pins
  set inst [eco_find_inst $block $name]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        utl::error FLW 973 "the patch names net $net_name, which is not in the layout"
      }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      set old_dont_touch [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_dont_touch
    }
    set net_dont_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_dont_touch
  }
  $inst setDoNotTouch $dont_touch
}

# Check that every new net has one driver and a load
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    utl::error FLW 974 "net [$net getName] has $drivers drivers and $loads loads"
  }
}

# List each patched instance with the nets on its pins
foreach entry $eco_patch {
  lassign $entry name function pins
  set inst [eco_find_inst $block $name]
  puts $report [format "  %-52s %-12s %s" $name [[$inst getMaster] getName] $function]
  puts $report "      [eco_pin_nets $inst]"
}
flush $report

# Reroute the touched nets with every cell in place
eco_finish $block $snapshot $::env(REPORTS_DIR)/6_eco_function_drc.rpt $report keep_placement
eco_placement_check $block $snapshot $report

# Time the result and hold it to the bars of the hold repair
eco_extract $::env(RESULTS_DIR)/6_eco_function.spef
puts $report [format "after: worst setup %.2f ps at the slow corner, worst hold %.2f ps at the fast corner" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
eco_setup_check slow $setup_before $report
eco_hold_check fast $target $report
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
