# Repair hooks of the router

# Keep hold repair to the ends that miss the margin
# Unless told so, the router's hold repair also pads ends that already meet the margin, which roughly doubled the
# hold buffers against what sign-off needs. Power recovery takes no hold option.
if {[info commands ::tme_tool_repair_timing] eq ""} {
  rename ::repair_timing ::tme_tool_repair_timing
  proc ::repair_timing {args} {
    if {"-recover_power" ni $args && "-hold_missed_only" ni $args} {
      lappend args -hold_missed_only
    }
    uplevel 1 [list ::tme_tool_repair_timing {*}$args]
  }
}
