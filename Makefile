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

.PHONY: all ci test synth floorplan place ci-flow early check-floorplan picture model bench
all: place

include tools/tools.mk

$(EXCLUDED_PATTERNS): scripts/excluded_cells.py
	mkdir -p $(dir $@)
	python3 scripts/excluded_cells.py --list $(EXCLUDED_LIST) --patterns $@

synth: $(WORK_HOME)/synth.v

floorplan: flow-floorplan

place: flow-place

ci-flow: flow-ci

early:
	signoff run signoff/tme.toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk

# Picture of the placed layout
picture:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath doc/images/tme_placed.png) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init flow/picture.tcl

model:
	bash model/murphi/run_models.sh

bench:
	signoff run signoff/tme.toml --only lock,design,bench --out $(BUILD)/signoff-bench

test:
	python3 -m pytest -q tests

# Checks of every landing
ci: test bench ci-flow place check-floorplan early
