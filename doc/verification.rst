Khatanga-PBC verification
=========================

The block is verified by one self-checking testbench at the top level (``pbc_tb``), which
drives every port of ``pbc`` and tests the eight slices where they stand. We wrote it and
its reference model from the interface specification (``doc/interface.rst``) and the plan
(``doc/plan.rst``). The RTL was read only for the port list, and later to understand what
a surviving mutant changes, never to decide what a check expects. The testbench runs in
Verilator with the options of the sign-off command, from ``tb/run_bench.sh`` and the run
list ``tb/bench_runs.txt``.


Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``tb/pbc_tb.sv``
     - top ``pbc_tb``: clocks (``lite_clk`` is ``clk`` divided by 2 with aligned rising
       edges), resets, the block as ``dut``, reset checks and every test sequence
   * - ``tb/pbc_ref_model.sv``
     - package with the register map, the hash, line helpers and the reference model: a
       coherent image of every written line, the DRAM image, expected responses by tag,
       acceptance counts and the latency log
   * - ``tb/pbc_tb_dram.sv``
     - AXI4 slave: read and write latency, random jitter that reorders R and B across IDs
       (order within an ID kept), extra latency for single lines, a short read queue that
       holds ARREADY low until R drains, random ready stalls, SLVERR on chosen lines
   * - ``tb/pbc_tb_lite.sv``
     - AXI4-Lite master on ``lite_clk`` with strobes, AW and W skew, a hold on either half
       of a write, and B and R ready delays, and its protocol monitor
   * - ``tb/pbc_tb_requests.sv``
     - west drivers (a queue and an offer probability per bus) and the acceptance monitor,
       which applies each taken request to the model in the order write, descriptor, read
   * - ``tb/pbc_tb_responses.sv``
     - east port: ``rsp_ready`` with a stall probability, and the scoreboard by tag

The model takes every request at the edge at which the west port took it. A write changes
the image at once, a read takes a copy of the line, and a descriptor operation computes its
old and new word. Responses are matched by tag in any order. Maintenance does not change
the coherent image, so its effect is checked through DRAM contents and the AR and AW logs.
A core reset drops the image and every expected response, and the coherent view falls back
to DRAM. The DRAM model commits a write at its B, the latest point that AXI4 allows.

A line can be marked as failing: DRAM answers its reads with SLVERR, and the line was never
written. A partial write or descriptor operation to it then has no effect, a read expects
status bit 0 with the data as DRAM sent it, and a descriptor response must carry status bit
0 while its data is not judged.

A wait for the responses of some tags lasts from the time their requests are queued at
the west port until the last response, because the model knows a tag only once the port
has taken it.

Writes have no response, so ``wait_idle`` does not show that they have taken effect. Where
a check depends on writes (event counters, victims written back), the bench first waits
until the write queue has been taken and then reads the last written line of each slice.
The read returns only after that write, and a slice issues in order.


Checks in every run
-------------------

- Every response: known tag, data, status bits (bit 1 for a failed compare, bit 0 only for
  a line whose DRAM read was answered with an error), ``rsp_data[511:64]`` zero for
  descriptors, exactly one response per request and none left at the end.
- ``rsp_valid`` stays high with its payload until taken. AW, W and AR stay stable until
  taken, with len 0, size 6, INCR, an aligned address, ``awid`` of {slice, 00},
  ``arid[4:2]`` naming the slice of the line, all strobes and WLAST. W is offered with its
  AW, and the next pair only after both were taken. One read per ID, at most 8 writes of a
  slice open, and no AR of a line whose write-back has no B.
- Core reset: from the 6th edge with ``rst_n`` low the west readies, ``rsp_valid``, the
  AXI4 valids, BREADY and RREADY are low. After the release the three west readies rise
  together, first seen at edge 76 (77 allowed), with no valid output before.
  BREADY is high whenever the core is out of reset.
- AXI4-Lite: readies and response valids low from lite edge 4 of a lite reset, no B or R
  without a transfer, B and R stable until taken, B only after both AW and W.
- The specification's rates fail the run, not only print a figure: read and descriptor
  hits of exactly 13 cycles in every slice, 0.9 writes and 0.9 reads a cycle, one
  update a cycle to one word in every slice, 0.19 misses a cycle, one allocating write to
  one slice every two cycles.
- A watchdog for each run, and a limit on every wait. A run that hangs stops at the first
  wait that runs out.

Both reset pins start high and fall just after power-up, so they have a falling edge from
any start state, and every run begins with both resets at their minimum length.


Runs
----

