Top rebuild after freeze
========================

The second layout pass of the top (run record Top back-end) left two
misses in sign-off and the project's own checks, electrical slew on 4
pins and flat timing on a lane clock gate's enable, and the engineering
change had covered a third cause, the tables' write data, with 2,116
SLVT cells. This rebuild takes the top from synthesis again with each
cause mended where it arises, on a new floorplan whose channels are all
12 um or less. The tile is not rebuilt: its synthesis reads its own RTL
files only, and its netlist from the new file list is the same, byte for
byte, as the signed-off one.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - One write-data register set beside table 0 drove all eight
       tables' ``wd_in`` over about 600 um; routed parasitics read these
       paths 75 to 96 ps worse than the global routes.
     - Each lane keeps its own table register set beside its table,
       kept through synthesis (``keep``) and placed beside the table
       pins by ``flow/gondola_sdm/anchors.tcl`` once global placement is
       done (specification, Feeder).
   * - The lane sample clock gates' enable came from the ``west_valid``
       port across up to 350 um.
     - Each lane registers RUN once more, and its sample gate follows
       that register (specification, Clock gating).
   * - Long point-to-point nets of 111 to 273 um ended over the slew
       limit once routed.
     - No signal net runs unbuffered for more than the specification's
       wire length, in placement and again on the global routes.
   * - The feeder channel was 30 um and the tables 16.8 um apart.
     - Every channel is 12 um or less (specification, Floorplan).
   * - The top's registers spread over 114 ps at SS, and the port
       registers sat 45.4 ps from the mean against sign-off's 46.4 ps.
     - Every clock gate stands at the centre of its registers, and the
       tree is padded to its latest leaf (specification, Clock
       distribution).

Floorplan
---------

The floorplan stage prints every channel as placed
(``build/gondola_sdm/logs/floorplan.log``)::

    channels (um): tiles 0-1 11.832, tables 0-1 12.000, tiles 1-2 11.832, tables 1-2 12.000,
    tiles 2-3 11.832, tables 2-3 12.000, tiles 3-4 11.832, tables 3-4 11.952, tiles 4-5 11.832,
    tables 4-5 12.000, tiles 5-6 11.832, tables 5-6 12.000, tiles 6-7 11.832, tables 6-7 12.000,
    columns 11.990

