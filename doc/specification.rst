GONDOLA-SDM specification
=========================

GONDOLA-SDM is a four-dimensional dual-polarization soft demapper for an
800G coherent DSP. The DSP receives 138 GBd at 128 symbols per clock and
holds 16 of these blocks, so each block demaps eight 4D symbols per cycle
of its 1.078 GHz core clock. Each symbol carries four 8-bit samples (XI,
XQ, YI, YQ) from carrier recovery. The block returns seven 6-bit LLRs per
symbol to the FEC deinterleaver, a fixed 9 cycles later, with no stall.

The block is built on ASAP7 in two levels: the top ``gondola_sdm`` and
the demap tile ``sdm_tile``, which is hardened once and placed eight
times. Ports and registers are in the interface document.

Constellation
-------------

The constellation is the 128-point set-partitioned subset of PM-16QAM.
Each dimension takes one of four levels, -72, -24, +24 and +72 LSB,
coded 0 to 3. A point of PM-16QAM has the 8-bit lattice index

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - XI level code
   * - [3:2]
     - XQ level code
   * - [5:4]
     - YI level code
   * - [7:6]
     - YQ level code

Each dimension k (XI 0, XQ 1, YI 2, YQ 3) also carries two Gray bits.
With the Gray value G = code XOR (code >> 1), bit g(2k) is bit 0 of G and
g(2k+1) is bit 1, so codes 0, 1, 2 and 3 give (g(2k+1), g(2k)) = 00, 01,
11 and 10. The subset holds the 128 points whose Gray bits have even parity, and
label bit b of a point is g(b) for b = 0 to 6 (g7 follows from parity). Two
neighbouring points of PM-16QAM differ in one Gray bit, so no two points
of the subset are neighbours, and the least squared distance within it
is twice that of PM-16QAM.

Arithmetic
----------

The arithmetic is exact. For a symbol with samples r(d), d in XI, XQ, YI,
YQ, a candidate-table word and a noise word with inverse variances w(d)
and scale s:

1. For every dimension d and every level L of the four:
   term(d, L) = min(1023, (w(d) x (r(d) - L)^2) >> 10). All 16 terms are
   computed, so any lattice index is legal.
2. For each valid candidate c among slots 0 to CANDIDATES-1:
   metric(c) = min(1023, term(XI, L_XI(c)) + term(XQ, L_XQ(c)) +
   term(YI, L_YI(c)) + term(YQ, L_YQ(c))), where L_d(c) is the level that
   the candidate's lattice index gives for d.
3. For each label bit b (0 to 6), S(b) is the least metric over the
   valid candidates whose label has bit b set, and C(b) the least over
   those whose label has it clear.
4. If no valid candidate has bit b set, the LLR is +31. Otherwise, if
   none has it clear, the LLR is -31.
5. Otherwise D = S(b) - C(b), v = D if s = 0, else
   v = floor((D + 2^(s-1)) / 2^s), and the LLR is v saturated to -31 to
   +31.

Slots CANDIDATES to 15 are stored and read back but never used. A
positive LLR favours a 0 in bit b. For s of 11 or more, the magnitude
of D is at most 1023 and below 2^(s-1), so v is 0.

Table formats
-------------

Candidate-table word
~~~~~~~~~~~~~~~~~~~~

A word holds 16 slots of 16 bits. Slot j is bits [16j+15:16j].

.. list-table::
   :header-rows: 1

   * - Bits of the slot
     - Field
   * - [7:0]
     - Lattice index
   * - [14:8]
     - Label
   * - [15]
     - Valid

Noise word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - w(XI)
   * - [19:10]
     - w(XQ)
   * - [29:20]
     - w(YI)
   * - [39:30]
     - w(YQ)
   * - [45:40]
     - Scale s

Cells and the table address
---------------------------

Each sample falls in one of four regions, and the four region codes form
the 8-bit cell address of the lane's candidate table, XI in bits [1:0]
and YQ in bits [7:6], as in the lattice index.

.. list-table::
   :header-rows: 1

   * - Region code
     - Samples
     - Sphere list
   * - 0
     - -128 to -49
     - -72, -24
   * - 1
     - -48 to -1
     - -72, -24, +24
   * - 2
     - 0 to 47
     - -24, +24, +72
   * - 3
     - 48 to 127
     - +24, +72

The standard tables hold, for each cell, the points of the subset whose
every level lies in that dimension's sphere list, nearest to the cell's
centre first. The centre of a region is the midpoint of its samples
(-88.5, -24.5, 23.5 and 87.5). Equal distances are ordered by lattice
index, lower first. At most 16 are kept, and unused slots are 0.

Pipeline
--------

Edge 0 is the rising edge of ``core_clk`` at which the west input
register samples the symbols.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Registers loaded at the edge
   * - 0
     - top
     - West input register: samples, valid, slot
   * - 1
     - top
     - Candidate-table and noise-table addresses (inside the macros),
       and the sample delay register
   * - 2
     - tile
     - Tile input register: samples, table word, valid. Top: noise
       register, at mid-height
   * - 3
     - tile
     - Booth digits of the 16 squared errors, and the weight register
       (the noise word)
   * - 4
     - tile
     - Weighted terms, 16 x 10 bits
   * - 5
     - tile
     - Candidate metrics, labels and valid bits
   * - 6
     - tile
     - Min-reduction, first half
   * - 7
     - tile
     - 14 minima with empty flags
   * - 8
     - tile
     - LLRs (tile output register)
   * - 9
     - top
     - East output register

The latency is 9 core cycles for every symbol.

Datapath
--------

Feeder
~~~~~~

The feeder lies in the channel between the table column and the tile
column, each lane's part beside its own candidate table. Each lane
registers the synchronized RUN once more for itself (``running``), so
that every enable of the lane starts from a register beside it. At
edge 0 the lane's west input register takes the lane's 32 sample bits,
and its valid register takes ``west_valid`` qualified by ``running``.
The west input register is loaded at every edge while ``running`` is 1,
and its contents count only where the valid is 1. The slot register at
mid-height takes ``west_slot`` at the same edge. The region codes of the
registered samples form the cell address (section Cells and the table
address), which the table takes at edge 1 with the lane's valid as chip
enable, so an idle table is not read. The sample delay register takes
the samples at edge 1 as well, so that they reach the tile at edge 2
together with the table word. The lane's valid follows in the valid
pipeline and becomes the tile's ``west_valid``.

Each lane also holds its table's register set for the table port's
commands: a write-data shift register of 256 bits, which takes the
staging word 32 bits a cycle, an address register, the enable and write
flags, and the read select with its slice count. They stand beside the
table's pins, so that each table input is driven over a few micrometres
from a register of its own lane. Synthesis keeps every lane's set apart
(``keep``), since the address registers of all lanes load the same
value and would be merged otherwise, and the flow places the registers and the gates between them and the pins
beside the pins before it places the rest.

Candidate tables
~~~~~~~~~~~~~~~~

Each lane has its own table, ``u_cand_ram_0`` to ``u_cand_ram_7``, a
single-port 256x256 SRAM (``fakeram7_256x256`` behind ``sdm_cand_ram``)
on ``core_clk``. In operation it is only read. Slots 0 to CANDIDATES-1
of its read data go straight to the tile's ``west_cand`` with no
register at the top, and arrive within the cycle after edge 1. While the
table port runs a command, the lane's table register set drives the
address, chip enable, write enable and write data of the table, one
cycle after the table port's own registers. The write flags select the
tables named in MASK.

Noise table and noise register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The noise table ``u_noise_ram`` (``fakeregfile_32x46`` behind
``sdm_noise_ram``) holds one noise word for each of the 32 pilot slots.
The AHB slave writes it through its write port on ``hclk``, and the
write mask selects the half of the word that a NOISE write names. The
read port is on ``core_clk``. The registered slot index addresses it at
edge 1, with the valid as read enable. The noise register at mid-height
takes the word at edge 2 and sends it to all eight tiles, whose weight
registers take it at edge 3, one edge after the samples. One noise word
serves all eight symbols of a cycle.

Demap tile
~~~~~~~~~~

The tile carries a symbol from its input register at edge 2 to its
output register at edge 8. The table word and the scale follow the data
in delay registers until they are used.

