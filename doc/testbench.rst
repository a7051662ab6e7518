.. ============================================================================
.. testbench.rst : top-level testbench, runs, figures and signatures
.. ============================================================================

=====================================
srio_bridge Testbench
=====================================

1. Design
=========

The testbench ``srio_bridge_tb`` drives ``srio_bridge`` at its ports only,
with models of the mesh router, the RapidIO link partner and an APB
requester, and a scoreboard that follows every packet through the bridge. It
is written from ``interface.rst`` and does not look inside the design, use
DPI, override parameters or write files. It reads the mapping vectors of
``tests/cases`` with ``$readmemh``.

The bench modules are listed below, one per file in ``tb/``.

.. table:: Bench modules

   ================= ======================================================
   Module            Function
   ================= ======================================================
   ``bench_pkg``     CRC-32, CRC-16 and CRC-5, control symbols, packet
                     builders, the mapping in both directions, a xorshift
                     generator and the memory contents of both ends
   ``mesh_router``   Sends flits on the four VCs within its credits, takes
                     flits from the bridge, returns a credit after one to
                     five cycles, and checks credits and packet framing
   ``link_partner``  RapidIO link partner at the PCS port: columns, control
                     symbols, ackIDs, acknowledgements, retry and error
                     recovery in both directions
   ``apb_master``    APB4 requester with a wait limit of 64 cycles
   ``scoreboard``    Expected packets in each direction and the state of
                     every mesh read
   ================= ======================================================

Traffic comes from a fixed-seed generator, so a run gives the same stimulus
whatever ``$urandom`` is seeded with. Mesh write data and the data returned
by both ends are a function of the byte address, so each response is checked
without a stored copy.

2. Operation
============

The clocks run with unrelated phases: ``clk_link`` at the period given by
``+period_ns`` (12.0 ns), ``clk_mesh`` at 12.5 ns and ``clk_apb`` at 40 ns.
Inputs are driven at the falling edge of their own clock and outputs are
sampled at the rising edge. All three resets are asserted for 20 link cycles,
released for four APB cycles and asserted again for 20 link cycles (section
7), and nothing is judged before the second release. ``pcs_link_up`` then
rises, and each end sends link-request/input-status and waits for the other's
link-response before its first packet. The bridge's own link-request comes
``ACK_TIMEOUT`` x 16 cycles after the reset release.

A run is selected with ``+test=NAME`` and is run from the project root. It
ends with ``BENCH PASS`` when no check failed, after a line
``SIGNATURE NAME HEX``. Every failed check prints a line that starts with
``ERROR``, the run then ends with ``BENCH FAIL``, and it stops early after 20
errors. A watchdog ends the run with ``BENCH FAIL`` after 500 us of simulated
time (800 us for ``workload``, ``tags`` and ``full``, 1 ms for ``reset_link``).

3. Checks in Every Run
======================

The checks below are applied in every run.

.. table:: Port checks

   ======================= ==================================================
   Port                    Check
   ======================= ==================================================
   Mesh output             A flit only on a VC with a credit, a head only
                           outside a packet, no reserved kind, at most 35
                           flits, CRC-32 of every packet
   Mesh input credits      Never more than 3 credits per VC (``FLIT_DEPTH``)
   PCS transmit            Word held while ``pcs_tx_ready`` is low, bits
                           31:24 of control columns zero, good CRC-5, PD for
                           delimiters and SC otherwise, CRC-16 and pad of every
                           packet, ackID sequence, no data outside a packet,
                           ``pcs_tx_valid`` low from the second edge after
                           ``pcs_link_up`` falls
   PCS transmit window     A new priority *p* packet starts only while fewer
                           than 28 + *p* packets are unacknowledged. A replay,
                           known by its contents, may always start
   Link order              link-request/input-status first after reset and
                           link-up, no start-of-packet before the link-response,
                           restart-from-retry only after a packet-retry
   Reset                   ``pcs_tx_valid`` low from the eighth edge of
                           ``rst_link_n``, ``mesh_in_credit`` and
                           ``mesh_out_valid`` low from the second edge of
                           ``rst_mesh_n``
   APB                     ``apb_prdata`` is 0 with ``apb_pslverr``
   ======================= ==================================================

The scoreboard expects every mesh packet sent by the router to leave as one
RapidIO packet on its priority, in order, and every RapidIO packet sent by
the partner to reach the mesh as one packet on its VC, in order, unless the
specification drops it. Packets are compared byte for byte and flit for flit
with the mapping of ``interface.rst`` section 4.3. The srcTID of an NREAD is
taken from the packet and recorded. Read responses on the mesh are matched to
their read by requester node and transaction ID, since error responses made by
the bridge itself have no place in the order of a VC. Every read must get
exactly one response on VC *p* + 1, with the data of the partner's memory or
with status error where the run allows it.

