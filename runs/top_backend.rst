Top back-end
============

The top was taken from synthesis to GDS (``make views gds
LEVEL=gondola_sdm``) at 4 threads, 8 for the router, with the scripts of
commit 8ee5bfb through global routing, fe4d24e for detailed routing, and
e502430 for the engineering change, the final database and the GDS, on
the signed-off tile's own views
(LEF, and SS, TT and FF Liberty written each in a session of its own).
From the clock tree on, every corner is loaded with its own tile view;
the memories have one view, which serves every corner with the doubled
derate of the constraints. A second layout pass from the clock tree on,
with the scripts of 6b84bc3, is described in Second layout pass; the
sections before it describe the first.

Clock tree
----------

The tree builder put every macro and every clock gate on a macro tree
of its own, balanced against the blocks' insertion delays. With the
tables on it, the first tree clocked the top's registers from 273 to
662 ps at SS, and hold repair then took 4,745 buffers. Hanging the
tables on the nearest leaf afterwards, without a buffer, put one table
361 um from its leaf and 1,170 ps late. The stage now runs so:

- The tables' clock pins are taken off before the tree is built, and the
  tiles stay on it, so that the tree builder balances them against
  their insertion delay (159 to 197 ps in their views).
- Long tree wires are repaired (``repair_clock_nets``, 80 um), and every
  tile clock pin gets a buffer beside it, since the tree reaches the
  tiles over long wires that left 70 to 120 ps of slew at the pins.
- Each table pin is hung through a buffer beside it on the tree net
  within 50 um whose arrival is closest to 60 ps ahead of the
  registers' mean arrival (``flow/macro_clocks.tcl``).
- OpenSTA keeps the clock network it found before the pins were hung,
  and leaves the hung pins' paths unconstrained, so timing repair runs
  in a second session (``flow/cts_repair.tcl``).

After the tree and its repair (``build/gondola_sdm/reports/cts.rpt``)::

    slow     setup wns -4.9 ps, tns -13.7 ps, hold wns 14.4 ps, tns 0.0 ps
    fast     setup wns 164.3 ps, tns 0.0 ps, hold wns 5.9 ps, tns 0.0 ps
    typical  setup wns 104.4 ps, tns 0.0 ps, hold wns 10.7 ps, tns 0.0 ps
    clock slew at the registers, typical corner: 81.4 ps at most

The registers' mean arrival at SS is 569 ps, and the tables' pins
arrive 4 to 76 ps ahead of it (43 ps on average), short of the 60 ps
wanted where no tree net nearby arrives earlier. Hold repair then took
639 buffers, against 4,745 with the first tree and about 340 foreseen
in the specification with no advance at all. The one setup miss left
is a lane clock gate's enable from ``west_valid``: the port is at
mid-height, 350 um from lanes 0 and 7, and the gate's clock pin arrives
about 200 ps ahead of the registers behind it.

Routing
-------

Global routing on M2 to M7 needed 7 extra iterations and then left no
overflow (12.0% of the resources used, 787,942 um of wire). Repair on
the global routes (``build/gondola_sdm/reports/global_route.rpt``)::

    slow     setup wns -24.7 ps, tns -29.1 ps, hold wns 11.5 ps, tns 0.0 ps
    fast     setup wns 172.6 ps, tns 0.0 ps, hold wns -0.0 ps, tns -0.0 ps
    typical  setup wns 110.3 ps, tns 0.0 ps, hold wns 12.0 ps, tns 0.0 ps
    clock slew at the registers, typical corner: 99.3 ps at most

The worst setup path runs from lane 7's read-select register through
the read-back multiplexer to ``capture_word`` at mid-height, about 350
um, and ends in a net that a BUFx6f drives with 663 ps of slew at its
load; repair did not buffer it. The clock slew still exceeds 60 ps at
a few pins on the global-route estimate.

Detailed routing (``make detail_route LEVEL=gondola_sdm``, 8 threads,
filler cells placed ahead of it) converged to no violation in seven
passes, the same as in the run whose database was lost::

    7,722   899   680   21   3   3   0

It took 2 hours 39 minutes and 25.1 GB at its peak, 52 minutes of it in
the first pass and 73 in the second.

