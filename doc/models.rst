Protocol models
===============

The ordering and replay rules of the slice are checked in two Murphi models before the
slice RTL is written. Both work at the smallest size at which requests collide: one set,
two ways and two lines. ``models/protocol/pbc_messages.m`` holds the messages between a
slice and DRAM. ``models/protocol/pbc_pipeline.m`` holds the ingress route stage and the
slice pipeline, cycle by cycle. ``make -C models/protocol`` generates each verifier with
Rumur, compiles it with ``cc -O2 -mcx16 -pthread``, runs it on two threads with a limit of
300 s, and fails on any error or time-out. It then runs the planted faults listed below,
each of which must fail. The build goes to ``build/models/``. The models run outside CI.

Each model checks four things:

- data: every read and descriptor response equals a sequential reference of the accepted
  requests, and the cache and DRAM image agree with that reference,
- ownership: a line is held by at most one way, has at most one fill, and its newest copy
  has one owner,
- order: write-backs of one line land in DRAM in their order,
- deadlock: a state with no move is an error, and the message model also proves that every
  request and write-back can complete from every state.

Idle fields are undefined, so that an empty entry has exactly one state.

Message model
-------------

The slice commits the request at the head of its order queue in one step, which is either a
hit, a miss or a wait. A read miss and a full-line write miss leave the head at commit. A
descriptor miss stays at the head and replays as a hit after its fill. The DRAM controller
is modelled apart from the slice. It takes AR and W, reads its image for a read at any
time, returns R in any order across read IDs and with or without an error, and completes
writes in order within one write ID and in any order across IDs. A message that the state of
its receiver does not expect (an R for a tracker that is not waiting, a B with no write-back
on its ID, an AR on a busy read ID) is an error.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - item
     - model
     - design
   * - lines
     - 2 read and written, 1 only read so that misses evict
     - any
   * - ways, sets
     - 2, 1
     - 8, 64
   * - miss trackers
     - 2
     - 4
   * - write-back buffers, write-back trackers
     - 2, 3
     - 2, 8
   * - fill staging registers
     - 1
     - 1
   * - requests
     - read, line write, descriptor, clean
     - and partial write, invalidate, unlock
   * - writes per line
     - 2
     - any

The model reaches every collision named in the plan. Cover properties confirm two
write-backs of one line outstanding, a write-back and a refill of one line outstanding, a
miss that waits for B, two fills outstanding at DRAM, a read served while its write-back is
outstanding, a miss filled from a write-back buffer, and a failed fill that completes its
descriptor.

Pipeline model
--------------

One rule is one clock cycle, and every register takes its value from the start of the
cycle. Three ingress buses each have a port register and a route register and feed two
slices. Slice A is modelled in full and slice B is a sink with one write credit that it
returns at any time, so that a write to slice B can hold the write route register. The
slice has its order queue, stages 1 to 3 as the oldest queue entries with the tag register
at stages 2 and 3, the tag macro and a tag-update buffer, stages 4 to 6 of the data path,
one data macro column with its pending-write buffer, miss trackers, the fill staging
register and a write-back tracker. Stage 1 reads the tag macro, stage 3 decides hit, hazard
and commit, stage 4 reads or writes the data macro, and stage 6 merges pending writes,
updates a descriptor word and checks the response. Fills, pending writes and write-back
reads use the data macro only in a cycle in which stage 4 leaves their way free.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - item
     - model
     - design
   * - slices
     - 2 (A in full, B as a credit sink)
     - 8
   * - credits of slice A (write, descriptor, read)
     - 1, 2, 1
     - 6, 12, 6
   * - lines, ways, sets
     - 2, 2, 1
     - any, 8, 64
   * - line width
     - one 64-bit word (one macro column)
     - 8 words
   * - ways per data group
     - 1
     - 4
   * - pending writes per column
     - 2
     - 2
   * - miss trackers, write-back trackers
     - 2, 1
     - 4, 8
   * - requests per run, writes per line
     - 4, 3
     - any

A run ends when every request has completed and the slice has drained, and then starts
again from reset. Rumur's stuttering check therefore finds exactly the states that cannot
move. Covers confirm a read that waits for an older write held behind a stalled write to
slice B, two requests to slice A leaving ingress in one cycle, a replay on a pending fill, a
line write replaying behind a descriptor result, a tag macro write under a lookup in stage
2, a descriptor taking its word from the previous result, and a pending write landing under
a read in stage 5.

Results
-------

