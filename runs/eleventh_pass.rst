Eleventh pass: a branch of its own for the slices' scan enable, and no wire rule in the ECO
===========================================================================================

The tenth pass met every functional and shift register path but left the scan enable about
87 ps short of the tester's budget at SS in flat timing (runs/tenth_pass.rst, Flat timing on
the repaired top). This pass changes only the top's layout from the shift-hold stage on
(commits ``8f5a552`` and ``dff6999``); the RTL, the constraints, the netlists, the slice's
layout and the top's placement and tree are the tenth pass's (``6b89be9``).

What changed
------------

- The shift-hold stage (``flow/top/shift_hold.tcl``) now sources
  ``flow/top/scan_enable_branch.tcl`` first. The slices' eight ``scan_en`` pins leave the
  repair tree that serves the top's own SE pins and hang on a chain of nine BUFx12f
  repeaters from the port: from the port under slice 6 to the gap between slice columns at
  x 464.4 um, up that gap with a repeater half way, to a hub on the centre line of the
  middle channel, and west and east along it to a tap at each column's pin, with every wire
  under about 120 um. The branch's cells and nets are kept from later repairs. This is the
  tenth pass's trial (runs/tenth_pass.rst, Trial: a branch of its own for the slices' scan
  enable) with each branch net named apart from its repeater.
- The ECO gives no wire a non-default rule. In the tenth pass's routed top the router had
  drawn none of the rule's width or spacing (runs/tenth_pass.rst, The crossing wires' rule
  is not drawn), while the rule made the ECO's detailed route clear about 4,000 shorts, and
  the branch trial's about 1,950 that it did not clear. The script that chose those nets
  stays in the tree outside the flow (``flow/retired/crossing.tcl``; it runs at commit
  ``f9c27bc``).
- The ECO holds every net to 188 ps of slew in the flow's extraction (``ECO_MAX_SLEW`` in
  ``flow/top.mk``), with no further margin: sign-off's extraction reads the far end of a wire
  across a slice row up to 1.7 times the flow's slew, and 320 / 1.7 is 188. Its last check
  lists the pins still over 188 ps and fails on the kit's own limits, as before.

Flow results
------------

