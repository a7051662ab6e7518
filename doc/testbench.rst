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
                     recovery in both directions, and the bridge's window
                     for the start checks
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
ends with ``BENCH PASS`` when no check failed, after its ``SIGNATURE`` lines
(section 6). Every failed check prints a line that starts with
``ERROR``, the run then ends with ``BENCH FAIL``, and it stops early after 20
errors. A watchdog ends the run with ``BENCH FAIL`` after 500 us of simulated
time (800 us for ``workload`` and ``full``, 1 ms for ``reset_link``,
``retry`` and ``recovery``, and 1.2 ms for ``tags``).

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
   Packet columns          No gap inside a packet, and every packet ended by
                           end-of-packet or start-of-packet whole (section 3.3)
   PCS transmit window     A new priority *p* packet starts only while fewer
                           than 28 + *p* packets are unacknowledged. A replay,
                           known by its contents, may always start
   Start order             No packet starts while a packet of a higher
                           priority could start in the same decision
                           (section 3.1)
   Restart after           The first column of the retried packet four cycles
   packet-retry            after the packet-retry, when that packet is the
                           first sent again (section 3.2)
   Retry latency           At most 7 cycles to the first column of the packet
                           sent again (section 3.3)
   Link order              link-request/input-status first after reset and
                           link-up, no start-of-packet before the link-response,
                           restart-from-retry only after a packet-retry, no
                           link-request after two link-responses without a
                           packet between them (section 3.3)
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

A read must not get data from a RESPONSE whose first column the partner sent
more than four sweeps after it accepted the NREAD. Section 5.2 of
``interface.rst`` gives a sweep as 256 x (``RESPONSE_TIMEOUT`` + 1) cycles
and times a tag out in its fourth sweep. The tag is allocated before its
NREAD leaves the PCS port, so it is stale by then, and the RESPONSE must be
dropped. The bench follows every write of ``RESPONSE_TIMEOUT`` at the APB
port. A larger value applies at once and a smaller one after one step of the
old value, and each read is judged against the longest sweep in force while
it is open. Reads open at a link reset are not judged, and neither are the
reads of the ``tags`` run from its 256 unanswered reads until the stale tags
are back, because the sweep then waits for queued error responses
(section 8).

3.1 Start order
---------------

The partner model follows the bridge's own window in the bridge's decision
cycles. A symbol that the partner drives in cycle *c* acts in the decision of
cycle *c* + 1, and a start decided in cycle *d* reaches the partner's monitor
in cycle *d* + 4. packet-accepted retires packets in the decision of its own
cycle. packet-retry returns every unretired packet to the head of its
priority, except a first send whose last column had not left, which is
withdrawn and counts as new again.

Each start of priority *q* is judged in its decision against every priority
*p* above it, by the order of ``interface.rst`` section 6.2. The start fails
when a packet of priority *p* waits to be sent again, or when none waits and
a new packet of priority *p* could start. A waiting replay counts from the
decision of its packet-retry, also while it waits for the retry-store copy of
the last new packet (rule 7.7 of ``protocol_model.rst``), because no packet of
a lower priority may start in its place. A new packet could start when it is
committed, fewer than 28 + *p* packets are held with the waiting replays
counted, and a slot and room in its retry-store region are free.

The ports do not show when the converter commits a packet or when retired
space is reclaimed, and the specification gives no time for either. The
check therefore judges a new packet only where the allowances below leave no
doubt. They narrow what is judged and never add a failure.

.. table:: Start-order allowances

   ================================ ============ ================================================
   Quantity                         Allowance    Reason
   ================================ ============ ================================================
   Commit of a new packet           32 cycles    Counted from the return of the credit of its
                                                 tail flit, which the converter has then taken
   Retired slots and region space   64 cycles    Reclaimed in store order, one slot per step,
                                                 twice the 32 slots
   Retirements of the two decisions Held         The start conditions are registered a cycle
   before a start                                ahead (``plan.rst`` section 6). One
                                                 acknowledgement of the start's own cycle counts
   ================================ ============ ================================================

A start is judged only when ``pcs_tx_ready`` was high in the eight cycles
before its decision, and from 64 cycles after a point at which neither side
holds an unacknowledged packet. A link-request, a packet-not-accepted, an
acknowledgement outside the window and the loss of ``pcs_link_up`` stop the
judging until the next such point. ``rst_link_n`` or ``rst_mesh_n`` alone
stops it for the rest of the run, because packets in the crossing may then
be lost. A replay that is not the oldest waiting packet of its priority
stops the judging as well, and fails only in a judged start, because after a
stall the decision cycle is known only to within eight cycles.

3.2 Restart after packet-retry
------------------------------

The retry pipeline of ``plan.rst`` section 6 puts the first column of the
resent packet on ``pcs_tx_data`` four cycles after the packet-retry is in the
receive register. The base revision's port trace is fixed cycle for cycle, so
the check holds those four cycles and not only the limit of seven. It applies
when the retried packet is the first packet after restart-from-retry. When a
packet of higher priority waits, that packet goes first and no figure is
set.

A retry is judged when ``pcs_tx_ready`` is high from two cycles before the
packet-retry to the resent column, the ``CTRL`` link enable has been 1 for
eight cycles before it, and no other packet-retry or link-response came in
the three cycles before it. Runs in which the partner counts buffers are left
out, because a count can hold the replay back (``interface.rst`` section 9.4).

The starts and retries judged by both checks on the mended RTL, with each
run carried to its end, are listed below from the ``INFO`` lines of the
runs on commit 076b55f.

.. table:: Starts and retries judged

   ============== ============= =============
   Run            Starts        Retries
   ============== ============= =============
   ``workload``   51            0
   ``mapping``    69            0
   ``retry``      5622          299
   ``replays``    63            9
   ``errors``     65            1
   ``recovery``   23            1
   ``full``       345           5
   ``tags``       4427          269
   ``reset_link`` 16            0
   ``reset_mesh`` 8             0
   ``reset_apb``  29            0
   ``csr``        4             0
   ============== ============= =============

3.3 Transmit stream
-------------------

Three more rules are held over the whole transmit stream of every run.

From a start-of-packet to the packet's last column every column must be a
packet column, and every cycle with ``pcs_tx_ready`` high must transfer a
word. An idle column, an SC column or a cycle with ``pcs_tx_valid`` low
inside a packet fails when a later column of the packet follows it, or when
it is followed by the stomp, restart-from-retry or link-request that cuts the
packet while the columns sent are not a whole packet. A packet ended by
end-of-packet or by the next start-of-packet must be whole, with a good
CRC-16. Nothing is judged between the last column and the end symbol.

A link-request fails when the partner has sent two link-responses since the
bridge's last start-of-packet and no acknowledgement after the first of them,
because that link-response did not end the recovery. A link-request that
reaches the partner within five cycles of a link-response was decided before
the response reached the bridge, so packets may follow it without a further
link-response.

