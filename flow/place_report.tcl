# Placed timing report

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set scene slow
estimate_parasitics -placement

# Hold scan off as the functional mode does; the flow's own constraints leave it free
set_case_analysis 0 [get_ports {scan_en scan_mode}]

proc path_table {title paths} {
  upvar report report
  set channel [open $report a]
  puts $channel "\n$title"
  puts $channel [format "%-9s  %-60s  %s" slack_ps startpoint endpoint]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $channel [format "%9.1f  %-60s  %s" [get_property $path slack] $start $end]
  }
  close $channel
}

# Summarize the worst setup and hold slack at the slow corner
set channel [open $report w]
puts $channel "Placed timing, scene $scene, the constraints' derates and uncertainty, scan held off"
puts $channel [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel

# List the worst paths by start and end point
path_table "Worst setup paths" [find_timing_paths -path_delay max -scenes $scene -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]

# Report the memory reads and writes, the wildcard list, the commit stage and the result queue
foreach {title pins} {
  "Key and entry memory read" {u_bank*.u_*ram*.u_macro/rd_out[*]}
  "Meta memory read" {u_bank*.u_meta_ram.u_macro/rdata_out[*]}
  "Memory inputs" {u_bank*.u_*_ram*.u_macro/*_in* u_bank*.u_*_ram*.u_macro/*_in[*]}
} {
  set found [get_pins -quiet $pins]
  if {[llength $found] == 0} {
    utl::warn FLW 904 "no pins match $pins"
    continue
  }
  if {[get_property [lindex $found 0] direction] eq "output"} {
    path_table $title [find_timing_paths -from $found -path_delay max -scenes $scene -group_path_count 10]
  } else {
    path_table $title [find_timing_paths -to $found -path_delay max -scenes $scene -group_path_count 10]
  }
}
foreach {title pattern} {"Wildcard list" u_wildcard_list.* "Commit stage" u_match_commit.* "Result queue" u_result_queue.*} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    utl::warn FLW 905 "no cells match $pattern"
    continue
  }
  path_table $title [find_timing_paths -to $cells -path_delay max -scenes $scene -group_path_count 10]
}

# Give each port its worst path
set port_paths {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set found [find_timing_paths -from $port -path_delay max -scenes $scene -sort_by_slack]
  } else {
    set found [find_timing_paths -to $port -path_delay max -scenes $scene -sort_by_slack]
  }
  if {[llength $found] > 0} {
    lappend port_paths [lindex $found 0]
  }
}
path_table "Port paths, worst per port" [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $port_paths]

# Print the three worst paths in full
report_checks -path_delay max -scenes $scene -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} >> $report
unset_case_analysis [get_ports {scan_en scan_mode}]
puts "place: timing report in $report"