Cycles are those of the run on the current RTL. Times are Verilator CPU seconds on a loaded
machine, 26.0 s for all twelve runs before the test of failing requests queued together.
The times of ``ordering`` and ``registers`` are estimates, scaled from their earlier times
by their cycle counts, because the machine was about twice as loaded when they grew. The
sign-off command's bench check of 2026-12-24 17:12 (``--only design,bench``) passed and
timed the twelve runs at 49 s, over the 40 s that it allows. The machine was then loaded
by other jobs and our own mutation run: the same runs one after another right after it
took 49.1 s, while the unchanged bench had taken 25.9 s on the lighter machine of that
morning. The earlier round's sign-off runs timed 46 to 47 s in the same way.

The test of failing requests queued together adds 6,911 cycles to ``ordering``, so the
twelve runs grow from 271,932 to 278,843 cycles (2.5%). Scaled by cycles, that is about
26.7 s on the lighter machine (estimate). We could not time the bench on a lighter
machine in this round, because a long sign-off run shared it throughout. The sign-off
command's bench checks of 2026-12-25 timed the twelve runs at the figures in the table
below, which are over the 40 s allowed, on the machine as it was then loaded.

The test of the result two ahead (mutant 31, below) adds 1,198 cycles to ``ordering``,
so the twelve runs grow to 280,041 cycles (0.4%). On 2026-12-25 at 08:44 we ran the
twelve runs one after another on two builds of the same copy of the RTL, the bench before
and after the test, with the mutant switched off: 28.0 s before and 28.7 s after, and
``ordering`` 5.5 s and 6.0 s. The build of the bench as committed passed all twelve runs
at 09:06 in 34.3 s, on a machine more loaded by then.

The register writes across a core reset (below) add 4,347 cycles to ``reset_core``, so the
twelve runs now add up to 283,388 cycles, 1.6% more than before. The table's figures before
the test add up to 279,041 cycles, not the 280,041 given above. The time of
``reset_core`` in the table is scaled from its earlier time by its cycles (estimate). This
round's machine is slower. There ``tb/run_bench.sh`` timed the twelve runs with the test
and the corrected AXI4-Lite slave at 59.1 s and 59.0 s, one after the other, and the same
runs of the release 1.0 bench and RTL took 69.4 s between those two (58.3 s earlier in the
day). The times vary by more than the test adds, and all of them are over the 40 s allowed.

.. list-table::
   :header-rows: 1

   * - bench check (``--only bench,mutants``)
     - result
     - twelve runs
     - ``ordering``
   * - 2026-12-25 02:02
     - pass
     - 55.4 s
     - 10.4 s, 51,274 cycles
   * - 2026-12-25 02:46
     - pass
     - 44.8 s
     - 9.0 s, 51,274 cycles
   * - 2026-12-25 09:07 (slice)
     - pass
     - 44 s
     - 8.8 s, 52,472 cycles