Each packet-retry is measured from the edge at which it is first in the
receive register to the first packet column after restart-from-retry, as the
figure of section 5. The measurement is judged when ``pcs_tx_ready`` is high
throughout, the ``CTRL`` link enable has been 1 from eight cycles before the
retry, the reference count of a counting partner (section 10.1) lets the
packet's priority start in every decision in between, and the packet was sent
before. A new packet of a higher priority that goes first is not judged,
because the order of ``interface.rst`` section 6.2 puts it ahead of the
replay. A judged retry of more than 7 cycles fails.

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
                  last across the wrap; a new priority 1 packet withdrawn
                  in front of the replays of two held 256-byte priority 1
                  packets, after which region 1 of the retry store is
                  filled to its 128 words with all five held, a sixth
                  packet must wait for room, and every copy is sent again,
                  at two write offsets 32 words apart; random retries
                  under load. ``CNT_TX_RETRY``. Then, with signatures of
                  their own, retries with acknowledgements owed and retries
                  under stalls (below)
   ``replays``    Six priority 0 packets held at the partner, the second of
                  them 256 bytes, and a packet-retry for the oldest. The
                  partner accepts the short first replay while the long one
                  is on the link, so the acknowledgement arrives in a cycle
                  with no start and four replays waiting. Four cases, from
                  ackIDs 7, 13, 19 and 27, put the three replays behind the
                  next ackID at 10 to 12, 16 to 18, 22 to 24, and 30, 31 and
                  0 across the wrap. Every replay compared, counters and
                  ``CNT_TX_RETRY``. Then, with a signature of its own, a
                  partner packet with a bad CRC-16 and a packet-retry for a
                  held packet 1 to 5 cycles after its end, one case per
                  delay. At least one packet-not-accepted must ride in a
                  restart-from-retry that shares its word with the
                  replay's start-of-packet
   ``errors``     Mesh packets with a bad CRC-32 and five kinds of mesh drop,
                  inbound packets with a bad CRC-16 and a wrong ackID while
                  the bridge sends a stream of 12 writes, a stomp, seven kinds
                  of inbound drop, an acknowledgement outside the window,
                  packet-accepted for the newest of three held packets in
                  column 0 and for the oldest in column 1 of one word, with
                  and without the ackID wrap, each of which must start
                  link-request recovery within 300 cycles, and a
                  packet-retry with a bad CRC-5. Exact counters and
                  ``IRQ_STATUS``, then each counter written in turn with every
                  counter read after each write. Last, a packet-retry for a
                  256-byte packet being sent while a packet-accepted and a
                  packet-not-accepted wait behind its words, so that the
                  second rides in the restart-from-retry symbol. Then, with
                  a signature of its own, RESPONSEs for free tags (below)
   ``recovery``   packet-not-accepted for 6% and lost acknowledgements for 15%
                  of the bridge's packets with ``ACK_TIMEOUT`` 4, under load.
                  Then, with a signature of its own, one refused packet for
                  each link-response delay of 100 to 116 cycles with
                  ``ACK_TIMEOUT`` 6 (below), and last, with signatures of
                  their own, answers to earlier link-requests and to the
                  only link-request (below)
   ``full``       Acknowledgements held until 31 packets are outstanding and the
                  stores and mesh VC 1 are full; outbound region 0 left with
                  8 free words while the link is disabled, then a write of
                  9 words that must wait for room; six 256-byte responses on
                  VC 3 and six 256-byte writes on VCs 0 to 2 with credits
                  returned after 12 to 40 cycles; VCs 1 and 2 stalled
                  without credits, VC 1 served last with four credits, then
                  credits on both in one cycle, after which the next flit
                  must be on VC 2; 256 reads outstanding with the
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
                  tag is answered only after its timeout. Last, responses held
                  back by a stalled VC 1, stored or refused, and RESPONSEs with
                  status ERROR of ttype 0 and 8. Then, with signatures of
                  their own, a RESPONSE for tag 230 held past its timeout,
                  and RESPONSEs sent just after four sweeps while the
                  neighbours of due tags are allocated
   ``reset_link`` ``rst_link_n`` alone at three phases in mid-traffic, the
                  last with the background traffic stopped, after a 256-byte
                  read on VC 2 with credits returned late, when the router is
                  receiving its response on VC 3, with an
                  APB read during the reset and an APB write, a mesh packet and
                  a partner packet in the first cycle after it. VC 3 must be
                  closed by a tail flit with a bad CRC-32. The first
                  link-request must follow the release by ``ACK_TIMEOUT`` x 16
                  cycles, within 4076 to 4300 cycles. A read whose data was
                  cut must then get its error response
   ``reset_mesh`` ``rst_mesh_n`` alone at three phases in mid-traffic, with a
                  head flit at the third ``clk_mesh`` edge after the release.
                  Then, with a signature of its own, ``rst_link_n`` and
                  ``rst_mesh_n`` together after four reads, and four reads
                  that must take tags 0 to 3 (below)
   ``reset_apb``  ``rst_apb_n`` alone during a write at two phases, ``irq``
                  during and after the reset and low at the first three
                  ``clk_apb`` edges after the release, registers kept, a
                  read in the first cycle after it
   ``csr``        Reset values, unlisted addresses, read-only registers, byte
                  strobes, ``DEVICE_ID`` in both directions with node 0x23,
                  counter clear,
                  write 1 to clear, ``irq``, clear beside an event at 24
                  event times, link enable and ``pcs_link_up``
   ============== =============================================================

The ``retry`` run ends with two phases. In the first, the partner sends
one-doubleword NREADs without pause, so that the bridge always owes
packet-accepted symbols, while the mesh sends writes of up to 16 doublewords
on VCs 0 to 2 and ``pcs_tx_ready`` stays high. The partner retries 40% of the
bridge's packets, at acknowledgement delays of 1 to 44 cycles for 150 cycles
each, and every 50 cycles it retries a packet 0 to 3 cycles after its last
column and again on its replay, which must then wait for its retry-store
copy. In the second, the partner keeps sending priority 2 NREADs, whose
responses are two-word priority 3 packets, while 10 to 12 priority 0 writes
wait at the router. 256 packet-retries each cut the packet being sent after
two to nine columns, and ``pcs_tx_ready`` is low in the retry's own cycle,
the next and the fourth after, and in each of the 16 patterns of cycles 3, 5,
6 and 7, at acknowledgement delays of 20 and 30 cycles. At least 224 of the
256 must meet a packet-retry.

The last phase of the ``errors`` run sends five RESPONSEs for tags 240 to
244, which no read of the run has taken, each after the one before has been
drained. Two have a listed length (ttype 8 and DONE with one doubleword, and
ttype 0 and ERROR without payload) and three have not (ttype 8 and DONE in 2
columns, and ttype 8 in 3 columns with DONE and with ERROR). All five must
be dropped. ``CNT_RX_DROP`` must read 5 and ``CNT_UNEXPECTED`` 2, because a
RESPONSE whose length is not listed in section 4.1 of ``interface.rst`` is
dropped for its size, as in the reference model, and its tag is not judged.

In the ``recovery_repeat`` phase, each link-request is answered after
a fixed delay. With ``ACK_TIMEOUT`` 6 an unanswered link-request is repeated
a little more than 96 cycles after it, so some delay of the sweep brings the
link-response in the cycle of a repeat. Each delay must end with the refused
packet delivered within 1500 cycles.

The three ``recovery_stale`` phases of the ``recovery`` run check the link-request
recovery of section 6.2 of ``interface.rst`` against a partner that keeps to
section 6.3, with ``ACK_TIMEOUT`` 48. The partner answers each link-request
once and in order, with the next expected ackID as it stood when that
request arrived, and it may hold its acknowledgements and link-responses
back. A one-doubleword write is held until the link-request is repeated, and
the answer to the first link-request is sent as the answer to the repeat.
The bridge takes a link-response that arrives while it waits as the answer
to its latest link-request, so each phase then gives it the answer to an
earlier one, whose ackID is behind the partner's. Every mesh packet must
reach the partner exactly once, and more than three link-requests with no
start-of-packet for 1500 cycles fail the phase. A packet sent again with an
ackID behind the partner's is refused with packet-not-accepted, which is not
an error of the phase.

In the ``recovery_stale`` phase two one-doubleword writes are accepted after
the first answer, the packet-accepted of the first is sent with a bad CRC-5,
and the second is held. At the third link-request the partner sends the
answer to the second, the packet-accepted of the second write and the answer
to the third. In the ``recovery_stale_resent`` phase three 256-byte writes
at priorities 0, 2 and 1 are accepted without an acknowledgement, and at the
third link-request only the answer to the second is sent. The first packet
sent again is refused, and the remaining answers follow the next
link-request. In the ``recovery_stale_renumbered`` phase a priority 0 write
is accepted with its packet-accepted sent with a bad CRC-5, and a priority 2
write is answered with a packet-retry that the partner holds. At the third
link-request the partner sends the answer to the second, then the held
packet-retry once the bridge starts its next packet, and then the answer to
the third. In every phase the partner then answers each link-request at
once. A phase that ends with an error is followed by ``rst_link_n`` alone,
so that the next phase starts from a clean link, and the packets outstanding
at that reset may be lost.

In the ``recovery_single`` phase the partner refuses a priority 0 write with
packet-not-accepted and discards the priority 2 write behind it. Its
link-response answers the only link-request, so the priority 2 write must be
accepted first, and the recovery must take exactly one link-request.

