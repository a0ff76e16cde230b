GONDOLA-SDM integration notes
=============================

GONDOLA-SDM is handed to the chip as one hardened block, ``gondola_sdm``,
which places the hardened tile ``sdm_tile`` eight times beside eight
candidate tables and one noise table. The chip instantiates only the
top. The tile's views come with it, so that flat timing and
verification can descend into the tiles. Ports and registers are given
in the interface document, and the design in the specification.

Hand-off views
--------------

``make views LEVEL=sdm_tile`` and ``make views LEVEL=gondola_sdm`` build
the views of each level into ``build/sdm_tile/views/`` and
``build/gondola_sdm/views/``. The tile must be built first, because the
top uses its views. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed layout. The top's layout places the tile's eight times.
   * - LEF
     - Outline, pins, obstructions and supply pins
   * - Liberty
     - Timing at SS (0.63 V, 100 C) and at FF, written from the routed
       design with its extracted parasitics
   * - Netlist
     - The routed Verilog netlist with the scan chains, clock gates and
       hold buffers
   * - SPEF
     - Extracted parasitics, one file for each corner
   * - SDC
     - The constraints of the ``func`` and ``shift`` modes that the
       level was signed off with

The memories are the kit's models, ``fakeram7_256x256`` and
``fakeregfile_32x46``. The kit gives them a LEF, a typical-only Liberty
and a behavioural model, and no layout.

Clocks and resets
-----------------

``core_clk`` (927.5 ps) and ``hclk`` (2.5 ns) are asynchronous to each
other and need no phase relation. Both run at 100 MHz in scan shift.
The port budgets count from the mean arrival of each clock at the
block's registers, and the Liberty views carry that insertion delay in
their arcs, so the chip times the block's ports against its clock pins.

``core_rst_n`` is asynchronous to both clocks and may be of any length.
Even a single-cycle pulse resets the core and is seen in STATUS. The
core needs ``core_clk`` running to leave reset, and accepts symbols from
the cycle given in the interface document, section The first cycle
after each reset. ``hresetn`` must be released on a rising edge of
``hclk``, as AHB requires. Either reset may be applied alone, with the
outcome given in the interface document, section Resets. ``scan_en`` and
``test_mode`` must be 0 in operation.

Port budgets
------------

The block is timed with the budgets, drivers and loads given in the
specification, section Top ports. The chip's side of each path must fit
in its budget: the register and wires of carrier recovery on the west,
the channel and capturing register of the FEC deinterleaver on the east,
and the AHB hub's paths. A driver weaker than ``BUFx4_ASAP7_75t_R`` or a
load above 10 fF lies outside what was signed off.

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

Latency and throughput
----------------------

The block takes eight symbols in every core cycle and never stalls.
Every symbol leaves after the same number of core cycles, given in the
interface document, section Latency. The sustained workload of the
testbench measures both the throughput and that latency.

Power
-----

The block's power comes from the top's sign-off power report under the
sustained workload of the testbench. That report counts each tile with
the power of its own sign-off, each candidate table at 5 mW and the
noise table at its Liberty's figure (specification, section Power grid
and IR drop). The memory figures are estimates from typical-only
models. The figures are recorded in the run records once the top's
sign-off has run.

Known limitations
-----------------

- The memories are the kit's placeholder models with no layout. Their
  timing and power are estimates from a typical-only view, and a real
  memory must match their footprint, pin edge and timing.
- The tables can be changed only while the block is stopped (RUN = 0
  and IDLE = 1). A table command holds the AHB bus until the core has
  answered.
- Only aligned 32-bit AHB accesses are supported. Others end with ERROR.
- After ``hresetn`` the first table command is held for at least 16
  ``hclk`` cycles.
- The chains of the ASAP7 scan flops invert at every flop. ``test_mode``
  bypasses the reset synchronizers.
- The noise table's share of the IR drop is pessimistic, because its
  Liberty gives about 4 mW against the stated 1 mW.
