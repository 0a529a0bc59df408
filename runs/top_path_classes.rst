Setup misses of the routed top by class
=======================================

The routed top of the third pass (Top clock tree and first route, section Second and third
passes) misses setup at SS. Before the clock structure changes, we split its setup endpoints by
class, so that later runs can show what each change gained. ``make path-classes``
(``flow/path_classes.tcl``) ran on 2026-12-24 at 15:15 with two threads and took about
15 s. It reads the routed database, the SPEF that the finish stage extracted, the slices by
their SS timing view and the committed functional-mode SDC with clocks propagated, all at
SS in one session.

Classes
-------

The worst path to each endpoint decides its class, and the script stops if an endpoint
falls in no class or in more than one.

- Port classes take every path with one of their ports at either end: west (``req_*``),
  east (``rsp_*``), north (``m_axi_*``), south (``s_axil_*``), scan (``scan_in*`` and
  ``scan_out*``, into and out of the slices and the top's own chains) and the reset pins
  (``rst_n``, ``lite_rst_n``). The reset pins carry only their bounded paths into the
  synchronizers, which fit no other class, so they have a class of their own.
- Slice to spine starts at a slice pin and ends at a top register. Spine to slice starts
  at a top register and ends at a slice pin.
- The register bus joins two top registers that both lie in the AXI4-Lite slave, the
  register file, the two bus hops or the lock-range table, except paths inside the slave,
  the register file or the table alone.
- Every other path between two top registers is the rest inside the top.

The derate share is the slack of the same path with the 5% derates removed minus its slack
with them. The mean is taken over the failing endpoints of the class, each on its own worst
path. The unshared clock of the worst path is its launch and capture latency without the
derates, less twice the common part where the timer gives reconvergence credit. A launch
from a slice also counts the slice's own tree (347.7 ps in the SS view), because that tree
lies inside the view's clock-to-output arc and takes the cell derate. At a capture into a
slice the tree sits in the view's setup arc, which the derates leave alone. Launch and
capture are the clock arrivals as timed (late at launch, early at capture) at the
register's clock pin, or at the reference register of a port budget.

Results
-------

Slack and times in ps, at SS in ``func`` mode.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - WNS
     - TNS
     - derate share, worst path
     - derate share, mean of failing
     - worst failing endpoint without derates
     - unshared clock, worst path
     - launch
     - capture
   * - west (``req_*``)
     - 858
     - 9
     - -16.35
     - -59.2
     - 97.5
     - 96.9
     - +81.19
     - 1,661.6
     - 880.1
     - 782.2
   * - east (``rsp_*``)
     - 535
     - 2
     - -28.02
     - -35.9
     - 83.5
     - 83.4
     - +55.50
     - 1,531.9
     - 880.1
     - 659.0
   * - north AXI4 (``m_axi_*``)
     - 1,121
     - 416
     - -90.17
     - -13,637.3
     - 97.1
     - 92.2
     - +6.56
     - 1,664.5
     - 880.1
     - 785.0
   * - south AXI4-Lite (``s_axil_*``)
     - 103
     - 0
     - +193.14
     - 0
     - 112.0
     - -
     - -
     - 1,808.4
     - 964.8
     - 845.1
   * - scan ports
     - 420
     - 0
     - +20.52
     - 0
     - 85.7
     - -
     - -
     - 1,306.4
     - 880.1
     - 444.8
   * - reset pins
     - 2
     - 0
     - +441.20
     - 0
     - 14.3
     - -
     - -
     - -
     - -
     - -
   * - slice to spine
     - 23,306
     - 40
     - -68.98
     - -916.0
     - 117.2
     - 113.1
     - +48.19
     - 1,672.9
     - 505.0
     - 802.0
   * - spine to slice
     - 8,960
     - 12
     - -86.27
     - -390.2
     - 91.0
     - 85.4
     - +4.77
     - 1,291.7
     - 864.7
     - 444.8
   * - register bus
     - 398
     - 12
     - -32.56
     - -171.2
     - 113.1
     - 112.0
     - +80.56
     - 1,741.4
     - 966.1
     - 780.3
   * - rest inside the top
     - 47,804
     - 16
     - -12.59
     - -94.5
     - 43.2
     - 47.7
     - +30.64
     - 253.3
     - 897.9
     - 721.1
   * - all
     - 83,507
     - 507
     - -90.17
     - -15,304.3
     - 
     - 
     - 
     - 
     - 
     - 

The failing endpoints by start and end:

.. list-table::
   :header-rows: 1

   * - class
     - start and end
     - failing
   * - north
     - ``m_axi_rdata`` into ``u_axi_master``; ``u_axi_master`` to ``m_axi_wdata``;
       ``m_axi_rid``, ``m_axi_bid``, ``m_axi_rvalid``, ``m_axi_rresp``, ``m_axi_awready``
     - 390; 15; 4, 3, 2, 1, 1
   * - slice to spine
     - slice into ``g_response_bank``; slice into ``g_miss_bank``
     - 21; 19
   * - rest inside the top
     - inside ``g_response_bank``; inside ``u_ingress``
     - 10; 6
   * - spine to slice
     - from ``u_ingress``, ``g_fill_bank``, ``g_miss_bank``, ``u_registers``
     - 6, 3, 2, 1
   * - register bus
     - ``u_axil_slave`` (``lite_clk``) into ``u_registers`` (``clk``)
     - 12
   * - west
     - ``req_dsc_operand``, ``req_wr_data``, ``req_dsc_compare`` into ``u_ingress``
     - 7, 1, 1
   * - east
     - ``rsp_ready`` into clock-gate enables of ``g_response_bank[3]``
     - 2

The ECO stage read -89.04 ps from the same layout. With the same SPEF, a session with
both corners loaded also gives -89.04 ps and one with SS alone gives -90.17 ps (both
checked in a scratch session), so the difference comes from the second corner. TNS here is
-15,304.3 ps against -15,652 ps in the route record, a difference that was not traced.

What dominates each class
-------------------------

In every failing class the derates take more from the worst path than it misses by, and
every failing endpoint passes on its own path once they are removed (the closest is
+4.77 ps, spine to slice). The derates act on 1.3 to 1.7 ns of clock on every port path and
every path between a slice and the top, because the timer credits no common clock there.
Only paths among the top's own registers earn reconvergence credit.

- **North.** 416 endpoints hold 89% of the TNS, almost all of them ``m_axi_rdata`` into
  the capture registers. The budget's reference register (a miss-bank register at
  880.1 ps) and the capture register share the top's tree down to ``clkbuf_leaf_1_clk``,
  yet the timer gives a reference pin no reconvergence credit, so the derates act on both
  latencies whole (97.1 ps). The worst path also carries five hold buffers (129 ps)
  between the pin and the register::

       0.67  880.15 ^ g_miss_bank[0].u_bank.g_south.u_south_wb.g_entry[1].value[17]$_DFF_P_/CLK
     400.00 1280.15 ^ input external delay
      74.61 1354.77 ^ m_axi_rdata[315] (in)
      87.58 1442.35 ^ rebuffer150534/Y (BUFx3_ASAP7_75t_SL)
      44.51 1486.86 ^ hold166384/Y (BUFx2_ASAP7_75t_L)
            1571.65   data arrival time
       0.46 1525.69 ^ u_axi_master.capture_data[315]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.00 1503.69   clock reconvergence pessimism
     -22.22 1481.48   library setup time
             -90.17   slack (VIOLATED)

