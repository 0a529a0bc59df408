Ninth pass: AXI4-Lite core-reset mend and the scan enable timed
===============================================================

Three changes went into the layout together: the AXI4-Lite slave keeps a mark for a
transfer that meets a core reset and answers it SLVERR (RTL), the shift constraints of
both levels time ``scan_en`` as an input instead of holding it at 1 (constraints), and CI
gates shift-mode slack, coverage and the slice's bench and mutants. The slice's RTL and
its layout scripts' inputs did not change, so its layout is the seventh pass's, byte for
byte (routed DEF, GDS and SPEF). The top was synthesized and laid out again.

Scan enable in shift mode
-------------------------

``make check-shift`` (``flow/shift_timing.tcl``) times each routed level with its shift
constraints, one corner a session, and gives the scan enable's own figures. The settle
time is how long before the capture edge at ``clk`` the enable must change at its pin so
that its latest SE or clock-gate test-enable pin meets setup. From ``make flow-ci``,
2026-12-26 (the slice's figures also from the same check on the unchanged slice at 09:16):

.. list-table::
   :header-rows: 1

   * - level, corner
     - shift setup, hold (ps)
     - ``scan_en`` setup, hold (ps)
     - tree to the latest pin (ps)
     - settle before capture (ps)
     - SE pins not reached
   * - slice, SS
     - +1833.0, +11.4
     - +1833.0, +75.2
     - 1247.3
     - 1133.3
     - 0 of 17,519
   * - slice, FF
     - +2401.0, +9.4
     - +2401.0, +44.2
     - 716.8
     - 647.3
     - 0 of 17,519
   * - top, SS
     - +956.9, +17.2
     - +956.9, +311.7
     - 1899.7
     - 1641.7
     - 0 of 36,669
   * - top, FF
     - +1842.4, +8.0
     - +1842.4, +190.0
     - 1153.8
     - 972.9
     - 0 of 36,669

The enable's trees were built by repair for fanout and slew only, since the functional
stages cut the enable, so they are slow (1.9 ns at the top's SS to the write queue's
skid gate), and still meet the 4 ns shift period with 0.96 ns to spare at the top. The
top's figure stops at the slices' ``scan_en`` pins, which the slice's own figure
continues from its pin; the whole tree was not timed flat in this pass (below).

With the enable free the shift-hold stage of the top also saw the functional data and scan
paths, which the tree stage had padded to 6 ps; at its old margin of 10 ps it padded 888
ends again. It now pads to 6 ps and leaves output hold to the functional repair at global
route, and adds 6 pads.

Global route of the new top
---------------------------

The mend changed the top's netlist by a few cells (87,229 cells synthesized, 87,216
before), and the placement that followed moved the R capture registers up to 50 um along
the north band from their pins, toward the fill banks that they feed. 244 of the 512 stood
more than 20 um from their pin, and the first global route overflowed 34 gcell edges, two
tracks each, in two gcell columns at x 520 to 524 um across the band's height. A detailed
route started from that global route anyway (in a scratch build) stood at 198 router
violations after 20 passes and was stopped.

The place stage now moves each R capture register and the buffer ahead of it to its pin's
x before legalisation (1,024 cells), and the global route finds no overflow before or
after its repair. Detailed routing ends with 0 markers, 0 wiring faults and 0 antenna
violations.

Timing of the new top
---------------------

The new placement misses setup where the eighth pass's met it. The flow's readings at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
   * - tree (``5_cts``)
     - -128.6
     - +6.1
   * - global route and repair
     - -89.6
     - +6.2
   * - detailed route
     - -46.9
     - +4.1
   * - ECO (``make check-slack``)
     - -46.9
     - +8.0

The ECO found 83 nets across a slice row over 200 ps and widened them, added or resized 633
cells, and left the worst path as it was. 201 endpoints miss after it:

- -46.9 ps from ``u_axil_slave.lite_address[6]`` through the register read decode into
  ``u_registers.core_rdata[9]``, which the placement put under the east column's tree, far
  from the slave at the south centre (a chain of ten inverters on the way);
- -23.2 ps into the enable of the read queue's skid clock gate, -19.6 ps into a slice's
  ``rd_valid``, -14.5 ps from ``req_rd_valid``, and -10.8 ps from a slice's
  ``rsp_dsc_valid`` into the east response bank;
- 188 R data inputs into their capture registers by 0 to 8 ps, whose delay cells keep
  about 32 ps of hold at FF after routing.

The miss stands in ``signoff/pending`` as ``pbc:slack``.

Flat timing
-----------

``make flat-timing`` on the routed top with the eight routed slices (four threads):

- func at SS (2026-12-26 11:14): setup -46.92 ps (total -126.9 ps), hold +12.88 ps, the
  same worst path. The run was stopped at func FF to free memory for the sign-off runs.
