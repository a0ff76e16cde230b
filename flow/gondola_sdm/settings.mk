# design
DESIGN = gondola_sdm

# the top runs beside the tile's runs, and routes on 12 threads, since the router's first pass
# over its 190 x 808 um took 8 minutes for a tenth of the die on 4, and 35 minutes in all on 10
THREADS = 4
DRT_THREADS = 12

RTL_FILES = $(RTL_DIR)/gondola_sdm.v $(wildcard $(RTL_DIR)/sdm_*.v)
VT_LIST = LVT RVT

# hardened tile and memories, as the flow reads them. The tile's views are its own once its views
# stage has written them, and until then those of the placed tile (make tile_views).
TILE_VIEWS = $(if $(filter 4,$(words $(wildcard $(addprefix build/sdm_tile/views/,sdm_tile.lef sdm_tile_ss.lib sdm_tile_ff.lib sdm_tile_tt.lib)))),build/sdm_tile/views,$(OUT)/views)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
	$(TILE_VIEWS)/sdm_tile.lef
# the memories have one view, which serves every corner
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
MACRO_LIBS = $(MEMORY_LIBS) $(TILE_VIEWS)/sdm_tile_ss.lib
MACRO_LIBS_FAST = $(MEMORY_LIBS) $(TILE_VIEWS)/sdm_tile_ff.lib
MACRO_LIBS_TYPICAL = $(MEMORY_LIBS) $(TILE_VIEWS)/sdm_tile_tt.lib

# synthesis: the tile stays a black box, the memories come from their views
SYNTH_FLATTEN = 1
SYNTH_ABC_SCRIPT = +strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c
SYNTH_BLACKBOXES = sdm_tile
SYNTH_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# constraints
SDC_FLOW = constraints/gondola_sdm/flow.sdc
SDC_MODES = constraints/gondola_sdm/func.sdc constraints/gondola_sdm/shift.sdc
# with test_mode at 1 OpenSTA passes no clock edge through the clock gates, so the registers
# behind them are untimed in shift; sign-off times them
SDC_UNTIMED_MODES = constraints/gondola_sdm/shift.sdc

# scan: the tiles' chains pass through on bits 0 to 15, the top's own chains are per clock
SCAN_ENABLE = scan_en
SCAN_IN = scan_in
SCAN_OUT = scan_out
SCAN_CHAINS = 16:core_clk 17:core_clk 18:core_clk 19:hclk
SCAN_ASYNC_FLOPS = u_core_reset_sync.stage1* u_core_reset_sync.stage2* u_ahb_slave.u_core_reset_sync.stage1* u_ahb_slave.u_core_reset_sync.stage2* core_ready$$*
# a synchronizer's first stage may go metastable, so it never drives a scan output
SCAN_NOT_LAST = *_sync.stage1$$*
# each chain begins and ends at the flops nearest its ports, which lie on the south edge
SCAN_ENDS_AT_PORTS = 1
# a chain runs through one clock branch after another, the west side of the tiles from south to
# north and the east side back, since a serpentine over the channel crossed between branches 474 times
SCAN_GROUP_BLOCKS = sdm_tile

# floorplan: column widths west to east in um, the table and tile columns by their views, and
# channels of at most FLOORPLAN_CHANNEL between hard blocks
FLOORPLAN_CORE_SPACE = 1.08
FLOORPLAN_CHANNEL = 12
FLOORPLAN_END_SPACE = 5.4
FLOORPLAN_EAST_CHANNEL = 10
FLOORPLAN_EAST_COLUMN = 26
FLOORPLAN_HALO_X = 2.16
FLOORPLAN_HALO_Y = 0.54
ROUTING_LAYERS = M2-M7
CLOCK_ROUTING_LAYERS = M4-M7
PIN_LAYERS_HORIZONTAL = M6
PIN_LAYERS_VERTICAL = M7

# power grid
PDN_PIN_LAYER = M9

# placement: setup repair may swap critical cells to SLVT, within the 32% share. No signal net runs
# unbuffered for more than 100 um: the routed top's pins over the slew limit ended nets of 111 to 273 um,
# which the estimate on the global routes had seen inside the limit, while the read-back chain's nets
# of about 96 um passed.
PLACE_DESIGN_ARGS = -max_wire_length 100
PLACE_DENSITY = 0.5
# the routability estimate sees no tracks over the tiles and never converges, while the global
# route of this placement shows no overflow
PLACE_ROUTABILITY = 0
PLACE_REPAIR_VT = SLVT
# optimize_mirroring, run in the session that repaired timing, breaks its ties by where the repair
# left objects in memory: two runs of the tree's repair from one database mirrored 8,916 and 8,917
# cells, so the top's rebuilds parted there. The top leaves it out of both stages.
PLACE_MIRRORING = 0
CTS_MIRRORING = 0

