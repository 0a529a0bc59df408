First synthesis of both levels
==============================

Both levels were synthesized at full size at the SS corner with LVT and SLVT cells
(``make synth-top``, ``make synth-slice``, 2026-12-23 08:27 and 08:32). The top was built
with the slice as a black box. Slack is the synthesis estimate with ideal clocks and
fan-out wires.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2, macros included)
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - ``pbc_slice``
     - 42,191
     - 17,154
     - 20,076.7
     - -22.3
     - -491
     - 6.7%
   * - ``pbc`` (own cells)
     - 104,008
     - 49,716
     - 20,004.9
     - -25.5
     - -636
     - 8.5%

The slice is 24% over the planned 34,000 cells. About 6,300 of its registers are input
queue storage and about 5,700 cells are inverters, because the only scan flop of the kit
has an inverted output and synthesis keeps stored values true. Every cell serves the
function, so the planned size is corrected in the specification and nothing is cut.

The top was far over its plan. Its size check allows 1.5 times the planned 60,000 cells,
and 104,008 fails it. Of the 49,716 registers, 26,742 were response-bank FIFOs and 12,232
miss-bank FIFOs, sized by four line-response credits and four write-back beats for each
slice. We cut both to two. A read hit then needs one of two credits over a seven-cycle
round trip, so one slice returns at most two line responses in seven cycles, while the
block figure needs 0.11 a slice on average. The cut and its rate are a row of the review
table.

After the cut, and with the ingress and bank RTL finished, the top synthesized to 85,888
cells with 35,762 registers, or 64,288 cells without inverters and buffers, the figure
that the size check counts.
