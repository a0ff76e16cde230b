GONDOLA-SDM interface
=====================

GONDOLA-SDM takes eight 4D symbols per core cycle on its west edge and
delivers seven 6-bit LLRs per symbol on its east edge. A 32-bit AHB-Lite
slave on the fabric clock loads the candidate tables and the noise table
and starts and stops the datapath. This document gives every port and
register of the top level ``gondola_sdm`` and of the hardened tile
``sdm_tile``, and the outcome wherever two requests can meet on one
resource. The arithmetic is defined in the specification, section
Arithmetic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.078 GHz (927.5 ps). Every datapath register, the
       candidate tables, the noise table's read port and the table port
       run on it.
   * - ``core_rst_n``
     - in
     - Core reset, asserted low, asynchronous to both clocks.
   * - ``hclk``
     - in
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``core_clk``. The
       AHB-Lite slave and the noise table's write port run on it. The
       waits after ``hresetn`` and after a CTRL write are counted in
       ``hclk`` cycles. They hold while 19 ``core_clk`` periods and 3
       ``hclk`` periods fit in 16 ``hclk`` periods, that is for a
       ``core_clk`` period of at most 1.71 ns with ``hclk`` at 2.5 ns.
   * - ``hresetn``
     - in
     - Fabric reset, asserted low. It is released on a rising edge of
       ``hclk``, as AHB requires, and is sampled synchronously.

Datapath ports
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``west_sym``
     - in
     - 256
     - Symbol s (0 to 7) in bits [32s+31:32s]. Within a symbol, XI is
       bits [7:0], XQ bits [15:8], YI bits [23:16] and YQ bits [31:24],
       each an 8-bit two's-complement sample.
   * - ``west_valid``
     - in
     - 1
     - All eight symbols of this cycle are valid.
   * - ``west_slot``
     - in
     - 5
     - Pilot-slot index of this cycle. It selects the noise word of all
       eight symbols.
   * - ``east_llr``
     - out
     - 336
     - LLR of label bit b (0 to 6) of symbol s in bits [42s+6b+5:42s+6b],
       two's complement, -31 to +31.
   * - ``east_valid``
     - out
     - 1
     - ``east_llr`` carries the eight symbols accepted 9 cycles earlier.

Symbol s of a group is demapped with candidate table s, and all eight use
the noise word of the group's slot. All datapath ports are sampled and
driven on the rising edge of ``core_clk``. ``east_llr`` holds its last value while ``east_valid`` is 0.
There is no back-pressure: the block accepts a symbol group in every
cycle in which ``west_valid`` is 1 and the core's synchronized RUN is 1,
and ignores ``west_valid`` otherwise. The synchronized RUN is RUN after a
two-flop synchronizer on ``core_clk`` and one more register, of which
each lane, the noise feed and the table port have their own copy.

Latency
~~~~~~~

A symbol group sampled at rising edge n of ``core_clk`` appears on
``east_llr`` with ``east_valid`` 1 after rising edge n + 9. The latency is
9 cycles for every symbol, whatever the gaps between groups, and the
order of groups is kept.

AHB-Lite slave ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE (0) and BUSY (1) are answered with a zero-wait OKAY.
       NONSEQ (2) and SEQ (3) are transfers.
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2 (32 bits).
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, valid in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - An address phase is sampled only while it is 1.
   * - ``ahb_hreadyout``
     - out
     - 1
     - 0 extends the data phase.
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, valid in the last cycle of the data phase.

