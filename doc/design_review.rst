GONDOLA-SDM design review
=========================

The plan of GONDOLA-SDM was reviewed against the requirements before any
design work. The review worked concrete cases through the plan and kept
only faults that it could show with a failing case. Findings R1 to R12
come from that plan review, and R13 to R15 were found afterwards by
reading the plan. Every fix is part of the specification. A later change
to the architecture is reviewed in the same way and adds its rows here.

Each row names the test or run that covers its finding and that run's
result. Bench runs were made by sign-off's bench and gate-level checks at
commit 81ae77c (run record Bench survivors), where PASS means the run
passed on the RTL and on the synthesized and final netlists of both
levels. All bench runs passed again on the RTL and on the synthesized
and final netlists of both levels in the sign-off of the release run at
commit 29eb4e6, release 1.0 (run record Top rebuild after freeze,
Release run at 29eb4e6).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Samples (24, 24, 24, 24) address cell 0xAA. Slot 0 holds a
       bit-0-clear point with metric 0 and slot 13 the only bit-0-set
       point, with metric 576. With weights of 256 and scale 5 the
       arithmetic over all slots gives LLR(0) = 18, but a tile with 12
       candidates never sees slot 13 and gives +31.
     - Serious
     - The minima are defined over slots 0 to CANDIDATES-1 only. Higher
       slots are stored and read back but never used, and the standard
       tables list each cell's candidates nearest first with a stated
       tie-break.
     - Bench runs ``edges`` (a valid candidate above CANDIDATES) and
       ``random_tables`` (two seeds) at the frozen CANDIDATES: PASS
   * - R2
     - The tile's cell count, rather than timing, chooses CANDIDATES
       within 8 to 16, so the value can move away from 12 for size
       alone.
     - Moderate
     - None. The requirements tie the candidate count to the tile's size
       estimate and accept 8 to 16 after trial synthesis. The value is
       frozen with the reference model and the standard tables, and no
       logic is added to reach a size.
     - Run record Tile first synthesis: 39,248 cells at 12 candidates
       and 34,710 at 8, the value chosen
   * - R3
     - The host writes the noise word of slot 5 and can't read it back,
       because the noise table's only read port is on ``core_clk`` and
       addressed by ``west_slot``.
     - Minor
     - The table port drives the noise table's read address while the
       block is idle and returns the word through the read capture
       register (noise read, OP 2).
     - Bench run ``registers`` (noise words written and read back): PASS
   * - R4
     - The point (+24, -72, +24, +72) has lattice index 0xE2 with XI in
       bits [1:0], but 0x8B if XI is taken as the first field of a
       concatenation, so a table writer and the tile can disagree.
     - Minor
     - The lattice index is given by bit ranges, XI in [1:0] to YQ in
       [7:6].
     - Bench run ``edges`` (a lone valid candidate whose four level codes
       all differ): PASS
   * - R5
     - With ``hresetn`` through a two-stage synchronizer, the slave is
       still in reset at the first two ``hclk`` edges after the release.
       A RUN=1 write there ends with OKAY and changes nothing.
     - Serious
     - ``hresetn`` resets the slave synchronously and directly, since AHB
       releases it on an ``hclk`` edge.
     - Bench runs ``fabric_reset`` and ``registers`` (a register write
       and read in the first ``hclk`` cycle after ``hresetn`` rises): PASS
   * - R6
     - An address register gated by its own stage's valid, or launched
       on a falling edge behind a rising-edge gate, is not clocked for
       the first symbol after a gap, and the table reads the previous
       cell.
     - Moderate
     - The registers after edge k are gated by the valid of the stage
       that loads them, and nothing launches on a falling edge.
     - Bench runs ``gaps`` (single symbols separated by 1 to 20 idle
       cycles, after RUN rises and after a core reset) and ``workload``
       (one latency over all symbols): PASS, 9 cycles for every group
   * - R7
     - A table command right after a RUN=1 write is judged while RUN
       still reads 0, and its request reaches the core after RUN does.
       The table write then collides with a symbol read.
     - Moderate
     - The table port carries out a command only while its own
       synchronized RUN is 0 and its pipeline is empty, and refuses it
       otherwise. The slave judges a table access only after a CTRL
       write ahead of it has taken effect.
     - Bench run ``run_change`` (RUN=1 and a command back to back, and
       RUN=0 followed at once by a command with symbols in flight): PASS
   * - R8
     - A core reset arrives while a command waits. The core's cleared
       synchronizer still sees the request high after its reset and
       writes the cell after the slave has answered ERROR, and a
       one-cycle core reset can be missed, so that the command ends with
       OKAY.
     - Moderate
     - CORE_RESET comes from an ``sdm_reset_sync`` on ``hclk`` that
       ``core_rst_n`` clears directly. After its own reset the table port
       waits for the request to be low, and a command ended by a core
       reset has written its cells once or not at all.
     - Bench run ``core_reset`` (core resets of 1 and 5 cycles during a
       table write, then a read-back of the cell and its neighbours, and
       table writes sent as a core reset begins, which must end with
       ERROR and write nothing while their request is still high when
       the table port leaves reset): PASS
   * - R9
     - A fabric reset during a command resets the command and staging
       registers at the next ``hclk`` edge while the core is taking them,
       so mixed bits can be written into another cell.
     - Moderate
     - Only the request, the acknowledge and the state machines are
       reset. Each side starts a new transfer only after it has seen the
       other side's signal low.
     - Bench run ``fabric_reset`` (``hresetn`` asserted in each ``hclk``
       cycle of a table write, then a read-back of every cell that the
       command could reach): PASS
   * - R10
     - With the scan flop's clock-to-output of about 115 ps and setup of
       about 33 ps at SS, a stage has about 715 ps, not 760 ps. The
       weighted-term stage (a 16 x 10 multiply, shift and saturation,
       about 19 gate levels) needs 760 to 800 ps on RVT.
     - Moderate
     - The stage budget is 715 ps. The weighted terms and LLR forming
       may each take two stages or use LVT, and up to five stages may be
       added within the limit of 14 cycles.
     - Run records Tile first synthesis and Tile trial placement, with
       timing at SS including scan flops, clock gates, OCV and
       uncertainty: setup +0.2 ps at 8 candidates after placement
       (e15b925), and the tile signed off with setup +26.3 ps (run
       record Tile back-end)
   * - R11
     - Sign-off adds the configured macro power to each memory's own
       Liberty power, about 3.0 mW for a candidate table at 1.078 GHz and
       about 4 mW for the noise table. Adding the full 5 mW and 1 mW on
       top counts the memories twice.
     - Moderate
     - 2.0 mW is added to each candidate table, so that each counts
       5 mW, and nothing is added to the noise table, whose share of the
       drop is then pessimistic.
     - The top's sign-off power and IR report (run record Top back-end,
       second layout pass, 6b84bc3): power passes at 94.7 mW at TT with
       each candidate table counted at its Liberty power and 2.0 mW
       added, and the static drop passes at 1.41% on VDD and 1.10% on
       VSS
   * - R12
     - A falling-edge launch of the table write data leaves about 265 ps,
       and the data must travel up to 330 um to tables 0 and 7, so setup
       fails.
     - Minor
     - Address and write data launch on the rising edge. The tables'
       clock pins are hung on the clock tree after it is built, through
       buffers of their own, about 60 ps ahead of the registers, and
       hold repair fixes what that leaves.
     - The top's sign-off hold at FF (run record Top back-end, second
       layout pass, 6b84bc3): +8.0 ps over every endpoint, the tables'
       inputs among them
   * - R13
     - A reset synchronizer's output falls asynchronously. Where it
       resets ordinary synchronous logic directly, some flops of a state
       machine take the assertion at an edge and others don't, so a
       waiting table command can end with no state active and the bus
       held for good.
     - Serious
     - An ``sdm_sync`` follows every ``sdm_reset_sync``, and only its
       output resets other registers.
     - Bench run ``core_reset``: PASS. The crossings check of sign-off
       on the routed top: PASS, 6 of 6 (run record Top back-end, second
       layout pass, 6b84bc3)
   * - R14
     - A fabric reset cuts a command short while the core still works on
       it. A new command sent at once reaches the core before it has seen
       the request low, and the old acknowledge ends the new command with
       the old command's data.
     - Moderate
     - After ``hresetn`` the first table command waits until 16 ``hclk``
       cycles (40 ns) have passed and the acknowledge is seen low. The
       table port's longest time from a request to its acknowledge being
       seen low is about 17 ns.
     - Bench run ``fabric_reset`` (a table read cut short by
       ``hresetn``, then a read of another cell): PASS
   * - R15
     - A tile's Liberty view carries no power tables, so the top's
       IR-drop analysis sees the tiles draw nothing and passes on the
       memories and the top's own cells alone.
     - Serious
     - Each tile's power is taken from its own sign-off under the
       sustained workload into the top's analysis, and the top's total is
       checked to include eight tiles.
     - The top's sign-off power and IR report. Run Top back-end: the
       power check notes that each sdm_tile counts with the 5.341 mW of
       its own run, and the top's total of 94.0 mW at TT holds eight
       tiles; power and IR drop pass

