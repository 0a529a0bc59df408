Sixth pass of the top: lite_clk and the hold cells
==================================================

The sixth pass keeps the fifth pass's netlist, floorplan and placement (the placed DEF is
the same) and changes two things: the ``lite_clk`` branch of the tree, and how far the hold
repair pads. Its layout run is ``make eco-top`` on 2026-12-25 from 07:05 to 07:20, four
threads up to the tree and eight from global route. The slice was rebuilt first, at six
threads, because the stage scripts that both levels share changed; it came out with the
same LEF, Liberty and SPEF. ``make flow-ci`` then ran from 07:51 to 08:05, rebuilt the top
from the tree on, gave the same reports and passed; after a change to a comment in the
common settings it ran again from 08:26 to 08:37, rebuilt both levels and gave the same
reports once more. No sign-off run was made on this layout.

Where the delay cells went
--------------------------

The fifth pass ended with 9,830 of the kit's delay cells (HB1 to HB4) at the top. We classed
each cell by the worst hold path through it at FF, on the routed database with the flow's
extraction, by where that path starts and ends. A scratch session of the same kind gave the
sixth pass's column.

.. list-table::
   :header-rows: 1

   * - class
     - fifth pass
     - sixth pass
   * - AXI4 inputs (``m_axi_*`` into the north-margin registers)
     - 1,380
     - 1,190
   * - AXI4 outputs
     - 598
     - 606
   * - west inputs (``req_*``)
     - 340
     - 10
   * - south inputs (``s_axil_*``)
     - 74
     - 45
   * - slice to spine
     - 2,114
     - 95
   * - spine to slice
     - 0
     - 0
   * - scan chains inside the top (register to the next scan input)
     - 2,101
     - 972
   * - scan ports
     - 9
     - 0
   * - register bus
     - 108
     - 48
   * - inside the miss banks, response banks and ingress
     - 2,968
     - 785
   * - other, and cells on no timed path
     - 138
     - 108
   * - all
     - 9,830
     - 3,859

Why those ends took them
------------------------

Before any repair, on the fifth pass's tree, few ends missed the 6 ps hold margin of the
tree stage, and one class held nearly all of the deficit:

- AXI4 inputs: 1,032 ends under the margin at FF (worst -45.4 ps, 26,841 ps in all) and
  525 at SS (worst -68.4 ps).
- Scan chains inside the top: 506 ends at FF (worst -21.7 ps, 2,836 ps in all).
- South inputs, register bus and the rest: under 1,000 ps each. Slice to spine and spine to
  slice: no end under the margin.

The rest came from the repair itself. By default it keeps slack in hand at ends that meet
the margin narrowly. At global route, where one end missed by 0.03 ps and 383 lay under the
6 ps margin, one call inserted 5,489 cells; 4,619 of them went to ends that met the margin
already, with 6 to 18 ps of slack. After routing, the worst path through each of the 9,824
cells that lie on a timed path held at least 10 ps of hold slack at FF:

.. list-table::
   :header-rows: 1

   * - hold slack at FF of the worst path through the cell
     - cells
   * - 10 to 20 ps
     - 373
   * - 20 to 30 ps
     - 3,111
   * - 30 to 40 ps
     - 2,463
   * - 40 to 60 ps
     - 1,624
   * - 60 ps and more
     - 2,253

Every slice-to-spine cell lay on a path with over 40 ps of hold slack at FF, and most cells
inside the banks on paths with 20 to 40 ps or more. An example, slice 2 into the response bank of column 2, with four
cells (57.6 ps at FF)::

     171.2  364.8 v g_slice[2].u_slice/rsp_line_data[457] (pbc_slice)
      11.5  376.3 v hold109794/Y (HB1xp67_ASAP7_75t_L)
      23.7  400.0 v hold107582/Y (HB3xp67_ASAP7_75t_L)
      11.1  411.1 v hold110354/Y (HB1xp67_ASAP7_75t_L)
      11.2  422.3 v hold112340/Y (HB1xp67_ASAP7_75t_L)
      65.3   slack (MET)

The AXI4 inputs need their cells. An input's budget counts from the reference register that
the SDC names, and a reference pin earns no reconvergence credit, so the derates fall on both
whole clocks: about 34 ps at FF (5% of 329 and of 343 ps) and 52 ps at SS. With the 8 ps
hold uncertainty and about 5 ps of hold time, against 10 to 15 ps of port wire and buffer
and a minimum input delay of 0, each input needs about 44 ps at FF. The capture registers
sat 2.5 ps after the reference at FF and 12 ps after it at SS. That takes two delay cells,
and the repair chose HB4 cells, so the inputs carry 135 to 200 ps of delay at SS. The worst
setup path of the sixth pass is one of them::

     546.61 ^ g_response_bank[3].u_bank.u_north_dsc.g_entry[7].value[0]$_DFF_P_/CLK
     400.00  946.61 v input external delay
      21.97  970.40 v input43286/Y (BUFx2_ASAP7_75t_L)
      79.10 1049.50 v hold91344/Y (HB4xp67_ASAP7_75t_L)
      80.77 1130.27 v hold91345/Y (HB4xp67_ASAP7_75t_L)
      44.40 1174.67 v hold101447/Y (HB2xp67_ASAP7_75t_L)
       0.80 1219.80 ^ u_axi_master.capture_data[284]$_DFF_P_/CLK
       3.65   slack (MET)

