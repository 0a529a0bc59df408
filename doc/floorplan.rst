Top floorplan
=============

The top ``pbc`` places the eight hardened slices in two rows of four, with the spine
between the rows. Every slice faces the spine with its port edge: the north row stands in
R0 and the south row in MX, so a slice's inputs stay on the west half of that edge and its
outputs on the east half in both rows. All the top's own cells live in the spine. Requests
enter at the west end, responses leave at the east end, and the AXI4 and AXI4-Lite ports
reach the spine from the north and south edges on M7, the only signal layer above the
slices.

The figures below come from the layout stages (``make floorplan-top``, ``place-top``,
``groute-top`` and ``ir-top``) on the top netlist of 87,394 cells and the placed slice
abstract. Timing and power at the slice boundary rest on the slice's abstract views, so
they are estimates until the slice is routed.

Die
---

The die follows from the slice outline. Slice corners lie on a 0.432 um grid, which every
M3 and M5 track and every site share, so the slice's pins stand on the top's tracks.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - from
   * - slice outline
     - 221.67 x 162.00 um
     - slice abstract
   * - channel between columns
     - 10.314 um
     - 10 um rounded up to the 0.432 um grid
   * - four columns
     - 917.62 um
     - 4 x 221.67 + 3 x 10.314
   * - die
     - 929.88 x 464.94 um (2:1)
     - width binds: columns plus at least 6 um at each end
   * - west and east ends
     - 6.048 um
     - (929.88 - 917.62) / 2, on the slice grid
   * - north and south edges
     - 6.21 um
     - 6 um rounded up to the 0.27 um row
   * - spine
     - 128.52 um (476 rows of 0.27 um)
     - 464.94 - 2 x 162.00 - 2 x 6.21

The plan's die of 858 x 429 um assumed a slice of 204 x 148.5 um. The placed slice is
8.7% wider and 9.1% taller, so the die grew to 929.88 x 464.94 um (0.432 mm2). With that
slice the die is set by the width of the columns, and the spine gets more height than its
wires need.

Spine height
------------

The spine carries every horizontal wire of the top. Counted from the RTL's buses, a cut in
a channel between two columns carries one copy of each bus:

.. list-table::
   :header-rows: 1

   * - group
     - wires
   * - request buses: write 615 (valid, slice 3, line 34, data 512, enables 64, lock),
       read 55, descriptor 189
     - 859
   * - credits and readiness going west (3 x 8 + 1)
     - 25
   * - response stream (valid, 530 of data, tag and status, ready)
     - 532
   * - miss reads 41, write-backs 296, fills 264, B responses 5, fill credits 9
     - 615
   * - register bus and its acknowledge
     - 82
   * - events, scan, resets and the locked-way limit
     - about 140
   * - total
     - about 2,250

At the centre the miss and fill buses end at the AXI4 master, and about as many wires
spread from the AXI4 pins to it instead. The placed top (``groute-top``, report
``3_groute.cuts.rpt``) counts the signal nets whose pins lie on both sides of each channel:

.. list-table::
   :header-rows: 1

   * - cut
     - nets
   * - channel between columns 0 and 1 (x = 232.88 um)
     - 2,572
   * - central channel (x = 464.86 um)
     - 3,137
   * - channel between columns 2 and 3 (x = 696.84 um)
     - 2,712

The centre carries more than the bus count because the top's register logic, the event
counters and the scan ports meet there too. We size the spine for 3,150 wires, which may
take half of the M4 and M6 tracks and a quarter of M2's, since the rails and the cells'
own wiring use the rest of M2:

.. list-table::
   :header-rows: 1

   * - layer
     - pitch
     - tracks a micron
     - share
     - wires a micron
   * - M2
     - 0.036 um
     - 27.8
     - 1/4
     - 6.9
   * - M4
     - 0.048 um
     - 20.8
     - 1/2
     - 10.4
   * - M6
     - 0.064 um
     - 15.6
     - 1/2
     - 7.8
   * - total
     -
     -
     -
     - 25.2

This needs 3,150 / 25.2 = 125.1 um, and the die leaves 128.5 um. The plan's rule (half of
M4 and M6 alone, 18.2 wires a micron) would have asked for 173 um at the measured count.
The global route shows the smaller spine is enough (below).

Regions
-------

Each column's request bank takes the west part of its spine section, under the slices'
inputs, and its response bank the east part, under their outputs. Column 0's request bank
is the route register of the ingress, which holds the west end with the lock-range table,
and column 3's response bank is the east port register, which reaches the east end. The
regions are found by instance name (``u_ingress``, ``u_lock_table``,
``g_request_bank[k]``, ``g_response_bank[k]``) and are as wide as their cells need at 20%
density, at least 16 um, over the full height of the rows.

