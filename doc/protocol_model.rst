.. ============================================================================
.. protocol_model.rst : Murphi models of the link protocol
.. ============================================================================

=====================================
srio_bridge Link Protocol Models
=====================================

1. Models
=========

The ordering and replay rules of the link layer were checked in two Murphi
models before ``link_tx`` and ``link_rx`` were written. ``model/link_messages.m``
holds the control symbols and packets exchanged by both ends of the link.
``model/start_pipeline.m`` holds the start decision and retry path of
``link_tx`` cycle by cycle. Both are checked exhaustively with Rumur, whose C
output is compiled with ``-O2 -mcx16`` and run on two threads. ``make model``
runs both (``model/Makefile.model``) and fails when a model finds an error or
runs longer than five minutes. It is not part of CI.

Every model is cut to the smallest size at which requests of two priorities
collide in the window, the retry store and the partner. Fields that are not
live are undefined, so idle slots do not multiply the states.

2. Message Model
================

2.1 Contents
------------

The model has our transmitter (``link_tx``) and receiver (``link_rx``), the
partner's receiver and transmitter, and one FIFO channel in each direction.
Our transmitter holds one outbound queue and one retry-store region per
priority, the window in ackID order, and the packet being sent. A packet is
sent as a start symbol carrying its ackID and an end symbol, so a
restart-from-retry or link-request can cut it off. The messages are
start-of-packet, end-of-packet, restart-from-retry, link-request/input-status,
link-response, packet-accepted, packet-retry and packet-not-accepted.

The partner's receiver follows section 6.3 of the interface specification,
with rules 7.4 and 7.5 added. It accepts no priority 0 request until the
priority 1 response that it waits for has arrived, and answers each such
request with packet-retry. It may also
retry one packet of either priority as if its buffer were full. The partner's
transmitter sends packets of its own, so our receiver and its expected ackID
are exercised across a link reset.

The faults and events below can occur at any point.

.. table:: Faults and events

   ========================= ===================================================
   Event                     Effect
   ========================= ===================================================
   Corrupted packet          The end of packet arrives with a bad CRC-16
   Lost packet               A start of packet is lost, with its end if sent
   Lost control symbol       Any control symbol in either direction is lost, as
                             after a CRC-5 error
   Acknowledgement timeout   Fires only when both channels are empty, standing
                             for ``ACK_TIMEOUT`` x 16 cycles
   Link reset                Our transmitter and stores are cleared and their
                             packets lost, and the expected inbound ackID is kept
   ========================= ===================================================

A message that its receiver does not expect in its present state stops the
check with an error.

2.2 Sizes
---------

The sizes keep the relation of the link, with a window one less than the
number of ackIDs. They are listed below against the design.

.. table:: Message model sizes

   ============================== ========= ==========
   Quantity                       Model     Design
   ============================== ========= ==========
   ackIDs                         4         32
   Window                         3         31
   New packet limit, priority p   2 + p     28 + p
   Priority 0 requests            3         any
   Priority 1 responses           1         any
   Retry-store region (packets)   3         3 to 64
   Partner's packets to us        2         any
   Channel depth (messages)       8         n/a
   Busy retries by the partner    1         any
   Faults                         1         any
   Link resets                    1         any
   ============================== ========= ==========

2.3 Left out
------------

Packet contents, CRC values and flow-control counts are not modelled.
Packets from the partner are never corrupted, and our receiver never answers
them with packet-retry. The inbound store is not modelled, so a packet that
our receiver accepts counts as delivered. The status symbol, buf_status, the
rise of ``pcs_link_up`` and a reset of the partner are left out. Faults are
limited to one per run. A run with two faults is given in section 5.

3. Start-Decision Model
=======================

3.1 Contents
------------

One rule firing is one ``clk_link`` cycle. In each cycle up to two
acknowledgements, one per column, are applied in column order, and then the
start decision is taken. The model holds the window of outstanding packets
with their priority and retry-store position, one circular region per
priority reclaimed in store order, and the retry store itself, one entry per
word. The candidate of each priority is its oldest packet waiting for replay,
else its next new packet. The highest priority whose candidate may start is
started.

The pipeline stages follow the plan. A decision in cycle *c* has its timing
given below, for word *k* of a packet.

.. table:: Pipeline timing of a start decided in cycle c

   ========== =========================================================
   Edge       Event
   ========== =========================================================
   c          Acknowledgement in the PCS input register
   c + 1 + k  Read address of word *k* captured by the store
   c + 2 + k  Word *k* captured after the read
   c + 3      Start-of-packet, or restart-from-retry with it, in the
              PCS output register
   c + 3 + k  Word *k* of a new packet written into the retry store
   c + 4 + k  Word *k* in the PCS output register
   ========== =========================================================

