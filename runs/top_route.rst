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

Whole sign-off of the top
-------------------------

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
