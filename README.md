# Khatanga-PBC

Khatanga-PBC is the packet buffer cache of a 400G SmartNIC. Line writes, line reads and
descriptor operations (fetch-and-add, compare-and-swap) enter on the west edge, read data
and descriptor responses leave on the east edge, misses go north to the DRAM controller over
a 512-bit AXI4 port, and software reaches the registers from the south over AXI4-Lite. The
block is eight identical hardened slices (`pbc_slice`, 8-way, 64 sets of 64-byte lines,
one 64x256 tag macro and sixteen 256x64 data macros each) under a top (`pbc`) that holds
the hash, the request and response spine, the lock-range table, the miss port and the
registers. It is built on ASAP7 for 1.35 GHz at SS, 0.63 V, 100 C.

![Routed slice](runs/pictures/pbc_slice_routed.png)

The routed slice: sixteen data macros in eight bit-slice columns along the top, the tag
macro below them, and every pin on the bottom edge, which faces the spine.

<img src="runs/pictures/pbc_routed.png" alt="Routed top" width="600">

The routed top (eleventh pass, runs/eleventh_pass.rst): two rows of four slices around the
spine, the AXI4 port registers in a band of the north margin with their wires crossing the
north row on M7, and the clock trunk climbing the central south channel from the pins at the
centre of the south edge.

**The layout of this commit is the eleventh pass's (commits `8f5a552`, `dff6999`); its
slice is signed off, its top's static drop check fails on its open 'tool:' row, and no whole
sign-off run of its top has reached a verdict.** The eleventh
pass keeps the tenth pass's RTL, constraints, netlists, slice layout and top placement and
tree, and changes the top's stages from the shift-hold stage on (runs/eleventh_pass.rst):
the slices' scan enable gets a branch of its own from the port (nine BUFx12f repeaters), and
the ECO holds every net to 188 ps of slew in the flow's extraction, in place of the tenth
pass's rule of double width on slow wires across a slice row, which the router never drew
(runs/tenth_pass.rst, The crossing wires' rule is not drawn). CI's flow and netlist checks
pass on it, and flat timing meets in both modes at SS and FF:
the scan enable, which missed the tester's budget by about 87 ps on the tenth pass, now
settles 1.67 ns before the capture edge, about 1.0 ns inside it. The slice's layout is
unchanged, and its whole run gives **SIGNOFF PASS** (2026-12-28 19:06 to 20:07, the same
figures as on 2026-12-26).

The top's static drop check, run with power after the slice's whole run in the same build
(2026-12-28 20:08, runs/eleventh_pass.rst, Whole runs of both levels in one build), hands each
slice's whole power from the slice's own run (151.9 mW) to the top's grid at one point of
each of the slice's M6 supply straps, at the slice's centre, and reads 6.17% on VDD and 6.13%
on VSS there, against 1.5%, while every other pin of the top is within 1.06% and 1.16%. The
row `pbc:ir:drop/*` in `signoff/pending` gives that as a fault of the check ('tool:'). The
own check that stands in for it, `make check-ir`, spreads each slice's current over the vias
into its supply pins and reads 0.71% and 0.75% at the worst slice pin; it is not a sign-off.

The top's whole run has not reached a verdict on this layout. Its heavy sessions run one at
a time on one core each, and the last two, the audit sessions that trace each of the top's
3,030 timed ports once without and once with the exceptions in each mode, take over an hour
each, so a whole run needs about 5 hours (an estimate, since no run has ended) and has not
fitted a session after the slice's run. The latest (2026-12-27 23:23, runs/eleventh_pass.rst,
Whole top run on the new machine) was stopped in its shift-mode audit session; the 22 checks
other than ir that it printed pass: lock, rebuilt, size, structure, design, bench, equiv,
coverage, rtl, crossings, gatesim, grid, mutants, placement, drc, lvs, power, macros,
electrical, parasitics, slack and corners. Its ir check passed only because its build held
no slice sign-off report, so the slices' power did not reach it. Routing, levels, goals,
faults, clocks, sdc, constrained and exceptions have not printed on this layout. Sign-off's timing
sessions read setup +17.18 ps at SS and hold +8.51 ps at FF, and the worst slew 283.5 ps
(limit 320 ps). The top's record in runs/signoff.csv predates the shift constraints that time
the scan enable, so its exception count (9, now 8) and timed endpoints (167,016, now about
203,700) are two more open rows of `signoff/pending` until the exceptions check runs with
`--record` to its end; its run of 2026-12-28 did not end in the session. `make flow-ci` rebuilds both levels from an empty build
folder and gives every figure of the pass again (2026-12-28 18:34 to 19:05).

Release 1.0 (commit `7258c1f`, [Khatanga-PBC release 1.0](doc/release.rst), record in
runs/release.rst) is the last whole run of both levels: the slice gives SIGNOFF PASS, and
the top SIGNOFF FAIL on the static IR drop alone, 6.18% on VDD and 6.13% on VSS at the
slices' centres, on its open 'tool:' row. The RTL is frozen at commit `88616b7` (see the plan's RTL freeze
section), and the AXI4-Lite mend is the one change since.

