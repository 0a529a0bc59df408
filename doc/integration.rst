Khatanga-PBC integration notes
==============================

Khatanga-PBC (``pbc``) is a hardened block of 929.88 x 464.94 um, the die that the top's
floorplan stage builds from the routed slice (``floorplan: die 929.880 x 464.940 um, slice
221.778 x 162.000 um, channel 10.206 um, spine 128.52 um``). The chip places it twice, once
for each traffic direction. Each copy stands alone, with its own clocks, resets, DRAM
controller port, register port and scan ports. Its west edge abuts the ingress neighbor
(the queue manager), its east edge faces the transmit pipeline, its north edge faces the
DRAM controller, and its south edge takes the register bus, the clocks and the resets.
Ports and behaviour are specified in *Khatanga-PBC ports and registers*, and the
structure in *Khatanga-PBC plan*.

The block is handed over as release 1.0 (*Khatanga-PBC release 1.0*), and the top is not
signed off. The release run built both levels from a clean clone and gave the slice
SIGNOFF PASS and the top SIGNOFF FAIL, in which only the static drop failed: the check
hands each slice's whole current to the top's grid at the slice's centre (Power below),
and the item stands open in ``signoff/pending`` as a fault of the check. Every other check
of the top passed in that run (runs/release.rst). Every figure below that rests on the SRAM
macros' Liberty is an estimate, because the kit ships a typical view only, which every
corner reads.

We refer to the top of the release (the eighth pass, as ``make flow-ci`` builds it) as *the
routed top*, and to its slice (the seventh pass) as *the routed slice*. The release build
is the build folder of the release run, and figures of a sign-off run name that run.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pin
     - source
   * - ``clk``
     - 1.35 GHz (740.7 ps)
     - centre of the south edge
     - chip clock controller
   * - ``lite_clk``
     - 675 MHz (1481.5 ps)
     - centre of the south edge, beside ``clk``
     - the same controller, ``clk`` divided by 2

``lite_clk`` must be derived from ``clk``, with each of its rising edges on every second
rising edge of ``clk``. The block times all paths between the two clocks as synchronous
and has no synchronizer on them, so the chip must bring both to the block's pins with
equal insertion delay. Any offset between them at the pins counts against those paths and
must be given to us to time against. In scan shift both pins carry the 250 MHz shift
clock.

Both clocks and both resets enter on M7 in the middle of the channel between slices 5 and
6, which the block's clock trunk runs up from the pin to the spine. The pins stand 0.256 um
apart, between AXI4-Lite pins, and clear of the M7 straps at x = 461.27 and 466.67 um
(positions from ``make floorplan-top``, 2026-12-24):

.. list-table::
   :header-rows: 1

   * - pin
     - x (um)
     - y (um)
     - layer
   * - ``rst_n``
     - 464.528
     - 0
     - M7
   * - ``clk``
     - 464.784
     - 0
     - M7
   * - ``lite_clk``
     - 465.040
     - 0
     - M7
   * - ``lite_rst_n``
     - 465.296
     - 0
     - M7

Insertion delay
~~~~~~~~~~~~~~~

The block's registers take the clock well after its pin, and the port budgets below count
from their mean arrival. The chip's tree must treat each clock pin as a sink with the
insertion delay below, so that the registers on the far side of every port are clocked at
the block's register mean. Figures of the routed top (``make check-level-top`` in
``make flow-ci`` of the release build, 2026-12-25 19:05 to 19:17, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS, mean (range)
     - FF, mean (range)
     - port registers, SS and FF mean
   * - ``clk``
     - 36,302
     - 511.9 ps (496.6 to 529.9)
     - 338.3 ps (321.5 to 358.2)
     - 512.2 ps, 336.9 ps
   * - ``lite_clk``
     - 154
     - 504.9 ps (503.8 to 505.7)
     - 338.1 ps (336.6 to 339.6)
     - 504.8 ps, 337.9 ps

