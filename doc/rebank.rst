Rebank of the slice data array
==============================

The slice's data array was planned on eight 256x128 macros (``fakeram_256x128``,
16.72 x 84 um). The current kit release withdraws that shape, so each slice holds its
32 KiB of line data in sixteen ``fakeram_256x64`` macros (16.72 x 42 um) in two groups of
eight. Capacity and macro area are unchanged (16 x 702.2 = 8 x 1,404.5 = 11,236 um2), and
a hit still takes 13 cycles.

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
   * - address and control pins a group
     - 80
     - 160

The macros stand in 8 columns, one for each 64 bits of the line, with group 0 above group 1
in each column. Columns face each other in pairs around a pin channel, because the macros'
pins are all on one edge.

The read cycle
--------------

The read keeps one cycle from the macros' capture of the address (stage 4) to the data
register (stage 5), and no cycle is added for the wider gather:

- The group select picks between the two macros stacked in a column, and the column's
  64-bit data register stands in the pin channel beside them. The 512 bits of a line are
  therefore registered at their own columns and cross the array only a cycle later, at
  stage 6, where partial writes and the descriptor forward are merged in any case.
- A column's pending write is merged into its data register as it loads.
- The one exception is the 64-bit word of an atomic, which is picked from the 8 columns as
  the data register loads, into a register of its own. It is on neither the single-cycle
  update loop nor the update stage's entry.
- The cost falls on stage 3 to 4 instead: each group's address and enables now reach 8
  macros over the array's full width, through a two-level buffer tree from the hit logic
  at the centre of the slice.

Measured
--------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - read hit latency, west port register to east port register
     - 13 cycles in every column
     - bench ``+test=latency`` in the slice's release run (2026-12-25 19:27 to 20:16;
       *Khatanga-PBC release 1.0*)
   * - descriptor latency
     - 13 cycles in every column
     - the same
   * - stage 4 to 5, macro to column data register, setup at SS
     - +243.1 ps
     - routed slice of the release (note below)
   * - stage 4 to 5, macro to the atomic's word register, setup at SS
     - +156.9 ps
     - the same
   * - into the macros' address, enable and write data pins, setup at SS
     - +72.8 ps
     - the same

The bench fails a run on any hit that is not exactly 13 cycles. The slack figures come
from the routed slice of the release run (SIGNOFF PASS), timed in OpenSTA at SS with the
parasitics and netlist that sign-off extracted in that run and the ``func`` constraints:
the worst path from the data macros' read pins into the column data registers and into the
atomic's word register, and the worst path into the macros' input pins (``make
sram-slack`` with ``SRAM_NETLIST`` and ``SRAM_SPEF`` naming that run's ``layout/final.v``
and ``parasitics/SS.spef``, 2026-12-25 20:31). On the worst read path the macro takes
239.8 ps from its clock to its output (218 ps in the typical view, with the 10% derate of
a typical-only view) out of the 740.7 ps period. Every one of these slacks rests on that
typical-only Liberty and is an estimate.

The withdrawn shape
-------------------

The kit set-up script builds the run-time platform view under ``build/`` with only the
cell libraries and the two macros that the design uses, and stops with an error if any
file of the view still names ``fakeram_256x128``. ``make check-shapes`` searches every
netlist, LEF, DEF, Liberty file, layout database and GDS of the build, the hand-off views
of both levels included, and the RTL. It fails on any match, and when a netlist or a
hand-off view of either level is missing. It fails on the slice netlist with
``tests/cases/withdrawn_shape.v`` appended.