The withdrawal cases of the ``retry`` run that fill region 1 of the retry
store rely on every NWRITE of *n* doublewords taking *n* + 2 words there.
The packets held (34, 34, 10, 34 and 16 words) fill the region exactly, so
the sixth packet must wait, and a write offset or region count that a
withdrawal leaves wrong makes the last copies overwrite the first, which
the replay then shows as a bad CRC-16. The withdrawn packet starts 68 words
past the region's write pointer, and the 32-word write between the two
cases moves that offset by a quarter of the region.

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
and each read with an odd tag its data. The stream is one read in six
cycles, so that allocations fall in many phases of the sweep.

The last cases of the ``tags`` run hold a RESPONSE back behind priority 1
NWRITEs of 256 bytes, which the router stalls by returning no credit on VC 1.
In the first two, a two-doubleword read on VC 0 times out, and its late
RESPONSE then follows one such NWRITE into inbound region 1, or arrives when
three of them leave the region too little room for a packet that needs it.
Each NWRITE must be accepted before the next packet is sent. Eight sweeps
after the timeout, up to 300 reads on VC 2 take tags until one takes the
stale tag again, and that read is answered only once VC 1 moves and the
NWRITEs reach the mesh. It must get its own data, the late RESPONSE must be
dropped, and the case must count exactly one drop and one timeout, and no
unexpected response. In the third case, a RESPONSE accepted within 600
cycles of its NREAD waits behind one stalled NWRITE for 2500 cycles, past
the time at which its tag would time out. Its read must get the data, and
no counter may move.

Three four-doubleword reads are then answered by a RESPONSE with status
ERROR: ttype 0 without payload on VC 1, ttype 8 without payload on VC 0 and
ttype 8 with one doubleword on VC 2. Each read must get an error response
of two flits on VC *p* + 1 within 600 cycles. The run then waits 1500
cycles, and ``CNT_RX_DROP``, ``CNT_TIMEOUT`` and ``CNT_UNEXPECTED`` must
still read 0, because each tag was freed by its RESPONSE.

The phase ``tags_held`` repeats the third case for one chosen tag, 230,
because the tag state is kept in flops of its own for each tag. Reads on
VC 0 are answered at once until one takes tag 230. Its RESPONSE must be
accepted within 600 cycles of the NREAD, and then waits behind one stalled
NWRITE for 1400 cycles, more than five sweeps. The read must get its data,
and the three counters must still read 0.

The phase ``tags_overdue`` times allocations against the sweep, whose place
is known at the ports only from the timeouts. With ``RESPONSE_TIMEOUT`` 63,
so that no tag times out meanwhile, 256 reads on VC 0 take every tag, and
the partner answers them in the order 0, 2, ..., 126, then 1, 3, ..., 127,
then 128 to 255, which puts these tags at the head of the pool in that
order. With ``RESPONSE_TIMEOUT`` 3 the sweep steps one tag every four cycles,
and 64 reads one every eight cycles take the even tags in step with it, so
that they come due in one pass, one every eight cycles. From the first error
response on, 64 reads one every seven cycles take the odd tags. They start
behind the sweep and catch up with it, so a few of them take the neighbour of
an even tag in the four cycles before the sweep decides that tag's timeout.
The partner answers each even tag one cycle after four sweeps (4096 cycles)
from the NREAD. Every such RESPONSE must be dropped and every even read must
get its error response, and the phase must count 64 drops and 64 timeouts
and no unexpected response.

The reset runs accept the losses that section 8 of ``interface.rst`` allows.
A mesh packet whose head reached the bridge before ``rst_link_n`` may be lost,
and so may a partner packet already sent. Each output VC may be closed once
with a bad CRC-32. A read whose data is cut in this way must then get an
error response, and one whose error response is cut gets no other, because
its tag is already stale. A read whose NREAD the partner had seen gets
exactly one response, real or error, and any other read gets at most one.
After ``rst_mesh_n`` the first two inbound packets of each VC, every
unanswered read and every packet still in the crossing may be lost.

The ``reset_both`` phase ends the ``reset_mesh`` run. Section 8 of
``interface.rst`` resets every state of both domains, the tag pool included,
when ``rst_link_n`` and ``rst_mesh_n`` are asserted together, as at
power-up, and section 5.1 puts the free-tag FIFO in the order 0 to 255 after
power-up. Four
one-doubleword reads on VC 0 are drained, so that the pool's head has moved
past the tags that the run has taken (the ``INFO`` line gives the last tag
taken). Both resets then fall together 1.7 ns after a ``clk_link`` edge with
the bridge and the partner quiet, and stay low for 20 ``clk_link`` cycles
and more; ``rst_mesh_n`` rises 2.2 ns before ``rst_link_n``. The partner starts again
from ackID 0, and the four reads that follow must be sent as NREADs with tags
0, 1, 2 and 3 in that order. A head of the pool that the reset of both
domains leaves as it was shows here as a wrong tag, because the run has moved
it away from its power-up value first. Verilator starts every
flop at 0, so the power-up reset at the start of a run cannot show a missing
reset to 0.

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
                                        largest of the retries of the run
                                        judged by section 3.3 (limit 7)
   ``nwrite_cycles_paced``  workload    Mean spacing with ``pcs_tx_ready`` low
                                        one cycle in 16 (INFO)
   ``nwrite_cycles_mesh``   workload    Mean spacing from the fourth to the
                                        twelfth of twelve 256-byte NWRITEs fed
                                        from mesh VCs 0 and 1 (INFO)
   ======================== =========== ======================================

``retry_cycles`` covers every packet-retry of the ``retry`` run with
``pcs_tx_ready`` high from the retry to the resent column, the link enabled
and a packet sent before as the first packet after restart-from-retry. These
are the two cases in the middle of a packet, the retries at the end of a new
packet and near the end of two packets, the withdrawal cases once the link
enable has settled, the random retries under load outside the cycles with
``pcs_tx_ready`` low, and every retry of the phase with acknowledgements owed,
in which the partner sends its own packets. Of the 633 retries measured on
the frozen RTL with the run carried to its end, 351 are judged, and the
figure is 9 cycles. On the RTL of commit b723cc8, 338 of 621 are judged and
the figure is 7 cycles, in the ECO revision 349 of 624 and 7 cycles. Retries with ``pcs_tx_ready`` low during them
(``retry_ready_low`` and the stall sweep) and those after which a new packet
of a higher priority goes first are measured but not judged. Each judged
retry over 7 cycles is also an ``ERROR``, in every run, so the ``retry`` run
fails where the figure exceeds its limit.

The workload run fails when it cannot print ``nwrite_cycles_mesh``, that is,
when fewer than twelve of those NWRITEs start.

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

A phase added to a run after the run's trace was recorded folds into values
of its own, started afresh, and prints its own line after the run's, so the
run's line keeps its recorded value. The phases and their lines are listed
below.

.. table:: Signature lines of added phases

   =============================== ============== ==========================================
   Line                            Run            Phase
   =============================== ============== ==========================================
   ``retry_owed``                  ``retry``      Retries with acknowledgements owed
   ``retry_stalls``                ``retry``      Retries under stalls
   ``recovery_repeat``             ``recovery``   Link-responses delayed by 100 to 116
                                                  cycles
   ``recovery_replies``            ``recovery``   Packet-not-accepted and link-response in
                                                  delimiters, the checks of ``eco_counts``
                                                  (section 10.2) with ``CNT_RX_ERROR``
                                                  cleared first
   ``errors_free_tags``            ``errors``     RESPONSEs for free tags, of listed and
                                                  unlisted lengths
   ``tags_held``                   ``tags``       A RESPONSE for tag 230 held in inbound
                                                  region 1 past its timeout
   ``tags_overdue``                ``tags``       RESPONSEs sent just after four sweeps,
                                                  with neighbours of due tags allocated
                                                  as the sweep reaches them
   ``replays_refused``             ``replays``    Packet-not-accepted beside a packet-retry
                                                  whose replay starts in the word of its
                                                  restart-from-retry
   ``recovery_stale``              ``recovery``   The answer to an earlier link-request
                                                  after two new packets, then one
                                                  packet-accepted for both
   ``recovery_stale_resent``       ``recovery``   Three 256-byte writes sent again after
                                                  the answer to an earlier link-request,
                                                  the first refused for its ackID
   ``recovery_stale_renumbered``   ``recovery``   A held packet-retry after the answer to
                                                  an earlier link-request
   ``recovery_single``             ``recovery``   The answer to the only link-request,
                                                  with two writes sent again in
                                                  priority order
   ``reset_both``                  ``reset_mesh`` ``rst_link_n`` and ``rst_mesh_n``
                                                  together, and four reads that must
                                                  take tags 0 to 3
   =============================== ============== ==========================================