.. list-table::
   :header-rows: 1
   :widths: 12 8 6 50 24

   * - run
     - cycles
     - s
     - what it checks
     - review row, figures
   * - ``workload``
     - 5,807
     - 0.6
     - working set of 1,024 lines (2 per set of every slice), warm-up, then full-line
       writes and reads offered every cycle, measured over 2,000 cycles with no DRAM read
       allowed; then 300 allocating writes to one slice
     - rows 4, 10, 15; ``line_writes_per_cycle``, ``line_reads_per_cycle``,
       ``allocating_writes_per_cycle``, ``workload_start_ns``, ``workload_end_ns``
   * - ``latency``
     - 1,369
     - 0.1
     - one read hit, fetch-and-add and compare-and-swap at a time to a resident line of
       every slice; read and descriptor miss printed
     - row 1; ``read_hit_latency_cycles``, ``descriptor_latency_cycles``
   * - ``atomic``
     - 3,153
     - 0.3
     - 200 fetch-and-adds to one word in every slice, interval over responses 40 to 160
       at most 1.0 in each; compare-and-swap chain with every 4th compare wrong; updates
       over all words
     - rows 4, 13; ``atomic_interval_cycles`` (column 3 slices)
   * - ``miss``
     - 36,489
     - 4.1
     - all 4,096 ways filled with dirty lines, way r of every set in round r; every line
       read back (every word of every data macro); 1,000 read misses with dirty victims,
       DRAM latency 100, B jitter 40; 300 written-back lines read from DRAM again; 7 locked
       ways with two lines evicting each other; one line written back twice before the
       first B; after a core reset every set filled again and 9 rounds of write hits and
       allocations, each allocation to write back the line that a tree pseudo-LRU names,
       in order within each set
     - rows 7, 8; ``miss_lines_per_cycle``
   * - ``ordering``
     - 52,472
     - 5.2
     - pending writes of two lines that differ in one way or set bit, in every slice,
       column and bit; a first result held in the second entry of its column and a second
       result of its own way or of the way that differs in way bit 2, in every slice and
       column; a third writer to a column whose two entries are taken (a result of
       one of their ways in another set, or a full-line write miss over a dirty victim), in
       every slice, column and way, held first by reads and then by full-line writes of
       the group; fills with a bus error on trackers 3 to 0 of every
       slice (partial writes, write with no enable, fetch-and-add, compare-and-swap) and
       in every entry of the write and descriptor queues, the slices 12 cycles apart and
       all at once; two failing descriptor operations and two failing writes queued
       together in every slice, each with a request of the other bus behind it, on each
       tracker in turn, with two DRAM reads for each failing line and then a good request
       in every queue entry; then every row of the interface ordering table as
       before (W+D+R at one edge, D-W-R, D then clean or invalidate, D stream around a
       clean, D then eviction, W and R behind used-up write credits and behind a held route
       register, partial write miss then read, two writes, miss to a line whose
       write-back waits for B, mixed partial writes)
     - rows 2, 3, 11, 18 to 21
   * - ``registers``
     - 46,586
     - 5.5
     - ID, STATUS, reset values, field widths, unmapped addresses, AW and W apart, strobes;
       locked-way limits 0 to 7 in every slice (overflow count, locked lines survive 8 more
       lines); every bit of base and limit of all 16 lock ranges on the write bus in both
       values and on the read and descriptor buses in one; core reset; counters after
       known hits and misses; clean, invalidate and unlock of dirty, clean and absent
       lines; a clean or invalidate in every slice with read misses going ahead until its
       B; ``MAINT_CMD`` 0 does nothing; first writes and updates to clean lines in
       every slice must be written back; ``MAINT_CMD`` while busy; R and B errors;
       limit 2, unlock and range bounds
     - registers, locking
   * - ``deadlock``
     - 9,101
     - 0.8
     - ``rsp_ready`` low for 1,500 cycles; DRAM read queue of 2 with dirty victims; read
       misses during a one-a-cycle atomic stream; a clean against a 4,000-operation
       descriptor stream to another slice (2,000-cycle limit)
     - rows 12, 13, 17, 22
   * - ``reset_core``
     - 16,430
     - 1.5
     - three core resets in mid-traffic with requests held valid; a reset in each of 10
       cycles after AWVALID of a clean and of 12 cycles after ARVALID of a miss; register
       transfers during and around a core reset; 36 writes to ``CONFIG`` with one half
       before the fall or in the reset and the other after the release, each answered
       SLVERR and without effect
     - rows 5, 6, 14
   * - ``reset_lite``
     - 4,230
     - 0.4
     - 32 lite resets at 0 to 15 cycles into a register write or read, under traffic
     - row 14
   * - ``reset_both``
     - 10,518
     - 1.0
     - both resets together, three rounds, counters 0 after the last
     - both resets
   * - ``random +seed=1``
     - 41,592
     - 3.5
     - 5,000 random requests over 48 lines (12 in one set), random stalls, latencies,
       lock ranges, ``CONFIG`` and maintenance; counters against the ports; DRAM compared
       after invalidating every line
     - model
   * - ``random +seed=2``
     - 55,641
     - 4.5
     - 3,000 requests, 20 lines in one set and 6 in the same set of the next slice
     - model

Figures on the current RTL (the sign-off bench check of 2026-12-24 17:12):
``line_writes_per_cycle`` 0.996, ``line_reads_per_cycle``
0.997, ``read_hit_latency_cycles`` 13, ``descriptor_latency_cycles`` 13,
``atomic_interval_cycles`` 1.000, ``miss_lines_per_cycle`` 0.220,
``allocating_writes_per_cycle`` 0.514. The bench checks of 2026-12-25 02:02 and 02:46 gave
the same figures.


Miss rate over a set of seeds
-----------------------------

