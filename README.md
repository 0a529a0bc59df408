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

The routed top (fifth pass, runs/top_signoff.rst): two rows of four slices around the spine,
the AXI4 port registers in a band of the north margin with their wires crossing the north
row on M7, and the clock trunk climbing the central south channel from the pins at the
centre of the south edge.

**The design is not signed off.** The slice passes its whole sign-off (SIGNOFF PASS,
2026-12-25 01:02, runs/slice_signoff.rst). The top's fifth pass gives SIGNOFF OPEN in its
whole sign-off (2026-12-25 06:31 to 11:04, runs/top_signoff.rst): 29 checks pass, timing
among them (setup +3.6 ps at SS, hold +8.9 ps at FF, both modes met at every corner), as do
routing, drc, lvs, clocks, electrical, levels and the planted faults. The one open check is
the static IR drop, 4.70% on VDD and 4.82% on VSS against 1.5%, read only at the eight
points where the check hands each slice's whole current to the top's grid, at the slice's
centre; every other pin of the top is within 0.59% of its rail. The row in
`signoff/pending` gives that as a fault of the check ('tool:'). The own check that stands in
for it, `make check-ir`, spreads each slice's current over the vias into its supply pins
and reads 0.71% on VDD and 0.78% on VSS at the worst slice pin. The RTL is frozen at
commit `88616b7` (see the plan's RTL freeze section).

The flow at this commit builds the top's sixth pass (runs/top_hold.rst). It changes the
`lite_clk` branch of the tree, now 6.9 ps before `clk` at SS and 2.6 ps at FF, and has the
top's hold repair pad only the ends that miss its margin, which leaves 3,859 of the kit's
delay cells where the fifth pass had 9,830. It meets timing in the flow (setup +3.65 ps at
SS, hold +4.18 ps at FF), passes `make flow-ci`, equivalence, scan shift and the reset
check, but has had no sign-off run, so the sign-off figures in this page are the fifth
pass's. From the sixth pass on, the top's sign-off feeds its drop check at the bumps
(`signoff/pbc.power.toml`), as the plan asks, where the fifth pass's runs fed it over all
of the block's M9 pins.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 740.7 ps (1.35 GHz) | setup +30.4 ps, hold +1.3 ps, whole sign-off PASS | runs/slice_signoff.rst, fifth whole run (2026-12-25) |
| core clock at SS, top | 740.7 ps | sign-off: setup +3.6 ps at SS, hold +8.9 ps at FF, both modes met at every corner (fifth pass; flow +1.8 and +9.2 ps); sixth pass in the flow: setup +3.65 ps, hold +4.18 ps | runs/top_signoff.rst (fifth pass, whole run of 2026-12-25 06:31, SIGNOFF OPEN); runs/top_hold.rst |
| register clock arrival at SS, top | about 450 ps after the port | 497.9 to 527.1 ps, mean 513.0; port registers 504.1 to 522.9 ps (fifth pass: mean 513.3) | `make check-level` in `make flow-ci`, 2026-12-25 09:04 (sixth pass) |
| slice insertion delay at SS | about 220 ps | 218.7 ps (longest clock tree path of the view) | runs/slice_clock.rst |
| `lite_clk` against `clk`, SS and FF | within 10 ps | -6.9 ps, -2.6 ps after routing (fifth pass +14.6 and +11.3 ps, missed); no sign-off run yet | `make check-level`, runs/top_hold.rst (sixth pass) |
| flat timing, both modes at SS and FF | no negative slack | func: setup +8.0 ps and hold +11.1 ps at SS, +132.9 and +4.7 ps at FF; shift: hold +27.2 ps at SS and +6.6 ps at FF | `make flat-timing` sessions, runs/top_hold.rst (sixth pass) |
| static IR drop at the top, sign-off | 1.5% | 4.70% VDD, 4.82% VSS at the eight points where the check feeds each slice's current (open, fault of the check); 0.59% at every other pin | runs/top_signoff.rst (fifth pass, whole run of 2026-12-25 06:31) |
| line writes and reads per cycle, 8 slices | at least 0.9 each | 0.996 and 0.997 | bench, `+test=workload` |
| read hit latency, west to east port register | at most 13 cycles | 13 in every column | bench, `+test=latency` |
| descriptor latency | at most 13 cycles | 13 in every column | bench, `+test=latency` |
| back-to-back atomics to one word, column 3 | one per cycle | 1.0 cycles between responses | bench, `+test=atomic` |
| miss lines per cycle, 100-cycle DRAM | the specification's figure, at least 0.19 over seeds 1 to 20 | lowest 0.194, mean 0.206 | `tb/miss_rate.sh`, doc/verification.rst |
| slice utilization at the start | 62% | 62.0% at the floorplan, 63.9% placed | `make check-floorplan-slice` |
| slice routing layers | M1 to M6 | M2 to M6 signal, supply on M6 | runs/slice_route.rst |
| static IR drop in a slice | 0.5% of the 2% per rail | passed (ir check) | runs/slice_signoff.rst |
| SLVT share | at most 35% of cells | slice 8.7%, top 12.8% of the final netlists (fifth pass 13.3%) | `make check-level` in `make flow-ci`, 2026-12-25 09:04 (sixth pass) |
| slice cells | planned 34,000 | 43,364 synthesized, 57,355 routed with tree and repair | runs/slice_clock.rst |
| top cells | planned 30,000 (corrected to 88,000) | 87,216 synthesized, 137,901 routed, 3,859 of them the kit's delay cells (fifth pass 145,322 and 9,830); target a few thousand hold cells | runs/top_hold.rst (sixth pass) |
| outline | 2:1, slices in two rows of four, channels at most 12 um, die at most 432,400 um2 | 929.88 x 464.94 um (432,338 um2), 10.2 um channels, north margin 9.45 um | runs/top_clock.rst |
| static IR drop at the slices' pins, own check | 1.5% of the 2% per rail | 0.72% VDD, 0.79% VSS at the worst slice pin, each slice's current spread over its supply vias, fed at the bumps (fifth pass 0.71% and 0.78%); the top's cells 1.94% and 1.97% at the analyzer's default activity, not judged | `make check-ir`, 2026-12-25 09:06 (sixth pass); runs/top_signoff.rst |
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
