Tile first synthesis
====================

The tile was synthesized flat with the flow's own Yosys script
(``make synth LEVEL=sdm_tile``): generic synthesis without Booth
encoding, flip-flops mapped to DFFHQNx1 on LVT, and one ABC run mapped for
delay against the LVT and RVT libraries at the slow corner. The RTL is
that of commit b6615ea, the flow that of commit 4c39b6f. The counts at 8
and 16 candidates come from the same script on a copy of the RTL with
only ``SDM_CANDIDATES`` changed.

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - Cells
     - Buffers and ties
     - Flip-flops
     - Cell area (um2)
   * - 8
     - 34,710
     - 1,087
     - 1,533
     - 3,790
   * - 12
     - 39,248
     - 1,484
     - 1,951
     - 4,282
   * - 16
     - 44,877
     - 1,616
     - 2,369
     - 4,870

Lines from the report at 8 candidates::

       34710 3.79E+03 cells
     Chip area for module '\sdm_tile': 3789.546120
       of which used for sequential elements: 447.022800 (11.80%)

Diagnosis
---------

The 16 weighted-term multipliers (10 by 16 bits, with saturation) take
about 1,460 cells each under the delay-driven mapping, about 23,000 in
all, and do not depend on the candidate count. Each candidate adds about
1,140 cells of assembly and minimum trees. No value from 8 to 16
therefore reaches the estimate of 27,000 cells.

A first attempt with Booth encoding and Kogge-Stone adders gave 50,812
cells at 12 candidates and 21 ps of logic-only slack. Plain gates into
the final ABC run gave 41,650 cells and 55 ps, so Booth encoding was
dropped. An ABC script without buffering and sizing was 790 ps short of
the period and was not pursued.

Decision
--------

CANDIDATES is 8, the value nearest 27,000 cells (commit e15b925). The
specification (Sizes, Choice of CANDIDATES) gives the reason and the
cost in demapping accuracy. The tile is 29% over the estimate, inside
the size ceiling of 81,000 cells (1.5 times the planned 54,000 of the
tile's limits).

Not checked here: timing, which the trial placement judges.