``scripts/bench_signatures.py`` builds the bench once with Verilator, from
the file lists of ``design.json`` and the macro models of
``signoff/srio_bridge.toml``, and runs every run two at a time. It fails when
a run fails, a run prints no line of its own name, a line differs from
``tests/cases/signatures.txt`` or is missing there, or that file is missing.
``--record`` writes the file, and only when every run passes. ``--rtl FOLDER`` takes the
RTL files from another folder under the same names, which is how a changed
copy of the RTL is checked against the recorded trace.

The ``replays`` run was added after the RTL was frozen. Its signature was
recorded with ``--rtl`` on the RTL of commit e15ebf1, the first passing RTL,
where the eleven other runs gave their recorded signatures, and the frozen
RTL gives the same.

The four lines ``recovery_stale``, ``recovery_stale_resent``,
``recovery_stale_renumbered`` and ``recovery_single`` were recorded on the
RTL of commit df628f9, the first on which those phases pass, in both
signature files. Every other line is unchanged on that RTL.

The ``reset_both`` line was recorded on the RTL of commit 4637768, the RTL
on which the phase was added, in both signature files. The base and the ECO
revision give the same value, d2f16cb0fa58f05f0df0e342, and every other line
of both files is unchanged on that RTL.

The lines of the three added phases were recorded with ``--rtl`` on the RTL
of commit b723cc8, on which the ``retry`` and ``recovery`` runs pass, and
the same lines of ``eco/signatures_eco.txt`` on its patched copy. The RTL
before the mends of the transmitter fails both runs.

The line of ``errors_free_tags`` was recorded on the RTL of commit 44c5b07,
and its patched copy gives the same line. ``errors`` is not an ECO run, so
``eco/signatures_eco.txt`` holds no line for the phase.

The line of ``tags_held`` was recorded on the RTL of commit a8476f2, and the
same line of ``eco/signatures_eco.txt`` on its patched copy.

The line of ``replays_refused`` was recorded on the RTL of commit a8476f2.
``replays`` is not an ECO run, so ``eco/signatures_eco.txt`` holds no line
for the phase.

The line of ``tags_overdue`` was recorded on the RTL of commit a8476f2, and
the same line of ``eco/signatures_eco.txt`` on its patched copy.

7. Readings of the Specification
================================

Where ``interface.rst`` leaves a case open, the bench takes the reading below.

.. table:: Readings

   ================================== ========================================
   Case                               Reading
   ================================== ========================================
   APB access in the first cycle      Completes with the access done, or with
   after a reset                      ``apb_pslverr`` and no effect
   Reserved register bits             Not checked
   Effect of ``RESPONSE_TIMEOUT``     A new value applies from the next timer
                                      step, so the ``tags`` run waits 1100
                                      cycles after writing it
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
- The reference count of the ECO runs (section 10) is exact only while
  ``pcs_tx_ready`` is high. Within eight cycles of a cycle with it low, a
  start passes when the count of any of the eight decision cycles before it
  allows it.
- A fault of the sweep that puts off a timeout may show only when another
  tag is allocated in the cycles in which the sweep reaches the outstanding
  tag for the fourth time. The phase ``tags_overdue`` aims reads at those
  cycles for a few even tags, and the stream of the ``tags`` run meets them
  through the timing of its reads alone, so only a few such cycles are
  tried, and none for an odd due tag.
- The sweep waits while the queue of error responses is full
  (``interface.rst`` section 5.2), and the bench does not model that wait.
  The ``tags`` run sends 256 reads at
  once when the stale tags are due back, and the partner answers them only
  when all are sent. 94 of them then time out within 1100 cycles, and a
  RESPONSE for another, sent 1157 cycles after its NREAD with
  ``RESPONSE_TIMEOUT`` 0, still gets data. The four-sweep check of section 3
  is therefore not applied from the 256 unanswered reads of that run until
  the stale tags are back, and the time of an error response is not bounded.
- The cancel of a tag by a dropped mesh read, and the release of a stale
  tag whose NREAD is still being retried, are tried for a few tags only,
  not for each of the 256.
- The time of the error responses that follow ``rst_link_n`` is not
  checked, only that each read gets one. The ``reset_link`` run sets
  ``RESPONSE_TIMEOUT`` to 3, so that they come within a sweep of 1024 cycles.
- The ``length`` and ``rio_id`` of an error response made by the bridge are
  not checked. Its type, status, requester node, source node and two flits
  are.
- ``pcs_tx_valid`` is sampled low from the eighth ``clk_link`` edge of
  ``rst_link_n`` on, which holds it low from the seventh edge after the fall.
  Section 8 of ``interface.rst`` has it low from the fourth, so three edges
  are not checked.
- The release of the APB completer after ``rst_apb_n`` is seen at the ports
  only through ``irq``, which is held low for the three ``clk_apb`` edges
  that the two-flop release and the interrupt register take. The time at
  which an access in the first cycles after the release completes is not
  checked.
- The order in which the inbound converter reads its four store regions is
  left free by the specification and is not checked.
- Reset pulses shorter than the four cycles that section 8 of
  ``interface.rst`` requires, and ``test_mode`` high, are not applied.
- An acknowledgement that arrives while replays wait is tried with the
  waiting replays at 12 of the 32 ackIDs (section 9).
- The start-order check (section 3.1) judges a new packet only 32 cycles
  after the credit of its tail flit returns and with 64 cycles of reclaim
  allowed, so a start that passes a packet committed more recently, or one
  held back only by space not yet reclaimed, is not judged. Starts during
  link-request recovery and after a reset of one domain alone are not
  judged. In ``full`` the start that mutant 11 of the default draw moves
  (section 9) comes 30 retirements into the acknowledgements that end the
  hold, so the slot allowance leaves it unjudged.
- The retry latency is held to four cycles only when the retried packet is
  the first sent again and ``pcs_tx_ready`` stays high (section 3.2), and to
  seven cycles only when a packet sent before is the first after
  restart-from-retry and ``pcs_tx_ready`` stays high (section 3.3).
- A reset of both domains after power-up is applied once, in the
  ``reset_both`` phase, with the bridge and the partner quiet, after four
  reads on VC 0. Only the tags of the four reads that follow are checked
  against section 5.1 of ``interface.rst``. A flop of either domain that
  keeps its value through that reset, other than the pool's head, shows
  only where it changes those reads or the phase's signature, and one whose
  reset value is 0 cannot show at the power-up reset, because Verilator
  starts every flop at 0.
- The signatures are those of the bench built at Verilator's ``-O2``, as
  ``scripts/bench_signatures.py`` builds it. The same sources built at
  ``-O0`` pass every run, but give other values for most lines: of the 25
  lines only ``mapping``, ``replays`` and ``errors_free_tags`` match on the
  bench of commit 5de32fe. The cause has not been examined.
- The stall sweep of the ``retry`` run brings a second start decided while
  the first start-of-packet after restart-from-retry waits behind a hold
  only in some traffic states, because it needs a short replay and queued
  acknowledgements in the same cycles. A change of the transmitter's timing
  elsewhere can move those states out of the sweep.

9. Surviving Mutants
====================

9.1 Default draw
----------------

The mutant check of the sign-off tool was run with its default draw on the
RTL of commit 4fb236f, which holds the ECO hook cells and is the RTL of every
commit since. Both runs used ``signoff run --only
design,bench,coverage,mutants``, the first on commit e172061, before the
checks of sections 3.1 and 3.2, and the second on commit bf80491, which adds
them. The figures of this section come from those two runs.

.. table:: Mutants caught, default draw of the hook RTL

   ============================ ========= ========= =====
   Draw                         Before    After     Bar
   ============================ ========= ========= =====
   Full (30)                    25        27        26
   Control logic (20)           17        17        14
   ============================ ========= ========= =====

Mutant 1 was proved equivalent and replaced in both runs. When its proof
does not finish within the tool's time limit, it is left as a survivor and
the full draw reads one fewer. A draw on this RTL before these runs read 24
of 30 for that reason.

