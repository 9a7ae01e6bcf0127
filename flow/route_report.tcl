# Global route timing report

set path $::env(REPORTS_DIR)/5_1_grt_timing.rpt
set report [open $path w]
foreach scene {slow fast} {
  puts $report [format "%s: worst setup %.1f ps, worst hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $report [format "total negative setup %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report

# List the worst ends and the worst path
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $path
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $path
report_checks -path_delay max -fields {fanout capacitance slew} >> $path
puts "route: timing report in $path"
