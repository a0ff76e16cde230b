Top clock spine, scan groups and repeatable stages
==================================================

A clean rebuild of release 1.0 failed the top's hold at FF by 5.2 ps on
a scan hop from the table port's capture register to lane 3 (run record
Top rebuild after freeze, Clean rebuild of release 1.0). This record
gives the causes found behind that miss, the fixes, and the runs that
judged them. The tile is unchanged.

Repeatability
-------------

The global-route stage was run twice from the release run's tree-stage
database, in two build folders, on 4 threads each. The reports were
identical, and a dump of every instance (master, location,
orientation, connections) and every net's guides was identical apart
from the object addresses that the dump printed. Global routing
repeats.

The tree stage was then run again from the release run's placed
database and compared with the release run's own. The tree and its
padding were identical (``cts_balance.rpt`` and ``cts_macro_clocks.rpt``
equal), and the reports after the tree's repair were not::

    release run   [INFO DPL-0020] Mirrored 8917 instances   slow hold wns 18.8 ps
    this run      [INFO DPL-0020] Mirrored 8916 instances   slow hold wns 19.0 ps

Two more runs of the repair session from the release run's tree
database, with every instance dumped after each step, agreed after
setup repair, after hold repair (2,496 buffers in both) and after
legalization, and differed after ``optimize_mirroring``: seven cells
(three ``ram_wdata_2`` flops, three delay buffers and a wire buffer of
the tree) took other orientations. The smallest case is the database
saved just before that command: ``optimize_mirroring`` on it mirrored
8,919 cells in each of six new sessions, on 1 and on 4 threads, with
identical orientations. The command therefore breaks its ties by the
state that the repair left in memory, which a saved database does not
keep, and each rebuild took another placement from the tree stage on.
The top leaves the command out of its placement and tree stages
(``PLACE_MIRRORING`` and ``CTS_MIRRORING``). The tile keeps it, since
every rebuild of the tile has given the same figures.

Clock structure
---------------

In release 1.0 the tree builder split ``core_clk`` at the port into a
tree for the tiles and the 44 clock gates (52 sinks, "for macros") and
a tree for the 170 free registers, and balanced the two with 149 delay
buffers, 19 of them in one chain between the port and the free
registers' tree. The pads that follow then padded every leaf to the
latest, at 794 ps at SS. A free register and a gated one shared only
the port, and their clocks' 5% derates acted on their whole insertion.

Each form below was built from the release run's placement and judged
after the tree stage's repair, on placement estimates:

.. list-table::
   :header-rows: 1

   * - Form
     - Mean insertion at SS
     - Hold endpoints repaired
     - Hold buffers
     - Spread, all registers
   * - Release 1.0 (tree builder, two trees)
     - 728.9 ps
     - 1,363
     - 2,496
     - 31.7 ps
   * - Tiles hung on the tree like the memories
     - 754.8 ps
     - 1,489
     - 3,276
     -
   * - Free registers under tap buffers, tiles hung (one tree)
     - 700.5 ps
     - 760
     - 1,537
     - 27.0 ps
   * - The same without the tree builder's delay buffers
       (``-no_insertion_delay``)
     - 672.5 ps
     - 952
     - 2,244
     - 79.3 ps
   * - Own spine, buffers 32 um apart
     - 713.2 ps
     - 795
     - 1,553
     - 34.6 ps
   * - Own spine, buffers 100 um apart
     - 544.4 ps
     - 693
     - 1,706
     - 33.9 ps
   * - The same with a middle tap on each side
     - 517.4 ps
     - 686
     - 1,696
     - 44.4 ps

With the free registers under taps, the tree builder takes every sink
as a gate and builds one tree, which halved the hold repair. Its tree
still reached the tiles 325 to 465 ps after the port, tiles 0 and 7
found no net within 50 um that arrived early enough (20 and 33 ps ahead
of the registers, where 196 ps were wanted), and a radius of 100 um did
not help (103 and 115 ps). The top's own spine reaches every lane at
the same wire length and lets each tile hang on its lane's node. Spine
buffers 32 um apart took 22 ps each, 21 of them to a lane. The flow's
long-wire repair of clock nets stops on the spine's held nets
(``RSZ-3006``), so with a spine it is left to the tree builder's own
repair, and buffers stand 100 um apart. The middle taps take the table
port's branch, the deepest below any tap (585.8 ps at its latest leaf
against 426 to 530 ps elsewhere), off lane 3's east tap.

