First whole sign-off of the slice
=================================

The routed slice was given the whole sign-off once (``signoff run signoff/pbc_slice.toml
-j 8``, 2026-12-23, 31 minutes). The verdict was SIGNOFF FAIL: 19 checks passed, and
coverage, mutants, gatesim, equiv, rtl, structure, drc, sdc and record failed. Each miss
stands in signoff/pending.

Lines from the report::

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  equiv        4 of 6 items passed
           fail registers: 2 of 17391 registers' next states differ from the synthesised netlist: u_data.g_gather[7].word[38], u_data.r5_stored[38]
   FAIL  gatesim      0 of 2 items passed
           fail synth/test=workload: fails from seed3: BENCH FAIL workload: AXI4-Lite ready high in lite reset (at 5000)
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.2: 30 of 'Min. corner-to-corner spacing between two V1 instances ...' at (138.31, 125.65) in pbc_slice and 29 more
   FAIL  coverage     1 of 3 items passed
           fail lines: 77.218 % (at least 90), 644 of 834 covered
           fail branches: 67.742 % (at least 90), 189 of 279 covered
   FAIL  mutants      0 of 2 items passed
           fail all: 20 % (at least 85), 6 of 30 caught
           fail control: 40 % (at least 70), 8 of 20 caught
   figures: power_mw=152.32 setup_slack_ns=0.0166 hold_slack_ns=0.008382 synth_cells=43198

Diagnosis and what followed:

- **equiv, rtl.** The project's own equivalence check proves the placed slice equal to the
  RTL and gives no answer from the clock-tree database on, so the two registers change at
  or after the clock-tree stage, where the scan chains are re-linked and timing is
  repaired. This is a real fault of the layout until found.
- **gatesim.** The workload run fails from one random start state of four, with the slice
  as a netlist and the top as RTL. The failing check is on the AXI4-Lite slave of the top.
- **drc.** 30 V1 corner-to-corner markers in one area of the logic; not yet traced.
- **coverage and mutants.** The slice's configuration gave its bench only the workload
  run, so most slice logic was not exercised by its own check. Every bench run is now
  listed for the slice.
- **sdc, structure.** The slice's port budgets were not stated in its configuration, and
  the unused ``wb_error`` input was not allowed. Both are now in the configuration with
  their reasons.

Power was 152.3 mW on the workload, with the SRAMs at the specification's 4 mW and 6 mW
(an estimate, since the macros' Liberty is typical only). IR drop passed at the slice's
0.5% limit.

Follow-up
---------

- **equiv, rtl: fixed.** The scan re-link after the clock tree walked back from each
  ``scan_out`` port through every buffer to find the chain's last load. In the placed
  database one repair buffer drove the port buffer and two functional gates, and the walk
  moved its input to the chain's new last flop. Both data arms of the entry 14/15 select of
  pending-write column 7, bit 38, then read entry 14. The walk now stops at the first net
  with other loads, and the stage stops if any functional input changes driver (seen to stop
  on the old walk: ``scan order: 2 functional inputs changed driver, first _047823_/A2
  _054160_/A2``). After the rebuild from the clock tree: setup +6.1 ps, hold +9.9 ps, no
  router markers, and ``--only equiv,rtl`` passes every item.
- **gatesim: bench fault.** The bench drives ``lite_rst_n`` low from time 0. From a random
  start of 0 there is no falling edge, so the synchronizer's clear acts at lite edge 1 and
  the readies fall at edge 4, which the interface allows, while the monitor judges the
  values from before edge 4. The bench is to start each reset from a high level. Not yet
  changed or rerun.
- **drc: traced, not fixed.** All 30 V1.S.2 markers lie inside FAx1 cells, where the router
  puts a V1 on the M1 pin stub 18 nm from the cell's own cut on the same net.

Second whole sign-off
---------------------

After the fixes above, FAx1 barred (the V1.S.2 markers), the bench's power-up reset falling
after time 0 and the new mutant tests, the slice was rebuilt and given the whole sign-off
again (``signoff run signoff/pbc_slice.toml -j 6 --record``, 2026-12-23 22:06, 45 minutes,
9.5 GB)::

   SIGNOFF PASS pbc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.029933 hold_slack_ns=0.006181 power_mw=152.29 synth_cells=43364

Its figures stand in runs/signoff.csv.

Third whole sign-off, redesigned clock tree
-------------------------------------------

The slice with its new clock tree (runs/slice_clock.rst) was given the whole sign-off in the
build folder that the top's run reads (``signoff run signoff/pbc_slice.toml -j 4 --record``,
2026-12-24 16:05, 59 minutes, beside a top layout run)::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed (79 of 391 windows)
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pbc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.030438 hold_slack_ns=0.001264 power_mw=151.66 die_area_um2=35928

