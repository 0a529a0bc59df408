Fifth pass of the top and its whole sign-off
============================================

The fifth pass starts from the fourth (runs/top_clock.rst) and mends what that pass's
sign-off timing left: ten pins over the slew limit, the reset synchronizers' removal checks
and one hold path in shift mode, and a port buffer that could not be sized. The layout runs
are ``make eco-top`` on 2026-12-24 (21:41, and its ECO stage again at 22:17), four threads
up to the tree and eight from global route on.

Slew on wires through the central north channel
-----------------------------------------------

The ten pins over 320 ps in the fourth pass's sign-off (worst ``remap68081/B2``, 374 ps at SS)
all lay at x = 465 to 470 um, in the channel between the two central slices of the north
row. Reading their wires in the routed DEF showed why: ``net90504`` (``rebuffer91682``, a
BUFx10, to ``remap68081/B2``) ran 165 um up that channel on M3, at 5.5 kOhm. The channel has
no rows, so nothing stands in it, and the router had put long vertical wires there on the
thin layers: 97 nets with over 20 um of M3 and 93 with over 20 um of M5. The same wires
crossing over a slice keep to M7, since the slice blocks M1 to M6, and none of those failed.
The slew was the wire's own: at FF sign-off read 367 ps on the same pin, against 374 at SS.

``flow/top/floorplan.tcl`` now blocks M1 to M6 over every channel that has no rows (three
in the north row, two in the south row; the central south channel holds the clock trunk's
rows and stays open). Passing wires then take M7 there too.

``make check-channels`` (``flow/channel_check.py``) fails when any net has over 20 um of wire
below M7 inside a plain channel. On the fourth pass's layout, as sign-off's export wrote it
(``build/so-top/partial2/layout/final.def``), it fails with 232 such wires, among them the
scan outputs through the south row's outer channels. On the fifth pass it passes: 5 plain
channels, 154,812 nets, none with a long wire below M7. CI runs it after the pin check.

Shift-mode hold and removal
---------------------------

The flow times the functional constraints only, in which test mode holds the synchronizers'
bypass closed and both reset pins are cut for hold. In shift mode the pins reach the
synchronizers' asynchronous clears and, through the bypass, the reset trees, with no minimum
input delay. A new stage, ``flow/top/shift_hold.tcl`` (``make shift-top``, between the tree
and global route), times the tree-built top with the shift constraints at SS and FF on
placement estimates and pads the misses with a 10 ps margin. On the fifth pass:

- before: removal -80.1 ps at ``u_reset_tree.u_lite_sync.meta_n``, -10.5 and -1.7 ps at the
  core synchronizer's two flops; hold -3.7 ps at ``u_axil_slave.s_axil_arready`` and three
  more ``lite_clk`` registers behind the bypass; 89 endpoints under the margin in all, the
  rest of them scan inputs between 7 and 10 ps;
- after: 202 pads and 50 cells resized; worst shift-mode slack at the stage +10.0 ps, the
  synchronizers' removal +21.9 to +41.8 ps.

Since the pads mend the synchronizers' removal checks in the layout, the shift constraints no
longer cut them: the false path of the fourth pass is gone from ``constraints/pbc_shift.sdc``.
The functional reset paths keep their bound: ``rst_n`` reaches its pads' far side in 250 ps
at SS against a bound of one period (741 ps), ``lite_rst_n`` in 219 ps against two.

Port buffers
------------

The tree stage freed the port buffers for sizing by searching each port's net for a buffer.
Where repair had put cells between a port and its buffer, the search found the repair cell
and left the port buffer under ``dont_touch``: ``input44447`` on ``rsp_ready`` stayed a BUFx2
behind two repair buffers, and its path into the response bank's output clock gate missed
setup by 3.1 ps after the ECO. The stage now frees the buffers by the names that placement
gave them (``input``/``output`` and a number, under ``dont_touch``): 3,008 of them.

ECO to its margins
------------------

The ECO stage repaired only a layout that missed. It now also repairs one that meets timing
by less than its margins (setup 3 ps, hold 4 ps). On the fifth pass the finished layout met
setup by 1.8 ps; the ECO's setup repair found its two endpoints under the margin (AXI4 read
data into ``u_axi_master.capture_data``, port to register through the port buffer) and left
them, and its hold repair padded 129 endpoints under the margin.

Figures
-------

Flow's extraction, worst slack at SS (setup) and FF (hold), ps:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - tree (``5_cts``)
     - -108.2
     - +6.3
   * - global route and repair (``6_groute``)
     - +1.3
     - +9.3
   * - detailed route (``7_route``), finish (``8_final``)
     - +1.8
     - +8.5
   * - ECO (``9_eco``)
     - +1.8
     - +9.2

- No global-route overflow; no router markers, wiring faults or antenna violations at the
  finish and after the ECO.
- 145,322 cells, 13.3% SLVT (``make check-level``), 9,830 of them the kit's delay cells
  (HB1 to HB4). The fourth pass had 141,169 cells and 10.9% SLVT.
- Clock at SS over the 36,302 registers: 498.4 to 527.5 ps, mean 513.3; port registers
  504.3 to 524.5 ps (20.2 ps apart). At FF: 326.5 to 354.7 ps.
- ``lite_clk`` arrives 14.6 ps after ``clk`` at SS (mean 527.9 against 513.3) and 11.3 ps
  at FF, where the fourth pass gave +2.0 and +2.6 ps; the plan's target is 10 ps. The
  ``lite_clk`` tree's own spread is 1.2 ps at SS and 6.4 ps at FF.
- ``make check-slack``: setup +1.83 ps, hold +9.18 ps. ``make check-floorplan-top`` passes
  (3,157 signal pins as the pin-order file gives them).

Flat timing
-----------

``make flat-timing`` on the fifth pass (2026-12-24, 22:26 to 23:02, 36 minutes beside the
whole sign-off, peak 14.4 GB), the routed top with the eight routed slices flattened into it,
worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - setup from registers
     - hold from registers
   * - func, SS
     - +4.02
     - +11.07
     - +14.79
     - +11.07
   * - func, FF
     - +120.75
     - +6.31
     - +196.62
     - +6.31
   * - shift, SS
     - +2466.23
     - +29.59
     - +2665.95
     - +29.59
   * - shift, FF
     - +2768.37
     - +8.83
     - +2874.64
     - +8.83

No path misses in either mode. On the fourth pass shift-mode hold had missed by 82.6 ps at SS
and 56.0 ps at FF at the synchronizers' removal checks; with the shift stage's pads those
checks now meet, and the pending row for flat timing is gone.

Whole sign-off of the fifth pass
--------------------------------

``signoff run signoff/pbc.toml -j 4 --record``, started 2026-12-24 22:20, in the build
folder where the slice's fourth whole run had passed at 22:16 (runs/slice_signoff.rst).
