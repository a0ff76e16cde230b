Flow checks on bad inputs
=========================

The flow's own checks were each run once on a deliberately damaged copy,
kept under ``build/``, to show that they fail. The damaged copies are
not committed.

Floorplan and scan check, tile
------------------------------

A copy of the tile's placed database had ``west_valid`` moved to the
north edge and one SI pin disconnected, and a copy of its settings named
M7 as a routing layer::

    make check CHECK_ODB=build/sdm_tile/doctored/placed.odb \
      CHECK_SETTINGS=build/sdm_tile/doctored/settings.mk

    FAIL  ROUTING_LAYERS M2-M7, top M6
    FAIL  signal pins on their sides {west_valid on the north edge, not west}
    FAIL  every chain runs from its scan_in to its scan_out {chain 1: 0 scan loads on _01842_} {chain 1 ends at ''}
    FAIL  chain lengths balanced: 975 199
    FAIL  every one of 1951 scan flops on exactly one chain: 777 on none, 0 on several
    Error: check.tcl, 256 5 checks failed

Floorplan and scan check, top
-----------------------------

A copy of the top's placed database had the noise table turned to R0, a
buffer moved into the halo of table 3 and one flop's SI cut, and a copy
of its settings put chain 18 on ``hclk``::

    make check LEVEL=gondola_sdm THREADS=4 CHECK_ODB=build/top-flow/doctored/placed.odb \
      CHECK_SETTINGS=build/top-flow/doctored/settings.mk

    FAIL  every chain runs from its scan_in to its scan_out {chain 17: 0 scan loads on _1039_} {chain 17 ends at ''}
    FAIL  chain lengths balanced on core_clk: 487 395
    FAIL  chain lengths balanced on hclk: 488 605
    FAIL  every chain holds only flops of its own clock ...
    FAIL  every one of 2068 scan flops on exactly one chain: 93 on none ...
    FAIL  u_cand_ram_3.u_macro clear by 2.16 x 0.54 um: 1 cells inside place17252
    FAIL  u_noise_ram.u_macro orientation R0, target MY
    FAIL  u_noise_ram.u_macro clear by 2.16 x 0.54 um: 364 cells inside ...
    Error: check.tcl, 424 8 checks failed

Constraint, supply and macro checks
-----------------------------------

- A constraint naming a port that does not exist (``nosuch_port``) was
  refused by ``make constraints``.
- Before the chains were stitched, ``make constraints`` reported the
  1,967 open SI pins as unconstrained endpoints.
- A disconnected VDD pin failed the supply check.
- An unplaced table macro failed the macro check ("is not fixed", "lies
  outside the core").

Reference model tests
---------------------

Each of eight deliberate faults in a copy of the model (truncation in
place of floor rounding, all 16 slots read, a reversed tie-break, a wrong
Gray code, a wrapping 10-bit term, XI read from bits [7:6], a region
boundary off by one, and one edited vector line) failed at least one
test of ``tests/test_model.py``.

Testbench
---------

Faults planted in copies of the RTL were caught by the bench: the core
reset released one edge early, ``east_valid`` cleared one edge late, the
16-cycle hold after ``hresetn`` shortened, read data leaking onto
``ahb_hrdata``, and symbols accepted one cycle late. IDLE reported four
cycles early escaped the first bench, which then gained its IDLE timing
check and now catches it in the run ``run_change``. Two faults stay
uncaught because they cannot be seen at the ports: dropping the
"acknowledge low" condition of the first command after ``hresetn``
(the 16-cycle hold already covers it), and dropping the core-reset term
from the OKAY condition (ERROR takes priority).

Own sign-off checks
-------------------

Each of the project's own checks under ``checks/`` was run on damaged
copies under ``build/`` and failed as it should.

Scan shift (``checks/scan_shift.py``), on copies of the tile's final
netlist and of a top netlist written from its placed database:

- One SI tied low, at flop 300 of chain 0: ``FAIL sdm_tile chain 0:
  trace: net _01504_ after 300 flops reaches no scan input and no
  scan_out port`` and ``FAIL sdm_tile chain 0: simulated output
  constant``.
- One flop's SE tied low, with the trace intact: ``FAIL sdm_tile chain
  1: output x at cycle 767``, caught by the simulation alone.
- SI swapped between the tile's two chains: ``FAIL sdm_tile chain 0:
  trace: chain from scan_in[0] ends on scan_out[1]``.
- u_tile_2's two scan_in pins swapped at the top: 4 of 22 items failed,
  among them ``FAIL gondola_sdm chain 4: trace: chain from scan_in[4]
  ends on scan_out[5]``.
- A time-out of 60 s and a PATH without iverilog each fail the run.

Four-state reset (``checks/reset_xcheck.py``):

- The tile's valid pipeline reset removed from the RTL: ``FAIL rtl_tile
  east_valid: x after core_clk edge 1``.
- The top's east_valid reset removed: ``FAIL rtl_top east_valid: x after
  core_clk edge 3``.
- The AHB slave's phase register reset removed: ``FAIL rtl_top
  ahb_hreadyout: x after hclk edge 1``, and the same for ahb_hresp.
- The gate-level tile with its reset input buffer tied high: ``FAIL
  gate_tile east_valid: x after core_clk edge 1``.

Layout checks (``checks/layout_checks.tcl``):

- A tile copy with RVT cells swapped to SLVT, west_valid moved east and
  the die 90 um tall: ``FAIL slvt 29348 of 39749 logic cells, 73.83%,
  limit 32%``, ``FAIL die 88.776 x 90.000 um``, ``FAIL every signal port
  on its side (1 off)``.
- A top copy with u_tile_1 raised 7 um, table 2 turned to R0, east_llr[0]
  moved to lane 3, core_clk off mid-height and hclk on the south edge: 6
  failures, among them ``FAIL tile channels 5.024 to 18.832 um,
  specification 12 +- 0.5 um`` and ``FAIL u_cand_ram_2.u_macro
  orientation R0, pins on west``.
- A missing database, a limit that is not a number, a truncated
  database and a time-out of 1 s each fail the run.

Flat timing (``checks/flat_timing.tcl``), on the tile:

- The clock period cut to 880 ps: ``FAIL setup wns -22.1 ps``.
- The east_llr output delays removed: ``FAIL no unconstrained endpoints
  (43)``.
- A SPEF with 1% of its nets dropped: ``FAIL ... 399 unannotated``.
- The top linked without the tile's netlist: ``FAIL link leaves no black
  box (8; ...)``; a top SPEF of another netlist: ``FAIL spef read
  without warnings``; a missing SPEF fails the run.

Track usage (``flow/track_usage.tcl``), run on the tile's global-route
database with a register pattern that matches nothing: ``Error:
track_usage.tcl, 21 no register matches USAGE_REGION_CELLS``. The
script also stops on a database that holds no global routes; that case
was not run.
