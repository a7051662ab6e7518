.. ============================================================================
.. plan.rst : specification of the srio_bridge block
.. ============================================================================

=====================================
srio_bridge Specification
=====================================

1. Design
=========

``srio_bridge`` joins one port of the chip's wormhole mesh to a two-lane
Serial RapidIO link at 3.125 Gbaud. The chip has two bridges, one per port.
The PCS and SerDes are outside the block. The block is one flat level in
sky130 (``sky130_fd_sc_hd``) with seven SRAM macros and about 38,000 standard
cells, and it moves one 64-bit word per link cycle in each direction.

Outbound traffic runs from the mesh to the link. Mesh flits enter four VC
FIFOs, ``out_convert`` checks each packet's CRC-32 and writes the RapidIO
packet into the outbound store, and ``link_tx`` starts whole packets
first-come within each priority, keeping a copy in the retry store until the
partner accepts it. Inbound traffic runs the other way. ``link_rx`` checks
each packet and writes it into the inbound store, and ``in_convert`` splits
it into flits on up to four VCs at once. The ports, packet formats, link
protocol and registers are specified in ``interface.rst``, and the unit
boundaries in ``units.rst``.

Two revisions are delivered. The base revision has receiver-controlled flow
control only. The ECO revision adds transmitter-controlled flow control
inside the start decision, as a script on the frozen base database with its
RTL change kept as a patch in ``eco/``. Both are held to the same limits.

2. Clocks and Modes
===================

The three clocks are mutually asynchronous, and every register belongs to
exactly one of them. The figures below are the specification's.

.. table:: Clocks

   ============ ========= ============= =====================================================
   Clock        Period    Setup uncert. Registers
   ============ ========= ============= =====================================================
   ``clk_link`` 12.0 ns   0.36 ns       Link layer, converters, stores, tag pool, registers,
                                        link side of each flit FIFO
   ``clk_mesh`` 12.5 ns   0.375 ns      Mesh side of each flit FIFO, credits, output arbiter
   ``clk_apb``  40.0 ns   1.2 ns        APB completer, ``irq`` register
   ============ ========= ============= =====================================================

Hold uncertainty is 50 ps on every clock. Setup is timed at ss_100C_1v60 and
hold at ff_n40C_1v95 and ss_100C_1v60, with 5% OCV on cells and nets and 10%
on the SRAMs, whose only Liberty view is typical.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and all three clock
ports run at 25 MHz (40 ns). Chains stay inside one clock domain, so no
lockup latches are needed. Capture pulses one domain at a time with
``scan_en`` at 0, so its paths are those of ``func`` at a longer period.

3. Resets
=========

Each reset is asserted asynchronously and released through a two-flop
``reset_sync`` in its own domain, which ``test_mode`` bypasses. A reset of
one domain alone acts as ``interface.rst`` section 8 gives. The link domain
holds three groups of flops with their own resets (``units.rst`` section 4).

.. table:: Link-domain reset groups

   ==================== ================================================ ==================
   Group                Flops                                            Reset by
   ==================== ================================================ ==================
   Link logic           Link layer, converters, store pointers,          ``rst_link_n``
                        registers
   Mesh-owned           Link side of the eight flit FIFOs, packet-open   ``rst_mesh_n``
                        flags and running CRCs of the output VCs
   Kept                 Tag pool, expected inbound ackID                 both together
   ==================== ================================================ ==================

A link reset alone is staged. ``link_active`` falls at the third ``clk_link``
edge after ``rst_link_n`` falls, once the reset has passed its two-flop
synchronizer, and freezes every enable into the kept and mesh-owned groups.
The link logic is reset at the fourth edge. An asynchronous assertion in
mid-cycle could otherwise change the data into a kept flop inside its setup
window, which no timing check sees. Asynchronous assertion is used only when
the mesh reset is asserted too.

4. Units and Pipeline
=====================

The units are listed below. Their sizes are given in section 12.