Routed timing and the engineering change
----------------------------------------

Parasitics extracted from the routed layout (``flow/extract.tcl``) read
far worse than the global-route estimate
(``build/gondola_sdm/reports/eco_change.rpt``)::

    slow     setup wns -99.4 ps, tns -10481.3 ps, hold wns 11.8 ps
    fast     setup wns 147.8 ps, hold wns -11.2 ps, tns -18.9 ps
    typical  setup wns 89.7 ps, hold wns 4.0 ps
    clock pins over 60 ps at typical: 4, highest 89.1 ps

Most of the setup misses are the tables' write data: synthesis merged
the eight tables' equal write-data registers into one set beside table
0, whose bits reach table 7, about 600 um away, through chains of
BUFx2 and BUFx3 repeaters of about 100 ps each. The hold miss at FF is
a scan path into lane 7's read-select register, whose clock arrives
about 90 ps after its neighbours'.

The engineering change (``make eco``, ``flow/eco.tcl``) adds no wire:
each change swaps a cell for its twin of another threshold flavour,
which has the same layout and pins. Cells of failing setup paths become
SLVT where their hold slack allows, cells of failing hold paths become
RVT (one per path and round, the one with the most setup slack), and
the drivers of clock nets whose pins exceed 50 ps at TT become SLVT. In
three rounds it swapped 2,558 cells for setup, 151 for hold and 2 clock
drivers (``build/gondola_sdm/reports/eco_swaps.rpt``), and the SLVT
share rose from 6.2% to 21.5%::

    slow     setup wns -13.4 ps, tns -25.0 ps, hold wns 16.0 ps
    fast     setup wns 147.9 ps, hold wns -0.7 ps, tns -0.7 ps
    typical  setup wns 89.7 ps, hold wns 7.1 ps
    clock pins over 60 ps at typical: 4, highest 88.0 ps

The three setup misses left are the enables of lanes 0, 7 and 1's
sample clock gates from ``west_valid``; sign-off, which times clock
gating its own way, passes them. The stage also joins the supply pins
of 18 clock cells that the tree stage holds as do-not-touch: global
connection had skipped them since the tree was built, and the final
stage's supply check stopped the first attempt on their 36 pins.

Two other forms of the change were tried on the tile and set aside. The
resizer's threshold swap (``repair_timing -sequence vt_swap``) crashed
in the global router's callback, and once the router was started it
took the wires off 3,623 nets. A change with new buffers, legalized
around held cells and followed by incremental global and detailed
routing, sent the router over the whole die again: its first pass
alone took as long as the original one (23 minutes at 4 threads on the
tile), and where the change session had extracted parasitics first it
reported 288,914 violations at a third of that pass. A change that adds
cells therefore costs a full detailed route of the top (about 2 hours
40 minutes), and none was run.

Sign-off
--------

