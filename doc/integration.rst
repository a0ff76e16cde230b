GONDOLA-SDM integration notes
=============================

GONDOLA-SDM is handed to the chip as one hardened block, ``gondola_sdm``,
which places the hardened tile ``sdm_tile`` eight times beside eight
candidate tables and one noise table. The chip instantiates only the
top. The tile's views come with it, so that flat timing and
verification can descend into the tiles. Ports and registers are given
in the interface document, and the design in the specification.

These notes describe release 1.2: the layout of commit 47c9083, signed
off at commit 711d6a2, which adds only the testbench as now given. Its
build started in an empty build folder, which ``make signoff
SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` at 293fb0d took up to the top's
detailed routing; the top's change stage and the stages after it ran
again at 47c9083, whose inputs to every earlier stage are the same
(run record Release 1.2). Every part of the project's own checks
passed, and ``make handoff`` wrote the views from that build's final
databases and read them back (56 passed, 0 failed). At 711d6a2, whose
inputs to every stage are those of 47c9083, sign-off gave
``SIGNOFF PASS sdm_tile`` and ``SIGNOFF PASS gondola_sdm`` on that build,
with the record written and with the release bars. Release 1.2 differs
from release 1.1.1 in CORE_RESET and in the top's layout, which was
built again; the tile is the same (Changes since release 1.1.1).
Figures below are those of this build. Figures that rest on the
memories' typical-only views are estimates and are marked so. Releases
1.1.1 (commit 1a8d371) and 1.0.1 (commit edda667) stay buildable from
their commits; their notes are those of their commits.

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
(``tile_sym_0[0]$_DFF_P_/CLK`` for ``core_clk`` and
``u_ahb_slave.capture_buffer[245]$_DFF_P_/CLK`` for ``hclk`` in the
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
phase relation. The waits after ``hresetn`` and after a CTRL write are
counted in ``hclk`` cycles. They hold while 19 ``core_clk`` periods and
3 ``hclk`` periods fit in 16 ``hclk`` periods, that is for a
``core_clk`` period of at most 1.71 ns with ``hclk`` at 2.5 ns. Every
input, the clocks among them, was signed off driven by
``BUFx4_ASAP7_75t_R``.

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
     - 472.2 ps, 328.0 ps
     - 3.10 fF, 3.59 fF
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps
     - 307.4 ps, 210.3 ps
     - 12.02 fF, 12.51 fF

The mean arrivals are those of the port registers, from the clock pin
in the ``func`` mode, as sign-off measures them, and the pin
capacitances those of the hand-off Liberty. The top's registers are
clocked within 44.8 ps of each other at SS and 42.2 ps at FF, and the
port registers stand up to 20.5 ps from the mean at SS and 21.7 ps at
FF (``make checks``), within the specification's targets of 80 ps and
36.4 ps (specification, Clock distribution). The port budgets count from
the mean arrival, so the chip's registers that launch and capture at
the block's ports must be clocked at that mean.

``core_rst_n`` is asynchronous to both clocks and may be of any length.
Even a single-cycle pulse resets the core and is seen in STATUS. Its
paths are bounded to one core period with no hold check. The core needs
``core_clk`` running to leave reset, and CORE_RESET in STATUS stays 1
until it has, so a table command sent while ``core_clk`` is stopped in
reset is refused. The core accepts symbols from the cycle given in the
interface document, section The first cycle after each reset. ``hresetn`` must be released on a rising edge of ``hclk``, as
AHB requires. Either reset may be applied alone, with the outcome given
in the interface document, section Resets. ``scan_en`` and
``test_mode`` must be 0 in operation.

Port budgets
------------

The chip's side of each path must fit in the budget below, counted from
the mean clock arrival at the block's registers, with every input
driven by ``BUFx4_ASAP7_75t_R`` or stronger and every output loaded with
at most 10 fF. The budgets are those of the specification, section Top
ports. The slack is the block's own part, the worst of the ports in
each row, read back on the hand-off netlist with its SPEF and ``func``
constraints (``make handoff``, report
``build/handoff_readback/readback.rpt``).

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
     - 164.5 ps
     - 17.6 ps
   * - ``west_valid``
     - ``core_clk``
     - 370 ps
     - 32.5 ps
     - 30.9 ps
   * - ``west_slot``
     - ``core_clk``
     - 370 ps
     - 250.7 ps
     - 28.1 ps
   * - ``east_llr``, ``east_valid``
     - ``core_clk``
     - 465 ps
     - 156.4 ps
     - 45.5 ps
   * - AHB inputs, ``hresetn``
     - ``hclk``
     - 1.25 ns
     - 351.2 ps
     - 58.8 ps
   * - AHB outputs
     - ``hclk``
     - 1.25 ns
     - 96.4 ps
     - 197.0 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``, bit 19 ``hclk``
     - 100 ps in ``func``, 2 ns in ``shift``
     - 281.0 ps
     - 7.7 ps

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

The block draws 89.5 mW at TT under the workload (sign-off).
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
     - 10.1 mW
     - The rest of the 89.5 mW (release 1.1: 9.7 mW of 89.1 mW)

The static IR-drop limit of 3% per rail is shared between the levels:
1.0% for the tile from its own pins and 2.0% for the top from its feed
points to the tile and memory pins. The tile drops 0.21% with ideal
supplies on its M6 pins. The top drops 1.64% on ``VDD`` and 1.43% on
``VSS`` in sign-off, at a clock buffer of the spine and at the clock
buffer of table 4, both at mid-height in the west column, within its
2.0% share, with each tile at its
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
``core_rst_n``. The four flops of the reset synchronizers and ``core_ready`` are not
scanned. The lengths are those of the project's scan shift check on
the final netlists, which passes through all 20 chains. The netlists
hold 1,645 scan flops in the tile and 4,301 in the top.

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
     - 610
     - ``scan_in``

Memories
--------

The memories are the kit's models, ``fakeram7_256x256`` and
``fakeregfile_32x46``. The kit gives them a LEF, a typical-only Liberty
and a behavioural model, and no layout, so their cells in the GDS are
empty. A real memory must match their footprint, pin edge and timing,
and its layout must be merged into the GDS.

Changes since release 1.1.1
---------------------------

The function at the ports, the latency, the ports and their edges, the
outlines, the clocks, the timing budgets and the tile are those of
release 1.1.1. The top was laid out again from synthesis.

- CORE_RESET in STATUS stays 1 until the core has left reset, which
  needs ``core_clk`` to run (interface, STATUS). A table command sent
  while ``core_clk`` is stopped in reset, or at power-up before it has
  run, is refused with ERROR, where it held the AHB bus until the next
  reset before. The top gains the register ``core_ready``, which is not
  scanned, and a two-flop synchronizer on ``hclk``, whose flops lengthen
  chain 19 from 608 to 610 flops.
- The interface now states IDLE in a core reset before the third edge
  of ``core_clk``, the first group after a core reset (the eighth edge),
  the slave's refusals in the 16 cycles after ``hresetn``, the answer to
  a CMD write of another size, a transfer whose data phase ends at the
  first edge of ``hresetn`` low, and the slowest ``core_clk`` for the
  fixed waits (Clocks and resets). The design's behaviour in these
  cases is that of release 1.1.1.
- The change stage buffers a register clock pin whose slew its wire
  sets, as it did for ``east_valid``. The mean clock arrival at the port
  registers moved with the new layout (Clocks and resets), and so did
  the port slacks (Port budgets).

Changes from release 1.0.1 to 1.1
---------------------------------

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
  of the spine detours on its routes, so in release 1.1 the mean
  arrival at the port registers was 454.3 ps at SS against 490.6 ps,
  and the port registers stood up to 41.6 ps from it. Release 1.1.1
  padded and trimmed the clock to the specification's targets.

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

- The top's hold slack at FF is 6.5 ps, from ``tile_sym_7[30]`` to the
  scan input of ``tile_valid_7``, and its setup slack at SS 5.9 ps, on
  the read-back chain into the table port. Release 1.2 has been built
  once, and not by one ``make signoff`` from an empty folder at one
  commit (opening paragraph).
- The change stage's routing of its clock buffer routed every net of
  the top again, after its flavour swaps and clock trim had been judged
  on the earlier routes; the final figures above are those judged by
  sign-off and by the project's checks.
- The memories' timing, power and IR-drop share are estimates, and their
  layout is missing.
- The timing views carry no on-chip variation inside their arcs (Port
  budgets). They list ``VDD`` and ``VSS`` as input pins without timing,
  as OpenSTA writes them, and the chip leaves these pins unconnected in
  its timing netlist. The top's view leaves ``ahb_htrans[0]`` without an
  arc, because the slave does not read it (interface, section AHB-Lite
  slave ports).
- A release's figures are one sample of its flow: a clean rebuild of
  release 1.0 failed hold at FF by 5.2 ps where its release run had
  passed (run record Top rebuild after freeze, Clean rebuild of release
  1.0).
- There is one extraction corner.
- DRC ran on 247 of the top's 1,232 windows, and the kit has no LVS deck,
  so the layout's metal and vias were traced to the cells' pins only.
- The tables can be changed only while the block is stopped (RUN = 0
  and IDLE = 1). A table command holds the AHB bus until the core has
  answered, and after ``hresetn`` the first one is held for at least 16
  ``hclk`` cycles. Only aligned 32-bit AHB accesses are supported.
