# Hand-off views of the routed block

set out $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
file mkdir $out

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

if {$corner eq "common"} {
  if {$mode eq "func"} {
    # Write the abstract and the netlist without taps
    write_abstract_lef -bloat_occupied_layers $out/tme.lef
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
    write_verilog -remove_cells [lsort -unique $physical] $out/tme.v
    puts "views: $out/tme.lef and tme.v"
  }

  # Write the block's constraints of this mode against the built tree
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $out/tme_$mode.sdc
  puts "views: $out/tme_$mode.sdc"
} else {
  # Hand on sign-off's parasitics of this corner and time the model with them
  # An extraction in this session reads 10% more wire capacitance than sign-off's and no via resistance, which moved
  # the models up to 16 ps from the signed-off timing. The kit has one set of extraction rules, so the three
  # corners' files are the same.
  set spef $out/tme_$corner.spef
  if {$mode eq "func"} {
    # Copy the parasitics with an empty *DATE. The extraction always writes the time it ran, so the same layout
    # would otherwise give other bytes at each build.
    set source [open $::env(VIEW_SPEF) r]
    set target [open $spef w]
    fconfigure $source -translation binary
    fconfigure $target -translation binary
    set dated 0
    while {[gets $source line] >= 0} {
      if {[string match {[*]DATE *} $line]} {
        puts $target {*DATE ""}
        set dated 1
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$dated} {
      error "views: $::env(VIEW_SPEF) has no *DATE line"
    }
  }
  read_spef $spef

  # Write the timing model of this corner and mode alone
  set name [expr {$mode eq "func" ? "tme_$corner" : "tme_${mode}_$corner"}]
  read_sdc $::env(VIEW_SDC)
  write_timing_model -library_name $name $out/$name.lib
  puts "views: $out/$name.lib from $spef"
}
