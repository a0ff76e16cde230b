Hand-off views
==============

``make handoff`` wrote and read back the hand-off views of both levels
at commit 4791c0a (tree clean), on copies of the final databases of run
Tile back-end and run Top back-end, second layout pass, kept with their
dates. Every OpenROAD session ran on 4 threads, and every OpenSTA
session of the read-back on one.

Cause and change
----------------

The target as it stood began with ``make views gds`` for each level.
The copied build folders hold only the final databases, so ``make -n
views gds LEVEL=sdm_tile`` listed 162 commands, from unpacking the
libraries through ``sdm_tile: synth`` and every later stage. The target
now takes the final databases as given and never names a stage as a
prerequisite. Each level's part checks its inputs first::

    sdm_tile: build/sdm_tile/final.spef is missing, run make signoff first
    gondola_sdm: the tile's views are missing from build/sdm_tile/views

The second line guards against the top's views being written against
the placed tile's stand-in views, which the top's settings fall back
to when the tile's own are incomplete.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Session
     - Tile (s)
     - Top (s)
   * - SS Liberty and LEF (``flow/handoff.tcl``)
     - 50
     - 42
   * - FF Liberty
     - 41
     - 32
   * - ``func`` constraints, every corner loaded (``flow/handoff_sdc.tcl``)
     - 117
     - 102
   * - ``shift`` constraints
     - 78
     - 89

The whole target, manifest and read-back included, took 11 minutes.
The platform's extraction rules hold one model (``DensityModel 0``
alone), so each level has one SPEF, which the manifest states::

    extraction rules rcx_patterns.rules: 1 corner, so each level has one SPEF, read at SS, TT and FF alike

The LEF and both Liberty views of each level are equal byte for byte
to those of the views stage in the same build folders, so the tile's
release views are the ones the top was built and signed off against.

The constraints of each mode were written by OpenSTA after the
committed SDC was read on the final database. The mean clock arrivals
that the views' constraints move the budgets by:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``hclk`` SS
     - ``hclk`` FF
   * - top, ``func``
     - 511.2 ps
     - 341.5 ps
     - 461.1 ps
     - 320.6 ps
   * - top, ``shift``
     - 504.8 ps
     - 341.6 ps
     - 448.1 ps
     - 317.0 ps
   * - tile, ``func``
     - 198.2 ps
     - 124.1 ps
     - \-
     - \-

Read-back
---------

``checks/handoff_readback.py`` ended in ``handoff readback: 56 passed,
0 failed`` (``build/handoff_readback/readback.rpt``). It compares every
file with the manifest, reads each LEF in OpenROAD, each GDS in
KLayout, each Liberty view in a one-instance wrapper in OpenSTA against
its own constraints at SS and FF in both modes, and each netlist with
its SPEF and constraints in OpenSTA. Some of its lines::

    ok    gondola_sdm LEF: CLASS BLOCK, SIZE 190.186 x 808.380 um, ORIGIN 0.000 0.000
    ok    gondola_sdm GDS: top cell ['gondola_sdm'], expected ['gondola_sdm']
    ok    gondola_sdm GDS: 216 cells, every one of the netlist's 142 cell types among them []
    ok    gondola_sdm GDS: no empty cell but the memory abstracts (empty: ['fakeram7_256x256', 'fakeregfile_32x46'])
    ok    gondola_sdm GDS: cell sdm_tile outline 88.776 x 88.776 um from (0.000, 0.000), LEF SIZE 88.776 x 88.776
    ok    gondola_sdm GDS: cell gondola_sdm outline 190.186 x 808.380 um from (0.000, 0.000), LEF SIZE 190.186 x 808.380
    info  gondola_sdm SS Liberty: supply pins ['VDD', 'VSS'] written as inputs without arcs; unread inputs ['ahb_htrans[0]']
    ok    gondola_sdm SS Liberty, func: a setup and a hold path through every port but 2 held by case analysis and 1 unread, no hold path where the constraints waive it ['core_rst_n'] []
    info  gondola_sdm SS Liberty, func: clocks core_clk 927.5 ps at core_clk, hclk 2500.0 ps at hclk

