Hand-off views and the top's pin order
======================================

All runs on 2026-12-24, on the routed slice of its SIGNOFF PASS and the routed top of the
third pass, with four threads at most. Neither level was laid out again.

Clock and reset pins
--------------------

The top's pins now come from ``flow/top/pin_order.txt``, and the clocks and resets moved
from the middle of the west end to the centre of the south edge, as the plan's clock tree
needs. ``make floorplan-top`` (13 s) was run before and after, and the PINS sections of the
two ``1_floorplan.def`` files differ in these four pins alone (3,157 signal and 2 supply
pins compared):

.. list-table::
   :header-rows: 1

   * - pin
     - before (x, y in um, layer)
     - after
   * - ``rst_n``
     - 0.035, 232.784, M6
     - 464.528, 0.035, M7
   * - ``clk``
     - 0.035, 231.504, M6
     - 464.784, 0.035, M7
   * - ``lite_clk``
     - 0.035, 232.144, M6
     - 465.040, 0.035, M7
   * - ``lite_rst_n``
     - 0.035, 233.424, M6
     - 465.296, 0.035, M7

The group is centred on the middle of the channel between slices 5 and 6 (x = 459.810 to
470.016 um), 0.256 um apart, and lies between the M7 straps at 461.27 and 466.67 um and
between the pins ``s_axil_bvalid`` (464.144) and ``s_axil_araddr[0]`` (465.616).

The floorplan check now holds every pin of a routed level to its pin-order file:

.. list-table::
   :header-rows: 1

   * - run
     - database
     - result
   * - ``make check-floorplan-slice``
     - placed and routed slice
     - PASS, 2,120 signal pins; the other floorplan targets pass as before
   * - ``make check-floorplan-top``
     - routed top (third pass)
     - FAIL, 18 faults, all on the four pins above, which that layout has at the west end
   * - ``make check-floorplan-top CHECK_DB=build/top/1_floorplan.odb``
     - the new floorplan
     - PASS, 3,157 signal pins in 6 groups

The top's check fails on its routed layout until the top is laid out again with these
pins. We did not run the top's later stages, so the clock tree from the south entry is not
yet tried.

Hand-off views
--------------

``make handoff -o eco-top`` built all views in 2 min 11 s, and again in 2 min 30 s after
the Liberty check named the pins it disagrees on (the ``-o`` kept the top's stages from
running again on the new floorplan). Every check passed::

   views: sdc_check pbc_slice_func at SS, setup 23.127, hold 14.381
   views: sdc_check pbc_func at SS, setup -90.168, hold 4.270
   handoff: 6 Liberty views of pbc_slice hold the abstract's 2120 signal pins
   handoff: 6 Liberty views of pbc hold the abstract's 3157 signal pins
   gds_check: PASS build/handoff/top/pbc.gds: top cell pbc, 929.88 x 464.94 um, 374 cells, pbc_slice x 8

The slice's ``shift`` views differ from its ``func`` views by 0.31 ps at most, in the clock
insertion. The top's differ in two arcs and in its FF values.

Each check of the views was seen to fail once on a damaged input, run by hand on copies:

.. list-table::
   :header-rows: 1

   * - damage
     - the check said
   * - the top's abstract in place of the slice's
     - ``pbc_slice.lef is 929.88 by 464.94 um, the die 221.778 BY 162.000``
   * - one input delay of the written slice SDC raised from 200 to 600 ps
     - ``gives setup and hold -81.239 14.381, the constraints 23.127 14.381``
   * - one pin of a slice Liberty view renamed
     - ``1 pins not in the abstract, such as 'dsc_credits output'``
   * - one net's parasitics taken out of the slice's SPEF
     - ``1 drivers of pbc_slice lack parasitics, such as u_update.r6_old[11]$_DFF_P_/QN``
   * - seven slices asked of the top's GDS
     - ``pbc_slice stands 8 times, not 7``

Withdrawn shape
---------------

.. list-table::
   :header-rows: 1

   * - ``make check-shapes`` on
     - result
   * - the build with its hand-off views
     - PASS, 147 files read, 20 of them hand-off views
   * - a copy with ``tests/cases/withdrawn_shape.v`` appended to the slice netlist
     - FAIL, 1 file names ``fakeram_256x128``
   * - a copy whose hand-off slice abstract names the shape
     - FAIL, 1 file names ``fakeram_256x128``
   * - a copy without hand-off views
     - fails, the check cannot run

``signoff run signoff/pbc.toml --only faults -j 2`` ran the project's seven planted faults
with the new needs of the withdrawn-shape and flipped-macro faults: ``PASS faults 7 of 7
items passed, 239 s``. Each clean copy passed its command, the shape check with its 20
hand-off views and the slice's floorplan check on both databases among them.

Not checked here: DRC and LVS of the hand-off GDS, which are copies of the files that the
levels' sign-off runs judged; the timing views against flat timing of the block; any
timing of the top with the new clock entry.
