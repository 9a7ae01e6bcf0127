# Port slacks of the timing model or of the flat layout

set kind $::env(READBACK_KIND)
set mode $::env(READBACK_MODE)

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

if {$kind eq "flat"} {
  # Read sign-off's parasitics and its constraints as it held them, which are written in ns and fF
  read_spef $::env(READBACK_SPEF)
  set_cmd_units -time ns -capacitance fF
  read_sdc $::env(READBACK_SDC)
  set_cmd_units -time ps -capacitance fF

  # Report the early and late clock arrival at the registers that the port budgets count from
  report_worst_slack -max
  foreach {clock pin} $::env(READBACK_REFERENCES) {
    set arrivals {}
    foreach property {arrival_min_rise arrival_max_rise} {
      lappend arrivals [format %.2f [get_property [get_pins $pin] $property]]
    }
    puts "readback: reference $clock $arrivals"
  }
} else {
  # Clocks of the NIC's registers at the block's ports
  # They arrive as the block's register that its port budgets count from. Sign-off reads that register's late
  # arrival in setup checks and its early one in hold checks, at outputs too, which for a capturing clock is the
  # reverse of the usual order. The clock that captures the outputs therefore takes the two the other way round.
  proc port_clocks {name period waveform early late} {
    create_clock -name $name -period $period -waveform $waveform
    set_clock_latency -source -early $early [get_clocks $name]
    set_clock_latency -source -late $late [get_clocks $name]
    create_clock -name ${name}_capture -period $period -waveform $waveform
    set_clock_latency -source -early $late [get_clocks ${name}_capture]
    set_clock_latency -source -late $early [get_clocks ${name}_capture]
  }
}

if {$kind eq "model" && $mode eq "func"} {
  lassign $::env(READBACK_ARRIVALS) core_early core_late axi_early axi_late

  # Core clock at the block's pin, propagated so that the model's own clock tree counts
  # The period is the constraints' own, 1000 ps unless a script sets ::clk_period for the 800 MHz case.
  if {![info exists ::clk_period]} {
    set ::clk_period 1000
  }
  set half [expr {$::clk_period / 2}]
  create_clock -name clk -period $::clk_period [get_ports clk]
  set_propagated_clock [get_clocks clk]

  # The NIC's core clock and its control clock at half that rate, in phase with axi_clk inside the block
  port_clocks nic_core $::clk_period [list 0 $half] $core_early $core_late
  port_clocks nic_axi [expr {2 * $::clk_period}] [list 0 $half] $axi_early $axi_late
  set_clock_uncertainty -setup 40 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]

  # Scan is off in functional operation
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  # Drivers and loads of the block's own constraints, which the model leaves to the top
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]

  # Port budgets of the interface
  foreach {clock budget inputs outputs} {
    nic_core 450 {arr_valid arr_data[*]} {arr_ready}
    nic_core 600 {post_valid post_data[*]} {post_ready}
    nic_core 550 {res_ready} {res_valid res_data[*]}
    nic_core 600 {axi_phase scan_en scan_mode scan_in[*] rst_n} {scan_out[*]}
    nic_axi 1200 {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                  s_axi_arvalid s_axi_araddr[*] s_axi_rready}
                 {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*]
                  s_axi_rresp[*]}
    nic_axi 600 {axi_rst_n} {}
  } {
    set_input_delay -clock $clock -max $budget [get_ports $inputs]
    set_input_delay -clock $clock -min 0 [get_ports $inputs]
    if {[llength $outputs]} {
      set_output_delay -clock ${clock}_capture -max $budget [get_ports $outputs]
      set_output_delay -clock ${clock}_capture -min 0 [get_ports $outputs]
    }
  }

  # The model times the AXI4-Lite pins against clk, but the block samples and launches them only at the clk edges
  # that are also edges of nic_axi, so paths to and from nic_axi take two core cycles.
  set_multicycle_path 2 -setup -end -from [get_clocks nic_axi] -to [get_clocks clk]
  set_multicycle_path 1 -hold -end -from [get_clocks nic_axi] -to [get_clocks clk]
  set_multicycle_path 2 -setup -start -from [get_clocks clk] -to [get_clocks nic_axi_capture]
  set_multicycle_path 1 -hold -start -from [get_clocks clk] -to [get_clocks nic_axi_capture]

  # The resets enter synchronizers, so they have no hold check
  set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
} elseif {$kind eq "model"} {
  lassign $::env(READBACK_ARRIVALS) core_early core_late

  # Test clock at the block's pin, and the tester's side of the ports
  create_clock -name clk -period 10000 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  port_clocks nic_core 10000 {0 5000} $core_early $core_late
  set_clock_uncertainty -setup 40 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]

  # Hold the test mode high, and the scan enable low for capture
  # In shift the scan enable is timed like any other input.
  set_case_analysis 1 [get_ports scan_mode]
  if {$mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]

  # Every port but the clock
  set inputs [all_inputs -no_clocks]
  set_input_delay -clock nic_core -max 2500 $inputs
  set_input_delay -clock nic_core -min 0 $inputs
  set_output_delay -clock nic_core_capture -max 2500 [all_outputs]
  set_output_delay -clock nic_core_capture -min 0 [all_outputs]
}

if {$kind eq "model"} {
  # Derate cell and net delays as the block does, which also derates the model's clock-to-output arcs
  # The model's setup and hold arcs already hold the block's derates, and a delay derate leaves them alone.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# Report the worst slack of each port group, in ps
proc worst {side direction ports} {
  set worst ""
  foreach end [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

foreach {group direction ports} {
  arr_in from {arr_valid arr_data[*]}
  arr_out to {arr_ready}
  post_in from {post_valid post_data[*]}
  post_out to {post_ready}
  res_in from {res_ready}
  res_out to {res_valid res_data[*]}
  s_axi_in from {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid
                 s_axi_araddr[*] s_axi_rready}
  s_axi_out to {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*]
                s_axi_rresp[*]}
  axi_phase from {axi_phase}
  resets from {rst_n axi_rst_n}
  scan_en from {scan_en}
  scan_in from {scan_mode scan_in[*]}
  scan_out to {scan_out[*]}
} {
  puts "readback: slack $group [worst max $direction $ports] [worst min $direction $ports]"
}
puts "readback: worst [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]"

# Latest arrival at each output from the registers of each clock, in ps
# The model relates every arc to clk, so an output that registers on two clocks launch must take the later one.
foreach port [all_outputs] {
  foreach clock [all_clocks] {
    foreach path [find_timing_paths -from $clock -to $port -path_delay max] {
      puts "readback: launch [get_full_name $port] [get_full_name $clock] [format %.2f [expr {[$path data_arrival_time] * 1e12}]]"
    }
  }
}

# The model's clock-to-output arcs of the outputs that the flat layout launches on two clocks
if {$kind eq "model"} {
  foreach port $::env(READBACK_ARC_PORTS) {
    puts "readback: arcs $port"
    report_edges -from [get_pins u_tme/clk] -to [get_pins u_tme/$port]
    puts "readback: arcs end"
  }
}