A transfer is sampled at a rising edge of ``hclk`` at which ``hresetn``,
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1. Register
accesses complete with zero wait states. A table command (a write to
CMD) always has at least one wait state, and holds ``ahb_hreadyout`` at 0
until the table port has answered. The slave judges the command in the
second cycle of its data phase, so that no bus output depends
combinationally on a bus input.
ERROR is the standard two-cycle response: ``ahb_hresp`` is 1 in both
cycles and ``ahb_hreadyout`` is 0 in the first. ``ahb_hrdata`` is 0 in
every cycle that does not end a read with OKAY.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable of every scan flop. 0 in the functional mode.
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers, so that the synchronized core
       resets follow ``core_rst_n``, and holds every clock gate open. 0 in
       the functional mode.
   * - ``scan_in``
     - in
     - 20
     - Chain inputs. Bits [2t+1:2t] feed the two chains of tile t, bits
       [18:16] the top's ``core_clk`` chains and bit 19 the top's
       ``hclk`` chain.
   * - ``scan_out``
     - out
     - 20
     - Chain outputs, numbered as ``scan_in``.

The chains are stitched after placement. In the RTL the top's own
``scan_out`` bits are 0 and the tiles' are passed through.

Register map
------------

Only aligned 32-bit accesses are supported. Reserved bits read as 0 and
are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - RW
     - 0
     - Bit 0 is RUN. The core accepts symbols only while its
       synchronized copy of RUN is 1.
   * - 0x004
     - STATUS
     - RO
     - see below
     - Bit 0 is IDLE, bit 1 is CORE_RESET.
   * - 0x008
     - CMD
     - WO
     - none
     - Table command, started by the write. Bits [7:0] ADDR, [15:8]
       MASK, [18:16] LANE, [25:24] OP.
   * - 0x100 to 0x11C
     - STAGE0 to STAGE7
     - RW
     - none
     - Staging word. STAGEi holds bits [32i+31:32i] of the 256-bit word
       that a table write stores.
   * - 0x200 to 0x21C
     - CAPTURE0 to CAPTURE7
     - RO
     - none
     - Read capture register. CAPTUREi holds bits [32i+31:32i] of the
       word that the last table read or noise read returned.
   * - 0x400 to 0x4FC
     - NOISE
     - WO
     - none
     - Noise table. Address 0x400 + 8n writes bits [31:0] of the noise
       word of slot n, and 0x404 + 8n writes bits [45:32] from
       ``ahb_hwdata[13:0]``. The other half of the word is unchanged.

Every other address, a write to STATUS or CAPTURE, a read of CMD or
NOISE, an ``ahb_hsize`` other than 2 and an address with bits [1:0] not
0 end with the two-cycle ERROR, with no wait state, and change nothing.
A CMD write of another size starts no command. Registers without a reset value
read as undefined until written.

STATUS
~~~~~~

IDLE is 1 when the core's synchronized RUN is 0 and no symbol has been
accepted for at least 10 core cycles, so that every accepted symbol has
left ``east_llr``. It reaches STATUS through a two-flop synchronizer on
``hclk``. IDLE is 1 while the core is in reset, from the third rising
edge of ``core_clk`` after ``core_rst_n`` falls. Before that edge, and
while ``core_clk`` is stopped, it shows the core's state as before. At
power-up, before ``core_clk`` has run, it can read 0 or 1.

CORE_RESET is 1 while the core is in reset. It is set within four
``hclk`` cycles after ``core_rst_n`` falls, even for a single-cycle
pulse. It is cleared only after the core has left reset. The core
reports its release at the fifth rising edge of ``core_clk`` after
``core_rst_n`` rises (the sixth in silicon, because ``core_rst_n`` is
asynchronous), and CORE_RESET clears at the second rising edge of
``hclk`` after that edge (the third in silicon). It is never cleared before the fourth rising edge of ``hclk``
after ``core_rst_n`` rises, and stays 1 while ``core_clk`` is stopped.
With both clocks at their rated frequencies it is cleared within six
``hclk`` cycles after ``core_rst_n`` rises.

Table commands
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - OP
     - Command
     - Action
   * - 0
     - Table write
     - The staging word is written into cell ADDR of every candidate
       table whose bit is set in MASK (bit k is table k). MASK 0 writes
       nothing and ends with OKAY.
   * - 1
     - Table read
     - Cell ADDR of table LANE is copied into the read capture
       register.
   * - 2
     - Noise read
     - The noise word of slot ADDR[4:0] is copied into bits [45:0] of
       the read capture register, and bits [255:46] are cleared.
   * - 3
     - Reserved
     - ERROR, and nothing changes.