4. Runs
=======

The runs are listed below. ``design.json`` lists them as plusargs entries.

.. table:: Runs

   ============== =============================================================
   Run            Stimulus and checks
   ============== =============================================================
   ``workload``   Nine 256-byte NWRITEs stored with ``CTRL`` link enable 0 and
                  then sent back to back, the same with ``pcs_tx_ready`` low one
                  cycle in 16, twelve 256-byte NWRITEs fed from two mesh VCs,
                  then 110 mixed writes and reads each way on priorities 0 to 2
                  with responses on priorities 1 to 3. Counters, and
                  ``CNT_RX_PACKETS`` against the partner's count
   ``mapping``    Every record of ``mapping_out.hex`` and ``mapping_in.hex``
                  compared word for word, reads one at a time so that they take
                  tags 0 to 31 in file order
   ``retry``      packet-retry for an earlier packet and for the packet being
                  sent, each in the middle of a 256-byte packet, with
                  ``pcs_tx_ready`` high and then low at random; packet-retry
                  at the end of a new packet and again on its replay, at four
                  delays; ``pcs_link_up`` low for 30 cycles in the middle of a
                  new priority 2 packet, once while priority 0 replays wait
                  behind it and once without a retry; a new priority 1 packet
                  cut off by a packet-retry for the priority 2 replay before
                  it while eight priority 0 replays wait, at four starting
                  ackIDs so that the waiting replays take every ackID, the
                  last across the wrap; random retries under load.
                  ``CNT_TX_RETRY``
   ``errors``     Mesh packets with a bad CRC-32 and five kinds of mesh drop,
                  inbound packets with a bad CRC-16 and a wrong ackID while
                  the bridge sends a stream of 12 writes, a stomp, seven kinds
                  of inbound drop, an acknowledgement outside the window and a
                  packet-retry with a bad CRC-5. Exact counters and
                  ``IRQ_STATUS``, then each counter written in turn with every
                  counter read after each write. Last, a packet-retry for a
                  256-byte packet being sent while a packet-accepted and a
                  packet-not-accepted wait behind its words, so that the
                  second rides in the restart-from-retry symbol
   ``recovery``   packet-not-accepted for 6% and lost acknowledgements for 15%
                  of the bridge's packets with ``ACK_TIMEOUT`` 4, under load
   ``full``       Acknowledgements held until 31 packets are outstanding and the
                  stores and mesh VC 1 are full; six 256-byte responses on
                  VC 3 with credits returned after 12 to 40 cycles; 256 reads
                  outstanding with the
                  next read held until a tag is freed; priority 0 retried until
                  the partner has its priority 1 response
   ``tags``       Tag order 0 to 255 and reuse from the back of the FIFO,
                  response timeout with ``RESPONSE_TIMEOUT`` 0, late response for
                  a stale tag, responses for three free tags, a timed-out NREAD
                  that is retried while 300 more reads cycle through the pool,
                  then 256 unanswered reads that take every tag and time out.
                  Every NREAD's tag against the free-tag FIFO over more than
                  three passes of its 256 entries. Then 256 reads at once
                  when those stale tags are due back, and a read every six
                  cycles for 12000 cycles, in which a read that takes an even
                  tag is answered only after its timeout
   ``reset_link`` ``rst_link_n`` alone at three phases in mid-traffic, the
                  last with the background traffic stopped, after a 256-byte
                  read on VC 2 with credits returned late, when the router is
                  receiving its response on VC 3, with an
                  APB read during the reset and an APB write, a mesh packet and
                  a partner packet in the first cycle after it. VC 3 must be
                  closed by a tail flit with a bad CRC-32. The first
                  link-request must follow the release by ``ACK_TIMEOUT`` x 16
                  cycles, within 4076 to 4300 cycles
   ``reset_mesh`` ``rst_mesh_n`` alone at three phases in mid-traffic, with a
                  head flit at the third ``clk_mesh`` edge after the release
   ``reset_apb``  ``rst_apb_n`` alone during a write at two phases, ``irq``
                  during and after the reset, registers kept, a read in the
                  first cycle after it
   ``csr``        Reset values, unlisted addresses, read-only registers, byte
                  strobes, ``DEVICE_ID`` in both directions, counter clear,
                  write 1 to clear, ``irq``, clear beside an event at 24
                  event times, link enable and ``pcs_link_up``
   ============== =============================================================