The netlists read with their SPEF and ``func`` constraints give sign-off's
slack, without sign-off's SDC procedures:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off, setup SS
     - Read-back, setup SS
     - Sign-off, hold FF
     - Read-back, hold FF
   * - tile
     - +26.3 ps
     - +26.3 ps
     - +7.4 ps
     - +7.4 ps
   * - top
     - +5.0 ps
     - +5.0 ps
     - +8.0 ps
     - +8.0 ps

The Liberty views read the ports differently from the netlist under the
same mode, because they carry no on-chip variation inside their arcs.
At the top, worst slack by port in ps, ``func``:

.. list-table::
   :header-rows: 1

   * - Ports
     - View, setup SS
     - Netlist, setup SS
     - View, hold FF
     - Netlist, hold FF
   * - ``west_valid``
     - 84.7
     - 9.6
     - 63.3
     - 17.4
   * - ``west_sym``
     - 248.0
     - 165.0
     - 55.6
     - 11.2
   * - ``east_llr``
     - 156.4
     - 189.4
     - 32.6
     - 42.8
   * - ``ahb_hrdata``
     - 10.4
     - 39.8
     - 497.0
     - 294.8
   * - ``core_rst_n``
     - 656.6
     - 307.5
     - none
     - none

Over every port group the top's inputs read 47 to 97 ps more setup
slack in the view and 40 to 89 ps more hold slack, and its outputs 20
to 33 ps less setup slack. This is about what the netlist's derates
add and the view lacks: the launch refers to the reference register's
late clock and the capture to the early one, 5% each way of the 511 ps
mean at SS, and the data take another 5%. The tile differs by up to
36 ps. In ``shift`` the netlist leaves 2,880 endpoints of the tile and
5,699 of the top untimed, since OpenSTA passes no clock through a gate
that ``test_mode`` holds open, while the views, written with neither
mode set, time them.

Damaged views
-------------

A copy of the hand-off under ``build/handoff_damaged`` had the top's SS
Liberty cut to its first 300,000 bytes and the tile's GDS top cell
renamed ``sdm_tile_v0``. The read-back ended in ``handoff readback: 44
passed, 12 failed``, among them::

    FAIL  manifest: every file present with its size and sha256 ['sdm_tile/sdm_tile.gds differs from its entry', 'gondola_sdm/gondola_sdm_ss.lib differs from its entry']
    FAIL  sdm_tile GDS: top cell ['sdm_tile_v0'], expected ['sdm_tile']
    FAIL  sdm_tile GDS: no cell sdm_tile, so its outline cannot be compared with the LEF
    FAIL  gondola_sdm SS Liberty parsed: build/handoff_damaged/gondola_sdm/gondola_sdm_ss.lib: line 7351 not understood: 'index_1("1.44000,'
    FAIL  gondola_sdm SS Liberty, func: view, wrapper and view constraints read without warning or error exit code 1 ['read_liberty build/handoff_damaged/gondola_sdm/gondola_sdm_ss.lib: Error: 1866 build/handoff_damaged/gondola_sdm/gondola_sdm_ss.lib line 7352, unterminated string constant']

The first read-back of the views' constraints also failed, on a fault
of the script that writes them. ``write_sdc`` continues long exceptions
over several lines, and the filter that leaves out inner cells had kept
their first lines::

    Warning 443: gondola_sdm_ss_func.sdc line 1474, 'set_max_delay set_max_delay 2500.0000' ignored.

The script now joins continued lines before it filters them.

Views of run 3
--------------

``make handoff`` ran again on the final databases of the tile and of
the top's closing build (run record Top rebuild after freeze, run 3),
at commit 8a362fe with only the design review and the integration notes
changed in the tree. The read-back ended in ``handoff readback: 56
passed, 0 failed``. The top's netlist with its SPEF reads setup +5.8 ps
at SS and hold -2.9 ps at FF in ``func``, as sign-off does, and the
views read 66 to 101 ps more setup slack and 37 to 58 ps more hold
slack than the netlist at the top's inputs, and 23 to 42 ps less setup
slack at its outputs. The integration notes take their port slacks,
clock arrivals and pin capacitances from this run. The top is not signed
off, so these views are not a release.

