Tile area recovery, release 1.1
===============================

Release 1.0.1 placed 340,173 logic cells against the planned 230,000,
because the tile's 16 weighted-term multipliers took about 23,000 of
its 34,710 cells at synthesis (specification, Sizes). Release 1.1
rebuilds the weighted terms with the same function, latency and
pipeline edges, sizes the tile again from its synthesized area, and
lays the top out again for the smaller tile.

Shared products
---------------

The first change shared one product w x r^2 and one product w x r per
dimension, as w(r - L)^2 = w r^2 + L^2 w - 2L w r. It is exact, and the
exhaustive test of the terms passed on it. The tile synthesized to
24,234 cells, but the stage between edges 3 and 4 read -347.3 ps at
synthesis, against +61.0 ps for release 1.0.1's multipliers, and
-157.8 ps after placement with 34.2% of the cells on SLVT::

    stage placed
    die 67.716 x 83.970 um, core 65.556 x 81.810 um
    slvt cells 10472, 34.2%
    wns -157.8 ps, tns -55008.0 ps

The worst path runs from ``noise_3[11]`` through a partial product and
about 30 levels of AOI21 and OAI21 carries to a weighted-term register:
each shared product ends in a carry-propagate adder, and each level's
sum adds another one after it. Keeping both products in carry-save
form, with Booth digits of r^2, 3r and 9r recoded before edge 3,
brought the stage to -94.7 ps at 27,458 cells and -62.1 ps at 30,679
cells at synthesis. A shared w x r^2 still leaves 13 to 15 rows in the
middle columns of each level's tree, five or six carry-save levels
against four for one product per term, so sharing was given up.

Booth digits per term
---------------------

Each of the 16 squared errors is recoded into nine radix-4 Booth
digits between edges 2 and 3, and the register at edge 3 holds the
digits. Between edges 3 and 4 the digits select nine rows of the
weight, four carry-save levels of the project's own ``sdm_csa`` reduce
them to two, and one adder and the saturation follow (specification,
Weighted distances). Written as one sum of nine rows, Yosys's own
reduction of the rows gave -117.5 ps; with the carry-save levels
written out it gave +96.1 ps, faster than release 1.0.1, but 33,645
cells.

ABC maps the tile for the least delay in its own model, which read the
longest path at 1,261 ps where OpenSTA reads the worst stage at about
770 ps, and spent
area on every path with slack. With a delay target of 1,400 ps in
ABC's model, the same RTL gave 25,399 cells and +100.4 ps over all
paths at synthesis; 1,600 ps gave 24,288 cells and +47.5 ps, slower
than release 1.0.1's +49.8 ps, so the target is 1,400 ps. Release
1.0.1's RTL with the same target gives 29,374 cells and +45.0 ps, so
the RTL accounts for 3,900 cells and the target for the rest.

.. list-table::
   :header-rows: 1

   * - Weighted terms
     - ABC target
     - Cells at synthesis
     - Worst setup slack at synthesis (ps)
   * - 16 multipliers (1.0.1)
     - none
     - 34,710
     - +49.8
   * - 16 multipliers (1.0.1)
     - 1,400 ps
     - 29,374
     - +45.0
   * - shared products, one adder each
     - none
     - 24,234
     - -347.3
   * - shared products, carry-save
     - none
     - 27,458 and 30,679
     - -94.7 and -62.1
   * - Booth rows, one sum
     - none
     - 30,656
     - -117.5
   * - Booth rows, carry-save levels
     - none
     - 33,645
     - +96.1
   * - Booth rows, carry-save levels (1.1)
     - 1,400 ps
     - 25,399
     - +100.4
   * - Booth rows, carry-save levels
     - 1,600 ps
     - 24,288
     - +47.5

Synthesis figures are OpenSTA at SS on the synthesized netlist with
ideal clocks and no wires. The flow's run of the committed RTL gives
25,467 cells, since the registers' names differ.

Counts by module
----------------

Flat synthesis merges the modules, so each count below is the drop in
the tile's cells when that module is made a black box, in synthesis
runs of their own. The method is rough: ABC's choices elsewhere shift
with each black box, and the LLR forming, whose RTL did not change,
reads 821 to 2,238 cells by it.

