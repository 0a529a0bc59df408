Khatanga-PBC design review
==========================

The plan was reviewed before design work by engineers who had no part in it and who read
only the requirements and the plan. They worked concrete cases through it and reported the
faults they could show. A second review of the corrected plan found four more. Every fault
below was accepted, and the plan in ``doc/plan.rst`` carries its fix.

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
       half. About 2,250 wires at the widest cut, a 123.66 um spine, a die of 866 x 433 um, and 13
       cycles in every column.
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
       return at commit: 12 descriptor entries, 6 write and 6 read, 4 line and 8
       descriptor response credits. The area estimate includes them.
     - ``workload``, ``atomic``
   * - 5
     - The tag macro is never cleared. From an all-ones start every way reads valid, dirty
       and locked, so the first miss finds no victim and the block hangs. From a random
       start a fully locked set is likely, and garbage is written back as dirty lines.
     - high
     - Each slice writes all 64 tag words invalid and clears its pseudo-LRU after every
       core reset. No credit and no west ready before the sweep ends (first west transfer 76
       cycles after release). Dirty lines are lost in a core reset, as the specification states.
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
       trackers held until B), and its own figure is at least 0.2 lines a cycle.
     - ``miss`` (``miss_lines_per_cycle``)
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
       it, so neither waits for a free slot and no idle cycle is needed.
     - ``atomic``
   * - 14
     - An asynchronously asserted reset that reaches synchronous logic without
       synchronization can corrupt a register. A lite reset in the middle of a write
       clears the address register but not the write request.
     - medium
     - Two flops without asynchronous reset after each synchronizer's pair, counted in the
       minimum reset length (8 ``clk`` and 4 ``lite_clk`` cycles).
     - ``reset_lite``, ``reset_core`` (reset in each cycle of a register transfer),
       four-state reset simulation

The reviewers also checked these and found them sound: the macro areas (12,792 um2 a
slice), the eight macro columns and their pin channels in the slice width, about 2,000
slice pins against the M3 and M5 tracks, the west and east pins in the spine height, the
13-cycle count, the SRAM stage timing and the single-cycle descriptor loop (about 640 of
719 ps, both estimates on the typical-only SRAM view), the north port's 400 ps over M7,
the IR split and the 35% SLVT cap.
