Khatanga-PBC ports and registers
================================

Khatanga-PBC (module ``pbc``) is the packet buffer cache of a 400G SmartNIC. The queue
manager writes and reads 64-byte lines and updates 64-bit descriptor words on the west
edge. Read data and descriptor results leave on the east edge toward the transmit
pipeline. Misses go north to the DRAM controller over AXI4, and software reaches the
registers from the south over AXI4-Lite. This page gives what can be seen at the ports,
with the outcome of every case in which two requests meet on one line, word or buffer.
Cycle counts are in ``clk`` cycles unless marked otherwise.

``NUM_SLICES`` is the only parameter (8 planned, 5 to 8 legal). It sets the hash, the ID
register, the scan port width and the rates, which the plan's throughput table gives for
eight slices, and nothing else that is seen at the ports.


Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.35 GHz (740.7 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, low active, asserted asynchronously, also for the AXI4 miss port
   * - ``lite_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges on every second rising edge of
       ``clk``
   * - ``lite_rst_n``
     - in
     - 1
     - AXI4-Lite reset, low active, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - test mode, in which the internal resets follow the reset pins directly
   * - ``scan_in``
     - in
     - ``SCAN_PORTS``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_PORTS``
     - scan chain outputs

``SCAN_PORTS`` is ``NUM_SLICES * 20 + 48 + 2`` (210 for eight slices). In functional
operation ``scan_en`` and ``test_mode`` are low and ``scan_out`` carries no meaning. The
RTL leaves ``scan_in`` unread and drives ``scan_out`` low, and the chains are stitched in
the layout.

Line write request (west)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - width
     - function
   * - ``req_wr_valid``
     - in
     - 1
     - a write is offered
   * - ``req_wr_ready``
     - out
     - 1
     - the block takes the write at this edge
   * - ``req_wr_addr``
     - in
     - 40
     - byte address of the line (bits [5:0] ignored)
   * - ``req_wr_data``
     - in
     - 512
     - line data, byte i on bits [8i+7:8i]
   * - ``req_wr_be``
     - in
     - 64
     - byte enables, bit i for byte i

Line read request (west)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - width
     - function
   * - ``req_rd_valid``
     - in
     - 1
     - a read is offered
   * - ``req_rd_ready``
     - out
     - 1
     - the block takes the read at this edge
   * - ``req_rd_addr``
     - in
     - 40
     - byte address of the line (bits [5:0] ignored)
   * - ``req_rd_tag``
     - in
     - 16
     - returned unchanged on ``rsp_tag``

Descriptor request (west)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - width
     - function
   * - ``req_dsc_valid``
     - in
     - 1
     - a descriptor operation is offered
   * - ``req_dsc_ready``
     - out
     - 1
     - the block takes the operation at this edge
   * - ``req_dsc_op``
     - in
     - 1
     - 0 fetch-and-add, 1 compare-and-swap
   * - ``req_dsc_addr``
     - in
     - 40
     - byte address of the 64-bit word (bits [2:0] ignored)
   * - ``req_dsc_operand``
     - in
     - 64
     - addend (fetch-and-add) or new value (compare-and-swap)
   * - ``req_dsc_compare``
     - in
     - 64
     - expected value (compare-and-swap only)
   * - ``req_dsc_tag``
     - in
     - 16
     - returned unchanged on ``rsp_tag``

A descriptor word is little-endian. Word w of a line (``addr[5:3]`` = w) holds bytes 8w to
8w+7, and its value is line bits [64w+63:64w].

Response (east)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - width
     - function
   * - ``rsp_valid``
     - out
     - 1
     - a response is offered
   * - ``rsp_ready``
     - in
     - 1
     - the transmit pipeline takes the response at this edge
   * - ``rsp_data``
     - out
     - 512
     - the line (read), or the old word on [63:0] with zero above (descriptor)
   * - ``rsp_tag``
     - out
     - 16
     - the request's tag
   * - ``rsp_status``
     - out
     - 2
     - bit 0 bus error, bit 1 compare failed (see `Response status`_)

AXI4 miss port (north)
~~~~~~~~~~~~~~~~~~~~~~

The block is the AXI4 master. Only the signals below exist. The controller sees
``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS``, ``AxREGION`` and user signals at their
defaults, which the chip ties off.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - value or function
   * - ``m_axi_awid``
     - out
     - 5
     - {slice[2:0], 2'b00}
   * - ``m_axi_awaddr``
     - out
     - 40
     - line address, bits [5:0] zero
   * - ``m_axi_awlen``
     - out
     - 8
     - 0 (one beat)
   * - ``m_axi_awsize``
     - out
     - 3
     - 6 (64 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - 1 (INCR)
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``m_axi_wdata``
     - out
     - 512
     - the line, byte i on bits [8i+7:8i]
   * - ``m_axi_wstrb``
     - out
     - 64
     - all ones
   * - ``m_axi_wlast``
     - out
     - 1
     - 1
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``m_axi_bid``
     - in
     - 5
     - ID of the write being answered
   * - ``m_axi_bresp``
     - in
     - 2
     - OKAY, or an error that sets ``ERROR[1]``
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``m_axi_arid``
     - out
     - 5
     - {slice[2:0], tracker[1:0]}
   * - ``m_axi_araddr``
     - out
     - 40
     - line address, bits [5:0] zero
   * - ``m_axi_arlen``
     - out
     - 8
     - 0 (one beat)
   * - ``m_axi_arsize``
     - out
     - 3
     - 6 (64 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``m_axi_rid``
     - in
     - 5
     - ID of the read being answered
   * - ``m_axi_rdata``
     - in
     - 512
     - the line, byte i on bits [8i+7:8i]
   * - ``m_axi_rresp``
     - in
     - 2
     - OKAY, or an error that marks the response (status bit 0) and sets ``ERROR[0]``
   * - ``m_axi_rlast``
     - in
     - 1
     - must be 1 (not read by the block)
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - read data handshake

AXI4-Lite register port (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All in the ``lite_clk`` domain. The block is the slave.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``s_axil_awaddr``
     - in
     - 12
     - register byte address (bits [1:0] ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - OKAY or SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - register byte address (bits [1:0] ignored)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - OKAY or SLVERR
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - read data handshake


Handshakes
----------

Every channel transfers at a rising edge of its clock at which its valid and its ready are
both high.

- The block's own valid outputs (``rsp_valid``, ``m_axi_*valid``, ``s_axil_bvalid``,
  ``s_axil_rvalid``) follow the AXI rule. Once high, a valid stays high and its payload
  stays unchanged until the transfer. A valid never waits for its ready.
- The block's ready outputs on the west port are register outputs and may be low in any
  cycle. They do not depend on the valid inputs of the same cycle.
- The west inputs need not follow the AXI rule. The block takes what is present at each
  edge with valid and ready high, and a valid may fall without a transfer.
- The AXI4 and AXI4-Lite inputs from the other side must follow their protocols.

Each west channel and the response channel can transfer once every cycle. One write, one
read and one descriptor operation can be taken in the same cycle.

Every ready output, and every valid output, is low while the logic behind it is in reset,
from the edge at which the reset has passed its synchronizer, and the west ready outputs
stay low until the tag sweep after a core reset has ended (see `Resets`_).


Hash and slices
---------------

A line (``line = addr[39:6]``) lives in exactly one slice, chosen by the hash:

.. code-block:: text

   h[15:0] = line[15:0] ^ line[31:16] ^ {14'b0, line[33:32]}
   slice   = (h * NUM_SLICES) >> 16

The slice decides the AXI4 IDs of the line's misses and its position in the spine, which
sets nothing else that is seen at the ports. Slice s stands in column ``s % 4`` (0 at the
west end) and row ``s / 4`` (0 north). The set within the slice is ``addr[11:6]``, and the
stored tag is ``addr[39:12]``, so lines of every address can share a slice.

.. list-table:: Hash examples
   :header-rows: 1

   * - address
     - line
     - h
     - slice (8)
     - slice (5)
   * - 0x00_0000_0040
     - 0x0_0000_0001
     - 0x0001
     - 0
     - 0
   * - 0x00_0020_0000
     - 0x0_0000_8000
     - 0x8000
     - 4
     - 2
   * - 0x00_003F_8000
     - 0x0_0000_FE00
     - 0xFE00
     - 7
     - 4
   * - 0x1F_4000_0000
     - 0x0_7D00_0000
     - 0x7D00
     - 3
     - 2
   * - 0x12_347E_7880
     - 0x0_48D1_F9E2
     - 0xB133
     - 5
     - 3
   * - 0x7F_FFFF_FFC0
     - 0x1_FFFF_FFFF
     - 0x0001
     - 0
     - 0


Requests and responses
----------------------

Writes
~~~~~~

A write replaces the bytes whose enables are high and leaves the others. It has no
response. A write with every enable high needs no data from DRAM, so on a miss it
allocates the line without an AXI4 read. A write with some enables low that misses reads
the line from DRAM first and merges its bytes into it. A write with no enable high changes
no data, and is otherwise handled as a partial write, so on a miss it allocates the line
from DRAM. A write with no enable high leaves the dirty bit as it was. A partial write
whose DRAM read returns an error is lost.

Reads
~~~~~

A read returns the current line on ``rsp_data`` with its tag. Exactly one response leaves
for every read.

Descriptor operations
~~~~~~~~~~~~~~~~~~~~~

A descriptor operation reads the word, computes the new value and writes it back as one
indivisible step, and returns the old word. Every descriptor operation marks its line
dirty, whether or not the word changes.

.. list-table::
   :header-rows: 1

   * - ``req_dsc_op``
     - new word
     - ``rsp_data[63:0]``
     - ``rsp_status[1]``
   * - 0 fetch-and-add
     - old + operand, modulo 2^64
     - old word
     - 0
   * - 1 compare-and-swap
     - operand if old = compare, else old
     - old word
     - 1 if old differs from compare

Exactly one response leaves for every descriptor operation, with ``rsp_data[511:64]``
zero.

Response status
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - bit
     - meaning
   * - 0
     - The line was read from DRAM for this request and ``m_axi_rresp`` was not OKAY. A
       read then returns the data as it came on ``m_axi_rdata``. A descriptor operation
       leaves the word unchanged and is answered with ``rsp_data`` zero and bit 1 clear.
   * - 1
     - A compare-and-swap found a value other than its compare value and left the word.

Tags and response order
~~~~~~~~~~~~~~~~~~~~~~~

The block does not read the tag. It carries it from the request to ``rsp_tag``. Responses
leave in any order, also two responses of one slice or of one line, and are matched by
tag. A tag that is reused while an older request with that tag is outstanding gives two
responses that cannot be told apart, and the queue manager must avoid it.

The block never refuses a request. Every read and descriptor operation that it has taken
is answered, however long ``rsp_ready`` stays low.

Latency
~~~~~~~

A read that hits, accepted at edge 0, has ``rsp_valid`` high with its response from edge
13, when no other request or response contends with it. A descriptor operation that hits
takes the same 13 cycles. With ``rsp_ready`` high, the response transfers at edge 14. The
figure is the same for every slice and every column.


Ordering
--------

Requests to one line take effect in the order in which the west ports took them. Requests
taken at the same edge take effect in the order write, descriptor, read. Each request sees
the effect of every request to its line that was taken before it, and of none taken after
it. Requests to different lines have no order with each other, and their responses leave
in any order.

The cases below follow from that rule. Each one is also a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Write W, descriptor D and read R to one line, taken at one edge
     - D operates on the word as W left it, and returns that value. R returns the line
       with W's bytes and D's new word.
   * - D, then W, then R to one line, at three edges
     - Where W's enabled bytes overlap D's word, W's bytes win. R returns W's bytes, and
       D's new value in the bytes that W left.
   * - Two writes to one line
     - For every byte, the later enabled write wins.
   * - Partial write that misses, then a read
     - R returns the line from DRAM with the write's enabled bytes replaced.
   * - Back-to-back descriptor operations on one word
     - Each operates on the value left by the one before. A stream to one word completes
       at one per cycle.
   * - Descriptor operations on different words of one line
     - Each word changes as if the operations ran one after another. No word disturbs
       another.
   * - W to line A waits for a slice without write credit, and a later R of line A is
       taken
     - R returns the line with W's bytes. The read waits until W has entered the slice.
   * - Requests to a line whose DRAM read is outstanding
     - They wait and take effect after the fill, in their order. Responses may leave in
       any order.
   * - Miss to a line whose write-back is outstanding (the AXI4 B not yet received)
     - The line is either read from DRAM after that B or taken from the newest write-back
       buffer while it still holds the data, which is free. Either way the request sees
       the written-back data with every later change.
   * - Requests waiting for a fill whose R beat has an error
     - The line is not installed. The read that missed returns the data as it came, with
       status bit 0. A descriptor operation or partial write that allocated the fill has
       no effect, and the descriptor is answered with status bit 0. ``ERROR[0]`` is set.
       Every other request that waited for the fill, and every later request to the line,
       misses again and reads DRAM anew.
   * - A line written back twice before the first B
     - Both writes carry the slice's write ID, so DRAM ends with the newer line.
   * - Write, read or descriptor operation to a line with a descriptor result or partial
       write still waiting for its data macro
     - The waiting result counts as the newest data for its bytes. A later write to those
       bytes replaces it, and a read returns it.

A read never returns data older than the last write that was taken before it, and a
descriptor result is never lost to a later clean, invalidate or eviction of its line.


Locking
-------

Each slice has 8 ways per set. A line that is allocated while it lies in an enabled lock
range gets a lock bit, and a locked way is never chosen as a victim. A set never holds more
locked ways than ``CONFIG.lock_limit`` (0 to 7). A line allocated in a lock range of a set
that is already at the limit is allocated unlocked, and the event counter
``LOCK_OVERFLOW`` counts it. With the limit at 7 or less, every set keeps at least one way
that can be replaced.

The lock attribute counts only when a line is allocated. A line already in the cache when
its range is enabled stays unlocked until it is evicted and allocated again, so software
should enable a range before it touches the lines, or invalidate them first. Disabling a
range unlocks nothing. Lock bits are cleared by ``MAINT_CMD`` unlock or invalidate, and by
a core reset.


Registers
---------

Registers are 32 bits wide at 12-bit byte addresses. Address bits [1:0] are ignored. An
unmapped address reads 0, and a write to it is ignored with an OKAY response. A WO
register reads 0. A write to a RO register is ignored with an OKAY response. Bits not
listed read 0 and ignore writes. Read-write registers are reset to 0 by a core reset,
except ``CONFIG``, which is reset to 4. A lite reset leaves every register as it is.

The slave serves one transfer at a time, and a write and a read that wait together are
served write first. Write address and write data may come in either order or together,
and the response follows when it has both. A write applies the bytes whose strobes are
high.

.. list-table::
   :header-rows: 1
   :widths: 13 20 9 58

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x504243 ("PBC"), [7:4] ``NUM_SLICES``, [3:0] version 1 (0x50424381 for
       eight slices)
   * - 0x004
     - ``CONFIG``
     - RW
     - [2:0] lock_limit, locked ways per set, reset 4
   * - 0x008
     - ``STATUS``
     - RO
     - [0] maintenance busy, [1] ready (every slice has finished its tag sweep)
   * - 0x00C
     - ``ERROR``
     - RW1C
     - [0] AXI4 read error seen, [1] AXI4 write error seen, [2] tag parity error seen
   * - 0x010
     - ``MAINT_ADDR_LO``
     - RW
     - [31:6] address bits [31:6] of the maintenance line
   * - 0x014
     - ``MAINT_ADDR_HI``
     - RW
     - [7:0] address bits [39:32] of the maintenance line
   * - 0x018
     - ``MAINT_CMD``
     - WO
     - [1:0] command (1 clean, 2 invalidate, 3 unlock, 0 nothing)
   * - 0x040 + 4i
     - ``COUNTER`` i (i = 0 to 7)
     - RO
     - event count i over all slices, 32 bits, wrapping
   * - 0x060
     - ``COUNTER_CLEAR``
     - WO
     - [0] write 1 to clear every counter
   * - 0x100 + 16i
     - ``LOCK_BASE_LO`` i (i = 0 to 15)
     - RW
     - [31:6] first line of range i, address bits [31:6]
   * - 0x104 + 16i
     - ``LOCK_BASE_HI`` i
     - RW
     - [7:0] first line, address bits [39:32]
   * - 0x108 + 16i
     - ``LOCK_LIMIT_LO`` i
     - RW
     - [31:6] last line of range i (inclusive), address bits [31:6]
   * - 0x10C + 16i
     - ``LOCK_LIMIT_HI`` i
     - RW
     - [7:0] last line, address bits [39:32], and [31] enable

A line is in lock range i when the range is enabled and base_i <= line <= limit_i, with
``line = addr[39:6]`` compared as 34-bit numbers.

Event counters
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - i
     - name
     - counts
   * - 0
     - ``READ_HIT``
     - reads that found their line
   * - 1
     - ``READ_MISS``
     - reads that allocated their line
   * - 2
     - ``WRITE_HIT``
     - writes that found their line
   * - 3
     - ``WRITE_MISS``
     - writes that allocated their line, full-line writes included
   * - 4
     - ``DESCRIPTOR``
     - descriptor operations, hits and misses (maintenance is not counted)
   * - 5
     - ``WRITEBACK``
     - lines written back to DRAM, by evictions and by maintenance
   * - 6
     - ``LOCK_OVERFLOW``
     - lines installed in a lock range and left unlocked by the set's limit
   * - 7
     - ``PARITY_ERROR``
     - lookups that went ahead in a set with a tag way whose parity fails, fills included

Each event is counted once for its request, however often the request waits and replays.
A request that waits for another request's fill counts as a hit.
``PARITY_ERROR`` is the exception. It counts every lookup that goes ahead, so a partial
write or descriptor operation that misses can count twice (when it allocates its fill and
when it completes), and each fill into the set counts once.
Events of several slices in one cycle are all counted, a few cycles after they happen.
Events of requests in flight when ``COUNTER_CLEAR`` is written may or may not be counted,
and with no request in flight every counter reads 0 after a clear.

Errors
~~~~~~

``ERROR`` bits are set by the events named and cleared by writing 1 to them. An event in
the cycle of its clear leaves the bit set. Tag parity is even over the 32 bits of a way. A
way with a parity error is treated as invalid and is the first to be replaced in its set,
so a dirty line in it is lost without a write-back. Until then every lookup of the set
counts the error again. A write-back whose B response
is an error is not repeated.

Maintenance
~~~~~~~~~~~

Software writes the line address to ``MAINT_ADDR_LO`` and ``MAINT_ADDR_HI``, then the
command to ``MAINT_CMD``. The write to ``MAINT_CMD`` sets ``STATUS.busy`` before its B
response, and busy falls when the slice that holds the line has finished. For a clean or
invalidate of a dirty line that is when the write-back's AXI4 B response has arrived, so
DRAM holds the line once busy reads 0. A write to ``MAINT_CMD`` while busy is high is
ignored and answered with SLVERR.

The command enters the block's descriptor channel in a cycle in which that channel holds
no request. Once it has waited 15 cycles, ``req_dsc_ready`` stays low until it has entered,
so a descriptor operation offered in every cycle delays the command only until the
operations already taken have left toward their slices.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - command
     - effect on the line, if present
   * - 0 nothing
     - Busy stays low.
   * - 1 clean
     - A dirty line is written back and becomes clean. It stays valid and keeps its lock
       bit.
   * - 2 invalidate
     - A dirty line is written back. The line then becomes invalid and unlocked.
   * - 3 unlock
     - The lock bit is cleared. Data, valid and dirty bits are left.

A line that is not in the cache is left alone, and busy falls all the same.

A maintenance operation is ordered with the west traffic as a descriptor operation to its
line taken at some edge between the ``MAINT_CMD`` write and the fall of busy. Requests to
the line taken before ``s_axil_bvalid`` rises for that write take effect before it, requests taken after
busy has fallen take effect after it, and for requests in between the order is free. A
descriptor result or partial write that is still waiting for its macro is written before
the line is cleaned or invalidated. The write-back that a clean or invalidate starts is
ordered before any later miss to the line, which waits for its B.

Lock ranges and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register write takes effect on its own. A request taken at least 4 cycles after the B
response of a write to ``CONFIG`` or to a lock range register sees the new value. A
request taken earlier sees the old or the new value. Software that moves an enabled range
clears its enable first, writes base and limit, and then sets the enable again, so that no
request sees half an update. A change of the limit or of a range leaves the lock bits that
are already set.


Resets
------

Both resets are asserted asynchronously at the pins and leave reset in step with their own
clock. The clock of a domain must run while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - everything in the ``clk`` domain: the cache contents (tags, dirty and lock bits,
       pseudo-LRU), every request and response in flight, the miss port and its AXI4
       transactions, the registers, counters and lock ranges
   * - ``lite_rst_n``
     - 4 ``lite_clk`` cycles
     - the AXI4-Lite slave and the transfer in progress on it

Core reset
~~~~~~~~~~

Counting the first rising edge of ``clk`` after the fall of ``rst_n`` as edge 1, the west
ready outputs, ``rsp_valid``, every AXI4 valid output, ``m_axi_bready`` and
``m_axi_rready`` fall at edge 4, or at edge 5 when the fall comes too close to edge 1 to be
seen there. They stay low until the reset has left the block.

- Requests taken before that edge, at it included, are dropped, and no response leaves for
  them after the reset. A response that was offered and not taken is withdrawn.
- Every line is lost, dirty lines included. The block does not write them back. Software
  that needs them in DRAM cleans them before it resets the core.
- An AXI4 transaction in progress is abandoned at both ends. The DRAM controller's port for
  this block must be reset with ``rst_n``, because AXI4 resets the two ends of an
  interface together. Whether an abandoned write reached DRAM is the controller's.
- After the reset each slice writes all its tags invalid, one set a cycle. Counting the
  first rising edge of ``clk`` at which ``rst_n`` is high as edge 1, the west ready
  outputs rise together after edge 75, so the first west transfer can be taken at edge
  76. A request offered in the first cycle with ready high is taken and served normally.
  ``STATUS.ready`` is 1 from edge 74 on. A release of ``rst_n`` just before an edge
  can be seen one edge later, which moves these edges by one.
- The AXI4-Lite slave answers every transfer that is in progress when ``rst_n`` falls, or
  whose address arrives while the core is in reset, with SLVERR. Read data is then 0, and
  a write so answered has no effect. A write is in progress from the first of its address
  and data until its response. A transfer answered within 2 ``lite_clk`` cycles of the
  fall of ``rst_n``, a write whose data alone is taken at one of the first 3 rising edges
  of ``lite_clk`` after the fall and whose address arrives after the reset, and a transfer
  whose address arrives in the 4 ``lite_clk`` cycles after the rise may be answered either
  way. After the reset every register holds its reset value.

AXI4-Lite reset alone
~~~~~~~~~~~~~~~~~~~~~

The transfer in progress is abandoned without a response. Counting the first rising edge
of ``lite_clk`` after the fall of ``lite_rst_n`` as edge 1, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` fall at
edge 3, or at edge 4 when the fall comes too close to edge 1 to be seen there. Counting the
first rising edge with ``lite_rst_n`` high as edge 1, the readies rise at edge 5, so the
first transfer can be taken at edge 6. A write whose address and data were both taken
before the reset may or may not have taken effect. Registers keep their values, west
traffic and maintenance in progress go on, and the first transfer after the reset is
served normally.

Both resets
~~~~~~~~~~~

Each domain behaves as above. If the lite reset ends first, transfers are answered with
SLVERR until the core has left its reset.


Miss port behaviour
-------------------

Each miss of a slice becomes one AXI4 read of one 64-byte beat, and each dirty line that
is written back becomes one AXI4 write of one beat. There are no other transactions.

- Read IDs are {slice, tracker}. A slice has four trackers, so at most 32 reads are
  outstanding, and at most one for each ID. A read's ID is free again when its R beat has
  been taken.
- Write IDs are {slice, 2'b00}, one for each slice, so that the write-backs of a slice
  complete in order. Up to 8 writes of a slice can be outstanding.
- The block queues each line's AW and W together, and the two channels then move
  independently, so a W beat can be offered before, with or after its AW. W beats follow
  the order of their AW.
- The controller may return R and B in any order across IDs, and must keep AXI4 order
  within an ID. Every R beat must have ``m_axi_rlast`` high.
- The block offers at most one AR every second cycle and one AW and W pair every second
  cycle. ``m_axi_rready`` is low for the two cycles after each R beat that it takes, and
  stays low while that beat waits for its slice's fill register, so the block takes at
  most one R beat in three cycles. ``m_axi_bready`` is high whenever the block is out of
  reset.
- A read is never issued for a line with a write outstanding, so the controller need not
  order a read after a write to the same address. Apart from that, the block's AR, AW and
  W channels never wait for each other or for R and B.
- An error on R marks the response and sets ``ERROR[0]``. An error on B sets ``ERROR[1]``.
  Neither is repeated.
- The miss port is reset with ``rst_n``, and so must be the controller's end of it.