Weighted distances
   Between edges 2 and 3 each sample is compared with all four levels,
   which gives 16 squared errors X = (r - L)^2. An error is at most 200
   in magnitude, so X is at most 40,000 and fits in 16 bits. Each X is
   recoded into nine radix-4 Booth digits d(k) = -2 x(2k+1) + x(2k) +
   x(2k-1) for k = 0 to 8, where x(i) is bit i of X and x(-1) = 0, so
   that X is the sum of d(k) 4^k. A digit is held as three bits
   (negative, two, one), and the digit register takes the 432 bits of
   all 16 errors at edge 3, when the weight register takes the noise
   word. Because bit 1 of a square is always 0, d(0) is 0 or 1, and
   because X is below 2^16, d(8) = x(15) is 0 or 1 as well. Synthesis
   removes the digit bits that are constant.

   Between edges 3 and 4 each error's digits select nine rows
   d(k) x w x 4^k from w and 2w, row k with its 12-bit field at bits 2k
   to 2k+11. Let s be digit k's negative bit. Where s is set, the field
   is the ones' complement of the magnitude, and the missing +1 is
   placed at bit 2k, one of the two free bits below row k+1. The sign
   extension of every row is replaced by constant bits, as is usual for
   Booth rows: row 0 has s at bits 11 and 12 and not s at bit 13 above
   the field's low 11 bits, and row k from 1 on has not s at bit 2k+11
   and 1 at bit 2k+12. Modulo 2^26 these bits add up to the sign
   extensions that they replace. Four carry-save levels reduce
   the nine rows to two, and one 26-bit carry-propagate adder gives the
   product w x X modulo 2^26. Every product is below 2^26 (1023 x 40,000
   = 40,920,000), so the modular sum is the exact product. The term is
   1023 when any of product bits 25 to 20 is set, and bits 19 to 10
   otherwise. These are the 16 terms of step 1 of section Arithmetic.

   Sharing one product w x r^2 and one product w x r per dimension, as
   w(r - L)^2 = w r^2 + L^2 w - 2L w r, is as exact and gave 24,234
   cells at synthesis, but it puts two carry-propagate adders in series
   between edges 3 and 4. That stage then missed setup by 158 ps after
   placement with 34% SLVT cells (run record Tile area recovery,
   release 1.1), so the terms keep one product each.

Candidate assembly
   Between edges 4 and 5 each of the slots 0 to CANDIDATES-1 selects,
   for each dimension, the term of the level that its lattice index
   gives, and adds the four terms with saturation at 1023. The
   candidate's label and valid bit travel with its metric.

Min-reduction network
   The network is 14 masked minimum trees of CANDIDATES inputs each, one
   for S(b) and one for C(b) of each label bit b. A candidate takes part
   in the S(b) tree when it is valid and bit b of its label is set, and
   in the C(b) tree when it is valid and the bit is clear. Every input
   carries an empty flag, set where the candidate takes no part, as the
   most significant bit of an 11-bit key above the 10-bit metric. Each
   tree is then a plain minimum over its keys, and its result has the
   empty flag set only when no candidate took part. The register at
   edge 6 holds the minima of groups of four candidates, and the
   register at edge 7 the 14 minima over the groups with their empty
   flags.

   The overall minimum is the lesser of S(0) and C(0), because every
   valid candidate lies in one of the two. The counter-minimum of bit b
   is the greater of S(b) and C(b). The network therefore gives both
   without a tree of its own for the overall minimum, and the magnitude
   of D = S(b) - C(b) is the counter-minimum of bit b less the overall
   minimum.

   Every candidate enters all 14 trees, so its metric, label and valid
   bit (216 bits for all candidates at CANDIDATES = 12) fan out across
   the whole network. This is the densest wiring of the tile and is
   placed at its centre.

LLR forming
   Between edges 7 and 8 each label bit takes its two minima. An empty
   S(b) gives +31, and otherwise an empty C(b) gives -31 (step 4). In
   every other case D is rounded, shifted by the scale and saturated
   (step 5). The tile output register takes the seven LLRs and the
   valid at edge 8.

East output registers
~~~~~~~~~~~~~~~~~~~~~

The east column has one 42-bit output register for each lane, beside
its tile, which takes the tile's LLRs at edge 9 and drives its part of
``east_llr``. Every lane accepts the same groups, so the eight tile
valids are equal, and the top's ``east_valid`` register follows one of
them.

Table port and AHB slave
------------------------

The AHB-Lite slave lies at the north end of the east column, on
``hclk``. It decodes the register map of the interface document, holds
CTRL, the staging word, the command and the read capture buffer, and
writes the noise table directly. The table port lies at mid-height in
the channel between the table column and the tile column, on
``core_clk``. It carries out every table command,
because only the core side can tell that the tables are free.

Handshake
~~~~~~~~~

A table command passes from the slave to the table port through a
four-phase request and acknowledge:

1. The slave accepts the CMD write in its data phase, loads the command
   register and raises the request. The command and the staging word are
   held unchanged from then until the request falls.
2. The table port sees the request through an ``sdm_sync`` and takes the
   command and the staging word into its own registers. It refuses the
   command when its own synchronized RUN is 1, when its pipeline is not
   empty, or when OP is 3.
3. For a table write the port loads the staging word into its write
   register and sends it to the lanes named in MASK 32 bits a cycle,
   lowest first, over eight cycles; each of those lanes shifts the
   slices into its write-data register from the top, towards bit 0, so
   that the first slice ends in bits 31 to 0. With the last slice the port
   sets the lane enables and the write flag, the lanes take them in the
   next cycle, and the table is written one cycle later. For a table
   read the port sets the enable of lane LANE; the lane takes it, and
   its table reads cell ADDR at the next edge and again at each of the
   nine edges after it, because the table's output holds for one cycle
   only. In the eight cycles after the first read the lane puts one
   32-bit slice of the table's output a cycle on the read-back chain,
   lowest first, and the port shifts them into its capture register
   from the top, so that the first slice ends in bits 31 to 0. The
   last of the ten reads is one more than the fetch needs.
   A noise read addresses the noise table in the cycle of the table
   access, and the port loads its word in the next cycle.
4. The port raises the acknowledge together with a result bit that says
   whether it refused. The result and the capture register stay
   unchanged until the request falls.
5. The slave sees the acknowledge through an ``sdm_sync``, ends the
   transfer with OKAY or ERROR and lowers the request. After a read it
   loads its 256-bit read capture buffer (CAPTURE0 to CAPTURE7) from the
   port's capture register in the cycle in which the synchronized
   acknowledge rises.
6. The port sees the request low and lowers the acknowledge. The slave
   starts the next command only after it has seen the acknowledge low.

Data cross only while held, and each side takes them only once the
synchronized request or acknowledge shows them stable. Only the request,
the acknowledge and the two state machines are reset. The command, the
staging word, the capture registers and the result bit have no reset,
so a reset of one side never changes data that the other side is
taking. The port's request synchronizer resets to 1, and after its own
reset the port waits until it sees the request low, so a request left
over from before a core reset is never carried out.

Read-back path
~~~~~~~~~~~~~~

A table read selects one of eight 256-bit tables, whose read pins lie
up to about 380 um from the table port. A 32-bit AND-OR chain through
the lanes gathers the word in eight slices. Each lane selects one slice
of its table's read data by its own slice count, ANDs it with its read
select, which is 1 while the port fetches from its table, and ORs the
result into the slice coming from the lane beyond it. One chain runs
south from lane 0 to lane 3 and one north from lane 7 to lane 4, and
the two meet at the table port. The chain puts 32 wires across a lane
boundary, and the write data another 32. Both were 256 bits wide
until the rebuild's global routing showed the channel short of vertical
tracks, with the two buses running its full height (run record Top
rebuild after freeze). A command now takes eight more core cycles, and
a CMD transfer about three more ``hclk`` wait states, which the bus
protocol allows. A noise read takes the noise table's word instead,
zero-extended to 256 bits.

Clocks, crossings and resets
----------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - Core
     - ``core_clk``
     - 927.5 ps
     - 10 ns
     - 28 ps
     - 8 ps
   * - Fabric
     - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps
     - 8 ps

The two clocks are asynchronous. Setup is signed off at SS (0.63 V,
100 C) and hold at every corner, with 5% OCV on cells and nets and 10%
on the memories, which have only a typical view. In ``func``,
``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1.

Crossings
~~~~~~~~~

