Top rebuild after freeze
========================

The second layout pass of the top (run record Top back-end) left two
misses in sign-off and the project's own checks, electrical slew on 4
pins and flat timing on a lane clock gate's enable, and the engineering
change had covered a third cause, the tables' write data, with 2,116
SLVT cells. This rebuild takes the top from synthesis again with each
cause mended where it arises, on a new floorplan whose channels are all
12 um or less. The tile is not rebuilt: its synthesis reads its own RTL
files only, and its netlist from the new file list is the same, byte for
byte, as the signed-off one.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - One write-data register set beside table 0 drove all eight
       tables' ``wd_in`` over about 600 um; routed parasitics read these
       paths 75 to 96 ps worse than the global routes.
     - Each lane keeps its own table register set beside its table,
       kept through synthesis (``keep``) and placed beside the table
       pins by ``flow/gondola_sdm/anchors.tcl`` once global placement is
       done (specification, Feeder).
   * - The lane sample clock gates' enable came from the ``west_valid``
       port across up to 350 um.
     - Each lane registers RUN once more, and its sample gate follows
       that register (specification, Clock gating).
   * - Long point-to-point nets of 111 to 273 um ended over the slew
       limit once routed.
     - No signal net runs unbuffered for more than the specification's
       wire length, in placement and again on the global routes.
   * - The feeder channel was 30 um and the tables 16.8 um apart.
     - Every channel is 12 um or less (specification, Floorplan).
   * - The top's registers spread over 114 ps at SS, and the port
       registers sat 45.4 ps from the mean against sign-off's 46.4 ps.
     - Every clock gate stands at the centre of its registers, and the
       tree is padded to its latest leaf (specification, Clock
       distribution).

Floorplan
---------

The floorplan stage prints every channel as placed
(``build/gondola_sdm/logs/floorplan.log``)::

    channels (um): tiles 0-1 11.832, tables 0-1 12.000, tiles 1-2 11.832, tables 1-2 12.000,
    tiles 2-3 11.832, tables 2-3 12.000, tiles 3-4 11.832, tables 3-4 11.952, tiles 4-5 11.832,
    tables 4-5 12.000, tiles 5-6 11.832, tables 5-6 12.000, tiles 6-7 11.832, tables 6-7 12.000,
    columns 11.990

The layout check measures every pair of hard blocks that face each
other, 28 pairs on the new floorplan, largest 12.000 um, and fails the
old layout on 23 pairs up to 30.038 um (run record Flow checks on bad
inputs, and the layout check's own report).

.. list-table::
   :header-rows: 1

   * - Item
     - Second layout pass
     - Rebuild
   * - Die
     - 190.186 x 808.380 um, 153,742.6 um\ :sup:`2`, 4.25:1
     - 172.186 x 807.300 um, 139,005.8 um\ :sup:`2`, 4.69:1
   * - Table to tile
     - 30.038 um
     - 11.990 um
   * - Between tables
     - 16.752 to 16.800 um
     - 11.952 to 12.000 um
   * - Between tiles
     - 11.832 to 12.024 um
     - 11.832 um