.. table:: Units

   ================= =============================================================
   Unit              Function
   ================= =============================================================
   ``mesh_port``     Four input and four output VC FIFOs of ``FLIT_DEPTH`` entries
                     in flops, Gray pointers, credits, round-robin output arbiter,
                     closing of VCs left open by a link reset
   ``out_convert``   Assembles up to four mesh packets at once, one per VC, into
                     that VC's region of the outbound store, checks CRC-32, maps
                     to NWRITE, NREAD or RESPONSE, aligns the payload, adds both
                     CRC-16 fields, takes a tag and writes the pending-read table
   ``tag_pool``      256 tags in a FIFO of flops, a state per tag, sweeps,
                     response timeout and stale release
   ``link_tx``       Start decision, ackIDs, window of 31, retry store, replay,
                     link-request recovery, framing and transmit output stage
   ``link_rx``       Receive register, column parsing, CRC-5 and CRC-16 checks,
                     ackID check, acknowledgements, inbound store writes
   ``in_convert``    Reads up to one packet per priority region at a time and
                     interleaves their flits, maps to mesh packets, checks tags,
                     sends error responses, appends CRC-32
   ``csr_apb``       APB completer, four-phase handshake into ``clk_link``,
                     registers, counters, interrupt
   ``reset_control`` Synchronizers, ``link_active``, staged link reset
   ================= =============================================================

Mesh VC *n* carries RapidIO priority *n* in both directions. Requests use
priorities 0 to 2, and a response takes its request's priority plus one.
Each store has one region per priority, each queue is per priority, and the
start decision takes the highest priority that may start. A response
therefore never waits behind a request of its own priority or lower at any
queue, store or VC, which is the deadlock rule of the RapidIO logical layer
carried onto the mesh.

The packet mapping, the whole-packet CRC-32 check before forwarding, and tag
recycling through a FIFO follow the two reference documents (*Design and
Implementation of RapidIO Based Networks-on-Chip Extension Interface*,
sections 2 and 3.3, and *A Design of Network Interface Applied to Multi-core
DSP Off-chip Extension*, sections 2, 3.2 and 3.3). The round-robin flit
arbiter follows the first of these (section 3.3): the VC served last has the
lowest precedence next.

5. Memories
===========

Each store is a pair of ``sky130_sram_2kbyte_1rw1r_32x512_8`` used as 512
words of 64 bits. Port 0 reads and writes, with its data and two address bits
along the first 530 um of the south edge. Port 1 only reads, with its data
along the north edge. Read data is valid after the falling edge. All seven
macros have only a typical Liberty view, so every SRAM figure here is an
estimate.

.. table:: Memories

   ====================== ===================================== ========================================
   Instance               Macro                                 Use
   ====================== ===================================== ========================================
   ``u_out_store`` (2)    ``sky130_sram_2kbyte_1rw1r_32x512_8`` Port 0 written by ``out_convert``,
                                                                port 1 read by ``link_tx``
   ``u_in_store`` (2)     ``sky130_sram_2kbyte_1rw1r_32x512_8`` Port 0 written by ``link_rx``,
                                                                port 1 read by ``in_convert``
   ``u_retry_store`` (2)  ``sky130_sram_2kbyte_1rw1r_32x512_8`` Port 0 only, written while new
                                                                packets are sent and read on replay
   ``u_read_table`` (1)   ``sky130_sram_1kbyte_1rw1r_32x256_8`` Pending-read table, port 0 written at
                                                                NREAD, port 1 read at RESPONSE
   ====================== ===================================== ========================================

Every store has four regions of 128 words, one per priority, each a circular
buffer reclaimed in order. A region holds three 256-byte packets (34 words
each). The retry store's regions keep a response able to start while
priority 0 packets are retried without end, and retry-store writes stop at
the edge where a replay read starts, so a read and a write never fall in one
cycle.

6. Start Decision and Retry
===========================

The start decision is one cycle. A control symbol registered from the PCS
passes the ackID match against the window, retirement and the priority
choice, and then sets the next ackID and the read addresses of the outbound
and retry stores. A second cycle would lose a packet slot per
acknowledgement. Everything that does not depend on the symbols of this
cycle is prepared in registers the cycle before, so the late part of the
path is a small selection.

Each PCS word holds two 32-bit columns, and a control symbol fills bits
23:0 of one column, so a word carries at most two symbols and no symbol
spans two words. The CRC-5 check of each column is made between the PCS
input pins and the PCS input register (``rx_col_*`` in ``link_rx``, the
register of edge 0 below), and its verdict is registered beside the column
as ``rx_col_good``, one bit per column. The verdict is computed from the
column kind after the idle substitution for ``pcs_rx_valid`` or
``link_active`` low, so it is 0 for every column that the register holds as
idle, and it resets to 0 with the register. The input path has 6.84 ns for
the parity, its compare and the input buffer, about 3.5 ns at ss (section
12.2), and the decision then starts from a registered verdict.

