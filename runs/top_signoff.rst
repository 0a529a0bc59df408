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

A first start (2026-12-24 22:20) ended with the machine, after lock to lvs had passed. The
machine was replaced, so ``make flow-ci`` rebuilt both levels from the committed files in an
empty build folder (2026-12-24 23:43 to 2026-12-25 00:00). The top's logs give the same
slack as the layout run above (ECO: setup +1.83 ps, hold +9.18 ps), and ``make check-level``
the same clock figures, so the layout repeats. The slice's whole run passed in that folder
at 01:02 (runs/slice_signoff.rst), and the top's started at once
(``signoff run signoff/pbc.toml -j 4 --record``, from 2026-12-25 01:02, on commit ``981fa5e``). The equivalence,
scan, reset and flat-timing runs of the rebuild gave the figures above again. At 05:35, when this
record was written, the run had judged every check but routing, levels, faults, goals and
record, which were still running; their results and the verdict are not in this record.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 142 s
   PASS  design       14 of 14 items passed, 177 s
   PASS  structure    7 of 7 items passed, 181 s
   PASS  bench        16 of 16 items passed, 581 s
   PASS  rtl          6 of 6 items passed, 657 s
   PASS  crossings    5 of 5 items passed, 905 s
   PASS  coverage     3 of 3 items passed, 1046 s
   PASS  equiv        6 of 6 items passed, 1081 s
   PASS  placement    4 of 4 items passed, 1794 s
   PASS  gatesim      24 of 24 items passed, 1886 s
   PASS  lvs          7 of 7 items passed, 3572 s
   PASS  power        4 of 4 items passed, 5220 s
   PASS  mutants      2 of 2 items passed, 5550 s
   PASS  parasitics   3 of 3 items passed, 7590 s
   PASS  electrical   13 of 13 items passed, 7590 s
   PASS  slack        42 of 42 items passed, 7598 s
   PASS  corners      11 of 11 items passed, 7598 s
   PASS  grid         7 of 7 items passed, 7890 s
   PASS  macros       7 of 7 items passed, 11414 s
   FAIL  ir           0 of 2 items passed, 11996 s
   PASS  drc          3 of 3 items passed, 14506 s
   PASS  exceptions   3 of 3 items passed, 15250 s
   PASS  clocks       16 of 16 items passed, 15252 s
   PASS  constrained  19 of 19 items passed, 15252 s
   PASS  sdc          21 of 21 items passed, 15255 s
           fail drop/VDD: 4.6993 % (at most 1.5), 32.9 mV at g_slice[2].u_slice (580.905, 373.767)
           fail drop/VSS: 4.8164 % (at most 1.5), 33.7 mV at g_slice[7].u_slice (812.889, 88.317)
           drc note: the deck ran on 875 of the die's 4371 windows; 734276 markers lie in 16 rules that stock blocks break too, and are not judged

Timing meets in both modes at every corner (``timing/*/*/setup.rpt`` and ``hold.rpt`` of
the run). The worst functional setup slack is +3.6 ps at
SS (the flow read +1.8 ps), TT +91.0 ps and FF +132.9 ps; hold is +21.8 ps at SS, +14.6 ps
at TT and +8.9 ps at FF. Shift mode meets setup by 2.47 ns and hold by the same figures.
Electrical and slack pass, so the slew misses of the fourth pass are gone with the blocked
channels.

