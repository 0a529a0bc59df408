Khatanga-PBC integration notes
==============================

Khatanga-PBC (``pbc``) is a hardened block of 866 x 433 um as planned (about 918 x 459 um
after the first synthesis), placed twice on the chip,
once for each traffic direction. Each copy stands alone, with its own clocks, resets, DRAM
controller port, register port and scan ports. Its west edge abuts the ingress neighbor
(the queue manager), its east edge faces the transmit pipeline, its north edge faces the
DRAM controller and its south edge the register bus. Ports and behaviour are specified in
``doc/interface.rst``, and the structure in ``doc/plan.rst``.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pin
     - source
   * - ``clk``
     - 1.35 GHz (740.7 ps)
     - middle of the west edge
     - chip clock controller
   * - ``lite_clk``
     - 675 MHz (1481.5 ps)
     - middle of the west edge, beside ``clk``
     - the same controller, ``clk`` divided by 2

``lite_clk`` must be derived from ``clk``, with each of its rising edges on every second
rising edge of ``clk``. The block times all paths between the two clocks as synchronous
and has no synchronizer on them, so the chip must bring both to the block's pins with
equal insertion delay. Any offset between them at the pins counts against those paths and
must be given to us to time against. In scan shift both pins carry the 250 MHz shift
clock.


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - ``clk``, with the AXI4 miss port
     - 8 ``clk`` cycles, with ``clk`` running
   * - ``lite_rst_n``
     - ``lite_clk``, the AXI4-Lite slave only
     - 4 ``lite_clk`` cycles, with ``lite_clk`` running

Both may be asserted and released at any time relative to their clocks. They are
synchronized inside the block, and they may be asserted and released independently of each
other.

- The DRAM controller's AXI4 port for this block must be reset with ``rst_n``, from the
  same source and at the same time. AXI4 resets both ends of an interface together, and
  the block keeps no record of transactions across a core reset.
- The outputs take their reset values once the reset has passed its synchronizer, a few
  cycles after the fall of the pin. The interface specification gives the edges.
- A core reset loses every cache line, dirty lines included. Software cleans the lines it
  needs before it resets the core.
- The west ready outputs rise 75 ``clk`` cycles after ``rst_n`` is released, once every
  slice has swept its tags. ``STATUS.ready`` (bit 1 at 0x008) reads 1 from then on.
- During a core reset the AXI4-Lite slave answers with SLVERR. A lite reset alone leaves
  the registers and the traffic untouched.
- ``test_mode`` must be low in functional operation, because it makes the resets follow
  the pins without synchronization.


Port budgets and pin sides
--------------------------

Each edge's delay holds for inputs and outputs alike, measured outside the block against
the clock at the block's pin.

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 12 32

   * - edge
     - ports
     - clock
     - budget
     - pins
   * - west
     - ``req_wr_*``, ``req_rd_*``, ``req_dsc_*``, ``clk``, ``lite_clk``, ``rst_n``,
       ``lite_rst_n``
     - ``clk``
     - 300 ps
     - within the spine's 124 um at the middle of the edge, M4 and M6
   * - east
     - ``rsp_*``
     - ``clk``
     - 330 ps
     - within the spine's 124 um at the middle of the edge, M4 and M6
   * - north
     - ``m_axi_*``
     - ``clk``
     - 400 ps
     - over the two central slices, M7
   * - south
     - ``s_axil_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``lite_clk`` (``s_axil_*``)
     - 670 ps
     - over the two central slices, M7

The block drives every output from a register next to its pin and takes every input into
one. The budgets assume a ``BUFx2`` driver and a 4 fF load at each pin. The pin order is
written by the flow to the pin-order file that comes with the hand-off.


AXI4 miss port
--------------

The block is an AXI4 master with 5-bit IDs, 40-bit addresses and a 512-bit data bus. It
moves whole 64-byte lines in single beats. These outputs never change:

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``m_axi_awlen``, ``m_axi_arlen``
     - 0
   * - ``m_axi_awsize``, ``m_axi_arsize``
     - 6 (64 bytes)
   * - ``m_axi_awburst``, ``m_axi_arburst``
     - 1 (INCR)
   * - ``m_axi_awaddr[5:0]``, ``m_axi_araddr[5:0]``
     - 0
   * - ``m_axi_awid[1:0]``
     - 0
   * - ``m_axi_wstrb``
     - all ones
   * - ``m_axi_wlast``
     - 1

The port has no ``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS``, ``AxREGION`` or user
signals. The chip ties them off at the controller as normal, non-exclusive, non-secure
data accesses. The controller must:

- accept up to 32 outstanding reads (one for each ID) and up to 8 outstanding writes for
  each of the 8 write IDs,
- answer each read with one R beat with ``RLAST`` high and keep AXI4 order within an ID,
- accept a W beat offered before, with or after its AW,
- keep its AR, AW and W acceptance independent of the block taking R beats, because an R
  beat can wait in the block for its slice's fill register,
- be reset with ``rst_n``.

A read is never issued for a line with a write outstanding, so the controller need not
order reads after writes to one address.


Power
-----

The block has one supply, ``VDD`` and ``VSS``, on an M8 and M9 mesh over the whole block.
The chip feeds the mesh from its bumps, and the block's sign-off takes those bump
positions as its power sources. The block's static drop is at most 2% per rail from those
points, split as 1.5% at the top and 0.5% inside each slice. The chip's own drop ahead of
the bumps comes on top of it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - macros, 8 x (16 x 4 mW + 6 mW)
     - 560 mW
   * - cells, at the workload's activity
     - (to be recorded from the power analysis of both levels at sign-off)

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so no layer is left
free for chip wiring over it.


Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 1.35 GHz, ``lite_clk`` 675 MHz
   * - shift
     - 1
     - 1
     - both 250 MHz
   * - capture
     - 1
     - 0
     - both at the shift clock

``scan_in`` and ``scan_out`` are ``SCAN_PORTS`` = ``NUM_SLICES * 20 + 48 + 2`` bits wide
(210). Bit ``20s + j`` is chain j of slice s, bits 160 to 207 are the top's ``clk`` chains
and bits 208 and 209 the ``lite_clk`` chains. Each chain stays in one clock domain and
inverts, because the ASAP7 scan flop has only a QN output. Every chain holds at most 1,000
flops, a slice's about 870, so a load takes at most 1,000 shift cycles (4 us at 250 MHz).
Clock gates open while ``scan_en`` is high. In test mode the internal resets follow
``rst_n`` and ``lite_rst_n`` directly.


Hand-off views
--------------

The Makefile builds these from a clean checkout:

.. list-table::
   :header-rows: 1

   * - view
     - top
     - slice
   * - GDS, routed
     - yes
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty, each sign-off corner
     - yes
     - yes
   * - netlist, final
     - yes
     - yes
   * - SPEF, each corner
     - yes
     - yes
   * - SDC, ``func`` and ``shift`` modes
     - yes
     - yes
   * - pin-order file
     - yes
     - yes

The SRAM Liberty views of the kit are typical only, so the macros' timing in every view is
an estimate. The withdrawn ``fakeram_256x128`` appears in none of the views, and a script
of the project checks every netlist, LEF reference and GDS for it.