.. list-table:: Runs on two threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``pbc_messages``
     - 550,594
     - 1,922,474
     - 14 s
     - pass, all covers hit
   * - ``pbc_pipeline``
     - 1,942,898
     - 4,330,644
     - 113 s
     - pass, all covers hit

Neither model had to be cut down for time. The pipeline model uses about 130 MB. The whole
``make -C models/protocol``, with the planted faults, takes about 7.5 minutes.

What the models leave out
-------------------------

The message model leaves out:

- the order queue behind its head, because the slice commits in order and the model has no
  timing (the pipeline model covers the queue),
- locks, the locked-way limit and pseudo-LRU (the victim is any invalid way, else any way
  without a pending fill),
- the delay between a write landing in DRAM and its B, which only lengthens waits,
- partial-word writes, which are read, merge and write like a descriptor, and invalidate and
  unlock,
- tag parity, reset, and the credits between the slice and the top.

The pipeline model leaves out:

- the skid entry of each port register (the rule treats it like the port register), the
  request and response banks, and reads and descriptors to slice B,
- conflict evictions, because two lines fit in two ways (the eviction data path is covered
  through invalidate, which reads and writes back the line the same way),
- partial-word writes and all but one macro column, so byte merging is not checked,
- overflow of the tag-update buffer, which holds one entry per set and so never fills at one
  set,
- the update register as a separate register (the newest pending write stands for it),
- response credits, stage 7, and the counter that inserts an idle cycle for a starved fill,
- the DRAM messages (a fill returns the image, and a write-back lands when it is read),
- a livelock that cycles through replays. We argue it away because a replay empties stage 4,
  so pending writes and fills get their slots in the next cycles.

Rules decided
-------------

Writing the models forced the following rules. The specification takes them as written.

Ingress:

- A route register sends only when its slice has a credit for its bus and every older
  request to that slice on another bus (in a port register, skid entry or route register)
  has left ingress. An older request that leaves in the same cycle from a bus earlier in
  write, descriptor, read order does not hold it. One that leaves from a later bus does.

Tag macro and tag-update buffer:

- The tag-update buffer keeps one entry per set. A later update of the set is merged into
  that entry.
- When the buffer writes the tag macro, in a cycle with no lookup, the tag register at stage
  2 takes the written word if it holds a lookup of the same set.
- A miss writes the tag of its way (new line, valid clear) at commit. The miss tracker makes
  every request to the line replay until the fill is written, and the fill then sets valid.
- A fill takes its tag word from the buffer entry of its set, else from the tag macro in a
  cycle with no lookup. A commit and a fill that update one set in the same cycle make one
  entry.

Data path:

- A descriptor reserves its pending-write entry at commit, and replays while the entries in
  use plus the descriptors in stages 4 to 6 fill the buffer.
- Stage 6 takes the newest pending write of the word, else the stage 5 data.
- A pending write that is written to its macro while a younger access of the same word is in
  stage 5 also replaces that word in the stage 5 data register.
- A line write replays at stage 3 while a descriptor result of its line is in stages 4 to 6
  or waits in the pending-write buffer. This replaces the rule that a later write supersedes
  a pending write, which misses results still in stages 5 and 6.
- Clean and invalidate replay at stage 3 while the line has such a result, and while a dirty
  line finds no free write-back tracker.
- A replay flushes stages 1 to 3, and issue restarts at the oldest queue entry in the next
  cycle.

Misses and write-backs:

- A miss to a line with a write-back outstanding is filled from the newest write-back of
  that line while its buffer holds the data. The data is copied into the fill staging
  register at commit and the line is installed clean. While the newest write-back still
  waits for its victim read, or has been sent on W, the miss waits for its B.
- Write-backs are sent on AW and W in the order they were allocated, all with the one write
  ID of the slice, and a B retires the oldest.
- A fill is written into its way only after the dirty victim of that way has been read into
  its write-back buffer.
- A full-line write miss takes a miss tracker and the fill staging register at commit, and
  replays while the staging register is busy. Its data is written as the fill, dirty, with no
  DRAM read.
- A fill that returns with an error is not installed and its way becomes invalid. A read
  waiting for it is answered with the bus-error status. A descriptor that allocated it
  completes without effect and is answered with the bus-error status, so a failing address
  cannot hold the order queue.
- Maintenance of a line with a pending fill waits for the fill. A clean of a dirty line takes
  a write-back tracker and buffer, and replays while none is free.

Counterexamples and bench tests
-------------------------------

