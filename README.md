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

The routed top (eighth pass, runs/top_references.rst): two rows of four slices around the spine,
the AXI4 port registers in a band of the north margin with their wires crossing the north
row on M7, and the clock trunk climbing the central south channel from the pins at the
centre of the south edge.

**The design is not signed off.** The slice passes its whole sign-off (SIGNOFF PASS,
2026-12-25 13:17 to 14:08, runs/slice_signoff.rst). The top's best whole verdict is the
fifth pass's SIGNOFF OPEN (2026-12-25 06:31 to 11:04, runs/top_signoff.rst), in which only
the static IR drop failed, read where the check hands each slice's whole current to the
top's grid at the slice's centre. The row in `signoff/pending` gives that as a fault of the
check ('tool:'). The own check that stands in for it, `make check-ir`, spreads each slice's
current over the vias into its supply pins and reads 0.71% on VDD and 0.78% on VSS at the
worst slice pin. The RTL is frozen at commit `88616b7` (see the plan's RTL freeze section).

Every port budget counts from the register nearest the mean clock arrival, and the flow
had picked that register before reading parasitics, where sign-off reads them first
(runs/top_references.rst). With that mended, the seventh pass's whole sign-off of the top
(2026-12-25 13:47 to 17:34) met setup at every corner but gave SIGNOFF FAIL: four AXI4
read data wires that cross the north slice row on M7 read 354 to 379 ps of slew against
320 ps, and one scan hop between two columns missed hold at FF by 3.8 ps (its faults check
could not copy the project on a full disk, and passed 9 of 9 when run again alone). Both come from
sign-off's extraction reading those wires slower than the flow's. The flow at this commit
builds the eighth pass, whose ECO widens such wires and pads hold to 10 ps at the top;
sign-off's parasitics, electrical and slack checks pass on it (2026-12-25 16:51 to 17:33:
setup +7.1 ps, hold +4.0 ps, worst slew 303.2 ps), and it has
had no whole run yet. Fed at the bumps, the top's drop check reads 1.26% on VDD and 1.35%
on VSS at every pin but the eight slice centres.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 740.7 ps (1.35 GHz) | setup +30.3 ps, hold +9.3 ps, whole sign-off PASS | runs/slice_signoff.rst, sixth whole run (2026-12-25 13:17, seventh pass) |
| core clock at SS, top | 740.7 ps | seventh pass, whole sign-off: setup +6.7 ps at SS, met in both modes at every corner; hold -3.8 ps at FF at one scan end (missed). Eighth pass, sign-off's slack check: setup +7.1 ps, hold +4.0 ps. Fifth pass, whole sign-off: +3.6 and +8.9 ps | runs/top_references.rst (whole run of 2026-12-25 13:47, SIGNOFF FAIL; eighth pass 16:51); runs/top_signoff.rst (fifth pass, SIGNOFF OPEN) |
| register clock arrival at SS, top | about 450 ps after the port | 496.6 to 529.9 ps, mean 511.8; port registers 501.0 to 521.4 ps | `make check-level` in `make flow-ci`, 2026-12-25 13:05 (seventh pass) |
| slice insertion delay at SS | about 220 ps | 218.7 ps (longest clock tree path of the view) | runs/slice_clock.rst |
| `lite_clk` against `clk`, SS and FF | within 10 ps | -6.9 ps, -0.2 ps after routing (fifth pass +14.6 and +11.3 ps, missed) | `make check-level`, 2026-12-25 13:05 (seventh pass) |
| flat timing, both modes at SS and FF | no negative slack | func: setup +11.9 ps and hold +7.9 ps at SS, +135.2 and +9.4 ps at FF; shift: hold +7.2 ps at SS and +9.4 ps at FF | `make flat-timing`, 2026-12-25 17:43 (eighth pass), runs/top_references.rst |
| static IR drop at the top, sign-off | 1.5% | fed at the bumps: 6.18% VDD, 6.13% VSS at the eight points where the check feeds each slice's current (open, fault of the check); 1.26% VDD, 1.35% VSS at every other pin | runs/top_references.rst (seventh pass, whole run of 2026-12-25 13:47) |
| slew at SS, top, sign-off | at most 320 ps | seventh pass: 4 pins over, worst 379.1 ps; eighth pass: worst 303.2 ps | runs/top_references.rst (whole run of 2026-12-25 13:47; eighth pass 16:51) |
| line writes and reads per cycle, 8 slices | at least 0.9 each | 0.996 and 0.997 | bench, `+test=workload` |
| read hit latency, west to east port register | at most 13 cycles | 13 in every column | bench, `+test=latency` |
| descriptor latency | at most 13 cycles | 13 in every column | bench, `+test=latency` |
| back-to-back atomics to one word, column 3 | one per cycle | 1.0 cycles between responses | bench, `+test=atomic` |
| miss lines per cycle, 100-cycle DRAM | the specification's figure, at least 0.19 over seeds 1 to 20 | lowest 0.194, mean 0.206 | `tb/miss_rate.sh`, doc/verification.rst |
| slice utilization at the start | 62% | 62.0% at the floorplan, 63.9% placed | `make check-floorplan-slice` |
| slice routing layers | M1 to M6 | M2 to M6 signal, supply on M6 | runs/slice_route.rst |
| static IR drop in a slice | 0.5% of the 2% per rail | passed (ir check) | runs/slice_signoff.rst |
| SLVT share | at most 35% of cells | slice 8.5%, top 16.5% of the final netlists | `make check-level` in `make flow-ci`, 2026-12-25 13:05 (seventh pass) |
| slice cells | planned 34,000 | 43,364 synthesized, 58,632 routed with tree and repair | runs/slice_signoff.rst (seventh pass) |
| top cells | planned 30,000 (corrected to 88,000) | 87,216 synthesized; seventh pass 136,934 routed, 3,167 of them the kit's delay cells; eighth pass 137,171 and 3,421 (fifth pass 145,322 and 9,830); target a few thousand hold cells | runs/top_references.rst |
| outline | 2:1, slices in two rows of four, channels at most 12 um, die at most 432,400 um2 | 929.88 x 464.94 um (432,338 um2), 10.2 um channels, north margin 9.45 um | runs/top_clock.rst |
| static IR drop at the slices' pins, own check | 1.5% of the 2% per rail | 0.71% VDD, 0.78% VSS at the worst slice pin, each slice's current spread over its supply vias, fed at the bumps; the top's cells 1.96% and 1.94% at the analyzer's default activity, not judged | `make check-ir`, 2026-12-25 14:08 (seventh pass); runs/top_references.rst |
| withdrawn 256x128 shape | in no netlist, LEF or GDS | none found | `make check-shapes` |

Figures from the SRAM paths rest on the macros' typical-only Liberty and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench and reference model |
| `models/protocol/` | Murphi models of the slice-DRAM messages and of the ingress and slice pipeline (`make model`) |
| `models/sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `constraints/` | SDC of both levels, `func` and `shift` modes |
| `flow/` | kit set-up, floorplan, pins, power grid, scan, placement, clock tree, routing, ECO and view scripts of both levels, the floorplan and shape checks |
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

It runs the sign-off command's lock, design, bench and mutant checks, the flow of both
levels at full size (both through detailed routing to GDS), the hand-off views, the
early sign-off of each placed level, equivalence of the last netlists with the RTL, scan
shift through every chain and the four-state reset check. CI also fails on negative slack
that `signoff/pending` does not list (`make check-slack`) and on an SLVT share over 35%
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
pins (the 'tool:' row of `signoff/pending`), each sign-off run at four cores.
`make signoff SIGNOFF_FLAGS=--release` makes the same runs with the release bars. `make model` runs the protocol models,
outside CI.
