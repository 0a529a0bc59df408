Khatanga-PBC design review
==========================

The plan was reviewed before design work by engineers who had no part in it and who read
only the requirements and the plan. They worked concrete cases through it and reported the
faults they could show. A second review of the corrected plan found four more. Every fault
below was accepted, and the plan in ``doc/plan.rst`` carries its fix. Where the RTL later
changed the plan, the change was reviewed in the same way (rows 15 to 22), and the plan
now describes the RTL. Rows 23 to 32 are the cases worked on the move of the clock entry to
the south edge and of the AXI4 port registers into the north margin. Rows 33 to 36 were
found in the layout runs that the last column names.

Bench runs are named by their ``+test`` argument. The pipeline and message models are the
two protocol models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - With half-spine registers at W/4 and 3W/4, the cut just west of 3W/4 carried 4,500
       to 4,800 wires against 3,827 tracks of M4 and M6 in 105 um, which would stretch the
       die to 1.56:1.
     - high
     - A request bank and a response bank per column, both streams flowing east. The route
       register is column 0's request bank and the east port register column 3's
       response bank. Slice inputs on the west half of the port edge, outputs on the east
       half. About 2,250 wires at the widest cut, a 123.66 um spine, a die of 866 x 433
       um, and 13 cycles in every column.
     - top global route congestion, ``latency``
   * - 2
     - Write and read of line L taken together. L's slice has no write credit but a read
       credit, so the read reaches the slice first and returns the line without the
       write's data.
     - medium
     - Hold rule at ingress (see row 11 for its final form). The ingress is part of the
       pipeline model.
     - ``ordering``, pipeline model
   * - 3
     - Fetch-and-add on word 2 of L, then a full-line write of L, then a read of L. The
       descriptor result waits for a macro slot, lands after the write and overwrites it.
       A clean or eviction of L while the result waits loses the update.
     - medium
     - A waiting descriptor result or partial write is the newest copy of its word. Reads
       merge it, and a later write to its line, a victim read, a clean or an eviction
       replays until it has been written.
     - ``ordering`` (D-W-R, D then clean, D then eviction), pipeline model
   * - 4
     - The credit round trip of a column 3 slice was not covered. Saturated writes reached
       0.77 a cycle with 2 credits and 0.96 with 3, and atomics to one word ran at Q / 8.
     - medium
     - Queue depths from the round trip, which is 12 cycles for column 3 because credits
       return at commit: 12 descriptor entries, 6 write and 6 read, 8 descriptor response
       credits, and line response credits cut to 2 (row 15). The area estimate includes
       them.
     - ``workload``, ``atomic``
   * - 5
     - The tag macro is never cleared. From an all-ones start every way reads valid, dirty
       and locked, so the first miss finds no victim and the block hangs. From a random
       start a fully locked set is likely, and garbage is written back as dirty lines.
     - high
     - Each slice writes all 64 tag words invalid and clears its pseudo-LRU after every
       core reset. No credit and no west ready before the sweep ends (first west transfer
       76 cycles after release). Dirty lines are lost in a core reset, as the
       specification states.
     - ``reset_core`` (access in the first ready cycle), gate-level runs from random and
       all-ones starts
   * - 6
     - A core reset between an AW and its W beat lets the controller pair the next W with
       the old AW, and a late R with a reused ID fills the wrong line. An AXI4-Lite read
       caught by the core reset never completes.
     - high
     - ``rst_n`` is the miss port's AXI4 reset, and the integration notes require the DRAM
       controller's port to be reset with it. The AXI4-Lite slave answers a transfer
       caught by a core reset with SLVERR.
     - ``reset_core`` (reset in each cycle of an AW/W pair and of an AR, DRAM model reset
       alongside), ``reset_both``
   * - 7
     - With one write ID per buffer, a line evicted, refilled and evicted again has two
       writes outstanding under two IDs. The controller may complete the older one last
       and leave stale data in DRAM.
     - medium
     - One write ID per slice, so a slice's write-backs complete in order. A miss to a line
       with a write-back outstanding waits for its B.
     - ``miss`` (set at its lock limit, DRAM model reordering B across IDs), message model
   * - 8
     - With 2 fill and 2 write-back buffers a slice, a miss holds its buffer for about 18
       cycles at 0.9 a cycle, so a missing workload reaches only 0.2 to 0.27 lines a
       cycle.
     - medium
     - The 0.9 + 0.9 figures are measured on a resident working set. The miss path is sized
       for a 100-cycle DRAM (4 trackers, 2 write-back buffers freed at W, 8 write-back
       trackers held until B), and its own figure is at least 0.19 lines a cycle, the
       lowest over the stated set of twenty draws.
     - ``miss`` (``miss_lines_per_cycle``), ``tb/miss_rate.sh`` over seeds 1 to 20
   * - 9
     - Choosing the slice count nearest 302,000 cells picks 7 once a slice synthesizes
       above about 36,300 cells, which breaks the 136 macros and the two rows of four.
     - medium
     - ``NUM_SLICES`` stays at 8. The planned counts are corrected if synthesis differs.
     - first synthesis cell counts
   * - 10
     - The single-port tag macro is read by every access, so a stream of allocating writes
       to one slice needs a second tag slot each and runs at one every two cycles.
     - low
     - None in structure, because the requirements fix a single-port tag macro. A
       four-entry tag-update buffer absorbs updates in idle cycles, and the specification
       states both per-slice rates.
     - ``workload`` (allocating writes to one slice, rate recorded)
   * - 11
     - Write W1 to slice 5 has no credit and holds the write route register. Write W2 to
       line A of slice 2 waits behind it in the write port register. A read of line A taken
       a cycle later enters the free read route register and, with a hold only for older
       requests in route registers, returns the line from before W2.
     - medium
     - A request waits while any older request to its slice is anywhere in ingress: port
       registers, skid entries or route registers.
     - ``ordering``, pipeline model with a second slice
   * - 12
     - Read requests and write-backs in one miss stream deadlock with the fill path when the
       DRAM controller holds ARREADY low until R drains: write-backs wait behind reads,
       and fills wait for victims that cannot leave.
     - high
     - Separate buffers and flow control for read requests and write-backs in every miss
       bank and at the arbiter.
     - ``deadlock`` (DRAM model with a short read queue)
   * - 13
     - A steady one-a-cycle atomic stream to one macro group takes the group's slot every
       cycle, so fills to it wait indefinitely, and then other slices' fills wait behind
       them.
     - medium
     - An atomic that takes its word from the update register or a pending write skips its
       macro read. A fill passes through the pipeline as an access of its own and wins
       issue over waiting requests, and a dirty victim is read by the access that evicts
       it, so neither waits for a free slot and no idle cycle is needed (row 17).
     - ``atomic``, ``deadlock`` (read misses during an atomic stream)
   * - 14
     - An asynchronously asserted reset that reaches synchronous logic without
       synchronization can corrupt a register. A lite reset in the middle of a write
       clears the address register but not the write request.
     - medium
     - Two flops without asynchronous reset after each synchronizer's pair, counted in the
       minimum reset length (8 ``clk`` and 4 ``lite_clk`` cycles).
     - ``reset_lite``, ``reset_core`` (reset in each cycle of a register transfer),
       four-state reset simulation
   * - 15
     - Read hits to lines of one slice offered back to back meet two line response
       credits with a 7-cycle round trip (taken at stage 3, returned the cycle after the
       response bank sends). The slice sends 2 line responses in 7 cycles, not the one
       access a cycle that it can issue.
     - low
     - None. Each line credit is a 530-bit entry per slice in its response bank, and with
       4 credits the top's first synthesis gave 104,008 cells against the 90,000 allowed.
       With 2 it gives 85,888. The block rate needs 0.11 reads a cycle per slice, so the
       0.9 + 0.9 figure holds, and the plan states the per-slice rate.
     - ``workload``, read-hit stream to one slice (rate recorded)
   * - 16
     - A stream of writes on the write bus to one column 3 slice meets 6 write credits
       over a 12-cycle round trip (commit at stage 3, then the slice output register,
       three request-bank registers and the ingress counter). It runs at 0.5 a cycle
       (RTL simulation: 48 writes in 93 cycles), and a read stream likewise.
     - low
     - None. Uniform traffic gives a slice 0.11 a cycle on each bus, and the chance of
       more than six requests in one round trip is about 5 in 10,000. A full single-bus
       rate in column 3 needs 12 entries, 3,762 more flops a slice in the write queue
       alone. The plan states 6 / (6 + 2k) for column k.
     - ``workload``, write stream to one column 3 slice (rate recorded)
   * - 17
     - Fills are now a pass through the pipeline, not writes in free slots, so a fill
       needs an issue slot, a tag read and room in the tag-update buffer. First writes to
       four clean lines of four sets fill the buffer, a fill arrives, and a read follows
       every cycle. Reads add no tag update and leave no idle cycle for the buffer to
       drain, so the fill would wait as long as the reads come.
     - medium
     - A fill wins issue over waiting requests, and a fill short of buffer room holds
       back requests too, so the next cycles drain the buffer. Victim reads are done by
       the evicting access, and a writer short of pending-write room replays, which
       frees its columns. Pending writes are then the only users of free slots, so the
       16-cycle idle insertion for a starved fill is not needed.
     - ``deadlock`` (read misses that must finish during a one-a-cycle atomic stream to
       their slice), ``miss``
   * - 18
     - Line A dirty is evicted and then read while its write-back waits for B. The slice
       waits for B instead of taking the line from the write-back buffer, so the read
       waits for the write to complete and then for a DRAM read, and the requests of that
       slice wait behind it in order.
     - low
     - None. The outcome at the ports is the same and the interface leaves either open.
       The message model checks the buffer path and falls back to waiting for B, which
       the slice always takes. The case needs a line missed again within a DRAM round
       trip of its eviction.
     - ``ordering`` (miss to a line whose write-back waits 300 cycles for B, with a DRAM
       model that commits writes at B), message model
   * - 19
     - Pipeline model: a tag-update buffer entry drains into the tag macro in the cycle
       after a lookup read the macro. The lookup reaches stage 3 with neither the entry
       nor the new word, and a fetch-and-add allocates from a stale word over a pending
       read miss.
     - medium
     - The tag register takes the set's entry from the buffer as it was in the cycle
       after the macro read, which still holds an entry draining in that cycle. Updates
       of the two requests just ahead, which reach the buffer later, replay the lookup.
     - ``ordering`` (read miss of A, then a fetch-and-add to B of the same set 1 to 4
       cycles later), pipeline model
   * - 20
     - Pipeline model: a fetch-and-add to word 0 of L and a full-line write of L in the
       next cycle. The result reaches its macro after the line write and overwrites it.
       Superseding only buffered results misses the ones still in stages 5 and 6.
     - medium
     - A write of whole words, a clean, an invalidate or an eviction replays while one of
       the two requests ahead (stages 4 and 5) will add a pending write to the way. A
       result further on is in the buffer when the write reaches stage 4, and the write
       retires it at the edge at which it writes the macro. Evictions merge such entries
       into the write-back data.
     - ``ordering`` (fetch-and-add, then a line write 0 to 4 cycles later, then a read),
       fetch-and-add then clean, invalidate or eviction
   * - 21
     - Pipeline model: a fetch-and-add result drains into its macro between the stage 4
       read and the stage 6 merge of a read of its line. The read merges nothing and
       returns the old word.
     - medium
     - The merge match is taken in the cycle before the data register loads, so an entry
       draining at that edge is still merged. A drain never uses a column of the access
       at stage 4, and an atomic skips its macro read only when its word comes from the
       update register or from an entry that cannot drain before the merge.
     - ``ordering`` (fetch-and-add, then a read 1, 2 and 3 cycles later)
   * - 22
     - Line A of slice s dirty, and a fetch-and-add to a line of slice s+1 offered in every
       cycle. A clean of A enters the descriptor bus only in a cycle with no descriptor
       request in ingress, so it never enters and software polls ``STATUS.busy`` for as
       long as the stream lasts.
     - medium
     - A maintenance command that has waited 15 cycles holds ``req_dsc_ready`` low until
       the channel has emptied and the command has entered.
     - ``deadlock`` (clean against a 4,000-operation descriptor stream, 2,000-cycle limit),
       ``random``

   * - 23
     - The AXI4 registers in the north margin are port registers. Their branch crosses 162 um
       of slice row with buffers only in the margin or a channel, so unless it is balanced
       to the column taps their clock differs from the west and east port registers by tens
       of ps, against 37 ps allowed.
     - medium
     - The margin's tap hangs from the trunk in the middle of the spine, up the central
       north channel, and is padded to the column taps' arrival at SS.
     - Port-register arrivals by level in ``make check-level`` and the sign-off's clocks
       check (runs/top_clock.rst)
   * - 24
     - With a minimum input delay of 0, a register next to its pin takes new data a few ps
       after the reference edge; if its clock arrives later than the reference register's by
       more than that, less the 8 ps of hold uncertainty, hold fails at FF on up to 600
       inputs.
     - medium
     - The margin is balanced first, then hold repair pads these inputs; the cells are
       counted.
     - Hold at FF on ``m_axi_*`` inputs in the sign-off's slack check and flat timing; hold
       cells by endpoint (runs/top_clock.rst)
   * - 25
     - ``lite_clk`` balanced to ``clk`` by a chain of cells tracks it poorly across corners,
       since a wire-dominated trunk and a cell-dominated chain scale differently (70 ps apart
       at SS and 18 ps at FF on the first pass).
     - medium
     - ``lite_clk`` takes a path of the same cells and wire lengths as the ``clk`` trunk.
     - Mean arrival of both clocks at SS and FF after routing in ``make check-level``;
       crossings in flat timing
   * - 26
     - Scan shift runs on the same tree with every gate open; chains that cross from one
       column tap to another see the skew between taps as hold at FF.
     - low
     - The taps are balanced at SS and FF, and hold repair sees shift paths with the scan
       enable left free.
     - Shift-mode hold at FF in the sign-off's slack check and flat timing
   * - 27
     - The central south channel (10.2 um) takes the trunk's buffers beside the AXI4-Lite,
       scan and reset wires that climb on M7 over the south slices.
     - low
     - Rows in the channel; the trunk's cells are placed and fixed before the tree, and its
       wires keep double spacing on M6 and M7.
     - Global route of the top with no overflow (runs/top_clock.rst)
   * - 28
     - The first target of 450 ps register arrival fails at the first pass's trunk rate:
       645 um from the south pin to column 0's slice pins at 0.63 ps/um is 405 ps, plus
       347.7 ps in the slice.
     - high
     - A scripted trunk of BUFx16f on M6 and M7, and the slice's tree redesigned to 218.7 ps
       at SS.
     - Trunk stage delays and register arrivals at SS (runs/top_clock.rst); slice insertion
       (runs/slice_clock.rst)
   * - 29
     - A north ready input that had to reach the spine's source register in its own cycle
       has about 270 ps for 580 um of route, which fails.
     - high
     - Every north input reaches only registers in the margin: ``m_axi_arready``,
       ``m_axi_awready`` and ``m_axi_wready`` clear the valid bits of the output registers,
       which load only when empty, R and B are captured there, and ``m_axi_rready`` is
       registered there (the RTL of the AXI4 master, read for this row). Every path between
       the margin and the spine starts and ends at a register.
     - Setup at SS on every ``m_axi_*`` input and on the margin-to-spine paths, by class
       (``make path-classes``)
   * - 30
     - West, east and north port registers lie under different taps and share only the
       trunk; with the derates on about 413 ps of unshared clock their skew could reach
       41 ps against 37 ps.
     - medium
     - Taps balanced to one arrival, the trees below them limited to 20 ps of skew.
     - Port-register skew in the sign-off's clocks check and ``make check-level``
   * - 31
     - The margins and the central south channel had no straps: margin rails fed only at
       the die ends drop far more than 1.5%, and trunk buffers in a 10 um channel would
       have no supply.
     - medium
     - Rows in the north margin's band and the channel get the grid's rails, M5 straps
       every 5.4 um and the M6 and M7 straps above, stacked to the M8 and M9 mesh.
     - The placement stage's supply-connection check; the sign-off's grid and ir checks,
       fed at the bumps from the sixth pass on, and ``make check-ir`` at the slices' pins
   * - 32
     - A slice-to-spine path keeps a derate floor of 2 x 5% x 347.7 ps = 34.8 ps with the
       slice's first tree, so the shared trunk alone wins back at most about 45 of 112 ps.
     - medium
     - The slice's tree shortened to 218.7 ps at SS; the misses split by class before and
       after.
     - Setup at SS by path class (runs/top_path_classes.rst, runs/top_clock.rst)
   * - 33
     - A channel between slices that has no rows holds no cell, and the router laid long
       vertical wires through it on M3 and M5; sign-off read their far-end slew up to 374 ps
       against 320 (fourth pass).
     - medium
     - Channels without rows are blocked below M7, so passing wires take M7 as they do
       over the slices.
     - ``make check-channels``; the electrical check of the top's whole sign-off
       (runs/top_signoff.rst)
   * - 34
     - The flow times the functional constraints only, so the reset pins' shift-mode paths
       (the synchronizers' removal checks and the bypass into the reset trees, with no
       minimum input delay) get no hold repair: removal -84 ps at SS in sign-off on the
       fourth pass.
     - medium
     - A stage after the tree times the shift constraints and pads their hold and removal
       misses; the shift constraints cut no removal check.
     - The slack check of the top's whole sign-off in shift mode; ``make flat-timing``
   * - 35
     - Every port budget counts from the register nearest the mean clock arrival when the
       SDC is read. The ECO stage and the hand-off timing read the SDC before the
       parasitics, so they took that register from the unloaded tree: the sixth pass's ECO
       read +3.65 ps of setup at SS on an AXI4 read data input that reads -1.8 ps in
       sign-off's order, and repaired nothing.
     - high
     - The ECO stage, the hand-off timing and the flat timing read the parasitics before
       the SDC, as sign-off does; so do the level check and the path classes.
     - runs/top_references.rst; the slack check of both levels' release runs passes
       (runs/release.rst)
   * - 36
     - Sign-off's extraction keeps a long M7 run across a slice as one resistor with its
       coupling at one end, and reads deep clock branches later than the flow's does: the
       seventh pass's whole run read four AXI4 read data wires at up to 379 ps of slew
       against 320, and one scan hop between columns at -3.8 ps of hold at FF, where the
       flow read 278 ps and +5.5 ps.
     - high
     - The top's ECO pads hold to 14 ps, repairs once more on its own routing, and holds
       every net to 188 ps of slew (320 / 1.7) in the flow's extraction. Up to the tenth
       pass it gave slow wires across a slice row a rule of double width and spacing on M7
       instead, which the router never drew: in the tenth pass's routed top every M7
       segment of the 78 nets with the rule is at the least width (runs/tenth_pass.rst).
     - runs/top_references.rst (sign-off's parasitics, electrical and slack checks on the
       eighth pass); the top's release run (runs/release.rst): no pin over 320 ps, worst
       303.2 ps, and hold +4.0 ps at FF; the tenth pass's whole runs (runs/tenth_pass.rst):
       worst 311.8 ps, hold +4.2 ps at FF; the eleventh pass's ECO (runs/eleventh_pass.rst):
       one net over 188 ps across a row, not yet read by sign-off

The reviewers also checked these and found them sound: the macro areas (12,792 um2 a
slice), the eight macro columns and their pin channels in the slice width, about 2,000
slice pins against the M3 and M5 tracks, the west and east pins in the spine height, the
13-cycle count, the SRAM stage timing and the single-cycle descriptor loop (about 640 of
719 ps, both estimates on the typical-only SRAM view), the north port's 400 ps over M7,
the IR split and the 35% SLVT cap.
