Seventh pass: port budgets taken from the loaded tree
=====================================================

Every port budget of both levels counts from one reference register, the register whose
clock arrival lies nearest the mean of all registers when the SDC is read
(``at_mean_arrival`` in the constraints). Sign-off reads the parasitics first and the SDC
after them, one corner at a time. The flow's ECO stage and the hand-off timing read the SDC
first, so they picked the reference from the tree without wire load (a mean arrival of
276.8 ps at SS on the routed top, against 513.0 ps extracted), and the ECO, with SS and FF
loaded together, picked yet another register than the one-corner hand-off session.

Cause
-----

The written SDC of the sixth pass's top timed the layout at +2.918 ps of setup at SS, where
the ECO stage read +3.646 ps on the same database and SPEF. Both worst paths run from
``m_axi_rdata[284]`` into ``u_axi_master.capture_data[284]``. Only the reference arrival
differs; the data path from the port (228.098 ps), the capture clock (1,219.805 ps), the
uncertainty and the library setup time agree to the femtosecond. From the hand-off
session's report (SS):

.. code-block:: text

          13.514    0.557  547.338 ^ u_ingress.u_dsc_queue.port_payload[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  400.000  947.338 v input external delay
  0.679    9.217    1.814  949.152 v m_axi_rdata[284] (in)
  ...
                          1178.354   data required time
                          -1175.437   data arrival time
                             2.918   slack (MET)

The same path, read in each order on the sixth pass's routed top (router sessions on
``9_eco.odb`` and ``9_eco.spef``; the last row in OpenSTA):

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - its late arrival at SS (ps)
     - slack (ps)
   * - ECO stage: SS and FF, SDC before parasitics
     - ``g_response_bank[3].u_bank.u_north_dsc.g_entry[7].value[0]``
     - 546.610
     - +3.646
   * - hand-off: SS, SDC before parasitics
     - ``u_ingress.u_dsc_queue.port_payload[57]``
     - 547.338
     - +2.918
   * - sign-off's order: SS, parasitics before SDC
     - ``g_response_bank[2]...g_entry[3].value[36]``
     - 552.078
     - -1.822
   * - the same in OpenSTA
     - ``...g_entry[3].value[57]``
     - 552.058
     - -1.908
   * - SS and FF, parasitics before SDC
     - ``g_response_bank[1].u_bank.u_merge.out_data[435]``
     - 551.023
     - -0.767

So the sixth pass would have missed setup in sign-off by about 2 ps on the AXI4 read data
inputs, while the flow read +3.65 ps and repaired nothing. The driving cells, the order of
``clock_tree_built`` and the slice's timing view were ruled out on this path. The sixth
pass's sign-off was stopped in the slice's run (started 12:30) once this was found, and
the top's run was not started on it.

Fix
---

- The ECO stage of both levels reads the finish stage's SPEF ahead of the SDC (the shared
  stage script takes it from ``stage_parasitics``), and fails if a finish without router
  markers left no parasitics.
- The hand-off timing reads its SPEF ahead of the SDC, and again after it.
- ``make flat-timing`` reads the parasitics of both levels ahead of the SDC.

With SS and FF loaded, the ECO's reference still lies about 1 ps from the SS-only one,
inside its 3 ps setup margin.

What changed in the layout
--------------------------

The slice's ECO now reads hold +1.78 ps where it read +6.38 ps, under its 4 ps margin, so it
pads the slice: 1,551 cells added or resized and 2,625 nets routed again, with no router
marker, wiring fault or antenna violation. The slice's new timing views then give the top
a new layout from the floorplan on. Both levels were built by ``make flow-ci`` on 2026-12-25
from 13:05 to 13:17 (six threads), which passed its floorplan, pin, shape, channel, slack
and level checks.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass
     - seventh pass
   * - slice: ECO reading before repair, setup and hold (ps)
     - +22.73, +6.38 (SDC first)
     - +22.73, +1.78
   * - slice: after the ECO (``make check-slack``)
     - +22.73, +6.38
     - +22.59, +9.36
   * - slice: cells, SLVT share (``make check-level``)
     - 57,355, 8.7%
     - 58,632, 8.5%
   * - top: ECO reading, setup and hold (ps)
     - +3.646, +4.182 (SDC first)
     - +4.031, +4.149 (nothing to repair)
   * - top: cells, SLVT share
     - 137,901, 12.8%
     - 136,934, 16.5%
   * - top: delay cells (HB1 to HB4)
     - 3,859
     - 3,167
   * - top: hold cells inserted at the tree, shift stage, global route, detailed route
     - 2,706, 779, 1,128, 24
     - 2,427, 724, 932, 30
   * - top: ``clk`` at the registers, SS and FF, mean (ps)
     - 513.0, 341.0
     - 511.8, 338.3
   * - top: ``lite_clk`` against ``clk``, SS and FF (ps)
     - -6.9, -2.6
     - -6.9, -0.2

