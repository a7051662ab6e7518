.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

=====================================
srio_bridge Integration Notes
=====================================

1. Block and Revisions
======================

``srio_bridge`` is a flat hard block in sky130 (``sky130_fd_sc_hd``) that
joins one port of the chip's mesh to a two-lane Serial RapidIO link. It
contains seven SRAM macros and 61,071 synthesized standard cells (run r45), and its link
clock has a period of 12.0 ns. The chip has two instances, one per port. Each
is placed with its east edge abutting its PCS, its north edge toward its mesh
router and its south-west corner beside the chip's clock generator. The die is
2964.12 x 1990.16 um, with a core of 2944.00 x 1969.28 um at (10.12, 10.88)
(run r45). Coordinates below are in um from the die's lower left corner.

The block is delivered in two revisions with the same outline, pin map and
module name. The base revision has receiver-controlled flow control only. The
ECO revision adds transmitter-controlled flow control (section 8) by a script
on the frozen base database. The clock tree and the placement are kept, and
only ``link_tx`` logic changes: four registers (``count_mode``,
``partner_free`` and the two ``count_ok`` registers, eight flops in all) and
a few dozen gates, which drive the enables of hook cells that the base
already holds, within the limit of 300 cells added or moved.

``make views`` builds the base revision's views in
``build/srio_bridge/handoff/``, and ``make views-eco`` the ECO revision's in
``build/srio_bridge_eco/handoff/``, with the same file names. Both revisions
are named ``srio_bridge`` and read 0x52100100 from the ``ID`` register. The
two instances of a chip must therefore come from one set, and software cannot
tell the revisions apart by register.

2. Hand-off Views
=================

The views are built by make from the final database and are not committed. The
files of one set are listed below, where CORNER is ``slow``, ``typical`` or
``fast``.

.. table:: Hand-off views

   ================================ =========================================================
   File                             Contents
   ================================ =========================================================
   ``srio_bridge.gds``              Final layout with filler cells and metal fill
   ``srio_bridge.lef``              Abstract, signal pins on met2 and met3, supply pins on
                                    met5, obstructions on met1 to met5
   ``srio_bridge_CORNER.lib``       Timing models at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   ``srio_bridge.v``                Final netlist without supply pins, filler or taps
   ``srio_bridge_power.v``          The same netlist with ``VPWR`` and ``VGND``
   ``srio_bridge_CORNER.spef``      Parasitics of each corner, with max, nominal, min RC
   ``srio_bridge_func.sdc``         Functional mode constraints
   ``srio_bridge_shift.sdc``        Scan shift mode constraints
   ``srio_bridge_model.sdc``        Functional SDC from which the models are written
   ================================ =========================================================

Each corner's model is written in an OpenROAD session of its own, from a copy
of the functional SDC without ``set_driving_cell``. The model would otherwise
fold that driver into every input arc, and the chip would count it twice. The
model counts from the block's clock pins with zero source latency, and the
chip adds its clock latency up to those pins. It covers the functional mode
only, and arcs through the SRAMs are estimates because they have only a
typical view. Both SDC files source ``sdc.tcl`` beside the installed
``signoff`` command, and can be read only where it is installed.

3. Pin Map
==========

Pins are grouped by interface on the edges below. The places are the pin
centres of run r45, which the ECO revision keeps. Inputs and outputs of one
interface are interleaved along their edge.

.. table:: Pin groups

   ================================== ===== ========== ===== ========================
   Group                              Pins  Edge       Layer Place (um)
   ================================== ===== ========== ===== ========================
   PCS receive (``pcs_rx_*``)         69    east       met3  y 893.86 to 1136.62
   PCS transmit and ``pcs_link_up``   71    east       met3  y 853.06 to 1134.58
   Mesh input (``mesh_in_*``)         73    north      met2  x 1249.13 to 1580.33
   Mesh output (``mesh_out_*``)       73    north      met2  x 1251.43 to 1582.63
   APB and ``irq``                    66    west       met3  y 928.54 to 1061.14
   APB inputs without function        20    west       met3  y 1950.58 to 1989.34
   Clocks and resets                  6     south      met2  x 57.73 to 69.23
   Scan inputs (``scan_in``)          8     south      met2  x 71.53 to 87.63
   Scan outputs, enable and mode      10    south      met2  x 1460.73 to 1481.43
   ``VPWR``, ``VGND``                 2     east, west met5  section 6
   ================================== ===== ========== ===== ========================

The APB group includes the twelve bits of ``apb_prdata`` that always read 0.
The inputs without function are the ones that are not read
(``apb_paddr[1:0]``, ``apb_pstrb[3:2]`` and ``apb_pwdata[31:16]``).

4. Clocks and Resets
====================

The block takes the three clocks below at its south-west corner. They are
mutually asynchronous, and no clock is generated inside the block.

.. table:: Clocks

   ============ ========= =================================================
   Clock        Period    Notes
   ============ ========= =================================================
   ``clk_link`` 12.0 ns   Same clock as the PCS transmit and receive words
   ``clk_mesh`` 12.5 ns   Same clock as the mesh router port
   ``clk_apb``  40.0 ns   Same clock as the APB requester
   ============ ========= =================================================

Each reset is active low and may be asserted at any time. It must stay low for
at least four cycles of every clock that sees it. ``rst_mesh_n`` must be
asserted together with the reset of the router port, and the router must not
send a flit before the third ``clk_mesh`` edge after it rises. The reset of
one domain alone is specified in ``interface.rst`` section 8.