The two checks were aimed at mutants 11 and 15. Each was seen to fail on
its mutant with the tool's own mutated model, selected with
``+signoff_mutant=N`` as the run's ``.log.cmd`` does, and to pass on the
same model with no mutant selected. The first failing lines follow the
table.

.. table:: Checks added, with the mutant that each was seen to catch

   ============================ ================================================ ===========================
   Check                        Mutant                                           Runs that fail
   ============================ ================================================ ===========================
   Start order (section 3.1)    11: ``not_blocked[1]`` held at 0 at pin B of     ``retry``, ``recovery``
                                ``g_start_ok[1].u_acked_hook``, so priority 1
                                cannot start in a cycle with an acknowledgement
   Restart after packet-retry   15: input A of ``g_blocked_above[2]``            ``retry``
   (section 3.2)                ``.u_blocked_hook`` held at 1, so a retried
                                priority 2 packet never restarts in the retry's
                                own cycle
   ============================ ================================================ ===========================

In ``recovery`` mutant 11 gives "priority 0 packet started in cycle 5051
while a new priority 1 packet could start", and in ``retry`` the same for
cycle 21705. Mutant 15 gives "packet-retry for ackID 16 answered in 7
cycles, expected 4" in ``retry``, and the same for ackIDs 18, 20 and 22,
the four cases of a packet-retry near the end of two priority 2 packets. It
answers the priority 2 retries of the withdraw cases in 7 cycles as well,
but those come before the APB write that enables the link has completed, so
they are not judged. A retry latency of 7 cycles meets the specification's
limit, so only the four cycles of the plan's pipeline catch this mutant.

The mutants below pass every run after the change. Each is listed with the
reason that no run catches it.

.. table:: Survivors, default draw of the hook RTL

   ========================================== =================================================
   Mutant                                     Reason
   ========================================== =================================================
   4: ``link_tx`` ``accept_now`` stuck at 1   Equivalent. The mutant acts only in a cycle
   as the select of ``chosen_write``          without an acknowledgement, and ``chosen_write``
                                              is used only when a new packet starts. The
                                              acknowledged choice then differs only for a
                                              priority whose reservation the held count just
                                              meets, which blocks every new packet of a lower
                                              priority too, so both choices give the same write
                                              address. The hook cells, tied high, change none
                                              of this
   13: ``reset_control`` ``link_seen`` stuck  Outside the specified inputs. ``link_stopping``
   at 1 in ``link_stopping``                  is then never set, which changes the next state
                                              only when the synchronized ``rst_link_n`` is high
                                              again one cycle after it fell, that is, with
                                              ``rst_link_n`` low at a single ``clk_link`` edge.
                                              Section 8 of ``interface.rst`` requires four
                                              cycles
   21: ``link_tx`` ``reclaim_pointer``        Equivalent at the ports. The link reset clears
   never reset                                every slot and ``window_base``, so the stale
                                              pointer walks over empty slots within 31 cycles
                                              and reclaims nothing. ``held_full`` compares it
                                              with ``held_run_end``, but no packet is held
                                              before the link-response, which comes 4096 cycles
                                              after the release at the earliest and loads the
                                              pointer
   102: ``reset_control`` ``power_up`` stuck  Equivalent. The extra reset event at the
   at 0 in ``link_reset_event``               power-up release finds no outstanding tag
   104: ``tag_pool`` ``take`` inverted in     Equivalent. The age of a free tag is never read,
   the age clear on allocation                and ``out_convert`` never allocates in
                                              consecutive cycles
   110: ``in_convert`` ``grant_valid`` stuck  Only the timing of flits of different VCs
   at 1 in ``grant_after``                    changes, and their order is free except for the
                                              output round robin
   ========================================== =================================================

Mutants 1, 4, 13 and 21 were also run on the tool's mutated model with the
bench of commit bf80491, and every run passed.

9.2 Earlier draws
-----------------

The figures below come from the default draw before the hook cells were
added, on the tree before and after the ``replays`` run, the first time with
``--only lock,design,bench,mutants`` and the second with ``coverage`` as
well.

.. table:: Mutants caught, default draw before the hook cells

   ============================ ========= ========= =====
   Draw                         Before    After     Bar
   ============================ ========= ========= =====
   Full (30)                    27        27        26
   Control logic (20)           17        17        14
   ============================ ========= ========= =====

The full draw replaces a mutant that the tool proves equivalent or sets
aside, so the mutants that it holds depend on which analyses finish within
their time limit. Two verdicts vary in this way. The ``in_convert``
``finish_response_ok`` mutant (number 1) is either proved equivalent and
replaced or left as a survivor. The ``link_tx`` ``accept_now`` mutant
(number 4), stuck at 1 as the select of ``chosen_write``, is either set
aside and replaced or left as a survivor. It is equivalent: the choice that
counts an acknowledgement in the start cycle differs from the other only for
a priority whose reservation the held count just meets, and a new packet of
a lower priority is then blocked too, so whenever a new packet starts
without an acknowledgement both choices give the same write address. In both
runs above the first was left and the second set aside, so one replacement
(number 30) was drawn. With both left as survivors the full draw reads 26 of
30, which still meets the bar.

When mutant 1 is proved, mutant 31 is drawn as well. It inverts
``choice_acked.any`` in ``up_acked[11]`` of ``link_tx``, the shift of slot
11 under a start decided with an acknowledgement in the same cycle. In a
cycle with an acknowledgement and no start it shifts the slot anyway, so the
replay waiting at ackID 11 is sent with the contents of the one before it.
The eleven earlier runs never reach this state at slot 11. Each passes
with this mutant and gives its recorded signature. The ``replays`` run
catches it with the tool's own mutated model (``+signoff_mutant=31``), where
the scoreboard finds that the packet sent at ackID 11 differs from the
expected one from its payload on.

The same fault was also applied by hand to each slot of a copy of the RTL,
selected at run time. The ``replays`` run fails for slots 10 to 12, 16 to
18, 22 to 24, 30, 31 and 0, and passes for the slots that no case puts
behind the next ackID, as tried at slots 1, 2 and 5.

The mutants below pass every run after the change. Each is listed with the
reason that no run catches it.

.. table:: Survivors, default draw before the hook cells

   ========================================== =================================================
   Mutant                                     Reason
   ========================================== =================================================
   1: ``in_convert`` ``finish_response_ok``   Equivalent. It is read only in
   without reset                              ``finish_response_ok && finish_forward``, and
                                              ``finish_forward`` is reset. The flop loads
                                              every cycle, so it equals the RTL's from the
                                              first edge after reset. The tool's proof does
                                              not finish within its time limit
   12: ``reset_control`` ``link_seen`` stuck  Outside the specified inputs. ``link_stopping``
   at 1 in ``link_stopping``                  is then never set, which changes the next state
                                              only when the synchronized ``rst_link_n`` is
                                              high again one cycle after it fell. That needs
                                              ``rst_link_n`` low at a single ``clk_link``
                                              edge, while section 8 of ``interface.rst``
                                              requires four cycles and gives no outcome for a
                                              shorter pulse that a check could hold to
   19: ``link_tx`` ``reclaim_pointer``        Equivalent at the ports. The link reset clears
   without reset                              every slot, ``window_base`` and
                                              ``reclaim_select``, so the stale pointer walks
                                              to the window base within 31 cycles over empty
                                              slots, reclaims nothing and holds back no
                                              packet. ``ACK_TIMEOUT`` is reset to 0x100 with
                                              the link domain, so the link-request follows
                                              the release by 4096 cycles at the earliest, and
                                              the link-response that ends the wait loads the
                                              pointer and the select together
   102: ``reset_control`` ``power_up`` stuck  Equivalent. The extra reset event at the
   at 0 in ``link_reset_event``               power-up release finds no outstanding tag
   104: ``tag_pool`` ``take`` inverted in     Equivalent. The age of a free tag is never read,
   the age clear on allocation                and the mutant clears it one cycle earlier. It
                                              would differ only for allocations in consecutive
                                              cycles, which ``out_convert`` never makes,
                                              because it holds a read head in the cycle after
                                              a read head
   110: ``in_convert`` ``grant_valid`` stuck  After an idle cycle the inbound store reads
   at 1 in ``grant_after``                    start from priority 0. The order of flits of
                                              different VCs is free except for the output
                                              round robin, so only the timing changes
   ========================================== =================================================