Flat timing
-----------

``make flat-timing`` on the seventh pass (the routed top with the eight routed slices,
parasitics read first), 2026-12-25 from 13:17 to 13:51, four threads:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - sixth pass, setup and hold (ps)
   * - ``func``, SS
     - +11.86
     - +8.58
     - +8.0, +11.1
   * - ``func``, FF
     - +135.33
     - +4.51
     - +132.9, +4.7
   * - ``shift``, SS
     - +2,444.52
     - +7.07
     - -, +27.2
   * - ``shift``, FF
     - +2,763.89
     - +4.51
     - -, +6.6

No path misses and no total is negative. The worst hold at FF starts at a port in both modes
(from registers it is +5.45 ps in ``func``). Equivalence of both levels' last netlists with
the RTL, scan shift through all 210 chains of the top and the 20 of the slice in four
states, and the four-state reset checks of both levels pass on this layout (2026-12-25,
13:51 to 13:54).

Sign-off
--------

Both whole runs ran in the second checkout's build. The slice's gave SIGNOFF PASS
(2026-12-25 13:17 to 14:08, runs/slice_signoff.rst): setup +30.3 ps, hold +9.3 ps, where the
fifth pass's slice read +1.3 ps of hold. ``make check-ir`` then read 0.71% on VDD and 0.78%
on VSS at the worst slice pin (14:08). The top's run started at 13:47
(``signoff run signoff/pbc.toml -j 4 --record``)::

   FAIL  electrical   7 of 13 items passed, 3813 s
           fail slew/func/SS: 4 pins over; worst remap90007/A 0.3791 ns (at most 0.32), remap66721/A2 0.3716 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 3822 s
           fail hold/func/FF: -0.003813 ns (at least 0), g_miss_bank[1].u_bank.u_north_wb.g_entry[0].value[251]$_DFF_P_/QN
             to u_registers.maint_address_low[2]$_DFFE_PP_/SI; 1 of 82127 endpoints miss, by 0.003813 ns in all
   OPEN  ir           0 of 2 items passed, 11356 s
   PASS  routing      6 of 6 items passed, 12881 s
   PASS  drc          3 of 3 items passed, 13527 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR faults       1 of 9 items passed, 97 s
   SIGNOFF FAIL pbc (not signed off): 26 passed; failed: slack, electrical, faults; open: ir; not applicable: lock, frozen, antenna, record
   figures: ... power_mw=1287.2 period_ns=0.7407 setup_slack_ns=0.006749 hold_slack_ns=-0.003813 ...

The run ended at 17:34 (3 h 47 min). Every other check passed, among them lvs, routing, drc
(875 of the die's 4,371 windows), clocks, levels (with the slice's run of 13:17 in the same
build) and goals. The faults check could not copy the project for eight of its nine faults
because the disk had filled with earlier build folders ("No space left on device"); those
were removed, and the faults were run again on their own on the same build
(``signoff run signoff/pbc.toml --only faults -j 4``, 17:39 to 17:43): 9 of 9 pass. The drop check is
open on its 'tool:' row: fed at the bumps, it reads 43.2 mV on VDD (6.18%) and 42.9 mV on
VSS (6.13%) at the slice centres where it hands each slice its current, and at most 8.8 mV
(1.26%) on VDD and 9.5 mV (1.35%) on VSS at every other pin of the top (from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``; over all M9 pins the fifth pass read
0.59%). The lock check found no locked files beside the second checkout (N/A);
``signoff lock`` in the main checkout passed at 12:30.

Setup meets at every corner in both modes, so the reference register now agrees with
sign-off's. Two misses are left, and both come from sign-off's extraction reading some
wires slower than the flow's does.

- Slew. The four pins are the far ends of AXI4 read data wires from the north margin's
  capture registers into the fill banks (``net82270``, a BUFx12f at (503.3, 462.5) um to
  ``remap90007/A`` at (495.0, 291.1) um). Each crosses the north slice row on M7. Both
  extractions give the net about 4.0 kOhm and 55 fF. The flow's splits the M7 run into
  resistors of 49 Ohm with the coupling along them; sign-off's keeps the run as one
  resistor of 2,064 Ohm and puts 39 fF of coupling to its two neighbours at one end of it.
  OpenSTA reads 278 ps on the pin with the flow's SPEF and 379 ps with sign-off's, so the
  timer is not the cause. The flow's extraction with the kit's via resistances and no
  limit on a resistor's size read 269 ps, so it cannot be made to read as sign-off's
  does. With the via resistances alone the hold path below read as before.
