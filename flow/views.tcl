# Hand-off views of the routed block

set out $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $out

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

if {$corner eq "common"} {
  # Write the abstract, the netlist and the functional constraints against the built tree
  write_abstract_lef -bloat_occupied_layers $out/tme.lef
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $out/tme.v
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $out/tme.sdc
  puts "views: $out/tme.lef, tme.v and tme.sdc"
} else {
  # Extract the routed wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/tme_$corner.spef
  read_spef $out/tme_$corner.spef

  # Write the timing model of this corner alone
  read_sdc $::env(VIEW_SDC)
  write_timing_model -library_name tme_$corner $out/tme_$corner.lib
  puts "views: $out/tme_$corner.lib and tme_$corner.spef"
}
