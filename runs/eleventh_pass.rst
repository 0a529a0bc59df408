Eleventh pass: a branch of its own for the slices' scan enable, and no wire rule in the ECO
===========================================================================================

The tenth pass met every functional and shift register path but left the scan enable about
87 ps short of the tester's budget at SS in flat timing (runs/tenth_pass.rst, Flat timing on
the repaired top). This pass changes only the top's layout from the shift-hold stage on
(commit ``8f5a552``); the RTL, the constraints, the netlists, the slice's layout and the
top's placement and tree are the tenth pass's (``6b89be9``).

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
  ``f9c27bc``). The crossing wires' slew is left to the repairs, as it was in effect.

Flow results
------------

The layout stages from the shift-hold stage on, in the build of commit ``8f5a552``
(``make eco-top picture-top-routed`` on four cores, 2026-12-27 08:19 to 08:32; the thread
counts are the flow's own, four for the shift-hold stage and eight for the routing stages).
Figures are the stages' own worst slack over both corners, in the flow's estimates or
extraction:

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
   * - ECO, after its last repair on its own routing
     - +18.38
     - +14.05

The tenth pass's stages read -40.81 ps after global route, +4.30 ps after detailed route and
+5.90 ps after the ECO (the same build's logs). The ECO added or resized 2,007 cells and
routed 4,022 nets again; its detailed route ended with 0 markers, 0 wiring faults and 0
antenna violations, and the stage took under four minutes.

The checks of CI's flow and netlist targets, ``make flow-ci`` and ``make checks-ci``, on the
same build (2026-12-27 09:52 to 10:10; the slice's stages were up to date) all pass:

- floorplan and pin checks of both levels, hand-off views (``pbc`` netlists of 3,338,845
  cells with the slices flattened, abstract 929.880 by 464.940 um, 3,157 signal pins), the
  GDS check of both hand-off GDS files, the shapes and channel checks;
- shift-mode timing of the top in the flow's extraction (``make check-shift``): setup
  +907.86 ps and hold +13.94 ps at SS, +1812.34 ps and +13.96 ps at FF; the scan enable's
  hold +341.01 ps at SS and +207.04 ps at FF; its tree to the latest top pin 1975.9 ps at SS
  (the clock gate named below), settle 1697.4 ps before the capture edge; tenth pass 1716.4
  ps through 1991.4 ps of tree;
- the slack check (``make check-slack``): top func setup +18.38 ps, hold +14.05 ps; the
  slice's figures are the tenth pass's (func +22.59 ps and +9.36 ps);
- the level check: top 139,495 cells, 18.0 % SLVT, clk's registers at SS 492.0 to 535.6
  ps (mean 515.4 ps, skew 43.6 ps), port registers mean 514.6 ps; ``lite_clk`` mean 520.8
  ps at SS and 345.8 ps at FF, against clk's 515.4 and 340.5 ps;
- the own equivalence of the top's synthesis and layout netlists and the slice's against
  the RTL (EQUIVALENT, with ``scan_en`` held at 0 for the layout netlists); scan shift of
  all 20 slice chains and all 210 top chains through the routed netlists in four states
  (175,583 scan flops at the top); the four-state reset checks, no control output unknown
  after reset in the 8 cases.


Flat timing
-----------

``make flat-timing`` on the build above (four threads, 2026-12-27 08:33 to 09:52). Its shift
FF session ended when the machine's memory ran out beside the top's sign-off run of the
tenth pass (the kernel stopped the timer, whose memory priority was set lowest); that
session alone ran again with the same command and settings, 10:16 to 10:39:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - tenth pass (setup, hold)
   * - func SS
     - +22.79
     - +6.45 (registers +16.11)
     - +6.19, +15.36
   * - func FF
     - +146.73
     - +9.36
     - +151.21, +9.36
   * - shift SS
     - +908.50 (registers +2900.89)
     - +6.45 (registers +16.11)
     - -176.88, +15.36
   * - shift FF
     - +1813.12 (registers +3039.19)
     - +9.36
     - +1230.90, +9.36

In shift mode at SS the scan enable meets its port paths by +908.50 ps against the flat
reference register. Its latest pin is now a clock gate of the top's own tree
(``u_ingress.u_wr_queue.u_skid_gate.u_icg``, 1949.3 ps of tree), and it must be at its pin
1670.9 ps before the capture edge (tenth pass: 2773.9 ps, through slice 4's tree). The
shift constraints leave the tester 2684.6 ps (4 ns, less its 800 ps, less the top's mean
register clock of 515.4 ps at SS), so the enable settles with about 1,014 ps to spare. All
176,821 SE pins are reached. At FF the enable's tree is 1173.1 ps to the same clock gate, it
settles 981.4 ps before the capture edge (tenth pass 1574.2 ps), and its hold is +166.24 ps
(+269.87 ps at SS). Hold at SS, +6.45 ps in both modes, is set by an input port path
(``req_dsc_operand[23]`` into the ingress descriptor queue).

Sign-off
--------

Not run on this pass. The slice's layout is the tenth pass's, whose whole run gave SIGNOFF
PASS (2026-12-26 17:26); the top's whole run on this layout is the next step.
