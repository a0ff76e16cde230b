Top trial placement
===================

The top was taken from synthesis through placement with
``make place LEVEL=gondola_sdm THREADS=4`` at commit 913929e, on views of
the tile written from the tile's placed database (LEF abstract and SS,
FF and TT Liberty, one corner per session, ideal clock, placement
parasitics). The tile is a black box in synthesis and a macro in the
layout, and the tables and the noise table come from their kit views.
Timing is at the slow corner with 5% derates, 10% on the memories, the
specification's uncertainty and ideal clocks.

.. image:: top_placed.png
   :height: 480

In the picture the tables are the west column of blue blocks, the tiles
the large blue blocks beside them, the east output registers the pink
groups beside each tile, and the table port and AHB slave the red and
purple groups at mid-height in the feeder channel.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die, core
     - 190.19 x 808.38 um, 187.97 x 806.22 um (aspect 4.25)
   * - Columns, west to east
     - table 33.25 um, feeder 30 um, tile 88.78 um, east channel 10 um,
       east column 26 um
   * - Lane pitch, channel between tiles
     - 100.78 um, 12.0 um (16.8 um between tables)
   * - Top's own cells
     - 6,979 after synthesis (2,072 flip-flops, 37 clock gates), 13,410
       after placement and repair
   * - Utilization
     - 57.9% of the core, macros included
   * - SLVT
     - 0 cells
   * - WNS, TNS (func)
     - +8.3 ps, 0.0 ps
   * - WNS (shift)
     - +311.4 ps
   * - Chains
     - 16, 17 and 18 on ``core_clk`` with 487, 488 and 488 flops, 19 on
       ``hclk`` with 605; bits 0 to 15 are the tiles' chains, passed
       through; the four reset-synchronizer flops are not scanned
   * - Global route (trial, layer adjustment 0.3)
     - no overflow, 12.85% of the resources used

Lines from the stage report::

    stage placed
    die 190.186 x 808.380 um, core 187.974 x 806.220 um
    instances 28745, logic cells 13410
    cell area 87798.2 um2, utilization 57.9%
    slvt cells 0, 0.0%
    wns 8.3 ps, tns 0.0 ps

Decisions
---------

The lane pitch follows the tile, which is 88.78 um square rather than
the planned 72 um (Tile first synthesis). The pitch is therefore the
tile's height plus a 12 um channel, 100.78 um, and the tables are
centred in their lanes with 16.8 um between them. The die is 808 um
tall against the planned 700 um, and keeps the planned ratio of about
four to one.

The top's own logic synthesizes to 6,979 cells against the estimate of
14,000. Port buffers, hold and repair buffers double it by placement.
No logic was added to reach a size.

The placer's routability mode sees no routing capacity over the tiles,
reported 43% of its bins overflowed and had not converged after 20
minutes. The top places without it (``PLACE_ROUTABILITY = 0``), and a
real global route of that placement shows no overflow.

An earlier run, with ``scan_en`` and ``test_mode`` free and timed at the
functional period in the flow's constraint, built a 40-stage buffer
chain to the 2,068 scan-enable pins and reported -2 ns. The flow's
constraint now gives them a ten-cycle multicycle, the shift period, and
sign-off times both modes with their own constraints.

An IR-drop estimate of the placed top's grid with 40 mW assumed for each
tile and bumps at a 50 um pitch gave 1.27% on VDD and 1.39% on VSS,
against 2.29% before the M7 straps were halved to a 5.4 um pitch. It is
an estimate from an assumed tile power, not a sign-off figure.

Weaknesses seen
---------------

- Synthesis merged the eight lanes' identical valid registers into
  single flops, each driving the whole 800 um column. Timing met after
  repair.
- The placer pulled the AHB staging and capture registers to the table
  port at mid-height rather than to the north end. This shortens the
  256-bit buses, and the specification's floorplan should follow it.
- The tile views rest on an ideal clock and placement parasitics. Clock
  trees, hold, routing and the final tile views were not run at the top.