The ``tags`` run follows the free-tag FIFO. Tags leave in the order 0 to 255
and then in the order in which the partner's responses freed them, so every
NREAD must carry one of the first four tags of this model. The margin of four
allows for a retried NREAD, which reaches the partner late. Each of the 256
unanswered reads must get its error response no sooner than 700 cycles after
its NREAD, because a tag times out at the fourth visit of the sweep, three to
four sweeps of 256 cycles after its allocation. No upper bound is set,
because consecutive tags time out one cycle apart and their error responses
queue.

The NREADs of those 256 reads were all acknowledged, so each stale tag must
return to the pool four sweeps after its timeout. After 1400 cycles, 256 new
reads must all be sent as NREADs within 8000 cycles, and are answered once
they are. In the stream that follows, the partner answers a read with an odd
tag at once and one with an even tag only when its error response has
reached the mesh, and that late response frees the stale tag. Each read with
an even tag must get an error response 700 to 1300 cycles after its NREAD,
and each read with an odd tag its data. The stream is kept to one read in six
cycles. A faster one fills the inbound store, and a response that then waits
past the release of its stale tag reaches the next read to take that tag.

The reset runs accept the losses that section 8 of ``interface.rst`` allows.
A mesh packet whose head reached the bridge before ``rst_link_n`` may be lost,
and so may a partner packet already sent. Each output VC may be closed once
with a bad CRC-32, and a read whose response is cut in this way has no
other. A read whose NREAD the partner had seen, and whose RESPONSE the partner
had not yet started, gets exactly one response, real or error, and any other
read gets at most one. After ``rst_mesh_n`` the first two inbound packets of
each VC, every unanswered read and every packet still in the crossing may be
lost.

5. Figures
==========

The figures are printed as ``FIGURE`` lines for the sign-off tool. Other
measurements are printed as ``INFO`` lines.

.. table:: Figures

   ======================== =========== ======================================
   Line                     Run         Definition
   ======================== =========== ======================================
   ``nwrite_cycles``        workload    Largest spacing in ``clk_link`` cycles
                                        of the start-of-packet symbols of nine
                                        stored 256-byte NWRITEs sent back to
                                        back with ``pcs_tx_ready`` high
                                        (limit 36)
   ``retry_cycles``         retry       Cycles from the edge at which a
                                        packet-retry is first on
                                        ``pcs_rx_data`` to the first cycle in
                                        which the first packet column of the
                                        resent packet is on ``pcs_tx_data``,
                                        largest of the two cases in the middle
                                        of a packet with ``pcs_tx_ready`` high
                                        (limit 7)
   ``nwrite_cycles_paced``  workload    Mean spacing with ``pcs_tx_ready`` low
                                        one cycle in 16 (INFO)
   ``nwrite_cycles_mesh``   workload    Mean spacing of 256-byte NWRITEs fed
                                        from mesh VCs 0 and 1 (INFO)
   ======================== =========== ======================================

6. Signatures
=============

Every run folds the output ports into three CRC-32 values, one per clock, at
every rising edge of that clock from the reset release on. The link value
takes ``pcs_tx_valid`` and, while it is high, ``pcs_tx_kind`` and
``pcs_tx_data``. The mesh value takes ``mesh_in_credit`` and
``mesh_out_valid`` and, while the latter is high, ``mesh_out_vc``,
``mesh_out_kind`` and ``mesh_out_flit``. The APB value takes
``apb_pready``, ``apb_pslverr`` and ``irq`` and, with ``apb_pready``,
``apb_prdata``. Data is left out while its valid is low, because its idle
value comes from flops without reset and differs between starts from random
and from zero. The line ``SIGNATURE NAME HEX`` gives the three values in the
order link, mesh, APB. ``scan_out`` is left out, because it is tied off in the
RTL and carries a chain in the netlist.

``scripts/bench_signatures.py`` builds the bench once with Verilator, from
the file lists of ``design.json`` and the macro models of
``signoff/srio_bridge.toml``, and runs every run two at a time. It fails when
a run fails, a run prints no signature, a signature differs from
``tests/cases/signatures.txt``, or that file is missing. ``--record`` writes
the file, and only when every run passes. ``--rtl FOLDER`` takes the RTL files
from another folder under the same names, which is how a changed copy of the
RTL is checked against the recorded trace.

7. Readings of the Specification
================================

Where ``interface.rst`` leaves a case open, the bench takes the reading below.

