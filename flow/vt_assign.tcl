# Threshold-voltage assignment on setup paths

# Swap the logic cells of every path under the margin to a faster flavour, in rounds, and log each swap
# The flavours of a cell share its footprint and pins, so a swap needs no legalization and no new routing.
# Flip-flops, clock gates, clock buffers, macros and cells kept from repair (spares, memory clock buffers) stay as
# they are, since the data path points of a timing path hold none of the clock network.
proc ::vt_assign {flavor margin stage log_path} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set target [dict get {lvt L slvt SL} $flavor]
  set sources [dict get {lvt {R} slvt {R L}} $flavor]
  set excluded {}
  if {[info exists ::env(VT_EXCLUDED_CELLS)]} {
    set channel [open $::env(VT_EXCLUDED_CELLS)]
    set excluded [regexp -all -inline {\S+} [read $channel]]
    close $channel
  }
  set log [open $log_path a]
  set total 0
  for {set round 1} {$round <= 10} {incr round} {
    set swapped 0
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin]
    foreach path_end $paths {
      set slack [format %.1f [get_property $path_end slack]]
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set fields [list [get_full_name $start] [::vt_master_name $start] [get_full_name $end] \
        [::vt_master_name $end] [::vt_clock_name $path_end startpoint_clock] [::vt_clock_name $path_end endpoint_clock]]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[$inst isDoNotTouch] || [string match clkmem_* [$inst getName]]} {
          continue
        }
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|SDF|DFF|DHL|DLL|TIE)} $name]} {
          continue
        }
        if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $name -> base flavour] || $flavour ni $sources} {
          continue
        }
        set faster [$db findMaster ${base}_$target]
        if {$faster eq "NULL" || [::vt_excluded ${base}_$target $excluded]} {
          continue
        }
        $inst swapMaster $faster
        puts $log [join [concat [list $stage $flavor [$inst getName] $name ${base}_$target $slack] $fields] \t]
        incr swapped
      }
    }
    puts [format "vt_assign: %s %s round %d: %d paths under %.1f ps, %d cells to %s, worst setup %.1f ps" \
      $stage $flavor $round [llength $paths] $margin $swapped $flavor [worst_slack -max]]
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  close $log
  return $total
}

proc ::vt_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc ::vt_master_name {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  get_property [get_cells -of_objects $pin] ref_name
}

# Name a path's clock at one end, or none for an unclocked port
proc ::vt_clock_name {path_end property} {
  suppress_message STA 2204
  set failed [catch {get_full_name [get_property $path_end $property]} name]
  unsuppress_message STA 2204
  if {$failed} {
    return none
  }
  return $name
}
