# Tool hooks

# Source the hooks that the build names for the tool in use
if {[info exists ::env(TOOL_HOOKS)]} {
  foreach hook $::env(TOOL_HOOKS) {
    source $hook
  }
}
