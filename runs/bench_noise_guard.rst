Bench noise guard
=================

The mutant run on the RTL after freeze (specification, Changes after
freeze) passed its bars at the top with four survivors. Three of them
change what the ports show in cases that no run looked at, and the
bench gained those cases. No RTL was changed. Both runs used
``signoff run signoff/gondola_sdm.toml --only bench,mutants -j 4``, on
the bench of 9e38446 before and of 6e7bca7 after, and the tile's
configuration was run with ``--only bench`` after, since the new run is
listed for both levels.

NOISE guard
-----------

Survivors 91 and 99 both remove the refusal of a NOISE write in the 7
``hclk`` cycles after a CTRL write. Mutant 91 drops the count from the
refusal, and mutant 99 keeps a CTRL write from restarting the count,
which then stays at its reset value. Every NOISE write that the earlier
runs expected to be refused was refused for RUN or IDLE as well.

The new run ``noise_guard`` writes NOISE from idle with its data phase 0
to 6 cycles after a CTRL write that leaves RUN at 0, and expects ERROR,
then at 7 cycles and later, and expects OKAY. The interface's "7 hclk
cycles after a CTRL write" is read as the 7 cycles that follow the CTRL
write's data phase. It also writes NOISE at once and up to 6 cycles
after RUN is set and cleared in back-to-back transfers, with and without
symbols, while the slave still sees IDLE at 1, and in the first cycle
and 8 cycles after ``hresetn``, where the write must be held until 16
cycles have passed. Each word is read back with a noise read. Both
mutants take the first write::

    BENCH FAIL at 826.151 ns: ahb write 0x400 size 2 trans 2 data 0xca6776ea ended OKAY, expected ERROR

Table port refusal
------------------

Survivor 11 removes the table port's refusal from the logic of the
port's table enables only. A refused command still goes to DONE and
ends with ERROR, and its write flag stays 0, so no cell is written. The
enables of the tables it names (MASK for a write, LANE for a read) stay
set, however, and those tables keep reading the command's ADDR until
the next command is carried out, so the symbols that follow are
demapped from the wrong cell.

A command reaches the table port while the port must refuse it only at
once after a RUN pulse, and only when the slave has not yet seen IDLE
fall, which depends on the phase of the two clocks (specification,
section Mutants). The old case of ``run_change`` was followed by
traffic, which would have shown the fault, so its command must have been
refused by the slave. The case now starts from idle and sends a table
write or read at eight phases of the two clocks, each followed by
traffic and then by a read-back of the cell in every table and of the
capture word. Three of the eight reach the table port, which takes 7 or
8 data-phase cycles where a refusal by the slave takes 3::

    table write of cell 0x9f after a RUN pulse that rose 0.557 ns before a core edge: ERROR after 3 cycles
    table read of cell 0x9b in table 5 after a RUN pulse that rose 0.681 ns before a core edge: ERROR after 7 cycles
    table write of cell 0xd3 after a RUN pulse that rose 0.726 ns before a core edge: ERROR after 8 cycles
    table read of cell 0x7f in table 7 after a RUN pulse that rose 0.894 ns before a core edge: ERROR after 8 cycles
    run_change: 3 of 8 commands after a RUN pulse were answered by the table port

The mutant fails after the first of them, the read of table 5. Lane 5
then reads cell 0x9b for every group, so a group accepted after RUN
rises comes out with LLRs that match no group the bench expects, and the
east monitor reports it and the groups after it against the wrong
expectations::

    BENCH FAIL at 4176.482 ns: LLR mismatch, group of edge 4495 seen after edge 4502, symbol 0
      samples (47,-48,47,-58) cell 0x26 slot 4: expected 0 0 0 0 0 0 0 seen 12 31 -12 -12 0 0 1
    BENCH FAIL at 4176.482 ns: group of edge 4495 came out after 7 cycles, expected 9

A copy of the RTL under ``build/`` with the enables assigned outside
the refusal fails the same run with the same lines.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (bench 9e38446)
     - After (bench 6e7bca7)
   * - Bench, top
     - PASS, 14 of 14 items
     - PASS, 15 of 15 items (``noise_guard`` added)
   * - Bench, tile
     - not run
     - PASS, 14 of 14 items
   * - Mutants, all
     - 28 of 30 (93.3%), survivors 2 and 11
     - 29 of 30 (96.7%), survivor 2
   * - Mutants, control logic
     - 18 of 20 (90%), survivors 91 and 99, mutant 93 set aside
     - 20 of 20 (100%), mutant 93 set aside

Report lines before::

    PASS  mutants      2 of 2 items passed, 577 s
            note: survivor 2 (all): rtl/sdm_square.v:26: u_tile_6.dimension[0].u_distance.level[1].u_square.rows[17] ...
            note: survivor 11 (all): rtl/sdm_table_port.v:112: u_table_port.refuse stuck at 0 as the condition of
              'if (refuse) begin', in the logic of u_table_port.port_enable
            note: survivor 91 (control): rtl/sdm_ahb_slave.v:129: 'run_quiet != 3'd7' stuck at 0, in the logic of
              u_ahb_slave.refuse_noise
            note: survivor 99 (control): rtl/sdm_ahb_slave.v:201: '~phase_bad' stuck at 0, in the logic of
              u_ahb_slave.run_quiet

and after::

    PASS  bench        15 of 15 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 556 s
            note: survivor 2 (all): rtl/sdm_square.v:26: u_tile_6.dimension[0].u_distance.level[1].u_square.rows[17] ...
            note: control: set aside by rule, without proof, and redrawn: 93. Each changes only a RAM's idle pins,
              unused reads or order of words, or scan mode
    11,all,caught,test=run_change,"rtl/sdm_table_port.v:112: u_table_port.refuse stuck at 0 ..."
    91,control,caught,test=noise_guard,"rtl/sdm_ahb_slave.v:129: 'run_quiet != 3'd7' stuck at 0, ..."
    99,control,caught,test=noise_guard,"rtl/sdm_ahb_slave.v:201: '~phase_bad' stuck at 0, ..."

Survivor 2 stays, for the reason given in the specification, section
Mutants. The runs take 4.5 s of simulation together on the RTL, within
the 40 s allowed.

Not done or weak
----------------

- Gate-level simulation and coverage were not run with the new bench,
  and the tile's mutants were not run again. Its RTL is unchanged.
- Which of the eight commands after a RUN pulse reach the table port
  depends on the phase of the two clocks and on the slave's IDLE
  synchronizer. The run prints how many did, but does not fail when
  none does, because the interface leaves free which side refuses.
- The OKAY at exactly 7 cycles after a CTRL write rests on the reading
  of the interface given above.
