# Layout settings of tme

# Design
export PLATFORM         = asap7
export DESIGN_NAME      = tme
export DESIGN_NICKNAME  = tme
export FLOW_DIR_TME    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Synthesis: the netlist comes from the project's own step
export SYNTH_NETLIST_FILES = $(TME_NETLIST)
export SDC_FILE            = $(TME_SDC)
export CORNER              = WC

# Libraries: RVT first, so flops, clock gates and clock buffers stay RVT; repair may use LVT and SLVT
export ASAP7_USE_VT      = RVT LVT SLVT
export MACRO_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS  += $(MACRO_LEFS)
export ADDITIONAL_LIBS  += $(MACRO_LIBS)
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY   = fake.*

# Floorplan: outline from utilization, macros, pins and scan flops
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR_TME)floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR_TME)scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR_TME)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR_TME)macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(FLOW_DIR_TME)pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# Placement
export PLACE_DENSITY                  = 0.62
export GPL_TIMING_DRIVEN              = 1
export GPL_ROUTABILITY_DRIVEN         = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR_TME)scan_stitch.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_DIR_TME)place_report.tcl

# Spares: clusters placed on the global placement so that every logic cell and every free bin of the core lies
# within the radius of one. The radius leaves 4 um of the 20 um target for the 2 um bins of the cover (1.4 um)
# and a cluster's shift from its centre to a free row span (up to 2 um).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR_TME)spares.tcl
export SPARE_RADIUS          = 16
export SPARE_BIN             = 2
export SPARE_HALO_X          = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y          = $(MACRO_ROWS_HALO_Y)
export SPARE_CELLS           = $(foreach cell,inv0:INVx2 inv1:INVx2 nand0:NAND2x1 nand1:NAND2x1 nor0:NOR2x1 nor1:NOR2x1 \
  aoi22:AOI22x1 oai22:OAI22x1 xor:XOR2x1 buf:BUFx4 flop:SDFHx1 tie0:TIELOx1 tie1:TIELOx1,$(cell)_ASAP7_75t_R)

# Wire estimates, with clock wires on M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR_TME)wire_rc.tcl

# Clock tree: RVT buffers only, root gates at the clock entry, memories hung on ahead of their lanes
export PRE_CTS_TCL            = $(FLOW_DIR_TME)clock_entry.tcl
export POST_CTS_TCL           = $(FLOW_DIR_TME)clock_repair.tcl
export POST_CTS_SDC           = $(TME_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R -apply_ndr none -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export SETUP_SLACK_MARGIN = 0
# Hold margin beyond the uncertainty for the repair after global routing, derived from the correlation of its
# estimates with sign-off (make hold-correlation; run records r19_hold_buffers and r27d_hold_margin): the largest
# amount by which global routing's view overstates sign-off's hold slack, 7.9 ps, over the buffered ends within
# reach of the repair, plus a guard of 2.5 ps, rounded up. The repair after the tree aims at the uncertainty alone.
export HOLD_SLACK_MARGIN  = 11

# Threshold voltages: logic is RVT from synthesis, repair may take LVT, and the Vt step moves the logic of paths
# under its margin to LVT after the tree and after global routing, then to SLVT where LVT leaves a path failing.
# The LVT margin covers the estimate's spread between the tree, global routing and extraction; SLVT aims at zero.
export VT_LVT_MARGIN  = 10
export VT_SLVT_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR_TME)tool_hooks.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR_TME)vt_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Hold ECO on the routed layout, run where the flow would fill metal
# The target is sign-off's hold slack at FF in both modes, beyond the 8 ps uncertainty of the constraints. The
# guard is the largest amount by which the stage's extracted view overstated sign-off's own hold slack, 7.4 ps, at
# the ends within 6 ps of the repair's aim, on release 1.1's layout and again after the ECO, rounded up to whole ps.
# The new buffers take a prefix of their own, so that they can be counted apart from the flow's hold buffers. The
# final stages drop FILL_CELLS, so the stage takes the platform's fillers under a name of its own.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR_TME)eco_hold.tcl
export ECO_HOLD_TARGET       = 6.0
export ECO_HOLD_GUARD        = 8.0
# Paths from input ports take 3 ps more: on release 3.0's first layout the stage overstated sign-off's hold slack at
# the post data inputs by up to 8.9 ps, where only the capturing clock's extraction differs
export ECO_HOLD_PORT_GUARD   = 3.0
export ECO_HOLD_PREFIX       = eco_hold
# Routing can leave an end a fraction of a picosecond under the target; a second round takes it, a third is spare
export ECO_HOLD_ROUNDS       = 3
# Setup margin of the Vt step on the routed layout, ahead of hold repair
export ECO_VT_MARGIN         = 3
export ECO_FILL_CELLS        = $(FILL_CELLS)

# Final report: M8 and M9 get the extraction rules' resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR_TME)final_rc.tcl

# Run, with the hooks that the build names for the tool in use
export TOOL_HOOKS
export NUM_CORES          = 8
export SKIP_REPORT_METRICS = 1
