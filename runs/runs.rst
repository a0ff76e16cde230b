Runs
====

Each run that decided something has a record beside this table. WNS and
TNS are setup figures at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and the specification's uncertainty. Hold is the worst hold
slack at the fast corner. Placement figures use ideal clocks and wire
estimates. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - Tile first synthesis, 12 candidates
     - b6615ea
     - tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 39,248 cells, 4,282 um2
   * - Tile first synthesis, 8 candidates
     - e15b925
     - tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 34,710 cells, 3,790 um2
   * - Tile trial placement, 12 candidates
     - 4c39b6f
     - tile
     - placement
     - -0.3
     - -0.3
     - \-
     - \-
     - \-
     - 94.4 x 94.4 um die, 43,173 cells
   * - Tile trial placement, 8 candidates
     - e15b925
     - tile
     - placement
     - +0.2
     - 0.0
     - \-
     - \-
     - \-
     - 88.8 x 88.8 um die, 38,331 cells
   * - Top trial placement
     - 913929e
     - top
     - placement
     - +8.3
     - 0.0
     - \-
     - 0 (trial global route)
     - \-
     - 190.2 x 808.4 um die, 13,410 own cells
   * - Tile clock tree
     - 913929e
     - tile
     - clock tree
     - -0.2
     - -0.2
     - +7.3
     - \-
     - \-
     - 39,468 cells, 58.4%
   * - Tile global route
     - 913929e
     - tile
     - global route
     - -3.9
     - -20.2
     - +8.1
     - 0
     - \-
     - 39,646 cells, 58.7%
   * - Tile back-end, hold margin 8 ps
     - a465dc5 and the clock-trunk change of c51970e
     - tile
     - sign-off
     - +25.4
     - 0.0
     - +5.6
     - 0
     - 0
     - 39,757 cells; SIGNOFF FAIL on gatesim (a bench fault) and record
   * - Tile back-end
     - c51970e
     - tile
     - sign-off
     - +26.3
     - 0.0
     - +7.4
     - 0
     - 0
     - 39,932 cells, 88.8 x 88.8 um; SIGNOFF PASS
   * - Top back-end
     - 8ee5bfb
     - top
     - global route (detailed routing converged, database lost)
     - -24.7
     - -29.1
     - -0.0
     - 0
     - \-
     - 16,005 own cells, 190.2 x 808.4 um
   * - Top back-end, routed, change by threshold flavour
     - e502430 (flow), 1d3d50e (sign-off configuration)
     - top
     - sign-off
     - +0.8
     - 0.0
     - -11.1
     - 0
     - 0
     - 16,005 own cells, 190.2 x 808.4 um, SLVT 21.5%; SIGNOFF FAIL on slack (hold), clocks, electrical, structure and crossings; with crossings listed and pending rows, SIGNOFF OPEN (slack, clocks, electrical)
   * - Top back-end, second layout pass
     - 6b84bc3
     - top
     - global route
     - +20.1
     - 0.0
     - +8.0
     - 0
     - \-
     - 40 um clock wires with BUFx12f; 16,274 own cells after routing
   * - Top back-end, second layout pass, routed, change by threshold flavour
     - 6b84bc3
     - top
     - sign-off
     - +5.0
     - 0.0
     - +8.0
     - 0
     - 0
     - 16,274 own cells, 190.2 x 808.4 um, SLVT 20.7%; SIGNOFF FAIL on two stale pending rows (slack, clocks, since removed) and electrical open (4 pins over the slew limit)
   * - Hand-off views
     - 4791c0a
     - both
     - hand-off, read back
     - +5.0 top, +26.3 tile
     - 0.0
     - +8.0 top, +7.4 tile
     - \-
     - \-
     - Views of both final databases; read-back 56 passed, 0 failed
   * - Bench survivors
     - 81ae77c (bench)
     - both
     - bench, mutants, gate-level simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 29 of 30 at the top and 30 of 30 at the tile; every run passes on the RTL and on the synthesized and final netlists of both levels
   * - Top rebuild after freeze, run 2
     - 42f4dd8, settings in the notes
     - top
     - global routing, stopped with overflow
     - +3.4 (tree)
     - 0.0
     - +6.4 (tree)
     - after 15 extra iterations
     - \-
     - 172.2 x 807.3 um; 31,914 logic cells at the tree, 6,947 hold buffers; tables 60 ps ahead, nets cut at 80 um
   * - Top rebuild after freeze, b3 and b4
     - 42f4dd8, settings in the notes
     - top
     - clock tree, hold repair stopped (RSZ-0060)
     - \-
     - \-
     - -33.4, -33.7
     - \-
     - \-
     - SLVT pads of 16 ps, tables 60 ps ahead, nets cut at 80 um (b3), and the tiles hung as well (b4)
   * - Top rebuild after freeze, b5
     - 42f4dd8
     - top
     - clock tree; global routing still removing overflow when stopped
     - +2.4 (tree)
     - 0.0
     - +6.3 (tree)
     - after 14 extra iterations
     - \-
     - 22,666 logic cells at the tree, 3,576 hold buffers, SLVT 4.6%; clock within 43.5 ps, port registers within 20.5 ps
   * - Top rebuild after freeze, b6
     - 2f765e1
     - top
     - clock tree; global routing started
     - \-
     - \-
     - \-
     - 18% less than b5 after one iteration
     - \-
     - M7 straps of the core grid at 16.2 um, the tiles' own at 5.4 um; 3,911 hold buffers at the tree
   * - Bench noise guard
     - 6e7bca7 (bench)
     - both
     - bench, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 29 of 30 and 20 of 20 in control logic at the top on the RTL after freeze (28 and 18 before); every run passes on the RTL of both levels
   * - Top rebuild after freeze, b7
     - cbcd230 (RTL), 2f765e1 (flow)
     - top
     - global routing
     - -28.7
     - -28.7
     - +6.5
     - 0, after 8 extra iterations
     - \-
     - 32-bit table buses; 410,288 um of wire (857,303 in b5); 22,751 logic cells, SLVT 4.4%; clock-pin slew 68.8 ps at TT (over 60); clock within 61.5 ps, port registers within 28.5 ps
   * - Mutants repeated on the RTL after freeze
     - 8d37437
     - top
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants PASS; survivor 95 (table port's read-beat count) and survivor 3 (unused partial-square bit) still survive with the registers run's back-to-back noise and table reads
   * - Top closing build, run 3, global routing
     - b5580f4
     - top
     - global routing
     - -15.3
     - -22.6
     - +8.0
     - 0, after 8 extra iterations
     - \-
     - scan chains end at their ports; padded leaves at 20.4 ps slew; the last electrical repair undid setup on core_reset_n's nets
   * - Top closing build, run 3
     - b5580f4 (to the tree), e1656a1 (global and detailed routing), c2829e3 (change stage on)
     - top
     - sign-off
     - +5.8 (-64.8 before the change)
     - 0.0
     - -2.9
     - 0
     - 0 after 7 passes, 2 h on 12 threads
     - 22,940 logic cells, SLVT 7.5% (5.0% before the change); clock within 61.2 ps, port registers within 35.3 ps; sign-off FAIL on slack (hold -2.9 ps at FF), ir (2.12% and 2.09%) and levels; flat timing -10.6 ps
   * - Tile sign-off rerun
     - 956a666
     - tile
     - sign-off
     - +26.3
     - 0.0
     - +7.4
     - 0
     - 0
     - SIGNOFF PASS sdm_tile, 27 checks; power 4.73 mW at TT under the moved workload (5.34 mW before); the first rerun at 8a362fe failed only the record check
   * - Top, run 4, from the power grid
     - 5519f7b
     - top
     - global routing
     - -20.8 (the flow's own 300 ps bound on ``core_reset_n`` into tile 7), -19.8 and -6.9 on the asynchronous reset input, whose bound counts its reference register's clock, read 86 ps late on run 3's global routes; every other path met
     - -47.5
     - +7.5
     - 0
     - \-
     - core M5 straps at 2.7 um; hold margin 10 ps (2,492 + 126 hold buffers); 23,413 logic cells, SLVT 5.1%; an earlier attempt at a 20 ps margin stopped at the tree's buffer limit (RSZ-0060, 6,588 buffers)
   * - Top, run 4, rebuilt from an empty build folder
     - b5a0daf (flow of 907836c)
     - top
     - sign-off
     - +6.6 (-57.8 routed before the change stage, -13.1 on the global routes)
     - 0.0
     - -2.55
     - 0
     - 0 after 5 passes, 40 min on 12 threads, 19.7 GB peak
     - on a new machine, tile and top from an empty folder (the tile's figures equal its earlier build's); 23,505 logic cells, SLVT 7.3% (5.2% before the change stage); IR 1.58% VDD, 1.39% VSS; port-register skew 21.5 ps against 46.4; power 93.3 mW at TT; SIGNOFF FAIL on record (power figure of run 3), slack open (hold at FF, 2 endpoints); tile SIGNOFF PASS; make checks: flat hold -2.6 ps at FF, all else passes
   * - Top, run 5, from an empty build folder
     - 87ae547
     - top
     - sign-off
     - +7.8 (-52.2 routed before the change stage, -8.5 on the global routes)
     - 0.0
     - -1.55
     - 0
     - 0 after 5 passes, 42 min on 12 threads, 19.6 GB peak
     - by ``make signoff`` with the tile (SIGNOFF PASS sdm_tile, same figures); 23,367 logic cells, SLVT 7.6%; power 93.2 mW; SIGNOFF FAIL on hold at FF (4 scan hops); make checks: flat hold -1.5 ps at FF, all else passes
   * - Top, run 5, change stage of b943748
     - b943748
     - top
     - sign-off
     - +7.8
     - 0.0
     - +0.4
     - 0
     - 0
     - the clock-path steps on run 5's routed database: 26 launch-side and 16 capture-side swaps, SLVT 7.5%; IR 1.58% VDD, 1.36% VSS; port-register skew 24.8 ps against 46.4; power 93.2 mW; SIGNOFF PASS gondola_sdm, 29 checks
   * - Top, release run
     - b943748
     - top
     - change stage, killed
     - \- (-90.4 routed before the change stage, -7.4 on the global routes)
     - \-
     - -14.5 before the change stage
     - 0
     - 0 after 9 passes, 46 min on 12 threads, 19.8 GB peak
     - ``make signoff`` from an empty folder: tile SIGNOFF PASS (same figures); top global route differs from run 5's (23,343 logic cells) from identical tree-stage reports; the change stage was killed by the kernel at 49 GB after two capture-side rounds, since each tried swap reads the routed SPEF again; no sign-off verdict of the top
   * - Top, change stage of 29eb4e6 on the release run's routed database
     - 29eb4e6
     - top
     - sign-off (not counted)
     - +18.8 (sign-off); -14.2 flow after the change stage
     - 0.0
     - +1.1
     - 0
     - 0
     - the parasitics read once and the hold paths from ``scan_en`` and ``test_mode`` left out: 1 min 46 s and 2.8 GB in place of 28 min and 49 GB; sign-off with its own ``--out`` passed every check but ``levels`` and ``record``, which lacked the tile's own report in that folder
   * - Release run, tile
     - 29eb4e6
     - tile
     - sign-off
     - +26.3
     - 0.0
     - +7.4
     - 0
     - 0
     - ``make signoff`` from an empty folder: 36 min to GDS, sign-off 8.5 min, SIGNOFF PASS sdm_tile (27 checks; 28 with ``--release``); same figures as every earlier build
   * - Release run, top
     - 29eb4e6
     - top
     - sign-off
     - +13.2 (-96.2 routed before the change stage, -11.8 on the global routes)
     - 0.0
     - +1.8
     - 0
     - 0 after 5 passes, 45 min on 12 threads, 19.7 GB peak
     - 68 min to GDS, change stage 1 min 54 s, sign-off 22.6 min: SIGNOFF PASS gondola_sdm (29 checks; 30 with ``--release``); 23,344 logic cells; IR 1.58% VDD, 1.35% VSS; power 93.2 mW; ``make checks`` passed in full; release 1.0
   * - Clean rebuild of release 1.0
     - 796d54e (flow of 29eb4e6)
     - both
     - sign-off
     - +11.5 (-58.2 routed before the change stage, -9.3 on the global routes)
     - 0.0
     - -5.2
     - 0
     - 0, 42 min 43 s, 19.9 GB peak
     - ``make signoff SIGNOFF_CORES=8`` from an empty folder, 2 h 42 min, exit status 2: SIGNOFF PASS sdm_tile (same figures); 23,319 logic cells at the top; SIGNOFF FAIL gondola_sdm on hold at FF (``capture_word[234]`` to ``u_lane_3.slice[1]`` SI, 2 endpoints); make checks failed flat hold at FF (-5.2 ps)
   * - Top, run 6, spine on a rebuilt top
     - f78fdec
     - top
     - sign-off
     - +5.9 (-39.3 routed before the change stage, -7.2 on the global routes)
     - 0.0
     - +3.5
     - 0
     - 0, 45 min on 12 threads
     - against the tile of release 1.0: 20,658 logic cells, 1,437 hold buffers; SIGNOFF FAIL gondola_sdm on electrical (one scan hop at 324 ps against 320) and record
   * - Release run of 1.0.1, tile
     - edda667
     - tile
     - sign-off
     - +26.3
     - 0.0
     - +7.4
     - 0
     - 0
     - every report of release 1.0 again; SIGNOFF PASS sdm_tile (27 checks; 28 with ``--release``)
   * - Release run of 1.0.1, top
     - edda667
     - top
     - sign-off
     - +10.3 (-10.2 routed before the change stage, -8.0 on the global routes)
     - 0.0
     - +8.6
     - 0
     - 0, 38 min on 12 threads
     - 20,717 logic cells, 1,453 hold buffers; IR 1.73%; power 91.9 mW; port-register skew 34.4 ps at SS, 25.9 ps at FF; SIGNOFF PASS gondola_sdm (29 checks; 30 with ``--release``); ``make checks`` passed in full; ``make handoff`` 56 passed; release 1.0.1
   * - Clean rebuild of release 1.0.1
     - c6f3efe (flow of edda667)
     - both
     - sign-off
     - +10.3 (-10.2 routed before the change stage, -8.0 on the global routes)
     - 0.0
     - +8.6
     - 0
     - 0, 2,528 s
     - ``make signoff SIGNOFF_CORES=8`` from an empty folder, once from start to end, 2 h 26 min, exit status 0: SIGNOFF PASS sdm_tile (27) and SIGNOFF PASS gondola_sdm (29), records compared; ``make checks`` passed; every figure of the release run of 1.0.1 again
   * - Tile, shared products
     - 71b860d's parent, working tree
     - tile
     - placement
     - -157.8
     - -55,008
     - \-
     - \-
     - \-
     - 24,234 cells at synthesis (-347.3 ps there); 34.2% SLVT after placement; two carry-propagate adders in series between edges 3 and 4 (run record Tile area recovery, release 1.1)
   * - Tile, Booth terms, trial
     - 71b860d
     - tile
     - sign-off
     - +18.5 (0.0 on the global routes)
     - 0.0
     - +7.0
     - 0
     - 0
     - 25,467 cells at synthesis, 27,259 logic cells routed, 3.2% SLVT, die 76.410 x 83.970 um; SIGNOFF FAIL sdm_tile on electrical (69 pins up to 430 ps against 320) and the record
   * - Tile, slew margin on the global routes, trial
     - 5ad094c
     - tile
     - global route
     - -0.7
     - -0.7
     - +12.0
     - 0
     - \-
     - no pin over the slew limit on the global routes (38 before)
   * - Top, lanes at one pitch, trial
     - 1f1d5a5
     - top
     - global route
     - +12.4
     - 0.0
     - +10.0
     - 0
     - \-
     - with the trial tile's views: 20,224 logic cells, 4.9% SLVT, die 159.820 x 768.960 um; with the placed tile's stand-in views the tree's repair stopped at its buffer limit (-446 ps setup, -679 ps hold)
   * - Top, trial sign-off
     - 5ad094c
     - top
     - sign-off
     - +11.1 (-20.0 routed before the change stage, -5.9 on the global routes)
     - 0.0
     - +8.7
     - 0
     - 0
     - 21,325 logic cells, 2,271 hold buffers, 5.0% SLVT; IR 1.58% VDD, 1.20% VSS; 89.1 mW; sign-off's port-register skew 41.6 ps at SS (bar 46.4); 29 checks passed, only ``record`` failed (run without ``--record``); the specification's clock targets missed at SS: port registers 41.6 ps from the mean against 36.4, widest group 67.2 ps against 50 (run record Tile area recovery, release 1.1, Clock spread)
   * - Top clock, second padding pass after the tree's hold repair, scratch
     - da326da
     - top
     - global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - the pass padded for a spine detour of about 70 ps that the stage's own fresh routes did not take: clock spread on the global routes 35.7, 68.9 and 72.6 ps (port registers, widest group, all)
   * - Top clock, padding on the global-route stage's first routes, reloaded, scratch
     - 49a01ed
     - top
     - global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - padded routes 11.6, 21.5 and 25.6 ps; the next session's incremental route on the routes read back from the database stopped with GRT-0183 (heap underflow)
   * - Top clock, padding in the global-route stage's own session, scratch
     - 6764b48 with the pass (working tree)
     - top
     - global route
     - -6.1
     - -7.8
     - +7.0
     - 0
     - \-
     - clock spread on the global routes 14.1, 22.4 and 26.8 ps; 21,040 logic cells, 5.6% SLVT; the resizer stopped on the estimator's state (EST-0104) until the estimate was started again from the placement
   * - Release run of 1.1, tile
     - 6764b48
     - tile
     - sign-off
     - +16.2 (+16.1 in the flow's final report)
     - 0.0
     - +8.3
     - 0
     - 0
     - 25,467 cells at synthesis, 27,253 logic cells routed, 3.26% SLVT, die 76.410 x 83.970 um; IR 0.21%; 4.42 mW; port-register skew 16.4 ps; SIGNOFF PASS sdm_tile (27 checks; 28 with ``--release``); release 1.1
   * - Release run of 1.1, top
     - 6764b48
     - top
     - sign-off
     - +11.1 (-20.0 routed before the change stage, -5.9 on the global routes)
     - 0.0
     - +8.7
     - 0
     - 0
     - 21,325 logic cells, 2,271 hold buffers, 5.05% SLVT, die 159.820 x 768.960 um; 239,349 placed logic cells in all; IR 1.58% VDD, 1.20% VSS; 89.1 mW; port-register skew 41.6 ps at SS, 28.2 ps at FF; SIGNOFF PASS gondola_sdm (29 checks; 30 with ``--release``); ``make checks`` failed on the clock spread alone (SS 41.6 and 67.2 ps against 36.4 and 50, FF 56.6 ps against 50); ``make handoff`` 56 passed; release 1.1
   * - Top clock, the global-route stage's padding routed, scratch
     - c2ce2d8
     - top
     - final
     - -26.8 (flow, on its own ``core_reset_n`` bound)
     - -50.8
     - +7.9
     - 0
     - 0
     - the global routes of the release run's top repeated to the last digit; detailed route 0 violations in 4,358 s; ``make clock_spread`` at SS 28.5, 50.0 (the lanes' address registers, over the target) and 61.9 ps, at FF 22.0, 23.7 and 38.9 ps
   * - Top clock, trim by flavour in the change stage, scratch
     - 1a8d371
     - top
     - sign-off
     - +8.7 (-26.8 in the flow, on its own ``core_reset_n`` bound)
     - 0.0
     - +7.9
     - 0
     - 0
     - on the routed database of the row above; three clock buffers from SLVT to LVT; ``make clock_spread`` at SS 27.7, 43.5 and 61.9 ps, at FF 21.8, 23.8 and 38.1 ps; ``signoff run --release`` without a record: SIGNOFF PASS gondola_sdm (30 checks), port-register skew 27.7 ps at SS, IR 1.59%, 90.0 mW, clock slew 30.9 ps, 5.8% SLVT
   * - Release run at 877897f, stopped
     - 877897f
     - both
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - \-
     - the tile passed sign-off (SIGNOFF PASS sdm_tile, 27 checks); the top's global routes equalled the scratch build's above, whose routed top missed the address registers' target, so the run was stopped in the top's detailed route for the trim and started again at 1a8d371
   * - Release run of 1.1.1, both levels
     - 1a8d371
     - both
     - sign-off
     - tile +16.2, top +8.7 (-26.8 in the flow, on its own ``core_reset_n`` bound; -6.1 on the global routes)
     - 0.0
     - tile +8.3, top +7.9
     - 0
     - 0
     - SIGNOFF PASS sdm_tile (27; 28 with ``--release``) and SIGNOFF PASS gondola_sdm (29; 30 with ``--release``); ``make checks`` passed in full, clock spread at SS 27.7, 43.5 and 61.9 ps, at FF 21.8, 23.8 and 38.1 ps; flat hold +4.9 ps at FF; top 21,040 logic cells, 1,805 hold buffers, 5.86% SLVT, IR 1.59% VDD, 1.30% VSS, 90.0 mW; 239,064 placed logic cells in all; ``make handoff`` 56 passed; release 1.1.1
   * - Release 1.2 build, up to the first sign-off
     - 293fb0d
     - both
     - sign-off
     - tile +16.2, top +8.2 (-1.5 in the flow, on its own ``core_reset_n`` bound; +9.2 on the global routes)
     - 0.0
     - tile +8.3, top +3.9
     - 0
     - 0
     - tile from ec5f98a and top synthesis from ba7ea2a, same inputs; SIGNOFF FAIL sdm_tile on the gate-level ``core_reset`` run alone, before the pending row; SIGNOFF FAIL gondola_sdm on that run, on the clock slew at ``east_valid`` (61.4 ps at TT against 60) and on ``levels``; ``make checks`` passed in full, clock spread at SS 19.7, 39.2 and 44.7 ps
   * - Release 1.2, change stage with the clock buffer, on a copy of the build above
     - 47c9083
     - top
     - sign-off
     - tile +16.2, top +5.9 (-1.0 in the flow)
     - 0.0
     - tile +8.3, top +6.5
     - 0
     - 0
     - the change stage's route of the buffer's nets routed every net again (3,129 s, 0 violations); SIGNOFF OPEN sdm_tile (26 with the record) and SIGNOFF OPEN gondola_sdm, open on the gate-level ``core_reset`` run alone; ``make checks`` passed in full, clock spread at SS 20.5, 41.2 and 44.8 ps, at FF 21.7, 32.6 and 42.2 ps; flat hold +6.5 ps at FF; top 20,746 logic cells, 1,535 hold buffers, 5.46% SLVT; 238,770 placed logic cells in all; ``make handoff`` 56 passed; release 1.2
   * - Release 1.2, signed off again with the testbench as now given, on the build above
     - 711d6a2
     - both
     - sign-off
     - tile +16.2, top +5.9
     - 0.0
     - tile +8.3, top +6.5
     - 0
     - 0
     - no stage built again; SIGNOFF PASS sdm_tile (27; 28 with ``--release``) and SIGNOFF PASS gondola_sdm (29; 30 with ``--release``); gatesim 22 of 22 at both levels; the top's mutants 29 of 30 and 19 of 20, survivors 3 and 95 (103 caught by ``core_reset``); every recorded figure as at 47c9083; release 1.2
