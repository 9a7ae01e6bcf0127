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

# Layout bars the excluded cells, the flop without a scan twin, and LVT sequential cells and clock gates
LAYOUT_DONT_USE = $(shell cat $(EXCLUDED_PATTERNS) 2>/dev/null) DFFHQx4_ASAP7_75t_* *DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L

PLACED_DEF := $(WORK_HOME)/placed.def

.PHONY: all ci test bench-full synth floorplan place cts grt final views signoff signoff-slack ci-flow early check-floorplan picture model bench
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

final: flow-final

# GDS, abstract, Liberty and SPEF for each corner, netlist and constraints, under build/tme/views
views: flow-views

ci-flow: flow-ci

early:
	signoff run signoff/tme.toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk

# Timing and electrical checks between layouts
signoff-slack: final
	signoff run signoff/tme.toml --only slack,electrical --out $(BUILD)/signoff-slack

# Whole sign-off of the routed layout, then the project's own checks; every step runs and any failure fails
signoff: final
	status=0; \
	signoff run signoff/tme.toml --out $(BUILD)/signoff-full || status=1; \
	python3 scripts/cell_report.py $(WORK_HOME)/final.def --excluded $(EXCLUDED_LIST) || status=1; \
	python3 scripts/utilization.py $(PLACED_DEF) --target 54 --tolerance 1 || status=1; \
	$(RESET_CHECK) $(WORK_HOME)/final.v || status=1; \
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk || status=1; \
	$(SCAN_CHECK) $(WORK_HOME)/final.v || status=1; \
	$(IDLE_POWER) --netlist $(WORK_HOME)/final.v --spef $(BUILD)/signoff-full/parasitics/SS.spef || status=1; \
	exit $$status

# Pictures of the placed and the routed layout
picture:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath doc/images/tme_placed.png) PICTURE_RESOLUTION=0.25 \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(WORK_HOME)/final.def PICTURE_PNG=$(abspath doc/images/tme_routed.png) PICTURE_RESOLUTION=0.4 \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init flow/picture.tcl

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
