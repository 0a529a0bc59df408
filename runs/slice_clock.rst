Slice clock tree, redesigned
============================

The top's paths between a slice and the spine carry the 5% derates on the slice's own
clock tree, which they share with nothing, so the slice's insertion delay costs the top
about a tenth of itself on every such path. The first tree gave 347.7 ps at SS in the
slice's timing views, and the plan's Clock tree section asks for about 220 ps. The new tree
(``flow/slice/cts.tcl``) gives 218.7 ps.

Where the depth came from
-------------------------

The first tree was the tree builder's own, from the clock pin on LVT buffers. Traced at
the tree stage, a register behind a write-queue gate took this path at SS (output time of
each cell)::

   pin -> BUFx12f (131,1) 42.6 -> BUFx8 (90,63) 101.4 -> BUFx12f (130,49) 141.9
       -> BUFx12f (89,45) 179.4 -> ICGx1 (89,51) 212.0 -> BUFx12f (86,52) 248.0
       -> BUFx6f (151,30) 291.0 -> BUFx12f (183,26) 323.0 -> BUFx6f (201,15) 358.5

We read three causes from such paths:

- **Levels.** Paths were 9 to 12 cells deep. The builder first drove a weak buffer over
  100 um of wire (59 ps), then went back and forth between x = 89 and 131 um for three more
  levels to reach a gate about 75 um from the pin.
- **Gates.** The 128 gates were ICGx1, each about 33 ps. The large ones (write queue,
  lookup, data stages, response, write-back, up to 628 registers each) have registers over
  the whole slice, and the gate's own branch needs three or four levels below it. This is
  the deepest branch, and every other branch is padded to it.
- **Threshold.** Every tree cell was LVT.

Wire layer was not a cause. The tree was already estimated on M5.

Trials at the tree stage
------------------------

Each trial built the tree on the placed slice (``3_place.odb``) in a session of its own
and timed it on estimated wires. The figure is the register clock arrival at SS, the mean
of early and late, with the clock port's driving cell counted.

.. list-table::
   :header-rows: 1

   * - trial
     - mean (ps)
     - spread (ps)
     - outcome
   * - first tree (builder from the pin, LVT)
     - 350.7
     - 15.4
     - before
   * - SLVT tree buffers alone
     - 296.8
     - 15.0
     - kept
   * - trunk to one tap at the foot of the array, LVT
     - 310.6
     - 19.5
     - kept
   * - both, gates SLVT ICGx4
     - 260.2
     - 24.8
     - kept
   * - and a 50 ps slew aim at the registers
     - 250.1
     - 29.3
     - kept, at 55 ps
   * - and no buffer between the pin and the root (the port's driving cell had made the
       builder add one)
     - 236.3
     - 29.6
     - kept
   * - tree built on the tap and gate nets alone
     - 344.5
     - 176.4
     - dropped: gated branches are not balanced against the rest
   * - copies of the gates allowed
     - 235.1
     - 21.1
     - dropped: no gain, setup -93.6 ps before repair
   * - gates held beside their taps
     - 230.0
     - 14.8
     - dropped: enable paths 74.4 ps short before repair
   * - two taps on the trunk, 55 ps slew aim
     - 226.5
     - 20.5
     - kept
   * - and each gate on the tap nearer its registers
     - 207.7
     - about 23
     - final

The last step came from a trace of the latest register after routing. The fill-data gate
stood at y = 54 um after placement, so it was hung on the array tap, but its 257 registers
lie along the port edge. Its clock went up the trunk to the array tap and came back down
two levels to the gate, 65 ps of detour. A gate now counts at the mean height of its
registers.

The builder also moves the gates. Those of up to 16 registers start at the centre of their
registers, the others beside their tap. Held there, the enable paths failed, so the builder
is left free to move them.

Routed trials
-------------

Estimates do not see a wider wire, so one idea was judged after routing. All nets between
clock cells (260 nets, none reaching a register or macro) were given the trunk's wide rule
and kept to M4 to M6. With the gates still placed by their own height, the SS view read
256.6 ps and the register spread 43.6 ps. The same tree without the rule read 246.8 ps and
33.2 ps, with no router markers in either. The rule was dropped.

The tree
--------

``clk`` enters at the centre of the port edge on M5. A BUFx16f (SLVT) at the pin drives a
trunk of double width and double spacing, held to M5 and M6, up the slice's axis over the
tag macro. It has two taps, both BUFx16f (SLVT):

.. list-table::
   :header-rows: 1

   * - tap
     - place (um)
     - sinks
   * - port tap, below the tag macro
     - (111.6, 21.9)
     - 2,067
   * - array tap, between the tag macro and the array
     - (110.7, 73.7)
     - 1,055