The layout stages from the shift-hold stage on, on the four cores left beside the tenth
pass's sign-off run, at the flow's own thread counts (four for the shift-hold stage, eight for
the routing stages): ``make eco-top picture-top-routed`` at ``8f5a552`` (2026-12-27 08:19 to
08:32), then the ECO stage again at ``dff6999`` (11:11 to 11:24; the slice's ECO ran again
too, since its script changed, and wrote the same routed DEF, ODB and SPEF as the signed
ones, byte for byte). Figures are the stages' own worst slack over both corners, in the
flow's estimates or extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
   * - shift-hold: 9 branch repeaters, 6 shift-mode hold pads
     - (tenth pass's tree)
     - +6.1 after the pads
   * - global route and repair
     - -0.67
     - +6.10
   * - detailed route
     - +0.14
     - +4.19
   * - ECO, on entry
     - +18.29
     - +0.15
   * - ECO at ``8f5a552``, after its last repair
     - +18.38
     - +14.05
   * - ECO at ``dff6999``, after its own routing
     - -101.56
     - +2.35
   * - ECO at ``dff6999``, after its last repair (two rounds kept)
     - +13.51
     - +14.05

The tenth pass's stages read -40.81 ps after global route, +4.30 ps after detailed route and
+5.90 ps after the ECO (the same build's logs). At ``dff6999`` the ECO added or resized 2,826
cells and routed 5,467 nets again; 273 pins stood at or over its limits after its own
routing, 13 after the first round of its last repair, and 5 over 188 ps at its end. Both
ECO runs ended with 0 markers, 0 wiring faults and 0 antenna violations, each in about five
minutes of routing.

Slew across the slice rows
--------------------------

Read in a session of the router's timer on each ECO's database and extraction (a script
kept outside the project), over the 1,523 to 1,526 nets with pins on both sides of a slice
row, at their far ends:

.. list-table::
   :header-rows: 1

   * - layout
     - over 185 ps
     - over 224 ps
     - worst (ps)
   * - tenth pass (``6b89be9``, 78 nets with the rule)
     - 25
     - 4
     - 231.5
   * - ``8f5a552`` (no rule, the kit's limit)
     - 60
     - 3
     - 238.1
   * - ``dff6999`` (188 ps)
     - 1
     - 1
     - 237.3

Sign-off read the tenth pass's worst far end at 311.8 ps (``remap73878/B2``), where the flow
read 210.6 ps, 1.48 times. The one net left at ``dff6999`` is driven by the port
``scan_in[28]``, which stands on the south edge under slice 5: the port drives a buffer
(``load_slew100906``, at x 242.2, y 170.4 um) over 179 um of wire across the south row, and
no row lies between them for a repair to use. The flow reads 213.8 ps at the port and 237.3
ps at the buffer; on the tenth pass the same port drove its input buffer over 190 um at
169.9 ps. At the tenth pass's ratio that end would read about 350 ps in sign-off, over the
320 ps limit; this stays a risk of this pass until its sign-off reads it. Of the ECO's five
pins over 188 ps, two are this net's (the port and the buffer); the other three (188.2 to
199.5 ps) are on nets that do not cross a row.

The checks of CI's flow and netlist targets, ``make flow-ci`` and ``make checks-ci``, on the
build of ``dff6999`` (2026-12-27 11:24 to 11:45; the layout stages were up to date) all pass,
as they did on ``8f5a552`` (09:52 to 10:10):

- floorplan and pin checks of both levels, hand-off views (``pbc`` netlists of 3,336,846
  cells with the slices flattened, abstract 929.880 by 464.940 um, 3,157 signal pins), the
  GDS check of both hand-off GDS files, the shapes and channel checks;
- shift-mode timing of the top in the flow's extraction (``make check-shift``): setup
  +906.04 ps and hold +15.18 ps at SS, +1811.30 ps and +13.46 ps at FF; the scan enable's
  hold +343.27 ps at SS and +207.21 ps at FF; its tree to the latest top pin 1977.4 ps at SS
  (the clock gate named below), settle 1698.9 ps before the capture edge; tenth pass 1716.4
  ps through 1991.4 ps of tree;
- the slack check (``make check-slack``): top func setup +13.52 ps, hold +14.05 ps; the
  slice's figures are the tenth pass's (func +22.59 ps and +9.36 ps);
- the level check: top 140,319 cells, 18.0 % SLVT, clk's registers at SS 492.0 to 535.6
  ps (mean 515.4 ps, skew 43.6 ps), port registers mean 514.5 ps; ``lite_clk`` mean 520.8
  ps at SS and 345.8 ps at FF, against clk's 515.4 and 340.5 ps;
- the own equivalence of the top's synthesis and layout netlists and the slice's against
  the RTL (EQUIVALENT, with ``scan_en`` held at 0 for the layout netlists); scan shift of
  all 20 slice chains and all 210 top chains through the routed netlists in four states
  (175,583 scan flops at the top); the four-state reset checks, no control output unknown
  after reset in the 8 cases.

Flat timing
-----------

``make flat-timing`` (four threads) on the build of ``8f5a552`` (2026-12-27 08:33 to 09:52;
its shift FF session ended when the machine's memory ran out beside the tenth pass's
sign-off run, the kernel stopping the timer, whose memory priority was set lowest, and that
session alone ran again with the same command and settings, 10:16 to 10:39), and on the
build of ``dff6999`` (11:45 to 13:21, exit status 0). Setup and hold in ps, with the
register-to-register figure where the port paths set the worst:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``dff6999``
     - ``8f5a552``
     - tenth pass
   * - func SS
     - +13.55, +3.43 (registers +16.11)
     - +22.79, +6.45 (registers +16.11)
     - +6.19, +15.36
   * - func FF
     - +145.39, +9.36
     - +146.73, +9.36
     - +151.21, +9.36
   * - shift SS
     - +906.71 (registers +2901.24), +3.43 (registers +16.11)
     - +908.50 (registers +2900.89), +6.45
     - -176.88, +15.36
   * - shift FF
     - +1810.93 (registers +3039.13), +9.36
     - +1813.12 (registers +3039.19), +9.36
     - +1230.90, +9.36

In shift mode at SS on ``dff6999`` the scan enable meets its port paths by +906.71 ps
against the flat reference register. Its latest pin is now a clock gate of the top's own
tree (``u_ingress.u_wr_queue.u_skid_gate.u_icg``, 1950.8 ps of tree), and it must be at its
pin 1672.3 ps before the capture edge (tenth pass: 2773.9 ps, through slice 4's tree). The
shift constraints leave the tester 2684.6 ps (4 ns, less its 800 ps, less the top's mean
register clock of 515.4 ps at SS), so the enable settles with about 1,012 ps to spare. All
176,821 SE pins are reached, and the enable's hold is +267.25 ps. At FF its tree is 1174.3
ps to the same clock gate, it settles 982.6 ps before the capture edge (tenth pass 1574.2
ps), and its hold is +165.13 ps. The worst hold at SS, +3.43 ps in both modes (``8f5a552``:
+6.45 ps), is on the same input port path, ``req_dsc_operand[23]`` into the ingress
descriptor queue.

Sign-off
--------

The slice's layout is the tenth pass's, whose whole run gave SIGNOFF PASS (2026-12-26
17:26).

The top's whole run on this layout (``signoff run signoff/pbc.toml -j 12 --record`` in a
clean clone of ``9da808a``, whose layout inputs are those of ``dff6999``, on the build of
``dff6999`` with the slice's signed GDS; 2026-12-27, started 15:13, nothing else heavy
beside it) was stopped at 20:57, in its func-mode audit session, to land within the
session, so it gave **no verdict** and wrote no record. Every check that it printed passes:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - lock, rebuilt
     - 2 of 2, 1 of 1
     - 0
   * - size
     - 2 of 2
     - 169
   * - design, structure
     - 14 of 14, 7 of 7
     - 184
   * - bench
     - 16 of 16
     - 340
   * - equiv, coverage, rtl
     - 6 of 6, 3 of 3, 6 of 6
     - 580
   * - crossings
     - 7 of 7
     - 899
   * - placement, gatesim
     - 4 of 4, 24 of 24
     - 1222
   * - mutants
     - 2 of 2; survivors 8, 15, 29 (all modules), 92 and 96 (control), the expressions
       that the verification plan's mutation section already lists
     - 1625
   * - power
     - 4 of 4
     - 6481
   * - lvs
     - 7 of 7
     - 7290
   * - grid
     - 7 of 7
     - 9280
   * - drc
     - 3 of 3 (875 of 4,371 windows)
     - 9446
   * - parasitics, electrical
     - 3 of 3, 13 of 13
     - 10452
   * - slack, corners, macros
     - 42 of 42, 11 of 11, 7 of 7
     - 10465
   * - ir
     - 2 of 2, fed at the 1,308 VDD and 1,302 VSS points of the bump plan, without the
       slices' power (see below); not a reading of the design
     - 11280

Routing, levels, goals, faults, clocks, sdc, constrained and exceptions had not printed at
the stop. Heavy sessions ran one at a time from 15:32: the timing sessions of both modes at
SS, TT and FF (15:32 to 18:06), power, the ir sessions (VDD 17:01 to 17:27, VSS 18:07 to
18:19), the audit session in shift mode at SS (18:22 to 20:08, once through the 3,030 timed
ports in about 52 minutes and again in about 46) and the audit session in func mode from
20:08, which had gone once through the ports and 228 into its second pass at the stop; a
routing strip (tile 17, third try) was still waiting.

Read from the sessions' own reports, beside the verdicts above: the worst slew is 283.5 ps
at SS (``u_axi_master.m_axi_wdata[480]$_DFF_P_/D``), 271.4 ps at TT and 265.8 ps at FF, so
the ``scan_in[28]`` net named above is not the worst. The ir sessions read a worst drop of
5.17 mV (0.74 %) on VDD and 4.78 mV (0.68 %) on VSS, where every run with the slice's
sign-off report in its build reads over 6 % at the slices' centres. These are the figures of
the run below, whose build held no slice sign-off report, to the hundredth: the slices'
power did not reach the check in either run, so its figures are not a reading of the
design (section Whole runs of both levels in one build gives the drop with the slices'
power). The own drop check (``make check-ir``, 2026-12-27 15:14, on the
build of ``dff6999``) reads 4.95 mV (0.71 %) on VDD and 5.26 mV (0.75 %) on VSS at the worst
slice pin, and 11.85 mV (1.69 %) and 12.07 mV (1.72 %) at the top's cells at the analyzer's
default activity, which it does not judge; it passes.

At this pace the whole run needs about 6 h 45 min on this machine, longer than a session
allows before landing: about three hours to the last timing session, and then the two audit
sessions, one after the other on one core each, the shift-mode one taking 1 h 46 min (the
func-mode one is estimated at about 1 h 30 min, since it did not end). A timer session kept
outside the project, on the flat design at SS with one thread, took 10.5 s a port for a
full path report from each of 30 input ports (2026-12-27 20:32 to 20:42); whether the reset exception to every
register's data pin (118,497 pins in the written constraints) slows the audit was not
measured, since the session was stopped with the run.

Rebuilt on a new machine
------------------------

The machine was replaced after that run, and no build folder was left. On the new machine
(2026-12-27, from 21:46), ``make flow-ci`` on an empty build folder at ``fbf46b0``, whose
layout inputs are those of ``dff6999``, took both levels from synthesis to GDS and through
CI's flow checks in 14 minutes (21:47 to 22:01, exit status 0), and gave every figure of
this pass again:

- slack check: slice func setup +22.59 ps and hold +9.36 ps, shift +1833.02 ps and +11.38
  ps at SS, +2401.02 ps and +9.36 ps at FF; top func +13.52 ps and +14.05 ps, shift +906.04
  ps and +15.18 ps at SS, +1811.30 ps and +13.46 ps at FF;
- the scan enable at the top: tree 1977.4 ps to the latest pin at SS, settle 1698.9 ps
  before the capture edge, 0 of 36,669 SE pins not reached;
- level check: 58,632 and 140,319 cells, SLVT 8.5 % and 18.0 %, clk's registers at SS 492.0
  to 535.6 ps (mean 515.4 ps), port registers mean 514.5 ps;
- floorplan, pin, shape and channel checks pass.

``make checks-ci`` on that build (22:04 to 22:09) passes: equivalence of both levels' last
netlists with the RTL, scan shift through every chain in four states, the four-state reset
checks. The top's early run (``signoff run signoff/pbc.toml --early build/top/2_place.def
-j 4``, 23:14 to 23:22) passes lock, placement, exceptions, constrained and sdc.

A run of sign-off's timing and audit sessions alone (``--only exceptions -j 8``, 22:05)
showed their pace on the new machine with nothing else running: the parasitics and the six
timing sessions, one after the other, took until 23:04; the func-mode audit at SS had then
traced 1,506 of the 3,030 ports once in 18 minutes, where in the run above the same session
went once through the ports and 228 into a second pass in 49 minutes. That run was stopped
at 23:22 for the whole run below.

Whole top run on the new machine
--------------------------------

``signoff run signoff/pbc.toml -j 12 --record`` in a clean clone of ``fbf46b0`` on a copy of
that build (2026-12-27, started 23:23, nothing else heavy beside it until 01:38, when CI's
test command started in another clone to measure its time) was stopped at 02:50 on
2026-12-28, in its shift-mode audit session, so that the work could land within the
session: it gave **no verdict** and wrote no record. Every check that it printed passes:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - lock, rebuilt, size
     - 2 of 2, 1 of 1, 2 of 2
     - 92
   * - structure, design, bench
     - 7 of 7, 14 of 14, 16 of 16 (the runs took 49 s)
     - 216
   * - equiv, coverage, rtl, crossings
     - 6 of 6, 3 of 3, 6 of 6, 7 of 7
     - 490
   * - gatesim, grid, mutants
     - 24 of 24, 7 of 7, 2 of 2
     - 1320
   * - placement
     - 4 of 4
     - 2938
   * - drc
     - 3 of 3 (875 of 4,371 windows; the 719,773 markers of the 16 rules that stock blocks
       break too are not judged)
     - 4485
   * - lvs, power, macros
     - 7 of 7, 4 of 4, 7 of 7
     - 5570
   * - electrical, parasitics, slack, corners
     - 13 of 13, 3 of 3, 42 of 42, 11 of 11
     - 6196
   * - ir
     - 2 of 2, without the slices' power: the build held no slice sign-off report;
       not a reading of the design
     - 7382

Heavy sessions ran one at a time: extraction at SS (23:50 to 23:53), the clock power
session (23:55 to 00:01), the timing sessions in func mode at SS, TT (00:02 to 00:21), shift
mode at FF, SS (00:21 to 00:36), func mode at FF (00:36 to 00:43), power (00:48 to 00:55),
shift mode at TT (00:57 to 01:06), the ir sessions for VDD (01:06 to 01:15) and VSS (01:16
to 01:25), the audit session in func mode at SS (01:27 to 02:37, 71 minutes, once through
the 3,030 timed ports without the exceptions and once with them, CI's test command beside it
from 01:38), and the audit session in shift mode at SS from 02:40, which had traced 113 ports
once by 02:50 at the stop, where the func-mode session had traced 266 in its first 11
minutes; a routing strip of the router's checker (tile 17, sixth try) was waiting. At that
pace the shift-mode audit would have ended after 04:00, past the session's landing time, and
the whole run would take about 5 hours on this machine.

CI's test command (``.ci/run`` with an empty HOME in a clean clone of ``b21965a``,
2026-12-28 01:38 to 02:49, beside the run) passed in 70.5 minutes: the function checks of
both levels (mutants 2 of 2 at each; survivors 8, 15, 29, 92 and 96 at the top and 19, 91
and 105 in the slice, the expressions that the verification plan's mutation section lists),
the flow of both levels with the figures above, the early runs, equivalence, scan shift and
the reset checks.

Read from the sessions' own reports, beside the verdicts above (setup and hold in ps, worst
endpoint of each mode and corner):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +17.18 (``u_axi_master.m_axi_wdata[306]$_DFF_P_/D``)
     - +13.24 (``u_ingress.u_wr_queue.port_payload[98]$_DFF_P_/D``)
   * - func TT
     - +111.17
     - +14.76
   * - func FF
     - +154.13
     - +8.51 (``u_axi_master.capture_data[142]$_DFF_P_/D``)
   * - shift SS
     - +950.03 (the scan enable, at ``u_ingress.u_wr_queue.u_skid_gate.u_icg/SE``)
     - +13.24
   * - shift TT
     - +1516.99
     - +14.76
   * - shift FF
     - +1821.64
     - +8.51