Second whole run: the verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run above ended with the session before routing, levels, faults, goals and record had
finished. The same build folder was kept, with the slice's whole run of 01:02 in it, and the
top's whole run was started again on the same layout (``signoff run signoff/pbc.toml -j 4
--record``, 2026-12-25 06:31 to 11:04, commit ``a9e606e``). It judged every check and
recorded runs/signoff.csv:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  bench        16 of 16 items passed, 468 s
   PASS  rtl          6 of 6 items passed, 817 s
   PASS  gatesim      24 of 24 items passed, 1422 s
   PASS  placement    4 of 4 items passed, 1705 s
   PASS  grid         7 of 7 items passed, 2553 s
   PASS  mutants      2 of 2 items passed, 2602 s
   PASS  macros       7 of 7 items passed, 3380 s
   PASS  crossings    5 of 5 items passed, 3552 s
   PASS  power        4 of 4 items passed, 4460 s
   PASS  electrical   13 of 13 items passed, 5471 s
   PASS  parasitics   3 of 3 items passed, 5474 s
   PASS  slack        42 of 42 items passed, 5490 s
   PASS  corners      11 of 11 items passed, 5491 s
   PASS  lvs          7 of 7 items passed, 6241 s
   OPEN  ir           0 of 2 items passed, 10210 s
   PASS  exceptions   3 of 3 items passed, 13303 s
   PASS  clocks       16 of 16 items passed, 13304 s
   PASS  constrained  19 of 19 items passed, 13304 s
   PASS  sdc          21 of 21 items passed, 13306 s
   PASS  routing      6 of 6 items passed, 15261 s
   PASS  drc          3 of 3 items passed, 16139 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 243 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pbc (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

Every figure of the first run came out again: setup +3.6 ps at SS, hold +8.9 ps at FF, the
drop 4.70% on VDD and 4.82% on VSS at the same two slice centres, now marked open by the
'tool:' row of signoff/pending. The block draws 1,286.7 mW, 1,213.3 mW of it in the eight
slices and 73.5 mW in the top's own cells. The routing check, which had not finished in the
first run, passed after 4 h 14 min, and drc on the same 875 windows. Every check of the
fifth pass thus passes but the drop check, which stays open, so the top is not signed off.
The own check below stands in for the drop check at the slices' pins.

IR drop
~~~~~~~

The ir check fails on both rails (the lines above).
The eight worst pins of each rail are the eight slices' supply terminals, and no other pin of
the top lies more than 4.2 mV (0.59%) from its rail (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the run). The check's segment currents (``ir/VDD.current.csv``)
show how each slice's load enters the grid. The slice's 151.66 mW from its own run
(0.217 A at 0.7 V) is given to one point on each of the slice's 30 M6 supply straps, the
point at the slice's centre, about 7.2 mA each. From there it runs along the strap to the
nearest M7 straps of the top, 0.6 to 6.7 um away, and climbs to the mesh within a few um of
the slice's centre. The slice draws that current all along its straps, through its own
grid over its whole width, so the figure rests on how the analysis places the slice's load,
not on the top's grid. The drop at the eight points also follows where the M7 straps cross
each slice's centre (19 to 34 mV across the four columns of this one layout), which a load
spread along the straps would not. The fourth pass's run of the check alone read the same
32.9 mV; the third pass, on an outline of other size, read 0.95%.

The item stands in signoff/pending as a fault of the check ('tool:'). The own stand-in is
``make check-ir`` (doc/floorplan.rst, Power grid). It solves the routed top's grid with the
router's own solver, which spreads each slice's current over the 1,120 vias from the top's
M7 straps into the slice's M6 supply pins (0.14 to 0.25 mA a via in the current file of a
run with current output), feeds the grid at the bumps, and has each slice draw the power of
its own sign-off. On the fifth pass (2026-12-25 07:10, one and four threads alike):

::

   ir: VDD worst drop at slice pins 4.94 mV, 0.71% of 0.7 V, at g_slice\[4\].u_slice,VDD,M1,116.9370,87.9330 (8 pins) (at most 1.5%): pass
   ir: VDD worst drop at cell pins 12.56 mV, 1.79% of 0.7 V, at rebuffer87491,VDD,M1,470.8260,289.9800 (3327465 pins)
   ir: VSS worst drop at slice pins 5.47 mV, 0.78% of 0.7 V, at g_slice\[1\].u_slice,VSS,M1,348.9210,373.3830 (8 pins) (at most 1.5%): pass
   ir: VSS worst drop at cell pins 12.19 mV, 1.74% of 0.7 V, at load_slew81904,VSS,M1,435.4020,289.1700 (3327465 pins)
   ir_check: PASS

The top's cells are reported and not judged: the check has only the analyzer's default
activity for them, which gives the top's logic 362.7 mW against the 73.5 mW that the
sign-off's power check counts from the bench's workload. Their worst drops lie in the middle
of the spine, just north of the centre. A planted fault (``hungry_slices``, the slice's
report at ten times its power) makes the check fail at 49.3 mV (7.05%), and the sign-off's
faults check passed 9 of 9 with it (2026-12-25 07:16).

The top's sign-off configuration had no power sources, so its drop check fed the mesh over
all 116 M9 pin shapes of each net, where the plan feeds it at the bumps. The bump points of
the floorplan stage (1,308 for VDD, 1,302 for VSS) are now the configuration's power
sources, so the next whole run reads the drop from the bumps.

lite_clk against clk
~~~~~~~~~~~~~~~~~~~~

The tree stage pads the ``lite_clk`` branch, like every other branch, up to the latest branch
at SS. After the column chains that latest branch stands about 7 ps after the mean of
``clk``'s registers, and the branch's last buffer overshot it by 7.7 ps, so ``lite_clk``
ended 11.0 ps after ``clk`` at SS and 8.1 ps at FF after the tree, and 14.6 and 11.3 ps
after routing. An experiment in a build folder of its own (2026-12-25 01:14, six threads) took the
``lite`` branch out of that loop in ``flow/top/cts.tcl`` and padded it by ``pad_branch``
against the mean over SS and FF of the gap between ``mean_clock_arrival clk`` and the mean
arrival of the branch's registers. It took 6 buffers instead of 7 and gave -5.4 and -1.2 ps after the tree and
-3.9 and +0.1 ps after routing (``make check-level``), inside the plan's 10 ps. Its other
figures moved with the new placement of the later stages: flow setup +0.21 ps after
detailed routing and -0.49 ps after the ECO, at the R capture register
``u_axi_master.capture_data[108]``, whose input path carries four of the kit's delay cells
for hold. The sixth pass takes this change with a hold repair that pads only the ends that
miss its margin (runs/top_hold.rst), and meets the plan's 10 ps there.