``signoff run signoff/gondola_sdm.toml -j 8 --record`` on the final
database and GDS of the flow of e502430 (console output in
``runs/gondola_sdm_signoff.txt``, figures in ``runs/signoff.csv``)
ended in ``SIGNOFF FAIL gondola_sdm``: 24 checks passed, five failed,
and frozen, antenna, rebuilt, faults and record had nothing to judge.
It took 55 minutes on 8 cores, as long as DRC alone, which ran beside the other checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - pass, on 324 of the die's 1,620 windows; the fakeram and
       fakeregfile abstracts have no layout and count as their LEF pins
   * - lvs
     - pass: the GDS's metal and vias traced to the cells' pins (the kit
       has no LVS deck); the tiles traced to their pins
   * - ir
     - pass: 1.40% on VDD and 1.09% on VSS (limit 2%), static, fed at
       the 64 bumps of each rail on M9; figures from the second run's
       IR logs (``build/signoff/gondola_sdm/ir/``), on the same layout
   * - power
     - pass: 94.0 mW at TT under the workload, each tile counted with
       the 5.341 mW of its own run (review finding R15), each candidate
       table with its Liberty and 2.0 mW added
   * - slack
     - fail: hold -11.1 ps at FF and -4.2 ps at TT, in func and shift,
       35 endpoints at FF, all input paths from ``west_sym`` to lane
       sample registers; setup +0.8 ps, the worst of every mode and
       corner
   * - clocks
     - fail: clock-pin slew 88.0 ps at TT at ``u_lane_3.port_enable``,
       4 of 2,072 pins over 60 ps; latency and skew items pass
   * - electrical
     - fail: slew over 320 ps at 132 pins at SS (worst 665 ps at
       ``_9398_/A1``), 68 at TT and 58 at FF, in both modes
   * - structure
     - fail: ``ahb_htrans[0]`` unread and not listed. The slave samples
       a transfer on ``htrans[1]`` alone (interface, AHB-Lite slave
       ports); the input is now listed under ``[[allow]]``
   * - crossings
     - fail: 618 crossings with no ``[[crossing]]`` entry, since the
       configuration listed none. The entries now follow the
       specification's Crossings table (synchronizers, the reset, and
       held data qualified by the synchronized request or acknowledge),
       and ``signoff run --only crossings,structure`` passes (1d3d50e)
   * - gatesim, bench, rtl, equiv, coverage, mutants
     - pass; two mutant survivors within the bars (a partial-square bit
       that the sum never uses, the request synchronizer's reset stuck
       at 1)
   * - routing, grid, macros, placement, parasitics, corners, sdc,
       constrained, exceptions, design, size, lock, levels, goals
     - pass

The hold misses are the paths that the flow's own analysis showed at
-0.7 ps: its hold repair loads every corner in one session, where the
input delays' reference (the register nearest the mean clock arrival)
comes out about 10 ps later at FF than in sign-off's session of one
corner. The paths hold only a port buffer and the capturing register,
both already RVT, so the change by threshold flavour cannot mend them.

A second run on the same layout, with the crossings and the unread
input listed (1d3d50e) and the three layout misses in signoff/pending
(e6f4be0), ended in ``SIGNOFF OPEN gondola_sdm``: 26 checks passed,
and slack, clocks and electrical are open with the same figures
(console output in ``runs/gondola_sdm_signoff_2.txt``).

Own checks
----------

On the final netlists, databases and extracted SPEF of both levels
(``make checks``, ``build/checks/``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass: all 20 chains of the top. Bits 0 to 15 pass through the
       tiles' chains (766 and 767 flops), bits 16 to 18 have 487, 488
       and 488 flops on core_clk, bit 19 has 605 on hclk; the tile's two
       chains pass on its own netlist
   * - Four-state reset
     - pass: 6 of 6, on RTL and the tile's netlist
   * - Layout checks
     - pass: SLVT 3,444 of 15,999 logic cells at the top, 21.5%, and
       10.3% in the tile; tile channels 11.832 to 12.024 um; feeder
       channel 30.038 um; every port on its side
   * - Flat timing, func
     - fail: setup -19.4 ps at SS inside tile 7 (the noise broadcast
       into ``noise_3``); hold -12.8 ps at FF (TNS -182.4 ps), -6.6 ps
       at TT and -2.4 ps at SS, on ``west_sym`` inputs to lane sample
       registers
   * - Flat timing, shift
     - pass: setup +200.9, +383.6 and +478.0 ps at SS, TT and FF; hold
       +31.9, +18.7 and +9.4 ps

The flat hold misses are sign-off's hold misses, 1.7 ps worse at FF.
The flat setup miss inside tile 7 is a path that the tile's timing view
gives its own budget; it is listed in signoff/pending as flat_timing.

Second layout pass
------------------

The first pass left three layout misses in sign-off (hold on the west
inputs, clock-pin slew, slew), and each had its cause in a stage ahead of
detailed routing. The top was therefore run again from the clock tree
(flow of 6b84bc3), with these changes:

- Clock tree. The long-wire repair of the tree (``repair_clock_nets``)
  inserts the platform's smallest buffers in the first flavour (BUFx4f
  and BUFx6f, LVT), and left leaf nets of 70 to 90 um behind them. The
  stage now resizes those buffers to the tree's BUFx12f (SLVT) and
  repairs wires longer than 40 um instead of 80 um.