The start-decision change of commit e2bd6a8 moved lines of ``link_tx``, so
the default draw on that RTL holds other mutants. The CI run of commit
c37c587 caught 26 of 30 in the full draw (survivors 1, 4, 12 and 19, each
above) and 17 of 20 in the control draw (survivors 95, 102 and 104). Mutant
95 holds the ``timer_expired`` match of ``LINK_WAIT`` at 0 in the logic of
``initialized`` alone. It is equivalent, because neither arm of that test
assigns ``initialized``, which therefore holds its value in ``LINK_WAIT``
either way.

The tool's second draw (``--seed 2``) was also run, because it reaches the
withdrawal and store-space logic that the default draw leaves out. Its
results are given below.

.. table:: Mutants caught, second draw

   ============================ ========= ========= =====
   Draw                         Before    After     Bar
   ============================ ========= ========= =====
   Full (30)                    21        24        26
   Control logic (20)           16        17        14
   ============================ ========= ========= =====

The new checks were aimed at the survivors of this draw. Each was seen to
fail on the mutant below, applied by hand to a copy of the RTL and selected
at run time. The hand-made mutant is not always the tool's own, which may
act on one VC or slot only, or on the other arm of a select.

.. table:: Checks added, with the mutant that each was seen to catch

   ================================= ===========================================================
   Run and check                     Mutant
   ================================= ===========================================================
   ``retry``, every replay of the    ``link_tx`` ``cut_offset`` bit 5 stuck at 1, which moves
   filled region 1 intact            the write offset after the withdrawal by 32 words
   ``retry``, sixth packet held      ``link_tx`` ``in_run`` stuck at 1 for a run across the
   with region 1 full                wrap in ``down_for_withdraw``, which leaves region 1
                                     counted 10 words short
   ``errors``, link-request after    ``link_tx`` ``second_after``, with ``base_above[1]``
   reversed acknowledgements         stuck at 1 in either arm
   ``full``, outbound region 0       ``out_convert`` ``head_need`` of a request taken as that
   with 8 free words                 of a response
   ``full``, long packets on every   ``mesh_port`` VC 1 output buffer, bit 1 of the
   output VC with slow credits       synchronized read pointer stuck at 1
   ``full``, round robin after a     ``mesh_port`` ``last_vc`` loaded in a cycle without a
   stall                             grant
   ``csr``, node 0x23                ``csr_apb`` ``cfg_node_id`` bit 0 stuck at 0
   ``reset_apb``, ``irq`` low after  ``reset_control`` APB synchronizer with ``test_mode``
   the release                       stuck at 1
   ================================= ===========================================================

The survivors of the second draw after the change are listed below.

.. table:: Survivors, second draw

   ========================================== =================================================
   Mutant                                     Reason
   ========================================== =================================================
   ``out_convert`` ``head_need`` of a         Caught when applied by hand to every VC, but the
   request taken as that of a response        tool's mutant passes. The fill is tried in
                                              outbound region 0 only
   ``link_tx`` ``in_run`` stuck at 1 across   The tool's mutant acts on slot 23 alone. It shows
   the wrap in ``down_for_withdraw``          only when slot 23 holds a packet older than the
                                              withdrawn one and the waiting replays cross the
                                              wrap, which no run arranges
   ``link_tx`` ``second_after`` with          Starts a needless recovery only for two
   ``~base_above[0]`` stuck at 0              acknowledgements in order in one word across the
                                              wrap, which no run sends on purpose
   ``reset_control`` ``power_up`` never       Outstanding tags are not expired at
   cleared                                    ``rst_link_n`` and time out later on their own.
                                              The time of those error responses is not checked
                                              (section 8)
   ``u_keep_sync`` input stuck at 1 in the    Acts only with ``test_mode`` high
   ``test_mode`` arm
   ``u_csr_apb`` reset taken straight from    Not analysed
   ``rst_link_n``
   ``tag_pool`` ``acked_slot[191]`` stuck at  The per-tag acknowledgement and cancel paths are
   1, ``tag_outstanding[121]`` inverted at    tried for a few tags only (section 8)
   the cancel tag
   ``link_rx`` ``crc_length_bad`` without     Not analysed
   reset
   ========================================== =================================================

9.3 ECO revision
----------------

The ECO revision's default draw runs on ``eco/design_eco.json``. In run
r41 it caught 25 of 30. Mutant 16 held the enable of
``g_blocked_above[2].u_blocked_hook`` at 1 (pin B_N of its ``or2b_2``), so
a retried priority 2 packet restarted in the retry's own cycle at a count
of 2. ``eco_counts`` retried a packet below its count for priority 1 only,
and the hook of each priority is reached only by a retry of its own
priority. The run now retries a packet of every priority (section 10.2).
With the mutant applied by hand to a copy of ``build/eco/rtl``,
``eco_counts`` fails with the lines below.

.. code-block:: text

   ERROR 216667000 link: priority 2 packet started with a count of 2
   ERROR 222595000 bench: priority 2 retried at a count of 2: 1 replays started

The same fault at the hooks of priorities 0 and 3 fails the run with
"priority 0 packet started with a count of 2" and "priority 3 packet
started with a count of 0".

The draw was then run again with ``--only mutants``. Its figures are given
below.

.. table:: Mutants caught, ECO draw

   ============================ ========= ========= =====
   Draw                         r41       After     Bar
   ============================ ========= ========= =====
   Full (30)                    25        26        26
   Control logic (20)           17        17        14
   ============================ ========= ========= =====

The four survivors of the full draw were already analysed in sections 9.1
and 9.2, and the patch changes none of the logic that they act on. Each is
listed with the reason that no run catches it.

.. table:: Survivors, ECO draw

   ========================================== =================================================
   Mutant                                     Reason
   ========================================== =================================================
   1: ``in_convert`` ``finish_response_ok``   Equivalent, as mutant 1 of section 9.2. The flop
   never reset                                loads the reset ``lookup_response_ok`` at every
                                              edge, and its only reader is masked by the reset
                                              ``finish_forward``
   13: ``reset_control`` ``link_seen`` stuck  Outside the specified inputs, as mutant 13 of
   at 1 in ``link_stopping``                  section 9.1. It needs ``rst_link_n`` low at a
                                              single ``clk_link`` edge
   19: ``link_tx`` ``accept_now`` stuck at 1  Equivalent, as mutant 4 of section 9.1. The patch
   as the select of ``chosen_write``          drives both start ANDs of a priority from the
                                              same ``count_ok`` bit, so the two choices still
                                              differ only for the priority whose reservation
                                              the held count just meets
   22: ``link_tx`` ``reclaim_pointer``        Equivalent at the ports, as mutant 21 of section
   never reset                                9.1
   ========================================== =================================================

Mutant 19 was also applied by hand to a copy of ``build/eco/rtl``, and every
ECO run passed with its recorded signature.

9.4 Draw after the receiver mends
---------------------------------

On the RTL of commit a8476f2 the default draw caught 22 of 30. Mutant 6
holds ``status_stype0[1]`` of ``link_tx`` at 0 inside the CRC-5 of the
symbols that carry a status or an acknowledgement in a delimiter or a
link-request, so a packet-not-accepted or a link-response sent there has a
bad CRC-5. The partner checks the CRC-5 of every symbol, but no base run
had such a reply in a delimiter. The ``recovery`` run now ends with the
phase ``recovery_replies``, which repeats the refused packets of
``eco_counts`` (section 10.2) after clearing ``CNT_RX_ERROR``. Four replies
ride in delimiters in that phase. With the mutant applied by hand to a copy
of the RTL (the six ``control_symbol`` calls on ``status_stype0`` given a
CRC-5 over stype0 with bit 1 cleared), ``recovery`` fails with the lines
below.

.. code-block:: text

   ERROR 161395000 link: control symbol 00422217 with a bad CRC-5
   ERROR 170611000 link: control symbol 00442002 with a bad CRC-5

The sign-off command's own mutant 6 still survives with this phase (22 of
30 again, commit 61c7570). Its mutated model changes one XOR of one call
alone, the restart-from-retry in column 0 of a word whose column 1 holds
the replay's start-of-packet (``CTL_RESTART_SOP`` in ``link_tx``). Such a
word is sent when the replay of a retried packet that has ended starts in
the retry's own cycle. An acknowledgement that is queued while the output
is idle goes out at once in a column of its own, so a packet-not-accepted
rides in that symbol only when it is queued in the cycle of that word.

