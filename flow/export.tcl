# Layout database to DEF and netlist

read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)

# Take ports off a copy for the equivalence proof, where the reference lacks them
set block [ord::get_db_block]
if {[info exists ::env(EXPORT_DROP_PORTS)]} {
  foreach pattern $::env(EXPORT_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match "$pattern*" [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
      }
    }
  }
}

# Leave out cells without logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(EXPORT_NETLIST)
puts "export: $::env(EXPORT_DEF) and $::env(EXPORT_NETLIST)"