Two more terms are taken out of the decision cycle. The replay candidate of
the waiting packets is held both as a slot number and one-hot, written
together from the same next value, so its fields reach the start logic
through an AND-OR of the 32 slots. A restart in the retry's own cycle still
looks up the retried slot by the symbol's ackID. Whether each queue head
fits the space of its region (``room``) is registered from the next head
size and region space under each outcome of the decision, so the
``blocked_above`` terms no longer wait for an add and a compare. The end of
the held run, ``window_base`` plus ``held_count``, is kept in its own
register (``held_run_end``) and loaded under each outcome as the counts are.
An acceptance moves both terms by the same amount, a new packet or a
withdrawal moves the end by one, and a link-response on an empty window
restarts it at the reported ackID. The test for a full slot table and the
counts after each symbol then start from a register instead of a 5-bit add.

Retry latency is counted from a packet-retry symbol in the PCS input
register to the first column of the resent packet at ``pcs_tx_data``.

.. table:: Retry pipeline

   ====== ============================================================
   Edge   Stage
   ====== ============================================================
   0      Symbol in the PCS input register
   1      Start decision ends, retry-store address captured by the macro
   2      Read data captured after the falling-edge access
   3      restart-from-retry and start-of-packet in the PCS output register
   4      First word of the resent packet in the PCS output register
   ====== ============================================================

That is four cycles against the specification's limit of seven.

The base revision carries the cells that the ECO changes, so that the ECO
changes nothing behind them. Each priority's two start conditions end in a
3-input AND and its ``blocked_above`` term in an OR with an inverted input,
and each of these is one ``sky130_fd_sc_hd`` cell behind a wrapper
(``eco_hook_and``, ``eco_hook_or``), instantiated as the clock gate is.
Synthesis keeps the twelve cells whole under the names below, and placement
puts them beside their loads. Their enable input is tied high in the base,
which leaves the base function and port trace unchanged. The ECO moves each
enable onto a count register and adds the count logic, and no other cell of
the base is added, removed or changed. The ``blocked_above`` terms need
their own hooks, because they reach ``symbol_fast``, ``fast_start`` and the
retry-store address without passing the start ANDs. A priority 1 packet
retried while two buffers are free would otherwise restart in the retry's
own cycle.

.. table:: ECO hook cells in ``u_link_tx``, enable tied high in the base

   ============================================ ========== ===================== ================================================
   Instance                                     Cell       Output                Function
   ============================================ ========== ===================== ================================================
   ``g_start_ok[p].u_start_hook.u_cell``        ``and3_2`` ``start_ok[p]``       ``may_start[p] & not_blocked[p] & enable``
   ``g_start_ok[p].u_acked_hook.u_cell``        ``and3_2`` ``start_ok_acked[p]`` ``may_start_acked[p] & not_blocked[p] & enable``
   ``g_blocked_above[q].u_blocked_hook.u_cell`` ``or2b_2`` ``blocked_above[q]``  ``waiting_above[q] | ~enable``
   ============================================ ========== ===================== ================================================

The placement and timing repair of the base may resize a hook cell or swap
the inputs of an AND, and the ECO then finds the enable as the pin held by a
tie cell. The start decision keeps at least 0.6 ns of setup slack for the
ECO, which covers the load of the count registers and of the count logic on
the decision's nets. The new flops hang on a leaf that does not clock the
decision's launch registers, and the decision's region is placed at no more
than 60% local density.

6.1 ECO Revision
----------------

The ECO revision tracks the partner's free buffers (``interface.rst``
section 9). The change is confined to ``link_tx`` and is kept as
``eco/srio_bridge_eco.patch`` against the base RTL. It adds the registers
below, whose names fall under the exceptions of the ECO's ``[frozen]``
table (``u_link_tx.count_mode*``, ``u_link_tx.partner_free*``).

