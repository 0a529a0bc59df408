Khatanga-PBC release 1.0
========================

Release 1.0 is the eighth pass of the top (``pbc``) over the seventh pass of the slice
(``pbc_slice``), built from commit ``7258c1f``, whose flow and RTL are those of
``8d5c724``; the RTL is frozen at ``88616b7``.

**The slice is signed off; the top is not.** The slice's release run gives SIGNOFF PASS.
The top's release run gives SIGNOFF FAIL, and its only failing check is the static IR drop.
That check hands each slice's whole current to the top's grid at one point of each of the
slice's supply straps, the point at the slice's centre, and reads 6.18% on VDD and 6.13%
on VSS there against 1.5%, while no other pin of the top drops more than 1.26% and 1.35%.
``signoff/pending`` holds the item as a fault of the check ('tool:'), and a release run
allows nothing open, so the verdict is FAIL. The project's own drop check, ``make
check-ir``, spreads each slice's current over the vias into its supply pins and reads 0.71%
on VDD and 0.78% on VSS at the worst slice pin; it stands in for the failing check and is
not a sign-off. Every other check of the top passes in the same run.

How it was built and judged
---------------------------

A fresh clone of the commit, with an empty build folder, ran the README's release target,
``make signoff SIGNOFF_FLAGS=--release``, with each whole run at four cores
(2026-12-25):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make flow-ci``: both levels from synthesis to GDS with the ECO stage, the hand-off
       views, the floorplan, pin, shape, channel, slack and level checks
     - 19:05 to 19:17
     - passed
   * - equivalence of both levels' last netlists with the RTL, scan shift through every
       chain of both levels in four states, four-state reset of both levels
     - 19:17 to 19:27
     - passed
   * - ``signoff run signoff/pbc_slice.toml -j 4 --release``
     - 19:27 to 20:16
     - SIGNOFF PASS
   * - ``make check-ir``
     - 20:16 to 20:19
     - passed (0.71% and 0.78% at the worst slice pin)
   * - ``signoff run signoff/pbc.toml -j 4 --release``
     - 20:19 to 23:42
     - SIGNOFF FAIL, on ir alone

The first start of the target (19:05) passed ``--record`` with ``--release``. Sign-off
refuses that pair (``SIGNOFF ERROR: CI and releases compare figures with the record``), so
the target stopped at the slice's run, after the flow, equivalence, scan and reset steps
had passed. It was started again at 19:25 with ``--release`` alone on the same build
folder, where every flow stage was up to date. Both release runs therefore compare their
figures with ``runs/signoff.csv`` (the seventh pass's whole runs) and write nothing to it.
The run record is runs/release.rst.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``pbc_slice``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
       levels, faults
   * - ``pbc``
     - SIGNOFF FAIL
     - 31 passed; failed: ir (open on its 'tool:' row); not applicable: frozen, antenna (the kit has no antenna rules)

Main figures
------------

All figures are sign-off's, from the two release runs, at 1.35 GHz (740.7 ps) unless the
row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pbc_slice``
     - ``pbc``
   * - setup slack, ``func``, SS
     - +30.3 ps
     - +7.1 ps
   * - hold slack, ``func``, FF
     - +9.3 ps
     - +4.0 ps
   * - worst slew at SS (limit 320 ps)
     - 251.6 ps
     - 303.2 ps (``remap66824/B1``)
   * - register clock slew at TT (limit 60 ps)
     - 43.6 ps
     - 23.8 ps
   * - register clock arrival at SS, mean; port register skew (limit 37.0 ps)
     - 204.5 ps; 12.1 ps (at SS)
     - 524.3 ps; 14.3 ps (at FF)
   * - power on the workload
     - 151.9 mW
     - 1,287.2 mW (eight slices at 151.9 mW each from the slice's run, 71.6 mW of the top's own cells)
   * - static IR drop
     - 0.31% (limit 0.5%)
     - 6.18% VDD, 6.13% VSS at the slice centres (limit 1.5%; open, 'tool:'); 1.26% and
       1.35% at every other pin; own check 0.71% and 0.78% at the slice pins
   * - cells after layout
     - 58,632
     - 137,171 (slices as blocks)
   * - die
     - 221.778 x 162.0 um (35,928 um2, goal at most 36,000)
     - 929.88 x 464.94 um (432,338 um2, goal at most 432,400)
   * - router and deck markers
     - 0 and 0 (the deck on 79 of 391 windows)
     - 0 and 0 (the deck on 875 of 4,371 windows)
   * - read hit and descriptor latency, bench
     - 13 cycles
     - 13 cycles
   * - line writes and reads a cycle, eight slices
     - 0.996 and 0.997
     - 0.996 and 0.997

Figures that rest on the SRAM macros are estimates, because the kit ships a typical view
of them only, which every corner reads.

Hand-off views
--------------

``make handoff`` built the views into ``build/handoff/slice`` and ``build/handoff/top`` in
the release build, as part of ``make flow-ci`` above, and its own checks passed on them:
the GDS of both levels (the slices merged into the top's), the LEF abstracts, Liberty of
both levels at SS, TT and FF in ``func`` and ``shift``, the netlists with and without
supply pins, the SPEF of each level, the SDC of both modes of both levels, and the two
pin-order files. The slice's Liberty and LEF are the ones that the top's release run read.
*Khatanga-PBC integration notes*, section Hand-off views, lists every file with its level,
corner, mode, what built it and what it was checked against. Nothing built is committed;
``make flow-ci`` on a clean checkout builds them again.

Open items
----------

- The top's static IR drop (``pbc:ir``) stays open on its 'tool:' row, with the figures
  above; the top is not signed off while it stands.
- The flow's extraction and sign-off's differ on long M7 runs across the slices and on
  deep clock branches. The top's ECO covers that by margins (wires across a slice row that
  the flow reads over 200 ps are given a rule of double width and spacing on M7, which the
  router did not draw on the tenth pass, runs/tenth_pass.rst; hold is padded to 10 ps) rather
  than by reading sign-off's parasitics, so the margins can run out on a new layout.
- The finish stage's own reports read the SDC before the parasitics; the ECO stage, the
  hand-off timing, flat timing, the level check and the path classes read the parasitics
  first, as sign-off does.
- Each AXI4 read data input takes two hold delay cells.
- Flat timing (``make flat-timing``) is not part of the release target. Run on the release
  build after the top's run, it meets in both modes at SS and FF (``func`` setup +11.86 ps
  and hold +7.88 ps at SS, hold +9.36 ps at FF; ``shift`` hold +7.20 ps at SS).
- The mutants that survive the release runs (19, 91 and 105 in the slice; 9, 16, 29, 92
  and 96 at the top) are the ones that *Khatanga-PBC verification*, section New tests for
  the surviving mutants, lists with the reason why each changes nothing that the
  specification defines.