Synthesis keeps module names on registers but not on most gates. A gate therefore joins
the region of the registers that its outputs reach, where they all lie in one region; this
put 31,396 gates into the regions. Buffer trees that repair adds join a region when all
the cells they connect lie in it.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
   * - ingress
     - 0.27 to 109.30
   * - request banks 1, 2, 3
     - 16.2 um from the west edge of columns 1 to 3
   * - response bank 0
     - 152.33 to 227.72
   * - response bank 1
     - 372.01 to 459.70
   * - response bank 2
     - 604.31 to 691.69
   * - response bank 3
     - 829.39 to 929.61

The miss and fill banks, the AXI4 master, the registers and the AXI4-Lite slave are not
fenced. Note these findings, which set the rules above:

- Before the gates joined their regions, the regions held only registers. The gates were
  kept outside, and global routing overflowed by 66,915 tracks.
- Regions over whole half sections, with cells spread evenly, doubled the wire length to
  8.9 m and the overflow to 1.5 million tracks.
- Fencing the fill and miss banks with their columns crowded the ingress and set the
  placed slack to -715 ps.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span
     - layers
   * - west
     - ``req_*``
     - 863
     - spine height, 170.3 to 294.6 um
     - M4 and M6, 0.28 um apart on each
   * - west
     - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``
     - 4
     - middle of the spine
     - M6
   * - east
     - ``rsp_*``
     - 532
     - spine height
     - M4 and M6
   * - north
     - ``m_axi_*``
     - 1,230
     - 200 um around the centre, over slices 1 and 2
     - M7
   * - south
     - ``s_axil_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 528
     - over slices 5 and 6
     - M7

Pins keep clear of the grid's straps on their layer. The north pins keep to 100 um on
each side of the centre, because the wire from a pin crosses 168 um of slice on M7, where
there are no rows for buffers, and the AXI4 master sits below the centre. Spread over both
central slices, the read data ran up to 240 um to its capture registers and missed by
95 ps.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch (a net)
   * - M1, M2
     - rails under the spine's rows
     - 0.018 um
     - every row
   * - M5
     - straps in the spine
     - 0.12 um
     - 5.4 um
   * - M6
     - straps in the spine
     - 0.288 um
     - 5.4 um
   * - M7
     - connection straps over the whole die, landing on the slices' M6 supply pins
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh under the bumps; M9 straps are the supply pins
     - 1.6 um
     - 8 um

The M6 to M7 vias take a cut pitch of 0.34 by 0.08 um, in the slices' grid too, and the M8
to M9 vias 0.114 um, so both keep the spacing that the layout rules ask of V6 and V8. At a
strap pitch of 10.8 um in the spine the M2 rails alone dropped 19 mV to the clock gates, so
the spine keeps the slice's 5.4 um.

Bumps stand on a square grid of 32 um, VDD and VSS alternating along each row and column,
so each rail's nearest bumps are 45 um apart. The grid has 29 by 15 bumps, centred on the
die. Each bump's 16 um pad lies a quarter mesh pitch east of a VDD strap of M9, so it
covers two M9 straps of each net. The power sources are points on the pad's straps of
its own net, three along each. The floorplan stage writes them, and ``make power-sources``
turns them into the table that the top's sign-off configuration includes
(``signoff/pbc.power.toml``, held equal to the build's copy by the sign-off's rebuilt
check). The whole sign-off runs up to the fifth pass had no such table and fed the mesh over
the block's 116 M9 pin shapes of each net.

The requirements allow 2% of static drop per rail, which we split as 0.5% inside the slice
and 1.5% at the top. ``ir-top`` solves the top's grid at the typical corner with the bumps
as sources, M8 and M9 at 0.4 ohm a square, each slice drawing 16 x 4 mW for its data
macros, 6 mW for its tag macro and its logic at the top's own power per square micron of
cell area. These powers are estimates at the analyzer's default activity, before the clock
tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top logic
     - 170.5 mW over 21,462 um2 of cells
   * - each slice
     - 146.4 mW
   * - block
     - 1,341.5 mW (3.1 W/mm2)
   * - worst drop, VDD
     - 10.24 mV (1.46% of 0.7 V)
   * - worst drop, VSS
     - 9.91 mV (1.42%)

The worst drops are at clock gates in the ingress, whose gated clock nets are unbuffered
until the tree is built. The slices' supply pins see about 5 mV.