5. Port Timing
==============

Port budgets are the time outside the block, counted from the mean clock
arrival at the block's port registers, with a minimum of 0 ns on every port.
The chip must meet the budgets of the limits file, given below.

.. table:: Port budgets outside the block

   =================== ============ ======= ============================
   Ports               Clock        Mode    Budget, input and output
   =================== ============ ======= ============================
   ``pcs_*``           ``clk_link`` func    4.8 ns
   ``mesh_*``          ``clk_mesh`` func    5.6 ns
   ``apb_*``, ``irq``  ``clk_apb``  func    20.0 ns
   Every port          each, 40 ns  shift   20.0 ns
   =================== ============ ======= ============================

Every input is timed as driven by ``sky130_fd_sc_hd__buf_4``, and every output
into 20 fF. In the functional mode the scan ports get half their chain clock's
period (6.0 ns on chains 0 to 5, 6.25 ns on chain 6 and 20.0 ns on chain 7),
and the resets are bounded to 12.0 ns without a hold check. In run r45 the
mean clock arrival at the port registers at ss was 3.321 ns (``clk_link``),
3.022 ns (``clk_mesh``) and 1.031 ns (``clk_apb``).

6. Supplies and IR Drop
=======================

The supply pins are the met5 strap ends of ``VPWR`` and ``VGND`` on the east
and west edges, where the chip grid joins. Each edge has 17 ``VPWR`` straps
from y 40.88 to 1960.88 and 16 ``VGND`` straps from y 100.88 to 1900.88. The
straps are 3.2 um wide, and the two nets alternate every 60 um.

The static IR drop inside the block is limited to 3% per rail. Run r45
measured the figures below from ideal supplies at the pins, on the workload at
tt_025C_1v80 with 5 mW for each SRAM. The SRAM power is only what their
Liberty and the limits file give, and the figures are estimates.

.. table:: Static IR drop and power (run r45)

   ================== =============================================
   Figure             Value
   ================== =============================================
   ``VPWR`` drop      0.73% (13.2 mV) at ``u_in_store.u_hi``
   ``VGND`` drop      0.77% (13.8 mV) at ``u_in_store.u_hi``
   Power, workload    139.9 mW, of which 66.0 mW in the macros
   ================== =============================================

The drops of the chip grid and the block add. The chip grid must keep its drop
within what the chip's budget leaves after this block's figure.

7. Scan
=======

Every flop is a scan flop. Chain *i* runs from ``scan_in[i]`` through the SCD
and Q pins of its flops to ``scan_out[i]``, inside one clock domain, so no
lockup latch is needed. In shift mode ``scan_en`` and ``test_mode`` are 1 and
the tester drives all three clock ports at 25 MHz. Capture pulses one domain
at a time with ``scan_en`` at 0. ``test_mode`` bypasses the reset
synchronizers, and both ports are held at 0 in functional use. The chains of
the base database are listed below.

.. table:: Scan chains of the base revision (run r45)

   ========= ============ ================
   Chain     Clock        Flops
   ========= ============ ================
   0         ``clk_link`` 2,182
   1 to 5    ``clk_link`` 2,183 each
   6         ``clk_mesh`` 1,038
   7         ``clk_apb``  57
   ========= ============ ================

The ECO revision adds its eight new flops to one of the link-clock chains 0
to 5, which becomes eight flops longer. The chain is chosen in the ECO build, so it
is not fixed until then and is reported by the ECO run (run r45: after
``u_link_tx.cut_valid``). Test patterns of each revision are made from that revision's netlist.

8. ECO Revision Flow Control
============================

The ECO revision counts the partner's free buffers, as specified in
``interface.rst`` section 9. The count is taken from the buf_status of every
packet-accepted, packet-retry and status symbol with a good CRC-5. Any value other than the
receiver-controlled code 0b11111 enters counting mode and becomes the count. A
later buf_status of 0b11111 leaves counting mode from the next start decision,
and ``rst_link_n`` returns to receiver-controlled mode with a count of 0. The
count falls by one at each packet start, new or replayed, and stops at zero.
In counting mode a packet of priority 0 to 2 starts only while the count is 3
or more, and a packet of priority 3 while it is 1 or more.

The partner must send a status symbol when its free buffers rise and at least
periodically, because a count of zero has no timeout, and must answer
packet-retry for a packet for which it has no buffer. The base revision
behaves as receiver-controlled flow control only and takes no count from a
buf_status. While the partner sends 0b11111 in every buf_status, the ECO
revision's port trace equals the base revision's, cycle for cycle.

9. Limitations
==============

Neither revision is signed off. Run r45, the build of record of the
mended RTL, leaves the items below open in the base.

.. table:: Open sign-off items of the base revision (run r45)

   ================================ =============================================
   Item                             Figure
   ================================ =============================================
   Setup, ``clk_link`` at ss        -0.479 ns, 147 of 31,719 endpoints
   Slew at ss                       537 pins over 0.75 ns, worst 1.607 ns
   Clock slew at tt                 211.0 ps against 150 ps on 16 clock pins
   ``clk_link`` insertion and skew  4.180 ns and 1.087 ns against 3.5 and 0.6 ns
   Start decision, ECO reserve      -0.123 ns (retry store) and -0.461 ns
                                    (outbound store) against +0.6 ns
   ================================ =============================================

The ECO revision keeps the base's misses, and its setup miss is -1.008 ns
at ``u_link_tx.issued[9]``, an endpoint that meets setup in the base.