- Hold. The scan hop runs from a register under column 1's tap into one under column 2's,
  whose tree is three levels deeper. With sign-off's SPEF the capture clock arrives
  12.9 ps later and the launch clock 5.4 ps later than with the flow's, so the path reads
  -3.81 ps against +5.45 ps. Of the top's endpoints at FF, sign-off's SPEF puts 5 under
  4 ps of hold and the flow's none; under 10 ps they give 341 and 215.

Eighth pass: wider wires across the slice rows, hold margin at the top
----------------------------------------------------------------------

The flow's extraction cannot be made to read as sign-off's does, so the top's ECO stage
takes both differences as margins:

- Every net with pins on both sides of a slice row whose far end the flow reads over
  200 ps at SS takes double width and spacing on M7 (``flow/top/crossing.tcl``), and is
  routed again in the ECO. The four failing pins read 252 to 278 ps in the flow and 1.36
  to 1.40 times that in sign-off. Double width and spacing on all 1,540 nets that cross a
  row overflowed the global route (665 gcell edges short of tracks near the north row).
- The top's ECO pads hold to 10 ps at FF (4 ps before); the slice keeps 4 ps.

The ECO of the seventh pass's finished layout (``make eco-top`` in a third checkout,
2026-12-25 16:48) widened 27 nets and added or resized 303 cells (3,421 delay cells
against 3,167, and 137,171 cells), with no router marker. The flow then reads setup +4.01 ps
and hold +9.83 ps (``make check-slack``).
A first try at 220 ps widened 13 nets, and sign-off's extraction then read the worst slew
at 319.5 ps (``u_axi_master.capture_data[52]$_DFF_P_/SI``, a scan wire the flow read at
217.7 ps), so the limit went down to 200 ps.

Sign-off's parasitics, electrical and slack checks on the eighth pass
(``signoff run signoff/pbc.toml --only parasitics,electrical,slack -j 2``, 2026-12-25 16:51 to 17:33)::

   PASS  electrical   13 of 13 items passed, 2636 s
   PASS  slack        42 of 42 items passed, 2644 s
   PASS  parasitics   3 of 3 items passed, 2647 s

.. list-table::
   :header-rows: 1

   * - figure, sign-off's extraction
     - seventh pass (whole run)
     - eighth pass, 220 ps
     - eighth pass, 200 ps
   * - setup, ``func`` at SS (ps)
     - +6.7
     - +7.1
     - +7.1
   * - hold, ``func`` at FF (ps)
     - -3.8
     - +4.0
     - +4.0
   * - worst slew at SS (ps, limit 320)
     - 379.1 (``remap90007/A``)
     - 319.5 (``capture_data[52]/SI``)
     - 303.2 (``remap66824/B1``)
   * - pins over 320 ps
     - 4
     - 0
     - 0

The routed pictures in runs/pictures are of the eighth pass and its slice (``make pictures``,
2026-12-25 17:47).

``make flat-timing`` on the eighth pass (2026-12-25 17:43 to 18:14, four threads) meets in
both modes: ``func`` setup +11.86 ps and hold +7.88 ps at SS, +135.22 ps and +9.36 ps at FF;
``shift`` hold +7.20 ps at SS and +9.36 ps at FF. Equivalence of both levels' last netlists with the RTL, scan
shift through all 210 chains of the top and the 20 of the slice in four states, and the
four-state reset checks pass on it (18:14 to 18:17). ``make ci`` on a clean clone of the
commit that builds it passed in 36 minutes (17:42 to 18:18).

The worst slew left, on ``remap66824/B1``, is a wire that the flow reads under 200 ps, so
the ratio between the two extractions reaches past 1.5 on some nets. The eighth pass has had
no whole run, so its ir, drc, lvs, routing and the other checks are not yet judged on it.

Open
----

- The eighth pass has had no whole sign-off run; its next one is also the release run.
- The drop check stays open on its 'tool:' row (``signoff/pending``), now with the figures
  of the bump-fed run above.
- The flow's extraction and sign-off's differ on long M7 runs and deep clock branches, and
  the ECO covers that with margins (200 ps on crossing wires, 10 ps of hold) rather than by
  reading sign-off's parasitics. A net that the flow reads under 200 ps reached 303 ps in
  sign-off, 17 ps inside the limit.
- The finish stage's reports, the level check and the path classes still read the SDC
  before the parasitics. They report and judge nothing that depends on the port budgets'
  reference, except the finish stage's slack, which the ECO reads again.
- With several corners loaded the ECO's reference register is not the one of either
  corner alone; one reference per corner would need the constraints to be read per corner.