The reference register in that path is the one that the SDC picked when the stage read it,
before any wire was estimated. After routing it arrives 546.6 ps late at SS and 312.9 ps
early at FF, where the register mean is 513.0 and 341.0 ps. Against a register at the mean,
the flow reads the AXI4 inputs about 7 ps worse for setup at SS and about 12 ps worse for
hold at FF, and the outputs better by as much. Sign-off reads the SDC after its own
extraction and picks its own register.

Changes
-------

- The top's hold repair pads only the ends that miss the margin, at the tree, shift, global
  route and ECO stages and in the repair after detailed routing (the hold repair hooks in
  Tools, section Layout hooks, asked for by the common settings at the top alone). The
  margins stay as they were: 6 ps at the tree and global route, 10 ps in the shift stage,
  4 ps after detailed routing and in the ECO. The slice's repair is unchanged.
- The ``lite_clk`` branch is no longer padded to the latest branch at SS. It is padded
  against the mean over SS and FF of the gap between ``clk``'s register mean and its own
  registers (Fifth pass of the top and its whole sign-off, section lite_clk against clk).
  Six buffers instead of seven.

Figures
-------

Flow's extraction, ps; the ECO of the sixth pass found nothing to repair.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - sixth pass
   * - delay cells (HB1 to HB4)
     - 9,830
     - 3,859
   * - hold cells inserted at the tree stage, shift stage, global route
     - 4,158, 202, 6,267
     - 2,706, 779, 1,128
   * - cells after the ECO, SLVT share
     - 145,322, 13.3%
     - 137,901, 12.8%
   * - setup after detailed routing, SS and FF
     - +1.81, +135.40
     - +3.65, +143.57
   * - hold after detailed routing, SS and FF
     - +21.60, +8.48
     - +12.67, +4.18
   * - setup and hold after the ECO (``make check-slack``)
     - +1.83, +9.18
     - +3.65, +4.18
   * - ``lite_clk`` against ``clk`` after the tree, SS and FF
     - +11.0, +8.1
     - -5.4, -1.2
   * - ``lite_clk`` against ``clk`` after routing, SS and FF (``make check-level``)
     - +14.6, +11.3
     - -6.9, -2.6
   * - ``clk`` at the registers, SS
     - 498.4 to 527.5, mean 513.3
     - 497.9 to 527.1, mean 513.0
   * - ``clk`` at the registers, FF
     - 326.5 to 354.7, mean 341.0
     - 326.0 to 355.8, mean 341.0
   * - port registers, SS and FF
     - 504.3 to 524.5, 326.8 to 353.1
     - 504.1 to 522.9, 326.0 to 354.5

- The worst setup path is still an AXI4 read data input (above). The worst hold path at FF
  runs inside the response bank of column 1, from the north line entries into the merge
  register (+4.18 ps), and at SS from ``req_wr_data[362]`` into the write queue's port
  register (+12.67 ps).
- The shift stage pads more, 779 cells against 202, because the tree stage no longer leaves
  slack in hand on the scan chains, which both modes time.
- No global-route overflow, no router markers, wiring faults or antenna violations.
  ``make flow-ci`` passes: floorplan, pin, shape, channel, slack and level checks.

Flat timing
-----------

The four sessions of ``make flat-timing`` (the routed top with the eight routed slices
flattened into it) ran one at a time with the target's settings, four threads each, beside
another sign-off run on the machine: functional mode at FF and SS (08:07 to 08:24), then
shift mode at FF and SS (08:37 to 08:53). Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - fifth pass, setup and hold
   * - func, FF
     - +132.86
     - +4.74
     - +120.75, +6.31
   * - func, SS
     - +8.02
     - +11.07
     - +4.02, +11.07
   * - shift, FF
     - +2738.64
     - +6.56
     - +2768.37, +8.83
   * - shift, SS
     - +2421.74
     - +27.16
     - +2466.23, +29.59

No path misses. The worst functional hold at FF lies inside the top, from the write queue's
port register into its skid register in the ingress (+4.74 ps); the paths from the slices
into the banks, which lost their padding, are not among the worst. In shift mode the worst
is the removal check of the ``lite_clk`` reset synchronizer from ``lite_rst_n`` at FF.

Tried and not kept
------------------

We also aimed the AXI4 groups of the north margin in the tree's gated-group rounds: the R
capture group ahead of the register mean, the AW, W and AR output groups after it (runs of
07:24 and 07:39, same threads). Aimed at -12 and +14 ps, the layout had 3,803 delay cells,
setup +8.94 ps and hold +4.17 ps after routing; with the capture group raised one level of
the tree (aim -20 ps), 3,685 cells, setup +16.02 ps and hold +4.27 ps. The margin's own registers, which
hang from the margin tap without a gate, moved early at FF with the changed load below the
tap: port registers at FF from 319.0 ps and then 313.3 ps, 22 and 28.5 ps ahead of the mean,
near the 30 ps that sign-off's clocks check allows port registers on this kit. The aims are
not kept.

Open
----

- No sign-off run on this layout. Read in sign-off's order, with the parasitics ahead of
  the SDC, its worst AXI4 read data input misses setup at SS by about 1.8 ps, which the
  flow did not see (runs/top_references.rst). The seventh pass replaces it.
- Each AXI4 read data input still carries two delay cells, as the uncredited derates ask.
  Fewer need the capture registers tens of ps ahead of the mean at FF, which the port
  register bound does not leave.
- The SDC is read before wires are estimated in every stage, so the flow's port budgets
  count from a register that is not at the mean.
