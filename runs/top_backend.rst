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
derate of the constraints.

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

Not done or weak
----------------

- The routed top misses hold, clock slew and slew in sign-off; each
  fix needs global and detailed routing again (see Routed timing and
  the engineering change). The next pass: setup repair at global
  routing without buffer removal and electrical repair after it; hold
  repair with a larger margin on the west inputs, or in a session of
  one corner; the lane registers' leaf nets kept short in the tree
  stage; and the tables' write data registered per table or buffered
  with strong repeaters.
- The change on the routed database can only swap threshold flavours.
  A change with new cells reroutes the whole die with this router.
- The flow's own analysis loads every corner in one session, and its
  FF hold figures on input paths come out about 10 ps better than
  sign-off's.
- The clock tree is the tree builder's, with the tables hung on it by
  script. Its registers spread from 307 to 619 ps at SS, mostly between
  gated and free branches, and the lane clock gates' enables from
  ``west_valid`` lose what their early clock costs (the flow's analysis
  shows -13.4 ps there; sign-off passes them).
- The tree stage leaves its do-not-touch cells without supply nets;
  the change stage joins them. A top without the change stage would
  stop at the final stage's supply check.
- DRC ran on a fifth of the windows (324 of 1,620), as sign-off draws
  them; another seed draws others.
