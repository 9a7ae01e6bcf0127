# Tool rules of the tme build

GATESYN := gatesyn
LAYPNR  := $(shell command -v laypnr)
EQCHECK := eqcheck

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
RESULTS      := $(WORK_HOME)/results/asap7/tme/base
REPORTS      := $(WORK_HOME)/reports/asap7/tme/base
STAMPS       := $(WORK_HOME)/stamps
SYNTH_DIR    := $(FLOW_BUILD)/synth

space := $(empty) $(empty)
comma := ,

# Synthesis: four threads, RVT cells at the slow corner, the functional constraints
define synthesize
PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(1) SYNTH_THREADS=4 \
	EXCLUDED_CELLS=$(EXCLUDED_PATTERNS) RTL_FILES="$(2)" SDC_FILE=$(abspath $(FUNC_SDC)) \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(1)/synth.log
endef

$(WORK_HOME)/synth.v: $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(EXCLUDED_PATTERNS)
	mkdir -p $(SYNTH_DIR) $(WORK_HOME)
	$(call synthesize,$(SYNTH_DIR),$(abspath $(RTL_FILES)))
	cmp -s $(SYNTH_DIR)/tme.v $@ || cp $(SYNTH_DIR)/tme.v $@
	touch $@

# Reference of the RTL for equivalence, without the scan outputs that the layout drives or the outputs $(3)
# ($(3) = none keeps every port)
define write_reference
$(GATESYN) ref --top tme $(addprefix --remove-port ,$(filter-out none,$(or $(3),scan_out))) \
	  --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(LIB_DIR)/fakeram_256x128.lib --lib $(LIB_DIR)/fakeregfile_128x64.lib \
	  -o $(1) --findings $(1).found $(2)
endef

$(SYNTH_DIR)/reference/ref.v: $(RTL_FILES)
	mkdir -p $(dir $@)
	$(call write_reference,$@,$(abspath $(RTL_FILES)))

# Layout flow on the router's OpenROAD-compatible binary, stage by stage
# The tree builder takes a skew bound of 30 ps and no inverters, options that OpenROAD's lacks.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=8 CTS_TOOL_ARGS="-max_skew 30 -no_inverters" \
  TME_NETLIST=$(WORK_HOME)/synth.v TME_SDC=$(abspath $(FLOW_SDC)) TOOL_HOOKS=$(abspath tools/repair_hooks.tcl) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" VT_EXCLUDED_CELLS=$(EXCLUDED_PATTERNS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

