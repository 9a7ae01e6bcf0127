# Synthesis of tme

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
file mkdir $out

# Read the slow RVT cells, then the macros
set lib_dir $platform/lib/NLDM
read_liberty [list \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib]

# Bar the excluded cells
set channel [open $::env(EXCLUDED_CELLS)]
set excluded [regexp -all -inline {\S+} [read $channel]]
close $channel
puts "synth: [llength $excluded] excluded cell patterns"

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan, so both stay out
set_dont_use -quiet [concat $excluded {DFFHQx4_ASAP7_75t_R SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFASRHQN*}]

set_thread_count $::env(SYNTH_THREADS)

# Read the RTL
read_rtl -top tme {*}$::env(RTL_FILES)

# Keep registers as written, for the RTL check and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# High effort meets some 3% more of the 1.0 ns period than the default, in about a minute more
synthesize -effort high -stages $out/stages
write_hints $out/hints

report_results
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
write_netlist $out/tme.v