The sinks are registers, gates and the 17 SRAM clock pins, and each goes to the tap nearer
to it in height (a gate by its registers). Every gate is an SLVT ICGx4. The tree builder
works below the taps with SLVT BUFx4f to BUFx12f, a 55 ps slew aim at SS and a 25 ps skew
limit. The SRAM clock pins stay sinks of the register tree. The stage's own check puts every
one within 25 ps of the register mean, and the offsets ran from -12.4 to +10.7 ps at SS
and FF.

Results
-------

``make views-slice`` (2026-12-24, 15:25), then ``make check-floorplan-slice`` and ``make
check-level-slice``, both PASS. Insertion figures come from the flow's extraction, the
clock tree path from the routed timing views.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clock tree path in the timing view, SS (max rise)
     - 347.7 ps
     - 218.7 ps
   * - the same, TT
     - 257.9 ps
     - 172.3 ps
   * - the same, FF
     - 210.0 ps
     - 149.3 ps
   * - shortest clock tree path, SS / TT / FF
     - 291.6 / 222.1 / 180.3 ps
     - 174.5 / 136.8 / 116.7 ps
   * - register insertion at SS, routed
     - 318.8 to 361.8, mean 337.4 ps
     - 191.1 to 225.3, mean 205.9 ps
   * - register insertion at FF, routed
     - 194.5 to 215.5, mean 201.7 ps
     - 124.8 to 152.2, mean 135.3 ps
   * - port registers at SS (2,117)
     - not measured
     - 193.8 to 216.3, mean 206.5 ps
   * - tree buffers (leaf buffers)
     - 1,351 (1,050)
     - 928 (752) and 3 trunk cells
   * - depth from the pin, cells
     - 9 to 12
     - 6 to 8
   * - clock wire at the tree stage
     - 55,709 um
     - 52,290 um
   * - setup at SS / FF, routed
     - +23.1 / +267.8 ps
     - +22.7 / +266.3 ps
   * - hold at SS / FF, routed
     - +14.4 / +7.1 ps
     - +11.1 / +6.4 ps
   * - hold buffers, tree stage and global route
     - 7,403 and 1,799
     - 4,560 and 2,536
   * - cells, taps and fill aside
     - 60,021
     - 57,355
   * - SLVT share
     - 7.5%
     - 8.7%
   * - router markers, overflow
     - 0, 0
     - 0, 0

The before column is the same flow on the same netlist with the first tree script.

Sign-off checks
---------------

``signoff run signoff/pbc_slice.toml --only slack,electrical,clocks -j 4 --out
build/so-clock`` (2026-12-24, 15:27 to 16:01) on the routed layout::

   PASS  electrical   13 of 13 items passed, 375 s
   PASS  slack        36 of 36 items passed, 376 s
   PASS  clocks       10 of 10 items passed, 1878 s
   figures: period_ns=0.7407 setup_slack_ns=0.030438 hold_slack_ns=0.001264
   SIGNOFF PARTIAL pbc_slice (not signed off): 3 passed

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +30.4 / +216.9 / +266.0
     - +1.3 / +3.8 / +4.8
   * - shift
     - +2,792.4 / +2,898.4 / +2,956.4
     - +1.3 / +3.8 / +4.8

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first route (runs/slice_route.rst)
     - new tree
   * - mean register clock latency, SS / TT / FF
     - 298.6 ps at SS
     - 204.4 / 158.9 / 135.1 ps
   * - clock skew
     - 30.9 ps
     - 33.9 ps
   * - port-register skew
     - 10.4 ps
     - 12.1 ps
   * - clock slew at TT, worst register or macro pin
     - 29.8 ps
     - 43.6 ps (limit 60)

Slack on paths through the SRAMs rests on their typical-only Liberty and is an estimate.
The worst hold path, +1.3 ps at SS, runs from ``wr_data[42]`` into its port register
``u_input.write_data[42]``. The input delay counts from a reference register near the
mean, whose early clock arrives at 187 ps, while the port register's late clock arrives at
224 ps, five buffers below the port tap. Port-edge registers lie late in the port tap's
branch, so input hold is the slice's narrowest margin. In flat timing this becomes a path
from a spine register, and its hold there depends on the top's tree.

What was not run
----------------

- The slice's whole sign-off was not run on this layout, so DRC, LVS, equivalence, gate
  simulation, IR drop and the other checks are open until it is. The whole run that passed
  (runs/slice_signoff.rst) was on the first tree and no longer describes the slice.
- The top was not rebuilt on the new views, so the gain at the top is not measured.
- Skew over all registers is 34.2 ps at SS after routing, against 23.1 ps that the tree
  builder estimated, and the latest registers set the clock tree path. No repair of the
  routed tree was tried.
- The trials at the tree stage were run from scratch scripts, which are not kept. Their
  figures come from the logs of those sessions.
