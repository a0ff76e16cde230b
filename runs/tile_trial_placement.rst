Tile trial placement
====================

The tile was taken from synthesis through placement with
``make place LEVEL=sdm_tile`` on 8 threads: scan-flop swap, a near-square
floorplan at 52% utilization, the M5 and M6 grid, timing-driven global
placement with the two chains stitched by location, port buffers,
electrical repair, two rounds of setup repair and detailed placement.
Timing is at the slow corner with 5% derates, 28 ps of setup
uncertainty and ideal clocks, on wire estimates from the placement.

.. image:: tile_placed.png
   :width: 400

The picture (``make picture LEVEL=sdm_tile``) shows the flip-flops by
pipeline edge: edge 2 blue at the west pins, edge 3 green, edge 4
orange, edge 5 red, edge 6 purple, edge 7 brown and edge 8 pink at the
east pins. Other cells are grey.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - CANDIDATES
     - Die (um)
     - Cells placed
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - first, RTL b6615ea, flow 4c39b6f
     - 12
     - 94.39 x 94.39
     - 43,173
     - 56.4%
     - -0.3
     - -0.3
     - 2.6%
   * - second, commit e15b925
     - 8
     - 88.78 x 88.78
     - 38,331
     - 56.7%
     - +0.2
     - 0.0
     - 2.7%

The WNS above is the flow constraint's, in which ``scan_en`` and
``test_mode`` are free. The functional mode's own constraint gives
+0.3 ps on the second run (``make constraints CONSTRAINTS_STAGE=placed``).
Global placement ends at -116.8 ps in the second run, before repair.

Lines from the second run's place log::

    [INFO RSZ-0040] Inserted 18 buffers.
    [INFO RSZ-0051] Resized 1091 instances: 60 up, 0 up match, 0 down, 1031 VT
    Design area 4243 um^2 57% utilization.
    stage placed
    die 88.776 x 88.776 um, core 86.616 x 86.400 um
    instances 39454, logic cells 38331
    slvt cells 1018, 2.7%
    wns 0.2 ps, tns 0.0 ps

Diagnosis
---------

In the first run the worst 20 datapath paths were all in the edge 3 to 4
stage: the weight register ``noise_3`` fans out to four multipliers per
weight bit through three buffers (about 105 ps), then the 10 by 16
multiply and its saturation. The other stages ended within 20 ps of zero
after repair. An early run had given ``scan_en`` a 300 ps budget in the
functional mode, and setup repair then spent itself on the scan-enable
tree (-630 ps at global placement). ``scan_en`` and ``test_mode`` are
static in that mode, so their budget there is 0 ps, and the shift mode
holds them to its own 10 ns period.

With every datapath stage repaired to near zero slack, each stage holds
about 780 to 800 ps of derated logic and wire against the plan's budget
of 715 ps. Clock-tree skew and clock-path derates will take a further 40
to 60 ps. The replication of the weight register (about 100 ps on the
weighted-term stage) is the first RTL change held in reserve for the
clock-tree stage.

Weaknesses seen
---------------

- Electrical repair builds the ``scan_en`` distribution as a serial chain
  of about 20 buffers (900 ps from the port to the last SE pin), some of
  them SLVT. It is untimed in the functional mode and well inside the
  shift period, but it wastes buffers. It should be built as a tree.
- The shift mode's registers behind the clock gates are not timed by the
  flow, because OpenSTA passes no clock through a gate that
  ``test_mode`` holds open. Sign-off times them.
- Hold, clock trees and routing were not run. The placed slack rests on
  ideal clocks and wire estimates.
