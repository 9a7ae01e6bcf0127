# Memory clock lead and memory slacks

foreach lib $::env(LEAD_LIBS) {
  read_liberty $lib
}
read_db $::env(LEAD_DB)
read_spef $::env(LEAD_SPEF)
set ::clock_tree_built 1
source $::env(LEAD_SDC)
set corner $::env(LEAD_CORNER)

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# Hold slack at inputs with the delay of hold buffers taken out, in ps
proc unbuffered_hold {pins} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -to $pins -group_path_count 100000 -endpoint_path_count 4] {
    set buffered 0.0
    set previous {}
    foreach point [$path_end points] {
      set pin [get_full_name [$point pin]]
      if {$previous ne {} && [regexp {^(hold[0-9]+|eco_hold_[0-9]+)/Y$} $pin]} {
        set buffered [expr {$buffered + [$point arrival] - $previous}]
      }
      set previous [$point arrival]
    }
    set slack [expr {([$path_end slack] - $buffered) * 1e12}]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return none
  }
  format %.1f $worst
}

# Average the clock arrival at a lane's registers
proc lane_mean {lane} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" u_bank$lane.*] -filter "name == CLK"]
  if {[llength $pins] == 0} {
    error "no registers in lane $lane"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Inputs captured at each memory clock pin
set captured {
  clk  {we_in ce_in addr_in* wd_in* w_mask_in*}
  rclk {ren_in raddr_in*}
  wclk {wen_in waddr_in* wdata_in* wmask_in*}
}

set count 0
foreach lane {0 1} {
  set mean [lane_mean $lane]
  puts [format "lane %d %s: register clock arrival %.1f ps on average" $lane $corner $mean]
  foreach memory [get_cells -filter "ref_name =~ fake*" u_bank$lane.*] {
    set name [get_full_name $memory]
    foreach {clock inputs} $captured {
      set clock_pin [get_pins -quiet $name/$clock]
      if {[llength $clock_pin] == 0} {
        continue
      }
      set data [get_pins -quiet [lmap pattern $inputs {string cat $name/ $pattern}]]
      if {[llength $data] == 0} {
        error "no captured inputs on $name/$clock"
      }
      set arrival [get_property $clock_pin arrival_max_rise]
      puts [format "lead %s %s/%s: arrival %.1f lead %.1f setup_in %s setup_out %s hold_in %s hold_out %s unbuffered_hold_in %s" \
        $corner $name $clock $arrival [expr {$mean - $arrival}] \
        [worst max -to $data] [worst max -from $clock_pin] [worst min -to $data] [worst min -from $clock_pin] [unbuffered_hold $data]]
      incr count
    }
  }
}
if {$count != 10} {
  error "found $count memory clock pins, expected 10"
}
puts "lead: worst setup [worst max] ps, worst hold [worst min] ps at $corner"