Sign-off's extraction reads long M7 runs across the slices slower than the flow's, so the
top's ECO holds every net to 188 ps of slew (320 ps over 1.7) and pads hold to 14 ps
(runs/top_references.rst, runs/eleventh_pass.rst); these are margins over the flow's own
reading, not a reading of sign-off's parasitics.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 740.7 ps (1.35 GHz) | setup +30.3 ps at SS, hold +9.3 ps at FF in both modes; SIGNOFF PASS | slice's whole runs, 2026-12-26 17:26 (runs/tenth_pass.rst) and 2026-12-28 19:06 (runs/eleventh_pass.rst) |
| core clock at SS, top | 740.7 ps | sign-off's timing sessions: setup +17.18 ps at SS, hold +8.51 ps at FF, every mode and corner met, slack check PASS (42 of 42); the flow after its ECO: setup +13.52 ps, hold +14.05 ps | slack check of the top's whole run of 2026-12-27 23:23, stopped before its verdict (runs/eleventh_pass.rst, Whole top run on the new machine); `make check-slack` in `make flow-ci` at `fbf46b0`, 2026-12-27 22:01 |
| slew at SS, top | at most 320 ps | 283.5 ps at `u_axi_master.m_axi_wdata[480]$_DFF_P_/D` in sign-off's timing report, electrical check PASS (13 of 13); in the flow's extraction 237.3 ps at the far end of the `scan_in[28]` net, every other net within 199.5 ps | timing sessions of the top's whole runs of 2026-12-27 15:13 and 23:23, and the ECO of `dff6999` (runs/eleventh_pass.rst) |
| clock slew at register pins, TT | at most 60 ps | slice 43.6 ps; top not read since the release (23.8 ps) | slice's whole runs, 2026-12-26 17:26 and 2026-12-28 19:06; the top's clocks check has not reported on the tenth or eleventh pass |
| port-register skew, all edges | well inside 37.0 ps | slice 12.1 ps; top not read since the release (14.3 ps) | the same |
| register clock arrival at SS, top | about 450 ps after the port | 492.0 to 535.6 ps, mean 515.4; port registers 501.4 to 530.9 ps, mean 514.5 (the flow's timing, no derates) | `make check-level` in `make flow-ci` at `dff6999`, 2026-12-27 11:34 (runs/eleventh_pass.rst) |
| slice insertion delay at SS | about 220 ps | 218.7 ps (longest clock tree path of the view); the slice's layout is the release's | `make path-classes` on the release build, 2026-12-25 20:32; runs/slice_clock.rst |
| `lite_clk` against `clk`, SS and FF | within 10 ps | +5.4 ps and +5.3 ps after routing | the same |
| flat timing, both modes at SS and FF | no negative slack | met: func at SS setup +13.55 ps, hold +3.43 ps; func at FF setup +145.39 ps, hold +9.36 ps; shift at SS setup +906.71 ps (the scan enable's port paths; registers +2901.24 ps), hold +3.43 ps; shift at FF setup +1810.93 ps, hold +9.36 ps | `make flat-timing` at `dff6999`, 2026-12-27 11:45 to 13:21 (runs/eleventh_pass.rst) |
| scan enable settle before capture, SS | within the 4 ns shift period, after the tester's 800 ps | met with about 1.0 ns to spare: at its pin 1.67 ns before the capture edge, 1.95 ns of tree to the latest pin (a clock gate of the top), against 2.68 ns left after the tester's budget; seen only flat, since the slices' views hold the enable at 0 (tenth pass: missed by about 87 ps) | flat timing in shift mode at `dff6999`, 2026-12-27 (runs/eleventh_pass.rst); `make check-shift` |
| static IR drop at the top, sign-off | 1.5% | not met in the check: 6.17% VDD (43.2 mV), 6.13% VSS (42.9 mV) at the points where it hands each slice's 151.9 mW to the grid, the slices' centres; every other pin of the top within 1.06% and 1.16%; open on its 'tool:' row (`signoff/pending`, `pbc:ir:drop/*`); power 1288.7 mW, power check PASS (4 of 4) | ir and power checks run alone after the slice's whole run in the same build, 2026-12-28 20:08 (runs/eleventh_pass.rst, Whole runs of both levels in one build) |
| static IR drop at the slices' pins, own check | 1.5% of the 2% per rail | 0.71% VDD, 0.75% VSS at the worst slice pin, each slice's current spread over its supply vias, fed at the bumps; the top's cells 1.69% and 1.72% at the analyzer's default activity, not judged | `make check-ir` on the eleventh pass, 2026-12-28 20:17, with the slice's report of 20:07 |
| static IR drop in a slice | 0.5% of the 2% per rail | 0.31% (2.14 mV) | slice's whole run, 2026-12-28 19:06 |
| line writes and reads per cycle, 8 slices | at least 0.9 each | 0.996 and 0.997 | bench `+test=workload` in the slice's whole run, 2026-12-26 |
| read hit latency, west to east port register | at most 13 cycles | 13 in every column | bench `+test=latency`, the same run |
| descriptor latency | at most 13 cycles | 13 in every column | the same |
| back-to-back atomics to one word, column 3 | one per cycle | 1.0 cycles between responses | bench `+test=atomic`, the same run |
| miss lines per cycle, 100-cycle DRAM | the specification's figure, at least 0.19 over seeds 1 to 20 | lowest 0.194, mean 0.206 | `tb/miss_rate.sh`, doc/verification.rst (before the AXI4-Lite mend, which the miss path does not reach) |
| slice utilization at the start | 62% | 62.0% at the floorplan, 63.8% placed | `make check-floorplan-slice` in `make flow-ci`, 2026-12-26 |
| slice routing layers | M1 to M6 | M2 to M6 signal, supply on M6 | slice's whole run (wire by layer); runs/slice_route.rst |
| SLVT share | at most 35% of cells | slice 8.5%, top 18.0% of the final netlists | `make check-level` in `make flow-ci` at `dff6999`, 2026-12-27 11:34 |
| slice cells | planned 34,000 | 43,364 synthesized, 58,632 routed with tree and repair | slice's whole run, 2026-12-26 |
| top cells | planned 30,000 (corrected to 88,000) | 87,229 synthesized; 140,319 routed | `make check-level` in `make flow-ci` at `dff6999`, 2026-12-27 11:34 |
| outline | 2:1, slices in two rows of four, channels at most 12 um, die at most 432,400 um2 | 929.88 x 464.94 um (432,338 um2), 10.2 um channels, north margin 9.45 um; floorplan unchanged since the release | top's release run (goal met); runs/top_clock.rst |
| withdrawn 256x128 shape | in no netlist, LEF or GDS | none found | `make check-shapes` in `make flow-ci`, 2026-12-26 |

Figures from the SRAM paths rest on the macros' typical-only Liberty and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench and reference model |
| `models/protocol/` | Murphi models of the slice-DRAM messages and of the ingress and slice pipeline (`make model`) |
| `models/sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `constraints/` | SDC of both levels, `func` and `shift` modes |
| `flow/` | kit set-up, floorplan, pins, power grid, scan, placement, clock tree, routing, ECO and view scripts of both levels, the floorplan and shape checks; `flow/retired/` holds scripts that the current layout no longer uses, outside the build and CI: `crossing.tcl`, the tenth pass's choice of wires for its rule, runs at commit `f9c27bc` |
| `tests/` | scan shift and reset simulations; test inputs in `tests/cases/` |
| `tools/` | everything that names the tools: commands, synthesis script, equivalence jobs, versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `designs/` | design descriptions of both levels for the sign-off command |
| `doc/` | specification (`plan.rst`), interface, review table, floorplan, integration notes, rebank note, models |
| `runs/` | run table and records |

## Building and testing

The project needs the machine's EDA tools (synthesis, place and route, simulation and
equivalence, listed in `tools/README.rst`), OpenROAD and KLayout, Verilator, and the
sign-off command `signoff`, which is the project's sign-off. It uses the ASAP7 kit of the
installed flow scripts (`$FLOW_HOME/platforms/asap7`) through a run-time view that
`make platform` builds under `build/`.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL
of both levels, the flow of both levels at full size (both through detailed routing to
GDS), the hand-off views, the early sign-off of each placed level, equivalence of the last
netlists with the RTL, scan shift through every chain and the four-state reset check. CI
also fails on negative slack that `signoff/pending` does not list (`make check-slack`),
functional from each level's ECO stage and shift-mode at SS and FF from `make check-shift`,
which times each routed level with its shift constraints and gives the scan enable's
settle time, and on an SLVT share over 35%
(`make check-level`, which also gives each level's utilization and its clock insertion and
skew at every register and at the port registers), and on a pin of either routed level
that stands apart from its pin-order file (`make check-floorplan-slice`,
`make check-floorplan-top`), or on a long wire below M7 in a channel of the top that has no
rows (`make check-channels`). `make handoff` builds the views that chip integration takes
(GDS, LEF, Liberty, netlists, SPEF and SDC of both levels) into `build/handoff/`, and the
integration notes list them. `make flat-timing` times the routed top
with the eight routed slices flattened into it, at SS and FF in both modes; it is not in CI. `make signoff` rebuilds every
level and runs the whole sign-off, slice first, and between the two `make check-ir`, the
own drop check of the routed top that stands in for the sign-off's drop check at the slices'
pins (the 'tool:' row of `signoff/pending`), each sign-off run at twelve cores. The top's
drop check takes each slice's power from the slice's run in the same build, so the top's
whole run follows the slice's.
`make signoff SIGNOFF_FLAGS=--release` makes the same runs with the release bars (sign-off refuses `--record` in a release run). `make sram-slack` times the slice's SRAM stage at SS for the rebank note. `make model` runs the protocol models,
outside CI.
