Bench survivors
===============

The last sign-off runs of both levels passed their mutant bars with
three survivors. Each was traced to what it changes at the ports, and
the bench gained runs that show the change. No RTL was changed. The
runs below were made with the bench of commit 81ae77c on the frozen
RTL, with ``signoff run ... --only bench,mutants`` and ``--only
gatesim`` on 4 cores, each into a folder of its own. Gate-level
simulation read the final databases of the last routed layouts (tile
c51970e, top 6b84bc3) and synthesized netlists made again from the same
inputs, whose synthesis hashes equal those of the routed builds.

Survivors
---------

The top's mutant 17 is reported as
``u_table_port.u_request_sync.rst_n stuck at 1 ... in the logic of
u_table_port.u_run_sync.stage2``. The two synchronizers of the table
port share one reset net, and the mutant sits where that net clears the
second flop of the RUN synchronizer, which then takes the first flop's
value in reset instead of 0. In the functional mode the core reset
lasts at least three edges, so the flop is cleared one edge late, while
every register that reads it is still in reset. With ``test_mode`` at 1
the reset synchronizers are bypassed, and a ``core_rst_n`` pulse across
one edge resets the core at that edge alone. The flop then still shows
RUN at the next edge, and the group sampled at the third edge after the
release is accepted, where the first must be the one at the fifth. The
``test_mode`` run now resets the core for one edge three times and for
5 cycles under traffic. A copy of the RTL with that flop unreset passed
every functional run and failed the ``test_mode`` run::

    BENCH FAIL at 1937.498 ns: group of edge 2079 came out after edge 2088, but it must not be accepted
    BENCH FAIL: 3 failed checks in test test_mode

A mutant with exactly the fault its name suggests, the request
synchronizer's own reset lost, was made in a copy of the RTL under
``build/``. It carries out a table write whose request rose in the last
two core cycles of the table port's reset. The ``core_reset`` run now
sends table writes as a core reset begins, at 14 phases of the two
clocks, and a write whose request is still high when the port leaves
reset must end with ERROR and write nothing. With the bench of 5a8b98f
the copy failed 7 of the 14 cases, in which the request rose 0.11 to
0.69 ns before the port's reset ended::

    BENCH FAIL at 10741.151 ns: table write, core reset of 1 cycles from 0.80 ns into its data phase,
      request 0.18 ns before the port's reset ends: ... was written, but its request was still high
      when the table port left reset

The tile's mutant 19 inverts the test pin of the stage-5 clock gate.
With ``test_mode`` at 0 that gate is always open, and stage 5 reloads
from stage 4, which holds, the values it already has, so no functional
run can see it. With ``test_mode`` at 1 the gate then follows its
enable and stage 5 holds in idle cycles. The ``test_mode`` run checks
that the idle cycle behind a group reloads the pipeline, so that
``east_llr`` no longer shows that group. It judges only groups with
some LLR other than 0 and +-31, since the unread table and noise words
of an idle cycle are filled with zeros, ones or random bits. A copy of
the RTL with the mutant failed all 112 such cycles of the run at
5a8b98f, and the RTL passes them from fills of zeros, ones and random
bits.

Mutant 2 of the top, bit 1 of the second partial-product row of
``sdm_square`` inverted at its first adder, stays. The bit is always 0
and a square is 0 or 1 modulo 4, so the inverted bit sets bit 1 of the
sum without a carry, and that bit is cleared before the square leaves
the module. No input can show it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants before (bench 76ab198)
     - Mutants after (bench 81ae77c)
   * - top
     - 28 of 30, none left in control logic; survivors 2 and 17
     - 29 of 30, and 20 of 20 in control logic; survivor 2
   * - tile
     - 29 of 30, and 3 of 3 in control logic; survivor 19
     - 30 of 30, and 3 of 3 in control logic

Lines from the reports before (runs ``gondola_sdm_signoff_3.txt`` and
``sdm_tile_signoff.txt``)::

    note: survivor 2 (all): rtl/sdm_square.v:26: u_tile_6.dimension[0].u_distance.level[1].u_square.rows[17]
      inverted in 'rows[0 +: 16] + rows[16 +: 16]', ...
    note: survivor 17 (all): rtl/sdm_sync.v:15: u_table_port.u_request_sync.rst_n stuck at 1 in
      'if (!rst_n) begin', in the logic of u_table_port.u_run_sync.stage2
    note: survivor 19 (all): rtl/sdm_clock_gate.v:8: stage_gate[2].u_clock_gate.test_mode inverted at
      pin SE of stage_gate[5].u_clock_gate.u_icg

and after::

    PASS  mutants      2 of 2 items passed, 587 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
            note: survivor 2 (all): rtl/sdm_square.v:26: u_tile_6.dimension[0].u_distance.level[1].u_square.rows[17] ...
    17,all,caught,test=test_mode,"rtl/sdm_sync.v:15: u_table_port.u_request_sync.rst_n stuck at 1 ..."

    PASS  mutants      2 of 2 items passed, 309 s
            pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 3 of 3 caught (0 others proved equivalent)
    19,all,caught,test=test_mode,rtl/sdm_clock_gate.v:8: stage_gate[2].u_clock_gate.test_mode inverted at
      pin SE of stage_gate[5].u_clock_gate.u_icg

Every run passed on the RTL at both levels (``PASS bench``, 14 of 14
items at the top, 13 of 13 at the tile), in 3.4 s of simulation
together. Gate-level simulation, which repeats every run on the
synthesized and the final netlist from three random starts and from all
ones:

.. list-table::
   :header-rows: 1

   * - Level
     - gatesim
   * - top
     - PASS, 20 of 20 items (10 runs on 2 netlists, each from seed1,
       seed2, seed3 and ones), 316 s
   * - tile
     - PASS, 20 of 20 items, 513 s

The design check passes at both levels with the new run listed
(14 of 14 items). Coverage, with ``--only design,coverage``, is 97.9% of
lines and 98.2% of branches at the top (97.4% of branches before) and
100% and 100% at the tile.

Not done or weak
----------------

- The idle-cycle check in ``test_mode`` rests on the unread words not
  reproducing a group's own LLRs. Fills of zeros and ones cannot, and a
  random fill would have to match 56 LLRs.
- The first group accepted after a core reset in ``test_mode`` is
  derived in the specification from the functional count less the
  bypassed synchronizer's two edges. The interface gives no count for
  ``test_mode``.
- Whether a table write sent as a core reset begins is still carried out
  depends on the phase of the two clocks, and a write whose request
  rises after the port has left reset may be written. Such cases are
  only held to writing their cells completely or not at all.
- The snapshot of the routed layouts holds no synthesized netlists, so
  both were made again (``make synth``) in the build folder. Their
  inputs hash equal to the routed builds', and their cell counts (34,710
  and 6,979) equal the recorded ones, but the files themselves were not
  compared.

These runs were made on the RTL before each lane registered RUN once
more (specification, Changes after freeze). With that register the first
group after a core reset is the one sampled at the eighth edge, and at
the sixth in ``test_mode``; the bench's count moved with it, and the
mutant runs on the changed RTL are in the run record Top rebuild after
freeze.