Hold is met by 1.3 ps, on the input ``wr_data[42]`` into the input register (the slice's port
budget gives that input 20 ps of minimum delay). The die area meets the outline goal of
36,000 um2. The figures stand in runs/signoff.csv.

Fourth whole sign-off, in the build of the top's whole run
----------------------------------------------------------

The flow's shared scripts changed after the third run, so a fresh build wrote the slice's GDS
again (same layout, new time stamps in the file). The whole sign-off was repeated in that
build folder ahead of the top's (``signoff run signoff/pbc_slice.toml -j 4 --record``,
2026-12-24, 21:13 to 22:16, 63 minutes)::

   PASS  slack        36 of 36 items passed, 711 s
   PASS  electrical   13 of 13 items passed, 709 s
   PASS  clocks       10 of 10 items passed, 3004 s
   PASS  drc          3 of 3 items passed, 3122 s (79 of 391 windows)
   PASS  mutants      2 of 2 items passed, 3472 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pbc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.030438 hold_slack_ns=0.001264 power_mw=151.66 die_area_um2=35928

The figures equal the third run's. The top's ECO stage changed after this run; rerun on the
slice it took its "nothing to repair" branch, and the slice's GDS and database kept their
SHA-256 sums (checked before and after).

Fifth whole sign-off, on a rebuilt machine
------------------------------------------

The machine was replaced, so the build folder started empty and ``make flow-ci`` rebuilt both
levels from the committed files (2026-12-24 23:43 to 2026-12-25 00:00, six threads). The
slice's flow gave the same figures as before (ECO log: setup +22.7 ps, hold +6.4 ps), and the
top's ECO log the same +1.83 and +9.18 ps as the fifth pass's layout run: the flow repeats at
a fixed thread count. The slice's GDS in this build has SHA-256 ``418a6ed9d957fed2...``. The
whole sign-off then ran in that build ahead of the top's
(``signoff run signoff/pbc_slice.toml -j 4 --record``, 2026-12-24 23:47 to 2026-12-25 01:02,
75 minutes, beside the top's flow and the equivalence, scan and flat-timing runs)::

   PASS  electrical   13 of 13 items passed, 1199 s
   PASS  slack        36 of 36 items passed, 1201 s
   PASS  clocks       10 of 10 items passed, 3935 s
   PASS  drc          3 of 3 items passed, 4189 s
   PASS  mutants      2 of 2 items passed, 4521 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pbc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.030438 hold_slack_ns=0.001264 power_mw=151.66 die_area_um2=35928

The figures equal the third and fourth runs'; runs/signoff.csv did not change.

Sixth whole sign-off, seventh pass
----------------------------------

The ECO stage now reads the parasitics before the SDC (runs/top_references.rst), so it reads
the slice's hold at +1.78 ps, under its 4 ps margin, and pads it: 1,551 cells added or
resized, 58,632 cells in all (57,355 before). The build is that of ``make flow-ci`` on
2026-12-25 from 13:05 to 13:17 (six threads), in a second checkout of the same commit. The
whole sign-off ran there (``signoff run signoff/pbc_slice.toml -j 4 --record``, 2026-12-25
13:17 to 14:08, 51 minutes, beside the top's flat timing and the equivalence, scan and
reset checks, and from 13:47 beside the top's whole run)::

   PASS  electrical   13 of 13 items passed, 990 s
   PASS  slack        36 of 36 items passed, 991 s
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  clocks       10 of 10 items passed, 2409 s
   PASS  drc          3 of 3 items passed, 2772 s
   PASS  mutants      2 of 2 items passed, 3039 s
   SIGNOFF PASS pbc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=151.94 period_ns=0.7407 setup_slack_ns=0.030296 hold_slack_ns=0.009308 ...

.. list-table::
   :header-rows: 1

   * - figure
     - fifth whole run
     - sixth whole run
   * - setup at SS (ps)
     - +30.4
     - +30.3
   * - hold at FF (ps)
     - +1.3
     - +9.3
   * - power (mW)
     - 151.66
     - 151.94
   * - cell area (um2)
     - 10,272.8
     - 10,376.5
   * - wire length (um)
     - 828,088
     - 830,122

The lock check found no locked files beside the second checkout and had nothing to judge
(N/A); ``signoff lock`` in the main checkout passed on the same locked files at 12:30. The
drc check ran the deck on 79 of the die's 391 windows, as in the earlier runs.
