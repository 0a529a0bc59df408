Top clock tree and first route
==============================

The top was taken from placement through its clock tree, global and detailed routing, fill
and GDS with the routed slice's views (``make eco-top``, 2026-12-23, four threads up to the
tree and eight for routing). Each trial below started from the same placement.

Placement
---------

Two changes to the scan ports came first. The scan pins now stand along the whole south
edge in the west-to-east order of what each chain reaches, and each top chain ends at the
south side of the spine, next to its pins. Before, all 420 scan pins sat over the two central
slices in port order, and the last flop of a west chain lay up to 600 um from its output.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS at SS, placement
     - -107.3 ps
     - -37.7 ps
   * - TNS at SS, placement
     - not recorded
     - -1,746.5 ps
   * - worst path
     - ``scan_out[168]`` from a response-bank entry
     - slice outputs into the miss and response banks
   * - cells, SLVT share, spine utilization
     - 118,327
     - 118,263, 5.1%, 18.6%

The placement target of -37 ps is missed by 0.7 ps.

Clock tree trials
-----------------

``clk`` reaches about 36,300 top registers, 31,144 of them behind 214 clock gates of 8 to
637 registers each, and the eight slices, whose own registers lie 347.7 ps (SS) and 210.0 ps
(FF) behind their clock pins by their timing views. ``lite_clk`` reaches 154 registers at
the centre. Every trial counts the registers' clock arrivals at SS from the same placement.

.. list-table::
   :header-rows: 1

   * - trial
     - top register arrivals (SS)
     - hold repair
   * - 1: one tree, slices as sinks with their insertion delay
     - 531 to 1,052 ps, tree 27 levels deep
     - stopped at its limit after 39,080 buffers
   * - 2: slices on a trunk of their own, root delays to meet them
     - 786 to 1,027 ps; slices within 5 ps (SS) and 18 ps (FF) of the register mean
     - stopped at its limit after 40,743 buffers
   * - 3: as 2, clock gates ICGx1 to ICGx5, tree built for balance alone
     - 668 to 812 ps
     - stopped at its limit after 41,386 buffers
   * - 4: as 3, second pass above the gates
     - 620 to 743 ps
     - stopped at a raised limit after 82,444 buffers
   * - 5: as 4, gates moved up the tree or delayed to meet the mean
     - gate groups within 65 ps of the mean after four rounds
     - done with 85,800 buffers; WNS -198 ps, 214,277 cells

The skew comes from the gated trees. Each gate's registers form a tree of their own whose
delay ranges from a few ps to 190 ps (a 530-register merge stage), and the tree builder
put the gates at about the same depth as the ungated registers, so it saw too little of the
trees behind them. Hold repair then has to pad every path between groups that lie apart,
and every path between a slice and the top, which carries the derates on some 700 ps of
clock that the two do not share (about 30 ps at FF). The response banks, which take slice
outputs straight into registers, held 11,000 of the 13,000 failing hold endpoints.

Trial 5 was routed:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (SS)
     - worst hold (FF)
     - overflow
     - markers
     - cells
   * - tree and repair
     - -198.0 ps
     - +2.5 ps
     - -
     - -
     - 214,277
   * - global route and repair
     - -388.5 ps
     - -8.6 ps
     - 3 edges
     - -
     - -
   * - detailed route and repair
     - -324.5 ps
     - -6.1 ps
     - -
     - 101,092
     - 293,647

The detailed router started at 440,403 violations and stood at 101,092 after its last
iteration, with 33 wiring faults, mostly end-of-line keep-out, shorts and spacing on M2 to
M4 among the hold buffers. Hold repair had put buffers of about 10 ps at FF on paths that
also set up late, and setup lost 240 ps on some (nine buffers in a row before one
response-bank register).

Delay cells for hold
--------------------

The platform's list bars every ``*xp*`` cell, and with it the kit's delay cells HB1xp67 to
HB4xp67. Freed for the top's hold repair alone (trial 6, otherwise as trial 5):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (SS)
     - worst hold (FF)
     - overflow
     - markers
     - cells
   * - tree and repair
     - -180.6 ps
     - +1.6 ps
     - -
     - -
     - 179,224
   * - global route and repair
     - -415.7 ps
     - -5.8 ps
     - 2 edges
     - -
     - -
   * - detailed route and repair
     - not extracted
     - -
     - -
     - 113,637 and 32 wiring faults
     - 238,504 (17.1% SLVT)

