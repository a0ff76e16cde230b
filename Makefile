LEVEL ?= sdm_tile
# OUT is exported to the stage scripts, so a sub-make of another level must not take it
# from the environment
ifneq ($(origin OUT),command line)
OUT := build/$(LEVEL)
endif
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
	MACRO_LEFS MACRO_LIBS MACRO_LIBS_FAST MACRO_LIBS_TYPICAL \
	FAST_LIBS TYPICAL_LIBS FILL_CELLS RCX_RULES \
	$(filter SYNTH_% SDC_% SCAN_% FLOORPLAN_% ROUTING_% CLOCK_ROUTING_% PIN_% PDN_% PLACE_% CTS_% REPAIR_% GRT_% DRT_% ECO_% USAGE_% VIEWS_% GDS_%,$(.VARIABLES)) FINAL_FROM
export $(EXPORTED)

YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
PYTHON_EXE ?= python3
KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)

# stage inputs: scripts and constraints by content, settings by value
CONSTRAINTS = $(filter-out $(VIEWS_SDC),$(wildcard constraints/$(LEVEL)/*.sdc))
COMMON_VARS = LEVEL DESIGN VT_LIST LAYOUT_VT_LIST PLATFORM_DIR THREADS DONT_USE REPAIR_CELLS

files_synth = flow/synth.tcl $(RTL_FILES) $(wildcard $(RTL_DIR)/*.vh)
vars_synth = $(filter SYNTH_% RTL_FILES TIE_% PASS_BUFFER PRIMARY_SEQ_LIB,$(EXPORTED)) YOSYS_VERSION
files_scan = flow/open.tcl flow/scan.tcl $(MACRO_LEFS) $(MACRO_LIBS)
vars_scan = SCAN_FLOP SCAN_ENABLE MACRO_LEFS MACRO_LIBS OPENROAD_VERSION
files_floorplan = flow/open.tcl flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pins.tcl
vars_floorplan = $(filter FLOORPLAN_% PIN_%,$(EXPORTED)) SITE TAP_CELL OPENROAD_VERSION
files_pdn = flow/open.tcl flow/$(LEVEL)/pdn.tcl
vars_pdn = $(filter PDN_%,$(EXPORTED)) OPENROAD_VERSION
files_global_place = flow/open.tcl flow/global_place.tcl flow/stitch.tcl flow/$(LEVEL)/pins.tcl $(wildcard flow/$(LEVEL)/anchors.tcl) $(CONSTRAINTS)
vars_global_place = $(filter PLACE_% SCAN_% PIN_% SDC_% ROUTING_% CLOCK_ROUTING_%,$(EXPORTED)) OPENROAD_VERSION
files_place = flow/open.tcl flow/place.tcl $(CONSTRAINTS)
vars_place = $(filter PLACE_% SDC_% ROUTING_% CLOCK_ROUTING_%,$(EXPORTED)) OPENROAD_VERSION
files_cts = flow/open.tcl flow/corners.tcl $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYPICAL) flow/cts.tcl flow/cts_repair.tcl flow/early_inputs.tcl flow/macro_clocks.tcl \
	$(CTS_BALANCE) $(if $(CTS_SPREAD_CLOCK),flow/clock_spread.tcl) $(if $(CTS_TAP_BLOCKS),flow/clock_taps.tcl) \
	$(if $(CTS_SPINE_CLOCK),flow/$(LEVEL)/clock_spine.tcl) $(CONSTRAINTS)
vars_cts = $(filter CTS_% REPAIR_% SDC_% ROUTING_% CLOCK_ROUTING_%,$(EXPORTED)) OPENROAD_VERSION
files_global_route = flow/open.tcl flow/corners.tcl $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYPICAL) flow/global_route.tcl flow/early_inputs.tcl $(GRT_BALANCE) \
	$(if $(GRT_SPREAD_CLOCK),flow/clock_spread.tcl) $(CONSTRAINTS)
vars_global_route = $(filter GRT_% REPAIR_% SDC_% ROUTING_% CLOCK_ROUTING_%,$(EXPORTED)) OPENROAD_VERSION
files_track_usage = flow/track_usage.tcl
vars_track_usage = $(filter USAGE_% ROUTING_%,$(EXPORTED)) OPENROAD_VERSION
files_detail_route = flow/open.tcl flow/corners.tcl $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYPICAL) flow/detail_route.tcl $(CONSTRAINTS)
vars_detail_route = $(filter DRT_% SDC_% ROUTING_% CLOCK_ROUTING_%,$(EXPORTED)) FILL_CELLS OPENROAD_VERSION
files_eco = flow/open.tcl flow/corners.tcl $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYPICAL) flow/extract.tcl flow/plain_names.tcl flow/eco.tcl $(CONSTRAINTS)
vars_eco = $(filter ECO_% REPAIR_% SDC_%,$(EXPORTED)) RCX_RULES OPENROAD_VERSION
files_final = flow/open.tcl flow/corners.tcl $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYPICAL) flow/final.tcl $(CONSTRAINTS)
vars_final = SDC_FLOW RCX_RULES $(if $(filter eco,$(FINAL_FROM)),FINAL_FROM) OPENROAD_VERSION
files_gds = flow/gds.py $(GDS_MACRO_FILES)
vars_gds = $(filter GDS_%,$(EXPORTED)) TECH_LEF CELL_LEFS KLAYOUT_VERSION
files_views = flow/views.tcl $(VIEWS_SDC)
vars_views = VIEWS_SDC OPENROAD_VERSION

# run a stage, keep its log and its wall time
define run
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(OUT)/logs/$(1).log 2>&1; then tail -n 30 $(OUT)/logs/$(1).log; echo "$(LEVEL): $(1) failed, see $(OUT)/logs/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(OUT)/logs/$(1).time
endef

OPENROAD = openroad -exit -no_init -threads $(THREADS)

# a sub-make of another level starts from the settings of that level alone: the variables that this
# level exports would otherwise leak into it where that level sets none of its own
LEVEL_MAKE = env $(foreach var,$(EXPORTED),-u $(var)) $(MAKE)

.PHONY: bump_sources run help synth scan floorplan pdn global_place place cts global_route detail_route eco final gds views signoff handoff checks clock_spread constraints check picture \
	ci ci-flow ci-tile ci-model ci-reset ci-top-synth ci-early clean FORCE

help:
	@echo "make synth|scan|floorplan|pdn|global_place|place LEVEL=$(LEVEL)"
	@echo "make cts|global_route|detail_route|final|gds|views LEVEL=$(LEVEL), make signoff LEVEL=$(LEVEL)"
	@echo "make check LEVEL=$(LEVEL) CHECK_STAGE=$(CHECK_STAGE)"
	@echo "make ci-tile, make ci (the test command)"

synth: $(OUT)/synth.v
scan: $(OUT)/scan.odb
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
global_place: $(OUT)/global_place.odb
place: $(OUT)/placed.odb
cts: $(OUT)/cts.odb
global_route: $(OUT)/global_route.odb $(if $(USAGE_REGION_CELLS),$(OUT)/reports/track_usage.rpt)
detail_route: $(OUT)/detail_route.odb
eco: $(OUT)/eco.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
views: $(OUT)/views/$(DESIGN).lef $(OUT)/views/$(DESIGN)_ss.lib $(OUT)/views/$(DESIGN)_ff.lib $(OUT)/views/$(DESIGN)_tt.lib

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

# macro views are hashed by content, so they must exist before the hash is taken
$(OUT)/hash/scan: $(MACRO_LEFS) $(MACRO_LIBS)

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

# from the clock tree on, every corner is loaded
$(OUT)/cts.odb: $(OUT)/hash/cts $(OUT)/placed.odb $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	$(if $(CTS_BALANCE),$(call run,cts_balance,$(OPENROAD) $(CTS_BALANCE)))
	$(if $(CTS_HUNG_CLOCK_PINS),$(call run,cts_repair,$(OPENROAD) flow/cts_repair.tcl))

$(OUT)/global_route.odb: $(OUT)/hash/global_route $(OUT)/cts.odb
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)

# routing usage over the region that USAGE_REGION_CELLS names
$(OUT)/reports/track_usage.rpt: $(OUT)/hash/track_usage $(OUT)/global_route.odb
	$(call run,track_usage,$(OPENROAD) flow/track_usage.tcl)

$(OUT)/detail_route.odb: $(OUT)/hash/detail_route $(OUT)/global_route.odb
	$(call run,detail_route,$(OPENROAD) flow/detail_route.tcl)

# the last repairs on the routed database, where a level asks for them, on parasitics extracted
# in a session of their own, since extraction drops the router's patches from the database
$(OUT)/eco.odb: $(OUT)/hash/eco $(OUT)/detail_route.odb
	$(call run,eco_extract,EXTRACT_FROM=detail_route $(OPENROAD) flow/extract.tcl)
	$(call run,eco,$(OPENROAD) flow/eco.tcl)

# final database, its DEF, netlist and extracted parasitics
$(OUT)/final.odb: $(OUT)/hash/final $(OUT)/$(FINAL_FROM).odb
	$(call run,final,$(OPENROAD) flow/final.tcl)

$(OUT)/final.gds: $(OUT)/hash/gds $(OUT)/final.odb
	$(call run,gds,$(PYTHON_EXE) flow/gds.py)

# abstract and timing views, each corner in a session of its own
$(OUT)/views/$(DESIGN).lef $(OUT)/views/$(DESIGN)_ss.lib &: $(OUT)/hash/views $(OUT)/final.odb
	$(call run,views_slow,VIEWS_CORNER=slow $(OPENROAD) flow/views.tcl)

$(OUT)/views/$(DESIGN)_ff.lib: $(OUT)/hash/views $(OUT)/final.odb
	$(call run,views_fast,VIEWS_CORNER=fast $(OPENROAD) flow/views.tcl)

$(OUT)/views/$(DESIGN)_tt.lib: $(OUT)/hash/views $(OUT)/final.odb
	$(call run,views_typical,VIEWS_CORNER=typical $(OPENROAD) flow/views.tcl)

# the top's stand-in for the tile's views until the tile's views stage has written them: views
# of the placed tile, with placement parasitics and an ideal clock, each corner in a session of its own
ifeq ($(LEVEL),gondola_sdm)
PLACED_TILE = build/sdm_tile/placed.odb
PLACED_TILE_INPUTS = $(PLACED_TILE) flow/tile_views.tcl constraints/sdm_tile/views.sdc
.PHONY: tile_views
tile_views: $(OUT)/views/sdm_tile.lef $(OUT)/views/sdm_tile_ss.lib $(OUT)/views/sdm_tile_ff.lib $(OUT)/views/sdm_tile_tt.lib

$(OUT)/views/sdm_tile.lef $(OUT)/views/sdm_tile_ss.lib &: $(PLACED_TILE_INPUTS) $(SLOW_LIBS)
	$(call run,tile_views_slow,PLACED_TILE=$(PLACED_TILE) VIEWS_CORNER=slow $(OPENROAD) flow/tile_views.tcl)

$(OUT)/views/sdm_tile_ff.lib: $(PLACED_TILE_INPUTS) $(FAST_LIBS)
	$(call run,tile_views_fast,PLACED_TILE=$(PLACED_TILE) VIEWS_CORNER=fast $(OPENROAD) flow/tile_views.tcl)

$(OUT)/views/sdm_tile_tt.lib: $(PLACED_TILE_INPUTS) $(TYPICAL_LIBS)
	$(call run,tile_views_typical,PLACED_TILE=$(PLACED_TILE) VIEWS_CORNER=typical $(OPENROAD) flow/tile_views.tcl)
endif

# the whole sign-off from the committed files: the tile first, since the top reads its views and
# its report, then the top, then the project's own checks. Every part runs, and the target fails
# if any part failed.
SIGNOFF_ARGS ?=
signoff:
	@status=0; \
	$(LEVEL_MAKE) views gds LEVEL=sdm_tile || status=1; \
	signoff run signoff/sdm_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(LEVEL_MAKE) views gds LEVEL=gondola_sdm || status=1; \
	signoff run signoff/gondola_sdm.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# the top's feed points for sign-off's IR-drop analysis, one bump a rail on a 50 um pitch, from
# its power grid; the file is committed
bump_sources: build/gondola_sdm/pdn.odb
	OUT=build/gondola_sdm BUMP_SOURCES=signoff/gondola_sdm.sources.toml openroad -exit -no_init -threads 1 flow/bump_sources.tcl

# the project's own checks on the final databases of both levels, each with its report under
# build/checks; every check runs, and the target fails if any failed
CHECKS = build/checks
checks:
	@mkdir -p $(CHECKS); status=0; \
	python3 checks/scan_shift.py --netlist build/sdm_tile/final.v --report $(CHECKS)/scan_shift_tile.rpt --work $(CHECKS)/scan_shift_tile || status=1; \
	python3 checks/scan_shift.py --netlist build/gondola_sdm/final.v --tile build/sdm_tile/final.v --report $(CHECKS)/scan_shift_top.rpt --work $(CHECKS)/scan_shift_top || status=1; \
	python3 checks/reset_xcheck.py --netlist build/sdm_tile/final.v --report $(CHECKS)/reset_xcheck.rpt --work $(CHECKS)/reset_xcheck || status=1; \
	python3 checks/layout_checks.py --out $(CHECKS)/layout build/sdm_tile/final.odb build/gondola_sdm/final.odb || status=1; \
	python3 checks/flat_timing.py --corners slow fast typical --untimed-modes constraints/gondola_sdm/shift.sdc \
		--out $(CHECKS)/flat_timing --report $(CHECKS)/flat_timing.rpt || status=1; \
	$(LEVEL_MAKE) global_route LEVEL=sdm_tile || status=1; \
	cp build/sdm_tile/reports/track_usage.rpt $(CHECKS)/track_usage_tile.rpt || status=1; \
	CLOCK_ODB=build/gondola_sdm/final.odb CLOCK_SPEF=build/gondola_sdm/final.spef CLOCK_SDC=constraints/gondola_sdm/func.sdc \
		CLOCK_REPORT=$(CHECKS)/clock_spread_top.rpt $(CLOCK_TARGETS) SLOW_LIBS="$(TOP_SLOW_LIBS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
		openroad -exit -no_init checks/clock_spread.tcl > $(CHECKS)/clock_spread_top.log 2>&1 || status=1; \
	CLOCK_ODB=build/gondola_sdm/final.odb CLOCK_SPEF=build/gondola_sdm/final.spef CLOCK_SDC=constraints/gondola_sdm/func.sdc \
		CLOCK_REPORT=$(CHECKS)/clock_spread_top_ff.rpt $(CLOCK_TARGETS) SLOW_LIBS="$(TOP_FAST_LIBS)" MACRO_LIBS="$(TOP_MACRO_LIBS_FAST)" \
		openroad -exit -no_init checks/clock_spread.tcl > $(CHECKS)/clock_spread_top_ff.log 2>&1 || status=1; \
	exit $$status

# hand-off views of both levels, from the final databases that make signoff leaves under build/:
# nothing is rebuilt, so a missing database stops the target. Each timing view is written in a
# session of its own corner, and each mode's constraints in a session of every corner. The views
# are then read back as the chip's integration reads them.
HANDOFF = build/handoff
HANDOFF_RELEASE = 1.2
HANDOFF_THREADS = 4
HANDOFF_LEVEL = $(HANDOFF)/$(LEVEL)
HANDOFF_OPENROAD = HANDOFF_DIR=$(HANDOFF_LEVEL) THREADS=$(HANDOFF_THREADS) openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_INPUTS = $(addprefix $(OUT)/,final.odb final.v final.spef final.gds) $(MACRO_LIBS) $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYPICAL)

handoff:
	rm -rf $(HANDOFF)
	$(LEVEL_MAKE) handoff-level LEVEL=sdm_tile
	$(LEVEL_MAKE) handoff-level LEVEL=gondola_sdm
	python3 flow/handoff_manifest.py --release $(HANDOFF_RELEASE) --out $(HANDOFF) --rules $(RCX_RULES) sdm_tile gondola_sdm
	$(PYTHON_EXE) checks/handoff_readback.py --handoff $(HANDOFF) --platform $(PLATFORM_DIR) \
		--work build/handoff_readback --report build/handoff_readback/readback.rpt

# the top must read the tile's own views, not the stand-in of the placed tile
.PHONY: handoff-level
handoff-level: $(filter $(OUT)/lib/%,$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))
	@for file in $(HANDOFF_INPUTS); do \
		test -s $$file || { echo "$(LEVEL): $$file is missing, run make signoff first"; exit 1; }; \
	done
	$(if $(TILE_VIEWS),@test $(TILE_VIEWS) = build/sdm_tile/views || { echo "$(LEVEL): the tile's views are missing from build/sdm_tile/views"; exit 1; })
	@mkdir -p $(HANDOFF_LEVEL)
	cp $(OUT)/final.gds $(HANDOFF_LEVEL)/$(DESIGN).gds
	cp $(OUT)/final.v $(HANDOFF_LEVEL)/$(DESIGN).v
	cp $(OUT)/final.spef $(HANDOFF_LEVEL)/$(DESIGN).spef
	$(call run,handoff_slow,HANDOFF_CORNER=slow $(HANDOFF_OPENROAD) flow/handoff.tcl)
	$(call run,handoff_fast,HANDOFF_CORNER=fast $(HANDOFF_OPENROAD) flow/handoff.tcl)
	$(call run,handoff_func,HANDOFF_MODE=func $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)
	$(call run,handoff_shift,HANDOFF_MODE=shift $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)
	@ls -l $(HANDOFF_LEVEL)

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

# a level's flow for continuous integration: synthesis through global placement, the constraints
# of every mode, then the floorplan and scan check
ci-flow: global_place
	$(MAKE) constraints CONSTRAINTS_STAGE=global_place
	$(MAKE) check CHECK_STAGE=global_place

ci-tile:
	$(LEVEL_MAKE) ci-flow LEVEL=sdm_tile

# the test command: model tests, the bench and its mutants on both levels, the tile's flow through
# global placement, and the early sign-off of both levels
SIGNOFF_CORES ?= 4
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests

ci-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/ci/$*-function

ci-top-synth:
	$(LEVEL_MAKE) synth LEVEL=gondola_sdm

ci-early: ci-tile ci-top-synth
	signoff run signoff/sdm_tile.toml --early build/sdm_tile/global_place.odb -j $(SIGNOFF_CORES) --out build/ci/sdm_tile-early
	signoff run signoff/gondola_sdm.toml --early build/gondola_sdm/synth.v -j $(SIGNOFF_CORES) --out build/ci/gondola_sdm-early

# the four-state reset simulation on the RTL of both levels
ci-reset:
	python3 checks/reset_xcheck.py --report build/ci/reset_xcheck.rpt --work build/ci/reset_xcheck

ci: ci-model ci-reset
	$(MAKE) -j 3 ci-function-sdm_tile ci-function-gondola_sdm ci-early

# the top's libraries for the checks, whatever LEVEL is
TOP_SLOW_LIBS = $(shell $(LEVEL_MAKE) -s --no-print-directory print-SLOW_LIBS LEVEL=gondola_sdm)
TOP_MACRO_LIBS = $(shell $(LEVEL_MAKE) -s --no-print-directory print-MACRO_LIBS LEVEL=gondola_sdm)
TOP_FAST_LIBS = $(shell $(LEVEL_MAKE) -s --no-print-directory print-FAST_LIBS LEVEL=gondola_sdm)
TOP_MACRO_LIBS_FAST = $(shell $(LEVEL_MAKE) -s --no-print-directory print-MACRO_LIBS_FAST LEVEL=gondola_sdm)
print-%:
	@echo $($*)

# the core clock at the registers by group, and the port registers' offset from the mean, against
# the specification's target, on a stage's database at the slow corner
CLOCK_STAGE ?= final
CLOCK_TARGETS ?= CLOCK_PORT_TARGET=36.4 CLOCK_GROUP_TARGET=50 CLOCK_ALL_TARGET=80
clock_spread: $(OUT)/$(CLOCK_STAGE).odb
	CLOCK_ODB=$< CLOCK_SPEF=$(if $(filter final,$(CLOCK_STAGE)),$(OUT)/final.spef) CLOCK_SDC=$(word 1,$(SDC_MODES)) \
		CLOCK_REPORT=$(OUT)/reports/$(CLOCK_STAGE)_clock_spread.rpt $(CLOCK_TARGETS) \
		openroad -exit -no_init checks/clock_spread.tcl

# layout picture: flops coloured by pipeline stage, macros blue, other cells grey
PICTURE_STAGE ?= placed
picture: $(OUT)/$(PICTURE_STAGE).odb
	openroad -python -exit flow/picture_boxes.py $< flow/$(LEVEL)/picture.txt $(OUT)/reports/$(PICTURE_STAGE).boxes
	$(PYTHON_EXE) flow/picture.py $(OUT)/reports/$(PICTURE_STAGE).boxes flow/picture_colours.txt $(OUT)/reports/$(PICTURE_STAGE).png 600

clean:
	rm -rf $(OUT)

FORCE:

# an OpenROAD script in a level's settings, for work outside the stages
SCRIPT ?=
run:
	$(OPENROAD) $(SCRIPT)