The edge leaves the column taps about 300 ps after the pin at SS (sign-off's timing, late
derate), and the trees below them take the rest. The slices' timing views carry their own insertion delay (clock tree
paths of 174.5 to 218.7 ps at SS and 116.7 to 149.3 ps at FF), and their registers are
balanced to the top's (runs/top_clock.rst). ``lite_clk`` reaches its registers 7.0 ps before
``clk`` at SS and 0.2 ps before it at FF, inside the plan's 10 ps (the table above).


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - ``clk``, with the AXI4 miss port
     - 8 ``clk`` cycles, with ``clk`` running
   * - ``lite_rst_n``
     - ``lite_clk``, the AXI4-Lite slave only
     - 4 ``lite_clk`` cycles, with ``lite_clk`` running

Both may be asserted and released at any time relative to their clocks. They are
synchronized inside the block, and they may be asserted and released independently of each
other.

- The DRAM controller's AXI4 port for this block must be reset with ``rst_n``, from the
  same source and at the same time. AXI4 resets both ends of an interface together, and
  the block keeps no record of transactions across a core reset.
- The outputs take their reset values once the reset has passed its synchronizer, a few
  cycles after the fall of the pin. *Khatanga-PBC ports and registers*, section Resets,
  gives the edges.
- A core reset loses every cache line, dirty lines included. Software cleans the lines it
  needs before it resets the core.
- The west ready outputs rise 75 ``clk`` cycles after ``rst_n`` is released, once every
  slice has swept its tags. ``STATUS.ready`` (bit 1 at 0x008) reads 1 from then on.
- During a core reset the AXI4-Lite slave answers with SLVERR. A lite reset alone leaves
  the registers and the traffic untouched.
- ``test_mode`` must be low in functional operation, because it makes the resets follow
  the pins without synchronization.


Port budgets and pins
---------------------

Each edge's outside delay holds for inputs and outputs alike. It counts from the clock
edge at the block's mean register clock arrival (the insertion delay above), not from the
edge at the pin, so a chip register on the far side of a port must be clocked at that
mean. The budgets assume a ``BUFx2`` driver and a 4 fF load at each pin. The block drives
every output from a register next to the point where its wire enters the spine, and takes
every input into one.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 10 42

   * - edge
     - ports
     - clock
     - outside delay
     - pins
   * - west
     - ``req_wr_*``, ``req_rd_*``, ``req_dsc_*``
     - ``clk``
     - 300 ps
     - 863 pins on M4 and M6 within the spine's height (170.3 to 294.6 um), clear of its
       middle, about 0.28 um apart on each layer
   * - east
     - ``rsp_*``
     - ``clk``
     - 330 ps
     - 532 pins on M4 and M6 within the spine's height
   * - north
     - ``m_axi_*``
     - ``clk``
     - 400 ps
     - 1,230 pins on M7, 100 um each side of the centre, over slices 1 and 2
   * - south
     - ``s_axil_*``
     - ``lite_clk``
     - 670 ps
     - on M7 around the centre, beside the clocks and resets
   * - south
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 10 ps in ``func``, 800 ps in ``shift``
     - on M7 along the whole edge, each chain's pair above what the chain reaches
   * - south
     - ``scan_en``, ``test_mode``
     - -
     - held in each mode
     - on M7 around the centre

The clock and reset pins carry no port budget. Both resets are bounded to one period of
their own clock from the pin to their synchronizers.

The pin order of each level stands in its pin-order file, which the layout reads and the
floorplan check holds the routed databases to (``make check-floorplan-slice`` and
``make check-floorplan-top``):

- ``flow/slice/pin_order.txt``: the slice's port edge, inputs from the west end of its west
  half, outputs on its east half, the clock at its centre, M3 and M5 alternating;
- ``flow/top/pin_order.txt``: every port group of the top with its edge, stretch, layers,
  pitch and order, the clocks and resets and every scan pin included.


AXI4 miss port
--------------

