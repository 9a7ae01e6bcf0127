# Static IR drop of the routed layout

source [file join [file dirname [info script]] power_activity.tcl]

# Read the routed layout at the power corner
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_def $::env(IR_DEF)
read_spef $::env(IR_SPEF)
read_period_constraints $::env(IR_SDC) $::env(IR_PERIOD_PS) ir_drop

# Take the kit's layer and via resistances, then the top layers' values
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(IR_TOP_RC)

# Change the grid for a study, if asked
if {[info exists ::env(IR_GRID_TCL)] && $::env(IR_GRID_TCL) ne ""} {
  source $::env(IR_GRID_TCL)
  puts "ir_drop: grid changed by $::env(IR_GRID_TCL)"
}

# Annotate the saturated workload
read_power_activity $::env(IR_ACTIVITY) ir_drop
report_power -digits 6

# List each memory with its timer power and outline in um
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set macros [get_cells -filter "ref_name =~ fake*" *]
foreach macro $macros {
  set name [get_full_name $macro]
  set total [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]
  set box [[$block findInst $name] getBBox]
  puts [format "ir_drop: memory %s %.6e W box %.3f %.3f %.3f %.3f" $name $total \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# Solve each rail for each extra memory power
# The solver adds the power given for an instance to the timer's, so only the extra is given.
foreach milliwatts $::env(IR_MACRO_MW) {
  foreach macro $macros {
    set_pdnsim_inst_power -inst [get_full_name $macro] -power [expr {$milliwatts * 1e-3}]
  }
  foreach net {VDD VSS} {
    set stem $::env(IR_OUT)/${milliwatts}mW_$net
    puts "ir_drop: solving $net with $milliwatts mW"
    analyze_power_grid -net $net -vsrc $::env(IR_SOURCES_$net) -voltage_file ${stem}_voltage.csv \
      -enable_em -em_outfile ${stem}_current.csv
    puts "ir_drop: solved $net with $milliwatts mW"
  }
}
