Khatanga-PBC plan
=================

Khatanga-PBC is the packet buffer cache of a 400G SmartNIC, built on ASAP7 for 1.35 GHz at
the SS corner (0.63 V, 100 C). The queue manager writes and reads 64-byte lines and updates
64-bit descriptor words on the west edge. Responses leave on the east edge toward the
transmit pipeline, misses go north to the DRAM controller over a 512-bit AXI4 port, and
software reaches the registers from the south over AXI4-Lite. The chip carries two copies
of the block, one for each traffic direction.

The block is eight identical hardened slices under one top. Each slice is a 32 KiB, 8-way
cache of 64 sets with 17 SRAM macros. The top holds the hash, the request and response
spine, the lock-range table, the miss port and the registers. The ports, registers and
the outcome of every request that can be seen at them are specified in the interface
specification (``doc/interface.rst``). This plan gives the structure behind them, the
budgets and the floorplan.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 16 72

   * - level
     - module
     - contents
   * - top
     - ``pbc``
     - west and east port registers, ingress and hash, lock-range table, request and
       response spine, miss banks and AXI4 master, AXI4-Lite slave and registers, reset
       synchronizers
   * - partition
     - ``pbc_slice``
     - one cache slice with its 17 macros, placed ``NUM_SLICES`` times

``NUM_SLICES`` is the sizing parameter. The hash serves any count from 5 to 8, and we build
8, because only 8 gives the 136 macros and the two rows of four. If the first synthesis
counts differ from the plan, the plan is corrected and nothing is padded or cut.

Departures from the architecture description
--------------------------------------------

The block follows the architecture description (Khatanga-PBC architecture) with these
changes, most of them from the reviews recorded in ``doc/design_review.rst``:

- A request at ingress waits while any older request to its slice is still anywhere in
  ingress on another bus, not only in a route register.
- Read requests and write-backs have separate buffers and flow control in every miss bank
  and at the AXI4 arbiter.
- Fills and victim reads are not fitted into macro slots that the traffic leaves free. A
  fill passes through the pipeline as an access of its own and is issued ahead of waiting
  requests, and a dirty victim is read by the access that evicts it. Pending writes are
  the only users of free slots, so no idle cycle is inserted for a starved fill. An
  atomic that takes its word from the update register or a pending write skips its macro
  read.
- A miss leaves the old tag of its way in place until the fill pass installs the new
  line, and a full-line write miss uses neither a miss tracker nor the fill staging
  register.
- Each reset synchronizer has two plain flops after its pair, and the minimum reset
  lengths count them.
- A miss to a line with a write-back outstanding waits for the B response instead of
  taking the line from the write-back buffer. The interface leaves either open.
- A line allocated in a lock range of a set that is at its locked-way limit is allocated
  unlocked and counted. There is no uncached path. The limit is checked when the line is
  installed.
- Input queues are 6 entries for writes and reads and 12 for descriptors, because credits
  return when a request commits at stage 3. Each slice has 2 line response credits and 2
  write-back beat credits, to keep the top's FIFOs within its cell budget.
- The response carries a 2-bit status, and maintenance operations travel on the
  descriptor bus.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 740.7 ps (1.35 GHz)
     - everything but the AXI4-Lite slave
   * - ``lite_clk``
     - ``lite_clk``
     - 1481.5 ps (675 MHz)
     - AXI4-Lite slave
   * - shift
     - both
     - 4.0 ns (250 MHz)
     - scan shift, ``scan_en`` high

``lite_clk`` is ``clk`` divided by two in the chip's clock controller, with each rising edge
on every second rising edge of ``clk``. The two clocks are timed together as synchronous
clocks, and a path between them is an ordinary timed path with no synchronizer. A request
that crosses from ``lite_clk`` to ``clk`` stays for a whole ``lite_clk`` cycle, so it is
seen on two ``clk`` edges, and the ``clk`` side acts on its rising edge only, so that it
acts once. The register file lives in the ``clk`` domain, and only the AXI4-Lite slave
runs on ``lite_clk``.

Reset path
~~~~~~~~~~

``rst_n`` resets the ``clk`` domain, the AXI4 miss port included, and ``lite_rst_n`` the
AXI4-Lite slave. Each is asserted asynchronously at its pin and enters a synchronizer
wrapper (``pbc_reset_sync``) of its own domain. The wrapper has a pair of flops with an
asynchronous clear and then two plain flops. The plain flops keep the asynchronous edge of
the pair away from synchronous logic, so every register sees the reset rise and fall at a
clock edge. Past the wrapper the resets are synchronous and high active (``rst`` and
``lite_rst``). The core reset then passes one pipeline register in the top for each slice
and each top unit, all at the same depth, and one more inside the slice. ASAP7 has no scan
flop with an asynchronous reset, so no other register has one. In test mode the wrapper's
output follows the pin, so that the reset is controllable from scan.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must stay low until the reset has reached every register of its domain while the
pin is still low, so that no part leaves reset before every part has entered it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - ``rst_n`` (clk)
     - ``lite_rst_n`` (lite_clk)
   * - synchronizer pair
     - 2
     - 2
   * - plain synchronizer flops
     - 2
     - 2
   * - top pipeline register
     - 1
     -
   * - slice pipeline register
     - 1
     -
   * - one ``lite_clk`` cycle, so that the AXI4-Lite slave sees the core reset
     - 2
     -
   * - minimum low time
     - 8 cycles
     - 4 cycles

Both clocks must run during their resets. The testbench applies every reset at exactly
its minimum length, alone and together, from a random start state.

What each reset does
~~~~~~~~~~~~~~~~~~~~

- **Core reset.** Every ``clk`` register with a reset is cleared, and every request,
  response and AXI4 transaction in flight is dropped. The registers return to their reset
  values. Every cache line is lost, dirty lines included, up to 512 lines a slice (4,096
  for the block). The DRAM controller's port for this block must be reset with ``rst_n``,
  since AXI4 resets both ends of an interface together. The AXI4-Lite slave answers a
  transfer caught by the core reset with SLVERR, so the CPU never waits on a register that
  is in reset.
- **AXI4-Lite reset alone.** Only the transfer in progress is abandoned. The configuration,
  the lock ranges and the counters are in the ``clk`` domain and keep their values, and
  the traffic goes on.

Tag sweep and time to ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros power up with any contents. After every core reset each slice writes its 64 tag
words with every way invalid and clears its pseudo-LRU state. The west ready outputs stay
low, and no credit is given, until every slice has finished. Counted from the first rising
edge of ``clk`` with ``rst_n`` high as edge 1:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - step
     - cycles
     - edge reached
   * - synchronizer pair and plain flops
     - 4
     - 4
   * - top pipeline register and slice pipeline register
     - 2
     - 6
   * - tag sweep, one set a cycle, ending in the slice's ready register
     - 64
     - 70
   * - ready flags through request banks 3 to 1, one register each
     - 3
     - 73
   * - the top's all-slices-ready register (read as ``STATUS.ready``)
     - 1
     - 74
   * - the west ready registers
     - 1
     - 75