The same analysis runs on the routed top as ``make check-ir``, after the slice's sign-off,
whose power each slice then draws. The router's grid solver spreads a slice's current over
the vias that join the top's M7 straps to the slice's M6 supply pins (1,120 of them in each
slice, 0.14 to 0.25 mA each), while the sign-off's drop check hands the same current to
the grid at one point of each of the slice's 30 M6 straps, at the slice's centre, and reads
6.17% on VDD and 6.13% on VSS there (``signoff/pending``, ``pbc:ir:drop/*``). The
own check judges the slices' pins against 1.5% and reports the top's cells without judging them,
because it has only the analyzer's default activity for them, which gives the top's logic
about five times the power of the bench's workload.

.. list-table::
   :header-rows: 1

   * - figure (routed fifth pass, ``make check-ir``, 2026-12-25)
     - VDD
     - VSS
   * - power
     - 362.7 mW top logic, 151.7 mW each slice
     -
   * - worst slice pin
     - 4.94 mV (0.71%), ``g_slice[4]``
     - 5.47 mV (0.78%), ``g_slice[1]``
   * - worst top cell, not judged
     - 12.56 mV (1.79%), at (470.8, 290.0)
     - 12.19 mV (1.74%), at (435.4, 289.2)

The top's worst cells lie in the middle of the spine, just north of the centre, where the
cell density is highest. At the workload's activity the sign-off read every top cell within
4.2 mV (0.59%) in the fifth pass's whole run.

Clock trunk
-----------

``clk``, ``lite_clk`` and both resets enter at the centre of the south edge, in the channel
between the south slices of columns 1 and 2. A trunk of BUFx16f cells placed by position
climbs the channel on M7 to the middle of the spine, splits there on M6 into an H with one
tap at the centre of each column, and sends a branch up the central north channel to the
AXI4 port registers in the north margin. A column tap drives the tree of the top's
registers in its column and, through a slice tap beside it, the clock pins of the two
slices right above and below. ``lite_clk`` takes a path of the same cells and wire lengths
to a tap near the AXI4-Lite slave. Its branch is padded to the mean of ``clk``'s registers
over SS and FF, not to the latest ``clk`` branch at SS, with which it ended 14.6 ps late at
SS and 11.3 ps at FF. The plan's Clock tree section gives the design and
runs/top_clock.rst the figures; the paragraphs above that give the west entry describe the
earlier passes.

Plain channels
--------------

A channel between two slices of a row that no row of sites reaches holds no cell, so every
wire in it only passes through. Three such channels lie in the north row and two in the
south row; the central south channel holds the clock trunk's rows. Over each plain channel
M1 to M6 are blocked for its whole height, so passing wires take M7 there as they do over
the slices, where the slice itself blocks M1 to M6. Left open, the router laid wires of up
to 165 um on M3 and M5 up the central north channel, whose slew sign-off read at up to
374 ps (runs/top_signoff.rst). ``make check-channels`` fails on any net with over 20 um of
wire below M7 in a plain channel.

Placement and global routing
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed (taps and port buffers included)
     - 117,881, of them 8.2% SLVT
   * - cell area
     - 21,462 um2, 18.6% of the spine's rows
   * - slices
     - 8, no overlap
   * - taps
     - no cell more than 30 um from a tap in its row
   * - grid
     - both nets connected (``check_power_grid``)
   * - scan
     - ``clk`` 48 chains of 756 to 757 flops, ``lite_clk`` 2 chains of 76
   * - setup at SS, placed
     - WNS -246.7 ps, TNS -28,487 ps; without the scan ports, WNS -33.7 ps
   * - hold at SS, ideal clocks
     - +1.14 ps
   * - global route overflow
     - 0 tracks (2 tracks on 2 gcell edges before the last round)
   * - crowding
     - 1% of the die above what detailed routing fills with ease, at most 118%
   * - wire length
     - 4.46 m
   * - setup at SS, global route
     - WNS -172.2 ps, TNS -8,604 ps

The worst paths at placement run between the south scan ports and the far slices (scan
paths of 570 to 640 um). The functional constraints give the scan ports the west budget of
300 ps, which such a path cannot meet from the centre of the south edge. The worst
functional path is ``m_axi_wdata`` at -33.7 ps.

Open items
----------

- The scan ports hold a functional budget of 300 ps; the south ports over the central
  slices cannot meet it for the outer columns.
- The clock tree script builds, but its first run put 1.2 to 1.9 ns of latency and 0.7 ns
  of skew on ``clk``: the leaf trees pad for the slices' insertion delay.
- Setup at global route (-172 ps) is worse than at placement and has not been analysed.
- The drop figures rest on estimated powers before the clock tree.