The message model passed once its rules were written down, so it gave no counterexample. The
pipeline model gave three while it was written. Each led to a rule above and becomes a bench
test.

.. list-table:: Counterexamples of the pipeline model
   :header-rows: 1

   * - counterexample
     - cycles
     - rule
     - bench test
   * - A tag-update buffer entry was written to the tag macro in the cycle after a lookup had
       read it. At stage 3 the lookup found neither the entry nor the new word, so a
       fetch-and-add allocated from a stale word and lost the way of a pending read miss.
     - 9
     - tag register takes the written word
     - Cache empty. Read line A (miss). Two cycles later a fetch-and-add to line B of the same
       set, then no traffic. Expected: the two lines get different ways, the read returns
       line A from DRAM, the fetch-and-add returns the old word of B, and a later read of B
       returns the old word plus the operand.
   * - A fetch-and-add result was written to its macro after a full-line write of the same
       line that followed it, so the line held the old result.
     - 14
     - line write replays behind a descriptor result
     - Line L resident. Fetch-and-add to word 0 of L and a full-line write of L in the next
       cycle, then a read of L after both. Expected: the fetch-and-add returns the old word,
       and the read returns the line write's data in every word.
   * - A fetch-and-add result was written to its macro between the stage 4 read and the stage
       6 merge of a read that followed it, so the read merged nothing and returned the old
       word.
     - 15
     - landing write replaces the stage 5 word
     - Line L resident, slice otherwise idle. Fetch-and-add to word 0 of L, and two cycles
       later a read of L. Expected: the read returns the incremented word. Repeat with the
       read one and three cycles later.

Planted faults
--------------

Each model was shown to fail. ``make -C models/protocol planted`` builds a copy of a model
with one known fault in ``build/models/``, runs it, and passes only if the named property
fails. The trace length is the number of steps (cycles in the pipeline model) in the
counterexample. It varies by a few steps between runs, because the two threads share the
search.

.. list-table:: Planted faults
   :header-rows: 1

   * - model
     - fault
     - caught by
     - steps
     - bench test
   * - messages
     - each write-back buffer uses its own write ID
     - the owner holds the newest copy
     - 12 to 19
     - Line L dirty. Clean L, write L, clean L again, with a DRAM model that completes writes
       of different IDs in any order. Expected: DRAM holds the second data, and both writes
       use the one write ID of the slice.
   * - messages
     - a fill is written before its dirty victim is read
     - the owner holds the newest copy
     - 9 to 11
     - Line A dirty in a full set. Read line B with a short DRAM latency and write-back reads
       held back by traffic in the victim's group. Expected: a later read of A returns A's
       data.
   * - messages
     - a miss reads DRAM while the line's write-back is outstanding
     - fill carries the newest data
     - 15 to 19
     - Line A dirty. Evict A, send its write-back, then read A before B returns, with a DRAM
       model that serves the read ahead of the write. Expected: the read returns A's new data.
   * - messages
     - a write-back is held until both buffers are full
     - every request and write-back completes
     - 30 to 36
     - One eviction of a dirty line and no other traffic. Expected: AW and W leave and B
       retires the write-back.
   * - pipeline
     - the route register ignores older requests in port registers
     - returns the data of its order
     - 11 to 16
     - Two writes to slice B with its write credits used up, then a write and a read of line
       L of slice A in one cycle. Expected: the read returns the write's data.
   * - pipeline
     - a younger request leaves ingress with an older one from any bus
     - returns the data of its order
     - 16
     - Read of line L waiting in its route register for a read credit, and a fetch-and-add
       to L accepted a cycle later. Expected: the read returns the word before the
       fetch-and-add.
   * - pipeline
     - a line write does not wait for an older descriptor result
     - drained state matches the reference
     - 16 to 20
     - As the second counterexample.
   * - pipeline
     - clean reads the line while a descriptor result is pending
     - drained state matches the reference
     - 14 to 16
     - Line L dirty. Fetch-and-add to L, clean of L in the next cycle, then evict L. Expected:
       DRAM holds the incremented word.
   * - pipeline
     - the tag register misses a tag macro write
     - a pending fill keeps its way allocated, or drained state matches the reference
     - 9
     - As the first counterexample.
   * - pipeline
     - a landing pending write skips stage 5
     - returns the data of its order
     - 15
     - As the third counterexample.
   * - pipeline
     - the slice returns no descriptor credit
     - deadlock
     - 19
     - Three descriptors to one slice in a row. Expected: all three responses return.