.. table:: ECO registers in ``link_tx``

   ======================== ====== ======= ==========================================================
   Register                 Bits   Reset   Next value
   ======================== ====== ======= ==========================================================
   ``count_mode``           1      0       1 when the later symbol with a buf_status this cycle
                                           carries a count, 0 when it carries 0b11111, else held
   ``partner_free``         5      0       That buf_status, else its own value, less one when a
                                           packet starts this cycle, never below 0
   ``partner_free_ok_low``  1      1       ``count_ok`` of priorities 0 to 2 for the next cycle:
                                           not counting, or more than two buffers after this cycle
   ``partner_free_ok_high`` 1      1       ``count_ok`` of priority 3 for the next cycle: not
                                           counting, or at least one buffer after this cycle
   ======================== ====== ======= ==========================================================

The patch drives the enable of every hook cell from ``count_ok``, which is
``partner_free_ok_low`` for priorities 0 to 2 and ``partner_free_ok_high``
for priority 3. Each start condition is then ``may_start & not_blocked &
count_ok``, and each ``blocked_above`` term also holds when the count of its
own priority does not allow a start. The count for the next cycle is formed
from the count registers and the symbols of this cycle (``count_base``), and
both ok registers are loaded with its compare both with and without a start
(``count_base > 2`` or ``count_base > 3`` for priorities 0 to 2,
``count_base != 0`` or ``count_base > 1`` for priority 3). ``any_start``
only selects between these results through an AND-OR term, and between
``count_base`` and its decrement for ``partner_free``. The count loop
therefore runs from the ok registers through a hook cell and the decision
to ``any_start``, and ends at the count registers one select later, as the
base's own registers behind ``any_start`` do. The compare no longer sits
ahead of the decision. With ``count_mode`` at 0 both ok registers hold 1,
which keeps the base port trace.

Earlier patches gated the ``not_blocked`` and ``higher_later`` outputs and
compared ``count_ok`` ahead of the decision. They carried it to 68 gates over
about 700 um of ``link_tx`` (runs r29 to r34), and their count loop ran
through the compare, the whole decision and the decrement, -5.137 ns on the
release base (run r34).

The patch was found and applied on the base's synthesized netlist
(``make -f eco/Makefile.eco eco-patch``), as ``flow/srio_bridge/eco.tcl``
applies it to the routed base. It moves the twelve enables onto the two ok
registers and adds the cells below, and the patched netlist equals the ECO
netlist at all 21,038 register, clock-gate, macro and port endpoints on
65,536 random patterns. ``link_tx`` synthesized alone (``eco-cells``) gives
14,514 cells in the base and 14,891 in the ECO revision, because ABC maps the
whole unit again for any change, so only the patch gives the size of the
change.

.. table:: Cells added by the ECO patch

   ============================ =====
   Group                        Cells
   ============================ =====
   Count registers              8
   Count logic                  38
   Total                        46
   ============================ =====