.. list-table::
   :header-rows: 1

   * - Module, instances
     - 1.0.1, no target
     - 1.0.1, 1,400 ps
     - 1.1
   * - ``sdm_weighted_term``, 16
     - 19,234
     - 15,649
     - 10,770
   * - ``sdm_distance``, 4 (squares, and in 1.1 the digits)
     - 1,051
     - 932
     - 3,070
   * - ``sdm_assembly``, 8
     - 3,287
     - 2,690
     - 2,539
   * - ``sdm_llr``, 7
     - 821
     - 2,238
     - 1,446
   * - the rest: registers, clock gates, min-reduction network
     - 10,317
     - 7,865
     - 7,642
   * - tile
     - 34,710
     - 29,374
     - 25,467

At 12 and 16 candidates the tile synthesizes to 30,484 and 35,086
cells (2,063 and 2,481 flip-flops), in build folders of their own;
CANDIDATES stays 8.

Proof of the terms
------------------

``tests/test_distance.py`` runs ``tests/distance/distance_tb.v`` on
``sdm_distance``, ``sdm_square``, ``sdm_csa`` and ``sdm_weighted_term``
against min(1023, (w (r - L)^2) >> 10) for all 256 samples, all 1,024
weights and all four levels::

    checked 1048576 terms, 0 mismatches
    DISTANCE PASS

The same bench on a copy with the constant 1 of the rows' sign
extension changed to 0 prints ``DISTANCE FAIL``, and so does a copy
with sign-off's surviving mutant 12 (the ``a & c`` gate of bit 20 of
the fourth carry-save level held at 1), which the locked bench did not
kill. The test runs in continuous integration. The locked bench,
coverage and mutants passed on the new RTL at both levels.

Tile layout
-----------

The die is held to the candidate table's 84.0 um: 303 rows of 0.27 um,
81.810 um, in a 1.08 um margin. The floorplan read 3,156.7 um2 of cells
after the scan swap, so the core is 74.250 um wide at 52% and the die
76.410 x 83.970 um, 1.10 times as tall as wide.

The first trial met setup after placement (+1.3 ps, 27 SLVT cells, the
stage between edges 3 and 4 worst), on the global routes (0.0 ps, no
overflow) and routed (+18.5 ps at SS, +7.0 ps of hold at FF, 27,259
logic cells, 3.2% SLVT). Its sign-off failed the electrical check::

    fail slew/func/SS: 69 pins over; worst clone3206/A 0.4076 ns (at most 0.32)

The pins are the inputs of gates that setup repair on the global
routes had cloned, and the scan-enable pins of the digit and candidate
registers. The global routes had read them at up to 362 ps, after the
stage's only electrical repair, which runs before setup repair. The
tile now repairs slew once more after setup repair, with a 35% margin,
as the top does; the trial's global routes then left no pin over the
limit, at -0.7 ps of setup.

Over the min-reduction network (378 registers, box 47.4 to 70.0 by 44.4
to 73.8 um) the global routes of the release run use these shares of
the tracks (``make checks``, ``track_usage_tile.rpt``; the trial
read 4.8% on M4 and 4.0% on M5):

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Usage
   * - M2
     - horizontal
     - 24.5%
   * - M3
     - vertical
     - 35.7%
   * - M4
     - horizontal
     - 4.9%
   * - M5
     - vertical
     - 3.8%
   * - M6
     - horizontal
     - 0.0%

Top layout
----------

The lanes stand at one pitch of 95.808 um, each table centred on its
tile with the south edges level::

    channels (um): tiles 0-1 11.838, tables 0-1 11.808, ..., tiles 6-7 11.838, tables 6-7 11.808, columns 11.990

The die is 159.820 x 768.960 um (122,895 um2, 4.81:1), against 172.186 x
807.300 um in 1.0.1. A first trial ran with the stand-in views of the
placed tile, which carry no clock tree: the tree's repair stopped at its
buffer limit with -446 ps of setup and -679 ps of hold at the east
output registers. With the routed trial tile's views the tree stage
read -7.2 ps (``core_rst_n`` into tile 0) with 1,158 hold buffers, and
the global routes +12.4 ps of setup at SS and +10.0 ps of hold at FF,
with no overflow and no pin over the slew or capacitance limits, 20,224
logic cells and 4.9% SLVT. The top is only judged on the tile's own
views from now on.