Every signal that passes between the clocks goes through an
``sdm_sync``, or is held data that is taken only when a synchronized
signal shows it stable.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - RUN
     - Slave (``hclk``)
     - Table port (``core_clk``)
     - ``sdm_sync``, whose output the lanes and the slot register share
   * - IDLE
     - Table port
     - STATUS
     - ``sdm_sync``
   * - Request
     - Slave
     - Table port
     - ``sdm_sync``
   * - Acknowledge
     - Table port
     - Slave
     - ``sdm_sync``
   * - Command, staging word
     - Slave
     - Table port
     - Held, taken after the synchronized request rises
   * - Result bit, capture register
     - Table port
     - Slave
     - Held, taken when the synchronized acknowledge rises
   * - ``core_rst_n``
     - Port, asynchronous
     - ``core_clk`` and ``hclk``
     - ``sdm_reset_sync``, then ``sdm_sync``
   * - Core out of reset (``core_ready``)
     - Core reset (``core_clk``)
     - Slave (CORE_RESET)
     - ``sdm_sync``
   * - Noise words
     - Slave, write port
     - Noise register, read port
     - Two-clock memory, never written while it can be read

Each of these paths, and each path from the asynchronous
``core_rst_n``, is bounded in the SDC by ``set_max_delay
-ignore_clock_latency`` of one period of the receiving clock, with
``set_false_path -hold``. Held data are taken at least two receiving
periods after they are launched, so that bound keeps them settled.

Resets
~~~~~~

In each clock domain ``core_rst_n`` passes an ``sdm_reset_sync`` and then
an ``sdm_sync`` before any other register uses it. The reset
synchronizer asserts its output asynchronously, releases it on the
second clock edge, and is bypassed by ``test_mode``. Its output can
change at any moment on assertion, so it must not reach ordinary
synchronous logic. A state machine that took it directly could see the
assertion in some flops and not in others, and a waiting table command
could then end with no state active and hold the bus for good. The
``sdm_sync`` output changes only on a clock edge and is the reset that
the other registers use. On ``core_clk`` it resets the valid pipelines
of the lanes and tiles, the RUN and request synchronizers, the table
port and ``east_valid``. On ``hclk`` it sets CORE_RESET.

The ``hclk`` side alone cannot tell when the core has left reset,
because the core is released only by edges of ``core_clk``, which may
be stopped. The register ``core_ready`` on ``core_clk`` is cleared
asynchronously by the reset synchronizer's output and takes the
``sdm_sync`` output at each edge, so it is 0 from the assertion of
``core_rst_n``, before ``core_clk`` has first run too, and is set one
edge after the core's reset is released. An ``sdm_sync`` brings it to
``hclk``, and CORE_RESET is 1 while either side shows the core in
reset. A table command sent earlier would raise its request while the
table port is in reset, and the port, which waits to see the request low
after its reset, would take it for one left from before the reset and
never answer it.

Apart from the reset synchronizers and ``core_ready``, every register
has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. The datapath registers have none.

``hresetn`` resets the slave synchronously and directly. AHB releases it
on an ``hclk`` edge, so it needs no synchronizer, and the slave takes a
transfer whose address phase is sampled at the first edge after the
release.

What each reset alone does at every port and register is given in the
interface document, section Resets. Its cycle counts follow from this
structure. After ``core_rst_n`` falls the ``sdm_sync`` passes the
assertion after two edges, so the valid registers, and ``east_valid``,
are cleared at the third. After ``core_rst_n`` rises the reset
synchronizer releases at the second edge and the ``sdm_sync`` at the
fourth. The RUN synchronizer, held clear until then, shows RUN after the
sixth edge and the lanes' own copies of it after the seventh, so the
first group accepted is the one sampled at the eighth. ``core_ready``
is set at the fifth edge, and CORE_RESET clears at the second ``hclk``
edge after it, but never before the ``hclk`` side's own ``sdm_sync``
releases at the fourth ``hclk`` edge after ``core_rst_n`` rises. With
``test_mode`` at 1 the reset synchronizer is bypassed, so the
``sdm_sync`` releases at the second edge and the first group accepted
is the one sampled at the sixth. The core then sees only the
edges at which ``core_rst_n`` is low, and a pulse that spans no rising
edge of ``core_clk`` has no effect.

Stale acknowledge
~~~~~~~~~~~~~~~~~

A fabric reset can cut a command short while the table port is still
working on it. The slave then leaves reset with its request low, while
the port's acknowledge has yet to rise or to fall. A new command sent at
once could reach the port before it had seen the request low, and the
old acknowledge would then end the new command with the old command's
data. After ``hresetn`` the slave therefore holds the first table
command until 16 ``hclk`` cycles (40 ns) have passed since the release
and it sees the acknowledge low.

The table port's longest time from a request to its acknowledge being
seen low again is about 25 ns. It takes up to 3 core cycles to see the
request, up to 13 to carry out the command (eight slices and the table
access) and 3 to see the request fall, and the slave takes 3 ``hclk``
cycles to see the acknowledge low, which gives 19 x 0.9275 ns +
3 x 2.5 ns. The wait covers a command whose
acknowledge has not yet risen, and the check of the acknowledge covers
one whose acknowledge is still high.

Clock gating
------------

Datapath registers are clocked through an ``sdm_clock_gate``
(``ICGx1_ASAP7_75t_R``) per group. A gate is enabled by the valid that
its registers' stage loads at the same edge, which is the valid of the
stage ahead and is known a cycle early. A register is therefore clocked
exactly when a symbol enters it, the first symbol after a gap included,
and holds its value otherwise. This is why ``east_llr`` holds its last
value while ``east_valid`` is 0.

The west input register is the exception. Its gate follows the lane's
own copy of RUN, and the register is loaded in every cycle while the
block runs. An enable from the ``west_valid`` port would cross up to
350 um of die to a gate whose clock pin arrives about 200 ps ahead of
its registers, and it missed setup there (run record Top back-end). The
valid register says which contents count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated registers
     - Enable
   * - Tile
     - Each stage, edges 2 to 8
     - The valid loaded at that edge
   * - Feeder, each lane
     - West input register
     - The lane's own copy of the synchronized RUN (``running``)
   * - Feeder, each lane
     - Table register set: write data
     - The lane's load enable from the table port, for the eight
       cycles of a write
   * - Feeder, each lane
     - Table register set: address
     - The lane's enable from the table port
   * - Feeder, each lane
     - Sample delay register
     - The lane's valid of edge 0
   * - Feeder, mid-height
     - Slot register, noise register
     - The valid loaded at the same edge
   * - East column, each lane
     - East output register
     - The tile's ``east_valid``
   * - Table port and slave
     - Write, capture and staging registers
     - Their load conditions

The valid pipeline is not gated, nor are the synchronizers and state
machines. ``test_mode`` opens every gate through its test enable, so
that every flop shifts in ``shift``.

Clock distribution
------------------

The core clock enters at mid-height on the west edge and is carried
to the lanes by a spine that the flow builds itself
(``flow/gondola_sdm/clock_spine.tcl``). From the port it crosses the
table column in the channel between tables 3 and 4, runs east to a
split in the channel between tiles 3 and 4, and from there to a root on
each side of the tile column, in the feeder channel and in the east
channel. On each side a binary tree of ``BUFx16f_ASAP7_75t_SL``, its
buffers at most 100 um apart, reaches one node per lane at the height
of that tile's clock pin. Every node lies at the same wire length from
the port, and on the tree stage's estimates the sixteen lane nodes
arrive within 6 ps of each other (340 to 346 ps at SS, 239 to 243 ps at
FF). Each tile hangs on its lane's west node by a buffer beside its
clock pin. Below each node a lane tap drives that lane's clock gates
and free registers on that side, and one more tap on each side, from
the side's root, drives the table port and the noise feed at
mid-height. The tree builder builds only below the taps.

The tree builder puts clock gates and free registers on separate trees
that part at the root, and pads one of them there. Before the tree is
built, the free registers are therefore gathered under tap buffers, one
for each side of each tile, by the tile they stand beside, as the scan
chains group them (section Test). Each such tap hangs on its own lane's
tap on that side, and each clock gate on the tap nearest to it, so that
every sink of a lane tap is a gate or a tap. The spine's nets are held,
so that no later repair buffers them again.

After the tree is built, delay buffers pad the tree to its latest leaf
at SS, a tile's pin counted with its insertion delay (159 to 197 ps in
its views) and a hung memory's pin with its advance. The padding is
placed as high as it can be shared: first at each lane tap, by the
latest gate or free leaf below it, then at each clock gate, then at each
leaf that is still early. Padding at a lane tap stands in for spine
delay, so it is made of the spine's own buffer, about 16 ps each at SS,
up to 20 of them, and keeps its ratio to the spine from SS to FF. With
``BUFx4f_ASAP7_75t_L`` there, the middle taps' registers arrived up to
50 ps ahead of the lanes' at FF, and the port registers missed their
target at FF (39.2 ps). Below the taps a pad is a
``BUFx4f_ASAP7_75t_L`` of about 21 ps at SS, and a leaf's last pad is
the cell that the tree builder chose for the leaf's driver. The tables
and the noise table are hung on the tree 120 ps ahead of the registers'
mean (section Table input hold).

The padding reads the placement estimate, and the routes part from it
by branch. On the trial of release 1.1 the west half of the spine
detoured round the crowded middle of the feeder channel, beside the
noise table, so that on the global routes the west nodes of lanes 0 to
3 arrived about 70 ps and those of lanes 4 to 7 about 27 ps later than
estimated, and the east nodes 9 ps later, where the placement estimate
had all sixteen within 6 ps. That routed top missed two targets below
at SS: the port registers stood 41.6 ps from the mean, and the free
registers of the lanes spread over 67.2 ps. Whether the spine detours
changes with the cells around it: routes made before the tree's hold
repair took no detour. A second pass of the padding on the global
routes, inside the global-route stage, brought the same routes to
11.6, 21.5 and 25.6 ps, but the router's incremental runs on routes
read back from the database stopped with a heap underflow (GRT-0183),
so release 1.1 keeps the single pass and misses these targets: its
release run read 41.6 and 67.2 ps at SS, and a spread of 56.6 ps
within the lanes' free registers at FF (run record Tile area recovery,
release 1.1, Clock spread and Release run).

After release 1.1 the flow pads the tree a second time in the session
of the global-route stage's first routes: it reads the arrivals on
those routes, adds pads in the same order and with the same buffers,
moves only the new pads in legalisation, routes their nets
incrementally, and reads the constraints again so that OpenSTA takes
the pads into its clock network; the stage then repairs on those
routes. On a build of the release's top the stage's final routes read
14.1, 22.4 and 26.8 ps, with setup -6.1 ps at SS and hold +7.0 ps at
FF.

The detailed routes part from the global ones once more: on that
build's routed and extracted top the port registers stood 28.5 ps from
the mean and all registers spread over 61.9 ps, within their targets,
but the lanes' address registers spread over 50.0 ps, on the target,
since the west half of the spine's detour came out about 20 ps shorter
than on the global routes and the lanes padded to meet it arrived
late. So the change stage on the routed database trims the clock last,
by threshold flavour alone, so that no wire moves: each round it reads
the three figures at the slow corner on the routed parasitics, takes
the one furthest over its target less 5 ps, tries each cell on the
clock path of the register that sets it at the early end one flavour
slower and at the late end one flavour faster, leaving out the cells
that the two paths share, and keeps the single swap that lowers that
figure most, where setup at SS falls short by no more than before. The
stage's own hold and setup repair follow it. On the same routed build
three buffers went from SLVT to LVT (the spine's west node of lane 1
and the first tree buffers below lane 1's west tap and below lane 0's
sample gate), and
``make clock_spread`` read 27.7, 43.5 and 61.9 ps at SS and 21.8, 23.8
and 38.1 ps at FF, with the flow's setup and hold as before the trim
(run record Tile area recovery, release 1.1, Clock spread).

A register clock pin that the stage's swaps leave over 50 ps at TT
gets a ``BUFx4_ASAP7_75t_SL`` beside it, and the buffer's two nets are
routed again. Its driver is then SLVT already, and the wire to the pin
sets the slew. The detailed router reads the guides of every net in
that step and routes the whole top again. In release 1.2 the tree builder had hung ``east_valid``
64 um from its leaf driver, at 61.4 ps against sign-off's limit of
60 ps. With the buffer the top's highest clock-pin slew at TT was
31.5 ps (run record Release 1.2, Clock slew at ``east_valid``).

A hop between two registers shares the spine down to the node where
their paths part. The nodes and their arrivals on the tree stage's
estimates are:

.. list-table::
   :header-rows: 1

   * - Registers of the hop
     - Parting node
     - Arrival there at SS
     - At FF
   * - One lane, one side, or a tile and its lane's west registers
     - the lane's node
     - 340 to 346 ps
     - 239 to 243 ps
   * - Lanes 0 and 1, 2 and 3, 4 and 5, or 6 and 7, one side
     - eighth node
     - 312 ps
     - 219 ps
   * - Lanes of one half (0 to 3 or 4 to 7), one side
     - quarter node
     - 249 ps
     - 175 ps
   * - Lanes of the two halves, one side, or a middle tap and a lane
     - the side's root
     - 135 ps
     - 90 ps
   * - The two sides, or a tile and its lane's east registers
     - the split
     - 102 ps
     - 68 ps

The part below the parting node is what the 5% derates act on in a
hold check. Scan chains change clock group only between groups, and
where a chain passes between the two halves of a side or between the
sides it does so once (section Test).

``hclk`` has a tree of its own, padded in the same way, which reaches
the AHB slave's control at the north end of the east column and its
staging and capture registers at mid-height beside the table port. The
noise table's write clock is hung on it 120 ps ahead of the ``hclk``
registers' mean, as the tables are on the core clock.

.. list-table::
   :header-rows: 1

   * - Target at SS and at FF, routed
     - Value
   * - Arrival of every register that a west or east port reaches,
       from the mean arrival of all the top's ``core_clk`` registers
     - 36.4 ps at most, 10 ps inside sign-off's 5% of the period
   * - Spread of the top's ``core_clk`` registers within one group
       (one clock gate's registers in all lanes, or the free registers
       of one unit)
     - 50 ps at most
   * - Spread of all the top's ``core_clk`` registers
     - 80 ps at most

``flow/clock_spread.tcl`` measures all three in a session of one
corner, with the mode's constraints read after the tree. ``make
clock_spread`` runs it at SS on a stage's database, ``make checks``
runs it on the final top at SS and at FF, and each fails when any
target is missed. The first routed
top had its port registers 35.5 ps before and 45.4 ps after the mean,
and all registers within 114 ps, with the free ``east_valid`` register
latest and the east output registers earliest.

Test
----

The design has full scan. Synthesis maps every flop apart from those of
the reset synchronizers to ``DFFHQNx1_ASAP7_75t_R``, and the scan step
replaces each with ``SDFHx1_ASAP7_75t_R``. The
ASAP7 scan flops have only an inverted output (QN), so every flop of a
chain inverts, and a chain of n flops delivers ``scan_in`` inverted n
times. The scan shift simulation expects that.

The chains are stitched by location after placement, separately for
each clock domain. Each tile has two chains, stitched in the tile's own
flow and brought out to the top's scan ports. The top has three
``core_clk`` chains and one ``hclk`` chain. Their bits on ``scan_in`` and
``scan_out`` are given in the interface document, section Test ports.
Each top chain takes its flops in clock groups, a group being the flops
of one clock gate, or the free flops, beside one tile on one side of the
tile column. It runs through the west side's groups from south to north
and back through the east side's, each group in height order, and is
turned round so that it begins at the flop nearest its ``scan_in`` pin
and ends at the flop nearest its ``scan_out`` pin. A shift path then
crosses between clock branches only where a chain passes from one group
to the next: 98 times in 4,295 scan hops on the release placement of
1.0, where a serpentine over columns crossed 474 times. A chain whose
flops all lie on one side goes north over every other group and comes
back south over the rest, so that it has no turn from the north end to
the south end: in 1.0.1 a single pass left one hop of about 700 um
there, and on the trial placement of 1.1 the longest hop between flops
is 273 um, with 104 hops between clock branches in 4,295 (run record
Tile area recovery, release 1.1, Top layout). A serpentine alone ended chain
18 at mid-height, 473 um from its pin on the south edge, and missed the
functional mode's budget for the chain ports by 28.7 ps (run record
Top rebuild after freeze). No chain ends on a synchronizer's first stage, so that ``scan_out`` never
carries a flop that can be metastable in operation. In ``shift`` both
clocks run at 100 MHz.

The reset synchronizers' flops use an asynchronous clear
(``DFFASRHQNx1_ASAP7_75t_R``) and are not scanned. ``test_mode``
bypasses them, so in test the reset that the rest of the design sees
comes from ``core_rst_n`` through the scanned ``sdm_sync`` flops.

Test plan
~~~~~~~~~

The testbench ``gondola_sdm_tb`` drives and reads only the top's ports.
It holds a bit-exact model of the arithmetic and a copy of every table
and noise word that it has written. In every run it checks:

- every accepted group on ``east_llr`` against the model, in order and
  exactly 9 cycles after it was sampled, and that no group comes out
  that must not be accepted around a RUN change or a core reset
  (interface document, sections Where requests meet and Resets)
- that ``east_llr`` holds its value while ``east_valid`` is 0, with
  ``test_mode`` at 0
- the AHB-Lite responses: zero-wait OKAY for register accesses, the
  two-cycle ERROR, the refusals and their cycle count, ``ahb_hrdata``
  at 0 outside the last cycle of a read, the outputs during
  ``hresetn``, and no table command ended OKAY in the 16 cycles after
  ``hresetn`` rises
- that STATUS never shows IDLE before the last accepted group has left
  ``east_llr``, and CORE_RESET within its stated cycle counts.

Each run is one test name in the bench's plusargs of ``design.json``
and of the tile's design description, which sign-off runs on the RTL
(bench, coverage and mutants) and on the netlists (gate-level
simulation). The runs together take 4.5 s of simulation on the RTL,
within the 40 s allowed.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it checks
     - Result
   * - ``workload``
     - All 256 cells of the standard table in every lane and the default
       noise words, then 4,000 cycles at full rate. Gives the throughput
       (``FIGURE symbols_per_cycle``) and one latency for every group
       (``FIGURE latency_cycles``)
     - PASS: 8 symbols per cycle, 9 cycles
   * - ``random_tables``, seeds 1 and 2
     - 40 cells of standard and random words, masked writes that leave
       the lanes different, random noise words with every kind of
       scale, 70% traffic with samples near the region edges, and RUN
       stopped and restarted
     - PASS
   * - ``edges``
     - The committed test vectors against the bench's model at
       CANDIDATES and at 16 slots, the cases of review findings R1 and
       R4, saturated and zero weights, scales 0 to 63, empty hypotheses,
       unused slots, and boundary samples at full rate
     - PASS
   * - ``gaps``
     - Single groups after 1 to 20 idle cycles: after RUN rises, after a
       core reset with RUN at 1 (the group sampled at the seventh edge
       after the release is ignored and the one at the eighth
       accepted), and after RUN rises again
     - PASS
   * - ``registers``
     - The access rules of every register, reserved bits, every ERROR
       case, a CTRL write in the first cycle after the power-on
       ``hresetn``, table writes with several masks, reserved command
       bits, noise words by halves, a noise read and a table read back
       to back in both orders with every CAPTURE register checked, and
       cycles that are not transfers
     - PASS
   * - ``run_change``
     - RUN stopped and started in mid-traffic, RUN at 1 for one and for
       two ``hclk`` cycles, and table commands and NOISE writes at once
       after a RUN change, refused by the slave or by the table port. A
       table write or read sent at once after RUN is set and cleared in
       back-to-back transfers, from idle with symbols on ``west_valid``,
       at eight phases of the two clocks, so that at some of them only
       the table port can refuse it (section Mutants). A refused command
       changes no table and no capture word, and the groups accepted
       before the next command are demapped from their own cells
     - PASS, the RUN-pulse commands on the RTL only
   * - ``noise_guard``
     - NOISE writes after a CTRL write that leaves RUN at 0, from idle:
       ERROR when the data phase starts 0 to 6 ``hclk`` cycles after the
       CTRL write ends, OKAY at 7 cycles and later. NOISE writes at once
       and up to 6 cycles after RUN is set and cleared in back-to-back
       transfers, with and without symbols, while IDLE still shows the
       state from before: ERROR. NOISE writes in the first cycle after
       ``hresetn`` and 8 cycles after it, held until 16 cycles have
       passed and then written. Every word is read back with a noise
       read (design review, finding R16)
     - PASS on the RTL
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic, for 10 cycles and for one,
       with STATUS during and after it. Commands refused and NOISE
       written in core reset. Core resets of 1 and 5 cycles at 12 points
       of a table write, each leaving its cells completely written or
       untouched. Table writes sent as a core reset begins, at 14 phases
       of the two clocks: a write whose request is still high when the
       table port leaves reset must end with ERROR and write nothing.
       Two table writes sent while ``core_clk``, stopped one and eight
       falling edges after ``core_rst_n`` fell, holds the core in reset
       after ``core_rst_n`` has risen: STATUS shows CORE_RESET, and each
       must end, not hold the bus, once the clock runs again, with its
       cells completely written or untouched.
       Then traffic over the cells written
     - PASS
   * - ``fabric_reset``
     - ``hresetn`` alone in mid-traffic, with a CTRL write in the first
       cycle after it. A table write in the first cycle after
       ``hresetn``, held until 16 cycles have passed. ``hresetn`` in each
       cycle of a table write, and a table read cut short followed by a
       read of another cell (stale acknowledge)
     - PASS
   * - ``test_mode``
     - ``test_mode`` at 1 and ``scan_en`` at 0 under traffic: the same
       LLRs and latency as in the functional mode, and, since every
       clock gate is then open, the idle cycle behind a group reloads
       the pipeline, so ``east_llr`` no longer shows that group. Only
       groups with some LLR other than 0 and +-31 are judged, because
       the unread table and noise words of an idle cycle are undefined.
       Core resets seen at one edge, three times, and one of 5 cycles,
       after which the first group accepted is the one sampled at the
       sixth edge (section Resets)
     - PASS

Every result is that of sign-off's bench check on the RTL and of its
gate-level simulation on the synthesized and final netlists, at both
levels, in the release run at commit 29eb4e6 (run record Top rebuild
after freeze, Release run at 29eb4e6). ``noise_guard`` and the
RUN-pulse commands of ``run_change`` came with the bench of commit
6e7bca7 (run record Bench noise guard).

Gate-level runs
~~~~~~~~~~~~~~~

Sign-off's gate-level simulation repeats every run of the list on the
synthesized and on the final netlist of each level, from three random
starts and from all ones. At the top the tiles are simulated as their
RTL, and at the tile its netlist takes the place of the tile's RTL. No
separate list of runs is kept for it, so it always includes
each reset alone in mid-traffic (``core_reset``, ``fabric_reset``),
the first access after each reset (the first group accepted after
``core_rst_n`` in ``gaps`` and ``core_reset``, the first register access
and table command after ``hresetn`` in ``registers`` and
``fabric_reset``), and the sustained workload with its latency and
throughput.

Mutants
~~~~~~~

Sign-off draws one-bit mutants of the RTL and requires the runs to
catch 26 of 30 over all modules and 14 of 20 in control logic, at each
level. A mutant that survives is answered by a test at the ports, never
by a change of the design. The results are those of the sign-off of
release 1.2 at commit 711d6a2.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught
     - Survivors
   * - top
     - 29 of 30, and 19 of 20 in control logic, with one more set aside
       by sign-off's rule for a table's idle pins
     - Bit 1 of the second partial-product row of ``sdm_square``,
       inverted at the first adder (3); the case match for ``ACCESS``
       inverted in the logic of the table port's slice count (95)
   * - tile
     - 29 of 30, with 4 more proved equivalent, and 3 of 3 in control
       logic
     - Pin A of the ``a & c`` gate of bit 20 of the fourth carry-save
       level's majority held at 1 in weighted term 7 (12)

Survivor 12 is equivalent in the logic of the later carry-save level
that it feeds, and the sign-off bench does not catch it. The exhaustive
test of the weighted terms (``tests/test_distance.py``) does: it fails
at level +72.

Survivor 3 cannot be caught by any test. That bit is always 0, and a
square is 0 or 1 modulo 4, so bit 1 of the sum is 0 as well. The
inverted bit therefore only sets bit 1 of the sum, without a carry, and
that bit is cleared before the square leaves the module.

Three mutants of the RTL after freeze survived the earlier bench. The
NOISE guard after a CTRL write, lost either from the refusal or from
the restart of its count, lets a NOISE write pass at once after a CTRL
write that leaves the block idle, and ``noise_guard`` expects ERROR
there. The table port's refusal lost from the logic of its table
enables writes no cell, because the write flag still follows the
refusal, but leaves the enables of the refused command set. The tables
it names then stay at the command's ADDR, and the next symbols read
that cell instead of their own, which ``run_change`` sees in their LLRs.

Only a command sent at once after a short RUN pulse reaches the table
port while the port must refuse it, and only while the slave still
sees IDLE. Let the first core edge after the ``hclk`` edge that ends the
write of RUN=1 come d later. The port's IDLE register falls at the third
core edge, d + 1.855 ns after that ``hclk`` edge, and the slave's
synchronizer shows the fall when the command is judged only if the next
``hclk`` edge, 2.5 ns later, samples it. For d above 0.645 ns (70% of a
core cycle) the slave therefore takes the command, and the table port
refuses it because its last symbol is fewer than 10 core cycles old.
``run_change`` sends the command at eight phases of the two clocks,
and three of them reach the table port.

Survivor 95 inverts the match of the ``ACCESS`` state in the logic of
the table port's slice count. A count left uncleared at the table
access would show after a noise read, which takes one slice where a
table read takes eight and brings the count back to 0: the next table
read would end early with its word shifted. ``registers`` reads a table
word whose eight slices all differ right after a noise read, and a copy
of the RTL without that clear fails it (bench of eebbb2e). The mutant
itself still survives the bench with that check (sign-off of release
1.2). By reasoning it clears the count in the other states instead, so
that the count is 0 whenever a fetch starts; this is not shown by a
proof.

Mutant 103 removes the reset of ``core_ready``. The core's reset
reaches ``core_reset_n`` through the two stages of an ``sdm_sync``, so
without its reset ``core_ready`` takes 0 only at the third rising edge
of ``core_clk`` after ``core_rst_n`` falls. It keeps its old value when
the clock stops sooner after a core reset begins, and is unknown at
power-up until the clock has run. The ``core_reset`` run stops
``core_clk`` one falling edge after ``core_rst_n`` falls and expects
CORE_RESET at 1 once ``core_rst_n`` has risen, and catches the mutant.
The project's four-state reset simulation (``checks/reset_xcheck.py``,
case ``rtl_top_stopped_clock``) releases ``core_rst_n`` from power-up
with ``core_clk`` stopped and reads STATUS on the bus. CORE_RESET must
read 1 before ``core_clk`` has run and 0 once it has run for 30 ``hclk``
cycles. It reads X on the mutant and 0 on the RTL before release 1.2,
and the case fails on both.

Two faults are seen only with ``test_mode`` at 1, and the ``test_mode``
run catches both. A stage clock gate whose test pin is inverted is
always open in the functional mode, where its stage reloads the values
it already holds. The second flop of the RUN synchronizer without its
reset is cleared one edge late, which only a core reset seen at one
edge can show.

Floorplan
---------

Top
~~~

Every space between two hard blocks of the top, and the space between
the table column and the tile column, is a channel of at most 12 um.
The candidate tables are 84.0 um tall, and the tile's outline is as
tall as a table (section Tile), so the eight lanes stand at one pitch,
each tile level with its own table. The lane pitch is the table's
height plus a channel, less what the placement grids take: the tiles
stand on a 0.192 um grid, and a pitch of 96.0 um would leave 12.030 um
between tiles, which are 83.970 um tall, so the tiles are 95.808 um
apart (11.838 um between them). Each table is centred on its tile and
lands on its own 0.048 um grid with its south edge level with the
tile's, 11.808 um from the next table. The table is 0.030 um taller
than the tile, so the offset between a tile's centre and its table's
is 0.015 um in every lane. The read data
therefore cross the channel straight into the tile's west pins. From
west to east the top has five columns.

.. list-table::
   :header-rows: 1

   * - Column
     - Width
     - Contents
   * - Table column
     - 33.25 um
     - The eight candidate tables, lane 0 at the north, mirrored so that
       their pins face east, each level with its tile
   * - Channel
     - 12 um
     - Each lane's feeder and table register set beside its table. At
       mid-height the noise table, the slot and noise registers, the
       ``core_clk`` reset synchronizers and the table port
   * - Tile column
     - 76.41 um
     - The eight tiles, 11.838 um apart
   * - East channel
     - 10 um
     - Routes from the tiles' east pins
   * - East column
     - 26 um
     - Each lane's east output register beside its tile. At the north
       end the AHB slave and every other ``hclk`` register

The die is 159.820 by 768.960 um (122,895 um\ :sup:`2`), 4.81 times as
tall as wide. The core's height is sized for eight lanes of the
table's height with 12 um channels and 5.4 um at each end, 766.80 um,
which is a whole number of rows. Tile 0 stands at 678.528 um, its
north edge 5.35 um below the core's, and tile 7 at 7.872 um, 6.79 um
above the core's south edge, since each tile lands on the tracks of its
pins. The width is the sum of the columns, and
the core margin is 1.08 um all round. The columns are 11.990 um apart,
because the tiles stand on the tracks of their pins. The noise table
(6.08 x 16.8 um) stands in the middle of the channel between the
columns at mid-height, 2.96 um from each column, which leaves no space
wider than 12 um next to it. The aspect follows from these columns and
is not padded. The requirements ask for about four times as tall as
wide, and a narrower tile makes the top taller for its width, since
the height is set by the tables and the width partly by the tile.

The top's own logic synthesizes to 11,289 cells, 4,220 of them flops. Cell rows end
2.16 um from every macro, so the channel holds a row 7.7 um wide beside
each table, and the 11.8 um between two tables holds 33 um wide rows. The
feeder's registers of each lane, about 330, fill about a third of that
row beside the lane's table. The table port lies at mid-height, where the two read-back chains meet
and the write data start, and the placer brings the AHB slave's staging
and capture registers, which are on ``hclk``, there too. The outline
follows the memories, the tiles and the channels, not the top's cell
area.

``fakeram7_256x256`` is 33.25 x 84.0 um and has all its pins on one
edge, on M4: read data in the lower 37 um, write data above them and
the address, enables and clock at the top. Mirrored about its vertical
axis, that edge faces east, so the read data cross the channel into the
tile's west pins. A table's read band starts level with its tile's
south edge in every lane, so the read wires need no jog along the
channel.

The memories block M1 to M4. Each lane's 32 sample pins lie on the west
edge beside its table and run over it on M6. Top signals route up to M7,
which also crosses the tiles, since the tiles stop at M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``west_sym``, each lane beside its table. ``core_clk``,
       ``core_rst_n``, ``west_valid`` and ``west_slot`` at mid-height
   * - East
     - ``east_llr``, each lane beside its tile. ``east_valid`` at
       mid-height. Each tile's ``scan_in`` and ``scan_out`` bits level
       with the channel under the tile
   * - North
     - ``hclk``, ``hresetn`` and the AHB ports
   * - South
     - ``scan_en``, ``test_mode``, and bits 16 to 19 of ``scan_in`` and
       ``scan_out``

A tile's chain ports stand beside it because a chain output carries
the last flop's state in the functional mode too, and tile 0's output
missed its 100 ps outside budget by 75 ps across the die to the south
edge.

Tile
~~~~

The tile is near-square, and its die is no taller than a candidate
table. The plan's estimate of 27,000 cells holds about 2,000 flops of
0.36 um\ :sup:`2` and otherwise mostly adders, comparators and
multiplexers below 0.1 um\ :sup:`2`, about 0.10 um\ :sup:`2` a cell
on average. The 2,700 um\ :sup:`2` of cells at the starting
utilization of 52% need 5,200 um\ :sup:`2`, a square of 72 um. The
flow derives the outline from the synthesized area at that
utilization, with the die's height held to the table's 84.0 um so that
every tile stands level with its table (section Top). The core then
has 303 rows of 0.27 um, 81.81 um, inside a 1.08 um margin, and its
width is the cell area after the scan swap divided by 52% and by the
core's height, rounded up to whole sites of 0.054 um.

At CANDIDATES = 8 the tile synthesizes to 25,467 cells, with
3,156.7 um\ :sup:`2` after the scan swap, so the core is 74.250 by
81.810 um and the die 76.410 by 83.970 um, 1.10 times as tall as wide
(run record Tile area recovery, release 1.1). Release 1.0.1's tile, of
34,710 cells, was 88.776 um square.

The tile uses M1 to M6 for signals and supplies. Its inputs are on the
west edge, its LLRs on the east edge and its test pins on the south
edge. At CANDIDATES = 8 the west edge carries 208 inputs besides
``core_clk`` (32 sample, 128 candidate and 46 noise bits, ``west_valid``
and ``core_rst_n``) on M4 and M6, whose 84 um offer about 1,750 and
1,300 tracks, so the pins are no constraint. The data flow runs west to
east: the distances and the weight register near the inputs, candidate
assembly next, the min-reduction network at the centre, and LLR forming
beside the east edge. The network's per-layer track usage is recorded
in the tile's run record.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The tile's grid uses M1 to M6, and its supply pins are M6 straps. The
top's grid rises to M8 and M9 and reaches the tiles' straps and the
memories' M4 supply pins. Sign-off feeds each rail at bump positions on
a 50 um pitch, not over every strap.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The tile takes 1.0%, from its own pins, and
the top 2.0%, from the bumps to the tile and memory pins. The top takes
the larger share because its grid carries the current of all eight
tiles and nine memories, while a tile's grid carries its own current
over 84 um.

.. list-table::
   :header-rows: 1

   * - Consumer
     - Power counted
     - Source
   * - Candidate table, each
     - 5 mW
     - About 3.0 mW from its Liberty clocked at 1.078 GHz, and 2.0 mW
       added in the sign-off configuration
   * - Noise table
     - About 4 mW
     - Its Liberty, which already exceeds the stated 1 mW, so nothing is
       added and its share of the drop is pessimistic
   * - Tile, each
     - Its own sign-off power
     - The tile's sign-off under the sustained workload
   * - Top's own cells
     - The top's analysis
     - The top's sign-off under the sustained workload

A tile's Liberty view carries no power tables, so the top's analysis
would otherwise see the tiles draw nothing. Each tile's power is taken
from its own sign-off under the sustained workload into the top's
IR-drop analysis, and the top's total is checked to include eight
tiles. The memory figures rest on the kit's typical-only models and are
estimates.

The top's densest load is the clock trunk in the channel at mid-height,
where the tree's buffers and the tiles' clock pads draw about twice the
die's mean power density. The drop there is set by the straps nearest
the rails, not by M7, so the core grid carries M5 straps every 2.7 um
and M7 straps every 16.2 um, which leaves M7 over the channel to its
vertical signals. The tiles have M7 straps of their own every 5.4 um.

Budgets
-------

Stage budget
~~~~~~~~~~~~

At SS a stage from register to register has about 715 ps for logic and
wire.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 927.5
   * - Clock to output of ``SDFHx1_ASAP7_75t_R``
     - -115
   * - Setup
     - -33
   * - Setup uncertainty
     - -28
   * - Clock skew and OCV on the clock, about
     - -37
   * - Logic and wire, about
     - 715

This is the delay that the timer sees with the 5% late derate, about
680 ps before it. The line for skew and OCV holds where the two
registers share most of their clock path, as inside a tile. Between two
leaves of the top's padded tree it is a tenth of the clock path that
they do not share plus the residual skew of up to half a pad, which is
more for registers that part near the root. Between edges 3 and 4 a
weighted term passes a Booth row select of two gates, four carry-save
levels of two gates each, a 26-bit Brent-Kung adder of about 11 levels
and the saturation of three, about 24 logic levels, and each weight bit
drives 64 row selects through about two levels of buffers. That fits on
LVT and not on RVT. After placement that stage sets the tile's worst slack, +1.3 ps,
with 0.1% of the tile's cells on SLVT (run record Tile area recovery,
release 1.1).

Table read
~~~~~~~~~~

A candidate table's read takes 218 ps in its Liberty, 240 ps with the
10% derate of a typical-only view. The word then has
927.5 - 240 - 33 - 28 - 37 = about 590 ps (less the read, the flop's
setup, the setup uncertainty and the clock skew and OCV of the stage
budget) to cross the channel and reach the tile input register, which
the tile's ``west_cand`` budget divides between the levels. The tables'
clocks arrive 120 ps ahead of the registers' mean (section Table input
hold), which gives the read path 120 ps more that this figure leaves
out.

Table input hold
~~~~~~~~~~~~~~~~

The tables' inputs need 50 ps of hold at every corner, 55 ps derated,
and 63 ps with the hold uncertainty. A register driving them directly
gives about 45 ps at FF. Rather than a hold buffer on each of the
about 2,100 nets (the 256 write-data nets and the address, chip enable
and write enable of each table, from its own lane's registers), each
table's clock pin is taken off the clock before the tree is
built and hung on it afterwards through a buffer of its own, from the
nearby tree net whose arrival is closest to 120 ps ahead of the
registers' mean at SS. The tree's delays shrink to a little over half
from SS to FF, so about 65 ps of the advance is left at FF. A register
beside the pin is 18 ps short of the 63 ps on its own (45 ps), so the
advance leaves the inputs about 47 ps of hold to spare before any skew
between the table's clock and its registers. An advance of 60 ps, as in
the earlier layouts whose write data came from mid-height over long
wires, left about 30 ps at FF and took about 6,900 hold buffers (run
record Top rebuild after freeze). The advance covers the hold and costs the same on the
tables' input setup, where the write data and addresses have several
hundred picoseconds to spare, and it gives the read path the same time
back. The advance is counted from the mean of all registers, not from the
registers that drive each table. Those are the lane's own table
registers, whose leaves are padded to the common arrival with the rest
(section Clock distribution), and the arrivals reached are listed in
the clock tree report of the top's run record. Hold repair fixes what the advance leaves. A
falling-edge launch was rejected, because it would leave only
463.75 - 115 - 55 - 28 = about 265 ps for the table inputs.

Long nets
~~~~~~~~~

No signal net of the top runs unbuffered for more than 100 um, a rule
that the flow applies in placement and again in the repair on the global
routes. The routed second layout pass had 4 pins over the 320 ps slew
limit of the cells, all at the ends of nets of 111 to 273 um, which the
repair on the global routes had seen inside the limit, while about 1,800
read-back chain nets of about 96 um between lanes passed. The rule cuts
every net of the first kind. The resizer gives about 158 um as the
spacing of least delay for its repeaters, so the rule costs a little
delay on the longest nets, which setup repair sees.

Noise broadcast
~~~~~~~~~~~~~~~

The noise register at mid-height drives its 46 bits to all eight tiles.
Tiles 0 and 7 are centred 3.5 lane pitches (352 um) from mid-height, and
with the spread of their pins along the tile's edge and the way into
the channel the word travels up to about 400 um in one cycle.

Tile ports
~~~~~~~~~~

Every tile port is registered inside the tile, so every path across
the tile boundary runs from one register to another, and its budget
divides the cycle between the top and the tile. Budgets count from the
mean clock arrival at the registers, every minimum is 0, and they are
set in the tile's own sign-off configuration. The inputs are driven by
``BUFx4_ASAP7_75t_R``, which stands for the top's buffer at the
boundary, and the outputs are loaded with 5 fF, which covers up to 12 um
of channel wire and the receiving pin. The tile's part of an input path
is 927.5 - budget - 33 - 28 - 37 ps, and of an output path
927.5 - budget - 115 - 28 - 37 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - Top's part
     - Tile's part
   * - ``west_sym``, ``west_valid``
     - in
     - 300 ps
     - 115 ps clock to output of the lane's register beside the tile,
       then at most 12 um of channel, with ample margin
     - About 530 ps to the tile input register
   * - ``core_rst_n``
     - in
     - 300 ps
     - The synchronized reset from mid-height to tiles 0 and 7, about
       300 um of buffered M7 in about 185 ps after its register. This
       is the tightest input at the top
     - About 530 ps, in which the reset reaches the valid pipeline and
       through it the enable of every stage gate
   * - ``west_cand``
     - in
     - 460 ps
     - The table's 240 ps derated read, then about 220 ps for its output
       into the 12 um channel
     - About 370 ps to the tile input register
   * - ``west_noise``
     - in
     - 600 ps
     - 115 ps clock to output of the noise register, then about 485 ps
       for up to 350 um and a fanout of eight tiles
     - About 230 ps, so the weight register sits by the west edge
   * - ``east_llr``, ``east_valid``
     - out
     - 300 ps
     - At most 12 um of channel, the boundary buffer and the east
       register's 33 ps setup
     - About 450 ps from the tile output register to its pin

Each level is signed off against its own part, and the project's flat
timing run checks the whole path across the boundary.

Top ports
~~~~~~~~~

The west and east budgets come from the neighbours: carrier recovery
abuts the west edge and the FEC deinterleaver lies across a channel on
the east. The AHB hub is distant. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. For ``hclk``
the skew and OCV on the clock are taken as about 40 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - Top's part
   * - ``west_sym``, ``west_valid``, ``west_slot``
     - in
     - 370 ps
     - About 460 ps. The sample pins lie beside their lanes, and their
       wires cross the 33.25 um table on M6. ``west_valid`` enters at
       mid-height and reaches the valid register and the input gate of
       every lane, up to about 300 um away
   * - ``east_llr``, ``east_valid``
     - out
     - 465 ps
     - About 280 ps from the east output register to its pin beside it
   * - ``ahb_*`` inputs
     - in
     - 1.25 ns
     - About 1.1 ns from the north pins to the slave's registers
   * - ``ahb_*`` outputs
     - out
     - 1.25 ns
     - About 1.0 ns from the slave's registers to the pins

A path from an AHB input straight to an AHB output would have
2,500 - 1,250 - 1,250 - 75 ps, less than nothing, so every AHB output
comes from a register of the slave with no logic from an AHB input on
its way.

Sizes
-----

The planned 230,000 placed cells are 8 x 27,000 in the tiles and 14,000
of the top's own. The cell ceilings in the sign-off limits are twice the
estimates, 54,000 for the tile and 28,000 for the top. At most 32% of
the cells at each level are SLVT.

Choice of CANDIDATES
~~~~~~~~~~~~~~~~~~~~

CANDIDATES sets how many table slots the tile uses. Candidate assembly
and the min-reduction network grow with it, and the distance stages do
not. It starts at 12. After the first synthesis it is set, within 8 to
16, to the value that brings the tile nearest 27,000 cells, and it is
then frozen together with the reference model and the standard tables.
It was frozen at 8.
No logic is added to reach a size, and the throughput stays at eight
symbols per cycle. The value is the default of the define
``SDM_CANDIDATES``, and the tile is never instantiated with an
override.

The first synthesis of the tile, with the flow's own Yosys script on
LVT and RVT cells at the slow corner, gave these counts (run record
Tile first synthesis):

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 8
     - 34,710
     - 1,533
     - 3,790
   * - 12
     - 39,248
     - 1,951
     - 4,282
   * - 16
     - 44,877
     - 2,369
     - 4,870

The 16 weighted-term multipliers took about 23,000 cells whatever the
candidate count, so no value in the range reached 27,000. CANDIDATES is
therefore 8, the value nearest the estimate. At 8, a uniformly random
symbol has a different LLR from the full sphere list about 16% of the
time, against about 8% at 12, because fewer of each cell's candidates
are searched. Samples cluster near the constellation points in use, so
the figure is pessimistic.

Release 1.1 recovers that area without changing the function, the
latency or the pipeline's edges. Each weighted term multiplies the
weight by Booth digits that are recoded before edge 3, in four
carry-save levels and one adder (section Weighted distances), and the
synthesis script maps against a delay target of its own, since without
one it spent area on paths with slack. The tile then synthesizes to
these counts with the flow's own script (run record Tile area
recovery, release 1.1). CANDIDATES stays 8, the frozen value, although
with the smaller tile a value of 9 or 10 would now lie nearer 27,000
(about 26,700 and 28,000 cells, interpolated between 8 and 12) and
would search more of each cell's candidates.

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 8
     - 25,467
     - 1,645
     - 3,037
   * - 12
     - 30,484
     - 2,063
     - 3,590
   * - 16
     - 35,086
     - 2,481
     - 4,089