The layout check measures every pair of hard blocks that face each
other, 28 pairs on the new floorplan, largest 12.000 um, and fails the
old layout on 23 pairs up to 30.038 um (run record Flow checks on bad
inputs, and the layout check's own report).

.. list-table::
   :header-rows: 1

   * - Item
     - Second layout pass
     - Rebuild
   * - Die
     - 190.186 x 808.380 um, 153,742.6 um\ :sup:`2`, 4.25:1
     - 172.186 x 807.300 um, 139,005.8 um\ :sup:`2`, 4.69:1
   * - Table to tile
     - 30.038 um
     - 11.990 um
   * - Between tables
     - 16.752 to 16.800 um
     - 11.952 to 12.000 um
   * - Between tiles
     - 11.832 to 12.024 um
     - 11.832 um

Clock tree
----------

The tree builder's own tree on the new floorplan spread the top's
``core_clk`` registers over 151.5 ps at SS on placement estimates, with
the port registers from 53.6 ps before to 97.9 ps after the mean
(``make clock_spread`` on the tree stage's database). It splits every
clock net into a tree for the clock gates and one for the free
registers, each balanced on its own, and the gates' branches then
differ by their sizes. Its ``-balance_levels`` option gave the same
tree, to the picosecond. Every form below was judged on the tree
stage's database, the first four on the placement of the netlist before
the AHB slave's NOISE guard, the rest on the final netlist::

    tree builder alone              spread 151.5 ps, port registers -53.6 / +97.9 ps
    trunk with 8 lane taps          spread 143.2 ps, port registers -51.7 / +91.5 ps
      (taps reached 361 to 481 ps after the pin: the tree builder
       buffered the trunk's long wires again, differently on each path)
    every leaf padded, 16 ps SLVT   spread  24.2 ps, port registers -11.3 / +10.0 ps, 2,409 pads
    gates, then leaves, 21 ps LVT   spread  44.9 ps, port registers -15.6 / +18.7 ps,   500 pads

Padding at the gates first keeps each gate's clock pin in step with its
registers, so its enable does not lose the padding, and it needs a
fifth of the buffers. The trunk was dropped.

Hold at FF then decided the rest. The tree is balanced at SS, where the
padding is worked out, and the two trees that the tree builder makes
from the root (gates and free registers) share no buffer, so their
delays scale apart from SS to FF: a path from a table register to its
scan neighbour on a free leaf saw the capture clock 91 ps later than
the launch at FF. The tables' write data, now from registers beside
their pins, add 2,048 short paths into pins that need 63 ps of hold::

    run    pads        table advance  wire rule  hold repair at the tree stage
    2      21 ps LVT   60 ps          80 um      -90.8 ps, 3,234 endpoints, 6,947 buffers, met
    b3     16 ps SLVT  60 ps          80 um      -81.8 ps, 3,251 endpoints, stopped at 7,118 (RSZ-0060)
    b4     16 ps SLVT  60 ps, tiles   80 um      -72.5 ps, 3,095 endpoints, stopped at 7,089 (RSZ-0060)
                       hung as well
    b5     21 ps LVT   120 ps         100 um     -91.3 ps, 1,441 endpoints, 3,576 buffers, met

With the tiles hung like the memories (b4), tiles 0 and 7 found no tree
net early enough within 50 um (78.6 ps ahead where 196 ps were wanted),
and hold did not improve. Run 2 met hold with 6,947 buffers, most of
them on the tables' write data, and its global routing had not removed
its overflow after 15 extra iterations (about 55 minutes), when it was
stopped: its channel held 32,597 cells. Run b5 doubles the tables'
advance and lets nets run 100 um before a buffer (specification, Long
nets), which took 2,019 buffers in placement against 4,516 at 80 um.
Its tree stage (``reports/cts.rpt``, ``cts_clock_spread.rpt``)::

    slow     setup wns 2.4 ps, tns 0.0 ps, hold wns 16.5 ps, tns 0.0 ps
    fast     setup wns 242.5 ps, tns 0.0 ps, hold wns 6.3 ps, tns 0.0 ps
    typical  setup wns 159.2 ps, tns 0.0 ps, hold wns 9.6 ps, tns 0.0 ps
    clock slew at the registers, typical corner: 43.9 ps at most
    all registers: 637.9 to 681.4 ps, spread 43.5 ps
    port registers: 610, -16.3 to +20.5 ps from the mean, worst 20.5 ps

The mean arrival of the top's registers rose from about 560 ps to 660 ps
at SS with the padding.

Global routing
--------------

Global routing of b5 starts with overflow, as the second layout pass
did, and its congestion iterations remove it slowly. A route of the
same tree with one congestion iteration and the congestion allowed
(``global_route -congestion_iterations 1 -allow_congestion``) shows
where::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      1480612    113261    7.65%       7 /  2 /  8558
    M3      1886113    411929   21.84%       2 / 10 / 68775
    M4      1422082    106525    7.49%       6 /  2 /  2730
    M5      1592176    385167   24.19%       2 /  9 / 48853
    M6      1334651    118982    8.91%       3 /  1 /   697
    M7      1131927    273442   24.16%       1 /  7 / 19350
    Total   8847561   1409306   15.93%      21 / 31 / 148963

The overflow is on the vertical layers and lies mostly west of
x = 60 um, over the table column, the channel and the tiles' west edges,
from lane 1 to lane 6 (a smaller part is in 63 cells of no vertical
capacity at x = 100 to 105 um over the tiles). The channel holds most of the top: in b5's tree stage 23,552
cells stand between x = 34.3 and 46.4 um, 5,221 of them end caps, 3,495
flops, 5,914 other logic cells, 5,532 buffers of electrical and timing
repair and 2,458 hold buffers, and every net among them runs along the
channel. Its vertical tracks are M3 within its 12 um and M5 and M7 over
it and over the tables, where the power grid's M7 straps take about a
third of M7.

Run b6 took one item of the plan below into the flow: the core grid's
M7 straps at a third of their pitch (16.2 um) and the tiles' own grid
with M7 straps at 5.4 um over the tiles alone, so that M7 over the
table column and the channel carries signals. The same one-iteration
route of its tree gives 16% more M7 and 18% less overflow::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      1480401    111377    7.52%       4 /  2 /  6611
    M3      1886113    390768   20.72%       2 /  8 / 53402
    M4      1422082    105911    7.45%       6 /  2 /  2668
    M5      1592176    372610   23.40%       2 /  9 / 38089
    M6      1334651    120437    9.02%       5 /  2 /   737
    M7      1318383    312403   23.70%       1 /  6 / 21070

Its static IR drop has not been judged: the tables now reach M8 through
fewer M7 straps, and sign-off's IR check is the judge of that.

32-bit table buses (run b7)
---------------------------

The first item of the plan below went into the RTL (specification,
Changes after freeze): the table write data and the read-back chain are
32 bits wide and move a word in eight slices. Run b7 was built from
synthesis on that RTL (commit cbcd230; the slave's CTRL hold after
``hresetn`` came later and adds a few gates), with the power grid of b6.
Placement cut 635 nets at 100 um with 790 buffers, against 1,850 and
2,019 in b5, and the channel holds 19,934 cells against 23,552. Its
tree stage (``reports/cts.rpt`` and ``cts_clock_spread.rpt``)::

    slow     setup wns -1.9 ps, tns -1.9 ps, hold wns 14.9 ps, tns 0.0 ps
    fast     setup wns 234.2 ps, tns 0.0 ps, hold wns 5.4 ps, tns 0.0 ps
    typical  setup wns 159.3 ps, tns 0.0 ps, hold wns 9.6 ps, tns 0.0 ps
    clock slew at the registers, typical corner: 59.2 ps at most
    all registers: 670.5 to 704.7 ps, spread 34.2 ps
    port registers: 610, -9.8 to +20.4 ps from the mean, worst 20.4 ps

Hold repair took 2,175 buffers from -90.0 ps on 850 endpoints (3,576
from 1,441 in b5). The clock-pin slew of 59.2 ps at TT is 0.8 ps inside
the limit, at the leaves that the last pad of a chain drives.

The same one-iteration route of b7's tree as for b5 and b6 left 2,430
units of overflow, against 148,963 and 122,577, on half the wire::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      1479698     98901    6.68%       1 /  0 /  627
    M3      1886113    287789   15.26%       0 /  3 /  803
    M4      1422082     68011    4.78%       2 /  0 /  787
    M5      1592176    145991    9.17%       0 /  2 /   24
    M6      1334651     19836    1.49%       2 /  1 /  166
    M7      1318383     27236    2.07%       0 /  2 /   23
    Total wirelength: 405438 um (857303 um in b5)

Its global routing stage then removed the overflow in 8 extra
iterations (``logs/global_route.log``, 18 minutes for the whole stage)::

    Total   9033103    652619    7.22%       0 /  0 /  0
    Total wirelength: 410288 um

and its repair on the global routes (``reports/global_route.rpt``,
``global_route_clock_spread.rpt``) left::

    slow     setup wns -28.7 ps, tns -28.7 ps, hold wns 21.5 ps, tns 0.0 ps
    fast     setup wns 251.1 ps, tns 0.0 ps, hold wns 6.5 ps, tns 0.0 ps
    typical  setup wns 158.5 ps, tns 0.0 ps, hold wns 13.2 ps, tns 0.0 ps
    clock slew at the registers, typical corner: 68.8 ps at most
    all registers: 694.8 to 756.3 ps, spread 61.5 ps
    port registers: 610, -16.1 to +28.5 ps from the mean, worst 28.5 ps

No pin was over a slew, capacitance or fanout limit. Two misses remain
before detailed routing. The one setup miss is the top's scan chain 18,
whose last flop (``capture_word[78]``) stands at mid-height while its
``scan_out[18]`` pin is on the south edge, against the functional
mode's 100 ps outside budget for the chain ports; the stitch must end
each chain near its port. The clock-pin slew of 68.8 ps at TT exceeds
the 60 ps limit at leaves that the last pad of a chain drives; the last
pad must match the tree builder's leaf driver. The widest group spread
is 39.9 ps (the lanes' sample registers).

A detailed route of b7 was started at 10 threads for its run time and
convergence, on the same database (``flow/detail_route.tcl`` run by
hand, since the RTL had moved on). Its first pass ended with fewer
violations than the second layout pass's first pass, on a third less
memory::

    [INFO DRT-0199]   Number of violations = 5332.
    [INFO DRT-0267] cpu time = 05:08:20, elapsed time = 00:35:00, memory = 15866.09 (MB), peak = 17699.79 (MB)

(the second layout pass had 7,003 after its first pass and peaked at
24.9 GB at 8 threads). It was stopped in its
second pass when this pass was landed, so whether it converges is not
known.

Closing build (run 3)
---------------------

Run 3 is the top's build in the project's own build folder, from
synthesis, on the RTL with the AHB slave's NOISE guard and CTRL hold
(commit b5580f4 to the tree stage, e1656a1 for global and detailed
routing, c2829e3 from the change stage on). It
takes the two misses of b7 into the flow:

- Each top chain is turned round behind the flop nearest its
  ``scan_out`` pin and ahead of the one nearest its ``scan_in`` pin
  (``SCAN_ENDS_AT_PORTS``). Chain 18 now ends at ``tile_sym_7[13]``,
  40 um from the south edge (b7: ``capture_word[78]`` at mid-height).
  Chain 16's flops all lie in the table column about mid-height, so it
  still ends 354 um from its pin; the port path passes. The tile does
  not set the option, and its chains are stitched as before.
- Each leaf's pad chain stands at its registers' centre (b7: at the
  first register), and its last pad is the cell of the leaf's own
  driver. The tree stage's clock-pin slew fell from 59.2 to 18.2 ps.

The tree stage (``reports/cts.rpt``, ``cts_clock_spread.rpt``), with 526
pads and 2,225 hold buffers::

    slow     setup wns -2.0 ps, tns -2.0 ps, hold wns 11.1 ps, tns 0.0 ps
    fast     setup wns 131.9 ps, tns 0.0 ps, hold wns 5.9 ps, tns 0.0 ps
    typical  setup wns 89.4 ps, tns 0.0 ps, hold wns 8.9 ps, tns 0.0 ps
    clock slew at the registers, typical corner: 18.2 ps at most
    all registers: 689.0 to 722.4 ps, spread 33.3 ps
    port registers: 610, -9.0 to +16.4 ps from the mean, worst 16.4 ps

Global routing ended without overflow after 8 extra iterations, on
416,901 um of wire. Its setup repair ended at +9.0 ps, but the hold
buffers and the last electrical repair (121 buffers on 120 nets over
100 um) that follow it left three misses at SS, all on long nets::

    slow     setup wns -15.3 ps, tns -22.6 ps, hold wns 19.7 ps, tns 0.0 ps

``core_reset_n`` to tile 7's reset input (-15.3 ps) and to the enable
of lane 7's east clock gate (-4.7 ps), and a read-back slice of lane 0
to ``capture_word`` (-2.6 ps). The global-route stage now repairs setup
once more after the last electrical repair (``flow/global_route.tcl``,
commit e1656a1); the rerun resized 5 cells and added one buffer, and
left (``reports/global_route.rpt``, ``global_route_clock_spread.rpt``)::

    slow     setup wns 9.1 ps, tns 0.0 ps, hold wns 19.7 ps, tns 0.0 ps
    fast     setup wns 249.3 ps, tns 0.0 ps, hold wns 8.0 ps, tns 0.0 ps
    typical  setup wns 172.1 ps, tns 0.0 ps, hold wns 13.2 ps, tns 0.0 ps
    clock slew at the registers, typical corner: 20.4 ps at most
    all registers: 704.3 to 760.2 ps, spread 55.9 ps
    port registers: 610, -19.1 to +15.1 ps from the mean, worst 19.1 ps
    Total wirelength: 421233 um

with no pin over a slew, capacitance or fanout limit, 22,940 logic
cells and an SLVT share of 5.0%.

Detailed routing on 12 threads converged in 2 hours (7,346 s for the
stage, 19.3 GB peak), with the violations after each pass::

    5511  752  435  5  3  3  0

The change stage first stopped on the routed database's parasitics
(``STA-1670``, a syntax error in ``detail_route.spef``). The pads of the
AHB slave's eight stage gates are named after the gates, and the
gates' escaped names (``g_stage\[0\]``) left a backslash before an
underscore, which OpenSTA's SPEF reader refuses. The 16 nets and
instances concerned are renamed on the routed database before
extraction and before the change stage (``flow/plain_names.tcl``,
commit c2829e3), and the two stages were run again.

The routed top, extracted, missed setup by far more than its global
routes had shown (``reports/eco_change.rpt``)::

    routed, before the change
      slow     setup wns -64.8 ps, tns -716.0 ps, hold wns -5.5 ps, tns -5.5 ps
      fast     setup wns 254.8 ps, tns 0.0 ps, hold wns -7.9 ps, tns -62.9 ps
      typical  setup wns 182.0 ps, tns 0.0 ps, hold wns -5.7 ps, tns -10.1 ps
      clock pins over 60 ps at typical: 0, highest 20.5 ps
      SLVT share 5.0%

Every setup miss ends on ``capture_word``, in the read-back from a
lane's slice select through its 32-bit slice multiplexer and the read
chain to the table port at mid-height. The worst starts at lane 7's
``slice[0]``, at the south end, whose buffer drives 61 multiplexer
inputs (72 ps of slew), and crosses about 350 um in weak RVT buffers,
one of which takes 116 ps. The same paths were -2.0 ps at the tree
stage and -2.6 ps before the last setup repair on the global routes, so
the routed wires of these long nets are about 70 ps slower than the
flow's estimate (signals as M2 and M3 wires), the same gap that the
second layout pass showed on the table write data. The change stage's
four rounds swapped 556 cells to SLVT for setup and 132 to RVT for
hold, and left::

    after the change
      slow     setup wns 5.8 ps, tns 0.0 ps, hold wns 18.3 ps, tns 0.0 ps
      fast     setup wns 254.8 ps, tns 0.0 ps, hold wns -2.9 ps, tns -6.5 ps
      typical  setup wns 182.0 ps, tns 0.0 ps, hold wns 7.2 ps, tns 0.0 ps
      clock pins over 60 ps at typical: 0, highest 20.5 ps
      SLVT share 7.5%

The four hold misses at FF are scan hops between leaves that the padded
tree spreads at FF. The worst, ``u_lane_0.sample[18]`` to the scan
input of ``ram_we_0``, already runs through seven ``BUFx2_ASAP7_75t_R``
hold buffers of the slowest flavour, and its capture clock arrives
104 ps after its launch clock at FF, so no swap can mend it.

Hold buffers on the routed database were tried in a build folder of
their own (a script run by hand, not kept): ``repair_timing -hold``
with an 8 ps margin on the extracted parasitics found 21 endpoints and
placed 24 buffers within 2.9 um of their pins, with every other cell
held. The router, given the 48 nets that they split, worked over the
whole die again and had 276 violations at a fifth of its first pass
after 20 minutes; it was stopped. A routed-database repair of hold
needs the router to work only round the changed nets, or the misses
must be prevented before routing: a hold margin for the scan hops on
the global routes, or a tree that keeps its balance at FF.


Sign-off of run 3
-----------------

``signoff run signoff/gondola_sdm.toml -j 8 --record`` at commit 341e37c
(console in ``runs/gondola_sdm_signoff_run3.txt``, figures in
``runs/signoff.csv``) took 57 minutes and ended::

    FAIL  slack        40 of 42 items passed, 142 s
            fail hold/func/FF: -0.002861 ns (at least 0), u_lane_0.sample[18]$_DFF_P_/QN to ram_we_0$_SDFF_PN0_/SI; 4 of 12051 endpoints miss, by 0.006539 ns in all
    FAIL  ir           0 of 2 items passed, 1657 s
            fail drop/VDD: 2.1244 % (at most 2), 14.9 mV at place4835 (43.875, 362.07)
            fail drop/VSS: 2.0946 % (at most 2), 14.7 mV at clock_pad_u_tile_4_core_clk_0 (43.794, 355.86)
    FAIL  levels       0 of 1 items passed, 0 s
            fail sdm_tile: build/signoff/sdm_tile/report.json says PASS, but changed since: rtl/sdm_lane.v, rtl/sdm_noise_feed.v, rtl/sdm_table_port.v, rtl/sdm_ahb_slave.v, rtl/gondola_sdm.v
    SIGNOFF FAIL gondola_sdm (not signed off): 26 passed; failed: ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, electrical, routing, LVS, DRC (on 292 of 1,458
windows, the tool's draw), the bench, gate-level simulation, coverage
and the mutant bars among them. Sign-off's hold misses are the change
stage's four, to the tenth of a picosecond. Setup is +5.8 ps at SS,
the clock-pin slew 20.5 ps at TT, the port registers' skew 35.3 ps at
SS and 37.5 ps at FF against 46.4 ps, and the power 97.9 mW at TT
under the workload.

The drop lies in the channel at mid-height, where the table registers
and the feeder sit under the core grid's M7 straps at 16.2 um. Run b6
spread those straps from 5.4 um to relieve the vertical routing over
the channel; with the 32-bit buses M7 carries 2.9% of its tracks, so
the relief is no longer needed. The sign-off feed points were generated
again from the new grid (commit 3aa01a7): the narrower die holds 4 VDD
and 3 VSS bumps a row on the 50 um pitch, where the old file put VSS
bumps outside it. The previous layout, with dense M7, dropped 1.41% and
1.10%.

The levels check found the tile's sign-off record older than the top's
RTL files that it lists. The tile's sign-off was run again on the
unchanged tile at commit 8a362fe and failed only its record check: the
bench's workload now starts at 11,820 ns (9,890 ns recorded) and the
tile's power under it reads 4.73 mW (5.34 mW recorded). Run again with
``--record`` at 956a666, it ended ``SIGNOFF PASS sdm_tile: 27 passed``
(``runs/sdm_tile_signoff_2.txt``), and the top's levels check then
passed on its own (``--only levels``). The cause of the lower tile
power has not been looked into. The top's full sign-off was not rerun.

The project's own checks (``make checks``, ``build/checks/``) on the
final databases of both levels::

    scan shift         20 of 20 top chains and both tile chains pass
    four-state reset   6 of 6 pass
    layout checks      both levels pass: 28 facing pairs, largest 12.000 um, outline 172.186 x 807.300 um
    clock spread       port registers 35.3 ps (target 36.4), widest group 38.7 ps (50), all 61.2 ps (80): pass
    flat timing        func SS setup -10.6 ps, func FF hold -2.9 ps: fail; shift passes at every corner

The flat setup miss runs from ``core_reset_n`` through tile 0's reset
input to its stage clock gates' enables, which the flattened tile clocks
205 ps ahead of the top's registers, through five buffers of 275 ps at
the top and the tile's own hold buffer of 90 ps. The tile's timing view
passes the same path in sign-off. It is the reset's long net that
global routing found short at tile 7 before its last setup repair.

Where the rebuild stands
------------------------

Run 3 meets every class that the previous layout missed: electrical,
the lane clock gates' enables, channels, outline, clock spread and the
port registers' skew (35.3 ps at SS, 11.1 ps inside sign-off's limit,
and 8.9 ps inside it at FF). It misses hold at FF by 2.9 ps, the static
IR drop by 0.12 points, and flat timing by 10.6 ps, and its routed
read-back paths are about 70 ps slower than their estimate, which the
change stage covered with 556 SLVT swaps.

.. list-table::
   :header-rows: 1

   * - Class
     - Second layout pass (previous netlist)
     - Run 3
   * - Setup at SS, sign-off
     - +5.0 ps
     - +5.8 ps
   * - Setup before the change stage, routed
     - 75 to 96 ps below the global routes on the table write data
     - -64.8 ps against +9.1 ps on the global routes, on the read-back
   * - Hold at FF, sign-off
     - +8.0 ps
     - -2.9 ps (4 scan hops)
   * - Electrical, sign-off
     - 4 pins over the slew limit
     - pass
   * - Clock-pin slew at TT
     - 35.8 ps
     - 20.5 ps
   * - Port registers' skew, sign-off
     - 45.4 ps
     - 35.3 ps at SS, 37.5 ps at FF
   * - Clock spread, all registers (own check)
     - 114.3 ps
     - 61.2 ps
   * - SLVT share
     - 20.7%
     - 7.5% (5.0% before the change stage)
   * - Static IR drop, VDD and VSS
     - 1.41% and 1.10%
     - 2.12% and 2.09%
   * - Flat timing, func setup at SS
     - -3.6 ps (lane 7's sample clock gate)
     - -10.6 ps (tile 0's stage clock gates from ``core_reset_n``)
   * - Largest channel
     - 30.038 um
     - 12.000 um
   * - Outline
     - 190.186 x 808.380 um
     - 172.186 x 807.300 um

The next build of the top, from the power grid on, takes these in:

- The core grid's M7 straps back to 5.4 um over the table column and the
  channel, where the drop lies.
- Hold repair on the global routes with a margin that covers the FF
  spread of the scan hops, since the routed database cannot take new
  buffers without the router working over the whole die again; better,
  a tree that keeps its balance at FF.
- ``core_reset_n`` to the tiles: a shorter path (a register beside each
  tile's reset pin, or the reset register placed by the tiles' mean) so
  that flat timing meets it with margin.
- The routed read-back: an estimate of the long nets' wires that matches
  the routed layers, so that setup repair on the global routes sees the
  70 ps.

Then sign-off of both levels (the tile's record first, for levels),
``make checks``, and release 1.0 from one clean ``make signoff``.
Not done in this pass: a routed database without the hold misses, and
sign-off of the top with the tile's renewed record.

Run 4: power grid, hold margin and the reset into the tiles
-----------------------------------------------------------

Run 4 starts again from the power grid, with three changes made from
run 3's reports. The netlist, the floorplan and the tile are those of
run 3.

The static drop was measured on run 3's global-route placement for
four grids, each built with pdngen on that placement and solved by the
script that sign-off wrote for run 3 (its instance powers and feed
points). The 16.2 um grid reads 0.1 point above sign-off's figure on
the routed layout. The worst drop sits on the rails in the channel
beside the tiles' clock pins, where the tree's trunk, its delay
buffers and the tiles' clock pads draw about 1.6 W/mm2, twice the
die's mean. Between the bumps and that spot the drop is about 1%, so
the local straps bind rather than M7.

.. list-table::
   :header-rows: 1

   * - Core grid
     - VDD drop
     - VSS drop
   * - M5 5.4 um, M7 16.2 um (run 3)
     - 2.23%
     - 2.26%
   * - M5 5.4 um, M7 8.1 um
     - 2.04%
     - 2.08%
   * - M5 5.4 um, M7 5.4 um
     - 2.00%
     - 2.02%
   * - M5 5.4 um, M7 5.4 um, M6 at twice the density
     - 1.73%
     - 1.77%
   * - M5 2.7 um, M7 5.4 um
     - 1.50%
     - 1.23%
   * - M5 2.7 um, M7 16.2 um (run 4)
     - 1.59%
     - 1.27%

Run 4 takes M5 at 2.7 um and keeps M7 at 16.2 um for the channel's
vertical signals. The core grid's M5 lies only outside the tiles and
the tables, which have grids of their own, and the feed points are
unchanged (``make bump_sources`` wrote the same file).

Run 3's routed hold at FF fell 16 ps below its global-route figure
after extraction (+8.0 to -7.9 ps before the change stage), on scan
hops from the lane sample registers to the table write registers. The
cause is the clock: on the hop from ``u_lane_0.sample[18]`` to
``ram_we_0``, the extracted launch branch arrives 35 ps earlier than
its estimate and the capture branch 12 ps earlier, so the skew grew
from 81 to 104 ps, while the data path changed by 4.5 ps. The estimate
reads the trunk's nets 30 to 40% heavier than extraction, and the launch
branch runs through more trunk. A hold margin of 20 ps stopped the
tree's repair at its buffer limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6588 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Run 4 repairs hold with a margin of 10 ps (2,492 buffers on the tree,
against 2,225 at 8), and the change stage gains a step for the misses
that no data cell can mend: the driver of the launch registers' clock
net becomes one flavour slower, and stays so only where the summed
shortfall below the hold margin shrinks and setup at SS still meets
its margin or is no worse.

The flat miss on ``core_reset_n`` comes from the tiles' view: it times
the path inside the tile without the 5% derate and at a sharp input
slew, while the flat analysis sees 304 ps inside tile 0 behind a 47.7 ps
slew at its pin, and reads the path 45 ps worse than sign-off does
(+34.6 ps there, -10.6 ps flat). The flow's own constraints now bound
the top's part, from the register's clock to each tile's pin, to 300 ps
(``set_max_delay -ignore_clock_latency 536``, the tiles' setup arc of
236 ps at SS plus 300), about 30 ps under run 3's 332 ps. Sign-off
still times the path by its clocks.

Run 3's routed setup miss before the change stage (-64.8 ps against
+24.1 ps on the global routes for the same path, from lane 7's slice
select to ``capture_word[249]``) was traced on both databases. The
extracted clock tree is faster than its estimate, the long branch to
the capture clock gate more so (88 ps against 46 ps at the launch), and
the data path is 47 ps slower. Run 4 leaves this to the change stage.

Run 4 results
~~~~~~~~~~~~~

Run 4 was built on a new machine from an empty build folder at commit
b5a0daf (flow of 907836c): the tile first, then the top, each by
``make views gds``, then ``signoff run`` on each level and ``make
checks``. The tile's build gave the same figures as its earlier build
(setup +26.3 ps at SS, hold +7.4 ps at FF, 34,710 cells at synthesis,
power 4.733 mW), and its sign-off ends in ``SIGNOFF PASS sdm_tile``.
The top's global route on this machine differs from the run-4 global
route of the earlier machine (23,505 logic cells against 23,413): the
tree stage placed the same 2,492 hold buffers, and the two part at
global routing. Only this machine's build is judged below.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 3 (sign-off)
     - Run 4 (sign-off, or the flow where stated)
   * - Setup at SS
     - +5.8 ps
     - +6.6 ps (flow: -13.1 ps on the global routes, on ``core_rst_n``;
       -57.8 ps routed before the change stage, -6.0 ps after, on the
       flow's own 300 ps bound into tile 7, which sign-off does not hold)
   * - Hold at FF
     - -2.9 ps, 4 endpoints
     - -2.55 ps, 2 of 12,051 endpoints, 3.7 ps in all (flow: -11.8 ps
       routed before the change stage, -2.8 ps after)
   * - Electrical
     - pass
     - pass
   * - Static IR drop
     - 2.12% VDD, 2.09% VSS (fail)
     - 1.58% VDD, 1.39% VSS (pass)
   * - Port-register skew at SS
     - 35.3 ps against 46.4 ps
     - 21.5 ps against 46.4 ps
   * - Clock spread of the top's registers (``make checks``)
     - 61.2 ps, widest group 38.7 ps
     - 47.8 ps, widest group 38.2 ps
   * - SLVT share
     - 7.5% (5.0% before the change stage)
     - 7.3% (5.2% before the change stage)
   * - Detailed routing
     - 0 violations, 2 h on the earlier machine
     - 0 violations after 5 passes (6,215, 1,049, 558, 12, 0), 40 min,
       19.7 GB peak
   * - Flat timing (``make checks``)
     - setup -10.6 ps at SS, hold -2.9 ps at FF
     - setup +6.6 ps at SS, hold -2.6 ps at FF; shift passes
   * - Power at TT under the workload
     - 97.9 mW
     - 93.3 mW

Sign-off's own lines (``runs/gondola_sdm_signoff_run4.txt``)::

    OPEN  slack        40 of 42 items passed, 65 s
    PASS  ir           2 of 2 items passed, 499 s
    FAIL  record       19 of 20 items passed, 0 s
    SIGNOFF FAIL gondola_sdm (not signed off): 28 passed; failed: record; open: slack; not applicable: frozen, antenna, rebuilt, faults

and the failing items::

    hold/func/FF  -0.00255 ns (at least 0), capture_word[245]$_SDFF_PP0_/QN to u_lane_5.running$_DFF_P_/SI; 2 of 12051 endpoints miss, by 0.003703 ns in all
    power_mw      93.284, recorded as 97.867 (within 1.96)

The record check compares the run's figures with ``runs/signoff.csv``,
whose power is run 3's; the layout has changed, and the figure is
renewed by the next full run with ``--record``, which was not made in
this session. It stands in ``signoff/pending`` until then.

The hold misses are scan hops from the capture registers, clocked
behind the table port's capture clock gate, to lane registers on the
free tree. The launch leaf (``clkbuf_leaf_1_u_table_port.capture_clk``)
is already the slowest flavour after the change stage's launch-clock
step, and the data path holds five hold buffers. The chains are
stitched by location, which joins a gated branch to a free one on
these hops. Not tried in this run: a capture-side step in the change
stage (the capture leaf one flavour faster where setup allows), and a
stitching order that keeps each clock gate's registers together.

``make checks`` found one fault of its own: the tile's track-usage
report, which the checks copy, is written by the tile's global-route
target and not by ``make views gds``, so a build from an empty folder
lacked it. The checks target now makes it first. Every other part of
the checks ran: scan shift 20 of 20 chains at the top and 2 of 2 in the
tile, the four-state reset 6 of 6, the layout checks of both levels
(channels, outline, SLVT share, pin sides, orientation) and the clock
spread pass; flat timing fails func at FF on the two hops above.

Run 5 and the clock-path steps
------------------------------

Run 5 was built on a new machine from an empty build folder at commit
87ae547, by ``make signoff``: the tile, its sign-off, the top, its
sign-off and ``make checks``. The tile gave the same figures again and
``SIGNOFF PASS sdm_tile``. The top's global route differs once more
from the earlier machines' (23,367 logic cells, setup -8.5 ps on
``core_rst_n`` in the flow, hold +7.6 ps at FF, no overflow). Detailed
routing ended with no violation after five passes (6,090, 1,112, 629,
10, 0) in 42 minutes on 12 threads, at 19.6 GB peak.

The change stage of 87ae547 stepped only the driver of each leaf net.
It took the routed top from -52.2 ps setup and -11.0 ps hold at FF to
-13.7 ps (the flow's own bound on ``core_rst_n``) and -2.0 ps, and its
new capture step found every capture leaf already in SLVT. Sign-off
failed on hold alone::

    FAIL  slack        40 of 42 items passed, 57 s
            fail hold/func/FF: -0.001549 ns (at least 0), u_lane_0.sample[19]$_DFF_P_/QN to ram_we_0$_SDFF_PN0_/SI; 4 of 12051 endpoints miss, by 0.003975 ns in all
    SIGNOFF FAIL gondola_sdm (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The four misses are scan hops again. On the worst, the launch leaf was
already RVT, five RVT hold buffers sat on the data path, and the
capture register hung from an SLVT pad 85 ps after the launch. Trying
single swaps on that path showed where the time was: one of the three
LVT pads ahead of lane 0's sample gate in RVT gave +0.3 ps, and the
capture register in LVT gave +0.4 ps, because its scan input's hold
time is 1.6 ps below the RVT flop's. The change stage had turned the
pads back, since the west inputs' hold paths into the same registers
sit inside the 8 ps repair margin, and had never tried the capture
register's own flavour.

Commit b943748 walks each miss's clock paths up to six cells from the
leaf: the launch path one flavour slower, the capture register in
either other flavour and its clock path one flavour faster. A swap
stays only if the hold shortfall shrinks and the setup shortfall at SS
does not grow, which replaces the guard on the leaf's own registers.
Run on run 5's routed database (``make views gds``, then ``signoff
run --record``), it kept 26 swaps on launch paths and 16 on the capture
side, and sign-off passed::

    PASS  slack        42 of 42 items passed, 61 s
    SIGNOFF PASS gondola_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Class
     - Run 4
     - Run 5, change stage of 87ae547
     - Run 5, change stage of b943748
   * - Setup at SS (sign-off)
     - +6.6 ps
     - +7.8 ps
     - +7.8 ps
   * - Hold at FF (sign-off)
     - -2.55 ps, 2 endpoints
     - -1.55 ps, 4 endpoints
     - +0.4 ps
   * - Hold at FF (flow, after the change stage)
     - -2.8 ps
     - -2.0 ps
     - +0.4 ps
   * - SLVT share after the change stage
     - 7.3%
     - 7.6%
     - 7.5%
   * - Port-register skew, ``core_clk``, worst corner, against 46.4 ps
     - 22.1 ps
     - 24.8 ps
     - 24.8 ps (23.5 ps at SS)
   * - Static IR drop, VDD and VSS
     - 1.58%, 1.39%
     - 1.58% (the worst rail)
     - 1.58%, 1.36%
   * - Power at TT under the workload
     - 93.3 mW
     - 93.2 mW
     - 93.2 mW
   * - Clock-pin slew at TT, and electrical
     - pass, pass (slew figure not kept)
     - 25.1 ps, pass
     - 25.1 ps, pass
   * - Clock spread of the top's registers (``make checks``): all, widest group, port registers
     - 47.8, 38.2, 21.5 ps
     - 42.6, 39.0, 23.7 ps
     - 42.7, 39.0, 23.5 ps
   * - Channels between hard blocks (``make checks``)
     - largest 12.000 um
     - largest 12.000 um
     - largest 12.000 um, 28 pairs
   * - Outline
     - 172.186 x 807.300 um
     - unchanged
     - unchanged
   * - Flat timing (``make checks``)
     - hold -2.6 ps at FF
     - hold -1.5 ps at FF
     - passes: func setup +7.8 ps SS, hold +0.4 ps FF; shift hold +0.6 ps FF

``make checks`` on the first change stage's database passed everything
but flat timing, which missed ``func`` hold at FF by 1.5 ps on the same
hops. On the second it passed in full: scan shift through 20 of 20 chains
at the top and 2 of 2 in the tile, the four-state reset 6 of 6, the
layout checks of both levels (SLVT 7.53% at the top, 10.30% in the
tile) and the clock spread. The flow's view of hold includes paths
from ``scan_en``, which
both sign-off modes hold constant, so some of the capture-side swaps
(lane 7's sample registers and gate) mend paths that sign-off never
times. They are guarded like the rest and were left in. The hold margin
at FF is thin (0.4 ps), and the change stage cannot add a buffer
without routing.

Release run at b943748
----------------------

``make signoff`` was started from a clean clone of b943748 with an
empty build folder, as the release run. The tile passed sign-off again
with the same figures. The top's reports equal run 5's up to the tree
stage, but its global route came out different (23,343 logic cells,
setup -7.4 ps in the flow, against 23,367 and -8.5 ps), so the global
routing stage does not repeat on one machine at a fixed thread count.
Detailed routing ended with no violation after nine passes (6,333 to
0) in 46 minutes, at 19.8 GB peak. The routed top read -90.4 ps setup
at SS and -14.5 ps hold at FF before the change stage, and -7.4 ps
hold at SS.

The change stage ran its data rounds, one launch-side round (11
swaps kept) and two capture-side rounds (24 and 19 kept), and was then
killed by the kernel::

    Out of memory: Killed process 436 (openroad.bin) total-vm:49430536kB, anon-rss:48964644kB

Every swap that the clock-path steps try reads the routed SPEF again at
three corners, and the memory of the earlier reads is not returned.
Run 5's change stage tried fewer swaps and finished. Without an
``eco.odb`` the run went on to the top's sign-off, which stopped on
the missing final database, and the run was ended there. The release
run therefore failed in the flow, and no sign-off verdict of the top
exists for it. The clock-path steps need parasitics that are kept
across a swap, or a bound on the swaps tried, before the release run
is repeated.

Change stage with one read of the parasitics
--------------------------------------------

A probe on the release run's routed top read the SPEF at three corners,
swapped one hold buffer on the worst FF path between flavours, and
timed the path before and after a new read of the SPEF. The slack was
-16.29 ps both ways. A second probe swapped 47 cells of 17 kinds
(logic, buffers, scan flops and a clock gate) and compared worst slack,
total negative slack and the hold shortfall at every corner before and
after a new read, and all were equal. A swap between flavour twins
therefore keeps the parasitics of the cell's nets. Each new read of the
top's 41 MB SPEF at three corners held about 280 MB more, which is
what ran the release run's change stage out of memory.

The worst hold misses left after the stage's data rounds were paths
from ``scan_en`` into the scan flops' SE pins::

    east_llr[302]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  491.11  488.19   -2.91 (VIOLATED)
    east_llr[299]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  490.97  489.18   -1.79 (VIOLATED)
    ram_we_0$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  523.83  523.10   -0.73 (VIOLATED)

Both sign-off modes hold ``scan_en`` and ``test_mode`` by case
analysis, so these paths are never judged there. The flow's
constraints leave the two ports free, so that placement and repair see
the shift paths, and the change stage counted their hold paths in its
shortfall. A swap that helped ``ram_we_0`` while it hurt a path from
``scan_en`` on the same clock branch was therefore turned back.

Commit 29eb4e6 reads the SPEF once and sets a hold-only false path from
the two ports in the change stage's own session. Setup from them keeps
the flow's multicycle, so ``check_setup`` stays clean. The constraint
files and sign-off are unchanged. On the release run's routed
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run, change stage of b943748
     - Same database, change stage of 29eb4e6
   * - Wall time, peak memory
     - killed after 28 min at 49 GB
     - 1 min 46 s, 2.8 GB
   * - Swaps kept (data rounds, launch side, capture side)
     - 805, 11, 43 when killed
     - 772, 32, 4
   * - Setup at SS (flow)
     - \-
     - -14.2 ps (the flow's own bound on ``core_rst_n``)
   * - Hold at FF (flow)
     - \-
     - +1.1 ps
   * - SLVT share
     - \-
     - 7.7%

The final stage and GDS were then written from that database, and
``signoff run`` judged it with the tile of the release run at b943748
(``--out`` of its own, no record). Timing, DRC, LVS, IR, the clocks and
every bench and gate-level run passed: setup +18.8 ps at SS, hold
+1.1 ps at FF, port-register skew 24.1 ps against 46.4, clock-pin slew
25.2 ps. It failed ``levels`` and ``record`` only, because the tile's
own sign-off report was not in that build folder, so the tile's power
(8 x 4.73 mW) was missing from the top's total (55.35 mW against the
record's 93.22). That run is no sign-off and is not counted.

Release run at 29eb4e6
----------------------

``make signoff`` was started at 23:54 from a clean clone of 29eb4e6,
with build linked to an empty folder under /var/cache. It was first
given ``SIGNOFF_ARGS="--record --release"``, which ``signoff`` refuses
before judging anything::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

By then the tile was built to GDS (36 min) and the top had passed
synthesis, scan and floorplan. ``make signoff SIGNOFF_ARGS=--record``
was started again at 00:32 in the same folder, on the same commit. Make
found every stage of the tile and the top's first three stages current
by their hashes and went on from the tile's sign-off. The release bars
were then applied by ``signoff run --release`` with an ``--out`` of its
own at each level, after the record had been written.

The tile gave ``SIGNOFF PASS sdm_tile`` (27 passed, 8.5 min) with the
same figures as every earlier build, and ``--release`` gave ``SIGNOFF
PASS sdm_tile`` (28 passed, the record compared). The top is another
sample of global routing: its tree-stage report differs from the
release run at b943748 by 0.1 ps, and its global route has 23,344 logic
cells, -11.8 ps setup in the flow and +9.0 ps hold at FF, with no
overflow. Detailed routing ended with no violation after five passes
(6,431, 961, 717, 4, 0) in 45 min on 12 threads, at 19.7 GB peak. The change stage took 1 min 54 s::

    routed, before the change
      slow     setup wns -96.2 ps, tns -895.8 ps, hold wns -3.8 ps, tns -3.8 ps
      fast     setup wns 198.8 ps, tns 0.0 ps, hold wns -13.2 ps, tns -107.6 ps
    after the change
      slow     setup wns -23.8 ps, tns -30.0 ps, hold wns 24.8 ps, tns 0.0 ps
      fast     setup wns 198.8 ps, tns 0.0 ps, hold wns 1.8 ps, tns 0.0 ps
      SLVT share 7.6%

The -23.8 ps left at SS is the flow's own bound on ``core_rst_n`` into
lane 7's tile, which sign-off times differently and passes. The top's
sign-off took 22.6 min on 8 cores::

    PASS  slack        42 of 42 items passed, 63 s
    PASS  drc          3 of 3 items passed, 1352 s
    SIGNOFF PASS gondola_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5, change stage of b943748
     - Release run at 29eb4e6
   * - Logic cells of the top, routed
     - 23,367
     - 23,344
   * - Setup at SS (sign-off)
     - +7.8 ps
     - +13.2 ps, ``u_lane_0.write_slice[7]`` to ``ram_wdata_7[231]``
   * - Hold at FF (sign-off)
     - +0.4 ps
     - +1.8 ps, ``tile_sym_3[18]`` to ``tile_valid_3`` SI
   * - Port-register skew, ``core_clk``, worst corner, against 46.4 ps
     - 24.8 ps
     - 22.8 ps (21.6 ps at SS)
   * - Clock-pin slew at TT
     - 25.1 ps
     - 24.5 ps
   * - Static IR drop, VDD and VSS
     - 1.58%, 1.36%
     - 1.58%, 1.35%
   * - Power at TT under the workload
     - 93.2 mW
     - 93.2 mW
   * - SLVT share
     - 7.53%
     - 7.6%
   * - Change stage
     - 28 min
     - 1 min 54 s

With the record written, ``signoff run --release`` judged the same
databases under the release bars, each level with an ``--out`` of its
own, and compared its figures with the record::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gondola_sdm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make checks`` then passed in full: scan shift through 20 of 20 chains
at the top and 2 of 2 in the tile, the four-state reset 6 of 6, the
layout checks of both levels (SLVT 7.64% at the top and 10.30% in the
tile, 28 channels, largest 12.000 um), the clock spread (21.6 ps at the
port registers, 41.7 ps in the widest group, 44.6 ps over all
registers) and flat timing in every mode and corner (func setup
+13.2 ps at SS, hold +1.7 ps at FF; shift hold +1.7 ps at FF). The
release is 1.0. Its margins stay thin: 1.8 ps of hold at FF, and the
global route of the top is still a new sample in every rebuild.

Clean rebuild of release 1.0
----------------------------

``make signoff SIGNOFF_CORES=8`` was run again from a clean clone of
796d54e, whose flow is that of 29eb4e6, with build linked to an empty
folder, on a machine of 15 cores and 47 GB. It took 2 h 42 min and ended
with exit status 2. The tile gave ``SIGNOFF PASS sdm_tile: 28 passed``
with every figure of release 1.0 (34,710 cells, setup +26.3 ps, hold
+7.4 ps). The top's global route had 23,319 logic cells, -9.3 ps of
setup at SS and +7.6 ps of hold at FF in the flow, with no overflow.
Detailed routing ended with no violation in 42 min 43 s at 19.9 GB. The
change stage (``eco_change.rpt``) read -58.2 ps at SS and -15.5 ps of
hold at FF on the routed database, and -8.6 ps and -5.2 ps after its
swaps, at 8.0% SLVT. Sign-off then failed the top on hold::

    FAIL  slack        40 of 42 items passed, 53 s
      fail hold/func/FF: -0.005152 ns (at least 0), capture_word[234]$_SDFF_PP0_/QN to u_lane_3.slice[1]$_SDFF_PN0_/SI; 2 of 12051 endpoints miss, by 0.00561 ns in all
      fail hold/shift/FF: -0.005152 ns (at least 0), capture_word[234]$_SDFF_PP0_/QN to u_lane_3.slice[1]$_SDFF_PN0_/SI; 2 of 12049 endpoints miss, by 0.00561 ns in all
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gondola_sdm (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The second miss was ``u_lane_0.sample[19]`` to the scan input of
``ram_we_0``, -0.5 ps, the hop that was worst in run 5. Setup passed at
+11.5 ps, IR drop was 1.578%, power 93.211 mW, the port-register skew
25.1 ps and the clock slew 22.9 ps. ``make checks`` passed scan shift
(2 of 2 and 20 of 20), reset (6 of 6), the layout checks of both levels
and the clock spread at SS (22.5, 41.5 and 48.3 ps), and failed flat
timing in ``func`` at FF (hold -5.2 ps).

The two clock paths of the worst hop share only the ``core_clk`` port.
The launch runs through the gate tree, the table port's capture gate
and its pads to ``capture_word[234]``. The capture leaves the port
through a chain of 19 ``BUFx16f_ASAP7_75t_SL`` delay buffers
(``delaybuf_130`` to ``delaybuf_148``) that the tree builder put in
front of the free registers' tree, then five pads, to
``u_lane_3.slice[1]``. With the derates of the hold check the clock pins
read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Launch clock pin
     - Capture clock pin
     - Apart
     - Hold slack
   * - SS
     - 635.9 ps
     - 761.6 ps
     - 125.7 ps
     - +60.9 ps
   * - FF
     - 426.5 ps
     - 511.4 ps
     - 84.9 ps
     - -5.2 ps

Almost no common-path credit applies, and the 5% derates act on the
whole insertion of both sides, about 47 ps of the 85 ps at FF. Three RVT
hold buffers cover the rest. The routed top held 3,683 hold buffers and
156 delay buffers of the tree builder, and its mean insertion at SS on
the global routes was 753 ps of the 927.5 ps period. The hold at FF of
every hop between such branches rests on hold buffers sized on
estimated parasitics, and it moved by several picoseconds between
rebuilds of one commit: -1.55 ps in run 5, +1.8 ps in the release run
and -5.2 ps here. Release 1.0's verdict on the top is therefore one
sample of its flow.