The block is an AXI4 master with 5-bit IDs, 40-bit addresses and a 512-bit data bus. It
moves whole 64-byte lines in single beats. These outputs never change:

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``m_axi_awlen``, ``m_axi_arlen``
     - 0
   * - ``m_axi_awsize``, ``m_axi_arsize``
     - 6 (64 bytes)
   * - ``m_axi_awburst``, ``m_axi_arburst``
     - 1 (INCR)
   * - ``m_axi_awaddr[5:0]``, ``m_axi_araddr[5:0]``
     - 0
   * - ``m_axi_awid[1:0]``
     - 0
   * - ``m_axi_wstrb``
     - all ones
   * - ``m_axi_wlast``
     - 1

The port has no ``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS``, ``AxREGION`` or user
signals. The chip ties them off at the controller as normal, non-exclusive, non-secure
data accesses. The controller must:

- accept up to 32 outstanding reads (one for each ID) and up to 8 outstanding writes for
  each of the 8 write IDs,
- answer each read with one R beat with ``RLAST`` high and keep AXI4 order within an ID,
- accept a W beat offered before, with or after its AW,
- be reset with ``rst_n``.

A read is never issued for a line with a write outstanding, so the controller need not
order reads after writes to one address.


Power
-----

The block has one supply, ``VDD`` and ``VSS``, on an M8 and M9 mesh over the whole block.
Its supply pins are the M9 straps. The block's static drop is at most 2% per rail, split as
1.5% at the top and 0.5% inside each slice, and the chip's own drop ahead of the bumps comes
on top of it.

Our own drop check (``make check-ir``) assumed this mesh and these bumps, which the chip's
bump plan must match or improve on. The top's sign-off feeds its drop check at the same
bumps from the seventh pass's run on, the release run included; the whole runs of the
fifth pass fed it over all of the block's M9 pins.

.. list-table::
   :header-rows: 1

   * - item
     - as analysed
   * - mesh
     - M8 and M9 straps of 1.6 um, a VDD and VSS pair every 8 um
   * - bumps
     - 29 x 15 on a square 32 um grid centred on the die, VDD and VSS alternating along
       each row and column (218 VDD, 217 VSS); the first row at y = 8.47 um, with its
       first VDD bump at x = 19.47 um and its first VSS bump at x = 51.47 um
   * - pads
     - 16 um, each covering two M9 straps of its own net
   * - sources
     - three points along each covered M9 strap: 1,308 for VDD, 1,302 for VSS
       (``power_sources.toml`` of the floorplan stage)

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - top's own cells, workload activity
     - 71.6 mW
     - the top's release run (2026-12-25 20:19)
   * - each slice, macros at 4 mW and 6 mW included
     - 151.9 mW
     - the slice's release run, SIGNOFF PASS (2026-12-25 19:27)
   * - one copy of the block
     - 1,287.2 mW
     - the top's release run
   * - static drop at the slices' pins, each slice's current spread over its supply vias
     - 0.71% on VDD, 0.78% on VSS (limit 1.5%)
     - ``make check-ir`` in the release target (2026-12-25 20:16)
   * - static drop at the top's cells, the analyzer's default activity
     - 1.96% on VDD, 1.94% on VSS (about five times the workload's power; not judged)
     - ``make check-ir`` in the release target
   * - static drop at the top, sign-off, fed at the bumps
     - 6.18% on VDD, 6.13% on VSS at the eight points where the check hands each slice's
       current to the grid (open, a fault of the check); 1.26% on VDD and 1.35% on VSS at
       every other pin
     - the top's release run (the same in the seventh pass's whole run)
   * - static drop at the top, sign-off, fed over the M9 pins
     - 4.70% on VDD, 4.82% on VSS at those eight points; 0.59% at every other pin
     - the top's whole sign-off, fifth pass (2026-12-25 06:31)
   * - static drop in a slice
     - 0.31% (2.1 mV)
     - the slice's release run