Review of the changes after freeze
----------------------------------

The changes after RTL freeze (specification, Changes after freeze: the
lanes' table register sets and their own copies of RUN, the floorplan
with 12 um channels, the clock distribution) were reviewed in the same way, by
a reviewer who saw only the requirements and the changed sections. Two
of its cases are answered by parts of the specification outside those
sections and are kept with the reason. Its note that two subsections
appeared twice concerned the extract that it was given, not the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R16
     - CTRL writes RUN=1 and then RUN=0 in back-to-back transfers, and a
       NOISE write follows. The core's IDLE reaches the slave about
       9 ns after a change of RUN, so the slave still sees IDLE=1 from
       before, takes the write, and the noise table changes while the
       groups accepted in the short run still read it.
     - Serious
     - The slave refuses a NOISE write in the 7 ``hclk`` cycles
       (17.5 ns) after a CTRL write, twice the round trip of RUN to the
       core and of IDLE back. After ``hresetn`` a NOISE write waits 16
       cycles with wait states, as a table command does (R14).
     - Bench run ``noise_guard`` (NOISE writes 0 to 12 cycles after a
       CTRL write, after a one-cycle RUN, and after ``hresetn``): PASS on
       the RTL, bench of 6e7bca7, and at gate level in the release run's sign-off
   * - R17
     - A core reset of two cycles while a table command waits: the port
       forgets the command and never acknowledges it, and the bus would
       wait for good.
     - Serious
     - None needed. The slave sees the core reset through its own reset
       synchronizer, which catches a single-cycle pulse, and ends a
       waiting command with ERROR when CORE_RESET rises (interface,
       STATUS and Table commands).
     - Bench run ``core_reset`` (resets of 1 and 5 cycles at several
       phases)
   * - R18
     - ``hresetn`` while the port works on a command, and a new command
       at once: the port never sees the request low, and its old
       acknowledge ends the new command.
     - Moderate
     - None needed beyond R14. The first command after ``hresetn`` waits
       16 ``hclk`` cycles (40 ns) and for the acknowledge to be seen low.
       The port's command now takes nine more core cycles (one for the
       lanes' registers and eight for the 32-bit slices), so its longest
       time from a request to its acknowledge seen low grows from about
       17 to about 25 ns, still inside the 40 ns.
     - Bench run ``fabric_reset``
   * - R19
     - The noise broadcast was sized for tiles 294 um from mid-height,
       the old table pitch; at the lane pitch of 100.61 um tiles 0 and 7
       are 352 um away and their pins up to about 400 um.
     - Moderate
     - The specification gives 352 um and up to about 400 um (Budgets,
       Noise broadcast). The tile's ``west_noise`` budget stands as it
       is and the routed top is timed flat across both levels.
     - Sign-off slack of the top, and the flat timing of the top with
       the tiles
   * - R20
     - The ``hclk`` sinks at mid-height (the noise table's write port, the
       staging and capture registers) were outside the stated clock
       plan, and the noise table's write inputs need 63 ps of hold.
     - Moderate
     - The clock plan states the ``hclk`` tree and hangs the noise table's
       write clock 120 ps ahead of the ``hclk`` registers' mean, as the
       tables are on the core clock (Clock distribution).
     - Sign-off slack of the top, hold at FF
   * - R21
     - The doubled advance of the tables' clocks is counted from the mean
       of all registers; a driving register d ps early leaves
       42 - d ps of hold, and the spread target allowed d above 42.
     - Minor
     - Every leaf of the tree, the lanes' table registers included, is
       padded to the latest leaf's arrival, so no driving register is far
       from the mean, and hold repair fixes what remains (Table input
       hold, Clock distribution).
     - Sign-off slack of the top, hold at FF on the table inputs
   * - R22
     - The clock spread targets were stated but only the port target was
       checked.
     - Minor
     - ``make clock_spread`` checks all three targets and fails on any.
     - ``make clock_spread`` on the top's final database
   * - R23
     - Figures of the changed text did not add up: the read-back reach
       (about 380 um, not 350), the wires across a lane boundary (about
       560, not 256), the die height, the jog of the read wires between
       packed tables and spaced tiles (up to 18.5 um), the trunk's tap
       positions, and the unnamed terms of the table read budget.
     - Minor
     - Corrected in the specification.
     - None needed
   * - R24
     - A refused read would load the slave's capture buffer with a stale
       or unknown word.
     - Minor
     - None needed. The slave loads the capture buffer only when a read
       ends with OKAY.
     - Bench run ``run_change`` (table reads refused by the table port
       after a one-cycle RUN leave the capture word as it was): PASS on
       the RTL, bench of 6e7bca7, and at gate level in the release run's sign-off

