# Threshold voltages after global routing

# Give LVT to the logic of paths still under the margin on routed wires, then SLVT to what LVT leaves failing
source $::env(FLOW_DIR_TME)vt_assign.tcl
vt_assign lvt $::env(VT_LVT_MARGIN) grt $::env(REPORTS_DIR)/vt_swaps.tsv
vt_assign slvt $::env(VT_SLVT_MARGIN) grt $::env(REPORTS_DIR)/vt_swaps.tsv

source $::env(FLOW_DIR_TME)route_report.tcl