The west ready outputs rise after edge 75, and the first west transfer can be at edge 76.
The ready flag of a column 3 slice passes three request banks on its way west, which sets
the count.


Top units
---------

Ingress
~~~~~~~

Each of the three west buses (write, read, descriptor) has a port register next to its
pins and a one-entry skid, so that its ready output is a register output. From the port
register a request goes through the hash and the first half of the lock-range compare into
its bus's route register, which is column 0's request bank.

- **Hash.** ``h = line[15:0] ^ line[31:16] ^ line[33:32]``, then ``(h * NUM_SLICES) >> 16``,
  a fold and a multiply by a constant of at most three bits.
- **Credits.** The ingress holds a credit counter for each slice and bus. A request leaves
  its route register only with a credit for its slice and bus.
- **Order stamp.** Every request gets an 8-bit acceptance stamp at its port register, and
  requests taken at one edge share a stamp and are ordered write, descriptor, read. The
  stamp counts only cycles that take a request. Acceptance pauses while a route register
  holds a request 96 stamps old, so that comparisons of stamps never wrap.
- **Hold rule.** A request in a route register also waits while any older request to the
  same slice is in the port register, skid entry or route register of another bus. The
  hold is lifted in the cycle in which the older request leaves, when the slice's order
  for requests that arrive together (write, descriptor, read) puts the older one first.
  Without that exception a queue model of saturated uniform traffic gives 0.90 reads a
  cycle, no margin over the requirement, and with it both buses reach about 0.99.

The hold rule is what keeps a read from overtaking an older write to its line. A write
without credit for its slice, and a later write to line A behind it in the same bus, would
otherwise let a read of line A go ahead on the free read bus.

Lock-range table
~~~~~~~~~~~~~~~~

Sixteen entries of base, limit and enable sit next to the ingress. Each bus's port register
is compared with every entry on its way into the route register, which keeps the 16
results, and their OR is the lock attribute that travels with the request. The entries
are written over a narrow register bus from the register file at the centre. The register
file gives the B response only after the table has acknowledged the write, so a request
taken 4 cycles after B always sees the new entry.

Request spine
~~~~~~~~~~~~~

Three buses, write (615 bits with valid, slice and lock), read (55) and descriptor (189),
flow east through one request bank per column. Bank k drives the two slices of column k
and bank k+1, one column (about 214 um) further east. The banks need no flow control,
because a request leaves ingress only with a credit for its slice. Credit pulses return
west through one register a column.

Response spine
~~~~~~~~~~~~~~

One response bank per column, also flowing east. Bank k holds, for each of its two
slices, a line FIFO of 2 entries and a descriptor FIFO of 8, matching the slices' response
credits, and a skid for the stream from bank k-1. It sends one response a cycle, taking
its sources in round-robin order. An empty FIFO is bypassed, so a response that meets no
contention passes a bank in one cycle. Bank 3 is the east port register and drives
``rsp_*``, with a hold entry behind it because its ready comes from a pin. A descriptor
response carries the old word in ``rsp_data[63:0]`` and zero above.

Both spine streams flow east, so every cut of the spine carries one copy of each bus.

Miss port
~~~~~~~~~

The slices' miss streams flow toward the centre through one miss bank per column, and
fills and B responses flow outward. Each miss bank keeps read requests and write-back
beats in separate buffers with their own credits (2 read requests and 2 write-back beats
per slice), and the arbiter at the centre serves the AR and AW/W channels separately. A
DRAM controller that holds ``m_axi_arready`` low until R drains therefore never stops a
write-back, and the reverse.

The AXI4 master uses read ID {slice, tracker} and write ID {slice, 0}. A slice's miss path
is 256 bits wide, two beats a line. The top packs two write-back beats into one W beat,
queued together with its AW, and splits each R beat into two fill beats. The AR register
and the AW and W registers load only when empty, so at most one read and one write leave
every second cycle. An R beat is taken into a capture register and waits there until its
slice has a fill credit (one per slice, for its fill staging register), then leaves as two
fill beats in two cycles. ``m_axi_rready`` is registered and low while the capture
register is full, so the port takes at most one R beat in three cycles. A beat for a
slice without a fill credit holds the capture register, and the beats behind it wait.
``m_axi_bready`` is always high out of reset, and each B becomes a pulse to its slice.

