Top clock from the south edge, AXI4 port registers in the north margin
======================================================================

The fourth pass of the top moved ``clk``, ``lite_clk`` and both resets to the centre of the
south edge, built the clock trunk as a scripted H-tree with one tap a column, and put the
AXI4 port registers into the north margin next to their pins (plan, Clock tree and Top
outline). It was laid out with the redesigned slice (runs/slice_clock.rst), whose timing
views give 174.5 to 218.7 ps of insertion at SS. All runs below are ``make eco-top`` or its
stages on 2026-12-24, four threads up to the tree and eight from global route on.

The tree
--------

``flow/top/cts.tcl`` places the trunk's BUFx16f cells by position and gives its wires a rule
of twice the width and twice the spacing, on M6 and M7 alone (the clock nets that reach no
register or macro keep to M6 and M7 at the top, ``flow/common/settings.tcl``).

.. list-table::
   :header-rows: 1

   * - cell
     - place
     - drives
   * - ``trunk_entry``
     - at the ``clk`` pin, foot of the central south channel
     - 116 um of M7 up the channel
   * - ``trunk_channel``
     - middle of the channel
     - 116 um of M7 to the middle of the spine
   * - ``trunk_west``, ``trunk_east``
     - middle of the spine
     - 232 um of M6 to each half tap
   * - ``trunk_half_west``, ``trunk_half_east``
     - between columns 0 and 1, and 2 and 3
     - 116 um of M6 to each of two column taps
   * - ``column_tap0`` to ``3``
     - middle of the spine, at the column's centre
     - the tree of the column's spine registers and gates, and the slice tap
   * - ``slice_tap0`` to ``3``
     - beside the column tap
     - the clock pins of the column's two slices, 62 um up and down
   * - ``trunk_north``, ``margin_tap``
     - middle of the spine, and the north margin's centre
     - 229 um of M7 up the central north channel, then the tree of the AXI4 port registers
   * - ``lite_entry`` to ``lite_tap``
     - beside the ``clk`` cells
     - the same cells and lengths for ``lite_clk``: 116 and 116 um of M7, 232 um of M6 out
       along the spine and 116 um back to a tap near the AXI4-Lite slave

The tree builder then runs on the tap nets and the gates' output nets alone, so it keeps
the trunk. A second run on the tap nets rebuilds the trees above the gates once they see
the delay behind the gates. Each branch is then padded to meet the latest at SS: in each
column the spine registers and the slices' registers first, below the column tap, then
every tap to the latest, ahead of the tap, where the padding is common to the column's
slices and spine.

Trunk stage delays at the tree stage, input of each cell (estimated wires, SS and FF)::

   trunk_entry 6.0 / 3.6   trunk_channel 38.3 / 24.4   trunk_west 77.9 / 51.7
   trunk_half_west 137.5 / 95.2   column_tap0 192.2 / 129.3   column_tap1 218.6 / 143.4 (one pad)
   slice_tap0 222.9 / 147.3   margin_tap 260.7 / 163.7 (seven pads)   lite_tap 285.1 / 180.5 (six pads)

The edge reaches column 0's tap, 580 um of route from the pin, in 192 ps at SS, about
0.33 ps/um; the first pass's trunk took 551 ps to the slices' pins.

Trials at the tree stage
------------------------

