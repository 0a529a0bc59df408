Release run
===========

The release run of *Khatanga-PBC release 1.0*: commit ``7258c1f`` (the flow and RTL of
``8d5c724``, the eighth pass of the top over the seventh pass of the slice), cloned afresh
with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` (each whole run
at four cores).

.. list-table::
   :header-rows: 1

   * - step
     - time (2026-12-25)
     - result
   * - ``make flow-ci``: both levels to GDS with the ECO stage, hand-off views,
       floorplan, pin, shape, channel, slack and level checks
     - 19:05 to 19:17
     - passed; the flow's slack repeats the eighth pass's (slice setup +22.59 ps and hold
       +9.36 ps, top +4.01 ps and +9.83 ps), as do its cell counts (58,632 and 137,171)
       and clock figures
   * - equivalence of both levels' last netlists with the RTL, scan shift through every
       chain of both levels in four states, four-state reset of both levels
     - 19:17 to 19:27
     - passed
   * - ``signoff run signoff/pbc_slice.toml -j 4 --release``
     - 19:27 to 20:16
     - **SIGNOFF PASS**
   * - ``make check-ir``
     - 20:16 to 20:19
     - passed: 0.71% on VDD and 0.78% on VSS at the worst slice pin
   * - ``signoff run signoff/pbc.toml -j 4 --release``
     - 20:19 to 23:42
     - **SIGNOFF FAIL**: 31 checks pass, ir fails on its open 'tool:' row

The release build's routed DEF and SPEF of both levels and the top's routed netlist are
byte for byte those of the eighth pass's build of the afternoon (sha256; the GDS differs in
its header's date), so the routed pictures in runs/pictures (``make pictures``,
2026-12-25 17:47) show the released layout.

.. image:: pictures/pbc_routed.png
   :width: 600

A first start of the target (19:05) passed ``--record`` with ``--release``, and sign-off
stopped at the slice's run with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``. The target was started again at 19:25 with
``--release`` alone on the same build folder; every flow stage was then up to date, and the
equivalence, scan and reset steps ran again. So both release runs compare their figures
with ``runs/signoff.csv`` (the seventh pass's whole runs) and record nothing.

The slice
---------

Lines from the report (``build/signoff/pbc_slice``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 950 s
           setup/func/SS | 0.030296 ns (at least 0), u_data.r5_forward_word$_DFF_P_/QN to u_pending.g_entry[4].word[63]$_DFF_P_/D
           hold/func/FF | 0.009308 ns (at least 0), u_writeback.miss_wb_data[201]$_DFFE_PP_/QN to u_writeback.miss_wb_data[215]$_DFFE_PP_/SI
   PASS  electrical   13 of 13 items passed, 949 s
           slew/func/SS | 0 pins over; worst _046581_/A 0.2516 ns (at most 0.32)
   PASS  clocks       10 of 10 items passed, 2535 s
           slew/func/TT | 43.586 ps (at most 60), u_pending.g_entry[7].word[19]$_DFF_P_/CLK; 0 of 17391 pins over
   PASS  ir           2 of 2 items passed, 1892 s
           drop/VDD | 0.30586 % (at most 0.5), 2.14 mV at u_tag_pipe.u_tag.u_macro (110.855, 47.088)
   PASS  mutants      2 of 2 items passed, 2890 s
           all | 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
           control | 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the seventh pass's whole run (runs/slice_signoff.rst): setup
+30.3 ps at SS, hold +9.3 ps at FF, power 151.94 mW, 58,632 cells, 830,122 um of wire, no
router or deck marker. The three mutants that survive (19, 91 and 105) are those of that run.

The top
-------

Lines from the report (``build/signoff/pbc``; the pending row's text after ``[open:`` is
cut)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 696 s
   PASS  equiv        6 of 6 items passed, 734 s
   PASS  lvs          7 of 7 items passed, 1682 s
   PASS  power        4 of 4 items passed, 4742 s
           note: each pbc_slice counts with the 151.9 mW of its own run
   PASS  mutants      2 of 2 items passed, 4973 s
   PASS  electrical   13 of 13 items passed, 5222 s
           slew/func/SS | 0 pins over; worst remap66824/B1 0.3032 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 5227 s
           setup/func/SS | 0.00707 ns (at least 0), m_axi_rdata[234] to u_axi_master.capture_data[234]$_DFF_P_/D
           hold/func/FF | 0.003991 ns (at least 0), g_miss_bank[1].u_bank.u_wb_merge.out_data[178]$_DFF_P_/QN to g_fill_bank[2].u_bank.out_fill_data[10]$_DFF_P_/SI
   FAIL  ir           0 of 2 items passed, 8586 s
           fail drop/VDD: 6.176 % (at most 1.5), 43.2 mV at g_slice[2].u_slice (580.905, 373.767) [open: tool: ...]
           fail drop/VSS: 6.1321 % (at most 1.5), 42.9 mV at g_slice[3].u_slice (812.889, 373.383) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 10187 s
           note: the deck ran on 875 of the die's 4371 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 10931 s
           slew/func/TT | 23.78 ps (at most 60), g_response_bank[1].u_bank.u_north_line.g_entry[0].value[31]$_DFF_P_/CLK; 0 of 36456 pins over
           port_skew/func/FF/clk | 0.014275 ns (at most 0.037035), u_ingress.stamp[0]$_DFF_P_/CLK at 0.331, mean 0.3453; 0 of 2580 port registers over
   PASS  routing      6 of 6 items passed, 12085 s
   PASS  levels       1 of 1 items passed, 0 s
           pbc_slice | build/signoff/pbc_slice/report.json says PASS
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 232 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL pbc (not signed off): 31 passed; failed: ir; not applicable: frozen, antenna

This is the eighth pass's first whole run. Against the seventh pass's whole run
(runs/top_references.rst) the two misses that the eighth pass's ECO was made for are gone:
no pin is over the slew limit (worst 303.2 ps on ``remap66824/B1``, 379.1 ps before), and
hold at FF is +4.0 ps (-3.8 ps before). Setup is +7.1 ps at SS (+6.7 before), +93.3 ps at
TT and +138.6 ps at FF; hold is +20.2 ps at SS and +12.3 ps at TT; shift mode meets setup
by 2.46 ns and hold by the same figures. The faults check, which could not copy the
project on a full disk in the seventh pass's run, passes 9 of 9. Routing, lvs and drc pass
on the 27 widened wires and the 303 added or resized cells.

The drop check fails as in the seventh pass, to the tenth of a millivolt: 43.2 mV on VDD
(6.18%) and 42.9 mV on VSS (6.13%) at the eight points where it hands each slice's current
to the grid. Read from the run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, no
other pin of the top drops more than 8.82 mV (1.26%, a leaf clock buffer under the north
margin) on VDD and 9.45 mV (1.35%) on VSS. The check in signoff 1.6d still gives each
slice's terminal one point at its centre (the run of the check alone on the eighth pass's
earlier build, 2026-12-25 19:06, with the slices' power from their Liberty only, put every
slice terminal there). ``make check-ir`` on the same build read 4.95 mV (0.71%) on VDD and
5.46 mV (0.78%) on VSS at the worst slice pin. The item stays open in ``signoff/pending``
as a fault of the check, and with ``--release`` that makes the verdict FAIL.

The record check compares with the seventh pass's rows of ``runs/signoff.csv`` and passes;
the hold figure moved from -3.8 to +4.0 ps, inside the 2% of the period that it allows.

After the run
-------------

``make flat-timing`` in the release clone, on its build (2026-12-25 23:48 to 2026-12-26
00:22, four threads), times the routed top with the eight routed slices flattened into it
and meets in both modes at both corners, with the same figures as on the eighth pass's
earlier build (runs/top_references.rst)::

   flat: func SS setup 11.86 ps (total 0.00), hold 7.88 ps (total 0.00); from registers setup 11.86 ps, hold 16.11 ps; 8 slice copies
   flat: func FF setup 135.22 ps (total 0.00), hold 9.36 ps (total 0.00); from registers setup 195.55 ps, hold 9.36 ps; 8 slice copies
   flat: shift SS setup 2444.53 ps (total 0.00), hold 7.20 ps (total 0.00); from registers setup 2630.52 ps, hold 29.74 ps; 8 slice copies
   flat: shift FF setup 2762.02 ps (total 0.00), hold 9.36 ps (total 0.00); from registers setup 2859.81 ps, hold 9.36 ps; 8 slice copies

On the same build, ``make sram-slack`` on the slice's sign-off netlist and SS parasitics
(2026-12-25 20:31) gave the SRAM-stage figures of the rebank note, and ``make path-classes``
(20:32) found every setup class of the top met in the flow's extraction (north AXI4 worst,
+3.44 ps).

``.ci/run`` on a clean clone of ``3a898a6`` (the release record's first commit, with the
flow of the release and the level check and path classes reading the parasitics first)
passed in 35 minutes (2026-12-25 23:49 to 2026-12-26 00:24); the commits after it change
records and docs only.