AXI4-Lite slave and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave runs on ``lite_clk`` at the south side of the centre and passes each transfer to
the register file in the ``clk`` domain. The register file holds identification, the
configuration (locked-way limit), status, error flags, the maintenance address and
command and the eight event counters (each slice's event pulses are summed into them).
The lock-range registers stand in the table at the west end and are read and written over
the register bus. A maintenance command travels over the same bus to the west end and is
inserted on the descriptor bus in a cycle in which that bus's port, skid and route
registers are empty. A command that has waited 15 cycles holds ``req_dsc_ready`` low until
it has entered, so a steady descriptor stream delays it by a bounded time only.
``STATUS.busy`` falls when the slice that holds the line reports it done (``maint_done``),
and a write to ``MAINT_CMD`` while busy is refused, so exactly one maintenance operation is
in flight. The slices rely on that, because two operations finishing in one cycle would
give one pulse.


Slice
-----

.. list-table:: Memories
   :header-rows: 1
   :widths: 10 22 8 60

   * - memory
     - macro
     - count
     - organization
   * - tag
     - ``fakeram7_64x256``
     - 1
     - one word a set, 32 bits a way (tag 28, valid, dirty, lock, parity)
   * - data
     - ``fakeram_256x64``
     - 16
     - group way[2], word {set, way[1:0]}, macro k of a group holds bytes 8k to 8k+7

The set is ``addr[11:6]``, and the stored tag is the whole of ``addr[39:12]``, so any hash
works. The withdrawn ``fakeram_256x128`` is not used, and its absence is checked (see
``doc/rebank.rst``).

Pipeline
~~~~~~~~

Every slice input is captured in a register (``S0``) before any logic, except the credit
pulses, which go straight into their counters. A request is written into its input queue
at edge 1 and stays there until it commits. The stages after ``S0``:

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - edge
     - register
     - work in the cycle that ends at this edge
   * - 1
     - issue register
     - issue of a waiting fill, else of the request at the head of the order queue (taken
       straight from ``S0`` when its queue is empty), and the tag macro captures the set
   * - 2
     - tag register
     - the set's 256 tag bits, from the macro or from the set's tag-update buffer entry,
       the queue fields of the lookup, the pseudo-LRU row, and the hazard compares with
       the trackers, the pending writes and the stages ahead
   * - 3
     - hit register
     - compare of 8 ways, parity, hit way, victim, locked-way count, the last hazard
       checks, and the decision to go ahead, commit or replay. Write data and operands
       are read from the queue.
   * - 4
     - access register
     - the group's data macros capture address, chip enable and write enable. The commit
       actions are registered (credit, trackers, tag-update buffer entry, pseudo-LRU,
       events, fill credit, ``maint_done``).
   * - 5
     - data register
     - group select and merge of pending writes in each column, and the atomic's word
   * - 6
     - update register
     - forward from the update register, partial-word merge and descriptor update. New
       pending writes and the write-back buffer load at this edge.
   * - 7
     - output register
     - line and descriptor responses at the spine edge

A read hit or a descriptor hit takes 7 cycles from ``S0`` to the output register.

Issue is in order. An order queue of 32 entries records the bus of every request taken,
in the order write, descriptor, read for requests of one cycle, and its head is issued. A
request stays in its input queue until it commits at stage 3, and its credit returns then.
A hazard at stage 3 replays the request. It and every younger request in stages 1 and 2
are removed, and issue restarts from the oldest uncommitted entry in the next cycle, so the
request is back at stage 3 three cycles later. A fill in flight is not removed. The
hazards, in the order in which they are checked:

1. The tag word is stale, because one of the two requests ahead updated the set after this
   request read it.
2. The line has a fill pending, or the hit way is the victim of an outstanding miss.
3. A miss finds a write-back of its line that has not yet had its B.
4. A read or atomic hit has no response credit.
5. A read, partial write or atomic miss finds no free tracker or no victim, or a dirty
   victim and no free write-back buffer or tracker.
6. A full-line write miss finds no victim, or a dirty victim without write-back resources
   or without pending-write room in every column.
7. A write of a whole word, an eviction, a clean or an invalidate meets one of the two
   requests ahead that will still add a pending write to the same way.
8. A column that the request writes has no pending-write room.

After a replay for hazards 2 to 6, which wait on another unit, issue sends only the
replayed request until it has been checked again two cycles later. That leaves the tag
macro free for the buffer to drain, and fills still issue meanwhile. A waiting request is
therefore checked every 3 cycles, and the younger requests of its slice wait behind it.

Descriptor bus
~~~~~~~~~~~~~~

Descriptor operations and maintenance share the descriptor bus into a slice, with a 3-bit
opcode. The top sends 0 and 1 for the west port's operations and 4 to 6 for maintenance.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - opcode
     - operation in the slice
   * - 0
     - fetch-and-add
   * - 1
     - compare-and-swap
   * - 2, 3
     - as 0 and 1, because bit 0 alone selects compare-and-swap
   * - 4
     - clean
   * - 5
     - invalidate
   * - 6
     - unlock
   * - 7
     - nothing, reported done at commit

``maint_done`` pulses in the cycle after edge 4 for a maintenance operation that needs no
write-back (a miss, a clean line, unlock, invalidate of a clean line, opcode 7). An
operation that writes a line back pulses it when the B of that write-back arrives. A
maintenance operation on a line with a fill pending waits for the fill.

Descriptor update
~~~~~~~~~~~~~~~~~

Stage 6 holds the update register. When the next operation is on the same word, it takes
the update register's value instead of its stale macro read. Both sums (update register
plus operand, stored word plus operand) and both compares are computed, and the forwarded
one is chosen at the end, so the loop from the update register through the adder or
comparator and back is one cycle. The second source is a pending write of the word, which
is merged as the data register loads. An atomic whose word is written by one of the two
requests ahead skips its macro read, because the word comes from one of those sources,
and that leaves the column free for pending writes. The result becomes a pending write of
its column. The update unit is placed as one cluster next to the stage 5 registers. The
loop takes about 640 of the 719 ps available (estimate, on the typical-only SRAM view and
before layout).

Single-port macros and their slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag macro is read by every access, fills included. A tag update (install, dirty,
clean, unlock, invalidate) is built at stage 3 from the word that the request read, with
one way rewritten and its parity recomputed, and enters a four-entry tag-update buffer at
edge 4. The buffer holds at most one entry a set, and a later update of the set replaces
the entry's word. It writes its lowest entry into the macro in any cycle without a lookup
or sweep, and an entry rewritten in the cycle it drains stays with the newer word. The tag
register takes the buffer entry of its set in place of the macro output, from the entries
valid in the cycle after the macro read. An entry that drains in that cycle is still
forwarded, so a lookup finds every earlier update in the macro or in the buffer. Updates
of the two requests just ahead arrive after the lookup, and hazard 1 replays for them.

Issue never lets the buffer overflow. A request issues only if the entries in use, the
possible updates in stages 1 and 2, an actual update at stage 3 and its own possible update
fit in four. Reads add no update, and a cycle without issue drains one entry. A slice
therefore takes one access a cycle for reads, hits and descriptor hits, but a stream of
allocating writes, or of first writes to clean lines, to one slice runs at one every two
cycles. Each tag update also replays the next two requests to its set once.

Each data macro takes one read or one write a cycle. The access at stage 4 owns the columns
of its group that it uses, and every other column of either group can drain one pending
write in the same cycle.

- **Fills.** A line from DRAM waits in the fill staging register and passes through the
  pipeline as an access of its own. Issue takes it ahead of waiting requests whenever no
  other fill is in stages 1 to 3. It reads the set's tag word like a lookup. Stage 3
  installs the way (tag, valid, clean, and the lock bit where allowed), stage 4 writes all
  8 columns, and a read miss is answered through stages 6 and 7. The tracker and the
  staging register are freed at commit, which returns the fill credit. A fill that meets a
  stale tag word, or lacks the line credit for its read response, is dropped and issued
  again. A fill that lacks tag-buffer room holds back requests as well, so the following
  idle cycles drain the buffer.
- **Victim reads.** The access that evicts a dirty line reads it at its own stage 4. The
  way's pending writes are merged into the data at stage 5 and then retired, and the
  write-back buffer loads at edge 6. A clean victim needs no data access. The victim's tag
  stays valid until the fill pass installs the new line, and a request that hits that way
  replays until then.
- **Full-line writes.** A write with every enable high that misses uses no tracker, no
  staging register and no DRAM read. It installs its line dirty through the tag-update
  buffer at commit. Over a clean victim its data is written at stage 4, as for a full write
  hit. Over a dirty victim the access reads the victim out, and the 8 words of the line go
  to the pending writes of the 8 columns, so the write replays unless every column has
  room.
- **Partial writes.** A column whose 8 enables are all high is written at stage 4. A column
  with some enables high is read at stage 4, merged at stage 6 and becomes a pending
  write. Columns with no enable are left alone.
- **Atomics.** In a one-a-cycle stream to one word every atomic after the first skips its
  macro read. The word's single pending entry is rewritten every cycle and drains whenever
  its column is free.

Pending writes
~~~~~~~~~~~~~~

Each macro column has two entries of {set, way, 64-bit word}, written at edge 6. They hold
descriptor results, merged partial words, and the words of a full-line write miss over a
dirty victim. A way has at most one entry in a column, and a new result for the way
overwrites it. An entry is the newest copy of its word:

- Every data access merges the entry of its way as its data register loads. The match is
  taken in the cycle before that edge, so an entry that drains into its macro at the edge is
  still merged. The result of the request one ahead has not yet reached the entries and is
  taken from the update register at stage 6.
