Tenth pass: the top's setup closed by the repairs' price of area and one register moved
=======================================================================================

The ninth pass left the top 46.9 ps short of setup at SS after its ECO (runs/ninth_pass.rst).
This pass changes only the top's layout scripts from the tree stage on; the RTL, the
constraints, the netlists, the slice's layout and the top's placement are the ninth pass's.
The slice's layout stages ran again on the new scripts and wrote the same routed DEF, ODB and
SPEF, byte for byte (its GDS differs only in the structures' time stamps).

Why the ECO repaired nothing
----------------------------

The ninth pass's ECO found 246 ends failing setup on its extraction and changed no cell: the
router's repair prices each step's added cell area against the share of the period that it
gains, and at its default price no step paid. The top's rows hold cells on about a fifth of
their area (91,611 um2 left free, four times the cells' own), so area counts for little
there. The tree stage (``flow/top/cts.tcl``) now sets the price at 20 % of area for 1 % of
the period, which the database keeps for every later stage. In a scratch build of the ninth
pass's placement with that change alone, the stages from the tree on left one end failing
after detailed routing: ``u_registers.core_rdata[9]`` at -45.2 ps. The SLVT share of the
routed top went from 12.6 % to 16.2 % of its cells (the cap is 35 %).

The register that stood apart
-----------------------------

``report_failing_paths`` on the ninth pass's ECO split that path as 275.7 ps of logic, 209.0
ps of repeaters, 110.9 ps of wire and 81.5 ps of skew against it, over 769 um of wire between
ends 367 um apart. The register stood at x 701 um, under the east column's tree, while the
gate that computes its D (an AO21 at x 467.7, y 27.4 um, beside the AXI4-Lite slave), the
slave that reads it and the other 32 registers of the read result stood at x 465 to 502 um;
ten repair inverters carried D out along the spine, and thirteen repeaters carried QN back.

The tree stage now returns such a register: a register of the read result
(``u_registers.core_rdata``, ``core_error``) that stands over 50 um from the gate that
computes its D goes to that gate, the repeaters between them and those on its output are
taken out (a port buffer at the end of a scan chain keeps one of its own, as the scan order
expects), and the stage's repairs buffer the nets again. On this pass it moved
``core_rdata[9]`` from (701.1, 171.0) to (467.0, 27.0) um and took out 10 repeaters on D and
13 on QN; no other register of the word was over 50 um from its gate.

Global route
------------

The new tree stage's repair left two long nets down the central north channel, where only
M7 is open, and the global route gave each a one-track jog inside the channel: two gcell
edges over a horizontal capacity of 0, before and after the repair. The check before the
repair now allows the level's ``OVERFLOW_LIMIT`` (10 at the top, 0 at the slice), as the
check after it already did; the detailed router routed both with 0 markers.

Slew across the slice rows
--------------------------

Sign-off read the far end of a R wire across the north row at 323.1 ps on the ninth pass,
where the flow read it under the ECO's 200 ps threshold. Sign-off's extraction reads such
ends up to 1.7 times the flow's slew, so the threshold now stands under 320 / 1.7 ps, at 185
ps: the ECO gave 77 nets the rule of double width and spacing on M7 (45 at 200 ps). The
router drew none of them wide (The crossing wires' rule is not drawn, below).

Flow results
------------

``make flow-ci`` on commit ``6305d9f`` (2026-12-26 17:57 to 18:24; the same figures came
from the scratch build of the same scripts):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
   * - tree (``5_cts``)
     - -94.0
     - +6.1
   * - global route and repair
     - -40.8
     - +6.1
   * - detailed route
     - +4.3
     - +4.4
   * - ECO (``make check-slack``)
     - +6.0
     - +8.0

After the ECO the worst setup paths end in the east response bank (+6.0 ps), at
``m_axi_arvalid`` (+9.7 ps) and in the ingress credit counters (+11.7 ps); the register read
path no longer stands among the twenty worst. The routed top has 138,592 cells (check-level),
16.2 % SLVT, and 2,915 of the kit's delay cells. Detailed routing and the ECO end with 0
markers, 0 wiring faults and 0 antenna violations.

Clock figures from ``make check-level``: clk's registers at SS 491.8 to 531.4 ps, mean 513.4
ps; port registers mean 515.6 ps; ``lite_clk`` mean 519.4 ps at SS (+6.0 ps on clk's) and
345.1 ps at FF (+6.2 ps on clk's 338.9), within the plan's 10 ps at both corners.

Scan enable in shift mode (``make check-shift``):

.. list-table::
   :header-rows: 1

   * - level, corner
     - shift setup, hold (ps)
     - ``scan_en`` hold (ps)
     - tree to the latest pin (ps)
     - settle before capture (ps)
   * - top, SS
     - +900.3, +13.3
     - +342.6
     - 1991.4
     - 1716.4
   * - top, FF
     - +1802.5, +8.2
     - +205.5
     - 1209.7
     - 1022.1

The slice's figures are the ninth pass's (its layout is the same).

Flat timing
-----------

``make flat-timing`` on the routed top with the eight routed slices (four threads,
2026-12-26 18:25 to 19:36, on the layout of ``6305d9f``):

- func at SS: setup +6.29 ps, hold +2.56 ps (registers alone +15.36 ps);
- func at FF: setup +151.69 ps, hold +9.36 ps;
- shift at SS: register paths setup +2897.58 ps, hold +15.36 ps; the scan enable reaches all
  176,821 SE pins, through 3170.3 ps of tree to the latest one in slice 4
  (``u_pending.g_entry[12].set[5]``), and must be at its pin 2773.9 ps before the capture
  edge; the flat port paths read -176.87 ps on ``scan_en`` against a reference register
  nearest the mean of all the flat design's registers;
- shift at FF: setup +1230.88 ps, hold +9.36 ps; the enable's tree 1841.2 ps, settle
  1574.3 ps.

The target fails on the shift mode at SS. Against the shift constraints' own budget, the
enable comes 800 ps after the top's mean register clock (513.4 ps at SS), which leaves
2686.6 ps of the 4 ns period before the next capture edge; the flat design needs 2773.9 ps,
so the scan enable misses the tester's budget by about 87 ps at SS (the ninth pass had
about 70 ps in hand). The top's own part of the tree grew from 1899.7 to 1991.4 ps to its
latest pin with this pass's repairs, and the tree to slice 4's pin by more. The sign-off's
shift mode at the top reads each slice through its functional timing view, in which
``scan_en`` is held at 0, so neither the top's shift check nor sign-off sees the slices'
own 1.25 ns of enable tree; only flat timing does. A tree built for delay from the port to
the eight slices' ``scan_en`` pins, which today hang on the top's repair tree with 11 to 65
other loads each, is the cure; it changes the top's layout and is left to the next pass.

Sign-off of the slice
---------------------

The slice's whole run (``signoff run signoff/pbc_slice.toml -j 4 --record`` in a clean clone
of ``9f087ce`` under /work, with a copy of the flow's build, 2026-12-26 17:26 to 18:51)::

   PASS  slack        36 of 36 items passed, 1164 s
   PASS  electrical   13 of 13 items passed, 1161 s
   PASS  gatesim      24 of 24 items passed, 3987 s
   PASS  clocks       10 of 10 items passed, 4437 s
   PASS  drc          3 of 3 items passed, 4614 s
   PASS  mutants      2 of 2 items passed, 5053 s
   SIGNOFF PASS pbc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it wrote to ``runs/signoff.csv`` are those of the ninth pass's run, to the
last digit (setup +30.3 ps, hold +9.3 ps, power 151.94 mW, drop 0.31 %, mutants 96.7 %), as
the layout is the same. The slice's GDS that the top's runs below read is the one of this
run.

Sign-off of the top: the whole run, stopped
-------------------------------------------

The top's whole run (``signoff run signoff/pbc.toml -j 4 --record`` in the slice's clone,
moved to ``6305d9f`` with the flow's top build, 2026-12-26 19:07) was stopped at 21:26,
after 263 of the 875 windows of its DRC deck, which at that rate would have ended about
01:30, past the session. What it had found by then::

   ERROR rtl, structure, crossings, equiv, gatesim (final/build), power, ir
           yosys exited with 1: ... Cannot add cell `\u_registers.core_rdata[9]$_DFFE_PP__port_1'
           because a signal with the same name was already created
   PASS  size, design, bench (16 of 16), coverage, placement, lvs (7 of 7), mutants, corners
   FAIL  parasitics   0 of 3 items passed
           fail SS: 1 of 148058 loaded nets have no or partial parasitics: u_registers.core_rdata\[9\]$_DFFE_PP__port_1
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 4 pins over; worst u_axi_master.pack_data[65]$_DFF_P_/SI 0.4131 ns (at most 0.32), remap96121/A2 0.3892 ns
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.000448 ns (at least 0), m_axi_rdata[231] to u_axi_master.capture_data[231]$_DFF_P_/D; 3 of 82133 endpoints miss

Setup is met in both modes at every corner: +5.8 ps at SS in func (from its timing
reports, ``g_fill_bank[1].u_bank.out_fill_data[130]`` from ``u_axi_master.capture_data[386]``),
where the ninth pass read -63.5 ps.

Three faults of this layout's scripts, each mended since:

- **A cell and a net of one name.** The tree stage gave the repeater that a scan chain's port
  buffer keeps the name of its own output net. The netlist reader of seven checks refused the
  routed netlist, and the extraction left that net without parasitics. The cell is now
  ``..._port_repeater_1`` (commit ``9365d57``); a build of that commit gives the routed DEF and
  SPEF of ``6305d9f`` byte for byte once the name is put back. The seven checks run alone on
  ``9365d57`` (``--only rtl,structure,crossings,equiv,gatesim,power,ir,levels -j 2``, in a third
  clone with the flow's build and the slice's signed-off GDS and report, from 20:12)::

     PASS  structure    7 of 7 items passed, 185 s
     PASS  equiv        6 of 6 items passed, 302 s
     PASS  rtl          6 of 6 items passed, 601 s
     PASS  crossings    7 of 7 items passed, 2252 s
     PASS  power        4 of 4 items passed, 2917 s
     PASS  gatesim      24 of 24 items passed, 3442 s
     OPEN  ir           0 of 2 items passed, 5878 s
             fail drop/VDD: 6.1741 % (at most 1.5), 43.2 mV at g_slice[2].u_slice (580.905, 373.767) [open: tool: ...]
             fail drop/VSS: 6.1326 % (at most 1.5), 42.9 mV at g_slice[3].u_slice (812.889, 373.383) [open: tool: ...]
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF PARTIAL pbc (not signed off): 7 passed; open: ir

  Power is 1288 mW. The drop check still feeds each slice's current at its centre, and its
  'tool:' row stays open; ``make check-ir`` on ``6305d9f`` (19:06) reads 0.71 % on VDD and
  0.74 % on VSS at the worst slice pin and passes. The levels check passes with the slice's
  run of this session and its GDS.

- **Two far ends over the slew limit.** ``remap96121/A2`` (net59521, from the north margin
  down the central north channel into the spine, one of the nets that the ECO widened) and
  ``u_axi_master.pack_data[65]/SI`` (a scan hop of 177 um down the same channel). The flow's
  own report after the ECO reads them at 409.2 and 331.6 ps, over the limit too: the ECO's
  routing of the widened nets changed them after its repair, and no later step read them;
  ``make check-slack`` reads slack only. The ECO now repairs once more on its own routing for
  the top and stops when a limit is still broken.
- **R data inputs' hold at FF.** Sign-off counts their budget from another reference register
  than the flow and read three of them under zero (-0.45 ps worst, 14 under 2 ps), where the
  flow padded them to 10 ps; their setup at SS has 35 ps to spare in sign-off's reading. The
  ECO now pads hold to 14 ps at the top.

The ECO on those findings
-------------------------

``make eco-top`` and the rest of ``make flow-ci`` on ``6b89be9`` (2026-12-26 21:27 to 21:48):
the ECO added or resized 1,989 cells and routed 4,075 nets again; its last repair on its own
routing left every limit met; 0 markers, 0 wiring faults, 0 antenna violations. After it
the flow reads setup +5.90 ps at SS and hold +14.04 ps (``make check-slack``); shift mode
at SS setup +900.56 ps, hold +15.42 ps, at FF hold +14.04 ps (``make check-shift``). The
routed top has 139,970 cells, 16.0 % SLVT, 4,337 of them the kit's delay cells (2,915
before). The clock figures of ``make check-level`` are unchanged.

Sign-off's timing checks on the repaired top
--------------------------------------------

``signoff run signoff/pbc.toml --only parasitics,slack,electrical,corners -j 4`` in a clean
clone of ``6b89be9`` with the flow's build (2026-12-26 21:37 to 23:02)::

   PASS  electrical   13 of 13 items passed, 5043 s
   PASS  parasitics   3 of 3 items passed, 5052 s
   PASS  slack        42 of 42 items passed, 5062 s
   PASS  corners      11 of 11 items passed, 5062 s
   figures: period_ns=0.7407 setup_slack_ns=0.002946 hold_slack_ns=0.004155
   SIGNOFF PARTIAL pbc (not signed off): 4 passed

Setup +2.9 ps at SS, hold +4.2 ps at FF (R data inputs); shift mode at SS setup +2915.5 ps;
slew at most 311.8 ps (``remap73878/B2``, SS). The other checks of the top were not run on
this commit; the ECO changed only cells and wires, so the checks run alone on ``9365d57``
above stand for the netlist before it, not after. A whole run of the top on this commit,
slice first in the same build, is the next step; it takes longer than this session had
left. Flat timing was not run again on this commit.

The project's own equivalence (``make equiv-ci``), scan shift through all 210 chains of the
routed top (``make scan-top-sim``, four states) and four-state reset checks (``make
reset-sim``) pass on the netlists of ``6b89be9`` (2026-12-26 23:03 to 23:07).

Sign-off of the top: the whole run on the repaired layout
---------------------------------------------------------

The top's whole run on the layout of ``6b89be9`` ran in a clean clone of ``629a8ad`` under
/work (whose flow inputs are those of ``6b89be9``), with a copy of the flow's build of that
commit, and the slice's signed-off GDS and report of 2026-12-26 17:26 (the slice's layout
stages, run again in the clone, wrote the same ODB and DEF byte for byte, and a GDS that
differs only in its time stamps, so the signed file was put back).

First at four cores (``signoff run signoff/pbc.toml -j 4 --record``, 2026-12-27 01:24): the
DRC deck took 66 to 372 s a window, about 130 on average, with four windows at a time, so
its 875 windows alone would have taken about eight hours. The run was stopped at 03:01, after
64 windows and with these checks passed: size, structure, design, equiv, rtl, coverage,
bench (16 of 16), placement, gatesim, lvs and crossings.

Then at twelve cores (``-j 12 --record``, from 03:04). The machine's memory in use, read every
20 s, stayed at or under 31.5 GB of 48 up to the end of timing (34.4 GB while an own flat
timing session of 13.5 GB ran beside it); the DRC ran 8.5 to 8.9 windows a minute. By 06:38
it had passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 193 s
   PASS  design       14 of 14 items passed, 211 s
   PASS  structure    7 of 7 items passed, 212 s
   PASS  bench        16 of 16 items passed, 378 s
   PASS  equiv        6 of 6 items passed, 503 s
   PASS  coverage     3 of 3 items passed, 507 s
   PASS  rtl          6 of 6 items passed, 650 s
   PASS  gatesim      24 of 24 items passed, 1575 s
   PASS  crossings    7 of 7 items passed, 1944 s
   PASS  mutants      2 of 2 items passed, 2292 s
   PASS  lvs          7 of 7 items passed, 3358 s
   PASS  drc          3 of 3 items passed, 8419 s
           note: the deck ran on 875 of the die's 4371 windows; --seed draws others
           note: 722962 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  electrical   13 of 13 items passed, 8629 s
   PASS  parasitics   3 of 3 items passed, 8634 s
   PASS  slack        42 of 42 items passed, 8646 s
   PASS  corners      11 of 11 items passed, 8646 s

Its timing reports give the figures of the ``--only`` run on ``6b89be9`` above: setup +2.9 ps
at SS and hold +4.2 ps at FF in func mode, worst slew 311.8 ps at ``remap73878/B2``; in shift
mode at SS the worst setup path in the report has +938.3 ps and the worst hold +15.1 ps. The
audit session that the clocks, sdc, constrained and exceptions checks read had run 68
minutes at 06:38, and placement, power, ir, grid, routing, macros, levels, goals, faults and record
had not reported. The run was stopped there, so that this session's work could land: the
top's whole run has still not ended on this layout, and it gives no verdict. Of the checks
that the release run passed, those that ran here pass; clocks, sdc, constrained,
exceptions, power, grid, routing, macros, levels, goals, faults and placement were not
judged in this run (placement passed in the four-core run above).

The second whole run at twelve cores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pbc.toml -j 12 --record`` again, from 2026-12-27 08:03, in the same
clone brought to ``f9c27bc`` (its flow inputs are still those of ``6b89be9``) with the same
build and the slice's signed GDS. Four cores beside it carried the eleventh pass's layout,
checks and flat timing (runs/eleventh_pass.rst); the crossings check took 4857 s here against
1944 s in the run above, and timing ended about 47 minutes later than there. It passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 143 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  structure    7 of 7 items passed, 159 s
   PASS  bench        16 of 16 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 465 s
   PASS  rtl          6 of 6 items passed, 617 s
   PASS  placement    4 of 4 items passed, 789 s
   PASS  gatesim      24 of 24 items passed, 1108 s
   PASS  mutants      2 of 2 items passed, 1778 s
   PASS  crossings    7 of 7 items passed, 4857 s
   PASS  power        4 of 4 items passed, 5724 s
   PASS  lvs          7 of 7 items passed, 6958 s
   PASS  drc          3 of 3 items passed, 7276 s
           note: the deck ran on 875 of the die's 4371 windows; --seed draws others
   PASS  grid         7 of 7 items passed, 10417 s
   PASS  electrical   13 of 13 items passed, 11443 s
   PASS  parasitics   3 of 3 items passed, 11472 s
   PASS  corners      11 of 11 items passed, 11482 s
   PASS  slack        42 of 42 items passed, 11486 s

The figures are those of the first run: setup +2.9 ps at SS and hold +4.2 ps at FF in func
mode, worst slew 311.8 ps at ``remap73878/B2``. The audit session behind the clocks, sdc,
constrained and exceptions checks ran in shift mode at SS from 11:19 on one thread. It went
through the top's 3,030 timed ports once (about 40 a minute), then began a second pass over
them at 20 to 48 a minute, which would have ended after 14:15, past the point where this
session's work had to land. The run was stopped at 13:24, 1,586 ports into that second pass,
with clocks, sdc, constrained, exceptions, ir, routing, macros, levels, goals, faults and
record not reported: no verdict on this layout.

Flat timing on the repaired top
-------------------------------

``make flat-timing`` on the routed top of ``6b89be9`` with the eight routed slices (four
threads, 2026-12-27 01:23 to 02:51, the flow's netlists and parasitics):

- func at SS: setup +6.19 ps, hold +15.36 ps;
- func at FF: setup +151.21 ps, hold +9.36 ps;
- shift at SS: register paths setup +2897.30 ps, hold +15.36 ps; the scan enable reaches all
  176,821 SE pins, through 3170.3 ps of tree to the latest one in slice 4
  (``u_pending.g_entry[12].set[5]``), and must be at its pin 2773.9 ps before the capture
  edge; the flat port paths read -176.88 ps on ``scan_en``;
- shift at FF: setup +1230.90 ps, hold +9.36 ps; the enable's tree 1841.2 ps, settle
  1574.2 ps.

The ECO of ``6b89be9`` left the enable's tree as it was: the figures of the scan enable are
those of ``6305d9f`` to the tenth of a ps, and it still misses the tester's budget by about
87 ps at SS (``flat-timing:shift`` in ``signoff/pending``). The target fails on that alone.

Trial: a branch of its own for the slices' scan enable
------------------------------------------------------

The cure named above was tried in a scratch build of the tenth pass
(``flow/trials/scan_enable_branch.tcl``, sourced at the start of the shift-hold stage; not
part of the flow). The slices' eight ``scan_en`` pins leave the repair tree and hang on a
chain of nine BUFx12f repeaters from the port: the port lies under slice 6 (x 553.7 um,
y 0), where only the 10 um gaps between slice columns hold rows, so the chain runs to the
gap at x 464.4 um, up that gap with a repeater half way, to a hub on the centre line of the
middle channel (y 231 um), and from there west and east along that line, with a repeater
half way between taps and a tap at each column's pin x; every wire is under about 120 um,
and the cells and nets are kept from later repairs. ``make eco-top`` from the tree stage on
(THREADS=6, 2026-12-27 01:24 to 02:07):

- the shift-hold stage placed the branch and padded 6 hold misses, as on the flow's own run;
- the finished layout read setup +18.3 ps at SS and hold +0.15 ps at FF in the flow's
  extraction (the flow's own run: +9.8 and -4.6 ps), 0 markers;
- the ECO's detailed route did not converge: from the 2nd iteration on it kept about 1,950
  shorts on M7 between nine nets that cross the north row over slice 2 (among them
  ``net91369`` into ``u_axi_master.capture_data[88]``), all at x 495 to 502 um, y 293.3 to
  293.6 um, where those nets leave M7 at the slice's south edge. The flow's own ECO meets
  about 4,000 shorts of the same kind on M7 and clears them in its 5th iteration. The run
  was stopped after 27 minutes of detailed routing.

Flat timing of the trial's finished netlist and parasitics (before its ECO) in shift mode at
SS (the session of ``make flat-timing``, run by hand on those files, four threads,
2026-12-27 05:32 to 05:55): the scan enable's port paths met by +908.14 ps; its latest pin
is now a clock gate of the top's own tree (``u_ingress.u_wr_queue.u_skid_gate.u_icg``, 1949.5
ps of tree), and it must be at its pin 1671.1 ps before the capture edge, against 2773.9 ps
on the flow's layout. The figure leaves out the branch's own wires: the trial gave each
branch net its repeater's name, and the timer read none of those nets' parasitics from the
SPEF (pins such as ``scan_en_slices_tap579:73`` not found). The kept script names the nets
``..._out``. Hold in that session was -8.52 ps on port paths (registers +11.68 ps), on a
layout that the ECO had not yet padded. The branch is not in the flow, and the scan enable's
miss stands as listed.

The crossing wires' rule is not drawn
-------------------------------------

Read from the routed DEF of ``6b89be9`` (the build of the whole runs above, 2026-12-27 08:10):
78 nets carry the rule ``slice_crossing`` (double width and spacing on M7). Every one of
their M7 segments, 11,961.7 um of wire, is written as a taper, that is at the least width
and without the rule's spacing; none is at the rule's width. Their other layers have no
rule. So the rule changed no drawn wire, and the slew that sign-off reads on these wires
(worst 311.8 ps in the whole run above) is met by the repairs alone. What the rule did
change is the ECO's detailed route: it met 4,841 violations at its first iteration, 4,019
of them shorts on M7 among the ruled nets, kept them through the 4th, and wrote the tapers
at the 5th, when the count fell to 0. The scan enable branch trial above met the same
shorts (about 1,950) and did not clear them. The same trial's ECO run again with no net
given the rule (``CROSSING_SLEW`` raised to 100000 ps, three threads, 2026-12-27 08:07 to
08:12) routed with 0 markers, 0 wiring faults and 0 antenna violations, and read setup
+18.38 ps at SS and hold +14.05 ps in the flow's extraction after its last repair.
