# Checks on the global placement

set failures 0
proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Read the constraints and count queries that match nothing
# The timer only warns of such a query, so the queries are wrapped while the file is read.
set matched_nothing 0
foreach command {get_ports get_cells get_pins get_nets get_clocks} {
  rename $command ${command}_all
  proc $command {args} [string map [list COMMAND ${command}_all] {
    global matched_nothing
    set found [COMMAND -quiet {*}[lsearch -all -inline -not $args -quiet]]
    if {[llength $found] == 0} {
      puts "check: [lindex [info level 0] 0] matches nothing for $args"
      incr matched_nothing
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_cells get_pins get_nets get_clocks} {
  rename $command {}
  rename ${command}_all $command
}
if {$matched_nothing > 0} {
  fail "$matched_nothing constraint queries match nothing"
} else {
  puts "check: every constraint query matches"
}

# Check that every endpoint is constrained
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
puts $setup_report
if {[regexp {([0-9]+) unconstrained endpoint} $setup_report -> count] && $count > 0} {
  fail "$count unconstrained endpoints"
} else {
  puts "check: no unconstrained endpoint"
}

# Check that every macro lies inside the core, on the grid, apart from the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name lx ly ux uy
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: [llength $boxes] macros checked"

# Check that every supply pin is on its net and that each grid is whole; cells are not legal yet
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins unconnected"
} else {
  puts "check: every supply pin is connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply $net: $message"
  } else {
    puts "check: supply $net connected"
  }
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