Review of the clock distribution
--------------------------------

The clock distribution changed again after the review above: the trunk
gave way to padding the tree builder's tree (specification, Clock
distribution). That section, with Table input hold and the stage budget,
was reviewed once more in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R25
     - Padding every leaf to the latest one raises the insertion delay,
       and a path between two leaves that part near the root carries 5%
       late and 5% early derate on each unshared side. With 370 ps
       unshared, the OCV alone is the 37 ps that the stage budget gives
       skew and OCV together.
     - Serious
     - The stage budget counts skew and OCV as a tenth of the unshared
       clock path plus the residual skew between leaves. The pads sit at
       the clock gates first, so most of a branch's padding is shared by
       its registers, and timing repair at SS and FF works on the padded
       tree.
     - Setup at SS and hold at FF in sign-off, on the routed top
   * - R26
     - The pads are cell delay and the latest leaf's delay is partly
       wire, so a tree balanced at SS is up to about 16 ps uneven at FF,
       where a scan shift path between neighbouring flops on different
       leaves has little data delay.
     - Moderate
     - Hold repair runs at every corner from the tree stage on, with the
       shift paths constrained, and sign-off checks hold at FF in both
       modes.
     - Hold at FF in sign-off, both modes
   * - R27
     - The tables' 60 ps advance is set at SS against the mean of all
       registers; at FF it shrinks to about 30 ps, and against a late
       driving register the tables' 63 ps of input hold is not covered.
     - Moderate
     - The advance is 120 ps at SS, about 65 ps at FF. With 60 ps the
       tree stage took about 6,900 hold buffers, most on the tables'
       write data, and with 120 ps 3,576 in all (run record Top rebuild
       after freeze); hold repair covers what the advance leaves.
     - Hold at FF in sign-off on the table inputs
   * - R28
     - A tile's clock pin balanced against its latest internal clock
       path (197 ps) puts its earliest registers 38 ps ahead of the top's.
     - Moderate
     - The padding counts each tile's pin with the mean of the earliest
       and latest clock paths of its slow view.
     - Flat timing of the top with the tiles
   * - R29
     - Pads on every leaf below a clock gate leave the gate's own clock
       pin early against its registers, which costs the gate's enable
       path the whole padding, and they multiply the buffers.
     - Moderate
     - Each clock gate is padded at its clock pin first, by its latest
       leaf, and only the leaves still early get pads of their own.
       On a trial tree of the new floorplan, padding every leaf alone
       took 2,409 buffers of about 16 ps and padding the gates first 500
       of about 21 ps; the rebuild took 541.
     - The tree stage's balance report
   * - R30
     - The tables' hold figure of 55 ps for 50 ps in the view was read
       as a 5% derate.
     - Minor
     - None needed: the tables have a typical view only, so their
       delays take a 10% derate.
     - None needed

