Tile clock tree and global routing
==================================

The tile's placed database (Tile trial placement, CANDIDATES 8) was
taken through the clock tree and global routing with the scripts of
commit 913929e (``make cts`` and ``make global_route`` with
``LEVEL=sdm_tile``, 8 threads). From the clock tree on, timing is
repaired and reported at three corners (SS, TT and FF libraries), the
constraint is read again once the tree is built so that the port budgets
count from the measured mean clock arrival, and hold is repaired with a
margin of 8 ps, because hold inside a block reads 4 to 6 ps worse in a
flat analysis than alone. The tree's wires are estimated on M5 and its
buffers are SLVT.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
   * - Placement (ideal clocks)
     - 38,331
     - 2.7%
     - +0.2 / 0.0
     - \-
     - \-
   * - Clock tree
     - 39,468
     - 5.7%
     - -0.2 / -0.2
     - +7.3
     - +22.8
   * - Global route
     - 39,646
     - 10.8%
     - -3.9 / -20.2
     - +8.1
     - +19.1

At the slow corner the clock reaches the 1,533 registers with a mean
insertion delay of 220.3 ps after the tree (213.7 to 235.5 ps, 21.7 ps
of skew) and 230.7 ps after global routing (20.8 ps of skew). The worst
clock slew at a register at the typical corner is 21.0 ps after the tree
and 27.5 ps after global routing, against the limit of 60 ps.

Global routing on M2 to M6 leaves no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1011771        190432           18.82%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 159297 um

Track usage over the min-reduction network
------------------------------------------

The box around the network's 378 registers (x 56.1 to 79.2 um, y 14.7
to 50.6 um, in the east half of the tile) was measured from the global
routes (``flow/track_usage.tcl``)::

    layer  direction   tracks      wire um     track um   usage
    M2     horizontal     931       6223.9      21517.3   28.9%
    M3     vertical       642       8110.1      23054.2   35.2%
    M4     horizontal     748       1679.5      17287.8    9.7%
    M5     vertical       481        411.7      17272.7    2.4%
    M6     horizontal     561          0.0      12965.8    0.0%

The network's all-to-all bundle rides on M2 and M3. M4 to M6 are nearly
free over it, so the tile's outline leaves routing room for it.

Detailed routing, not finished
------------------------------

Detailed routing (``make detail_route LEVEL=sdm_tile``, 8 threads, with
filler cells placed ahead of it) was still converging when this record
was written. The router's violation count fell steadily, from 4,919
after its first pass to 943, 712 and 289 after the next three, and
then::

    [INFO DRT-0199]   Number of violations = 289.   Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 230.   Start 5th optimization iteration.
    [INFO DRT-0199]   Number of violations = 200.   Start 6th optimization iteration.
    [INFO DRT-0199]   Number of violations = 163.   Start 7th optimization iteration.
    [INFO DRT-0199]   Number of violations = 140.   Start 8th optimization iteration.
    [INFO DRT-0199]   Number of violations = 129.   Start 9th optimization iteration.

The run was stopped there, at 116 violations part-way through the ninth
pass, about an hour into the stage. Fill, the GDS, the views from the
routed tile and the tile's sign-off run were not reached, so nothing of
them is claimed.

The setup miss of 3.9 ps at global routing is left to the repair after
detailed routing or to an ECO. The first RTL change held in reserve is
the replication of the weight register, worth about 100 ps on the
weighted-term stage (Tile trial placement).
