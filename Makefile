LEVEL ?= sdm_tile
OUT ?= build/$(LEVEL)
RTL_DIR ?= rtl
CHECK_STAGE ?= placed
CHECK_ODB ?= $(OUT)/$(CHECK_STAGE).odb
CHECK_FLOORPLAN ?= $(OUT)/floorplan.odb
CHECK_SETTINGS ?= flow/$(LEVEL)/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk
include flow/$(LEVEL)/settings.mk

EXPORTED = LEVEL OUT DESIGN RTL_DIR RTL_FILES VT_LIST PLATFORM_DIR TECH_LEF SITE THREADS CELL_LEFS \
	SLOW_LIBS PRIMARY_SEQ_LIB REPAIR_CELLS DONT_USE TIE_HIGH TIE_LOW PASS_BUFFER TAP_CELL SCAN_FLOP SYNTH_DONT_USE \
	$(filter SYNTH_% SDC_% SCAN_% FLOORPLAN_% ROUTING_% CLOCK_ROUTING_% PIN_% PDN_% PLACE_%,$(.VARIABLES))
export $(EXPORTED)

YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

# stage inputs: scripts and constraints by content, settings by value
CONSTRAINTS = $(wildcard constraints/$(LEVEL)/*.sdc)
COMMON_VARS = LEVEL DESIGN VT_LIST LAYOUT_VT_LIST PLATFORM_DIR THREADS DONT_USE REPAIR_CELLS

files_synth = flow/synth.tcl $(RTL_FILES) $(wildcard $(RTL_DIR)/*.vh)
vars_synth = $(filter SYNTH_% RTL_FILES TIE_% PASS_BUFFER PRIMARY_SEQ_LIB,$(EXPORTED)) YOSYS_VERSION
files_scan = flow/open.tcl flow/scan.tcl
vars_scan = SCAN_FLOP SCAN_ENABLE OPENROAD_VERSION
files_floorplan = flow/open.tcl flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pins.tcl
vars_floorplan = $(filter FLOORPLAN_% PIN_%,$(EXPORTED)) SITE TAP_CELL OPENROAD_VERSION
files_pdn = flow/open.tcl flow/$(LEVEL)/pdn.tcl
vars_pdn = $(filter PDN_%,$(EXPORTED)) OPENROAD_VERSION
files_global_place = flow/open.tcl flow/global_place.tcl flow/stitch.tcl flow/$(LEVEL)/pins.tcl $(CONSTRAINTS)
vars_global_place = $(filter PLACE_% SCAN_% PIN_% SDC_% ROUTING_% CLOCK_ROUTING_%,$(EXPORTED)) OPENROAD_VERSION
files_place = flow/open.tcl flow/place.tcl $(CONSTRAINTS)
vars_place = $(filter PLACE_% SDC_% ROUTING_% CLOCK_ROUTING_%,$(EXPORTED)) OPENROAD_VERSION

# run a stage, keep its log and its wall time
define run
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(OUT)/logs/$(1).log 2>&1; then tail -n 30 $(OUT)/logs/$(1).log; echo "$(LEVEL): $(1) failed, see $(OUT)/logs/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(OUT)/logs/$(1).time
endef

OPENROAD = openroad -exit -no_init -threads $(THREADS)

.PHONY: help synth scan floorplan pdn global_place place constraints check picture ci ci-tile clean FORCE

help:
	@echo "make synth|scan|floorplan|pdn|global_place|place LEVEL=$(LEVEL)"
	@echo "make check LEVEL=$(LEVEL) CHECK_STAGE=$(CHECK_STAGE)"
	@echo "make ci-tile"

synth: $(OUT)/synth.v
scan: $(OUT)/scan.odb
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
global_place: $(OUT)/global_place.odb
place: $(OUT)/placed.odb

# a stage reruns when the hash of its inputs changes, whatever their dates
$(OUT)/hash/%: FORCE
	@mkdir -p $(@D)
	@{ $(foreach var,$(COMMON_VARS) $(vars_$*),echo '$(var)=$($(var))';) sha256sum $(files_$*); } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(OUT)/synth.v: $(OUT)/hash/synth $(SYNTH_LIBS)
	$(call run,synth,yosys -c flow/synth.tcl)

$(OUT)/scan.odb: $(OUT)/hash/scan $(OUT)/synth.v $(SLOW_LIBS)
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(OUT)/floorplan.odb: $(OUT)/hash/floorplan $(OUT)/scan.odb
	$(call run,floorplan,$(OPENROAD) flow/$(LEVEL)/floorplan.tcl)

$(OUT)/pdn.odb: $(OUT)/hash/pdn $(OUT)/floorplan.odb
	$(call run,pdn,$(OPENROAD) flow/$(LEVEL)/pdn.tcl)

$(OUT)/global_place.odb: $(OUT)/hash/global_place $(OUT)/pdn.odb
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(OUT)/placed.odb: $(OUT)/hash/place $(OUT)/global_place.odb
	$(call run,place,$(OPENROAD) flow/place.tcl)

# every mode's constraints on the placed netlist: no name that matches nothing, no unconstrained endpoint
CONSTRAINTS_STAGE ?= global_place
constraints: $(OUT)/$(CONSTRAINTS_STAGE).odb
	@for sdc in $(SDC_MODES) $(SDC_FLOW); do \
		log=$(OUT)/logs/constraints-$$(basename $$sdc .sdc).log; \
		if CONSTRAINTS_STAGE=$(CONSTRAINTS_STAGE) SDC=$$sdc $(OPENROAD) flow/constraints.tcl > $$log 2>&1; \
		then echo "$$sdc: clean"; else tail -n 20 $$log; echo "$$sdc: failed, see $$log"; exit 1; fi; \
	done

check: $(CHECK_ODB) $(CHECK_FLOORPLAN)
	CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) CHECK_SETTINGS=$(CHECK_SETTINGS) \
		$(OPENROAD) flow/check.tcl

# continuous integration: synthesis through global placement, the constraints of every mode,
# then the floorplan and scan check
ci: global_place
	$(MAKE) constraints CONSTRAINTS_STAGE=global_place
	$(MAKE) check CHECK_STAGE=global_place

ci-tile:
	$(MAKE) ci LEVEL=sdm_tile

# layout picture: flops coloured by pipeline stage, macros blue, other cells grey
PICTURE_STAGE ?= placed
PYTHON_EXE ?= python3
picture: $(OUT)/$(PICTURE_STAGE).odb
	openroad -python -exit flow/picture_boxes.py $< flow/$(LEVEL)/picture.txt $(OUT)/reports/$(PICTURE_STAGE).boxes
	$(PYTHON_EXE) flow/picture.py $(OUT)/reports/$(PICTURE_STAGE).boxes flow/picture_colours.txt $(OUT)/reports/$(PICTURE_STAGE).png 600 600

clean:
	rm -rf $(OUT)

FORCE:
