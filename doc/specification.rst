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
positive LLR favours a 0 in bit b. For s of 11 or more, |D| <= 1023 <
2^(s-1), so v is 0.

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
     - Candidate-table and noise-table addresses (inside the macros);
       sample delay register
   * - 2
     - tile
     - Tile input register: samples, table word, valid. Top: noise
       register, at mid-height
   * - 3
     - tile
     - Squared errors, 16 per symbol; weight register (the noise word)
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