Recovery in shift mode is at least +2889.3 ps and removal at least +19.6 ps (the lite
synchronizer's first register at FF). The worst slew is 283.5 ps at SS
(``u_axi_master.m_axi_wdata[480]$_DFF_P_/D``), and the ir sessions read 5.17 mV (0.74 %) on
VDD and 4.78 mV (0.68 %) on VSS at worst, as in the run above, without the slices' power.

Whole runs of both levels in one build
--------------------------------------

On 2026-12-28 the machine was again new and its build folder empty. ``make flow-ci`` at
``2372b42`` (18:34 to 19:05, exit status 0) gave every figure of this pass again: slice func
setup +22.59 ps and hold +9.36 ps; top func +13.52 ps and +14.05 ps, shift at SS +906.04 ps
and +15.18 ps, at FF +1811.30 ps and +13.46 ps; 58,632 and 140,319 cells, SLVT 8.5 % and
18.0 %; channel, floorplan and shape checks pass.

In a clean clone of ``dd581d7`` (whose layout inputs are those of ``dff6999``) on a copy of
that build, the slice's whole run came first, as ``make signoff`` runs it:

``signoff run signoff/pbc_slice.toml -j 12`` (19:06:55 to 20:07:51) gives **SIGNOFF PASS**:
29 checks pass and frozen, antenna, rebuilt, levels and faults have nothing to judge, as on
2026-12-26. Its figures are those of its record: setup +30.30 ps at SS, hold +9.31 ps at FF,
power 151.9 mW, drop 0.31 % (2.14 mV), clock slew 43.6 ps at TT, port-register skew 12.1 ps
at SS, 92,189 timed endpoints and one exception; record 24 of 24. Its mutant survivors are
19, 91 and 105, as the verification plan lists.

With the slice's report in the build, two runs of the top's checks followed in the same
clone, each in its own output folder:

- ``signoff run signoff/pbc.toml --only power,ir -j 4`` (20:08 to 21:21): power passes
  (4 of 4, 1288.7 mW; the command notes that each slice counts with the 151.9 mW of its own
  run), and ir is **open** on its 'tool:' row: 43.22 mV (6.17 %) on VDD at
  ``g_slice[2].u_slice`` (580.905, 373.767) and 42.93 mV (6.13 %) on VSS at
  ``g_slice[3].u_slice`` (812.889, 373.383), the figures of ``make signoff`` on a clean
  checkout of ``2372b42``. The check's voltage tables (``ir/VDD.voltage.csv``,
  ``ir/VSS.voltage.csv``) hold one row for each slice, at the point where it hands the
  slice's power to the grid: 28.2 to 43.2 mV on VDD and 30.5 to 42.9 mV on VSS over the eight
  slices, while the worst of the top's 3,336,838 other pins on each net is 7.42 mV (1.06 %,
  ``clkbuf_leaf_1_margin_tap_out``) on VDD and 8.11 mV (1.16 %, ``input44080``) on VSS.