A chain with all its flops on one side now goes north over every other
clock group and comes back south over the rest. On the trial placement
its two hops of 698 and 675 um went, and the longest hop between flops
is 273 um. The hops between clock branches are 104 of 4,295, against
103 with the single pass. The hclk chain's first and last hops, from
and to its ports on the south edge, are 422 um, as in 1.0.1, and are
buffered on the global routes.

Clock spread
------------

The trial's routed top at 5ad094c passed sign-off, whose port-register
skew check read 41.6 ps at SS against its bar of 46.4 ps, but it missed
two of the specification's own targets (Clock distribution), measured
by ``checks/clock_spread.tcl`` on its final database and parasitics at
SS::

    port registers: 41.6 ps from the mean (east_valid earliest, 412.7 ps against a mean of 454.3 ps); target 36.4
    widest group:   67.2 ps (the lanes' free registers, 405.7 to 472.9 ps); target 50
    all registers:  75.9 ps; target 80

The same top was rebuilt from 5992a10 in a scratch folder, on the
release tile's views, and read at each stage with the same check:

.. list-table::
   :header-rows: 1

   * - Stage, parasitics
     - Port registers
     - Widest group
     - All registers
   * - Tree stage, placement estimate
     - 14.0 ps
     - 28.2 ps
     - 32.4 ps
   * - Global routes
     - 42.3 ps
     - 74.3 ps
     - 85.9 ps
   * - Routed (the trial)
     - 41.6 ps
     - 67.2 ps
     - 75.9 ps

So the global routes show the routed spread and the placement estimate
does not. Arrivals at SS at the spine's nodes, estimate against global
routes::

    node                          estimate   routes
    clock_spine_west                 105.1    108.0
    clock_spine_east                 105.6    108.7
    clock_spine_west_0_1_2_3         203.2    264.3   (+61.1)
    clock_spine_west_4_5_6_7         202.2    220.8   (+18.6)
    clock_spine_east_0_1_2_3         201.2    207.0
    clock_spine_east_4_5_6_7         200.4    206.4
    lane nodes, west 0 to 3     292.4-292.5  359.4-363.4
    lane nodes, west 4 to 7     291.3-291.4  317.4-320.1
    lane nodes, east 0 to 7     289.3-290.5  298.1-298.7

The guides of the west root's net (``clock_spine_west_net``) show why.
Legalisation had put the root at x = 45.7 um, against the tile's edge
beside the noise table (37.3 to 43.4 by 376.8 to 393.6 um). From there
the route to the repeater of lanes 0 to 3 at y = 481.8 um runs west on
M4 through the gap between tables 3 and 4 to the die's west edge, north
on M5 for 100 um outside the tables, and back east on M4 at y = 482 um:
the router found no room on M5 or M7 in the feeder channel beside lane
3, where the table port, the noise feed and lane 3's table inputs with
their hold buffers stand. The east root's net runs straight.

Whether the spine detours changes with the cells around it:

- Routes made in the tree stage before the tree's hold repair (1,280
  hold buffers) took no detour: the west lane taps' latest leaves were
  517 to 526 ps, lanes 0 to 3 no later than 4 to 7.
- A second pass of the padding after the hold repair, on fresh global
  routes (da326da), saw the detour (west lanes 0 to 3 at 587 to 595 ps,
  4 to 7 at 545 to 553 ps, east 524 to 541 ps) and padded the east taps
  with four SLVT buffers and west taps 4 to 7 with three. The
  global-route stage's own routes then took no detour, and left the
  padded branches about 50 ps late: 35.7, 68.9 and 72.6 ps.
- The pass was moved into the global-route stage, on its first routes,
  which it was to keep (d93ba71): the stage saved its routes, a session
  padded on them (east taps four SLVT pads, west 4 to 7 three, the
  middle taps three) and routed the pads' nets incrementally, with the
  other cells held in place (49a01ed), and the padded routes read 11.6,
  21.5 and 25.6 ps. The stage's next session, which took the routes up
  from the database to repair on them, stopped in its first
  incremental route with ``GRT-0183`` (heap underflow in 3D maze
  routing) on ``clknet_1_1__leaf_u_lane_3.table_clk``; the padding
  session had stopped the same way on a hold buffer's net until the
  legaliser was kept to the pads.

