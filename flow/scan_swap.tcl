# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Free the observe flip-flops that the floorplan kept from dead-logic removal
unset_dont_touch [get_cells {u_bank*.u_*.observe*}]

# Swap each plain flop for the scan flop of the same drive, RVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_[RLS]+$} $name -> edge drive]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_R]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no scan flop for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  # Hold the flop in shift until the chains are stitched after global placement
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# Put every clock gate's test enable on scan_en
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set gates 0
foreach inst $clock_gates {
  set se [$inst findITerm SE]
  set old [$se getNet]
  if {$old ne "NULL" && [$old getName] eq [$scan_en getName]} {
    continue
  }
  $se disconnect
  $se connect $scan_en
  incr gates
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [lindex [$old getITerms] 0]
    set tie [$driver getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}
puts "scan: $gates clock gates moved onto scan_en"