# clock tree: a spine of the top's own carries core_clk from the port to one node per lane on each
# side of the tiles, every node at the same wire length, and each tile hangs on its lane's west
# node; the tree builder builds only below it. Spine buffers stand up to 100 um apart, since
# 32 um apart they took 22 ps each and 460 ps to the lanes.
CTS_SPINE_CLOCK = core_clk
CTS_SPINE_BUFFER = BUFx16f_ASAP7_75t_SL
CTS_SPINE_STEP = 100
CTS_SPINE_INSET = 6
CTS_TAP_BLOCKS = sdm_tile
CTS_TAP_BUFFER = BUFx12f_ASAP7_75t_SL
# padding at a lane tap stands in for spine delay, so it is made of the spine's own SLVT buffer,
# since the LVT pads shrink more than the spine from SS to FF
CTS_TAP_PAD_BUFFER = BUFx16f_ASAP7_75t_SL
CTS_TAP_PAD_DELAY = 16
CTS_TAP_PAD_LIMIT = 20

# the memories are hung on the built tree 120 ps ahead of the registers at SS, since
# their inputs need 63 ps of hold (60 ps ahead took 6,900 hold buffers)
CTS_HUNG_CLOCK_PINS = fakeram7_256x256/clk/120 fakeregfile_32x46/rclk/120 fakeregfile_32x46/wclk/120
CTS_HUNG_RADIUS = 50
CTS_HUNG_BUFFER = BUFx12f_ASAP7_75t_SL
CTS_HUNG_BUFFER_DELAY = 15
# leaf nets of 70 to 90 um left 60 to 90 ps of slew at their registers even from BUFx12f, against
# 60 ps at TT; at 40 um the highest estimate is 33 ps
CTS_MAX_WIRE = 40

# the tree padded to its latest leaf's arrival at SS, at the clock gates first and then at the leaves,
# in steps of one LVT buffer of about 21 ps; SLVT pads of 16 ps needed as many hold buffers and would
# count against the SLVT share. The clock's spread is reported after the tree and on the global routes.
CTS_BALANCE = flow/gondola_sdm/clock_balance.tcl
CTS_PAD_BUFFER = BUFx4f_ASAP7_75t_L
CTS_PAD_DELAY = 21
CTS_PAD_LIMIT = 12
CTS_SPREAD_CLOCK = core_clk
GRT_SPREAD_CLOCK = core_clk

# timing repair from the clock tree on, margins in ps. A hold margin of 20 stopped the tree's repair
# at its buffer limit (6,588 buffers, against 2,225 at 8), so the routed misses of a few scan hops
# are left to the change stage.
REPAIR_SETUP_MARGIN = 0
REPAIR_HOLD_MARGIN = 10

# with every corner in one session, the flow read hold from the west inputs about 10 ps better
# at FF and 12 ps at TT than sign-off, which loads one corner at a time
REPAIR_EARLY_INPUTS = core_clk 15 west_sym[*] west_valid west_slot[*]

# timing views
VIEWS_SDC = constraints/gondola_sdm/views.sdc

# global routing: the platform's reduction of every layer's capacity
GRT_LAYER_ADJUSTMENT = 0.25
# the clock is padded once more on the stage's first global routes, which the stage then keeps:
# on placement estimates the west half of the spine looked as early as the east, where its routes
# detour round the feeder channel's crowded middle, and whether they do changes with the cells
# around them (lanes 0 to 3 arrived about 70 ps late on one set of routes and on time on another)
GRT_BALANCE = $(CTS_BALANCE)

# repair on the global routes: the routed wires read up to 75 ps slower than their estimate on the
# long table write-data nets, and setup repair had removed 470 buffers of electrical repair, which
# left 132 pins over the slew limit once routed, so electrical repair runs again last with margin.
# A margin of 20% left a 91 um scan hop from an SDFHx1 at 324 ps once routed, over the 320 ps limit.
GRT_DESIGN_ARGS = -slew_margin 35 $(PLACE_DESIGN_ARGS)
GRT_SETUP_MARGIN = 20
GRT_SETUP_ARGS = -skip_buffer_removal
GRT_DESIGN_LAST = 1

# engineering change on the routed database, by threshold flavour, in up to four rounds. The hold
# buffers that the stage can add are left out: on the top, their detailed route stopped in its
# second pass on a pin without an access point (DRT-1231) on a net that the change had not touched.
ECO_ROUNDS = 4
# the routed clock is trimmed to the specification's targets (Clock distribution), since the routes
# part from the estimates that the padding read
ECO_CLOCK_SPREAD = core_clk 36.4 50 80
# a clock pin whose slew the wire from an SLVT driver sets is buffered: release 1.2's routed
# east_valid hung 64 um from its leaf driver and read 61.4 ps at TT against the limit of 60
ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL

# GDS: the tiles from the tile's own GDS; the memories are abstracts of the platform with no layout
GDS_MACRO_FILES = build/sdm_tile/final.gds
GDS_ALLOW_EMPTY = ^fake(ram|regfile).*