Each row changed one thing and was judged at the tree stage (register clock arrival at SS,
the mean of each branch), and the last two at global route.

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
     - outcome
   * - north margin as a placement region of the AXI4 registers and the gates before them
     - placement -616 ps: the region fenced every other cell out, so the port buffers stood
       in the spine, 170 um from both pin and register, and the read arbiter's gates sat in
       the margin, so one path crossed the north slices three times
     - gates ahead of the registers left free unless a north input feeds them; margin 3.24 um
       taller (the spine's spare rows) and 300 um wide; port buffers and their repair
       buffers join the margin's region
   * - the same, placed
     - margin registers next to their pins; the margin's tree at 643 ps, 380 ps below its tap,
       with 173 ps of slew at the registers: the region also fenced out the tree's buffers,
       which were legalised into the spine
     - every region is dissolved at the start of the tree stage
   * - regions dissolved, clock wires estimated on M6
     - margin and ``lite_clk`` registers 190 ps below their taps, like the columns
     - kept
   * - slice taps on the half taps (first slice views, 347.7 ps)
     - setup -26.2 ps after the tree's repair; slice-to-spine paths shared the clock only
       down to the half tap (CRPR 10.6 ps)
     - slice taps hung below the column taps after the trees are built
   * - redesigned slice, balanced to its longest clock tree path (218.7 ps)
     - setup -24.5 ps after the tree, -73.3 ps at global route on one fill path; 8,237 hold
       cells at global route, 3,956 of them in the response banks: the slices' port registers
       lie 194 to 216 ps behind the pin, so the outputs left about 20 ps early
     - balanced to the midpoint of the view's shortest and longest path (196.6 ps at SS)
   * - midpoint
     - setup -12.4 ps after the tree, -15.7 ps at global route, no overflow, 5,722 hold cells
     - routed (below)

Placement repair that ran without buffer removal, so that the port buffers could be sized,
left the paths between the margin and the spine 100 to 150 ps short, and the tree stage
without buffer removal reached -117.9 ps; both were dropped.

The first trunk had a rule of twice the width as well. The router wrote all 2,840 um of it
as tapered wire of the least width (DRT-9973): the kit's width table for M6 and M7 has no
width between 32 nm and 160 nm. The tree stage had estimated the wide wire, so the routed
margin branch came out about 100 ps late and the AXI4 inputs missed hold at sign-off by up
to 17.8 ps on 363 endpoints (a sign-off run on that layout, stopped before its clocks
check). The rule now keeps only the double spacing, and the estimates match the route.

Routed top
----------

``make eco-top`` with the committed scripts (2026-12-24 17:07 to 17:15, eight threads for
routing): no global-route overflow before or after repair, and no router markers, wiring
faults or antenna violations after detailed routing; the ECO stage found nothing to repair.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - third pass
     - this pass
   * - setup at SS, hold at FF
     - -89.0 ps, +1.1 ps
     - +5.6 ps, +8.7 ps
   * - register clock arrival at SS (``make check-level``)
     - 768.5 to 902.0 ps, mean 836.3
     - 499.9 to 531.7 ps, mean 513.2
   * - port registers at SS
     - -
     - 502.9 to 531.7 ps, mean 519.8
   * - register clock arrival at FF
     - -
     - 324.0 to 353.1 ps, mean 339.8
   * - ``lite_clk`` mean against ``clk``'s, SS and FF
     - +70 ps, +18 ps
     - +2.0 ps, +2.6 ps
   * - cells (taps and fill aside), SLVT share
     - 187,750, 17.0%
     - 141,169, 10.9%
   * - hold cells
     - about 43,400
     - 8,781

The hold cells go to the AXI4 R capture registers (1,942), the response banks (1,798),
the miss banks (1,415), the write queue's input registers (1,334) and the descriptor queue
(411). The port inputs among them have a minimum input delay of 0 and carry the derates on
their whole clock, with no common path to credit against the reference register, so each
takes one or two cells.

Setup by class at SS, the same script as the third pass's split (``make path-classes``,
2026-12-24 17:25, SS alone), in ps:

.. list-table::
   :header-rows: 1

   * - class
     - third pass: failing, WNS
     - this pass: failing, WNS
     - derate share of the worst path, third and this pass
   * - west ports
     - 9, -16.4
     - 0, +28.6
     - 97.5, 59.8
   * - east ports
     - 2, -28.0
     - 0, +10.4
     - 83.5, 51.2
   * - north AXI4
     - 416, -90.2
     - 0, +5.0
     - 97.1, 63.2
   * - slice to spine
     - 40, -69.0
     - 0, +27.4
     - 117.2, 54.1
   * - spine to slice
     - 12, -86.3
     - 0, +21.1
     - 91.0, 56.3
   * - register bus
     - 12, -32.6
     - 0, +73.0
     - 113.1, 76.9
   * - rest inside the top
     - 16, -12.6
     - 0, +7.0
     - 43.2, 50.1