The macro power is the specification's figure, not a measurement, so the slice's power
and every drop figure are estimates. The block uses M1 to M7 for signals and M8 and M9 for
its power mesh, so no layer is left free for chip wiring over it.


Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 1.35 GHz, ``lite_clk`` 675 MHz
   * - shift
     - 1
     - 1
     - both 250 MHz
   * - capture
     - 1
     - 0
     - both at the shift clock

``scan_in`` and ``scan_out`` are ``SCAN_PORTS`` = ``NUM_SLICES * 20 + 48 + 2`` bits wide
(210). Each chain stays in one clock domain and inverts, because the ASAP7 scan flop has
only a QN output. Clock gates open while ``scan_en`` is high. In test mode the internal
resets follow ``rst_n`` and ``lite_rst_n`` directly. The tester holds ``rst_n`` and
``lite_rst_n`` static through shift and capture.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - length (flops)
     - run
   * - ``20s + j``
     - chain j of slice s, 20 a slice
     - 869 to 870 (17,391 a slice)
     - ``make check-floorplan-slice``, 2026-12-24
   * - 160 to 207
     - the top's ``clk`` chains
     - 756 to 757
     - top placement (``2_place.scan.rpt``), fifth to eighth pass
   * - 208, 209
     - the ``lite_clk`` chains
     - 76
     - top placement, fifth to eighth pass

Before each capture edge ``scan_en`` falls, and it must have reached every SE pin and
clock-gate test enable by then. The slices' eight ``scan_en`` pins hang on a branch of their
own from the port, nine BUFx12f repeaters, and at SS the latest pin is a clock gate of the
top's own tree, 1.95 ns from the port: the enable must be at its pin 1.67 ns before the
capture edge of ``clk`` at the pin. The shift constraints give the tester 800 ps after the
top's mean register clock, which arrives about 515 ps after the edge at the pin, which
leaves 2.68 ns: the enable settles about 1.0 ns inside that budget at SS. The settle time is
from flat timing of the eleventh pass in shift mode (2026-12-27, runs/eleventh_pass.rst);
the top's own checks read each slice through its functional view, where the enable is held
at 0, and do not see the slices' part of the tree. After capture ``scan_en`` may rise once
the capture edge has reached the top's registers, the constraints' minimum input delay of
0, with 343 ps of hold to spare at SS and 207 ps at FF (``make check-shift`` on the top).