STAGES = \
  --stage 1_synth=$(RESULTS)/1_2_yosys.v,$(RESULTS)/1_2_yosys.sdc,flow/config.mk,flow/wire_rc.tcl,$(FLOW_BUILD)/dont_use.txt,$(subst $(space),$(comma),$(wildcard constraints/*.sdc)) \
  --stage 2_1_floorplan=flow/floorplan.tcl,flow/scan_swap.tcl,flow/pins.tcl,flow/pins_release_1_2.tcl,flow/tool_hooks.tcl,tools/repair_hooks.tcl \
  --stage 2_2_floorplan_macro=flow/macros.tcl \
  --stage 2_3_floorplan_tapcell= \
  --stage 2_4_floorplan_pdn=flow/pdn.tcl \
  --stage 2_floorplan= \
  --stage 2_floorplan.sdc:2_floorplan.sdc= \
  --stage 3_1_place_gp_skip_io=flow/scan_stitch.tcl \
  --stage 3_2_place_iop= \
  --stage 3_3_place_gp=flow/spares.tcl \
  --stage 3_4_place_resized= \
  --stage 3_5_place_dp=flow/place_report.tcl \
  --stage 3_place= \
  --stage 3_place.sdc:3_place.sdc= \
  --stage 4_1_cts=flow/clock_entry.tcl,flow/clock_repair.tcl,flow/scan_order.tcl,flow/vt_assign.tcl \
  --stage 4_cts= \
  --stage 5_1_grt:5_1_grt.odb=flow/route_report.tcl,flow/vt_route.tcl,flow/vt_assign.tcl \
  --stage 5_2_route= \
  --stage 5_3_fillcell= \
  --stage 5_route= \
  --stage 5_route.sdc:5_route.sdc= \
  --stage 6_1_fill=flow/eco_hold.tcl,flow/eco_route.tcl,flow/vt_assign.tcl \
  --stage 6_1_fill.sdc:6_1_fill.sdc= \
  --stage 6_final.sdc:6_final.sdc= \
  --stage 6_report:6_final.odb=flow/final_rc.tcl \
  --stage gds:6_final.gds=

run_stages = python3 scripts/run_stages.py --results $(RESULTS) --stamps $(STAMPS) --until $(1) $(STAGES) -- $(ORFS)

# Hand the netlist and a constraint file that reads the project's own to the flow, by content
.PHONY: flow-inputs
flow-inputs: $(WORK_HOME)/synth.v $(EXCLUDED_PATTERNS)
	test -x "$(LAYPNR)" || { echo "laypnr is not on PATH"; exit 1; }
	mkdir -p $(RESULTS) $(REPORTS)
	cmp -s $(WORK_HOME)/synth.v $(RESULTS)/1_2_yosys.v || cp $(WORK_HOME)/synth.v $(RESULTS)/1_2_yosys.v
	echo "$(LAYOUT_DONT_USE)" > $(FLOW_BUILD)/dont_use.new
	cmp -s $(FLOW_BUILD)/dont_use.new $(FLOW_BUILD)/dont_use.txt || mv $(FLOW_BUILD)/dont_use.new $(FLOW_BUILD)/dont_use.txt
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_BUILD)/1_2_yosys.sdc
	cmp -s $(FLOW_BUILD)/1_2_yosys.sdc $(RESULTS)/1_2_yosys.sdc || cp $(FLOW_BUILD)/1_2_yosys.sdc $(RESULTS)/1_2_yosys.sdc

.PHONY: flow-floorplan flow-place flow-cts flow-grt flow-full flow-ci
flow-floorplan: flow-inputs
	$(call run_stages,2_floorplan.sdc)
	$(MAKE) --no-print-directory export-def EXPORT_STAGE=2_floorplan

flow-place: flow-inputs
	$(call run_stages,3_place.sdc)
	$(MAKE) --no-print-directory export-def EXPORT_STAGE=3_place
	cp $(WORK_HOME)/3_place.def $(WORK_HOME)/placed.def

flow-cts: flow-place
	$(call run_stages,4_cts)

flow-grt: flow-cts
	$(call run_stages,5_1_grt)

# Routed database to the DEF, netlist and GDS that sign-off reads, under LAYOUT_HOME
# The GDS merge writes the time of day into every date record, so the dates are cleared for builds to compare.
define export_final
	mkdir -p $(2)
	$(MAKE) --no-print-directory export-def EXPORT_STAGE=6_final EXPORT_RESULTS=$(1) EXPORT_HOME=$(2)
	cmp -s $(2)/6_final.def $(2)/final.def || cp $(2)/6_final.def $(2)/final.def
	cmp -s $(2)/6_final.v $(2)/final.v || cp $(2)/6_final.v $(2)/final.v
	cp $(1)/6_final.gds $(2)/final.gds.new
	python3 scripts/gds_timestamps.py $(2)/final.gds.new
	cmp -s $(2)/final.gds.new $(2)/final.gds || mv $(2)/final.gds.new $(2)/final.gds
	rm -f $(2)/final.gds.new
endef

# Every layer of the present RTL
flow-full: flow-grt
	$(call run_stages,gds)
	$(call export_final,$(RESULTS),$(WORK_HOME)/full)

# Database to DEF and netlist, for sign-off, the checks and the picture
EXPORT_RESULTS ?= $(RESULTS)
EXPORT_HOME ?= $(WORK_HOME)
.PHONY: export-def
export-def:
	EXPORT_DB=$(EXPORT_RESULTS)/$(EXPORT_STAGE).odb EXPORT_DEF=$(EXPORT_HOME)/$(EXPORT_STAGE).def \
	EXPORT_NETLIST=$(EXPORT_HOME)/$(EXPORT_STAGE).v \
	$(LAYPNR) -exit -no_init flow/export.tcl > $(EXPORT_HOME)/export_$(EXPORT_STAGE).log 2>&1 || \
	  { tail -20 $(EXPORT_HOME)/export_$(EXPORT_STAGE).log; exit 1; }

# CI flow: checks on the global placement, then equivalence of its netlist with the RTL
flow-ci: flow-inputs $(SYNTH_DIR)/reference/ref.v
	$(call run_stages,3_3_place_gp)
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory export-def EXPORT_STAGE=3_3_place_gp EXPORT_DROP_PORTS=scan_out
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(WORK_HOME)/3_3_place_gp.v

CHECK_SDC ?= $(FLOW_SDC)
.PHONY: ci-checks
ci-checks:
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(abspath $(CHECK_SDC)) LIB_FILES="$(CHECK_LIBS)" \
	$(LAYPNR) -exit -no_init flow/ci_checks.tcl 2>&1 | tee $(REPORTS)/ci_checks.log

CHECK_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Equivalence: scan_en held low, scan outputs off both sides, run in the real folder with inputs one below
EQUIVALENCE_NETLIST ?= $(WORK_HOME)/3_3_place_gp.v
.PHONY: equivalence
equivalence: $(SYNTH_DIR)/reference/ref.v
	rm -rf $(FLOW_BUILD)/equivalence && mkdir -p $(FLOW_BUILD)/equivalence/in
	cd $(FLOW_BUILD)/equivalence && \
	  cp $(realpath $(SYNTH_DIR))/reference/ref.v $(realpath $(SYNTH_DIR))/reference/ref.v.boxes in/ && \
	  cp $(realpath $(EQUIVALENCE_NETLIST)) in/net.v && \
	  cp -r $(realpath $(SYNTH_DIR))/hints in/hints && \
	  sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(CHECK_LIBS)))|" $(abspath tools/equivalence.yaml) > job.yaml && \
	  $(EQCHECK) --config job.yaml 2>&1 | tee equivalence.log

# Release 1.3's RTL, against which release 2.0 was proven with scan_mode and scan_en held low (run record
# r25_release_2_0, commit 0d5a3c1). Release 2.1 changes the register map, so its proof is against release 2.0.
RELEASE_COMMIT    := 9bda036c4cd7a38f6384696a4d60bab615c19f05
RELEASE_CONSTANTS := {scan_en: 0, scan_mode: 0}
RELEASE_EQUIV_DIR := $(BUILD)/equiv-release-1-3
RELEASE_WALL_S    := 600

.PHONY: equiv-release-1-3-reference
equiv-release-1-3-reference:
	rm -rf $(RELEASE_EQUIV_DIR)/release $(RELEASE_EQUIV_DIR)/reference
	mkdir -p $(RELEASE_EQUIV_DIR)/release $(RELEASE_EQUIV_DIR)/reference
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_EQUIV_DIR)/release
	$(call write_reference,$(RELEASE_EQUIV_DIR)/reference/ref.v,$$(ls $(RELEASE_EQUIV_DIR)/release/rtl/*.sv))

# Proof in folder $(1) of netlist $(2) with the hints $(3), leaving the exit status and seconds in $(1)/outcome
# The job is the flow's own with the constants $(4), four threads and a wall budget of its own. The reference
# comes from folder $(5), release 1.3's by default, and drop_ports.py copies the netlist with options $(6), or
# cp copies it whole where $(6) is none.
# timeout stops a checker that overruns that budget, and its status 124 then counts as no answer.
define release_proof
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(or $(5),$(RELEASE_EQUIV_DIR)/reference)/ref.v $(or $(5),$(RELEASE_EQUIV_DIR)/reference)/ref.v.boxes $(1)/in/
	$(if $(filter none,$(6)),cp $(2) $(1)/in/net.v,python3 scripts/drop_ports.py $(or $(6),--port scan_out) $(2) $(1)/in/net.v)
	cp -r $(3) $(1)/in/hints
	sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(CHECK_LIBS)))|" \
	  -e "s|^constants: .*|constants: $(4)|" \
	  -e "s|^budget_wall_s: .*|budget_wall_s: $(RELEASE_WALL_S)|" $(abspath tools/equivalence.yaml) > $(1)/job.yaml
	echo "threads: 4" >> $(1)/job.yaml
	grep -qx "constants: $(4)" $(1)/job.yaml
	grep -qx "budget_wall_s: $(RELEASE_WALL_S)" $(1)/job.yaml
	cd -P $(1) && start=$$(date +%s) && status=0 && \
	  { timeout -k 30 $$(($(RELEASE_WALL_S) + 60)) $(EQCHECK) --config job.yaml > equivalence.log 2>&1 || status=$$?; } && \
	  echo "$$status $$(($$(date +%s) - start))" > outcome && \
	  { grep -h "Found difference\|Verdict" equivalence.log || tail -n 5 equivalence.log; }
endef

# Outcome of the proof in folder $(1) in words
define proof_outcome
read status seconds < $(1)/outcome; \
	case $$status in \
	  0) words="equivalent";; \
	  1) words="not equivalent";; \
	  2) words="no answer within the budget";; \
	  3) words="netlist refused";; \
	  4) words="job, library or reference refused";; \
	  124|137) words="stopped by timeout past the budget, no answer";; \
	  *) words="the checker could not run";; \
	esac
endef

# Equivalence with release 2.0: the present RTL with the self-test start tied low, synthesized, against the RTL of
# the release's commit. The AXI read data and both responses are left out on both sides, because the revision, the
# self-test's registers, status and error bits and the two new addresses show there. scan_out stays in, tied low.
# The checker compares the macro pins in every frame, through the reset too, and the self-test's flip-flops power up
# free and drive the lanes' macro legs until the synchronized reset reaches them, so the whole netlist differs in
# frame 1 (Tools, Log excerpts). The proof is therefore split in two. The checker proves the netlist with the
# self-test's state and lane outputs held at their reset values, and sby proves on the same RTL copy that these
# flip-flops keep their reset values from the end of an 8-edge reset on.
RELEASE_2_0_COMMIT    := 0d5a3c1a6a5908998eb0c12364f714cae08e283f
RELEASE_2_0_DIR       := $(BUILD)/equiv-release-2-0
RELEASE_2_0_LEFT_OUT  := s_axi_rdata s_axi_bresp s_axi_rresp
RELEASE_2_0_CONSTANTS := {scan_en: 0}
SELF_TEST_HELD := state walk_start test_march test_access test_write test_row test_data test_check test_expect \
  test_meta_read test_meta_write test_meta_row test_meta_data test_meta_mask test_meta_check test_meta_expect
RELEASE_2_0_DROP := $(addprefix --port ,$(RELEASE_2_0_LEFT_OUT)) \
  $(foreach register,$(SELF_TEST_HELD),--hold u_memory_bist.$(register)=0)
IDLE_WALL_S := 900

.PHONY: equiv-release-2-0-reference
equiv-release-2-0-reference:
	rm -rf $(RELEASE_2_0_DIR)/release $(RELEASE_2_0_DIR)/reference
	mkdir -p $(RELEASE_2_0_DIR)/release $(RELEASE_2_0_DIR)/reference
	git archive $(RELEASE_2_0_COMMIT) rtl | tar -x -C $(RELEASE_2_0_DIR)/release
	$(call write_reference,$(RELEASE_2_0_DIR)/reference/ref.v,$$(ls $(RELEASE_2_0_DIR)/release/rtl/*.sv),$(RELEASE_2_0_LEFT_OUT))

# Copy of the present RTL in folder $(1) with the self-test start tied to $(2)
define self_test_copy
	rm -rf $(1) && mkdir -p $(1)/rtl $(1)/synth
	cp $(RTL_FILES) $(1)/rtl/
	sed -i "s/assign self_test_start = start_request && start_allowed;/assign self_test_start = 1'b$(2);/" $(1)/rtl/control_registers.sv
	test "$$(grep -c -F "assign self_test_start = 1'b$(2);" $(1)/rtl/control_registers.sv)" = 1
endef

# Synthesis of the copy in folder $(1)
define self_test_synth
	$(call synthesize,$(1)/synth,$(abspath $(addprefix $(1)/,$(RTL_FILES)))) > /dev/null
	test -s $(1)/synth/tme.v
endef

# Idle check in folder $(2) of the RTL copy in folder $(1), leaving the exit status and seconds in $(2)/outcome
# Every held register must appear in the property, so that both halves cover the same flip-flops.
define self_test_idle
	rm -rf $(2) && mkdir -p $(2)
	$(foreach register,$(SELF_TEST_HELD),grep -q "u_memory_bist\.$(register)\b" scripts/self_test_idle.sby && ) true
	sed -e "s|@RTL@|$(abspath $(addprefix $(1)/,$(RTL_FILES)))|" scripts/self_test_idle.sby > $(2)/idle.sby
	cd $(2) && start=$$(date +%s) && status=0 && \
	  { timeout -k 30 $(IDLE_WALL_S) sby -f idle.sby > idle.log 2>&1 || status=$$?; } && \
	  echo "$$status $$(($$(date +%s) - start))" > outcome && \
	  { grep -h "summary: engine_0 .*returned\|DONE" idle.log || tail -n 5 idle.log; }
endef

# Outcome of the idle check in folder $(1) in words
define idle_outcome
read status seconds < $(1)/outcome; \
	case $$status in \
	  0) words="keep their reset values";; \
	  2) words="leave their reset values";; \
	  4) words="undecided";; \
	  8) words="out of time";; \
	  124|137) words="stopped by timeout, no answer";; \
	  *) words="the prover could not run";; \
	esac
endef

.PHONY: equiv-release-2-0
equiv-release-2-0: $(EXCLUDED_PATTERNS) equiv-release-2-0-reference
	$(call self_test_copy,$(RELEASE_2_0_DIR)/tied,0)
	$(call self_test_synth,$(RELEASE_2_0_DIR)/tied)
	$(call release_proof,$(RELEASE_2_0_DIR)/proof,$(RELEASE_2_0_DIR)/tied/synth/tme.v,$(RELEASE_2_0_DIR)/tied/synth/hints,$(RELEASE_2_0_CONSTANTS),$(RELEASE_2_0_DIR)/reference,$(RELEASE_2_0_DROP))
	$(call self_test_idle,$(RELEASE_2_0_DIR)/tied,$(RELEASE_2_0_DIR)/idle)
	$(call proof_outcome,$(RELEASE_2_0_DIR)/proof); \
	proof_status=$$status; proof_seconds=$$seconds; proof_words=$$words; \
	$(call idle_outcome,$(RELEASE_2_0_DIR)/idle); \
	if test $$proof_status = 0 && test $$status = 0; then \
	  echo "equiv-release-2-0: PASS, $$proof_words with the self-test held in $$proof_seconds s, and its flip-flops $$words after reset in $$seconds s"; \
	else \
	  echo "equiv-release-2-0: FAIL, with the self-test held $$proof_words (exit $$proof_status after $$proof_seconds s), its flip-flops $$words after reset (exit $$status after $$seconds s)"; exit 1; \
	fi

# The same two halves must fail on bad copies: the proof on a copy whose meta read address takes the self-test's row
# while test_march is low, and the idle check on a copy whose self-test start is tied high
BROKEN_2_0_DIR  := $(RELEASE_2_0_DIR)/broken
STARTED_2_0_DIR := $(RELEASE_2_0_DIR)/started
.PHONY: equiv-release-2-0-broken
equiv-release-2-0-broken: $(EXCLUDED_PATTERNS) equiv-release-2-0-reference
	$(call self_test_copy,$(BROKEN_2_0_DIR),0)
	sed -i "s/(test_march ? test_meta_row : ds_bin\[7:1\])/(!test_march ? test_meta_row : ds_bin[7:1])/" $(BROKEN_2_0_DIR)/rtl/bank_lane.sv
	test "$$(grep -c -F '(!test_march ? test_meta_row : ds_bin[7:1])' $(BROKEN_2_0_DIR)/rtl/bank_lane.sv)" = 1
	$(call self_test_synth,$(BROKEN_2_0_DIR))
	$(call release_proof,$(BROKEN_2_0_DIR)/proof,$(BROKEN_2_0_DIR)/synth/tme.v,$(BROKEN_2_0_DIR)/synth/hints,$(RELEASE_2_0_CONSTANTS),$(RELEASE_2_0_DIR)/reference,$(RELEASE_2_0_DROP))
	$(call self_test_copy,$(STARTED_2_0_DIR),1)
	$(call self_test_idle,$(STARTED_2_0_DIR),$(STARTED_2_0_DIR)/idle)
	$(call proof_outcome,$(BROKEN_2_0_DIR)/proof); \
	proof_status=$$status; proof_seconds=$$seconds; proof_words=$$words; \
	$(call idle_outcome,$(STARTED_2_0_DIR)/idle); \
	if test $$proof_status = 1 && test $$status = 2; then \
	  echo "equiv-release-2-0-broken: PASS, the meta address copy is $$proof_words (after $$proof_seconds s), and with the start tied high the self-test's flip-flops $$words (after $$seconds s)"; \
	else \
	  echo "equiv-release-2-0-broken: FAIL, the meta address copy gave $$proof_words (exit $$proof_status), the start tied high gave $$words (exit $$status)"; exit 1; \
	fi

# Equivalence with release 2.1: the synthesized netlist of the present RTL, as make synth writes it, against the RTL
# of the release's commit, with every port compared and no input held. An RTL change of the 1 GHz grade may only
# restructure logic inside a stage and keeps every register and its next state, so one proof covers the whole
# design. Release 3.1 adds the port closers, which change the function only while a reset holds them asserted: the
# proof holds the second stage of each at 1, its inactive value, so that the closers gate nothing, and drop_ports.py
# fails where it finds no such flip-flop. Release 3.2 takes the core reset synchronizer's second stage on axi_clk,
# which moves the edges at which the core reset asserts and ends, and so the reset cycles. The reference is
# therefore release 2.1's RTL with that one change, made by the sed commands below on its reset_sync.sv and
# clock_reset.sv and checked by counting the lines that they write: the synchronizer takes a second clock, the core
# reset's instance gets axi_clk for it and the AXI reset's instance axi_clk for both.
RELEASE_2_1_COMMIT    := 8d6e0757517db5589bce8d51276a0cfb2fc026c3
RELEASE_2_1_DIR       := $(BUILD)/equiv-release-2-1
RELEASE_2_1_CONSTANTS := {}
RELEASE_2_1_CLOSERS   := u_core_port_reset_sync u_axi_core_reset_sync u_axi_port_reset_sync
RELEASE_2_1_HOLD      := $(foreach closer,$(RELEASE_2_1_CLOSERS),--hold u_clock_reset.$(closer).second_stage=1)
RELEASE_2_1_SYNC_SED  := -e 's/^  input  logic clk,$$/  input  logic first_clk,\n  input  logic second_clk,/' \
  -e 's/^  always_ff @(posedge clk) begin$$/  always_ff @(posedge first_clk) begin/' \
  -e 's/^    second_stage <= first_stage;$$/  end\n\n  always_ff @(posedge second_clk) begin\n    second_stage <= first_stage;/'
RELEASE_2_1_CLOCK_SED := -e '/reset_sync u_core_reset_sync (/,/);/s/^    \.clk       (clk),$$/    .first_clk  (clk),\n    .second_clk (axi_clk),/' \
  -e '/reset_sync u_axi_reset_sync (/,/);/s/^    \.clk       (axi_clk),$$/    .first_clk  (axi_clk),\n    .second_clk (axi_clk),/'

.PHONY: equiv-release-2-1-reference
equiv-release-2-1-reference:
	rm -rf $(RELEASE_2_1_DIR)/release $(RELEASE_2_1_DIR)/reference
	mkdir -p $(RELEASE_2_1_DIR)/release $(RELEASE_2_1_DIR)/reference
	git archive $(RELEASE_2_1_COMMIT) rtl | tar -x -C $(RELEASE_2_1_DIR)/release
	sed -i $(RELEASE_2_1_SYNC_SED) $(RELEASE_2_1_DIR)/release/rtl/reset_sync.sv
	sed -i $(RELEASE_2_1_CLOCK_SED) $(RELEASE_2_1_DIR)/release/rtl/clock_reset.sv
	test "$$(grep -c -E '^  input  logic (first|second)_clk,$$' $(RELEASE_2_1_DIR)/release/rtl/reset_sync.sv)" = 2
	test "$$(grep -c -E '^  always_ff @\(posedge (first|second)_clk\) begin$$' $(RELEASE_2_1_DIR)/release/rtl/reset_sync.sv)" = 2
	test "$$(grep -c -w clk $(RELEASE_2_1_DIR)/release/rtl/reset_sync.sv)" = 0
	test "$$(grep -c -F '.second_clk (axi_clk),' $(RELEASE_2_1_DIR)/release/rtl/clock_reset.sv)" = 2
	test "$$(grep -c -F '.first_clk  (clk),' $(RELEASE_2_1_DIR)/release/rtl/clock_reset.sv)" = 1
	test "$$(grep -c -F '.first_clk  (axi_clk),' $(RELEASE_2_1_DIR)/release/rtl/clock_reset.sv)" = 1
	$(call write_reference,$(RELEASE_2_1_DIR)/reference/ref.v,$$(ls $(RELEASE_2_1_DIR)/release/rtl/*.sv),none)

# Proof in folder $(1) of netlist $(2) with the hints $(3) against release 2.1, with the closers held inactive
define release_2_1_proof
	$(call release_proof,$(1),$(2),$(3),$(RELEASE_2_1_CONSTANTS),$(RELEASE_2_1_DIR)/reference,$(RELEASE_2_1_HOLD))
	grep -qx "constants: {}" $(1)/job.yaml
endef

.PHONY: equiv-release-2-1
equiv-release-2-1: $(EXCLUDED_PATTERNS) $(WORK_HOME)/synth.v equiv-release-2-1-reference
	$(call release_2_1_proof,$(RELEASE_2_1_DIR)/proof,$(WORK_HOME)/synth.v,$(SYNTH_DIR)/hints)
	$(call proof_outcome,$(RELEASE_2_1_DIR)/proof); \
	if test $$status = 0; then \
	  echo "equiv-release-2-1: PASS, $$words with every port, no constant, the closers held inactive and the core reset's second stage on axi_clk in the reference in $$seconds s"; \
	else \
	  echo "equiv-release-2-1: FAIL, $$words (exit $$status after $$seconds s)"; exit 1; \
	fi

# Copy of the present RTL in folder $(1), with the sed command $(3) run on file $(2), which must then hold the text
# $(4) exactly once
define broken_copy
	rm -rf $(1) && mkdir -p $(1)/rtl $(1)/synth
	cp $(RTL_FILES) $(1)/rtl/
	sed -i '$(3)' $(1)/rtl/$(2)
	test "$$(grep -c -F '$(4)' $(1)/rtl/$(2))" = 1
endef

# The same proof must fail on two bad copies: one whose wildcard pick inverts bit 0 of the second hit's handle, and
# one with another revision in the ID register. A copy broken deep in the self-test, such as a checker that never
# names bit 127, got no answer in the budget, since only thousands of cycles of the self-test reach it. The proof
# fails on a copy that it finds different (exit 1) or cannot decide within the budget (exit 2), and either shows
# that it does not pass a broken design; a crash or a timeout past the budget fails this check.
BROKEN_PICK_2_1_DIR    := $(RELEASE_2_1_DIR)/broken-pick
BROKEN_ID_2_1_DIR     := $(RELEASE_2_1_DIR)/broken-id
.PHONY: equiv-release-2-1-broken
equiv-release-2-1-broken: $(EXCLUDED_PATTERNS) equiv-release-2-1-reference
	$(call broken_copy,$(BROKEN_PICK_2_1_DIR),wildcard_list.sv,s/second_handle <= pick_second_handle;/second_handle <= pick_second_handle ^ 16'"'"'d1;/,second_handle <= pick_second_handle ^ 16)
	$(call self_test_synth,$(BROKEN_PICK_2_1_DIR))
	$(call release_2_1_proof,$(BROKEN_PICK_2_1_DIR)/proof,$(BROKEN_PICK_2_1_DIR)/synth/tme.v,$(BROKEN_PICK_2_1_DIR)/synth/hints)
	$(call broken_copy,$(BROKEN_ID_2_1_DIR),control_registers.sv,s/ID_REVISION = 16'"'"'h0003;/ID_REVISION = 16'"'"'h0004;/,ID_REVISION = 16'"'"'h0004;)
	$(call self_test_synth,$(BROKEN_ID_2_1_DIR))
	$(call release_2_1_proof,$(BROKEN_ID_2_1_DIR)/proof,$(BROKEN_ID_2_1_DIR)/synth/tme.v,$(BROKEN_ID_2_1_DIR)/synth/hints)
	$(call proof_outcome,$(BROKEN_PICK_2_1_DIR)/proof); \
	pick_status=$$status; pick_seconds=$$seconds; pick_words=$$words; \
	$(call proof_outcome,$(BROKEN_ID_2_1_DIR)/proof); \
	if test $$pick_status -ge 1 && test $$pick_status -le 2 && test $$status -ge 1 && test $$status -le 2; then \
	  echo "equiv-release-2-1-broken: PASS, the pick copy is $$pick_words (after $$pick_seconds s) and the ID copy $$words (after $$seconds s)"; \
	else \
	  echo "equiv-release-2-1-broken: FAIL, the pick copy gave $$pick_words (exit $$pick_status), the ID copy $$words (exit $$status)"; exit 1; \
	fi

# Four-state reset check of the RTL and a netlist, on four simulator threads
RESET_CHECK = SIMULATOR="poppy sim --threads 4" scripts/reset_x_check.sh
RESET_NETLIST ?= $(WORK_HOME)/3_place.v
.PHONY: reset-check
reset-check:
	$(RESET_CHECK) $(RESET_NETLIST)

# Scan shift through every chain of the stitched netlist, on four simulator threads
SCAN_CHECK = SIMULATOR="poppy sim --threads 4" python3 scripts/scan_shift_check.py
SCAN_NETLIST ?= $(LAYOUT_HOME)/final.v
.PHONY: scan-check
scan-check:
	$(SCAN_CHECK) $(SCAN_NETLIST)

# Scan capture of the routed netlist with the stuck-at grader's patterns, then the three inputs that must fail
# At least 16 of the applied patterns must capture through a memory collar; the selection adds them as needed.
# Both are exported because the small capture case in the tests runs the same simulator and cell model writer.
# The simulator's compile takes every core it finds (822% CPU on the routed netlist), so --build-threads 3
# keeps the whole run within four cores (372%).
export SIMULATOR ?= poppy sim --threads 4 --build-threads 3
export CELL_MODELS ?= $(abspath tools/cell_models.sh)
STUCK_AT_DIR ?= $(BUILD)/stuck_at
CAPTURE_NETLIST ?= $(LAYOUT_HOME)/final.v
CAPTURE_FAULTS ?= $(STUCK_AT_DIR)/faults_sample_ports.json
.PHONY: scan-capture
scan-capture:
	python3 scripts/scan_capture_sim.py --netlist $(CAPTURE_NETLIST) --chains $(STUCK_AT_DIR)/chain_map.json \
	  --patterns $(STUCK_AT_DIR)/patterns_ports.json --count 64 --collar-floor 16 --faults $(CAPTURE_FAULTS) \
	  --flip-check --reverse-check --out $(BUILD)/scan_capture

# Idle-to-full standard-cell power of the routed netlist at SS, from the workload on four simulator threads, at
# each core clock period in POWER_PERIOD_PS (make idle-power POWER_PERIOD_PS="1000 1250")
IDLE_POWER = SIMULATOR="poppy sim --threads 4" python3 scripts/idle_power.py
POWER_NETLIST ?= $(LAYOUT_HOME)/final.v
POWER_SPEF ?= $(BUILD)/signoff-full/parasitics/SS.spef
POWER_PERIOD_PS ?= 1000
.PHONY: idle-power
idle-power:
	$(IDLE_POWER) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) $(addprefix --period-ps ,$(POWER_PERIOD_PS))

# Hand-off views from the routed database, one session a corner and mode so that each model keeps its own delays
VIEWS_DIR := $(WORK_HOME)/views
VIEW_DB := $(LAYOUT_RESULTS)/6_final.odb
VIEW_PARASITICS := $(BUILD)/signoff-full/parasitics
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib \
  $(foreach file,AO_$(2)_$(1)_nldm_211120 INVBUF_$(2)_$(1)_nldm_220122 OA_$(2)_$(1)_nldm_211120 SIMPLE_$(2)_$(1)_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(file).lib.gz)
view_libs = $(foreach vt,RVT LVT SLVT,$(call corner_libs,$(1),$(vt))) $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Sessions as corner:library corner:mode:constraints, in order
# The common sessions write the abstract, the netlist and each mode's SDC. The functional session of a corner
# hands on sign-off's parasitics, which the shift and capture models of that corner then read.
VIEW_SESSIONS = common:SS:func:func common:SS:shift:shift common:SS:capture:capture \
  slow:SS:func:views typical:TT:func:views fast:FF:func:views \
  slow:SS:shift:views_shift typical:TT:shift:views_shift fast:FF:shift:views_shift \
  slow:SS:capture:views_capture typical:TT:capture:views_capture fast:FF:capture:views_capture
view_field = $(word $(2),$(subst :, ,$(1)))

# The session logs name build paths, so they stand beside the views and not among them
VIEW_LOGS := $(WORK_HOME)/views-logs
view_log = $(VIEW_LOGS)/$(call view_field,$(1),1)_$(call view_field,$(1),3).log

.PHONY: flow-views
flow-views: final
	rm -rf $(VIEWS_DIR) $(VIEW_LOGS) && mkdir -p $(VIEWS_DIR) $(VIEW_LOGS)
	cp $(LAYOUT_HOME)/final.gds $(VIEWS_DIR)/tme.gds
	$(foreach view,$(VIEW_SESSIONS), \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_PARASITICS)/$(call view_field,$(view),2).spef \
	  VIEW_CORNER=$(call view_field,$(view),1) VIEW_MODE=$(call view_field,$(view),3) \
	  VIEW_LIBS="$(call view_libs,$(call view_field,$(view),2))" \
	  VIEW_SDC=$(abspath constraints/$(call view_field,$(view),4).sdc) \
	  $(LAYPNR) -exit -no_init flow/views.tcl > $(call view_log,$(view)) 2>&1 || \
	  { tail -20 $(call view_log,$(view)); exit 1; };)
	ls -l $(VIEWS_DIR)

# Release 1.2's abstract from its rebuilt routed database, in the views' common session with its own constraints
# It runs on the database that make base left and never rebuilds it.
BASE_VIEWS_DIR := $(BUILD)/base-views
.PHONY: base-abstract
base-abstract:
	test -s $(BASE_RESULTS)/6_final.odb || { echo "base-abstract: $(BASE_RESULTS)/6_final.odb is missing, run make base"; exit 1; }
	rm -rf $(BASE_VIEWS_DIR) && mkdir -p $(BASE_VIEWS_DIR)
	VIEWS_DIR=$(BASE_VIEWS_DIR) VIEW_DB=$(BASE_RESULTS)/6_final.odb VIEW_CORNER=common VIEW_MODE=func \
	VIEW_LIBS="$(call view_libs,SS)" VIEW_SDC=$(abspath $(BASE_DIR)/src/constraints/func.sdc) \
	  $(LAYPNR) -exit -no_init flow/views.tcl > $(BUILD)/base-abstract.log 2>&1 || \
	  { tail -20 $(BUILD)/base-abstract.log; exit 1; }
	sha256sum $(BASE_VIEWS_DIR)/tme.lef

# Memory clock leads and the slacks into and out of each memory, on the routed database with sign-off's parasitics
LEAD_DIR := $(BUILD)/memory-lead
LEAD_PARASITICS ?= $(BUILD)/signoff-full/parasitics
.PHONY: memory-lead
memory-lead:
	mkdir -p $(LEAD_DIR)
	@$(foreach corner,SS FF, \
	  LEAD_CORNER=$(corner) LEAD_LIBS="$(call view_libs,$(corner))" LEAD_DB=$(LAYOUT_RESULTS)/6_final.odb \
	  LEAD_SPEF=$(LEAD_PARASITICS)/$(corner).spef LEAD_SDC=$(abspath constraints/func.sdc) \
	  $(LAYPNR) -exit -no_init -threads 2 scripts/memory_clock_lead.tcl > $(LEAD_DIR)/$(corner).txt 2>&1 || \
	  { tail -20 $(LEAD_DIR)/$(corner).txt; exit 1; };)
	python3 scripts/memory_clock_lead.py $(LEAD_DIR)/SS.txt $(LEAD_DIR)/FF.txt | tee $(LEAD_DIR)/leads.txt

# Hold slack of every endpoint in the flow's two views and sign-off's two modes at FF, then the margin they support
# Sign-off's view takes the Liberty copies that sign-off edited, where they stand beside its parasitics.
HOLD_DIR := $(BUILD)/hold-correlation
HOLD_DB_DIR ?= $(RESULTS)
HOLD_PARASITICS ?= $(BUILD)/signoff-full/parasitics
HOLD_CONSTRAINTS ?= constraints
HOLD_SIGNOFF_DIR = $(abspath $(HOLD_PARASITICS)/..)
signoff_lib = $(if $(wildcard $(HOLD_SIGNOFF_DIR)/liberty$(1)),$(HOLD_SIGNOFF_DIR)/liberty$(1),$(1))
HOLD_FLOW_VIEWS = cts:4_cts:placement grt:5_1_grt:global_routing
.PHONY: hold-correlation
hold-correlation:
	mkdir -p $(HOLD_DIR)
	@$(foreach view,$(HOLD_FLOW_VIEWS), \
	  echo "hold-correlation: flow view $(call view_field,$(view),1)"; \
	  HOLD_VIEW=flow HOLD_OUT=$(HOLD_DIR)/$(call view_field,$(view),1).txt \
	  HOLD_DB=$(HOLD_DB_DIR)/$(call view_field,$(view),2).odb HOLD_ESTIMATE=$(call view_field,$(view),3) \
	  HOLD_SDC=$(abspath $(HOLD_CONSTRAINTS)/flow.sdc) HOLD_RC=$(abspath flow/wire_rc.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  HOLD_SLOW_LIBS="$(call view_libs,SS)" HOLD_FAST_LIBS="$(call view_libs,FF)" \
	  timeout 600 $(LAYPNR) -exit -no_init -threads 4 scripts/hold_correlation.tcl \
	    > $(HOLD_DIR)/$(call view_field,$(view),1).log 2>&1 || \
	  { tail -20 $(HOLD_DIR)/$(call view_field,$(view),1).log; exit 1; };)
	@$(foreach mode,func shift, \
	  echo "hold-correlation: sign-off view $(mode)"; \
	  HOLD_VIEW=signoff HOLD_MODE=$(mode) HOLD_OUT=$(HOLD_DIR)/$(mode).txt HOLD_DB=$(LAYOUT_RESULTS)/6_final.odb \
	  HOLD_SDC=$(abspath $(HOLD_CONSTRAINTS)/$(mode).sdc) HOLD_SPEF=$(HOLD_PARASITICS)/FF.spef \
	  HOLD_LIBS="$(foreach lib,$(call view_libs,FF),$(call signoff_lib,$(lib)))" \
	  timeout 600 $(LAYPNR) -exit -no_init -threads 4 scripts/hold_correlation.tcl > $(HOLD_DIR)/$(mode).log 2>&1 || \
	  { tail -20 $(HOLD_DIR)/$(mode).log; exit 1; };)
	python3 scripts/hold_correlation.py --flow cts=$(HOLD_DIR)/cts.txt --flow grt=$(HOLD_DIR)/grt.txt \
	  --signoff func=$(HOLD_DIR)/func.txt --signoff shift=$(HOLD_DIR)/shift.txt \
	  $(foreach mode,func shift,$(if $(wildcard $(HOLD_SIGNOFF_DIR)/timing/$(mode)/FF/sta.tsv), \
	    --reference $(mode)=$(HOLD_SIGNOFF_DIR)/timing/$(mode)/FF/sta.tsv)) | tee $(HOLD_DIR)/correlation.txt

# Write-mask faults of the meta memories, each forced alone in a self-test run of the routed netlist with the
# memories filled with 0 and then with 1. Three runs go side by side, each on one simulator thread; --build-threads 0
# keeps each near one core, where 1 took 270%.
MASK_NETLIST ?= $(LAYOUT_HOME)/final.v
MASK_DIR := $(BUILD)/mask_faults
MASK_SIMULATOR := poppy sim --threads 1 --build-threads 0
.PHONY: mask-faults
mask-faults:
	mkdir -p $(MASK_DIR)
	SIMULATOR="$(MASK_SIMULATOR)" python3 scripts/mask_faults.py --netlist $(MASK_NETLIST) --out $(MASK_DIR) \
	  --jobs 3 2>&1 | tee $(MASK_DIR)/mask_faults.log

# The same runs with each meta memory's read enable stuck at 1, which the self-test cannot see, so the check must fail
MASK_UNOBSERVED_DIR := $(BUILD)/mask_faults_unobserved
.PHONY: mask-faults-unobserved
mask-faults-unobserved:
	mkdir -p $(MASK_UNOBSERVED_DIR)
	status=0; SIMULATOR="$(MASK_SIMULATOR)" python3 scripts/mask_faults.py --netlist $(MASK_NETLIST) \
	  --out $(MASK_UNOBSERVED_DIR) --pin ren_in --stuck 1 --expect 2 --jobs 3 \
	  > $(MASK_UNOBSERVED_DIR)/mask_faults.log 2>&1 || status=$$?; \
	tail -n 1 $(MASK_UNOBSERVED_DIR)/summary.txt; \
	if test $$status = 1 && grep -qx "mask_faults: 0 of 2 detected, FAIL" $(MASK_UNOBSERVED_DIR)/summary.txt; then \
	  echo "mask-faults-unobserved: PASS, the check fails as it must"; \
	else \
	  echo "mask-faults-unobserved: FAIL, the check gave exit $$status"; exit 1; \
	fi