- A write of a whole word at stage 4 retires the word's entry at the same edge. An eviction
  or invalidate retires the way's entries at stage 5, and for a dirty line they are first
  merged into the write-back data. A clean merges them and leaves them to drain.
- A column drains one entry a cycle into its macro whenever the access at stage 4 does not
  use that column of the entry's group. No other client uses free slots.
- A writer replays (hazard 8) when a column would need a third entry, counting the entries
  and every writer between stage 3 and the buffer. Overwriting the way's own entry needs no
  room.

Victim choice and parity
~~~~~~~~~~~~~~~~~~~~~~~~

Each set has a 7-bit tree pseudo-LRU in registers, cleared by the sweep. Hits, allocations,
full-line write misses and fills update it, and maintenance does not. The new row is built
from the row read at stage 2, so an update by the request just ahead to the same set can be
lost, which only affects the choice of victim. The victim is the first way that is neither
valid nor waiting for a fill. Failing that, it is the pseudo-LRU way among the ways that are
neither locked nor waiting, and the tree walk turns away from a subtree that has none. The
parity bit of a way makes its 32 bits even. A way with a parity error is treated as invalid,
so it is the first to be replaced, and each request that goes ahead in its set counts the
error.


Latency
-------

Edge 0 is the edge at which the west port register takes the request. The request reaches
its column through the route register and the request banks, spends 7 cycles in the slice
and leaves through the response banks east of it.

.. list-table::
   :header-rows: 1

   * - column
     - route register
     - request banks 1 to 3
     - ``S0``
     - slice output
     - response banks
     - east port register
   * - 0
     - 1
     -
     - 2
     - 9
     - 10, 11, 12, 13
     - 13
   * - 1
     - 1
     - 2
     - 3
     - 10
     - 11, 12, 13
     - 13
   * - 2
     - 1
     - 2, 3
     - 4
     - 11
     - 12, 13
     - 13
   * - 3
     - 1
     - 2, 3, 4
     - 5
     - 12
     - 13
     - 13

A slice in column k is reached at edge k + 2 and its output register loads at edge k + 9.
The response then passes 4 - k banks, the last being the east port register, so every read
hit and every descriptor response takes 13 cycles. Each spine hop is one column of about
214 um.


Queues and credits
------------------

Each queue is as deep as the round trip of its credit needs for the rate asked of it.

- **Input queues.** A credit returns when its request commits at stage 3. The slice's
  credit pulse leaves its output register 4 cycles after ``S0``, passes one register in the
  request bank of its column and one in every bank west of it, and is then counted at
  ingress. For a column 3 slice a request leaves the route register in the cycle that ends
  at edge 2, reaches ``S0`` at edge 5 and commits at edge 8. The pulse leaves the slice at
  edge 9, passes request banks 3, 2 and 1 at edges 10 to 12 and is counted at edge 13, so
  the credit is used again in the cycle that ends at edge 14. The round trip is therefore
  2k + 6 cycles for column k, 6 for column 0 and 12 for column 3. Back-to-back descriptor
  operations to one word go to one slice at one a cycle, so the descriptor queue has 12
  entries. Writes and reads are spread over eight slices. At 0.9 a cycle a slice receives
  0.11 a cycle on each bus, 1.35 requests in a 12-cycle round trip on average, and the
  chance of more than six is about 5 in 10,000. Six entries each therefore hold the block
  rate, and a single stream on one bus to one slice in column k runs at 6 / (6 + 2k) a
  cycle, 0.5 in column 3.
- **Response credits.** The slice takes a response credit when a request goes ahead at
  stage 3. The response leaves the output register four cycles later, its bank sends it in
  the next cycle (an empty FIFO is bypassed), and the bank's registered credit pulse
  reaches the slice's counter one cycle after that. The credit is used again 7 cycles after
  it was taken. Eight descriptor credits keep an atomic stream at one a cycle with one to
  spare. Line responses have 2 credits, so one slice can send 2 line responses in 7 cycles
  (0.29 a cycle) against the 0.11 a cycle of reads that it carries at the block rate. The
  line credits were cut from 4 to 2 after the first synthesis of the top, because each line
  entry costs 530 flops in every bank (see planned cell counts). Under contention at the
  east port the round trip grows, and the ``workload`` run measures what is left.
- **Miss credits.** Each slice holds 2 read-request credits and 2 write-back beat credits
  (one line) in its miss bank, and the top holds one fill credit per slice for its fill
  staging register. The write-back credits were cut from 4 to 2 beats for the same
  reason as the line credits.

.. list-table::
   :header-rows: 1

   * - queue or buffer
     - entries
     - round trip (cycles)
   * - write input queue
     - 6
     - 6, 8, 10, 12 (columns 0 to 3)
   * - read input queue
     - 6
     - 6, 8, 10, 12
   * - descriptor input queue
     - 12
     - 6, 8, 10, 12
   * - order queue
     - 32 (the next power of two above 24)
     -
   * - line response FIFO (per slice)
     - 2
     - 7
   * - descriptor response FIFO (per slice)
     - 8
     - 7
   * - tag-update buffer
     - 4
     -
   * - pending writes
     - 2 per column
     -
   * - miss read requests (per slice)
     - 2
     -
   * - miss write-back beats (per slice)
     - 2
     -
   * - fill staging (per slice)
     - 1 line
     -


Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - rate
   * - accesses to one slice, the pipeline's issue limit
     - one access a cycle
   * - writes and descriptor operations to resident lines of one slice
     - 0.91 to 0.96 accesses a cycle, with the lines drawn
   * - descriptor operations to random words of one slice
     - 0.71 to 0.81 a cycle, with the lines drawn
   * - writes, descriptor operations and reads to resident lines of one slice
     - 0.64 accesses a cycle (0.21 each), held by the line response credits
   * - writes and reads to resident lines of one slice
     - 0.44 accesses a cycle (0.22 each), held by the line response credits
   * - allocating writes, or first writes to clean lines, to one slice
     - one every two cycles (tag macro slots)
   * - the same to one set
     - less, because each tag update replays the next two requests of its set
   * - atomics to one word (column 3 slice, the worst)
     - one a cycle
   * - a stream on one bus to one slice in column k
     - at most 6 / (6 + 2k) a cycle (input credits), 0.5 in column 3
   * - line responses of one slice
     - at most 2 in 7 cycles (line response credits)
   * - uniform writes and reads to all eight slices, working set resident
     - at least 0.9 writes and 0.9 reads a cycle
   * - misses, uniform, with a 100-cycle DRAM
     - at least 0.19 lines a cycle

A slice reaches the pipeline's rate of one access a cycle only when its load has no line
reads. On one bus it reaches it with writes into column 0 and with atomics to one word. The
mixed rows offer a request on every west bus in every cycle, to one slice in any column,
with eight or five slices. A slice's line reads are held to 2 in 7 cycles by its two line
response credits, and a read that waits for a credit holds every younger request of its
slice. A request that waits on another unit (a partial write or descriptor miss waiting for
its fill, a miss waiting for a B) holds every younger request of its slice, because issue
is in order.

