# platform
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SITE = asap7sc7p5t
THREADS = 8
DRT_THREADS = 8

# a routed database with violations stops the flow, unless a level carries it on to sign-off
DRT_KEEP_VIOLATIONS = 0

# engineering change on the routed database (flow/eco.tcl), where a level sets ECO_ROUNDS: cells are
# swapped for their twins of another threshold flavour, which keep every wire. Clock pins over
# ECO_CLOCK_SLEW ps at the typical corner, setup and hold with these margins in ps, a setup reserve
# kept where a cell is slowed for hold, a ceiling on the SLVT share in percent, and how many cells of
# a register's clock path, from the leaf up, a hold step may swap. The final stage then starts from
# FINAL_FROM.
ECO_ROUNDS = 0
ECO_CLOCK_SLEW = 50
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 8
ECO_SETUP_RESERVE = 20
ECO_SLVT_SHARE = 25
ECO_CLOCK_DEPTH = 6
# the clock trim of the change stage, where a level sets ECO_CLOCK_SPREAD to a clock and its
# targets in ps for the port registers' offset from the mean, the widest group's spread and the
# spread of all registers, aimed at ECO_CLOCK_SPREAD_MARGIN ps under each, in at most
# ECO_CLOCK_TRIM_ROUNDS swaps; none where it is empty
ECO_CLOCK_SPREAD =
ECO_CLOCK_SPREAD_MARGIN = 5
ECO_CLOCK_TRIM_ROUNDS = 30
# hold misses left under ECO_HOLD_TARGET ps after the swaps get a buffer of this master beside the
# capture pin, and its nets are routed again; none where it is empty
ECO_HOLD_BUFFER =
ECO_HOLD_TARGET = 5
# a register clock pin still over ECO_CLOCK_SLEW ps after the swaps gets a clock buffer of this
# master beside it, and its nets are routed again; none where it is empty
ECO_CLOCK_BUFFER =
FINAL_FROM = $(if $(filter 0,$(ECO_ROUNDS)),detail_route,eco)

# libraries, VT_LIST for synthesis and PLACE_REPAIR_VT added in the layout stages
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_VT = $(call vt_tag,$(firstword $(VT_LIST)))
LAYOUT_VT_LIST = $(VT_LIST) $(PLACE_REPAIR_VT)
CELL_LEFS = $(foreach vt,$(LAYOUT_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
corner_names = AO_$(1)_$(2)_nldm_211120 INVBUF_$(1)_$(2)_nldm_220122 OA_$(1)_$(2)_nldm_211120 SIMPLE_$(1)_$(2)_nldm_211120
corner_libs = $(foreach vt,$(1),$(patsubst %,$(OUT)/lib/asap7sc7p5t_%.lib,$(call corner_names,$(vt),$(2))) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
SYNTH_LIBS = $(call corner_libs,$(VT_LIST),SS)
SLOW_LIBS = $(call corner_libs,$(LAYOUT_VT_LIST),SS)

# fast and typical corners, from the clock tree on
FAST_LIBS = $(call corner_libs,$(LAYOUT_VT_LIST),FF)
TYPICAL_LIBS = $(call corner_libs,$(LAYOUT_VT_LIST),TT)
PRIMARY_SEQ_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib
REPAIR_CELLS = $(foreach vt,$(PLACE_REPAIR_VT),*_ASAP7_75t_$(call vt_tag,$(vt)))

# cells
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*
TIE_HIGH = TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
TIE_LOW = TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
PASS_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y
TAP_CELL = TAPCELL_ASAP7_75t_$(PRIMARY_VT)
SCAN_FLOP = DFFHQNx1_ASAP7_75t_$(PRIMARY_VT) SDFHx1_ASAP7_75t_$(PRIMARY_VT)

# synthesis: flops only as DFFHQNx1, whose scan twin is SDFHx1
SYNTH_DONT_USE = $(DONT_USE) SDF* ICG* DFFHQNx2_* DFFHQNx3_* DFFLQ*

# hardened blocks and memories: black boxes and Liberty in synthesis, LEF and Liberty in layout
SYNTH_BLACKBOXES =
SYNTH_MACRO_LIBS =
MACRO_LEFS =
MACRO_LIBS =
MACRO_LIBS_FAST =
MACRO_LIBS_TYPICAL =

# scan: flops that must not end a chain
SCAN_NOT_LAST =
SCAN_ENDS_AT_PORTS = 0
# blocks by whose sides a chain is cut into clock groups
SCAN_GROUP_BLOCKS =

# global placement driven by the routability estimate
PLACE_ROUTABILITY = 1

# cells mirrored to shorten their wires after the last legalization of placement and of the tree
PLACE_MIRRORING = 1
CTS_MIRRORING = 1

# clock tree on SLVT buffers, which cut the insertion delay by a tenth against LVT
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
CTS_ARGS =
# free registers under one tap buffer for each side of each block of these masters, and a level's
# own spine for a clock
CTS_TAP_BLOCKS =
CTS_TAP_BUFFER =
CTS_SPINE_CLOCK =
CTS_BALANCE =
CTS_SPREAD_CLOCK =
GRT_SPREAD_CLOCK =

# macro clock pins hung on the register tree after it is built, as master/pin
CTS_HUNG_CLOCK_PINS =

# inputs whose hold the repair sessions judge with extra margin, as clock, margin in ps and ports
REPAIR_EARLY_INPUTS =

# global routing: its setup margin in ps, extra arguments of its electrical and setup repair, and
# a second electrical repair after timing repair (1)
GRT_SETUP_MARGIN = $(REPAIR_SETUP_MARGIN)
GRT_BALANCE =
GRT_DESIGN_ARGS =
PLACE_DESIGN_ARGS =
GRT_SETUP_ARGS =
GRT_DESIGN_LAST = 0

# fill of every gap in the rows, in each threshold voltage, since a gap takes fill of its neighbours' implant
fill_names = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
FILL_CELLS = $(foreach vt,$(LAYOUT_VT_LIST),$(patsubst %,%_ASAP7_75t_$(call vt_tag,$(vt)),$(fill_names)))

# extraction rules of the platform
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS: the platform's layer map and the cells' layouts
GDS_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELL_FILES = $(foreach vt,$(LAYOUT_VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
