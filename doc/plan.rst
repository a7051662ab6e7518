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

A link reset alone is staged. ``link_active`` falls at the first
``clk_link`` edge that sees the synchronized reset, which freezes every
enable into the kept and mesh-owned groups, and the link logic is reset at the
next edge. An asynchronous assertion in mid-cycle could otherwise change the
data into a kept flop inside its setup window, which no timing check sees.
Asynchronous assertion is used only when the mesh reset is asserted too.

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
passes its CRC-5 check, the ackID match against the window, retirement and
the priority choice, and then sets the next ackID and the read addresses of
the outbound and retry stores. A second cycle would lose a packet slot per
acknowledgement. Everything that does not depend on the symbols of this
cycle is prepared in registers the cycle before, so the late part of the
path is a small selection.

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

The ECO adds a five-bit free-buffer count and a mode flag (six flops) and
about 100 gates. Each priority's start condition ends in a 2-input AND, which
the ECO resizes to a 3-input AND whose new input is compared from registers.
The start decision keeps at least 0.6 ns of setup slack for it, which covers
the 3-input AND at ss with OCV and six new sinks on a leaf. The new flops hang
on a leaf that does not clock the decision's launch registers, and the
decision's region is placed at no more than 60% local density.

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

The floorplan follows the data flow. PCS pins are on the east edge, mesh pins
on the north edge, APB and ``irq`` on the west edge, scan and test pins on the
west half of the south edge, and clocks and resets at the south-west corner.

.. table:: Regions

   ============== ========================================= =========================================
   Region         Place                                     Contents
   ============== ========================================= =========================================
   East strip     About 150 um wide along the east edge     PCS registers, start decision, retry-store
                                                            interface, transmit output stage
   Retry store    South-east, west of the east strip        Two halves stacked with a 130 um channel
                                                            that both port-0 pin groups face
   Link region    Above the retry store, east side          ``link_tx``, ``link_rx``
   North band     Along the north edge                      ``mesh_port``, ``out_convert``,
                                                            ``tag_pool``
   Row A          Below the north band                      Read table and outbound store
   Middle band    Between rows A and B                      ``in_convert``, outbound read stage,
                                                            ``csr_apb`` at the west end
   Row B          South-west                                Inbound store
   ============== ========================================= =========================================

Channels between macros are at least 60 um, and a channel that carries a
64-bit store bus is at least 130 um, because 130 nets of port 0 run along it.
Each SRAM address and mask pin in use is driven by its own strong driver
within 10 um of the pin, since its 0.04 ns slew limit is met at ss by no
buffer farther away. Macro edges sit flush with a core edge or at least 14 um
from it, so no row is too short for a tap. Soft blockages keep logic out of
channel mouths that carry store buses.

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
placed trunk of clock buffers to one tap in each region (east strip, link
region, north band, middle band), and leaf trees are built below the taps.
The SRAM clock pins are balanced with the flops. The targets at ss are an
insertion delay of at most 3.5 ns, about 2.0 ns of trunk and 1.5 ns of leaf,
and a skew of at most 0.6 ns over every ``clk_link`` sink. ``clk_mesh`` runs up
the west side to the north band, and ``clk_apb`` serves only the west end.
Clock nets use double width and spacing on met3 and met4.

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

The outline derived in run r06 (2942.62 x 1966.56 um) has been held since
(``flow/srio_bridge/setup.tcl``), so that later netlists keep the floorplan.
It snaps to a core of 2942.16 x 1963.84 um (1.498:1) and a die of
2962.16 x 1983.84 um, which the frozen netlist fills to 45.5% by the
derivation above and to 45.1% as placed (``make check-floorplan``).

12.2 Timing
-----------

The main budgets are derived below from the specification's figures.

.. table:: Timing budgets

   ================================ =========================================================
   Path                             Budget
   ================================ =========================================================
   Start decision, PCS register     12.0 ns less 0.36 ns uncertainty, about 0.5 ns clock to
   to retry-store address           output and 0.11 ns SRAM setup with its 10% derate, less
                                    5% OCV, leaves about 10.2 ns. The logic is about 6 ns at
                                    ss, so about 4 ns remain for wire and skew, of which the
                                    ECO keeps 0.6 ns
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
``signoff`` command, configured in ``signoff/``.

The RTL is frozen at commit ce38cf6, the last change to ``rtl/``, which the
runs of the first full pass (r10 and later) were built from. From then on
an RTL change needs a reason from a report, a review or a failing test, and
must keep the port trace of every testbench run
(``scripts/bench_signatures.py``). Line and branch coverage is measured by
the sign-off command from the freeze on, and runs in CI.
