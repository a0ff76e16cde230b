# design
DESIGN = sdm_tile
RTL_FILES = $(addprefix $(RTL_DIR)/,sdm_tile.v sdm_distance.v sdm_square.v sdm_csa.v sdm_weighted_term.v sdm_assembly.v \
	sdm_min_network.v sdm_min_tree.v sdm_min_node.v sdm_llr.v sdm_clock_gate.v)
VT_LIST = LVT RVT

# synthesis
SYNTH_FLATTEN = 1
# abc maps against a delay target in its own model, which reads the tile's paths about 40% slower
# than the timer. Without a target it spent area on paths with slack: 33,645 cells with 96 ps of
# setup slack at synthesis, against 25,399 cells with 100 ps at 1,400 ps.
SYNTH_ABC_SCRIPT = +strash;dch;map,-D,1400,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c

# constraints
SDC_FLOW = constraints/sdm_tile/flow.sdc
SDC_MODES = constraints/sdm_tile/func.sdc constraints/sdm_tile/shift.sdc
# OpenSTA passes no clock edge through a clock gate that test_mode holds open, so the registers
# behind the gates are untimed in shift. Sign-off times them.
SDC_UNTIMED_MODES = constraints/sdm_tile/shift.sdc

# scan
SCAN_ENABLE = scan_en
SCAN_IN = scan_in
SCAN_OUT = scan_out
SCAN_CHAINS = 2
SCAN_ASYNC_FLOPS =

# floorplan
FLOORPLAN_UTILIZATION = 52
# the candidate table's height
FLOORPLAN_DIE_HEIGHT = 84
FLOORPLAN_CORE_SPACE = 1.08
ROUTING_LAYERS = M2-M6
CLOCK_ROUTING_LAYERS = M4-M6
PIN_LAYERS_HORIZONTAL = M4 M6
PIN_LAYERS_VERTICAL = M5

# power grid
PDN_PIN_LAYER = M6

# placement: setup repair may swap critical cells to SLVT, within the 32% share
PLACE_DENSITY = 0.62
PLACE_REPAIR_VT = SLVT

# timing repair from the clock tree on, margins in ps. Hold inside a block reads 4 to 6 ps worse in
# the flat analysis than alone, and the extracted layout reads about 3 ps less hold slack at FF than
# the global-route estimate on which the last repair works.
REPAIR_SETUP_MARGIN = 0
REPAIR_HOLD_MARGIN = 12

# timing views
VIEWS_SDC = constraints/sdm_tile/views.sdc

# global routing: the platform's reduction of every layer's capacity
GRT_LAYER_ADJUSTMENT = 0.25

# repair on the global routes: setup repair's clones and resized cells left 69 pins over the slew
# limit once routed, up to 430 ps against 320 where the global routes read 362, on the scan enable
# and the weight register's fanout, so electrical repair runs again last with margin, as on the top
GRT_DESIGN_ARGS = -slew_margin 35
GRT_DESIGN_LAST = 1

# routing usage is reported over the box of the min-reduction network's registers
USAGE_REGION_CELLS = bit_index* u_set_tree* u_clear_tree* set_least_7* clear_least_7*