Review of the 32-bit table buses
--------------------------------

The table buses were narrowed to 32 bits after the rebuild's global
routing (specification, Changes after freeze), and the changed sections
were reviewed once more in the same way. Two of the reviewer's cases
are answered by parts of the specification outside those sections.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R31
     - A table read runs, ``hresetn`` pulses for one cycle, and the first
       access after the release sets RUN. RUN reaches the lanes about
       12 to 13 ns after the read's request, while the read's repeated
       table reads run until about 13 ns, so the first groups would read
       the cell that the command addressed.
     - Serious
     - The slave holds a CTRL write after ``hresetn``, as it holds a
       table command, until 16 ``hclk`` cycles (40 ns) have passed.
     - The bench's bus check, which holds every CTRL and NOISE write
       sampled in the 16 cycles after a release to that wait, in every
       run
   * - R32
     - A core reset while a table command waits, or a command in the
       first cycle after a core reset, leaves the port waiting for a
       request to fall that the slave holds high.
     - Serious
     - None needed. The slave ends a waiting command with ERROR when
       CORE_RESET rises and refuses CMD while it is 1 (R17, interface,
       Table commands).
     - Bench run ``core_reset``
   * - R33
     - The text read as nine table reads for eight slices, with the
       slice count and the capture shifts not aligned to the reads.
     - Moderate
     - The handshake states the reads, the eight fetch cycles and the
       shift direction of both registers, cycle by cycle.
     - Every bench run that reads a table back
   * - R34
     - Lanes and capture register shifting the other way would store the
       word with its slices reversed and still read it back right.
     - Moderate
     - Both shift towards bit 0, stated, and the bench demaps with tables
       written over the bus, which a reversed word would fail.
     - Bench runs ``random_tables`` (two seeds), ``edges`` and
       ``workload``
   * - R35
     - The read-back path from the table's clock to the capture register
       is one cycle through the slice multiplexer and up to 380 um of
       chain, with no budget stated.
     - Moderate
     - It is timed as every register path is; the table's clock arrives
       120 ps ahead, which gives the path that time back.
     - Setup at SS in the release run's sign-off: +13.2 ps on every
       path of the top, the read-back included, after the change
       stage's swaps (the routed top read -96.2 ps in the flow before
       them, and run 3's read-back -64.8 ps)
   * - R36
     - A core reset in the last cycles of a write would drop the
       table's enables in mid-cycle and leave the cell undefined.
     - Moderate
     - None needed. The core's resets assert and release at clock edges
       (R13), so the table's pins change only after an edge, and a
       write is done completely or not at all (interface, Table
       commands).
     - Bench run ``core_reset`` (writes cut by a core reset at 14
       phases)
   * - R37
     - The longest command time was given as 26 ns (it is 25.1 ns), the
       claim that nothing at the bus depends on the longer command was
       wrong (a CMD transfer takes about three more wait states), and
       the text said that all lanes' register sets load the same values.
     - Minor
     - Corrected in the specification.
     - None needed