The figure of the ``miss`` run depends on its draw, because uniform addresses bunch the
misses of one slice at times. ``tb/miss_rate.sh`` runs ``+test=miss`` with seeds 1 to 20
(four at a time by default) and prints the lowest and the mean, and it fails if any run
fails, so every seed must meet the specification's 0.19 lines a cycle. With the DRAM model
at 100 cycles of read latency and 40 cycles of B jitter, ``miss_lines_per_cycle`` was:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - seeds
     - ``miss_lines_per_cycle``
   * - 1 to 5
     - 0.220, 0.216, 0.207, 0.208, 0.194
   * - 6 to 10
     - 0.213, 0.194, 0.197, 0.213, 0.207
   * - 11 to 15
     - 0.205, 0.199, 0.213, 0.229, 0.195
   * - 16 to 20
     - 0.202, 0.204, 0.214, 0.196, 0.194

These are the figures of ``tb/miss_rate.sh -j 2`` on 2026-12-24 from 17:16 (every run
passed, "lowest 0.194, mean 0.206"). With no bench binary the script printed "none" for
each seed and failed. The lowest is 0.194 (seeds 5, 7 and 20) and the mean 0.206. Seven seeds are below 0.2,
which the specification stated before, so its figure is now 0.19. The bench's own
``miss`` run keeps seed 1, because the twelve runs must stay within 40 seconds.

Register writes across a core reset
-----------------------------------

The AXI4-Lite master can hold back either half of a write until the test lets it go.
``reset_core`` uses this for 36 writes to ``CONFIG`` (reset value 4) whose halves lie on
both sides of a core reset, with ``lite_rst_n`` high throughout. The data is 1, 2 and 3 in
turn, with every strobe set. Lite edges are counted from the first rising edge of
``lite_clk`` after the fall or the release of ``rst_n``. A half taken one lite cycle before
the fall is taken at the last rising edge before it.

.. list-table::
   :header-rows: 1

   * - first half
     - core reset
     - second half
   * - AW at lite edge 3 of the reset
     - released 20 lite cycles after AW
     - W at lite edge 4, 5, and so on to 11
   * - AW 1 or 2 lite cycles before the fall
     - 15 lite cycles
     - W at lite edge 8 to 12
   * - W 2, 3 or 4 lite cycles before the fall
     - 15 lite cycles
     - AW at lite edge 13 to 18

Every combination is run, and ``rst_n`` falls and rises at a random point of its lite
cycle. Each write is in progress when the reset falls, or its address arrives in the reset.
Its B comes long after the windows in which the interface specification (Resets, Core
reset) allows either answer, so B must be SLVERR, and ``CONFIG`` must still read 4 once
``STATUS.ready`` is set. A half that is not taken at its planned edge also fails the run,
so that every offset is reached. The write whose two halves both arrive in the reset stays
in the section before. ``+write_halves=1`` (or 2 or 3) with ``+test=reset_core`` runs one
kind alone, right after the first reset.


New tests for the surviving mutants
-----------------------------------

