Slice placement at 1.35 GHz
===========================

The slice was placed at full size with scan flops swapped in, clock gates, 5% derates and
22 ps of setup uncertainty, at the SS corner (``make place-slice``). The floorplan puts the
sixteen data macros in eight bit-slice columns along the top edge, each pair face to face
around a pin channel, group 0 above group 1, and the tag macro below the array at the
centre. All pins are on the bottom edge, which faces the spine.

.. list-table::
   :header-rows: 1

   * - try
     - RTL
     - placement settings
     - WNS (ps)
   * - 1
     - first complete slice
     - density 0.7
     - -38
   * - 2
     - first complete slice
     - density 0.6, repair_design after the second placement
     - -15 to +23
   * - 3
     - with the stage 5 stored-word pick
     - as try 2, three seeds
     - -76.9, -10.6, +16.7
   * - 4
     - as try 3
     - as try 2 and repair_timing -setup, three seeds
     - +42.5, +37.9, +39.7

Try 3 showed the cause of the spread. The group select ``r4_way[2]``, the column select
of the stored word and the data-macro access enables each fan out to about 500 multiplexer
selects across the whole 200 um array, and the placer's seed decided how far their
buffer trees reached. The worst path of try 3 ran from ``u_data.r4_way[2]`` through five
inverters and buffers into the gather register of column 3. Setup repair after placement
rebuilds those trees on the placed wires, and the three seeds then landed within 5 ps of
each other.

Try 4 is the flow. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 48,805 (5.1% SLVT)
   * - die
     - 221.67 x 162.0 um
   * - utilization
     - 63.8%
   * - WNS, TNS at SS (ideal clock)
     - +42.5 ps, 0
   * - worst hold (ideal clock)
     - +27.5 ps
   * - scan chains
     - 20 of 869 to 870 flops
   * - global route of a copy
     - worst tile 121%, 12% of the die over 100%

The outline is larger than the plan's 204 x 148.5 um, because the cell area (8,950 um2
with flops at their scan size) is larger than the estimate of 6,000 um2.

Open: the register copies per column that would take the select fan-out off the critical
path are not in the RTL yet, and the clock tree, routing and the slice's own sign-off
have not run.

.. image:: pictures/pbc_slice_placed.png
   :width: 480