Findings from the routed top and its rebuilds
---------------------------------------------

These findings came from the routed top and from a clean rebuild of
release 1.0, not from a reading of the plan. Their fixes are in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - L1
     - Only the channels between tiles were bounded at 12 um, and the
       built top had a 30.0 um feeder channel and tables 16.8 um apart.
     - Moderate
     - Every space between hard blocks of the top is 12 um at most, and
       the outline shrank (specification, Floorplan).
     - The layout check on the final top, bounded at 12.000 um: 28
       facing pairs, largest 12.000 um, in the release run of 1.0
   * - L2
     - One set of write-data registers fed all eight tables, table 7's
       inputs crossed about 600 um, and 2,116 cells went to SLVT to close
       setup.
     - Moderate
     - Each lane holds its own table register set beside its table
       (specification, Changes after freeze).
     - Routed setup before the change stage and the SLVT share: 5.1%
       before and 7.6% after the change stage in the release run of 1.0
   * - L3
     - ``west_valid`` enabled the sample clock gates of lanes 0 and 7,
       350 um away, and the flat check missed by 3.6 ps.
     - Moderate
     - No input port drives a clock-gate enable; every lane enable
       starts from a register beside it (specification, Feeder).
     - Sign-off and flat timing at SS on the lane clock gates, which
       passed in the release run of 1.0
   * - L4
     - A clean rebuild of release 1.0 failed the top's hold at FF by
       5.2 ps on a scan hop from the table port's capture register to
       lane 3, whose clock paths shared only the port, the free tree
       hanging behind 19 delay buffers.
     - Serious
     - The top's own spine carries the core clock to one node per lane,
       with the tiles hung on it and one tree below each node; chains
       follow clock groups; the change stage buffers any hold miss left
       under 5 ps at FF; the clock spread is checked at SS and FF
       (specification, Clock distribution and Test).
     - The clean rebuild at fe3e63b: sign-off hold at FF and the clock
       spread at both corners (run record Top clock spine, scan groups
       and repeatable stages)
   * - L5
     - Three builds of one commit gave three global routes of the top.
     - Moderate
     - The cause is ``optimize_mirroring`` in the tree stage's repair
       session, whose ties follow the state left in memory; the top
       leaves it out. Global routing itself repeats.
     - The global-route stage twice on one database, and the tree
       stage's repair twice, instance by instance (same record)
   * - L6
     - Routed setup before the change stage read -58 to -96 ps against
       about -10 ps on the global routes.
     - Moderate
     - The cause is found: on the worst path the long read-back nets
       extract about 30% heavier than estimated and the tree's wires,
       on double spacing, lighter. No fix has landed yet.
     - Routed against global-route setup in the clean rebuild at
       fe3e63b (same record)
   * - L7
     - The trial of release 1.1 met every clock target on the tree
       stage's estimates (port registers 14.0 ps from the mean, widest
       group 28.2 ps), but its routed top missed two at SS: the port
       registers stood 41.6 ps from the mean against 36.4 ps and the
       lanes' free registers spread over 67.2 ps against 50 ps. On the
       global routes the west half of the spine detoured round the
       crowded middle of the feeder channel, beside the noise table, and
       the west nodes of lanes 0 to 3 arrived about 70 ps later than
       estimated; a fresh global route made after padding for the
       detour took none, and left the padded branches 50 ps late.
     - Moderate
     - None in release 1.1, where the miss was listed as open. Since
       then the padding runs a second time in the global-route stage's
       own session, on its first routes, and the change stage trims
       the routed clock by threshold flavour to the targets less 5 ps
       (specification, Clock distribution).
     - The clock spread at SS and FF in ``make checks``: failed in the
       release run of 1.1; passed in the release run of 1.1.1 at 1a8d371: SS 27.7, 43.5 and 61.9 ps, FF 21.8, 23.8 and 38.1 ps (run record Tile area
       recovery, release 1.1, Clock spread and Release 1.1.1)