The block rate rests on the spine. One write and one read enter each cycle on their own
buses, and the east port sends one response a cycle, so 0.9 reads a cycle leave a tenth of
the response port for descriptor responses. A slice sees about 0.23 accesses a cycle at
that load, well below its own limit. The 0.9 + 0.9 figure is measured on a working set
that is resident in the cache after warm-up, because misses are bound by the trackers (see
below).


Miss handling
-------------

.. code-block:: text

   slice                       top (miss banks, AXI4 master)       DRAM controller
   stage 3: miss, tracker  ---> read request buffer  ---> AR     --->
   stage 4: dirty victim   ---> write-back beats     ---> AW + W --->
                                capture register      <--- R
   fill staging  <--- 2 fill beats (with a fill credit)
   fill pass: issue, tag install, group write, read response
   write-back tracker freed  <--- B pulse (in order per slice)

- Each slice has 4 miss trackers, one fill staging register, 2 write-back data buffers
  (freed when their second beat leaves the slice) and 8 write-back address trackers (held
  until B). A tracker sends its read request as soon as it has a miss read credit,
  whatever the write-backs do.
- A read miss does not block. It commits, its tracker keeps the read's tag, and the
  response leaves with the fill's pass through the pipeline. A full-line write miss
  installs its line at commit without a tracker or a DRAM read. A partial write miss and a
  descriptor miss allocate a fill, stay in their queue and replay until the fill is
  installed, and then run as hits.
- A request to a line with a pending fill waits and replays. A miss to a line with a
  write-back outstanding, maintenance and full-line writes included, waits for its B,
  because AXI4 does not order a read after a write. The message model serves such a miss
  from the newest write-back buffer while that buffer holds the data, and waits for B
  otherwise, so the slice takes the second path always and the interface leaves both open.
- A fill is written into its way only after that way's dirty victim has been read. The
  evicting access reads the victim at its stage 4, before its tracker can send the read.
- Write-back buffers send their lines in load order as two beats each. Write-backs leave on
  AW and W in the order of their allocation under the slice's one write ID, and each B
  retires the oldest, so two write-backs of one line complete in order.
- A line whose R beat had an error response is not installed, and the fill pass writes its
  way invalid. The read whose miss fetched it returns the data as it came with status
  bit 0. A descriptor operation or partial write that allocated the fill completes without
  effect the next time it reaches stage 3 (the descriptor is answered with data 0 and
  status bit 0). ``ERROR[0]`` is set. A failing address therefore never holds the in-order
  issue, and any other request to the line misses again and retries DRAM.

The miss rate is bound by the 32 trackers of the block. A tracker is held for the DRAM
latency plus about 20 cycles of the path through the miss banks, the AXI4 port registers,
the fill banks and the staging register, so with a 100-cycle DRAM 32 / 120 = 0.27 lines a
cycle can be outstanding. When a slice's trackers are full its misses replay, fill its read
queue and stop the read bus at ingress, and a queue model of that gives about 0.22. The R
port takes at most one line in three cycles, which is above both. The specification's
figure is at least 0.19 lines a cycle (bench figure ``miss_lines_per_cycle``), with a DRAM
model that answers every read 100 cycles after its AR and limits nothing else.

The figure depends on the draw of the miss stream, because uniform addresses bunch the
misses of one slice at times and its trackers then hold the read bus. It holds for the
``miss`` run over seeds 1 to 20 (``tb/miss_rate.sh``), which gave 0.194 lines a cycle at
the lowest and 0.206 on average. Seven of those draws fall below 0.2, so 0.2 is met on
average but not by every draw.


Locking
-------

A line installed for a request inside an enabled lock range gets its lock bit, unless its
set already holds ``CONFIG.lock_limit`` locked ways (at most 7). The limit is checked at
install, by the fill pass or by a full-line write miss, and a line over the limit is
installed unlocked and counted by ``LOCK_OVERFLOW``. The victim choice never takes a
locked way, so with the limit at 7 every set keeps one replaceable way. A set whose
replaceable ways all wait for fills has no victim, and the request replays until one is
free. Unlock and invalidate clear the lock bit, and a core reset clears them all.


Protocol rules
--------------

The ordering and replay rules were checked in two Murphi models before the slice RTL was
written (``make model``), at one set of two ways and the fewest lines at which requests
collide. One model covers the messages between a slice and DRAM, the other the ingress
route stage and the slice pipeline cycle by cycle. Both pass without being cut down, and
``doc/models.rst`` lists what each leaves out. The rules below are those the models forced,
with the form that the RTL gives them, and each counterexample is a testbench case.

- **Ingress.** A route register sends only with a credit and when no older request to its
  slice is left in ingress on another bus. An older request leaving in the same cycle from
  an earlier bus in write, descriptor, read order does not hold it.
- **Tag macro written under a lookup.** A lookup must see an update whose buffer entry
  drains into the macro after the macro was read. The RTL forwards from the entries valid
  in the cycle after the read, which still include the draining one (see the tag-update
  buffer above). The model loads the written word into the stage 2 tag register instead.
  Both give the lookup the new word.
- **Tag of a miss.** The model writes the new tag (valid clear) at commit. The RTL leaves
  the victim's tag until the fill pass and marks the way busy through its tracker, so
  requests to either line replay until the fill. A fill takes its tag word from the set's
  buffer entry, else from the macro. Because a fill is a pass of its own, it updates the
  buffer at stage 3 like a request, and a fill or request that read the set before the
  other's update is dropped or replayed as stale.
- **Pending writes.** The newest copy of a word is taken in the order update register,
  pending entry, macro. A pending write that lands in its macro while a younger access of
  the word is between stages 4 and 6 must still reach that access. The RTL takes the merge
  match in the cycle before the data register loads, keeps drains off the columns of the
  access at stage 4, and lets an atomic skip its read only when its word comes from the
  update register or from an entry that cannot drain before the merge.
- **Writes after descriptor results.** The model replays a line write while a descriptor
  result of its line is in stages 4 to 6 or in the buffer, because superseding only the
  buffer entries misses results still in stages 5 and 6. The RTL replays a write of whole
  words, a clean, an invalidate and an eviction while one of the two requests ahead (at
  stages 4 and 5) will add a pending write to the way. A result one stage further on is in
  the buffer by then, and the write retires it at edge 4, where it writes the macro.
  Evictions and invalidates of a dirty line merge the entries into the write-back data
  before retiring them, and a partial write merges them into its own result.
- **Pending-write room.** The model reserves an entry at commit. The RTL counts entries and
  writers in flight at stage 3 and replays a writer that would need a third entry in a
  column.
- **Full-line write miss.** The model takes a tracker and the fill staging register and
  writes the data as the fill. The RTL installs the line at commit and writes its data at
  stage 4, or through the pending writes over a dirty victim. The message model does not
  cover this form, and the ``ordering`` run does.