Not checked or weak
-------------------

- The TT Liberty is not handed off, and nothing was read at TT.
- The netlist read-back times the top with the tile's Liberty view; the
  flat analysis with both netlists is that of ``make checks`` and was
  not run again. Neither were sign-off, DRC or LVS.
- The GDS is checked for its top cell, its cells, its empty cells and
  its outlines. Its pin shapes and labels are not compared with the LEF.
- The views list ``VDD`` and ``VSS`` as input pins without timing, as
  OpenSTA's timing-model writer gives them, and the top's view gives
  ``core_clk`` at SS a least clock-tree path (424.7 ps rise) above its
  greatest (376.2 ps). Neither is corrected; the views' constraints use
  the mean arrival measured on the netlist instead.
- The views' constraints hold one mean arrival for each clock and
  corner, and the netlist's constraints one reference register chosen
  over the three corners, where sign-off chooses one at each corner.
- The power and IR-drop figures of the integration notes are taken from
  the sign-off records and were not run again.

Views of run 5
--------------

``make handoff`` ran again at commit b943748 (tree clean) on the final
databases of run 5, on which both levels pass sign-off. It took about
nine minutes and ended in ``handoff readback: 56 passed, 0 failed``::

    info  manifest: commit b943748f3559, tree clean
    ok    gondola_sdm LEF: CLASS BLOCK, SIZE 172.186 x 807.300 um, ORIGIN 0.000 0.000
    ok    gondola_sdm GDS: cell gondola_sdm outline 172.186 x 807.300 um from (0.000, 0.000), LEF SIZE 172.186 x 807.300
    info  gondola_sdm netlist, SPEF and func SDC at SS: setup 7.8 ps, hold 21.7 ps, 0 unconstrained endpoints, 231 drivers without parasitics
    info  gondola_sdm netlist, SPEF and func SDC at FF: setup 258.7 ps, hold 0.4 ps, 0 unconstrained endpoints, 231 drivers without parasitics

The netlists with their SPEF read sign-off's slack again: the tile
+26.3 ps setup at SS and +7.4 ps hold at FF, the top +7.8 ps and
+0.4 ps. The mean arrivals that the top's views move the budgets by
are 690.0 ps (``core_clk``) and 385.3 ps (``hclk``) at SS in ``func``,
and 455.2 ps and 257.1 ps at FF. The views' slack by port is in the
integration notes, section Port budgets. The damaged-view case was not
repeated on these views.

Views of release 1.0
--------------------

``make handoff`` ran at commit 29eb4e6 (tree clean) on the final
databases of the release run, after both levels had passed sign-off
with and without the release bars. It took about four and a half
minutes and ended in ``handoff readback: 56 passed, 0 failed``::

    info  manifest: commit 29eb4e64383d, tree clean
    ok    gondola_sdm LEF: CLASS BLOCK, SIZE 172.186 x 807.300 um, ORIGIN 0.000 0.000
    ok    gondola_sdm GDS: cell gondola_sdm outline 172.186 x 807.300 um from (0.000, 0.000), LEF SIZE 172.186 x 807.300
    info  gondola_sdm netlist, SPEF and func SDC at SS: setup 13.2 ps, hold 24.8 ps, 0 unconstrained endpoints, 231 drivers without parasitics
    info  gondola_sdm netlist, SPEF and func SDC at FF: setup 267.1 ps, hold 1.8 ps, 0 unconstrained endpoints, 231 drivers without parasitics

The netlists with their SPEF read sign-off's slack again: the tile
+26.3 ps setup at SS and +7.4 ps hold at FF, the top +13.2 ps and
+1.8 ps. The top's views move the budgets by mean arrivals of 691.0 ps
(``core_clk``) and 385.1 ps (``hclk``) at SS in ``func``, and 456.1 ps
and 257.0 ps at FF. The views' slack by port is in the integration
notes, section Port budgets. The damaged-view case was not repeated on
these views.
