GONDOLA-SDM integration notes
=============================

GONDOLA-SDM is handed to the chip as one hardened block, ``gondola_sdm``,
which places the hardened tile ``sdm_tile`` eight times beside eight
candidate tables and one noise table. The chip instantiates only the
top. The tile's views come with it, so that flat timing and
verification can descend into the tiles. Ports and registers are given
in the interface document, and the design in the specification.

These notes describe release 1.1.1, commit 1a8d371. Its release run,
``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` from a clean
clone with an empty build folder, run once from start to end at that
commit, gave ``SIGNOFF PASS sdm_tile`` and ``SIGNOFF PASS gondola_sdm``,
with and without sign-off's release bars, and every part of the
project's own checks passed (run record Tile area recovery, release
1.1, Release 1.1.1). The views were written and read back by
``make handoff`` on that run's final databases (56 passed, 0 failed).
Release 1.1.1 differs from release 1.1 in the top's clock alone; its
top signed off with setup +8.7 ps at SS, hold +7.9 ps at FF, 90.0 mW,
IR drop 1.59% on VDD and 1.30% on VSS, and the core clock's port
registers at a mean of 491.4 ps at SS and 340.9 ps at FF (hclk 294.1
and 200.1 ps), within 27.7 ps of it at SS. Figures below that are not
repeated here are those of release 1.1, whose tile and outline are the
same.
Figures below come from the release run of 1.1 unless they are marked
as another release's. Figures that rest on the memories' typical-only
views are estimates and are marked so. Release 1.0.1 (commit edda667)
stays buildable from its commit; its notes are those of that commit.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/sdm_tile/`` and ``build/handoff/gondola_sdm/`` from the
final databases that ``make signoff`` leaves under ``build/``. It
rebuilds no stage and stops if a database is missing. The file
``build/handoff/manifest.txt`` lists every view with its size and
sha256, the commit it was written at and whether the tree was clean.
None of the views is committed.

.. list-table::
   :header-rows: 1

   * - File (``gondola_sdm`` shown)
     - Contents
   * - ``gondola_sdm.gds``
     - The routed layout, which places the tile's layout eight times.
       The memories are empty cells (see Memories).
   * - ``gondola_sdm.lef``
     - Outline, pins, obstructions and supply pins. Every layer that the
       block uses is obstructed over its whole area.
   * - ``gondola_sdm_ss.lib``, ``gondola_sdm_ff.lib``
     - Timing at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written in
       a session of its own corner from the routed design and its
       extracted parasitics
   * - ``gondola_sdm.v``
     - The routed netlist with the scan chains, clock gates, hold
       buffers, and the fill, decap and tap cells
   * - ``gondola_sdm.spef``
     - Extracted parasitics
   * - ``gondola_sdm_func.sdc``, ``gondola_sdm_shift.sdc``
     - The constraints of each mode for the netlist and SPEF
   * - ``gondola_sdm_ss_func.sdc`` and the three others
     - The constraints of each mode for the timing view of each corner

There is one SPEF for each level. The platform's extraction rules hold
a single corner, so the same parasitics serve SS, TT and FF, in the
flow, in sign-off and in this release.

The constraints of each mode are the committed SDC as sign-off reads
it, written out by OpenSTA on the final netlist so that they need
nothing else. The port budgets refer to one register clock pin whose
arrival lies nearest the mean clock arrival at every corner
(``ram_wdata_4[10]$_DFF_P_/CLK`` for ``core_clk`` and
``u_ahb_slave.capture_buffer[128]$_DFF_P_/CLK`` for ``hclk`` in the
``func`` mode of the top). A timing view has no registers to refer to,
so its constraints move each budget by the mean arrival of that corner
and leave out the exceptions on inner cells.

Outline and pins
----------------

The outline and pins are those of the release run at both levels, as
the hand-off LEF gives them.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Signal pins
     - Supply pins
     - Obstructed
   * - ``gondola_sdm``
     - 159.820 x 768.960 um, origin 0, 0
     - M6 on the west and east edges, M7 on the north and south edges
     - ``VDD`` and ``VSS`` straps on M9
     - M1 to M9
   * - ``sdm_tile``
     - 76.410 x 83.970 um, origin 0, 0
     - M4 and M6 on the west and east edges, M5 on the south edge
     - ``VDD`` and ``VSS`` straps on M6
     - M1 to M6

.. list-table:: Pins of ``gondola_sdm``
   :header-rows: 1

   * - Edge
     - Layer
     - Direction
     - Pins
     - Ports
   * - West
     - M6
     - in
     - 264
     - ``west_sym``, each lane beside its table. ``core_clk``,
       ``core_rst_n``, ``west_valid`` and ``west_slot`` at mid-height
   * - East
     - M6
     - out
     - 353
     - ``east_llr``, each lane beside its tile. ``east_valid`` at
       mid-height. ``scan_out[15:0]``, two bits beside each tile
   * - East
     - M6
     - in
     - 16
     - ``scan_in[15:0]``, two bits beside each tile
   * - North
     - M7
     - in
     - 54
     - ``hclk``, ``hresetn`` and the AHB inputs
   * - North
     - M7
     - out
     - 34
     - ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``
   * - South
     - M7
     - in
     - 6
     - ``scan_en``, ``test_mode`` and ``scan_in[19:16]``
   * - South
     - M7
     - out
     - 4
     - ``scan_out[19:16]``

The positions of single pins are in the LEF.

Clocks and resets
-----------------

``core_clk`` and ``hclk`` are asynchronous to each other and need no
phase relation. Every input, the clocks among them, was signed off
driven by ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, setup and hold
     - Mean arrival at the registers, SS and FF
     - Pin capacitance, SS and FF
   * - ``core_clk``
     - 927.5 ps
     - 10 ns
     - 28 ps, 8 ps
     - 454.3 ps, 316.5 ps
     - 3.12 fF, 3.62 fF
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps
     - 285.8 ps, 194.5 ps
     - 11.45 fF, 11.94 fF

The mean arrivals are those of the port registers, from the clock pin
in the ``func`` mode, as sign-off measures them, and the pin
capacitances those of the hand-off Liberty. The top's registers are
clocked within 75.9 ps of each other at SS and 58.7 ps at FF (``make checks``), and
the port registers stand up to 41.6 ps from the mean at SS, over the
specification's 36.4 ps target though inside sign-off's 46.4 ps
(specification, Clock distribution). The
port budgets count from the mean arrival, so the chip's
registers that launch and capture at the block's ports must be clocked
at that mean.

``core_rst_n`` is asynchronous to both clocks and may be of any length.
Even a single-cycle pulse resets the core and is seen in STATUS. Its
paths are bounded to one core period with no hold check. The core needs
``core_clk`` running to leave reset, and accepts symbols from the cycle
given in the interface document, section The first cycle after each
reset. ``hresetn`` must be released on a rising edge of ``hclk``, as
AHB requires. Either reset may be applied alone, with the outcome given
in the interface document, section Resets. ``scan_en`` and
``test_mode`` must be 0 in operation.

Port budgets
------------

The chip's side of each path must fit in the budget below, counted from
the mean clock arrival at the block's registers, with every input
driven by ``BUFx4_ASAP7_75t_R`` or stronger and every output loaded with
at most 10 fF. The budgets are those of the specification, section Top
ports. The slack is the block's own part, read back on the hand-off
netlist with its SPEF and ``func`` constraints (``make handoff``). The
slacks in the table are release 1.0's and were not transcribed again
for 1.0.1 or 1.1; release 1.1's top sign-off gave setup +11.1 ps at SS
and hold +8.7 ps at FF, and its read-back report is
``build/handoff_readback/readback.rpt``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Setup slack inside, SS
     - Hold slack inside, FF
   * - ``west_sym``
     - ``core_clk``
     - 370 ps
     - 86.8 ps
     - 8.8 ps
   * - ``west_valid``
     - ``core_clk``
     - 370 ps
     - 30.5 ps
     - 11.5 ps
   * - ``west_slot``
     - ``core_clk``
     - 370 ps
     - 168.7 ps
     - 21.2 ps
   * - ``east_llr``, ``east_valid``
     - ``core_clk``
     - 465 ps
     - 150.6 ps
     - 57.9 ps
   * - AHB inputs, ``hresetn``
     - ``hclk``
     - 1.25 ns
     - 499.3 ps
     - 74.5 ps
   * - AHB outputs
     - ``hclk``
     - 1.25 ns
     - 109.6 ps
     - 213.6 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``, bit 19 ``hclk``
     - 100 ps in ``func``, 2 ns in ``shift``
     - 243.9 ps
     - 2.0 ps

The timing views carry no on-chip variation inside their arcs. Against
their own constraints in a one-instance wrapper, the top's inputs read
66 to 107 ps more setup slack at SS and 37 to 60 ps more hold slack at
FF than the netlist with its SPEF, and its outputs 23 to 43 ps less
setup slack at SS. ``core_rst_n``, which only a maximum delay bounds,
reads 257 to 371 ps more. The tile's view differs by up to 37 ps in the
same directions (run record Hand-off views). The views therefore serve planning and early timing,
and the block's ports must be signed off on the netlist and SPEF or
with these differences as margin.

Latency and throughput
----------------------

The block takes eight symbols in every core cycle and never stalls, so
it carries 8.6 G symbols/s at 1.078 GHz and delivers 336 LLR bits per
cycle. A symbol group taken by the west input register at edge 0 is
taken by the east output register at edge 9, so the latency is 9 core
cycles for every symbol (specification, section Pipeline). The
sign-off bench measured 8 symbols per cycle and 9 cycles with no spread
on both levels' final netlists.

Loading the tables
------------------

The tables and the noise words have no reset, so every cell of every
candidate table and every noise slot that traffic uses must be written
before RUN is set. The reference model of the project writes the
standard tables. A load runs as follows.

1. Write CTRL with RUN = 0.
2. Read STATUS until IDLE is 1 and CORE_RESET is 0.
3. For each cell, write the 256-bit word to STAGE0 to STAGE7, then write
   CMD with OP = 0, ADDR = the cell and MASK = the tables to be written
   (0x0000FF5A writes cell 0x5A of all eight). The CMD write holds the
   bus until the cell is written. The staging word is kept, so a cell
   with the same word as the previous one needs only the CMD write.
4. For each pilot slot n, write bits [31:0] of its noise word to
   0x400 + 8n and bits [45:32] to 0x404 + 8n.
5. To check the load, write CMD with OP = 1, LANE and ADDR (0x0103005A
   reads cell 0x5A of table 3) and read CAPTURE0 to CAPTURE7. A noise
   word is read with OP = 2 and ADDR[4:0] = n.
6. Write CTRL with RUN = 1.

A CMD write that ends with ERROR has been refused or cut short by a core
reset. The cell then holds its old word or the new one, never a mix, and
the command can be repeated once STATUS shows IDLE at 1 and CORE_RESET
at 0.

Power and IR drop
-----------------

The block draws 89.1 mW at TT under the workload (sign-off).
The workload is the bench's sustained traffic over the standard tables:
``west_valid`` is 1 in every core cycle for 4,000 cycles, from 11,820.5
to 15,530.5 ns, with random
symbols over all 32 pilot slots. The activity comes from that bench run
without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Consumer
     - Power at TT
     - Source
   * - Tiles, eight
     - 35.4 mW, 4.42 mW each
     - The tile's sign-off under the same workload
   * - Candidate tables, eight
     - 40 mW, 5 mW each, estimate
     - About 3.0 mW each from the typical-only Liberty at 1.078 GHz,
       and 2.0 mW added in the sign-off configuration
   * - Noise table
     - About 4 mW, estimate
     - Its typical-only Liberty (specification, section Power grid and
       IR drop)
   * - Top's own cells and wires
     - 9.7 mW
     - The rest of the 89.1 mW (release 1.0.1: 9.3 mW of 91.9 mW)

The static IR-drop limit of 3% per rail is shared between the levels:
1.0% for the tile from its own pins and 2.0% for the top from its feed
points to the tile and memory pins. The tile drops 0.21% with ideal
supplies on its M6 pins. The top drops 1.58% on ``VDD`` and 1.20% on
``VSS`` in sign-off, at the noise table and at tile 4's clock buffer
(release 1.0.1: 1.73%), within its 2.0% share, with each tile at its
own 4.42 mW and the memories at the estimates above. The top was fed on
its M9 straps in fifteen rows 50 um apart from y = 26.08 um to 726.08
um, ``VDD`` at 45 points (x = 14.28, 62.28 and 110.28 um) and ``VSS``
at 45 points (x = 35.08, 91.08 and 139.08 um). The figures hold only
where the chip feeds the M9 straps at least this densely.

Test
----

The design has full scan with 20 chains. Every flop of a chain inverts,
so a chain of n flops delivers ``scan_in`` inverted n times. In
``shift`` both clocks run at 100 MHz and ``scan_en`` and ``test_mode``
are 1. ``test_mode`` holds every clock gate open and bypasses the
reset synchronizers, so that the synchronized core resets follow
``core_rst_n``. The four flops of the reset synchronizers are not
scanned. The lengths are those of the project's scan shift check on
the final netlists, which passes through all 20 chains. The netlists hold 1,645 scan flops in
the tile and 4,299 in the top.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Clock
     - Chain
     - Flops
     - ``scan_out`` carries
   * - 2t (t = 0 to 7)
     - ``core_clk``
     - Tile t, chain 0
     - 822
     - ``scan_in``
   * - 2t + 1
     - ``core_clk``
     - Tile t, chain 1
     - 823
     - ``scan_in`` inverted
   * - 16, 17
     - ``core_clk``
     - Top
     - 1,230 each
     - ``scan_in``
   * - 18
     - ``core_clk``
     - Top
     - 1,231
     - ``scan_in`` inverted
   * - 19
     - ``hclk``
     - Top
     - 608
     - ``scan_in``

Memories
--------

The memories are the kit's models, ``fakeram7_256x256`` and
``fakeregfile_32x46``. The kit gives them a LEF, a typical-only Liberty
and a behavioural model, and no layout, so their cells in the GDS are
empty. A real memory must match their footprint, pin edge and timing,
and its layout must be merged into the GDS.

Changes since release 1.0.1
---------------------------

The function, the latency, the ports and their edges, the clocks and
the timing budgets are those of release 1.0.1. The tile is smaller and
the top's floorplan follows it:

- The tile's weighted terms multiply the weight by Booth digits of the
  squared errors in carry-save levels (specification, Weighted
  distances). The tile has 25,467 cells at synthesis against 34,710,
  and its outline is 76.410 x 83.970 um against 88.776 um square. Its
  pins keep their edges and layers.
- The top's outline is 159.820 x 768.960 um against 172.186 x 807.300
  um. The lanes stand at one pitch of 95.808 um with each tile level
  with its table, so every lane's ``west_sym`` and ``east_llr`` pins
  and each tile's scan pins moved with their lane. The ports' edges,
  layers and counts are unchanged. The top is 4.81 times as tall as
  wide, against about four in the requirements, because its height is
  set by the eight tables and the outline is not padded (design review,
  R51).
- Sign-off feeds the top at 45 points a rail on M9, on the same 50 um
  pitch as before (Power and IR drop).
- A scan chain whose flops all lie on one side goes north over every
  other clock group and comes back over the rest, so it has no turn of
  about 700 um. Bits, lengths and ports of the top's chains are
  unchanged; each tile's two chains hold 822 and 823 flops, against 766
  and 767.
- The clock is built as in 1.0.1, but on the new floorplan the west half
  of the spine detours on its routes, so the mean arrival at the port
  registers is 454.3 ps at SS against 490.6 ps, and the port registers
  stand up to 41.6 ps from it (Clocks and resets).

Changes from release 1.0 to 1.0.1
---------------------------------

The function, the latency, the ports, the outlines and the tile are
those of release 1.0. The tile's stages gave the same database as in
release 1.0. The top's layout changed in its clock, its scan stitching
and its closure:

- ``core_clk`` reaches the lanes over a spine built by the flow, one
  node per lane on each side of the tile column, every node at the same
  wire length. The tiles hang on their lanes' west nodes, and the tree
  builder builds only below the nodes (specification, Clock
  distribution). The tree builder's own tree parted the gated and free
  registers at the port, and a clean rebuild of release 1.0 failed hold
  at FF on such a hop.
- The scan chains of the top take their flops in clock groups, so that a
  chain changes clock branch only between groups (specification, Test).
  Their bits, lengths and ports are unchanged.
- The change stage buffers any capture pin still under 5 ps of hold at
  FF after its swaps and routes the touched nets again.
- The top's placement and tree stages leave out ``optimize_mirroring``,
  whose ties made rebuilds of one commit part.

The chip sees the new clock structure only in the mean clock arrival at
the block's registers and in the port slacks below, which move with it.

What the release leaves open
----------------------------

- The top's hold slack at FF is 8.7 ps and its setup slack at SS
  11.1 ps, on the read-back chain into the table port. Release 1.1 has
  been built once, in its release run; its tile repeated a trial build
  of the same tile stage for stage, and its top's stages up to the
  global routes repeated those of a trial of the same flow.
- The clock-spread targets of the specification are missed at SS: the
  port registers stand 41.6 ps from the mean against 36.4 ps, and
  the lanes' free registers spread over 67.2 ps against 50 ps
  (specification, Clock distribution). Sign-off's port-register skew,
  41.6 ps against 46.4 ps, passes, so the port budgets hold with
  5.2 ps less margin than the specification plans.
- Release 1.0's verdict on the top does not repeat. A later
  ``make signoff`` of the same flow from a clean clone of 796d54e, with
  an empty build folder and the same thread counts, signed off the tile
  with every figure of release 1.0, but failed the top on hold at FF:
  -5.2 ps from ``capture_word[234]`` to the scan input of
  ``u_lane_3.slice[1]``, 2 of 12,051 endpoints missing, in both the
  ``func`` and ``shift`` modes, and -5.2 ps in the flat check. Its
  global route gave 23,319 logic cells and -9.3 ps of setup, against
  23,344 and -11.8 ps in the release run. Release 1.0's figures are
  therefore one sample of its flow, not a result that a rebuild gives
  again (run record Top rebuild after freeze, Clean rebuild of release
  1.0).
- The memories' timing, power and IR-drop share are estimates, and their
  layout is missing.
- The timing views carry no on-chip variation inside their arcs (Port
  budgets). They list ``VDD`` and ``VSS`` as input pins without timing,
  as OpenSTA writes them, and the chip leaves these pins unconnected in
  its timing netlist. The top's view leaves ``ahb_htrans[0]`` without an
  arc, because the slave does not read it (interface, section AHB-Lite
  slave ports).
- There is one extraction corner.
- DRC ran on 247 of the top's 1,232 windows, and the kit has no LVS deck,
  so the layout's metal and vias were traced to the cells' pins only.
- The tables can be changed only while the block is stopped (RUN = 0
  and IDLE = 1). A table command holds the AHB bus until the core has
  answered, and after ``hresetn`` the first one is held for at least 16
  ``hclk`` cycles. Only aligned 32-bit AHB accesses are supported.