- Hold on the west inputs. The repair sessions of the tree and global
  routing see the ``west_sym``, ``west_valid`` and ``west_slot`` inputs
  15 ps earlier than the constraints give them (``flow/early_inputs.tcl``,
  ``REPAIR_EARLY_INPUTS``), which covers the 10 to 12 ps by which the
  flow's session of every corner read these paths better than sign-off.
  Sign-off and the engineering change read the constraints unchanged.
- Global routing. Setup repair runs with a 20 ps margin and without
  buffer removal, and electrical repair runs again after hold repair,
  both with a 20% slew margin.

Four forms of the tree were judged at the tree stage and on the global
routes, each from the same placement (``build/gondola_sdm/reports/cts.rpt``
and ``global_route.rpt`` of each run):

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup SS (ps)
     - Hold FF (ps)
     - Clock-pin slew TT (ps)
     - Hold buffers
   * - long wires at 80 um, platform buffers
     - -0.3
     - +5.9
     - 81.4
     - 1,090
   * - 50 um, platform buffers
     - +1.9
     - -66.6
     - 63.6
     - 360, stopped (RSZ-0064)
   * - 80 um, resized to BUFx12f
     - -2.6 (-1.6 routed globally)
     - +5.1
     - 70.1 (90.6 routed globally)
     - 1,680
   * - 40 um, resized to BUFx12f
     - +1.1 (+20.1 routed globally)
     - +5.6 (+8.0 routed globally)
     - 32.9 (39.5 routed globally)
     - 1,487 and 85

At 50 um with the platform's buffers the registers' mean arrival rose by
35 ps, the nets of the tree within 50 um of the tables arrived late, and
table 3 was clocked 3.6 ps behind the register mean instead of ahead of
it. Its write data, launched from the table port's gated branch at
315 ps against the table's 410 ps at FF, then missed hold by 67 ps, and
hold repair stopped because the same write-data registers feed all
eight tables. Widening the tables' search radius to 80 um made it worse
(-83.0 ps). With the long-wire buffers resized, the tree is faster and
the tables find nets ahead of the mean again (2 to 77 ps ahead).

The global routes of the 40 um tree (no overflow, 12.0% of the
resources, 785,772 um of wire) showed the tables' write data before
detailed routing this time: setup repair started at -82.7 ps (without
its margin) at ``u_cand_ram_7.u_macro/wd_in[103]`` and ended with every
path 20 ps clear after 432 changes of threshold flavour. No pin was
over the slew limit afterwards.

Detailed routing of the second pass (8 threads, filler cells placed
ahead of it) converged to no violation in seven passes::

    7,003   948   596   16   2   2   0

It took 2 hours 56 minutes and 24.9 GB at its peak. Routed parasitics
(``build/gondola_sdm/reports/eco_change.rpt``) again read the tables'
write data about 96 ps worse than the global routes did (+20.1 ps
there, -75.5 ps routed; 75 ps in the first pass), and the engineering
change closed setup in two rounds (2,116 cells to SLVT
for setup, 34 to RVT for hold, none on the clock)::

    routed, before the change
      slow     setup wns -75.5 ps, tns -4187.6 ps, hold wns 23.4 ps
      fast     setup wns 171.2 ps, hold wns 0.3 ps
      typical  setup wns 115.9 ps, hold wns 12.8 ps
      clock pins over 60 ps at typical: 0, highest 35.8 ps
      SLVT share 7.7%
    after the change
      slow     setup wns 5.0 ps, tns 0.0 ps, hold wns 27.8 ps
      fast     setup wns 171.2 ps, hold wns 3.6 ps
      typical  setup wns 115.9 ps, hold wns 14.6 ps
      clock pins over 60 ps at typical: 0, highest 35.8 ps
      SLVT share 20.7%

The final stage's electrical report lists 4 pins over the 320 ps slew
limit at SS, against 132 in the first pass: two OA21x2 inputs of the
read-back multiplexer behind BUFx5 (SLVT) drivers on long
point-to-point nets (418 and 357 ps at ``_8972_/A1`` and
``_8965_/A2``), and two AO221x1 inputs (350 and 321 ps). The electrical
repair on the global routes saw them inside its 20% margin.