- **Spine to slice.** The worst path runs from the ingress's route logic into slice 0's
  ``rd_valid``, 555 ps from the register's clock pin to the slice pin. The gated ingress register is clocked at 864.7 ps,
  and the slice pin at 444.8 ps, whose registers lie 347.7 ps further in, so the slice's
  registers are clocked some 70 ps ahead of the register that feeds them::

       2.98  864.71 ^ u_ingress.u_rd_queue.route_stamp[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      22.66 1420.12 ^ g_slice[0].u_slice/rd_valid (pbc_slice)
       2.75 1185.45 ^ g_slice[0].u_slice/clk (pbc_slice)
     170.40 1333.85   library setup time
             -86.27   slack (VIOLATED)

- **Slice to spine.** Slice outputs into the response and miss banks. The slice's trunk and
  the top's tree part at the ``clk`` port, where the timer gives no credit, and the launch
  also carries the slice's own tree inside its clock-to-output arc, so this class has the
  largest unshared clock and derate share (1,672.9 ps, 117.2 ps). The worst path carries
  seven hold buffers and delay cells (163 ps)::

       3.16  504.98 ^ g_slice[2].u_slice/clk (pbc_slice)
     496.56 1001.53 ^ g_slice[2].u_slice/rsp_line_valid (pbc_slice)
      23.71 1574.02 v hold144919/Y (HB1xp67_ASAP7_75t_L)
       6.05 1542.75 ^ g_response_bank[2].u_bank.u_merge.out_data[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.00 1520.75   clock reconvergence pessimism
             -68.98   slack (VIOLATED)

- **Register bus.** Every miss is the crossing from the AXI4-Lite slave (``lite_clk``)
  into the register file (``clk``). The two clocks enter at their own ports and share
  nothing. ``lite_clk`` reaches its tree through 33 delay buffers, which put the launch at
  966.1 ps against a capture at 780.3 ps, and the path carries five hold cells (222 ps)::

       0.76  966.07 ^ u_axil_slave.lite_request$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      59.69 1512.97 v hold178407/Y (HB3xp67_ASAP7_75t_L)
       0.77 1521.01 ^ u_registers.core_rdata[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.00 1499.01   clock reconvergence pessimism
             -32.56   slack (VIOLATED)

- **West and east.** Both are port paths like the north's, with smaller misses. The worst
  west path (``req_dsc_operand[29]``) carries four hold buffers (64 ps), and the worst east
  path ends at a clock-gate enable in the last response bank, whose gating check needs
  50.04 ps::

     300.00 1180.15 ^ input external delay
      38.29 1483.80 ^ u_ingress.u_dsc_queue.port_payload[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             -16.35   slack (VIOLATED)
     330.00 1210.15 v input external delay
       0.02 1355.70 ^ g_response_bank[3].u_bank.u_merge.g_hold.u_stage.u_hold_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
             -28.02   slack (VIOLATED)

- **Rest inside the top.** Long logic inside the ingress queues and the response banks.
  Here the shared tree earns 88.09 ps of reconvergence credit, 253.3 ps of clock stays
  unshared, and most of the 43.2 ps derate share falls on the 620 ps data path.

The south port, the scan ports and the reset pins have no misses in this mode. The scan
ports' +20.52 ps rests on the 10 ps outside delay that the SDC gives them in this mode.

Checks seen failing
-------------------

- The slice's SPEF given with the top's database stops the script at the parasitics check
  (``paths: 144760 unannotated drivers, 144760 of them with loads, 52454 partly annotated``,
  exit 2). Nine of the top's own tree buffers drive no load and have no parasitics, and the
  check allows only those.
- A copy of the SDC that times ``scan_en`` (its case analysis removed, 10 ps outside delay)
  stops it at the class check (``paths: 36666 endpoints not in exactly one class``, with
  lines such as ``scan_en -> g_miss_bank[2]...value[107]$_DFF_P_/SE: no class``, exit 2).

The checks on a missing report, on a report with ideal clocks and on a clock that reaches
its registers with no tree were not seen failing. An SDC cannot leave the clocks ideal
here, because the script propagates them itself, as the flow's stages do.

Not covered
-----------

The split is of setup at SS in ``func`` mode on the flow's own extraction. Sign-off's
extraction (-112.2 ps on the same worst endpoint) was not split, and neither were hold, the
FF corner or ``shift`` mode. The unshared clock and the clock arrivals are given for the
worst path of each class alone.