A first mutation run of the sign-off command at the top level caught 21 of 30 mutants
over all modules and 14 of 20 in control logic. A second round answered the survivors of
the top's later run and of the slice's own run, whose mutants lie in ``pbc_slice`` and so
in all eight slices at once. We answered each survivor with a test of the behaviour that
the specification gives for the whole class of its expression, not for the one instance
drawn, and saw each new test fail on the mutant built by the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - survivor
     - test now
     - seen to fail on the mutant
   * - data macro write bit (slice 4, group 1, column 0, bit 26)
     - ``miss``: every line of the 4,096 filled ways is read back, so every word of
       every data macro holds random data and is compared; 300 written-back lines are
       read from DRAM
     - read of a line in ways 4 to 7 of slice 4 returns bit 26 inverted
   * - locked-way limit bit 0 of slice 3
     - ``registers``: limits 0 to 7, 8 lines of a range in one set of every slice,
       overflow counter 8 (8 - L) and the locked lines kept
     - "lock overflow counter 57 at a locked-way limit of 1, expected 56"
   * - lock-range compare bit (entry 11, limit bit 26, descriptor bus)
     - ``registers``: base, limit and each with one of its 34 bits flipped, for every
       range and bus, at limit 0 so that every line in a range counts
     - "lock ranges, round 1, descriptor bus: 568 of 1120 lines counted, expected 558"
   * - pseudo-LRU row state (gate held off, bit stuck)
     - ``miss``: victims of 4,360 allocations against a 7-bit tree model; after the
       first round only allocations, so every node decides at both values
     - "line ... of slice 5 set 41 written back, not the pseudo-LRU victim"
   * - dirty bit not set by a write hit to a clean line
     - ``registers``: in every slice a clean line is written fully, partly and by a
       fetch-and-add, then invalidated, and DRAM is compared
     - "line ... after invalidate: DRAM holds ..." (no write-back)
   * - every lookup making a tag update
     - ``atomic``: the one-a-cycle rate to one word is required in every slice
     - "updates to one word slower than one a cycle (4.000)"
   * - tracker's request slot (slice 6) or bus (slice 2) not loaded at allocation
     - ``ordering``: two failing descriptor operations and two failing writes queued
       together in every slice, each with a request of the other bus behind it, on each
       tracker in turn; every failing line read from DRAM exactly twice; a good request in
       every queue entry after each round
     - "failing line 0842358ab of slice 6 read 12 times from DRAM, expected twice"
       (mutant 102) and "failing line 194edd4aa of slice 2 read 9 times from DRAM,
       expected twice" (mutant 108), both in the top's run of 2026-12-25 02:46
   * - pending-write way compare (slice 6, column 6, entry 1, way bit 2)
     - ``ordering``: two lines differing in one way or set bit, the first result waiting
       in entry 0 of its column; the second-entry sequence, back in the bench, and the
       same with full write credits and a second result of the way that differs in way
       bit 2, in every slice and column
     - "tag 0808 line 323aef8bb descriptor: old word a140a549095122c4, expected
       f0f1d57c77d02dc2" (mutant 2 of the top's run of 2026-12-24 16:52)
   * - ``maint_done`` raised by every lookup that finds no line (slice)
     - ``registers``: a clean or invalidate of a dirty line in every slice, with DRAM's B
       150 cycles late and read misses offered every cycle in all slices, and DRAM must
       hold the line once busy reads 0
     - "maintenance 1 of line ... (slice 0): busy fell before its write-back had its B"
   * - full-line write miss over a dirty victim without pending-write room (slice)
     - ``ordering``: two results of one column held behind reads of their group, then the
       write miss, in every slice and column
     - "tag ... line ... read: data ..., expected ..." at the read-back of the lines
   * - pending entry of the request two ahead matched in every other set (slice)
     - ``ordering``: three results of one column, the first and third of one way in sets
       that differ in set bit 0, with two full-line writes of their group behind the
       third, in every slice, column and way
     - "tag 168a line 0c6e0c51b descriptor: old word c3b3b1bad665fb94, expected
       05ccf5d3f6a9e003" (mutant 31 of the slice's run of 2026-12-25 09:07)
   * - pseudo-LRU row 7 takes the new row of every other set (slice)
     - ``miss``: the write-backs of each set are compared one by one, in AW order, with
       the tree's victims in the order of their allocations
     - "slice 0 set 7: write-back 0 is line 224012387, expected the pseudo-LRU victim
       288f18387" (mutant 90 of the slice's run of 2026-12-24 16:16)
   * - failure note of one write queue entry never set (slice)
     - ``ordering``: a failing partial or empty write and then a read of its line, in each
       of 6 write queue entries of every slice, the slices 12 cycles apart
     - "requests to lines whose fill failed not answered after 3000 cycles"
   * - failure note of one descriptor queue entry taken from the other entries (slice)
     - ``ordering``: the same for fetch-and-add and compare-and-swap in each of the 12
       descriptor queue entries
     - "requests to lines whose fill failed not answered after 3000 cycles"


Mutation and coverage results
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - 2026-12-23
     - 2026-12-24
     - 2026-12-25
     - 2026-12-25 09:07
   * - top, all modules (bar 85%)
     - 21 of 30 (70%)
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     -
   * - top, control logic (bar 70%)
     - 14 of 20 (70%)
     - 18 of 20 (90%)
     - 16 of 20 (80%)
     - 18 of 20 (90%)
     -
   * - slice, all modules (bar 85%)
     -
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - slice, control logic (bar 70%)
     -
     - 17 of 20 (85%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)

The 2026-12-23 column holds the top's run of 21:27 and the slice's run of 21:40. The
2026-12-24 column holds the slice's run of 16:16 (``--only mutants``, 599 s) and the top's
run of 16:52 (1,531 s). The draw was the same at each level in all runs. At the top the
way bit 2 survivor is now caught, and two mutants that were caught are not (see below).
In the slice pseudo-LRU row 7 is now caught.

The 2026-12-25 column holds the top's run of 02:46 (``--only bench,mutants``, 2,139 s for
the mutants), after the count of DRAM reads was added. The top's run of 02:02, with the
test of failing requests queued together but without that count, gave the same figures:
mutant 102 failed there only on the test's own check that every tracker took failing
requests of both buses, and mutant 108 on "tag 1a64 line 2bf29e24a: bus error status
without a DRAM error". Both top runs leave the same five survivors (mutants 9, 16 and 29
of all modules, 92 and 96 of control logic), each one of those listed below. The column
also holds the slice's run of 03:25 (``--only mutants``, 954 s), with the bench as it now
stands. It leaves the survivors of 2026-12-24 (mutants 19, 31, 91 and 105).