- ``make check-ir`` in the flow's build with the slice's report of 20:07 (20:17) reads
  4.95 mV (0.71 %) on VDD and 5.26 mV (0.75 %) on VSS at the worst slice pin, 11.85 mV
  (1.69 %) and 12.07 mV (1.72 %) at the top's cells at the analyzer's default activity
  (not judged), with the top's logic at 345.8 mW and each slice at 151.9 mW; it passes.

The ir check is therefore listed in ``signoff/pending`` as ``pbc:ir:drop/*`` ('tool:'), with
these figures, and ``make check-ir`` stands in for it at the slices' pins.

The top's record in ``runs/signoff.csv`` predates the shift constraints that time the scan
enable as an input (``f55ec6a``), so two of its figures no longer match: 8 exceptions against
the recorded 9 (the case analysis that held the enable at 1 counted as one) and about 203,700
timed endpoints against 167,016, the figures of ``make signoff`` on a clean checkout of
``2372b42``. ``signoff run signoff/pbc.toml --only exceptions -j 4 --record`` in the same
clone, from 19:55, renews them when it ends. Its six timing sessions ran from 20:01 to 21:20
beside the runs above, the func-mode audit from 21:21 to 22:39 (78 minutes), and the
shift-mode audit from 22:39 had traced 1,594 of the 3,030 ports once by 23:28, about half the
func-mode pace, with its second pass to go: it would end after 01:00, past the session's
landing time, so it ends with the session without a record, and the two figures stand in
``signoff/pending`` as ``pbc:record:exceptions`` and ``pbc:record:timed_endpoints`` with their
figures.