Review of the clock spine
-------------------------

The clock distribution changed again to answer L4: the spine, the
free-register taps, padding at the lane taps and scan chains in clock
groups (specification, Clock distribution and Test). Those sections and
the scripts behind them were reviewed once more in the same way, by a
reviewer who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R38
     - The text had lanes of one side part at the quarter or eighth
       node, where lanes 0 to 3 and 4 to 7 part at the side's root, and
       had a tile share everything above its lane's node with all of its
       lane's registers, where its east output registers part from it
       at the split. The lane 3 to lane 4 scan hop and a tile's LLRs
       into the east registers then carry the derates of about 240 ps
       of spine at FF.
     - Moderate
     - The parting nodes and their arrivals are given in a table. The
       spine stands, since hold repair judges those hops with the same
       derates, and the cost is counted in the hold buffers.
     - Sign-off hold at FF of the release run of 1.0.1
   * - R39
     - Free registers went under taps by 60 um squares that straddled
       lane boundaries, and a square near mid-height went to a middle
       tap, while the scan chains grouped the same flops by tile, so a
       chain group could span two clock branches.
     - Moderate
     - The free registers' taps follow the tiles and sides as the scan
       groups do, and each hangs on its own lane's tap.
     - Scan hops between clock branches counted on the final top of the
       release run of 1.0.1
   * - R40
     - LVT pads at a middle tap stood in for about 200 ps of SLVT spine
       at SS. They shrink more from SS to FF, so the middle taps'
       registers arrived up to 50 ps ahead at FF, and the port registers'
       offset reached 39.2 ps against 36.4 ps on the tree stage's
       estimates (run 6).
     - Moderate
     - Padding at a lane tap is made of the spine's own SLVT buffer, and
       ``make checks`` measures the spread at FF too.
     - The clock spread at SS and FF, ``make checks`` in the release run
       of 1.0.1
   * - R41
     - A chain with all its flops on one side ends its single pass at
       the north end, so its turn leaves one hop of about 700 um.
     - Moderate
     - None in 1.0.1, where the repair on the global routes buffered the
       hop. In 1.1 a one-sided chain goes north over every other clock
       group and comes back over the rest, and its longest hop on the
       trial placement was 273 um.
     - Sign-off's electrical check of the release run of 1.0.1; the
       scan hop lengths in the run record Tile area recovery, release 1.1
   * - R42
     - The stated mean insertion of 520 ps was that of all registers,
       ``hclk`` among them, not of the ``core_clk`` registers against
       which the tiles are padded.
     - Minor
     - The figure was taken out of the specification; the run record
       gives the means by clock.
     - None needed
   * - R43
     - The table input hold text counted the 63 ps as the register's
       shortfall, where the register is 18 ps short, and called an
       advance of 30 ps at FF short.
     - Minor
     - Corrected in the specification (Table input hold).
     - None needed

