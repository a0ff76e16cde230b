Release 1.2
===========

Release 1.2 carries one change of the RTL, at the top alone: CORE_RESET
follows the core's own reset (specification, Resets and Changes after
freeze). The tile's RTL and its flow are those of release 1.1.1, so its
stages gave release 1.1.1's tile again, and the top was laid out anew
from synthesis with the flow of release 1.1.1.

Cause and change
----------------

CORE_RESET was built on ``hclk`` from ``core_rst_n`` alone and cleared a
few ``hclk`` cycles after ``core_rst_n`` rose, whatever ``core_clk`` did.
With ``core_clk`` stopped after the core had entered reset, STATUS read
0x00000001, a table write passed the slave's check, and its request
rose while the table port was still in reset. After its reset the port
waits to see the request low, so that a request left from before the
reset is never carried out, and it took the live request for such a
one. The command was never answered and held ``ahb_hreadyout`` at 0
until the next reset.

The register ``core_ready`` on ``core_clk`` is cleared asynchronously by
the core's reset synchronizer and takes the synchronized reset at each
edge. An ``sdm_sync`` brings it to ``hclk``, and CORE_RESET is 1 while
it is 0. The testbench's ``core_reset`` run stops ``core_clk`` in reset
and sends a table write twice: on the RTL before the change it failed
with "STATUS 0x00000001 with core_rst_n high and core_clk stopped since
the core entered reset: CORE_RESET clear", and with the change the
bench passed all 15 runs. The four-state reset simulation has a case of
its own for a power-up with ``core_clk`` stopped, which fails on the
RTL before the change and on a copy without the reset of
``core_ready`` (sign-off's surviving mutant 103).

Release run
-----------

A clean clone with ``build`` linked to an empty folder under
``/var/cache`` built the tile with ``HOME=/nonexistent make views gds
LEVEL=sdm_tile`` from 23:17 to 23:51 on 2026-12-24, at ec5f98a, and the
top's synthesis and scan stages at ba7ea2a (23:26), as the commits of
the change landed. At 293fb0d ``HOME=/nonexistent make signoff
SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` then found those stages up to
date, signed off the tile, built the top from its floorplan (00:09) to
detailed routing (done at 01:27, 3,160 s) and on to GDS, signed it off
and ran ``make checks``, and ended at 02:31 with status 2. The tile's
inputs are the same at every one of these commits, and so are the top's
synthesis inputs from ba7ea2a on. The tile's sign-off failed on the
gate-level ``core_reset`` run alone (below), and the top's on that run,
on the clock slew at ``east_valid``, and on ``levels``, which follows the
tile; every other check of both levels passed, and ``make checks``
passed in full.

The folder was then copied, and in a clean clone of 47c9083, whose
change stage buffers such a clock pin, ``make views gds
LEVEL=gondola_sdm`` ran the top's change stage (3,129 s), final stage,
views and GDS again; every other stage's inputs are the same at both
commits, by content, and make left those stages as they were. In that
folder the tile and the top were signed off with ``--record``,
``make checks`` and ``make handoff`` ran, and the layout picture was
drawn. The top's first sign-off there started while the tile's was
still running and found no tile report (``levels``: no run of its own
has judged this GDS), so it was run again once the tile's report was
written; its figures are the ones below.

The first sign-off, at 47c9083 with the testbench as then given, gave
these results; the sign-off of the release with the testbench as now
given is in its own section below.

- Tile: SIGNOFF OPEN sdm_tile, 26 passed with the record written, open:
  gatesim. The tile's figures are release 1.1.1's: setup +16.2 ps at
  SS, hold +8.3 ps at FF, 4.42 mW, 25,467 cells at synthesis and 27,253
  routed.
- Top: 15,052 cells at synthesis, 20,746 logic cells routed, 1,535 hold
  buffers, 257 padding and 111 route-padding clock buffers and one
  change-stage clock buffer (counted by name in the final netlist);
  global routes +9.2 ps at SS and +8.2 ps hold at FF. SIGNOFF OPEN
  gondola_sdm, 27 passed with the record written, open: gatesim and
  levels: setup +5.9 ps at SS (``u_lane_7.slice[0]`` to
  ``capture_word[248]``), hold +6.5 ps at FF (``tile_sym_7[30]`` to the
  scan input of ``tile_valid_7``), IR drop 1.64% on ``VDD`` and 1.43% on
  ``VSS``, 89.5 mW, port-register skew 20.5 ps at SS, 20.1 ps at TT and
  21.7 ps at FF, clock slew 31.5 ps, coverage 99.3% of lines and
  branches, mutants 29 of 30 and 18 of 20 (survivors 3, 95 and 103),
  DRC on 247 of 1,232 windows.
- ``make checks``: scan shift 2 and 20 passed, reset 8 passed, layout
  checks passed (SLVT 3.26% and 5.46%, 26 channels up to 11.990 um),
  flat timing 6 passed (func setup +5.9 ps at SS, hold +6.5 ps at FF;
  shift hold +9.4 ps at FF), and the clock spread at SS 20.5, 41.2 and
  44.8 ps and at FF 21.7, 32.6 and 42.2 ps, all within target.
- ``make handoff``: 56 passed, 0 failed, with the manifest at 47c9083 on
  a clean tree.

The sign-off output is in ``runs/sdm_tile_signoff_release_1_2.txt`` and
``runs/gondola_sdm_signoff_release_1_2.txt``.

Clock slew at ``east_valid``
----------------------------

The first sign-off of the top failed one item of ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 209 s
           fail slew/func/TT: 61.415 ps (at most 60), east_valid$_SDFF_PN0_/CLK; 1 of 4306 pins over

The tree builder had hung ``east_valid``, at mid-height on the east
edge, on a leaf of lane 0's write-slice registers, whose padded driver
(a ``BUFx16f_ASAP7_75t_SL``) stands 64 um north of it. The routed
branch to it cost 19.7 ps of wire delay at FF, and no other register
clock pin read over 45 ps at TT. The change stage had seen it (clock
pins over 60 ps at typical: 1, highest 61.5 ps), but could only swap the
driver's flavour, which was SLVT already.

The change stage now puts a clock buffer (``ECO_CLOCK_BUFFER``,
``BUFx4_ASAP7_75t_SL``) beside a register clock pin that its swaps leave
over ``ECO_CLOCK_SLEW``, and routes the buffer's nets again, in the step
that serves its hold buffers. ``east_valid`` had 86.7 ps of hold at its
D pin at FF and 160.8 ps of setup to its port at SS, so the buffer's
delay costs no check. The step's detailed route read the guides of
every net and took 52 minutes (eco stage 3,129 s), not the few minutes
of a route of two nets, and ended with 0 violations. Every net was
therefore routed again after the stage's swaps and its clock trim had
been judged on the earlier routes. The final stage's figures moved
little: setup -1.5 to -1.0 ps at SS on the flow's own ``core_reset_n``
bound, hold at FF -6.6 to -7.1 ps in the flow's constraints, which
leave ``scan_en`` and ``test_mode`` free, and the highest clock-pin slew
at TT 61.4 to 31.5 ps.

Gate-level ``core_reset`` run
-----------------------------

Sign-off's gate-level runs fail the ``core_reset`` run at both levels,
on the synthesized and on the final netlists, at every seed and with
all-ones initial values:

.. code-block:: text

   FAIL  gatesim      20 of 22 items passed, 601 s
           fail synth/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL at 21781.151 ns:
           table 2 cell 0x52 read back 0xa547999a...5fda50cb, expected 0x0000...0000

The run loads cells 0x3f to 0x51 and 30 drawn cells, and after its last
table write (cell 0x51, with ``core_clk`` stopped in reset) it checks the
neighbouring cell 0x52 of the mask's first table against the bench's
record, which is 0 for a cell never written. The tables have no reset.
The RTL bench starts its memory model at zero and passes, while the
gate-level runs start the tables random or all ones, and the check
reads that content back: a different word at each seed, and all ones
with ones. Both commands with ``core_clk`` stopped ended with ERROR and
wrote nothing, as the interface asks. A scratch copy of the bench that
loads 0x52 as well passed all 22 gatesim items on the tile's two
netlists of this release. The testbench was kept as it was given, and
the item stood open at both levels in the pending list, until the
testbench was given again with the cell loaded (next section). With
the tile open, sign-off's ``levels`` check left the top open too.

Sign-off with the testbench as now given
----------------------------------------

The testbench as now given (commit 711d6a2) changes the ``core_reset``
run in two ways. It loads cells 0x3f to 0x52, so the cell that its
last check reads back is written first. Its two commands sent with
``core_clk`` stopped now stop the clock one and eight falling edges
after ``core_rst_n`` falls, where both stopped it after eight before.
With one edge the clock stops before the core's synchronized reset has
reached ``core_ready`` through the two stages of its ``sdm_sync``, so
the run depends on the asynchronous clear of ``core_ready``.

The two gatesim rows were taken out of ``signoff/pending`` and, in the
folder of the build above, with ``build`` linked to it from a clean
checkout of d442738 whose only changes were the new ``tb/tests.svh``
and the empty pending list (committed as 711d6a2), both levels were
signed off again on 2026-12-25. No stage was built again.

- Tile, ``--record``, 14 cores, 04:54 to 05:01: SIGNOFF
  PASS sdm_tile, 27 passed. ``gatesim`` 22 of 22.
- Top, ``--record``, 10 cores, 05:02 to 05:26: SIGNOFF PASS
  gondola_sdm, 29 passed. ``gatesim`` 22 of 22, ``levels`` 1 of 1.
- Tile, ``--release``, 5 cores, 05:02 to 05:21, with its own output
  folder: SIGNOFF PASS sdm_tile, 28 passed, ``record`` 18 of 18.
- Top, ``--release``, 14 cores, 05:26 to 05:46, with its own output
  folder: SIGNOFF PASS gondola_sdm, 30 passed, ``record`` 20 of 20 and
  ``levels`` 1 of 1.

Every figure of the record equals that of the first sign-off at
47c9083, and ``runs/signoff.csv`` came out unchanged. The top's mutant
draw now catches mutant 103 (``core_ready`` without its reset), by the
``core_reset`` run: 29 of 30 over all modules and 19 of 20 in control
logic, with one more set aside by sign-off's rule for a table's idle
pins, and survivors 3 and 95. The tile's draw gave 29 of 30, with 4
more proved equivalent, and 3 of 3 in control logic, with survivor 12,
as before. The sign-off output is in
``runs/sdm_tile_signoff_release_1_2.txt`` and
``runs/gondola_sdm_signoff_release_1_2.txt``, and that of the release
bars in the two files ending in ``_bars.txt``; the output of the first
sign-off at 47c9083 is in those files at commit 66ada5a.

The new bench was also run on the RTL before the change (the parent
of 866a9e9, with the new ``tb/`` files copied in), by ``signoff run
--only bench``: 14 of 15 runs passed, and ``core_reset`` failed at its
first stopped-clock command with "STATUS 0x00000001 with core_rst_n
high and core_clk stopped since the core entered reset: CORE_RESET
clear", as it should.

Before and after
----------------

The top's figures; the tile's are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (1a8d371)
     - Release 1.2 (47c9083)
   * - Sign-off, tile and top
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS (at 711d6a2)
   * - Survivors of the top's mutant draw
     - 3, 95
     - 3, 95 (at 711d6a2; 3, 95 and 103 at 47c9083)
   * - Top's cells at synthesis
     - 14,931
     - 15,052
   * - Top's logic cells routed, hold buffers among them
     - 21,040, 1,805
     - 20,746, 1,535
   * - Placed logic cells in all
     - 239,064
     - 238,770
   * - Setup at SS, top (sign-off)
     - +8.7 ps
     - +5.9 ps
   * - Hold at FF, top (sign-off)
     - +7.9 ps
     - +6.5 ps
   * - Flat hold at FF, func and shift
     - +4.9 ps, +9.6 ps
     - +6.5 ps, +9.4 ps
   * - Clock slew at the top's registers, TT
     - 30.9 ps
     - 31.5 ps
   * - Clock spread at SS (port offset, widest group, all)
     - 27.7, 43.5, 61.9 ps
     - 20.5, 41.2, 44.8 ps
   * - Port-register skew at SS (sign-off, bar 46.4 ps)
     - 27.7 ps
     - 20.5 ps
   * - Power at TT, top
     - 90.0 mW
     - 89.5 mW
   * - IR drop, top
     - 1.59% (``VDD``), 1.30% (``VSS``)
     - 1.64% (``VDD``), 1.43% (``VSS``)
   * - SLVT share, top
     - 5.86%
     - 5.46%

Not checked
-----------

- The build is not one ``make signoff`` from an empty folder at one
  commit: the tile came from ec5f98a, the top's synthesis from ba7ea2a,
  its stages up to detailed routing from 293fb0d, and its change stage
  on from 47c9083, each with the same inputs as at 47c9083 (above).
- The change stage's routing step routed every net again, so the
  swaps and the clock trim were judged on routes that were then
  replaced. The final stage, sign-off and ``make checks`` read the new
  routes.
- DRC ran on 247 of the top's 1,232 windows and 36 of the tile's 72.
- The retry of a detailed route stopped by ``DRT-1231`` is not in the
  flow; this release did not meet that error.