The ``replays`` run now ends with the phase ``replays_refused``. The
partner sends a packet with a bad CRC-16 and then a packet-retry for a held
packet of the bridge, 1 to 5 cycles after the end of the bad packet, one
case per delay. At a delay of 3 the packet-not-accepted rides in the
restart-from-retry beside the replay's start-of-packet, and the phase fails
when no case gives such a symbol. With the tool's own mutated model and
``+signoff_mutant=6``, as the run's ``.log.cmd`` gives it, ``replays`` fails
with the lines below. The same model with no mutant selected passes with
the recorded lines.

.. code-block:: text

   ERROR 91951000 link: control symbol 00422301 with a bad CRC-5
   ERROR 147787000 bench: no packet-not-accepted rode in a restart-from-retry beside a start-of-packet

The draw reads 25 of 30 on commit 6736392, with mutant 6 caught by
``replays``.

Mutants 1, 2, 28 and 29 act on logic that the mends added, and their
answers are given below. Mutants 4, 13 and 21 are the survivors of the same names in
section 9.1, and the logic that they act on is unchanged, so the reasons
given there hold.

Mutants 2 and 28 act on the tag pool. Each was applied by hand to a copy of
the RTL, and the unchanged RTL passes every run with its recorded lines.
Their results are given below.

.. table:: Tag pool mutants of the draw on commit a8476f2

   ========================================== =================================================
   Mutant                                     Result
   ========================================== =================================================
   28: ``alloc_slot[i] && take`` inverted in  Caught by the phase ``tags_held`` (section 4).
   the clear of ``tag_answered``              In the tool's model the term is that of tag 230
                                              alone (bits 14 and 6 of the two halves of the
                                              ``alloc_tag`` decoder). The flag of that tag then
                                              clears in the cycle after its RESPONSE is taken
                                              in, so the sweep times the tag out while the
                                              RESPONSE waits in the store
   2: ``alloc_tag[0]`` inverted in            Caught by the phase ``tags_overdue`` (section 4).
   ``watch_alloc``                            The sweep's own flops then miss an allocation of
                                              the tag that they hold and take one of its
                                              neighbour in bit 0 instead. A missed allocation
                                              costs the tag its first age step, so it times
                                              out one sweep late but at most
                                              ``RESPONSE_TIMEOUT`` + 1 cycles after four sweeps
                                              from its allocation, which the ports cannot
                                              resolve. The neighbour's allocation clears the
                                              age that the sweep reads for a due tag, so the
                                              age steps from 3 to 0 and the timeout comes four
                                              sweeps late. The phase aims reads of odd tags at
                                              the cycles before the sweep decides a due even
                                              tag, whose RESPONSE then gets data
   ========================================== =================================================

With mutant 28, ``tags`` fails with the lines below.

.. code-block:: text

   ERROR 748051000 bench: response held for tag 230: read with tag 230 got no data after its RESPONSE was accepted
   ERROR 748969000 bench: response held for tag 230: CNT_RX_DROP 1, CNT_TIMEOUT 1, CNT_UNEXPECTED 0, expected 0, 0, 0

Mutant 2 was applied by hand to a copy of the RTL (``alloc_tag`` compared
with bit 0 inverted). The first port event of ``tags`` that then differs is
the error response of tag 125, where every tag times out with
``RESPONSE_TIMEOUT`` 0. The tag was allocated in the cycle before the sweep
reached it, so it timed out 256 cycles later than on the unchanged RTL, and
its error response reached VC 3 203 cycles later. On both RTLs that timeout
came more than four sweeps after the allocation, because the sweep waited
for queued error responses (section 8), and no check of the run failed. In
the phase ``tags_overdue`` reads take tags 57, 59, 61 and 63 in the cycles
before the sweep decides tags 56, 58, 60 and 62, which then stay
outstanding, and ``tags`` fails with the lines below, among others.

.. code-block:: text

   ERROR 851198000 board: read with tag 56 got data from a RESPONSE sent 4099 cycles after its NREAD, past four sweeps of 1024
   ERROR 857689000 bench: overdue responses: CNT_RX_DROP 60, CNT_TIMEOUT 60, CNT_UNEXPECTED 0, expected 64, 64, 0

The answers to mutants 1 and 29 of this draw are given below.

.. table:: Survivors answered, draw of commit a8476f2

   ========================================== =================================================
   Mutant                                     Answer
   ========================================== =================================================
   1: ``in_convert`` ``finish_response_ok``   Equivalent. The flop is read only in an AND with
   never reset                                ``finish_forward``, which has the same reset.
                                              Without its reset the flop still loads
                                              ``lookup_response_ok`` at every edge, and that
                                              flop is held at 0 in reset. It can therefore
                                              differ from the reset value only while
                                              ``finish_forward`` is 0, until the first edge
                                              after the release. No reset phase can make it
                                              visible at a port
   29: ``link_rx`` error term of              Caught by the phase ``errors_free_tags``. A
   ``end_form_ok`` stuck at 1                 RESPONSE for a free tag whose length is not
                                              listed then counts as unexpected
   ========================================== =================================================

