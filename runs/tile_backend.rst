Tile back-end
=============

The tile (CANDIDATES 8) was taken from its placed database to GDS and
its timing views with ``make views gds LEVEL=sdm_tile`` at 8 threads.
From the clock tree on, timing is repaired and reported at three
corners (SS, TT and FF libraries), the constraint is read again once
the tree is built so that the port budgets count from the measured mean
clock arrival, and hold is repaired with a margin of 12 ps. The margin
covers the 4 to 6 ps by which hold inside a block reads worse in a flat
analysis than alone, and about 3 ps by which the extracted layout reads
less hold slack at FF than the global-route estimate on which the last
repair works. A first pass with a margin of 8 ps passed the same
sign-off with 5.6 ps of hold at FF, which left too little for the flat
analysis. The tree's wires are estimated on M5, its buffers are SLVT,
and its trunk nets (every clock net that reaches no register directly)
carry a rule of double spacing. Double width was dropped, because the
width tables of M2 to M6 allow no width between the least and five
times it.

This record replaces that of the first clock tree and global routing
(commit 913929e), whose figures stay in the table of runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic cells
     - SLVT
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
   * - Clock tree
     - 39,707
     - 5.3%
     - -3.8 / -8.5
     - +8.1
     - +23.6
   * - Global route
     - 39,932
     - 10.3%
     - -4.3 / -27.3
     - +11.6
     - +29.9
   * - Final, extracted
     - 39,932
     - 10.3%
     - +26.3 / 0.0
     - +7.4
     - +27.3

The final figures are from the flow's own analysis of the extracted
layout (``build/sdm_tile/reports/final.rpt``). At the slow corner the
clock reaches the 1,533 registers with a mean insertion delay of 215.9
ps (208.6 to 235.2 ps, 26.6 ps of skew), and the worst clock slew at a
register at the typical corner is 19.8 ps.

Global routing on M2 to M6 left no overflow (18.96% of the resources
used, 160,410 um of wire). Over the min-reduction network's 378
registers, M2 carries 29.0% of its tracks, M3 35.2%, M4 9.8%, M5 2.4%
and M6 none (``flow/track_usage.tcl``). Detailed routing, with filler
cells placed ahead of it, converged in five passes (4,131, 337, 146, 2
and 0 violations) in 36 minutes.

Stage times at 8 threads: clock tree 455 s, global route 1,714 s,
detailed route 2,162 s, final 122 s, GDS 8 s, views 81 s.

Sign-off
--------

``signoff run signoff/sdm_tile.toml -j 6 --record`` on this layout
ended in ``SIGNOFF PASS sdm_tile`` after 23 minutes: 26 checks passed,
and frozen, macros, antenna, rebuilt, levels, goals, faults and record
had nothing to judge. Its console output is in
``runs/sdm_tile_signoff.txt`` and its figures in ``runs/signoff.csv``.
The main figures::

    setup_slack_ns=0.026277 hold_slack_ns=0.00736 power_mw=5.3406
    die_area_um2=7881.2 cell_area_um2=4380.8 wire_length_um=1.081e+05
    bench_symbols_per_cycle=8 bench_latency_cycles=9

Sign-off's notes, which say what it left out: the DRC deck ran on 36
of the die's 81 windows, and 10,061 markers in 12 rules that stock
blocks break too were not judged; equivalence compared only with
scan_en at 0 and left out the two scan outputs; asap7 has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins; the IR drop
is static, fed over the 16 pin shapes of each supply on M6; power
leaves out glitches. One mutant survived, within the bar (a clock
gate's test pin inverted), as before. The die-area goal of the frozen
outline was added after this run started, so this run did not judge
it.

The first pass, with a hold margin of 8 ps, had failed only the
gate-level simulation, in the bench's refused-command test. The test
compared the capture buffer with the bench's own record of it, which is
0 at the start, while the buffer has no reset and gate-level runs start
it random. The test now reads the buffer over the bus before the
refused commands, and gate-level simulation passes on both passes.

Own checks
----------

The project's own checks ran on the final netlist and database (reports
under ``build/checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``checks/scan_shift.py``)
     - pass: chain 0 has 766 flops and a true output, chain 1 has 767
       and an inverted one, each delayed exactly as traced, 1,598 cycles
       at 100 MHz
   * - Four-state reset (``checks/reset_xcheck.py``)
     - pass: east_valid is 0 from the first core edge after reset in the
       RTL and in the gate-level netlist
   * - SLVT share (``checks/layout_checks.tcl``)
     - pass: 4,113 of 39,924 logic cells, 10.3% (11.7% by area), limit
       32%
   * - Size and pins
     - pass: die 88.776 um square, 39,924 logic cells against the
       ceiling of 54,000, every port on its side (209 west, 43 east, 6
       south). Utilization is 59.0%, reported only
   * - Track usage over the min-reduction network
     - reported above: M2 29.0%, M3 35.2%

The flat timing across the hierarchy runs at the top (Top back-end).

Not done or weak
----------------

- The database was built while the clock-tree script ran in one
  session. The script now saves the tree and, where macros are hung on
  it, repairs in a second session; for the tile, which hangs none, the
  repair still runs in the first, so a rebuild runs the same commands,
  but that rebuild was not run.
- Electrical repair builds the scan enable as a serial chain of about
  20 buffers. It is harmless in the sign-off modes and was left.