The digit register holds 112 more flops than the squared-error register
that it replaces. The tile at 8 is 6% under the plan's 27,000, and the
other two values remain above it. The placed size is given in the run
record and the README. Release 1.0.1's tile had 34,710 cells at
synthesis and 39,932 logic cells once routed, and its eight tiles and
the top together placed 340,173 logic cells.

RTL freeze
----------

The RTL is frozen at the state of the tile's signed-off layout and the
top's first routing (run records Tile back-end and Top back-end). No
stage was added, so the latency is 9 core cycles for every symbol, and
CANDIDATES is 8. The tile's outline at the freeze, 88.776 um square,
is a ceiling on its die area (7,881.3 um\ :sup:`2`) in its sign-off
configuration, and the outline of release 1.1, 76.410 by 83.970 um,
lies within it. From the freeze on, coverage runs
in continuous integration, and each RTL change cites the report, review
finding or failing test that needs it.

The following are settled by the runs and recorded there: the number
of hold buffers on the table inputs, the scan chain lengths, the shares
of LVT and SLVT cells, and the block's power and IR drop, which come
from the top's sign-off power and IR report.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Each change below leaves the latency and every LLR as they were. All
but the one of release 1.1 change only the top.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - Each lane holds its own table register set (write data, address,
       enable and write flags, read select) beside its table, one cycle
       after the table port's registers, kept apart through synthesis.
       The table port's command takes one more core cycle (state
       ``ISSUE``), and the port's central read select is gone.
     - Run record Top back-end, sections Routed timing and Second layout
       pass: the one write-data register set drove all eight tables'
       ``wd_in`` pins over about 600 um, routed parasitics read those
       paths 75 to 96 ps worse than the global routes, and 2,116 cells
       went to SLVT to close them.
   * - Each lane, the noise feed and the table port register the
       synchronized RUN once more (``running``), which qualifies
       ``west_valid`` and enables the west input register's clock gate.
       RUN therefore takes effect one core cycle later, and IDLE and the
       table port's refusal follow the registered copy as well.
     - The pending sign-off item flat timing, and run record Top back-end, section
       Routed timing: the enable of lanes 0, 1 and 7's sample clock gates
       came from the ``west_valid`` port at mid-height, up to 350 um
       away, to a gate whose clock arrives about 200 ps ahead of its
       registers, and missed setup by up to 13.4 ps in the flow and
       3.6 ps in the flat analysis.
   * - The table buses are 32 bits wide: a write sends the staging word
       to the lanes in eight slices, a read fetches it in eight slices
       over a 32-bit read-back chain, and a command takes eight more
       core cycles.
     - Run record Top rebuild after freeze, section Global routing: the
       rebuild's global routing overflowed on the vertical layers along
       the 12 um channel, where the 256-bit write bus and read-back
       chain ran the full height of the die with about 2,000 repeaters.
   * - After ``hresetn`` the AHB slave holds a CTRL write, as it holds a
       table command, until 16 ``hclk`` cycles have passed.
     - Design review, finding R31: with the 32-bit buses a table read
       cut short by a fabric reset repeats its reads until about 13 ns
       after its request, and RUN written at once after the release
       could reach the lanes by then, so the first groups would read the
       tables that the command still addressed.
   * - The AHB slave refuses a NOISE write in the 7 ``hclk`` cycles
       after a CTRL write, and after ``hresetn`` holds it with wait
       states for 16 cycles as it holds a table command.
     - Design review, finding R16: after RUN was set and cleared in two
       back-to-back transfers, a NOISE write could pass on a stale IDLE
       while the groups of that short run still read the noise table.

   * - Release 1.1: the tile's 16 weighted terms multiply the weight by
       radix-4 Booth digits of the squared errors, recoded between edges
       2 and 3, in four carry-save levels and one adder each. The
       register at edge 3 holds the digits (432 bits) in place of the
       squares (256 bits). No other logic changes.
     - Section Sizes: the 16 multipliers took about 23,000 of the tile's
       34,710 cells, and the eight tiles with the top placed 340,173
       logic cells against the planned 230,000.
   * - Release 1.2: CORE_RESET stays 1 until ``core_ready``, the core's
       own release brought to ``hclk``, is 1 (section Resets).
     - CORE_RESET followed ``core_rst_n`` alone and cleared while a
       stopped ``core_clk`` still held the core in reset. A table
       command then passed the slave's check, its request was taken by
       the table port for one left from before the reset, and the
       command held the AHB bus until the next reset. The testbench's
       ``core_reset`` run stops ``core_clk`` in reset to show it.