- shift at SS (the target's session for that mode and corner alone, 12:44, after the scan
  enable's figures were made to read the path reports: the first try crashed the timer
  where it read a freed path point back): register paths setup +2880.7 ps, hold +16.1 ps;
  the scan enable reaches all 176,821 SE pins, through 3000.6 ps of tree to the latest one
  in slice 4, and must be at its pin 2616.0 ps before the capture edge. Flat port budgets
  count from a register nearest the mean of all the flat design's registers, about 170 ps
  later than the top's, so the flat port paths read -29.4 ps on ``scan_en`` and are not
  judged. Against the top's own budget, 800 ps after its mean register clock of about
  510 ps, about 70 ps are left.
- func at FF and shift at FF were not timed flat in this pass.

The scan enable's trees were never built for delay. A tree built for it would leave the
tester much more of the shift period; this is open.

Sign-off
--------

The slice's whole run (``signoff run signoff/pbc_slice.toml -j 4 --record`` in a clean
clone of ``f55ec6a`` under /work, with the flow's build, 2026-12-26 10:47 to 12:39; the
machine also ran the top's flow and checks, so it took 112 minutes)::

   PASS  slack        36 of 36 items passed, 1746 s
   PASS  electrical   13 of 13 items passed, 1742 s
   PASS  clocks       10 of 10 items passed, 6504 s
   PASS  constrained  19 of 19 items passed, 6504 s
   PASS  sdc          20 of 20 items passed, 6507 s
   PASS  mutants      2 of 2 items passed, 6700 s
   SIGNOFF PASS pbc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +30.3 ps and hold +9.3 ps in func, as in the release; in shift mode, now with the
scan enable timed, setup +1847.8 ps and hold +12.4 ps at SS and +9.3 ps at FF, port skew
19.5 ps against the shift mode's 200 ps; slew 251.6 ps, clock slew 43.6 ps, drop 0.31%,
power 151.9 mW. The same three mutants survive (19, 91 and 105). The run wrote its
figures to ``runs/signoff.csv``: timed endpoints rose from 74,670 to 92,189 with the
functional paths of shift mode, and exceptions fell from 2 to 1.

No whole run of the top was made: it misses setup, and a whole run of the top takes
longer than the session had left. Its timing checks were run alone
(``signoff run signoff/pbc.toml --only parasitics,slack,electrical,clocks,sdc,constrained,exceptions,corners -j 2``,
in a second clone of ``3da8823``, started 11:56)::

   FAIL  electrical   11 of 13 items passed, 5814 s
           fail slew/func/SS: 1 pins over; worst remap94281/B2 0.3231 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst remap94281/B2 0.3231 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 5830 s
   OPEN  slack        41 of 42 items passed, 5839 s
           fail setup/func/SS: -0.063522 ns (at least 0), u_axil_slave.lite_address[9]$_DFFE_PP_/QN to u_registers.core_rdata[9]$_DFFE_PP_/D; 6 of 82135 endpoints miss, by 0.09589 ns in all
   PASS  corners      11 of 11 items passed, 5839 s

Sign-off reads the register read path 16.6 ps worse than the flow (-63.5 ps) and passes
the R inputs that the flow reads within 8 ps. Hold is met in both modes at every corner,
with the scan enable timed. The pin over the slew limit is the far end of the wire from
``u_axi_master.capture_data[386]`` into its fill bank across the north row, which the
flow reads under the ECO's 200 ps and so did not widen; with the capture registers at their
pins, such wires start further from the fill banks. Both stand in ``signoff/pending``.

The top's power and drop checks were run alone as well (``--only power,ir -j 2`` in the
slice's clone after its whole run, 12:44 to 14:09), which retries the 'tool:' row::

   PASS  power        4 of 4 items passed, 2264 s
   OPEN  ir           0 of 2 items passed, 5151 s
           fail drop/VDD: 6.1743 % (at most 1.5), 43.2 mV at g_slice[2].u_slice (580.905, 373.767)
           fail drop/VSS: 6.1326 % (at most 1.5), 42.9 mV at g_slice[3].u_slice (812.889, 373.383)

The check still feeds each slice's current at the slice's centre, so the row stays open.
Power is 1287.6 mW. The own stand-in, ``make check-ir`` (14:09), reads 0.71% on VDD and
0.76% on VSS at the worst slice pin, and passes.

Not run on this pass: the top's whole sign-off (lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc,
lvs, rebuilt, levels, goals, faults and record at the top), flat timing at FF in both
modes, and ``make path-classes``. The project's own equivalence, scan shift and reset
checks pass on both levels' last netlists (2026-12-26 11:14 to 11:33).