With mutant 29 applied by hand to a copy of the RTL (``end_form_ok`` given
as ``end_data_form || 1'b1``), ``errors`` fails with the line below, and the
unchanged RTL passes.

.. code-block:: text

   ERROR 157169000 bench: RESPONSEs for free tags: CNT_RX_DROP 5, CNT_TIMEOUT 0, CNT_UNEXPECTED 5, expected 5, 0, 2

The sign-off command's own mutant 29 is caught by ``errors`` as well, and
the draw reads 23 of 30 on commit 76cc333. Mutant 1 still survives there,
because the tool's proof of equivalence does not finish within its time
limit. Mutant 1 applied by hand to a copy of the RTL (the flop moved out of
its reset block) gives the recorded signatures of ``reset_link``,
``reset_mesh`` and ``tags``.

With the three phases the base's draw reads 25 of 30 on commit 076b55f
(survivors 1, 2, 4, 13 and 21). The ECO revision's draw on the patched RTL
reads 24 of 30 on commit 8843980. Its survivors are the base's 1, 2, 6 and
13 and the base's 4 and 21 (numbered 19 and 22 in that draw). The phase
``tags_held`` catches the ECO draw's mutant 29, the base's 28.

With the phase ``tags_overdue`` the base's draw reads 26 of 30 on commit
8a19235 (survivors 1, 4, 13 and 21), and its control draw 18 of 20. The ECO
revision's twelve runs have no room for ``replays``, whose phase catches
mutant 6, so ``signoff/srio_bridge_eco.toml`` runs it as an extra bench in
the base's receiver-controlled mode. With both, the ECO draw reads 26 of 30
on commit 5d53fab (survivors 1, 13, 19 and 22, the base's 1, 13, 4 and 21),
and 25 of 30 by the revision's own twelve runs alone, which is the figure
that binds at a release.

9.5 Tag pool head without its reset
-----------------------------------

The fault below, a change of one line of the RTL, passed every run of the
bench of commit 4637768.

.. table:: Fault of the tag pool's head

   ========================================== =================================================
   Fault                                      Result
   ========================================== =================================================
   ``tag_pool`` line 524:                     Caught by the ``reset_both`` phase of
   ``alloc_tag <= 8'd0;`` replaced by ``;``,  ``reset_mesh`` (section 4). Before that phase no
   so the tag offered next keeps its value    run asserted both resets after the pool's head
   through a reset of both domains            had moved, and Verilator starts every flop at 0,
                                              which is the reset value, so the power-up reset
                                              could not show it
   ========================================== =================================================

Applied to a copy of the RTL and run with ``scripts/bench_signatures.py
--rtl`` on the bench of commit 5de32fe, the fault fails ``reset_mesh`` with
the lines below, and every other run passes with its recorded line. The
last read before the reset took tag 28, and the first read after it takes
the head that the reset left, 29. The unchanged RTL passes with tags 0, 1,
2 and 3.

.. code-block:: text

   INFO rst_link_n with rst_mesh_n: tag 28 taken by the last NREAD before the reset
   ERROR 124759000 bench: rst_link_n with rst_mesh_n: read 0 after the reset took tag 29, expected 0
   INFO rst_link_n with rst_mesh_n: tags after the reset 29 1 2 3
   BENCH FAIL reset_mesh: 1 errors

10. ECO Runs
============

10.1 Partner and reference count
--------------------------------

The ECO revision is checked by the same testbench with a counting partner.
The partner counts in every run whose name begins with ``eco_`` and in any
run given ``+eco``. Every packet-accepted, packet-retry and status symbol it
sends then carries its free buffers in buf_status. It has ``+buffers=N``
buffers (30 unless given). A buffer is held from a start-of-packet until the
packet is cut off or retried, or until ``+drain=N`` cycles (2 unless given)
after its acceptance. A packet that arrives when no buffer is free is
answered with packet-retry. When the partner has sent no symbol for 16
cycles it sends a status symbol in an idle column. Without these settings
every symbol carries 0b11111, exactly as in the base runs.

The reference count follows section 9 of ``interface.rst`` from the columns
that the partner drives and the start-of-packet symbols that it receives. A
symbol driven in cycle *c* is in the count after edge *c* + 2, and a start
decided after edge *d* reaches the partner's monitor in cycle *d* + 4. Each
start-of-packet is checked, at its first packet column, against the count of
its decision cycle and the packet's priority. For six cycles after
``rst_link_n`` rises the reference is held at zero in receiver-controlled
mode, which accepts any start.

10.2 Runs
---------

The ECO runs are listed below. ``eco/design_eco.json`` lists them with the
patched RTL and the base runs ``tags`` and ``full``, which the ECO
revision's mutant draw needs, and ``eco/signatures_eco.txt`` holds their
signatures. The ECO runs alone caught 18 of 30 mutants, and 25 with the two
base runs (run r29G). With the refused packets, the counter writes and the
acknowledgements behind a replay of ``eco_counts`` the draw catches 28 of
30 (the function groups of sign-off on the tree of the commit that adds
them).

The mutants that survive every ECO run are listed in section 9.3. None is
changed in the design or the draw.

.. table:: ECO runs

   ============================== ============================================================
   Run                            Stimulus and checks
   ============================== ============================================================
   ``workload``, ``recovery``,    The base runs with a counting partner of six buffers, each
   ``reset_link``,                freed six cycles after acceptance, given ``+eco``,
   ``reset_mesh``, ``reset_apb``  ``+buffers=6`` and ``+drain=6``. Their own checks and the
                                  reference count apply
   ``retry``                      The base run with ten buffers (``+buffers=10``), because
                                  its withdraw cases hold nine packets at the partner
   ``eco_counts``                 Fixed counts of 0, 1, 2, 3 and 8, each with three writes on
                                  each of VCs 0 to 2 and three priority 3 responses, given
                                  1500 cycles. At 0 nothing may start, at 1 and 2 only the
                                  three responses, and at 3 and 8 all twelve packets. Then a
                                  refused packet under a stream, ``CNT_RX_ERROR``, an
                                  acknowledgement behind a replay at two ackIDs, and a
                                  packet of each priority retried at one count below
                                  what its priority needs
   ``eco_zero``                   One buffer, kept by the partner. Of two priority 3
                                  responses the first starts and the second waits 1500 cycles
                                  at a count of zero. It must still wait for 1000 cycles after
                                  the buffer is freed with no symbol sent, and must start after
                                  the next status symbol
   ``eco_stale``                  One buffer, freed 30 cycles after acceptance, a status
                                  symbol in every idle column and eight short priority 3
                                  responses. At least one must reach the partner with no free
                                  buffer, be retried and then be delivered
   ``eco_switch``                 Two-way traffic with a partner of six buffers that changes
                                  between the code and a count every 500 cycles, six times,
                                  with 4% of its decisions a packet-retry
   ============================== ============================================================

After the counts, ``eco_counts`` repeats two checks of the ``errors`` run,
which the ECO revision does not run. At a count of 8, ten writes of 16 to 25
doublewords are sent from the mesh, and once the partner sees the bridge
inside a packet it sends a packet with a bad CRC-16. A second bad packet
is then refused while a packet-retry cuts off a 256-byte write, so that the
packet-not-accepted rides in the restart-from-retry symbol. Exactly two
packet-not-accepted must follow, and they and the link-responses of the
recoveries must reach the partner with a good CRC-5, at least one of them in
a delimiter. These are the symbols whose stype0 has bit 1 set.
``CNT_RX_ERROR`` must then read 2, keep that value across writes to
``IRQ_STATUS``, ``CNT_RX_DROP`` and ``CNT_TX_RETRY``, and read 0 after a
write of its own.

Two cases follow, each of which holds six priority 0 packets at the
partner, the second of them 256 bytes, and retries the oldest. The partner
accepts the short first replay while the long one is on the link, so the
acknowledgement arrives in a cycle with no start and four replays waiting,
and the scoreboard then checks every replay. The cases start at ackIDs 7
and 8, which puts ackID 11 among the waiting replays and not at the next
ackID. A fault in the slot shift of one ackID shows only in such a
position.

Last, a packet of each priority in turn, 0 to 3, is started at a count
of 8, held at the partner and retried once the count has fallen to one
below what its priority needs (2 for priorities 0 to 2, 0 for priority 3).
Nothing of a higher priority waits, so only the count in that priority's
``blocked_above`` term keeps the replay from starting in the retry's own
cycle. No packet may start in the 500 cycles after the retry, and the
replay must start once the count is raised by one. The reference count
reports the early start as well. The four hook cells of ``blocked_above``
each need their own case, because a fault at one priority's enable leaves
the other three unchanged. Before the priority 1 case, a patch without the
count in the ``blocked_above`` terms of priorities 0 to 2 passed every ECO
run with its recorded signature.

``workload`` and ``retry`` print their ``FIGURE`` lines in the ECO runs as
well. With nine buffers or fewer the withdraw cases of ``retry`` fail with
"held packets not sent", because the count holds back the packets that the
case waits for, as section 9.2 of ``interface.rst`` requires. The two phases
added to ``retry`` give the partner 30 buffers, so that the count holds no
replay back.

10.3 Results
------------

``make -f eco/Makefile.eco eco-bench`` passes every ECO run on the patched
RTL in under 8 s of run time. The figures and counts printed by the runs are
listed below.

.. table:: ECO run results

   ================ ================= ================================================
   Run              Starts checked    Result
   ================ ================= ================================================
   ``workload``     182               ``FIGURE nwrite_cycles 35``
   ``retry``        334 (frozen RTL)  ``FIGURE retry_cycles 7`` since commit a8476f2
   ``recovery``     104               Pass
   ``reset_link``   305               Pass
   ``reset_mesh``   68                Pass
   ``reset_apb``    31                Pass
   ``eco_counts``   131               At counts 0, 1, 2, 3 and 8, the starts of
                                      priorities 0 to 2 were 0, 0, 0, 9, 9 and those
                                      of priority 3 were 0, 3, 3, 3, 3
   ``eco_zero``     2                 Pass
   ``eco_stale``    14                6 packets reached a full partner and were retried
   ``eco_switch``   136               8 packet-retries, 1 of them for a full partner
   ================ ================= ================================================

``make -f eco/Makefile.eco eco-base-signatures`` runs the twelve base runs on
the patched RTL, and every one gives its signature of
``tests/cases/signatures.txt``. ``make -f eco/Makefile.eco eco-bench-case``
runs the ECO runs on the unpatched RTL, which ignores the count. Nine of the
ten fail with "packet started with a count of" errors of the reference
count. ``recovery`` passes there, because within eight cycles of its cycles
with ``pcs_tx_ready`` low the reference accepts any of the earlier decision
cycles. Given ``+never_stall``, which keeps ``pcs_tx_ready`` high, it fails
there too.

The run checks of ``eco_counts``, ``eco_zero`` and ``eco_stale`` were also
tried once on a copy of the patched RTL in which priority 3 needs a count of
2. All three failed on their own checks ("0 of 3 priority 3 packets
started", "0 priority 3 packets started with one partner buffer held", "no
packet reached the partner without a free buffer"), while the reference count
stayed silent, because that RTL is stricter than the rule. ``eco_switch``
passed on it.