Hold buffers fell from 86,000 to 39,500, but routing repair added as many again, and the
detailed router again stood near 400,000 violations at the start and 113,637 at its end.
A trial global route of the same tree with a reserve of 0.3 on every layer overflowed
10,391 edges, so the spine has too few tracks for the routed cell count, although the
first global route found room at no reserve. This layout went on to fill and GDS with its
markers (``MARKERS_ALLOWED``), and the ECO stage handed it off as it was.

Own checks on this layout: the routed top netlist proves equal to the RTL with the slices
as black boxes (``make equiv-top``), and all 210 chains shift in four states through the
routed top and slice netlists, 175,580 scan flops (``make scan-top-sim``).

Whole sign-off of the first pass (stopped)
------------------------------------------

``signoff run signoff/pbc.toml -j 4`` was started on this layout at 22:55 and had not ended
when this record was written (about 90 minutes in). The checks it had finished::

   PASS  lock, size, design, equiv, rtl, coverage, bench, gatesim, grid, mutants,
         macros, parasitics, corners
   FAIL  structure    fail constant_output: 105 constant outputs not listed under [[allow]]
   FAIL  crossings    fail reset/rst_n: stage 1 of 2 (u_reset_tree.slice_rst_n[0]) must feed
                      one flip-flop of its own clock and nothing else, and feeds g_slice[0].u_slice.rst_n
   FAIL  electrical   fail slew/func/SS: 87 pins over; worst load_slew56745/A 0.4695 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.39253 ns, 3386 of 82129 endpoints miss
                      fail output_setup/func/SS: -0.20516 ns, m_axi_wdata[264]

Routing, DRC, LVS, power, IR drop, clocks and the rest were not reached. Every miss stands
in signoff/pending.

What the next pass needs: a spine tall enough for the routed cells, or far fewer of them, and
a clock tree whose gated groups meet the register mean, so that hold repair no longer pads
every transfer between a slice and the top.

Second and third passes: a clean route
--------------------------------------