Release 1.1 keeps the single padding pass on the placement estimate
(6764b48, whose flow is 5992a10's), and so misses the two targets.

After the release the pass runs in the global-route stage's own
session, on its first routes: it pads, moves only the pads in
legalisation, routes their nets incrementally, and reads the
constraints again so that OpenSTA takes the pads into its clock
network. The resizer's next repair then stopped on the estimator's
state (``EST-0104``, inconsistent parasitics state) until the estimate
was started again from the placement; with that, on the release's
placement and tree, the stage ended with::

    core_clk at 3693 registers, corner slow: mean 555.1 ps
    all registers: 544.5 to 571.3 ps, spread 26.8 ps
    port registers: 610, -7.4 to +14.1 ps from the mean, worst 14.1 ps
    (widest group: the lanes' table gates, 22.4 ps)
    instances 34051, logic cells 21040
    slvt cells 1173, 5.6%
    slow     setup wns -6.1 ps, tns -7.8 ps, hold wns 17.6 ps, tns 0.0 ps
    fast     setup wns 219.3 ps, tns 0.0 ps, hold wns 7.0 ps, tns 0.0 ps

The pads move the core clock's mean arrival at SS on the global routes
from 517.2 ps to 555.1 ps. Its detailed route was started twice in the
session of release 1.1 and stopped both times in the router's first
pass, to keep memory for the release run (each router took about
20 GB).

In the next session the same build (c2ce2d8's flow) was routed in
detail: 0 violations, in 4,358 s on 8 threads, beside the first passes
of another run. The release run started at 877897f repeated its global
routes to the last digit. On the routed and extracted top,
``make clock_spread`` read::

    SS  gated u_lane_*.u_address_gate     64    468.2    489.4    518.2     50.0
        port register offset 28.5 ps against the target of 36.4 ps: ok
        widest group spread 50.0 ps against the target of 50.0 ps: over
        spread of all registers 61.9 ps against the target of 80.0 ps: ok
    FF  port 22.0 ps, widest group 23.7 ps, all registers 38.9 ps: ok

The address registers of lanes 0 to 3 came in about 35 ps ahead of
those of lanes 4 to 7: at SS the spine's west node of lanes 0 to 3
arrived at 231.6 ps and that of lanes 4 to 7 at 216.6 ps, where the
east ones arrived at 193.0 and 192.9 ps, so the west nodes stand 39 and
24 ps behind the east ones, where on the global routes of release 1.1
(table above) they stood 57 and 14 ps behind. So the west detour is
still taken, at another cost once routed and extracted, and the
branches that the padding had matched to the global routes' arrivals
now part by up to 35 ps.

The change stage therefore trims the routed clock (1a8d371,
``ECO_CLOCK_SPREAD``): each round reads the three figures at SS on the
routed parasitics, takes the one furthest over its target less 5 ps,
tries each cell of the early register's clock path one flavour slower
and each of the late register's one flavour faster, leaving out the
cells that the two share, and keeps the one swap that lowers that
figure most where setup at SS falls short by no more than before; the
stage's setup and hold rounds follow. On the routed scratch build it
tried 43 swaps and kept three, in the stage's own report::

    clock trim of core_clk at 3693 registers, 611 of them port registers
      clock trim round 1: group gated u_lane_*.u_address_gate 6.5 ps over its target less the margin
      clock trim round 2: group gated u_lane_*.u_address_gate 1.9 ps over its target less the margin
      clock trim round 3: group gated u_lane_*.u_sample_gate 0.2 ps over its target less the margin
      clock trim round 4: group gated u_lane_*.u_address_gate -0.4 ps over its target less the margin
    clock trim: 3 clock cells swapped

    clock_spine_west_1                  BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
    clkbuf_0_clock_lane_west_1_net      BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
    clkbuf_0_u_lane_0.sample_clk        BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L

The trim reads the largest arrival at each clock pin in the stage's
session of three corners, which is the slow corner's with its late
derate; it read the address registers' spread as 51.5 ps where
``make clock_spread`` read 50.0 ps, so its margin of 5 ps holds. The
stage counts 611 port registers where ``make clock_spread`` counts 610,
since it reads the flow's constraints. ``make clock_spread`` on the
trimmed top then read 27.7, 43.5 and 61.9 ps at SS and 21.8, 23.8 and
38.1 ps at FF, all within target, and the flow's final report was that
of the untrimmed top (setup -26.8 ps at SS on the flow's own 536 ps
bound on ``core_reset_n``, hold +7.9 ps at FF). ``signoff run`` on the
trimmed top, without a record, gave ``SIGNOFF PASS gondola_sdm: 30
passed``: setup +8.7 ps at SS, hold +7.9 ps at FF, port-register skew
27.7 ps at SS, IR drop 1.59%, 90.0 mW, clock slew 30.9 ps.

Items of release 1.0.1 taken up
-------------------------------

The change stage's report once read -2,305.6 ps of setup after its swaps
in run 6, where a fresh session read -25.6 ps. Run 6's change stage,
its own script of f78fdec on run 6's routed database and parasitics,
was run again with 2 and with 4 threads, and its 147 swaps were also
replayed alone in a session of their own. All three read::

    after the change
      slow     setup wns -25.6 ps, tns -45.2 ps, hold wns 24.8 ps, tns 0.0 ps
      fast     setup wns 200.9 ps, tns 0.0 ps, hold wns 8.2 ps, tns 0.0 ps

with the same swaps and the same hold figures as run 6's report. Single
swaps of the table port's request synchronizer, whose exception was
suspected, left the figure unchanged too.

The trial of release 1.1 at 5ad094c then showed it again::

    after the swaps
      slow     setup wns -2076.7 ps, tns -667573.4 ps, hold wns 25.6 ps, tns 0.0 ps
      fast     setup wns -1533.9 ps, tns -479221.6 ps, hold wns 8.7 ps, tns 0.0 ps

and the same stage run again on that trial's routed database repeated
it. In that session, after the report, ``report_checks -path_delay max``
gave -20.04 ps (``core_reset_n`` into ``u_tile_7``, the flow's own 536 ps
bound), which is also what the final stage read in a session of its
own. So the timing of the session is right and the figures are wrong:
OpenSTA's per-corner worst slack and total negative slack
(``sta::worst_slack_scene``, ``sta::total_negative_slack_scene_cmd``),
which the report reads, go astray after the swaps' incremental updates,
while the stage's decisions read paths with ``find_timing_paths``. Why
those two figures go astray inside OpenSTA was not traced. The stage's
report no longer gives timing after the swaps (c9906ac), and the final
stage reads it in a session of its own.

The change stage's hold buffers beside capture pins were tried again on
release 1.0.1's routed top, with the retry that the closing notes of
the sign-off command describe: on a ``DRT-1231``, the wires of the net
named in the error are destroyed and the route runs again, up to three
times. The stage inserted the same single buffer as in 1.0.1 (at the
scan input of ``u_lane_7.sample[8]``). On 4 threads, to leave cores to
the release run, the router's first pass ended with 1,108 violations
and its second with 688, with no ``DRT-1231``, where the 12-thread run
of 1.0.1 had stopped in its second pass. It was stopped in its third
pass after 70 minutes, since the top's detailed route of the release
run needed the memory. The retry was therefore never exercised, it is
not in the flow, and the top's settings still leave the buffers out.

Release run
-----------

Release 1.1 is commit 6764b48, whose flow is that of 5992a10. In a clean
clone with ``build`` linked to an empty folder under ``/var/cache``,
``HOME=/nonexistent make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``
ran once from start to end, from 02:51 to 06:19 on 2026-12-24, and
ended with exit status 2 (``make checks`` failed on the clock spread alone; both sign-offs passed). The sign-off output is in
``runs/sdm_tile_signoff_release_1_1.txt`` and
``runs/gondola_sdm_signoff_release_1_1.txt``, and the release bars' in
the two files ending in ``_bars.txt``. The tile's stages gave the
trial's figures to the last digit, and the top's placement, tree and
global-route reports equalled the trial's.

Tile, in the tool's own lines::

    stage final
    die 76.410 x 83.970 um, core 74.250 x 81.810 um
    instances 59015, logic cells 27253
    slvt cells 888, 3.3%
    slow     setup wns 16.1 ps, tns 0.0 ps, hold wns 27.6 ps, tns 0.0 ps
    fast     setup wns 187.5 ps, tns 0.0 ps, hold wns 8.3 ps, tns 0.0 ps
    clock slew at the registers, typical corner: 16.9 ps at most
    SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)

Sign-off read setup +16.2 ps at SS, hold +8.3 ps at FF, IR drop 0.21%
on each rail, 4.42 mW at TT, the port registers within 16.4 ps of their
mean, and mutants 29 of 30 caught (4 more proved equivalent) and 3 of 3
in control logic. The survivor, 12, holds pin A of an ``a & c`` gate of
the fourth carry-save level at 1; the exhaustive test of the terms
kills it (``tests/test_distance.py``).

Top, in the tool's own lines::

    stage global_route
    instances 34336, logic cells 21325
    slvt cells 1017, 4.8%
    slow     setup wns -5.9 ps, tns -9.1 ps, hold wns 22.3 ps, tns 0.0 ps
    fast     setup wns 219.5 ps, tns 0.0 ps, hold wns 3.4 ps, tns 0.0 ps
    routed, before the change
      slow     setup wns -20.0 ps, tns -79.9 ps, hold wns 9.1 ps, tns 0.0 ps
      fast     setup wns 204.7 ps, tns 0.0 ps, hold wns -0.9 ps, tns -0.9 ps
    round 1: 0 clock drivers, 59 cells for setup, 2 cells for hold swapped
    round 2: 0 clock drivers, 0 cells for setup, 2 cells for hold swapped
    stage final
    instances 175227, logic cells 21325
    slvt cells 1076, 5.0%
    slow     setup wns -20.0 ps, tns -37.4 ps, hold wns 25.6 ps, tns 0.0 ps
    fast     setup wns 204.7 ps, tns 0.0 ps, hold wns 8.7 ps, tns 0.0 ps
    SIGNOFF PASS gondola_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS gondola_sdm: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

The routed setup before the change stage, -20.0 ps against -5.9 ps on
the global routes (1.0.1: -10.2 ps against -8.0 ps), lies on the flow's
own 536 ps bound on ``core_reset_n`` into ``u_tile_7``, as in the trial;
sign-off holds that path to its own maximum delay. Sign-off read setup +11.1 ps at SS (``u_lane_7.slice[0]``
to ``capture_word[248]``), hold +8.7 ps at FF (``east_llr[0]`` to the
scan input of ``u_lane_0.sample[27]``), IR drop 1.58% on ``VDD`` at the
noise table and 1.20% on ``VSS``, 89.1 mW at TT, the ``core_clk`` port
registers 41.6 ps from their mean at SS (bar 46.4 ps), 29.8 ps at TT and
28.2 ps at FF, clock slew 34.9 ps, coverage 99.3% of lines and of
branches, mutants 29 of 30 and 19 of 20 in control logic (survivors 3
and 95, as in 1.0.1), and DRC on 247 of 1,232 windows. The top holds
2,271 hold buffers and 500 clock pads.

``make checks``: the scan shift through both chains of the tile and all 20 of the top
(2 and 20 passed), the four-state reset simulation (6 passed), the
layout checks of both levels (all passed: SLVT 3.26% and 5.05%, the
outlines, 26 channels up to 11.990 um, the lane offset 0.015 um, the pin
sides), flat timing in every mode and corner (6 passed: func setup
+11.1 ps at SS and hold +8.3 ps at FF, shift hold +9.7 ps at FF) and the
tile's track usage passed. The clock spread failed::

    SS: port register offset 41.6 ps against the target of 36.4 ps: over
        widest group spread 67.2 ps against the target of 50.0 ps: over   (free u_lane_*, 405.7 to 472.9 ps)
        spread of all registers 75.9 ps against the target of 80.0 ps: ok
    FF: port register offset 28.2 ps against the target of 36.4 ps: ok
        widest group spread 56.6 ps against the target of 50.0 ps: over   (free u_lane_*, 287.1 to 343.8 ps)
        spread of all registers 58.7 ps against the target of 80.0 ps: ok

So ``make signoff`` ended with exit status 2, on ``make checks`` alone.

``make handoff``: wrote the GDS, LEF, SS and FF Liberty, netlist, SPEF and each mode's
SDC of both levels from the release run's databases and read them back:
``handoff readback: 56 passed, 0 failed``. The manifest names commit
6764b48 with ``runs/signoff.csv`` changed, the record that the run had
just written.

Release 1.1.1
~~~~~~~~~~~~~

Release 1.1.1 is commit 1a8d371: the flow of release 1.1 with the
padding's second pass in the global-route stage (c2ce2d8) and the
change stage's clock trim (1a8d371). In a clean clone with ``build``
linked to an empty folder under ``/var/cache``,
``HOME=/nonexistent make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``
ran once from start to end, from 09:07 to about 12:10 on 2026-12-24,
and make reported no error (its exit status was read from its log, not
captured). The sign-off output is in
``runs/sdm_tile_signoff_release_1_1_1.txt`` and
``runs/gondola_sdm_signoff_release_1_1_1.txt``, and the release bars'
in the two files ending in ``_bars.txt``. The tile's final report
equalled release 1.1's, the top's global routes equalled the scratch
build's, and the top's final report equalled that of the trimmed
scratch build, with the same three trim swaps.

- Tile: SIGNOFF PASS sdm_tile, 27 passed (28 with ``--release``), with
  release 1.1's figures.
- Top: 21,040 logic cells, 1,805 hold buffers (counted by name in the
  final database), global routes -6.1 ps at SS and +7.0 ps hold at FF,
  routed -26.8 ps before the change stage on the flow's own
  ``core_reset_n`` bound. SIGNOFF PASS gondola_sdm, 29 passed (30 with
  ``--release``): setup +8.7 ps at SS (``u_lane_7.slice[0]`` to
  ``capture_word[236]``), hold +7.9 ps at FF, IR drop 1.59% on ``VDD``
  and 1.30% on ``VSS``, 90.0 mW, port-register skew 27.7 ps at SS,
  21.4 ps at TT and 21.8 ps at FF, clock slew 30.9 ps, coverage 99.3%
  of lines and branches, mutants 29 of 30 and 19 of 20 (survivors 3 and
  95), DRC on 247 of 1,232 windows.
- ``make checks``: scan shift 2 and 20 passed, reset 6 passed, layout
  checks passed (SLVT 3.26% and 5.86%, 26 channels up to 11.990 um),
  flat timing 6 passed (func setup +8.7 ps at SS, hold +4.9 ps at FF;
  shift hold +9.6 ps at FF), and the clock spread at SS 27.7, 43.5 and
  61.9 ps and at FF 21.8, 23.8 and 38.1 ps, all within target.
- ``make handoff``: 56 passed, 0 failed, exit status 0.

Flat hold at FF, +4.9 ps, is 3 ps under the top's own sign-off figure,
as the closing notes of the sign-off command lead one to expect inside
a block.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (edda667)
     - Release 1.1 (6764b48)
     - Release 1.1.1 (1a8d371)
   * - Tile cells at synthesis
     - 34,710
     - 25,467
     - 25,467
   * - Tile logic cells routed
     - 39,932
     - 27,253
     - 27,253
   * - Top's own logic cells routed
     - 20,717
     - 21,325
     - 21,040
   * - Placed logic cells in all
     - 340,173
     - 239,349 (4.1% over the planned 230,000)
     - 239,064 (3.9% over)
   * - Tile outline
     - 88.776 x 88.776 um, 7,881 um2
     - 76.410 x 83.970 um, 6,416 um2
     - the same
   * - Top outline
     - 172.186 x 807.300 um, 139,006 um2, 4.69:1
     - 159.820 x 768.960 um, 122,895 um2, 4.81:1
     - the same
   * - Setup at SS, tile and top (sign-off)
     - +26.3 ps, +10.3 ps
     - +16.2 ps, +11.1 ps
     - +16.2 ps, +8.7 ps
   * - Hold at FF, tile and top (sign-off)
     - +7.4 ps, +8.6 ps
     - +8.3 ps, +8.7 ps
     - +8.3 ps, +7.9 ps
   * - Power at TT, tile and top
     - 4.73 mW, 91.9 mW
     - 4.42 mW, 89.1 mW
     - 4.42 mW, 90.0 mW
   * - IR drop, tile and top
     - 0.20%, 1.73%
     - 0.21%, 1.58% (``VDD``) and 1.20% (``VSS``)
     - 0.21%, 1.59% (``VDD``) and 1.30% (``VSS``)
   * - SLVT share, tile and top
     - 10.30%, 5.53%
     - 3.26%, 5.05%
     - 3.26%, 5.86%
   * - Port-register skew at SS (sign-off, bar 46.4 ps)
     - 34.4 ps
     - 41.6 ps
     - 27.7 ps