A start-of-packet takes an output slot of its own, so packets of *L* words
start at most once every *L* + 1 cycles. A replay waits until no write of a
new packet remains in the pipeline, which costs one more cycle after a new
packet. On packet-retry, reads and retry-store writes in progress stop at the
next edge, and a new packet whose copy is not whole is withdrawn with its
region space and left in the outbound store.

The partner acknowledges in ackID order. It may accept a packet once its end
has left the output register, and retry a packet once its start has. After a
packet-retry it sends nothing more until restart-from-retry has left the
output register.

3.2 Sizes
---------

The model sizes are listed below.

.. table:: Start-decision model sizes

   ============================== ========= ==========
   Quantity                       Model     Design
   ============================== ========= ==========
   ackIDs                         4         32
   Window                         3         31
   Packets per priority           3         any
   Priority 0 packet (words)      3         2 to 35
   Priority 1 packet (words)      2         2 to 35
   Region (packets)               2         3 to 64
   ============================== ========= ==========

3.3 Left out
------------

``pcs_tx_ready`` is held high, so the skid register is not modelled.
Packet-not-accepted, link-request recovery, acknowledgement symbols sent by
``link_tx`` and new packets arriving from ``out_convert`` are left out. All
packets are in the outbound store at the start.

4. Properties
=============

Each property is listed below with the model that checks it.

.. table:: Properties

   ===================== ============== ==================================================
   Property              Model          Check
   ===================== ============== ==================================================
   Ownership             messages       Every committed packet is in exactly one of its
                                        outbound queue, its retry-store region, retired
                                        or lost in a reset
   Data                  messages       A packet is retired only after the partner
                                        accepted it, and the partner accepts each packet
                                        at most once
   Order                 messages       The partner accepts packets of one priority in
                                        commit order, skipping only packets lost in a
                                        reset
   Deadlock freedom      messages,      From every reachable state a state with every
                         pipeline       packet retired can be reached (Rumur liveness)
   Expected messages     messages       No message arrives in a state that does not
                                        expect it
   Store port            pipeline       A retry-store read and write never fall in one
                                        cycle
   Whole copies          pipeline       Every replayed word is the word of that packet,
                                        and only packets with a whole copy are retired
   ackID sequence        pipeline       Each start-of-packet carries the ackID after the
                                        previous one, or the retried ackID after
                                        restart-from-retry
   Retry latency         pipeline       The first resent word is in the output register
                                        no more than 7 edges after the packet-retry
   ===================== ============== ==================================================

5. Results
==========

Both models pass. The figures below were given by ``make -f
model/Makefile.model model``, which took 73 s in all, including compilation,
on two threads.

.. table:: Model results

   ================================ ============= =============== ===========
   Model                            States        Rules fired     Run time
   ================================ ============= =============== ===========
   ``link_messages.m``              1,585,316     5,414,459       63 s
   ``link_messages.m``, two faults  4,926,964     19,470,926      224 s
   ``start_pipeline.m``             1,228         2,881           below 1 s
   ================================ ============= =============== ===========

The run with two faults was made once with ``FAULTS`` set to 2 in the source.
It is not part of ``make model``, because it is too close to the limit of five
minutes on a loaded machine.

The measured retry latency is 4 edges. With the limit lowered to 3 the check
fails, and at 4 it passes.

Every check was seen to fail once on a model with one rule removed or
changed. The changed rules and the checks that caught them are listed below.

.. table:: Checks on changed models

   ==================================================== =================== ===========
   Change                                               Failing check       States
   ==================================================== =================== ===========
   packet-retry also retires the retried packet         Data                1,190
   No ackID reservation                                 Deadlock freedom    1,928,773
   ackID reservation applied to replays as well         Deadlock freedom    1,016,513
   One retry region of two packets for both priorities  Deadlock freedom    1,084,062
   A cut-off replay is withdrawn like a new packet      Ownership           26,036
   link-request leaves retry-stopped unchanged          Deadlock freedom    1,644,826
   Link reset clears the expected inbound ackID         Expected messages   216
   link-request sent at once after a link reset         Expected messages   3,023
   New packet ahead of a replay of its priority         Order               2,957
   Replay started right after a new packet              Store port          186
   Cut-off new packet left in the window                Whole copies        8
   Retry-store writes go on after packet-retry          Whole copies        15
   Next ackID counted from the retry store              ackID sequence      61
   ==================================================== =================== ===========

6. Counterexamples and Tests
============================

The counterexamples below were found while the models were written, against
the rules of the interface specification as it stood. Each led to a rule in
section 7 and becomes a testbench case.