Scan groups
-----------

Stitched as a serpentine over columns, the top's chains crossed between
clock branches (a register's clock gate, or the free tree) in 474 of
4,295 scan hops on the release placement, and the failing hop was one
of them. Stitched by clock group on each side of the tile column, they
cross 98 times (same placement, the global-placement stage run again).

Setup on the routed top
-----------------------

The worst path of the release run's routed top before the change stage
runs from ``u_lane_0.slice[1]`` to ``capture_word[252]`` (-96.2 ps at
SS), where its global routes gave +21.8 ps. Against the estimate, the
routed data path is 71 ps slower, almost all of it on the three long
nets of the read-back chain into the table port (13.7, 17.0 and 15.6 fF
estimated, 18.2, 17.7 and 22.0 fF extracted), and the capture clock
arrives 81 ps earlier (617.3 ps against 698.5 ps), since the tree's
wires, on double spacing, extract lighter than the layer values that
the estimate uses. The launch clock arrives 35 ps earlier.

Run 6: the spine on a rebuilt top
---------------------------------

The top was rebuilt from synthesis at f78fdec (spine, free-register
taps in 60 um squares, LVT padding at the lane taps, scan groups, no
mirroring), against the tile of release 1.0, in a build folder of its
own. Global routing took 18 min and detailed routing 45 min on 12
threads, with no violation after the last pass. Against the release
run of 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 1.0
     - Run 6
   * - Logic cells of the top, routed
     - 23,344
     - 20,658
   * - Mean insertion at SS, global routes (all registers)
     - 753.0 ps
     - 552.9 ps
   * - Hold endpoints repaired after the tree
     - 1,363
     - 402
   * - Hold buffers in the final netlist
     - 3,696
     - 1,437
   * - Tree builder's delay buffers; clock pads
     - 156; 571
     - 0; 351
   * - Scan hops between clock branches, of 4,295
     - 474
     - 98
   * - Setup at SS on the global routes; routed before the change
     - -11.8 ps; -96.2 ps
     - -7.2 ps; -39.3 ps
   * - Hold at FF, routed before the change; after it (flow)
     - -13.2 ps; +1.8 ps
     - +3.7 ps; +8.2 ps
   * - Common-path credit of the ten worst ``core_clk`` hold paths at FF
       (final netlist and SPEF, FF alone)
     - 0.0 ps on every one, all between registers
     - 34.3 to 42.6 ps on the seven between registers; the other three
       start at ports

On run 6's worst routed path, ``u_lane_7.slice[0]`` to
``capture_word[251]`` (-39.3 ps routed, +23.3 ps on the global routes),
both clocks arrive about 65 ps earlier routed than estimated, so the
clocks' error now cancels to 7 ps, and the data path is 63 ps slower,
again on the long read-back nets. The gap between routed and
global-route setup fell from 84 ps to 32 ps, short of the 25 ps aimed
at.

Run 6's middle taps were padded with ten and twelve LVT buffers. On the
tree stage's estimates at FF their registers arrived up to 50 ps ahead
of the lanes' (the noise feed at 298 ps, the lanes at about 345 ps), and
the port registers' offset was 39.2 ps against the 36.4 ps target. The
same placement with the lane taps padded in the spine's SLVT buffer and
the free-register taps by lane and side (7d62182) gave 23.5 ps over all
registers at FF and 10.5 ps at the port registers, and 43.1 ps and
20.2 ps at SS.

The change stage's report gave a setup of -2,305.6 ps at every corner
after its swaps, where the final stage, in a session of its own,
extracted -25.6 ps at SS (the flow's own bound on ``core_rst_n`` into
tile 0) and +8.2 ps of hold at FF. The swaps had given the first stage
of ``u_table_port.u_request_sync`` another flavour, and the figure
looks like that of a crossing whose exception no longer applies in the
session after the swap. The cause was not traced further. The stage's
later decisions in that session saw the same timing, and the report
line is not to be trusted until the cause is found.

Release run of 1.0.1
--------------------

``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` was started at
07:39 from a clean clone of fe3e63b with build linked to an empty folder
under /var/cache. It was stopped twice and started again in the same
folder, each time on a new commit: at 07:57 on 7d62182, once the review
of the spine (R39, R40) had changed the free-register taps and the lane
taps' padding, and at 08:44 on 050c6a5, once run 6's sign-off had found
a scan hop over the slew limit. Make found every stage of the tile
current by its hashes (its inputs did not change), and the top's stages
up to the changed one.

The tile gave the same reports at every stage as in release 1.0
(``cts.rpt``, ``placed.rpt`` and ``global_place.rpt`` compared byte for
byte) and ``SIGNOFF PASS sdm_tile: 27 passed``, and ``signoff run
--release`` gave ``SIGNOFF PASS sdm_tile: 28 passed``. The top's
placement was byte for byte that of run 6, built at another commit in
another folder, and its tree stage that of a trial tree stage run on
run 6's placement (every ``cts_*`` report equal), which shows the stages
up to the tree repeating.

The top's global routes gave -8.0 ps of setup at SS and +7.0 ps of hold
at FF, 20,717 logic cells, in 8.5 min; detailed routing ended with no
violation in 38 min. The change stage then read::

    routed, before the change
      slow     setup wns -10.2 ps, tns -31.5 ps, hold wns 10.2 ps, tns 0.0 ps
      fast     setup wns 220.5 ps, tns 0.0 ps, hold wns -4.8 ps, tns -4.8 ps
    after the swaps
      slow     setup wns -6.8 ps, tns -11.9 ps, hold wns 25.4 ps, tns 0.0 ps
      fast     setup wns 220.5 ps, tns 0.0 ps, hold wns 1.7 ps, tns 0.0 ps
    hold buffers beside capture pins: 1

Routed setup before the change stage is 2.2 ps from the global routes'
figure, against 84 ps in release 1.0 and 32 ps in run 6. The one miss
left under 5 ps was the scan input of ``u_lane_7.sample[8]``, the first
flop of chain 17, which got its buffer. The detailed route that
followed read 1,203 and then 695 violations and stopped in its second
pass::

    [ERROR DRT-1231] Pin u_table_port.write_word\[96\]$_DFF_P_/SE does not have access point

That pin lies on ``scan_en``, a net that the change had not touched.
This is the router's trap that the closing notes of the sign-off
command describe (an ECO's detailed route on a routed block, destroy
those nets' wires too and route again). No retry was made in this
session, since each pass of the router over the top takes 15 to 25 min.
The change stage's hold buffers are left out of the top's settings
(edda667), and the release run was started a third time in the same
folder at 10:34, so that the change stage swaps flavours only.

At edda667 the change stage swapped flavours only and left +1.7 ps of
hold at FF in its own session; the final stage, which extracts again,
read +8.6 ps. Sign-off passed both levels::

    SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gondola_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and ``signoff run --release``, each level with an ``--out`` of its own,
gave ``SIGNOFF PASS sdm_tile: 28 passed`` and ``SIGNOFF PASS
gondola_sdm: 30 passed``. ``make checks`` passed in full: scan shift 20
of 20 and 2 of 2, reset 6 of 6, the layout checks of both levels (top
SLVT 5.53%, largest channel 12.000 um), the clock spread at SS (34.4,
43.6 and 66.6 ps) and at FF (25.9, 34.1 and 41.9 ps), and flat timing
in every mode and corner (func setup +10.3 ps at SS, hold +7.4 ps at
FF). ``make handoff HANDOFF_RELEASE=1.0.1`` read back 56 passed, 0
failed. This is release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (29eb4e6)
     - Clean rebuild of 1.0 (796d54e)
     - Release 1.0.1 (edda667)
   * - Sign-off hold at FF
     - +1.8 ps
     - -5.2 ps
     - +8.6 ps
   * - Sign-off setup at SS
     - +13.2 ps
     - +11.5 ps
     - +10.3 ps
   * - Clock spread at FF: port registers, widest group, all
     - 22.8, 27.7, 42.2 ps
     - not measured
     - 25.9, 34.1, 41.9 ps
   * - Mean ``core_clk`` arrival at the port registers, SS and FF
     - 691.0, 456.1 ps
     - not measured
     - 490.6, 338.7 ps
   * - Hold buffers; tree builder's delay buffers
     - 3,696; 156
     - 3,683; 156
     - 1,453; 0
   * - Scan hops between clock branches
     - 474
     - not counted
     - 98
   * - Routed setup before the change against the global routes
     - -96.2 against -11.8 ps
     - -58.2 against -9.3 ps
     - -10.2 against -8.0 ps
   * - Repeatability
     - global route spread over three rebuilds
     - \-
     - placement and tree stage equal to other builds; global routing
       shown to repeat on one database