Both passes ran on 2026-12-24 from the same slice views (the routed slice DEF and views
came out byte for byte the same as those of the slice's whole sign-off), with four threads
up to the tree and eight for routing (``make eco-top``).

Reading the first pass's global-route log showed where its cells came from. Repair at
global route had inserted 47,700 buffers in 45,195 nets, while it found only 23 slew
violations: the layout tool's crosstalk noise cures buffer every net into a slice pin or
over a slice for sharper edges, often in chains of 15 to 28 buffers (``rst_n`` ran through 28
in a row, ``m_axi_wdata[264]`` through 17). No limit of the specification asks for these cures.
The second pass changed three things:

- the noise cures are off for the top (``flow/top/place.tcl``); slew, capacitance and fanout
  limits stay;
- setup repair runs once more after legalisation, which had cost the worst placed path
  15 ps (-22.6 ps at repair, -37.7 ps placed);
- in functional mode the reset pins reach no register data pin, since ``test_mode`` closes the
  synchronizers' bypass; the timer kept that arc through the AND-OR gate, and it was the
  worst path after the tree (-215 ps), which the repair chases first (``constraints/pbc.sdc``).

In the second pass's routed top, setup repair and slew repair had taken the kit's delay
cell HB1xp67 as a plain buffer in 4,700 places (2,675 named ``rebuffer``, 1,975 ``load_slew``),
since the tree stage had freed the delay cells for the whole session; one of them added
120 ps at SS to the worst path, from ``m_axi_rdata`` into the capture registers. The third
pass frees them for hold repair alone (``repair_hold`` in the common settings).

.. list-table::
   :header-rows: 1

   * - stage
     - first pass (trial 6)
     - second pass
     - third pass
   * - placement WNS, TNS (SS)
     - -37.7, -1,746.5 ps
     - -24.6, -210.2 ps
     - -24.6, -210.2 ps
   * - placed cells, SLVT share
     - 118,263, 5.1%
     - 127,080, 10.9%
     - 127,080, 10.9%
   * - tree and repair: WNS, hold
     - -180.6, +1.6 ps
     - -121.9, +1.5 ps
     - -95.5, +1.5 ps
   * - buffers from repair_design at global route
     - 47,700
     - 654
     - 738
   * - global route and repair: WNS, hold, overflow
     - -415.7, -5.8 ps, 2 edges
     - -108.3, +0.9 ps, 0
     - -95.3, +1.5 ps, 0
   * - detailed route: markers, wiring faults
     - 113,637, 32
     - 0, 0
     - 0, 0
   * - routed WNS, TNS (SS), hold (FF)
     - not extracted
     - -101.9 ps, -20,870 ps, +0.4 ps
     - -89.0 ps, -15,652 ps, +1.1 ps
   * - pins over the slew limit (SS)
     - 87 at sign-off
     - 5 (worst 374.6 ps)
     - 0
   * - cells (taps and fillers aside), SLVT share
     - 238,504, 17.1%
     - 180,497, 15.1%
     - 187,750, 17.0%
   * - register clock arrivals, SS
     - -
     - 762.9 to 896.8 ps, mean 832.0
     - 768.5 to 902.0 ps, mean 836.3

The third pass routes clean on the first detailed route: 0 router markers, 0 wiring faults and
0 antenna violations, with no global-route overflow before or after repair. Hold repair still
adds about 43,400 delay cells (34,100 after the tree, 15,100 at global route).

What the routed top still misses
--------------------------------

At SS the routed top misses setup by 89.0 ps (TNS -15,652 ps). The failing paths, grouped
by register (third pass, the layout tool's extraction):

- AXI4 inputs into the capture registers and the write and read address handshakes
  (``m_axi_rdata``, ``m_axi_awready``, ``m_axi_rid``): 400 ps of the port's budget lie outside,
  and the pins stand on the north edge, some 280 um over the north slices from the spine;
- slice outputs into the response and miss banks, and the ingress into the slices' request
  pins (``wr_line``, ``rd_line``, ``dsc_valid``);
- scan inputs into the slices in functional mode, whose pins stand on the south edge;
- the register bus between the AXI4-Lite slave and the registers.

All of these are port paths or paths between a slice and the top, and each carries the 5%
derates on the whole clock latency with no common path to credit: the port budgets count
from a reference register, and the slices' clock leaves the top's tree at the port. The
registers' clock arrives about 840 ps after the port at SS: the slices' trunk takes 551 ps to
their pins and the slices 348 ps inside, and the top's tree was padded by 13 buffers (205 ps)
to meet them. The derates alone then take about 90 ps from each such path at SS. On the
worst path the capture register's clock reads 122 ps earlier than the reference's (1,014 ps
late against 892 ps early).

What would close it: a faster slice trunk (551 ps for at most 850 um of spine), a shallower
top tree above and below the clock gates (about 15 buffer levels now), or a trunk that the
slices and the top's registers share far enough for the common part to be credited.

A trial of the slices' trunk with BUFx16f and BUFx24, 120 um at most between its buffers
and a non-default rule on every level came out slower at the tree (slice pins at 591 ps at
SS against 551 ps, 15 pad buffers on the top's tree against 13), and was stopped there;
the committed trunk is the one above.

Flat timing
-----------

``make flat-timing`` timed the third pass's routed top with the eight routed slices
flattened into it, each slice copy with its own parasitics, one session a corner and mode
(OpenSTA; 2026-12-24). Slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - setup from registers
     - hold from registers
   * - func, SS
     - -85.85
     - -30.39
     - -85.85
     - +9.14
   * - func, FF
     - +92.96
     - -7.70
     - +92.96
     - +4.26
   * - shift, SS
     - +2,179.77
     - -17.40
     - +2,685.02
     - +9.31
   * - shift, FF
     - +2,605.74
     - +1.62
     - +2,877.55
     - +7.18

The check fails, as it should on this layout. Setup at SS agrees with the top's own timing
(-89.0 ps) within 4 ps. Every hold miss starts at an input port (``m_axi_rdata`` into the
capture registers, ``m_axi_arready``, ``m_axi_wready``, ``req_wr_valid``, ``m_axi_bid``): in
the flat design the port budgets count from the register nearest the mean clock arrival
among all registers, slices' included, and that register lies inside a slice, whose clock
arrives earlier than the top's reference register. Paths that start at a register, those
between a slice and the top included, meet hold by 4.26 ps at FF, as the flow's own timing
of the top with the slices' views foretold (+1.1 ps).

Fourth-pass trials, stopped
---------------------------

The whole sign-off of the third pass (below) found four pins over the slew limit at SS
(worst 395.8 ps, which the flow's extraction had under 320 ps) and four AXI4-Lite address
inputs (``s_axil_awaddr[6]`` to ``[9]``) wired into logic without a port buffer; the
placement's setup repair had taken those buffers out. Two trials, both stopped and not
committed:

- the layout tool's setting that keeps every port buffer (``-keep_port_buffers``), with a
  slew margin of 25% at global route: the inputs' buffers then stand at their pins, and the
  worst path, from ``m_axi_rdata``, lost 25 ps at the tree (-120.6 ps against -95.5 ps) and
  36 ps at global route (-131.2 ps against -95.3 ps). Stopped at global route;
- a placement step that buffers again every input whose net reaches anything but one
  buffer: by that test 1,223 inputs qualified, against sign-off's four (inverters and
  several loads count otherwise there), so the step asks for the sign-off check's own
  definition first. Stopped at the tree.

Whole sign-off of the third pass
--------------------------------

``signoff run signoff/pbc.toml -j 4 --record`` on the third pass's layout, started
2026-12-24 04:27 (the slice's views and GDS are those of its SIGNOFF PASS). The checks, in
the order they ended (seconds from the start)::

   PASS  lock, size, structure (105 constant outputs, 22 unread inputs listed),
         design, equiv, rtl, bench, coverage                        0 to 849 s
   FAIL  crossings    rst_n to u_reset_tree.slice_rst_n[0]: stage 1 of 2 must feed one
                      flip-flop of its own clock and nothing else, and feeds
                      g_slice[0].u_slice.rst_n                      1,209 s
   PASS  gatesim, lvs, placement, grid, mutants, power              1,565 to 5,749 s
   FAIL  electrical   slew/func/SS: 4 pins over; worst rebuffer96476/A 0.3958 ns (at
                      most 0.32); port_buffers: 4 ports meet logic with no buffer or pad
                      between: s_axil_awaddr[6] to [9]              6,769 s
   PASS  parasitics, corners
   OPEN  slack        setup/func/SS: -0.11215 ns, m_axi_rdata[315] to
                      u_axi_master.capture_data[315]; 589 of 82129 endpoints miss
                      output_setup/func/SS: -0.007143 ns, m_axi_wdata[105]; 2 of 1378
                      setup/func/TT: -0.000146 ns; 1 of 82129       6,786 s
   PASS  ir (0.95% VDD, 0.92% VSS), macros, drc (875 of 4,371 windows)
                                                                    11,307 to 11,929 s

Hold passes at every corner and in both modes. The deck ran on 875 of the die's 4,371
windows and found no violation that the check judges; 756,124 markers lie in 14 rules that
stock blocks break too, which it does not judge. The layout's metal and vias trace to the
netlist's pins (lvs; the kit has no LVS deck, and the slices are traced to their pins only). The crossings entry
that this run read did not yet describe the test bypass into the reset pipeline registers.
Later checks::

   PASS  exceptions, constrained, sdc                               14,414 to 14,419 s
   FAIL  clocks       port_skew/func/SS/clk: 0.05106 ns (at most 0.037035), 3 of 2579
                      port registers over; slew/func/TT and slew/shift/TT: 117.15 ps (at
                      most 60), 1367 of 36456 pins over             14,416 s

The run ended at 08:55 after 4 h 28 min (peak about 27 GB with other jobs beside it)::

   PASS  routing (6 of 6), goals (5 of 5), faults (5 of 5)
   FAIL  levels       pbc_slice: no run of its own has judged this GDS
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pbc (not signed off): 25 passed; failed: crossings, clocks, electrical,
   levels; open: slack

The levels check looks for the slice's own whole run in this build folder, which this
machine no longer held; the slice's routed DEF and views rebuilt today are byte for byte
those of its SIGNOFF PASS (runs/slice_signoff.rst), and its whole run is to be repeated
ahead of the next top run. The run's figures (setup -0.112146 ns, hold +0.001621 ns,
77.4 mW for the top's own cells, 87,216 synthesized cells) are in runs/signoff.csv.

With the crossings entry as committed now, ``signoff run signoff/pbc.toml --only crossings,faults``
passes crossings (5 of 5), and ``--only faults`` passes all seven planted faults
(2026-12-24, 07:05 and 07:18). The slack, electrical and clock misses stand in signoff/pending.