.. table:: Readings

   ================================== ========================================
   Case                               Reading
   ================================== ========================================
   APB access in the first cycle      Completes with the access done, or with
   after a reset                      ``apb_pslverr`` and no effect
   Mesh error response                Type, status, requester node, source
                                      node and two flits are checked, not
                                      ``length`` or ``rio_id``
   Inbound read response              ``src_node`` is ``NODE_ID`` and
                                      ``rio_id`` the srcID of the RESPONSE,
                                      which the partner sets to the NREAD's
                                      destID
   Reserved register bits             Not checked
   Steps of ``rst_link_n``            The transmitter may run on for seven
                                      edges after the reset falls
   Effect of ``RESPONSE_TIMEOUT``     A new value applies from the next timer
                                      step, so the ``tags`` run waits 1100
                                      cycles after writing it
   Error responses after              Within one sweep, so the ``reset_link``
   ``rst_link_n``                     run programs ``RESPONSE_TIMEOUT`` 3
   Power-up reset                     Pulsed twice, because a flop with an
                                      asynchronous reset on a gated clock is
                                      reset in simulation only by a falling
                                      reset edge
   ================================== ========================================

8. Known Gaps
=============

The items below are not checked by the bench.

- The same-cycle rules of section 7.4 cannot be placed on one ``clk_link``
  cycle from the ports. The ``csr`` run sweeps a clear against an event over
  24 event times one mesh cycle apart, each from the same phase of the three
  clocks. It checks that a counter holding one event never reads 2 and that
  the result changes only once over the sweep.
- Counter saturation at 0xFFFF is not reached.
- ``ACK_TIMEOUT`` and ``RESPONSE_TIMEOUT`` are checked only against the
  windows of the ``recovery`` and ``tags`` runs, not to the cycle.
- A RESPONSE that the bridge has forwarded, and so freed its tag, but not yet
  written to the mesh when ``rst_link_n`` falls is lost without an error
  response. The specification does not cover this case, and the
  ``reset_link`` run accepts a read that gets no response when the partner
  had started its RESPONSE before the reset.
- The ECO flow control (buffer counts from the partner) is not exercised.
- A fault of the sweep that puts off a timeout may show only when another
  tag is allocated in the cycle in which the sweep reaches the outstanding
  tag for the fourth time. The stream of the ``tags`` run meets such cycles
  through the timing of its reads alone, so only a few of them are tried.

9. Surviving Mutants
====================

Measured on the working tree, the bench catches 26 of the 30 mutants of the
full draw and 17 of the 20 of the control draw. The mutants below pass every
run. Each is listed with the reason that no run catches it.

.. table:: Survivors

   ========================================== =================================================
   Mutant                                     Reason
   ========================================== =================================================
   ``in_convert`` ``finish_response_ok``      Equivalent. The flop loads every cycle and is
   without reset                              read only with ``finish_valid``, which is reset
   ``reset_control`` ``power_up`` stuck at 0  Equivalent. The extra reset event at the
   in ``link_reset_event``                    power-up release finds no outstanding tag
   ``reset_control`` ``link_seen`` stuck at   Differs only when the synchronized
   1 in ``link_stopping``                     ``rst_link_n`` is low for one cycle, shorter
                                              than the four cycles that section 8 of
                                              ``interface.rst`` requires
   ``u_apb_sync`` ``test_mode`` stuck at 1    Releases the APB completer two ``clk_apb``
                                              edges earlier. The release latency is not
                                              given at the ports, and an access in the first
                                              cycle after the release completes either way
   ``in_convert`` ``grant_valid`` stuck at 1  After an idle cycle the inbound store reads
   in ``grant_after``                         start from priority 0. The order of flits of
                                              different VCs is free except for the output
                                              round robin, so only the timing changes
   ``link_tx`` ``accept_now`` stuck at 1 as   Equivalent. The choice that counts an
   the select of ``chosen_write``             acknowledgement in the start cycle differs from
                                              the other only for a priority whose
                                              reservation the held count just meets, and a
                                              new packet of a lower priority is then blocked
                                              too. So whenever a new packet starts without
                                              an acknowledgement, both choices give the same
                                              write address
   ``link_tx`` ``reclaim_pointer`` without    Not visible at the ports. After a link reset the
   reset                                      pointer walks back to the window base within 31
                                              cycles, over slots that the reset emptied, and
                                              the link-response that would use it comes no
                                              sooner than ``ACK_TIMEOUT`` x 16 cycles later
   ``tag_pool`` ``take`` inverted in the age  The age clear differs only for allocations in
   clear on allocation                        consecutive cycles, and reads arrive at most
                                              one in three cycles
   ========================================== =================================================

Two verdicts of the sign-off tool rest on an analysis with a time limit and
vary between its runs. The ``finish_response_ok`` mutant is either proved
equivalent and replaced or left as a survivor, and the ``accept_now`` mutant
is either set aside and replaced or left as a survivor. The full draw is at
26 of 30 when at least one of the two is replaced, and would be at 25 of 30
if neither were.