The longest chain takes 870 shift cycles (3.5 us at 250 MHz). All 210 chains shift through
the routed top and slice netlists in four states (``make scan-top-sim`` in the release
target, 2026-12-25 19:17 to 19:27).


Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/slice`` and ``build/handoff/top``
from each level's last routed database, the ECO stage's, and fails if a view cannot be
built or fails its check. Sizes and figures are those of the release build (``make
flow-ci``, 2026-12-25 19:05 to 19:17, *Khatanga-PBC release 1.0*). Every timing view is written in a session of its own corner, from the mode's SDC
without its driving cells, so that the driver's delay is not counted into the arcs. The
functional views leave ``scan_en`` free, as the slice's own views do, so they keep the scan
arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 26 28

   * - file
     - level
     - corner, mode
     - built by
     - checked against
   * - ``pbc_slice.gds`` (96.1 MB)
     - slice
     - -
     - the slice's ECO stage, copied
     - its top cell and outline against the abstract; no empty cell but the fakeram macros
   * - ``pbc.gds`` (438.1 MB)
     - top
     - -
     - the top's ECO stage, with the slice's GDS merged, copied
     - the same, and the slice's layout in it eight times at the abstract's size
   * - ``pbc_slice.lef`` (0.3 MB)
     - slice
     - -
     - the slice's views stage, copied (the abstract the top was laid out with)
     - the die's size and a pin for each of its 2,122 ports
   * - ``pbc.lef`` (0.5 MB)
     - top
     - -
     - abstract of the top's ECO database, every used layer closed
     - the die's size and a pin for each of its 3,159 ports
   * - ``pbc_slice_ss.lib``, ``_tt``, ``_ff`` (5.8 to 6.0 MB)
     - slice
     - SS, TT, FF, ``func``
     - the slice's views stage, copied (the top's sign-off reads them)
     - the abstract's 2,120 signal pins and directions
   * - ``pbc_slice_shift_ss.lib``, ``_tt``, ``_ff`` (5.8 to 6.0 MB)
     - slice
     - SS, TT, FF, ``shift``
     - timing model of the slice's ECO database and parasitics
     - the same
   * - ``pbc_ss.lib``, ``_tt``, ``_ff`` (8.0 to 8.1 MB)
     - top
     - SS, TT, FF, ``func``
     - timing model of the top's ECO database and parasitics, slices by their views
     - the abstract's 3,157 signal pins and directions
   * - ``pbc_shift_ss.lib``, ``_tt``, ``_ff`` (8.0 to 8.1 MB)
     - top
     - SS, TT, FF, ``shift``
     - the same
     - the same
   * - ``pbc_slice.v`` (22.7 MB), ``pbc_slice_power.v`` (33.4 MB)
     - slice
     - -
     - the slice's ECO database, without and with supply pins
     - its 431,331 instances, fill and taps included
   * - ``pbc.v`` (149.2 MB), ``pbc_power.v`` (230.1 MB)
     - top
     - -
     - the top's ECO database, without and with supply pins
     - its 3,339,937 instances
   * - ``pbc_slice.spef`` (130.3 MB)
     - slice
     - the kit's one extraction corner
     - the slice's ECO stage, copied
     - every driver with a load annotated
   * - ``pbc.spef`` (503.5 MB)
     - top
     - the kit's one extraction corner
     - the top's ECO stage, copied
     - every driver with a load annotated
   * - ``pbc_slice_func.sdc``, ``pbc_slice_shift.sdc`` (0.9 MB each)
     - slice
     - ``func``, ``shift``
     - the project's constraints as read on the routed slice at SS, written out
     - timing the slice again with the written file gives the same worst setup and hold
       slack (+22.6 and +11.4 ps in ``func``)
   * - ``pbc_func.sdc`` (11.8 MB), ``pbc_shift.sdc`` (1.5 MB)
     - top
     - ``func``, ``shift``
     - the same, on the routed top
     - the same (+3.4 and +20.7 ps in ``func`` at SS; the flow's ECO stage, with SS and
       FF loaded together, reads +4.0 ps of setup)
   * - ``pbc_slice_pin_order.txt``, ``pbc_pin_order.txt``
     - both
     - -
     - copies of the two pin-order files
     - ``make check-floorplan-slice``, ``make check-floorplan-top``

Note these limits of the views:

- ASAP7 has one set of extraction rules, so each level has one SPEF, which every timing
  corner reads.
- The written SDC resolves each port budget to a reference register of the routed layout
  at SS, picked with the parasitics loaded as in sign-off, so it holds for this layout
  only. The project's own constraints stay in
  ``constraints/``.
- The top's timing model leaves out its exceptions with ``-to`` (the reset pins' false
  paths to register data pins), so the reset arcs in it are tighter than the layout.
- The slice's ``shift`` views differ from its ``func`` views by 0.31 ps at most (the clock
  insertion through the clock gates, which ``scan_en`` opens).
- The fakeram macros ship no layout, so they stay empty cells of their abstract's size in
  both GDS files.
- ``make handoff`` builds the top's views from the routed top in the build folder; the
  views recorded in runs/handoff.rst were built from the third pass, with the clock and
  reset pins still at the west end, and the figures above are of the eighth pass.

The withdrawn ``fakeram_256x128`` appears in none of the views. ``make check-shapes``
searches every netlist, LEF, DEF, Liberty file, layout database and GDS of the build, the
hand-off views of both levels included, and fails when any of them is missing.