A table command ends with OKAY when the table port has carried it out,
and with ERROR when it is refused. A refused command changes no table,
no capture word and no register. The slave refuses at once, without
sending the command, while RUN is 1, IDLE is 0 or CORE_RESET is 1, and
for OP 3. Such a refusal takes three data-phase cycles: one wait state
and the two ERROR cycles. The
table port refuses a command that reaches it while its own synchronized
RUN is 1 or while a symbol is still in its pipeline (fewer than 10 core
cycles since the last accepted symbol). A command waiting for the table
port ends with ERROR when CORE_RESET rises. It has then written its
cells completely or not at all, and a read has either replaced the
whole capture word or left it unchanged.

A write to NOISE is refused with ERROR while RUN is 1 or IDLE is 0, and
in the 7 ``hclk`` cycles after a CTRL write, in which IDLE may still
show the core's state from before the change of RUN. After ``hresetn`` a
NOISE write waits like a table command, with wait states, until 16
``hclk`` cycles have passed.
Writes to CTRL and STAGE are always accepted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - A candidate table's single port
     - Symbol reads and a table command
     - They cannot meet. The table port runs a command only while its
       synchronized RUN is 0 and its pipeline is empty, and symbols are
       accepted only while the synchronized RUN is 1. The AHB bus is
       held while the command runs, so RUN cannot change during it.
   * - The noise table
     - An AHB write and a symbol or noise read
     - They cannot meet. NOISE writes are refused unless RUN is 0, IDLE
       is 1 and 7 ``hclk`` cycles have passed since the last CTRL write,
       and a noise read holds the bus until it is done.
   * - CTRL and a table command
     - A CTRL write followed at once by CMD
     - The command is judged in its data phase, after the CTRL write has
       taken effect. After RUN=1 it is refused by the slave. After RUN=0
       with symbols in flight it is refused, by the slave because IDLE is
       0 or by the table port because its pipeline is not empty.
   * - RUN and the datapath
     - RUN changes with symbols in flight
     - The change reaches the core between the 3rd and the 5th rising
       edge of ``core_clk`` after the ``hclk`` edge that ends the CTRL
       write. In simulation the first group accepted after RUN rises is
       sampled at the 4th edge, and the last one before RUN falls at the
       3rd. The groups accepted are
       exactly those sampled while the synchronized RUN is 1, so a stop
       loses none of the groups already accepted and a start never
       accepts half a group. Which group is the first or last one
       accepted, within that window, is free.
   * - STAGE and a table command
     - A STAGE write during a command
     - Cannot happen. The bus is held until the command ends.
   * - The slave and the core reset
     - An AHB access while the core is in reset
     - Register accesses complete as usual. CMD is refused with ERROR.
       NOISE writes follow IDLE, which is 1 in core reset from the third
       rising edge of ``core_clk`` after ``core_rst_n`` falls.
   * - The core and the fabric reset
     - Symbols while ``hresetn`` is low
     - RUN is cleared, so the core stops accepting symbols 3 to 4 core
       cycles later. Groups already accepted complete.

