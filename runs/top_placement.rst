Top placement and global route
==============================

The top was floorplanned, placed and globally routed at full size with the placed slice's
abstract (``make groute-top THREADS=6 -o abstract-slice``, 2026-12-23 12:38; about two
minutes). The slices' timing views come from the placed slice with an ideal clock, so every
path into or out of a slice carries the slice's insertion delay of about 300 ps against an
ideal top clock. Figures before the top's clock tree are estimates for that reason.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 929.88 x 464.94 um (2:1)
   * - channels between slices
     - 10.3 um
   * - spine height
     - 128.5 um for about 3,200 nets at the widest cut
   * - top cells placed
     - 118,327 (5.3% SLVT), 21,327 um2, 18.5% of the spine's rows
   * - WNS / TNS at SS, placement
     - -107.3 ps / not recorded
   * - WNS / TNS at SS, global route
     - -83.6 ps / -2,886 ps
   * - worst hold, ideal clock
     - +1.1 ps
   * - global route
     - no overflow in the final pass; tightest gcell 118%, 0.8% of the die above 100%
   * - static drop at the bumps, TT
     - VDD 1.46%, VSS 1.42% (limit 1.5%), 1,341.5 mW in all

The run before this one read -246.7 ps at placement and -172.2 ps at global route, and
every path that missed by more than 37 ps started or ended at a scan pin. The functional
SDC gave the scan pins the west edge's 300 ps, and the pins stand at the south centre, up
to 640 um from the outer slices. In functional mode the scan pins carry nothing, so they now
get 10 ps of outside delay there and their real budget stays in the shift mode. That took
placement to -107.3 ps.

The worst paths left:

.. list-table::
   :header-rows: 1

   * - endpoint
     - start
     - slack (ps)
   * - ``scan_out[168]``
     - ``g_response_bank[0]`` FIFO entry, last flop of a top chain
     - -107.3
   * - ``g_miss_bank[1].u_rd_merge.out_data[19]``
     - ``g_slice[1]`` ``miss_rd_valid``
     - -59.7
   * - ``g_slice[4]`` ``fill_data[240]``
     - ``g_fill_bank[0]`` output register
     - -51.1
   * - ``g_slice[4]`` ``scan_in[15]``
     - ``scan_in[95]``
     - -49.9

The slice paths are the insertion-delay estimate above: the top's clock tree is to be
built to the slices' latency, which removes most of it. The chain ending at ``scan_out[168]``
runs from the west end to the south-centre pins; ordering the top's chains toward their pins
is the fix. The target of -37 ps at placement is therefore not met at the top.

Not done: the top's clock tree (a draft script builds the trunk along the spine), detailed
routing, GDS and the top's whole sign-off.

.. image:: pictures/pbc_placed.png
   :width: 640