- **Replay.** A replay flushes stages 1 to 3, and issue restarts at the oldest queue
  entry in the next cycle. Credits return at commit.
- **Maintenance.** A clean or invalidate of a line with a pending fill waits for the fill.
  A clean of a dirty line takes a write-back tracker and buffer like an eviction.


Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline follows from its macro area, its cell area and the 62% starting
utilization.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - data macros, 16 x 16.72 x 42.0 um
     - 11,235.8 um2
   * - tag macro, 33.25 x 46.8 um
     - 1,556.1 um2
   * - cells, queues included (estimate)
     - 6,000 um2
   * - outline at 62% utilization
     - 30,300 um2
   * - outline, 204 x 148.5 um
     - 30,294 um2
   * - cells at the first synthesis, counted with scan flops
     - 8,802 um2
   * - core at 62% utilization, same shape
     - 218.75 x 159.30 um
   * - slice as placed (final RTL), at 64% utilization
     - 221.67 x 162.0 um

Width and height were planned from the top's 2:1 outline. Four slices, three channels and
two ends made the die width 4w + 42 um, and two slices, a 120 um spine and two edges its
height 2h + 132 um, so 2:1 asked for w = h + 55.5 um, and wh = 30,300 um2 gave
204 x 148.5 um. With the spine at 123.66 um (below) the height binds, and the west and
east ends take what the width leaves. The flow derives
the outline again from each synthesis, counting every flop at the size of its scan twin
and keeping the planned shape of 204 to 148.5. The first synthesis gave 218.75 x 159.30
um. The die then follows from the width of the slice columns, at about 918 x 459 um. The
final RTL is placed at 221.67 x 162.0 um, and the top's flow takes the slice size from the
slice abstract.

The slice is drawn here in its north-row orientation (R0), with the port edge at the bottom
facing the spine.

- **Macro array.** The 16 data macros form 8 columns along the top edge, away from the
  spine. Each column is group 0 above group 1, 84 um tall, and column k holds line bits
  64k to 64k+63, so the 512-bit gather stays inside each column. The macros' pins are all
  on their left edge (M4), so the columns pair up face to face, the left one MY and the
  right one R0, around a shared pin channel.
- **Pin channels.** Each channel holds the data registers and group select of its two
  columns (128 flops), the write data and address drivers of four macros, and room for the
  hold buffers that the macro inputs need. Its 556 macro pins along 84 um reach the rest
  of the slice over about 400 vertical wires on M3 and M5. A channel needs at least 15 um
  of rows between its two 1.08 um halos, or its rows get no well taps, so it is at least
  17.2 um wide. Its 680 tracks on M3 and M5 then carry the wires at under 60%, and M5 over
  the macros adds more. The pairs stand back to back, so the array needs
  8 x 16.72 + 4 x 17.2 = 202.5 um, which the planned 204 um holds. The wider core of the
  first synthesis gives every channel 21.2 um.
- **Centre band.** The band between the array and the port edge holds the tag macro,
  centred under the array and placed R0 with a 5.4 um gap above it for the tag register,
  the hit registers, the issue logic and the descriptor update cluster. Under the tag
  macro a band of at least 10.8 um is left for the port logic. The height needed is
  2 x 42 + 1.08 + 5.4 + 46.8 + 10.8 = 148.1 um, inside the planned 148.5 um.
- **Port edge.** ``S0``, the input queues and the output register stand along the bottom
  edge. About 2,110 pins stand on that edge on M3 and M5, the 1,140 inputs on its west
  half and the 970 outputs on its east half. Each half offers 4,958 tracks on the two
  layers, so the pins take about half of every second track.

The slice routes on M1 to M6. M5 and M6 cross the macros, which block only M1 to M4.

Top outline
~~~~~~~~~~~

The top is a 2:1 rectangle, long from west to east. The slices stand in two rows of four
with 10 um plain channels between them (at most 12 um are allowed). The north row is
placed R0 and the south row MX, so that every slice's port edge faces the spine between
the rows. In each column the request bank sits in the west part of the spine, under the
slices' input pins, and the response bank in the east part, under their output pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - die height, 6.2 + 148.5 + 123.7 + 148.5 + 6.2 um, rounded to rows
     - 433.08 um
   * - die width, twice the height
     - 866.16 um
   * - west and east ends, what the width leaves beside 4 x 204.12 + 3 x 10.15 um
     - 9.5 um each
   * - spine height
     - 123.66 um

The spine carries one copy of every bus at any cut. The widest cut is near the centre:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - wires at a cut of the spine
     - count
   * - request buses (write 615, read 55, descriptor 189) and input credit returns
     - 884
   * - response stream
     - 532
   * - miss requests, write-back beats, fills, B responses and their credits
     - 615
   * - register bus, event sums, ready flags, scan and resets
     - about 220
   * - total
     - about 2,250

The horizontal layers of the spine are M4 (48 nm pitch) and M6 (64 nm), 36.5 tracks a
micron together. We keep the through wires to half of them, to leave the rest for the
banks' own wiring and the M6 straps, so the spine needs 2,250 / (0.5 x 36.5) = 123.4 um,
which the rows round to 123.66 um (4,500 tracks). M2 is left to the cells. The height
binds, so the die is made exactly twice as wide as it is high, and the west and east ends
take what is left.

As built, the four slice columns set the width (929.88 um), so the 2:1 die is 464.94 um high
and leaves more height than the spine's wires need. The spine keeps what its 3,150 wires at
the widest cut need in whole rows (125.28 um), and the rest goes to the north margin, which
is 9.45 um high. The top's cells stand in three places:

- the spine, 115,573 um2 of rows;
- a band of the north margin 300 um wide over the central slices, which holds the AXI4
  port registers (R capture, ``m_axi_rready``, B, and the AW, W and AR output registers with
  their valid bits), their port buffers and the few gates between a north input and them;
- the central south channel between the south slices of columns 1 and 2, which holds the
  clock trunk's buffers from the south pins up to the spine.

Every north input then reaches only a register in the margin, and every signal between the
margin and the spine runs from a register to a register, so the port's 400 ps outside
leaves its register a wire of a few microns.

Pins:

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - edge
     - ports
     - pins
     - placement
   * - west
     - ``req_*``
     - 863
     - inside the spine's height at its west end, on M4 and M6 (20% of the tracks)
   * - east
     - ``rsp_*``
     - 532
     - inside the spine's height at its east end, on M4 and M6
   * - north
     - ``m_axi_*``
     - 1,230
     - over the central slices (columns 1 and 2), on M7 (19% of its tracks there)
   * - south
     - ``s_axil_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``clk``,
       ``lite_clk``, ``rst_n``, ``lite_rst_n``
     - 532
     - along the whole edge, on M7, each scan chain's pins under what the chain reaches;
       the clocks and resets in the middle of the central channel, 0.256 um apart

North and south ports reach the spine over the slices on M7, the top's only routing layer
above them. The top routes on M1 to M7, and M8 and M9 carry power.

Port budgets
~~~~~~~~~~~~