The last column holds the slice's run of 2026-12-25 09:07 (``--only bench,mutants``, 183 s
for the bench check and 663 s for the mutants), with the test of the result two ahead.
The draw was the same. Mutant 31 is caught in ``ordering``, and mutants 19, 91 and 105
survive, each one of those listed below. Two mutants of all modules and one of control
logic were proved to change no output and replaced by others. The top was not run again.

The survivors that change nothing the specification defines, at the top:

- ``r2_op[1:0] == 2'd2`` stuck at 1 in the slice's unlock decode changes only opcode 7,
  which the top never sends (``MAINT_CMD`` 0 starts nothing, and the west port sends only
  opcodes 0 and 1).
- The pseudo-LRU clear held off in the sweep leaves a row at its earlier value. Every way
  is touched before the tree chooses a victim, so that value is overwritten first, unless
  an update is lost to a request just ahead, which the plan allows to change the victim.
- The tag-update room of a fill counting one entry too few lets a fill issue one cycle
  early. The room check of the requests still counts the true entries, so issue idles
  before the fill's update arrives and the buffer drains. We found no sequence in which an
  update is lost, so only the timing of fills changes.
- ``!out_valid`` stuck at 0 in a miss bank's merge and the round-robin pointer that
  restarts after the last requester change only when a read request or write-back moves
  on. The specification sets no order across slices and no latency for misses.

In the slice:

- Bit 1 of the slice's descriptor status register falls in the cycles after a load. The
  response bank takes the status only in the cycle in which ``rsp_dsc_valid`` is high,
  into its FIFO or straight on when the FIFO is empty, so the held value never reaches
  the ports.
- The sweep clears pseudo-LRU row 19 in every cycle of the sweep instead of one. No request
  is taken during the sweep, so the row ends cleared as before.
- The hold of issue after a replay that waits on another unit is lost for response
  credits, trackers, victims, write-back buffers and maintenance. Issue then sends younger
  requests behind the waiting one, and its next replay removes them again, so only the
  issue timing changes. A waiting fill still holds back requests, so the tag-update buffer
  drains. The specification sets no latency for a request that waits.

