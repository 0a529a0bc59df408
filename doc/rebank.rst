Rebank of the slice data array
==============================

The slice's data array was planned on the 256x128 macro (``fakeram_256x128``,
16.72 x 84 um), eight to a slice. The current kit release withdraws that shape, so each
slice now holds its 32 KiB of line data in sixteen ``fakeram_256x64`` macros
(16.72 x 42 um). The capacity and the macro area are unchanged (16 x 702.2 = 8 x 1,404.5 =
11,236 um2), and the hit latency keeps its 13 cycles.

Organization
------------

.. list-table::
   :header-rows: 1

   * - item
     - 256x128 plan
     - 256x64, built
   * - macros a slice
     - 8
     - 16
   * - macros a group (group = way[2])
     - 4
     - 8
   * - bytes of a line in one macro
     - 16
     - 8 (macro k holds bytes 8k to 8k+7)
   * - macro word
     - {set, way[1:0]}
     - {set, way[1:0]}
   * - macros read by a line access
     - 4
     - 8
   * - macros touched by a descriptor word
     - 1 (half its width)
     - 1 (exactly its width)

The macros stand in 8 columns, one for each 64 bits of the line, with group 0 above group
1 in each column. Columns face each other in pairs around a pin channel, because the
macros' pins are all on one edge.

Why no cycle is added
---------------------

The read still has one cycle from the macros' capture of the address (stage 4) to the data
register (stage 5). The gather now takes a 512-bit line from 8 macros and a group select,
and both stay inside a column. The group select picks between the two macros stacked in the
column, and the column's 64-bit data register stands in the pin channel beside them, so the
line crosses the array only after it is registered (an atomic's word is the exception, see
below). The pending write of a column is merged into that register as it loads. The line
is assembled only at stage 6, a full cycle later, where partial writes and the update
register's forward are merged in any case. Estimated on the typical-only SRAM view, the
macro's 218 ps clock-to-output and the select leave most of the 719 ps of stage 5 free.

Fanout and wire
---------------

- The address, chip enable and write enable of a group now go to 8 macros instead of 4,
  spread over the full 196 um of the array instead of half of it. The stage 3 to stage 4
  path therefore carries them from the hit logic at the centre to columns up to about
  100 um away, through a two-level buffer tree. This is the path that the rebank lengthens,
  and the floorplan keeps the hit registers at the centre of the slice for it.
- The clock reaches 16 macro pins instead of 8. The macros hang on the register tree, so
  each column's macros and data register are clocked together.
- The macro input pins for data are as many as before (1,024), but the address and control
  pins double (160 against 80). Each needs hold buffers at every corner, which the pin
  channels leave room for.
- A descriptor word now fills one macro exactly, so a descriptor result or a partial write
  of whole words writes one macro and leaves the rest of the group free. The pending-write
  buffer is kept per column for that reason.
- The word select of the descriptor update spans 8 columns instead of 4. It is made as
  the data register loads, into a 64-bit register of the atomic's word, so it is on
  neither the single-cycle update loop nor the update stage's entry path. Those 64 bits
  are the one part of the read that crosses the array before a register, and the slice's
  placement meets timing with them (no negative slack at placement).

The withdrawn shape
-------------------

The kit set-up script builds the run-time platform view under ``build/`` that every later
step reads. It copies only the cell libraries and the two macros that the design uses
(``fakeram_256x64`` and ``fakeram7_64x256``), and it stops with an error if any file of the
view still names ``fakeram_256x128``. Synthesis, layout and simulation therefore find no
view of the withdrawn shape, and any reference to it fails.

Its absence is also checked on the results. The check (``flow/shapes_check.sh``) searches
every netlist, LEF, DEF, Liberty file, layout database and GDS under ``build/``, and the
RTL, for the withdrawn name, and fails on any match. It also fails when the platform view,
the netlist of either level or every GDS is missing, because it then has nothing to judge.
The check must be seen to fail once, on a copy of the build with the withdrawn macro
planted in a netlist.