The budget for the ECO's timing is the 0.6 ns of setup slack kept above. The
count registers drive only the hook cells, so they are placed at the middle
of those cells, and the count logic lies between them and its inputs
(``any_start`` and the columns' buf_status bits). The ECO on a routed base
with the hook cells has not been run yet.

7. Clock-Domain Crossings
=========================

Each flit FIFO is written in its source domain and read in the other. Its
Gray pointers pass through ``sync_2ff``, and its data words are read only
where the synchronized pointer shows them written. The CSR handshake carries
request and acknowledge levels through ``sync_2ff``, with address and data
held while the request is high. The interrupt level is synchronized into
``clk_apb`` and leaves from a register. Every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of 12.0 ns and has no hold check.

8. Test
=======

Every flop is a scan flop. Chains are stitched by location after global
placement, stay inside one clock domain, never end on a synchronizer's first
stage, and are balanced in length within each domain. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, with
``scan_en`` on their test enable. ``test_mode`` bypasses every reset
synchronizer.

9. Floorplan
============

Utilization is the area of standard cells, taps and macros over the core
area, measured at the floorplan on the synthesized netlist. The specification
sets 45%. The outline follows from the first synthesis (section 12) and is
then held. The core is a rectangle of at most 1.5:1.

9.1 Data Flow
-------------

The floorplan follows the two flows through the block. Outbound traffic
enters at the mesh pins on the north edge, is assembled by ``out_convert``
into the outbound store, and leaves from ``link_tx`` at the PCS pins on the
east edge. Inbound traffic enters at the PCS pins, is written by ``link_rx``
into the inbound store, and leaves from ``in_convert`` through ``mesh_port``
to the mesh pins. Each flow therefore turns a corner between the north and
east edges, and both stores sit on that corner, with one port serving the
mesh-side units and the other the link-side units. The table gives the
signal nets between the units and the macros of the synthesized RTL.

.. table:: Nets between units and macros

   ============================== ====== ===========================================
   Between                        Nets   Place
   ============================== ====== ===========================================
   ``mesh_port``, ``out_convert`` 275    North channel and the west region
   mesh pins, ``mesh_port``       146    North edge, west part
   ``link_tx``, retry store       140    Retry channel, from the east strip
   ``link_rx``, ``link_tx``       92     Link region
   ``in_convert``, ``mesh_port``  80     West region
   ``out_convert``, outbound      75     Outbound port 0, north channel
   ``link_tx``, outbound          75     Outbound port 1, middle channel
   ``link_rx``, inbound           75     Inbound port 0, middle channel
   ``in_convert``, inbound        75     Inbound port 1, south channel
   ``link_tx``, PCS pins          71     East strip
   ``link_rx``, PCS pins          70     East strip
   read table, each converter     42     West region
   ``tag_pool``, converters       46     West region
   ============================== ====== ===========================================

The tag pool has 14,641 cells but only 89 nets to other units (46 to the
converters, 20 to ``csr_apb``, 12 to ``link_tx`` and 11 to the rest), so it
takes the room that the west region leaves and is not placed on either flow.

9.2 Regions and Macros
----------------------

The store block holds both stores as two rows in the middle of the core. The
mesh-side units lie west, north and south of it, and the link-side units lie
east of it, above the retry store. The regions are listed below, with
positions from the core's lower left corner of the held outline
(2944.00 x 1969.28 um).

.. table:: Regions

   ============== ============================== ==============================================
   Region         Place                          Contents
   ============== ============================== ==============================================
   West region    x 0 to 625, full height        ``mesh_port`` (north), ``tag_pool``,
                                                 ``csr_apb`` at the APB pins, read table at
                                                 the south-west corner
   North channel  Above the store block, 375 um  ``out_convert``, outbound port 0
   South channel  Below the store block, 561 um  ``in_convert``, inbound port 1
   Middle channel Between the store rows, 200 um Link-side store buses and their drivers
   Link region    East of the block, above the   ``link_tx``, ``link_rx``
                  retry store
   East strip     150 um along the east edge     PCS registers, start decision, retry-store
                                                 interface, transmit output stage
   Retry store    South-east, west of the strip  Two halves stacked with a 130 um channel
   ============== ============================== ==============================================

A 2 kB macro's port 0 has its data, mask and ``addr0[1:0]`` on the south
edge and its other address bits and controls on the west side in orientation
R0. Port 1 has its data and ``addr1[1:0]`` on the north edge, ``addr1[6:2]``
and ``csb1`` on the east side, and ``addr1[8:7]`` on the south edge near the
east corner. The region bits ``addr1[8:7]`` therefore always lie on the edge
opposite port 1's data: on the outbound store they face the north channel,
and the start decision drives them over about 1 mm from the link region.
The 1 kB read table has ``addr1[7:4]`` on its north edge among port 0's
pins. Each orientation below turns the link-side port toward the middle
channel or the link region and the mesh-side port toward the north or south
channel or the west region.

.. table:: Macros

   ====================== ====== ================ ===========================================
   Instance               Orient Lower left (um)  Ports
   ====================== ====== ================ ===========================================
   ``u_out_store.u_lo``   MX     622.86, 1177.08  Port 0 north and west (``out_convert``),
                                                  port 1 south and east (``link_tx``)
   ``u_out_store.u_hi``   MX     1365.96, 1177.08 As ``u_lo``, its east side faces the link
                                                  region
   ``u_in_store.u_lo``    R180   622.86, 560.54   Port 0 north and east (``link_rx``), port 1
                                                  south and west (``in_convert``)
   ``u_in_store.u_hi``    R180   1365.96, 560.54  As ``u_lo``
   ``u_retry_store.u_lo`` R180   2109.06, 14.00   Port 0 north and east, into the retry channel
   ``u_retry_store.u_hi`` MY     2109.06, 560.54  Port 0 south and east, into the retry channel
   ``u_read_table``       MX     71.54, 130.00    Port 0 north (``out_convert``), port 1 south
                                                  across a 130 um channel (``in_convert``)
   ====================== ====== ================ ===========================================

Channels between macros are at least 60 um, and a channel that carries a
64-bit store bus at least 130 um, as the block's architecture requires. The
halves of each store are 60 um apart, and the store block is 60 um from the
retry store, so that the middle channel opens into the link region just
above the retry store's top edge (977 um). Macro edges sit flush with a core
edge or at least 14 um from it, so no row is too short for a tap. Soft
blockages keep global placement out of the middle channel, the gap between
the store halves, the gap beside the retry store and the retry channel.
They do not bind electrical repair, which places the drivers of the SRAM
address and mask pins beside the pins. Those pins have a 0.04 ns slew limit
that no cell meets at ss, so the SDC holds them to 0.75 ns and they are
listed under ``[[timing.macro_pin]]``.

9.3 Channels
------------

A channel's width follows from the nets that cross it. Horizontal channels
carry their buses on met3 at a 0.68 um pitch, and vertical ones on met2 and
met4 at 0.46 and 0.92 um, less the 1.6 um met4 straps every 120 um. met1 is
left to the cells and their rails. Each macro keeps a 4 um halo.

.. table:: Channel widths

   ============================ ===== ====== ======== =========================================
   Channel                      Width Nets   Tracks   Nets
   ============================ ===== ====== ======== =========================================
   Middle, store rows           200   159    282      Outbound port 1 data and two address
                                                      bits a half (68), inbound port 0 data,
                                                      mask and two address bits a half (76),
                                                      and side pins of ``u_in_store.u_lo``
                                                      and ``u_out_store.u_lo`` that reach
                                                      the link region this way (up to 15)
   Retry, store halves          130   141    179      Port 0 data, mask and address of both
                                                      halves, and the ``clk_link`` trunk to
                                                      the east strip
   Between store halves         60    16     167      Side pins of the two facing edges
   Store block to retry store   60    10     167      Inbound port 0 side pins, ``clk_link``
                                                      trunk to the link region and east strip
   ============================ ===== ====== ======== =========================================

The middle channel uses 56% of its met3 tracks and so has room for the
detours of the global route. The retry channel is the most crowded, and its
east mouth meets the start decision in the east strip. The 60 um gaps are set
by the specification's channel minimum and not by their nets.

9.4 Clock Trunk
---------------

All clock pins are at the south-west corner, so the farthest ``clk_link``
taps are those of the link region and the east strip. Their corridors run
along the south channel, up the gap beside the retry store and across the
retry channel, and are 3.60 and 3.81 mm long (run r24). Three trunk stages
of at most 1.3 mm each serve them, the same number as the nearer taps, so
the trunk takes about 2.0 ns at ss and the leaves keep about 1.5 ns of the
3.5 ns insertion limit. The link region reaches the north-east corner,
4.8 mm of wire from the clock pins, so its leaf trees span up to 1.2 mm
beyond the tap. The insertion delay is therefore measured on the routed
database (section 13), not taken from this budget.

10. Power Grid
==============

The grid uses met1 rails, met4 straps running north-south and met5 straps
running east-west. The SRAM rings are joined from met5 over each macro. The
block's supply pins are the met5 strap ends at the east and west edges, where
the chip grid joins, and the static IR drop is computed from those points at
the workload's power with 5 mW per SRAM. The limit is 3% per rail. Because
the drops of a hierarchy add, the chip grid above the block must keep its own
share within what the chip's budget leaves after this block's measured drop.

11. Clock Distribution
======================

All clock pins are at the south-west corner. ``clk_link`` runs through a
placed trunk of clock buffers to one tap in each region: the south and north
halves of the west region, the north and south channels, the link region and
the east strip. Leaf trees are built below the taps. The SRAM clock pins are
balanced with the flops. The targets at ss are an insertion delay of at most
3.5 ns, about 2.0 ns of trunk and 1.5 ns of leaf, and a skew of at most 0.6 ns
over every ``clk_link`` sink. ``clk_mesh`` runs up the west region to the
mesh-side registers of ``mesh_port``, and ``clk_apb`` serves only the west end.

The nets between trunk stages use double width and spacing on met3 and met4.
The nets of the final stages, those that the tree builder adds below them,
and the leaf nets that end on registers, clock gates or SRAM clock pins keep
the default rule. They lie inside the unit regions, mostly within a few
hundred microns, so the rule would change their slew little. On the tree
builder's 626 nets it cost 80 extra rounds of global routing and 0.48 ns of
``clk_link`` slack in detours (run r10), and on the 225 final-stage nets of
the floorplan of run r23 global routing still had overflow after 103 rounds.

12. Budgets
===========

12.1 Size and Outline
---------------------

The first synthesis of the full RTL (run r01, ``FLIT_DEPTH`` 4) gave 58,911
cells with 14,483 flip-flops, 1.55 times the estimate of 38,000. The tag
pool's 256 tags in flops, the descriptor queues of the converters and the
window and queues of ``link_tx`` take most of it. ``mesh_port`` is 4,932
cells at ``FLIT_DEPTH`` 3, 6,154 at 4, 6,847 at 5 and 7,818 at 6, so depth 3,
the lowest the specification accepts, comes nearest the estimate, and it is
the depth built. One VC alone then carries about 0.38 flit per cycle across
the crossing, and the mesh-fed NWRITE rate is about 49.5 link cycles per
256-byte packet (``INFO nwrite_cycles_mesh`` of the workload run), against
about 37.5 at depth 4. This figure is outside the block's target, which is
measured from packets already in the outbound store.

Clock gates on the register banks and the later RTL changes brought the
netlist to 52,066 cells (run r06). The unit sizes of that netlist are about
14,300 cells in ``link_tx``, 14,450 in ``tag_pool``, 7,570 in ``in_convert``,
6,100 in ``out_convert``, 4,930 in ``mesh_port``, 2,800 in ``link_rx`` and
1,300 in ``csr_apb``.

The outline is derived from the synthesized netlist at 45% utilization, with
flip-flops counted at the size of their scan twins and taps at one tap width
per 28 um of free row. The table gives the derivation for the frozen RTL
(section 13), whose netlist has 52,050 cells (runs r09 and r11).

.. table:: Outline derivation, frozen RTL

   ============================= ======================
   Item                          Value
   ============================= ======================
   Standard cells                0.642 mm2
   Taps (51,224 cells)           0.064 mm2
   Standard cells with taps      0.706 mm2
   Macros, six 2 kB and one 1 kB 1.898 mm2
   Core at 45%                   5.784 mm2
   Core at 1.5:1                 2945.84 x 1963.84 um
   Die                           2965.84 x 1983.84 um
   ============================= ======================

The outline derived in run r06 (2942.62 x 1966.56 um) was held until the
netlist of the transmitter and response-path mends (61,078 cells, run r45),
which filled it to 46.1% by the count of ``make check-floorplan``. That
netlist's own 45% outline, 2979.42 x 1988.32 um, would give a die of
6.02 mm2 against the die-area limit of 5.9 mm2. The outline held since run r45
(``flow/srio_bridge/setup.tcl``) is therefore the largest core at or under
1.5:1 whose die keeps to the limit. It gives a die of 2964.12 x 1990.16 um
(5.899 mm2) with the 10 um margins, and snaps to a core of 2944.00 x
1969.28 um (1.495:1), which the mended netlist fills to 46.0% at the
floorplan (``make check-floorplan``, run r45). Against the r06 outline the
stores and the retry store lie 1.84 um further east, and the north channel is
5.44 um taller.

12.2 Timing
-----------

The main budgets are derived below from the specification's figures.

.. table:: Timing budgets

   ================================ =========================================================
   Path                             Budget
   ================================ =========================================================
   Start decision, PCS register     12.0 ns less 0.36 ns uncertainty, about 0.5 ns clock to
   to retry-store and outbound-     output and 0.11 ns SRAM setup with its 10% derate, less
   store read addresses             5% OCV, leaves about 10.2 ns. The logic is about 6 ns at
                                    ss, so about 4 ns remain for wire and skew, of which the
                                    ECO keeps 0.6 ns. The farthest endpoint is the region
                                    bits (``addr1[8:7]``) of ``u_out_store.u_lo`` on its north
                                    edge, about 1 mm from the link region
   SRAM read to the next register   The data leaves about 0.45 ns after the falling edge at
                                    6.0 ns (10% derate), so about 4.8 ns remain after
                                    uncertainty, setup and OCV
   PCS input to its first register  12.0 ns less 4.8 ns outside and 0.36 ns uncertainty:
                                    6.84 ns, with the register beside the pin
   Mesh input to its first register 12.5 ns less 5.6 ns outside and 0.375 ns: 6.5 ns
   APB input to its first register  40.0 ns less 20.0 ns outside and 1.2 ns: 18.8 ns
   Link clock insertion             3.5 ns from the south-west corner to the farthest sinks,
                                    about 4.6 mm of trunk and leaf
   ================================ =========================================================

The start decision's logic was measured with ``make start-logic`` on the
placed netlist at ss, with ideal clocks and no wire (run r35). The table
gives the cell delay from the PCS input register to each group of endpoints
that the decision sets. After the delay mapping below and the held-run
register of section 6 (run r38) it is still 0.6 to 1.0 ns over the 6 ns of the budget at
every group, so the decision needs a further restructuring (section 6).

.. table:: Start decision cell delay at ss, no wire

   ============================ ======================= ======================= =======================
   Endpoints                    Before (commit 55ff2d6) Run r35, H              Run r38, 4fb236f
   ============================ ======================= ======================= =======================
   Retry store pins             8.40 ns                 7.87 ns                 6.72 ns
   Outbound store pins          8.50 ns                 7.90 ns                 6.67 ns
   ``sequence_addr``            8.60 ns                 8.22 ns                 7.02 ns
   Next ackID                   8.81 ns                 8.16 ns                 6.59 ns
   Slot table                   8.82 ns                 8.70 ns                 6.96 ns
   Window flags                 8.15 ns                 8.03 ns                 6.91 ns
   ============================ ======================= ======================= =======================

ABC maps each unit for area once its delay target looks met, and the flow
had given it the whole period as that target. ``link_tx`` is therefore
mapped with ABC's delay-oriented mapper and its own buffering and gate
sizing, and the other units keep the area mapping
(``synth_delay_units`` in ``flow/srio_bridge/setup.tcl``). Measured on the
synthesized netlist at ss with buffering for fanout and no wire, the longest
cell path of ``link_tx`` fell from 11.6 ns to 8.9 ns, for about 5,500 more
cells (run r38). Mapping every unit for delay took 20,600 more cells and
gained no more in ``link_tx``.

The CRC-32 loop of ``in_convert`` reads the running CRC of its region
through its own one-hot copy of ``crc_region`` (``crc_loop_select``). The
select was shared with the tail flit's, whose load is the 1,024 flit-buffer
registers, and placement pulled it toward them, which put 2.8 ns of wire
buffers into the loop (run r38).

The throughput budget follows from the packet format. A 256-byte NWRITE is
272 bytes with its CRCs and pad, plus a 4-byte start symbol, so it takes 35
cycles back to back against the specification's 36. Two limits outside the
block are reported beside it and are not targets: the line carries 7.5 bytes
per cycle, so the PCS holds ``pcs_tx_ready`` low about one cycle in 16, and the
mesh port carries one 35-flit packet per 437.5 ns, about 36.5 link cycles.
Because the clock crossing sits in the credit loop, one VC alone reaches
about half rate at ``FLIT_DEPTH`` 4, and full rate needs two busy VCs.

13. Verification
================

The link protocol's ordering and replay rules were model-checked in Murphi
before ``link_tx`` and ``link_rx`` were written (``protocol_model.rst``). A
Python reference model gives the packet mapping and the vectors that the
testbench checks word for word (``model.rst``). The self-checking testbench is
written from ``interface.rst`` (``testbench.rst``). Sign-off is the installed
``signoff`` command, configured in ``signoff/``. The ECO revision has a model
of its own (``protocol_model.rst`` section 8) and its own list of runs
(``testbench.rst`` section 10), and every base run must give the base
revision's port trace on the patched RTL.

The RTL is frozen at commit ce38cf6, the last change to ``rtl/``, which the
runs of the first full pass (r10 and later) were built from. From then on
an RTL change needs a reason from a report, a review or a failing test, and
must keep the port trace of every testbench run
(``scripts/bench_signatures.py``). Line and branch coverage is measured by
the sign-off command from the freeze on, and runs in CI.