The tracker's request slot (slice 6) and bus (slice 2) not loaded at allocation (top,
mutants 102 and 108) were caught on 2026-12-23 and survived the runs after the tag wait
was mended (Checks seen to fail). Both lie in tracker 1. Mutant 102 never loads the slot,
which keeps its start value (all ones in the sign-off command's runs) and names no queue
entry. Mutant 108 loads the bus in every cycle except that of the allocation, so at the
fill it holds the bus of the request that passed the hit stage just before. While a failing
request waits, that is the request itself or, between its replays, the request queued
behind it. In both cases the failure note misses its entry, and the request allocates
again and reads DRAM anew until a later try completes it. The test of failed fills one at a
time does not count those reads. It holds only a read behind each failing request, so the
note of mutant 108 was lost rather than placed in another entry.

The test of failing requests queued together now catches both on outcomes that the
specification states. The request that allocated a failing fill completes without effect,
and only the other requests to the line read DRAM anew, so every failing line must be read
exactly twice, once for that request and once for the read behind it. A note that lands in the entry of another
bus ends a good request behind it, or the next request to take that entry, with status
bit 0. A good request in every entry of both queues after each round shows the second.

The pending entry of the request two ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 31 of the slice inverts the set compare of the request two ahead in the early
pending-write check. The compare stands in a loop over 8 columns and 8 ways, which Yosys
reads as 64 separate compares, so the mutant is one column and one way.
When the request two ahead goes with a pending write of that column in that way of another
set, a request of the same way is taken to have an entry in the column already and needs
no room (hazard 8 in the plan, Pipeline). In its own set the match is lost, which only adds a replay.

We simulated a copy of the RTL, kept outside the repository, in which a run-time option
inverts the compare in one chosen column and way, and ran ``ordering`` on each of the 64
copies (2026-12-25 08:02). The bench as it stood caught 30 of them in ``ordering``, 3 with
the pending pairs and 27 with the room test, and the other 34 passed all twelve runs
(08:20). The sign-off run later showed that mutant 31 is the copy of column 4 and way 2,
one of the 34, because it failed with exactly the message of that copy.

The room test plans three results of one column in every slice, D1 (set S xor 1, way w),
D2 (set S xor 2, another way of the group) and D3 (set S, way w), then two reads of the
group. The copy of column 6 and way 0, slice 0 (cycles of ``ordering`` before the new
test):

- 12,912: D1 in the hit register, D2 at the hit stage, D3 in the issue register. The early
  check sees D1 two ahead, of way 0 in another set, and the mutant marks way 0 of column 6
  as taken.
- 12,913: D3 at the hit stage. D1 and D2 fill the column, so D3 must replay, but the false
  match lets it go ahead.
- 12,914: the read behind D3 replays (no stale tag word, fill or busy way, so it lacks a
  line response credit), and the read behind it is removed. D1 takes entry 0.
- 12,915: stage 4 makes no access, so entry 0 drains into its macro, and D2 takes
  entry 1.
- 12,916: D3 finds entry 0 free. No result is lost.

In the copy of column 4 and way 2, D3 went ahead without room in slices 0 to 3 and 5 to 7.
In slice 0 the read behind D3 replayed in the same way (cycle 12,304). In the other six the
reads had not reached the slice at all: slice 1 issued D1 to D3 at cycles 12,169 to 12,171
and its two reads at 12,227 and 12,228. We did not trace why the reads fell that far
behind at ingress. The test starts all eight slices 3 cycles apart, so each round sends
40 responses through the east port in about 25 cycles. The reads are therefore not sure to
hold the column, and the test caught a copy only where they did in some slice.

The new test in ``ordering`` plans the same three results with two full-line writes of the
group behind D3, in every slice, column and way. A write needs no response credit, and a
write of a dirty line in another way meets no hazard, so the writes hold the column at
stage 4. For column 6 and way 0, slice 0 (cycles of ``ordering`` with the new test):

- 14,803 and 14,804: as above, D3 goes ahead without room.
- 14,805 and 14,806: D1 takes entry 0 and D2 entry 1 at the ends of these cycles. The
  writes (way 1, sets 29 and 17) are at stage 4 in 14,806 and 14,807, so nothing drains.
- 14,807: D3 arrives with both entries taken and neither of its way, and replaces entry 1.
  D2's result is lost.

The specification states the outcome (interface specification, Ordering: a waiting result
is the newest data for its bytes), and a later fetch-and-add or read of D2's word returns
the older value. ``ordering`` now fails on all 64 copies (08:45), and in the sign-off run of
09:07 mutant 31 failed with "tag 168a line 0c6e0c51b descriptor: old word
c3b3b1bad665fb94, expected 05ccf5d3f6a9e003". The room test stays in, because it catches 27
of the copies and the full-line write miss without room.


Not tested
----------

- Failing requests on a chosen tracker: the test of failing requests queued together
  holds the lower trackers with slow reads and relies on a free tracker being taken lowest
  first, which the specification does not state. Its check at the AR IDs fails the run if
  a tracker of a slice takes no failing write or no failing descriptor operation.
- Tag parity errors (``ERROR[2]``, ``PARITY_ERROR``): the tags are always written with good
  parity and the bench may not reach inside the block. Only "counter stays 0" is checked.
- Scan and ``test_mode`` (held low). The chains are the flow's.
- ``NUM_SLICES`` other than 8 in the sign-off bench, which may not override the parameter.
  ``tb/run_bench.sh --slices 5`` defines ``BENCH_SLICES``, which sets the parameter of
  ``dut`` and the model's slice count, and builds into a folder of its own. We run only
  ``reset_core`` there, which passes with the corrected AXI4-Lite slave (19,570 cycles).
  Of the other runs, nine pass at five slices, and ``workload`` (0.885 writes and 0.885
  reads a cycle) and ``miss`` (0.149 lines a cycle) fail on their rate checks, which hold
  the figures for eight slices. Six and seven slices were not run, and the hash check
  at start-up has examples for eight and five slices only.
- A register write whose data alone arrives in the first lite cycles of a core reset and
  whose address comes after the release, inside the bench. The interface specification
  (Resets, Core reset) lets such a write be answered either way when its data is taken at
  one of the first 3 rising edges of ``lite_clk`` after the fall. In a run outside the
  bench, with AW at lite edge 13 after the release, the corrected slave answered SLVERR
  without effect for W taken at lite edges 1 and 2 of the reset (6 writes each), at edge 3
  in 3 of 6, and OKAY with effect from edge 4 on, which agrees with that window.
- Victim order after a lost pseudo-LRU update: the victim test keeps a whole round of
  512 accesses between two accesses to a set.
- Lock-range bit 29 of base and limit at its other value, because the ranges lie in
  regions of their own. The read and descriptor buses see each bit at one value only, the
  read bus the first set of ranges and the descriptor bus the complemented one.
- Overlapping lock ranges and a range moved while enabled.
- A write and a read that wait together at the AXI4-Lite slave (write first): the bench's
  master issues one transfer at a time.
- R beats with RLAST low.
- Throughput of single-bus streams to one slice and of read hits to one slice.
- The miss rate depends on the random draw of the run. The bench's ``miss`` run keeps
  seed 1 (0.220 lines a cycle), and ``tb/miss_rate.sh`` runs the seed set above outside the
  bench. The lowest draw is only 0.004 above the specification's 0.19, and the figure
  carries no locked goal.


Checks seen to fail
-------------------

Before the RTL existed the bench ran against a behavioural stand-in, whose faults were
caught by the data checks, the counter checks, the AXI4-Lite monitor and the check that an
invalidated line is read from DRAM again. On the RTL the ``deadlock`` run failed until the
maintenance slot at ingress was bounded (row 22), and the lite reset check of the response
valids failed until it was moved to lite edge 4. Every new test above was seen to fail on
its mutant with the message shown. While writing them, the counter checks also failed on
the bench itself when a counter was read right after ``wait_idle`` with writes still in
the slices, which led to the read-back barrier described under Testbench.

Before the top's mutation run, the sequences for way bit 2 also ran against a copy of the
RTL in which the compare of entry 1 in column 6 sees only way bits 1 and 0 in every slice,
and ``ordering`` failed with wrong old words in fetch-and-add responses.

The test of failed fills in every queue entry first started all eight slices together,
each with a failing partial or empty write and a failing descriptor operation. Reads of
those lines then came back without status bit 0 and with the write's bytes in them, so
the fill had been installed as if its R beat were OKAY. The bench was at fault, not the
design. In the ``ordering`` run as it then stood, we traced one line (``0c31fccaf``, slice
0, tracker 0) through the AR and R channels, the miss port's capture register, the fill
beats into the slice and the fill pass:

- All twelve rounds were set up at cycle 22,181 to 22,191, and at the AR of the line
  (cycle 22,193, ID ``00``) the DRAM model held no line marked as failing.
- DRAM answered with ``RRESP`` OKAY at cycle 22,218, the capture register and both fill
  beats carried no error, and the slice installed the line at cycle 22,227. The design
  passed on exactly what DRAM sent.

The wait for a round's tags looked only at the responses that the model expects, and the
model holds a tag only once the west port has taken its request. The round's requests were
still queued, so the wait ended at the first edge and the next rounds and the clean-up ran
at once. The clean-up removed the failing marks before any of the DRAM reads, while the
model still expected an error for the requests taken before it. The tag wait now also
waits while a request is queued at the west port, and each round first waits until its
writes are taken. The test is back as first written (``fills with a bus error in every
slice at once`` in ``ordering``) and passes, with 806 cycles in which an R beat waited at
the miss port while another was taken, which the test requires to be more than 0. The
test with the slices 12 cycles apart stays in, because it catches two mutants.

The AXI4-Lite slave of release 1.0 answers all 36 register writes across a core reset
with OKAY, and every one of them changes ``CONFIG``, so ``reset_core`` fails on that RTL.
Runs of each kind alone, with the error limit raised for the purpose, showed all 8, 10 and
18 writes of the three kinds wrong. The first lines of each kind, with the limit as
committed:

.. code-block:: text

   BENCH FAIL reset_core: AW in a core reset, W at lite edge 4 after it, data 1: B answered 00, expected SLVERR (at 110000)
   BENCH FAIL reset_core: AW in a core reset, W at lite edge 4 after it, data 1: register 004 reads 00000001, expected 00000004 (at 169000)
   BENCH FAIL reset_core: AW 1 lite cycle before a core reset, W at lite edge 8 after it, data 1: B answered 00, expected SLVERR (at 104000)
   BENCH FAIL reset_core: AW 1 lite cycle before a core reset, W at lite edge 8 after it, data 1: register 004 reads 00000001, expected 00000004 (at 156000)
   BENCH FAIL reset_core: W 2 lite cycles before a core reset, AW at lite edge 13 after it, data 1: B answered 00, expected SLVERR (at 113000)
   BENCH FAIL reset_core: W 2 lite cycles before a core reset, AW at lite edge 13 after it, data 1: register 004 reads 00000001, expected 00000004 (at 157000)

The slave that marks a write from its first half until its B, when the core reset meets
it, answers all 36 with SLVERR, and the twelve runs pass with it.
