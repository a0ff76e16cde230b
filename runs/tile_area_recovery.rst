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
to 73.8 um) the global routes use these shares of the tracks:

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
     - 4.8%
   * - M5
     - vertical
     - 4.0%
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