Each edge's delay applies to both directions of its ports, so ``req_*_ready`` gets the west
figure and ``rsp_ready`` the east one. With 22 ps of setup uncertainty the time left inside
the block is:

.. list-table::
   :header-rows: 1

   * - edge
     - budget outside
     - period
     - left inside
     - path inside
   * - west
     - 300 ps
     - 740.7 ps
     - 419 ps
     - pin to port register, under 20 um
   * - east
     - 330 ps
     - 740.7 ps
     - 389 ps
     - east port register to pin, under 100 um
   * - north
     - 400 ps
     - 740.7 ps
     - 319 ps
     - a few um from pin to the port register in the north margin
   * - south
     - 670 ps
     - 1481.5 ps
     - 790 ps
     - 155 um of M7 from pin to the AXI4-Lite slave

The west and east port registers stand next to the point where their wires enter the
spine, and the AXI4 port registers next to their pins in the north margin.


Power grid and IR drop
----------------------

The static drop is at most 2% of the supply on each rail. The two levels' drops add, so
the budget is split as 0.5% inside the slice and 1.5% at the top. At the power corner's
0.70 V these are 3.5 mV and 10.5 mV.

- **Slice.** M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch over the whole slice
  including the macros, and supply pins on the M6 straps. The macros' supply pins are on
  M4 and join the M5 straps. Macro power is counted as 4 mW for each data macro and 6 mW
  for the tag macro, 70 mW a slice (100 mA at 0.70 V), with every macro taken as active.
  The cell power comes from the ``workload`` run's activity (to be recorded from the
  slice's power and IR-drop analysis at sign-off).
- **Top.** M5 and M6 straps in the spine at the slice's pitch, M7 straps every 10.8 um over
  the whole die, which land on the slices' M6 supply pins, and an M8 and M9 mesh of 1.6 um
  straps every 8 um. Bumps stand on a 32 um grid with VDD and VSS alternating, and each
  16 um pad covers two M9 straps of its net. The sign-off takes points on those straps as
  the power sources. The eight slices' macros alone draw 560 mW (about 800 mA at 0.70 V),
  and the top's static drop at its whole sign-off (third pass, runs/top_route.rst) is 0.95%
  on VDD and 0.92% on VSS, against the 1.5% that the top may take (its ir check, fed over
  the 116 M9 pin shapes of each rail). With each slice's 151.9 mW from the slice's own
  run, which that check hands to the grid at the slice's centre, it reads 6.17% on VDD and
  6.13% on VSS there on the eleventh pass (runs/eleventh_pass.rst, Whole runs of both levels
  in one build), an open 'tool:' row of ``signoff/pending``; ``make check-ir``, which
  spreads that current over the vias into the slices' pins, reads 0.71% and 0.75% at the
  worst slice pin. The rows of the north margin's band and of
  the central south channel get the same rails, M5 straps every 5.4 um and the M6 and M7
  straps above them, stacked to the mesh, so the AXI4 port registers and the trunk's
  buffers are fed from above and not from the ends of their rails.


Clock tree
----------

``clk`` and ``lite_clk`` enter at the centre of the south edge, in the channel between the
south slices of columns 1 and 2, with the resets beside them. The trunk is built by script
before the tree builder runs: its BUFx16f cells are placed by position, and its wires are
twice as wide and twice as spaced as the layers' own, on M6 and M7 alone.

- ``trunk_entry`` at the pin and ``trunk_channel`` halfway up drive the channel's 232 um of
  M7 to the middle of the spine.
- There the H-tree splits on M6: 232 um to a half tap between columns 0 and 1 and another
  between columns 2 and 3, then 116 um to a tap at the centre of each column.
- Each column tap drives the tree of the column's spine registers and clock gates, and a
  slice tap beside it that drives the clock pins of the column's two slices, 62 um above
  and below. A path between a slice and the spine therefore shares its clock down to the
  column tap.
- A branch of 229 um of M7 climbs the central north channel to a tap in the north margin,
  which clocks the AXI4 port registers.
- ``lite_clk`` takes a path of the same cells and the same lengths of wire (two 116 um
  pieces of M7, 232 um of M6 out along the spine and 116 um back to a tap near the
  AXI4-Lite slave), so that its delay scales with ``clk``'s across corners. Balanced by a
  chain of cells alone, the first pass had it 70 ps late at SS and 18 ps at FF.

The tree builder then works below the taps and the clock gates alone, aimed at 70 ps of
slew at SS on the register clock pins (about 45 ps at TT, against sign-off's 60 ps), and a
second run rebuilds the trees above the gates once they see the delay behind the gates.
Every branch is then padded at SS. In each column the spine registers and the slices'
registers meet first, with a chain of buffers below the column tap on the earlier side. The
slices' registers lie one slice insertion delay behind their pins, taken midway between the
view's shortest and longest clock tree path (196.6 ps at SS), where the slice's port
registers lie. Then every tap meets the latest with a chain ahead of it, which in a column
is common to the slices and the spine. The clock gates are built as ICGx5, and a gate whose
registers lie early gets buffers ahead of it. The regions that placed the banks and the
AXI4 port registers are dissolved before the tree, since they would fence out every tree
and hold buffer.

Measured on the routed top (fourth pass, runs/top_clock.rst): registers arrive from 499.9
to 531.7 ps at SS (mean 513.2 ps) and 324.0 to 353.1 ps at FF, port registers within
28.9 ps of one another, and ``lite_clk``'s registers 2.0 ps after ``clk``'s at SS and 2.6 ps
at FF. The mean misses the aim of about 450 ps because the trunk's wires have the least
width: the kit's width table for M6 and M7 allows nothing between 32 nm and 160 nm, and a
rule of twice the width was written as tapered wire of the least width, so only the
double spacing stands. The half taps, which drive four loads over 232 um, are the slowest
stage (about 100 ps each at SS). Setup and hold are met at every corner in functional
mode in sign-off's timing, with about 8,800 hold cells where the first pass took 43,400.

Repair at the top runs without the crosstalk noise repair, for which no limit
of this specification asks: at global route they had put 47,700 buffers into the nets to
and over the slices, and the spine could not be routed. Slew, capacitance and fanout limits
are kept. The kit's delay cells serve hold repair alone.


Slice clock tree
~~~~~~~~~~~~~~~~

A path between a slice and the spine carries the 5% derates on the slice's tree, which it
shares with nothing, so every picosecond of the slice's insertion delay also costs the top.
The first tree was the tree builder's own from the pin and took 347.7 ps at SS. We now build
a trunk first:

- A BUFx16f at the clock pin, in the centre of the port edge, drives a trunk of double
  width and double spacing on M5 and M6 straight up the slice's axis, over the tag macro.
- The trunk has two taps, BUFx16f as well: one just below the tag macro for the logic along
  the port edge, and one in the gap between the tag macro and the data macros for the
  array. Every clock sink goes to the tap nearer to it in height, and a clock gate counts
  at the mean height of its registers.
- Every clock gate is an ICGx4. A gate of up to 16 registers starts at their centre, a
  larger one beside its tap, and the tree builder may move it along its branch.
- The tree builder works below the taps, with a skew limit of 25 ps and leaves aimed at
  55 ps of slew at SS.
- Trunk, taps, gates and tree buffers are SLVT, about 1,060 cells or 1.8% of the slice.
- The clock port's driving cell is not buffered inside the slice, since the top's column
  tap drives the pin.

The SRAM clock pins hang on the register tree, not on a separate macro tree, so that the
macros and the registers around them are clocked together, and the tree stage stops when
one is more than 25 ps from the register mean.

The routed slice's timing views give these clock tree paths (runs/slice_clock.rst), which
the top's tree is balanced to:

.. list-table::
   :header-rows: 1

   * - corner
     - shortest
     - longest
   * - SS
     - 174.5 ps
     - 218.7 ps
   * - TT
     - 136.8 ps
     - 172.3 ps
   * - FF
     - 116.7 ps
     - 149.3 ps

Registers at SS arrive from 191.1 to 225.3 ps in the layout tool's extraction (mean
205.9 ps), and the port registers from 193.8 to 216.3 ps.


