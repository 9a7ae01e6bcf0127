# tme build

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD      := $(abspath build)
FLOW_BUILD := $(BUILD)/flow
WORK_HOME  := $(BUILD)/tme
FLOW_HOME  ?= /opt/orfs/flow

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC  ?= constraints/func.sdc
FLOW_SDC  ?= constraints/flow.sdc

EXCLUDED_LIST     := $(FLOW_BUILD)/excluded/list.txt
EXCLUDED_PATTERNS := $(FLOW_BUILD)/excluded/patterns.txt

# Layout bars the excluded cells, the flop without a scan twin, LVT sequential cells and clock gates, and the
# clock inverters, which repair once put on a scan chain hop that the chain walks do not take. Repair keeps off
# SLVT too, which only the Vt step gives (flow/vt_assign.tcl).
LAYOUT_DONT_USE = $(shell cat $(EXCLUDED_PATTERNS) 2>/dev/null) DFFHQx4_ASAP7_75t_* *DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L \
  CKINVDC* *_ASAP7_75t_SL

PLACED_DEF := $(WORK_HOME)/placed.def

# Routed layout of the present RTL, every layer, and the flow's results behind it
LAYOUT_HOME = $(WORK_HOME)/full
LAYOUT_RESULTS = $(RESULTS)

.PHONY: all ci test bench-full synth floorplan place cts grt final views views-readback signoff signoff-slack ci-flow early check-floorplan picture model bench
all: place

include tools/tools.mk

$(EXCLUDED_PATTERNS): scripts/excluded_cells.py
	mkdir -p $(dir $@)
	python3 scripts/excluded_cells.py --list $(EXCLUDED_LIST) --patterns $@

synth: $(WORK_HOME)/synth.v

floorplan: flow-floorplan

place: flow-place

cts: flow-cts

grt: flow-grt

final: flow-full

# Files of the build as the reports name them, relative to the checkout
checkout_path = $(patsubst $(CURDIR)/%,%,$(1))

# Roots that no hand-off file may name
BUILD_ROOTS = $(foreach root,$(sort $(CURDIR) $(realpath $(CURDIR)) $(BUILD) $(realpath $(BUILD))),--root $(root))

# GDS, abstract, Liberty and SPEF for each corner, netlist and constraints, under build/tme/views, with sign-off's
# cell and idle power reports beside them; each report must have passed on the database that the views come from
# The parasitics' checksum leaves out their *DATE line, which holds the time of the extraction.
VIEW_REPORTS = $(addprefix cell_report:,$(call checkout_path,$(LAYOUT_HOME)/final.def)) \
  $(addprefix idle_power:,$(call checkout_path,$(LAYOUT_HOME)/final.v $(VIEW_PARASITICS)/SS.spef))