.. table:: Counterexamples

   ===== ================================================ ===== =======================================================
   Rule  What the model showed                            Case  Testbench case
   ===== ================================================ ===== =======================================================
   7.1   packet-retry for the oldest packet retired it,   T1    Retry the oldest outstanding packet. It must be sent
         so it was never sent again                             again with the same ackID and delivered once
   7.2   A replay cut off by a second packet-retry was    T2    Retry again while a replay is being sent. It must be
         withdrawn, but its outbound copy was already           replayed from the retry store and delivered once
         freed, so the packet was lost
   7.3   With the reservation applied to replays, two     T3    Partner retries every priority 0 request until a
         retried requests filled the window and no              priority 1 response arrives, with requests filling the
         response could start                                   window. The response must start and all traffic end
   7.4   A lost packet-retry left the partner discarding  T4    Fill an inbound region so that ``link_rx`` sends
         every packet, because link-request did not end         packet-retry, then send link-request instead of
         retry-stopped                                          restart-from-retry. A link-response must follow and
                                                                the next packet must be accepted
   7.5   A lost start-of-packet delivered an end of       T5    Send packet columns and end-of-packet without a start.
         packet with no packet open                             packet-not-accepted and recovery must follow
   7.6   After a link reset, the link-response to a       T6    Reset the link while a link-request is outstanding.
         request sent before the reset arrived after            No link-request may leave before the wait, and traffic
         the new one was answered                               must resume from the reported ackID
   7.7   A replay right after a new packet read the       T7    Retry a priority 0 packet while a new priority 1
         retry store in the cycle of that packet's last         packet waits. The response goes first and the replay
         write                                                  starts one cycle later than a new packet would
   ===== ================================================ ===== =======================================================

The rules that the models confirmed are covered by the cases of the design
review. Case T7 and a packet-retry in the last two cycles of a packet's
retry-store writes belong to the retry run (R3), T3 to the two-way run with
full stores (R1), and T6 with a reset during inbound traffic to the link reset
run.

7. Decisions
============

The rules below must be carried by the interface specification. Rules 7.1,
7.2, 7.4, 7.5 and 7.6 correct or add to section 6 of the interface
specification, and rule 7.3 settles a wording that can be read two ways.

7.1 A packet-retry retires every outstanding packet older than its ackID, and
the packet with that ackID is the first of its priority to be sent again.

7.2 A replay cut off by a packet-retry keeps its retry-store copy and is
replayed again, and only a new packet whose retry-store copy is not whole is
withdrawn to the outbound store.

7.3 The reservation of 28 + *p* applies only to new packets and counts every
packet held in the retry store before the new packet starts, sent or waiting
for replay, while a replay may always start.

7.4 A link-request/input-status ends the input retry-stopped state as well as
the input error-stopped state.

7.5 Packet columns or an end-of-packet received outside a packet are answered
with packet-not-accepted, as for a bad CRC-16.

7.6 After ``rst_link_n`` is released, ``link_tx`` waits ``ACK_TIMEOUT`` x 16
cycles, longer than any round trip on the link, before it sends
link-request/input-status, and it ignores every acknowledgement and
link-response that arrives before then.

7.7 The first read of a replay comes at least three edges after the last
outbound-store read of a new packet sent before it, one edge later than a
following new packet would start, so that it follows that packet's last
retry-store write.

7.8 A new packet whose last retry-store write falls at or after the edge where
the replay read starts is always cut off on the wire, because its last word
leaves the output register one edge after that write, so the partner never
accepts a withdrawn packet.

8. ECO Start-Decision Model
===========================

8.1 Contents
------------

``model/start_pipeline_eco.m`` is the start-decision model of section 3 with
the partner's buffers and the count of the ECO revision added. Its pipeline,
tables and acknowledgement rules are those of section 3. Priority 0 stands
for priorities 0 to 2, which need a count of 3, and priority 1 for priority 3,
which needs 1. The start decision uses the count held before the symbols of
its cycle, through two ``count_ok`` registers as in the RTL. The count then
takes the buf_status of the later symbol of the cycle that carries one, less
one for a start in that cycle, and each ``count_ok`` register is loaded with
the compare of that count both with and without a start, selected by the
start.

The partner has three buffers, the fewest with which a priority 0 packet can
start at all. A buffer is held from the packet's start-of-packet at the
output register until the partner retries the packet, or until it frees the
buffer after accepting it. The partner frees a priority 1 buffer at any
time, and a priority 0 buffer only once every priority 1 packet is retired,
as a device whose requests wait for their responses. Priority 1 packets are
committed one at a time while the priority 0 packets already wait, so that
requests can take buffers before the responses exist. Every acknowledgement
and status symbol carries the partner's free buffers after its own effect,
or the code 0b11111. A status symbol may come in either column of any cycle,
also while the partner waits for restart-from-retry, and the partner changes
between the code and a count twice, from either start.