Resets
------

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port or register
     - ``core_rst_n`` alone
     - ``hresetn`` alone
   * - ``west_*``
     - Ignored from the third rising edge of ``core_clk`` after
       ``core_rst_n`` falls up to and including the seventh edge after it
       rises.
     - Ignored from 3 to 4 core cycles after the first ``hclk`` edge of
       the reset, because RUN is cleared.
   * - ``east_valid``, ``east_llr``
     - ``east_valid`` is 0 from the third rising edge after
       ``core_rst_n`` falls. Groups still in the pipeline then are
       discarded. ``east_llr`` keeps its value.
     - Unaffected. Groups already accepted complete.
   * - AHB outputs
     - Unaffected. A command waiting for the table port ends with ERROR.
     - From the first rising edge of ``hclk`` at which ``hresetn`` is 0,
       ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and ``ahb_hrdata`` is 0,
       and no transfer is sampled. A waiting command is dropped. Whether
       a transfer whose data phase ends at that edge takes effect is
       free. A register, table or CAPTURE then holds its old or its new
       value, never a mix.
   * - CTRL
     - Unaffected.
     - RUN cleared.
   * - STATUS
     - CORE_RESET is 1 until the core has left reset (section STATUS).
       IDLE is 1 from the third rising edge of ``core_clk`` after
       ``core_rst_n`` falls, and shows the core's state as before until
       then and while ``core_clk`` is stopped.
     - Follows the core.
   * - STAGE, CMD, CAPTURE
     - Unaffected.
     - Unaffected.
   * - Candidate and noise tables
     - Unaffected, apart from a command ended by the reset, which has
       written its cells completely or not at all.
     - Unaffected, apart from a command under way, which has written its
       cells completely or not at all.

The first cycle after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` is released through a reset synchronizer and one further
two-flop synchronizer, and RUN through its own two-flop synchronizer. In
simulation, with ``core_rst_n`` rising between two edges of
``core_clk`` and RUN already 1, the first group accepted is the one
sampled at the eighth rising edge after the release. In silicon the
release can take one edge longer, because ``core_rst_n`` is
asynchronous. After its own reset the table port waits until it sees
the slave's request low before it takes a command, so a request left
from before the reset is never carried out.

``hresetn`` resets the slave synchronously. The address phase sampled
at the first rising edge of ``hclk`` at which ``hresetn`` is 1 is taken
as a normal transfer. A register access there completes with zero wait
states, apart from writes to CTRL and NOISE. A table command, a CTRL
write or a NOISE write there, or in the next 15 cycles, is held with
``ahb_hreadyout`` at 0 until 16 cycles have passed since the release,
and a table command also until the table port's acknowledge is seen
low. A command that the slave refuses is refused at once there too, and
a held command as soon as a reason to refuse it arises. That is longer than the table port's longest time from a request
to its acknowledge falling again, so an acknowledge left from a command
that the reset cut short can never end the new one, and RUN cannot
reach the core while that command still drives the tables.

Demap tile ``sdm_tile``
-----------------------

The tile is placed eight times, as ``u_tile_0`` to ``u_tile_7``, lane 0
at the north. Every input is registered inside the tile, and every
output comes straight from a tile register. Its parameter CANDIDATES
(the number of table slots used, default set by the define
``SDM_CANDIDATES`` in ``rtl/sdm_config.vh``) is never overridden.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - west
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - west
     - Synchronous reset, asserted low, from the top's synchronized core
       reset. It clears the valid pipeline only.
   * - ``west_valid``
     - in
     - 1
     - west
     - The symbol on ``west_sym`` and ``west_cand`` is valid.
   * - ``west_sym``
     - in
     - 32
     - west
     - Samples, {YQ, YI, XQ, XI}.
   * - ``west_cand``
     - in
     - 16 x CANDIDATES
     - west
     - Slots 0 to CANDIDATES-1 of the candidate-table word, straight
       from the table's read port.
   * - ``west_noise``
     - in
     - 46
     - west
     - Noise word of the symbol, one cycle after its samples.
   * - ``east_llr``
     - out
     - 42
     - east
     - LLR of bit b in bits [6b+5:6b].
   * - ``east_valid``
     - out
     - 1
     - east
     - ``east_llr`` is new in this cycle.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - south
     - The tile's two chains. ``scan_out`` is 0 in the RTL.

A symbol on the tile's west ports at rising edge n (``west_noise`` at
n + 1) gives its LLRs on ``east_llr`` with ``east_valid`` 1 after edge
n + 6.