views: flow-views
	for entry in $(VIEW_REPORTS); do \
	  report=$(CHECKS_DIR)/$${entry%%:*}.txt; database=$${entry#*:}; \
	  test -s $$report || { echo "views: $$report is missing"; exit 1; }; \
	  tail -n 1 $$report | grep -q 'PASS$$' || { echo "views: $$report does not end in PASS"; exit 1; }; \
	  case $$database in \
	    *.spef) digest="$$(python3 scripts/idle_power.py --checksum $$database) without its *DATE line";; \
	    *) digest=$$(sha256sum < $$database | cut -c1-64);; \
	  esac; \
	  grep -qxF "database $$database sha256 $$digest" $$report || \
	    { echo "views: $$report was not made from $$database as it stands"; exit 1; }; \
	  cp $$report $(VIEWS_DIR)/; \
	done
	ls -l $(VIEWS_DIR)/*.txt
	python3 scripts/build_paths.py $(BUILD_ROOTS) $(VIEWS_DIR)

# Read the views back as an integrator would and compare them with sign-off's flat timing (not part of CI)
views-readback: views
	python3 scripts/view_readback.py --views $(VIEWS_DIR) --signoff $(BUILD)/signoff-full \
	  --def $(LAYOUT_HOME)/final.def --netlist $(LAYOUT_HOME)/final.v --corners SS TT FF --out $(BUILD)/views-readback

ci-flow: flow-ci

early:
	signoff run signoff/tme.toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk

# Spare cells of the routed layout: mix, ties, halos and the largest distance from a logic cell to a cluster
.PHONY: spare-report
spare-report:
	python3 scripts/spare_report.py $(LAYOUT_HOME)/final.def --settings flow/config.mk

# Timing and electrical checks between layouts
signoff-slack: final
	signoff run signoff/tme.toml --only slack,electrical --out $(BUILD)/signoff-slack

# Whole sign-off of the routed layout, then the project's own checks; every step runs and any failure fails
# Each check's output goes to its own file under build/signoff-checks, headed by the files it read and the commit.
CHECKS_DIR := $(BUILD)/signoff-checks
check_header = { for file in $(call checkout_path,$(2)); do \
  echo "database $$file sha256 $$(sha256sum < $$file | cut -c1-64)"; done; \
  echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty)"; } > $(CHECKS_DIR)/$(1).txt
check_log = 2>&1 | tee -a $(CHECKS_DIR)/$(1).txt

signoff: final
	status=0; \
	signoff run signoff/tme.toml --out $(BUILD)/signoff-full || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# The project's own checks of the routed layout, on sign-off's parasitics
# The outline was sized for 54% at RTL freeze. The cells added since then are stated apart and left out of the
# figure that is judged, so the target stays at 54 while the fixed outline fills.
UTILIZATION_TARGET := 54

# Idle power is judged at both speed grades, because leakage stays while full load falls at 800 MHz
CHECK_POWER_PERIODS_PS := 1000 1250
.PHONY: checks
checks:
	rm -rf $(CHECKS_DIR) && mkdir -p $(CHECKS_DIR)
	status=0; \
	$(call check_header,cell_report,$(LAYOUT_HOME)/final.def); \
	python3 scripts/cell_report.py $(LAYOUT_HOME)/final.def --excluded $(EXCLUDED_LIST) $(call check_log,cell_report) || status=1; \
	$(call check_header,spare_report,$(LAYOUT_HOME)/final.def); \
	python3 scripts/spare_report.py $(LAYOUT_HOME)/final.def --settings flow/config.mk $(call check_log,spare_report) || status=1; \
	$(call check_header,utilization,$(PLACED_DEF) $(LAYOUT_HOME)/final.def); \
	for layout in $(PLACED_DEF) $(LAYOUT_HOME)/final.def; do \
	  python3 scripts/utilization.py $$layout --target $(UTILIZATION_TARGET) --tolerance 1 $(call check_log,utilization) || status=1; \
	done; \
	$(call check_header,reset_x_check,$(LAYOUT_HOME)/final.v); \
	$(RESET_CHECK) $(LAYOUT_HOME)/final.v $(call check_log,reset_x_check) || status=1; \
	$(call check_header,check_floorplan,$(PLACED_DEF)); \
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk $(call check_log,check_floorplan) || status=1; \
	$(call check_header,scan_shift_check,$(LAYOUT_HOME)/final.v); \
	$(SCAN_CHECK) $(LAYOUT_HOME)/final.v $(call check_log,scan_shift_check) || status=1; \
	$(call check_header,period_check,$(LAYOUT_HOME)/final.def); \
	$(MAKE) --no-print-directory period-check $(call check_log,period_check) || status=1; \
	$(call check_header,vt_report,$(LAYOUT_HOME)/final.def $(REPORTS)/vt_swaps.tsv); \
	$(VT_REPORT) $(call check_log,vt_report) || status=1; \
	$(call check_header,idle_power,$(LAYOUT_HOME)/final.v); \
	$(IDLE_POWER) --netlist $(LAYOUT_HOME)/final.v --spef $(BUILD)/signoff-full/parasitics/SS.spef \
	  $(addprefix --period-ps ,$(CHECK_POWER_PERIODS_PS)) $(call check_log,idle_power) || status=1; \
	exit $$status

# Vt mix of the routed layout, the Vt step's moves by endpoint class and the leakage above RVT at SS
# The budget is the added leakage that keeps idle power within 15% of full load at 800 MHz (specification, Speed
# grades), the tighter of the two clocks.
LEAKAGE_BUDGET_MW := 0.81
VT_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
VT_REPORT = python3 scripts/vt_report.py --def $(LAYOUT_HOME)/final.def --swaps $(REPORTS)/vt_swaps.tsv \
  $(addprefix --lib ,$(VT_LIBS)) --budget-mw $(LEAKAGE_BUDGET_MW)
.PHONY: vt-report
vt-report:
	$(VT_REPORT)

# Setup of the arrival and post ready registers at SS, worst and from the self-test's start, on sign-off's run
.PHONY: ready-timing
ready-timing:
	SIGNOFF_DIR=$(BUILD)/signoff-full openroad -no_splash -no_init -exit scripts/ready_timing.tcl

# Setup and hold by endpoint class in func at a chosen period, on a sign-off run's database and parasitics,
# each corner in a session of its own
PERIOD_PS ?= 1000
PERIOD_SIGNOFF ?= $(BUILD)/signoff-full
PERIOD_DIR ?= $(BUILD)/period-$(PERIOD_PS)
.PHONY: period-timing
period-timing:
	mkdir -p $(PERIOD_DIR)
	for corner in SS TT FF; do \
	  PERIOD_RUN=$(PERIOD_SIGNOFF)/timing/func/$$corner PERIOD_PS=$(PERIOD_PS) PERIOD_ROOT=$(CURDIR) \
	    PERIOD_SETUP_BOUND_PS=300 PERIOD_HOLD_BOUND_PS=25 \
	    openroad -no_splash -no_init -exit -threads 4 scripts/period_timing.tcl > $(PERIOD_DIR)/$$corner.txt 2>&1 & \
	done; wait
	python3 scripts/period_classes.py $(PERIOD_DIR)/SS.txt $(PERIOD_DIR)/TT.txt $(PERIOD_DIR)/FF.txt | tee $(PERIOD_DIR)/classes.txt

# Reset inputs against their bound at SS, timed from the port's own arrival, on a sign-off run's parasitics
# The budget is the reset ports' outside delay in constraints/resets.sdc.
RESET_BUDGET_PS ?= 600
.PHONY: reset-bound
reset-bound:
	PERIOD_RUN=$(PERIOD_SIGNOFF)/timing/func/SS PERIOD_PS=$(PERIOD_PS) PERIOD_ROOT=$(CURDIR) RESET_BUDGET_PS=$(RESET_BUDGET_PS) \
	  openroad -no_splash -no_init -exit -threads 4 scripts/reset_bound.tcl

# Every endpoint met in func at 1.0 ns and at 1.25 ns on sign-off's parasitics
.PHONY: period-check
period-check:
	$(MAKE) --no-print-directory period-timing PERIOD_PS=1000 PERIOD_DIR=$(BUILD)/period-1000
	python3 scripts/period_classes.py $(foreach corner,SS TT FF,$(BUILD)/period-1000/$(corner).txt) --judge
	$(MAKE) --no-print-directory period-timing PERIOD_PS=1250 PERIOD_DIR=$(BUILD)/period-1250
	python3 scripts/period_classes.py $(foreach corner,SS TT FF,$(BUILD)/period-1250/$(corner).txt) --judge

# Static IR drop of the routed layout at SS from its M9 feed points, with each memory at its timer power plus each
# of IR_MACRO_MW, at each of IR_PERIODS_PS on the idle-power check's saturated activity at that period
# (make idle-power POWER_PERIOD_PS="1000 1250" first). Each memory power gets a report in build/ir-drop.
IR_DEF ?= $(LAYOUT_HOME)/final.def
IR_NETLIST ?= $(LAYOUT_HOME)/final.v
IR_SPEF ?= $(BUILD)/signoff-full/parasitics/SS.spef
IR_ACTIVITY ?= $(BUILD)/scripts/idle_power
IR_PERIODS_PS ?= 1000 1250
IR_MACRO_MW ?= 4 5
.PHONY: ir-drop
ir-drop:
	python3 scripts/ir_drop.py --def $(IR_DEF) --netlist $(IR_NETLIST) --spef $(IR_SPEF) --activity $(IR_ACTIVITY) \
	  $(addprefix --period-ps ,$(IR_PERIODS_PS)) $(addprefix --macro-mw ,$(IR_MACRO_MW)) --out $(BUILD)/ir-drop

# Pictures of the floorplan with the cell density, and of the placed and the routed layout
picture:
	mkdir -p doc/images
	$(or $(PYTHON_EXE),python3) scripts/floorplan_picture.py --def $(LAYOUT_HOME)/final.def \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --png doc/images/tme_floorplan.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath doc/images/tme_placed.png) PICTURE_RESOLUTION=0.25 \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_HOME)/final.def PICTURE_PNG=$(abspath doc/images/tme_routed.png) PICTURE_RESOLUTION=0.4 \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init flow/picture.tcl

# Stuck-at grading of the routed netlist with the ports accessible and held, then the memory self-test's fault
# simulation (class DB), the STIL patterns and their read-back, in about two hours on eight threads (not part of CI).
# The self-test's stimulus is first run in the simulator, whose strobes must equal the fault simulator's good machine.
STUCK_AT_DIR := $(BUILD)/stuck_at
STUCK_AT_CASES := ports held
.PHONY: stuck-at
stuck-at:
	mkdir -p $(STUCK_AT_DIR)
	python3 scripts/fault_self_test_check.py --netlist $(LAYOUT_HOME)/final.v --program self-test \
	  --out $(BUILD)/self_test_check 2>&1 | tee $(STUCK_AT_DIR)_check.log
	python3 scripts/fault_grade.py --netlist $(LAYOUT_HOME)/final.v --def $(LAYOUT_HOME)/final.def \
	  --out $(STUCK_AT_DIR) --case both --seed 1 --threads 8 --self-test self-test 2>&1 | tee $(STUCK_AT_DIR).log
	for case in $(STUCK_AT_CASES); do \
	  python3 scripts/fault_losses.py $(STUCK_AT_DIR)/faults_$$case.tsv --netlist $(LAYOUT_HOME)/final.v \
	    > $(STUCK_AT_DIR)/losses_$$case.txt || exit 1; \
	done
	for case in $(STUCK_AT_CASES); do \
	  python3 scripts/stil_write.py --patterns $(STUCK_AT_DIR)/patterns_$$case.json \
	    --chains $(STUCK_AT_DIR)/chain_map.json --out $(STUCK_AT_DIR)/tme_$$case.stil.gz && \
	  python3 scripts/stil_readback.py --stil $(STUCK_AT_DIR)/tme_$$case.stil.gz --netlist $(LAYOUT_HOME)/final.v \
	    --def $(LAYOUT_HOME)/final.def --patterns $(STUCK_AT_DIR)/patterns_$$case.json || exit 1; \
	done
	cd $(STUCK_AT_DIR) && sha256sum chain_map.json tme_*.stil.gz | tee checksums.sha256
	python3 scripts/build_paths.py $(BUILD_ROOTS) $(STUCK_AT_DIR)/chain_map.json $(STUCK_AT_DIR)/tme_*.stil.gz

# Release 1.2, rebuilt from its own commit into a folder of its own and checked against its release record
BASE_COMMIT := 957e13dd8be20b7e2bfcac96983bec12f85b2916
BASE_DIR    := $(BUILD)/base
BASE_HOME   := $(BASE_DIR)/src/build/tme
BASE_RESULTS = $(BASE_HOME)/results/asap7/tme/base
BASE_SUMS   := flow/release_1_2.sha256

# Rebuild release 1.2 unless its layout stands with the recorded checksums
# A make below this one would take this make's settings, so it starts with none.
.PHONY: base
base:
	if cmp -s $(BASE_SUMS) $(BASE_DIR)/release.sha256 && \
	  (cd $(BASE_HOME) && sha256sum --quiet --check $(abspath $(BASE_SUMS))) 2>/dev/null; then \
	  echo "base: release 1.2 layout in $(BASE_HOME) matches $(BASE_SUMS)"; \
	else \
	  echo "base: rebuilding release 1.2 from commit $(BASE_COMMIT)"; \
	  rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)/src; \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src; \
	  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_DIR)/src final > $(BASE_DIR)/build.log 2>&1 || \
	    { tail -20 $(BASE_DIR)/build.log; exit 1; }; \
	  (cd $(BASE_HOME) && sha256sum --check $(abspath $(BASE_SUMS))) || \
	    { echo "base: the rebuilt release 1.2 layout differs from its record"; exit 1; }; \
	  cp $(BASE_SUMS) $(BASE_DIR)/release.sha256; \
	fi

# Pins of release 1.2's abstract, which every later layout keeps by name, layer and rectangle
PIN_TABLE := flow/pins_release_1_2.txt
PIN_LEF ?= $(VIEWS_DIR)/tme.lef
.PHONY: pin-table pin-check
pin-table: base
	$(MAKE) --no-print-directory base-abstract
	python3 scripts/pin_check.py --lef $(BASE_VIEWS_DIR)/tme.lef --write $(PIN_TABLE) \
	  --tcl flow/pins_release_1_2.tcl --tcl-variable release_1_2_pins \
	  --source "release 1.2's abstract (commit $$(echo $(BASE_COMMIT) | cut -c1-7))"

pin-check:
	python3 scripts/pin_check.py --lef $(PIN_LEF) --table $(PIN_TABLE)

model:
	bash model/murphi/run_models.sh

bench:
	signoff run signoff/tme.toml --only lock,design,bench --out $(BUILD)/signoff-bench

# Bench with coverage and mutants, as every landing runs it
bench-full:
	signoff run signoff/tme.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench-full

test:
	python3 -m pytest -q tests

# Checks of every landing
ci: test bench-full ci-flow place check-floorplan early