A packet that reaches the partner with no free buffer may only be retried. A
packet that the bridge started while it had no count meets the partner's own
reserve, so a priority 0 packet is then retried unless all three buffers are
free.

8.2 Sizes
---------

The sizes added to those of section 3.2 are listed below.

.. table:: ECO model sizes

   ============================== ========= ==========
   Quantity                       Model     Design
   ============================== ========= ==========
   Partner buffers                3         any
   Count values                   0 to 3    0 to 30
   Changes between code and count 2         any
   Priority 1 packets committed   3         any
   one at a time
   ============================== ========= ==========

8.3 Left out
------------

Besides what section 3.3 leaves out, link-request recovery, lost symbols,
resets and the delay of the link are left out. A symbol acts in the cycle in
which the partner sends it. The retry latency is checked only for a replay
that the count does not hold back.

8.4 Properties
--------------

The checks of the pipeline in section 4 (store port, whole copies, ackID
sequence, retry latency) apply unchanged. Deadlock freedom now includes the
partner's buffers: from every reachable state a state with every packet
retired can be reached. An invariant holds the partner's buffers in use to
the three that it has, and another holds each ``count_ok`` register equal to
the compare of the count registers. Every start is also asserted to be one
that the count allows.

8.5 Results
-----------

The model passes. ``make model`` gave the figures below on two threads,
beside other jobs on the machine, with below 1 s for ``start_pipeline.m``
in the same run. The ``count_ok`` registers follow from the other state, so
they add no state.

.. table:: ECO model run

   ================================ ============= =============== ===========
   Model                            States        Rules fired     Run time
   ================================ ============= =============== ===========
   ``start_pipeline_eco.m``         401,670       2,649,000       114 s
   ================================ ============= =============== ===========

The changed models below each fail one check, except the last two, which
show that the model does not depend on those rules. The testbench's
reference count follows both, so a start that depends on them is checked
there (``testbench.rst`` section 10).

.. table:: Checks on changed ECO models

   ==================================================== =================== ===========
   Change                                               Failing check       States
   ==================================================== =================== ===========
   No packet may reach a partner without a free buffer  Overrun check       62,691
   Priorities 0 to 2 start at a count of 2              Deadlock freedom    589,694
   Priorities 0 to 2 start at a count of 1              Deadlock freedom    711,613
   No status symbols, counts only with acknowledgements Deadlock freedom    191,228
   Packets started without a count take any free buffer Deadlock freedom    481,110
   Replays not counted                                  Deadlock freedom    454,165
   A start in the cycle of a new count not taken off it No error            370,497
   The count of column 0 kept                           No error            433,735
   ``count_ok`` loaded as if no packet started          count_ok invariant  6
   ==================================================== =================== ===========

The first version of the model let the partner accept a replay before it was
sent again, because the end of the packet cut off by the packet-retry still
marked it. The ECO model clears that mark at the retry and accepts only a
packet whose start has been sent. ``start_pipeline.m`` has the same partner
rule. It is the record of the base revision, whose start condition ends in
the hook enable that the base ties high.

8.6 Counterexamples and Tests
-----------------------------

Each counterexample below led to a rule of ``interface.rst`` section 9 and
is covered by a run of the ECO bench (``testbench.rst`` section 10).

.. table:: ECO counterexamples

   ===== ================================================ ============== =============================================
   Case  What the model showed                            Rule           ECO run
   ===== ================================================ ============== =============================================
   E1    A status sent while a packet was on its way      9.2, 9.3       ``eco_stale``: one buffer and a status in
         counted that buffer as free, and the next                       every idle column. Short priority 3 packets
         packet reached a partner with none                              must reach a full partner, be retried and be
                                                                         delivered
   E2    With a threshold of 1 or 2 for priorities 0 to   9.2            ``eco_counts``: counts 0 to 3 and 8 at every
         2, requests filled every buffer and no                          priority. At 1 and 2 only priority 3 starts
         response could start
   E3    With counts only in acknowledgements, a count    9.3            ``eco_zero``: one buffer held by the partner.
         that fell to zero was never lifted                              The second priority 3 packet waits, also
                                                                         after the buffer is freed without a symbol,
                                                                         and starts after the next status
   E4    Packets sent before the first count filled a     9.3            ``eco_switch``: the partner changes between
         partner that trusted the count                                  the code and a count six times under traffic
   E5    Uncounted replays filled every buffer            9.1            ``retry +eco`` and ``eco_switch``, with
                                                                         retries while counting
   ===== ================================================ ============== =============================================
