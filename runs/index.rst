Runs
====

One row a run that decided something. Slack is at SS for setup and FF for hold, in ps;
TNS in ps; overflow in global-route tracks; DRC is the router's marker count; area is the
standard-cell area with macros. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - ``pbc_slice``
     - synthesis
     - -22.3
     - -491
     - -
     - -
     - -
     - 20,077
     - `first_synthesis.rst`_
   * - first synthesis
     - ``pbc``
     - synthesis (slice as black box)
     - -25.5
     - -636
     - -
     - -
     - -
     - 20,005
     - `first_synthesis.rst`_
   * - slice placement, try 3
     - ``pbc_slice``
     - placement
     - -76.9
     - -
     - -
     - -
     - -
     - -
     - `slice_placement.rst`_
   * - slice placement, try 4
     - ``pbc_slice``
     - placement
     - +42.5
     - 0
     - +27.5 (ideal clock)
     - -
     - -
     - 22,402
     - `slice_placement.rst`_
   * - slice route
     - ``pbc_slice``
     - detailed route, GDS, views
     - +16.6 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 23,478
     - `slice_route.rst`_
   * - slice whole sign-off
     - ``pbc_slice``
     - sign-off
     - +16.6
     - 0
     - +8.4
     - 0
     - 0
     - 10,559 (cells only)
     - `slice_signoff.rst`_

   * - top placement, first
     - ``pbc``
     - global route
     - -172.2
     - -8,604
     - +1.1 (ideal clock)
     - 0
     - -
     - 21,462
     - `top_placement.rst`_
   * - top placement, scan budget
     - ``pbc``
     - global route
     - -83.6
     - -2,886
     - +1.1 (ideal clock)
     - 0
     - -
     - 21,327
     - `top_placement.rst`_
   * - top clock tree, trial 5
     - ``pbc``
     - detailed route
     - -324.5
     - -
     - -6.1
     - 3 edges
     - 101,092
     - 293,647 cells
     - `top_route.rst`_
   * - top clock tree, trial 6 (delay cells for hold)
     - ``pbc``
     - GDS with markers
     - -415.7 (global route)
     - -
     - -5.8
     - 2 edges
     - 113,637
     - 238,504 cells
     - `top_route.rst`_
   * - slice whole sign-off, second
     - ``pbc_slice``
     - SIGNOFF PASS
     - +29.9
     - 0
     - +6.2
     - -
     - 0
     - 10,576
     - `slice_signoff.rst`_
   * - top, second pass (noise cures off)
     - ``pbc``
     - GDS, clean route
     - -101.9
     - -20,870
     - +0.4
     - 0
     - 0
     - 180,497 cells
     - `top_route.rst`_
   * - top, third pass (delay cells for hold alone)
     - ``pbc``
     - GDS, clean route
     - -89.0
     - -15,652
     - +1.1
     - 0
     - 0
     - 187,750 cells
     - `top_route.rst`_
   * - top whole sign-off, third pass
     - ``pbc``
     - SIGNOFF FAIL (crossings since passed alone)
     - -112.2
     - -
     - met
     - -
     - 0 (in the windows run)
     - 187,750 cells
     - `top_route.rst`_
   * - top, third pass, setup split by class (SS alone)
     - ``pbc``
     - timing of the routed top
     - -90.2
     - -15,304
     - -
     - -
     - -
     - -
     - `top_path_classes.rst`_
   * - hand-off views, clocks moved south
     - both
     - floorplan (top) and hand-off views
     - -90.2 (top, SDC check at SS)
     - -
     - -
     - -
     - -
     - -
     - `handoff.rst`_
   * - slice clock tree, redesigned
     - ``pbc_slice``
     - detailed route, GDS, views
     - +22.7
     - 0
     - +6.4
     - 0
     - 0
     - 23,193
     - `slice_clock.rst`_
   * - top, fourth pass: clock from the south edge, AXI4 registers in the north margin
     - ``pbc``
     - detailed route, GDS
     - +5.6 (flow); +8.1 (sign-off, func SS)
     - 0
     - +8.7 (flow, FF); sign-off shift-mode removal -84.0
     - 0
     - 0
     - 141,169 cells
     - `top_clock.rst`_
   * - slice, fourth whole sign-off (top's build)
     - ``pbc_slice``
     - sign-off
     - +30.4 (sign-off)
     - 0
     - +1.3 (sign-off)
     - -
     - -
     - -
     - `slice_signoff.rst`_
   * - top, fifth pass: plain channels blocked, shift-mode hold stage
     - ``pbc``
     - detailed route, GDS, ECO
     - +1.8 (flow)
     - 0
     - +9.2 (flow, FF)
     - 0
     - 0
     - 145,322 cells
     - `top_signoff.rst`_
   * - slice, fifth whole sign-off (rebuilt machine)
     - ``pbc_slice``
     - sign-off
     - +30.4 (sign-off)
     - 0
     - +1.3 (sign-off)
     - -
     - -
     - -
     - `slice_signoff.rst`_
   * - top, fifth pass, whole sign-off (rebuilt machine)
     - ``pbc``
     - sign-off; ir fails (4.70%), routing, levels and faults not yet judged
     - +3.6 (sign-off, func SS)
     - 0
     - +8.9 (sign-off, FF)
     - -
     - 0 judged (875 of 4,371 windows)
     - 145,322 cells
     - `top_signoff.rst`_
   * - top, fifth pass, second whole sign-off (2026-12-25 06:31)
     - ``pbc``
     - SIGNOFF OPEN (ir open as a fault of the check, every other check passes)
     - +3.6 (sign-off, func SS)
     - 0
     - +8.9 (sign-off, FF)
     - -
     - 0 judged (875 of 4,371 windows)
     - 145,322 cells
     - `top_signoff.rst`_
   * - top, fifth pass, own drop check (``make check-ir``)
     - ``pbc``
     - drop at the slices' pins 0.71% VDD, 0.78% VSS, passes
     - -
     - -
     - -
     - -
     - -
     - -
     - `top_signoff.rst`_
   * - top, sixth pass: lite_clk branch, hold repair pads only misses
     - ``pbc``
     - detailed route, GDS, ECO
     - +3.65 (flow)
     - 0
     - +4.18 (flow, FF)
     - 0
     - 0
     - 137,901 cells
     - `top_hold.rst`_
   * - slice, seventh pass: ECO reads the parasitics before the SDC
     - ``pbc_slice``
     - ECO, 1,551 cells added or resized
     - +22.59 (flow)
     - 0
     - +9.36 (flow, FF)
     - 0
     - 0
     - 58,632 cells
     - `top_references.rst`_
   * - top, seventh pass, on the padded slice
     - ``pbc``
     - detailed route, GDS, ECO; flat timing met
     - +4.03 (flow)
     - 0
     - +4.15 (flow, FF)
     - 0
     - 0
     - 136,934 cells
     - `top_references.rst`_
   * - slice, seventh pass, sixth whole sign-off (2026-12-25 13:17)
     - ``pbc_slice``
     - SIGNOFF PASS
     - +30.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - -
     - -
     - 58,632 cells
     - `slice_signoff.rst`_
   * - top, seventh pass, whole sign-off (2026-12-25 13:47)
     - ``pbc``
     - SIGNOFF FAIL: slew at 4 pins, hold at 1 end, faults not run (disk full); ir open
     - +6.7 (sign-off, func SS)
     - 0
     - -3.8 (sign-off, FF)
     - -
     - 0 judged (875 of 4,371 windows)
     - 136,934 cells
     - `top_references.rst`_
   * - top, eighth pass: crossing wires widened, hold padded to 10 ps
     - ``pbc``
     - ECO; sign-off's parasitics, electrical and slack checks pass; flat timing met
     - +7.1 (sign-off, func SS)
     - 0
     - +4.0 (sign-off, FF)
     - -
     - 0
     - 137,171 cells
     - `top_references.rst`_
   * - release 1.0, slice release run (2026-12-25 19:27)
     - ``pbc_slice``
     - SIGNOFF PASS (``--release``)
     - +30.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - -
     - 0
     - 58,632 cells
     - `release.rst`_
   * - release 1.0, top release run, eighth pass (2026-12-25 20:19)
     - ``pbc``
     - SIGNOFF FAIL (``--release``): ir alone, on its open 'tool:' row
     - +7.1 (sign-off, func SS)
     - 0
     - +4.0 (sign-off, FF)
     - -
     - 0 (875 of 4,371 windows)
     - 137,171 cells
     - `release.rst`_

   * - slice, ninth pass: shift constraints time the scan enable; layout unchanged (2026-12-26 10:47)
     - ``pbc_slice``
     - SIGNOFF PASS
     - +30.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - -
     - 0
     - 58,632 cells
     - `ninth_pass.rst`_
   * - top, ninth pass: AXI4-Lite mend, scan enable timed, R capture registers at their pins
     - ``pbc``
     - detailed route, GDS, ECO; setup missed
     - -46.9 (flow)
     - -
     - +8.0 (flow, FF)
     - 0
     - 0
     - 138,421 cells
     - `ninth_pass.rst`_

   * - slice, tenth pass: the ninth pass's layout, stages run again on the new scripts (2026-12-26 17:26)
     - ``pbc_slice``
     - SIGNOFF PASS
     - +30.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - -
     - 0
     - 58,632 cells
     - `tenth_pass.rst`_
   * - top, tenth pass: repairs price area at 20 %, read-result register returned, crossings from 185 ps
     - ``pbc``
     - detailed route, GDS, ECO; flow meets timing
     - +6.0 (flow)
     - 0
     - +8.0 (flow, FF)
     - 2 (one-track jogs, routed clean)
     - 0
     - 138,592 cells
     - `tenth_pass.rst`_
   * - top, tenth pass: whole run stopped at DRC (21:26); duplicate name, 2 slew pins, R hold -0.45
     - ``pbc``
     - sign-off, partial
     - +5.8 (sign-off)
     - 0
     - -0.45 (sign-off, FF)
     - -
     - -
     - 138,592 cells
     - `tenth_pass.rst`_
   * - top, tenth pass ECO: hold to 14 ps, last repair on the ECO's routing (``6b89be9``)
     - ``pbc``
     - ECO; sign-off's timing checks
     - +5.9 (flow)
     - 0
     - +14.0 (flow, FF)
     - -
     - 0
     - 139,970 cells
     - `tenth_pass.rst`_
   * - top, tenth pass: whole run at twelve cores on ``6b89be9`` (2026-12-27 03:04), stopped before its end
     - ``pbc``
     - sign-off, no verdict; 18 checks pass, among them drc, lvs, slack
     - +2.9 (sign-off)
     - 0
     - +4.2 (sign-off, FF)
     - -
     - 0 (drc)
     - 139,970 cells
     - `tenth_pass.rst`_
   * - top, tenth pass: flat timing with the eight slices on ``6b89be9`` (2026-12-27 01:23)
     - ``pbc``
     - flat timing; the scan enable misses the tester's budget
     - +6.19 (func, SS); -176.88 on ``scan_en`` (shift, SS)
     - -
     - +9.36 (FF)
     - -
     - -
     - 139,970 cells
     - `tenth_pass.rst`_
   * - top, trial: a branch of its own for the slices' scan enable (2026-12-27 01:24)
     - ``pbc``
     - finish; ECO's detailed route stopped, not converging
     - +18.3 (flow, before the ECO)
     - 0
     - +0.15 (flow, FF, before the ECO)
     - -
     - about 1,950 (ECO, stopped)
     - -
     - `tenth_pass.rst`_

   * - top, tenth pass: second whole run at twelve cores on ``6b89be9`` (2026-12-27 08:03), stopped in its audit
     - ``pbc``
     - sign-off, no verdict; 21 checks pass, among them drc, lvs, grid, power, slack
     - +2.9 (sign-off)
     - 0
     - +4.2 (sign-off, FF)
     - -
     - 0 (drc)
     - 139,970 cells
     - `tenth_pass.rst`_
   * - top, eleventh pass: scan enable branch, ECO to 188 ps of slew (``dff6999``, 2026-12-27 11:24)
     - ``pbc``
     - ECO; CI's flow and netlist checks pass
     - +13.5 (flow)
     - 0
     - +14.1 (flow)
     - -
     - 0
     - 140,319 cells
     - `eleventh_pass.rst`_
   * - top, eleventh pass: flat timing with the eight slices (``dff6999``, 2026-12-27 11:45)
     - ``pbc``
     - flat timing; met in both modes at SS and FF
     - +13.55 (func SS)
     - 0
     - +3.43 (func SS)
     - -
     - -
     - -
     - `eleventh_pass.rst`_
   * - top, eleventh pass: whole run at twelve cores on the build of ``dff6999`` (2026-12-27 15:13), stopped in its func-mode audit
     - ``pbc``
     - sign-off, no verdict; 23 checks printed and passed, ir without the slices' power
     - -
     - -
     - -
     - -
     - -
     - 140,319 cells
     - `eleventh_pass.rst`_
   * - both levels, eleventh pass: ``make flow-ci`` from an empty build folder on a new machine (``fbf46b0``, 2026-12-27 21:47)
     - ``pbc_slice``, ``pbc``
     - ECO; every figure of the pass again, checks-ci passes
     - +22.59, +13.52 (flow)
     - 0
     - +9.36, +14.05 (flow)
     - -
     - 0
     - 58,632 and 140,319 cells
     - `eleventh_pass.rst`_
   * - top, eleventh pass: whole run at twelve cores on that build (2026-12-27 23:23), stopped in its shift-mode audit
     - ``pbc``
     - sign-off, no verdict; 23 checks printed and passed, ir without the slices' power (no slice report in the build)
     - +17.18 (sign-off, SS)
     - 0
     - +8.51 (sign-off, FF)
     - -
     - 0 (drc)
     - 140,319 cells
     - `eleventh_pass.rst`_
   * - both levels, eleventh pass: ``make flow-ci`` from an empty build folder (``2372b42``, 2026-12-28 18:34)
     - ``pbc_slice``, ``pbc``
     - ECO; every figure of the pass again
     - +22.59, +13.52 (flow)
     - 0
     - +9.36, +14.05 (flow)
     - -
     - 0
     - 58,632 and 140,319 cells
     - `eleventh_pass.rst`_
   * - slice, eleventh pass: whole run at twelve cores on that build (``dd581d7``, 2026-12-28 19:06)
     - ``pbc_slice``
     - SIGNOFF PASS (29 checks)
     - +30.30 (sign-off, SS)
     - 0
     - +9.31 (sign-off, FF)
     - -
     - 0 (drc)
     - 58,632 cells
     - `eleventh_pass.rst`_
   * - top, eleventh pass: power and ir alone after the slice's run, same build (2026-12-28 20:08)
     - ``pbc``
     - ir open on its 'tool:' row: 6.17 % VDD, 6.13 % VSS at the slices' centres, every other pin within 1.06 % and 1.16 %; power 1288.7 mW
     - -
     - -
     - -
     - -
     - -
     - 140,319 cells
     - `eleventh_pass.rst`_
   * - top, eleventh pass: exceptions check alone with ``--record``, same build (2026-12-28 19:55)
     - ``pbc``
     - timing sessions and func-mode audit done (22:39); stopped with the session in its shift-mode audit, no record
     - -
     - -
     - -
     - -
     - -
     - 140,319 cells
     - `eleventh_pass.rst`_
.. _top_placement.rst: top_placement.rst
.. _handoff.rst: handoff.rst
.. _first_synthesis.rst: first_synthesis.rst
.. _slice_placement.rst: slice_placement.rst
.. _slice_route.rst: slice_route.rst
.. _slice_signoff.rst: slice_signoff.rst
.. _top_route.rst: top_route.rst
.. _top_path_classes.rst: top_path_classes.rst
.. _slice_clock.rst: slice_clock.rst
.. _top_clock.rst: top_clock.rst
.. _top_signoff.rst: top_signoff.rst
.. _top_hold.rst: top_hold.rst
.. _top_references.rst: top_references.rst
.. _release.rst: release.rst
.. _ninth_pass.rst: ninth_pass.rst
.. _tenth_pass.rst: tenth_pass.rst
.. _eleventh_pass.rst: eleventh_pass.rst