Test
----

- Full scan with ASAP7 SDFH flops, which have only a QN output, so the chains invert.
- Each clock domain has chains of its own, so no lockup latch is needed. A slice has 20
  chains (``SLICE_SCAN_CHAINS``), the top's ``clk`` domain 48 and the ``lite_clk`` domain
  2. Every chain holds at most 1,000 flops. The slice's 17,373 flops give about 870 a
  chain, and the top's chains are stitched by location, west to east in the spine. The
  slices' chains come out to top ports. ``scan_in`` and ``scan_out`` bit ``20s + j`` is
  chain j of slice s, bits ``20 NUM_SLICES`` and up are the top's ``clk`` chains, and the
  last two are the ``lite_clk`` chains (210 bits for eight slices).
- Clock gates are ICG cells behind the ``pbc_clock_gate`` wrapper, with ``scan_en`` on
  their test enable, so every register shifts.
- In test mode the reset synchronizers pass the reset pins straight through. Their flops
  with an asynchronous clear have no scan twin and stay out of the chains, and no chain
  ends on a synchronizer's first stage.
- Capture runs at the shift clock. The ``shift`` mode leaves ``scan_en`` free and times
  it as an input at the shift period, so its tree to every SE pin and clock-gate test
  enable is checked for the fall before a capture edge (setup) and the rise after it
  (hold), and the capture cycle's data paths are timed at the shift period. The ``func``
  mode holds ``scan_en`` low.
- In shift mode the reset pins reach the synchronizers' asynchronous clears and, through
  the bypass, the reset trees, with no minimum input delay. The layout's other stages time
  the functional constraints, which cut both pins for hold, so a stage of the top after the
  clock tree times the shift constraints and pads their hold and removal misses
  (runs/top_signoff.rst). No removal check is cut.

A scan shift simulation flushes every chain of both levels.


Threshold voltage
-----------------

Cells come from the LVT and SLVT libraries. LVT is the default, and SLVT is used where
timing needs it, mainly on the descriptor loop, the SRAM read and write paths and the
spine hops. SLVT stays at or below 35% of the cells at each level, measured on the final
netlist of each.


Planned cell counts
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - planned instances
     - synthesis
     - flops
     - SLVT
   * - slice, each, first synthesis
     - 34,000
     - 42,191
     - 17,154
     - 6.7%
   * - slice, each, final RTL
     -
     - 43,759
     - 17,373
     - 18.6%
   * - slice, each, placed
     -
     - 49,080
     -
     - 10.7%
   * - top, own cells, first synthesis
     - 30,000
     - 104,008
     - 49,716
     - 8.5%
   * - top, own cells, 2 line and 2 write-back credits
     -
     - 85,888 (64,288 without inverters and buffers)
     - 35,762
     - (to be recorded by the top's synthesis run)
   * - block, with 8 slices
     - 302,000 and 136 macros
     - 435,960 and 136 macros (first synthesis 441,536)
     -
     -

The plan had a slice at about 16,000 flops, 11,000 logic cells and up to 7,000 hold
buffers, and the slice came out close to it (17,154 flops, 7,552 um2 of cells, 8,802 um2
with scan flops). The final RTL adds about 1,600 cells, and placement adds repair and
buffering up to 49,080 cells at 64% utilization, with no negative slack (WNS 0) at
placement.

The top's plan of 30,000 was the figure we trusted least, and the first synthesis gave
104,008 cells, most of them the flops of the response and miss bank FIFOs (8 x (4 x 530 +
8 x 82) bits of response FIFOs alone). That is above the 90,000 cells that the top's
sign-off configuration allows a synthesized netlist (1.5 times its planned 60,000), so the
line response credits went from 4 to 2 and the write-back beat credits from 4 to 2. That
removes 8,480 and 4,704 flops, and the top then synthesizes to 85,888 cells. ASAP7 flops
have only a QN output, so most registers bring an inverter, and without inverters and
buffers the top has 64,288 cells, near its planned 60,000. We keep ``NUM_SLICES`` at 8 and
correct the plan to the recorded counts, padding and cutting nothing.


Verification
------------

The reference model and this specification come before the RTL. The self-checking top-level
testbench is written from the specification and tests the slices where they stand. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content and figures
   * - ``workload``
     - saturated uniform writes and reads over a resident working set of 8 slices, with
       ``line_writes_per_cycle`` and ``line_reads_per_cycle`` at least 0.9, and the
       activity for power
   * - ``latency``
     - single read hits and descriptor hits in every column, with
       ``read_hit_latency_cycles`` and ``descriptor_latency_cycles`` at most 13
   * - ``atomic``
     - back-to-back updates to one word in a column 3 slice, with
       ``atomic_interval_cycles`` at most 1
   * - ``miss``
     - uniform misses with a 100-cycle DRAM model, with ``miss_lines_per_cycle`` at least
       0.19
   * - ``ordering``
     - every case of the ordering table in the interface specification
   * - ``registers``
     - register map, lock ranges, maintenance and counters
   * - ``deadlock``
     - a DRAM model with a short read queue that holds ARREADY low until R drains, read
       misses that must finish during a one-a-cycle atomic stream to their slice, and a
       clean while a descriptor stream to another slice fills the descriptor bus
   * - ``reset_core``, ``reset_lite``, ``reset_both``
     - each reset at its minimum length, in mid-traffic, in each cycle of a register
       transfer, and an access in the first cycle with ready high
   * - ``random``
     - random mixed traffic against the reference model

Our own scripts cover a scan shift through every chain, a four-state reset simulation in
which no control output is unknown after reset, flat timing of the whole block, the
withdrawn-shape check, the SLVT share, and the floorplan and scan targets.


RTL freeze
----------

The RTL is frozen at commit ``88616b7`` (the last change to ``rtl/``). From there on an RTL
change needs a reason from a report, a review row or a failing test, and names it in its
commit.