Trunk stages after routing, sign-off's SS timing with the late derate (output of each cell)::

   clk 7   trunk_entry 32   trunk_channel 83   trunk_west 145   trunk_half_west 247
   column_tap1 301   clkbuf_0_column_tap1_out 365

The half taps are the slow stage (about 100 ps each, driving four loads over 232 um of M6
at the least width); a stronger cell or a split there is the next gain on latency.

Sign-off on this layout
-----------------------

``signoff run signoff/pbc.toml --only slack,electrical,clocks -j 6`` (2026-12-24 17:20)::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 10 pins over; worst remap68081/B2 0.374 ns (at most 0.32)
   OPEN  slack        38 of 42 items passed
           fail removal/shift/SS: -0.084018 ns, lite_rst_n to u_reset_tree.u_lite_sync.meta_n/RESETN; 4 of 4 endpoints miss
           fail hold/shift/FF: -0.000962 ns, lite_rst_n to u_axil_slave.ar_held/D; 1 of 82127 endpoints miss

Setup and hold pass at every corner in functional mode: setup +8.1 ps at SS (the third
pass's whole run read -112.2 ps), +94 ps at TT; hold +20.5 ps at SS, +14.0 ps at TT and
+8.6 ps at FF. The port buffers item passes: every switching port has its buffer.

- **Slew.** Ten pins on nets that cross a slice row between the north margin and the spine.
  For ``remap68081/B2`` the flow's extraction and sign-off's give the same total
  resistance (5.49 kOhm) and capacitance (36 fF), but sign-off's network has 10 resistor
  segments against the flow's 113, with its capacitance lumped at fewer nodes, and its
  far-end slew is 374 ps against the flow's 224 ps, although a BUFx10 drives the net. The
  30% slew margin of repair cannot mend it, since the wire over the slice has no row for a
  buffer. A trial that kept the 1,555 nets crossing a slice row to M6 and M7 left the
  detailed router with 155,545 shorts on M7 after nine passes, and was stopped. Open.
- **Removal in shift mode.** In test mode each reset pin reaches its synchronizer's two
  asynchronous-clear flops right beside the pin, with 0 ps of minimum input delay, and the
  flops' removal time (21 to 31 ps) and the derates fail. These flops drive nothing that
  shift mode observes, since test mode takes the pin through the bypass. The shift
  constraints now cut their removal checks with that reason; not yet judged by a sign-off
  run.
- **Hold in shift mode.** ``lite_rst_n`` through the bypass into ``u_axil_slave.ar_held``
  misses by 1 ps at FF. The flow times only the functional mode, where the resets have no
  hold check, so hold repair does not see this path. Open.

The clocks check of this run had not ended when this record was written.

Flat timing
-----------

``make flat-timing`` on this layout (2026-12-24 17:28, 35 minutes, with the shift
constraints as they stood before the synchronizers' removal checks were cut), in ps::

   func SS   setup +13.00   hold +11.07
   func FF   setup +133.43  hold +6.31
   shift SS  setup +2566.92 hold -82.56 (total -217.85); from registers hold +29.59
   shift FF  setup +2802.96 hold -56.03 (total -158.41); from registers hold +8.83

The check fails. Every shift-mode miss starts at a reset pin, at the removal checks that
the sign-off run found; paths that start at a register meet hold in both modes, and in
functional mode no path misses, port paths included.

Grid and IR drop
----------------

``signoff run signoff/pbc.toml --only ir,grid -j 2`` on this layout (2026-12-24 19:13): the
grid check passes (7 of 7). The VDD analysis read a worst drop of 32.9 mV (4.7%) at the
centres of the eight slices, each of which the analysis takes as one load, and 0.68% at worst
elsewhere (a clock buffer in the ingress); this run had no power check before it, and its VSS analysis had not ended
when this record was written. The third pass's whole run read 0.95% on VDD, with the power
of the workload. The drop stands open until the whole run judges it.