Sign-off of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/gondola_sdm.toml -j 8 --record`` on the second
pass's final database and GDS (console output in
``runs/gondola_sdm_signoff_3.txt``) ended in ``SIGNOFF FAIL``, and only
because two rows of signoff/pending no longer failed: the tool reported
"nothing fails under the pending row" for slack and for clocks. Both
rows were removed. Every other check passed except electrical, which
is open under its updated row. A run of ``--only
slack,clocks,electrical`` on the same layout then passed slack and
clocks and left electrical open (``SIGNOFF PARTIAL``,
``runs/gondola_sdm_signoff_3_pending.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - slack, setup
     - +0.8 ps
     - +5.0 ps at SS (table 7's write data)
   * - slack, hold
     - -11.1 ps at FF, -4.2 ps at TT (35 west inputs)
     - +8.0 ps at FF, +14.6 ps at TT, +27.8 ps at SS
   * - clocks, clock-pin slew at TT
     - 88.0 ps, 4 pins over 60 ps
     - 35.8 ps, none over; port skew 45.4 ps against 46.4 ps at SS
   * - electrical, slew over 320 ps
     - 132 pins at SS, 68 at TT, 58 at FF
     - 4 pins at SS, 2 at TT and FF (open)
   * - ir
     - 1.40% VDD, 1.09% VSS
     - 1.41% VDD, 1.10% VSS
   * - power at TT
     - 94.0 mW
     - 94.7 mW
   * - drc, lvs
     - pass
     - pass (DRC on 324 of 1,620 windows, 59 minutes)

On the final databases, netlists and SPEF of both levels (``make
checks``), scan shift passes through all 20 chains of the top and both
of the tile, the four-state reset simulation passes 6 of 6, and the
layout checks pass (SLVT 3,363 of 16,268 logic cells at the top,
20.7%). Flat timing passes in shift and misses func setup at SS by
3.6 ps::

    mode     corner    setup wns  setup tns   hold wns   hold tns   time s  result
    func     slow           -3.6       -3.6       27.3        0.0      405  FAIL
    func     fast          153.3        0.0        7.4        0.0      392  ok
    func     typical        97.5        0.0       14.6        0.0      378  ok
    shift    slow          177.8        0.0       30.2        0.0      259  ok
    shift    fast          453.1        0.0        8.7        0.0      281  ok
    shift    typical       358.4        0.0       17.1        0.0      265  ok

The miss is the clock-gating check of lane 7's sample clock gate, whose
enable comes from ``west_valid``. With the tiles flattened, their
registers join the mean clock arrival from which the input budget
counts: the input's reference register arrives at 563.8 ps there,
against the top's own mean of 511.2 ps in sign-off, which passes the
path. The setup miss inside tile 7 of the first pass (-19.4 ps, a
BUFx2 driving three tiles' noise inputs with 412 ps of slew) is gone.

Not done or weak
----------------

- Four pins of the read-back multiplexer exceed the slew limit at SS in
  the second pass. New buffers on their nets need a full detailed route
  (about 3 hours), which was not run.
- The change on the routed database can only swap threshold flavours.
  A change with new cells reroutes the whole die with this router.
- The flow's own analysis loads every corner in one session, and its
  FF hold figures on input paths come out about 10 ps better than
  sign-off's. The repair sessions give the west inputs 15 ps of extra
  margin for it, a figure taken from the first pass.
- Routed parasitics read the tables' write data 75 to 96 ps slower than
  the global routes. The merged write-data registers beside table 0
  stay, and the change closes the difference with SLVT cells; the top's
  SLVT share is 20.7%.
- The clock tree is the tree builder's, with the tables hung on it by
  script. Its registers spread from 355 to 625 ps at SS, mostly between
  gated and free branches, and the lane clock gates' enables from
  ``west_valid`` lose what their early clock costs.
- The tree stage leaves its do-not-touch cells without supply nets;
  the change stage joins them. A top without the change stage would
  stop at the final stage's supply check.
- DRC ran on a fifth of the windows, as sign-off draws them; another
  seed draws others.