Review of release 1.1
---------------------

Release 1.1 changed the tile's weighted terms, its outline and the top's
floorplan (specification, Weighted distances, Stage budget, Floorplan
and Sizes). Those sections went to a reviewer who had no part in them
and got only the requirements and the sections. The reviewer modelled
the terms bit for bit from the text and found them exact for every
sample, weight and level, and checked the widths, the stage budget's
sums, both outlines and the size figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R44
     - "The two free bits below the next row" left the +1 of a negative
       row free to go to bit 2k+1, which gives 119,799 wrong terms (r =
       -128, L = -72, w = 0 gives 1).
     - Minor
     - The text names bit 2k.
     - The exhaustive test of the terms on the RTL
   * - R45
     - "s is the row's sign" read as the sign of the row's value gives
       wrong terms wherever w is 0 and the digit is negative.
     - Minor
     - s is defined as the digit's negative bit.
     - The exhaustive test of the terms
   * - R46
     - The constant bits were given without their positions, and read
       from the least significant end they give 491,620 wrong terms.
     - Minor
     - The bit positions are given.
     - The exhaustive test of the terms
   * - R47
     - The stage between edges 3 and 4 was counted at about 21 gate
       levels, where the adder alone has 11 and the weight bits drive 64
       row selects each: about 24 levels and two of buffers.
     - Moderate
     - Corrected in the specification (Stage budget).
     - The tile's placed and signed-off setup in the release run of 1.1
   * - R48
     - The noise table, 16.8 um tall, stands in the 11.8 um gap between
       tables 3 and 4 and reaches 2.5 um past table 3's south edge,
       where about 17 of lane 3's read pins face it on M4.
     - Moderate
     - None: those wires climb over the noise table on M5 and above, as
       in 1.0.1, whose noise table stood the same way.
     - The top's detailed route, routing and DRC checks of sign-off in
       the release run of 1.1
   * - R49
     - The placement grids had no stated origin, so the stated channels
       and ends could not be reproduced from the text (the ends are 5.35
       and 6.79 um, not 5.4).
     - Minor
     - The positions of tile 0 and tile 7 and both ends are given.
     - The channel check of ``make checks``
   * - R50
     - The tile's width follows each synthesis, so a 1% larger cell area
       would widen the tile and the top.
     - Minor
     - None: the top reads the tile's width from its view, synthesis
       repeats exactly from one commit, and the die area stays under
       the ceiling of the sign-off limits.
     - The size goal of sign-off and the layout check of both levels
   * - R51
     - The top is 4.81 times as tall as wide, against about four, and
       only padding would bring it to 4.0 (a width of 192 um).
     - Moderate
     - Stated as a deviation in the integration notes and the README,
       without padding.
     - The layout check's aspect target of 4.8
   * - R52
     - The rule for CANDIDATES picks the value nearest 27,000 cells,
       which with the smaller tile is 9 or 10 (about 26,700 and 28,000
       cells), not 8.
     - Moderate
     - The specification states that the value was frozen at 8, and the
       README lists the choice as open.
     - None this release
