Top back-end
============

The top was taken from synthesis through global routing and detailed
routing (``make detail_route LEVEL=gondola_sdm``) at 4 threads, 8 for
the router, with the scripts of commit 8ee5bfb (the router's thread
setting came with fe4d24e), on the signed-off tile's own views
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
passes::

    7,722   899   680   21   3   3   0

It took 2 hours 27 minutes and 25.5 GB at its peak, two thirds of it in
the first two passes over the whole die. The database was then lost:
the stage script had been edited while the router ran, OpenROAD reads
its script as it goes, and the run stopped on the edited line
(``invalid command name "drc.rpt"``) before it saved the database. The
stage scripts of a running level are now left alone until it ends. So
the top has no routed database, GDS, views or sign-off run yet, and the
detailed routing must be run again (about 2.5 hours at 8 threads).

Sign-off
--------

Not run, since the top has no routed database. ``signoff run
--only lock,design,bench,coverage,mutants`` passes on the top in CI,
with 97.9% of lines and 97.4% of branches covered
(``--only bench,coverage`` on commit 45b7b92).

Own checks
----------

The own checks ran on a netlist and parasitics written from the
global-route database (``estimate_parasitics -global_routing
-spef_file``) with the tile's final netlist and extracted SPEF in each
of its eight places, since no routed top exists yet. The figures are
therefore not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass: all 20 chains. Bits 0 to 15 pass through the tiles'
       chains (766 and 767 flops), bits 16 to 18 have 487, 488 and 488
       flops on core_clk, bit 19 has 605 on hclk
   * - Layout checks
     - pass: SLVT 989 of 15,999 logic cells, 6.2%; tile channels 11.832
       to 12.024 um; every port on its side; tables turned with their
       pins to the feeder channel
   * - Flat timing, func, SS
     - fail: setup -21.9 ps (TNS -167.4 ps), at the enables of tile 0's
       stage clock gates and at ``capture_word``; hold -0.4 ps
   * - Flat timing, func, FF
     - fail: hold -5.8 ps (TNS -91.1 ps), at lane sample registers fed
       from ``west_sym``; setup +177.2 ps
   * - Flat timing, shift, SS and FF
     - pass: setup +155.9 and +451.9 ps, hold +34.3 and +11.1 ps

The setup misses inside tile 0 start at the top's synchronized core
reset register at mid-height (clock at 542 ps) and end at the enables
of the tile's stage clock gates, whose clock arrives at about 405 ps
through the tile's pin buffer and its own tree: 616 ps of the path lie
between the register and the gate, most of it the 350 um to tile 0.
The top's own analysis, which reads the tile's timing view, did not
show these paths among its worst, so the view and the flat analysis
disagree by at least 20 ps on the reset input. The hold misses at FF
are input paths from ``west_sym`` to lane registers behind the lanes'
sample clock gates, whose minimum input delay counts from the
registers' mean arrival.

Not done or weak
----------------

- The clock tree is the tree builder's, with the tables hung on it by
  script. Its registers spread from 334 to 656 ps at SS after global
  routing, mostly between gated and free branches, and the lane clock
  gates' enables from ``west_valid`` lose what their early clock
  costs. An own trunk with the gates' inputs on it, or ``west_valid``
  registered per lane, would be the next step; the latter is an RTL
  change.
- The read-back path from the tables to ``capture_word`` crosses 350 um
  with one long net at 663 ps of slew on the global-route estimate.
- The clock slew limit of 60 ps at TT is exceeded at a few register
  clock pins on the global-route estimate (99.3 ps at most).
- No ECO stage has been run. The scripted ECO on the routed database,
  which the remaining misses need, is not written yet.
- The top's timing views for the hand-off (``make handoff``) need the
  routed top, so they do not exist yet.
