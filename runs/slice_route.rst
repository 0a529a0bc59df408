Slice clock tree and routing
============================

The placed slice was carried through the clock tree, global and detailed routing, fill and
GDS (``make views-slice THREADS=6``, 2026-12-23 about 09:50), and four sign-off checks were
run on the routed layout (``signoff run signoff/pbc_slice.toml --only
slack,electrical,clocks,routing -j 6``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - overflow
     - router markers
     - cells
     - area (um2)
   * - placement (ideal clock)
     - +38.2
     - +27.6
     -
     -
     - 48,837
     - 22,406 (64%)
   * - clock tree
     - +27.3 / +277.6
     - +15.2 / +6.3
     -
     -
     - 58,215
     - 23,333 (67%)
   * - global route
     - +10.5 / +291.6
     - +18.2 / +10.0
     - 0
     -
     - 59,642
     - 23,478 (67%)
   * - detailed route, extracted
     - +8.0 / +254.7
     - +20.5 / +10.2
     -
     - 0
     - 59,642
     - 23,478 (67%)

Cells leave out the 4,390 taps and the fill, and count the 17 macros. TNS is 0 at every
stage from the clock tree on.

Sign-off lines of the routed layout::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed   note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  routing       6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   figures: wire_length_um=8.3722e+05 period_ns=0.7407 setup_slack_ns=0.0166 hold_slack_ns=0.008382

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - +16.6
     - +19.5
   * - TT
     - +200.5
     - +15.1
   * - FF
     - +257.1
     - +8.4

Clock skew was 30.9 ps, port skew 10.4 ps, clock slew 29.8 ps and the mean clock latency
298.6 ps at SS. Slack on paths through the SRAMs rests on their typical-only Liberty and is
an estimate.

Three faults were found on the way, and each fix went into the flow:

- The first detailed route left 6 markers, and the router's check found 1,326. Macro pairs
  stood 20 nm apart back to back, so each macro's M4 supply bars broke the wide-metal
  spacing to its neighbour. The pairs now stand four sites apart, and the check reads 0.
- Chains stitched by position before the tree hung neighbouring flops on different clock
  gates, so 14,600 scan hops missed hold and repair asked for 16,000 buffers. The chains
  are now re-linked by clock leaf after the tree, with the same members, lengths and ports,
  and repair took about 7,900.
- Global route overflowed by 6,905 tracks with the stock 25% layer reserve, mostly on M4
  and M6 over and beside the tag macro, and still overflowed at 10% and 5%. With no reserve
  it reached zero overflow, and the detailed router converged without markers.

Disconnecting the SRAM clock pins and hanging them on the nearest leaf after the tree was
tried and dropped: the nearest leaves were up to 97 um away and clocked the SRAMs at
547 ps against about 300 ps for the flops. The tree builder keeps them as sinks of the
register tree instead, within 8 ps of the register mean, and the tree stage stops if any
SRAM is more than 25 ps off.

Not run on this layout: DRC, LVS, antenna, grid, power and IR drop, gate simulation,
equivalence with the routed netlist. The fakeram macros have no GDS, so they stay empty
cells in the slice's GDS. Hold at FF has 8.4 ps, and flat timing inside the top is expected
to read a few ps worse.

.. image:: pictures/pbc_slice_routed.png
   :width: 480
